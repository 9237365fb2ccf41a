module secded_decode (
  input  wire [38:0] codeword,
  output wire [31:0] data,
  output wire        single_error,
  output wire        double_error
);

  wire [31:0] received;
  wire [6:0]  syndrome;
  wire [31:0] flip;
  wire        check_flip;
  wire        any_error;

  assign received = codeword[31:0];

  // syndrome
  assign syndrome[0] = codeword[32] ^ received[0] ^ received[1] ^ received[2] ^ received[3] ^ received[4] ^ received[5] ^ received[6] ^ received[7] ^ received[8] ^ received[9] ^ received[10] ^ received[11] ^ received[12];
  assign syndrome[1] = codeword[33] ^ received[0] ^ received[1] ^ received[2] ^ received[13] ^ received[14] ^ received[15] ^ received[16] ^ received[17] ^ received[18] ^ received[19] ^ received[20] ^ received[21] ^ received[22];
  assign syndrome[2] = codeword[34] ^ received[3] ^ received[4] ^ received[5] ^ received[6] ^ received[13] ^ received[14] ^ received[15] ^ received[16] ^ received[23] ^ received[24] ^ received[25] ^ received[26] ^ received[27] ^ received[28];
  assign syndrome[3] = codeword[35] ^ received[3] ^ received[7] ^ received[8] ^ received[9] ^ received[13] ^ received[17] ^ received[18] ^ received[19] ^ received[23] ^ received[24] ^ received[25] ^ received[29] ^ received[30] ^ received[31];
  assign syndrome[4] = codeword[36] ^ received[0] ^ received[4] ^ received[7] ^ received[10] ^ received[11] ^ received[14] ^ received[17] ^ received[20] ^ received[21] ^ received[23] ^ received[26] ^ received[27] ^ received[29] ^ received[30];
  assign syndrome[5] = codeword[37] ^ received[1] ^ received[5] ^ received[8] ^ received[10] ^ received[12] ^ received[15] ^ received[18] ^ received[20] ^ received[22] ^ received[24] ^ received[26] ^ received[28] ^ received[29] ^ received[31];
  assign syndrome[6] = codeword[38] ^ received[2] ^ received[6] ^ received[9] ^ received[11] ^ received[12] ^ received[16] ^ received[19] ^ received[21] ^ received[22] ^ received[25] ^ received[27] ^ received[28] ^ received[30] ^ received[31];

  // data bit columns
  assign flip[0] = syndrome == 7'b0010011;
  assign flip[1] = syndrome == 7'b0100011;
  assign flip[2] = syndrome == 7'b1000011;
  assign flip[3] = syndrome == 7'b0001101;
  assign flip[4] = syndrome == 7'b0010101;
  assign flip[5] = syndrome == 7'b0100101;
  assign flip[6] = syndrome == 7'b1000101;
  assign flip[7] = syndrome == 7'b0011001;
  assign flip[8] = syndrome == 7'b0101001;
  assign flip[9] = syndrome == 7'b1001001;
  assign flip[10] = syndrome == 7'b0110001;
  assign flip[11] = syndrome == 7'b1010001;
  assign flip[12] = syndrome == 7'b1100001;
  assign flip[13] = syndrome == 7'b0001110;
  assign flip[14] = syndrome == 7'b0010110;
  assign flip[15] = syndrome == 7'b0100110;
  assign flip[16] = syndrome == 7'b1000110;
  assign flip[17] = syndrome == 7'b0011010;
  assign flip[18] = syndrome == 7'b0101010;
  assign flip[19] = syndrome == 7'b1001010;
  assign flip[20] = syndrome == 7'b0110010;
  assign flip[21] = syndrome == 7'b1010010;
  assign flip[22] = syndrome == 7'b1100010;
  assign flip[23] = syndrome == 7'b0011100;
  assign flip[24] = syndrome == 7'b0101100;
  assign flip[25] = syndrome == 7'b1001100;
  assign flip[26] = syndrome == 7'b0110100;
  assign flip[27] = syndrome == 7'b1010100;
  assign flip[28] = syndrome == 7'b1100100;
  assign flip[29] = syndrome == 7'b0111000;
  assign flip[30] = syndrome == 7'b1011000;
  assign flip[31] = syndrome == 7'b1101000;

  // check bit columns
  assign check_flip = (syndrome == 7'b0000001) | (syndrome == 7'b0000010) | (syndrome == 7'b0000100) | (syndrome == 7'b0001000) | (syndrome == 7'b0010000) | (syndrome == 7'b0100000) | (syndrome == 7'b1000000);

  assign any_error = |syndrome;
  assign data = received ^ flip;
  assign single_error = check_flip | (|flip);
  assign double_error = any_error & ~single_error;

endmodule

module secded_encode (
  input  wire [31:0] data,
  output wire [38:0] codeword
);

  wire [6:0] check;

  assign check[0] = data[0] ^ data[1] ^ data[2] ^ data[3] ^ data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[10] ^ data[11] ^ data[12];
  assign check[1] = data[0] ^ data[1] ^ data[2] ^ data[13] ^ data[14] ^ data[15] ^ data[16] ^ data[17] ^ data[18] ^ data[19] ^ data[20] ^ data[21] ^ data[22];
  assign check[2] = data[3] ^ data[4] ^ data[5] ^ data[6] ^ data[13] ^ data[14] ^ data[15] ^ data[16] ^ data[23] ^ data[24] ^ data[25] ^ data[26] ^ data[27] ^ data[28];
  assign check[3] = data[3] ^ data[7] ^ data[8] ^ data[9] ^ data[13] ^ data[17] ^ data[18] ^ data[19] ^ data[23] ^ data[24] ^ data[25] ^ data[29] ^ data[30] ^ data[31];
  assign check[4] = data[0] ^ data[4] ^ data[7] ^ data[10] ^ data[11] ^ data[14] ^ data[17] ^ data[20] ^ data[21] ^ data[23] ^ data[26] ^ data[27] ^ data[29] ^ data[30];
  assign check[5] = data[1] ^ data[5] ^ data[8] ^ data[10] ^ data[12] ^ data[15] ^ data[18] ^ data[20] ^ data[22] ^ data[24] ^ data[26] ^ data[28] ^ data[29] ^ data[31];
  assign check[6] = data[2] ^ data[6] ^ data[9] ^ data[11] ^ data[12] ^ data[16] ^ data[19] ^ data[21] ^ data[22] ^ data[25] ^ data[27] ^ data[28] ^ data[30] ^ data[31];

  assign codeword = {check, data};

endmodule

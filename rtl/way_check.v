module way_check (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        capture,
  input  wire [38:0] read_data,
  input  wire [26:0] request_tag,
  output reg  [31:0] entry,
  output reg         single_error,
  output reg         double_error,
  output wire        occupied,
  output wire        hit
);

  wire [31:0] corrected;
  wire        corrected_single;
  wire        corrected_double;
  wire        gated_clock;

  // correction beside the macro, cycle 4
  secded_decode u_decode (
    .codeword     (read_data),
    .data         (corrected),
    .single_error (corrected_single),
    .double_error (corrected_double)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clock)
  );

  always @(posedge gated_clock) begin
    entry <= corrected;
    single_error <= corrected_single;
    double_error <= corrected_double;
  end

  // tag compare, cycle 5
  // a way with a double-bit error counts as empty
  assign occupied = (|entry[4:1]) & !double_error;
  assign hit = occupied & (entry[31:5] == request_tag);

endmodule

module header_queue #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head_data,
  output wire [WIDTH-1:0] second_data,
  output wire             has_one,
  output wire             has_two,
  output wire             room_without_pop
);

  reg  [2:0]       write_pointer;
  reg  [2:0]       read_pointer;
  reg  [1:0]       count;
  wire [WIDTH-1:0] entry_value [0:2];

  assign has_one = count != 2'd0;
  assign has_two = count[1];

  // room next cycle when nothing leaves this cycle
  assign room_without_pop = push ? !count[1] : count != 2'd3;

  // one-hot pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  // entries
  genvar index;
  generate
    for (index = 0; index < 3; index = index + 1) begin : entry
      wire            gated_clock;
      reg [WIDTH-1:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push & write_pointer[index]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (gated_clock)
      );

      always @(posedge gated_clock) begin
        value <= push_data;
      end

      assign entry_value[index] = value;
    end
  endgenerate

  // head and the entry behind it
  assign head_data = ({WIDTH{read_pointer[0]}} & entry_value[0]) | ({WIDTH{read_pointer[1]}} & entry_value[1]) | ({WIDTH{read_pointer[2]}} & entry_value[2]);
  assign second_data = ({WIDTH{read_pointer[2]}} & entry_value[0]) | ({WIDTH{read_pointer[0]}} & entry_value[1]) | ({WIDTH{read_pointer[1]}} & entry_value[2]);

endmodule

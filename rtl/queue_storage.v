module queue_storage #(
  parameter DEPTH = 8,
  parameter WIDTH = 8,
  parameter POINTER_WIDTH = 3
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg  [WIDTH-1:0] head_data,
  output wire             empty
);

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [POINTER_WIDTH:0]   count;
  wire [WIDTH-1:0]         entry_value [0:DEPTH-1];
  integer                  select;

  assign empty = count == {(POINTER_WIDTH + 1){1'b0}};

  // pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {(POINTER_WIDTH + 1){1'b0}};
    end else begin
      if (push) begin
        if (write_pointer == DEPTH[POINTER_WIDTH-1:0] - 1'b1) begin
          write_pointer <= {POINTER_WIDTH{1'b0}};
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (pop) begin
        if (read_pointer == DEPTH[POINTER_WIDTH-1:0] - 1'b1) begin
          read_pointer <= {POINTER_WIDTH{1'b0}};
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entry
      wire            gated_clock;
      reg [WIDTH-1:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_pointer == index),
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

  // head
  always @(*) begin
    head_data = {WIDTH{1'b0}};
    for (select = 0; select < DEPTH; select = select + 1) begin
      if (read_pointer == select[POINTER_WIDTH-1:0]) begin
        head_data = entry_value[select];
      end
    end
  end

endmodule

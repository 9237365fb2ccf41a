module tracker_entry (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        allocate,
  input  wire [2:0]  candidate_kind,
  input  wire [1:0]  candidate_host,
  input  wire [15:0] candidate_tag,
  input  wire [37:0] candidate_address,
  input  wire [5:0]  candidate_line,
  input  wire        candidate_is_writeback,

  input  wire        decide,
  input  wire        decide_wait,
  input  wire        decide_recall,
  input  wire        decide_hold_way,
  input  wire [2:0]  decide_way,
  input  wire [37:0] victim_address,
  input  wire        snoop_done,
  input  wire        wake_take,
  input  wire        release_entry,

  output reg         valid,
  output wire        block,
  output wire        waiting_match,
  output wire [7:0]  held_ways,
  output reg         wake_ready,
  output reg         recall,
  output reg  [2:0]  kind,
  output reg  [1:0]  host,
  output reg  [15:0] tag,
  output reg  [37:0] address,
  output reg  [5:0]  line
);

  reg        busy;
  reg        waiting;
  reg        way_held;
  reg  [2:0] way;
  wire       convert;
  wire       gated_clock;
  wire       set_equal;
  wire       tag_equal;
  wire       line_equal;

  // candidate compare
  assign set_equal = address[10:0] == candidate_address[10:0];
  assign tag_equal = address[37:11] == candidate_address[37:11];
  assign line_equal = set_equal & tag_equal;

  // a writeback passes the line compare of an entry waiting for BIRsp
  assign block = valid & ((line_equal & !(candidate_is_writeback & waiting)) | (set_equal & busy));
  assign waiting_match = valid & line_equal & waiting;
  assign held_ways = {8{valid & way_held & set_equal}} & (8'd1 << way);

  // state
  always @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (allocate) begin
        valid <= 1'b1;
      end else if (release_entry) begin
        valid <= 1'b0;
      end
      if (allocate) begin
        busy <= 1'b1;
      end else if (decide) begin
        busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset || release_entry) begin
      waiting <= 1'b0;
      recall <= 1'b0;
      way_held <= 1'b0;
      wake_ready <= 1'b0;
    end else begin
      if (decide) begin
        waiting <= decide_wait;
        recall <= decide_recall;
        way_held <= decide_hold_way;
      end else if (snoop_done) begin
        waiting <= 1'b0;
      end
      if (snoop_done && !recall) begin
        wake_ready <= 1'b1;
      end else if (wake_take) begin
        wake_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (decide) begin
      way <= decide_way;
    end
  end

  // request fields, loaded at allocation and at recall conversion
  assign convert = decide & decide_recall;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (allocate | convert),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clock)
  );

  always @(posedge gated_clock) begin
    kind <= candidate_kind;
    host <= candidate_host;
    tag <= candidate_tag;
    line <= candidate_line;
    if (convert) begin
      address <= victim_address;
    end else begin
      address <= candidate_address;
    end
  end

endmodule

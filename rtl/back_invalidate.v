module back_invalidate #(
  parameter TRACKER_DEPTH = 32,
  parameter INDEX_WIDTH = 5
) (
  input  wire                        clk,
  input  wire                        reset,
  input  wire                        core_ready,

  input  wire                        m2s_birsp_valid,
  output reg                         m2s_birsp_ready,
  input  wire [1:0]                  m2s_birsp_host,
  input  wire [5:0]                  m2s_birsp_bitag,

  output reg                         s2m_bisnp_valid,
  input  wire                        s2m_bisnp_ready,
  output reg  [1:0]                  s2m_bisnp_host,
  output wire [5:0]                  s2m_bisnp_bitag,
  output reg  [37:0]                 s2m_bisnp_addr,

  input  wire                        snoop_set,
  input  wire [INDEX_WIDTH-1:0]      snoop_entry,
  input  wire [3:0]                  snoop_hosts,
  input  wire [3:0]                  fence_value,
  input  wire [3:0]                  departed_count,
  input  wire [38*TRACKER_DEPTH-1:0] entry_addresses,
  output wire [TRACKER_DEPTH-1:0]    snoop_done,

  output reg                         ev_bisnp_sent,
  output wire                        ev_birsp_received,
  output reg                         ev_birsp_unmatched,
  output reg  [1:0]                  proto_host,
  output reg  [5:0]                  proto_bitag
);

  function [TRACKER_DEPTH-1:0] at_or_above_lowest;
    input [TRACKER_DEPTH-1:0] vector;
    integer shift;
    begin
      at_or_above_lowest = vector;
      for (shift = 1; shift < TRACKER_DEPTH; shift = shift * 2) begin
        at_or_above_lowest = at_or_above_lowest | (at_or_above_lowest << shift);
      end
    end
  endfunction

  function [INDEX_WIDTH-1:0] encode;
    input [TRACKER_DEPTH-1:0] onehot;
    integer bit_index;
    begin
      encode = {INDEX_WIDTH{1'b0}};
      for (bit_index = 0; bit_index < TRACKER_DEPTH; bit_index = bit_index + 1) begin
        if (onehot[bit_index]) begin
          encode = encode | bit_index[INDEX_WIDTH-1:0];
        end
      end
    end
  endfunction

  // BIRsp input register
  reg       response_valid;
  reg [1:0] response_host;
  reg [5:0] response_bitag;
  wire [3:0] response_bit;

  always @(posedge clk) begin
    if (reset) begin
      m2s_birsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      m2s_birsp_ready <= core_ready;
      response_valid <= m2s_birsp_valid & m2s_birsp_ready;
    end
  end

  always @(posedge clk) begin
    response_host <= m2s_birsp_host;
    response_bitag <= m2s_birsp_bitag;
  end

  assign response_bit = 4'd1 << response_host;
  assign ev_birsp_received = response_valid;

  // per-entry snoop state
  wire [TRACKER_DEPTH-1:0] eligible;
  wire [TRACKER_DEPTH-1:0] response_hit;
  wire [3:0]               entry_pending [0:TRACKER_DEPTH-1];
  reg  [TRACKER_DEPTH-1:1] rotation_mask;
  wire [TRACKER_DEPTH-1:0] upper_eligible;
  wire [TRACKER_DEPTH-1:0] upper_first;
  wire [TRACKER_DEPTH-1:0] any_first;
  wire [TRACKER_DEPTH-1:0] pick;
  wire                     output_free;
  wire                     issue;
  reg  [3:0]               pick_pending;
  reg  [37:0]              pick_address;
  wire [3:0]               pick_host;
  reg  [INDEX_WIDTH-1:0]   snoop_index;
  reg  [TRACKER_DEPTH-1:1] above_pick;

  genvar index;
  generate
    for (index = 0; index < TRACKER_DEPTH; index = index + 1) begin : entry
      reg [3:0] pending;
      reg [3:0] sent;
      reg       active;
      reg [3:0] fence;
      reg       fence_done;
      wire      set_here;
      wire      issue_here;

      assign set_here = snoop_set & (snoop_entry == index);
      assign issue_here = issue & pick[index];
      assign eligible[index] = active & (fence_done | (fence == departed_count)) & (|pending);
      assign response_hit[index] = response_valid & (response_bitag == index) & (|(sent & response_bit));
      assign snoop_done[index] = response_hit[index] & !(|(sent & ~response_bit)) & !(|pending);
      assign entry_pending[index] = pending;

      always @(posedge clk) begin
        if (reset) begin
          pending <= 4'd0;
          sent <= 4'd0;
          active <= 1'b0;
          fence_done <= 1'b0;
        end else if (set_here) begin
          pending <= snoop_hosts;
          sent <= 4'd0;
          active <= 1'b1;
          fence_done <= 1'b0;
        end else begin
          if (issue_here) begin
            pending <= pending & ~pick_host;
          end
          sent <= (sent | ({4{issue_here}} & pick_host)) & ~({4{response_hit[index]}} & response_bit);
          if (snoop_done[index]) begin
            active <= 1'b0;
          end
          if (active && fence == departed_count) begin
            fence_done <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (set_here) begin
          fence <= fence_value;
        end
      end
    end
  endgenerate

  // BISnp issue, rotating over entries
  assign upper_eligible = eligible & {rotation_mask, 1'b0};
  assign upper_first = upper_eligible & ~(at_or_above_lowest(upper_eligible) << 1);
  assign any_first = eligible & ~(at_or_above_lowest(eligible) << 1);
  assign pick = |upper_eligible ? upper_first : any_first;
  assign output_free = !s2m_bisnp_valid | s2m_bisnp_ready;
  assign issue = output_free & (|eligible);

  integer position;
  always @(*) begin
    above_pick[1] = pick[0];
    for (position = 2; position < TRACKER_DEPTH; position = position + 1) begin
      above_pick[position] = above_pick[position - 1] | pick[position - 1];
    end
  end

  integer select;
  always @(*) begin
    pick_pending = 4'd0;
    pick_address = 38'd0;
    for (select = 0; select < TRACKER_DEPTH; select = select + 1) begin
      pick_pending = pick_pending | ({4{pick[select]}} & entry_pending[select]);
      pick_address = pick_address | ({38{pick[select]}} & entry_addresses[38*select +: 38]);
    end
  end

  assign pick_host = pick_pending & ~{pick_pending[2:0] | {pick_pending[1:0], 1'b0} | {pick_pending[0], 2'b0}, 1'b0};

  always @(posedge clk) begin
    if (reset) begin
      s2m_bisnp_valid <= 1'b0;
      rotation_mask <= {(TRACKER_DEPTH - 1){1'b0}};
    end else if (issue) begin
      s2m_bisnp_valid <= 1'b1;
      rotation_mask <= above_pick;
    end else if (s2m_bisnp_ready) begin
      s2m_bisnp_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      s2m_bisnp_host <= {pick_host[3] | pick_host[2], pick_host[3] | pick_host[1]};
      snoop_index <= encode(pick);
      s2m_bisnp_addr <= pick_address;
    end
  end

  generate
    if (INDEX_WIDTH == 6) begin : wide_bitag
      assign s2m_bisnp_bitag = snoop_index;
    end else begin : narrow_bitag
      assign s2m_bisnp_bitag = {1'b0, snoop_index};
    end
  endgenerate

  // events
  always @(posedge clk) begin
    if (reset) begin
      ev_bisnp_sent <= 1'b0;
      ev_birsp_unmatched <= 1'b0;
    end else begin
      ev_bisnp_sent <= s2m_bisnp_valid & s2m_bisnp_ready;
      ev_birsp_unmatched <= response_valid & !(|response_hit);
    end
  end

  always @(posedge clk) begin
    proto_host <= response_host;
    proto_bitag <= response_bitag;
  end

endmodule

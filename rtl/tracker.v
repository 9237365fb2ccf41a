module tracker #(
  parameter TRACKER_DEPTH = 32,
  parameter INDEX_WIDTH = 5
) (
  input  wire                        clk,
  input  wire                        reset,
  input  wire                        scan_en,

  input  wire                        candidate_valid,
  input  wire [2:0]                  candidate_kind,
  input  wire [1:0]                  candidate_host,
  input  wire [15:0]                 candidate_tag,
  input  wire [37:0]                 candidate_address,
  input  wire [5:0]                  candidate_line,
  output wire                        accept,
  output wire                        accept_withheld,

  input  wire                        directory_write_pending,
  input  wire                        memory_release,
  input  wire                        host_completion_release,
  input  wire                        dma_completion_release,

  input  wire                        decide_valid,
  input  wire [INDEX_WIDTH-1:0]      decide_entry,
  input  wire                        decide_free,
  input  wire                        decide_wait,
  input  wire                        decide_recall,
  input  wire                        decide_hold_way,
  input  wire [2:0]                  decide_way,
  input  wire [37:0]                 victim_address,
  input  wire                        give_back_memory,
  input  wire                        give_back_host_completion,
  input  wire                        give_back_dma_completion,

  input  wire [TRACKER_DEPTH-1:0]    snoop_done,
  input  wire                        past_wait_in_flight,

  output reg                         lookup_valid,
  output reg  [INDEX_WIDTH-1:0]      lookup_entry,
  output reg  [2:0]                  lookup_kind,
  output reg  [1:0]                  lookup_host,
  output reg  [15:0]                 lookup_tag,
  output reg  [37:0]                 lookup_address,
  output reg  [5:0]                  lookup_line,
  output reg                         lookup_past_wait,
  output reg  [7:0]                  lookup_held_ways,

  output wire                        wake_enqueue,
  output wire                        wake_write,
  output reg  [1:0]                  wake_host,
  output reg  [15:0]                 wake_tag,
  output reg  [37:0]                 wake_address,
  output reg  [5:0]                  wake_line,
  output wire                        wake_host_completion,
  output wire                        wake_dma_completion,
  output wire [1:0]                  wake_opcode,

  output wire [38*TRACKER_DEPTH-1:0] entry_addresses,
  output wire [5:0]                  free_count,
  output reg                         ev_accept,
  output reg                         ev_refuse,
  output reg                         ev_writeback_past_wait
);

  localparam KIND_READ_SHARED = 3'd0;
  localparam KIND_READ_OWN = 3'd1;
  localparam KIND_DMA_WRITE = 3'd5;
  localparam KIND_WRITEBACK = 3'd6;
  localparam [4:0] MEMORY_PLACES = 5'd16;
  localparam [3:0] HOST_COMPLETION_PLACES = 4'd8;
  localparam [2:0] DMA_COMPLETION_PLACES = 3'd4;

  // entry array
  wire [TRACKER_DEPTH-1:0] entry_valid;
  wire [TRACKER_DEPTH-1:0] entry_block;
  wire [TRACKER_DEPTH-1:0] entry_waiting_match;
  wire [TRACKER_DEPTH-1:0] entry_wake_ready;
  wire [TRACKER_DEPTH-1:0] entry_recall;
  wire [7:0]               entry_held_ways [0:TRACKER_DEPTH-1];
  wire [2:0]               entry_kind [0:TRACKER_DEPTH-1];
  wire [1:0]               entry_host [0:TRACKER_DEPTH-1];
  wire [15:0]              entry_tag [0:TRACKER_DEPTH-1];
  wire [37:0]              entry_address [0:TRACKER_DEPTH-1];
  wire [5:0]               entry_line [0:TRACKER_DEPTH-1];
  wire [TRACKER_DEPTH-1:0] decide_select;
  wire [TRACKER_DEPTH-1:0] release_entry;
  wire [TRACKER_DEPTH-1:0] wake_take;
  wire                     wake_go;
  wire                     candidate_is_writeback;
  wire                     candidate_is_dma;
  wire                     candidate_needs_memory;

  // accept state, all registered
  reg  [TRACKER_DEPTH-1:0] free_pointer;
  reg  [INDEX_WIDTH-1:0]   free_index;
  reg                      free_available;
  reg  [4:0]               memory_claimed;
  reg  [3:0]               host_completion_claimed;
  reg  [2:0]               dma_completion_claimed;
  reg                      memory_room;
  reg                      host_completion_room;
  reg                      dma_completion_room;
  reg  [TRACKER_DEPTH-1:0] wake_pointer;
  reg                      wake_pending;
  reg  [2:0]               wake_kind;
  reg  [1:0]               release_count;

  wire                     blocked;
  wire                     queue_room;
  wire                     accept_ready;
  wire                     past_wait;
  reg  [7:0]               held_ways;

  assign candidate_is_writeback = candidate_kind == KIND_WRITEBACK;
  assign candidate_is_dma = candidate_kind == KIND_DMA_WRITE;
  assign candidate_needs_memory = candidate_kind[2] | !candidate_kind[1];

  function [TRACKER_DEPTH-1:0] lowest_one;
    input [TRACKER_DEPTH-1:0] vector;
    reg   [TRACKER_DEPTH-1:0] prefix;
    integer shift;
    begin
      prefix = vector;
      for (shift = 1; shift < TRACKER_DEPTH; shift = shift * 2) begin
        prefix = prefix | (prefix << shift);
      end
      lowest_one = vector & ~(prefix << 1);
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

  // entries
  genvar index;
  generate
    for (index = 0; index < TRACKER_DEPTH; index = index + 1) begin : entry
      assign decide_select[index] = decide_valid & (decide_entry == index);
      assign release_entry[index] = (decide_select[index] & decide_free) | wake_take[index] | (snoop_done[index] & entry_recall[index]);
      assign wake_take[index] = wake_go & wake_pointer[index];

      tracker_entry u_entry (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .allocate                (accept & free_pointer[index]),
        .candidate_kind          (candidate_kind),
        .candidate_host          (candidate_host),
        .candidate_tag           (candidate_tag),
        .candidate_address       (candidate_address),
        .candidate_line          (candidate_line),
        .candidate_is_writeback  (candidate_is_writeback),
        .decide                  (decide_select[index]),
        .decide_wait             (decide_wait),
        .decide_recall           (decide_recall),
        .decide_hold_way         (decide_hold_way),
        .decide_way              (decide_way),
        .victim_address          (victim_address),
        .snoop_done              (snoop_done[index]),
        .wake_take               (wake_take[index]),
        .release_entry           (release_entry[index]),
        .valid                   (entry_valid[index]),
        .block                   (entry_block[index]),
        .waiting_match           (entry_waiting_match[index]),
        .held_ways               (entry_held_ways[index]),
        .wake_ready              (entry_wake_ready[index]),
        .recall                  (entry_recall[index]),
        .kind                    (entry_kind[index]),
        .host                    (entry_host[index]),
        .tag                     (entry_tag[index]),
        .address                 (entry_address[index]),
        .line                    (entry_line[index])
      );

      assign entry_addresses[38*index +: 38] = entry_address[index];
    end
  endgenerate

  // accept loop, where only the compare and the exemption lie between registers
  assign blocked = |entry_block;
  assign queue_room = (!candidate_needs_memory | memory_room) & (candidate_is_dma ? dma_completion_room : host_completion_room);
  assign accept_withheld = directory_write_pending | wake_pending;
  assign accept_ready = candidate_valid & free_available & queue_room & !accept_withheld;
  assign accept = accept_ready & !blocked;

  // exemption count and victim mask of the accepted request, off the loop
  assign past_wait = candidate_is_writeback & (|entry_waiting_match);

  integer way_entry;
  always @(*) begin
    held_ways = 8'd0;
    for (way_entry = 0; way_entry < TRACKER_DEPTH; way_entry = way_entry + 1) begin
      held_ways = held_ways | entry_held_ways[way_entry];
    end
  end

  // next free entry, both outcomes prepared
  wire [TRACKER_DEPTH-1:0] free_now;
  wire [TRACKER_DEPTH-1:0] free_on_accept;
  wire [TRACKER_DEPTH-1:0] free_on_refuse;

  assign free_now = ~entry_valid;
  assign free_on_accept = lowest_one(free_now & ~free_pointer);
  assign free_on_refuse = lowest_one(free_now);

  always @(posedge clk) begin
    if (reset) begin
      free_pointer <= {TRACKER_DEPTH{1'b0}};
      free_index <= {INDEX_WIDTH{1'b0}};
      free_available <= 1'b0;
    end else if (accept) begin
      free_pointer <= free_on_accept;
      free_index <= encode(free_on_accept);
      free_available <= |free_on_accept;
    end else begin
      free_pointer <= free_on_refuse;
      free_index <= encode(free_on_refuse);
      free_available <= |free_on_refuse;
    end
  end

  // free count for the ring, updated a cycle after each release
  localparam COUNT_WIDTH = (TRACKER_DEPTH > 31) ? 6 : 5;

  wire [1:0] release_now;
  wire       decide_release;
  wire       recall_release;
  reg  [COUNT_WIDTH-1:0] free_entries;
  wire [COUNT_WIDTH-1:0] free_count_base;

  generate
    if (COUNT_WIDTH == 6) begin : full_count
      assign free_count = free_entries;
    end else begin : short_count
      assign free_count = {1'b0, free_entries};
    end
  endgenerate

  assign decide_release = decide_valid & decide_free;
  assign recall_release = |(snoop_done & entry_recall);
  assign release_now = {1'b0, decide_release} + {1'b0, wake_go} + {1'b0, recall_release};
  assign free_count_base = free_entries + {{(COUNT_WIDTH - 2){1'b0}}, release_count};

  always @(posedge clk) begin
    if (reset) begin
      free_entries <= TRACKER_DEPTH[COUNT_WIDTH-1:0];
      release_count <= 2'd0;
    end else begin
      release_count <= release_now;
      if (accept) begin
        free_entries <= free_count_base - 1'b1;
      end else begin
        free_entries <= free_count_base;
      end
    end
  end

  // wake of an entry after its last BIRsp
  // the entry and its fields are chosen a cycle ahead, and it is ordered straight into the queues in a cycle without a decision
  // accepts wait while a wake is pending, so the woken request goes ahead of new ones
  wire                     wake_dma;
  wire                     wake_hold;
  wire [TRACKER_DEPTH-1:0] wake_candidates;
  wire [TRACKER_DEPTH-1:0] wake_next;
  reg  [2:0]               next_kind;
  reg  [1:0]               next_host;
  reg  [15:0]              next_tag;
  reg  [37:0]              next_address;
  reg  [5:0]               next_line;

  assign wake_dma = wake_kind == KIND_DMA_WRITE;

  // hold the wake until every writeback accepted past a waiting entry has decided, so that none is ordered after the entry it passed and skips its snoops
  assign wake_hold = (lookup_valid & lookup_past_wait) | past_wait_in_flight;
  assign wake_go = wake_pending & !wake_hold & !decide_valid & memory_room & (wake_dma ? dma_completion_room : host_completion_room);
  assign wake_candidates = (entry_wake_ready | (snoop_done & ~entry_recall)) & ~({TRACKER_DEPTH{wake_go}} & wake_pointer);
  assign wake_next = lowest_one(wake_candidates);

  integer wake_entry;
  always @(*) begin
    next_kind = 3'd0;
    next_host = 2'd0;
    next_tag = 16'd0;
    next_address = 38'd0;
    next_line = 6'd0;
    for (wake_entry = 0; wake_entry < TRACKER_DEPTH; wake_entry = wake_entry + 1) begin
      next_kind = next_kind | ({3{wake_next[wake_entry]}} & entry_kind[wake_entry]);
      next_host = next_host | ({2{wake_next[wake_entry]}} & entry_host[wake_entry]);
      next_tag = next_tag | ({16{wake_next[wake_entry]}} & entry_tag[wake_entry]);
      next_address = next_address | ({38{wake_next[wake_entry]}} & entry_address[wake_entry]);
      next_line = next_line | ({6{wake_next[wake_entry]}} & entry_line[wake_entry]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      wake_pointer <= {TRACKER_DEPTH{1'b0}};
      wake_pending <= 1'b0;
    end else begin
      wake_pointer <= wake_next;
      wake_pending <= |wake_candidates;
    end
  end

  always @(posedge clk) begin
    wake_kind <= next_kind;
    wake_host <= next_host;
    wake_tag <= next_tag;
    wake_address <= next_address;
    wake_line <= next_line;
  end

  assign wake_enqueue = wake_go;
  assign wake_write = wake_kind[2];
  assign wake_host_completion = wake_go & !wake_dma;
  assign wake_dma_completion = wake_go & wake_dma;
  assign wake_opcode = (wake_kind == KIND_READ_OWN) ? 2'd2 : ((wake_kind == KIND_READ_SHARED) ? 2'd1 : 2'd0);

  // queue places are claimed at accept or wake and come back a cycle after a waiting decision or a departure
  reg        memory_release_late;
  reg        host_completion_release_late;
  reg        dma_completion_release_late;
  reg        give_back_memory_late;
  reg        give_back_host_late;
  reg        give_back_dma_late;
  wire [4:0] memory_base;
  wire [4:0] memory_with_accept;
  wire [3:0] host_base;
  wire [3:0] host_with_accept;
  wire [2:0] dma_base;
  wire [2:0] dma_with_accept;
  wire       wake_host_claim;
  wire       wake_dma_claim;
  wire       accept_host_claim;
  wire       accept_dma_claim;

  assign wake_host_claim = wake_go & !wake_dma;
  assign wake_dma_claim = wake_go & wake_dma;
  assign accept_host_claim = !candidate_is_dma;
  assign accept_dma_claim = candidate_is_dma;

  assign memory_base = memory_claimed + {4'd0, wake_go} - {4'd0, memory_release_late} - {4'd0, give_back_memory_late};
  assign memory_with_accept = memory_base + {4'd0, candidate_needs_memory};
  assign host_base = host_completion_claimed + {3'd0, wake_host_claim} - {3'd0, host_completion_release_late} - {3'd0, give_back_host_late};
  assign host_with_accept = host_base + {3'd0, accept_host_claim};
  assign dma_base = dma_completion_claimed + {2'd0, wake_dma_claim} - {2'd0, dma_completion_release_late} - {2'd0, give_back_dma_late};
  assign dma_with_accept = dma_base + {2'd0, accept_dma_claim};

  always @(posedge clk) begin
    if (reset) begin
      memory_release_late <= 1'b0;
      host_completion_release_late <= 1'b0;
      dma_completion_release_late <= 1'b0;
      give_back_memory_late <= 1'b0;
      give_back_host_late <= 1'b0;
      give_back_dma_late <= 1'b0;
      memory_claimed <= 5'd0;
      host_completion_claimed <= 4'd0;
      dma_completion_claimed <= 3'd0;
      memory_room <= 1'b0;
      host_completion_room <= 1'b0;
      dma_completion_room <= 1'b0;
    end else begin
      memory_release_late <= memory_release;
      host_completion_release_late <= host_completion_release;
      dma_completion_release_late <= dma_completion_release;
      give_back_memory_late <= give_back_memory;
      give_back_host_late <= give_back_host_completion;
      give_back_dma_late <= give_back_dma_completion;
      if (accept) begin
        memory_claimed <= memory_with_accept;
        host_completion_claimed <= host_with_accept;
        dma_completion_claimed <= dma_with_accept;
        memory_room <= memory_with_accept != MEMORY_PLACES;
        host_completion_room <= host_with_accept != HOST_COMPLETION_PLACES;
        dma_completion_room <= dma_with_accept != DMA_COMPLETION_PLACES;
      end else begin
        memory_claimed <= memory_base;
        host_completion_claimed <= host_base;
        dma_completion_claimed <= dma_base;
        memory_room <= memory_base != MEMORY_PLACES;
        host_completion_room <= host_base != HOST_COMPLETION_PLACES;
        dma_completion_room <= dma_base != DMA_COMPLETION_PLACES;
      end
    end
  end

  // lookup stage, cycle 3
  wire lookup_clock;

  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (lookup_clock)
  );

  always @(posedge lookup_clock) begin
    lookup_entry <= free_index;
    lookup_kind <= candidate_kind;
    lookup_host <= candidate_host;
    lookup_tag <= candidate_tag;
    lookup_address <= candidate_address;
    lookup_line <= candidate_line;
    lookup_past_wait <= past_wait;
    lookup_held_ways <= held_ways;
  end

  // events
  always @(posedge clk) begin
    if (reset) begin
      ev_accept <= 1'b0;
      ev_refuse <= 1'b0;
      ev_writeback_past_wait <= 1'b0;
    end else begin
      ev_accept <= accept;
      ev_refuse <= candidate_valid & !accept;
      ev_writeback_past_wait <= accept & past_wait;
    end
  end

endmodule

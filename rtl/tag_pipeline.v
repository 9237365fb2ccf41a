module tag_pipeline #(
  parameter INDEX_WIDTH = 5
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        lookup_valid,
  input  wire [INDEX_WIDTH-1:0] lookup_entry,
  input  wire [2:0]  lookup_kind,
  input  wire [1:0]  lookup_host,
  input  wire [15:0] lookup_tag,
  input  wire [37:0] lookup_address,
  input  wire [5:0]  lookup_line,
  input  wire        lookup_past_wait,
  input  wire [7:0]  lookup_held_ways,

  input  wire [6:0]  err_inject_mask,
  input  wire        err_inject_armed,
  output wire        err_inject_taken,
  output reg         core_ready,
  output wire        directory_write_pending,
  output wire        past_wait_in_flight,

  output wire        decide_valid,
  output wire [INDEX_WIDTH-1:0] decide_entry,
  output wire        decide_free,
  output wire        decide_wait,
  output wire        decide_recall,
  output wire        decide_hold_way,
  output wire [2:0]  decide_way,
  output wire [37:0] victim_address,
  output wire        give_back_memory,
  output wire        give_back_host_completion,
  output wire        give_back_dma_completion,

  output wire        memory_enqueue,
  output wire        memory_write,
  output wire [1:0]  memory_host,
  output wire [15:0] memory_tag,
  output wire [37:0] memory_address,
  output wire [5:0]  memory_line,

  output wire        host_completion_enqueue,
  output wire [1:0]  host_completion_host,
  output wire [15:0] host_completion_tag,
  output wire [1:0]  host_completion_opcode,
  output wire        dma_completion_enqueue,
  output wire [7:0]  dma_completion_tag,

  output wire        snoop_set,
  output wire [3:0]  snoop_hosts,

  output reg         ev_dir_write,
  output reg         ev_recall,
  output reg         ev_sec,
  output reg         ev_ded,
  output reg  [2:0]  ecc_way,
  output reg  [10:0] ecc_set,
  output reg         ev_opcode_reserved,
  output reg  [1:0]  reserved_host
);

  localparam KIND_READ_SHARED = 3'd0;
  localparam KIND_READ_OWN = 3'd1;
  localparam KIND_CLEAN_EVICT = 3'd2;
  localparam KIND_RESERVED = 3'd3;
  localparam KIND_HOST_WRITE = 3'd4;
  localparam KIND_DMA_WRITE = 3'd5;
  localparam KIND_WRITEBACK = 3'd6;

  function [7:0] lowest_way;
    input [7:0] vector;
    begin
      lowest_way = vector & ~({vector[6:0], 1'b0} | {vector[5:0], 2'b0} | {vector[4:0], 3'b0} | {vector[3:0], 4'b0} | {vector[2:0], 5'b0} | {vector[1:0], 6'b0} | {vector[0], 7'b0});
    end
  endfunction

  function [2:0] encode_way;
    input [7:0] onehot;
    integer bit_index;
    begin
      encode_way = 3'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (onehot[bit_index]) begin
          encode_way = encode_way | bit_index[2:0];
        end
      end
    end
  endfunction

  // directory initialization after core reset
  reg        init_active;
  reg [10:0] init_set;

  always @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set <= 11'd0;
      core_ready <= 1'b0;
    end else begin
      if (init_active) begin
        init_set <= init_set + 11'd1;
      end
      if (init_active && init_set == 11'h7ff) begin
        init_active <= 1'b0;
      end
      core_ready <= !init_active;
    end
  end

  // directory write register, cycle 8
  reg         write_valid;
  reg  [7:0]  write_way;
  reg  [10:0] write_set;
  reg  [38:0] write_codeword;

  // tag macros, cycle 3
  wire [7:0]  way_chip_enable;
  wire [7:0]  way_write_enable;
  wire [10:0] way_address;
  wire [38:0] way_write_data;
  wire [38:0] way_read_data [0:7];

  assign way_chip_enable = {8{init_active | lookup_valid}} | ({8{write_valid}} & write_way);
  assign way_write_enable = {8{init_active}} | ({8{write_valid}} & write_way);
  assign way_address = init_active ? init_set : (write_valid ? write_set : lookup_address[10:0]);
  assign way_write_data = init_active ? 39'd0 : write_codeword;

  tag_ram u_way0 (.clk(clk), .chip_enable(way_chip_enable[0]), .write_enable(way_write_enable[0]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[0]));
  tag_ram u_way1 (.clk(clk), .chip_enable(way_chip_enable[1]), .write_enable(way_write_enable[1]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[1]));
  tag_ram u_way2 (.clk(clk), .chip_enable(way_chip_enable[2]), .write_enable(way_write_enable[2]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[2]));
  tag_ram u_way3 (.clk(clk), .chip_enable(way_chip_enable[3]), .write_enable(way_write_enable[3]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[3]));
  tag_ram u_way4 (.clk(clk), .chip_enable(way_chip_enable[4]), .write_enable(way_write_enable[4]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[4]));
  tag_ram u_way5 (.clk(clk), .chip_enable(way_chip_enable[5]), .write_enable(way_write_enable[5]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[5]));
  tag_ram u_way6 (.clk(clk), .chip_enable(way_chip_enable[6]), .write_enable(way_write_enable[6]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[6]));
  tag_ram u_way7 (.clk(clk), .chip_enable(way_chip_enable[7]), .write_enable(way_write_enable[7]), .address(way_address), .write_data(way_write_data), .read_data(way_read_data[7]));

  // read stage, cycle 4
  reg         read_valid;
  reg  [INDEX_WIDTH-1:0] read_entry;
  reg  [2:0]  read_kind;
  reg  [1:0]  read_host;
  reg  [15:0] read_tag;
  reg  [37:0] read_address;
  reg  [5:0]  read_line;
  reg         read_past_wait;
  reg  [7:0]  read_held_ways;
  wire        read_clock;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock) begin
    read_entry <= lookup_entry;
    read_kind <= lookup_kind;
    read_host <= lookup_host;
    read_tag <= lookup_tag;
    read_address <= lookup_address;
    read_line <= lookup_line;
    read_past_wait <= lookup_past_wait;
    read_held_ways <= lookup_held_ways;
  end

  // match stage, cycle 5
  reg         match_valid;
  reg  [INDEX_WIDTH-1:0] match_entry;
  reg  [2:0]  match_kind;
  reg  [1:0]  match_host;
  reg  [15:0] match_tag;
  reg  [37:0] match_address;
  reg  [5:0]  match_line;
  reg         match_past_wait;
  reg  [7:0]  match_held_ways;
  wire        match_clock;

  always @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (match_clock)
  );

  always @(posedge match_clock) begin
    match_entry <= read_entry;
    match_kind <= read_kind;
    match_host <= read_host;
    match_tag <= read_tag;
    match_address <= read_address;
    match_line <= read_line;
    match_past_wait <= read_past_wait;
    match_held_ways <= read_held_ways;
  end

  // correction and tag compare beside each way
  wire [31:0] way_entry [0:7];
  wire [7:0]  way_single;
  wire [7:0]  way_double;
  wire [7:0]  way_occupied;
  wire [7:0]  way_hit;

  way_check u_check0 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[0]), .request_tag(match_address[37:11]), .entry(way_entry[0]), .single_error(way_single[0]), .double_error(way_double[0]), .occupied(way_occupied[0]), .hit(way_hit[0]));
  way_check u_check1 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[1]), .request_tag(match_address[37:11]), .entry(way_entry[1]), .single_error(way_single[1]), .double_error(way_double[1]), .occupied(way_occupied[1]), .hit(way_hit[1]));
  way_check u_check2 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[2]), .request_tag(match_address[37:11]), .entry(way_entry[2]), .single_error(way_single[2]), .double_error(way_double[2]), .occupied(way_occupied[2]), .hit(way_hit[2]));
  way_check u_check3 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[3]), .request_tag(match_address[37:11]), .entry(way_entry[3]), .single_error(way_single[3]), .double_error(way_double[3]), .occupied(way_occupied[3]), .hit(way_hit[3]));
  way_check u_check4 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[4]), .request_tag(match_address[37:11]), .entry(way_entry[4]), .single_error(way_single[4]), .double_error(way_double[4]), .occupied(way_occupied[4]), .hit(way_hit[4]));
  way_check u_check5 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[5]), .request_tag(match_address[37:11]), .entry(way_entry[5]), .single_error(way_single[5]), .double_error(way_double[5]), .occupied(way_occupied[5]), .hit(way_hit[5]));
  way_check u_check6 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[6]), .request_tag(match_address[37:11]), .entry(way_entry[6]), .single_error(way_single[6]), .double_error(way_double[6]), .occupied(way_occupied[6]), .hit(way_hit[6]));
  way_check u_check7 (.clk(clk), .reset(reset), .scan_en(scan_en), .capture(read_valid), .read_data(way_read_data[7]), .request_tag(match_address[37:11]), .entry(way_entry[7]), .single_error(way_single[7]), .double_error(way_double[7]), .occupied(way_occupied[7]), .hit(way_hit[7]));

  // hit way, install way and victim
  reg  [2:0]  victim_pointer;
  wire [7:0]  hit_first;
  wire [7:0]  empty_ways;
  wire [7:0]  first_empty;
  wire [7:0]  free_ways;
  wire [7:0]  free_after_pointer;
  wire [7:0]  victim_way;
  wire [7:0]  install_way;
  wire [7:0]  single_first;
  wire [7:0]  double_first;
  reg  [3:0]  hit_presence;
  reg         hit_exclusive;
  reg  [3:0]  victim_presence;
  reg  [26:0] victim_tag;
  reg  [31:0] single_entry;
  integer     way;

  assign hit_first = lowest_way(way_hit);
  assign empty_ways = ~way_occupied;
  assign first_empty = lowest_way(empty_ways);
  assign free_ways = ~match_held_ways;
  assign free_after_pointer = free_ways & (8'hff << victim_pointer);
  assign victim_way = |free_after_pointer ? lowest_way(free_after_pointer) : lowest_way(free_ways);
  assign install_way = |empty_ways ? first_empty : victim_way;
  assign single_first = lowest_way(way_single);
  assign double_first = lowest_way(way_double);

  always @(*) begin
    hit_presence = 4'd0;
    hit_exclusive = 1'b0;
    victim_presence = 4'd0;
    victim_tag = 27'd0;
    single_entry = 32'd0;
    for (way = 0; way < 8; way = way + 1) begin
      hit_presence = hit_presence | ({4{hit_first[way]}} & way_entry[way][4:1]);
      hit_exclusive = hit_exclusive | (hit_first[way] & way_entry[way][0]);
      victim_presence = victim_presence | ({4{victim_way[way]}} & way_entry[way][4:1]);
      victim_tag = victim_tag | ({27{victim_way[way]}} & way_entry[way][31:5]);
      single_entry = single_entry | ({32{single_first[way]}} & way_entry[way]);
    end
  end

  // decide stage, cycle 6
  reg         stage_valid;
  reg  [INDEX_WIDTH-1:0] stage_entry;
  reg  [2:0]  stage_kind;
  reg  [1:0]  stage_host;
  reg  [15:0] stage_tag;
  reg  [37:0] stage_address;
  reg  [5:0]  stage_line;
  reg         stage_past_wait;
  reg         stage_hit;
  reg  [7:0]  stage_hit_way;
  reg  [3:0]  stage_hit_presence;
  reg         stage_hit_exclusive;
  reg  [7:0]  stage_install_way;
  reg         stage_install_ok;
  reg         stage_recall_needed;
  reg  [2:0]  stage_victim_index;
  reg  [3:0]  stage_victim_presence;
  reg  [26:0] stage_victim_tag;
  reg         stage_single;
  reg  [7:0]  stage_single_way;
  reg  [31:0] stage_single_entry;
  reg         stage_double;
  reg  [2:0]  stage_error_way;
  wire        stage_clock;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= match_valid;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_entry <= match_entry;
    stage_kind <= match_kind;
    stage_host <= match_host;
    stage_tag <= match_tag;
    stage_address <= match_address;
    stage_line <= match_line;
    stage_past_wait <= match_past_wait;
    stage_hit <= |way_hit;
    stage_hit_way <= hit_first;
    stage_hit_presence <= hit_presence;
    stage_hit_exclusive <= hit_exclusive;
    stage_install_way <= install_way;
    stage_install_ok <= |empty_ways | |free_ways;
    stage_recall_needed <= !(|empty_ways) & |free_ways;
    stage_victim_index <= encode_way(victim_way);
    stage_victim_presence <= victim_presence;
    stage_victim_tag <= victim_tag;
    stage_single <= |way_single;
    stage_single_way <= single_first;
    stage_single_entry <= single_entry;
    stage_double <= |way_double;
    stage_error_way <= |way_double ? encode_way(double_first) : encode_way(single_first);
  end

  // writebacks past a waiting entry, from the read stage to the decision
  assign past_wait_in_flight = (read_valid & read_past_wait) | (match_valid & match_past_wait) | (stage_valid & stage_past_wait);

  // decision
  wire        is_read_shared;
  wire        is_read_own;
  wire        is_read;
  wire        is_clean_evict;
  wire        is_reserved;
  wire        is_host_write;
  wire        is_dma_write;
  wire [3:0]  requester;
  wire [3:0]  other_hosts;
  wire        others;
  wire        self;
  wire        read_snoop;
  wire        read_hit_write;
  wire        read_install;
  wire        read_recall;
  wire        host_write_active;
  wire        write_directory;
  wire        deferred;
  wire        recall;
  wire        single_writeback;
  wire [3:0]  new_presence;
  wire [31:0] new_entry;
  wire [7:0]  target_way;
  wire        granted;

  assign is_read_shared = stage_kind == KIND_READ_SHARED;
  assign is_read_own = stage_kind == KIND_READ_OWN;
  assign is_read = is_read_shared | is_read_own;
  assign is_clean_evict = stage_kind == KIND_CLEAN_EVICT;
  assign is_reserved = stage_kind == KIND_RESERVED;
  assign is_host_write = (stage_kind == KIND_HOST_WRITE) | (stage_kind == KIND_WRITEBACK);
  assign is_dma_write = stage_kind == KIND_DMA_WRITE;

  assign requester = 4'd1 << stage_host;
  assign other_hosts = stage_hit_presence & ~requester;
  assign others = stage_hit & |other_hosts;
  assign self = stage_hit & |(stage_hit_presence & requester);

  // read shared snoops only an exclusive holder; read own snoops every other holder
  assign read_snoop = is_read_own ? others : others & stage_hit_exclusive;
  assign read_hit_write = is_read_own ? !(self & !others & stage_hit_exclusive) : !self | stage_hit_exclusive;
  assign read_install = !stage_hit & stage_install_ok;
  assign read_recall = !stage_hit & stage_recall_needed;
  assign host_write_active = is_host_write & !stage_past_wait;

  assign write_directory = stage_valid & ((is_read & stage_hit & read_hit_write) | (is_read & read_install) | (is_clean_evict & self) | (host_write_active & stage_hit) | (is_dma_write & stage_hit));
  assign deferred = stage_valid & ((is_read & stage_hit & read_snoop) | (host_write_active & others) | (is_dma_write & stage_hit));
  assign recall = stage_valid & is_read & read_recall;

  // a decision that writes nothing writes back the lowest corrected way; other corrected ways wait for a later lookup
  assign single_writeback = stage_valid & !write_directory & stage_single;

  assign new_presence = is_read_shared ? ((stage_hit & !read_snoop) ? (stage_hit_presence | requester) : requester) : (is_read_own ? requester : (is_clean_evict ? stage_hit_presence & ~requester : 4'd0));
  assign new_entry = |new_presence ? {stage_address[37:11], new_presence, is_read_own} : 32'd0;
  assign target_way = stage_hit ? stage_hit_way : stage_install_way;

  // tracker update
  assign decide_valid = stage_valid;
  assign decide_entry = stage_entry;
  assign decide_free = !deferred & !recall;
  assign decide_wait = deferred | recall;
  assign decide_recall = recall;
  assign decide_hold_way = is_read & (deferred | recall);
  assign decide_way = encode_way(target_way);
  assign victim_address = {stage_victim_tag, stage_address[10:0]};
  assign give_back_memory = deferred;
  assign give_back_host_completion = deferred & !is_dma_write;
  assign give_back_dma_completion = deferred & is_dma_write;

  // memory and completion queues
  assign memory_enqueue = stage_valid & (is_read | is_host_write | is_dma_write) & !deferred;
  assign memory_write = stage_kind[2];
  assign memory_host = stage_host;
  assign memory_tag = stage_tag;
  assign memory_address = stage_address;
  assign memory_line = stage_line;

  assign granted = stage_hit | stage_install_ok;
  assign host_completion_enqueue = stage_valid & !deferred & !is_dma_write;
  assign host_completion_host = stage_host;
  assign host_completion_tag = stage_tag;
  assign host_completion_opcode = (is_read & granted) ? (is_read_own ? 2'd2 : 2'd1) : 2'd0;
  assign dma_completion_enqueue = stage_valid & !deferred & is_dma_write;
  assign dma_completion_tag = stage_tag[7:0];

  // back-invalidate
  assign snoop_set = deferred | recall;
  assign snoop_hosts = is_dma_write ? stage_hit_presence : (read_recall ? stage_victim_presence : other_hosts);

  // victim pointer moves past each recalled way
  always @(posedge clk) begin
    if (reset) begin
      victim_pointer <= 3'd0;
    end else if (recall) begin
      victim_pointer <= stage_victim_index + 3'd1;
    end
  end

  // decision register, cycle 7
  // its valid bit withholds the accept of this cycle, so the write finds the tag port free in cycle 8
  reg         directory_valid;
  reg  [7:0]  directory_way;
  reg  [10:0] directory_set;
  reg  [31:0] directory_data;

  always @(posedge clk) begin
    if (reset) begin
      directory_valid <= 1'b0;
    end else begin
      directory_valid <= write_directory | single_writeback;
    end
  end

  wire directory_clock;
  wire write_clock;

  clock_gate u_directory_gate (
    .clk         (clk),
    .enable      (write_directory | single_writeback),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (directory_clock)
  );

  always @(posedge directory_clock) begin
    if (write_directory) begin
      directory_way <= target_way;
      directory_data <= new_entry;
    end else begin
      directory_way <= stage_single_way;
      directory_data <= stage_single_entry;
    end
    directory_set <= stage_address[10:0];
  end

  assign directory_write_pending = directory_valid;

  // write register, cycle 8, with check bits and error injection
  wire [38:0] encoded;
  reg         inject_guard;
  wire        inject;

  secded_encode u_encode (
    .data     (directory_data),
    .codeword (encoded)
  );

  assign inject = directory_valid & err_inject_armed & !inject_guard;
  assign err_inject_taken = inject;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      inject_guard <= 1'b0;
      ev_dir_write <= 1'b0;
    end else begin
      write_valid <= directory_valid;
      inject_guard <= inject;
      ev_dir_write <= directory_valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (directory_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (write_clock)
  );

  always @(posedge write_clock) begin
    write_way <= directory_way;
    write_set <= directory_set;
    write_codeword <= {encoded[38:32] ^ ({7{inject}} & err_inject_mask), encoded[31:0]};
  end

  // events
  always @(posedge clk) begin
    if (reset) begin
      ev_recall <= 1'b0;
      ev_sec <= 1'b0;
      ev_ded <= 1'b0;
      ev_opcode_reserved <= 1'b0;
    end else begin
      ev_recall <= recall;
      ev_sec <= stage_valid & stage_single;
      ev_ded <= stage_valid & stage_double;
      ev_opcode_reserved <= stage_valid & is_reserved;
    end
  end

  always @(posedge clk) begin
    ecc_way <= stage_error_way;
    ecc_set <= stage_address[10:0];
    reserved_host <= stage_host;
  end

endmodule

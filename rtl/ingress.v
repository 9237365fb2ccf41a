module ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        core_ready,

  input  wire        m2s_req_valid,
  output reg         m2s_req_ready,
  input  wire [1:0]  m2s_req_opcode,
  input  wire [1:0]  m2s_req_host,
  input  wire [15:0] m2s_req_tag,
  input  wire [37:0] m2s_req_addr,

  input  wire        m2s_rwd_valid,
  output reg         m2s_rwd_ready,
  input  wire        m2s_rwd_writeback,
  output reg         m2s_rwd_writeback_ready,
  input  wire [1:0]  m2s_rwd_host,
  input  wire [15:0] m2s_rwd_tag,
  input  wire [37:0] m2s_rwd_addr,

  input  wire        dma_wr_valid,
  output reg         dma_wr_ready,
  input  wire [7:0]  dma_wr_tag,
  input  wire [37:0] dma_wr_addr,

  input  wire        rwd_data_ready_next,
  input  wire        dma_data_ready_next,
  input  wire [5:0]  rwd_line,
  input  wire [5:0]  dma_line,
  output wire        rwd_handshake,
  output wire        dma_handshake,

  input  wire        accept,
  input  wire        accept_withheld,
  output reg         candidate_valid,
  output reg  [2:0]  candidate_kind,
  output reg  [1:0]  candidate_host,
  output reg  [15:0] candidate_tag,
  output reg  [37:0] candidate_address,
  output reg  [5:0]  candidate_line
);

  localparam KIND_HOST_WRITE = 3'd4;
  localparam KIND_DMA_WRITE = 3'd5;
  localparam KIND_WRITEBACK = 3'd6;

  wire        request_handshake;
  wire        write_handshake;
  wire        writeback_handshake;
  wire [57:0] request_head;
  wire [57:0] request_second;
  wire [61:0] write_head;
  wire [61:0] write_second;
  wire [61:0] writeback_head;
  wire [61:0] writeback_second;
  wire [51:0] dma_head;
  wire [51:0] dma_second;
  wire [3:0]  has_one;
  wire [3:0]  has_two;
  wire [3:0]  room_without_pop;
  wire [3:0]  pop;
  reg  [3:0]  current_port;

  wire [64:0] head_record [0:3];
  wire [64:0] second_record [0:3];
  wire [64:0] accept_record [0:3];
  wire [3:0]  available_on_accept;
  wire [3:0]  available_on_refuse;
  wire [3:0]  pick_on_accept;
  wire [3:0]  pick_on_refuse;
  wire [64:0] record_on_accept;
  wire [64:0] record_on_refuse;
  wire        hold;
  wire [64:0] next_record;
  wire        next_valid;
  wire [3:0]  next_port;

  // the first source with a header after the current one, which comes last
  function [3:0] rotate_pick;
    input [3:0] current;
    input [3:0] available;
    integer source;
    begin
      for (source = 0; source < 4; source = source + 1) begin
        rotate_pick[source] = available[source] & (current[(source + 3) % 4]
                              | (current[(source + 2) % 4] & !available[(source + 3) % 4])
                              | (current[(source + 1) % 4] & !available[(source + 3) % 4] & !available[(source + 2) % 4])
                              | (current[source] & !available[(source + 3) % 4] & !available[(source + 2) % 4] & !available[(source + 1) % 4]));
      end
    end
  endfunction

  // port handshakes, where m2s_rwd takes the class that is offered
  assign request_handshake = m2s_req_valid & m2s_req_ready;
  assign write_handshake = m2s_rwd_valid & !m2s_rwd_writeback & m2s_rwd_ready;
  assign writeback_handshake = m2s_rwd_valid & m2s_rwd_writeback & m2s_rwd_writeback_ready;
  assign rwd_handshake = write_handshake | writeback_handshake;
  assign dma_handshake = dma_wr_valid & dma_wr_ready;

  // header queues
  header_queue #(.WIDTH(58)) u_request_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (request_handshake),
    .push_data        ({m2s_req_opcode, m2s_req_host, m2s_req_tag, m2s_req_addr}),
    .pop              (pop[0]),
    .head_data        (request_head),
    .second_data      (request_second),
    .has_one          (has_one[0]),
    .has_two          (has_two[0]),
    .room_without_pop (room_without_pop[0])
  );

  header_queue #(.WIDTH(62)) u_write_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (write_handshake),
    .push_data        ({m2s_rwd_host, m2s_rwd_tag, m2s_rwd_addr, rwd_line}),
    .pop              (pop[1]),
    .head_data        (write_head),
    .second_data      (write_second),
    .has_one          (has_one[1]),
    .has_two          (has_two[1]),
    .room_without_pop (room_without_pop[1])
  );

  header_queue #(.WIDTH(62)) u_writeback_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (writeback_handshake),
    .push_data        ({m2s_rwd_host, m2s_rwd_tag, m2s_rwd_addr, rwd_line}),
    .pop              (pop[2]),
    .head_data        (writeback_head),
    .second_data      (writeback_second),
    .has_one          (has_one[2]),
    .has_two          (has_two[2]),
    .room_without_pop (room_without_pop[2])
  );

  header_queue #(.WIDTH(52)) u_dma_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (dma_handshake),
    .push_data        ({dma_wr_tag, dma_wr_addr, dma_line}),
    .pop              (pop[3]),
    .head_data        (dma_head),
    .second_data      (dma_second),
    .has_one          (has_one[3]),
    .has_two          (has_two[3]),
    .room_without_pop (room_without_pop[3])
  );

  // records as {kind, host, tag, address, line}
  assign head_record[0] = {1'b0, request_head[57:56], request_head[55:54], request_head[53:38], request_head[37:0], 6'd0};
  assign second_record[0] = {1'b0, request_second[57:56], request_second[55:54], request_second[53:38], request_second[37:0], 6'd0};
  assign head_record[1] = {KIND_HOST_WRITE, write_head};
  assign second_record[1] = {KIND_HOST_WRITE, write_second};
  assign head_record[2] = {KIND_WRITEBACK, writeback_head};
  assign second_record[2] = {KIND_WRITEBACK, writeback_second};
  assign head_record[3] = {KIND_DMA_WRITE, 2'd0, 8'd0, dma_head};
  assign second_record[3] = {KIND_DMA_WRITE, 2'd0, 8'd0, dma_second};

  // next candidate for accept and for refusal, where the own source offers its second header
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : port_choice
      assign available_on_accept[port] = current_port[port] ? has_two[port] : has_one[port];
      assign accept_record[port] = current_port[port] ? second_record[port] : head_record[port];
    end
  endgenerate

  // a candidate withheld by a registered term is still the head of the current source, so it is picked again
  assign hold = candidate_valid & accept_withheld;
  assign available_on_refuse = hold ? current_port : has_one;
  assign pick_on_accept = rotate_pick(current_port, available_on_accept);
  assign pick_on_refuse = rotate_pick(current_port, available_on_refuse);
  assign record_on_accept = ({65{pick_on_accept[0]}} & accept_record[0]) | ({65{pick_on_accept[1]}} & accept_record[1]) | ({65{pick_on_accept[2]}} & accept_record[2]) | ({65{pick_on_accept[3]}} & accept_record[3]);
  assign record_on_refuse = ({65{pick_on_refuse[0]}} & head_record[0]) | ({65{pick_on_refuse[1]}} & head_record[1]) | ({65{pick_on_refuse[2]}} & head_record[2]) | ({65{pick_on_refuse[3]}} & head_record[3]);

  // reload select
  assign next_record = accept ? record_on_accept : record_on_refuse;
  assign next_valid = accept ? |available_on_accept : |available_on_refuse;
  assign next_port = accept ? (|available_on_accept ? pick_on_accept : current_port) : (|available_on_refuse ? pick_on_refuse : current_port);

  always @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      current_port <= 4'b1000;
    end else begin
      candidate_valid <= next_valid;
      current_port <= next_port;
    end
  end

  always @(posedge clk) begin
    candidate_kind <= next_record[64:62];
    candidate_host <= next_record[61:60];
    candidate_tag <= next_record[59:44];
    candidate_address <= next_record[43:6];
    candidate_line <= next_record[5:0];
  end

  // a header leaves its queue only when accepted
  assign pop = {4{accept}} & current_port;

  // registered readies
  always @(posedge clk) begin
    if (reset) begin
      m2s_req_ready <= 1'b0;
      m2s_rwd_ready <= 1'b0;
      m2s_rwd_writeback_ready <= 1'b0;
      dma_wr_ready <= 1'b0;
    end else begin
      m2s_req_ready <= core_ready & (room_without_pop[0] | pop[0]);
      m2s_rwd_ready <= core_ready & (room_without_pop[1] | pop[1]) & rwd_data_ready_next;
      m2s_rwd_writeback_ready <= core_ready & (room_without_pop[2] | pop[2]) & rwd_data_ready_next;
      dma_wr_ready <= core_ready & (room_without_pop[3] | pop[3]) & dma_data_ready_next;
    end
  end

endmodule

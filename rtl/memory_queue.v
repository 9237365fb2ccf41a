module memory_queue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         core_ready,

  input  wire         enqueue,
  input  wire         enqueue_write,
  input  wire [1:0]   enqueue_host,
  input  wire [15:0]  enqueue_tag,
  input  wire [37:0]  enqueue_address,
  input  wire [5:0]   enqueue_line,
  input  wire         wake_enqueue,
  input  wire         wake_write,
  input  wire [1:0]   wake_host,
  input  wire [15:0]  wake_tag,
  input  wire [37:0]  wake_address,
  input  wire [5:0]   wake_line,

  input  wire [63:0]  line_written,
  output wire         drain_next,
  output wire [5:0]   drain_next_line,
  input  wire [511:0] drain_data,
  output wire         place_release,

  output reg          mc_req_valid,
  output reg          mc_req_write,
  output reg  [1:0]   mc_req_host,
  output reg  [15:0]  mc_req_tag,
  output reg  [37:0]  mc_req_addr,
  output reg  [511:0] mc_req_data,
  input  wire         mc_credit
);

  // request as {write, host, tag, address, line}
  wire        arriving;
  wire [62:0] enqueue_request;
  wire [62:0] head_request;
  wire [62:0] next_request;
  wire        queue_empty;
  wire        next_valid;
  wire        next_write;
  wire [5:0]  next_line;
  wire        credit_available;
  wire        select;
  reg  [4:0]  credit_count;
  reg         credit_returned;

  // a woken request comes only in a cycle without a decision
  assign arriving = enqueue | wake_enqueue;
  assign enqueue_request = wake_enqueue ? {wake_write, wake_host, wake_tag, wake_address, wake_line} : {enqueue_write, enqueue_host, enqueue_tag, enqueue_address, enqueue_line};

  // an enqueue into an empty queue may be issued in the same cycle
  assign next_request = queue_empty ? enqueue_request : head_request;
  assign next_valid = !queue_empty | arriving;
  assign next_write = next_request[62];
  assign next_line = next_request[5:0];

  // issue stages: a read reaches the output register one cycle after its issue, a write two cycles after
  reg         issue_valid;
  reg         issue_write;
  reg  [56:0] issue_header;
  reg         data_valid;
  reg  [56:0] data_header;
  wire        issue_clock;
  wire        data_clock;
  wire        header_clock;
  wire        output_data_clock;

  // a read may not follow a write issued in the previous cycle, because both would reach the output register together
  // a returned credit is used in the cycle after mc_credit, ahead of the count
  assign credit_available = (credit_count != 5'd0) | credit_returned;
  assign select = next_valid & credit_available & (next_write ? line_written[next_line] : !(issue_valid & issue_write));

  assign drain_next = select & next_write;
  assign drain_next_line = next_line;
  assign place_release = select;

  queue_storage #(.DEPTH(16), .WIDTH(63), .POINTER_WIDTH(4)) u_storage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (arriving & !(select & queue_empty)),
    .push_data (enqueue_request),
    .pop       (select & !queue_empty),
    .head_data (head_request),
    .empty     (queue_empty)
  );

  // credits: 16 after reset, one back for each cycle of mc_credit
  // credits returned during the directory initialization are ignored
  always @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credit_count <= 5'd16;
    end else begin
      credit_returned <= mc_credit & core_ready;
      credit_count <= credit_count + {4'd0, credit_returned} - {4'd0, select};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      data_valid <= 1'b0;
      mc_req_valid <= 1'b0;
    end else begin
      issue_valid <= select;
      issue_write <= select & next_write;
      data_valid <= issue_valid & issue_write;
      mc_req_valid <= (issue_valid & !issue_write) | data_valid;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (issue_clock)
  );

  always @(posedge issue_clock) begin
    issue_header <= next_request[62:6];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid & issue_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock) begin
    data_header <= issue_header;
  end

  // output register
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((issue_valid & !issue_write) | data_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (header_clock)
  );

  always @(posedge header_clock) begin
    if (data_valid) begin
      mc_req_write <= data_header[56];
      mc_req_host <= data_header[55:54];
      mc_req_tag <= data_header[53:38];
      mc_req_addr <= data_header[37:0];
    end else begin
      mc_req_write <= issue_header[56];
      mc_req_host <= issue_header[55:54];
      mc_req_tag <= issue_header[53:38];
      mc_req_addr <= issue_header[37:0];
    end
  end

  clock_gate u_output_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_data_clock)
  );

  always @(posedge output_data_clock) begin
    mc_req_data <= drain_data;
  end

endmodule

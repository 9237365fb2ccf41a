module completion (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        host_enqueue,
  input  wire [1:0]  host_enqueue_host,
  input  wire [15:0] host_enqueue_tag,
  input  wire [1:0]  host_enqueue_opcode,
  input  wire        dma_enqueue,
  input  wire [7:0]  dma_enqueue_tag,
  input  wire        wake_host_enqueue,
  input  wire        wake_dma_enqueue,
  input  wire [1:0]  wake_host,
  input  wire [15:0] wake_tag,
  input  wire [1:0]  wake_opcode,

  output reg         s2m_cmp_valid,
  input  wire        s2m_cmp_ready,
  output reg  [1:0]  s2m_cmp_host,
  output reg  [15:0] s2m_cmp_tag,
  output reg  [1:0]  s2m_cmp_opcode,
  output reg         dma_cmp_valid,
  input  wire        dma_cmp_ready,
  output reg  [7:0]  dma_cmp_tag,

  output wire        host_release,
  output wire        dma_release,
  output wire [3:0]  fence_value,
  output reg  [3:0]  departed_count
);

  // host completions: seven stored places and the output register
  // every completion passes the queue, so it is valid two cycles after it is ordered
  wire        host_arriving;
  wire [19:0] host_request;
  wire [19:0] host_head;
  wire        host_empty;
  wire        host_output_free;
  wire        host_load;
  reg  [3:0]  enqueued_count;

  assign host_arriving = host_enqueue | wake_host_enqueue;
  assign host_request = wake_host_enqueue ? {wake_host, wake_tag, wake_opcode} : {host_enqueue_host, host_enqueue_tag, host_enqueue_opcode};
  assign host_output_free = !s2m_cmp_valid | s2m_cmp_ready;
  assign host_load = host_output_free & !host_empty;
  assign host_release = s2m_cmp_valid & s2m_cmp_ready;

  queue_storage #(.DEPTH(7), .WIDTH(20), .POINTER_WIDTH(3)) u_host_storage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (host_arriving),
    .push_data (host_request),
    .pop       (host_load),
    .head_data (host_head),
    .empty     (host_empty)
  );

  always @(posedge clk) begin
    if (reset) begin
      s2m_cmp_valid <= 1'b0;
    end else if (host_output_free) begin
      s2m_cmp_valid <= !host_empty;
    end
  end

  always @(posedge clk) begin
    if (host_load) begin
      s2m_cmp_host <= host_head[19:18];
      s2m_cmp_tag <= host_head[17:2];
      s2m_cmp_opcode <= host_head[1:0];
    end
  end

  // host completions enqueued and departed, modulo 16, for the snoop fence
  assign fence_value = enqueued_count + {3'd0, host_arriving};

  always @(posedge clk) begin
    if (reset) begin
      enqueued_count <= 4'd0;
      departed_count <= 4'd0;
    end else begin
      enqueued_count <= fence_value;
      departed_count <= departed_count + {3'd0, host_release};
    end
  end

  // DMA completions: three stored places and the output register
  wire       dma_arriving;
  wire [7:0] dma_request;
  wire [7:0] dma_head;
  wire       dma_empty;
  wire       dma_output_free;
  wire       dma_load;

  assign dma_arriving = dma_enqueue | wake_dma_enqueue;
  assign dma_request = wake_dma_enqueue ? wake_tag[7:0] : dma_enqueue_tag;
  assign dma_output_free = !dma_cmp_valid | dma_cmp_ready;
  assign dma_load = dma_output_free & !dma_empty;
  assign dma_release = dma_cmp_valid & dma_cmp_ready;

  queue_storage #(.DEPTH(3), .WIDTH(8), .POINTER_WIDTH(2)) u_dma_storage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (dma_arriving),
    .push_data (dma_request),
    .pop       (dma_load),
    .head_data (dma_head),
    .empty     (dma_empty)
  );

  always @(posedge clk) begin
    if (reset) begin
      dma_cmp_valid <= 1'b0;
    end else if (dma_output_free) begin
      dma_cmp_valid <= !dma_empty;
    end
  end

  always @(posedge clk) begin
    if (dma_load) begin
      dma_cmp_tag <= dma_head;
    end
  end

endmodule

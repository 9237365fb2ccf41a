module ring_node #(
    parameter TRACKER_DEPTH = 32
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [46:0] ring_in_flit,
    output reg         ring_out_valid,
    output reg  [46:0] ring_out_flit,
    input  wire [3:0]  ring_node_id,
    input  wire        core_ready,
    input  wire [5:0]  tracker_free_count,
    input  wire        ev_accept,
    input  wire        ev_refuse,
    input  wire        ev_dir_write,
    input  wire        ev_bisnp_sent,
    input  wire        ev_birsp_received,
    input  wire        ev_writeback_past_wait,
    input  wire        ev_recall,
    input  wire        ev_sec,
    input  wire        ev_ded,
    input  wire        ev_mc_request,
    input  wire [2:0]  ecc_way,
    input  wire [10:0] ecc_set,
    input  wire        ev_birsp_unmatched,
    input  wire        ev_opcode_reserved,
    input  wire [1:0]  proto_host,
    input  wire [5:0]  proto_bitag,
    output wire [6:0]  err_inject_mask,
    output wire        err_inject_armed,
    input  wire        err_inject_taken
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_WAIT = 2'd1;
    localparam STATE_REQUEST = 2'd2;
    localparam STATE_RESPOND = 2'd3;

    // ring side, ring_clk domain
    reg [1:0]  ring_state;
    reg        ring_request;
    reg        request_write;
    reg [7:0]  request_address;
    reg [7:0]  request_write_data;
    reg        response_error;
    reg [31:0] response_data;

    reg        core_acknowledge;
    reg        core_response_error;
    reg [31:0] core_response_data;

    wire core_ready_ring;
    wire acknowledge_ring;

    // These synchronizers are never reset. After a ring reset the acknowledge
    // of an access that the core is finishing must still be seen, and an access
    // in the first cycle after the reset must see the real core state.
    synchronizer u_core_ready_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (core_ready),
        .data_out (core_ready_ring)
    );

    synchronizer u_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_ring)
    );

    wire request_for_node;
    wire take;
    wire refuse;
    wire insert;

    assign request_for_node = ring_in_valid & !ring_in_flit[46] & ring_in_flit[45:42] == ring_node_id;
    assign take = request_for_node & ring_state == STATE_IDLE & core_ready_ring;
    assign refuse = request_for_node & !take;
    assign insert = !ring_in_valid & ring_state == STATE_RESPOND;

    // flit forwarding
    always @(posedge ring_clk) begin
        if (ring_reset)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= (ring_in_valid & !take) | insert;
    end

    always @(posedge ring_clk) begin
        if (refuse)
            ring_out_flit <= {1'b1, ring_node_id, ring_in_flit[41], 1'b1, ring_in_flit[39:32], 32'd0};
        else if (insert)
            ring_out_flit <= {1'b1, ring_node_id, request_write, response_error, request_address, response_data};
        else
            ring_out_flit <= ring_in_flit;
    end

    // access sequence
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_state <= STATE_IDLE;
            ring_request <= 1'b0;
        end else begin
            case (ring_state)
                STATE_IDLE: begin
                    if (take) begin
                        ring_state <= acknowledge_ring ? STATE_WAIT : STATE_REQUEST;
                        ring_request <= !acknowledge_ring;
                    end
                end
                STATE_WAIT: begin
                    if (!acknowledge_ring) begin
                        ring_state <= STATE_REQUEST;
                        ring_request <= 1'b1;
                    end
                end
                STATE_REQUEST: begin
                    if (acknowledge_ring) begin
                        ring_state <= STATE_RESPOND;
                        ring_request <= 1'b0;
                    end
                end
                default: begin
                    if (insert)
                        ring_state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (take) begin
            request_write <= ring_in_flit[41];
            request_address <= ring_in_flit[39:32];
            request_write_data <= ring_in_flit[7:0];
        end
    end

    // core response, held by the core until the request falls
    always @(posedge ring_clk) begin
        if (ring_state == STATE_REQUEST & acknowledge_ring) begin
            response_error <= core_response_error;
            response_data <= core_response_data;
        end
    end

    // core side, clk domain
    wire core_request;
    reg  core_request_seen;
    reg  core_access;
    reg        core_write;
    reg [7:0]  core_address;
    reg [7:0]  core_write_data;

    // Not reset: the handshake follows the ring request, so a core reset leaves
    // an access in flight intact and the held response stable.
    synchronizer u_request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (ring_request),
        .data_out (core_request)
    );

    wire core_capture;
    assign core_capture = core_request & !core_request_seen;

    always @(posedge clk) begin
        core_request_seen <= core_request;
        core_access <= core_capture;
        core_acknowledge <= core_request & (core_acknowledge | core_access);
    end

    always @(posedge clk) begin
        if (core_capture) begin
            core_write <= request_write;
            core_address <= request_address;
            core_write_data <= request_write_data;
        end
    end

    wire [31:0] access_read_data;
    wire        access_error;

    always @(posedge clk) begin
        if (core_access) begin
            core_response_error <= access_error;
            core_response_data <= access_read_data;
        end
    end

    ring_registers #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_registers (
        .clk                    (clk),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .access                 (core_access),
        .access_write           (core_write),
        .access_address         (core_address),
        .access_write_data      (core_write_data),
        .access_read_data       (access_read_data),
        .access_error           (access_error),
        .core_ready             (core_ready),
        .tracker_free_count     (tracker_free_count),
        .ev_accept              (ev_accept),
        .ev_refuse              (ev_refuse),
        .ev_dir_write           (ev_dir_write),
        .ev_bisnp_sent          (ev_bisnp_sent),
        .ev_birsp_received      (ev_birsp_received),
        .ev_writeback_past_wait (ev_writeback_past_wait),
        .ev_recall              (ev_recall),
        .ev_sec                 (ev_sec),
        .ev_ded                 (ev_ded),
        .ev_mc_request          (ev_mc_request),
        .ecc_way                (ecc_way),
        .ecc_set                (ecc_set),
        .ev_birsp_unmatched     (ev_birsp_unmatched),
        .ev_opcode_reserved     (ev_opcode_reserved),
        .proto_host             (proto_host),
        .proto_bitag            (proto_bitag),
        .err_inject_mask        (err_inject_mask),
        .err_inject_armed       (err_inject_armed),
        .err_inject_taken       (err_inject_taken)
    );

endmodule

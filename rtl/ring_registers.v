module ring_registers #(
    parameter TRACKER_DEPTH = 32
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        access,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [7:0]  access_write_data,
    output reg  [31:0] access_read_data,
    output wire        access_error,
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

    localparam ADDRESS_NODE_INFO = 8'h00;
    localparam ADDRESS_CONTROL = 8'h01;
    localparam ADDRESS_STATUS = 8'h02;
    localparam ADDRESS_FREE_COUNT = 8'h03;
    localparam ADDRESS_STICKY = 8'h04;
    localparam ADDRESS_ERR_INJECT = 8'h05;
    localparam ADDRESS_ECC_LOG = 8'h06;
    localparam ADDRESS_PROTO_LOG = 8'h07;
    localparam COUNTERS = 10;

    localparam [7:0] DEPTH_FIELD = TRACKER_DEPTH;

    integer index;

    // address decode
    wire counter_address;
    wire [3:0] counter_index;
    reg mapped;

    assign counter_address = access_address[7:4] == 4'h1 && access_address[3:0] < COUNTERS;
    assign counter_index = access_address[3:0];

    always @(*) begin
        case (access_address)
            ADDRESS_NODE_INFO,
            ADDRESS_CONTROL,
            ADDRESS_STATUS,
            ADDRESS_FREE_COUNT,
            ADDRESS_STICKY,
            ADDRESS_ERR_INJECT,
            ADDRESS_ECC_LOG,
            ADDRESS_PROTO_LOG: mapped = 1'b1;
            default: mapped = counter_address;
        endcase
    end

    // Nothing is read or written while the core is in reset or initializing, and
    // the access is answered with an error.
    wire serve;
    wire write;
    assign serve = access & core_ready & !core_reset & mapped;
    assign write = serve & access_write;
    assign access_error = !core_ready | core_reset | !mapped;

    wire write_control;
    wire write_sticky;
    wire write_err_inject;
    wire write_ecc_log;
    wire write_proto_log;
    assign write_control = write & access_address == ADDRESS_CONTROL;
    assign write_sticky = write & access_address == ADDRESS_STICKY;
    assign write_err_inject = write & access_address == ADDRESS_ERR_INJECT;
    assign write_ecc_log = write & access_address == ADDRESS_ECC_LOG;
    assign write_proto_log = write & access_address == ADDRESS_PROTO_LOG;

    // sticky status
    reg [3:0] sticky;

    always @(posedge clk) begin
        if (core_reset) begin
            sticky <= 4'd0;
        end else begin
            sticky <= (sticky & ~(write_sticky ? access_write_data[3:0] : 4'd0)) | {ev_opcode_reserved, ev_birsp_unmatched, ev_ded, ev_sec};
        end
    end

    // error injection
    reg [6:0] inject_mask;
    reg       inject_armed;

    always @(posedge clk) begin
        if (core_reset) begin
            inject_mask <= 7'd0;
            inject_armed <= 1'b0;
        end else if (write_err_inject) begin
            inject_mask <= access_write_data[6:0];
            inject_armed <= access_write_data[7];
        end else if (err_inject_taken) begin
            inject_armed <= 1'b0;
        end
    end

    assign err_inject_mask = inject_mask;
    assign err_inject_armed = inject_armed;

    // error logs
    reg [15:0] ecc_log;
    reg [9:0]  proto_log;

    // An error in the cycle of a clearing write is logged, not lost. A double
    // error outranks a single one, and an unmatched BIRsp a reserved opcode.
    always @(posedge clk) begin
        if (core_reset) begin
            ecc_log <= 16'd0;
        end else if ((ev_sec | ev_ded) & (!ecc_log[0] | write_ecc_log)) begin
            ecc_log <= {ecc_set, ecc_way, ev_ded, 1'b1};
        end else if (write_ecc_log) begin
            ecc_log <= 16'd0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            proto_log <= 10'd0;
        end else if (ev_birsp_unmatched & (!proto_log[0] | write_proto_log)) begin
            proto_log <= {proto_bitag, proto_host, 1'b0, 1'b1};
        end else if (ev_opcode_reserved & (!proto_log[0] | write_proto_log)) begin
            proto_log <= {6'd0, proto_host, 1'b1, 1'b1};
        end else if (write_proto_log) begin
            proto_log <= 10'd0;
        end
    end

    // event counters
    wire clear_counters;
    wire [COUNTERS-1:0] events;
    assign clear_counters = write_control & access_write_data[0];
    assign events = {ev_mc_request, ev_ded, ev_sec, ev_recall, ev_writeback_past_wait, ev_birsp_received, ev_bisnp_sent, ev_dir_write, ev_refuse, ev_accept};

    wire [32*COUNTERS-1:0] counter_values;

    genvar counter_number;
    generate
        for (counter_number = 0; counter_number < COUNTERS; counter_number = counter_number + 1) begin : g_counter
            wire       counter_clk;
            reg [31:0] count;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (events[counter_number] | clear_counters),
                .test_enable (scan_en),
                .reset       (core_reset),
                .gated_clk   (counter_clk)
            );

            // An event in the cycle of a clear is counted, so the counter reads 1.
            always @(posedge counter_clk) begin
                if (core_reset)
                    count <= 32'd0;
                else
                    count <= (clear_counters ? 32'd0 : count) + {31'd0, events[counter_number]};
            end

            assign counter_values[32*counter_number +: 32] = count;
        end
    endgenerate

    // read data
    always @(*) begin
        access_read_data = 32'd0;
        if (serve & !access_write) begin
            case (access_address)
                ADDRESS_NODE_INFO: access_read_data = {16'h5346, DEPTH_FIELD, 8'h01};
                ADDRESS_STATUS: access_read_data = {18'd0, tracker_free_count, 7'd0, core_ready};
                ADDRESS_FREE_COUNT: access_read_data = {26'd0, tracker_free_count};
                ADDRESS_STICKY: access_read_data = {28'd0, sticky};
                ADDRESS_ERR_INJECT: access_read_data = {24'd0, inject_armed, inject_mask};
                ADDRESS_ECC_LOG: access_read_data = {16'd0, ecc_log};
                ADDRESS_PROTO_LOG: access_read_data = {22'd0, proto_log};
                default: begin
                    for (index = 0; index < COUNTERS; index = index + 1) begin
                        if (counter_address && counter_index == index[3:0])
                            access_read_data = counter_values[32*index +: 32];
                    end
                end
            endcase
        end
    end

endmodule

module write_buffer (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire [511:0] m2s_rwd_data,
    input  wire [511:0] dma_wr_data,
    input  wire         rwd_handshake,
    input  wire         dma_handshake,
    output wire         rwd_data_ready_next,
    output wire         dma_data_ready_next,
    output wire [5:0]   rwd_line,
    output wire [5:0]   dma_line,
    output reg  [63:0]  line_written,
    input  wire         drain_next,
    input  wire [5:0]   drain_next_line,
    output wire [511:0] drain_data
);

    localparam PORT_RWD = 1'b0;
    localparam PORT_DMA = 1'b1;

    integer index;

    reg [63:0] free_lines;

    reg       rwd_reserved_valid;
    reg [5:0] rwd_reserved_line;
    reg       dma_reserved_valid;
    reg [5:0] dma_reserved_line;
    reg       shared_line_turn;

    reg         rwd_input_full;
    reg [5:0]   rwd_input_line;
    reg [511:0] rwd_input_data;
    reg         dma_input_full;
    reg [5:0]   dma_input_line;
    reg [511:0] dma_input_data;

    reg       operation_valid;
    reg       operation_write;
    reg       operation_port;
    reg [5:0] operation_line;
    reg       last_write_port;

    // free list search
    reg [5:0] lowest_free;
    reg [5:0] highest_free;

    always @(*) begin
        lowest_free = 6'd0;
        for (index = 63; index >= 0; index = index - 1) begin
            if (free_lines[index])
                lowest_free = index[5:0];
        end
    end

    always @(*) begin
        highest_free = 6'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (free_lines[index])
                highest_free = index[5:0];
        end
    end

    wire any_free;
    wire single_free;
    assign any_free = |free_lines;
    assign single_free = lowest_free == highest_free;

    // reserved line refill
    wire rwd_wants_line;
    wire dma_wants_line;
    wire line_contended;
    wire rwd_takes_line;
    wire dma_takes_line;

    assign rwd_wants_line = rwd_handshake | !rwd_reserved_valid;
    assign dma_wants_line = dma_handshake | !dma_reserved_valid;
    assign line_contended = any_free & single_free & rwd_wants_line & dma_wants_line;
    assign rwd_takes_line = any_free & rwd_wants_line & !(line_contended & shared_line_turn == PORT_DMA);
    assign dma_takes_line = any_free & dma_wants_line & !(line_contended & shared_line_turn == PORT_RWD);

    wire rwd_reserved_valid_next;
    wire dma_reserved_valid_next;
    assign rwd_reserved_valid_next = rwd_takes_line | (rwd_reserved_valid & !rwd_handshake);
    assign dma_reserved_valid_next = dma_takes_line | (dma_reserved_valid & !dma_handshake);

    always @(posedge clk) begin
        if (core_reset) begin
            rwd_reserved_valid <= 1'b0;
            dma_reserved_valid <= 1'b0;
            shared_line_turn <= PORT_RWD;
        end else begin
            rwd_reserved_valid <= rwd_reserved_valid_next;
            dma_reserved_valid <= dma_reserved_valid_next;
            if (line_contended)
                shared_line_turn <= !shared_line_turn;
        end
    end

    always @(posedge clk) begin
        if (rwd_takes_line)
            rwd_reserved_line <= lowest_free;
        if (dma_takes_line)
            dma_reserved_line <= highest_free;
    end

    assign rwd_line = rwd_reserved_line;
    assign dma_line = dma_reserved_line;

    // input registers
    wire rwd_written_now;
    wire dma_written_now;
    assign rwd_written_now = operation_valid & operation_write & operation_port == PORT_RWD;
    assign dma_written_now = operation_valid & operation_write & operation_port == PORT_DMA;

    wire rwd_input_full_next;
    wire dma_input_full_next;
    assign rwd_input_full_next = rwd_handshake | (rwd_input_full & !rwd_written_now);
    assign dma_input_full_next = dma_handshake | (dma_input_full & !dma_written_now);

    always @(posedge clk) begin
        if (core_reset) begin
            rwd_input_full <= 1'b0;
            dma_input_full <= 1'b0;
        end else begin
            rwd_input_full <= rwd_input_full_next;
            dma_input_full <= dma_input_full_next;
        end
    end

    wire rwd_input_clk;
    wire dma_input_clk;

    clock_gate u_rwd_input_gate (
        .clk         (clk),
        .enable      (rwd_handshake),
        .test_enable (scan_en),
        .reset       (core_reset),
        .gated_clk   (rwd_input_clk)
    );

    clock_gate u_dma_input_gate (
        .clk         (clk),
        .enable      (dma_handshake),
        .test_enable (scan_en),
        .reset       (core_reset),
        .gated_clk   (dma_input_clk)
    );

    always @(posedge rwd_input_clk) begin
        rwd_input_data <= m2s_rwd_data;
        rwd_input_line <= rwd_reserved_line;
    end

    always @(posedge dma_input_clk) begin
        dma_input_data <= dma_wr_data;
        dma_input_line <= dma_reserved_line;
    end

    // port schedule for the next cycle
    wire       write_next;
    wire       write_port_next;
    wire [5:0] write_line_next;

    assign write_next = !drain_next & (rwd_input_full_next | dma_input_full_next);
    assign write_port_next = (rwd_input_full_next & dma_input_full_next) ? !last_write_port : dma_input_full_next;
    assign write_line_next = write_port_next ? (dma_handshake ? dma_reserved_line : dma_input_line) : (rwd_handshake ? rwd_reserved_line : rwd_input_line);

    always @(posedge clk) begin
        if (core_reset) begin
            operation_valid <= 1'b0;
            operation_write <= 1'b0;
            operation_port <= PORT_RWD;
            operation_line <= 6'd0;
            last_write_port <= PORT_DMA;
        end else begin
            operation_valid <= drain_next | write_next;
            operation_write <= write_next;
            operation_port <= write_port_next;
            operation_line <= drain_next ? drain_next_line : write_line_next;
            if (write_next)
                last_write_port <= write_port_next;
        end
    end

    // ready for the next cycle
    assign rwd_data_ready_next = !core_reset & rwd_reserved_valid_next & (!rwd_input_full_next | (write_next & write_port_next == PORT_RWD));
    assign dma_data_ready_next = !core_reset & dma_reserved_valid_next & (!dma_input_full_next | (write_next & write_port_next == PORT_DMA));

    // line state
    wire drained_now;
    assign drained_now = operation_valid & !operation_write;

    always @(posedge clk) begin
        if (core_reset) begin
            free_lines <= {64{1'b1}};
            line_written <= 64'd0;
        end else begin
            for (index = 0; index < 64; index = index + 1) begin
                if ((rwd_takes_line & lowest_free == index[5:0]) | (dma_takes_line & highest_free == index[5:0]))
                    free_lines[index] <= 1'b0;
                else if (drained_now & operation_line == index[5:0])
                    free_lines[index] <= 1'b1;
                if (operation_valid & operation_line == index[5:0])
                    line_written[index] <= operation_write;
            end
        end
    end

    // buffer macros
    wire [511:0] write_data;
    assign write_data = operation_port == PORT_DMA ? dma_input_data : rwd_input_data;

    buffer_ram u_buffer_low (
        .clk          (clk),
        .chip_enable  (operation_valid),
        .write_enable (operation_write),
        .address      (operation_line),
        .write_data   (write_data[255:0]),
        .read_data    (drain_data[255:0])
    );

    buffer_ram u_buffer_high (
        .clk          (clk),
        .chip_enable  (operation_valid),
        .write_enable (operation_write),
        .address      (operation_line),
        .write_data   (write_data[511:256]),
        .read_data    (drain_data[511:256])
    );

endmodule

// =============================================================================
// fcd_reg_ahb.sv    AHB-Lite register block and interrupt
// =============================================================================

module fcd_reg_ahb (
    input  logic        clk_fab,
    input  logic        rst_fab_n,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        irq,

    // Command and configuration
    output logic        cmd_issue,
    output logic        cmd_flush,
    input  logic        cmd_done,
    input  logic        cmd_ok,
    output logic        reg_mode,
    output logic [8:0]  reg_k,
    output logic [9:0]  reg_num_rx,
    output logic [7:0]  reg_sym_beats,
    output logic [15:0] reg_repair_first,
    output logic [9:0]  reg_repair_count,
    output logic [6:0]  reg_limit,

    // Synchronized core state
    input  logic        core_in_reset,
    input  logic        core_busy,
    input  logic        core_error,
    input  logic        core_paused,
    input  logic        core_flushing,
    input  logic [3:0]  result_error_code,
    input  logic [6:0]  result_inact_count,
    input  logic [10:0] result_sched_words,
    input  logic [31:0] result_op_trace,
    input  logic [31:0] result_block_cycles
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [5:0]  INDEX_ID           = 6'h00;
    localparam logic [5:0]  INDEX_CTRL         = 6'h01;
    localparam logic [5:0]  INDEX_CMD          = 6'h02;
    localparam logic [5:0]  INDEX_STATUS       = 6'h03;
    localparam logic [5:0]  INDEX_IRQ_STATUS   = 6'h04;
    localparam logic [5:0]  INDEX_K            = 6'h05;
    localparam logic [5:0]  INDEX_NUM_RX       = 6'h06;
    localparam logic [5:0]  INDEX_SYM_BEATS    = 6'h07;
    localparam logic [5:0]  INDEX_REPAIR_FIRST = 6'h08;
    localparam logic [5:0]  INDEX_REPAIR_COUNT = 6'h09;
    localparam logic [5:0]  INDEX_INACT_COUNT  = 6'h0A;
    localparam logic [5:0]  INDEX_SCHED_WORDS  = 6'h0B;
    localparam logic [5:0]  INDEX_OP_TRACE     = 6'h0C;
    localparam logic [5:0]  INDEX_BLOCK_CYCLES = 6'h0D;

    localparam logic [31:0] ID_VALUE           = 32'h4E46_0100;
    localparam logic [2:0]  SIZE_WORD          = 3'b010;

    typedef enum logic [1:0] {
        RESPONSE_READY   = 2'd0,
        RESPONSE_COMMAND = 2'd1,
        RESPONSE_WAIT    = 2'd2,
        RESPONSE_ERROR   = 2'd3
    } response_t;

    response_t   response_state;

    logic [5:0]  address_index;
    logic        transfer;
    logic        size_error;
    logic        command_write;
    logic        register_write;
    logic        register_read;

    logic        write_pending;
    logic [5:0]  write_index;
    logic        write_ctrl;
    logic        write_irq_status;
    logic        write_k;
    logic        write_num_rx;
    logic        write_sym_beats;
    logic        write_repair_first;
    logic        write_repair_count;

    logic        ctrl_done_ie;
    logic        ctrl_error_ie;
    logic        irq_done;
    logic        irq_error;

    logic        mode_next;
    logic        done_ie_next;
    logic        error_ie_next;
    logic [6:0]  limit_next;
    logic [8:0]  k_next;
    logic [9:0]  num_rx_next;
    logic [7:0]  sym_beats_next;
    logic [15:0] repair_first_next;
    logic [9:0]  repair_count_next;
    logic        irq_done_next;
    logic        irq_error_next;

    logic        status_busy;
    logic        status_error;
    logic        status_paused;
    logic        status_flushing;
    logic        status_in_reset;
    logic        done_event;
    logic        error_event;

    logic        read_pending;
    logic [5:0]  read_index;
    logic [31:0] read_value;

    // -------------------------------------------------------------------------
    // Address phase
    // -------------------------------------------------------------------------

    assign address_index  = ahb_haddr[7:2];
    assign transfer       = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign size_error     = transfer & (ahb_hsize != SIZE_WORD);
    assign command_write  = transfer & ~size_error & ahb_hwrite & (address_index == INDEX_CMD);
    assign register_write = transfer & ~size_error & ahb_hwrite & (address_index != INDEX_CMD);
    assign register_read  = transfer & ~size_error & ~ahb_hwrite;

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            write_pending <= 1'b0;
            write_index   <= 6'd0;
        end else begin
            write_pending <= register_write;
            if (register_write) begin
                write_index <= address_index;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Response and command handshake
    // -------------------------------------------------------------------------

    // A CMD write is held in wait states from its address phase, so the
    // command bits are judged in the first data-phase cycle.
    assign cmd_issue = (response_state == RESPONSE_COMMAND) & (ahb_hwdata[0] ^ ahb_hwdata[1]);
    assign cmd_flush = ahb_hwdata[1];

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            response_state <= RESPONSE_READY;
            ahb_hreadyout  <= 1'b1;
            ahb_hresp      <= 1'b0;
        end else begin
            case (response_state)
                RESPONSE_READY: begin
                    ahb_hreadyout <= ~(size_error | command_write);
                    ahb_hresp     <= size_error;
                    if (size_error) begin
                        response_state <= RESPONSE_ERROR;
                    end else if (command_write) begin
                        response_state <= RESPONSE_COMMAND;
                    end
                end

                RESPONSE_COMMAND: begin
                    if (ahb_hwdata[1:0] == 2'b00) begin
                        ahb_hreadyout  <= 1'b1;
                        response_state <= RESPONSE_READY;
                    end else if (ahb_hwdata[1:0] == 2'b11) begin
                        ahb_hresp      <= 1'b1;
                        response_state <= RESPONSE_ERROR;
                    end else begin
                        response_state <= RESPONSE_WAIT;
                    end
                end

                RESPONSE_WAIT: begin
                    if (cmd_done) begin
                        if (cmd_ok) begin
                            ahb_hreadyout  <= 1'b1;
                            response_state <= RESPONSE_READY;
                        end else begin
                            ahb_hresp      <= 1'b1;
                            response_state <= RESPONSE_ERROR;
                        end
                    end
                end

                // Second cycle of the ERROR response
                RESPONSE_ERROR: begin
                    ahb_hreadyout  <= 1'b1;
                    response_state <= RESPONSE_READY;
                end

                default: begin
                    ahb_hreadyout  <= 1'b1;
                    ahb_hresp      <= 1'b0;
                    response_state <= RESPONSE_READY;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Status levels and interrupt events
    // -------------------------------------------------------------------------

    // The displayed levels double as the edge detectors, which the fabric
    // reset clears. BUSY falling while the core is in reset is a core reset,
    // not the end of a block, and raises no flag.
    assign done_event  = status_busy & ~core_busy & ~core_error & ~core_in_reset;
    assign error_event = ~status_error & core_error;

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            status_busy     <= 1'b0;
            status_error    <= 1'b0;
            status_paused   <= 1'b0;
            status_flushing <= 1'b0;
            status_in_reset <= 1'b1;
        end else begin
            status_busy     <= core_busy;
            status_error    <= core_error;
            status_paused   <= core_paused;
            status_flushing <= core_flushing;
            status_in_reset <= core_in_reset;
        end
    end

    // -------------------------------------------------------------------------
    // Read-write registers
    // -------------------------------------------------------------------------

    assign write_ctrl         = write_pending & (write_index == INDEX_CTRL);
    assign write_irq_status   = write_pending & (write_index == INDEX_IRQ_STATUS);
    assign write_k            = write_pending & (write_index == INDEX_K);
    assign write_num_rx       = write_pending & (write_index == INDEX_NUM_RX);
    assign write_sym_beats    = write_pending & (write_index == INDEX_SYM_BEATS);
    assign write_repair_first = write_pending & (write_index == INDEX_REPAIR_FIRST);
    assign write_repair_count = write_pending & (write_index == INDEX_REPAIR_COUNT);

    // Next values
    assign mode_next         = write_ctrl         ? ahb_hwdata[0]     : reg_mode;
    assign done_ie_next      = write_ctrl         ? ahb_hwdata[1]     : ctrl_done_ie;
    assign error_ie_next     = write_ctrl         ? ahb_hwdata[2]     : ctrl_error_ie;
    assign limit_next        = write_ctrl         ? ahb_hwdata[14:8]  : reg_limit;
    assign k_next            = write_k            ? ahb_hwdata[8:0]   : reg_k;
    assign num_rx_next       = write_num_rx       ? ahb_hwdata[9:0]   : reg_num_rx;
    assign sym_beats_next    = write_sym_beats    ? ahb_hwdata[7:0]   : reg_sym_beats;
    assign repair_first_next = write_repair_first ? ahb_hwdata[15:0]  : reg_repair_first;
    assign repair_count_next = write_repair_count ? ahb_hwdata[9:0]   : reg_repair_count;

    // A new event wins over a write-one-to-clear of the same flag
    assign irq_done_next  = (irq_done  & ~(write_irq_status & ahb_hwdata[0])) | done_event;
    assign irq_error_next = (irq_error & ~(write_irq_status & ahb_hwdata[1])) | error_event;

    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            reg_mode         <= 1'b0;
            ctrl_done_ie     <= 1'b0;
            ctrl_error_ie    <= 1'b0;
            reg_limit        <= 7'd0;
            reg_k            <= 9'd0;
            reg_num_rx       <= 10'd0;
            reg_sym_beats    <= 8'd0;
            reg_repair_first <= 16'd0;
            reg_repair_count <= 10'd0;
            irq_done         <= 1'b0;
            irq_error        <= 1'b0;
            irq              <= 1'b0;
        end else begin
            reg_mode         <= mode_next;
            ctrl_done_ie     <= done_ie_next;
            ctrl_error_ie    <= error_ie_next;
            reg_limit        <= limit_next;
            reg_k            <= k_next;
            reg_num_rx       <= num_rx_next;
            reg_sym_beats    <= sym_beats_next;
            reg_repair_first <= repair_first_next;
            reg_repair_count <= repair_count_next;
            irq_done         <= irq_done_next;
            irq_error        <= irq_error_next;
            irq              <= (irq_done_next & done_ie_next) | (irq_error_next & error_ie_next);
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // A read is decoded in its data phase from the address taken in the
    // address phase, so the bus inputs land in flops at the north edge and
    // a write just before the read has already updated its register.
    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
            read_pending <= 1'b0;
            read_index   <= 6'd0;
        end else begin
            read_pending <= register_read;
            read_index   <= address_index;
        end
    end

    always_comb begin
        case (read_index)
            INDEX_ID:           read_value = ID_VALUE;
            INDEX_CTRL:         read_value = {17'd0, reg_limit, 5'd0, ctrl_error_ie, ctrl_done_ie, reg_mode};
            INDEX_STATUS:       read_value = {20'd0, result_error_code, 3'd0, status_in_reset, status_flushing,
                                              status_paused, status_error, status_busy};
            INDEX_IRQ_STATUS:   read_value = {30'd0, irq_error, irq_done};
            INDEX_K:            read_value = {23'd0, reg_k};
            INDEX_NUM_RX:       read_value = {22'd0, reg_num_rx};
            INDEX_SYM_BEATS:    read_value = {24'd0, reg_sym_beats};
            INDEX_REPAIR_FIRST: read_value = {16'd0, reg_repair_first};
            INDEX_REPAIR_COUNT: read_value = {22'd0, reg_repair_count};
            INDEX_INACT_COUNT:  read_value = {25'd0, result_inact_count};
            INDEX_SCHED_WORDS:  read_value = {21'd0, result_sched_words};
            INDEX_OP_TRACE:     read_value = result_op_trace;
            INDEX_BLOCK_CYCLES: read_value = result_block_cycles;
            default:            read_value = 32'd0;
        endcase
    end

    assign ahb_hrdata = read_pending ? read_value : 32'd0;

endmodule

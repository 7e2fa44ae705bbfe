// =============================================================================
// xcheck_tb.sv    Four-state reset and idle check of the top
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb #(
    parameter logic [31:0] ID_VALUE = 32'h4E46_0100
);

    localparam real CORE_HALF    = 4.237;
    localparam real FAB_HALF     = 6.6665;
    localparam real RESET_NS     = 55.0;
    localparam int  FAB_CYCLES   = 400;
    localparam int  WAIT_LIMIT   = 200;
    localparam int  SHOWN        = 4;

    localparam logic [7:0]  ADDRESS_ID         = 8'h00;
    localparam logic [7:0]  ADDRESS_CTRL       = 8'h04;
    localparam logic [7:0]  ADDRESS_CMD        = 8'h08;
    localparam logic [7:0]  ADDRESS_STATUS     = 8'h0C;
    localparam logic [7:0]  ADDRESS_IRQ_STATUS = 8'h10;
    localparam logic [31:0] CTRL_VALUE         = 32'h0000_0506;

    // -------------------------------------------------------------------------
    // Clocks, resets and idle inputs
    // -------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_fab    = 1'b0;
    logic        rst_core_n;
    logic        rst_fab_n;

    logic        ahb_hsel   = 1'b0;
    logic [7:0]  ahb_haddr  = 8'h00;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        irq;

    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic [7:0]  m_axis_tkeep;
    logic [15:0] m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic [8:0]  scan_out;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(FAB_HALF)  clk_fab  = ~clk_fab;

    // Single slave, so HREADY is the slave's own HREADYOUT
    nitratine_fcd dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .s_axis_tdata  (64'd0),
        .s_axis_tkeep  (8'd0),
        .s_axis_tuser  (16'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Control outputs on every edge of their clock
    // -------------------------------------------------------------------------

    logic checking = 1'b0;

    int core_samples  = 0;
    int fab_samples   = 0;
    int unknown_count = 0;
    int data_unknown  = 0;
    int errors        = 0;

    task automatic flag_unknown(input string port, input logic [8:0] value);
        if (^value === 1'bx) begin
            unknown_count++;
            if (unknown_count <= SHOWN) begin
                $display("UNKNOWN %s = %b at %0.3f ns", port, value, $realtime);
            end
        end
    endtask

    always @(clk_core) begin
        if (checking) begin
            core_samples++;
            flag_unknown("s_axis_tready", {8'd0, s_axis_tready});
            flag_unknown("m_axis_tvalid", {8'd0, m_axis_tvalid});
            flag_unknown("m_axis_tlast", {8'd0, m_axis_tlast});
            flag_unknown("scan_out[7:0]", {1'b0, scan_out[7:0]});

            // AXI4-Stream payload counts only with TVALID
            if (m_axis_tvalid === 1'b1 && ^{m_axis_tdata, m_axis_tkeep, m_axis_tuser} === 1'bx) begin
                errors++;
                $display("UNKNOWN egress payload with m_axis_tvalid at %0.3f ns", $realtime);
            end
            if (^{m_axis_tdata, m_axis_tkeep, m_axis_tuser} === 1'bx) begin
                data_unknown++;
            end
        end
    end

    always @(clk_fab) begin
        if (checking) begin
            fab_samples++;
            flag_unknown("ahb_hreadyout", {8'd0, ahb_hreadyout});
            flag_unknown("ahb_hresp", {8'd0, ahb_hresp});
            flag_unknown("irq", {8'd0, irq});
            flag_unknown("scan_out[8]", {8'd0, scan_out[8]});
        end
    end

    // -------------------------------------------------------------------------
    // AHB-Lite transfer
    // -------------------------------------------------------------------------

    // HRDATA counts only in the data phase of a read, when HREADYOUT is high
    task automatic transfer(
        input  logic        write,
        input  logic [7:0]  address,
        input  logic [31:0] write_data,
        output logic [31:0] read_data,
        output logic        response
    );
        int waited;

        @(negedge clk_fab);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        do begin
            @(posedge clk_fab);
        end while (ahb_hreadyout !== 1'b1);

        @(negedge clk_fab);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 8'h00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? write_data : 32'd0;
        waited     = 0;
        do begin
            @(posedge clk_fab);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);

        read_data = ahb_hrdata;
        response  = ahb_hresp;
        if (waited >= WAIT_LIMIT) begin
            errors++;
            $display("TIMEOUT transfer to 0x%02h after %0d wait states", address, waited);
        end
        if (response !== 1'b0) begin
            errors++;
            $display("RESPONSE %b from 0x%02h", response, address);
        end
        if (!write && ^read_data === 1'bx) begin
            errors++;
            $display("UNKNOWN ahb_hrdata %h from 0x%02h", read_data, address);
        end
        $display("ACCESS %s 0x%02h data %h response %b wait %0d", write ? "write" : "read ", address,
                 write ? write_data : read_data, response, waited - 1);
    endtask

    task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        logic        response;

        transfer(1'b0, address, 32'd0, value, response);
        if (value !== expected) begin
            errors++;
            $display("READ 0x%02h gave %h, expected %h", address, value, expected);
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic        response;

        transfer(1'b1, address, value, unused, response);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // Both resets are asserted before the first clock edge, after time zero
    // so that every flop's reset event is seen. rst_fab_n is released just
    // after a clk_fab edge, as a bus reset is.
    initial begin
        #1;
        rst_core_n = 1'b0;
        rst_fab_n  = 1'b0;
        checking   = 1'b1;
        #(RESET_NS);
        rst_core_n = 1'b1;
        @(posedge clk_fab);
        #1;
        rst_fab_n = 1'b1;
        $display("RESET asserted at 1.000 ns, core released at %0.3f ns, fabric at %0.3f ns", 1.0 + RESET_NS, $realtime);
    end

    // After both resets STATUS shows FLUSHING (bit 3) until FLUSH_DONE
    initial begin
        wait (rst_fab_n === 1'b1);
        repeat (60) @(posedge clk_fab);

        read_register(ADDRESS_ID, ID_VALUE);
        write_register(ADDRESS_CTRL, CTRL_VALUE);
        read_register(ADDRESS_CTRL, CTRL_VALUE);
        read_register(ADDRESS_STATUS, 32'h0000_0008);
        write_register(ADDRESS_CMD, 32'h0000_0002);
        repeat (8) @(posedge clk_fab);
        read_register(ADDRESS_STATUS, 32'h0000_0000);
        read_register(ADDRESS_IRQ_STATUS, 32'h0000_0000);

        while (fab_samples < 2 * FAB_CYCLES) begin
            @(posedge clk_fab);
        end

        $display("SAMPLES core %0d fabric %0d", core_samples, fab_samples);
        $display("CONTROL UNKNOWN %0d", unknown_count);
        $display("EGRESS PAYLOAD UNKNOWN %0d of %0d samples", data_unknown, core_samples);
        $display("ERRORS %0d", errors);
        if (unknown_count == 0 && errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule

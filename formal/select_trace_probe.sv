// =============================================================================
// select_trace_probe.sv    Selector and engine trace printers for the bench
// =============================================================================

`timescale 1ns/1ps

module fcd_select_probe (
    input logic       clk,
    input logic       issue_valid,
    input logic [8:0] issue_row,
    input logic       issue_bucket,
    input logic [4:0] issue_degree,
    input logic       ripple_pop,
    input logic       scan_read,
    input logic [8:0] scan_addr,
    input logic       exhausted
);

    // Row, bucket and degree are printed in every active cycle, valid or not
    always @(posedge clk) begin
        if (issue_valid | ripple_pop | scan_read | exhausted) begin
            $display("SELECT %0t %b%b%b%b row %0d bucket %b degree %0d scan %0d", $time,
                     issue_valid, ripple_pop, scan_read, exhausted,
                     issue_row, issue_bucket, issue_degree, scan_addr);
        end
    end

endmodule

module fcd_trace_probe (
    input logic       clk,
    input logic       trace_valid,
    input logic [9:0] trace_element
);

    always @(posedge clk) begin
        if (trace_valid) begin
            $display("TRACE %0t %h", $time, trace_element);
        end
    end

endmodule

// Ports of the selector, internal trace register of the engine
bind fcd_peel_select fcd_select_probe u_select_probe (.*);
bind fcd_sym_engine  fcd_trace_probe  u_trace_probe  (.*);

// =============================================================================
// xcheck_sram.sv    Four-state SRAM array behind the macro models
// =============================================================================

module xcheck_sram #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 32
) (
    input                     a_clk,
    input                     a_men,
    input                     a_wen,
    input                     a_ren,
    input  [ADDRESS_BITS-1:0] a_addr,
    input  [DATA_BITS-1:0]    a_din,
    input  [DATA_BITS-1:0]    a_bm,
    input                     a_bist_en,
    output [DATA_BITS-1:0]    a_dout,

    input                     b_clk,
    input                     b_men,
    input                     b_wen,
    input                     b_ren,
    input  [ADDRESS_BITS-1:0] b_addr,
    input  [DATA_BITS-1:0]    b_din,
    input  [DATA_BITS-1:0]    b_bm,
    input                     b_bist_en,
    output [DATA_BITS-1:0]    b_dout
);

    localparam int WORDS = 1 << ADDRESS_BITS;

    // No initial contents, so every word reads X until it is written
    logic [DATA_BITS-1:0] memory [WORDS];
    logic [DATA_BITS-1:0] a_data;
    logic [DATA_BITS-1:0] b_data;
    logic [DATA_BITS-1:0] a_next;
    logic [DATA_BITS-1:0] b_next;

    assign a_dout = a_data;
    assign b_dout = b_data;

    // Unknown controls or addresses corrupt the read data, and the word or
    // the whole array where a write may have happened
    task automatic access(
        input                     men,
        input                     wen,
        input                     ren,
        input                     bist_en,
        input  [ADDRESS_BITS-1:0] addr,
        input  [DATA_BITS-1:0]    din,
        input  [DATA_BITS-1:0]    bm,
        inout  [DATA_BITS-1:0]    data
    );
        if (men !== 1'b0 || bist_en !== 1'b0) begin
            if (men !== 1'b1 || bist_en !== 1'b0 || ^{wen, ren, addr} === 1'bx) begin
                data = 'x;
                if (wen !== 1'b0 && ^addr === 1'bx) begin
                    for (int i = 0; i < WORDS; i++) begin
                        memory[i] = 'x;
                    end
                end else if (wen !== 1'b0) begin
                    memory[addr] = 'x;
                end
            end else if (wen) begin
                memory[addr] = (memory[addr] & ~bm) | (din & bm);
                if (ren) begin
                    data = memory[addr];
                end
            end else if (ren) begin
                data = memory[addr];
            end
        end
    endtask

    // Read data changes after the edge, as the macro's access time does
    always @(posedge a_clk) begin
        a_next = a_data;
        access(a_men, a_wen, a_ren, a_bist_en, a_addr, a_din, a_bm, a_next);
        a_data <= a_next;
    end

    always @(posedge b_clk) begin
        b_next = b_data;
        access(b_men, b_wen, b_ren, b_bist_en, b_addr, b_din, b_bm, b_next);
        b_data <= b_next;
    end

endmodule

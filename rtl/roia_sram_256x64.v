// Batch buffer, 256 words of 64 bits, clocked only in cycles with its chip enable

module roia_sram_256x64 (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    output reg    rdata_fresh
);

    wire macro_clk;

    roia_clock_gate u_gate (
        .clk      (clk),
        .enable   (ce),
        .scan_en  (scan_en),
        .gated_clk(macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk    (macro_clk),
        .ce_in  (ce),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

    // The macro keeps its last word while its gate is shut, so the reading units assert
    // that they take rdata only while this is high. Nothing else loads it, so synthesis
    // drops it with those assertions.
    always @(posedge clk) begin
        rdata_fresh <= ce;
    end

endmodule

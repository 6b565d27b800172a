// Window banks, pixel (c, r) in bank {r[0], c[1:0]} at address {r[4:1], c[5:2]}

module roia_window_banks (
    input          clk,
    input          scan_en,

    input          wr_en,
    input          wr_parity,
    input  [7:0]   wr_addr,
    input  [127:0] wr_data,

    input  [7:0]   rd_ce,
    input  [63:0]  rd_addr,
    output [255:0] rd_data,
    output [7:0]   rd_fresh
);

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [0:0] PARITY = (bank >= 4);
            localparam PIXEL = bank % 4;

            wire       write;
            wire [7:0] addr;

            assign write = wr_en & (wr_parity == PARITY);
            assign addr = write ? wr_addr : rd_addr[8*bank+7:8*bank];

            roia_sram_256x32 u_bank (
                .clk        (clk),
                .scan_en    (scan_en),
                .ce         (rd_ce[bank] | write),
                .we         (write),
                .addr       (addr),
                .wdata      (wr_data[32*PIXEL+31:32*PIXEL]),
                .rdata      (rd_data[32*bank+31:32*bank]),
                .rdata_fresh(rd_fresh[bank])
            );

            // Reads and writes never meet on a bank. The banks have no reset input, and
            // the enables from the loader and the gather stay X until their registers
            // are reset, so only enables known to be high are compared.
            always @(posedge clk) begin
                assert (!(rd_ce[bank] === 1'b1 && write === 1'b1));
            end
        end
    endgenerate

endmodule

// Reset synchronizer, active-high synchronous reset out

module roia_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

    // Plain flops: no ASAP7 scan flop has an asynchronous reset, so the logic behind
    // this enters reset at the second or third edge after the pin falls.
    reg stage1_n;
    reg stage2_n;

    always @(posedge clk) begin
        stage1_n <= rst_n_in;
        stage2_n <= stage1_n;
    end

    assign rst = ~stage2_n;

endmodule

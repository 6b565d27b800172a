// Event counters in core_clk, one clock gate each

module roia_core_status (
    input          clk,
    input          rst,
    input          scan_en,
    input  [3:0]   events,
    output [127:0] counts
);

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_counter
            reg  [31:0] count;
            wire        gated_clk;

            roia_clock_gate u_gate (
                .clk      (clk),
                .enable   (rst | events[index]),
                .scan_en  (scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst) begin
                    count <= 32'd0;
                end else if (events[index]) begin
                    count <= count + 32'd1;
                end
            end

            assign counts[32*index+31:32*index] = count;
        end
    endgenerate

endmodule

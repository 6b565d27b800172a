// Event crossing by four-phase handshake, events merge while one is pending

module roia_pulse_cdc (
    input  src_clk,
    input  src_gated_clk,
    input  src_rst,
    input  src_set,
    output src_pending,

    input  dst_clk,
    input  dst_gated_clk,
    input  dst_rst,
    output dst_active,
    output dst_pulse
);

    reg  pending;
    reg  request;
    reg  acknowledge;

    wire start;
    wire request_sync;
    wire acknowledge_sync;

    // source half
    assign start = pending & ~request & ~acknowledge_sync;
    assign src_pending = pending | request;

    always @(posedge src_gated_clk) begin
        if (src_rst) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= src_set | (pending & ~start);
            request <= start | (request & ~acknowledge_sync);
        end
    end

    roia_sync_bit u_acknowledge_sync (
        .clk(src_clk),
        .rst(src_rst),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

    // destination half
    roia_sync_bit u_request_sync (
        .clk(dst_clk),
        .rst(dst_rst),
        .d  (request),
        .q  (request_sync)
    );

    always @(posedge dst_gated_clk) begin
        if (dst_rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    assign dst_active = request_sync | acknowledge;
    assign dst_pulse = request_sync & ~acknowledge;

endmodule

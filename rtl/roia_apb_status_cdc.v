// Status snapshot crossing, core_clk to apb_clk
// The core loads the counters and status bits into a hold register as a four-phase
// transfer starts, and the apb side copies the hold register when it sees the request.
// A new snapshot starts whenever a counter has moved or a status bit differs from the
// last one sent, so the crossing goes quiet when the core is idle.

module roia_apb_status_cdc (
    input              core_clk,
    input              core_gated_clk,
    input              core_half_rst,
    input              core_event,
    input      [127:0] core_counts,
    input      [5:0]   core_status,
    output             core_active,

    input              apb_clk,
    input              apb_gated_clk,
    input              apb_rst,
    input              apb_half_rst,
    output             apb_active,
    output reg [133:0] apb_copy
);

    reg         dirty;
    reg         request;
    reg [133:0] hold;
    reg         acknowledge;

    wire        changed;
    wire        start;
    wire        request_sync;
    wire        acknowledge_sync;
    wire        capture;

    // core half
    // A snapshot never starts in reset, so the apb side can still copy a steady hold
    // register in the cycles before its own half enters reset.
    assign changed = hold[5:0] != core_status;
    assign start = ~core_half_rst & (dirty | changed) & ~request & ~acknowledge_sync;
    assign core_active = core_event | dirty | changed | request;

    always @(posedge core_gated_clk) begin
        if (core_half_rst) begin
            dirty <= 1'b1;
            request <= 1'b0;
        end else begin
            dirty <= core_event | (dirty & ~start);
            request <= start | (request & ~acknowledge_sync);
        end
    end

    always @(posedge core_gated_clk) begin
        if (start) begin
            hold <= {core_counts, core_status};
        end
    end

    roia_sync_bit u_acknowledge_sync (
        .clk(core_clk),
        .rst(core_half_rst),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

    // apb half
    roia_sync_bit u_request_sync (
        .clk(apb_clk),
        .rst(apb_half_rst),
        .d  (request),
        .q  (request_sync)
    );

    assign capture = request_sync & ~acknowledge;
    assign apb_active = request_sync | acknowledge;

    always @(posedge apb_gated_clk) begin
        if (apb_half_rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    always @(posedge apb_gated_clk) begin
        if (apb_rst) begin
            apb_copy <= 134'd0;
        end else if (capture) begin
            apb_copy <= hold;
        end
    end

endmodule

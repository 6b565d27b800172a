// Configuration image crossing, apb_clk to core_clk
// The image is taken into a hold register as a four-phase transfer starts and stays put
// until the handshake is idle again, so the core copy is never torn. A dirty bit, set by
// each write and held set by a reset of either domain, starts the next transfer.

module roia_apb_config_cdc #(
    parameter WIDTH = 33
) (
    input                  apb_clk,
    input                  apb_gated_clk,
    input                  apb_half_rst,
    input                  apb_mark,
    input      [WIDTH-1:0] apb_image,
    output                 apb_pending,

    input                  core_clk,
    input                  core_gated_clk,
    input                  core_rst,
    input                  core_half_rst,
    output                 core_active,
    output reg             core_valid,
    output reg [WIDTH-1:0] core_image
);

    reg             dirty;
    reg             request;
    reg [WIDTH-1:0] hold;
    reg             acknowledge;

    wire            start;
    wire            request_sync;
    wire            acknowledge_sync;
    wire            capture;

    // apb half
    assign start = dirty & ~request & ~acknowledge_sync;
    assign apb_pending = dirty | request;

    always @(posedge apb_gated_clk) begin
        if (apb_half_rst) begin
            dirty <= 1'b1;
            request <= 1'b0;
        end else begin
            dirty <= apb_mark | (dirty & ~start);
            request <= start | (request & ~acknowledge_sync);
        end
    end

    always @(posedge apb_gated_clk) begin
        if (start) begin
            hold <= apb_image;
        end
    end

    roia_sync_bit u_acknowledge_sync (
        .clk(apb_clk),
        .rst(apb_half_rst),
        .d  (acknowledge),
        .q  (acknowledge_sync)
    );

    // core half
    roia_sync_bit u_request_sync (
        .clk(core_clk),
        .rst(core_half_rst),
        .d  (request),
        .q  (request_sync)
    );

    assign capture = request_sync & ~acknowledge;
    assign core_active = request_sync | acknowledge;

    always @(posedge core_gated_clk) begin
        if (core_half_rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    // the copy and its valid flag survive a reset of the apb domain
    always @(posedge core_gated_clk) begin
        if (core_rst) begin
            core_valid <= 1'b0;
        end else if (capture) begin
            core_valid <= 1'b1;
        end
    end

    always @(posedge core_gated_clk) begin
        if (capture) begin
            core_image <= hold;
        end
    end

endmodule

// APB registers
// The registers live in apb_clk and answer APB3 from registered PREADY, PRDATA and
// PSLVERR. The window geometry reaches the core as one image, CTRL.FLUSH as an event,
// and the counters and status bits come back as snapshots into apb-side copies. A reset
// of either domain clears both halves of every crossing, while the registers follow
// apb_rst alone and the counters core_rst alone.

module roia_apb_regs (
    input         apb_clk,
    input         apb_rst,
    input         apb_side_core_rst,
    input         core_clk,
    input         core_rst,
    input         core_side_apb_rst,
    input         scan_en,

    input         psel,
    input         penable,
    input         pwrite,
    input  [11:0] paddr,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,

    output        cfg_valid,
    output [9:0]  cfg_origin_x,
    output [9:0]  cfg_origin_y,
    output [6:0]  cfg_width,
    output [5:0]  cfg_height,
    output        flush_req,

    input         evt_window,
    input         evt_crop,
    input         evt_batch,
    input         evt_replay,
    input         window_loaded,
    input  [3:0]  queue_count,
    input         busy
);

    localparam [31:0] BLOCK_ID = 32'h524F4941;

    reg          ready;
    reg  [31:0]  read_data;
    reg          error;
    reg  [9:0]   origin_x;
    reg  [9:0]   origin_y;
    reg  [6:0]   width;
    reg  [5:0]   height;

    wire [9:0]   word;
    wire         select_id;
    wire         select_ctrl;
    wire         select_status;
    wire         select_origin;
    wire         select_size;
    wire         select_windows;
    wire         select_crops;
    wire         select_batches;
    wire         select_replays;
    wire         mapped;
    wire         writable;
    wire [31:0]  read_value;

    wire         apb_half_rst;
    wire         core_half_rst;
    wire         apb_gated_clk;
    wire         core_gated_clk;
    wire         apb_enable;
    wire         core_enable;

    wire         complete;
    wire         respond;
    wire         write;
    wire         write_ctrl;
    wire         write_origin;
    wire         write_size;

    wire         cfg_pending;
    wire         flush_pending;
    wire         config_core_active;
    wire         flush_core_active;
    wire         status_core_active;
    wire         status_apb_active;
    wire [127:0] counts;
    wire [133:0] copy;

    assign apb_half_rst = apb_rst | apb_side_core_rst;
    assign core_half_rst = core_rst | core_side_apb_rst;

    // clock gates
    assign apb_enable = apb_half_rst | psel | cfg_pending | flush_pending | status_apb_active;
    assign core_enable = core_half_rst | config_core_active | flush_core_active | status_core_active;

    roia_clock_gate u_apb_gate (
        .clk      (apb_clk),
        .enable   (apb_enable),
        .scan_en  (scan_en),
        .gated_clk(apb_gated_clk)
    );

    roia_clock_gate u_core_gate (
        .clk      (core_clk),
        .enable   (core_enable),
        .scan_en  (scan_en),
        .gated_clk(core_gated_clk)
    );

    // transfer
    // PREADY rises in any cycle after one with PSEL and no completion, so an access
    // whose setup phase fell in the reset tail completes one cycle late.
    assign complete = psel & penable & ready;
    assign respond = psel & ~complete;
    assign write = complete & pwrite;
    assign write_ctrl = write & select_ctrl;
    assign write_origin = write & select_origin;
    assign write_size = write & select_size;

    // address decode
    assign word = paddr[11:2];
    assign select_id = word == 10'h000;
    assign select_ctrl = word == 10'h001;
    assign select_status = word == 10'h002;
    assign select_origin = word == 10'h004;
    assign select_size = word == 10'h005;
    assign select_windows = word == 10'h008;
    assign select_crops = word == 10'h009;
    assign select_batches = word == 10'h00A;
    assign select_replays = word == 10'h00B;

    assign mapped = select_id | select_ctrl | select_status | select_origin | select_size
                  | select_windows | select_crops | select_batches | select_replays;
    assign writable = select_ctrl | select_origin | select_size;

    // read data, zero for CTRL and unmapped offsets
    assign read_value = ({32{select_id}} & BLOCK_ID)
                      | ({32{select_status}} & {24'd0, copy[5:2], flush_pending, copy[1:0], cfg_pending})
                      | ({32{select_origin}} & {6'd0, origin_y, 6'd0, origin_x})
                      | ({32{select_size}} & {10'd0, height, 9'd0, width})
                      | ({32{select_windows}} & copy[37:6])
                      | ({32{select_crops}} & copy[69:38])
                      | ({32{select_batches}} & copy[101:70])
                      | ({32{select_replays}} & copy[133:102]);

    // PRDATA and PSLVERR load on every gated edge without an enable. The master samples
    // them only at completion, and the address is stable from setup to completion.
    always @(posedge apb_gated_clk) begin
        if (apb_rst) begin
            ready <= 1'b0;
            error <= 1'b0;
        end else begin
            ready <= respond;
            error <= ~mapped | (pwrite & ~writable);
        end
    end

    always @(posedge apb_gated_clk) begin
        read_data <= read_value;
    end

    assign prdata = read_data;
    assign pready = ready;
    assign pslverr = error;

    // geometry registers
    always @(posedge apb_gated_clk) begin
        if (apb_rst) begin
            origin_x <= 10'd0;
            origin_y <= 10'd0;
            width <= 7'd64;
            height <= 6'd32;
        end else begin
            if (write_origin) begin
                origin_x <= pwdata[9:0];
                origin_y <= pwdata[25:16];
            end
            if (write_size) begin
                width <= pwdata[6:0];
                height <= pwdata[21:16];
            end
        end
    end

    // configuration image to the core
    roia_apb_config_cdc #(
        .WIDTH(33)
    ) u_config_cdc (
        .apb_clk       (apb_clk),
        .apb_gated_clk (apb_gated_clk),
        .apb_half_rst  (apb_half_rst),
        .apb_mark      (write_origin | write_size),
        .apb_image     ({origin_x, origin_y, width, height}),
        .apb_pending   (cfg_pending),
        .core_clk      (core_clk),
        .core_gated_clk(core_gated_clk),
        .core_rst      (core_rst),
        .core_half_rst (core_half_rst),
        .core_active   (config_core_active),
        .core_valid    (cfg_valid),
        .core_image    ({cfg_origin_x, cfg_origin_y, cfg_width, cfg_height})
    );

    // flush request to the core
    roia_pulse_cdc u_flush_cdc (
        .src_clk      (apb_clk),
        .src_gated_clk(apb_gated_clk),
        .src_rst      (apb_half_rst),
        .src_set      (write_ctrl & pwdata[0]),
        .src_pending  (flush_pending),
        .dst_clk      (core_clk),
        .dst_gated_clk(core_gated_clk),
        .dst_rst      (core_half_rst),
        .dst_active   (flush_core_active),
        .dst_pulse    (flush_req)
    );

    // counters and status back to the registers
    roia_core_status u_core_status (
        .clk    (core_clk),
        .rst    (core_rst),
        .scan_en(scan_en),
        .events ({evt_replay, evt_batch, evt_crop, evt_window}),
        .counts (counts)
    );

    roia_apb_status_cdc u_status_cdc (
        .core_clk      (core_clk),
        .core_gated_clk(core_gated_clk),
        .core_half_rst (core_half_rst),
        .core_event    (evt_window | evt_crop | evt_batch | evt_replay),
        .core_counts   (counts),
        .core_status   ({queue_count, busy, window_loaded}),
        .core_active   (status_core_active),
        .apb_clk       (apb_clk),
        .apb_gated_clk (apb_gated_clk),
        .apb_rst       (apb_rst),
        .apb_half_rst  (apb_half_rst),
        .apb_active    (status_apb_active),
        .apb_copy      (copy)
    );

endmodule

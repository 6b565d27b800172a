// Mindelo-ROIA: ROI-align crop resampler
// Windows and descriptors enter from the west, crops leave to the east. The gather
// issues two samples a cycle into a fixed-latency pipeline that ends in the packer.

module roia #(
    parameter LANE_CHANNELS = 4
) (
    input          core_clk,
    input          core_rst_n,
    input          apb_clk,
    input          apb_rst_n,

    input          feat_valid,
    output         feat_ready,
    input  [127:0] feat_data,

    input          desc_valid,
    output         desc_ready,
    input  [63:0]  desc_data,
    input          desc_last,

    output         crop_valid,
    input          crop_ready,
    output [63:0]  crop_data,
    output         crop_last,

    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // resets, one synchronizer per pin and domain
    wire core_rst;
    wire apb_rst;
    wire core_side_apb_rst;
    wire apb_side_core_rst;

    roia_reset_sync u_core_reset (
        .clk     (core_clk),
        .rst_n_in(core_rst_n),
        .rst     (core_rst)
    );

    roia_reset_sync u_apb_reset (
        .clk     (apb_clk),
        .rst_n_in(apb_rst_n),
        .rst     (apb_rst)
    );

    roia_reset_sync u_apb_reset_in_core (
        .clk     (core_clk),
        .rst_n_in(apb_rst_n),
        .rst     (core_side_apb_rst)
    );

    roia_reset_sync u_core_reset_in_apb (
        .clk     (apb_clk),
        .rst_n_in(core_rst_n),
        .rst     (apb_side_core_rst)
    );

    // configuration and events across the register interface
    wire        cfg_valid;
    wire [9:0]  cfg_origin_x;
    wire [9:0]  cfg_origin_y;
    wire [6:0]  cfg_width;
    wire [5:0]  cfg_height;
    wire        flush_req;
    wire        evt_window;
    wire        evt_crop;
    wire        evt_batch;
    wire        evt_replay;
    wire        stepper_busy;
    wire        packer_busy;
    wire [3:0]  queue_count;

    // window
    wire        win_loaded;
    wire [9:0]  win_origin_x;
    wire [9:0]  win_origin_y;
    wire [6:0]  win_width;
    wire [5:0]  win_height;
    wire        win_release;
    wire        bank_wr_en;
    wire        bank_wr_parity;
    wire [7:0]  bank_wr_addr;
    wire [127:0] bank_wr_data;
    wire [7:0]  bank_rd_ce;
    wire [63:0] bank_rd_addr;
    wire [255:0] bank_rd_data;
    wire [7:0]  bank_rd_fresh;

    // box queue to stepper
    wire        head_valid;
    wire [63:0] head_desc;
    wire        head_last;
    wire        head_pop;

    // batch slots between stepper and packer
    wire        alloc_valid;
    wire        alloc_buffer;
    wire        close_valid;
    wire        close_buffer;
    wire        free_valid;
    wire        free_buffer;

    // sample pairs, stepper to gather
    wire        pair_valid;
    wire        pair_ready;
    wire [4:0]  pair_row;
    wire [7:0]  pair_fy;
    wire [5:0]  pair_col0;
    wire [7:0]  pair_fx0;
    wire [7:0]  pair_mask0;
    wire [5:0]  pair_col1;
    wire [7:0]  pair_fx1;
    wire [7:0]  pair_mask1;
    wire [5:0]  pair_bin;
    wire        pair_bottom;
    wire        pair_box_end;
    wire        pair_win_end;
    wire        pair_buffer;
    wire [2:0]  pair_slot;
    wire [7:0]  pair_tag;

    // finished bins, bin average to packer
    wire        bin_valid;
    wire [31:0] bin_value;
    wire [5:0]  bin_index;
    wire        bin_box_end;
    wire        bin_buffer;
    wire [2:0]  bin_slot;
    wire [7:0]  bin_tag;

    // handshake outputs, closed at the edge where their logic enters reset
    wire feat_ready_int;
    wire desc_ready_int;
    wire crop_valid_int;
    wire apb_pready_int;

    assign feat_ready = feat_ready_int & ~core_rst;
    assign desc_ready = desc_ready_int & ~core_rst;
    assign crop_valid = crop_valid_int & ~core_rst;
    assign apb_pready = apb_pready_int & ~apb_rst;

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    roia_apb_regs u_apb_regs (
        .apb_clk          (apb_clk),
        .apb_rst          (apb_rst),
        .apb_side_core_rst(apb_side_core_rst),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .core_side_apb_rst(core_side_apb_rst),
        .scan_en          (scan_en),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready_int),
        .pslverr          (apb_pslverr),
        .cfg_valid        (cfg_valid),
        .cfg_origin_x     (cfg_origin_x),
        .cfg_origin_y     (cfg_origin_y),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .flush_req        (flush_req),
        .evt_window       (evt_window),
        .evt_crop         (evt_crop),
        .evt_batch        (evt_batch),
        .evt_replay       (evt_replay),
        .window_loaded    (win_loaded),
        .queue_count      (queue_count),
        .busy             (stepper_busy | packer_busy | (queue_count != 4'd0))
    );

    roia_loader u_loader (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .feat_valid   (feat_valid),
        .feat_ready   (feat_ready_int),
        .feat_data    (feat_data),
        .cfg_valid    (cfg_valid),
        .cfg_origin_x (cfg_origin_x),
        .cfg_origin_y (cfg_origin_y),
        .cfg_width    (cfg_width),
        .cfg_height   (cfg_height),
        .win_loaded   (win_loaded),
        .win_origin_x (win_origin_x),
        .win_origin_y (win_origin_y),
        .win_width    (win_width),
        .win_height   (win_height),
        .win_release  (win_release),
        .wr_en        (bank_wr_en),
        .wr_parity    (bank_wr_parity),
        .wr_addr      (bank_wr_addr),
        .wr_data      (bank_wr_data),
        .evt_window   (evt_window)
    );

    roia_window_banks u_window_banks (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .wr_en    (bank_wr_en),
        .wr_parity(bank_wr_parity),
        .wr_addr  (bank_wr_addr),
        .wr_data  (bank_wr_data),
        .rd_ce    (bank_rd_ce),
        .rd_addr  (bank_rd_addr),
        .rd_data  (bank_rd_data),
        .rd_fresh (bank_rd_fresh)
    );

    roia_box_queue u_box_queue (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .desc_valid (desc_valid),
        .desc_ready (desc_ready_int),
        .desc_data  (desc_data),
        .desc_last  (desc_last),
        .head_valid (head_valid),
        .head_desc  (head_desc),
        .head_last  (head_last),
        .head_pop   (head_pop),
        .count      (queue_count)
    );

    roia_stepper u_stepper (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .head_desc    (head_desc),
        .head_last    (head_last),
        .head_pop     (head_pop),
        .win_loaded   (win_loaded),
        .win_origin_x (win_origin_x),
        .win_origin_y (win_origin_y),
        .win_width    (win_width),
        .win_height   (win_height),
        .flush_req    (flush_req),
        .alloc_valid  (alloc_valid),
        .alloc_buffer (alloc_buffer),
        .close_valid  (close_valid),
        .close_buffer (close_buffer),
        .free_valid   (free_valid),
        .free_buffer  (free_buffer),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_row     (pair_row),
        .pair_fy      (pair_fy),
        .pair_col0    (pair_col0),
        .pair_fx0     (pair_fx0),
        .pair_mask0   (pair_mask0),
        .pair_col1    (pair_col1),
        .pair_fx1     (pair_fx1),
        .pair_mask1   (pair_mask1),
        .pair_bin     (pair_bin),
        .pair_bottom  (pair_bottom),
        .pair_box_end (pair_box_end),
        .pair_win_end (pair_win_end),
        .pair_buffer  (pair_buffer),
        .pair_slot    (pair_slot),
        .pair_tag     (pair_tag),
        .busy         (stepper_busy)
    );

    // gather, lanes and bin average: see roia_gather for the stage map
    roia_interpolate #(
        .LANE_CHANNELS(LANE_CHANNELS)
    ) u_interpolate (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_row     (pair_row),
        .pair_fy      (pair_fy),
        .pair_col0    (pair_col0),
        .pair_fx0     (pair_fx0),
        .pair_mask0   (pair_mask0),
        .pair_col1    (pair_col1),
        .pair_fx1     (pair_fx1),
        .pair_mask1   (pair_mask1),
        .pair_bin     (pair_bin),
        .pair_bottom  (pair_bottom),
        .pair_box_end (pair_box_end),
        .pair_win_end (pair_win_end),
        .pair_buffer  (pair_buffer),
        .pair_slot    (pair_slot),
        .pair_tag     (pair_tag),
        .bank_rd_ce   (bank_rd_ce),
        .bank_rd_addr (bank_rd_addr),
        .bank_rd_data (bank_rd_data),
        .bank_rd_fresh(bank_rd_fresh),
        .win_release  (win_release),
        .evt_replay   (evt_replay),
        .bin_valid    (bin_valid),
        .bin_value    (bin_value),
        .bin_index    (bin_index),
        .bin_box_end  (bin_box_end),
        .bin_buffer   (bin_buffer),
        .bin_slot     (bin_slot),
        .bin_tag      (bin_tag)
    );

    roia_packer u_packer (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .bin_valid    (bin_valid),
        .bin_value    (bin_value),
        .bin_index    (bin_index),
        .bin_box_end  (bin_box_end),
        .bin_buffer   (bin_buffer),
        .bin_slot     (bin_slot),
        .bin_tag      (bin_tag),
        .alloc_valid  (alloc_valid),
        .alloc_buffer (alloc_buffer),
        .close_valid  (close_valid),
        .close_buffer (close_buffer),
        .free_valid   (free_valid),
        .free_buffer  (free_buffer),
        .crop_valid   (crop_valid_int),
        .crop_ready   (crop_ready & ~core_rst),
        .crop_data    (crop_data),
        .crop_last    (crop_last),
        .evt_crop     (evt_crop),
        .evt_batch    (evt_batch),
        .busy         (packer_busy)
    );

endmodule

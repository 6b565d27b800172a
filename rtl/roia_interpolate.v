// Gather, two sample lanes and bin average, timed together from the grant to the bin register

module roia_interpolate #(
    parameter LANE_CHANNELS = 4
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          pair_valid,
    output         pair_ready,
    input  [4:0]   pair_row,
    input  [7:0]   pair_fy,
    input  [5:0]   pair_col0,
    input  [7:0]   pair_fx0,
    input  [7:0]   pair_mask0,
    input  [5:0]   pair_col1,
    input  [7:0]   pair_fx1,
    input  [7:0]   pair_mask1,
    input  [5:0]   pair_bin,
    input          pair_bottom,
    input          pair_box_end,
    input          pair_win_end,
    input          pair_buffer,
    input  [2:0]   pair_slot,
    input  [7:0]   pair_tag,

    output [7:0]   bank_rd_ce,
    output [63:0]  bank_rd_addr,
    input  [255:0] bank_rd_data,
    input  [7:0]   bank_rd_fresh,

    output         win_release,
    output         evt_replay,

    output         bin_valid,
    output [31:0]  bin_value,
    output [5:0]   bin_index,
    output         bin_box_end,
    output         bin_buffer,
    output [2:0]   bin_slot,
    output [7:0]   bin_tag
);

    localparam LATENCY = 7 + (4 / LANE_CHANNELS - 1);

    // corner registers to the lanes
    wire         lane0_valid;
    wire [32*LANE_CHANNELS-1:0] lane0_corners;
    wire [7:0]   lane0_fx;
    wire [7:0]   lane0_fy;
    wire         lane0_start;
    wire         lane1_valid;
    wire [32*LANE_CHANNELS-1:0] lane1_corners;
    wire [7:0]   lane1_fx;
    wire [7:0]   lane1_fy;
    wire [19:0]  lane1_bin_info;

    // samples to the bin average
    wire                         sample0_valid;
    wire                         sample0_group;
    wire [26*LANE_CHANNELS-1:0]  sample0_sum;
    wire [26*LANE_CHANNELS-1:0]  sample0_carry;
    wire                         sample0_start;
    wire                         sample1_valid;
    wire                         sample1_group;
    wire [26*LANE_CHANNELS-1:0]  sample1_sum;
    wire [26*LANE_CHANNELS-1:0]  sample1_carry;
    wire [19:0]                  sample1_bin_info;

    roia_gather #(
        .LANE_CHANNELS(LANE_CHANNELS)
    ) u_gather (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pair_valid    (pair_valid),
        .pair_ready    (pair_ready),
        .pair_row      (pair_row),
        .pair_fy       (pair_fy),
        .pair_col0     (pair_col0),
        .pair_fx0      (pair_fx0),
        .pair_mask0    (pair_mask0),
        .pair_col1     (pair_col1),
        .pair_fx1      (pair_fx1),
        .pair_mask1    (pair_mask1),
        .pair_bin      (pair_bin),
        .pair_bottom   (pair_bottom),
        .pair_box_end  (pair_box_end),
        .pair_win_end  (pair_win_end),
        .pair_buffer   (pair_buffer),
        .pair_slot     (pair_slot),
        .pair_tag      (pair_tag),
        .bank_rd_ce    (bank_rd_ce),
        .bank_rd_addr  (bank_rd_addr),
        .bank_rd_data  (bank_rd_data),
        .bank_rd_fresh (bank_rd_fresh),
        .win_release   (win_release),
        .evt_replay    (evt_replay),
        .lane0_valid   (lane0_valid),
        .lane0_corners (lane0_corners),
        .lane0_fx      (lane0_fx),
        .lane0_fy      (lane0_fy),
        .lane0_start   (lane0_start),
        .lane1_valid   (lane1_valid),
        .lane1_corners (lane1_corners),
        .lane1_fx      (lane1_fx),
        .lane1_fy      (lane1_fy),
        .lane1_bin_info(lane1_bin_info)
    );

    roia_lane #(
        .LANE_CHANNELS(LANE_CHANNELS),
        .TAG_WIDTH    (1)
    ) u_lane0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (lane0_valid),
        .corners   (lane0_corners),
        .fx        (lane0_fx),
        .fy        (lane0_fy),
        .in_tag    (lane0_start),
        .out_valid (sample0_valid),
        .out_group (sample0_group),
        .out_sum   (sample0_sum),
        .out_carry (sample0_carry),
        .out_tag   (sample0_start)
    );

    roia_lane #(
        .LANE_CHANNELS(LANE_CHANNELS),
        .TAG_WIDTH    (20)
    ) u_lane1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (lane1_valid),
        .corners   (lane1_corners),
        .fx        (lane1_fx),
        .fy        (lane1_fy),
        .in_tag    (lane1_bin_info),
        .out_valid (sample1_valid),
        .out_group (sample1_group),
        .out_sum   (sample1_sum),
        .out_carry (sample1_carry),
        .out_tag   (sample1_bin_info)
    );

    roia_bin_average #(
        .LANE_CHANNELS(LANE_CHANNELS)
    ) u_bin_average (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .lane0_valid   (sample0_valid),
        .lane0_group   (sample0_group),
        .lane0_sum     (sample0_sum),
        .lane0_carry   (sample0_carry),
        .lane0_start   (sample0_start),
        .lane1_valid   (sample1_valid),
        .lane1_group   (sample1_group),
        .lane1_sum     (sample1_sum),
        .lane1_carry   (sample1_carry),
        .lane1_bin_info(sample1_bin_info),
        .bin_valid     (bin_valid),
        .bin_value     (bin_value),
        .bin_index     (bin_index),
        .bin_box_end   (bin_box_end),
        .bin_buffer    (bin_buffer),
        .bin_slot      (bin_slot),
        .bin_tag       (bin_tag)
    );

    // Grant-to-write latency check for simulation. It has no other load, so synthesis drops it
    // with the assertion. A bin's last sample reaches the lane 1 corner registers in cycle G+3,
    // so its write must follow LATENCY - 3 cycles after that.
    reg [LATENCY-4:0] last_sample_history;

    always @(posedge clk) begin
        if (rst) begin
            last_sample_history <= {(LATENCY-3){1'b0}};
        end else begin
            last_sample_history <= {last_sample_history[LATENCY-5:0], lane1_valid & lane1_bin_info[19]};
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (bin_valid == last_sample_history[LATENCY-4]);
        end
    end

endmodule

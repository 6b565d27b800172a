// Bin average: exact sum of four samples, rounding half to even, saturation
//
// Samples come from the two lanes in bin order, the top pair and then the bottom pair, with
// a replayed lane 1 one cycle after its lane 0. Lane 0 of a top pair restarts the channel
// sums, and lane 1 of a bottom pair ends the bin and brings its fields. Samples and sums stay
// in carry-save form. The sums are added up, rounded and registered in the cycle after the
// last sample, while the next bin may already be accumulating.

module roia_bin_average #(
    parameter LANE_CHANNELS = 4
) (
    input                          clk,
    input                          rst,
    input                          scan_en,

    input                          lane0_valid,
    input                          lane0_group,
    input  [26*LANE_CHANNELS-1:0]  lane0_sum,
    input  [26*LANE_CHANNELS-1:0]  lane0_carry,
    input                          lane0_start,

    input                          lane1_valid,
    input                          lane1_group,
    input  [26*LANE_CHANNELS-1:0]  lane1_sum,
    input  [26*LANE_CHANNELS-1:0]  lane1_carry,
    input  [19:0]                  lane1_bin_info,

    output reg                     bin_valid,
    output reg [31:0]              bin_value,
    output reg [5:0]               bin_index,
    output reg                     bin_box_end,
    output reg                     bin_buffer,
    output reg [2:0]               bin_slot,
    output reg [7:0]               bin_tag
);

    localparam [0:0] LAST_GROUP = (LANE_CHANNELS == 2) ? 1'b1 : 1'b0;

    reg        sum_ready;
    reg [18:0] sum_info;

    // unit clock gate
    wire gated_clk;

    roia_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (rst | lane0_valid | lane1_valid | sum_ready | bin_valid),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // carry of a carry-save level, before the shift
    function [24:0] majority;
        input [24:0] a;
        input [24:0] b;
        input [24:0] c;
        begin
            majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    // channel sums and rounding
    wire [31:0] rounded;

    genvar channel;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : channel_sum
            localparam [0:0] GROUP = (channel >= LANE_CHANNELS) ? 1'b1 : 1'b0;
            localparam       SLOT = channel % LANE_CHANNELS;

            wire        take0 = lane0_valid & (lane0_group == GROUP);
            wire        take1 = lane1_valid & (lane1_group == GROUP);
            wire [25:0] sum0 = lane0_sum[26*SLOT +: 26] & {26{take0}};
            wire [25:0] carry0 = lane0_carry[26*SLOT +: 26] & {26{take0}};
            wire [25:0] sum1 = lane1_sum[26*SLOT +: 26] & {26{take1}};
            wire [25:0] carry1 = lane1_carry[26*SLOT +: 26] & {26{take1}};

            reg  [25:0] total_sum;
            reg  [25:0] total_carry;
            wire        keep = ~(take0 & lane0_start);
            wire [25:0] base_sum = total_sum & {26{keep}};
            wire [25:0] base_carry = total_carry & {26{keep}};

            // six operands to two in three levels
            wire [25:0] sum_a;
            wire [25:0] carry_a;
            wire [25:0] sum_b;
            wire [25:0] carry_b;
            wire [25:0] sum_c;
            wire [25:0] carry_c;
            wire [25:0] sum_d;
            wire [25:0] carry_d;

            assign sum_a = base_sum ^ base_carry ^ sum0;
            assign carry_a = {majority(base_sum[24:0], base_carry[24:0], sum0[24:0]), 1'b0};
            assign sum_b = carry0 ^ sum1 ^ carry1;
            assign carry_b = {majority(carry0[24:0], sum1[24:0], carry1[24:0]), 1'b0};
            assign sum_c = sum_a ^ carry_a ^ sum_b;
            assign carry_c = {majority(sum_a[24:0], carry_a[24:0], sum_b[24:0]), 1'b0};
            assign sum_d = sum_c ^ carry_c ^ carry_b;
            assign carry_d = {majority(sum_c[24:0], carry_c[24:0], carry_b[24:0]), 1'b0};

            always @(posedge gated_clk) begin
                if (take0 | take1) begin
                    total_sum <= sum_d;
                    total_carry <= carry_d;
                end
            end

            wire [25:0] sum = total_sum + total_carry;

            // S / 2^18 half to even. Four samples keep S >>> 18 inside [-128, 127], so only
            // a round-up from 127 can leave the range.
            wire [7:0]  quotient = sum[25:18];
            wire [17:0] remainder = sum[17:0];
            wire        round_up = remainder[17] & ((|remainder[16:0]) | quotient[0]);
            wire        saturate = round_up & (quotient == 8'd127);

            assign rounded[8*channel +: 8] = saturate ? 8'd127 : quotient + {7'd0, round_up};
        end
    endgenerate

    // end of bin, fields packed by the gather as {bottom, box_end, buffer, slot, tag, bin}
    wire last_sample = lane1_valid & lane1_bin_info[19] & (lane1_group == LAST_GROUP);

    always @(posedge gated_clk) begin
        if (rst) begin
            sum_ready <= 1'b0;
            bin_valid <= 1'b0;
        end else begin
            sum_ready <= last_sample;
            bin_valid <= sum_ready;
        end
    end

    always @(posedge gated_clk) begin
        if (last_sample) begin
            sum_info <= lane1_bin_info[18:0];
        end
    end

    // bin register
    always @(posedge gated_clk) begin
        if (sum_ready) begin
            bin_value <= rounded;
            bin_index <= sum_info[5:0];
            bin_tag <= sum_info[13:6];
            bin_slot <= sum_info[16:14];
            bin_buffer <= sum_info[17];
            bin_box_end <= sum_info[18];
        end
    end

endmodule

// Bilinear sample lane
//
// We interpolate along the rows first, top = 256 p00 + fx (p01 - p00) and bottom likewise
// from p10 and p11, and then down the column, P = 256 top + fy (bottom - top). This equals the
// sum of pixel x wx x wy over the four corners exactly. To keep one carry propagate adder per
// stage, the row stage hands top and the step bottom - top to the column stage in carry-save
// form, and P leaves in carry-save form for the bin average. Each stage takes LANE_CHANNELS
// channels a cycle; at two, the gather moves channels 2 and 3 of its corner registers down
// for the second cycle.

module roia_lane #(
    parameter LANE_CHANNELS = 4,
    parameter TAG_WIDTH = 1
) (
    input                               clk,
    input                               rst,
    input                               scan_en,
    input                               in_valid,
    input  [32*LANE_CHANNELS-1:0]       corners,
    input  [7:0]                        fx,
    input  [7:0]                        fy,
    input  [TAG_WIDTH-1:0]              in_tag,
    output reg                          out_valid,
    output                              out_group,
    output reg [26*LANE_CHANNELS-1:0]   out_sum,
    output reg [26*LANE_CHANNELS-1:0]   out_carry,
    output reg [TAG_WIDTH-1:0]          out_tag
);

    localparam WIDTH = 8 * LANE_CHANNELS;

    reg  row_valid;
    wire second_group;
    wire active = in_valid | second_group;

    // lane clock gate
    wire gated_clk;

    roia_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (rst | active | row_valid | out_valid),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // channel group
    generate
        if (LANE_CHANNELS == 4) begin : one_group
            assign second_group = 1'b0;
            assign out_group = 1'b0;
        end else begin : two_groups
            reg second;
            reg row_group;
            reg sample_group;

            always @(posedge gated_clk) begin
                if (rst) begin
                    second <= 1'b0;
                end else begin
                    second <= in_valid;
                end
            end

            always @(posedge gated_clk) begin
                row_group <= second;
                sample_group <= row_group;
            end

            assign second_group = second;
            assign out_group = sample_group;
        end
    endgenerate

    // Operand isolation: an idle lane forces its weights to zero, which clears every partial
    // product. The pixel side needs no forcing because the corner registers hold while idle,
    // and forcing it would put a valid with 128 loads at the head of the row stage.
    wire [7:0] fx_operand = fx & {8{active}};

    // row stage
    reg [18*LANE_CHANNELS-1:0] top_sum;
    reg [18*LANE_CHANNELS-1:0] top_carry;
    reg [17*LANE_CHANNELS-1:0] step_sum;
    reg [17*LANE_CHANNELS-1:0] step_carry;
    reg [7:0]                  row_fy;
    reg [TAG_WIDTH-1:0]        row_tag;

    wire [18*LANE_CHANNELS-1:0] top_sum_next;
    wire [18*LANE_CHANNELS-1:0] top_carry_next;
    wire [17*LANE_CHANNELS-1:0] step_sum_next;
    wire [17*LANE_CHANNELS-1:0] step_carry_next;

    genvar channel;

    generate
        for (channel = 0; channel < LANE_CHANNELS; channel = channel + 1) begin : row_product
            wire [7:0] p00 = corners[8*channel +: 8];
            wire [7:0] p01 = corners[WIDTH + 8*channel +: 8];
            wire [7:0] p10 = corners[2*WIDTH + 8*channel +: 8];
            wire [7:0] p11 = corners[3*WIDTH + 8*channel +: 8];
            wire [8:0] top_difference = {p01[7], p01} - {p00[7], p00};
            wire [8:0] bottom_difference = {p11[7], p11} - {p10[7], p10};

            // Top is kept modulo 2^18, so that 256 top stays exact modulo 2^26 in the column
            // stage without a carry propagate adder here.
            wire [17:0] top_s;
            wire [17:0] top_c;
            wire [16:0] bottom_s;
            wire [16:0] bottom_c;

            roia_lane_multiply_add #(
                .VALUE_WIDTH(9),
                .SUM_WIDTH  (18)
            ) u_top (
                .value (top_difference),
                .weight(fx_operand),
                .base  ({{2{p00[7]}}, p00, 8'd0}),
                .sum   (top_s),
                .carry (top_c)
            );

            roia_lane_multiply_add #(
                .VALUE_WIDTH(9),
                .SUM_WIDTH  (17)
            ) u_bottom (
                .value (bottom_difference),
                .weight(fx_operand),
                .base  ({p10[7], p10, 8'd0}),
                .sum   (bottom_s),
                .carry (bottom_c)
            );

            // bottom - top = bottom_s + bottom_c + ~top_s + ~top_c + 2, modulo 2^17; the two
            // carry vectors have a free bit 0 for the constant
            wire [16:0] partial_s;
            wire [16:0] partial_c;
            wire [16:0] step_c;

            roia_lane_carry_save #(
                .WIDTH(17)
            ) u_step_a (
                .a    (bottom_s),
                .b    (bottom_c),
                .c    (~top_s[16:0]),
                .sum  (partial_s),
                .carry(partial_c)
            );

            roia_lane_carry_save #(
                .WIDTH(17)
            ) u_step_b (
                .a    (partial_s),
                .b    (partial_c | 17'd1),
                .c    (~top_c[16:0]),
                .sum  (step_sum_next[17*channel +: 17]),
                .carry(step_c)
            );

            assign step_carry_next[17*channel +: 17] = step_c | 17'd1;
            assign top_sum_next[18*channel +: 18] = top_s;
            assign top_carry_next[18*channel +: 18] = top_c;
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (rst) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= active;
        end
    end

    always @(posedge gated_clk) begin
        top_sum <= top_sum_next;
        top_carry <= top_carry_next;
        step_sum <= step_sum_next;
        step_carry <= step_carry_next;
        row_fy <= fy;
        row_tag <= in_tag;
    end

    // column stage
    wire [7:0]                  fy_operand = row_fy & {8{row_valid}};
    wire [26*LANE_CHANNELS-1:0] sum_next;
    wire [26*LANE_CHANNELS-1:0] carry_next;

    generate
        for (channel = 0; channel < LANE_CHANNELS; channel = channel + 1) begin : column_product
            wire [17:0] top_s = top_sum[18*channel +: 18];
            wire [17:0] top_c = top_carry[18*channel +: 18];
            wire [16:0] step = step_sum[17*channel +: 17] + step_carry[17*channel +: 17];

            // P is two bits wider than its 24, so the bin average extends neither vector
            wire [25:0] product_s;
            wire [25:0] product_c;

            roia_lane_multiply_add #(
                .VALUE_WIDTH(17),
                .SUM_WIDTH  (26)
            ) u_sample (
                .value (step),
                .weight(fy_operand),
                .base  ({top_s, 8'd0}),
                .sum   (product_s),
                .carry (product_c)
            );

            roia_lane_carry_save #(
                .WIDTH(26)
            ) u_top_carry (
                .a    (product_s),
                .b    (product_c),
                .c    ({top_c, 8'd0}),
                .sum  (sum_next[26*channel +: 26]),
                .carry(carry_next[26*channel +: 26])
            );
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= row_valid;
        end
    end

    always @(posedge gated_clk) begin
        out_sum <= sum_next;
        out_carry <= carry_next;
        out_tag <= row_tag;
    end

endmodule

// Signed value times an unsigned 8-bit weight, plus a base, in carry-save form
//
// The eight partial products and the base go through a carry-save tree, and the sum of the
// two outputs modulo 2^SUM_WIDTH is the result. SUM_WIDTH is at least VALUE_WIDTH + 7, and a
// wider sum lets the caller use the two vectors without a carry-out. Each row carries its
// sign as an inverted top bit, which leaves the constant 2^(VALUE_WIDTH-1) - 2^(VALUE_WIDTH+7)
// for row 0 to take.

module roia_lane_multiply_add #(
    parameter VALUE_WIDTH = 9,
    parameter SUM_WIDTH = 16
) (
    input  [VALUE_WIDTH-1:0] value,
    input  [7:0]             weight,
    input  [SUM_WIDTH-1:0]   base,
    output [SUM_WIDTH-1:0]   sum,
    output [SUM_WIDTH-1:0]   carry
);

    localparam W = VALUE_WIDTH;
    localparam S = SUM_WIDTH;

    // partial product rows
    wire [8*S-1:0] rows;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : partial_product
            wire [W-2:0] magnitude = value[W-2:0] & {(W-1){weight[i]}};
            wire         negative = value[W-1] & weight[i];

            if (i == 0 && S == W + 7) begin : with_constant
                assign rows[S-1:0] = {6'd0, ~negative, negative, magnitude};
            end else if (i == 0) begin : with_wide_constant
                assign rows[S-1:0] = {{(S-W-7){1'b1}}, 6'd0, ~negative, negative, magnitude};
            end else begin : plain
                wire [S-1:0] unshifted = {{(S-W){1'b0}}, ~negative, magnitude};

                assign rows[S*i +: S] = unshifted << i;
            end
        end
    endgenerate

    // carry-save tree, nine operands to two in four levels
    wire [S-1:0] sum1a;
    wire [S-1:0] carry1a;
    wire [S-1:0] sum1b;
    wire [S-1:0] carry1b;
    wire [S-1:0] sum1c;
    wire [S-1:0] carry1c;
    wire [S-1:0] sum2a;
    wire [S-1:0] carry2a;
    wire [S-1:0] sum2b;
    wire [S-1:0] carry2b;
    wire [S-1:0] sum3;
    wire [S-1:0] carry3;

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level1a (
        .a    (rows[0 +: S]),
        .b    (rows[S +: S]),
        .c    (rows[2*S +: S]),
        .sum  (sum1a),
        .carry(carry1a)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level1b (
        .a    (rows[3*S +: S]),
        .b    (rows[4*S +: S]),
        .c    (rows[5*S +: S]),
        .sum  (sum1b),
        .carry(carry1b)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level1c (
        .a    (rows[6*S +: S]),
        .b    (rows[7*S +: S]),
        .c    (base),
        .sum  (sum1c),
        .carry(carry1c)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level2a (
        .a    (sum1a),
        .b    (carry1a),
        .c    (sum1b),
        .sum  (sum2a),
        .carry(carry2a)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level2b (
        .a    (carry1b),
        .b    (sum1c),
        .c    (carry1c),
        .sum  (sum2b),
        .carry(carry2b)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level3 (
        .a    (sum2a),
        .b    (carry2a),
        .c    (sum2b),
        .sum  (sum3),
        .carry(carry3)
    );

    roia_lane_carry_save #(
        .WIDTH(S)
    ) u_level4 (
        .a    (sum3),
        .b    (carry3),
        .c    (carry2b),
        .sum  (sum),
        .carry(carry)
    );

endmodule

// Carry-save adder: three operands to a sum and a carry, modulo 2^WIDTH

module roia_lane_carry_save #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] a_low = a[WIDTH-2:0];
    wire [WIDTH-2:0] b_low = b[WIDTH-2:0];
    wire [WIDTH-2:0] c_low = c[WIDTH-2:0];

    assign sum = a ^ b ^ c;
    assign carry = {(a_low & b_low) | (a_low & c_low) | (b_low & c_low), 1'b0};

endmodule

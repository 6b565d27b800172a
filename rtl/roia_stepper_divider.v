// Sample step of one axis, floor(8 e / 7), one quotient bit a cycle
//
// The extent is taken from the box edges at load. The dividend 8 e shifts out
// of the top of the work register while the quotient shifts in at the bottom,
// so after 17 shifts the work register holds the step.

module roia_stepper_divider (
    input         clk,
    input         load,
    input         shift,
    input  [13:0] low,
    input  [13:0] high,
    output [14:0] step
);

    reg [16:0] work;
    reg [2:0]  remainder;

    // extent, zero for an empty or inverted box
    wire [14:0] difference = {1'b0, high} - {1'b0, low};
    wire [13:0] extent = difference[14] ? 14'd0 : difference[13:0];

    // restoring step by 7, where trial - 7 is trial + 1 in three bits
    wire [3:0] trial = {remainder, work[16]};
    wire       fits = (trial >= 4'd7);
    wire [2:0] reduced = trial[2:0] + 3'd1;

    always @(posedge clk) begin
        if (load) begin
            work <= {extent, 3'b000};
            remainder <= 3'd0;
        end else if (shift) begin
            work <= {work[15:0], fits};
            remainder <= fits ? reduced : trial[2:0];
        end
    end

    assign step = work[14:0];

endmodule

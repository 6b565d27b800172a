// Two-entry pair buffer, head entry and flags in flops

module roia_stepper_pair_buffer #(
    parameter WIDTH = 78
) (
    input              clk,
    input              rst,
    input              push,
    input  [WIDTH-1:0] push_data,
    output             full,
    output             valid,
    input              ready,
    output [WIDTH-1:0] data
);

    reg             valid_reg;
    reg             full_reg;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] tail;

    wire take = valid_reg & ready;

    always @(posedge clk) begin
        if (rst) begin
            valid_reg <= 1'b0;
            full_reg <= 1'b0;
        end else begin
            valid_reg <= full_reg | push | (valid_reg & ~take);
            full_reg <= full_reg ? ~take : (valid_reg & push & ~take);
        end
    end

    always @(posedge clk) begin
        if (full_reg) begin
            if (take) begin
                head <= tail;
            end
        end else if (push) begin
            if (!valid_reg || take) begin
                head <= push_data;
            end else begin
                tail <= push_data;
            end
        end
    end

    assign full = full_reg;
    assign valid = valid_reg;
    assign data = head;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && full_reg));
        end
    end

endmodule

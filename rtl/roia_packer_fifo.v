// Three-entry crop FIFO, head entry drives the crop port

module roia_packer_fifo (
    input         clk,
    input         rst,
    input         push,
    input  [64:0] push_entry,
    input         pop_ready,
    output        head_valid,
    output [64:0] head_entry,
    output        room
);

    reg [2:0]  filled;
    reg [64:0] entry_0;
    reg [64:0] entry_1;
    reg [64:0] entry_2;

    wire       pop;
    wire [2:0] kept;
    wire [2:0] target;

    // pop first, then push into the first free entry
    assign pop = pop_ready & filled[0];
    assign kept = pop ? {1'b0, filled[2:1]} : filled;
    assign target = {push & kept[1] & ~kept[2], push & kept[0] & ~kept[1], push & ~kept[0]};

    always @(posedge clk) begin
        if (rst) begin
            filled <= 3'b000;
        end else begin
            filled <= kept | target;
        end
    end

    always @(posedge clk) begin
        if (pop & filled[1]) begin
            entry_0 <= entry_1;
        end else if (target[0]) begin
            entry_0 <= push_entry;
        end

        if (pop & filled[2]) begin
            entry_1 <= entry_2;
        end else if (target[1]) begin
            entry_1 <= push_entry;
        end

        if (target[2]) begin
            entry_2 <= push_entry;
        end
    end

    assign head_valid = filled[0];
    assign head_entry = entry_0;

    // A word issued now lands next cycle, after the one already in flight (push).
    // Pops are not counted, so pop_ready stays out of the issue path.
    assign room = push ? ~filled[1] : ~filled[2];

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push & kept[2]));
        end
    end

endmodule

// Slot and open-crop count of one batch buffer

module roia_packer_batch (
    input            clk,
    input            rst,
    input            alloc,
    input            close,
    input            crop_done,
    input            drained,
    output reg [3:0] slots_used,
    output reg       closed,
    output           complete
);

    reg [3:0] crops_open;

    always @(posedge clk) begin
        if (rst | drained) begin
            slots_used <= 4'd0;
        end else if (alloc) begin
            slots_used <= slots_used + 4'd1;
        end
    end

    // alloc and crop_done may meet in one cycle
    always @(posedge clk) begin
        if (rst) begin
            crops_open <= 4'd0;
        end else if (alloc & ~crop_done) begin
            crops_open <= crops_open + 4'd1;
        end else if (crop_done & ~alloc) begin
            crops_open <= crops_open - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | drained) begin
            closed <= 1'b0;
        end else if (close) begin
            closed <= 1'b1;
        end
    end

    assign complete = (crops_open == 4'd0);

    // slot protocol
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(alloc & closed));
            assert (!(alloc & (slots_used == 4'd8)));
            assert (!(crop_done & complete));
        end
    end

endmodule

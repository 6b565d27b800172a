// Box queue
//
// An accepted descriptor first lands in a port register, which keeps the
// descriptor inputs off the queue muxes, and moves on in the next cycle into a
// seven-entry shift queue. Entry 0 of the shift queue is the head, so the head
// and desc_ready come straight from flops. The port register is the eighth entry.

module roia_box_queue (
    input         clk,
    input         rst,
    input         scan_en,
    input         desc_valid,
    output        desc_ready,
    input  [63:0] desc_data,
    input         desc_last,
    output        head_valid,
    output [63:0] head_desc,
    output        head_last,
    input         head_pop,
    output [3:0]  count
);

    localparam ENTRY = 65;
    localparam DEPTH = 7;

    reg                    ready_reg;
    reg [3:0]              count_reg;
    reg                    port_valid;
    reg [ENTRY-1:0]        port_entry;
    reg [2:0]              queue_count;
    reg                    head_valid_reg;
    reg [DEPTH*ENTRY-1:0]  queue_entry;

    wire accept = desc_valid & ready_reg;
    wire move = port_valid & ((queue_count != 3'd7) | head_pop);

    // unit clock gate
    wire gated_clk;

    roia_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (rst | accept | move | head_pop),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // occupancy
    wire [3:0] count_next = count_reg + {3'd0, accept} - {3'd0, head_pop};
    wire [2:0] queue_count_next = queue_count + {2'd0, move} - {2'd0, head_pop};
    wire [2:0] target = queue_count - {2'd0, head_pop};

    always @(posedge gated_clk) begin
        if (rst) begin
            ready_reg <= 1'b1;
            count_reg <= 4'd0;
            port_valid <= 1'b0;
            queue_count <= 3'd0;
            head_valid_reg <= 1'b0;
        end else begin
            ready_reg <= (count_next != 4'd8);
            count_reg <= count_next;
            port_valid <= accept | (port_valid & ~move);
            queue_count <= queue_count_next;
            head_valid_reg <= (queue_count_next != 3'd0);
        end
    end

    // port register
    always @(posedge gated_clk) begin
        if (accept) begin
            port_entry <= {desc_last, desc_data};
        end
    end

    // shift queue, entry 0 is the head
    wire [DEPTH-1:0]       fill_select = {DEPTH{move}} & (7'd1 << target);
    wire [DEPTH-1:0]       shift_select = {DEPTH{head_pop}} & ((7'd1 << target) - 7'd1);
    wire [DEPTH*ENTRY-1:0] queue_shifted = {port_entry, queue_entry[DEPTH*ENTRY-1:ENTRY]};

    integer i;

    always @(posedge gated_clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (fill_select[i]) begin
                queue_entry[i*ENTRY +: ENTRY] <= port_entry;
            end else if (shift_select[i]) begin
                queue_entry[i*ENTRY +: ENTRY] <= queue_shifted[i*ENTRY +: ENTRY];
            end
        end
    end

    assign desc_ready = ready_reg;
    assign head_valid = head_valid_reg;
    assign head_desc = queue_entry[63:0];
    assign head_last = queue_entry[64];
    assign count = count_reg;

    always @(posedge gated_clk) begin
        if (!rst) begin
            assert (!head_pop || head_valid_reg);
        end
    end

endmodule

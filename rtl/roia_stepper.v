// Box stepper
//
// We work one box ahead. While the current box streams, the next box is popped,
// its steps are divided out one bit a cycle and its start positions are formed,
// so its first pair follows the current box's last pair in the next cycle.
// Pairs are formed from the running positions and written into a two-entry
// pair buffer whenever it is not full. The stepper also hands out batch slots,
// holds a box's first pair until its batch buffer is free, and closes a batch
// after eight boxes or on a flush.

module roia_stepper (
    input         clk,
    input         rst,
    input         scan_en,
    input         head_valid,
    input  [63:0] head_desc,
    input         head_last,
    output        head_pop,
    input         win_loaded,
    input  [9:0]  win_origin_x,
    input  [9:0]  win_origin_y,
    input  [6:0]  win_width,
    input  [5:0]  win_height,
    input         flush_req,
    output        alloc_valid,
    output        alloc_buffer,
    output        close_valid,
    output        close_buffer,
    input         free_valid,
    input         free_buffer,
    output        pair_valid,
    input         pair_ready,
    output [4:0]  pair_row,
    output [7:0]  pair_fy,
    output [5:0]  pair_col0,
    output [7:0]  pair_fx0,
    output [7:0]  pair_mask0,
    output [5:0]  pair_col1,
    output [7:0]  pair_fx1,
    output [7:0]  pair_mask1,
    output [5:0]  pair_bin,
    output        pair_bottom,
    output        pair_box_end,
    output        pair_win_end,
    output        pair_buffer,
    output [2:0]  pair_slot,
    output [7:0]  pair_tag,
    output        busy
);

    localparam PHASE_DIVIDE = 2'd0;
    localparam PHASE_START = 2'd1;
    localparam PHASE_RIGHT = 2'd2;
    localparam PHASE_READY = 2'd3;
    localparam PAIR_WIDTH = 78;

    // next box
    reg        next_valid;
    reg [1:0]  next_phase;
    reg [4:0]  next_count;
    reg [20:0] next_start_x;
    reg [20:0] next_start_x_right;
    reg [20:0] next_start_y;
    reg [20:0] next_start_y_lower;
    reg [7:0]  next_tag;
    reg        next_last;
    reg        window_wait;

    // current box
    reg        box_valid;
    reg        box_first;
    reg [14:0] box_step_x;
    reg [14:0] box_step_y;
    reg [20:0] box_start_x;
    reg [20:0] box_start_x_right;
    reg [20:0] left_x;
    reg [20:0] right_x;
    reg [20:0] pair_y;
    reg [20:0] other_y;
    reg [5:0]  bin;
    reg [2:0]  column;
    reg        bottom;
    reg [7:0]  box_tag;
    reg        box_last;
    reg        box_buffer;
    reg [2:0]  box_slot;

    // batch slots
    reg        batch_buffer;
    reg [2:0]  batch_count;
    reg [1:0]  buffer_closed;
    reg        flush_pending;

    // window limits
    reg [6:0]  column_limit;
    reg [5:0]  column_limit_right;
    reg [5:0]  row_limit;
    reg [4:0]  row_limit_lower;

    wire                  pair_full;
    wire [PAIR_WIDTH-1:0] pair_entry;
    wire [PAIR_WIDTH-1:0] pair_head;

    // box and pair flow
    wire next_ready = next_valid & (next_phase == PHASE_READY);
    wire slot_blocked = box_first & buffer_closed[batch_buffer];
    wire pair_push = box_valid & ~pair_full & ~slot_blocked;
    wire box_end = bottom & (bin == 6'd48);
    wire row_end = bottom & (column == 3'd6);
    wire box_load = next_ready & (~box_valid | (pair_push & box_end));

    assign head_pop = head_valid & ~next_valid & win_loaded & ~window_wait;

    // unit clock gate, also shut while a box waits for a free batch buffer
    wire gated_clk;
    wire gate_enable = rst
                     | head_pop
                     | (next_valid & ~next_ready)
                     | (next_ready & ~box_valid)
                     | (box_valid & ~slot_blocked)
                     | pair_valid
                     | flush_req
                     | flush_pending
                     | free_valid
                     | (window_wait & ~win_loaded);

    roia_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (gate_enable),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // steps, one divider an axis
    wire [14:0] step_x;
    wire [14:0] step_y;
    wire        divide = next_valid & (next_phase == PHASE_DIVIDE);

    roia_stepper_divider u_divider_x (
        .clk  (gated_clk),
        .load (head_pop),
        .shift(divide),
        .low  (head_desc[13:0]),
        .high (head_desc[41:28]),
        .step (step_x)
    );

    roia_stepper_divider u_divider_y (
        .clk  (gated_clk),
        .load (head_pop),
        .shift(divide),
        .low  (head_desc[27:14]),
        .high (head_desc[55:42]),
        .step (step_y)
    );

    // 16 x0 - 128 - 256 ORIGIN_X, formed in 1/16 pixel
    wire [14:0] base_x = {1'b0, head_desc[13:0]} - {1'b0, win_origin_x, 4'b1000};
    wire [14:0] base_y = {1'b0, head_desc[27:14]} - {1'b0, win_origin_y, 4'b1000};

    // start adds: half a step first, then the right or lower sample
    wire        phase_start = (next_phase == PHASE_START);
    wire [14:0] addend_x = phase_start ? {1'b0, step_x[14:1]} : step_x;
    wire [14:0] addend_y = phase_start ? {1'b0, step_y[14:1]} : step_y;
    wire [20:0] sum_x = next_start_x + {6'd0, addend_x};
    wire [20:0] sum_y = next_start_y + {6'd0, addend_y};

    always @(posedge gated_clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            next_phase <= PHASE_DIVIDE;
            next_count <= 5'd0;
            window_wait <= 1'b0;
        end else begin
            if (head_pop) begin
                next_valid <= 1'b1;
                next_phase <= PHASE_DIVIDE;
                next_count <= 5'd0;
            end else if (box_load) begin
                next_valid <= 1'b0;
            end else if (divide) begin
                next_count <= next_count + 5'd1;
                if (next_count == 5'd16) begin
                    next_phase <= PHASE_START;
                end
            end else if (next_valid && !next_ready) begin
                next_phase <= next_phase + 2'd1;
            end

            if (head_pop && head_last) begin
                window_wait <= 1'b1;
            end else if (!win_loaded) begin
                window_wait <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (head_pop) begin
            next_start_x <= {{2{base_x[14]}}, base_x, 4'd0};
            next_start_y <= {{2{base_y[14]}}, base_y, 4'd0};
            next_tag <= head_desc[63:56];
            next_last <= head_last;
        end else if (phase_start) begin
            next_start_x <= sum_x;
            next_start_y <= sum_y;
        end

        if (next_phase == PHASE_RIGHT) begin
            next_start_x_right <= sum_x;
            next_start_y_lower <= sum_y;
        end
    end

    // running positions of the current box
    wire [20:0] left_x_step = left_x + {5'd0, box_step_x, 1'b0};
    wire [20:0] right_x_step = right_x + {5'd0, box_step_x, 1'b0};
    wire [20:0] pair_y_step = pair_y + {6'd0, box_step_y};
    wire [20:0] pair_y_double = pair_y + {5'd0, box_step_y, 1'b0};

    always @(posedge gated_clk) begin
        if (rst) begin
            box_valid <= 1'b0;
        end else if (box_load) begin
            box_valid <= 1'b1;
        end else if (pair_push && box_end) begin
            box_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (box_load) begin
            box_first <= 1'b1;
            box_step_x <= step_x;
            box_step_y <= step_y;
            box_start_x <= next_start_x;
            box_start_x_right <= next_start_x_right;
            left_x <= next_start_x;
            right_x <= next_start_x_right;
            pair_y <= next_start_y;
            other_y <= next_start_y_lower;
            bin <= 6'd0;
            column <= 3'd0;
            bottom <= 1'b0;
            box_tag <= next_tag;
            box_last <= next_last;
        end else if (pair_push) begin
            box_first <= 1'b0;
            bottom <= ~bottom;

            if (box_first) begin
                box_buffer <= batch_buffer;
                box_slot <= batch_count;
            end

            if (row_end) begin
                pair_y <= pair_y_step;
                other_y <= pair_y_double;
            end else begin
                pair_y <= other_y;
                other_y <= pair_y;
            end

            if (row_end) begin
                left_x <= box_start_x;
                right_x <= box_start_x_right;
                column <= 3'd0;
            end else if (bottom) begin
                left_x <= left_x_step;
                right_x <= right_x_step;
                column <= column + 3'd1;
            end

            if (bottom) begin
                bin <= bin + 6'd1;
            end
        end
    end

    // window limits: min(size, store), and one less for the right or lower corner
    //
    // They are taken at every pop. Boxes of one window share them, and the first
    // pop of the next window comes only after the last pair of this one has left.
    wire [6:0] column_limit_next = win_width[6] ? 7'd64 : {1'b0, win_width[5:0]};
    wire [5:0] row_limit_next = win_height[5] ? 6'd32 : {1'b0, win_height[4:0]};

    always @(posedge gated_clk) begin
        if (head_pop) begin
            column_limit <= column_limit_next;
            column_limit_right <= (column_limit_next == 7'd0) ? 6'd0 : column_limit_next[5:0] - 6'd1;
            row_limit <= row_limit_next;
            row_limit_lower <= (row_limit_next == 6'd0) ? 5'd0 : row_limit_next[4:0] - 5'd1;
        end
    end

    // banks of the valid corner columns ix and ix + 1
    function [3:0] column_banks;
        input [12:0] corner_column;
        input [6:0]  limit;
        input [5:0]  limit_right;
        reg          in_store;
        reg          left_valid;
        reg          right_valid;
        reg [3:0]    left_bank;
        begin
            in_store = (corner_column[12:6] == 7'd0);
            left_valid = in_store & ({1'b0, corner_column[5:0]} < limit);
            right_valid = ((&corner_column) & (limit != 7'd0)) | (in_store & (corner_column[5:0] < limit_right));
            left_bank = 4'b0001 << corner_column[1:0];
            column_banks = ({4{left_valid}} & left_bank) | ({4{right_valid}} & {left_bank[2:0], left_bank[3]});
        end
    endfunction

    // valid corner rows iy and iy + 1, sorted by row parity
    wire row_in_store = (pair_y[20:13] == 8'd0);
    wire top_valid = row_in_store & ({1'b0, pair_y[12:8]} < row_limit);
    wire lower_valid = ((&pair_y[20:8]) & (row_limit != 6'd0)) | (row_in_store & (pair_y[12:8] < row_limit_lower));
    wire even_valid = pair_y[8] ? lower_valid : top_valid;
    wire odd_valid = pair_y[8] ? top_valid : lower_valid;

    // lane masks
    wire [3:0] left_banks = column_banks(left_x[20:8], column_limit, column_limit_right);
    wire [3:0] right_banks = column_banks(right_x[20:8], column_limit, column_limit_right);
    wire [7:0] mask0 = {left_banks & {4{odd_valid}}, left_banks & {4{even_valid}}};
    wire [7:0] mask1 = {right_banks & {4{odd_valid}}, right_banks & {4{even_valid}}};

    // pair entry
    wire       entry_buffer = box_first ? batch_buffer : box_buffer;
    wire [2:0] entry_slot = box_first ? batch_count : box_slot;

    assign pair_entry = {
        pair_y[12:8],
        pair_y[7:0],
        left_x[13:8],
        left_x[7:0],
        mask0,
        right_x[13:8],
        right_x[7:0],
        mask1,
        bin,
        bottom,
        box_end,
        box_end & box_last,
        entry_buffer,
        entry_slot,
        box_tag
    };

    // Two entries keep one pair a cycle, because the entry is formed from
    // registered state in the cycle it is written, on the registered not-full flag.
    roia_stepper_pair_buffer #(
        .WIDTH(PAIR_WIDTH)
    ) u_pair_buffer (
        .clk      (gated_clk),
        .rst      (rst),
        .push     (pair_push),
        .push_data(pair_entry),
        .full     (pair_full),
        .valid    (pair_valid),
        .ready    (pair_ready),
        .data     (pair_head)
    );

    assign {
        pair_row,
        pair_fy,
        pair_col0,
        pair_fx0,
        pair_mask0,
        pair_col1,
        pair_fx1,
        pair_mask1,
        pair_bin,
        pair_bottom,
        pair_box_end,
        pair_win_end,
        pair_buffer,
        pair_slot,
        pair_tag
    } = pair_head;

    // slot allocation, close after the eighth slot or on a flush
    wire batch_full = alloc_valid & (batch_count == 3'd7);
    wire batch_flush = flush_pending & (alloc_valid | (batch_count != 3'd0));

    assign alloc_valid = pair_push & box_first;
    assign alloc_buffer = batch_buffer;
    assign close_valid = batch_full | batch_flush;
    assign close_buffer = batch_buffer;

    always @(posedge gated_clk) begin
        if (rst) begin
            batch_buffer <= 1'b0;
            batch_count <= 3'd0;
            buffer_closed <= 2'b00;
            flush_pending <= 1'b0;
        end else begin
            // a flush acts in the cycle after its request, closing the batch or dropped
            flush_pending <= flush_req;

            if (close_valid) begin
                batch_buffer <= ~batch_buffer;
                batch_count <= 3'd0;
            end else if (alloc_valid) begin
                batch_count <= batch_count + 3'd1;
            end

            buffer_closed[0] <= (close_valid & ~batch_buffer) | (buffer_closed[0] & ~(free_valid & ~free_buffer));
            buffer_closed[1] <= (close_valid & batch_buffer) | (buffer_closed[1] & ~(free_valid & free_buffer));
        end
    end

    assign busy = next_valid | box_valid | pair_valid;

    always @(posedge gated_clk) begin
        if (!rst) begin
            assert (!(free_valid && !buffer_closed[free_buffer]));
        end
    end

endmodule

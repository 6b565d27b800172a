// Window loader
// Each feature beat is taken into a register at the port and written in the next cycle
// to the four banks of its row parity, at the address that the beat count gives. The
// geometry is sampled with the first beat. After beat 511 is written the window is held,
// and feat_ready stays low, until the gather releases it.

module roia_loader (
    input          clk,
    input          rst,
    input          scan_en,

    input          feat_valid,
    output         feat_ready,
    input  [127:0] feat_data,

    input          cfg_valid,
    input  [9:0]   cfg_origin_x,
    input  [9:0]   cfg_origin_y,
    input  [6:0]   cfg_width,
    input  [5:0]   cfg_height,

    output         win_loaded,
    output [9:0]   win_origin_x,
    output [9:0]   win_origin_y,
    output [6:0]   win_width,
    output [5:0]   win_height,
    input          win_release,

    output         wr_en,
    output         wr_parity,
    output [7:0]   wr_addr,
    output [127:0] wr_data,

    output         evt_window
);

    reg          ready;
    reg  [8:0]   count;
    reg          full;
    reg          beat_valid;
    reg  [8:0]   beat_index;
    reg  [127:0] beat_data;
    reg          loaded;
    reg  [9:0]   origin_x;
    reg  [9:0]   origin_y;
    reg  [6:0]   width;
    reg  [5:0]   height;

    wire         accept;
    wire         last_accept;
    wire         last_write;
    wire         full_next;
    wire         ready_rise;
    wire         enable;
    wire         gated_clk;

    // unit clock gate
    assign accept = feat_valid & ready;
    assign last_accept = accept & (&count);
    assign last_write = beat_valid & (&beat_index);
    assign full_next = (full | last_accept) & ~win_release;
    assign ready_rise = cfg_valid & ~ready & ~full;
    assign enable = rst | accept | beat_valid | win_release | ready_rise;

    roia_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // beat count and window state
    // feat_ready comes from full_next, so the first beat after a release is taken one
    // cycle after win_release and written one cycle later, after the last read.
    always @(posedge gated_clk) begin
        if (rst) begin
            ready <= 1'b0;
            count <= 9'd0;
            full <= 1'b0;
            beat_valid <= 1'b0;
            loaded <= 1'b0;
        end else begin
            ready <= cfg_valid & ~full_next;
            if (accept) begin
                count <= count + 9'd1;
            end
            full <= full_next;
            beat_valid <= accept;
            if (win_release) begin
                loaded <= 1'b0;
            end else if (last_write) begin
                loaded <= 1'b1;
            end
        end
    end

    // port register
    // It loads on every gated edge without an enable, because a beat is only needed in
    // the cycle after it was taken and the gate is open in every cycle that takes one.
    always @(posedge gated_clk) begin
        beat_index <= count;
        beat_data <= feat_data;
    end

    // geometry of the window
    always @(posedge gated_clk) begin
        if (accept & (count == 9'd0)) begin
            origin_x <= cfg_origin_x;
            origin_y <= cfg_origin_y;
            width <= cfg_width;
            height <= cfg_height;
        end
    end

    assign feat_ready = ready;
    assign win_loaded = loaded;
    assign win_origin_x = origin_x;
    assign win_origin_y = origin_y;
    assign win_width = width;
    assign win_height = height;
    // WINDOWS counts at the edge at which the window becomes held
    assign evt_window = last_write;

    // bank write, beat b is row b[8:4] and columns 4 b[3:0] to 4 b[3:0] + 3
    assign wr_en = beat_valid;
    assign wr_parity = beat_index[4];
    assign wr_addr = {beat_index[8:5], beat_index[3:0]};
    assign wr_data = beat_data;

    // the gather releases only a held window
    always @(posedge clk) begin
        if (!rst) begin
            assert (!win_release || loaded);
        end
    end

endmodule

// Crop packer
// Finished bins are written into their slot of one of two ping-pong batch buffers in the
// cycle they arrive, two bins a word, and the tag word follows bin 48 in the next cycle.
// A closed buffer drains once all of its crops are complete, buffers in the order they
// closed, 256 words into a three-entry FIFO whose head drives the crop port. The drain makes
// the empty words itself, so the buffers are never cleared, and it issues a word only when
// the FIFO has a place for it.

module roia_packer (
    input         clk,
    input         rst,
    input         scan_en,

    input         bin_valid,
    input  [31:0] bin_value,
    input  [5:0]  bin_index,
    input         bin_box_end,
    input         bin_buffer,
    input  [2:0]  bin_slot,
    input  [7:0]  bin_tag,

    input         alloc_valid,
    input         alloc_buffer,
    input         close_valid,
    input         close_buffer,
    output        free_valid,
    output        free_buffer,

    output        crop_valid,
    input         crop_ready,
    output [63:0] crop_data,
    output        crop_last,

    output        evt_crop,
    output        evt_batch,
    output        busy
);

    wire        write_clk;
    wire        drain_clk;

    reg         tag_pending;
    reg         tag_buffer;
    reg  [2:0]  tag_slot;
    reg  [7:0]  tag_value;
    reg  [31:0] even_bin;

    wire [3:0]  slots_used_0;
    wire [3:0]  slots_used_1;
    wire [1:0]  closed;
    wire [1:0]  complete;

    reg         oldest;
    reg         drain_active;
    reg         drain_buffer;
    reg  [7:0]  drain_word;
    reg         finished_buffer;
    reg         flight_valid;
    reg         flight_empty;
    reg         flight_buffer;
    reg         flight_last;
    reg         free_pulse;

    wire [63:0] read_data_0;
    wire [63:0] read_data_1;
    wire        fifo_room;
    wire [64:0] head_entry;

    // write side
    roia_clock_gate u_write_gate (
        .clk      (clk),
        .enable   (bin_valid | tag_pending | rst),
        .scan_en  (scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        if (rst) begin
            tag_pending <= 1'b0;
        end else begin
            tag_pending <= bin_valid & bin_box_end;
        end
    end

    always @(posedge write_clk) begin
        if (bin_valid & ~bin_index[0]) begin
            even_bin <= bin_value;
        end
        if (bin_valid & bin_box_end) begin
            tag_buffer <= bin_buffer;
            tag_slot <= bin_slot;
            tag_value <= bin_tag;
        end
    end

    // One write port serves both buffers. A bin needs two pairs and a pair never spans
    // two boxes, so bin_valid is never high in the cycle after bin 48.
    wire [1:0]  write_enable;
    wire [7:0]  write_address;
    wire [63:0] write_data;

    assign write_enable[0] = (bin_valid & ~bin_buffer) | (tag_pending & ~tag_buffer);
    assign write_enable[1] = (bin_valid & bin_buffer) | (tag_pending & tag_buffer);
    assign write_address = tag_pending ? {tag_slot, 5'd31} : {bin_slot, bin_index[5:1]};
    assign write_data = tag_pending ? {55'd0, 1'b1, tag_value} :
                        bin_index[0] ? {bin_value, even_bin} :
                        {32'd0, bin_value};

    // drain side
    wire issue;
    wire finish;
    wire start;
    wire other_ready;
    wire empty_word;
    wire [3:0] drain_slots;
    wire [1:0] read_enable;

    assign start = ~drain_active & closed[oldest] & complete[oldest];
    assign other_ready = closed[~drain_buffer] & complete[~drain_buffer];

    roia_clock_gate u_drain_gate (
        .clk      (clk),
        .enable   (alloc_valid | close_valid | tag_pending | start | drain_active |
                   flight_valid | crop_valid | free_pulse | rst),
        .scan_en  (scan_en),
        .gated_clk(drain_clk)
    );

    roia_packer_batch u_batch_0 (
        .clk       (drain_clk),
        .rst       (rst),
        .alloc     (alloc_valid & ~alloc_buffer),
        .close     (close_valid & ~close_buffer),
        .crop_done (tag_pending & ~tag_buffer),
        .drained   (finish & ~drain_buffer),
        .slots_used(slots_used_0),
        .closed    (closed[0]),
        .complete  (complete[0])
    );

    roia_packer_batch u_batch_1 (
        .clk       (drain_clk),
        .rst       (rst),
        .alloc     (alloc_valid & alloc_buffer),
        .close     (close_valid & close_buffer),
        .crop_done (tag_pending & tag_buffer),
        .drained   (finish & drain_buffer),
        .slots_used(slots_used_1),
        .closed    (closed[1]),
        .complete  (complete[1])
    );

    // drain order
    always @(posedge drain_clk) begin
        if (rst) begin
            oldest <= 1'b0;
        end else if (finish) begin
            oldest <= ~drain_buffer;
        end else if (close_valid & ~closed[~close_buffer]) begin
            oldest <= close_buffer;
        end
    end

    // word issue
    assign issue = drain_active & fifo_room;
    assign finish = issue & (drain_word == 8'd255);
    assign drain_slots = drain_buffer ? slots_used_1 : slots_used_0;
    assign empty_word = ({1'b0, drain_word[7:5]} >= drain_slots) |
                        ((drain_word[4:0] >= 5'd25) & (drain_word[4:0] != 5'd31));
    assign read_enable[0] = issue & ~empty_word & ~drain_buffer;
    assign read_enable[1] = issue & ~empty_word & drain_buffer;

    // A buffer that is ready when the other finishes follows without a gap
    always @(posedge drain_clk) begin
        if (rst) begin
            drain_active <= 1'b0;
            drain_word <= 8'd0;
        end else begin
            if (start) begin
                drain_active <= 1'b1;
            end else if (finish) begin
                drain_active <= other_ready;
            end
            if (issue) begin
                drain_word <= drain_word + 8'd1;
            end
        end
    end

    always @(posedge drain_clk) begin
        if (start) begin
            drain_buffer <= oldest;
        end else if (finish) begin
            drain_buffer <= ~drain_buffer;
        end
        if (finish) begin
            finished_buffer <= drain_buffer;
        end
    end

    // word in flight
    always @(posedge drain_clk) begin
        if (rst) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= issue;
        end
    end

    always @(posedge drain_clk) begin
        if (issue) begin
            flight_empty <= empty_word;
            flight_buffer <= drain_buffer;
            flight_last <= finish;
        end
    end

    // batch buffers, each behind its own gate
    wire [1:0] read_fresh;

    roia_sram_256x64 u_buffer_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (write_enable[0] | read_enable[0]),
        .we         (write_enable[0]),
        .addr       (write_enable[0] ? write_address : drain_word),
        .wdata      (write_data),
        .rdata      (read_data_0),
        .rdata_fresh(read_fresh[0])
    );

    roia_sram_256x64 u_buffer_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (write_enable[1] | read_enable[1]),
        .we         (write_enable[1]),
        .addr       (write_enable[1] ? write_address : drain_word),
        .wdata      (write_data),
        .rdata      (read_data_1),
        .rdata_fresh(read_fresh[1])
    );

    // output FIFO
    wire [63:0] landing_data;

    assign landing_data = flight_empty ? 64'd0 :
                          flight_buffer ? read_data_1 :
                          read_data_0;

    roia_packer_fifo u_fifo (
        .clk       (drain_clk),
        .rst       (rst),
        .push      (flight_valid),
        .push_entry({flight_last, landing_data}),
        .pop_ready (crop_ready),
        .head_valid(crop_valid),
        .head_entry(head_entry),
        .room      (fifo_room)
    );

    // The head entry has no reset, so crop_last is qualified to keep it known after reset.
    assign crop_data = head_entry[63:0];
    assign crop_last = head_entry[64] & crop_valid;

    // buffer release after word 255 is taken
    always @(posedge drain_clk) begin
        if (rst) begin
            free_pulse <= 1'b0;
        end else begin
            free_pulse <= crop_valid & crop_ready & crop_last;
        end
    end

    assign free_valid = free_pulse;
    assign free_buffer = finished_buffer;

    // events and status
    assign evt_crop = tag_pending;
    assign evt_batch = free_pulse;
    // BUSY falls with free_pulse, at the edge at which BATCHES counts the batch
    assign busy = (slots_used_0 != 4'd0) | (slots_used_1 != 4'd0) | (closed != 2'b00) |
                  flight_valid | crop_valid | free_pulse;

    // buffer port
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(tag_pending & bin_valid));
            assert (!(write_enable[0] & read_enable[0]));
            assert (!(write_enable[1] & read_enable[1]));
        end
    end

    // A word in flight lands from the buffer that was clocked with its chip enable at the
    // last edge. Sampled mid-cycle, after the gated registers have settled.
    always @(negedge clk) begin
        if (!rst && flight_valid && !flight_empty) begin
            assert (read_fresh[flight_buffer] === 1'b1);
        end
    end

endmodule

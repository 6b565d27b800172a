// Sample gather: request register, conflict check and replay, bank reads, corner registers
//
// The request register holds one sample pair. When the valid corners of its two lanes need
// no common bank, both lanes are granted in the same cycle; otherwise lane 0 is granted and
// lane 1 replays from the same request register in the next cycle. The grant registers the
// bank enables and addresses, and each lane's read pipeline takes its four corners from the
// bank outputs two cycles later.
//
// Stages, with G the grant cycle:
//   G      conflict check, grant, replay select, bank enable and address registers
//   G+1    bank address at the SRAM pins
//   G+2    read data, crossbar, zero forcing, corner registers
//   G+3    lane row stage (roia_lane)
//   G+4    lane column stage
//   G+5    bin accumulate (roia_bin_average)
//   G+6    round and saturate, bin register, written by the packer in G+7
// At LANE_CHANNELS = 2 channels 2 and 3 follow one cycle behind from G+4 on, so the bin
// register is set in G+7 and written in G+8.

module roia_gather #(
    parameter LANE_CHANNELS = 4
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          pair_valid,
    output         pair_ready,
    input  [4:0]   pair_row,
    input  [7:0]   pair_fy,
    input  [5:0]   pair_col0,
    input  [7:0]   pair_fx0,
    input  [7:0]   pair_mask0,
    input  [5:0]   pair_col1,
    input  [7:0]   pair_fx1,
    input  [7:0]   pair_mask1,
    input  [5:0]   pair_bin,
    input          pair_bottom,
    input          pair_box_end,
    input          pair_win_end,
    input          pair_buffer,
    input  [2:0]   pair_slot,
    input  [7:0]   pair_tag,

    output [7:0]   bank_rd_ce,
    output [63:0]  bank_rd_addr,
    input  [255:0] bank_rd_data,
    input  [7:0]   bank_rd_fresh,

    output reg     win_release,
    output         evt_replay,

    output         lane0_valid,
    output [32*LANE_CHANNELS-1:0] lane0_corners,
    output [7:0]   lane0_fx,
    output [7:0]   lane0_fy,
    output         lane0_start,

    output         lane1_valid,
    output [32*LANE_CHANNELS-1:0] lane1_corners,
    output [7:0]   lane1_fx,
    output [7:0]   lane1_fy,
    output [19:0]  lane1_bin_info
);

    reg       request_valid;
    reg       replay;
    reg [4:0] request_row;
    reg [7:0] request_fy;
    reg [5:0] request_col0;
    reg [7:0] request_fx0;
    reg [7:0] request_mask0;
    reg [5:0] request_col1;
    reg [7:0] request_fx1;
    reg [7:0] request_mask1;
    reg [5:0] request_bin;
    reg       request_bottom;
    reg       request_box_end;
    reg       request_win_end;
    reg       request_buffer;
    reg [2:0] request_slot;
    reg [7:0] request_tag;

    wire lane0_issued;
    wire lane0_reading;
    wire lane1_issued;
    wire lane1_reading;

    // unit clock gate
    wire gated_clk;

    roia_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (rst | pair_valid | request_valid | lane0_issued | lane0_reading | lane0_valid
                   | lane1_issued | lane1_reading | lane1_valid),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // conflict check and grant
    // The loop from the request masks through the grant and pair_ready back into the request
    // register sets the clock, so the bank address muxes hang off the grant outside it.
    wire conflict = |(request_mask0 & request_mask1);
    wire hold;
    wire grant0 = request_valid & ~replay & ~hold;
    wire grant1 = request_valid & (replay | (~conflict & ~hold));

    assign pair_ready = ~request_valid | grant1;

    // pacing
    // At two channels a cycle a lane works on a sample for two cycles, so no grant follows
    // a cycle that finished a pair. A pair then takes two cycles, three with a replay, and a
    // replayed lane 1 never meets the next pair's lane 1.
    generate
        if (LANE_CHANNELS == 4) begin : full_rate
            assign hold = 1'b0;
        end else begin : half_rate
            reg pair_done;

            always @(posedge gated_clk) begin
                if (rst) begin
                    pair_done <= 1'b0;
                end else begin
                    pair_done <= grant1;
                end
            end

            assign hold = pair_done;
        end
    endgenerate

    // request register
    always @(posedge gated_clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            replay <= 1'b0;
        end else begin
            if (pair_ready) begin
                request_valid <= pair_valid;
            end
            replay <= grant0 & conflict;
        end
    end

    always @(posedge gated_clk) begin
        if (pair_ready & pair_valid) begin
            request_row <= pair_row;
            request_fy <= pair_fy;
            request_col0 <= pair_col0;
            request_fx0 <= pair_fx0;
            request_mask0 <= pair_mask0;
            request_col1 <= pair_col1;
            request_fx1 <= pair_fx1;
            request_mask1 <= pair_mask1;
            request_bin <= pair_bin;
            request_bottom <= pair_bottom;
            request_box_end <= pair_box_end;
            request_win_end <= pair_win_end;
            request_buffer <= pair_buffer;
            request_slot <= pair_slot;
            request_tag <= pair_tag;
        end
    end

    assign evt_replay = replay;

    always @(posedge gated_clk) begin
        if (rst) begin
            win_release <= 1'b0;
        end else begin
            win_release <= grant1 & request_win_end;
        end
    end

    // bank addresses
    // A parity 0 bank holds row + 1 when the row is odd, and a column 0 bank holds
    // column + 1 when the column ends in 3. Every other used corner shares the nibbles
    // of the request.
    wire [3:0] row_even_address = request_row[4:1] + {3'd0, request_row[0]};
    wire [3:0] col0_next = request_col0[5:2] + 4'd1;
    wire [3:0] col1_next = request_col1[5:2] + 4'd1;
    wire [3:0] col0_first_bank = (request_col0[1:0] == 2'd3) ? col0_next : request_col0[5:2];
    wire [3:0] col1_first_bank = (request_col1[1:0] == 2'd3) ? col1_next : request_col1[5:2];

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_port
            wire       lane0_read = grant0 & request_mask0[bank];
            wire       lane1_read = grant1 & request_mask1[bank];
            wire [3:0] row_address = (bank >= 4) ? request_row[4:1] : row_even_address;
            wire [3:0] lane0_column = (bank % 4 == 0) ? col0_first_bank : request_col0[5:2];
            wire [3:0] lane1_column = (bank % 4 == 0) ? col1_first_bank : request_col1[5:2];

            reg       enable_reg;
            reg [7:0] address_reg;

            always @(posedge gated_clk) begin
                if (rst) begin
                    enable_reg <= 1'b0;
                end else begin
                    enable_reg <= lane0_read | lane1_read;
                end
            end

            always @(posedge gated_clk) begin
                if (lane0_read | lane1_read) begin
                    address_reg <= {row_address, lane1_read ? lane1_column : lane0_column};
                end
            end

            assign bank_rd_ce[bank] = enable_reg;
            assign bank_rd_addr[8*bank +: 8] = address_reg;
        end
    endgenerate

    // lane read pipelines
    // Lane 0 of a top pair starts a bin. Lane 1 always issues last, so it carries the bin
    // fields: {bottom, box_end, buffer, slot, tag, bin}.
    roia_gather_read #(
        .LANE_CHANNELS(LANE_CHANNELS),
        .TAG_WIDTH    (1)
    ) u_read0 (
        .clk          (gated_clk),
        .rst          (rst),
        .grant        (grant0),
        .column       (request_col0[1:0]),
        .row_odd      (request_row[0]),
        .mask         (request_mask0),
        .fx           (request_fx0),
        .fy           (request_fy),
        .tag          (~request_bottom),
        .bank_rd_data (bank_rd_data),
        .bank_rd_fresh(bank_rd_fresh),
        .issue_valid  (lane0_issued),
        .read_valid   (lane0_reading),
        .corner_valid (lane0_valid),
        .corners      (lane0_corners),
        .corner_fx    (lane0_fx),
        .corner_fy    (lane0_fy),
        .corner_tag   (lane0_start)
    );

    roia_gather_read #(
        .LANE_CHANNELS(LANE_CHANNELS),
        .TAG_WIDTH    (20)
    ) u_read1 (
        .clk          (gated_clk),
        .rst          (rst),
        .grant        (grant1),
        .column       (request_col1[1:0]),
        .row_odd      (request_row[0]),
        .mask         (request_mask1),
        .fx           (request_fx1),
        .fy           (request_fy),
        .tag          ({request_bottom, request_box_end, request_buffer, request_slot,
                        request_tag, request_bin}),
        .bank_rd_data (bank_rd_data),
        .bank_rd_fresh(bank_rd_fresh),
        .issue_valid  (lane1_issued),
        .read_valid   (lane1_reading),
        .corner_valid (lane1_valid),
        .corners      (lane1_corners),
        .corner_fx    (lane1_fx),
        .corner_fy    (lane1_fy),
        .corner_tag   (lane1_bin_info)
    );

    // a lane 0 granted alone is followed by its lane 1 in the next cycle
    always @(posedge gated_clk) begin
        if (!rst && lane0_issued && !lane1_issued) begin
            assert (grant1 && !grant0);
        end
    end

endmodule

// Read pipeline of one lane, from the grant to the corner registers

module roia_gather_read #(
    parameter LANE_CHANNELS = 4,
    parameter TAG_WIDTH = 1
) (
    input                         clk,
    input                         rst,
    input                         grant,
    input  [1:0]                  column,
    input                         row_odd,
    input  [7:0]                  mask,
    input  [7:0]                  fx,
    input  [7:0]                  fy,
    input  [TAG_WIDTH-1:0]        tag,
    input  [255:0]                bank_rd_data,
    input  [7:0]                  bank_rd_fresh,
    output reg                    issue_valid,
    output reg                    read_valid,
    output reg                    corner_valid,
    output [32*LANE_CHANNELS-1:0] corners,
    output reg [7:0]              corner_fx,
    output reg [7:0]              corner_fy,
    output reg [TAG_WIDTH-1:0]    corner_tag
);

    // corner k is (column + k[0], row + k[1]) in bank {row parity, column[1:0]}
    wire [1:0] column_right = column + 2'd1;
    wire [3:0] present;

    assign present[0] = mask[{row_odd, column}];
    assign present[1] = mask[{row_odd, column_right}];
    assign present[2] = mask[{~row_odd, column}];
    assign present[3] = mask[{~row_odd, column_right}];

    // issue stage, cycle G
    reg [1:0]           issue_column;
    reg                 issue_row_odd;
    reg [3:0]           issue_present;
    reg [7:0]           issue_fx;
    reg [7:0]           issue_fy;
    reg [TAG_WIDTH-1:0] issue_tag;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= grant;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            issue_column <= column;
            issue_row_odd <= row_odd;
            issue_present <= present;
            issue_fx <= fx;
            issue_fy <= fy;
            issue_tag <= tag;
        end
    end

    // read stage, cycle G+1, while the banks sample the address
    reg [1:0]           read_column;
    reg                 read_row_odd;
    reg [3:0]           read_present;
    reg [7:0]           read_fx;
    reg [7:0]           read_fy;
    reg [TAG_WIDTH-1:0] read_tag;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        if (issue_valid) begin
            read_column <= issue_column;
            read_row_odd <= issue_row_odd;
            read_present <= issue_present;
            read_fx <= issue_fx;
            read_fy <= issue_fy;
            read_tag <= issue_tag;
        end
    end

    // crossbar and zero forcing, cycle G+2
    // A bank that no valid corner needed was not enabled and reads as X, so every corner
    // without its mask bit is forced to zero here, after the bank select.
    wire [1:0]  read_column_right = read_column + 2'd1;
    wire [31:0] bank_word0 = bank_rd_data[{read_row_odd, read_column, 5'd0} +: 32];
    wire [31:0] bank_word1 = bank_rd_data[{read_row_odd, read_column_right, 5'd0} +: 32];
    wire [31:0] bank_word2 = bank_rd_data[{~read_row_odd, read_column, 5'd0} +: 32];
    wire [31:0] bank_word3 = bank_rd_data[{~read_row_odd, read_column_right, 5'd0} +: 32];

    wire [127:0] corners_next = {
        bank_word3 & {32{read_present[3]}},
        bank_word2 & {32{read_present[2]}},
        bank_word1 & {32{read_present[1]}},
        bank_word0 & {32{read_present[0]}}
    };

    // corner registers
    reg [127:0] corner_pixels;

    always @(posedge clk) begin
        if (rst) begin
            corner_valid <= 1'b0;
        end else begin
            corner_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            corner_fx <= read_fx;
            corner_fy <= read_fy;
            corner_tag <= read_tag;
        end
    end

    // At two channels a cycle the lane reads channels 0 and 1 of each corner, and in the
    // cycle after the load we move channels 2 and 3 down. The gather's pacing never loads
    // this lane in that cycle.
    genvar corner;

    generate
        if (LANE_CHANNELS == 4) begin : full_width
            always @(posedge clk) begin
                if (read_valid) begin
                    corner_pixels <= corners_next;
                end
            end

            assign corners = corner_pixels;
        end else begin : half_width
            always @(posedge clk) begin
                if (read_valid) begin
                    corner_pixels <= corners_next;
                end else if (corner_valid) begin
                    corner_pixels[15:0] <= corner_pixels[31:16];
                    corner_pixels[47:32] <= corner_pixels[63:48];
                    corner_pixels[79:64] <= corner_pixels[95:80];
                    corner_pixels[111:96] <= corner_pixels[127:112];
                end
            end

            for (corner = 0; corner < 4; corner = corner + 1) begin : low_channels
                assign corners[16*corner +: 16] = corner_pixels[32*corner +: 16];
            end
        end
    endgenerate

    // Every corner that is kept comes from a bank clocked with its chip enable at the last
    // edge, since a gated bank holds its old word. Sampled mid-cycle on this lane's clock,
    // which ticked at that edge to load read_valid.
    wire [2:0] bank_of [0:3];

    assign bank_of[0] = {read_row_odd, read_column};
    assign bank_of[1] = {read_row_odd, read_column_right};
    assign bank_of[2] = {~read_row_odd, read_column};
    assign bank_of[3] = {~read_row_odd, read_column_right};

    always @(negedge clk) begin
        if (!rst && read_valid) begin
            for (int k = 0; k < 4; k++) begin
                if (read_present[k]) begin
                    assert (bank_rd_fresh[bank_of[k]] === 1'b1);
                end
            end
        end
    end

endmodule

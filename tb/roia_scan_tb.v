// Mindelo-ROIA scan shift test of the stitched netlist against the chain file
`timescale 1ns/1ps

module roia_scan_tb;

    localparam CHAINS = 8;
    localparam DEPTH = 8192;
    localparam GAP = 8;
    localparam PATTERN_EXTRA = 32;
    localparam HALF_PERIOD = 5.0;

    reg              core_clk;
    reg              apb_clk;
    reg              scan_en;
    reg  [7:0]       scan_in;
    wire [7:0]       scan_out;
    wire             feat_ready;
    wire             desc_ready;
    wire             crop_valid;
    wire [63:0]      crop_data;
    wire             crop_last;
    wire [31:0]      apb_prdata;
    wire             apb_pready;
    wire             apb_pslverr;

    // functional inputs idle, resets inactive
    roia dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .apb_clk    (apb_clk),
        .apb_rst_n  (1'b1),
        .feat_valid (1'b0),
        .feat_ready (feat_ready),
        .feat_data  (128'd0),
        .desc_valid (1'b0),
        .desc_ready (desc_ready),
        .desc_data  (64'd0),
        .desc_last  (1'b0),
        .crop_valid (crop_valid),
        .crop_ready (1'b0),
        .crop_data  (crop_data),
        .crop_last  (crop_last),
        .apb_psel   (1'b0),
        .apb_penable(1'b0),
        .apb_pwrite (1'b0),
        .apb_paddr  (12'd0),
        .apb_pwdata (32'd0),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // 100 MHz shift clocks
    // apb_clk runs 2 ns behind core_clk. A core_clk flop that feeds an apb_clk flop in a
    // chain then passes its bit on in the same cycle, and the length check fails.
    initial begin
        core_clk = 1'b0;
        forever #HALF_PERIOD core_clk = ~core_clk;
    end

    initial begin
        apb_clk = 1'b0;
        #2.0;
        forever #HALF_PERIOD apb_clk = ~apb_clk;
    end

    // run setup
    reg [8*256-1:0] chain_path;
    reg [8*64-1:0]  seed_name;

    task setup_fail;
        input [8*64-1:0] reason;
        begin
            $display("SCAN FAIL setup: %0s", reason);
            $fatal(1);
        end
    endtask

    // chain file
    integer          chain_length [0:CHAINS-1];
    integer          listed [0:CHAINS-1];
    reg [CHAINS-1:0] on_apb;
    reg [CHAINS-1:0] defined;
    reg [8*1024-1:0] line;
    reg [8*32-1:0]   word;
    reg [8*32-1:0]   clock_name;
    integer          file;
    integer          fields;
    integer          index;
    integer          length;
    integer          current;

    task read_chains;
        begin
            file = $fopen(chain_path, "r");
            if (file == 0) begin
                setup_fail("cannot open the chain file");
            end
            defined = 0;
            current = -1;
            for (index = 0; index < CHAINS; index = index + 1) begin
                listed[index] = 0;
            end
            while (!$feof(file)) begin
                line = 0;
                if ($fgets(line, file) != 0 && $sscanf(line, "%s", word) == 1) begin
                    if (word == "chain") begin
                        fields = $sscanf(line, "chain %d %s %d", current, clock_name, length);
                        if (fields != 3 || current < 0 || current >= CHAINS || defined[current]) begin
                            setup_fail("bad chain header");
                        end
                        if (clock_name == "core_clk") begin
                            on_apb[current] = 1'b0;
                        end else if (clock_name == "apb_clk") begin
                            on_apb[current] = 1'b1;
                        end else begin
                            setup_fail("unknown chain clock");
                        end
                        if (length < 1 || 4 * length + 2 * GAP + PATTERN_EXTRA > DEPTH) begin
                            setup_fail("chain length out of range");
                        end
                        chain_length[current] = length;
                        defined[current] = 1'b1;
                    end else if (current < 0) begin
                        setup_fail("flop listed before the first chain header");
                    end else begin
                        listed[current] = listed[current] + 1;
                    end
                end
            end
            $fclose(file);
            if (defined != {CHAINS{1'b1}}) begin
                setup_fail("chain file does not define every chain");
            end
            for (index = 0; index < CHAINS; index = index + 1) begin
                if (listed[index] != chain_length[index]) begin
                    $display("SCAN FAIL setup: chain %0d header length %0d, %0d flops listed",
                             index, chain_length[index], listed[index]);
                    $fatal(1);
                end
            end
        end
    endtask

    // Per chain: zeros, one marker bit, zeros, then pseudo-random bits from a seed that
    // is hashed from its name (FNV-1a) and the chain number.
    reg     stimulus [0:CHAINS*DEPTH-1];
    integer marker_cycle [0:CHAINS-1];
    integer pattern_start [0:CHAINS-1];
    integer last_cycle [0:CHAINS-1];
    reg [31:0] seed_hash;
    reg [31:0] state;
    integer    position;
    integer    cycle_index;

    task build_stimulus;
        begin
            seed_hash = 32'h811c9dc5;
            for (position = 63; position >= 0; position = position - 1) begin
                if (seed_name[8*position +: 8] != 8'd0) begin
                    seed_hash = (seed_hash ^ seed_name[8*position +: 8]) * 32'h01000193;
                end
            end
            for (index = 0; index < CHAINS; index = index + 1) begin
                length = chain_length[index];
                marker_cycle[index] = length + GAP;
                pattern_start[index] = marker_cycle[index] + length + GAP;
                last_cycle[index] = pattern_start[index] + 2 * length + PATTERN_EXTRA;
                state = seed_hash ^ (32'h9e3779b9 * (index + 1));
                if (state == 32'd0) begin
                    state = 32'd1;
                end
                for (cycle_index = 0; cycle_index < DEPTH; cycle_index = cycle_index + 1) begin
                    if (cycle_index < pattern_start[index]) begin
                        stimulus[index*DEPTH + cycle_index] = (cycle_index == marker_cycle[index]);
                    end else begin
                        state = state ^ (state << 13);
                        state = state ^ (state >> 17);
                        state = state ^ (state << 5);
                        stimulus[index*DEPTH + cycle_index] = state[0];
                    end
                end
            end
        end
    endtask

    // shift and compare
    // scan_out is sampled and scan_in driven at the falling edge. The bit driven before
    // rising edge n is seen before edge n + length, inverted once per flop. The marker
    // delay is taken from the first change of scan_out after the marker went in, so it
    // reads the true length whatever the inversion.
    reg              running;
    reg [CHAINS-1:0] done;
    integer          cycle [0:CHAINS-1];
    integer          errors [0:CHAINS-1];
    integer          first_cycle [0:CHAINS-1];
    reg              first_seen [0:CHAINS-1];
    reg              first_expected [0:CHAINS-1];
    integer          marker_delay [0:CHAINS-1];

    genvar chain;
    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : lane
            wire shift_clk = on_apb[chain] ? apb_clk : core_clk;
            wire inverted = chain_length[chain] % 2;
            reg  expected;
            reg  previous;

            always @(negedge shift_clk) begin
                if (running && !done[chain]) begin
                    cycle[chain] = cycle[chain] + 1;
                    if (cycle[chain] >= chain_length[chain]) begin
                        expected = stimulus[chain*DEPTH + cycle[chain] - chain_length[chain]] ^ inverted;
                        if (scan_out[chain] !== expected) begin
                            if (errors[chain] == 0) begin
                                first_cycle[chain] = cycle[chain];
                                first_seen[chain] = scan_out[chain];
                                first_expected[chain] = expected;
                            end
                            errors[chain] = errors[chain] + 1;
                        end
                        if (marker_delay[chain] < 0 && cycle[chain] > marker_cycle[chain]
                                && cycle[chain] < pattern_start[chain] + chain_length[chain]
                                && (scan_out[chain] ^ previous) === 1'b1) begin
                            marker_delay[chain] = cycle[chain] - marker_cycle[chain];
                        end
                    end
                    previous = scan_out[chain];
                    if (cycle[chain] == last_cycle[chain]) begin
                        done[chain] = 1'b1;
                    end else begin
                        scan_in[chain] = stimulus[chain*DEPTH + cycle[chain]];
                    end
                end
            end
        end
    endgenerate

    // scan flop models: QN = !(SE ? SI : D) at the rising edge only
    reg         check_clk;
    reg         check_d;
    reg         check_se;
    reg         check_si;
    reg         check_expected;
    wire [11:0] check_qn;
    reg  [11:0] check_held;
    reg         cells_checked;
    integer     cell_errors;
    integer     combination;

    SDFHx1_ASAP7_75t_L  check_x1_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[0]));
    SDFHx2_ASAP7_75t_L  check_x2_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[1]));
    SDFHx3_ASAP7_75t_L  check_x3_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[2]));
    SDFHx4_ASAP7_75t_L  check_x4_l  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[3]));
    SDFHx1_ASAP7_75t_R  check_x1_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[4]));
    SDFHx2_ASAP7_75t_R  check_x2_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[5]));
    SDFHx3_ASAP7_75t_R  check_x3_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[6]));
    SDFHx4_ASAP7_75t_R  check_x4_r  (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[7]));
    SDFHx1_ASAP7_75t_SL check_x1_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[8]));
    SDFHx2_ASAP7_75t_SL check_x2_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[9]));
    SDFHx3_ASAP7_75t_SL check_x3_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[10]));
    SDFHx4_ASAP7_75t_SL check_x4_sl (.CLK(check_clk), .D(check_d), .SE(check_se), .SI(check_si), .QN(check_qn[11]));

    initial begin
        cells_checked = 1'b0;
        cell_errors = 0;
        check_clk = 1'b0;
        for (combination = 0; combination < 8; combination = combination + 1) begin
            {check_se, check_si, check_d} = combination;
            check_expected = !(check_se ? check_si : check_d);
            #1;
            check_clk = 1'b1;
            #1;
            if (check_qn !== {12{check_expected}}) begin
                $display("SCAN FAIL cell check: SE %b SI %b D %b gave QN %b, expected %b",
                         check_se, check_si, check_d, check_qn, check_expected);
                cell_errors = cell_errors + 1;
            end

            // no capture without a rising edge
            check_held = check_qn;
            {check_se, check_si, check_d} = ~combination;
            #1;
            check_clk = 1'b0;
            #1;
            if (check_qn !== check_held) begin
                $display("SCAN FAIL cell check: QN %b moved without a rising edge", check_qn);
                cell_errors = cell_errors + 1;
            end
        end
        if (cell_errors == 0) begin
            $display("cell check: SDFHx1 to SDFHx4 in L, R and SL give QN = !(SE ? SI : D)");
        end
        cells_checked = 1'b1;
    end

    // main sequence
    integer         failed;
    reg [8*32-1:0]  marker_text;

    initial begin
        running = 1'b0;
        done = 0;
        scan_en = 1'b1;
        scan_in = 8'd0;
        if (!$value$plusargs("chains=%s", chain_path)) begin
            setup_fail("no +chains=FILE");
        end
        if (!$value$plusargs("seed=%s", seed_name)) begin
            setup_fail("no +seed=NAME");
        end
        read_chains;
        build_stimulus;
        $display("pattern seed %0s (hash %h)", seed_name, seed_hash);

        for (index = 0; index < CHAINS; index = index + 1) begin
            cycle[index] = 0;
            errors[index] = 0;
            marker_delay[index] = -1;
            scan_in[index] = stimulus[index*DEPTH];
        end

        // The clocks fall from X at time 0, which must not count as a shift.
        #1;
        running = 1'b1;

        wait (done == {CHAINS{1'b1}} && cells_checked);
        failed = cell_errors;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (marker_delay[index] < 0) begin
                marker_text = "marker not seen";
            end else begin
                $sformat(marker_text, "marker delay %0d", marker_delay[index]);
            end
            if (errors[index] == 0 && marker_delay[index] == chain_length[index]) begin
                $display("chain %0d %0s length %0d: %0s, %0d pattern bits matched%0s",
                         index, on_apb[index] ? "apb_clk" : "core_clk", chain_length[index], marker_text,
                         last_cycle[index] - chain_length[index] - pattern_start[index] + 1,
                         chain_length[index] % 2 ? ", inverted" : "");
            end else if (errors[index] == 0) begin
                failed = failed + 1;
                $display("SCAN FAIL chain %0d: %0s, length %0d", index, marker_text, chain_length[index]);
            end else begin
                failed = failed + 1;
                $display("SCAN FAIL chain %0d cycle %0d: scan_out[%0d] %b, expected %b (%0d mismatches, %0s, length %0d)",
                         index, first_cycle[index], index, first_seen[index], first_expected[index],
                         errors[index], marker_text, chain_length[index]);
            end
        end

        if (failed == 0) begin
            $display("SCAN PASS");
            $finish;
        end
        $display("SCAN FAIL");
        $fatal(1);
    end

    // watchdog
    initial begin
        #(2.0 * HALF_PERIOD * (DEPTH + 100));
        $display("SCAN FAIL time-out at %0t, chains done %b", $time, done);
        $fatal(1);
    end

endmodule

// Mindelo-ROIA self-checking top-level testbench

module roia_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_WINDOWS = 16;
    localparam int MAX_BOXES = 256;
    localparam int BATCH_WORDS = 256;
    localparam real RESET_NS = 50.0;

    // longest a box can hold the stepper (every pair replayed), with margin
    localparam int BOX_CYCLES = 210;

    // flushes with no slot, and status and counter reads across an event
    localparam int FLUSH_ROUNDS = 6;
    localparam int FLUSH_READS = 40;
    localparam int ORDER_TRIALS = 12;
    localparam int ORDER_PAIRS = 12;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_WIN_ORIGIN = 12'h010;
    localparam logic [11:0] ADDR_WIN_SIZE = 12'h014;
    localparam logic [11:0] ADDR_WINDOWS = 12'h020;
    localparam logic [11:0] ADDR_CROPS = 12'h024;
    localparam logic [11:0] ADDR_BATCHES = 12'h028;
    localparam logic [11:0] ADDR_REPLAYS = 12'h02C;

    localparam logic [31:0] ID_VALUE = 32'h524F_4941;
    localparam logic [31:0] WIN_SIZE_RESET = 32'h0020_0040;
    localparam logic [31:0] WIN_ORIGIN_MASK = 32'h03FF_03FF;
    localparam logic [31:0] WIN_SIZE_MASK = 32'h003F_007F;

    // Arrival of a status copy in apb_clk rising edges after the core_clk edge of the change: the
    // earliest (crossing idle, no apb_clk edge within one core_clk cycle of the change) and the
    // latest (the change just misses a copy)
    localparam int COPY_EDGES_IDLE = 3;
    localparam int COPY_EDGES_MISSED = 9;

    // run settings
    string test_name = "";
    real core_period = 1.0;
    real apb_period = 10.0;
    real apb_phase = 3.27;
    real core_drive = 0.1;
    real apb_drive = 1.0;
    localparam real TIME_TOLERANCE = 0.0005;
    real watchdog_ns = 0.0;

    // ports
    logic          core_clk = 1'b0;
    logic          apb_clk = 1'b0;
    logic          core_rst_n = 1'b0;
    logic          apb_rst_n = 1'b0;
    logic          feat_valid = 1'b0;
    logic [127:0]  feat_data = '0;
    logic          desc_valid = 1'b0;
    logic [63:0]   desc_data = '0;
    logic          desc_last = 1'b0;
    logic          crop_ready = 1'b1;
    logic          apb_psel = 1'b0;
    logic          apb_penable = 1'b0;
    logic          apb_pwrite = 1'b0;
    logic [11:0]   apb_paddr = '0;
    logic [31:0]   apb_pwdata = '0;
    logic          scan_en = 1'b0;
    logic [7:0]    scan_in = '0;

    // Values for the inputs, set by the bench's tasks and put on the ports by the processes
    // below. Verilator does not re-evaluate the logic behind a signal that a class method
    // writes, so the ports are written only from module processes.
    logic          drive_core_rst_n = 1'b0;
    logic          drive_apb_rst_n = 1'b0;
    logic          drive_feat_valid = 1'b0;
    logic [127:0]  drive_feat_data = '0;
    logic          drive_desc_valid = 1'b0;
    logic [63:0]   drive_desc_data = '0;
    logic          drive_desc_last = 1'b0;
    logic          drive_crop_ready = 1'b1;
    logic          drive_apb_psel = 1'b0;
    logic          drive_apb_penable = 1'b0;
    logic          drive_apb_pwrite = 1'b0;
    logic [11:0]   drive_apb_paddr = '0;
    logic [31:0]   drive_apb_pwdata = '0;
    wire           feat_ready;
    wire           desc_ready;
    wire           crop_valid;
    wire  [63:0]   crop_data;
    wire           crop_last;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;
    wire  [7:0]    scan_out;

    roia dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .apb_clk    (apb_clk),
        .apb_rst_n  (apb_rst_n),
        .feat_valid (feat_valid),
        .feat_ready (feat_ready),
        .feat_data  (feat_data),
        .desc_valid (desc_valid),
        .desc_ready (desc_ready),
        .desc_data  (desc_data),
        .desc_last  (desc_last),
        .crop_valid (crop_valid),
        .crop_ready (crop_ready),
        .crop_data  (crop_data),
        .crop_last  (crop_last),
        .apb_psel   (apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite (apb_pwrite),
        .apb_paddr  (apb_paddr),
        .apb_pwdata (apb_pwdata),
        .apb_prdata (apb_prdata),
        .apb_pready (apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // case data
    logic [31:0]  case_count [0:1];
    logic [63:0]  geom [0:MAX_WINDOWS-1];
    logic [127:0] beats [0:MAX_WINDOWS*512-1];
    logic [67:0]  descs [0:MAX_BOXES-1];
    logic [63:0]  slots [0:MAX_BOXES*32-1];
    int           box_window [0:MAX_BOXES-1];
    int           box_replays [0:MAX_BOXES-1];
    int           window_first_box [0:MAX_WINDOWS-1];
    int           window_box_count [0:MAX_WINDOWS-1];
    int           windows_loaded_total = 0;
    int           boxes_loaded_total = 0;

    // error reporting
    int errors = 0;
    longint core_cycle = 0;

    realtime apb_edge_time = 0.0;

    // reset pin tracking, edges counted since the pin last changed
    int core_low_edges = 0;
    int core_high_edges = 0;
    int apb_low_edges = 0;
    int apb_high_edges = 0;

    // scoreboard state, counted since the last core reset
    int          expected_boxes [$];
    logic [63:0] batch [0:BATCH_WORDS-1];
    int          word_count = 0;
    int          batch_sizes [$];
    longint      batch_end_cycles [$];
    realtime     batch_end_times [$];
    int          batches_since_reset = 0;
    int          batches_total = 0;
    int          boxes_since_reset = 0;
    int          boxes_total = 0;
    longint      replays_since_reset = 0;
    int          last_flags_since_reset = 0;
    int          windows_since_reset = 0;
    int          beats_in_window = 0;
    int          beats_total = 0;
    int          crop_words_total = 0;
    int          core_resets = -1;
    bit          restart_done = 1'b0;
    bit          quiet_watch = 1'b0;
    int          desc_box = 0;
    int          feat_window = 0;
    int          feat_beat = 0;
    bit          hold_pending = 1'b0;
    logic [63:0] hold_data = '0;
    logic        hold_last = 1'b0;
    bit          desc_ready_seen = 1'b0;

    // back-pressure setting
    bit crop_ready_random = 1'b0;
    bit crop_stall = 1'b0;
    bit crop_hold_last = 1'b0;
    int ready_run = 0;

    // APB master and register model
    bit          apb_busy = 1'b0;
    bit          apb_first_access = 1'b1;
    logic [31:0] model_origin = 32'd0;
    logic [31:0] model_size = WIN_SIZE_RESET;
    int          apb_accesses = 0;

    // traffic
    bit     abort = 1'b0;
    bit     feat_gaps = 1'b0;
    bit     desc_gaps = 1'b0;
    bit     config_decoy = 1'b0;
    bit     config_windows = 1'b1;
    bit     config_in_flight = 1'b0;
    bit     config_running = 1'b0;
    bit     config_early = 1'b0;
    int     config_count = 0;
    int     early_window = -1;
    int     plan_windows [$];
    int     plan_boxes [$];
    bit     plan_lasts [$];
    longint plan_launch [$];
    bit     feat_thread_done = 1'b1;
    bit     desc_thread_done = 1'b1;

    // set through the status_copies run, for the RTL-only edge count of its events
    bit order_watch = 1'b0;

    // background register traffic while the streams run
    bit background_on = 1'b0;
    logic [31:0] last_counter [0:3];

    // Tasks sit in a class because Verilator compiles a class method once, where it would
    // inline a module task at every call.
    class Bench;

        static function string now_text();
            return $sformatf("t=%0.3f ns cycle %0d", $realtime, core_cycle);
        endfunction

        static function void fail(input string message);
            errors++;
            if (errors <= 40) begin
                $display("BENCH ERROR %s: %s", now_text(), message);
            end
            if (errors == 41) begin
                $display("BENCH ERROR further errors are counted only");
            end
        endfunction

        static function void note(input string message);
            $display("[%0.1f ns] %s", $realtime, message);
        endfunction

        static task finish_bench();
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
            end
            $finish;
        endtask

        // banks of the valid corners of one sample
        static function int sample_banks(input int x, input int y, input int width, input int height);
            int column;
            int row;
            int banks;
            column = x >>> 8;
            row = y >>> 8;
            banks = 0;
            for (int dy = 0; dy < 2; dy++) begin
                for (int dx = 0; dx < 2; dx++) begin
                    if (column + dx >= 0 && column + dx < width && row + dy >= 0 && row + dy < height) begin
                        banks |= 1 << (((row + dy) & 1) * 4 + ((column + dx) & 3));
                    end
                end
            end
            return banks;
        endfunction

        // sample pairs of a box whose left and right samples need a common bank
        static function int replay_pairs(input logic [63:0] geometry, input logic [63:0] desc);
            int width;
            int height;
            int step_x;
            int step_y;
            int start_x;
            int start_y;
            int count;
            width = int'(geometry[38:32]) < 64 ? int'(geometry[38:32]) : 64;
            height = int'(geometry[53:48]) < 32 ? int'(geometry[53:48]) : 32;
            step_x = desc[41:28] > desc[13:0] ? (int'(desc[41:28]) - int'(desc[13:0])) * 8 / 7 : 0;
            step_y = desc[55:42] > desc[27:14] ? (int'(desc[55:42]) - int'(desc[27:14])) * 8 / 7 : 0;
            start_x = 16 * int'(desc[13:0]) - 128 + step_x / 2 - 256 * int'(geometry[9:0]);
            start_y = 16 * int'(desc[27:14]) - 128 + step_y / 2 - 256 * int'(geometry[25:16]);
            count = 0;
            for (int ky = 0; ky < 14; ky++) begin
                for (int bx = 0; bx < 7; bx++) begin
                    if ((sample_banks(start_x + 2 * bx * step_x, start_y + ky * step_y, width, height)
                         & sample_banks(start_x + (2 * bx + 1) * step_x, start_y + ky * step_y, width, height)) != 0) begin
                        count++;
                    end
                end
            end
            return count;
        endfunction

        // case loading, appended after earlier cases
        static task load_case(input string name, output int window_base, output int box_base);
            int windows;
            int boxes;
            int window;
            string prefix;
            prefix = {"tests/cases/", name};
            case_count[0] = 32'd0;
            case_count[1] = 32'd0;
            $readmemh({prefix, ".count.hex"}, case_count);
            windows = int'(case_count[0]);
            boxes = int'(case_count[1]);
            window_base = windows_loaded_total;
            box_base = boxes_loaded_total;
            if (windows < 1 || boxes < 1 || window_base + windows > MAX_WINDOWS || box_base + boxes > MAX_BOXES) begin
                fail($sformatf("case %s: bad or missing count file (%0d windows, %0d boxes)", name, windows, boxes));
                finish_bench();
                return;
            end
            $readmemh({prefix, ".geom.hex"}, geom, window_base, window_base + windows - 1);
            $readmemh({prefix, ".beats.hex"}, beats, window_base * 512, (window_base + windows) * 512 - 1);
            $readmemh({prefix, ".desc.hex"}, descs, box_base, box_base + boxes - 1);
            $readmemh({prefix, ".slots.hex"}, slots, box_base * 32, (box_base + boxes) * 32 - 1);

            // boxes of each window, from the last flags
            window = 0;
            for (int w = 0; w < windows; w++) begin
                window_first_box[window_base + w] = -1;
                window_box_count[window_base + w] = 0;
            end
            for (int b = 0; b < boxes; b++) begin
                if (window >= windows) begin
                    fail($sformatf("case %s: box %0d after the last window", name, b));
                    break;
                end
                box_window[box_base + b] = window_base + window;
                if (window_first_box[window_base + window] < 0) begin
                    window_first_box[window_base + window] = box_base + b;
                end
                window_box_count[window_base + window]++;
                box_replays[box_base + b] = replay_pairs(geom[window_base + window], descs[box_base + b][63:0]);
                if (descs[box_base + b][64]) begin
                    window++;
                end
            end
            if (window != windows) begin
                fail($sformatf("case %s: %0d windows closed by desc_last, %0d expected", name, window, windows));
            end
            windows_loaded_total += windows;
            boxes_loaded_total += boxes;
            note($sformatf("case %s: %0d windows, %0d boxes", name, windows, boxes));
        endtask

        static task core_step();
            @(posedge core_clk);
            #(core_drive / 2.0);
        endtask

        static task core_wait(input int cycles);
            repeat (cycles) core_step();
        endtask

        static task apb_step();
            @(posedge apb_clk);
            #(apb_drive / 2.0);
        endtask

        // The logic enters reset at the second or third edge after the pin falls and leaves it at the
        // second or third edge after the pin rises, so the ports are judged from the third edge after
        // the fall up to the second edge after the rise.
        static function bit core_in_reset();
            return (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 1);
        endfunction

        static function bit apb_in_reset();
            return (!apb_rst_n && apb_low_edges >= 3) || (apb_rst_n && apb_high_edges <= 1);
        endfunction

        static function void scoreboard_restart();
            if (word_count != 0) begin
                note($sformatf("core reset: %0d words of a partly sent batch discarded", word_count));
            end
            if (expected_boxes.size() != 0) begin
                note($sformatf("core reset: %0d accepted boxes discarded", expected_boxes.size()));
            end
            word_count = 0;
            expected_boxes.delete();
            batches_since_reset = 0;
            boxes_since_reset = 0;
            replays_since_reset = 0;
            last_flags_since_reset = 0;
            windows_since_reset = 0;
            beats_in_window = 0;
            hold_pending = 1'b0;
            core_resets++;
        endfunction

        static function void check_batch();
            int used;
            bit gap;
            int box;
            int bad_word;
            used = 0;
            gap = 1'b0;
            for (int slot = 0; slot < 8; slot++) begin
                if (batch[slot * 32 + 31][8]) begin
                    if (gap) begin
                        fail($sformatf("batch %0d: used slot %0d follows an unused slot", batches_total, slot));
                    end
                    if (expected_boxes.size() == 0) begin
                        fail($sformatf("batch %0d slot %0d: used slot (tag %02h) with no box outstanding",
                                       batches_total, slot, batch[slot * 32 + 31][7:0]));
                    end else begin
                        box = expected_boxes.pop_front();
                        bad_word = -1;
                        for (int w = 0; w < 32; w++) begin
                            if (batch[slot * 32 + w] !== slots[box * 32 + w] && bad_word < 0) begin
                                bad_word = w;
                            end
                        end
                        if (bad_word >= 0) begin
                            fail($sformatf("batch %0d slot %0d: box %0d (tag %02h) word %0d is %016h, expected %016h",
                                           batches_total, slot, box, slots[box * 32 + 31][7:0], bad_word,
                                           batch[slot * 32 + bad_word], slots[box * 32 + bad_word]));
                        end
                    end
                    used++;
                end else begin
                    gap = 1'b1;
                    for (int w = 0; w < 32; w++) begin
                        if (batch[slot * 32 + w] !== 64'd0) begin
                            fail($sformatf("batch %0d: unused slot %0d word %0d is %016h, expected zero",
                                           batches_total, slot, w, batch[slot * 32 + w]));
                            break;
                        end
                    end
                end
            end
            if (used == 0) begin
                fail($sformatf("batch %0d has no used slot", batches_total));
            end
            batch_sizes.push_back(used);
            batch_end_cycles.push_back(core_cycle + 1);
            batch_end_times.push_back($realtime);
            batches_since_reset++;
            batches_total++;
        endfunction

        static function void take_crop_word();
            if (crop_last !== (word_count == BATCH_WORDS - 1)) begin
                fail($sformatf("crop_last is %b on word %0d of a batch", crop_last, word_count));
            end
            batch[word_count] = crop_data;
            word_count++;
            crop_words_total++;
            if (word_count == BATCH_WORDS) begin
                check_batch();
                word_count = 0;
            end
        endfunction

        static task apb_lock();
            while (apb_busy) begin
                @(posedge apb_clk);
            end
            apb_busy = 1'b1;
        endtask

        static task apb_unlock();
            apb_busy = 1'b0;
        endtask

        static function void model_reset();
            model_origin = 32'd0;
            model_size = WIN_SIZE_RESET;
        endfunction

        static function bit addr_readable(input logic [11:0] address);
            case (address[11:2])
                10'd0, 10'd1, 10'd2, 10'd4, 10'd5, 10'd8, 10'd9, 10'd10, 10'd11: return 1'b1;
                default: return 1'b0;
            endcase
        endfunction

        static function bit addr_writable(input logic [11:0] address);
            case (address[11:2])
                10'd1, 10'd4, 10'd5: return 1'b1;
                default: return 1'b0;
            endcase
        endfunction

        // One transfer. The setup phase starts one drive delay after an apb_clk edge, never in the cycle
        // in which apb_rst_n rose. Returns ok = 0 when a register reset cut it short.
        static task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    output logic [31:0] rdata, output logic error, output bit ok);
            int waits;
            bit first;
            rdata = 32'd0;
            error = 1'b0;
            ok = 1'b1;
            while (($realtime - apb_edge_time) < apb_drive / 2.0 - TIME_TOLERANCE
                   || ($realtime - apb_edge_time) > apb_drive / 2.0 + TIME_TOLERANCE
                   || !apb_rst_n || !drive_apb_rst_n || apb_high_edges < 1) begin
                apb_step();
            end
            first = apb_first_access;
            drive_apb_psel = 1'b1;
            drive_apb_penable = 1'b0;
            drive_apb_pwrite = write;
            drive_apb_paddr = address;
            drive_apb_pwdata = write ? wdata : 32'd0;
            apb_step();
            drive_apb_penable = 1'b1;
            waits = 0;
            forever begin
                @(negedge apb_clk);
                if (!apb_rst_n) begin
                    ok = 1'b0;
                    break;
                end
                if (apb_pready) begin
                    rdata = apb_prdata;
                    error = apb_pslverr;
                    break;
                end
                waits++;
                if (waits > 8) begin
                    fail($sformatf("APB %s at %03h: no apb_pready after %0d wait states",
                                   write ? "write" : "read", address, waits));
                    ok = 1'b0;
                    break;
                end
            end
            apb_step();
            drive_apb_psel = 1'b0;
            drive_apb_penable = 1'b0;
            drive_apb_pwrite = 1'b0;

            // a transfer that completes once a reset has been started is lost in it
            if (!apb_rst_n || !drive_apb_rst_n) begin
                ok = 1'b0;
            end
            if (ok) begin
                apb_accesses++;
                apb_first_access = 1'b0;
                if (waits > (first ? 1 : 0)) begin
                    fail($sformatf("APB %s at %03h took %0d wait states (%0d allowed)",
                                   write ? "write" : "read", address, waits, first ? 1 : 0));
                end
            end
        endtask

        static task apb_read_raw(input logic [11:0] address, output logic [31:0] data, output bit ok);
            logic error;
            apb_transfer(1'b0, address, 32'd0, data, error, ok);
            if (!ok) begin
                return;
            end
            if (error !== !addr_readable(address)) begin
                fail($sformatf("APB read at %03h: apb_pslverr %b, expected %b", address, error, !addr_readable(address)));
            end
            case (address[11:2])
                10'd0: if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
                10'd1: if (data !== 32'd0) fail($sformatf("CTRL reads %08h, expected 0", data));
                10'd2: begin
                    if (data[31:8] !== 24'd0) fail($sformatf("STATUS reserved bits set: %08h", data));
                    if (data[7:4] > 4'd8) fail($sformatf("STATUS QUEUE_COUNT %0d above 8", data[7:4]));
                end
                10'd4: if (data !== model_origin) fail($sformatf("WIN_ORIGIN reads %08h, expected %08h", data, model_origin));
                10'd5: if (data !== model_size) fail($sformatf("WIN_SIZE reads %08h, expected %08h", data, model_size));
                10'd8, 10'd9, 10'd10, 10'd11: ;
                default: if (data !== 32'd0) fail($sformatf("unmapped address %03h reads %08h", address, data));
            endcase
        endtask

        static task apb_write_raw(input logic [11:0] address, input logic [31:0] data, output bit ok);
            logic [31:0] unused;
            logic error;
            apb_transfer(1'b1, address, data, unused, error, ok);
            if (!ok) begin
                return;
            end
            if (error !== !addr_writable(address)) begin
                fail($sformatf("APB write at %03h: apb_pslverr %b, expected %b", address, error, !addr_writable(address)));
            end
            case (address[11:2])
                10'd4: model_origin = data & WIN_ORIGIN_MASK;
                10'd5: model_size = data & WIN_SIZE_MASK;
                default: ;
            endcase
        endtask

        static task apb_read(input logic [11:0] address, output logic [31:0] data);
            bit ok;
            apb_lock();
            apb_read_raw(address, data, ok);
            apb_unlock();
        endtask

        static task apb_write(input logic [11:0] address, input logic [31:0] data);
            bit ok;
            apb_lock();
            apb_write_raw(address, data, ok);
            apb_unlock();
        endtask

        static function int gap_cycles();
            if ($urandom_range(2, 0) != 0) begin
                return 0;
            end
            return int'($urandom_range(9, 1));
        endfunction

        static task wait_config(output bit ok);
            logic [31:0] status;
            bit read_ok;
            ok = 1'b0;
            for (int poll = 0; poll < 400 && !abort; poll++) begin
                apb_lock();
                apb_read_raw(ADDR_STATUS, status, read_ok);
                apb_unlock();
                if (read_ok && !status[0]) begin
                    ok = 1'b1;
                    return;
                end
            end
            if (!abort) begin
                fail("STATUS.CFG_PENDING still high after 400 reads");
            end
        endtask

        // A decoy value is written first and must lose to the one written 20 ns later. The gap
        // before each pair moves the second pair across the crossing of the first image.
        static task write_pair(input logic [11:0] address, input logic [31:0] value, input logic [31:0] decoy);
            bit ok;
            if (config_decoy) begin
                repeat (config_count % 6) apb_step();
                apb_write_raw(address, decoy, ok);
            end
            apb_write_raw(address, value, ok);
        endtask

        static task configure(input int window);
            bit ok;
            logic [31:0] origin;
            logic [31:0] size;
            origin = geom[window][31:0];
            size = geom[window][63:32];
            config_in_flight = 1'b1;
            config_running = 1'b1;
            apb_lock();
            if (config_count % 2 == 0) begin
                write_pair(ADDR_WIN_ORIGIN, origin, origin ^ 32'h0155_02AA);
                write_pair(ADDR_WIN_SIZE, size, {10'd0, 1'b0, size[21:17], 9'd0, 1'b0, size[6:1]});
            end else begin
                write_pair(ADDR_WIN_SIZE, size, {10'd0, 1'b0, size[21:17], 9'd0, 1'b0, size[6:1]});
                write_pair(ADDR_WIN_ORIGIN, origin, origin ^ 32'h0155_02AA);
            end
            apb_unlock();
            config_count++;
            wait_config(ok);
            config_running = 1'b0;
        endtask

        static task send_window(input int window);
            core_step();
            for (int beat = 0; beat < 512 && !abort; beat++) begin
                if (feat_gaps) begin
                    core_wait(gap_cycles());
                end
                drive_feat_valid = 1'b1;
                drive_feat_data = beats[window * 512 + beat];
                feat_window = window;
                feat_beat = beat;
                do begin
                    @(negedge core_clk);
                end while (!feat_ready && !abort);
                core_step();
                drive_feat_valid = 1'b0;
                if (beat == 0) begin
                    config_in_flight = 1'b0;
                    if (early_window >= 0) begin
                        fork
                            configure(early_window);
                        join_none
                    end
                end
            end
            drive_feat_valid = 1'b0;
        endtask

        // beats first to first + count - 1 of a window, back to back from the next core_clk edge
        static task send_beats(input int window, input int first, input int count);
            core_step();
            for (int beat = first; beat < first + count; beat++) begin
                drive_feat_valid = 1'b1;
                drive_feat_data = beats[window * 512 + beat];
                feat_window = window;
                feat_beat = beat;
                do begin
                    @(negedge core_clk);
                end while (!feat_ready);
                core_step();
                drive_feat_valid = 1'b0;
                if (beat == 0) begin
                    config_in_flight = 1'b0;
                end
            end
        endtask

        static task feat_thread();
            feat_thread_done = 1'b0;
            core_step();
            for (int i = 0; i < plan_windows.size() && !abort; i++) begin
                if (config_windows && !(config_early && i > 0)) begin
                    configure(plan_windows[i]);
                end
                early_window = (config_windows && config_early && i + 1 < plan_windows.size()) ? plan_windows[i + 1] : -1;
                send_window(plan_windows[i]);
                early_window = -1;
                while (config_running) begin
                    core_step();
                end
            end
            config_in_flight = 1'b0;
            drive_feat_valid = 1'b0;
            feat_thread_done = 1'b1;
        endtask

        static task desc_thread();
            int box;
            desc_thread_done = 1'b0;
            core_step();
            for (int i = 0; i < plan_boxes.size() && !abort; i++) begin
                while (core_cycle < plan_launch[i] && !abort) begin
                    core_step();
                end
                if (desc_gaps) begin
                    core_wait(gap_cycles());
                end
                box = plan_boxes[i];
                drive_desc_valid = 1'b1;
                drive_desc_data = descs[box][63:0];
                drive_desc_last = plan_lasts[i];
                desc_box = box;
                do begin
                    @(negedge core_clk);
                end while (!desc_ready && !abort);
                core_step();
                drive_desc_valid = 1'b0;
            end
            drive_desc_valid = 1'b0;
            drive_desc_last = 1'b0;
            desc_thread_done = 1'b1;
        endtask

        static function void plan_clear();
            plan_windows.delete();
            plan_boxes.delete();
            plan_lasts.delete();
            plan_launch.delete();
        endfunction

        static function void plan_box(input int box, input bit last, input longint launch = 0);
            plan_boxes.push_back(box);
            plan_lasts.push_back(last);
            plan_launch.push_back(launch);
        endfunction

        static function void plan_window(input int window, input bit with_boxes = 1'b1);
            plan_windows.push_back(window);
            if (with_boxes) begin
                for (int b = 0; b < window_box_count[window]; b++) begin
                    plan_box(window_first_box[window] + b, descs[window_first_box[window] + b][64]);
                end
            end
        endfunction

        static task run_traffic();
            fork
                feat_thread();
                desc_thread();
            join
        endtask

        static task start_traffic();
            feat_thread_done = 1'b0;
            desc_thread_done = 1'b0;
            fork
                feat_thread();
                desc_thread();
            join_none
        endtask

        static task stop_traffic();
            abort = 1'b1;
            while (!feat_thread_done || !desc_thread_done) begin
                @(negedge core_clk);
            end
            drive_feat_valid = 1'b0;
            drive_desc_valid = 1'b0;
            drive_desc_last = 1'b0;
            abort = 1'b0;
        endtask

        // status and draining
        static task read_status(output logic [31:0] status);
            apb_read(ADDR_STATUS, status);
        endtask

        // The status copy may still predate boxes sent just before, so the first read waits a little.
        static task wait_queue_empty();
            logic [31:0] status;
            repeat (8) apb_step();
            for (int poll = 0; poll < 2000; poll++) begin
                read_status(status);
                if (status[7:4] == 4'd0) begin
                    return;
                end
            end
            fail("STATUS.QUEUE_COUNT never reached zero");
        endtask

        static task wait_flush_taken();
            logic [31:0] status;
            for (int poll = 0; poll < 200; poll++) begin
                read_status(status);
                if (!status[3]) begin
                    return;
                end
            end
            fail("STATUS.FLUSH_PENDING still high after 200 reads");
        endtask

        static function bit drained();
            return expected_boxes.size() == 0 && word_count == 0;
        endfunction

        static task wait_drained(input int cycles);
            for (int cycle = 0; cycle < cycles && !drained(); cycle++) begin
                core_step();
            end
        endtask

        static task flush();
            apb_write(ADDR_CTRL, 32'd1);
        endtask

        // Flush until every accepted box has left. The boxes are allocated first, so normally one
        // flush closes the last partial batch.
        static task drain(input string where);
            int tries;
            wait_queue_empty();
            core_wait(300);
            tries = 0;
            do begin
                flush();
                wait_drained(4000);
                tries++;
            end while (!drained() && tries < 4);
            if (!drained()) begin
                fail($sformatf("%s: %0d boxes and %0d words still outstanding after %0d flushes",
                               where, expected_boxes.size(), word_count, tries));
            end
        endtask

        // Idle at the end of a run: nothing left, no stray word, and counters and status agree with
        // what was seen at the ports since the last core reset.
        static task idle_check(output logic [31:0] replays);
            logic [31:0] status;
            logic [31:0] value;
            bit idle;
            idle = 1'b0;
            for (int poll = 0; poll < 500 && !idle; poll++) begin
                read_status(status);
                idle = (status & 32'hFD) == 32'd0;
            end
            if (!idle) begin
                fail($sformatf("STATUS never idle, last read %08h", status));
            end
            quiet_watch = 1'b1;
            core_wait(2100);
            quiet_watch = 1'b0;
            if (!drained()) begin
                fail($sformatf("%0d boxes and %0d crop words outstanding at the end", expected_boxes.size(), word_count));
            end
            read_status(status);
            value = {30'd0, windows_since_reset > last_flags_since_reset, 1'b0};
            if (status !== value) begin
                fail($sformatf("STATUS at the end is %08h, expected %08h", status, value));
            end
            check_counters("at the end", replays);
        endtask

        // counters of a block that has been idle for a while, against the events seen since the core reset
        static task check_counters(input string where, output logic [31:0] replays);
            logic [31:0] value;
            apb_read(ADDR_WINDOWS, value);
            if (value !== windows_since_reset) begin
                fail($sformatf("%s: WINDOWS reads %0d, %0d windows were accepted", where, value, windows_since_reset));
            end
            apb_read(ADDR_CROPS, value);
            if (value !== boxes_since_reset) begin
                fail($sformatf("%s: CROPS reads %0d, %0d boxes were accepted", where, value, boxes_since_reset));
            end
            apb_read(ADDR_BATCHES, value);
            if (value !== batches_since_reset) begin
                fail($sformatf("%s: BATCHES reads %0d, %0d batches were taken", where, value, batches_since_reset));
            end
            apb_read(ADDR_REPLAYS, replays);
            if (replays !== 32'(replays_since_reset)) begin
                fail($sformatf("%s: REPLAYS reads %0d, the accepted boxes have %0d conflicting pairs", where, replays, replays_since_reset));
            end
        endtask

        static task finish_run();
            logic [31:0] replays;
            drain("end of run");
            idle_check(replays);
            note($sformatf("summary: %0d beats, %0d boxes, %0d batches, %0d crop words, %0d APB transfers, %0d core resets, REPLAYS %0d",
                           beats_total, boxes_total, batches_total, crop_words_total, apb_accesses, core_resets, replays));
        endtask

        // resets
        static task pulse_core_reset();
            drive_core_rst_n = 1'b0;
            #(RESET_NS);
            drive_core_rst_n = 1'b1;
        endtask

        static task pulse_both_resets();
            drive_core_rst_n = 1'b0;
            drive_apb_rst_n = 1'b0;
            model_reset();
            #(RESET_NS);
            drive_core_rst_n = 1'b1;
            drive_apb_rst_n = 1'b1;
            apb_first_access = 1'b1;
        endtask

        static task power_up();
            drive_core_rst_n = 1'b0;
            drive_apb_rst_n = 1'b0;
            model_reset();
            core_step();
            #(RESET_NS);
            drive_core_rst_n = 1'b1;
            drive_apb_rst_n = 1'b1;
            apb_first_access = 1'b1;
            core_step();
        endtask

        // registers after both resets: reset values, counters at zero
        static task check_reset_values();
            logic [31:0] value;
            apb_read(ADDR_WIN_ORIGIN, value);
            apb_read(ADDR_WIN_SIZE, value);
            apb_read(ADDR_ID, value);
            apb_read(ADDR_CTRL, value);
            apb_read(ADDR_WINDOWS, value);
            if (value !== 32'd0) fail($sformatf("WINDOWS reads %0d after reset", value));
            apb_read(ADDR_CROPS, value);
            if (value !== 32'd0) fail($sformatf("CROPS reads %0d after reset", value));
            apb_read(ADDR_BATCHES, value);
            if (value !== 32'd0) fail($sformatf("BATCHES reads %0d after reset", value));
            apb_read(ADDR_REPLAYS, value);
            if (value !== 32'd0) fail($sformatf("REPLAYS reads %0d after reset", value));
        endtask

        // a window's boxes, all sent and drained
        static task clean_window(input int window, input string where);
            plan_clear();
            plan_window(window);
            config_windows = 1'b1;
            run_traffic();
            drain(where);
        endtask

        // tests

        static task test_workload();
            int window_base;
            int box_base;
            int full [$];
            longint cycles;
            int crops;
            load_case("workload", window_base, box_base);
            plan_clear();
            plan_window(window_base);
            run_traffic();
            finish_run();

            // steady state between the first and the last full batch
            for (int i = 0; i < batch_sizes.size(); i++) begin
                if (batch_sizes[i] == 8) begin
                    full.push_back(i);
                end
            end
            if (full.size() < 3) begin
                fail($sformatf("workload gave %0d full batches, at least 3 needed", full.size()));
                return;
            end
            cycles = batch_end_cycles[full[full.size() - 1]] - batch_end_cycles[full[0]];
            crops = 8 * (full.size() - 1);
            $display("FIGURE crop_cycles %0d", (cycles + crops / 2) / crops);
            $display("FIGURE power_from_ns %0d", longint'(batch_end_times[full[0]]));
            $display("FIGURE power_to_ns %0d", longint'(batch_end_times[full[full.size() - 1]]));
            note($sformatf("steady state: %0d cycles for %0d crops", cycles, crops));
            if (cycles > 98 * crops) begin
                fail($sformatf("%0d cycles for %0d conflict-free crops, at most 98 a crop allowed", cycles, crops));
            end
        endtask

        static task test_quarter();
            int window_base;
            int box_base;
            longint start;
            load_case("workload", window_base, box_base);
            plan_clear();
            plan_window(window_base, 1'b0);
            run_traffic();
            start = core_cycle + 10;
            plan_clear();
            for (int b = 0; b < window_box_count[window_base]; b++) begin
                plan_box(window_first_box[window_base] + b, descs[window_first_box[window_base] + b][64], start + 392 * b);
            end
            run_traffic();
            finish_run();
        endtask

        static task test_idle();
            int window_base;
            int box_base;
            logic [31:0] status;
            logic [31:0] replays;
            load_case("workload", window_base, box_base);
            configure(window_base);
            quiet_watch = 1'b1;
            core_wait(4000);
            if (!feat_ready) fail("feat_ready low although the block is configured and holds no window");
            if (!desc_ready) fail("desc_ready low with an empty box queue");
            read_status(status);
            if (status !== 32'd0) fail($sformatf("STATUS reads %08h while idle", status));

            // a flush on an empty batch does nothing
            flush();
            wait_flush_taken();
            core_wait(1000);
            quiet_watch = 1'b0;
            if (batches_total != 0) fail("a batch left the idle block");
            idle_check(replays);
            if (replays !== 32'd0) fail($sformatf("REPLAYS reads %0d while idle", replays));
        endtask

        static task test_replay();
            int window_base;
            int box_base;
            logic [31:0] replays;
            load_case("replay", window_base, box_base);
            plan_clear();
            plan_window(window_base);
            run_traffic();
            drain("replay");
            idle_check(replays);
            note($sformatf("REPLAYS %0d", replays));
            if (replays == 32'd0) fail("no replay counted for boxes whose sample pairs share banks");
        endtask

        static task test_random();
            int window_base;
            int box_base;
            load_case("random", window_base, box_base);
            feat_gaps = 1'b1;
            desc_gaps = 1'b1;
            crop_ready_random = 1'b1;
            plan_clear();
            for (int w = 0; w < int'(case_count[0]); w++) begin
                plan_window(window_base + w);
            end

            // A long stall once the first batch drains lets the second batch close behind it, so
            // the next box must wait for a free batch buffer.
            fork
                run_traffic();
                begin
                    for (int cycle = 0; cycle < 20000 && word_count == 0; cycle++) begin
                        @(negedge core_clk);
                    end
                    if (word_count == 0) fail("no batch started draining");
                    crop_stall = 1'b1;
                    core_wait(3000);
                    crop_stall = 1'b0;
                end
            join
            finish_run();
        endtask

        // flush at every fill level of a batch, then around the allocation of the eighth slot
        static task test_flush();
            int window_base;
            int box_base;
            int boxes;
            int next_box;
            int first;
            int outcome_eight;
            int outcome_split;
            longint anchor;
            load_case("flush", window_base, box_base);
            boxes = window_box_count[window_base];
            first = window_first_box[window_base];
            next_box = 0;

            plan_clear();
            plan_window(window_base, 1'b0);
            run_traffic();

            for (int fill = 0; fill <= 8; fill++) begin
                batch_sizes.delete();
                plan_clear();
                for (int i = 0; i < fill; i++) begin
                    plan_box(first + next_box, 1'b0);
                    next_box = (next_box + 1) % boxes;
                end
                run_traffic();
                core_wait(fill * BOX_CYCLES + 60);
                flush();
                wait_flush_taken();
                wait_drained(3000 + fill * BOX_CYCLES);
                core_wait(400);
                if (!drained()) begin
                    fail($sformatf("flush after %0d boxes: %0d boxes still outstanding", fill, expected_boxes.size()));
                end
                if (fill == 0 && batch_sizes.size() != 0) begin
                    fail("a flush on an empty batch sent a batch");
                end
                if (fill > 0 && (batch_sizes.size() != 1 || batch_sizes[0] != fill)) begin
                    fail($sformatf("flush after %0d boxes gave %0d batches, the first with %0d slots",
                                   fill, batch_sizes.size(), batch_sizes.size() > 0 ? batch_sizes[0] : 0));
                end
            end

            // the eighth descriptor is offered at a sweep of core cycles from the start of the flush write
            outcome_eight = 0;
            outcome_split = 0;
            for (int offset = 0; offset <= 40; offset++) begin
                batch_sizes.delete();
                plan_clear();
                for (int i = 0; i < 7; i++) begin
                    plan_box(first + next_box, 1'b0);
                    next_box = (next_box + 1) % boxes;
                end
                run_traffic();
                core_wait(7 * BOX_CYCLES + 60);
                plan_clear();
                apb_lock();
                apb_step();
                anchor = core_cycle;
                plan_box(first + next_box, 1'b0, anchor + offset);
                next_box = (next_box + 1) % boxes;
                fork
                    begin
                        bit ok;
                        apb_write_raw(ADDR_CTRL, 32'd1, ok);
                        apb_unlock();
                    end
                    desc_thread();
                join
                core_wait(260);
                flush();
                wait_drained(4000);
                core_wait(300);
                if (!drained()) begin
                    fail($sformatf("eighth-slot sweep offset %0d: boxes still outstanding", offset));
                end
                if (batch_sizes.size() == 1 && batch_sizes[0] == 8) begin
                    outcome_eight++;
                end else if (batch_sizes.size() == 2 && batch_sizes[0] == 7 && batch_sizes[1] == 1) begin
                    outcome_split++;
                end else begin
                    fail($sformatf("eighth-slot sweep offset %0d: %0d batches, first with %0d slots",
                                   offset, batch_sizes.size(), batch_sizes.size() > 0 ? batch_sizes[0] : 0));
                end
            end
            note($sformatf("eighth-slot sweep: %0d times the eighth box closed the batch, %0d times it went to the next",
                           outcome_eight, outcome_split));

            // release the window
            plan_clear();
            plan_box(first + boxes - 1, 1'b1);
            run_traffic();
            finish_run();
        endtask

        static task background_reads();
            logic [31:0] value;
            logic [11:0] address;
            int index;
            int limit;
            index = 0;
            for (int i = 0; i < 4; i++) begin
                last_counter[i] = 32'd0;
            end
            while (background_on) begin
                case (index % 9)
                    0: address = ADDR_STATUS;
                    1: address = ADDR_WINDOWS;
                    2: address = ADDR_ID;
                    3: address = ADDR_CROPS;
                    4: address = ADDR_WIN_ORIGIN;
                    5: address = ADDR_BATCHES;
                    6: address = ADDR_WIN_SIZE;
                    7: address = ADDR_REPLAYS;
                    default: address = ADDR_CTRL;
                endcase
                apb_read(address, value);
                if (address[5]) begin
                    case (address[3:2])
                        2'd0: limit = windows_since_reset;
                        2'd1: limit = boxes_since_reset;
                        2'd2: limit = batches_since_reset;
                        default: limit = int'(replays_since_reset);
                    endcase
                    if (value < last_counter[address[3:2]]) begin
                        fail($sformatf("counter at %03h went back from %0d to %0d", address, last_counter[address[3:2]], value));
                    end
                    if (value > limit) begin
                        fail($sformatf("counter at %03h reads %0d, only %0d events seen", address, value, limit));
                    end
                    last_counter[address[3:2]] = value;
                end
                index++;
                repeat ($urandom_range(6, 1)) begin
                    @(posedge apb_clk);
                end
            end
        endtask

        static task test_windows();
            int window_base;
            int box_base;
            load_case("windows", window_base, box_base);
            config_decoy = 1'b1;
            background_on = 1'b1;
            fork
                background_reads();
                begin
                    plan_clear();
                    for (int w = 0; w < int'(case_count[0]); w++) begin
                        plan_window(window_base + w);
                    end
                    run_traffic();

                    // again with gaps and back-pressure
                    feat_gaps = 1'b1;
                    desc_gaps = 1'b1;
                    crop_ready_random = 1'b1;
                    run_traffic();

                    // and with each geometry written while the window before it loads
                    config_early = 1'b1;
                    run_traffic();
                    config_early = 1'b0;
                    crop_ready_random = 1'b0;
                    background_on = 1'b0;
                end
            join
            config_decoy = 1'b0;
            finish_run();
        endtask

        // status copy latency

        // The k-th apb_clk rising edge after time t. An edge at t itself samples the old value,
        // so it does not count.
        static function realtime apb_edge_after(input realtime t, input int k);
            realtime rising;
            rising = apb_edge_time;
            while (rising > t + TIME_TOLERANCE) begin
                rising -= apb_period;
            end
            while (rising <= t + TIME_TOLERANCE) begin
                rising += apb_period;
            end
            return rising + (k - 1) * apb_period;
        endfunction

        // Step until the transfer edge of a descriptor driven now, or lead cycles later, is followed by
        // an apb_clk edge within one core_clk cycle (close) or only after two cycles or more. An apb_clk
        // edge that meets a core_clk edge is avoided, because the simulator's order of the two decides
        // between arrivals that are both correct.
        static task place_change(input bit close, input int lead, output bit placed_close);
            realtime transfer;
            realtime gap;
            core_step();
            for (int cycle = 0; cycle < 100; cycle++) begin
                transfer = $realtime - core_drive / 2.0 + core_period * (1 + lead);
                gap = apb_edge_after(transfer, 1) - transfer;
                placed_close = gap < core_period - 2 * TIME_TOLERANCE;
                if (gap > 2 * TIME_TOLERANCE && (close ? placed_close : gap > 2.0 * core_period)) begin
                    return;
                end
                core_step();
            end
            if (close) begin
                fail("bench: no core_clk edge with the next apb_clk edge within one cycle");
            end else begin
                fail("bench: no core_clk edge with the next apb_clk edge two cycles away");
            end
        endtask

        // one descriptor straight onto the port, taken at the next core_clk edge
        static task send_box_now(input int box, input bit last, output realtime taken);
            drive_desc_valid = 1'b1;
            drive_desc_data = descs[box][63:0];
            drive_desc_last = last;
            desc_box = box;
            @(negedge core_clk);
            if (!desc_ready) begin
                fail($sformatf("bench: desc_ready low for box %0d of a copy latency trial", box));
            end
            taken = $realtime + core_period / 2.0;
            core_step();
            drive_desc_valid = 1'b0;
            drive_desc_last = 1'b0;
        endtask

        // One box, or two in successive cycles, with no window, then a STATUS read whose setup phase
        // starts after the given apb_clk edge following the last box. The second box of a pair changes
        // QUEUE_COUNT at the edge where the copy of the first is taken.
        static task copy_trial(input int box, input bit pair, input bit close, input bit last, input int edges,
                               inout int queued);
            realtime change;
            realtime target;
            logic [31:0] status;
            logic [31:0] expected;
            string what;
            bit placed_close;
            int count;
            bit ok;
            place_change(close, int'(pair), placed_close);
            if (pair) begin
                send_box_now(box, 1'b0, change);
                box++;
            end
            send_box_now(box, last, change);

            // the read, from the cycle after the chosen edge
            target = apb_edge_after(change, edges);
            apb_lock();
            while (apb_edge_time < target - TIME_TOLERANCE) begin
                apb_step();
            end
            if (apb_edge_time > target + TIME_TOLERANCE) begin
                fail($sformatf("bench: STATUS read for apb_clk edge %0d after the change started late", edges));
            end
            apb_read_raw(ADDR_STATUS, status, ok);
            apb_unlock();

            if (pair) begin
                count = queued + int'(edges >= COPY_EDGES_IDLE) + int'(edges >= COPY_EDGES_MISSED);
                what = "the second of two boxes in successive cycles";
            end else if (placed_close) begin
                count = queued + int'(edges >= COPY_EDGES_IDLE + 1);
                what = "a box with an apb_clk edge within one cycle";
            end else begin
                count = queued + int'(edges >= COPY_EDGES_IDLE);
                what = "a box";
            end
            expected = {24'd0, 4'(count), 1'b0, count != 0, 2'b00};
            if (!ok || status !== expected) begin
                fail($sformatf("STATUS reads %08h in a read that starts after apb_clk edge %0d following %s (QUEUE_COUNT %0d to %0d), expected %08h",
                               status, edges, what, queued, queued + 1 + int'(pair), expected));
            end
            queued += 1 + int'(pair);
            repeat (40) apb_step();
        endtask

        // Eight boxes in six trials, each read on one side of a bound, then the window that takes them
        static task test_copy_latency(input int window_base);
            int first;
            int queued;
            logic [31:0] value;
            first = window_first_box[window_base];
            queued = 0;
            repeat (40) apb_step();
            copy_trial(first + 2, 1'b0, 1'b0, 1'b0, COPY_EDGES_IDLE - 1, queued);
            copy_trial(first + 3, 1'b0, 1'b0, 1'b0, COPY_EDGES_IDLE, queued);
            copy_trial(first + 4, 1'b0, 1'b1, 1'b0, COPY_EDGES_IDLE, queued);
            copy_trial(first + 5, 1'b0, 1'b1, 1'b0, COPY_EDGES_IDLE + 1, queued);
            copy_trial(first + 6, 1'b1, 1'b0, 1'b0, COPY_EDGES_MISSED - 1, queued);
            copy_trial(first + 8, 1'b1, 1'b0, 1'b1, COPY_EDGES_MISSED, queued);
            plan_clear();
            plan_window(window_base, 1'b0);
            run_traffic();
            drain("copy latency");
            core_wait(2100);
            check_counters("copy latency", value);
        endtask

        static task test_apb();
            int window_base;
            int box_base;
            int first;
            logic [31:0] value;
            logic [31:0] status;
            logic [11:0] unmapped [$];
            logic [11:0] read_only [$];
            logic [31:0] patterns [$];
            bit ok;

            unmapped = {12'h00C, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
            read_only = {ADDR_ID, ADDR_STATUS, ADDR_WINDOWS, ADDR_CROPS, ADDR_BATCHES, ADDR_REPLAYS};
            patterns = {32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0001_0001};

            // reset values
            apb_read(ADDR_ID, value);
            apb_read(ADDR_CTRL, value);
            apb_read(ADDR_WIN_ORIGIN, value);
            apb_read(ADDR_WIN_SIZE, value);
            wait_config(ok);
            read_status(status);
            if (status !== 32'd0) fail($sformatf("STATUS after reset reads %08h", status));
            check_reset_values();

            // unmapped offsets: error, zero, no effect
            foreach (unmapped[i]) begin
                apb_read(unmapped[i], value);
                apb_write(unmapped[i], 32'hFFFF_FFFF);
            end
            foreach (read_only[i]) begin
                apb_write(read_only[i], 32'hFFFF_FFFF);
            end
            check_reset_values();
            read_status(status);
            if (status !== 32'd0) fail($sformatf("STATUS reads %08h after writes to read-only and unmapped offsets", status));

            // read-write fields, and CFG_PENDING from each write
            foreach (patterns[i]) begin
                apb_lock();
                apb_write_raw(ADDR_WIN_ORIGIN, patterns[i], ok);
                apb_read_raw(ADDR_STATUS, status, ok);
                if (!status[0]) fail("STATUS.CFG_PENDING low right after a WIN_ORIGIN write");
                apb_read_raw(ADDR_WIN_ORIGIN, value, ok);
                apb_write_raw(ADDR_WIN_SIZE, ~patterns[i], ok);
                apb_read_raw(ADDR_STATUS, status, ok);
                if (!status[0]) fail("STATUS.CFG_PENDING low right after a WIN_SIZE write");
                apb_read_raw(ADDR_WIN_SIZE, value, ok);
                apb_unlock();
                wait_config(ok);
            end

            // byte address bits 1:0 are ignored
            apb_write(ADDR_WIN_ORIGIN | 12'h3, 32'h0123_0321);
            apb_read(ADDR_WIN_ORIGIN | 12'h1, value);
            apb_write(ADDR_WIN_SIZE | 12'h2, 32'h0015_0033);
            apb_read(ADDR_WIN_SIZE | 12'h3, value);
            apb_read(ADDR_ID | 12'h2, value);
            wait_config(ok);

            // CTRL reads zero, and a write without FLUSH requests nothing
            apb_lock();
            apb_write_raw(ADDR_CTRL, 32'hFFFF_FFFE, ok);
            apb_read_raw(ADDR_STATUS, status, ok);
            apb_unlock();
            if (status[3]) fail("FLUSH_PENDING set by a CTRL write with bit 0 clear");
            apb_read(ADDR_CTRL, value);

            // flush merge: back-to-back requests close one batch
            load_case("workload", window_base, box_base);
            first = window_first_box[window_base];
            plan_clear();
            plan_window(window_base, 1'b0);
            run_traffic();
            for (int round = 0; round < 3; round++) begin
                batch_sizes.delete();
                plan_clear();
                for (int i = 0; i < 3 - round; i++) begin
                    plan_box(first + round * 3 + i, 1'b0);
                end
                run_traffic();
                core_wait(3 * BOX_CYCLES + 60);
                apb_lock();
                for (int i = 0; i <= round + 1; i++) begin
                    apb_write_raw(ADDR_CTRL, 32'd1, ok);
                end
                apb_read_raw(ADDR_STATUS, status, ok);
                apb_unlock();
                if (!status[3]) fail("STATUS.FLUSH_PENDING low right after a FLUSH write");
                wait_flush_taken();
                wait_drained(3000);
                core_wait(600);
                if (batch_sizes.size() != 1 || batch_sizes[0] != 3 - round) begin
                    fail($sformatf("%0d merged flushes after %0d boxes gave %0d batches, the first with %0d slots",
                                   round + 2, 3 - round, batch_sizes.size(), batch_sizes.size() > 0 ? batch_sizes[0] : 0));
                end
            end
            plan_clear();
            plan_box(first + 9, 1'b1);
            run_traffic();
            drain("flush merge");
            core_wait(2100);

            // Queue status with no window: pairs of boxes, the second a swept gap after the first,
            // then STATUS once the copies have settled. A status change without a counter event
            // that arrives while the previous copy is still in its handshake must still be sent.
            for (int round = 0; round < 4; round++) begin
                for (int pair = 0; pair < 4; pair++) begin
                    longint anchor;
                    int gap;
                    logic [31:0] expected;
                    gap = 3 + 7 * (4 * round + pair);
                    anchor = core_cycle + 2;
                    plan_clear();
                    plan_box(first + (10 + 8 * round + 2 * pair) % window_box_count[window_base], 1'b0, anchor);
                    plan_box(first + (11 + 8 * round + 2 * pair) % window_box_count[window_base], pair == 3, anchor + gap);
                    run_traffic();
                    repeat (40) apb_step();
                    read_status(status);
                    expected = {24'd0, 4'(2 * pair + 2), 4'b0100};
                    if (status !== expected) begin
                        fail($sformatf("STATUS reads %08h with %0d boxes queued and no window (second box %0d cycles after the first), expected %08h",
                                       status, 2 * pair + 2, gap, expected));
                    end
                end
                plan_clear();
                plan_window(window_base, 1'b0);
                run_traffic();
                drain("queue status");
                core_wait(2100);
                check_counters($sformatf("queue status round %0d", round), value);
            end

            // status copy latency at both bounds
            test_copy_latency(window_base);

            // read-only counters keep their values when written
            foreach (read_only[i]) begin
                logic [31:0] original;
                apb_read(read_only[i], original);
                apb_write(read_only[i], ~original);
                apb_read(read_only[i], value);
                if (value !== original) fail($sformatf("read-only %03h changed from %08h to %08h by a write", read_only[i], original, value));
            end
            apb_read(ADDR_WIN_ORIGIN, value);
            apb_read(ADDR_WIN_SIZE, value);
            finish_run();
        endtask

        // core reset alone: mid-load, mid-boxes and mid-drain
        // the loaded window whose geometry differs most from the reset values
        static function int pick_window();
            int best;
            int best_score;
            int score;
            best = 0;
            best_score = -1;
            for (int w = 0; w < windows_loaded_total; w++) begin
                score = int'(geom[w][25:16] != 0 || geom[w][9:0] != 0) + int'(geom[w][38:32] < 64) + int'(geom[w][53:48] < 32);
                if (score > best_score) begin
                    best = w;
                    best_score = score;
                end
            end
            return best;
        endfunction

        static task test_reset_core();
            int window_base;
            int box_base;
            int window;
            logic [31:0] value;
            longint trigger;
            load_case("random", window_base, box_base);
            load_case("windows", window_base, box_base);
            window = pick_window();
            note($sformatf("core resets use window %0d, geometry %016h", window, geom[window]));
            configure(window);
            config_windows = 1'b0;
            desc_gaps = 1'b1;
            crop_ready_random = 1'b1;

            for (int event_index = 0; event_index < 3; event_index++) begin
                int windows_before;
                windows_before = windows_since_reset;
                plan_clear();
                plan_window(window);
                start_traffic();
                case (event_index)
                    0: begin
                        trigger = $urandom_range(400, 1);
                        while (beats_in_window < trigger && !feat_thread_done) @(negedge core_clk);
                    end
                    1: begin
                        while (windows_since_reset == windows_before && !feat_thread_done) @(negedge core_clk);
                        core_wait($urandom_range(window_box_count[window] * 98, 0));
                    end
                    default: begin
                        while (!feat_thread_done || !desc_thread_done) @(negedge core_clk);
                        core_wait(window_box_count[window] * BOX_CYCLES + 60);
                        flush();
                        for (int cycle = 0; cycle < 4000 && word_count == 0; cycle++) core_step();
                        if (word_count == 0) fail("no crop word within 4000 cycles of a flush");
                        core_wait($urandom_range(150, 0));
                    end
                endcase
                note($sformatf("core reset %0d: %0d beats, %0d boxes, %0d words of the batch taken",
                               event_index, beats_in_window, boxes_since_reset, word_count));
                stop_traffic();

                // the registers answer during the core reset
                core_step();
                fork
                    pulse_core_reset();
                    apb_read(ADDR_ID, value);
                join

                // window and boxes from the first cycle, status read in the first register cycle
                plan_clear();
                plan_window(window);
                fork
                    run_traffic();
                    begin
                        apb_read(ADDR_STATUS, value);
                        apb_read(ADDR_WIN_ORIGIN, value);
                        apb_read(ADDR_WIN_SIZE, value);
                    end
                join
                drain("after core reset");
            end
            finish_run();
        endtask

        // register reset alone, while a non-default window loads and later while crops drain
        static task test_reset_apb();
            int window_base;
            int box_base;
            int target;
            logic [31:0] value;
            bit ok;
            load_case("windows", window_base, box_base);
            target = window_base;
            for (int w = int'(case_count[0]) - 1; w >= 0; w--) begin
                if (geom[window_base + w] != {WIN_SIZE_RESET, 32'd0}) begin
                    target = window_base + w;
                end
            end
            crop_ready_random = 1'b1;
            for (int pass = 0; pass < 2; pass++) begin
                plan_clear();
                for (int w = 0; w < int'(case_count[0]); w++) begin
                    plan_window(window_base + w);
                end
                fork
                    run_traffic();
                    begin
                        if (pass == 0) begin
                            for (int cycle = 0; cycle < 20000 && !(feat_window == target && feat_valid && beats_in_window >= 1 && !config_in_flight); cycle++) begin
                                @(negedge core_clk);
                            end
                            if (!(feat_window == target && feat_valid)) fail("register reset: the target window never started loading");
                            core_wait($urandom_range(400, 0));
                        end else begin
                            for (int cycle = 0; cycle < 20000 && (word_count == 0 || config_in_flight); cycle++) begin
                                @(negedge core_clk);
                            end
                            if (word_count == 0) fail("register reset: no batch started draining");
                            core_wait($urandom_range(120, 0));
                        end
                        apb_lock();
                        while (config_in_flight) begin
                            apb_unlock();
                            apb_step();
                            apb_lock();
                        end
                        note($sformatf("register reset %0d: window %0d, %0d beats, %0d boxes, %0d words of the batch taken",
                                       pass, feat_window, beats_in_window, boxes_since_reset, word_count));
                        apb_step();
                        drive_apb_rst_n = 1'b0;
                        model_reset();
                        repeat (5) apb_step();
                        drive_apb_rst_n = 1'b1;
                        apb_first_access = 1'b1;

                        // the first access, from the cycle after the pin rose
                        apb_read_raw(ADDR_WIN_SIZE, value, ok);
                        if (!ok) fail("first access after apb_rst_n did not complete");
                        apb_read_raw(ADDR_WIN_ORIGIN, value, ok);
                        apb_read_raw(ADDR_ID, value, ok);
                        apb_read_raw(ADDR_CTRL, value, ok);
                        apb_unlock();
                    end
                join
            end
            crop_ready_random = 1'b0;
            finish_run();

            // The end of a register reset sends a copy even to an idle core, so the counters
            // read their values again without any core event. The access from the first cycle
            // completes before a copy can have crossed, so it still reads the reset copy.
            apb_lock();
            apb_step();
            drive_apb_rst_n = 1'b0;
            model_reset();
            repeat (5) apb_step();
            drive_apb_rst_n = 1'b1;
            apb_first_access = 1'b1;
            apb_read_raw(ADDR_WINDOWS, value, ok);
            if (!ok) fail("first access after apb_rst_n did not complete");
            if (value !== 32'd0) fail($sformatf("WINDOWS reads %0d in the first access after apb_rst_n, expected the reset copy 0", value));
            apb_unlock();
            wait_config(ok);
            repeat (40) apb_step();
            read_status(value);
            if (value !== {30'd0, windows_since_reset > last_flags_since_reset, 1'b0}) begin
                fail($sformatf("STATUS reads %08h after a register reset with the core idle", value));
            end
            check_counters("after a register reset with the core idle", value);
        endtask

        // both resets: from random traffic, then swept across a configuration write and a flush
        static task reset_both_at(input longint anchor, input int offset);
            while (core_cycle < anchor + offset) begin
                core_step();
            end
            pulse_both_resets();
        endtask

        static task test_reset_both();
            int random_base;
            int random_box_base;
            int windows_base;
            int windows_box_base;
            int windows;
            int sweep;
            longint anchor;
            logic [31:0] value;
            load_case("random", random_base, random_box_base);
            load_case("windows", windows_base, windows_box_base);
            windows = windows_loaded_total - windows_base;
            sweep = 64;
            void'($value$plusargs("sweep=%d", sweep));

            // random traffic, cut at a random cycle
            for (int start = 0; start < 3; start++) begin
                feat_gaps = 1'b1;
                desc_gaps = 1'b1;
                crop_ready_random = 1'b1;
                plan_clear();
                for (int w = random_base; w < windows_base; w++) begin
                    plan_window(w);
                end
                start_traffic();
                core_wait(int'($urandom_range(3000, 200)));
                note($sformatf("both resets from random traffic: %0d beats, %0d boxes, %0d words of the batch taken",
                               beats_in_window, boxes_since_reset, word_count));
                stop_traffic();
                apb_lock();
                core_step();
                pulse_both_resets();
                apb_unlock();
                feat_gaps = 1'b0;
                desc_gaps = 1'b0;
                crop_ready_random = 1'b0;
                check_reset_values();
                clean_window(windows_base + start % windows, "after both resets");
            end

            // across a configuration write
            for (int offset = 0; offset < sweep; offset++) begin
                bit ok;
                apb_lock();
                apb_step();
                anchor = core_cycle;
                fork
                    begin
                        apb_write_raw(ADDR_WIN_ORIGIN, geom[windows_base + offset % windows][31:0], ok);
                        if (ok && apb_rst_n) apb_write_raw(ADDR_WIN_SIZE, geom[windows_base + offset % windows][63:32], ok);
                    end
                    reset_both_at(anchor, offset);
                join
                apb_unlock();
                check_reset_values();
                clean_window(windows_base + (offset + 1) % windows, $sformatf("configuration sweep offset %0d", offset));
            end

            // across a flush with two boxes in the batch
            for (int offset = 0; offset < sweep; offset++) begin
                int window;
                bit ok;
                window = windows_base + offset % windows;
                plan_clear();
                plan_window(window, 1'b0);
                plan_box(window_first_box[window], 1'b0);
                plan_box(window_first_box[window] + 1, 1'b0);
                run_traffic();
                core_wait(2 * BOX_CYCLES + 60);
                apb_lock();
                apb_step();
                anchor = core_cycle;
                fork
                    apb_write_raw(ADDR_CTRL, 32'd1, ok);
                    reset_both_at(anchor, offset);
                join
                apb_unlock();
                check_reset_values();
                clean_window(windows_base + (offset + 1) % windows, $sformatf("flush sweep offset %0d", offset));
            end
            finish_run();
        endtask

        // flushes with no slot

        static task flush_empty_rounds();
            logic [31:0] status;
            bit ok;
            int clear_read;
            int clear_min;
            int clear_max;
            int busy_reads;
            wait_config(ok);
            read_status(status);
            if (status !== 32'd0) fail($sformatf("STATUS reads %08h before the first flush, expected 00000000", status));

            // The slow apb_clk moves each round's write by about 1.2 ns against core_clk.
            quiet_watch = 1'b1;
            clear_min = FLUSH_READS;
            clear_max = 0;
            busy_reads = 0;
            for (int round = 0; round < FLUSH_ROUNDS; round++) begin
                clear_read = -1;
                apb_lock();
                apb_write_raw(ADDR_CTRL, 32'd1, ok);
                for (int read = 0; read < FLUSH_READS; read++) begin
                    apb_read_raw(ADDR_STATUS, status, ok);
                    if (status[2]) begin
                        busy_reads++;
                    end
                    if ((status & ~32'h08) !== 32'd0) begin
                        fail($sformatf("STATUS reads %08h in read %0d after flush %0d with no slot, expected 00000000 or 00000008 (BUSY %b)",
                                       status, read, round, status[2]));
                    end
                    if (read == 0 && !status[3]) begin
                        fail($sformatf("flush %0d: FLUSH_PENDING clear in the read right after the write", round));
                    end
                    if (!status[3] && clear_read < 0) begin
                        clear_read = read;
                    end
                end
                repeat (8) apb_step();
                apb_unlock();
                if (clear_read < 0) begin
                    fail($sformatf("flush %0d: FLUSH_PENDING still set after %0d reads", round, FLUSH_READS));
                end else begin
                    clear_min = clear_read < clear_min ? clear_read : clear_min;
                    clear_max = clear_read > clear_max ? clear_read : clear_max;
                end
            end
            quiet_watch = 1'b0;
            note($sformatf("%0d flushes with no slot: FLUSH_PENDING clear from read %0d to %0d after the write, BUSY in %0d of %0d reads",
                           FLUSH_ROUNDS, clear_min, clear_max, busy_reads, FLUSH_ROUNDS * FLUSH_READS));
            if (batches_total != 0 || crop_words_total != 0) begin
                fail($sformatf("%0d crop words and %0d batches left a block that was never given a box", crop_words_total, batches_total));
            end
        endtask

        // status and counter order

        // STATUS and a counter read in turn, with the event (beat 511 of the window, or word 255 when
        // window is negative) offset core cycles after the first read starts
        static task order_reads(input logic [11:0] counter, input int offset, input int window, output logic [31:0] reads [$]);
            bit ok;
            logic [31:0] value;
            reads.delete();
            apb_lock();
            apb_step();
            fork
                begin
                    core_wait(offset);
                    if (window >= 0) begin
                        send_beats(window, 511, 1);
                    end else begin
                        core_step();
                        crop_hold_last = 1'b0;
                    end
                end
                for (int read = 0; read < 2 * ORDER_PAIRS; read++) begin
                    apb_read_raw(read % 2 == 0 ? ADDR_STATUS : counter, value, ok);
                    reads.push_back(value);
                end
            join
            apb_unlock();
        endtask

        // Once a STATUS read shows the event's status bit at its new value, no later counter read may
        // miss the event.
        static function void check_order(input string name, input int trial, input int offset, input logic [31:0] status_before,
                                         input logic [31:0] status_after, input int bit_index, input string counter,
                                         input int old_count, input logic [31:0] reads [$]);
            int status_read;
            int counter_read;
            status_read = -1;
            counter_read = -1;
            for (int read = 0; read + 1 < reads.size(); read += 2) begin
                if (reads[read] !== status_before && reads[read] !== status_after) begin
                    fail($sformatf("%s trial %0d: STATUS reads %08h, expected %08h or %08h", name, trial, reads[read], status_before, status_after));
                end
                if (status_read < 0 && reads[read][bit_index] === status_after[bit_index]) begin
                    status_read = read;
                end
                if (reads[read + 1] !== old_count && reads[read + 1] !== old_count + 1) begin
                    fail($sformatf("%s trial %0d: %s reads %0d, expected %0d or %0d", name, trial, counter, reads[read + 1], old_count, old_count + 1));
                end else if (reads[read + 1] === old_count + 1) begin
                    if (counter_read < 0) counter_read = read + 1;
                end else if (status_read >= 0) begin
                    fail($sformatf("%s trial %0d (offset %0d): %s reads %0d in read %0d, after STATUS read %0d showed %08h, expected %0d",
                                   name, trial, offset, counter, reads[read + 1], read + 1, status_read, reads[status_read], old_count + 1));
                end else if (counter_read >= 0) begin
                    fail($sformatf("%s trial %0d: %s went back from %0d to %0d", name, trial, counter, old_count + 1, reads[read + 1]));
                end
            end
            if (status_read < 0 || counter_read < 0) begin
                fail($sformatf("%s trial %0d: the event never showed in %0d reads (STATUS from read %0d, %s from read %0d)",
                               name, trial, reads.size(), status_read, counter, counter_read));
            end
            note($sformatf("%s trial %0d, offset %0d: STATUS %08h from read %0d, %s %0d from read %0d",
                           name, trial, offset, status_after, status_read, counter, old_count + 1, counter_read));
        endfunction

        // a window with its last beat held back, sent once the block has been quiet for 300 cycles
        static task window_order_trial(input int trial, input int window, input int offset);
            logic [31:0] reads [$];
            int old_count;
            configure(window);
            send_beats(window, 0, 511);
            core_wait(300);
            old_count = windows_since_reset;
            order_reads(ADDR_WINDOWS, offset, window, reads);
            check_order("window", trial, offset, 32'h00, 32'h02, 1, "WINDOWS", old_count, reads);
        endtask

        // the window's last box, then its batch flushed and drained up to word 255, which is held
        // for 150 cycles
        static task batch_order_trial(input int trial, input int box, input int offset);
            logic [31:0] reads [$];
            int old_count;
            plan_clear();
            plan_box(box, 1'b1);
            run_traffic();
            core_wait(BOX_CYCLES + 60);
            crop_hold_last = 1'b1;
            flush();
            for (int cycle = 0; cycle < 2000 && !(word_count == BATCH_WORDS - 1 && crop_valid); cycle++) begin
                core_step();
            end
            if (word_count != BATCH_WORDS - 1) begin
                fail($sformatf("batch trial %0d: %0d words of the flushed batch taken, 255 expected", trial, word_count));
            end
            core_wait(150);
            old_count = batches_since_reset;
            order_reads(ADDR_BATCHES, offset, -1, reads);
            check_order("batch", trial, offset, 32'h04, 32'h00, 2, "BATCHES", old_count, reads);
        endtask

        static task test_status_copies();
            int window_base;
            int box_base;
            int window;
            flush_empty_rounds();
            load_case("windows", window_base, box_base);
            order_watch = 1'b1;
            for (int trial = 0; trial < ORDER_TRIALS; trial++) begin
                window = window_base + trial % int'(case_count[0]);
                window_order_trial(trial, window, (7 * trial) % 20);
                batch_order_trial(trial, window_first_box[window] + window_box_count[window] - 1, (7 * trial + 3) % 20);
            end
            order_watch = 1'b0;
            finish_run();
        endtask

    endclass

    // clocks
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("apb_period_ns=%f", apb_period));
        case (test_name)
            "workload":   apb_phase = 3.27;
            "quarter":    apb_phase = 7.13;
            "idle":       apb_phase = 1.31;
            "replay":     apb_phase = 5.77;
            "random":     apb_phase = 2.63;
            "flush":      apb_phase = 8.19;
            "windows":    apb_phase = 4.41;
            "apb":        apb_phase = 6.07;
            "reset_core": apb_phase = 3.83;
            "reset_apb":  apb_phase = 9.29;
            "reset_both": apb_phase = 0.71;
            "status_copies": apb_phase = 1.87;
            default:      apb_phase = 3.27;
        endcase
        // a slightly slow register clock walks its phase through the core cycle
        if (test_name == "random" || test_name == "reset_both"
            || test_name == "status_copies") begin
            apb_period = apb_period * 1.0013;
        end
        void'($value$plusargs("apb_phase_ns=%f", apb_phase));
        core_drive = core_period * 0.1;
        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(apb_phase);
                forever begin
                    apb_clk = 1'b1;
                    #(apb_period / 2.0);
                    apb_clk = 1'b0;
                    #(apb_period / 2.0);
                end
            end
        join
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge apb_clk) begin
        apb_edge_time = $realtime;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end else begin
            core_low_edges <= 0;
            if (core_high_edges < 1000000) begin
                core_high_edges <= core_high_edges + 1;
            end
        end
    end

    always @(posedge apb_clk) begin
        if (!apb_rst_n) begin
            apb_low_edges <= apb_low_edges + 1;
            apb_high_edges <= 0;
        end else begin
            apb_low_edges <= 0;
            if (apb_high_edges < 1000000) begin
                apb_high_edges <= apb_high_edges + 1;
            end
        end
    end

    // Every value is sampled at the falling edge; inputs change just after a rising edge and outputs
    // only at rising edges, so this is what the next rising edge sees.
    always @(negedge core_clk) begin
        if (!core_rst_n && core_low_edges == 3 && !restart_done) begin
            Bench::scoreboard_restart();
            restart_done = 1'b1;
        end
        if (core_rst_n) begin
            restart_done = 1'b0;
        end

        if (Bench::core_in_reset()) begin
            if (feat_ready || desc_ready || crop_valid) begin
                Bench::fail($sformatf("handshake output high while the core is in reset (feat_ready %b desc_ready %b crop_valid %b)",
                               feat_ready, desc_ready, crop_valid));
            end
            hold_pending = 1'b0;
            desc_ready_seen = 1'b0;
        end else if (core_resets >= 0) begin
            // nothing is judged before the first reset has acted, since flops start at random
            // desc_ready rises once the core has left reset
            if (core_rst_n && core_high_edges <= 6 && desc_ready) begin
                desc_ready_seen = 1'b1;
            end
            if (core_rst_n && core_high_edges == 6 && !desc_ready_seen) begin
                Bench::fail("desc_ready still low six cycles after core_rst_n rose");
                desc_ready_seen = 1'b1;
            end

            // crop word held until taken
            if (hold_pending && core_rst_n) begin
                if (!crop_valid) begin
                    Bench::fail("crop_valid fell before the word was taken");
                end else if (crop_data !== hold_data || crop_last !== hold_last) begin
                    Bench::fail($sformatf("crop word changed before it was taken (%016h/%b to %016h/%b)",
                                   hold_data, hold_last, crop_data, crop_last));
                end
            end
            hold_pending = crop_valid && !crop_ready && core_rst_n;
            hold_data = crop_data;
            hold_last = crop_last;

            if (quiet_watch && crop_valid) begin
                Bench::fail("crop_valid high while the block should be idle");
                quiet_watch = 1'b0;
            end

            if (feat_valid && feat_ready) begin
                if (beats_in_window != feat_beat) begin
                    Bench::fail($sformatf("bench: beat %0d of window %0d sent as beat %0d of the block's window",
                                   feat_beat, feat_window, beats_in_window));
                end
                beats_in_window++;
                beats_total++;
                if (beats_in_window == 512) begin
                    beats_in_window = 0;
                    windows_since_reset++;
                end
            end
            if (desc_valid && desc_ready) begin
                expected_boxes.push_back(desc_box);
                boxes_since_reset++;
                replays_since_reset += box_replays[desc_box];
                boxes_total++;
                if (desc_last) begin
                    last_flags_since_reset++;
                end
            end
            if (crop_valid && crop_ready) begin
                Bench::take_crop_word();
            end
        end
    end

    // apb_pready is cut while the register logic is in reset
    always @(negedge apb_clk) begin
        if (Bench::apb_in_reset() && apb_pready) begin
            Bench::fail("apb_pready high while the register logic is in reset");
        end
    end

    // crop_ready back-pressure
    always @(posedge core_clk) begin
        if (crop_stall || (crop_hold_last && word_count == BATCH_WORDS - 1)) begin
            drive_crop_ready <= 1'b0;
        end else if (!crop_ready_random) begin
            drive_crop_ready <= 1'b1;
        end else begin
            if (ready_run <= 0) begin
                drive_crop_ready <= ~drive_crop_ready;
                ready_run <= drive_crop_ready ? int'($urandom_range(10, 1)) : int'($urandom_range(24, 1));
            end else begin
                ready_run <= ready_run - 1;
            end
        end
    end

    // inputs change one drive delay after their clock edge
    always @(posedge core_clk) begin
        #(core_drive);
        core_rst_n = drive_core_rst_n;
        apb_rst_n = drive_apb_rst_n;
        feat_valid = drive_feat_valid;
        feat_data = drive_feat_data;
        desc_valid = drive_desc_valid;
        desc_data = drive_desc_data;
        desc_last = drive_desc_last;
        crop_ready = drive_crop_ready;
    end

    always @(posedge apb_clk) begin
        #(apb_drive);
        apb_psel = drive_apb_psel;
        apb_penable = drive_apb_penable;
        apb_pwrite = drive_apb_pwrite;
        apb_paddr = drive_apb_paddr;
        apb_pwdata = drive_apb_pwdata;
    end

    // watchdog
    initial begin
        real limit;
        #0;
        case (test_name)
            "flush":      limit = 300000.0;
            "reset_both": limit = 700000.0;
            default:      limit = 60000.0;
        endcase
        void'($value$plusargs("watchdog_ns=%f", limit));
        watchdog_ns = limit;
        #(limit);
        Bench::fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        Bench::fail($sformatf("watchdog: feat_valid %b feat_ready %b, desc_valid %b desc_ready %b, crop_valid %b crop_ready %b, %0d beats of the window, %0d boxes outstanding, %0d words of a batch",
                              feat_valid, feat_ready, desc_valid, desc_ready, crop_valid, crop_ready, beats_in_window,
                              expected_boxes.size(), word_count));
        Bench::finish_bench();
    end

    // main
    initial begin
        #0;
        Bench::note($sformatf("test %s, core_clk %0.3f ns, apb_clk %0.4f ns from %0.2f ns", test_name, core_period, apb_period, apb_phase));
        Bench::power_up();
        case (test_name)
            "workload":   Bench::test_workload();
            "quarter":    Bench::test_quarter();
            "idle":       Bench::test_idle();
            "replay":     Bench::test_replay();
            "random":     Bench::test_random();
            "flush":      Bench::test_flush();
            "windows":    Bench::test_windows();
            "apb":        Bench::test_apb();
            "reset_core": Bench::test_reset_core();
            "reset_apb":  Bench::test_reset_apb();
            "reset_both": Bench::test_reset_both();
            "status_copies": Bench::test_status_copies();
            default:      Bench::fail($sformatf("unknown test '%s'", test_name));
        endcase
        Bench::finish_bench();
    end

endmodule

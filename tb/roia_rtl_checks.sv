// RTL-only checks beside roia_tb, bound to RTL modules, for tb/rtl_checks.sh

package roia_rtl_checks;

    timeunit 1ns;
    timeprecision 1ps;

    typedef struct {
        realtime    granted;
        logic       buffer;
        logic [2:0] slot;
        logic [5:0] bin;
    } grant_record;

    // grants of the bottom pair of every bin not yet written, one queue a lane, oldest first
    grant_record lane0_grants [$];
    grant_record lane1_grants [$];

    // cycles from the grant of a bin's last sample to its write, set by the gather's monitor
    int latency = -1;

    // set for a core_clk cycle in which every unit clock gate must stay shut
    bit idle = 1'b0;

    // SRAM clock gates found, and their edges
    int     macro_gates = 0;
    longint macro_edges = 0;

endpackage

// Bin grants, from the gather's request register
module roia_grant_monitor #(
    parameter LANE_CHANNELS = 4
) (
    input       clk,
    input       rst,
    input       grant0,
    input       grant1,
    input       bottom,
    input       buffer,
    input [2:0] slot,
    input [5:0] bin
);

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    initial begin
        latency = 7 + (4 / LANE_CHANNELS - 1);
    end

    // Grants are sampled at the falling edge, because Verilator may update the request register
    // on the gated clock before a process on the rising edge of clk has read them. A reset drops
    // every bin in flight, and an unknown reset is taken as one.
    always @(negedge clk) begin
        if (rst !== 1'b0) begin
            lane0_grants.delete();
            lane1_grants.delete();
        end else if (bottom === 1'b1) begin
            if (grant0 === 1'b1) begin
                lane0_grants.push_back('{$realtime, buffer, slot, bin});
            end
            if (grant1 === 1'b1) begin
                lane1_grants.push_back('{$realtime, buffer, slot, bin});
            end
        end
    end

endmodule

// Bin writes into the batch buffers, matched in order against the grants of both lanes
module roia_write_monitor (
    input       clk,
    input       rst,
    input [1:0] write_enable,
    input [7:0] write_address,
    input       tag_write
);

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    realtime     last_edge = 0.0;
    realtime     period = 0.0;
    longint      written = 0;
    grant_record lane0;
    grant_record lane1;
    realtime     granted;
    int          cycles;

    always @(negedge clk) begin
        period = $realtime - last_edge;
        last_edge = $realtime;
        if (rst === 1'b0 && write_enable != 2'b00 && !tag_write) begin
            if (lane0_grants.size() == 0 || lane1_grants.size() == 0) begin
                $error("bin write to buffer %0d slot %0d word %0d with no granted bin outstanding (lane 0: %0d, lane 1: %0d)",
                       write_enable[1], write_address[7:5], write_address[4:0], lane0_grants.size(), lane1_grants.size());
            end else begin
                lane0 = lane0_grants.pop_front();
                lane1 = lane1_grants.pop_front();
                granted = (lane1.granted > lane0.granted) ? lane1.granted : lane0.granted;
                cycles = int'(($realtime - granted) / period);
                if (lane0.bin != lane1.bin || lane0.slot != lane1.slot || lane0.buffer != lane1.buffer
                    || lane1.buffer != write_enable[1] || lane1.slot != write_address[7:5] || lane1.bin[5:1] != write_address[4:0]) begin
                    $error("bin written out of order: buffer %0d slot %0d word %0d, next granted bin %0d of buffer %0d slot %0d (lane 0 bin %0d)",
                           write_enable[1], write_address[7:5], write_address[4:0], lane1.bin, lane1.buffer, lane1.slot, lane0.bin);
                end else if (cycles != latency) begin
                    $error("grant-to-write latency of bin %0d (buffer %0d slot %0d) is %0d cycles, the specification gives %0d",
                           lane1.bin, lane1.buffer, lane1.slot, cycles, latency);
                end
                written++;
            end
        end
    end

    final begin
        $display("RTL CHECK latency: %0d bins written %0d cycles after the grant of their last sample", written, latency);
        if (rst === 1'b0 && (lane0_grants.size() != 0 || lane1_grants.size() != 0)) begin
            $error("%0d lane 0 and %0d lane 1 bin grants never written", lane0_grants.size(), lane1_grants.size());
        end
    end

endmodule

// Marks the cycles in which the bench holds the block idle. An APB access wakes the register
// gates and starts handshakes whose tails last about twelve apb_clk cycles, so the cycles up to
// 200 core_clk cycles after the last access are left out.
module roia_idle_monitor (
    input clk,
    input quiet,
    input apb_select
);

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    localparam int SETTLE_CYCLES = 200;

    int     since_access = 0;
    longint idle_cycles = 0;

    always @(negedge clk) begin
        since_access = apb_select ? 0 : since_access + 1;
        idle = quiet && since_access > SETTLE_CYCLES;
        if (idle) begin
            idle_cycles++;
        end
    end

    final begin
        $display("RTL CHECK idle: %0d cycles with every unit clock gate shut", idle_cycles);
    end

endmodule

// One unit clock gate, which must not pass an edge in an idle cycle
module roia_gate_monitor (
    input gated_clk
);

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    always @(posedge gated_clk) begin
        if (idle) begin
            $error("unit clock gate passed an edge while the block is idle");
        end
    end

endmodule

// One SRAM's clock behind its gate. An edge must come only with the chip enable that the gate
// latched in the low phase before it, or with scan_en, so a macro is shut from the cycle after
// its last access. Counted, so that a run without all ten gates fails.
module roia_macro_gate_monitor (
    input clk,
    input macro_clk,
    input ce,
    input scan_en
);

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    logic opened = 1'b0;
    logic started = 1'b0;

    initial begin
        macro_gates++;
    end

    // The gate's latch may pass the very first edge on its start-up value.
    always @(negedge clk) begin
        opened = (ce === 1'b1) || (scan_en === 1'b1);
        started = 1'b1;
    end

    always @(posedge macro_clk) begin
        macro_edges++;
        if (started && !opened) begin
            $error("SRAM clock edge without its chip enable in %m");
        end
        if (idle) begin
            $error("SRAM clock gate passed an edge while the block is idle in %m");
        end
    end

endmodule

// Prints the SRAM gate count once
module roia_macro_gate_count;

    timeunit 1ns;
    timeprecision 1ps;

    import roia_rtl_checks::*;

    final begin
        $display("RTL CHECK macro gates: %0d gates, %0d edges", macro_gates, macro_edges);
    end

endmodule

// Core_clk edges from the transfer of a status_copies event at the ports to the change of its
// status bit and its counter at the input of the status crossing, while the bench sets
// order_watch. Both must change at most one edge after the transfer, the counter no later
// than the status bit.
module roia_order_monitor (
    input         clk,
    input         watch,
    input         last_beat,
    input         last_word,
    input [5:0]   status,
    input [127:0] counts
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LIMIT = 40;

    string       event_name = "";
    string       bit_name;
    string       counter_name;
    int          bit_index;
    int          counter_index;
    logic        bit_old;
    logic [31:0] counter_old;
    int          since;
    int          bit_edges;
    int          counter_edges;
    int          order_events = 0;

    function automatic string edges_text(input int edges);
        return edges < 0 ? $sformatf("not within %0d", LIMIT) : $sformatf("%0d", edges);
    endfunction

    // Sampled at the falling edge, so a transfer seen here is taken at the next rising edge and a
    // change seen at the first falling edge after it came at that same edge (0 edges).
    always @(negedge clk) begin
        if (event_name != "") begin
            if (bit_edges < 0 && status[bit_index] !== bit_old) begin
                bit_edges = since;
            end
            if (counter_edges < 0 && counts[32*counter_index +: 32] !== counter_old) begin
                counter_edges = since;
            end
            since++;
            if ((bit_edges >= 0 && counter_edges >= 0) || since > LIMIT) begin
                $display("[%0.1f ns] %s taken: %s changed %s and %s %s core_clk edges after the transfer edge",
                         $realtime, event_name, bit_name, edges_text(bit_edges), counter_name, edges_text(counter_edges));
                if (bit_edges < 0 || bit_edges > 1 || counter_edges < 0 || counter_edges > 1) begin
                    $error("%s: %s after %s and %s after %s edges, the interface gives at most 1",
                           event_name, bit_name, edges_text(bit_edges), counter_name, edges_text(counter_edges));
                end else if (counter_edges > bit_edges) begin
                    $error("%s: %s changed %0d edges after %s, so a copy can carry the status bit without the count",
                           event_name, counter_name, counter_edges - bit_edges, bit_name);
                end
                order_events++;
                event_name = "";
            end
        end else if (watch && (last_beat || last_word)) begin
            event_name = last_beat ? "512th beat" : "word 255";
            bit_name = last_beat ? "WINDOW_LOADED" : "BUSY";
            counter_name = last_beat ? "WINDOWS" : "BATCHES";
            bit_index = last_beat ? 0 : 1;
            counter_index = last_beat ? 0 : 2;
            bit_old = status[bit_index];
            counter_old = counts[32*counter_index +: 32];
            since = 0;
            bit_edges = -1;
            counter_edges = -1;
        end
    end

    final begin
        if ($test$plusargs("test=status_copies")) begin
            $display("RTL CHECK status order: %0d events", order_events);
            if (order_events == 0) begin
                $error("the status_copies run gave the order monitor no event");
            end
        end
    end

endmodule

bind roia_gather roia_grant_monitor #(
    .LANE_CHANNELS(LANE_CHANNELS)
) u_grant_monitor (
    .clk   (clk),
    .rst   (rst),
    .grant0(grant0),
    .grant1(grant1),
    .bottom(request_bottom),
    .buffer(request_buffer),
    .slot  (request_slot),
    .bin   (request_bin)
);

bind roia_packer roia_write_monitor u_write_monitor (
    .clk          (clk),
    .rst          (rst),
    .write_enable (write_enable),
    .write_address(write_address),
    .tag_write    (tag_pending)
);

bind roia_clock_gate roia_gate_monitor u_gate_monitor (
    .gated_clk(gated_clk)
);

bind roia_tb roia_idle_monitor u_idle_monitor (
    .clk       (core_clk),
    .quiet     (quiet_watch),
    .apb_select(apb_psel)
);

bind roia_sram_256x32 roia_macro_gate_monitor u_macro_gate_monitor (
    .clk      (clk),
    .macro_clk(macro_clk),
    .ce       (ce),
    .scan_en  (scan_en)
);

bind roia_sram_256x64 roia_macro_gate_monitor u_macro_gate_monitor (
    .clk      (clk),
    .macro_clk(macro_clk),
    .ce       (ce),
    .scan_en  (scan_en)
);

bind roia_tb roia_macro_gate_count u_macro_gate_count ();

bind roia_tb roia_order_monitor u_order_monitor (
    .clk      (core_clk),
    .watch    (order_watch),
    .last_beat(feat_valid && feat_ready && feat_beat == 511),
    .last_word(crop_valid && crop_ready && crop_last),
    .status   (dut.u_apb_regs.u_status_cdc.core_status),
    .counts   (dut.u_apb_regs.u_core_status.counts)
);

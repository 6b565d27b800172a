// Handshake times and the activity dump for scripts/power_ratio.sh, a second top beside roia_tb

module roia_power_probe;

    timeunit 1ns;
    timeprecision 1ps;

    string dump_file = "";
    real   dump_from_ns = 0.0;

    // Sampled at the falling edges, as the bench samples, so each time is half a cycle
    // before the clock edge that completes the transfer.
    always @(negedge roia_tb.core_clk) begin
        if (roia_tb.core_rst_n) begin
            if (roia_tb.feat_valid && roia_tb.feat_ready) begin
                $display("POWER feat %0.3f", $realtime);
            end
            if (roia_tb.desc_valid && roia_tb.desc_ready) begin
                $display("POWER desc %0.3f", $realtime);
            end
            if (roia_tb.crop_valid && roia_tb.crop_ready && roia_tb.crop_last) begin
                $display("POWER batch %0.3f", $realtime);
            end
        end
    end

    always @(negedge roia_tb.apb_clk) begin
        if (roia_tb.apb_psel && roia_tb.apb_penable && roia_tb.apb_pready) begin
            $display("POWER apb %0.3f", $realtime);
        end
    end

    // activity dump from the window start to the end of the run
    initial begin
        if ($value$plusargs("power_vcd=%s", dump_file)) begin
            void'($value$plusargs("power_from_ns=%f", dump_from_ns));
            #(dump_from_ns);
            $display("POWER dump %0.3f", $realtime);
            $dumpfile(dump_file);
            $dumpvars(0, roia_tb.dut);
        end
    end

endmodule

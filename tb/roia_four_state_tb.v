// Mindelo-ROIA four-state reset check: no control output is X or Z once both resets have acted
`timescale 1ns/1ps

module roia_four_state_tb;

    reg          core_clk;
    reg          apb_clk;
    reg          core_rst_n;
    reg          apb_rst_n;
    reg          feat_valid;
    reg  [127:0] feat_data;
    reg          desc_valid;
    reg  [63:0]  desc_data;
    reg          desc_last;
    reg          crop_ready;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    reg          scan_en;
    reg  [7:0]   scan_in;
    wire         feat_ready;
    wire         desc_ready;
    wire         crop_valid;
    wire [63:0]  crop_data;
    wire         crop_last;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [7:0]   scan_out;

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

    // clocks, the register clock at an odd phase
    initial begin
        core_clk = 1'b0;
        forever #0.5 core_clk = ~core_clk;
    end

    initial begin
        apb_clk = 1'b0;
        #3.27;
        forever #5.0 apb_clk = ~apb_clk;
    end

    integer errors;
    integer checks;
    reg     checking;

    // sampled at the falling edge, away from every input change
    always @(negedge core_clk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{feat_ready, desc_ready, crop_valid, crop_last} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("FOUR STATE ERROR %0.1f ns: feat_ready %b desc_ready %b crop_valid %b crop_last %b",
                             $realtime, feat_ready, desc_ready, crop_valid, crop_last);
                end
            end
        end
    end

    always @(negedge apb_clk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("FOUR STATE ERROR %0.1f ns: apb_pready %b apb_pslverr %b",
                             $realtime, apb_pready, apb_pslverr);
                end
            end
        end
    end

    // one register read, so that apb_pready and apb_pslverr also toggle under the check
    task apb_read;
        input [11:0] address;
        integer waits;
        begin
            @(posedge apb_clk);
            #1.0;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
            apb_paddr = address;
            @(posedge apb_clk);
            #1.0;
            apb_penable = 1'b1;
            waits = 0;
            @(negedge apb_clk);
            while (apb_pready !== 1'b1 && waits < 4) begin
                waits = waits + 1;
                @(negedge apb_clk);
            end
            @(posedge apb_clk);
            #1.0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        checking = 1'b0;
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        feat_valid = 1'b0;
        feat_data = 128'd0;
        desc_valid = 1'b0;
        desc_data = 64'd0;
        desc_last = 1'b0;
        crop_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        scan_en = 1'b0;
        scan_in = 8'd0;

        // both resets for the minimum length
        #50.1;
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;

        // judged from the third edge of the slower clock after the release
        repeat (3) @(posedge apb_clk);
        checking = 1'b1;
        repeat (20) @(posedge apb_clk);
        apb_read(12'h000);
        apb_read(12'h008);
        repeat (10) @(posedge apb_clk);
        checking = 1'b0;

        if (checks == 0) begin
            $display("FOUR STATE FAIL: nothing was checked");
        end else if (errors != 0) begin
            $display("FOUR STATE FAIL: %0d of %0d samples with X or Z on a control output", errors, checks);
        end else begin
            $display("FOUR STATE PASS: %0d samples", checks);
        end
        $finish;
    end

endmodule

// Reset sequencer and clock monitor through reference loss and return

`timescale 1ns / 1ps

module reset_seq_tb;

    // Clocks
    logic sys_clk = 1'b0;
    logic ref_clk = 1'b0;
    logic core_free = 1'b0;
    logic lane_free = 1'b0;
    bit   ref_running = 1'b1;

    always #4.0 sys_clk = !sys_clk;
    always #12.5 if (ref_running) ref_clk = !ref_clk; else ref_clk = 1'b0;
    always #6.25 core_free = !core_free;
    always #4.1667 lane_free = !lane_free;

    logic [2:0] ref_divider = '0;
    always @(posedge ref_clk)
        ref_divider <= ref_divider + 3'd1;

    // Behavioural PLL lock and dividers
    logic sys_locked = 1'b0;
    logic ref_locked = 1'b0;
    logic ref_pll_reset;
    logic eclk_stop_left, eclk_stop_right, div_reset_left, div_reset_right;
    time  ref_last = 0;

    initial #1000 sys_locked = 1'b1;

    always @(posedge ref_clk)
        ref_last = $time;

    always @(posedge sys_clk) begin
        if (ref_pll_reset || $time - ref_last > 100)
            ref_locked <= 1'b0;
        else if ($time - ref_last < 100 && !ref_locked)
            ref_locked <= #2000 !ref_pll_reset && ($time - ref_last < 100);
    end

    logic lane_clk_left, lane_clk_right;
    assign lane_clk_left  = lane_free & !div_reset_left;
    assign lane_clk_right = lane_free & !div_reset_right;

    // Devices under test
    logic sys_rst, core_rst, rx_rst0, rx_rst1;
    logic [1:0] lane_rst_left, lane_rst_right;
    logic core_in_reset, lanes_in_reset;
    logic soft_core_reset = 1'b0, soft_lane_reset = 1'b0;
    logic ref_present;
    logic [31:0] ref_freq, ref_losses;

    clock_monitor monitor (
        .sys_clk, .sys_rst, .ref_heartbeat(ref_divider[2]),
        .ref_present, .ref_freq, .ref_losses
    );

    reset_sequencer #(.POR_CYCLES(64), .LOCK_CYCLES(256)) sequencer (
        .sys_clk, .sys_locked, .ref_locked, .ref_present,
        .soft_core_reset, .soft_lane_reset,
        .sys_rst, .ref_pll_reset,
        .eclk_stop_left, .eclk_stop_right, .div_reset_left, .div_reset_right,
        .core_in_reset, .lanes_in_reset,
        .core_clk(core_free), .core_rst,
        .lane_clk_left, .lane_rst_left,
        .lane_clk_right, .lane_rst_right,
        .rx_clk0(sys_clk), .rx_rst0,
        .rx_clk1(sys_clk), .rx_rst1
    );

    // Start-up order, checked on every system clock edge
    int errors = 0;
    int starts = 0;
    logic last_stop = 1'b0, last_div = 1'b1, last_lanes = 1'b1;

    always @(posedge sys_clk) begin
        if (!sys_rst) begin
            if (eclk_stop_left && !last_stop && !last_div) begin
                $display("ERROR %t: edge clock stopped with the divider running", $time);
                errors++;
            end
            if (!div_reset_left && last_div && !(last_stop && eclk_stop_left)) begin
                $display("ERROR %t: divider released while the edge clock runs", $time);
                errors++;
            end
            if (!eclk_stop_left && last_stop && div_reset_left) begin
                $display("ERROR %t: edge clock restarted with the divider in reset", $time);
                errors++;
            end
            if (!lanes_in_reset && last_lanes) begin
                starts++;
                if (eclk_stop_left || div_reset_left || !ref_locked) begin
                    $display("ERROR %t: lanes released before the clocks run", $time);
                    errors++;
                end
            end
            if (eclk_stop_left != eclk_stop_right || div_reset_left != div_reset_right) begin
                $display("ERROR %t: sides out of step", $time);
                errors++;
            end
        end
        last_stop  <= eclk_stop_left;
        last_div   <= div_reset_left;
        last_lanes <= lanes_in_reset;
    end

    task automatic expect_state(input string what, input bit condition);
        if (!condition) begin
            $display("ERROR %t: %s", $time, what);
            errors++;
        end
    endtask

    // Scenario
    initial begin
        #200_000;
        expect_state("running after power-up", !lanes_in_reset && !core_in_reset && lane_rst_left == 2'b00 && !core_rst);
        expect_state("system out of reset", !sys_rst && !rx_rst0);

        #1_000_000;
        expect_state($sformatf("reference frequency %0d", ref_freq), ref_freq >= 39_990 && ref_freq <= 40_010);

        ref_running = 1'b0;
        #3_000;
        expect_state("reference missing", !ref_present);
        expect_state("lanes and core held", lanes_in_reset && core_in_reset && lane_rst_left == 2'b11 && lane_rst_right == 2'b11 && core_rst);
        #20_000;
        ref_running = 1'b1;
        #200_000;
        expect_state("running after the reference returned", !lanes_in_reset && !core_rst && lane_rst_right == 2'b00);
        expect_state($sformatf("one loss counted, %0d", ref_losses), ref_losses == 1);
        expect_state($sformatf("two starts, %0d", starts), starts == 2);

        soft_core_reset = 1'b1;
        #1_000;
        expect_state("soft core reset alone", core_rst && lane_rst_left == 2'b00 && !sys_rst);
        soft_core_reset = 1'b0;
        soft_lane_reset = 1'b1;
        #1_000;
        expect_state("soft lane reset alone", lane_rst_left == 2'b11 && lane_rst_right == 2'b11 && !core_rst);
        soft_lane_reset = 1'b0;
        #1_000;
        expect_state("released again", lane_rst_left == 2'b00 && !core_rst);

        $display("%0d starts, %0d reference losses, %0d errors", starts, ref_losses, errors);
        if (errors != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule

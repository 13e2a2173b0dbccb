// Reset sequencer and clock monitor through reference loss and return

`timescale 1ns / 1ps

module reset_seq_tb;

    localparam int DRAIN_CYCLES = 64;
    localparam int STEP_CYCLES  = 16;
    localparam int FRAME_CYCLES = 30;

    // System cycles from a lost lock to the resets: two synchronizer flops,
    // the state and the request flops, and one cycle of the test's PLL model
    localparam int CAUSE_LIMIT = 6;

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
    bit   lock_drop = 1'b0;
    logic ref_pll_reset;
    logic eclk_stop_left, eclk_stop_right, div_reset_left, div_reset_right;
    time  ref_last = 0;

    initial #1000 sys_locked = 1'b1;

    always @(posedge ref_clk)
        ref_last = $time;

    always @(posedge sys_clk) begin
        if (ref_pll_reset || lock_drop || $time - ref_last > 100)
            ref_locked <= 1'b0;
        else if ($time - ref_last < 100 && !ref_locked)
            ref_locked <= #2000 !ref_pll_reset && !lock_drop && ($time - ref_last < 100);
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

    function automatic bit clocks_stopped();
        return ref_pll_reset || div_reset_left || div_reset_right || eclk_stop_left || eclk_stop_right;
    endfunction

    task automatic expect_state(input string what, input bit condition);
        if (!condition) begin
            $display("ERROR %t: %s", $time, what);
            errors++;
        end
    endtask

    // Drain
    //
    // A drain starts at the edge that shows the lane and core resets
    // requested after RUN without a soft reset, and ends at the edge that
    // shows a clock held. Throughout it the lane and core resets must be
    // asserted and the lane clocks must run, long enough for a command pair
    // to take the stop and end its frame.
    bit     running = 1'b0;
    bit     draining = 1'b0;
    bit     ever_ran = 1'b0;
    int     drain_count = 0;
    int     drains = 0;
    int     drain_lane_edges = 0;
    int     drain_lane_min = 1 << 30;
    bit     drain_reported = 1'b0;
    time    cause_time = 0;
    int     cause_cycles = -1;
    int     cause_max = 0;
    int     config_clock_run = 0;
    int     config_clock_max = 0;

    always @(posedge sys_clk) begin
        bit resets_held;
        bit clocks_held;
        resets_held = lanes_in_reset && core_in_reset && lane_rst_left == 2'b11 && lane_rst_right == 2'b11
                      && core_rst;
        clocks_held = clocks_stopped();

        // Before the first RUN no stretch with the resets held and the
        // clocks running outlasts START
        if (!ever_ran) begin
            config_clock_run = lanes_in_reset && !clocks_held ? config_clock_run + 1 : 0;
            if (config_clock_run > config_clock_max)
                config_clock_max = config_clock_run;
        end

        if (draining) begin
            drain_count++;
            if (drain_count > 2 && !resets_held && !drain_reported) begin
                $display("ERROR %t: lane or core reset not asserted %0d cycles into the drain", $time, drain_count);
                errors++;
                drain_reported = 1'b1;
            end
            if (clocks_held) begin
                draining = 1'b0;
                if (drain_count != DRAIN_CYCLES + 1) begin
                    $display("ERROR %t: drain ended after %0d system cycles, %0d expected (ref_pll_reset %b, div_reset %b, eclk_stop %b)",
                             $time, drain_count - 1, DRAIN_CYCLES, ref_pll_reset, div_reset_left, eclk_stop_left);
                    errors++;
                end
                if (drain_lane_edges < FRAME_CYCLES + 2) begin
                    $display("ERROR %t: %0d lane clock edges in the drain, a frame and the stop's sampling need %0d",
                             $time, drain_lane_edges, FRAME_CYCLES + 2);
                    errors++;
                end
                if (drain_lane_edges < drain_lane_min)
                    drain_lane_min = drain_lane_edges;
            end
        end else if (running && lanes_in_reset && core_in_reset && !soft_lane_reset && !soft_core_reset) begin
            draining         = 1'b1;
            drain_count      = 1;
            drains++;
            drain_lane_edges = 0;
            drain_reported   = 1'b0;
            cause_cycles     = int'(($time - cause_time) / 8);
            if (cause_cycles > cause_max)
                cause_max = cause_cycles;
            if (cause_cycles > CAUSE_LIMIT) begin
                $display("ERROR %t: lane and core resets %0d system cycles after the cause, %0d at most",
                         $time, cause_cycles, CAUSE_LIMIT);
                errors++;
            end
            if (clocks_held) begin
                $display("ERROR %t: drain ended after 0 system cycles, %0d expected (ref_pll_reset %b, div_reset %b, eclk_stop %b)",
                         $time, DRAIN_CYCLES, ref_pll_reset, div_reset_left, eclk_stop_left);
                errors++;
                draining = 1'b0;
            end
        end

        if (!lanes_in_reset && !core_in_reset) begin
            running  = 1'b1;
            ever_ran = 1'b1;
        end else if (!soft_lane_reset && !soft_core_reset) begin
            running = 1'b0;
        end
    end

    always @(posedge lane_free)
        if (draining && !div_reset_left && lane_rst_left == 2'b11)
            drain_lane_edges++;

    // Scenario
    initial begin
        #200_000;
        expect_state("running after power-up", !lanes_in_reset && !core_in_reset && lane_rst_left == 2'b00 && !core_rst);
        expect_state("system out of reset", !sys_rst && !rx_rst0);
        expect_state($sformatf("no drain at configuration, resets held with the clocks running for %0d cycles at most",
                               config_clock_max), config_clock_max <= STEP_CYCLES + 2 && drains == 0);

        #1_000_000;
        expect_state($sformatf("reference frequency %0d", ref_freq), ref_freq >= 39_990 && ref_freq <= 40_010);

        // Reference loss while running
        cause_time  = $time + 100;
        ref_running = 1'b0;
        #3_000;
        expect_state("reference missing", !ref_present);
        expect_state("lanes and core held", lanes_in_reset && core_in_reset && lane_rst_left == 2'b11 && lane_rst_right == 2'b11 && core_rst);
        expect_state("reference PLL held after the drain", ref_pll_reset && div_reset_left && div_reset_right);
        expect_state($sformatf("one drain, %0d", drains), drains == 1);
        #20_000;
        ref_running = 1'b1;
        #200_000;
        expect_state("running after the reference returned", !lanes_in_reset && !core_rst && lane_rst_right == 2'b00);
        expect_state($sformatf("one loss counted, %0d", ref_losses), ref_losses == 1);
        expect_state($sformatf("two starts, %0d", starts), starts == 2);

        // Soft resets alone
        soft_core_reset = 1'b1;
        #1_000;
        expect_state("soft core reset alone", core_rst && lane_rst_left == 2'b00 && !sys_rst && !clocks_stopped());
        soft_core_reset = 1'b0;
        soft_lane_reset = 1'b1;
        #1_000;
        expect_state("soft lane reset alone", lane_rst_left == 2'b11 && lane_rst_right == 2'b11 && !core_rst
                                              && !clocks_stopped());
        soft_lane_reset = 1'b0;
        #1_000;
        expect_state("released again", lane_rst_left == 2'b00 && !core_rst);

        // Reference PLL lock lost with the reference present
        cause_time = $time + 8;
        lock_drop  = 1'b1;
        #2_000;
        expect_state($sformatf("drain after the lock loss, %0d drains", drains), drains == 2 && div_reset_left
                     && !ref_pll_reset);
        lock_drop = 1'b0;
        #50_000;
        expect_state("running after the lock returned", !lanes_in_reset && !core_rst && lane_rst_right == 2'b00);

        // System PLL lock lost while running
        cause_time = $time;
        sys_locked = 1'b0;
        #400;
        sys_locked = 1'b1;
        #2_000;
        expect_state($sformatf("drain after the system reset, %0d drains", drains), drains == 3 && div_reset_left);
        #200_000;
        expect_state("running after the system reset", !lanes_in_reset && !core_rst && lane_rst_left == 2'b00);
        expect_state($sformatf("five starts, one of them the end of the soft lane reset, %0d", starts), starts == 5);

        $display("%0d starts, %0d reference losses, %0d drains of %0d lane clock edges at least, lane and core resets %0d system cycles after the cause at most",
                 starts, ref_losses, drains, drain_lane_min, cause_max);
        $display("resets held with the clocks running for %0d system cycles at most before the first start",
                 config_clock_max);
        $display("%0d errors", errors);
        if (errors != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule

// Register bridge testbench: random accesses across core and system resets
//
// Every access carries its own address, so the core model's log tells which
// accesses ran. An access answered done must have run exactly once with the
// data the core returned, and one answered refused or timed out must never
// run, not even after the test drains. Directed cases put a write and a read
// inside a core reset and in the first system cycle after it ends.
`timescale 1ns/1ps
module bridge_tb;

    int failures = 0, checks = 0;

    // clocks, periods from plusargs to vary the ratio
    real sys_half = 4.0, core_half = 6.25;
    logic sys_clk = 0, core_clk = 0;
    initial begin
        if ($value$plusargs("core_half=%f", core_half)) ;
        forever #(sys_half) sys_clk = !sys_clk;
    end
    initial forever #(core_half) core_clk = !core_clk;

    // resets as the sequencer makes them
    logic sys_rst = 1, core_held = 1;
    logic [2:0] core_chain = 3'b111;
    logic core_rst;
    always @(posedge core_clk or posedge core_held)
        if (core_held) core_chain <= 3'b111;
        else core_chain <= {core_chain[1:0], 1'b0};
    assign core_rst = core_chain[2];

    // bridge
    logic        access_valid = 0, access_write = 0;
    logic [15:0] access_address = 0;
    logic [31:0] access_wdata = 0;
    logic        access_done;
    logic [2:0]  access_status;
    logic [31:0] access_rdata;
    logic        req, we, ack, err;
    logic [15:0] addr;
    logic [31:0] wdata, rdata;

    reg_bridge #(.TIMEOUT_CYCLES(400)) dut (.*);

    // core register model: runs an access when it answers, forgets on reset
    logic [31:0] core_memory [16];
    logic        pending = 0, pending_we;
    logic [15:0] pending_addr;
    logic [31:0] pending_wdata;
    int          pending_delay;
    int          executed [int];
    logic [31:0] executed_data [int];
    int          stall_until = 0;

    always @(posedge core_clk) begin
        ack <= 0;
        err <= 0;
        if (core_rst) begin
            pending <= 0;
            for (int i = 0; i < 16; i++) core_memory[i] <= 32'h0;
        end else if (req) begin
            pending       <= 1;
            pending_we    <= we;
            pending_addr  <= addr;
            pending_wdata <= wdata;
            pending_delay <= $urandom_range(0, 5);
            if (pending) begin
                $display("FAIL core request while one is pending");
                failures++;
            end
        end else if (pending && pending_delay == 0 && $time >= stall_until) begin
            pending <= 0;
            executed[pending_addr] = executed.exists(pending_addr) ? executed[pending_addr] + 1 : 1;
            if (pending_addr[3:0] == 4'hF) begin
                err <= 1;
                executed_data[pending_addr] = 32'h0;
            end else begin
                ack <= 1;
                if (pending_we) begin
                    core_memory[pending_addr[3:0]] <= pending_wdata;
                    executed_data[pending_addr] = pending_wdata;
                end else begin
                    rdata <= core_memory[pending_addr[3:0]] ^ {16'h0, pending_addr};
                    executed_data[pending_addr] = core_memory[pending_addr[3:0]] ^ {16'h0, pending_addr};
                end
            end
        end else if (pending && pending_delay != 0) begin
            pending_delay <= pending_delay - 1;
        end
    end

    // access log
    int          next_id = 0;
    int          status_of [int];
    logic [31:0] data_of [int];
    logic        write_of [int];
    logic [31:0] wdata_of [int];
    int          count_of_status [8];
    string       plant = "";

    // Run one access from a falling edge. Status -1 means a system reset lost it.
    task automatic run_access(input logic write, output int status, output int id);
        int cycles;
        id = next_id++;
        access_valid   = 1;
        access_write   = write;
        access_address = 16'h1000 | 16'(id % 61440);
        access_wdata   = $urandom();
        write_of[id]   = write;
        cycles = 0;
        @(negedge sys_clk);
        wdata_of[id] = access_wdata;
        while (!access_done && !sys_rst) begin
            @(negedge sys_clk);
            cycles++;
        end
        access_valid = 0;
        if (sys_rst) begin
            status = -1;
        end else begin
            status = access_status;
            data_of[id] = access_rdata;
        end
        status_of[id] = status;
        if (status >= 0) count_of_status[status]++;
    endtask

    // checks at the end
    task automatic check_all();
        foreach (status_of[id]) begin
            int key = 32'h1000 | (id % 61440);
            int runs = executed.exists(key) ? executed[key] : 0;
            checks++;
            case (status_of[id])
                0: begin
                    if (runs != 1) begin
                        $display("FAIL access %0d done but ran %0d times", id, runs);
                        failures++;
                    end else if (!write_of[id] && data_of[id] != executed_data[key]) begin
                        $display("FAIL access %0d read %h, core returned %h", id, data_of[id],
                                 executed_data[key]);
                        failures++;
                    end
                end
                1: if (runs != 1 || key[3:0] != 4'hF) begin
                    $display("FAIL access %0d bad address status, ran %0d times", id, runs);
                    failures++;
                end
                2, 3: if (runs != 0) begin
                    $display("FAIL access %0d status %0d but ran %0d times", id, status_of[id], runs);
                    failures++;
                end
                -1: if (runs > 1) begin
                    $display("FAIL access %0d lost but ran %0d times", id, runs);
                    failures++;
                end
                default: begin
                    $display("FAIL access %0d status %0d", id, status_of[id]);
                    failures++;
                end
            endcase
        end
    endtask

    // A refusal during a held core reset must come at once.
    task automatic refused_at_once(input logic write);
        int status, id;
        time start = $time;
        run_access(write, status, id);
        checks++;
        if (status != 2 || $time - start > 6 * 2 * sys_half) begin
            $display("FAIL access %0d in core reset: status %0d after %0t", id, status, $time - start);
            failures++;
        end
    endtask

    // Without resets every access must be answered done.
    task automatic quiet_traffic(input int count);
        int status, id;
        for (int i = 0; i < count; i++) begin
            run_access($urandom_range(0, 1) == 1, status, id);
            checks++;
            if (status != 0 && !(status == 1 && id % 16 == 15)) begin
                $display("FAIL quiet access %0d status %0d", id, status);
                failures++;
            end
        end
    endtask

    // background core resets
    logic random_resets = 0;
    initial begin
        forever begin
            @(negedge sys_clk);
            if (random_resets && $urandom_range(0, 299) == 0) begin
                core_held = 1;
                repeat ($urandom_range(0, 1) ? 1 : $urandom_range(2, 80)) @(negedge sys_clk);
                core_held = 0;
            end
        end
    end

    initial begin
        int status, id;
        if ($value$plusargs("plant=%s", plant)) ;
        repeat (20) @(negedge sys_clk);
        sys_rst = 0;
        repeat (10) @(negedge sys_clk);
        core_held = 0;
        repeat (20) @(negedge sys_clk);

        quiet_traffic(200);

        // directed: inside a core reset and in the first cycle after it ends
        for (int round = 0; round < 20; round++) begin
            core_held = 1;
            repeat (8 + round) @(negedge sys_clk);
            refused_at_once(1);
            refused_at_once(0);
            core_held = 0;
            run_access(1, status, id);
            run_access(0, status, id);
            wait (!core_rst);
            @(negedge sys_clk);
            run_access(1, status, id);
            run_access(0, status, id);
            repeat (round) @(negedge sys_clk);
        end

        // directed: a core reset catches an access inside the core
        for (int round = 0; round < 30; round++) begin
            fork
                run_access(round % 2 == 0, status, id);
                begin
                    repeat (2 + round % 10) @(negedge core_clk);
                    core_held = 1;
                    repeat (1 + round % 3) @(negedge sys_clk);
                    core_held = 0;
                end
            join
            wait (!core_rst);
            repeat (10) @(negedge sys_clk);
        end

        // directed: a slow core runs into the time-out
        stall_until = $time + 8000;
        run_access(1, status, id);
        checks++;
        if (status != 3) begin
            $display("FAIL stalled access %0d status %0d, expected 3", id, status);
            failures++;
        end
        core_held = 1;
        repeat (40) @(negedge sys_clk);
        core_held = 0;
        wait ($time > stall_until);
        wait (!core_rst);
        repeat (20) @(negedge sys_clk);

        // directed: a request caught by a core reset that outlasts the time-out
        for (int round = 0; round < 4; round++) begin
            fork
                run_access(round % 2 == 0, status, id);
                begin
                    repeat (1 + round) @(negedge sys_clk);
                    core_held = 1;
                    repeat (600) @(negedge sys_clk);
                    core_held = 0;
                end
            join
            wait (!core_rst);
            repeat (20) @(negedge sys_clk);
            checks++;
            if (status > 3) begin
                $display("FAIL access %0d under a long core reset: status %0d", id, status);
                failures++;
            end
        end

        // random traffic under random core and system resets
        random_resets = 1;
        for (int i = 0; i < 3000; i++) begin
            if ($urandom_range(0, 499) == 0) begin
                fork
                    run_access($urandom_range(0, 1), status, id);
                    begin
                        repeat ($urandom_range(1, 20)) @(negedge sys_clk);
                        sys_rst = 1;
                        repeat ($urandom_range(1, 4)) @(negedge sys_clk);
                        sys_rst = 0;
                    end
                join
                run_access($urandom_range(0, 1), status, id);
            end else begin
                run_access($urandom_range(0, 1), status, id);
            end
            repeat ($urandom_range(0, 3)) @(negedge sys_clk);
        end
        random_resets = 0;
        core_held = 0;
        repeat (2000) @(negedge core_clk);
        quiet_traffic(100);

        if (plant == "read_data")
            foreach (status_of[i])
                if (status_of[i] == 0 && !write_of[i] && plant == "read_data") begin
                    data_of[i] = data_of[i] ^ 32'h1;
                    plant = "done";
                end
        check_all();
        $display("statuses: done %0d, bad address %0d, refused %0d, timed out %0d",
                 count_of_status[0], count_of_status[1], count_of_status[2], count_of_status[3]);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0 && count_of_status[2] > 0 && count_of_status[0] > 0) $display("PASS");
        else begin
            $display("FAIL");
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL time-out of the testbench");
        $fatal(1);
    end

endmodule

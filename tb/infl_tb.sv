`timescale 1ns/1ps

module infl_tb;

    // Register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_JOB_LENGTH = 12'h008;
    localparam logic [11:0] ADDR_JOB_CONFIG = 12'h00C;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_END_POSITION = 12'h014;
    localparam logic [11:0] ADDR_OUTPUT_BYTES = 12'h018;
    localparam logic [11:0] ADDR_RESTARTS = 12'h01C;
    localparam logic [11:0] ADDR_JOB_CYCLES = 12'h020;
    localparam logic [11:0] ADDR_BIST_RESULT = 12'h024;
    localparam logic [11:0] ADDR_HISTORY_BYTES = 12'h028;

    localparam logic [31:0] ID_VALUE = 32'h494E_464C;

    localparam logic [31:0] CONTROL_START = 32'h1;
    localparam logic [31:0] CONTROL_BIST_START = 32'h2;
    localparam logic [31:0] CONFIG_START_BIT = 32'h007;
    localparam logic [31:0] CONFIG_HEADER = 32'h100;
    localparam logic [31:0] CONFIG_NEW_STREAM = 32'h200;
    localparam logic [31:0] CONFIG_FIELDS = 32'h307;
    localparam logic [31:0] LENGTH_FIELD = 32'h7FFF;

    localparam logic [31:0] STATUS_BUSY = 32'h0001;
    localparam logic [31:0] STATUS_DONE = 32'h0002;
    localparam logic [31:0] STATUS_ERROR = 32'h0004;
    localparam logic [31:0] STATUS_TABLES_VALID = 32'h0100;
    localparam logic [31:0] STATUS_BIST_BUSY = 32'h0200;
    localparam logic [31:0] STATUS_BIST_DONE = 32'h0400;
    localparam logic [31:0] STATUS_START_IGNORED = 32'h1000;
    localparam logic [31:0] STATUS_FINAL_BLOCK = 32'h2000;

    localparam int ERROR_BAD_LENGTH = 1;
    localparam int ERROR_NO_TABLES = 2;
    localparam int ERROR_BAD_HEADER_LAST = 5;

    localparam int FLAG_FINAL_BLOCK = 0;
    localparam int FLAG_TABLES_VALID = 1;
    localparam int FLAG_RESTART = 2;
    localparam int FLAG_RESTART_COUNT = 3;

    // Case store sizes
    localparam int JOB_LINES = 1 + 8 * 2048;
    localparam int INPUT_WORDS = 32768;
    localparam int OUTPUT_BYTES = 2097152;
    localparam int ENTRIES = 4096;

    localparam real REG_PERIOD_NS = 5.0;
    localparam int STALL_LIMIT = 20000;
    localparam int REG_WAIT_LIMIT = 64;
    localparam int HISTORY_LIMIT = 32768;
    localparam int PEAK_CYCLE_LIMIT = 50000;
    // Well after the header reads a one-word job's only word, and well before its first table write,
    // some 400 cycles on for 316 code lengths
    localparam int TEST_MODE_DELAY = 96;
    localparam real SUSTAINED_MINIMUM = 3.2;

    typedef struct packed {
        logic [31:0] length;
        logic [31:0] config_value;
        logic [31:0] in_first;
        logic [31:0] out_bytes;
        logic [31:0] out_first;
        logic [31:0] error_code;
        logic [31:0] end_position;
        logic [31:0] flags;
        logic [31:0] number;
    } job_t;

    // Pins
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_ready;
    logic [127:0] in_data = '0;
    logic out_valid;
    logic out_ready = 1'b0;
    logic [63:0] out_data;
    logic [7:0] out_keep;
    logic out_last;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [20:0] scan_in = '0;
    logic [20:0] scan_out;

    infl dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_keep  (out_keep),
        .out_last  (out_last),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run settings
    real clk_period_ns = 1.25;
    longint max_cycles = 600000;
    int unsigned seed = 1;
    string case_folder = "tests/cases";
    string test_list = "fixed";
    string traffic = "both";
    string jobs_suite = "dynamic";
    bit verbose = 1'b0;

    // Verdict
    int error_count = 0;
    bit finished = 1'b0;
    string context_text = "start";

    // Random streams, one for each user so that traffic does not shift the test choices
    logic [31:0] source_random = 32'h1;
    logic [31:0] sink_random = 32'h2;
    logic [31:0] test_random = 32'h3;

    // Case store
    logic [31:0] job_table [0:JOB_LINES-1];
    logic [127:0] input_store [0:INPUT_WORDS-1];
    logic [7:0] output_store [0:OUTPUT_BYTES-1];
    int job_count = 0;
    string suite_name = "";

    // Jobs handed to the design, in START order
    job_t entry_job [0:ENTRIES-1];
    int entry_in_words [0:ENTRIES-1];
    int entry_out_words [0:ENTRIES-1];
    int entry_in_taken [0:ENTRIES-1];
    int entry_out_taken [0:ENTRIES-1];
    longint entry_first_in [0:ENTRIES-1];
    longint entry_last_in [0:ENTRIES-1];
    longint entry_last_out [0:ENTRIES-1];
    longint entry_start_raise [0:ENTRIES-1];
    longint entry_start_ack [0:ENTRIES-1];
    longint entry_done_ack [0:ENTRIES-1];
    int queued_count = 0;
    int started_count = 0;
    int source_entry = 0;
    int source_word = 0;
    int sink_entry = 0;
    int hold_entry = -1;
    int hold_word = 0;
    bit source_hold = 1'b0;

    // Traffic shaping
    bit traffic_random = 1'b0;
    bit idle_junk = 1'b0;
    bit source_on = 1'b1;
    int source_run = 0;
    bit sink_on = 1'b1;
    int sink_run = 0;

    // Stream monitor state
    bit monitors_on = 1'b0;
    bit presenting_word = 1'b0;
    bit stalled = 1'b0;
    logic [63:0] stalled_data = '0;
    logic [7:0] stalled_keep = '0;
    logic stalled_last = 1'b0;
    longint cycle = 0;
    longint reg_cycle = 0;
    longint last_progress_cycle = 0;

    // Reset bookkeeping
    int core_reset_count = 0;
    int core_reset_edges = 0;
    realtime core_reset_fall_time = 0.0;
    longint core_reset_rise_cycle = 0;
    int reg_reset_falls = 0;
    int reg_reset_edges = 0;
    bit polls_paused = 1'b0;

    // Register port
    bit reg_lock = 1'b0;
    bit previous_ack = 1'b0;

    // What the registers must hold between jobs
    bit expect_done = 1'b0;
    int expect_code = 0;
    bit expect_tables = 1'b0;
    bit expect_final = 1'b0;
    bit expect_bist_done = 1'b0;
    bit expect_start_ignored = 1'b0;
    int history_bytes = 0;
    bit history_known = 1'b1;
    logic [31:0] last_results [0:3];

    // Figures of a measured pass
    longint measure_first_in = -1;
    longint measure_last_out = -1;
    longint measure_bytes = 0;
    realtime first_out_time = -1.0;
    realtime last_out_time = 0.0;
    longint words_in = 0;
    longint words_out = 0;

    // Messages and verdict
    function automatic void finish_bench();
        if (finished)
            return;
        finished = 1'b1;
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors, first one above", error_count);
        $finish;
    endfunction

    function automatic void error(input string text);
        error_count++;
        if (error_count <= 25)
            $display("ERROR at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, context_text, text);
        if (error_count == 25)
            $display("ERROR: later errors are counted but not shown");
        if (error_count >= 200)
            finish_bench();
    endfunction

    function automatic void note(input string text);
        if (verbose)
            $display("%0.3f ns: %s", $realtime, text);
    endfunction

    function automatic logic [31:0] next_random(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int test_choice(input int range);
        logic [31:0] value;
        value = next_random(test_random);
        return int'(value % range);
    endfunction

    // Clocks
    task automatic run_clocks();
        fork
            forever begin
                #(clk_period_ns / 2.0);
                clk = ~clk;
            end
            begin
                // Offset so that no reg_clk edge meets a clk edge
                #0.7;
                forever begin
                    #(REG_PERIOD_NS / 2.0);
                    reg_clk = ~reg_clk;
                end
            end
        join_none
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n)
            core_reset_edges = core_reset_edges + 1;
    end

    always @(posedge reg_clk) begin
        reg_cycle = reg_cycle + 1;
        if (!reg_rst_n)
            reg_reset_edges = reg_reset_edges + 1;
    end

    // Resets

    // A core reset ends every job at once, so the bench drops what it owed and clears what it expects
    always @(negedge rst_n) begin
        core_reset_count = core_reset_count + 1;
        core_reset_edges = 0;
        core_reset_fall_time = $realtime;
        started_count = queued_count;
        source_entry = queued_count;
        source_word = 0;
        sink_entry = queued_count;
        hold_entry = -1;
        stalled = 1'b0;
        expect_done = 1'b0;
        expect_code = 0;
        expect_tables = 1'b0;
        expect_final = 1'b0;
        expect_bist_done = 1'b0;
        expect_start_ignored = 1'b0;
        history_bytes = 0;
        history_known = 1'b1;
        last_progress_cycle = cycle;
    end

    always @(posedge rst_n)
        core_reset_rise_cycle = cycle;

    always @(negedge reg_rst_n) begin
        reg_reset_falls = reg_reset_falls + 1;
        reg_reset_edges = 0;
    end

    // Rises just after a rising edge, so that an access raised at the next falling edge is in the first cycle
    task automatic core_reset_pulse(input int cycles);
        rst_n = 1'b0;
        #(cycles * clk_period_ns);
        @(posedge clk);
        #0.05;
        rst_n = 1'b1;
    endtask

    task automatic register_reset_pulse(input int cycles);
        reg_rst_n = 1'b0;
        #(cycles * REG_PERIOD_NS);
        @(posedge reg_clk);
        #0.05;
        reg_rst_n = 1'b1;
    endtask

    task automatic both_resets_pulse(input int core_cycles, input int register_cycles);
        fork
            core_reset_pulse(core_cycles);
            register_reset_pulse(register_cycles);
        join
    endtask

    task automatic reset_all();
        fork
            core_reset_pulse(16);
            register_reset_pulse(16);
            begin
                #(4 * REG_PERIOD_NS);
                monitors_on = 1'b1;
            end
        join
        repeat (4) @(posedge reg_clk);
    endtask

    // Stream side: driven on the falling edge, sampled a quarter period later
    function automatic void advance_source();
        while (source_entry < queued_count && source_word >= entry_in_words[source_entry]) begin
            source_entry++;
            source_word = 0;
        end
    endfunction

    function automatic void advance_sink();
        while (sink_entry < started_count && entry_out_taken[sink_entry] >= entry_out_words[sink_entry])
            sink_entry++;
    endfunction

    function automatic bit entry_complete(input int entry);
        return entry_in_taken[entry] >= entry_in_words[entry] && entry_out_taken[entry] >= entry_out_words[entry];
    endfunction

    function automatic bit job_running();
        advance_source();
        advance_sink();
        return source_entry < started_count || sink_entry < started_count;
    endfunction

    function automatic void shape_traffic();
        logic [31:0] value;
        if (source_run == 0) begin
            value = next_random(source_random);
            source_on = !source_on;
            source_run = source_on ? 1 + int'(value % 24) : 1 + int'(value % 10);
        end
        source_run--;
        if (sink_run == 0) begin
            value = next_random(sink_random);
            sink_on = !sink_on;
            // Now and then a long stall, so that the token buffers fill and the lanes stall
            if (sink_on)
                sink_run = 1 + int'(value % 40);
            else if (value[31:28] == 4'd0)
                sink_run = 200 + int'(value % 800);
            else
                sink_run = 1 + int'(value % 12);
        end
        sink_run--;
    endfunction

    task automatic drive_streams();
        logic [31:0] junk;
        bit owed;
        advance_source();
        owed = source_entry < started_count;
        junk = next_random(source_random);
        if (traffic_random)
            shape_traffic();
        presenting_word = 1'b0;
        in_valid = 1'b0;
        in_data = {4{junk}};
        if (source_entry < queued_count && !source_hold && !(source_entry == hold_entry && source_word == hold_word)) begin
            if (!traffic_random || source_on) begin
                presenting_word = 1'b1;
                in_valid = 1'b1;
                in_data = input_store[entry_job[source_entry].in_first + source_word];
            end
        end else if (!owed && idle_junk && junk[5]) begin
            in_valid = 1'b1;
        end
        out_ready = traffic_random ? sink_on : 1'b1;
    endtask

    task automatic take_input();
        int entry;
        entry = source_entry;
        if (entry_in_taken[entry] == 0)
            entry_first_in[entry] = cycle + 1;
        entry_in_taken[entry]++;
        entry_last_in[entry] = cycle + 1;
        source_word++;
        words_in++;
        last_progress_cycle = cycle;
        if (measure_first_in < 0)
            measure_first_in = cycle + 1;
    endtask

    task automatic take_output();
        int entry;
        int word;
        int words;
        int count;
        job_t job;
        logic [63:0] expected_data;
        logic [7:0] expected_keep;
        bit expected_last;
        advance_sink();
        if (sink_entry >= started_count) begin
            error($sformatf("output word taken with no job output owed (data %h keep %h last %0d)", out_data, out_keep, out_last));
            return;
        end
        entry = sink_entry;
        job = entry_job[entry];
        word = entry_out_taken[entry];
        words = entry_out_words[entry];
        count = int'(job.out_bytes) - 8 * word;
        if (count > 8)
            count = 8;
        expected_data = '0;
        expected_keep = '0;
        for (int b = 0; b < count; b++) begin
            expected_data[8*b +: 8] = output_store[job.out_first + 8 * word + b];
            expected_keep[b] = 1'b1;
        end
        expected_last = word == words - 1;
        if (out_keep !== expected_keep || out_last !== expected_last)
            error($sformatf("%s job %0d word %0d of %0d: out_keep %h out_last %0d, expected %h and %0d",
                            suite_name, job.number, word, words, out_keep, out_last, expected_keep, expected_last));
        else if (out_data !== expected_data)
            error($sformatf("%s job %0d word %0d of %0d: out_data %h, expected %h",
                            suite_name, job.number, word, words, out_data, expected_data));
        entry_out_taken[entry]++;
        words_out++;
        entry_last_out[entry] = cycle + 1;
        last_progress_cycle = cycle;
        measure_last_out = cycle + 1;
        if (first_out_time < 0.0)
            first_out_time = $realtime;
        last_out_time = $realtime;
    endtask

    task automatic sample_streams();
        bit owed;
        advance_source();
        advance_sink();
        owed = source_entry < started_count;
        if (!rst_n) begin
            if (monitors_on && core_reset_edges >= 3 && (in_ready || out_valid))
                error($sformatf("in_ready %0d, out_valid %0d on the %0d-th clk edge of a core reset", in_ready, out_valid, core_reset_edges));
            stalled = 1'b0;
            return;
        end
        if (!monitors_on)
            return;

        // Input
        if (in_ready && !owed)
            error($sformatf("in_ready high with no input word owed (in_valid %0d)", in_valid));
        else if (in_valid && in_ready)
            take_input();

        // Output
        if (stalled) begin
            if (!out_valid)
                error("out_valid fell without a transfer");
            else if (out_data !== stalled_data || out_keep !== stalled_keep || out_last !== stalled_last)
                error($sformatf("output changed while stalled: data %h keep %h last %0d, was %h %h %0d",
                                out_data, out_keep, out_last, stalled_data, stalled_keep, stalled_last));
        end
        if (out_valid && out_ready)
            take_output();
        else if (out_valid && sink_entry >= started_count)
            error("out_valid high with no job output owed");
        stalled = out_valid && !out_ready;
        stalled_data = out_data;
        stalled_keep = out_keep;
        stalled_last = out_last;

        // Watchdogs
        if (job_running() && cycle - last_progress_cycle > STALL_LIMIT) begin
            error($sformatf("no stream transfer for %0d cycles: job entry %0d, input %0d of %0d words, output %0d of %0d words, in_ready %0d out_valid %0d",
                            STALL_LIMIT, sink_entry < started_count ? sink_entry : source_entry,
                            entry_in_taken[source_entry], entry_in_words[source_entry],
                            entry_out_taken[sink_entry], entry_out_words[sink_entry], in_ready, out_valid));
            finish_bench();
        end
        if (cycle > max_cycles) begin
            error($sformatf("watchdog: run passed %0d clk cycles", max_cycles));
            finish_bench();
        end
    endtask

    initial begin : stream_side
        forever begin
            @(negedge clk);
            drive_streams();
            #(clk_period_ns / 4.0);
            sample_streams();
        end
    end

    // Register port
    initial begin : register_monitor
        forever begin
            @(negedge reg_clk);
            #(REG_PERIOD_NS / 4.0);
            if (monitors_on) begin
                if (reg_ack && previous_ack)
                    error("reg_ack high for two reg_clk cycles");
                if (!reg_ack && reg_rdata != '0)
                    error($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
                // An ack that was under way may still show in the first edges of a register reset
                if (reg_ack && !reg_req && (reg_rst_n || reg_reset_edges >= 3))
                    error("reg_ack with no request");
                if (reg_ack && !reg_rst_n && reg_reset_edges >= 3)
                    error("reg_ack high during a register reset");
                if (reg_ack && !rst_n && $realtime - core_reset_fall_time > 3 * clk_period_ns + 3 * REG_PERIOD_NS)
                    error("reg_ack high during a core reset");
            end
            previous_ack = reg_ack;
        end
    end

    // Drops the request in the cycle after reg_ack is seen. A register reset that falls during the access
    // abandons it, and start_entry marks a job as started when its START request is raised.
    task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int start_entry,
                                   output logic [31:0] read_data, output bit acked, output longint raise_cycle, output longint ack_cycle);
        int falls;
        int waited;
        while (reg_lock)
            @(negedge reg_clk);
        reg_lock = 1'b1;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = write ? data : next_random(test_random);
        raise_cycle = cycle;
        ack_cycle = cycle;
        if (start_entry >= 0)
            started_count = start_entry + 1;
        falls = reg_reset_falls;
        acked = 1'b0;
        read_data = '0;
        waited = 0;
        forever begin
            #(REG_PERIOD_NS / 4.0);
            if (reg_reset_falls != falls)
                break;
            if (reg_ack) begin
                acked = 1'b1;
                read_data = reg_rdata;
                ack_cycle = cycle;
                break;
            end
            if (rst_n && reg_rst_n)
                waited++;
            if (waited > REG_WAIT_LIMIT) begin
                error($sformatf("no reg_ack within %0d reg_clk cycles for %s of address %h", REG_WAIT_LIMIT, write ? "a write" : "a read", address));
                finish_bench();
            end
            @(negedge reg_clk);
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_lock = 1'b0;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit acked;
        longint raise_cycle;
        longint ack_cycle;
        register_access(1'b1, address, data, -1, ignored, acked, raise_cycle, ack_cycle);
        if (!acked)
            error($sformatf("write of %h to %h got no reg_ack", data, address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit acked;
        longint raise_cycle;
        longint ack_cycle;
        register_access(1'b0, address, '0, -1, data, acked, raise_cycle, ack_cycle);
        if (!acked)
            error($sformatf("read of %h got no reg_ack", address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            error($sformatf("%s (address %h) reads %h, expected %h", what, address, value, expected));
    endtask

    // Expected register values
    function automatic logic [31:0] idle_status();
        logic [31:0] value;
        value = '0;
        if (expect_done)
            value |= STATUS_DONE;
        if (expect_code != 0)
            value |= STATUS_ERROR;
        value |= 32'(expect_code) << 4;
        if (expect_tables)
            value |= STATUS_TABLES_VALID;
        if (expect_bist_done)
            value |= STATUS_BIST_DONE;
        if (expect_start_ignored)
            value |= STATUS_START_IGNORED;
        if (expect_final)
            value |= STATUS_FINAL_BLOCK;
        return value;
    endfunction

    // The header may rewrite TABLES_VALID and FINAL_BLOCK at any time in a job, so those two are left out
    function automatic logic [31:0] running_status();
        logic [31:0] value;
        value = STATUS_BUSY;
        if (expect_bist_done)
            value |= STATUS_BIST_DONE;
        if (expect_start_ignored)
            value |= STATUS_START_IGNORED;
        return value;
    endfunction

    task automatic expect_status(input logic [31:0] expected, input logic [31:0] ignored_bits, input string what);
        logic [31:0] value;
        reg_read(ADDR_STATUS, value);
        if ((value & ~ignored_bits) !== (expected & ~ignored_bits))
            error($sformatf("%s is %s, expected %s", what, status_text(value), status_text(expected)));
    endtask

    function automatic string status_text(input logic [31:0] value);
        return $sformatf("%h (BUSY %0d DONE %0d ERROR %0d CODE %0d TABLES_VALID %0d BIST_BUSY %0d BIST_DONE %0d BIST_FAIL %0d START_IGNORED %0d FINAL_BLOCK %0d)",
                         value, value[0], value[1], value[2], value[7:4], value[8], value[9], value[10], value[11], value[12], value[13]);
    endfunction

    task automatic check_reset_values(input string when);
        logic [11:0] address;
        for (int register = 0; register <= 10; register++) begin
            address = 12'(4 * register);
            reg_expect(address, address == ADDR_ID ? ID_VALUE : '0, $sformatf("register after %s", when));
        end
    endtask

    // Case files
    task automatic load_suite(input string suite);
        string path;
        int file;
        string kinds [3];
        kinds[0] = "jobs";
        kinds[1] = "in";
        kinds[2] = "out";
        for (int k = 0; k < 3; k++) begin
            path = $sformatf("%s/%s.%s.hex", case_folder, suite, kinds[k]);
            file = $fopen(path, "r");
            if (file == 0) begin
                error($sformatf("case file %s is missing", path));
                finish_bench();
            end
            $fclose(file);
        end
        for (int i = 0; i < JOB_LINES; i++)
            job_table[i] = '0;
        for (int i = 0; i < INPUT_WORDS; i++)
            input_store[i] = '0;
        for (int i = 0; i < OUTPUT_BYTES; i++)
            output_store[i] = '0;
        $readmemh($sformatf("%s/%s.jobs.hex", case_folder, suite), job_table);
        $readmemh($sformatf("%s/%s.in.hex", case_folder, suite), input_store);
        $readmemh($sformatf("%s/%s.out.hex", case_folder, suite), output_store);
        suite_name = suite;
        job_count = int'(job_table[0]);
        if (job_count < 1 || job_count > (JOB_LINES - 1) / 8) begin
            error($sformatf("suite %s gives %0d jobs", suite, job_count));
            finish_bench();
        end
        for (int j = 0; j < job_count; j++) begin
            job_t job;
            job = case_job(j);
            if (job.in_first + input_words_of(job) > INPUT_WORDS || job.out_first + job.out_bytes > OUTPUT_BYTES) begin
                error($sformatf("suite %s job %0d reaches past the bench's case store", suite, j));
                finish_bench();
            end
        end
        note($sformatf("suite %s: %0d jobs", suite, job_count));
    endtask

    function automatic job_t case_job(input int number);
        job_t job;
        int base;
        base = 1 + 8 * number;
        job.length = job_table[base];
        job.config_value = job_table[base + 1];
        job.in_first = job_table[base + 2];
        job.out_bytes = job_table[base + 3];
        job.out_first = job_table[base + 4];
        job.error_code = job_table[base + 5];
        job.end_position = job_table[base + 6];
        job.flags = job_table[base + 7];
        job.number = 32'(number);
        return job;
    endfunction

    function automatic int input_words_of(input job_t job);
        if (job.error_code == ERROR_BAD_LENGTH)
            return 0;
        return int'((job.length + 15) / 16);
    endfunction

    function automatic int output_words_of(input job_t job);
        if (job.error_code == ERROR_BAD_LENGTH)
            return 0;
        if (job.out_bytes == 0)
            return 1;
        return int'((job.out_bytes + 7) / 8);
    endfunction

    function automatic bit self_contained(input job_t job);
        return (job.config_value & (CONFIG_HEADER | CONFIG_NEW_STREAM)) == (CONFIG_HEADER | CONFIG_NEW_STREAM)
               && job.error_code != ERROR_BAD_LENGTH;
    endfunction

    // A self-contained job of middling size for the tests that need traffic: long enough to be caught
    // mid-job, short enough to run a dozen times
    function automatic int traffic_job();
        int best;
        longint size;
        longint best_size;
        best = -1;
        best_size = 0;
        for (int j = 0; j < job_count; j++) begin
            size = longint'(case_job(j).out_bytes) + longint'(case_job(j).length) - 12000;
            if (size < 0)
                size = -size;
            if (self_contained(case_job(j)) && (best < 0 || size < best_size)) begin
                best = j;
                best_size = size;
            end
        end
        return best;
    endfunction

    // The smallest self-contained job not in the first taken entries of chosen
    function automatic int small_job(input int chosen [4], input int taken);
        int best;
        bit used;
        best = -1;
        for (int j = 0; j < job_count; j++) begin
            used = 1'b0;
            for (int k = 0; k < taken; k++)
                used |= chosen[k] == j;
            if (self_contained(case_job(j)) && !used
                && (best < 0 || case_job(j).out_bytes + case_job(j).length < case_job(best).out_bytes + case_job(best).length))
                best = j;
        end
        return best < 0 && taken > 0 ? chosen[0] : best;
    endfunction

    function automatic int first_self_contained(input int from);
        for (int j = from; j < job_count; j++)
            if (self_contained(case_job(j)))
                return j;
        for (int j = 0; j < from && j < job_count; j++)
            if (self_contained(case_job(j)))
                return j;
        return -1;
    endfunction

    // A job on the given words that must end with NO_TABLES
    function automatic job_t without_tables(input job_t job);
        job_t made;
        made = job;
        made.config_value = job.config_value & ~(CONFIG_HEADER | CONFIG_NEW_STREAM);
        made.out_bytes = 0;
        made.error_code = ERROR_NO_TABLES;
        made.end_position = made.config_value & CONFIG_START_BIT;
        made.flags = expect_final ? 32'h1 : 32'h0;
        if (made.length == 0 || made.length > 16384)
            made.length = 16;
        return made;
    endfunction

    function automatic job_t bad_length(input logic [31:0] length, input logic [31:0] config_value);
        job_t made;
        made = '0;
        made.length = length;
        made.config_value = config_value;
        made.error_code = ERROR_BAD_LENGTH;
        made.end_position = config_value & CONFIG_START_BIT;
        made.flags = (expect_final ? 32'h1 : 32'h0) | (expect_tables ? 32'h2 : 32'h0);
        made.number = 32'hFFFF_FFFF;
        return made;
    endfunction

    // Jobs
    task automatic prepare_job(input job_t job, output int entry);
        if (queued_count >= ENTRIES) begin
            error("more jobs than the bench can track");
            finish_bench();
        end
        reg_write(ADDR_JOB_LENGTH, job.length);
        reg_write(ADDR_JOB_CONFIG, job.config_value);
        entry = queued_count;
        entry_job[entry] = job;
        entry_in_words[entry] = input_words_of(job);
        entry_out_words[entry] = output_words_of(job);
        entry_in_taken[entry] = 0;
        entry_out_taken[entry] = 0;
        entry_first_in[entry] = 0;
        entry_last_in[entry] = 0;
        entry_last_out[entry] = 0;
        entry_done_ack[entry] = 0;
        queued_count = entry + 1;
    endtask

    task automatic start_job(input int entry, input logic [31:0] control);
        logic [31:0] ignored;
        bit acked;
        longint raise_cycle;
        longint ack_cycle;
        if (entry != started_count)
            error($sformatf("job entry %0d started out of order", entry));
        context_text = $sformatf("%s job %0d", suite_name, entry_job[entry].number);
        register_access(1'b1, ADDR_CONTROL, control, entry, ignored, acked, raise_cycle, ack_cycle);
        if (!acked)
            error("START got no reg_ack");
        entry_start_raise[entry] = raise_cycle;
        entry_start_ack[entry] = ack_cycle;
        expect_done = 1'b0;
        expect_code = 0;
        expect_start_ignored = (control & CONTROL_BIST_START) != 0;
        last_progress_cycle = cycle;
    endtask

    task automatic apply_job_end(input job_t job);
        expect_done = 1'b1;
        expect_code = int'(job.error_code);
        expect_tables = job.flags[FLAG_TABLES_VALID];
        expect_final = job.flags[FLAG_FINAL_BLOCK];
        // A job that fails before decoding may or may not have cleared the count on NEW_STREAM
        if ((job.config_value & CONFIG_NEW_STREAM) != 0) begin
            if (job.error_code == 0 || job.error_code > ERROR_BAD_HEADER_LAST || history_bytes == 0) begin
                history_bytes = 0;
                history_known = 1'b1;
            end else begin
                history_known = 1'b0;
            end
        end
        history_bytes += int'(job.out_bytes);
        if (history_bytes > HISTORY_LIMIT)
            history_bytes = HISTORY_LIMIT;
    endtask

    // Polls STATUS from the START until DONE, checking BUSY while the job's words are still moving
    task automatic finish_job(input int entry, output bit aborted);
        logic [31:0] status;
        logic [31:0] expected;
        bit acked;
        bit complete;
        longint raise_cycle;
        longint ack_cycle;
        int resets;
        int late_polls;
        job_t job;
        job = entry_job[entry];
        resets = core_reset_count;
        late_polls = 0;
        aborted = 1'b0;
        forever begin
            while (polls_paused)
                @(negedge reg_clk);
            if (core_reset_count != resets) begin
                aborted = 1'b1;
                return;
            end
            register_access(1'b0, ADDR_STATUS, '0, -1, status, acked, raise_cycle, ack_cycle);
            if (core_reset_count != resets) begin
                aborted = 1'b1;
                return;
            end
            if (!acked)
                continue;
            complete = entry_complete(entry);
            if (status[1]) begin
                if (!complete)
                    error($sformatf("DONE with input %0d of %0d words and output %0d of %0d words taken",
                                    entry_in_taken[entry], entry_in_words[entry], entry_out_taken[entry], entry_out_words[entry]));
                entry_done_ack[entry] = ack_cycle;
                apply_job_end(job);
                expected = idle_status();
                if (status !== expected)
                    error($sformatf("STATUS at the end of the job is %s, expected %s", status_text(status), status_text(expected)));
                return;
            end
            if (!complete) begin
                expected = running_status();
                if ((status & ~(STATUS_TABLES_VALID | STATUS_FINAL_BLOCK)) !== expected)
                    error($sformatf("STATUS during the job is %s, expected %s", status_text(status), status_text(expected)));
            end else begin
                late_polls++;
                if (late_polls > 40) begin
                    error($sformatf("DONE did not rise after the job's words were taken; STATUS %s", status_text(status)));
                    return;
                end
            end
        end
    endtask

    // Reads the result registers. With a guard, a check is dropped once the guard job may have ended.
    task automatic check_results(input int entry, input int guard, input bit with_history);
        job_t job;
        logic [31:0] value;
        longint lowest;
        longint highest;
        logic [11:0] addresses [4];
        job = entry_job[entry];
        addresses[0] = ADDR_END_POSITION;
        addresses[1] = ADDR_OUTPUT_BYTES;
        addresses[2] = ADDR_RESTARTS;
        addresses[3] = ADDR_JOB_CYCLES;
        for (int k = 0; k < 4; k++) begin
            reg_read(addresses[k], value);
            if (guard >= 0 && entry_complete(guard)) begin
                note("results check dropped, the next job has ended");
                return;
            end
            last_results[k] = value;
            case (k)
                0: if (value !== job.end_position)
                       error($sformatf("END_POSITION %0d, expected %0d", value, job.end_position));
                1: if (value !== job.out_bytes)
                       error($sformatf("OUTPUT_BYTES %0d, expected %0d", value, job.out_bytes));
                2: if (job.flags[FLAG_RESTART_COUNT] && value != 32'(job.flags[31:8]))
                       error($sformatf("RESTARTS %0d, expected %0d", value, job.flags[31:8]));
                   else if (value[31:16] != 0 || (job.flags[FLAG_RESTART] && value == 0))
                       error($sformatf("RESTARTS %0d, expected %s", value, job.flags[FLAG_RESTART] ? "at least 1" : "16 bits"));
                default: begin
                    lowest = 0;
                    if (entry_in_words[entry] > 0) begin
                        lowest = entry_last_in[entry] > entry_last_out[entry] ? entry_last_in[entry] : entry_last_out[entry];
                        lowest = lowest - entry_start_ack[entry] - 4;
                    end
                    highest = entry_done_ack[entry] - entry_start_raise[entry] + 4;
                    if (longint'(value) < lowest || longint'(value) > highest)
                        error($sformatf("JOB_CYCLES %0d, expected %0d to %0d", value, lowest, highest));
                end
            endcase
        end
        if (with_history && history_known)
            reg_expect(ADDR_HISTORY_BYTES, 32'(history_bytes), "HISTORY_BYTES");
        reg_expect(ADDR_BIST_RESULT, '0, "BIST_RESULT");
    endtask

    task automatic run_job(input job_t job);
        int entry;
        bit aborted;
        prepare_job(job, entry);
        start_job(entry, CONTROL_START);
        finish_job(entry, aborted);
        check_results(entry, -1, 1'b1);
    endtask

    // Suite passes
    task automatic set_traffic(input bit random_traffic);
        traffic_random = random_traffic;
        idle_junk = random_traffic;
        source_on = 1'b1;
        source_run = 0;
        sink_on = 1'b1;
        sink_run = 0;
    endtask

    // Writes the next job's registers during the current one and starts it as soon as DONE is read.
    // Pipelined, the results of a job are read while the next runs, with the next job's last word
    // held back until the reads are done.
    task automatic run_suite_pass(input bit random_traffic, input bit pipelined);
        int first;
        int entry;
        bit aborted;
        int guard;
        set_traffic(random_traffic);
        prepare_job(case_job(0), first);
        start_job(first, CONTROL_START);
        for (int j = 0; j < job_count; j++) begin
            entry = first + j;
            if (j + 1 < job_count)
                prepare_job(case_job(j + 1), guard);
            finish_job(entry, aborted);
            context_text = $sformatf("%s job %0d results", suite_name, j);
            if (pipelined && j + 1 < job_count) begin
                guard = entry + 1;
                if (entry_in_words[guard] >= 2) begin
                    hold_entry = guard;
                    hold_word = entry_in_words[guard] - 1;
                end
                start_job(guard, CONTROL_START);
                context_text = $sformatf("%s job %0d results", suite_name, j);
                check_results(entry, hold_entry == guard ? -1 : guard, 1'b0);
                hold_entry = -1;
            end else begin
                check_results(entry, -1, 1'b1);
                if (j + 1 < job_count)
                    start_job(entry + 1, CONTROL_START);
            end
        end
        set_traffic(1'b0);
    endtask

    task automatic test_suite(input string suite);
        load_suite(suite);
        if (traffic == "full" || traffic == "both") begin
            context_text = $sformatf("%s at full rate", suite);
            reset_all();
            words_in = 0;
            words_out = 0;
            run_suite_pass(1'b0, 1'b1);
            $display("%s: %0d jobs at full rate, %0d input and %0d output words", suite, job_count, words_in, words_out);
        end
        if (traffic == "random" || traffic == "both") begin
            context_text = $sformatf("%s with random gaps", suite);
            reset_all();
            words_in = 0;
            words_out = 0;
            run_suite_pass(1'b1, 1'b0);
            $display("%s: %0d jobs with random gaps and back-pressure, %0d input and %0d output words", suite, job_count, words_in, words_out);
        end
    endtask

    task automatic test_sustained();
        real rate;
        longint cycles;
        load_suite("sustained");
        reset_all();
        measure_first_in = -1;
        measure_last_out = -1;
        measure_bytes = 0;
        for (int j = 0; j < job_count; j++)
            measure_bytes += longint'(case_job(j).out_bytes);
        run_suite_pass(1'b0, 1'b1);
        cycles = measure_last_out - measure_first_in + 1;
        rate = real'(measure_bytes) / real'(cycles);
        $display("sustained: %0d jobs, %0d bytes in %0d cycles", job_count, measure_bytes, cycles);
        $display("FIGURE sustained_bytes_per_cycle %0.4f", rate);
        $display("FIGURE cycles %0d", cycles);
        if (rate < SUSTAINED_MINIMUM)
            error($sformatf("sustained throughput %0.4f bytes a cycle, under %0.1f", rate, SUSTAINED_MINIMUM));
    endtask

    // The window from the first to the last output word is printed for the power analysis
    task automatic test_peak();
        load_suite("peak");
        reset_all();
        first_out_time = -1.0;
        run_suite_pass(1'b0, 1'b1);
        $display("peak: %0d jobs in %0d cycles", job_count, cycle);
        $display("FIGURE peak_start_ns %0.3f", first_out_time);
        $display("FIGURE peak_end_ns %0.3f", last_out_time);
        if (cycle >= PEAK_CYCLE_LIMIT)
            error($sformatf("peak run took %0d clk cycles, the limit is %0d", cycle, PEAK_CYCLE_LIMIT));
    endtask

    // Register map and requests that meet
    task automatic test_registers();
        int entry;
        int next_entry;
        bit aborted;
        int chosen [4];
        logic [11:0] unmapped [12];
        logic [11:0] read_only [8];
        logic [31:0] held [4];
        load_suite("fixed");
        reset_all();
        idle_junk = 1'b1;
        context_text = "register map";

        check_reset_values("reset");
        reg_expect(12'h001, ID_VALUE, "ID through byte address 1");
        reg_expect(12'h003, ID_VALUE, "ID through byte address 3");

        unmapped[0] = 12'h02C;
        unmapped[1] = 12'h030;
        unmapped[2] = 12'h03C;
        unmapped[3] = 12'h040;
        unmapped[4] = 12'h100;
        unmapped[5] = 12'h200;
        unmapped[6] = 12'h400;
        unmapped[7] = 12'h408;
        unmapped[8] = 12'h800;
        unmapped[9] = 12'h80C;
        unmapped[10] = 12'hC10;
        unmapped[11] = 12'hFFC;
        for (int k = 0; k < 12; k++)
            reg_expect(unmapped[k], '0, "unmapped address");

        // Field widths
        reg_write(ADDR_JOB_LENGTH, 32'hFFFF_FFFF);
        reg_expect(ADDR_JOB_LENGTH, LENGTH_FIELD, "JOB_LENGTH after writing ones");
        reg_write(ADDR_JOB_CONFIG, 32'hFFFF_FFFF);
        reg_expect(ADDR_JOB_CONFIG, CONFIG_FIELDS, "JOB_CONFIG after writing ones");
        reg_write(ADDR_JOB_LENGTH | 12'h2, 32'h1234);
        reg_expect(ADDR_JOB_LENGTH, 32'h1234, "JOB_LENGTH written through byte address 0x00A");
        reg_expect(ADDR_CONTROL, '0, "CONTROL");

        // Writes that must change nothing
        read_only[0] = ADDR_ID;
        read_only[1] = ADDR_STATUS;
        read_only[2] = ADDR_END_POSITION;
        read_only[3] = ADDR_OUTPUT_BYTES;
        read_only[4] = ADDR_RESTARTS;
        read_only[5] = ADDR_JOB_CYCLES;
        read_only[6] = ADDR_BIST_RESULT;
        read_only[7] = ADDR_HISTORY_BYTES;
        for (int k = 0; k < 8; k++)
            reg_write(read_only[k], 32'hFFFF_FFFF);
        for (int k = 0; k < 12; k++)
            reg_write(unmapped[k], 32'h0000_0555);
        for (int k = 0; k < 12; k++)
            reg_expect(unmapped[k], '0, "unmapped address after a write");
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        for (int k = 1; k < 8; k++)
            reg_expect(read_only[k], '0, "read-only register after a write");
        reg_expect(ADDR_JOB_LENGTH, 32'h1234, "JOB_LENGTH after writes elsewhere");
        reg_expect(ADDR_JOB_CONFIG, CONFIG_FIELDS, "JOB_CONFIG after writes elsewhere");

        // Lengths out of range
        context_text = "BAD_LENGTH 0";
        run_job(bad_length(0, CONFIG_HEADER | 32'd5));
        context_text = "BAD_LENGTH 16385";
        run_job(bad_length(16385, 32'd3));
        context_text = "BAD_LENGTH 32767";
        run_job(bad_length(32767, CONFIG_HEADER | 32'd7));

        chosen[0] = small_job(chosen, 0);
        if (chosen[0] < 0) begin
            error("suite fixed has no job with HEADER and NEW_STREAM");
            return;
        end
        for (int k = 1; k < 4; k++)
            chosen[k] = small_job(chosen, k);
        run_job(case_job(chosen[0]));
        for (int k = 0; k < 4; k++)
            held[k] = last_results[k];

        // Requests during a job, held busy by withholding its words
        prepare_job(case_job(chosen[1]), entry);
        source_hold = 1'b1;
        start_job(entry, CONTROL_START);
        context_text = "requests during a job";
        expect_status(running_status(), STATUS_TABLES_VALID | STATUS_FINAL_BLOCK, "STATUS of a job waiting for its words");
        reg_expect(ADDR_END_POSITION, held[0], "END_POSITION during the next job");
        reg_expect(ADDR_OUTPUT_BYTES, held[1], "OUTPUT_BYTES during the next job");
        reg_expect(ADDR_RESTARTS, held[2], "RESTARTS during the next job");
        reg_expect(ADDR_JOB_CYCLES, held[3], "JOB_CYCLES during the next job");
        reg_write(ADDR_CONTROL, CONTROL_START);
        expect_start_ignored = 1'b1;
        reg_write(ADDR_CONTROL, CONTROL_BIST_START);
        reg_write(ADDR_CONTROL, CONTROL_START | CONTROL_BIST_START);
        expect_status(running_status(), STATUS_TABLES_VALID | STATUS_FINAL_BLOCK, "STATUS after START and BIST_START during a job");
        prepare_job(case_job(chosen[2]), next_entry);
        reg_expect(ADDR_JOB_LENGTH, case_job(chosen[2]).length & LENGTH_FIELD, "JOB_LENGTH written during a job");
        reg_expect(ADDR_JOB_CONFIG, case_job(chosen[2]).config_value & CONFIG_FIELDS, "JOB_CONFIG written during a job");
        source_hold = 1'b0;
        finish_job(entry, aborted);
        check_results(entry, -1, 1'b1);

        context_text = "job set up during the last one";
        start_job(next_entry, CONTROL_START);
        finish_job(next_entry, aborted);
        check_results(next_entry, -1, 1'b1);

        // START and BIST_START in one write while idle
        context_text = "START and BIST_START together";
        prepare_job(case_job(chosen[3]), entry);
        source_hold = 1'b1;
        start_job(entry, CONTROL_START | CONTROL_BIST_START);
        expect_status(running_status(), STATUS_TABLES_VALID | STATUS_FINAL_BLOCK, "STATUS after START with BIST_START");
        source_hold = 1'b0;
        finish_job(entry, aborted);
        check_results(entry, -1, 1'b1);
        reg_expect(ADDR_CONTROL, '0, "CONTROL after jobs");
        $display("registers: map, field widths, BAD_LENGTH and requests during a job done");
    endtask

    // BIST
    task automatic begin_bist(output longint start_raise, output longint start_ack);
        logic [31:0] ignored;
        bit acked;
        register_access(1'b1, ADDR_CONTROL, CONTROL_BIST_START, -1, ignored, acked, start_raise, start_ack);
        if (!acked)
            error("BIST_START got no reg_ack");
        expect_bist_done = 1'b0;
    endtask

    // The March C- run takes about 2,600 cycles, and the polls bound its length from both sides
    task automatic finish_bist(input longint start_raise, input longint start_ack);
        logic [31:0] status;
        logic [31:0] expected;
        bit acked;
        longint raise_cycle;
        longint ack_cycle;
        longint last_busy;
        int polls;
        last_busy = start_ack;
        polls = 0;
        forever begin
            register_access(1'b0, ADDR_STATUS, '0, -1, status, acked, raise_cycle, ack_cycle);
            if (status[10])
                break;
            expected = idle_status() | STATUS_BIST_BUSY;
            if ((status & ~STATUS_TABLES_VALID) !== (expected & ~STATUS_TABLES_VALID))
                error($sformatf("STATUS during BIST is %s, expected %s", status_text(status), status_text(expected)));
            last_busy = raise_cycle;
            polls++;
            if (polls > 400) begin
                error($sformatf("BIST_DONE did not rise; STATUS %s", status_text(status)));
                return;
            end
        end
        expect_bist_done = 1'b1;
        expect_tables = 1'b0;
        history_bytes = 0;
        history_known = 1'b1;
        expected = idle_status();
        if (status !== expected)
            error($sformatf("STATUS after BIST is %s, expected %s", status_text(status), status_text(expected)));
        if (ack_cycle - start_raise < 2400 || last_busy - start_ack > 3200)
            error($sformatf("BIST took between %0d and %0d cycles, expected about 2,600", last_busy - start_ack, ack_cycle - start_raise));
        reg_expect(ADDR_BIST_RESULT, '0, "BIST_RESULT");
        reg_expect(ADDR_HISTORY_BYTES, '0, "HISTORY_BYTES after BIST");
        note($sformatf("BIST took %0d to %0d cycles", last_busy - start_ack, ack_cycle - start_raise));
    endtask

    task automatic run_bist();
        longint start_raise;
        longint start_ack;
        begin_bist(start_raise, start_ack);
        finish_bist(start_raise, start_ack);
    endtask

    // A one-word job with HEADER that decodes nothing after its header
    function automatic int header_only_job();
        job_t job;
        for (int j = 0; j < job_count; j++) begin
            job = case_job(j);
            if ((job.config_value & CONFIG_HEADER) != 0 && job.length <= 16 && job.error_code == 0
                && job.out_bytes == 0 && job.end_position == 8 * job.length)
                return j;
        end
        return -1;
    endfunction

    // test_mode rises once the header has read the job's only word, and stays high until DONE. The header
    // then reads its code lengths and writes the tables with every SRAM disabled, so the lanes must keep
    // the tables they held, while TABLES_VALID follows the header as usual.
    task automatic run_header_in_test_mode(input job_t job);
        int entry;
        bit aborted;
        prepare_job(job, entry);
        start_job(entry, CONTROL_START);
        while (entry_in_taken[entry] < entry_in_words[entry])
            @(negedge clk);
        repeat (TEST_MODE_DELAY) @(negedge clk);
        test_mode = 1'b1;
        finish_job(entry, aborted);
        test_mode = 1'b0;
        check_results(entry, -1, 1'b1);
    endtask

    task automatic test_bist();
        int pair;
        int header_only;
        int entry;
        int chosen;
        bit aborted;
        longint raise_cycle;
        longint ack_cycle;
        job_t job;

        load_suite(jobs_suite);
        reset_all();
        idle_junk = 1'b1;
        chosen = traffic_job();
        if (chosen < 0) begin
            error($sformatf("suite %s has no job with HEADER and NEW_STREAM", jobs_suite));
            return;
        end

        // From reset, with START and BIST_START written during the run
        context_text = "BIST from reset";
        prepare_job(case_job(chosen), entry);
        begin_bist(raise_cycle, ack_cycle);
        reg_write(ADDR_CONTROL, CONTROL_START);
        expect_start_ignored = 1'b1;
        reg_write(ADDR_CONTROL, CONTROL_BIST_START);
        reg_write(ADDR_CONTROL, CONTROL_START | CONTROL_BIST_START);
        expect_status(idle_status() | STATUS_BIST_BUSY, STATUS_TABLES_VALID, "STATUS after START and BIST_START during BIST");
        finish_bist(raise_cycle, ack_cycle);
        context_text = "job after BIST";
        start_job(entry, CONTROL_START);
        finish_job(entry, aborted);
        check_results(entry, -1, 1'b1);

        // BIST clears the tables and the history
        context_text = "BIST after a job";
        run_bist();
        context_text = "job without HEADER after BIST";
        run_job(without_tables(case_job(chosen)));

        // Core reset in the middle of BIST
        context_text = "core reset during BIST";
        begin_bist(raise_cycle, ack_cycle);
        repeat (1000) @(posedge clk);
        core_reset_pulse(8);
        check_reset_values("a core reset during BIST");
        run_bist();
        run_job(case_job(chosen));

        // A header under test_mode, then BIST with test_mode high, between continuation jobs
        load_suite("continuation");
        context_text = "continuation jobs around test_mode and BIST";
        reset_all();
        pair = -1;
        for (int j = 0; j + 1 < job_count && pair < 0; j++) begin
            job = case_job(j + 1);
            if (case_job(j).error_code == 0 && case_job(j).flags[FLAG_TABLES_VALID] && (job.config_value & CONFIG_HEADER) == 0
                && job.error_code != ERROR_BAD_LENGTH)
                pair = j;
        end
        header_only = header_only_job();
        if (pair < 0) begin
            error("suite continuation has no job without HEADER after one that leaves the tables valid");
        end else if (header_only < 0) begin
            error("suite continuation has no one-word job that holds only a header");
        end else begin
            for (int j = 0; j <= pair; j++)
                run_job(case_job(j));
            context_text = "header with test_mode high";
            run_header_in_test_mode(case_job(header_only));
            context_text = "continuation job after test_mode";
            run_job(case_job(pair + 1));
            context_text = "BIST with test_mode high";
            test_mode = 1'b1;
            run_bist();
            test_mode = 1'b0;
            context_text = "continuation job after BIST";
            run_job(without_tables(case_job(pair + 1)));
            chosen = first_self_contained(0);
            if (chosen >= 0)
                run_job(case_job(chosen));
        end
        $display("bist: runs from reset, after jobs, under a core reset and with test_mode high, and a header under test_mode done");
    endtask

    // Resets

    // Starts a job and waits until a share of its words have moved, or until it has ended
    task automatic start_traffic(input job_t job, output int entry);
        prepare_job(job, entry);
        start_job(entry, CONTROL_START);
    endtask

    task automatic wait_mid_job(input int entry, input int cycles);
        for (int k = 0; k < cycles && !entry_complete(entry); k++)
            @(posedge clk);
    endtask

    task automatic test_resets();
        job_t job;
        int chosen;
        int entry;
        int kind;
        int span;
        int access_cycles;
        int mid_job;
        int resets_applied;
        bit aborted;
        bit acked;
        logic [31:0] value;
        logic [31:0] earlier;
        logic [31:0] ignored;
        longint raise_cycle;
        longint ack_cycle;
        string kinds [3];
        kinds[0] = "core reset";
        kinds[1] = "register reset";
        kinds[2] = "both resets";

        load_suite(jobs_suite);
        reset_all();
        mid_job = 0;
        resets_applied = 0;
        chosen = traffic_job();
        if (chosen < 0) begin
            error($sformatf("suite %s has no job with HEADER and NEW_STREAM", jobs_suite));
            return;
        end
        job = case_job(chosen);

        context_text = "after power-up";
        check_reset_values("power-up");
        run_job(without_tables(job));

        // Job length for the traffic tests, timed once at full rate
        run_job(job);
        span = int'(entry_done_ack[queued_count - 1] - entry_start_ack[queued_count - 1]);
        if (span < 100)
            span = 100;

        // Core reset alone in mid-traffic, with a read raised while it is low
        context_text = "core reset in mid-traffic";
        set_traffic(1'b1);
        start_traffic(job, entry);
        fork
            finish_job(entry, aborted);
            begin
                wait_mid_job(entry, span / 2);
                polls_paused = 1'b1;
                while (reg_lock)
                    @(negedge reg_clk);
                mid_job += !entry_complete(entry);
                resets_applied++;
                fork
                    core_reset_pulse(40);
                    begin
                        repeat (10) @(posedge clk);
                        register_access(1'b0, ADDR_JOB_LENGTH, '0, -1, value, acked, raise_cycle, ack_cycle);
                        if (!acked || value !== '0)
                            error($sformatf("read raised during a core reset: acked %0d, JOB_LENGTH %h, expected the reset value", acked, value));
                    end
                join
                if (ack_cycle <= core_reset_rise_cycle)
                    error("read raised during a core reset was served before the reset ended");
                polls_paused = 1'b0;
            end
        join
        set_traffic(1'b0);
        check_reset_values("a core reset in mid-traffic");
        run_job(job);

        // Register reset alone in mid-access, during a job
        context_text = "register reset in mid-access";
        set_traffic(1'b1);
        start_traffic(job, entry);
        fork
            finish_job(entry, aborted);
            begin
                wait_mid_job(entry, span / 2);
                polls_paused = 1'b1;
                while (reg_lock)
                    @(negedge reg_clk);
                mid_job += !entry_complete(entry);
                resets_applied++;
                fork
                    begin
                        register_access(1'b0, ADDR_ID, '0, -1, value, acked, raise_cycle, ack_cycle);
                        if (acked)
                            error("read dropped by a register reset got reg_ack");
                    end
                    begin
                        wait (reg_req);
                        repeat (2) @(negedge reg_clk);
                        register_reset_pulse(20);
                    end
                join
                reg_expect(ADDR_JOB_LENGTH, job.length & LENGTH_FIELD, "JOB_LENGTH in the first cycle after a register reset");
                polls_paused = 1'b0;
            end
        join
        if (aborted)
            error("job aborted by a register reset");
        check_results(entry, -1, 1'b1);
        set_traffic(1'b0);

        // Minimum-length resets from random states
        for (int round = 0; round < 6; round++) begin
            kind = round % 3;
            context_text = $sformatf("%s at minimum length, round %0d", kinds[kind], round);
            set_traffic(1'b1);
            start_traffic(job, entry);
            fork
                finish_job(entry, aborted);
                begin
                    repeat (10 + test_choice(span)) @(posedge clk);
                    #(clk_period_ns * real'(test_choice(100)) / 100.0);
                    polls_paused = 1'b1;
                    mid_job += !entry_complete(entry);
                    resets_applied++;
                    case (kind)
                        0: core_reset_pulse(8);
                        1: register_reset_pulse(8);
                        default: both_resets_pulse(8, 8);
                    endcase
                    reg_read(kind == 1 ? ADDR_JOB_LENGTH : ADDR_STATUS, value);
                    if (kind == 1 && value !== (job.length & LENGTH_FIELD))
                        error($sformatf("JOB_LENGTH %h after a register reset, expected %h", value, job.length & LENGTH_FIELD));
                    if (kind != 1 && value !== '0)
                        error($sformatf("STATUS %h in the first cycle after a core reset", value));
                    polls_paused = 1'b0;
                end
            join
            set_traffic(1'b0);
            if (kind == 1) begin
                if (aborted)
                    error("job aborted by a register reset");
                check_results(entry, -1, 1'b1);
            end else begin
                check_reset_values(kinds[kind]);
                run_job(job);
            end
        end

        // Sweep of the reset start across the cycles of one register write
        context_text = "reset sweep";
        set_traffic(1'b0);
        begin
            longint first_reg_cycle;
            first_reg_cycle = reg_cycle;
            reg_write(ADDR_JOB_LENGTH, 32'h0100);
            access_cycles = int'(reg_cycle - first_reg_cycle);
        end
        for (int k = 0; k < 3 * (access_cycles + 5); k++) begin
            logic [31:0] written;
            kind = k / (access_cycles + 5);
            context_text = $sformatf("%s %0d reg_clk cycles into a write", kinds[kind], k % (access_cycles + 5));
            reg_write(ADDR_JOB_LENGTH, 32'h0200);
            earlier = 32'h0200;
            written = 32'h0300 + 32'(k);
            fork
                register_access(1'b1, ADDR_JOB_LENGTH, written, -1, ignored, acked, raise_cycle, ack_cycle);
                begin
                    wait (reg_req);
                    repeat (k % (access_cycles + 5)) @(negedge reg_clk);
                    #0.3;
                    case (kind)
                        0: core_reset_pulse(8);
                        1: register_reset_pulse(8);
                        default: both_resets_pulse(8, 8);
                    endcase
                end
            join
            reg_read(ADDR_JOB_LENGTH, value);
            case (kind)
                0: if (!acked)
                       error("write in flight during a core reset got no reg_ack");
                   else if (value !== '0 && value !== written)
                       error($sformatf("JOB_LENGTH %h after a core reset, expected 0 or %h", value, written));
                1: if (acked && value !== written)
                       error($sformatf("JOB_LENGTH %h after a register reset that came after reg_ack, expected %h", value, written));
                   else if (value !== earlier && value !== written)
                       error($sformatf("JOB_LENGTH %h after a register reset, expected %h or %h", value, earlier, written));
                default: if (value !== '0)
                       error($sformatf("JOB_LENGTH %h after both resets, expected 0", value));
            endcase
            reg_expect(ADDR_ID, ID_VALUE, "ID after the sweep step");
        end

        context_text = "job after the resets";
        check_reset_values("the sweep");
        run_job(job);
        $display("resets: %0d of %0d resets fell in a job, on %s job %0d; the sweep covered %0d reg_clk cycles of a write",
                 mid_job, resets_applied, jobs_suite, chosen, access_cycles + 5);
        if (mid_job < resets_applied / 2)
            error("fewer than half of the resets fell in a job, so the job used is too short");
    endtask

    // Main
    task automatic run_test(input string name);
        context_text = name;
        if (name == "sustained")
            test_sustained();
        else if (name == "peak")
            test_peak();
        else if (name == "registers")
            test_registers();
        else if (name == "bist")
            test_bist();
        else if (name == "resets")
            test_resets();
        else
            test_suite(name);
    endtask

    initial begin : main
        string name;
        int from;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 1.25;
        void'($value$plusargs("test=%s", test_list));
        void'($value$plusargs("traffic=%s", traffic));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("jobs=%s", jobs_suite));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        verbose = $test$plusargs("verbose");
        source_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 32'h1;
        sink_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003) | 32'h1;
        test_random = 32'hC2B2_AE35 ^ (seed * 32'h0100_0001) | 32'h1;

        // The design's assertions wait for the reset to reach them. Its
        // synchronizers have no reset, so from a random or all-ones start they
        // hold the core out of reset for two edges, and the lanes' for three.
        $assertoff;
        fork
            begin
                repeat (4) @(posedge clk);
                $asserton;
            end
        join_none
        run_clocks();

        // Comma-separated list of tests
        from = 0;
        for (int i = 0; i <= test_list.len(); i++) begin
            if (i == test_list.len() || test_list.getc(i) == ",") begin
                name = test_list.substr(from, i - 1);
                if (name.len() > 0)
                    run_test(name);
                from = i + 1;
            end
        end

        repeat (10) @(posedge reg_clk);
        finish_bench();
    end

endmodule

// ------------------------------------------------------------------
// sort_slice_tb.sv    Self-checking top-level testbench
// ------------------------------------------------------------------

`define WAIT_UNTIL(condition, limit, what) \
    begin \
        int waited; \
        waited = 0; \
        while (!(condition)) begin \
            @(clk_sample); \
            waited++; \
            if (waited > (limit)) begin \
                fail($sformatf("timed out after %0d cycles waiting for %s", waited, what)); \
                finish_run(); \
                break; \
            end \
        end \
    end

module sort_slice_tb;

    import sort_slice_tb_pkg::*;

    // ------------------------------------------------------------------
    // Register map and limits
    // ------------------------------------------------------------------

    localparam bit [11:0] CONFIG_ADDRESS        = 12'h000;
    localparam bit [11:0] STATUS_ADDRESS        = 12'h004;
    localparam bit [11:0] REPORT_BATCH_ADDRESS  = 12'h008;
    localparam bit [11:0] REPORT_TIES_ADDRESS   = 12'h00c;
    localparam bit [11:0] REPORT_ERRORS_ADDRESS = 12'h010;
    localparam bit [11:0] FRAMING_ADDRESS       = 12'h014;
    localparam bit [11:0] PARAMETERS_ADDRESS    = 12'h018;

    localparam int DEFAULT_SIZE       = 512;
    localparam int DEFAULT_COLUMNS    = 4;
    localparam int DELIVERED_FAN_IN   = 7;
    localparam int BATCH_CYCLES_LIMIT = 1300;
    localparam int MERGE_CYCLES_LIMIT = 600;
    localparam int LATENCY_LIMIT      = 12;
    localparam int ERROR_LIMIT        = 20;
    localparam int BATCH_NUMBERS      = 65536;

    // ------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------

    string        test_name;
    int           seed;
    real          clk_period;
    real          pclk_period;
    int           pclk_phase_ps;
    int           time_limit_us;
    random_source rng;
    int           fan_in;

    // ------------------------------------------------------------------
    // Ports of the slice
    // ------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         run_valid;
    logic         run_ready;
    logic [63:0]  run_data;
    logic         run_last;
    logic         load_valid;
    logic         load_ready;
    logic [255:0] load_data;
    logic         load_last;
    logic         suffix_req_valid;
    logic         suffix_req_ready;
    logic [15:0]  suffix_req_row;
    logic [15:0]  suffix_req_batch;
    logic         suffix_rsp_valid;
    logic         suffix_rsp_ready;
    logic [63:0]  suffix_rsp_data;
    logic [15:0]  suffix_rsp_row;
    logic [15:0]  suffix_rsp_batch;
    logic         gather_valid;
    logic         gather_ready;
    logic [255:0] gather_data;
    logic [3:0]   gather_keep;
    logic [3:0]   gather_tie;
    logic         gather_last;
    logic         pclk;
    logic         presetn;
    logic [11:0]  paddr;
    logic         psel;
    logic         penable;
    logic         pwrite;
    logic [31:0]  pwdata;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    sort_slice dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .run_valid        (run_valid),
        .run_ready        (run_ready),
        .run_data         (run_data),
        .run_last         (run_last),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_data        (load_data),
        .load_last        (load_last),
        .suffix_req_valid (suffix_req_valid),
        .suffix_req_ready (suffix_req_ready),
        .suffix_req_row   (suffix_req_row),
        .suffix_req_batch (suffix_req_batch),
        .suffix_rsp_valid (suffix_rsp_valid),
        .suffix_rsp_ready (suffix_rsp_ready),
        .suffix_rsp_data  (suffix_rsp_data),
        .suffix_rsp_row   (suffix_rsp_row),
        .suffix_rsp_batch (suffix_rsp_batch),
        .gather_valid     (gather_valid),
        .gather_ready     (gather_ready),
        .gather_data      (gather_data),
        .gather_keep      (gather_keep),
        .gather_tie       (gather_tie),
        .gather_last      (gather_last),
        .pclk             (pclk),
        .presetn          (presetn),
        .paddr            (paddr),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // Every bench process samples on these events, 10 ps before the rising
    // edge, and drives on the falling edge, so no sample races the design.
    event clk_sample;
    event pclk_sample;

    task automatic drive_core_clock();
        forever begin
            #((clk_period / 2.0 - 0.01) * 1ns);
            -> clk_sample;
            #(0.01ns);
            clk = 1'b1;
            #(clk_period / 2.0 * 1ns);
            clk = 1'b0;
        end
    endtask

    task automatic drive_apb_clock();
        #(pclk_phase_ps * 1ps);
        forever begin
            pclk = 1'b1;
            #(pclk_period / 2.0 * 1ns);
            pclk = 1'b0;
            #((pclk_period / 2.0 - 0.01) * 1ns);
            -> pclk_sample;
            #(0.01ns);
        end
    endtask

    // ------------------------------------------------------------------
    // Failures and the end of a run
    // ------------------------------------------------------------------

    int  error_count;
    bit  finished;
    bit  test_completed;

    // Totals over the run, never cleared by a reset
    int  total_batches;
    int  total_beats;
    int  total_requests;
    int  total_responses;
    int  total_injected;
    int  total_reports;
    int  total_apb;

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("SUMMARY %s: %0d batches, %0d beats, %0d suffix requests, %0d responses, %0d unmatched sent, %0d reports, %0d APB transfers, %0d errors",
                 test_name, total_batches, total_beats, total_requests, total_responses,
                 total_injected, total_reports, total_apb, error_count);
        if (error_count == 0 && test_completed)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors%s", test_name, error_count,
                     test_completed ? "" : ", run not completed");
        $finish;
    endfunction

    function automatic void fail(string message);
        if (finished)
            return;
        error_count++;
        $display("BENCH FAIL %.3f ns %s: %s", $realtime / 1ns, test_name, message);
        if (error_count >= ERROR_LIMIT)
            finish_run();
    endfunction

    task automatic watchdog();
        #(time_limit_us * 1us);
        fail($sformatf("watchdog: run still going after %0d us", time_limit_us));
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Core-domain state of the neighbour models
    // ------------------------------------------------------------------

    longint cycle;
    bit     core_was_high;
    int     core_low_edges;
    int     core_high_edges;
    bit     models_in_reset;
    int     core_epoch;

    // Configuration the core binds to the next batch, as far as the bench knows
    int     core_size;
    int     core_columns;
    int     apb_size;
    int     apb_columns;
    bit     config_request;
    int     config_size;
    int     config_columns;
    int     config_write_count;

    // Set when presetn falls while the core holds a configuration, cleared
    // by a CONFIG write after it or by a core reset
    bit     apb_hold;
    longint apb_hold_cycle;
    bit     core_configured;

    // Ingest
    batch   ingest_queue[$];
    batch   ingest_batch;
    bit     ingest_active;
    int     ingest_index;
    bit     ingest_offering;
    bit     ingest_hold;
    bit     ingest_force;
    int     run_gate;
    int     run_stall;
    int     records_accepted;
    int     started_count;
    int     framing_total;

    // Payload source
    batch   load_queue[$];
    batch   load_batch;
    bit     load_active;
    int     load_beat;
    bit     load_offering;
    int     load_gate;
    int     load_stall;
    int     load_beats_total;
    int     load_ordinal;
    int     column_loads;
    longint last_column_load_cycle;

    // Column buffer, with one suffix table per batch number
    batch   suffix_table[int];
    batch   request_queue[$];
    int     request_position;
    int     pending_row[$];
    int     pending_batch[$];
    bit [63:0] pending_suffix[$];
    longint pending_ready[$];
    longint pending_key[$];
    int     inject_row[$];
    int     inject_batch[$];
    bit [63:0] inject_suffix[$];
    bit     rsp_offering;
    bit     rsp_injected;
    int     rsp_row;
    int     rsp_batch;
    bit [63:0] rsp_suffix;
    longint rsp_key;
    longint open_key;
    int     open_batch;
    int     open_answered;
    int     last_answered_row;
    int     last_answered_batch;
    bit [63:0] last_answered_suffix;
    int     request_stall;
    int     response_percent;
    int     response_delay_min;
    int     response_delay_max;
    bit     request_waiting;
    logic [15:0] held_request_row;
    logic [15:0] held_request_batch;
    int     later_batch_requests;

    // Egress
    batch   egress_queue[$];
    int     egress_beat;
    int     gather_stall;
    bit     gather_hold;
    bit     gather_waiting;
    logic [255:0] held_gather_data;
    logic [3:0]   held_gather_keep;
    logic [3:0]   held_gather_tie;
    logic         held_gather_last;
    int     batches_done;
    int     outputs_started;
    longint last_beat_cycle[$];
    bit     first_valid_recorded;
    int     first_valid_count;
    longint first_valid_cycle;

    // Valids seen before the falling-edge drive
    bit     valids_recorded;
    logic   gather_valid_before;
    logic   request_valid_before;

    // Reports
    batch   report_table[int];
    bit     report_watch;
    bit     report_trust;

    // ------------------------------------------------------------------
    // Core reset of the neighbour models
    // ------------------------------------------------------------------

    // The neighbours share rst_n with the slice, so every batch in flight is
    // dropped and numbering starts again from 0.
    function automatic void enter_core_reset();
        if (models_in_reset)
            return;
        models_in_reset = 1'b1;
        core_epoch++;

        ingest_queue.delete();
        ingest_active    = 1'b0;
        ingest_index     = 0;
        ingest_offering  = 1'b0;
        run_gate         = -1;
        records_accepted = 0;
        started_count    = 0;
        framing_total    = 0;

        load_queue.delete();
        load_active      = 1'b0;
        load_beat        = 0;
        load_offering    = 1'b0;
        load_gate        = -1;
        load_beats_total = 0;
        load_ordinal     = 0;

        suffix_table.delete();
        request_queue.delete();
        request_position = 0;
        pending_row.delete();
        pending_batch.delete();
        pending_suffix.delete();
        pending_ready.delete();
        pending_key.delete();
        inject_row.delete();
        inject_batch.delete();
        inject_suffix.delete();
        rsp_offering     = 1'b0;
        rsp_injected     = 1'b0;
        open_key         = -1;
        open_answered    = 0;
        request_waiting  = 1'b0;

        egress_queue.delete();
        egress_beat          = 0;
        gather_waiting       = 1'b0;
        batches_done         = 0;
        outputs_started      = 0;
        first_valid_recorded = 1'b0;
        last_beat_cycle.delete();

        report_table.delete();
        report_trust = 1'b0;

        // The APB side sends its whole configuration again after the reset,
        // and the core needs no CONFIG write for it.
        core_size       = apb_size;
        core_columns    = apb_columns;
        apb_hold        = 1'b0;
        core_configured = 1'b0;
    endfunction

    function automatic void check_core_quiet(string when);
        if (run_ready)
            fail($sformatf("run_ready high %s", when));
        if (load_ready)
            fail($sformatf("load_ready high %s", when));
        if (suffix_req_valid)
            fail($sformatf("suffix_req_valid high %s", when));
        if (suffix_rsp_ready)
            fail($sformatf("suffix_rsp_ready high %s", when));
        if (gather_valid)
            fail($sformatf("gather_valid high %s", when));
    endfunction

    function automatic void request_config(int size, int columns);
        if (config_request)
            return;
        config_size    = size;
        config_columns = columns;
        config_request = 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // Ingest (run stream source)
    // ------------------------------------------------------------------

    function automatic void start_batch(batch item);
        item.number      = started_count % 65536;
        item.ordinal     = started_count;
        item.first_cycle = cycle;
        started_count++;
        framing_total += item.run_framing + item.load_framing();
        item.framing_report = (framing_total > FRAMING_MAX) ? FRAMING_MAX : framing_total;
        egress_queue.push_back(item);
        suffix_table[item.number] = item;
        if (item.request_rows.size() > 0)
            request_queue.push_back(item);

        // The next batch's configuration is written once this one is bound.
        if (ingest_queue.size() > 0)
            if (ingest_queue[0].size != core_size || ingest_queue[0].columns != core_columns)
                request_config(ingest_queue[0].size, ingest_queue[0].columns);
    endfunction

    function automatic void drive_run();
        bit [63:0] noise;
        if (ingest_offering)
            return;

        // A forced batch is offered whatever the core is thought to hold.
        if (!ingest_active && ingest_queue.size() > 0 && !ingest_hold) begin
            if (ingest_force || (ingest_queue[0].size == core_size && ingest_queue[0].columns == core_columns
                                 && !apb_hold)) begin
                ingest_batch  = ingest_queue.pop_front();
                ingest_active = 1'b1;
                ingest_index  = 0;
            end else begin
                request_config(ingest_queue[0].size, ingest_queue[0].columns);
            end
        end

        if (ingest_active && (run_gate < 0 || records_accepted < run_gate) && !rng.chance(run_stall)) begin
            run_valid       = 1'b1;
            run_data        = {ingest_batch.prefix[ingest_index], ingest_batch.row[ingest_index]};
            run_last        = ingest_batch.last[ingest_index];
            ingest_offering = 1'b1;
        end else begin
            noise     = rng.next();
            run_valid = 1'b0;
            run_data  = noise;
            run_last  = noise[63];
        end
    endfunction

    function automatic void sample_run();
        if (!(run_valid && run_ready))
            return;
        if (ingest_index == 0) begin
            if (apb_hold && cycle >= apb_hold_cycle)
                fail($sformatf("first record of batch %0d accepted after an APB reset, before a CONFIG write",
                               started_count % 65536));
            start_batch(ingest_batch);
        end
        core_configured = 1'b1;
        ingest_index++;
        records_accepted++;
        ingest_offering = 1'b0;
        if (ingest_index == ingest_batch.size) begin
            report_table[ingest_batch.number] = ingest_batch;
            ingest_active = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Payload source
    // ------------------------------------------------------------------

    function automatic void drive_load();
        bit [63:0] noise;
        if (load_offering)
            return;

        if (!load_active && load_queue.size() > 0) begin
            load_batch  = load_queue.pop_front();
            load_active = 1'b1;
            load_beat   = 0;
        end

        if (load_active && (load_gate < 0 || load_beats_total < load_gate) && !rng.chance(load_stall)) begin
            load_valid    = 1'b1;
            load_data     = load_batch.load_data(load_beat, rng);
            load_last     = load_batch.load_last_of(load_beat);
            load_offering = 1'b1;
        end else begin
            noise      = rng.next();
            load_valid = 1'b0;
            load_data  = {4{noise}};
            load_last  = noise[0];
        end
    endfunction

    function automatic void sample_load();
        if (!(load_valid && load_ready))
            return;
        if (load_ordinal >= started_count)
            fail($sformatf("payload beat %0d of batch ordinal %0d accepted before the batch's first run record",
                           load_beat, load_ordinal));
        if (load_beat % load_batch.beats() == load_batch.beats() - 1) begin
            column_loads++;
            last_column_load_cycle = cycle;
        end
        load_beat++;
        load_beats_total++;
        load_offering = 1'b0;
        if (load_beat == load_batch.load_beats()) begin
            load_active = 1'b0;
            load_ordinal++;
        end
    endfunction

    // ------------------------------------------------------------------
    // Column buffer (suffix requests and responses)
    // ------------------------------------------------------------------

    function automatic void accept_request(int requested, int requested_batch);
        batch   item;
        int     expected;
        longint key;

        total_requests++;
        while (request_queue.size() > 0 && request_position >= request_queue[0].request_rows.size()) begin
            void'(request_queue.pop_front());
            request_position = 0;
        end

        // An unexpected request is still answered, so the run goes on to show more.
        if (request_queue.size() == 0) begin
            fail($sformatf("suffix request for row %0d of batch %0d with no tie group expected", requested,
                           requested_batch));
            pending_row.push_back(requested);
            pending_batch.push_back(requested_batch);
            pending_suffix.push_back(64'h0);
            pending_ready.push_back(cycle);
            pending_key.push_back(-2);
            return;
        end

        item     = request_queue[0];
        expected = item.request_rows[request_position];
        key      = longint'(item.ordinal) * 4096 + longint'(item.request_group[request_position]);
        if (requested != expected)
            fail($sformatf("batch %0d suffix request %0d for row %0d, expected row %0d",
                           item.number, request_position, requested, expected));
        if (requested_batch != item.number)
            fail($sformatf("batch %0d suffix request %0d for row %0d names batch %0d",
                           item.number, request_position, requested, requested_batch));
        if (started_count > item.ordinal + 1)
            later_batch_requests++;

        foreach (pending_key[i])
            if (pending_key[i] != key) begin
                fail($sformatf("batch %0d request for row %0d before the previous group was answered",
                               item.number, requested));
                break;
            end
        if (rsp_offering && !rsp_injected && rsp_key != key)
            fail($sformatf("batch %0d request for row %0d before the previous group was answered",
                           item.number, requested));

        if (key != open_key) begin
            open_key      = key;
            open_batch    = item.number;
            open_answered = 0;
        end

        // The answer comes from the table of the batch that the request names.
        pending_row.push_back(requested);
        pending_batch.push_back(requested_batch);
        if (suffix_table.exists(requested_batch))
            pending_suffix.push_back(suffix_table[requested_batch].suffix_of(requested));
        else
            pending_suffix.push_back(64'h0);
        pending_ready.push_back(cycle + longint'(rng.range(response_delay_min, response_delay_max)));
        pending_key.push_back(key);
        request_position++;
    endfunction

    function automatic void inject_response(int row, int number, bit [63:0] suffix);
        inject_row.push_back(row);
        inject_batch.push_back(number);
        inject_suffix.push_back(suffix);
    endfunction

    function automatic void drive_column_buffer();
        bit [63:0] noise;
        suffix_req_ready = !rng.chance(request_stall);

        if (!rsp_offering) begin
            if (inject_row.size() > 0) begin
                rsp_row      = inject_row.pop_front();
                rsp_batch    = inject_batch.pop_front();
                rsp_suffix   = inject_suffix.pop_front();
                rsp_key      = -1;
                rsp_injected = 1'b1;
                rsp_offering = 1'b1;
            end else if (pending_row.size() > 0 && rng.chance(response_percent)) begin
                int choices[$];
                foreach (pending_ready[i])
                    if (pending_ready[i] <= cycle)
                        choices.push_back(i);
                if (choices.size() > 0) begin
                    int pick;
                    pick         = choices[rng.below(choices.size())];
                    rsp_row      = pending_row[pick];
                    rsp_batch    = pending_batch[pick];
                    rsp_suffix   = pending_suffix[pick];
                    rsp_key      = pending_key[pick];
                    rsp_injected = 1'b0;
                    rsp_offering = 1'b1;
                    pending_row.delete(pick);
                    pending_batch.delete(pick);
                    pending_suffix.delete(pick);
                    pending_ready.delete(pick);
                    pending_key.delete(pick);
                end
            end
        end

        if (rsp_offering) begin
            suffix_rsp_valid = 1'b1;
            suffix_rsp_row   = 16'(rsp_row);
            suffix_rsp_batch = 16'(rsp_batch);
            suffix_rsp_data  = rsp_suffix;
        end else begin
            noise            = rng.next();
            suffix_rsp_valid = 1'b0;
            suffix_rsp_row   = noise[15:0];
            suffix_rsp_batch = noise[31:16];
            suffix_rsp_data  = noise;
        end
    endfunction

    function automatic void sample_column_buffer();
        if (request_waiting && (!suffix_req_valid || suffix_req_row != held_request_row
                                || suffix_req_batch != held_request_batch))
            fail("suffix request withdrawn or changed before its transfer");
        request_waiting    = suffix_req_valid && !suffix_req_ready;
        held_request_row   = suffix_req_row;
        held_request_batch = suffix_req_batch;

        if (suffix_req_valid && suffix_req_ready)
            accept_request(int'(suffix_req_row), int'(suffix_req_batch));

        if (suffix_rsp_valid && suffix_rsp_ready) begin
            if (rsp_injected) begin
                total_injected++;
            end else begin
                total_responses++;
                if (rsp_key == open_key) begin
                    open_answered++;
                    last_answered_row    = rsp_row;
                    last_answered_batch  = rsp_batch;
                    last_answered_suffix = rsp_suffix;
                end
            end
            rsp_offering = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Egress (gathered output sink and checker)
    // ------------------------------------------------------------------

    function automatic void check_beat();
        batch       item;
        bit [255:0] data;
        bit [3:0]   keep;
        bit [3:0]   tie_bits;
        bit         last_beat;
        bit [3:0]   unknown;
        string      where;

        if (egress_queue.size() == 0) begin
            fail("gathered beat with no batch expected");
            return;
        end
        item = egress_queue[0];
        item.gathered_beat(egress_beat, data, keep, tie_bits, last_beat, unknown);
        where = $sformatf("batch %0d (%0d rows, %0d columns) column %0d beat %0d", item.number, item.size,
                          item.columns, egress_beat / item.beats(), egress_beat % item.beats());

        if (gather_keep != keep)
            fail($sformatf("%s: gather_keep expected %b, seen %b", where, keep, gather_keep));
        if (gather_tie != tie_bits)
            fail($sformatf("%s: gather_tie expected %b, seen %b", where, tie_bits, gather_tie));
        if (gather_last != last_beat)
            fail($sformatf("%s: gather_last expected %b, seen %b", where, last_beat, gather_last));
        for (int lane = 0; lane < LANES; lane++)
            if (!unknown[lane] && gather_data[lane*64 +: 64] != data[lane*64 +: 64])
                fail($sformatf("%s lane %0d: data expected %h (row %0d), seen %h (%s)", where, lane,
                               data[lane*64 +: 64], item.row[item.order[(egress_beat % item.beats()) * LANES + lane]],
                               gather_data[lane*64 +: 64], item.describe_value(gather_data[lane*64 +: 64])));

        if (egress_beat == 0)
            outputs_started++;
        egress_beat++;
        total_beats++;
        first_valid_recorded = 1'b0;
        if (egress_beat == item.load_beats()) begin
            void'(egress_queue.pop_front());
            egress_beat = 0;
            batches_done++;
            total_batches++;
            last_beat_cycle.push_back(cycle);
        end
    endfunction

    function automatic void sample_gather();
        // Data and sideband hold while gather_valid is low. The fourth
        // sample after rst_n rises is the first that follows an edge out
        // of reset, where the reset no longer clears the sideband.
        if (!gather_valid && core_high_edges >= 4
            && (gather_data != held_gather_data || gather_keep != held_gather_keep
                || gather_tie != held_gather_tie || gather_last != held_gather_last))
            fail($sformatf("gathered output changed while gather_valid was low: keep %b tie %b last %b data %h",
                           gather_keep, gather_tie, gather_last, gather_data[63:0]));

        if (gather_waiting && (!gather_valid || gather_data != held_gather_data || gather_keep != held_gather_keep
                               || gather_tie != held_gather_tie || gather_last != held_gather_last))
            fail("gathered beat withdrawn or changed before its transfer");
        gather_waiting   = gather_valid && !gather_ready;
        held_gather_data = gather_data;
        held_gather_keep = gather_keep;
        held_gather_tie  = gather_tie;
        held_gather_last = gather_last;

        if (gather_valid && !first_valid_recorded && egress_queue.size() > 0
            && egress_beat % egress_queue[0].beats() == 0) begin
            first_valid_recorded = 1'b1;
            first_valid_cycle    = cycle;
            first_valid_count++;
        end

        if (gather_valid && gather_ready)
            check_beat();
    endfunction

    // ------------------------------------------------------------------
    // Core-domain sampling and driving
    // ------------------------------------------------------------------

    // Outputs are judged from the fourth edge after rst_n falls until two
    // edges after it rises, and suffix_rsp_ready from the fourth edge after
    // the rise. Edges 1 to 3 after the fall may still complete transfers.
    function automatic void sample_core();
        cycle++;
        if (!rst_n) begin
            valids_recorded = 1'b0;
            if (core_was_high)
                core_low_edges = 0;
            core_was_high   = 1'b0;
            core_high_edges = 0;
            core_low_edges++;
            enter_core_reset();
            if (core_low_edges >= 4)
                check_core_quiet("during the core reset");
            return;
        end

        // No valid may follow the readys and data driven on the falling edge.
        if (valids_recorded && (gather_valid != gather_valid_before || suffix_req_valid != request_valid_before))
            fail("gather_valid or suffix_req_valid changed between the falling edge and the next rising edge");
        valids_recorded = 1'b0;

        core_was_high   = 1'b1;
        models_in_reset = 1'b0;
        core_high_edges++;
        if (core_high_edges <= 2)
            check_core_quiet("before the core leaves reset");
        if (core_high_edges >= 4 && !suffix_rsp_ready)
            fail("suffix_rsp_ready low while the core is out of reset");

        sample_load();
        sample_run();
        sample_column_buffer();
        sample_gather();
    endfunction

    function automatic void drive_core();
        if (!rst_n) begin
            enter_core_reset();
            valids_recorded  = 1'b0;
            run_valid        = 1'b0;
            load_valid       = 1'b0;
            suffix_req_ready = 1'b0;
            suffix_rsp_valid = 1'b0;
            gather_ready     = 1'b0;
            return;
        end
        models_in_reset      = 1'b0;
        valids_recorded      = 1'b1;
        gather_valid_before  = gather_valid;
        request_valid_before = suffix_req_valid;
        drive_run();
        drive_load();
        drive_column_buffer();
        gather_ready = !gather_hold && !rng.chance(gather_stall);
    endfunction

    always @(clk_sample)
        sample_core();

    always @(negedge clk)
        drive_core();

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    bit apb_owned;
    bit apb_was_high;
    int apb_low_edges;
    int apb_high_edges;

    // pslverr follows a cycle with psel low as low
    bit apb_select_seen;
    bit apb_select_before;

    always @(pclk_sample) begin
        if (apb_select_seen && !apb_select_before && pslverr !== 1'b0)
            fail("pslverr high after a cycle without psel");
        apb_select_before = psel;
        apb_select_seen   = 1'b1;
    end

    always @(pclk_sample) begin
        if (!presetn) begin
            if (apb_was_high)
                apb_low_edges = 0;
            apb_was_high   = 1'b0;
            apb_high_edges = 0;
            apb_low_edges++;
            if (apb_low_edges >= 4 && pready)
                fail("pready high during the APB reset");
        end else begin
            apb_was_high = 1'b1;
            apb_high_edges++;
            if (apb_high_edges <= 2 && pready && !test_mode)
                fail("pready high within two pclk cycles of presetn rising");
        end
    end

    // Test-and-set with no wait in between, so two callers never both win.
    task automatic apb_acquire();
        while (apb_owned)
            @(negedge pclk);
        apb_owned = 1'b1;
    endtask

    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                output bit [31:0] read_data, output bit error, output int waits);
        bit        near_reset;
        bit [63:0] noise;

        apb_acquire();
        waits      = 0;
        near_reset = 1'b0;

        @(negedge pclk);
        noise   = rng.next();
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? write_data : noise[31:0];

        @(negedge pclk);
        penable = 1'b1;
        forever begin
            @(pclk_sample);
            if (!presetn || apb_high_edges <= 4)
                near_reset = 1'b1;
            if (pready)
                break;
            waits++;
            if (waits > 64) begin
                fail($sformatf("APB transfer to 0x%03h never completed", address));
                break;
            end
        end
        read_data = prdata;
        error     = pslverr;
        total_apb++;
        if (waits > 0 && !near_reset)
            fail($sformatf("APB transfer to 0x%03h took %0d wait states outside reset", address, waits));

        @(negedge pclk);
        noise   = rng.next();
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = noise[32];
        paddr   = noise[44:33];
        pwdata  = noise[31:0];
        apb_owned = 1'b0;
    endtask

    function automatic void check_reserved(bit [11:0] address, bit [31:0] value);
        bit [31:0] used;
        case (address)
            CONFIG_ADDRESS:        used = 32'h0007_03ff;
            STATUS_ADDRESS:        used = 32'h0000_0003;
            REPORT_BATCH_ADDRESS:  used = 32'h0000_ffff;
            REPORT_TIES_ADDRESS:   used = 32'h0000_00ff;
            REPORT_ERRORS_ADDRESS: used = 32'h03ff_03ff;
            FRAMING_ADDRESS:       used = 32'h0000_00ff;
            default:               used = 32'h0000_000f;
        endcase
        if ((value & ~used) != 32'h0)
            fail($sformatf("reserved bits set in 0x%03h: 0x%08h", address, value));
    endfunction

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
        bit error;
        int waits;
        apb_transfer(1'b0, address, 32'h0, data, error, waits);
        if (error)
            fail($sformatf("pslverr on a read of 0x%03h", address));
        check_reserved({address[11:2], 2'b00}, data);
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] ignored;
        bit        error;
        int        waits;
        apb_transfer(1'b1, address, data, ignored, error, waits);
        if (error)
            fail($sformatf("pslverr on a write of 0x%08h to 0x%03h", data, address));
    endtask

    // A transfer with pslverr changes nothing, and a read with it returns zero.
    task automatic apb_expect_error(input bit write, input bit [11:0] address, input bit [31:0] data);
        bit [31:0] read_data;
        bit        error;
        int        waits;
        apb_transfer(write, address, data, read_data, error, waits);
        if (!error)
            fail($sformatf("no pslverr on a %s of 0x%03h (data 0x%08h)", write ? "write" : "read", address, data));
        if (!write && read_data != 32'h0)
            fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, read_data));
    endtask

    function automatic bit [31:0] config_word(int size, int columns);
        return {13'h0, 3'(columns), 6'h0, 10'(size)};
    endfunction

    task automatic write_config(int size, int columns);
        apb_write(CONFIG_ADDRESS, config_word(size, columns));
        apb_size    = size;
        apb_columns = columns;
        config_write_count++;
        if (presetn)
            apb_hold = 1'b0;
    endtask

    task automatic expect_config(int size, int columns);
        bit [31:0] value;
        apb_read(CONFIG_ADDRESS, value);
        if (value != config_word(size, columns))
            fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", value, config_word(size, columns)));
    endtask

    task automatic read_status(output bit [31:0] status);
        apb_read(STATUS_ADDRESS, status);
    endtask

    task automatic wait_config_idle();
        bit [31:0] status;
        for (int poll = 0; poll < 100; poll++) begin
            read_status(status);
            if (!status[0]) begin
                if (rst_n && !models_in_reset)
                    core_configured = 1'b1;
                return;
            end
        end
        fail("CONFIG_BUSY still high after 100 reads");
    endtask

    // Writes the configuration that the next batch needs, then waits for the
    // core to hold it.
    task automatic config_agent();
        forever begin
            wait (config_request);
            write_config(config_size, config_columns);
            wait_config_idle();
            core_size      = config_size;
            core_columns   = config_columns;
            config_request = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------

    // REPORT_BATCH is read before and after the others, so a sequence that
    // straddles a new report is discarded.
    task automatic read_report(output bit valid, output int number, output bit checked);
        bit [31:0] status;
        bit [31:0] first;
        bit [31:0] ties;
        bit [31:0] errors;
        bit [31:0] framing;
        bit [31:0] second;
        int        epoch;
        batch      item;

        epoch   = core_epoch;
        checked = 1'b0;
        number  = -1;
        read_status(status);
        valid = status[1];
        if (!valid)
            return;
        apb_read(REPORT_BATCH_ADDRESS, first);
        apb_read(REPORT_TIES_ADDRESS, ties);
        apb_read(REPORT_ERRORS_ADDRESS, errors);
        apb_read(FRAMING_ADDRESS, framing);
        apb_read(REPORT_BATCH_ADDRESS, second);
        if (first != second || epoch != core_epoch || !report_trust)
            return;

        number = int'(first[15:0]);
        if (!report_table.exists(number)) begin
            fail($sformatf("report of batch %0d, whose records were not all sent", number));
            return;
        end
        item = report_table[number];
        if (int'(ties[7:0]) != item.long_groups)
            fail($sformatf("batch %0d LONG_GROUPS expected %0d, seen %0d", number, item.long_groups, ties[7:0]));
        if (int'(errors[9:0]) != item.row_errors)
            fail($sformatf("batch %0d ROW_ERRORS expected %0d, seen %0d", number, item.row_errors, errors[9:0]));
        if (int'(errors[25:16]) != item.unmatched)
            fail($sformatf("batch %0d UNMATCHED expected %0d, seen %0d", number, item.unmatched, errors[25:16]));
        if (int'(framing[7:0]) != item.framing_report)
            fail($sformatf("batch %0d FRAMING_ERRORS expected %0d, seen %0d", number, item.framing_report,
                           framing[7:0]));
        checked = 1'b1;
        total_reports++;
    endtask

    task automatic report_monitor();
        bit valid;
        int number;
        bit checked;
        forever begin
            wait (report_watch);
            repeat (rng.range(1, 16))
                @(pclk_sample);
            if (report_watch)
                read_report(valid, number, checked);
        end
    endtask

    task automatic expect_report(batch item);
        bit valid;
        int number;
        bit checked;
        for (int poll = 0; poll < 200; poll++) begin
            read_report(valid, number, checked);
            if (checked && number == item.number)
                return;
        end
        fail($sformatf("report of batch %0d never seen", item.number));
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Both pins start low at time 0.
    realtime core_reset_fall;
    realtime apb_reset_fall;

    function automatic real minimum_reset_ns();
        return (8.0 * clk_period > 4.0 * pclk_period) ? 8.0 * clk_period : 4.0 * pclk_period;
    endfunction

    function automatic void check_reset_width(string pin, realtime fall);
        real width;
        width = ($realtime - fall) / 1ns;
        if (width < minimum_reset_ns() - 0.001)
            fail($sformatf("%s held low for %.3f ns, below eight clk and four pclk cycles (%.3f ns)", pin, width,
                           minimum_reset_ns()));
    endfunction

    always @(negedge rst_n)
        core_reset_fall = $realtime;

    always @(posedge rst_n)
        check_reset_width("rst_n", core_reset_fall);

    // The core holds the next batch once it sees an APB reset, which takes
    // a few clk cycles through its synchronizer, so a first record accepted
    // just after the fall is still legal.
    always @(negedge presetn) begin
        apb_reset_fall = $realtime;
        if (rst_n && core_configured) begin
            apb_hold       = 1'b1;
            apb_hold_cycle = cycle + 6;
        end
        apb_size     = DEFAULT_SIZE;
        apb_columns  = DEFAULT_COLUMNS;
        core_size    = DEFAULT_SIZE;
        core_columns = DEFAULT_COLUMNS;
    end

    always @(posedge presetn)
        check_reset_width("presetn", apb_reset_fall);

    // Pins change away from the sample points: assertion at a random point
    // of the cycle, release just after a rising edge.
    task automatic assert_core_reset();
        @(posedge clk);
        #(rng.range(50, int'(clk_period * 1000.0) - 100) * 1ps);
        rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #(100ps);
        rst_n = 1'b1;
    endtask

    task automatic assert_apb_reset();
        @(posedge pclk);
        #(rng.range(300, int'(pclk_period * 1000.0) - 300) * 1ps);
        presetn = 1'b0;
    endtask

    task automatic release_apb_reset();
        @(posedge pclk);
        #(300ps);
        presetn = 1'b1;
    endtask

    task automatic power_on();
        bit [31:0] status;
        #(rng.range(60, 90) * 1ns);
        if (rng.chance(50)) begin
            release_apb_reset();
            #(rng.range(0, 30) * 1ns);
            release_core_reset();
        end else begin
            release_core_reset();
            #(rng.range(0, 30) * 1ns);
            release_apb_reset();
        end
        wait_config_idle();
        read_status(status);
        if (status[1])
            fail("REPORT_VALID high before any batch");
        core_size    = DEFAULT_SIZE;
        core_columns = DEFAULT_COLUMNS;
        report_trust = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------

    function automatic batch random_batch(int size, int columns, int runs, bit equal_runs,
                                          int tie_percent, int long_percent, int equal_suffix_percent);
        int plan[$];
        int lengths[$];
        plan_groups(rng, size, tie_percent, long_percent, plan);
        plan_runs(rng, size, runs, equal_runs, lengths);
        return build_batch(rng, size, columns, plan, lengths, equal_suffix_percent, fan_in);
    endfunction

    function automatic batch planned_batch(int size, int columns, int plan[$], int runs,
                                           int equal_suffix_percent);
        int lengths[$];
        plan_runs(rng, size, runs, 1'b0, lengths);
        return build_batch(rng, size, columns, plan, lengths, equal_suffix_percent, fan_in);
    endfunction

    // Every record gets the same prefix, so the batch is one group.
    function automatic batch equal_batch(int size, int columns, bit [47:0] value);
        int   plan[$];
        batch item;
        plan.push_back(size);
        item = planned_batch(size, columns, plan, rng.range(1, fan_in), 30);
        foreach (item.prefix[i])
            item.prefix[i] = value;
        item.predict(fan_in);
        return item;
    endfunction

    task automatic send(batch item);
        ingest_queue.push_back(item);
        load_queue.push_back(item);
    endtask

    task automatic wait_cycles(int count);
        repeat (count)
            @(clk_sample);
    endtask

    task automatic wait_drained(int limit);
        `WAIT_UNTIL(ingest_queue.size() == 0 && !ingest_active && load_queue.size() == 0
                    && !load_active && egress_queue.size() == 0 && !config_request,
                    limit, "every batch to leave")
        while (request_queue.size() > 0 && request_position >= request_queue[0].request_rows.size()) begin
            void'(request_queue.pop_front());
            request_position = 0;
        end
        if (request_queue.size() > 0)
            fail($sformatf("batch %0d left with suffix request %0d of %0d never issued", request_queue[0].number,
                           request_position, request_queue[0].request_rows.size()));
        if (pending_row.size() > 0 || rsp_offering)
            fail("responses still pending after every batch left");
    endtask

    function automatic void set_stalls(int run, int load, int request, int gather, int respond,
                                       int delay_min, int delay_max);
        run_stall          = run;
        load_stall         = load;
        request_stall      = request;
        gather_stall       = gather;
        response_percent   = respond;
        response_delay_min = delay_min;
        response_delay_max = delay_max;
    endfunction

    // ------------------------------------------------------------------
    // Run workload (DR-6)
    // ------------------------------------------------------------------

    task automatic test_workload();
        int longest;
        set_stalls(0, 0, 0, 0, 100, 0, 0);
        report_watch = 1'b1;
        for (int i = 0; i < 10; i++)
            send(random_batch(DEFAULT_SIZE, DEFAULT_COLUMNS, fan_in, 1'b1, 0, 0, 0));
        wait_drained(30000);

        // Batches 2 to 8 are in steady state, the last one has no load behind it.
        longest = 0;
        for (int i = 2; i <= 8; i++)
            if (int'(last_beat_cycle[i] - last_beat_cycle[i-1]) > longest)
                longest = int'(last_beat_cycle[i] - last_beat_cycle[i-1]);
        $display("FIGURE batch_cycles %0d", longest);
        if (longest > BATCH_CYCLES_LIMIT)
            fail($sformatf("batch_cycles %0d above %0d", longest, BATCH_CYCLES_LIMIT));
        if (total_reports == 0)
            fail("no report was read");
    endtask

    // ------------------------------------------------------------------
    // Run merge
    // ------------------------------------------------------------------

    // Each batch is a single run with one column, so the gather idles for
    // most of a batch and the ingest and the merge set the interval.
    task automatic test_merge();
        int longest;
        set_stalls(0, 0, 0, 0, 100, 0, 0);
        report_watch = 1'b1;
        for (int i = 0; i < 8; i++)
            send(random_batch(DEFAULT_SIZE, 1, 1, 1'b1, 0, 0, 0));
        wait_drained(30000);

        // Batches 2 to 7 are in steady state
        longest = 0;
        for (int i = 2; i <= 7; i++)
            if (int'(last_beat_cycle[i] - last_beat_cycle[i-1]) > longest)
                longest = int'(last_beat_cycle[i] - last_beat_cycle[i-1]);
        $display("MERGE merge_cycles %0d, limit %0d", longest, MERGE_CYCLES_LIMIT);
        if (longest > MERGE_CYCLES_LIMIT)
            fail($sformatf("merge_cycles %0d above %0d", longest, MERGE_CYCLES_LIMIT));
        if (total_reports == 0)
            fail("no report was read");
    endtask

    // ------------------------------------------------------------------
    // Run ties (DR-7)
    // ------------------------------------------------------------------

    task automatic test_ties();
        int plan[$];
        set_stalls(0, 0, 0, 0, 60, 0, 24);
        report_watch = 1'b1;

        // Two long groups in 18 rows
        plan = '{9, 9};
        send(planned_batch(18, 1, plan, 3, 0));

        // Groups of two to eight, split over runs, with equal suffixes
        send(random_batch(64, 2, 5, 1'b0, 70, 0, 40));

        // Several long groups beside resolved ones
        plan = '{9, 3, 12, 1, 8, 20, 2, 1, 9, 5, 1, 30};
        send(planned_batch(101, 3, plan, fan_in, 30));

        // Groups of exactly eight and nine, with suffixes close together
        plan = '{8, 9, 8, 1, 2, 8};
        send(planned_batch(36, 4, plan, fan_in, 100));
        plan = '{8, 8, 8, 8, 8, 8, 8, 8};
        send(planned_batch(64, 1, plan, fan_in, 100));

        // A full batch of mixed groups
        send(random_batch(512, 1, fan_in, 1'b0, 60, 3, 30));
        wait_drained(60000);

        if (total_requests == 0 || total_reports == 0)
            fail("ties run issued no suffix request or read no report");

        batch_suffixes();
    endtask

    // ------------------------------------------------------------------
    // Suffixes of two batches in flight
    // ------------------------------------------------------------------

    // An open request whose answer has not been offered yet
    function automatic int open_request(int number, int least_group);
        foreach (pending_row[i])
            if (pending_batch[i] == number && pending_key[i] % 4096 >= least_group)
                return i;
        return -1;
    endfunction

    // Responses for an open row that name another batch: the other batch in
    // flight, then the group's own number with each bit flipped in turn.
    // Each carries a suffix that would move the row, and each is dropped.
    task automatic foreign_responses(batch item, batch other, int least_group);
        int        pick;
        int        row;
        bit [63:0] wrong;

        `WAIT_UNTIL(other.number >= 0 && open_batch == item.number && open_request(item.number, least_group) >= 0,
                    20000, $sformatf("an open suffix request of batch %0d", item.number))
        pick = open_request(item.number, least_group);
        if (pick < 0)
            return;
        row   = pending_row[pick];
        wrong = item.order_moves(row, 64'h0, fan_in) ? 64'h0 : ~64'h0;
        if (!item.order_moves(row, wrong, fan_in))
            fail($sformatf("setup: no suffix moves row %0d of batch %0d", row, item.number));

        inject_response(row, other.number, wrong);
        for (int bit_index = 0; bit_index < 16; bit_index++)
            inject_response(row, item.number ^ (1 << bit_index), wrong);
        item.unmatched += 17;
        `WAIT_UNTIL(inject_row.size() == 0 && !rsp_injected, 1000, "the responses naming another batch")
    endtask

    // Two batches with tie groups on the same rows and inverted suffixes, so
    // an answer from the other batch's table reverses a group. Slow answers
    // keep the first batch's groups open while the second one arrives, and
    // its last record is held back until the first batch has reported.
    task automatic batch_suffixes();
        batch first;
        batch second;
        set_stalls(0, 0, 0, 0, 100, 30, 60);
        report_watch = 1'b0;
        first  = random_batch(64, 2, 3, 1'b0, 80, 0, 0);
        second = first.twin(rng, fan_in);
        later_batch_requests = 0;
        run_gate = records_accepted + 2 * 64 - 1;
        send(first);
        send(second);

        foreign_responses(first, second, 0);
        `WAIT_UNTIL(first.number >= 0 && outputs_started > first.ordinal, 20000, "the first batch's output")
        expect_report(first);
        run_gate = -1;

        // The second batch's first group follows the first batch's report.
        foreign_responses(second, first, 1);
        wait_drained(20000);
        expect_report(second);

        if (later_batch_requests == 0)
            fail("setup: no suffix request was issued while a later batch was in flight");
        $display("SUFFIX %0d requests with a later batch in flight", later_batch_requests);
    endtask

    // ------------------------------------------------------------------
    // Run sizes (DR-1, DR-4)
    // ------------------------------------------------------------------

    task automatic test_sizes();
        int lengths[$];
        int plan[$];
        int sizes[$];
        set_stalls(0, 0, 0, 0, 70, 0, 8);
        report_watch = 1'b1;

        // DR-1 lone full batch followed by idle
        send(random_batch(512, 4, fan_in, 1'b0, 10, 0, 0));
        wait_drained(20000);
        wait_cycles(300);

        // DR-4 unequal runs at the delivered fan-in
        for (int shape = 0; shape < 3; shape++) begin
            lengths.delete();
            plan.delete();
            for (int k = 0; k < fan_in; k++)
                lengths.push_back(1);
            case (shape)
                0:       lengths[0] = 512 - (fan_in - 1);
                1:       lengths[fan_in - 1] = 512 - (fan_in - 1);
                default: plan_runs(rng, 512, fan_in, 1'b0, lengths);
            endcase
            plan_groups(rng, 512, 5, 0, plan);
            send(build_batch(rng, 512, shape + 1, plan, lengths, 0, fan_in));
        end

        // DR-1 sizes across beat boundaries, 1 to FAN_IN runs
        sizes = '{1, 9, 17, 49, 512, 2, 5};
        for (int i = 0; i < 3; i++)
            sizes.push_back(rng.range(2, 300));
        foreach (sizes[i])
            send(random_batch(sizes[i], rng.range(1, 4), rng.range(1, fan_in), 1'b0, 20, 2, 10));

        // DR-1 all-equal batches back to back
        send(equal_batch(512, 1, 48'h0));
        send(equal_batch(512, 1, 48'h0));
        send(equal_batch(6, 2, 48'h0));
        send(equal_batch(6, 2, 48'h0));
        send(equal_batch(20, 1, 48'hffff_ffff_ffff));
        send(equal_batch(20, 1, 48'hffff_ffff_ffff));
        wait_drained(60000);
        wait_cycles(200);
    endtask

    // ------------------------------------------------------------------
    // Run stalls
    // ------------------------------------------------------------------

    task automatic test_stalls();
        set_stalls(35, 35, 40, 40, 50, 0, 40);
        report_watch = 1'b1;

        // With the payload held back, no more than three batches start.
        load_gate = 0;
        for (int i = 0; i < 5; i++)
            send(random_batch(rng.range(1, 40), rng.range(1, 4), rng.range(1, fan_in), 1'b0, 20, 0, 20));
        `WAIT_UNTIL(started_count == 3, 5000, "three batches to start without payload")
        wait_cycles(1000);
        if (started_count != 3)
            fail($sformatf("%0d batches started with no payload accepted, three expected", started_count));
        load_gate = -1;
        wait_drained(20000);

        // Stalls on every stream
        send(random_batch(rng.range(300, 512), 4, fan_in, 1'b0, 25, 3, 20));
        for (int i = 0; i < 6; i++)
            send(random_batch(rng.range(1, 200), rng.range(1, 4), rng.range(1, fan_in), 1'b0, 30, 5, 20));
        send(random_batch(512, rng.range(1, 4), fan_in, 1'b0, 20, 2, 20));
        wait_drained(60000);
    endtask

    // ------------------------------------------------------------------
    // Run core_reset (DR-3, DR-5)
    // ------------------------------------------------------------------

    // Brings traffic to a point with suffix requests open, a column half
    // loaded and a batch half sent, then pulses rst_n alone.
    task automatic core_reset_in_traffic(int inside_writes, int size, int columns, int next_size,
                                         int next_columns);
        bit [31:0] status;
        batch      first_after;
        batch      next_after;
        int        stale_row;
        int        stale_batch;

        `WAIT_UNTIL((pending_row.size() > 0 || (rsp_offering && !rsp_injected))
                    && load_beats_total == load_gate && records_accepted == run_gate,
                    40000, "open suffix requests with the payload and runs paused")
        stale_row   = pending_row.size() > 0 ? pending_row[0] : rsp_row;
        stale_batch = pending_row.size() > 0 ? pending_batch[0] : rsp_batch;
        assert_core_reset();

        // CONFIG_BUSY stays high and writes are taken during the reset.
        repeat (6)
            @(pclk_sample);
        read_status(status);
        if (!status[0])
            fail("CONFIG_BUSY low during the core reset");
        if (inside_writes > 1)
            write_config(33, 1);
        write_config(size, columns);
        expect_config(size, columns);
        core_size    = size;
        core_columns = columns;
        read_status(status);
        if (!status[0])
            fail("CONFIG_BUSY low during the core reset");

        // A run record and a payload beat wait from the first cycle after the
        // release, and a response left over from before the reset is dropped.
        first_after = random_batch(size, columns, rng.range(1, fan_in), 1'b0, 30, 2, 20);
        first_after.unmatched = 1;
        inject_response(stale_row, stale_batch, rng.next());
        send(first_after);
        repeat (10)
            @(pclk_sample);
        release_core_reset();

        wait_drained(30000);
        repeat (12)
            @(pclk_sample);
        report_trust = 1'b1;
        expect_report(first_after);
        if (first_after.number != 0)
            fail("first batch after the core reset not numbered 0");

        // The handshake still works for a write after the reset.
        next_after = random_batch(next_size, next_columns, rng.range(1, fan_in), 1'b0, 30, 2, 20);
        send(next_after);
        wait_drained(20000);
        expect_report(next_after);
    endtask

    task automatic test_core_reset();
        batch first;
        set_stalls(10, 10, 10, 10, 40, 20, 60);
        report_watch = 1'b1;

        // First reset after an odd number of CONFIG writes
        write_config(DEFAULT_SIZE, DEFAULT_COLUMNS);
        wait_config_idle();
        if (config_write_count % 2 != 1)
            fail($sformatf("setup: odd number of CONFIG writes expected, %0d written", config_write_count));
        // The first batch also leaves a framing error behind, which the reset clears.
        first = random_batch(512, 4, fan_in, 1'b0, 50, 0, 20);
        first.last[511] = 1'b0;
        first.predict(fan_in);
        send(first);
        send(random_batch(512, 4, fan_in, 1'b0, 50, 0, 20));
        load_gate = 2 * 128 + 50;
        run_gate  = 512 + 200;
        core_reset_in_traffic(1, 400, 3, 60, 2);

        // Second reset after an even number, with two writes inside it
        first = random_batch(512, 4, fan_in, 1'b0, 50, 0, 20);
        send(first);
        send(random_batch(512, 4, fan_in, 1'b0, 50, 0, 20));
        `WAIT_UNTIL(first.number >= 0, 20000, "the first batch before the second reset")
        if (config_write_count % 2 != 0)
            fail($sformatf("setup: even number of CONFIG writes expected, %0d written", config_write_count));
        load_gate = load_beats_total + 128 + 70;
        run_gate  = records_accepted + 512 + 100;
        core_reset_in_traffic(2, 250, 4, 90, 1);
    endtask

    // ------------------------------------------------------------------
    // Run apb_reset (DR-3)
    // ------------------------------------------------------------------

    // Holds the run stream in the middle of a batch and pulses presetn
    // alone. The batch finishes and reports inside the reset, and the next
    // batch is offered at once but must wait at its first record until
    // software writes CONFIG again, here with next_size and next_columns.
    task automatic apb_reset_in_batch(int size, int columns, int next_size, int next_columns);
        bit [31:0] read_data;
        bit        error;
        int        waits;
        batch      current;
        batch      next;
        bit        valid;
        int        number;
        bit        checked;

        current  = random_batch(size, columns, rng.range(1, fan_in), 1'b0, 15, 0, 0);
        next     = random_batch(next_size, next_columns, rng.range(1, fan_in), 1'b0, 15, 0, 0);
        `WAIT_UNTIL(ingest_queue.size() == 0 && !ingest_active, 20000, "the batches sent before")
        run_gate = records_accepted + rng.range(1, size - 1);
        send(current);
        `WAIT_UNTIL(current.number >= 0 && records_accepted == run_gate, 20000, "the middle of the batch")

        report_watch = 1'b0;
        wait (!apb_owned);
        assert_apb_reset();
        wait_cycles(8);
        ingest_force = 1'b1;
        send(next);
        run_gate = -1;
        `WAIT_UNTIL(outputs_started > current.ordinal, 30000, "the output of the batch in progress")
        if (!presetn)
            repeat (4)
                @(pclk_sample);
        else
            fail("setup: the batch in progress left after the APB reset");
        release_apb_reset();

        // A transfer in the first cycle after the release waits, then completes.
        apb_transfer(1'b0, CONFIG_ADDRESS, 32'h0, read_data, error, waits);
        if (waits == 0)
            fail("APB transfer in the first cycle after presetn rose had no wait state");
        if (error || read_data != config_word(DEFAULT_SIZE, DEFAULT_COLUMNS))
            fail($sformatf("CONFIG after the APB reset reads 0x%08h (pslverr %b)", read_data, error));
        wait_config_idle();

        // The report made during the reset is delivered after it.
        checked = 1'b0;
        for (int poll = 0; poll < 50 && !checked; poll++)
            read_report(valid, number, checked);
        if (!checked)
            fail("no report delivered after the APB reset");
        else if (number != current.number)
            fail($sformatf("report after the APB reset is of batch %0d, expected batch %0d", number,
                           current.number));

        // The defaults have arrived, and the next batch still waits.
        for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
            @(clk_sample);
            if (run_ready && ingest_offering && ingest_index == 0)
                fail("run_ready high at a batch's first record after an APB reset, before a CONFIG write");
        end
        if (next.number >= 0 || !ingest_offering)
            fail("setup: the next batch's first record was not waiting");

        write_config(next_size, next_columns);
        wait_config_idle();
        core_size    = next_size;
        core_columns = next_columns;
        ingest_force = 1'b0;
        `WAIT_UNTIL(next.number >= 0, 1000, "the next batch to start after the CONFIG write")
        report_watch = 1'b1;
    endtask

    task automatic test_apb_reset();
        batch item;
        int   writes;
        set_stalls(10, 10, 10, 10, 70, 0, 10);
        report_watch = 1'b1;

        // Power-up needs no CONFIG write.
        item = random_batch(DEFAULT_SIZE, DEFAULT_COLUMNS, fan_in, 1'b0, 10, 0, 0);
        send(item);
        `WAIT_UNTIL(item.number >= 0, 2000, "the first batch after power-up, with no CONFIG write")
        if (config_write_count != 0)
            fail("setup: a CONFIG write before the first batch");

        // First reset after an odd number of CONFIG writes
        send(random_batch(300, 3, rng.range(1, fan_in), 1'b0, 15, 0, 0));
        `WAIT_UNTIL(!config_request && core_size == 300, 20000, "the first CONFIG write")
        if (config_write_count % 2 != 1)
            fail($sformatf("setup: odd number of CONFIG writes expected, %0d written", config_write_count));
        apb_reset_in_batch(300, 3, 300, 3);
        send(random_batch(300, 3, rng.range(1, fan_in), 1'b0, 10, 0, 0));
        send(random_batch(DEFAULT_SIZE, DEFAULT_COLUMNS, fan_in, 1'b0, 10, 0, 0));
        wait_drained(30000);

        // Second reset after an even number of writes since the first, and
        // software writes back the reset values.
        config_write_count = 0;
        write_config(64, 1);
        write_config(128, 2);
        wait_config_idle();
        core_size    = 128;
        core_columns = 2;
        send(random_batch(128, 2, rng.range(1, fan_in), 1'b0, 15, 0, 0));
        if (config_write_count % 2 != 0)
            fail($sformatf("setup: even number of CONFIG writes expected, %0d written", config_write_count));
        apb_reset_in_batch(128, 2, DEFAULT_SIZE, DEFAULT_COLUMNS);
        send(random_batch(77, 1, rng.range(1, fan_in), 1'b0, 10, 0, 0));
        wait_drained(30000);

        // A core reset after an APB reset clears the hold, so the next batch
        // takes the defaults with no CONFIG write.
        report_watch = 1'b0;
        wait (!apb_owned);
        assert_apb_reset();
        repeat (6)
            @(pclk_sample);
        release_apb_reset();
        wait_config_idle();
        item = random_batch(DEFAULT_SIZE, DEFAULT_COLUMNS, fan_in, 1'b0, 10, 0, 0);
        ingest_force = 1'b1;
        send(item);
        wait_cycles(100);
        if (item.number >= 0)
            fail("batch started after an APB reset with no CONFIG write");
        assert_core_reset();
        repeat (6)
            @(pclk_sample);
        release_core_reset();
        ingest_force = 1'b0;
        writes = config_write_count;
        item = random_batch(DEFAULT_SIZE, DEFAULT_COLUMNS, fan_in, 1'b0, 10, 0, 0);
        send(item);
        `WAIT_UNTIL(item.number >= 0, 2000, "the first batch after the core reset, with no CONFIG write")
        if (config_write_count != writes)
            fail("setup: a CONFIG write before the first batch after the core reset");
        item = random_batch(40, 2, rng.range(1, fan_in), 1'b0, 10, 0, 0);
        send(item);
        wait_drained(30000);
        repeat (12)
            @(pclk_sample);
        report_trust = 1'b1;
        expect_report(item);
    endtask

    // ------------------------------------------------------------------
    // Run reset_width
    // ------------------------------------------------------------------

    // Drops one reset pin for exactly the minimum width, falling 50 ps
    // after a pclk edge or 50 ps before one, so it also rises there.
    task automatic minimum_reset_pulse(bit apb, bit before_edge);
        @(posedge pclk);
        if (before_edge)
            #((pclk_period - 0.05) * 1ns);
        else
            #(50ps);
        if (apb)
            presetn = 1'b0;
        else
            rst_n = 1'b0;
        #(minimum_reset_ns() * 1ns);
        if (apb)
            presetn = 1'b1;
        else
            rst_n = 1'b1;
    endtask

    // Every pulse follows an even number of configuration transfers, each
    // reset sending one and each CONFIG write one more.
    task automatic test_reset_width();
        int   held[4][2];
        batch item;
        batch tail;
        int   writes;
        int   since_reset;
        set_stalls(5, 5, 5, 5, 80, 0, 8);
        report_watch = 1'b1;
        held   = '{'{96, 2}, '{40, 3}, '{72, 1}, '{200, 4}};
        writes = config_write_count;

        for (int pulse = 0; pulse < 4; pulse++) begin
            bit apb;
            bit before_edge;
            apb         = pulse >= 2;
            before_edge = pulse % 2 == 1;

            since_reset = 1 + config_write_count - writes;
            if (since_reset % 2 == 0)
                write_config(33, 1);
            write_config(held[pulse][0], held[pulse][1]);
            wait_config_idle();
            core_size    = held[pulse][0];
            core_columns = held[pulse][1];
            since_reset  = 1 + config_write_count - writes;
            if (since_reset % 2 != 0)
                fail($sformatf("setup: %0d configuration transfers before the pulse", since_reset));
            send(random_batch(held[pulse][0], held[pulse][1], rng.range(1, fan_in), 1'b0, 20, 0, 10));
            wait_drained(20000);

            report_watch = 1'b0;
            wait (!apb_owned);
            minimum_reset_pulse(apb, before_edge);
            writes = config_write_count;
            $display("RESET %0s low for %.3f ns, falling %0s a pclk edge", apb ? "presetn" : "rst_n",
                     minimum_reset_ns(), before_edge ? "50 ps before" : "50 ps after");
            wait_config_idle();

            item = random_batch(held[pulse][0], held[pulse][1], rng.range(1, fan_in), 1'b0, 20, 0, 10);
            tail = random_batch(held[pulse][0], held[pulse][1], rng.range(1, fan_in), 1'b0, 20, 0, 10);
            if (apb) begin
                // The registers are back at their reset values, and the batch
                // waits for a CONFIG write, which the bench makes on demand.
                expect_config(DEFAULT_SIZE, DEFAULT_COLUMNS);
                if (!apb_hold)
                    fail("setup: no hold expected after the APB reset");
                send(item);
                send(tail);
                wait_drained(30000);
                if (config_write_count != writes + 1)
                    fail($sformatf("setup: %0d CONFIG writes after the APB reset, one expected",
                                   config_write_count - writes));
            end else begin
                // The core takes the register's value again without a write,
                // and numbers batches from 0.
                expect_config(held[pulse][0], held[pulse][1]);
                send(item);
                send(tail);
                `WAIT_UNTIL(item.number >= 0, 2000, "the first batch after the core reset")
                if (item.number != 0)
                    fail($sformatf("first batch after the core reset numbered %0d", item.number));
                wait_drained(30000);
                if (config_write_count != writes)
                    fail("setup: a CONFIG write after the core reset");
                repeat (12)
                    @(pclk_sample);
                report_trust = 1'b1;
            end
            expect_report(tail);
            report_watch = 1'b1;
        end

        // In test mode presetn bypasses its synchronizers to the reset
        // registers, and pready still comes from the second synchronizer
        // stage (Sort Slice Specification, section 9): low from the second
        // pclk edge after the pin falls, high from the second after it
        // rises, never later. Test mode stays on until the synchronizers
        // have seen the pin high, so that leaving it asserts no second reset.
        report_watch = 1'b0;
        wait (!apb_owned);
        @(negedge pclk);
        test_mode = 1'b1;
        #(pclk_period / 4.0 * 1ns);
        presetn = 1'b0;
        repeat (2)
            @(posedge pclk);
        #(1ns);
        if (pready !== 1'b0)
            fail("pready not low two pclk edges after presetn fell in test mode");
        #(minimum_reset_ns() * 1ns);
        presetn = 1'b1;
        repeat (2)
            @(posedge pclk);
        #(1ns);
        if (pready !== 1'b1)
            fail("pready not high two pclk edges after presetn rose in test mode");
        repeat (3)
            @(negedge pclk);
        test_mode = 1'b0;
        expect_config(DEFAULT_SIZE, DEFAULT_COLUMNS);
        if (!apb_hold)
            fail("setup: no hold expected after the APB reset in test mode");
        tail = random_batch(60, 2, rng.range(1, fan_in), 1'b0, 20, 0, 10);
        send(tail);
        wait_drained(20000);
        expect_report(tail);
        report_watch = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Run config (DR-2)
    // ------------------------------------------------------------------

    int commits_old;
    int commits_new;

    task automatic test_config();
        int shapes[7][2];
        int pairs[9][2];
        int offsets[9];
        set_stalls(0, 0, 0, 0, 100, 0, 2);
        report_watch = 1'b1;
        shapes = '{'{512, 4}, '{7, 1}, '{512, 4}, '{200, 2}, '{512, 3}, '{1, 4}, '{512, 4}};
        foreach (shapes[i])
            send(random_batch(shapes[i][0], shapes[i][1], fan_in, 1'b0, 5, 0, 0));
        wait_drained(30000);

        // Each pair differs from the one before in both fields.
        pairs   = '{'{40, 3}, '{9, 4}, '{33, 2}, '{20, 1}, '{64, 4}, '{12, 2}, '{48, 1}, '{7, 3}, '{30, 4}};
        offsets = '{-1, 0, 12, 20, 26, 32, 38, 46, 200};
        commits_old = 0;
        commits_new = 0;
        foreach (pairs[i])
            commit_trial(pairs[i][0], pairs[i][1], offsets[i]);
        $display("COMMIT %0d batches took the old pair and %0d the new pair while a CONFIG write was in flight",
                 commits_old, commits_new);
        if (commits_old == 0 || commits_new == 0)
            fail("setup: no batch started while a CONFIG write was in flight took each pair");
    endtask

    // ------------------------------------------------------------------
    // CONFIG commit
    // ------------------------------------------------------------------

    // Unique keys, with the first head records in one run of rows 0 to
    // head - 1, so they also frame a whole batch of head rows.
    function automatic batch split_batch(int size, int columns, int head);
        batch item;
        int   plan[$];
        int   lengths[$];
        int   front[$];
        int   back[$];
        repeat (size)
            plan.push_back(1);
        lengths = '{head, size - head};
        item = build_batch(rng, size, columns, plan, lengths, 0, fan_in);
        for (int r = 0; r < size; r++)
            if (r < head)
                front.insert(rng.below(front.size() + 1), r);
            else
                back.insert(rng.below(back.size() + 1), r);
        for (int i = 0; i < size; i++)
            item.row[i] = 16'(i < head ? front[i] : back[i - head]);
        item.predict(fan_in);
        return item;
    endfunction

    function automatic batch head_batch(batch whole, int head, int columns);
        batch item;
        item = new(head, columns);
        for (int i = 0; i < head; i++) begin
            item.prefix.push_back(whole.prefix[i]);
            item.row.push_back(whole.row[i]);
            item.last.push_back(whole.last[i]);
        end
        foreach (item.payload[i])
            item.payload[i] = rng.next();
        item.predict(fan_in);
        return item;
    endfunction

    // One CONFIG write changes both fields. The first record of a batch is
    // offered offset cycles after the write is started, or before it for a
    // negative offset. The bench cannot know which pair the batch took, so
    // it sends the records that frame a batch of the smaller size, and a
    // report for that batch shows that the smaller pair was bound. The
    // payload waits until the bench knows.
    task automatic commit_trial(int new_size, int new_columns, int offset);
        int     old_size;
        int     old_columns;
        bit     new_small;
        int     small_size;
        int     small_columns;
        int     large_size;
        int     large_columns;
        batch   whole;
        batch   head;
        longint write_start;
        longint write_end;
        batch   tail;
        bit     valid;
        int     number;
        bit     checked;
        bit     small_bound;
        bit     new_bound;

        old_size      = core_size;
        old_columns   = core_columns;
        new_small     = new_size < old_size;
        small_size    = new_small ? new_size : old_size;
        small_columns = new_small ? new_columns : old_columns;
        large_size    = new_small ? old_size : new_size;
        large_columns = new_small ? old_columns : new_columns;
        whole = split_batch(large_size, large_columns, small_size);
        head  = head_batch(whole, small_size, small_columns);

        report_watch = 1'b0;
        wait (!apb_owned);
        load_gate    = load_beats_total;
        ingest_hold  = offset >= 0;
        ingest_force = 1'b1;
        ingest_queue.push_back(head);
        `WAIT_UNTIL(offset >= 0 || head.number >= 0, 1000, "a batch start before the CONFIG write")
        if (offset < 0)
            wait_cycles(1);

        write_start = cycle;
        write_end   = -1;
        fork
            begin
                write_config(new_size, new_columns);
                wait_config_idle();
                write_end = cycle;
            end
            if (offset >= 0) begin
                wait_cycles(offset);
                ingest_hold = 1'b0;
            end
        join
        `WAIT_UNTIL(head.number >= 0 && !ingest_active, 2000, "the records of the batch")
        ingest_force = 1'b0;
        core_size    = new_size;
        core_columns = new_columns;

        // A batch of the smaller size reports soon after its last record.
        wait_cycles(small_size + 300);
        read_report(valid, number, checked);
        small_bound = checked && number == head.number;
        new_bound   = small_bound == new_small;
        $display("COMMIT batch %0d first record at %0d, CONFIG_BUSY seen low at %0d cycles from the write: %0s pair",
                 head.number, head.first_cycle - write_start, write_end - write_start, new_bound ? "new" : "old");
        if (head.first_cycle < write_start && new_bound)
            fail($sformatf("batch %0d started before the CONFIG write and took the new pair", head.number));
        else if (head.first_cycle > write_end && !new_bound)
            fail($sformatf("batch %0d started after CONFIG_BUSY fell and kept the old pair", head.number));
        else if (head.first_cycle >= write_start && head.first_cycle <= write_end)
            if (new_bound)
                commits_new++;
            else
                commits_old++;

        // The rest of the larger batch under the number already given
        if (!small_bound) begin
            whole.number         = head.number;
            whole.ordinal        = head.ordinal;
            whole.framing_report = head.framing_report;
            whole.first_cycle    = head.first_cycle;
            foreach (egress_queue[i])
                if (egress_queue[i] == head)
                    egress_queue[i] = whole;
            suffix_table[whole.number] = whole;
            report_table.delete(head.number);
            ingest_batch  = whole;
            ingest_index  = small_size;
            ingest_active = 1'b1;
            head          = whole;
        end
        load_queue.push_back(head);
        load_gate = -1;

        // A batch that starts after CONFIG_BUSY fell takes both new fields.
        tail = random_batch(new_size, new_columns, rng.range(1, fan_in), 1'b0, 10, 0, 0);
        send(tail);
        wait_drained(20000);
        expect_report(tail);
        report_watch = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Run hazards (scheduler and buffer ownership counterexamples)
    // ------------------------------------------------------------------

    // Unique keys, with the 64 rows of bank 0 at the last sorted positions
    function automatic batch bank_zero_batch(int columns);
        batch item;
        int   tail_rows[$];
        int   other_rows[$];
        item = random_batch(512, columns, fan_in, 1'b0, 0, 0, 0);
        for (int r = 0; r < 512; r++)
            if (r % 8 == 0)
                tail_rows.push_back(r);
            else
                other_rows.push_back(r);
        for (int i = other_rows.size() - 1; i > 0; i--) begin
            int j;
            int held;
            j             = rng.below(i + 1);
            held          = other_rows[i];
            other_rows[i] = other_rows[j];
            other_rows[j] = held;
        end
        for (int position = 0; position < 512; position++)
            item.row[item.order[position]] = 16'(position < 448 ? other_rows[position] : tail_rows[position - 448]);
        item.predict(fan_in);
        return item;
    endfunction

    task automatic test_hazards();
        batch first;
        batch third;
        batch middle;
        set_stalls(0, 0, 0, 0, 100, 0, 2);
        report_watch = 1'b1;

        // Index halves leave in batch order: the second batch's payload is
        // held until the third batch's indices are complete.
        first = random_batch(200, 1, fan_in, 1'b0, 10, 0, 0);
        third = random_batch(200, 1, fan_in, 1'b0, 10, 0, 0);
        load_gate = load_beats_total + first.load_beats();
        send(first);
        send(random_batch(200, 1, fan_in, 1'b0, 10, 0, 0));
        send(third);
        `WAIT_UNTIL(third.number >= 0 && !ingest_active, 10000, "the third batch's records")
        expect_report(third);
        wait_cycles(50);
        load_gate = -1;
        wait_drained(10000);

        // Two full batches whose last sorted rows all fall in bank 0
        send(bank_zero_batch(4));
        send(bank_zero_batch(4));
        wait_drained(10000);

        // gather_ready held low for 64 cycles in the middle of a full batch
        middle = random_batch(512, 2, fan_in, 1'b0, 5, 0, 0);
        send(middle);
        send(random_batch(512, 2, fan_in, 1'b0, 5, 0, 0));
        `WAIT_UNTIL(egress_queue.size() > 0 && egress_queue[0] == middle && egress_beat >= middle.beats() / 2,
                    10000, "the middle of the batch's output")
        gather_hold = 1'b1;
        wait_cycles(64);
        gather_hold = 1'b0;
        wait_drained(10000);
    endtask

    // ------------------------------------------------------------------
    // Run latency
    // ------------------------------------------------------------------

    // Each column's last payload beat is held back until the batch's report
    // is out and the column before has left, then the first beat is timed.
    task automatic test_latency();
        int shapes[3][2];
        int worst;
        set_stalls(0, 0, 0, 0, 100, 0, 2);
        report_watch = 1'b0;
        shapes = '{'{64, 4}, '{512, 2}, '{1, 1}};
        worst  = 0;
        foreach (shapes[s]) begin
            batch item;
            int   beats;
            item  = random_batch(shapes[s][0], shapes[s][1], rng.range(1, fan_in), 1'b0, 0, 0, 0);
            beats = item.beats();
            load_gate = load_beats_total + beats - 1;
            send(item);
            `WAIT_UNTIL(item.number >= 0 && !ingest_active, 10000, "the batch's records")
            expect_report(item);
            wait_cycles(20);

            for (int column = 0; column < item.columns; column++) begin
                int loads;
                int firsts;
                int latency;
                `WAIT_UNTIL(egress_queue.size() > 0 && egress_queue[0] == item && egress_beat == column * beats,
                            10000, "the previous column to leave")
                wait_cycles(4);
                loads  = column_loads;
                firsts = first_valid_count;
                load_gate++;
                `WAIT_UNTIL(column_loads > loads, 1000, "the column's last payload beat")
                `WAIT_UNTIL(first_valid_count > firsts, 1000, "the column's first gathered beat")
                latency = int'(first_valid_cycle - last_column_load_cycle) - 1;
                $display("LATENCY batch %0d (%0d rows) column %0d: %0d cycles", item.number, item.size, column,
                         latency);
                if (latency > worst)
                    worst = latency;
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("batch %0d column %0d first beat %0d cycles after its last payload beat",
                                   item.number, column, latency));
                if (column < item.columns - 1)
                    load_gate += beats - 1;
            end
            wait_drained(10000);
        end
        load_gate = -1;
        $display("LATENCY worst %0d cycles, limit %0d", worst, LATENCY_LIMIT);
    endtask

    // ------------------------------------------------------------------
    // Run errors (DR-5)
    // ------------------------------------------------------------------

    task automatic check_registers();
        bit [31:0] value;
        bit [11:0] read_only[$];
        bit [11:0] unmapped[$];

        apb_read(PARAMETERS_ADDRESS, value);
        if (int'(value[3:0]) != DELIVERED_FAN_IN)
            fail($sformatf("PARAMETERS FAN_IN reads %0d, expected %0d", value[3:0], DELIVERED_FAN_IN));
        expect_config(DEFAULT_SIZE, DEFAULT_COLUMNS);
        apb_read(CONFIG_ADDRESS | 12'h003, value);
        if (value != config_word(DEFAULT_SIZE, DEFAULT_COLUMNS))
            fail($sformatf("CONFIG read at 0x003 gives 0x%08h", value));

        // paddr[1:0] is ignored on writes too
        apb_write(CONFIG_ADDRESS | 12'h002, config_word(100, 2));
        apb_size           = 100;
        apb_columns        = 2;
        config_write_count++;
        expect_config(100, 2);
        wait_config_idle();
        core_size    = 100;
        core_columns = 2;

        // Out-of-range CONFIG values
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(0, 2));
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(513, 2));
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(1023, 3));
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(64, 0));
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(64, 5));
        apb_expect_error(1'b1, CONFIG_ADDRESS, config_word(512, 7));
        expect_config(100, 2);

        // Writes to read-only and unmapped addresses, reads of unmapped ones
        read_only = '{STATUS_ADDRESS, REPORT_BATCH_ADDRESS, REPORT_TIES_ADDRESS, REPORT_ERRORS_ADDRESS,
                      FRAMING_ADDRESS, PARAMETERS_ADDRESS};
        unmapped  = '{12'h01c, 12'h020, 12'h100, 12'h800, 12'hffc};
        foreach (read_only[i])
            apb_expect_error(1'b1, read_only[i], 32'hffff_ffff);
        foreach (unmapped[i]) begin
            apb_expect_error(1'b1, unmapped[i], config_word(64, 1));
            apb_expect_error(1'b0, unmapped[i], 32'h0);
        end
        expect_config(100, 2);
        apb_read(PARAMETERS_ADDRESS, value);
        if (int'(value[3:0]) != DELIVERED_FAN_IN)
            fail("PARAMETERS changed by a write");
    endtask

    task automatic test_errors();
        batch item;
        int   plan[$];
        int   lengths[$];
        set_stalls(0, 0, 0, 0, 100, 0, 2);
        report_watch = 1'b0;
        check_registers();

        // Rows at or above N, with low nine bits clear of every other row
        item = random_batch(40, 2, 4, 1'b0, 0, 0, 0);
        item.row[3]  = 16'd40;
        item.row[17] = 16'h0200 | 16'd45;
        item.row[30] = 16'hfe64;
        item.predict(fan_in);
        send(item);
        wait_drained(5000);
        expect_report(item);

        // Two run_last that would end run FAN_IN early, so the rest joins it
        plan.delete();
        repeat (20)
            plan.push_back(1);
        lengths.delete();
        repeat (fan_in - 1)
            lengths.push_back(2);
        lengths.push_back(20 - 2 * (fan_in - 1));
        item = build_batch(rng, 20, 1, plan, lengths, 0, fan_in);
        item.last[15] = 1'b1;
        item.last[17] = 1'b1;
        item.predict(fan_in);
        send(item);
        wait_drained(5000);
        expect_report(item);

        // The N-th record without run_last
        item = random_batch(12, 2, 3, 1'b0, 0, 0, 0);
        item.last[11] = 1'b0;
        item.predict(fan_in);
        send(item);
        wait_drained(5000);
        expect_report(item);

        // load_last on a middle beat and missing on a column's last beat. The
        // payload goes in before the batch's last record, so its report counts both.
        item = random_batch(24, 2, 2, 1'b0, 0, 0, 0);
        item.flipped_last = '{2, 5};
        run_gate = records_accepted + 23;
        send(item);
        `WAIT_UNTIL(load_queue.size() == 0 && !load_active, 5000, "the payload with framing errors")
        wait_cycles(20);
        run_gate = -1;
        wait_drained(5000);
        expect_report(item);

        // Unmatched responses: one while idle, a second answer to a member
        // and a row outside the group while a group is open.
        inject_response(7, item.number, rng.next());
        `WAIT_UNTIL(inject_row.size() == 0 && !rsp_offering, 1000, "the idle response")
        set_stalls(0, 0, 0, 0, 100, 10, 30);
        item = random_batch(48, 1, 4, 1'b0, 70, 0, 0);
        item.unmatched = 3;
        send(item);
        `WAIT_UNTIL(pending_row.size() > 0 && open_answered > 0, 5000, "an answered member of an open group")
        inject_response(last_answered_row, last_answered_batch, ~last_answered_suffix);
        `WAIT_UNTIL(inject_row.size() == 0 && !rsp_offering, 1000, "the repeated response")
        `WAIT_UNTIL(pending_row.size() > 0 && open_answered > 0, 5000, "another open group")
        inject_response(32'h7fff, open_batch, rng.next());
        wait_drained(10000);
        expect_report(item);
        set_stalls(0, 0, 0, 0, 100, 0, 2);

        // FRAMING_ERRORS saturates: single-row batches without run_last
        for (int i = 0; i < 252; i++) begin
            item = random_batch(1, 1, 1, 1'b0, 0, 0, 0);
            item.last[0] = 1'b0;
            item.predict(fan_in);
            send(item);
        end
        wait_drained(40000);
        expect_report(item);
        if (item.framing_report != FRAMING_MAX)
            fail("setup: FRAMING_ERRORS not driven to saturation");
    endtask

    // ------------------------------------------------------------------
    // Run wrap
    // ------------------------------------------------------------------

    // The sign-off bench holds twelve runs and repeats each one for every
    // mutant, so this run is left out of design.json and started by make
    // wrap-test instead.
    localparam int WRAP_BEFORE  = 7;
    localparam int WRAP_AFTER   = 9;
    localparam int WRAP_SIZE    = 12;
    localparam int WRAP_COLUMNS = 2;

    bit wrap_counting;
    int wrap_crossing_requests;
    int wrap_after_requests;

    // Requests accepted once batch 0 has started: those of batch 65,535,
    // and those of the batches after the wrap
    task automatic count_wrap_requests(batch zero);
        while (wrap_counting) begin
            @(clk_sample);
            if (rst_n && suffix_req_valid && suffix_req_ready && zero.number >= 0) begin
                if (int'(suffix_req_batch) == BATCH_NUMBERS - 1)
                    wrap_crossing_requests++;
                else if (int'(suffix_req_batch) < WRAP_AFTER)
                    wrap_after_requests++;
            end
        end
    endtask

    task automatic test_wrap();
        batch near[$];
        batch last;
        batch zero;
        int   plan[$];
        int   fillers;
        int   expected_after;
        set_stalls(0, 0, 0, 0, 100, 0, 2);
        report_watch = 1'b1;

        // Single-record batches up to WRAP_BEFORE short of the wrap
        fillers = BATCH_NUMBERS - WRAP_BEFORE;
        for (int i = 0; i < fillers; i++) begin
            while (ingest_queue.size() >= 4)
                @(clk_sample);
            send(random_batch(1, 1, 1, 1'b0, 0, 0, 0));
        end

        // Tie batches on both sides of the wrap. Each repeats the records
        // and rows of the one before with every suffix inverted, so an
        // answer taken from a neighbour's table reverses its groups.
        plan = '{2, 3, 1, 4, 2};
        near.push_back(planned_batch(WRAP_SIZE, WRAP_COLUMNS, plan, 3, 0));
        for (int i = 1; i < WRAP_BEFORE + WRAP_AFTER; i++)
            near.push_back(near[i-1].twin(rng, fan_in));
        last = near[WRAP_BEFORE - 1];
        zero = near[WRAP_BEFORE];
        expected_after = 0;
        for (int i = WRAP_BEFORE; i < near.size(); i++)
            expected_after += near[i].request_rows.size();

        // Slow answers keep the groups of batch 65,535 open while batch 0
        // arrives. Batch 0's last record waits until 65,535 has reported,
        // and batch 1's until 0 has, so each report can be read.
        set_stalls(0, 0, 0, 0, 100, 30, 60);
        report_watch           = 1'b0;
        wrap_crossing_requests = 0;
        wrap_after_requests    = 0;
        wrap_counting          = 1'b1;
        fork
            count_wrap_requests(zero);
        join_none
        run_gate = fillers + (WRAP_BEFORE + 1) * WRAP_SIZE - 1;
        foreach (near[i])
            send(near[i]);

        // Answers naming batch 0, or 65,535 with one bit flipped, are dropped.
        foreign_responses(last, zero, 0);
        `WAIT_UNTIL(outputs_started > last.ordinal, 20000, "the output of batch 65535")
        expect_report(last);
        run_gate = fillers + (WRAP_BEFORE + 2) * WRAP_SIZE - 1;

        // Answers naming batch 65,535, or 0 with one bit flipped, are dropped.
        foreign_responses(zero, last, 1);
        `WAIT_UNTIL(outputs_started > zero.ordinal, 20000, "the output of batch 0")
        expect_report(zero);
        run_gate     = -1;
        report_watch = 1'b1;
        wait_drained(20000);
        wrap_counting = 1'b0;
        expect_report(near[near.size() - 1]);

        if (last.number != BATCH_NUMBERS - 1 || zero.number != 0)
            fail($sformatf("setup: batches %0d and %0d on either side of the wrap", last.number, zero.number));
        if (wrap_crossing_requests == 0)
            fail("setup: no suffix request of batch 65535 was accepted after batch 0 started");
        if (wrap_after_requests != expected_after)
            fail($sformatf("%0d suffix requests named batches 0 to %0d, %0d expected", wrap_after_requests,
                           WRAP_AFTER - 1, expected_after));
        $display("WRAP %0d batches, %0d requests of batch 65535 after batch 0 started, %0d requests of batches 0 to %0d",
                 started_count, wrap_crossing_requests, wrap_after_requests, WRAP_AFTER - 1);
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin
        int hash;

        // Pins and state before time moves
        clk              = 1'b0;
        pclk             = 1'b0;
        rst_n            = 1'b0;
        presetn          = 1'b0;
        run_valid        = 1'b0;
        run_data         = '0;
        run_last         = 1'b0;
        load_valid       = 1'b0;
        load_data        = '0;
        load_last        = 1'b0;
        suffix_req_ready = 1'b0;
        suffix_rsp_valid = 1'b0;
        suffix_rsp_data  = '0;
        suffix_rsp_row   = '0;
        gather_ready     = 1'b0;
        paddr            = '0;
        psel             = 1'b0;
        penable          = 1'b0;
        pwrite           = 1'b0;
        pwdata           = '0;
        scan_en          = 1'b0;
        test_mode        = 1'b0;
        scan_in          = '0;

        error_count     = 0;
        finished        = 1'b0;
        test_completed  = 1'b0;
        total_batches   = 0;
        total_beats     = 0;
        total_requests  = 0;
        total_responses = 0;
        total_injected  = 0;
        total_reports   = 0;
        total_apb       = 0;
        cycle           = 0;
        core_was_high   = 1'b0;
        core_low_edges  = 0;
        core_high_edges = 0;
        models_in_reset = 1'b0;
        valids_recorded = 1'b0;
        core_epoch      = 0;
        apb_size        = DEFAULT_SIZE;
        apb_columns     = DEFAULT_COLUMNS;
        config_request  = 1'b0;
        config_size     = DEFAULT_SIZE;
        config_columns  = DEFAULT_COLUMNS;
        config_write_count = 0;
        ingest_hold     = 1'b0;
        gather_hold     = 1'b0;
        column_loads    = 0;
        last_column_load_cycle = 0;
        last_answered_row    = 0;
        last_answered_suffix = '0;
        rsp_row         = 0;
        rsp_suffix      = '0;
        rsp_key         = -1;
        rsp_batch       = 0;
        open_batch      = 0;
        ingest_force    = 1'b0;
        apb_hold_cycle  = 0;
        core_reset_fall = 0.0;
        apb_reset_fall  = 0.0;
        suffix_rsp_batch     = '0;
        held_request_batch   = '0;
        last_answered_batch  = 0;
        later_batch_requests = 0;
        held_request_row = '0;
        held_gather_data = '0;
        held_gather_keep = '0;
        held_gather_tie  = '0;
        held_gather_last = 1'b0;
        first_valid_cycle = 0;
        first_valid_count = 0;
        report_watch    = 1'b0;
        apb_owned       = 1'b0;
        apb_was_high    = 1'b0;
        apb_low_edges   = 0;
        apb_high_edges  = 0;
        fan_in          = DELIVERED_FAN_IN;
        enter_core_reset();
        set_stalls(0, 0, 0, 0, 100, 0, 0);

        // Options
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 1.25;
        if (!$value$plusargs("pclk_ns=%f", pclk_period))
            pclk_period = 10.0;
        hash = 0;
        for (int i = 0; i < test_name.len(); i++)
            hash = hash * 31 + int'(test_name[i]);
        if (!$value$plusargs("seed=%d", seed))
            seed = hash & 32'h7fff_ffff;
        rng = new(64'(seed));

        // pclk keeps an odd phase to clk, different in every run.
        pclk_phase_ps = rng.range(137, 9863);
        if (pclk_phase_ps % 625 < 60 || pclk_phase_ps % 625 > 565)
            pclk_phase_ps += 200;

        case (test_name)
            "latency":    time_limit_us = 20;
            "ties":       time_limit_us = 30;
            "config":     time_limit_us = 40;
            "hazards":    time_limit_us = 30;
            "errors":     time_limit_us = 30;
            "wrap":       time_limit_us = 1500;
            "workload":   time_limit_us = 40;
            "merge":      time_limit_us = 30;
            default:      time_limit_us = 60;
        endcase
        void'($value$plusargs("timeout_us=%d", time_limit_us));
        $display("RUN %s seed %0d clk %.3f ns pclk %.3f ns phase %0d ps", test_name, seed, clk_period,
                 pclk_period, pclk_phase_ps);

        fork
            drive_core_clock();
            drive_apb_clock();
            watchdog();
            config_agent();
            report_monitor();
        join_none

        power_on();
        begin
            bit [31:0] parameters;
            apb_read(PARAMETERS_ADDRESS, parameters);
            if (parameters[3:0] >= 2)
                fan_in = int'(parameters[3:0]);
            else
                fail($sformatf("PARAMETERS reads 0x%08h", parameters));
        end

        // Each run is forked, so that Verilator compiles its inlined tasks
        // as a function of their own. One function for all runs takes the
        // C++ compiler many minutes.
        case (test_name)
            "workload":    fork test_workload();    join
            "merge":       fork test_merge();       join
            "ties":        fork test_ties();        join
            "sizes":       fork test_sizes();       join
            "stalls":      fork test_stalls();      join
            "core_reset":  fork test_core_reset();  join
            "apb_reset":   fork test_apb_reset();   join
            "reset_width": fork test_reset_width(); join
            "config":      fork test_config();      join
            "hazards":     fork test_hazards();     join
            "latency":     fork test_latency();     join
            "errors":      fork test_errors();      join
            "wrap":        fork test_wrap();        join
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        wait (!apb_owned);
        test_completed = 1'b1;
        finish_run();
    end

endmodule

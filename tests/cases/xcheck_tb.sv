// ------------------------------------------------------------------
// xcheck_tb.sv    Unknown control outputs after reset, four-state
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD  = 1.25;
    localparam real PCLK_PERIOD = 10.0;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic clk  = 1'b0;
    logic pclk = 1'b0;

    initial forever #(CLK_PERIOD / 2.0) clk = !clk;

    // pclk has no fixed phase to clk
    initial begin
        #3.3;
        forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
    end

    // ------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------

    logic         rst_n            = 1'b0;
    logic         run_valid        = 1'b0;
    logic         run_ready;
    logic [63:0]  run_data         = '0;
    logic         run_last         = 1'b0;
    logic         load_valid       = 1'b0;
    logic         load_ready;
    logic [255:0] load_data        = '0;
    logic         load_last        = 1'b0;
    logic         suffix_req_valid;
    logic         suffix_req_ready = 1'b1;
    logic [15:0]  suffix_req_row;
    logic [15:0]  suffix_req_batch;
    logic         suffix_rsp_valid = 1'b0;
    logic         suffix_rsp_ready;
    logic [63:0]  suffix_rsp_data  = '0;
    logic [15:0]  suffix_rsp_row   = '0;
    logic [15:0]  suffix_rsp_batch = '0;
    logic         gather_valid;
    logic         gather_ready     = 1'b1;
    logic [255:0] gather_data;
    logic [3:0]   gather_keep;
    logic [3:0]   gather_tie;
    logic         gather_last;
    logic         presetn          = 1'b0;
    logic [11:0]  paddr            = '0;
    logic         psel             = 1'b0;
    logic         penable          = 1'b0;
    logic         pwrite           = 1'b0;
    logic [31:0]  pwdata           = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         scan_en          = 1'b0;
    logic         test_mode        = 1'b0;
    logic [7:0]   scan_in          = '0;
    logic [7:0]   scan_out;

    sort_slice dut (.*);

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    integer clk_edges     = 0;
    integer pclk_edges    = 0;
    integer core_samples  = 0;
    integer apb_samples   = 0;
    integer unknowns      = 0;
    integer gathered      = 0;

    task automatic report_unknown(input string name, input logic [7:0] value);
        unknowns = unknowns + 1;
        if (unknowns <= 20)
            $display("%t X/Z on %s: %b", $realtime, name, value);
    endtask

    always @(posedge clk)  clk_edges  = clk_edges + 1;
    always @(posedge pclk) pclk_edges = pclk_edges + 1;

    // Each unit resets on the third clk edge after the pin falls, the APB
    // side on the second pclk edge, so sampling starts on the fourth.
    always @(negedge clk) begin
        if (clk_edges >= 4) begin
            core_samples = core_samples + 1;
            if ($isunknown(run_ready))        report_unknown("run_ready", run_ready);
            if ($isunknown(load_ready))       report_unknown("load_ready", load_ready);
            if ($isunknown(suffix_req_valid)) report_unknown("suffix_req_valid", suffix_req_valid);
            if ($isunknown(suffix_rsp_ready)) report_unknown("suffix_rsp_ready", suffix_rsp_ready);
            if ($isunknown(gather_valid))     report_unknown("gather_valid", gather_valid);
            if ($isunknown(gather_last))      report_unknown("gather_last", gather_last);
            if ($isunknown(scan_out))         report_unknown("scan_out", scan_out);
            if (gather_valid === 1'b1 && gather_ready)
                gathered = gathered + 1;
        end
    end

    always @(negedge pclk) begin
        if (pclk_edges >= 4) begin
            apb_samples = apb_samples + 1;
            if ($isunknown(pready))  report_unknown("pready", pready);
            if ($isunknown(pslverr)) report_unknown("pslverr", pslverr);
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b1;
        paddr   = address;
        pwdata  = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        do @(posedge pclk); while (pready !== 1'b1);
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address);
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = address;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        do @(posedge pclk); while (pready !== 1'b1);
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // One batch of eight rows in two runs, distinct prefixes
    task automatic send_runs();
        for (int index = 0; index < 8; index++) begin
            @(posedge clk);
            #0.1;
            run_valid = 1'b1;
            run_data  = {48'(1000 + 10 * (index % 4) + index / 4), 16'(7 - index)};
            run_last  = (index % 4) == 3;
            do @(posedge clk); while (run_ready !== 1'b1);
            #0.1;
            run_valid = 1'b0;
            run_last  = 1'b0;
        end
    endtask

    // One column of eight rows in two beats
    task automatic send_payload();
        for (int beat = 0; beat < 2; beat++) begin
            @(posedge clk);
            #0.1;
            load_valid = 1'b1;
            load_data  = {4{64'(beat + 1)}};
            load_last  = beat == 1;
            do @(posedge clk); while (load_ready !== 1'b1);
            #0.1;
            load_valid = 1'b0;
            load_last  = 1'b0;
        end
    endtask

    // Echoes each suffix request on the next cycle
    always @(posedge clk) begin
        #0.1;
        suffix_rsp_valid = suffix_req_valid === 1'b1 && suffix_req_ready;
        suffix_rsp_row   = suffix_req_row;
        suffix_rsp_batch = suffix_req_batch;
        suffix_rsp_data  = 64'(suffix_req_row);
    end

    task automatic traffic();
        apb_write(12'h000, {13'd0, 3'd1, 6'd0, 10'd8});
        apb_read(12'h004);
        repeat (20) apb_read(12'h004);
        fork
            send_runs();
            send_payload();
        join
        repeat (400) @(posedge clk);
        apb_read(12'h008);
    endtask

    initial begin
        // Both resets from time zero, then released apart
        repeat (20) @(posedge pclk);
        #2.1 rst_n = 1'b1;
        #37.3 presetn = 1'b1;
        traffic();

        // Core reset alone, then APB reset alone
        #0.7 rst_n = 1'b0;
        repeat (6) @(posedge pclk);
        #0.7 rst_n = 1'b1;
        traffic();
        #0.7 presetn = 1'b0;
        repeat (6) @(posedge pclk);
        #0.7 presetn = 1'b1;
        traffic();

        $display("samples: %0d clk, %0d pclk; gathered beats: %0d", core_samples, apb_samples, gathered);
        if (unknowns == 0 && core_samples > 0 && apb_samples > 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d unknown samples)", unknowns);
        $finish;
    end

    initial begin
        #200us;
        $display("XCHECK FAIL (watchdog)");
        $finish;
    end

endmodule

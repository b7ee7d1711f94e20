#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_duty.py    SRAM enable duty on the workload run
# ------------------------------------------------------------------
"""usage: macro_duty.py FOLDER [--threads N]

Builds release 1.1's patched RTL and bench (eco/design.json) with a
monitor of the 14 macros in FOLDER, runs +test=workload and prints each
macro's edge counts and the fate of its reads."""

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

MACROS = (
    [(f"u_gather.u_bank_{b}", "gather") for b in range(8)]
    + [(f"u_index_buffer.u_sram_{h}", "index") for h in range(2)]
    + [(f"u_run_buffer.u_sram_{s}", "run") for s in range(4)]
)

# ------------------------------------------------------------------
# Clock gate cell model
# ------------------------------------------------------------------

CLOCK_GATE = """\
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg latched;

    /* verilator lint_off LATCH */
    always @(*)
        if (!CLK)
            latched = ENA | SE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & latched;

endmodule
"""

# ------------------------------------------------------------------
# Pin probe, bound into every macro model
# ------------------------------------------------------------------

# The probe counts at the macro's own pins, apart from the monitor's
# hierarchical names, so the two counts check each other.
PROBE = """\
module macro_pin_probe #(
    parameter int WORDS = 256
) (
    input logic                     clk,
    input logic                     ce_in,
    input logic                     we_in,
    input logic [$clog2(WORDS)-1:0] addr_in
);

    longint edges;
    longint enabled;
    longint writes;
    longint dead_writes;
    bit     unread [WORDS];

    initial begin
        edges       = 0;
        enabled     = 0;
        writes      = 0;
        dead_writes = 0;
    end

    always @(posedge clk) begin
        edges++;
        if (ce_in) begin
            enabled++;
            if (we_in) begin
                writes++;
                if (unread[addr_in])
                    dead_writes++;
                unread[addr_in] = 1'b1;
            end else begin
                unread[addr_in] = 1'b0;
            end
        end
    end

    final begin
        int left;
        left = 0;
        foreach (unread[a])
            left += int'(unread[a]);
        $display("PROBE %m edges %0d enabled %0d writes %0d dead_writes %0d unread_at_end %0d",
                 edges, enabled, writes, dead_writes, left);
    end

endmodule

bind fakeram_256x64  macro_pin_probe #(.WORDS(256)) u_probe (.*);
bind fakeram7_128x64 macro_pin_probe #(.WORDS(128)) u_probe (.*);
"""

# ------------------------------------------------------------------
# Read monitor, bound into the bench top
# ------------------------------------------------------------------

MONITOR = """\
module macro_duty_monitor;

    localparam int MACROS = 14;
    localparam int LEAVES = 7;
    localparam int DEPTH  = 8;

    // Macro pins
    logic              clk;
    logic              rst_n;
    logic [MACROS-1:0] enable;
    logic [MACROS-1:0] write;

    assign clk   = sort_slice_tb.clk;
    assign rst_n = sort_slice_tb.rst_n;
@PINS@
    // Counts, [0] whole run and [1] after rst_n rises
    longint edges [2];
    longint enabled [2][MACROS];
    longint writes [2][MACROS];
    longint reads [2][MACROS];
    longint taken [MACROS];
    longint used [MACROS];
    longint not_taken [MACROS];
    longint lost [MACROS];
    longint masked [MACROS];
    longint overwritten [MACROS];
    longint left_at_end [MACROS];
    longint stray_captures [MACROS];
    longint window_lanes;
    bit     released;
    realtime release_time;

    initial begin
        released = 1'b0;
        window_lanes = 0;
        for (int p = 0; p < 2; p++) begin
            edges[p] = 0;
            for (int m = 0; m < MACROS; m++) begin
                enabled[p][m] = 0;
                writes[p][m]  = 0;
                reads[p][m]   = 0;
            end
        end
        for (int m = 0; m < MACROS; m++) begin
            taken[m]          = 0;
            used[m]           = 0;
            not_taken[m]      = 0;
            lost[m]           = 0;
            masked[m]         = 0;
            overwritten[m]    = 0;
            left_at_end[m]    = 0;
            stray_captures[m] = 0;
        end
    end

    always @(posedge rst_n)
        if (!released) begin
            released     = 1'b1;
            release_time = $realtime;
        end

    // ------------------------------------------------------------------
    // Gather banks
    // ------------------------------------------------------------------

    // A bank read at edge E is captured by the result register at E+1
    // (return_valid) and written to reorder slot result_tag at E+2.
    logic [7:0]      return_valid;
    logic [7:0]      result_valid;
    logic [7:0][4:0] result_tag;
    logic [31:0]     slot_write;
    logic            beat_pop;
    logic [3:0]      head;
    logic [3:0]      beat_keep;

    assign return_valid = sort_slice_tb.dut.u_gather.return_valid;
    assign result_valid = sort_slice_tb.dut.u_gather.result_valid;
    assign result_tag   = sort_slice_tb.dut.u_gather.result_tag;
    assign slot_write   = sort_slice_tb.dut.u_gather.u_reorder_buffer.slot_write;
    assign beat_pop     = sort_slice_tb.dut.u_gather.u_reorder_buffer.beat_pop;
    assign head         = sort_slice_tb.dut.u_gather.u_reorder_buffer.head;
    assign beat_keep    = sort_slice_tb.dut.u_gather.u_reorder_buffer.beat_keep;

    bit [7:0] bank_read_1;
    bit [7:0] bank_read_2;
    int       slot_bank [32];

    initial begin
        bank_read_1 = '0;
        bank_read_2 = '0;
        foreach (slot_bank[e])
            slot_bank[e] = -1;
    end

    // ------------------------------------------------------------------
    // Index halves
    // ------------------------------------------------------------------

    // A half read at edge E is captured by the index register at E+1
    // (fetch_valid, read_half) and enters the request window at E+2.
    logic       fetch_valid;
    logic       index_valid;
    logic [3:0] index_lane_valid;
    logic       read_half;

    assign fetch_valid      = sort_slice_tb.dut.u_gather.u_scheduler.fetch_valid;
    assign index_valid      = sort_slice_tb.dut.u_gather.u_scheduler.index_valid;
    assign index_lane_valid = sort_slice_tb.dut.u_gather.u_scheduler.index_lane_valid;
    assign read_half        = sort_slice_tb.dut.u_index_buffer.read_half;

    bit [1:0] half_read_1;
    bit [1:0] half_read_2;

    initial begin
        half_read_1 = '0;
        half_read_2 = '0;
    end

    // ------------------------------------------------------------------
    // Run buffer and merge leaves
    // ------------------------------------------------------------------

    // A refill read at edge E is written into a queue slot of the
    // granted leaf at E+1 and leaves the queue on a data pop.
    logic [3:0][LEAVES-1:0] sram_grant;
    logic [LEAVES-1:0]      leaf_pending;
    logic [LEAVES-1:0]      leaf_marker;
    logic [LEAVES-1:0][1:0] leaf_sram;
    logic [LEAVES-1:0]      leaf_write;
    logic [LEAVES-1:0]      leaf_pop;
    logic [LEAVES-1:0]      leaf_pop_marker;

    assign sram_grant = sort_slice_tb.dut.u_merge_tree.sram_grant;

    for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
        assign leaf_pending[l]    = sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.pending;
        assign leaf_marker[l]     = sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.pending_marker;
        assign leaf_sram[l]       = sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.pending_sram;
        assign leaf_write[l]      = |sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.write_here;
        assign leaf_pop[l]        = sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.out_pop;
        assign leaf_pop_marker[l] = sort_slice_tb.dut.u_merge_tree.g_leaf[l].u_leaf.out_entry[64];
    end

    int refill_leaf [4];
    int leaf_queue [LEAVES][DEPTH];
    int leaf_count [LEAVES];
    int leaf_first [LEAVES];

    initial begin
        foreach (refill_leaf[s])
            refill_leaf[s] = -1;
        for (int l = 0; l < LEAVES; l++) begin
            leaf_count[l] = 0;
            leaf_first[l] = 0;
        end
    end

    // ------------------------------------------------------------------
    // Edge process
    // ------------------------------------------------------------------

    // Every value is read before the edge's updates land, as the macros
    // and registers see it.
    always @(posedge clk) begin
        int tag;
        int leaf;
        int grants;

        edges[0]++;
        if (released)
            edges[1]++;
        for (int m = 0; m < MACROS; m++) begin
            if (enable[m]) begin
                enabled[0][m]++;
                if (write[m])
                    writes[0][m]++;
                else
                    reads[0][m]++;
                if (released) begin
                    enabled[1][m]++;
                    if (write[m])
                        writes[1][m]++;
                    else
                        reads[1][m]++;
                end
            end
        end

        // Reorder slots leaving on a pop
        if (beat_pop)
            for (int lane = 0; lane < 4; lane++) begin
                tag = int'(head[2:0]) * 4 + lane;
                if (slot_bank[tag] >= 0) begin
                    if (beat_keep[lane])
                        used[slot_bank[tag]]++;
                    else
                        masked[slot_bank[tag]]++;
                    slot_bank[tag] = -1;
                end
            end

        // Bank reads two edges ago
        for (int b = 0; b < 8; b++)
            if (bank_read_2[b]) begin
                tag = int'(result_tag[b]);
                if (result_valid[b] && slot_write[tag]) begin
                    if (slot_bank[tag] >= 0)
                        overwritten[slot_bank[tag]]++;
                    slot_bank[tag] = b;
                end else begin
                    lost[b]++;
                end
            end

        // Bank reads one edge ago
        for (int b = 0; b < 8; b++) begin
            bank_read_2[b] = bank_read_1[b] && return_valid[b];
            if (bank_read_1[b] && return_valid[b])
                taken[b]++;
            else if (bank_read_1[b])
                not_taken[b]++;
            else if (return_valid[b])
                stray_captures[b]++;
            bank_read_1[b] = enable[b] && !write[b];
        end

        // Index reads two and one edges ago
        if (fetch_valid && half_read_1 == 2'b00)
            stray_captures[8]++;
        for (int h = 0; h < 2; h++) begin
            if (half_read_2[h]) begin
                if (index_valid)
                    used[8+h]++;
                else
                    lost[8+h]++;
            end
            half_read_2[h] = half_read_1[h] && fetch_valid && read_half == 1'(h);
            if (half_read_2[h])
                taken[8+h]++;
            else if (half_read_1[h])
                not_taken[8+h]++;
            half_read_1[h] = enable[8+h] && !write[8+h];
        end
        if (index_valid)
            window_lanes += $countones(index_lane_valid);

        // Leaf queue pops
        for (int l = 0; l < LEAVES; l++)
            if (leaf_pop[l] && !leaf_pop_marker[l]) begin
                if (leaf_count[l] > 0) begin
                    used[10+leaf_queue[l][leaf_first[l]]]++;
                    leaf_first[l] = (leaf_first[l] + 1) % DEPTH;
                    leaf_count[l]--;
                end else begin
                    stray_captures[10]++;
                end
            end

        // Refill reads one edge ago
        for (int s = 0; s < 4; s++)
            if (refill_leaf[s] >= 0) begin
                leaf = refill_leaf[s];
                if (leaf_pending[leaf] && !leaf_marker[leaf] && leaf_sram[leaf] == 2'(s) && leaf_write[leaf]) begin
                    taken[10+s]++;
                    leaf_queue[leaf][(leaf_first[leaf] + leaf_count[leaf]) % DEPTH] = s;
                    leaf_count[leaf]++;
                end else begin
                    not_taken[10+s]++;
                end
            end

        // Refill reads now
        for (int s = 0; s < 4; s++) begin
            refill_leaf[s] = -1;
            grants = 0;
            for (int l = 0; l < LEAVES; l++)
                if (sram_grant[s][l]) begin
                    refill_leaf[s] = l;
                    grants++;
                end
            if (enable[10+s] && !write[10+s] && grants != 1)
                not_taken[10+s]++;
            if (!(enable[10+s] && !write[10+s]))
                refill_leaf[s] = -1;
        end
    end

    // ------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------

    final begin
        foreach (slot_bank[e])
            if (slot_bank[e] >= 0)
                left_at_end[slot_bank[e]]++;
        for (int b = 0; b < 8; b++)
            left_at_end[b] += int'(bank_read_1[b]) + int'(bank_read_2[b]);
        for (int h = 0; h < 2; h++)
            left_at_end[8+h] += int'(half_read_1[h]) + int'(half_read_2[h]);
        for (int l = 0; l < LEAVES; l++)
            for (int k = 0; k < leaf_count[l]; k++)
                left_at_end[10+leaf_queue[l][(leaf_first[l] + k) % DEPTH]]++;
        for (int s = 0; s < 4; s++)
            if (refill_leaf[s] >= 0)
                left_at_end[10+s]++;

        $display("DUTY edges %0d %0d release_ns %.3f end_ns %.3f window_lanes %0d",
                 edges[0], edges[1], release_time / 1ns, $realtime / 1ns, window_lanes);
        for (int m = 0; m < MACROS; m++)
            $display("DUTY macro %0d enabled %0d %0d writes %0d %0d reads %0d %0d taken %0d used %0d not_taken %0d lost %0d masked %0d overwritten %0d left_at_end %0d stray %0d",
                     m, enabled[0][m], enabled[1][m], writes[0][m], writes[1][m], reads[0][m], reads[1][m],
                     taken[m], used[m], not_taken[m], lost[m], masked[m], overwritten[m], left_at_end[m],
                     stray_captures[m]);
    end

endmodule

bind sort_slice_tb macro_duty_monitor u_macro_duty ();
"""

REASONS = {
    "not_taken":   "reads whose data no register took on the expected edge",
    "lost":        "reads taken but not passed on to a reorder slot or the window",
    "masked":      "reads popped from the reorder buffer with their lane's keep low",
    "overwritten": "reads whose reorder slot was written again before its pop",
    "left_at_end": "reads still held in the slice at the end of the run",
    "stray":       "captures or pops with no read behind them",
}

# Gate-level duty of run E4 (share of time ce_in high)
SIGNOFF_DUTY = {"gather": 0.5597, "index": 0.3498, "run": 0.2799}


def pins():
    lines = []
    for index, (path, _) in enumerate(MACROS):
        macro = f"sort_slice_tb.dut.{path}.u_macro"
        lines.append(f"    assign enable[{index:2}] = {macro}.ce_in;")
        lines.append(f"    assign write[{index:2}]  = {macro}.we_in;")
    return "\n".join(lines) + "\n"


def build(folder, threads):
    design = json.load(open(os.path.join(ROOT, "eco/design.json")))
    models = [os.path.join(ROOT, "rtl/macros", f"{name}.v") for name in design["macros"]]
    sources = [os.path.join(ROOT, f) for f in design["files"]]
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]

    own = {
        "ICGx1_ASAP7_75t_R.v": CLOCK_GATE,
        "macro_pin_probe.sv": PROBE,
        "macro_duty_monitor.sv": MONITOR.replace("@PINS@", pins()),
    }
    for name, text in own.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)
    extra = [os.path.join(folder, name) for name in own]

    # Options as in scripts/bench_run.sh
    command = [
        "verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
        "--top-module", design["bench"]["top"],
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--x-initial", "unique", "--x-assign", "unique",
        "--output-groups", "4", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
        "--build-jobs", str(threads),
        "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
    ] + models + [extra[0]] + sources + bench + extra[1:]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"macro_duty: build failed, see {folder}/build.log")


def run(folder):
    log_path = os.path.join(folder, "workload.log")
    with open(log_path, "w") as log:
        subprocess.run([os.path.join(folder, "obj", "bench"), "+test=workload", "+period_ns=1.25"],
                       stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    return open(log_path).read()


def parse(text):
    verdict = re.findall(r"^BENCH .*$", text, re.M)
    head = re.search(r"^DUTY edges (\d+) (\d+) release_ns ([\d.]+) end_ns ([\d.]+) window_lanes (\d+)", text, re.M)
    if not head or not verdict:
        sys.exit("macro_duty: no DUTY or BENCH line in workload.log")
    rows = {}
    for line in re.findall(r"^DUTY macro .*$", text, re.M):
        tokens = line.split()[2:]
        index = int(tokens[0])
        values = {}
        at = 1
        while at < len(tokens):
            key = tokens[at]
            width = 2 if key in ("enabled", "writes", "reads") else 1
            values[key] = [int(v) for v in tokens[at + 1:at + 1 + width]]
            at += 1 + width
        rows[index] = values
    probes = {}
    for match in re.finditer(r"^PROBE (\S+) edges (\d+) enabled (\d+) writes (\d+) dead_writes (\d+) unread_at_end (\d+)", text, re.M):
        path = match.group(1).split("dut.", 1)[1].rsplit(".u_macro", 1)[0]
        probes[path] = [int(match.group(k)) for k in range(2, 7)]
    return verdict[-1], head, rows, probes


def report(verdict, head, rows, probes):
    edges = [int(head.group(1)), int(head.group(2))]
    print(f"{verdict}")
    print(f"clk rising edges: {edges[0]} from time 0 to {head.group(4)} ns, "
          f"{edges[1]} after rst_n rises at {head.group(3)} ns")
    print()
    title = (f"{'Macro':<26} {'Period':<8} {'Edges':>6} {'Enabled':>7} {'Writes':>6} {'Reads':>6} "
             f"{'Duty':>7} {'Sign-off':>8} {'Taken':>6} {'Used':>6} {'Unused':>6}")
    print(title)
    print("-" * len(title))
    problems = []
    lanes = 0
    for index, (path, group) in enumerate(MACROS):
        row = rows[index]
        unused = row["reads"][0] - row["used"][0]
        for period, label in ((0, "run"), (1, "released")):
            duty = row["enabled"][period] / edges[period]
            print(f"{path if period == 0 else '':<26} {label:<8} {edges[period]:>6} {row['enabled'][period]:>7} "
                  f"{row['writes'][period]:>6} {row['reads'][period]:>6} {duty:>7.4f} "
                  f"{SIGNOFF_DUTY[group] if period == 0 else '':>8} "
                  f"{row['taken'][0] if period == 0 else '':>6} {row['used'][0] if period == 0 else '':>6} "
                  f"{unused if period == 0 else '':>6}")
        for key, reason in REASONS.items():
            if row[key][0]:
                problems.append(f"{path}: {row[key][0]} {reason}")
        probe = probes.get(path)
        if probe is None or probe[0] != edges[0] or probe[1] != row["enabled"][0] or probe[2] != row["writes"][0]:
            problems.append(f"{path}: pin probe {probe} differs from the monitor")
        elif probe[3] or probe[4]:
            problems.append(f"{path}: {probe[3]} writes overwritten unread, {probe[4]} words unread at the end")
        if group == "gather":
            lanes += row["used"][0]
    print()
    print(f"index lanes entering the request window: {head.group(5)}, gather bank reads used: {lanes}")
    for line in problems:
        print(f"note: {line}")
    if not problems:
        print("note: every read was taken on time and used, and every pin probe agrees")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = os.path.abspath(sys.argv[1])
    threads = int(sys.argv[sys.argv.index("--threads") + 1]) if "--threads" in sys.argv else 4
    os.makedirs(folder, exist_ok=True)
    build(folder, threads)
    report(*parse(run(folder)))


if __name__ == "__main__":
    main()

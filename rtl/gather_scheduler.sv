// ------------------------------------------------------------------
// gather_scheduler.sv    Index walk, request window and bank picks
// ------------------------------------------------------------------

module gather_scheduler
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    // Drain side of the index buffer
    input  logic              drain_valid,
    // The batch number is not used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  batch_descriptor_t drain_descriptor,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              drain_read,
    output logic [6:0]        drain_address,
    input  logic [63:0]       drain_data,
    output logic              drain_done,

    // Column regions
    input  logic [3:0]        region_loaded,
    output logic [3:0]        region_release,

    // Banks taken by payload writes two cycles ahead
    input  logic [7:0]        write_busy,

    // Reorder buffer
    input  logic [3:0]        head_beat,
    output logic              insert_valid,
    output logic [3:0]        insert_beat,
    output logic [3:0]        insert_keep,
    output logic [3:0]        insert_tie,
    output logic              insert_last,

    // Bank reads
    output logic [7:0]        read_valid,
    output logic [7:0][7:0]   read_address,
    output logic [7:0][4:0]   read_tag
);

    localparam int ROWS   = 4;
    localparam int LANES  = 4;
    localparam int BANKS  = 8;
    localparam int GROUPS = ROWS + 1;

    // ------------------------------------------------------------------
    // Index walk
    // ------------------------------------------------------------------

    logic [1:0] walk_column;
    logic [6:0] walk_word;
    logic [3:0] walk_beat;
    logic [3:0] walked;

    logic [8:0] size_minus_one;
    logic [1:0] last_column;
    logic       word_is_last;
    logic       column_is_last;
    logic [3:0] last_keep;
    logic [2:0] reserved;
    logic       can_read;
    logic [3:0] walk_finish;

    logic [ROWS-1:0] row_occupied;
    logic            fetch_valid;
    logic            index_valid;

    assign size_minus_one = 9'(drain_descriptor.size - 10'd1);
    assign last_column    = 2'(drain_descriptor.columns - 3'd1);
    assign word_is_last   = (walk_word == size_minus_one[8:2]);
    assign column_is_last = (walk_column == last_column);
    assign last_keep      = {size_minus_one[1:0] == 2'd3, size_minus_one[1], size_minus_one[1:0] != 2'd0, 1'b1};

    // Every index word read holds a window row until its requests leave,
    // counting the two cycles before it reaches the window.
    always_comb begin
        reserved = 3'(fetch_valid) + 3'(index_valid);
        for (int r = 0; r < ROWS; r++) begin
            reserved = reserved + 3'(row_occupied[r]);
        end
    end

    // The walk runs ahead of the payload load, and the picks wait for it.
    // A column is entered again only once its previous walk has released
    // the region, so the window never holds two batches of one column.
    assign can_read      = drain_valid && !walked[walk_column] && (reserved < 3'd4);
    assign drain_read    = can_read;
    assign drain_address = walk_word;
    assign drain_done    = can_read && word_is_last && column_is_last;
    assign walk_finish   = (can_read && word_is_last) ? (4'b0001 << walk_column) : 4'b0000;

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_column <= 2'd0;
            walk_word   <= 7'd0;
            walk_beat   <= 4'd0;
            walked      <= 4'b0000;
        end else begin
            walked <= (walked & ~region_release) | walk_finish;
            if (can_read) begin
                walk_beat <= walk_beat + 4'd1;
                if (word_is_last) begin
                    walk_word   <= 7'd0;
                    walk_column <= column_is_last ? 2'd0 : walk_column + 2'd1;
                end else begin
                    walk_word <= walk_word + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Index SRAM read in flight
    // ------------------------------------------------------------------

    logic [1:0] fetch_column;
    logic [3:0] fetch_beat;
    logic [3:0] fetch_keep;
    logic       fetch_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= can_read;
        end
    end

    always_ff @(posedge clk) begin
        if (can_read) begin
            fetch_column <= walk_column;
            fetch_beat   <= walk_beat;
            fetch_keep   <= word_is_last ? last_keep : 4'b1111;
            fetch_last   <= word_is_last;
        end
    end

    // ------------------------------------------------------------------
    // Index register and decode
    // ------------------------------------------------------------------

    logic [LANES-1:0]       index_lane_valid;
    logic [LANES-1:0][2:0]  index_bank;
    logic [LANES-1:0][7:0]  index_address;
    logic [LANES-1:0]       index_tie;
    logic [1:0]             index_column;
    logic [3:0]             index_beat;
    logic                   index_last;
    logic                   index_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            index_valid      <= 1'b0;
            index_lane_valid <= '0;
        end else begin
            index_valid      <= fetch_valid;
            index_lane_valid <= fetch_valid ? fetch_keep : 4'b0000;
        end
    end

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (test_enable),
        .gated_clk   (index_clock)
    );

    // Entry k of the word is {tie_mark, 6'b0, row[8:0]}. Row r is in bank
    // r mod 8 at address column*64 + r/8.
    always_ff @(posedge index_clock) begin
        index_column <= fetch_column;
        index_beat   <= fetch_beat;
        index_last   <= fetch_last;
        for (int k = 0; k < LANES; k++) begin
            index_bank[k]    <= drain_data[16*k +: 3];
            index_address[k] <= {fetch_column, drain_data[16*k+3 +: 6]};
            index_tie[k]     <= drain_data[16*k+15] && fetch_keep[k];
        end
    end

    assign insert_valid = index_valid;
    assign insert_beat  = index_beat;
    assign insert_keep  = index_lane_valid;
    assign insert_tie   = index_tie;
    assign insert_last  = index_last;

    // ------------------------------------------------------------------
    // Request window
    // ------------------------------------------------------------------

    logic [LANES-1:0]             row_valid [ROWS];
    logic [LANES-1:0][2:0]        row_bank [ROWS];
    logic [LANES-1:0][7:0]        row_address [ROWS];
    logic [1:0]                   row_column [ROWS];
    logic [3:0]                   row_beat [ROWS];
    logic [ROWS-1:0]              row_older [ROWS];

    logic [1:0]                   insert_row;

    always_comb begin
        for (int r = 0; r < ROWS; r++) begin
            row_occupied[r] = |row_valid[r];
        end
    end

    // Lowest free row. The read credit guarantees one whenever the index
    // register holds a word.
    always_comb begin
        insert_row = '0;
        for (int r = ROWS - 1; r >= 0; r--) begin
            if (!row_occupied[r]) begin
                insert_row = 2'(r);
            end
        end
    end

    // ------------------------------------------------------------------
    // Per-bank pick, oldest request first
    // ------------------------------------------------------------------

    // Group ROWS is the index register, younger than every row.
    logic [LANES-1:0]            group_valid [GROUPS];
    logic [LANES-1:0][2:0]       group_bank [GROUPS];
    logic [LANES-1:0][7:0]       group_address [GROUPS];
    logic [1:0]                  group_column [GROUPS];
    logic [3:0]                  group_beat [GROUPS];
    logic [GROUPS-1:0]           group_older [GROUPS];
    logic [GROUPS-1:0]           group_enable;
    logic [3:0]                  beat_distance [GROUPS];

    logic [LANES-1:0]            request [GROUPS];
    logic [LANES-1:0][BANKS-1:0] request_bank [GROUPS];
    logic [BANKS-1:0]            group_has [GROUPS];
    logic [BANKS-1:0]            group_blocked [GROUPS];
    logic [BANKS-1:0]            lane_blocked;
    logic [LANES-1:0]            bank_grant [GROUPS];
    logic [LANES-1:0]            lane_taken [GROUPS];
    logic [LANES-1:0]            grant [GROUPS];
    logic [LANES*GROUPS-1:0]     lane_grant;

    logic [BANKS-1:0]            pick_valid;
    logic [BANKS-1:0][7:0]       pick_address;
    logic [BANKS-1:0][4:0]       pick_tag;

    always_comb begin
        for (int g = 0; g < ROWS; g++) begin
            group_valid[g]   = row_valid[g];
            group_bank[g]    = row_bank[g];
            group_address[g] = row_address[g];
            group_column[g]  = row_column[g];
            group_beat[g]    = row_beat[g];
            group_older[g]   = {1'b1, row_older[g]};
        end
        group_valid[ROWS]   = index_lane_valid;
        group_bank[ROWS]    = index_bank;
        group_address[ROWS] = index_address;
        group_column[ROWS]  = index_column;
        group_beat[ROWS]    = index_beat;
        group_older[ROWS]   = '0;
    end

    // A group waits while its column is not loaded, and while its beat is
    // eight or more beats ahead of the oldest beat in the reorder buffer,
    // whose slots it would otherwise overwrite.
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            beat_distance[g] = group_beat[g] - head_beat;
            group_enable[g]  = region_loaded[group_column[g]] && !beat_distance[g][3];
        end
    end

    // Requests by bank
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_has[g] = '0;
            for (int l = 0; l < LANES; l++) begin
                request[g][l]      = group_valid[g][l] && group_enable[g] && !write_busy[group_bank[g][l]];
                request_bank[g][l] = request[g][l] ? (8'b0000_0001 << group_bank[g][l]) : 8'b0000_0000;
                group_has[g]       = group_has[g] | request_bank[g][l];
            end
        end
    end

    // Oldest wins: an older group, then a lower lane of the same group
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_blocked[g] = '0;
            for (int h = 0; h < GROUPS; h++) begin
                if (group_older[h][g]) begin
                    group_blocked[g] = group_blocked[g] | group_has[h];
                end
            end
        end
        for (int g = 0; g < GROUPS; g++) begin
            lane_blocked = group_blocked[g];
            for (int l = 0; l < LANES; l++) begin
                bank_grant[g][l] = request[g][l] && ((request_bank[g][l] & lane_blocked) == 8'b0000_0000);
                lane_blocked     = lane_blocked | request_bank[g][l];
            end
        end
    end

    // ------------------------------------------------------------------
    // Per-lane pick among the bank winners
    // ------------------------------------------------------------------

    // Every lane takes at most one read a cycle, so a reorder slot is fed
    // by its own lane alone. A bank winner whose lane goes to an older
    // group waits, and its bank stays idle for the cycle.
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            lane_taken[g] = '0;
            for (int h = 0; h < GROUPS; h++) begin
                if (group_older[h][g]) begin
                    lane_taken[g] = lane_taken[g] | bank_grant[h];
                end
            end
            grant[g] = bank_grant[g] & ~lane_taken[g];
            for (int l = 0; l < LANES; l++) begin
                lane_grant[l*GROUPS+g] = grant[g][l];
            end
        end
    end

    // Address and tag per bank are taken from the bank winner. They are
    // used only when the read goes ahead, which keeps the lane pick off
    // the address path.
    always_comb begin
        pick_valid   = '0;
        pick_address = '0;
        pick_tag     = '0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int l = 0; l < LANES; l++) begin
                for (int b = 0; b < BANKS; b++) begin
                    if (group_bank[g][l] == 3'(b)) begin
                        pick_valid[b] = pick_valid[b] | grant[g][l];
                        if (bank_grant[g][l]) begin
                            pick_address[b] = pick_address[b] | group_address[g][l];
                            pick_tag[b]     = pick_tag[b] | {group_beat[g][2:0], 2'(l)};
                        end
                    end
                end
            end
        end
    end

    // Pick register
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= '0;
        end else begin
            read_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= pick_address;
        read_tag     <= pick_tag;
    end

    // ------------------------------------------------------------------
    // Window update
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int r = 0; r < ROWS; r++) begin
                row_valid[r] <= '0;
                row_older[r] <= '0;
            end
        end else begin
            for (int r = 0; r < ROWS; r++) begin
                row_valid[r] <= row_valid[r] & ~grant[r];
            end
            if (index_valid) begin
                row_valid[insert_row] <= index_lane_valid & ~grant[ROWS];
                for (int r = 0; r < ROWS; r++) begin
                    row_older[r][insert_row] <= (r != int'(insert_row));
                end
                row_older[insert_row] <= '0;
            end
        end
    end

    for (genvar r = 0; r < ROWS; r++) begin : gen_row
        logic                  row_load;
        logic                  row_clock;
        logic [LANES-1:0][2:0] bank;
        logic [LANES-1:0][7:0] address;
        logic [1:0]            column;
        logic [3:0]            beat;

        assign row_load = index_valid && (insert_row == 2'(r));

        clock_gate u_row_gate (
            .clk         (clk),
            .enable      (row_load),
            .test_enable (test_enable),
            .gated_clk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            bank    <= index_bank;
            address <= index_address;
            column  <= index_column;
            beat    <= index_beat;
        end

        assign row_bank[r]    = bank;
        assign row_address[r] = address;
        assign row_column[r]  = column;
        assign row_beat[r]    = beat;
    end

    // ------------------------------------------------------------------
    // Column region release
    // ------------------------------------------------------------------

    // A region is released once its column has been walked and none of
    // its requests is left in the index stages or the window.
    logic [3:0] pending;

    always_comb begin
        pending = '0;
        if (fetch_valid) begin
            pending[fetch_column] = 1'b1;
        end
        if (index_valid) begin
            pending[index_column] = 1'b1;
        end
        for (int r = 0; r < ROWS; r++) begin
            if (row_occupied[r]) begin
                pending[row_column[r]] = 1'b1;
            end
        end
    end

    assign region_release = walked & ~pending;

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!index_valid || !row_occupied[insert_row] || ((index_lane_valid & ~grant[ROWS]) == 4'b0000));
            assert ((pick_valid & write_busy) == 8'b0000_0000);
            for (int l = 0; l < LANES; l++) begin
                assert ((lane_grant[l*GROUPS +: GROUPS] & (lane_grant[l*GROUPS +: GROUPS] - 1'b1)) == '0);
            end
        end
    end

endmodule

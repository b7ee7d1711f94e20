// ------------------------------------------------------------------
// tie_resolver.sv    Tie groups by key suffix and index packing
// ------------------------------------------------------------------

module tie_resolver
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    // Merged records
    input  logic              record_valid,
    output logic              record_ready,
    input  logic [15:0]       record_row,
    input  logic              record_equal,
    input  logic              record_first,
    input  logic              record_last,
    input  batch_descriptor_t record_descriptor,

    // Key-suffix request and response
    output logic              suffix_req_valid,
    input  logic              suffix_req_ready,
    output logic [15:0]       suffix_req_row,
    output logic [15:0]       suffix_req_batch,
    input  logic              suffix_rsp_valid,
    output logic              suffix_rsp_ready,
    input  logic [63:0]       suffix_rsp_data,
    input  logic [15:0]       suffix_rsp_row,
    input  logic [15:0]       suffix_rsp_batch,

    // Index buffer fill
    input  logic              fill_available,
    output logic              fill_write,
    output logic [6:0]        fill_address,
    output logic [63:0]       fill_data,
    output logic              fill_done,
    output batch_descriptor_t fill_descriptor,

    // Batch report
    output logic              report_valid,
    output logic [15:0]       report_batch,
    output logic [7:0]        report_long_groups,
    output logic [9:0]        report_row_errors,
    output logic [9:0]        report_unmatched
);

    typedef enum logic [2:0] {
        STATE_RUN,
        STATE_FLUSH,
        STATE_CLOSE,
        STATE_REQUEST,
        STATE_EMIT,
        STATE_END_WRITE,
        STATE_END_DONE
    } state_t;

    state_t            state;
    state_t            state_next;

    // ------------------------------------------------------------------
    // Held record
    // ------------------------------------------------------------------

    logic              transfer;
    logic              held_valid;
    logic [15:0]       held_row;
    logic              held_equal;
    logic              held_last;
    batch_descriptor_t batch_descriptor;

    assign transfer = record_valid & record_ready;

    always_ff @(posedge clk) begin
        if (transfer) begin
            held_row   <= record_row;
            held_equal <= record_equal;
            held_last  <= record_last;
        end
        if (transfer && record_first)
            batch_descriptor <= record_descriptor;
    end

    // ------------------------------------------------------------------
    // Group control
    // ------------------------------------------------------------------

    logic [7:0][15:0]  member_row;
    logic [3:0]        group_count;
    logic              long_group;
    logic              closing;
    logic [3:0]        flush_index;
    logic [2:0]        emit_index;
    logic [7:0][79:0]  sorted_key;
    logic [3:0]        answered_count;
    logic              insert_valid;

    logic              consume;
    logic              emit;
    logic [8:0]        emit_row;
    logic              emit_mark;
    logic              place;
    logic [2:0]        place_index;
    logic [3:0]        count_next;
    logic              long_next;
    logic              closing_next;
    logic              long_found;
    logic              enter_request;
    logic [7:0][8:0]   member_index;
    logic [7:0][8:0]   sorted_index;

    // Low nine row bits
    for (genvar slot = 0; slot < 8; slot++) begin : g_index
        assign member_index[slot] = member_row[slot][8:0];
        assign sorted_index[slot] = sorted_key[slot][8:0];
    end

    always_comb begin
        state_next    = state;
        consume       = 1'b0;
        emit          = 1'b0;
        emit_row      = held_row[8:0];
        emit_mark     = 1'b0;
        place         = 1'b0;
        place_index   = group_count[2:0];
        count_next    = group_count;
        long_next     = long_group;
        closing_next  = closing;
        long_found    = 1'b0;
        enter_request = 1'b0;

        case (state)
            STATE_RUN: begin
                if (held_valid && !held_equal && group_count >= 4'd2) begin
                    state_next    = STATE_REQUEST;
                    enter_request = 1'b1;
                    closing_next  = 1'b0;
                end else if (held_valid && !held_equal) begin
                    emit        = group_count == 4'd1;
                    emit_row    = member_index[0];
                    place       = 1'b1;
                    place_index = 3'd0;
                    count_next  = 4'd1;
                    long_next   = 1'b0;
                    consume     = 1'b1;
                end else if (held_valid && long_group) begin
                    emit      = 1'b1;
                    emit_mark = 1'b1;
                    consume   = 1'b1;
                end else if (held_valid && group_count != 4'd8) begin
                    place      = 1'b1;
                    count_next = group_count + 4'd1;
                    consume    = 1'b1;
                end else if (held_valid) begin
                    long_found = 1'b1;
                    state_next = STATE_FLUSH;
                end
                if (consume && held_last)
                    state_next = STATE_CLOSE;
            end

            STATE_FLUSH: begin
                emit      = 1'b1;
                emit_mark = 1'b1;
                if (flush_index != 4'd8) begin
                    emit_row = member_index[flush_index[2:0]];
                end else begin
                    consume    = 1'b1;
                    long_next  = 1'b1;
                    count_next = 4'd0;
                    if (held_last)
                        state_next = STATE_CLOSE;
                    else
                        state_next = STATE_RUN;
                end
            end

            STATE_CLOSE: begin
                if (long_group) begin
                    long_next  = 1'b0;
                    state_next = STATE_END_WRITE;
                end else if (group_count == 4'd1) begin
                    emit       = 1'b1;
                    emit_row   = member_index[0];
                    count_next = 4'd0;
                    state_next = STATE_END_WRITE;
                end else begin
                    state_next    = STATE_REQUEST;
                    enter_request = 1'b1;
                    closing_next  = 1'b1;
                end
            end

            STATE_REQUEST: begin
                if (answered_count == group_count && !insert_valid)
                    state_next = STATE_EMIT;
            end

            STATE_EMIT: begin
                emit     = 1'b1;
                emit_row = sorted_index[emit_index];
                if (4'(emit_index) == group_count - 4'd1) begin
                    count_next = 4'd0;
                    if (closing)
                        state_next = STATE_END_WRITE;
                    else
                        state_next = STATE_RUN;
                end
            end

            STATE_END_WRITE: begin
                state_next = STATE_END_DONE;
            end

            default: begin
                state_next = STATE_RUN;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state       <= STATE_RUN;
            held_valid  <= 1'b0;
            group_count <= 4'd0;
            long_group  <= 1'b0;
            closing     <= 1'b0;
            flush_index <= 4'd0;
            emit_index  <= 3'd0;
        end else begin
            state       <= state_next;
            held_valid  <= transfer | held_valid & !consume;
            group_count <= count_next;
            long_group  <= long_next;
            closing     <= closing_next;

            if (state == STATE_FLUSH)
                flush_index <= flush_index + 4'd1;
            else
                flush_index <= 4'd0;

            if (state == STATE_EMIT)
                emit_index <= emit_index + 3'd1;
            else
                emit_index <= 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (place)
            member_row[place_index] <= held_row;
    end

    // ------------------------------------------------------------------
    // Record ready
    // ------------------------------------------------------------------

    // A record that needs more than one cycle stops the stream behind it.
    // Ready is a register, so the check looks at the record that will be
    // held in the next cycle against the group state it will meet.
    logic        next_valid;
    logic        next_equal;
    logic        next_last;
    logic        next_slow;
    logic        available;

    assign next_valid = transfer | held_valid & !consume;
    assign next_equal = transfer ? record_equal : held_equal;
    assign next_last  = transfer ? record_last : held_last;
    assign next_slow  = next_last
                      | !next_equal & count_next >= 4'd2
                      | next_equal & !long_next & count_next == 4'd8;

    // fill_available still shows the finished half while fill_done is
    // being raised and in the fill_done cycle itself, so both are masked.
    assign available = fill_available & state != STATE_END_DONE & !fill_done;

    always_ff @(posedge clk) begin
        if (reset)
            record_ready <= 1'b0;
        else
            record_ready <= available & state_next == STATE_RUN & !(next_valid & next_slow);
    end

    // ------------------------------------------------------------------
    // Suffix requests
    // ------------------------------------------------------------------

    // suffix_req_ready reaches only the valid register. A request is known
    // to have left when valid falls, and the next one is loaded then, so
    // requests leave at most every other cycle.
    logic [3:0]  request_index;
    logic [3:0]  sent_count;
    logic        request_previous;
    logic        request_load;

    assign request_load = state == STATE_REQUEST & !suffix_req_valid & request_index < group_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            suffix_req_valid <= 1'b0;
            request_previous <= 1'b0;
            request_index    <= 4'd0;
            sent_count       <= 4'd0;
        end else begin
            if (suffix_req_valid)
                suffix_req_valid <= !suffix_req_ready;
            else
                suffix_req_valid <= request_load;

            request_previous <= suffix_req_valid;

            if (enter_request)
                request_index <= 4'd0;
            else if (request_load)
                request_index <= request_index + 4'd1;

            if (enter_request)
                sent_count <= 4'd0;
            else if (request_previous && !suffix_req_valid)
                sent_count <= sent_count + 4'd1;
        end
    end

    // The stream stops at the batch's last record until the batch is
    // closed, so the held descriptor belongs to the group being resolved.
    always_ff @(posedge clk) begin
        if (request_load) begin
            suffix_req_row   <= member_row[request_index[2:0]];
            suffix_req_batch <= batch_descriptor.number;
        end
    end

    // ------------------------------------------------------------------
    // Suffix responses
    // ------------------------------------------------------------------

    logic        response_valid;
    logic [63:0] response_suffix;
    logic [15:0] response_row;
    logic [15:0] response_batch;
    logic        batch_match;
    logic [7:0]  answered;
    logic [7:0]  member_match;
    logic [7:0]  match_pick;
    logic        matched;
    logic        dropped;
    logic [9:0]  unmatched;
    logic [79:0] insert_key;

    always_ff @(posedge clk) begin
        if (reset) begin
            suffix_rsp_ready <= 1'b0;
            response_valid   <= 1'b0;
        end else begin
            suffix_rsp_ready <= 1'b1;
            response_valid   <= suffix_rsp_valid & suffix_rsp_ready;
        end
    end

    always_ff @(posedge clk) begin
        response_suffix <= suffix_rsp_data;
        response_row    <= suffix_rsp_row;
        response_batch  <= suffix_rsp_batch;
    end

    assign batch_match = response_batch == batch_descriptor.number;

    // A response answers the earliest member with its row that was
    // requested and is still open, and only in the group's own batch.
    always_comb begin
        logic taken;
        taken = 1'b0;
        for (int member = 0; member < 8; member++) begin
            member_match[member] = state == STATE_REQUEST
                                 & 4'(member) < sent_count
                                 & !answered[member]
                                 & batch_match
                                 & member_row[member] == response_row;
            match_pick[member]   = member_match[member] & !taken;
            taken                = taken | member_match[member];
        end
    end

    assign matched = response_valid & |member_match;
    assign dropped = response_valid & !(|member_match);

    always_ff @(posedge clk) begin
        if (reset) begin
            answered       <= 8'd0;
            answered_count <= 4'd0;
            insert_valid   <= 1'b0;
        end else begin
            if (enter_request) begin
                answered       <= 8'd0;
                answered_count <= 4'd0;
            end else if (matched) begin
                answered       <= answered | match_pick;
                answered_count <= answered_count + 4'd1;
            end
            insert_valid <= matched;
        end
    end

    always_ff @(posedge clk) begin
        if (matched)
            insert_key <= {response_suffix, response_row};
    end

    // ------------------------------------------------------------------
    // Sorted group
    // ------------------------------------------------------------------

    // Insertion by (suffix, row). Each slot compares its key with the new
    // one in 16-bit slices, and every slot above the new key moves up one.
    logic [7:0]  sorted_valid;
    logic [7:0]  sorted_above;
    logic [7:0]  slot_new;
    logic [7:0]  slot_shift;

    for (genvar slot = 0; slot < 8; slot++) begin : g_compare
        logic [4:0] slice_greater;
        logic [4:1] slice_equal;

        for (genvar slice = 0; slice < 5; slice++) begin : g_slice
            assign slice_greater[slice] = sorted_key[slot][16*slice +: 16] > insert_key[16*slice +: 16];
        end

        for (genvar slice = 1; slice < 5; slice++) begin : g_equal
            assign slice_equal[slice] = sorted_key[slot][16*slice +: 16] == insert_key[16*slice +: 16];
        end

        assign sorted_above[slot] = sorted_valid[slot]
                                  & (slice_greater[4]
                                  | slice_equal[4] & (slice_greater[3]
                                  | slice_equal[3] & (slice_greater[2]
                                  | slice_equal[2] & (slice_greater[1]
                                  | slice_equal[1] & slice_greater[0]))));
    end

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            if (slot == 0) begin
                slot_new[slot]   = sorted_above[0] | !sorted_valid[0];
                slot_shift[slot] = 1'b0;
            end else begin
                slot_new[slot]   = (sorted_above[slot] | !sorted_valid[slot]) & sorted_valid[slot-1] & !sorted_above[slot-1];
                slot_shift[slot] = sorted_above[slot-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            sorted_valid <= 8'd0;
        else if (enter_request)
            sorted_valid <= 8'd0;
        else if (insert_valid)
            sorted_valid <= {sorted_valid[6:0], 1'b1};
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_sorted
        logic        slot_clock;
        logic [79:0] slot_next;
        logic [79:0] slot_key;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (insert_valid & (slot_new[slot] | slot_shift[slot])),
            .test_enable (test_enable),
            .gated_clk   (slot_clock)
        );

        if (slot == 0) begin : g_first
            assign slot_next = insert_key;
        end else begin : g_next
            assign slot_next = slot_shift[slot] ? sorted_key[slot-1] : insert_key;
        end

        always_ff @(posedge slot_clock) begin
            slot_key <= slot_next;
        end

        assign sorted_key[slot] = slot_key;
    end

    // ------------------------------------------------------------------
    // Index packing
    // ------------------------------------------------------------------

    logic [9:0]       position;
    logic [2:0][15:0] word_lane;
    logic [15:0]      emit_entry;
    logic [7:0]       long_groups;
    logic [9:0]       row_errors;
    logic             row_error;

    // Index entry
    assign emit_entry = {emit_mark, 6'd0, emit_row};
    assign row_error  = record_row >= 16'(record_descriptor.size);

    always_ff @(posedge clk) begin
        if (reset) begin
            position     <= 10'd0;
            fill_write   <= 1'b0;
            fill_done    <= 1'b0;
            report_valid <= 1'b0;
            long_groups  <= 8'd0;
            row_errors   <= 10'd0;
            unmatched    <= 10'd0;
        end else begin
            fill_write   <= emit & position[1:0] == 2'd3
                          | state == STATE_END_WRITE & position[1:0] != 2'd0;
            fill_done    <= state == STATE_END_DONE;
            report_valid <= state == STATE_END_DONE;

            if (state == STATE_END_DONE)
                position <= 10'd0;
            else if (emit)
                position <= position + 10'd1;

            if (state == STATE_END_DONE)
                long_groups <= 8'd0;
            else if (long_found)
                long_groups <= long_groups + 8'd1;

            if (state == STATE_END_DONE)
                row_errors <= 10'd0;
            else if (transfer && row_error)
                row_errors <= row_errors + 10'd1;

            if (state == STATE_END_DONE)
                unmatched <= 10'(dropped);
            else if (dropped && unmatched != 10'd1023)
                unmatched <= unmatched + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (emit && position[1:0] != 2'd3)
            word_lane[position[1:0]] <= emit_entry;

        if (emit && position[1:0] == 2'd3) begin
            fill_address <= position[8:2];
            fill_data    <= {emit_entry, word_lane[2], word_lane[1], word_lane[0]};
        end else if (state == STATE_END_WRITE) begin
            fill_address <= position[8:2];
            fill_data    <= {16'd0,
                             position[1:0] == 2'd3 ? word_lane[2] : 16'd0,
                             position[1:0] >= 2'd2 ? word_lane[1] : 16'd0,
                             word_lane[0]};
        end

        if (state == STATE_END_DONE) begin
            report_batch       <= batch_descriptor.number;
            report_long_groups <= long_groups;
            report_row_errors  <= row_errors;
            report_unmatched   <= unmatched;
        end
    end

    assign fill_descriptor = batch_descriptor;

endmodule

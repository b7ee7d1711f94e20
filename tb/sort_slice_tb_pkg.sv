// ------------------------------------------------------------------
// sort_slice_tb_pkg.sv    Batch stimulus and reference model
// ------------------------------------------------------------------

package sort_slice_tb_pkg;

    localparam int LANES      = 4;
    localparam int LONG_GROUP = 9;
    localparam int FRAMING_MAX = 255;

    // ------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------

    // An own xorshift generator keeps a run repeatable whatever seeds $urandom.
    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 64'h0)
                state = 64'h1;
        endfunction

        function bit [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int below(int limit);
            bit [63:0] value;
            value = next();
            return int'(value % 64'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Batch and its expected results
    // ------------------------------------------------------------------

    class batch;
        int        size;
        int        columns;

        // Run stream in send order
        bit [47:0] prefix[$];
        bit [15:0] row[$];
        bit        last[$];

        // Column buffer and payload contents
        bit [63:0] suffix[int];
        bit [63:0] payload[];

        // Load beats sent with load_last inverted
        int        flipped_last[$];

        // Expected results
        int        order[$];
        bit        tie[$];
        int        request_rows[$];
        int        request_group[$];
        int        long_groups;
        int        row_errors;
        int        run_framing;
        int        unmatched;

        // Set when the first record is accepted
        int        number;
        int        ordinal;
        int        framing_report;
        longint    first_cycle;

        function new(int rows, int column_count);
            size           = rows;
            columns        = column_count;
            payload        = new[column_count * rows];
            long_groups    = 0;
            row_errors     = 0;
            run_framing    = 0;
            unmatched      = 0;
            number         = -1;
            ordinal        = -1;
            framing_report = 0;
            first_cycle    = -1;
        endfunction

        function int beats();
            return (size + LANES - 1) / LANES;
        endfunction

        function int load_beats();
            return columns * beats();
        endfunction

        function bit [63:0] suffix_of(int key);
            return suffix.exists(key) ? suffix[key] : 64'h0;
        endfunction

        function int load_framing();
            return flipped_last.size();
        endfunction

        function bit load_last_of(int beat);
            bit value;
            value = (beat % beats()) == beats() - 1;
            foreach (flipped_last[i])
                if (flipped_last[i] == beat)
                    value = !value;
            return value;
        endfunction

        function bit [255:0] load_data(int beat, random_source rng);
            bit [255:0] data;
            int         column;
            int         first;
            column = beat / beats();
            first  = (beat % beats()) * LANES;
            for (int lane = 0; lane < LANES; lane++)
                data[lane*64 +: 64] = (first + lane < size) ? payload[column*size + first + lane] : rng.next();
            return data;
        endfunction

        // Member order in a resolved group: suffix, then row
        function bit goes_after(int left, int right);
            bit [63:0] left_suffix;
            bit [63:0] right_suffix;
            left_suffix  = suffix_of(int'(row[left]));
            right_suffix = suffix_of(int'(row[right]));
            if (left_suffix != right_suffix)
                return left_suffix > right_suffix;
            return row[left] > row[right];
        endfunction

        function void predict(int fan_in);
            int run_start[$];
            int run_end[$];
            int head[$];
            int merged[$];
            int run;
            int group;
            int first;

            order.delete();
            tie.delete();
            request_rows.delete();
            request_group.delete();
            long_groups = 0;
            row_errors  = 0;
            run_framing = 0;

            // Runs and framing errors
            run = 0;
            run_start.push_back(0);
            for (int i = 0; i < size; i++) begin
                if (int'(row[i]) >= size)
                    row_errors++;
                if (i == size - 1) begin
                    if (!last[i])
                        run_framing++;
                end else if (last[i]) begin
                    if (run == fan_in - 1) begin
                        run_framing++;
                    end else begin
                        run++;
                        run_end.push_back(i + 1);
                        run_start.push_back(i + 1);
                    end
                end
            end
            run_end.push_back(size);

            // Merge, lower run first on equal prefixes
            foreach (run_start[k])
                head.push_back(run_start[k]);
            for (int n = 0; n < size; n++) begin
                int best;
                best = -1;
                for (int k = 0; k < head.size(); k++)
                    if (head[k] < run_end[k] && (best < 0 || prefix[head[k]] < prefix[head[best]]))
                        best = k;
                merged.push_back(head[best]);
                head[best]++;
            end

            // Tie groups
            group = 0;
            first = 0;
            while (first < size) begin
                int stop;
                int count;
                stop = first;
                while (stop + 1 < size && prefix[merged[stop + 1]] == prefix[merged[first]])
                    stop++;
                count = stop - first + 1;

                if (count >= LONG_GROUP) begin
                    long_groups++;
                    for (int i = first; i <= stop; i++) begin
                        order.push_back(merged[i]);
                        tie.push_back(1'b1);
                    end
                end else if (count > 1) begin
                    int members[$];
                    for (int i = first; i <= stop; i++) begin
                        members.push_back(merged[i]);
                        request_rows.push_back(int'(row[merged[i]]));
                        request_group.push_back(group);
                    end
                    for (int a = 1; a < members.size(); a++)
                        for (int b = a; b > 0 && goes_after(members[b-1], members[b]); b--) begin
                            int held;
                            held         = members[b];
                            members[b]   = members[b-1];
                            members[b-1] = held;
                        end
                    foreach (members[i]) begin
                        order.push_back(members[i]);
                        tie.push_back(1'b0);
                    end
                    group++;
                end else begin
                    order.push_back(merged[first]);
                    tie.push_back(1'b0);
                end
                first = stop + 1;
            end
        endfunction

        // Same records and rows with every suffix inverted, so each resolved
        // group of distinct suffixes leaves in the opposite order.
        function batch twin(random_source rng, int fan_in);
            batch item;
            item        = new(size, columns);
            item.prefix = prefix;
            item.row    = row;
            item.last   = last;
            foreach (suffix[key])
                item.suffix[key] = ~suffix[key];
            foreach (item.payload[i])
                item.payload[i] = rng.next();
            item.predict(fan_in);
            return item;
        endfunction

        // Whether one row's suffix, changed to value, moves the sorted order
        function bit order_moves(int key, bit [63:0] value, int fan_in);
            int        earlier[$];
            bit        known;
            bit [63:0] kept;
            bit        moved;
            earlier     = order;
            known       = suffix.exists(key);
            kept        = suffix_of(key);
            suffix[key] = value;
            predict(fan_in);
            moved = order != earlier;
            if (known)
                suffix[key] = kept;
            else
                suffix.delete(key);
            predict(fan_in);
            return moved;
        endfunction

        // Where a wrong gathered value came from, for failure messages
        function string describe_value(bit [63:0] value);
            for (int index = 0; index < columns * size; index++)
                if (payload[index] == value) begin
                    int position;
                    int record;
                    position = -1;
                    record   = -1;
                    foreach (order[i])
                        if (int'(row[order[i]]) == index % size) begin
                            position = i;
                            record   = order[i];
                        end
                    return $sformatf("column %0d row %0d, record %0d, sorted position %0d", index / size,
                                     index % size, record, position);
                end
            return "no payload value of the batch";
        endfunction

        // Gathered beat, with lanes whose value is not specified marked unknown
        function void gathered_beat(int beat, output bit [255:0] data, output bit [3:0] keep,
                                    output bit [3:0] tie_bits, output bit last_beat,
                                    output bit [3:0] unknown);
            int column;
            int index;
            column    = beat / beats();
            index     = beat % beats();
            data      = '0;
            keep      = '0;
            tie_bits  = '0;
            unknown   = '0;
            last_beat = index == beats() - 1;
            for (int lane = 0; lane < LANES; lane++) begin
                int position;
                position = index * LANES + lane;
                if (position < size) begin
                    int held_row;
                    held_row       = int'(row[order[position]]);
                    keep[lane]     = 1'b1;
                    tie_bits[lane] = tie[position];
                    if (held_row >= size)
                        unknown[lane] = 1'b1;
                    else
                        data[lane*64 +: 64] = payload[column*size + held_row];
                end
            end
        endfunction
    endclass

    // ------------------------------------------------------------------
    // Batch generators
    // ------------------------------------------------------------------

    // A value with one of its 16-bit slices drawn again
    function automatic bit [63:0] near(random_source rng, bit [63:0] value, int slices);
        bit [63:0] word;
        int        slice;
        word  = rng.next();
        slice = rng.below(slices);
        value[slice*16 +: 16] = word[15:0];
        return value;
    endfunction

    // Group sizes: singles, resolved groups and long groups
    function automatic void plan_groups(random_source rng, int size, int tie_percent,
                                        int long_percent, ref int plan[$]);
        int left;
        plan.delete();
        left = size;
        while (left > 0) begin
            int count;
            count = 1;
            if (rng.chance(long_percent))
                count = rng.range(LONG_GROUP, 3 * LONG_GROUP);
            else if (rng.chance(tie_percent))
                count = rng.range(2, LONG_GROUP - 1);
            if (count > left)
                count = left;
            plan.push_back(count);
            left -= count;
        end
    endfunction

    // Run lengths: equal, or cut at random points
    function automatic void plan_runs(random_source rng, int size, int runs, bit equal,
                                      ref int lengths[$]);
        bit cut[int];
        int previous;
        lengths.delete();
        if (runs > size)
            runs = size;
        if (equal) begin
            for (int k = 0; k < runs; k++)
                lengths.push_back(size / runs + ((k < size % runs) ? 1 : 0));
            return;
        end
        while (cut.num() < runs - 1)
            cut[rng.range(1, size - 1)] = 1'b1;
        previous = 0;
        foreach (cut[point]) begin
            lengths.push_back(point - previous);
            previous = point;
        end
        lengths.push_back(size - previous);
    endfunction

    // A batch from a group plan and run lengths; one distinct prefix per group
    function automatic batch build_batch(random_source rng, int size, int columns,
                                         int plan[$], int lengths[$],
                                         int equal_suffix_percent, int fan_in);
        batch      item;
        bit [47:0] pool[$];
        bit [47:0] chosen[$];
        bit        used[bit [47:0]];
        int        rows[$];
        bit [63:0] shared[2];
        int        offset;

        item = new(size, columns);

        // Prefixes: the extremes, and some that differ from an earlier one in
        // a single 16-bit slice, so every slice of a compare decides.
        foreach (plan[g]) begin
            bit [47:0] value;
            do begin
                bit [63:0] word;
                word = rng.next();
                case (rng.below(8))
                    0:       value = 48'h0;
                    1:       value = 48'hffff_ffff_ffff;
                    2, 3:    value = (chosen.size() > 0) ? 48'(near(rng, 64'(chosen[rng.below(chosen.size())]), 3))
                                                         : word[47:0];
                    default: value = word[47:0];
                endcase
            end while (used.exists(value));
            used[value] = 1'b1;
            chosen.push_back(value);
            repeat (plan[g])
                pool.push_back(value);
        end
        for (int i = pool.size() - 1; i > 0; i--) begin
            int        j;
            bit [47:0] held;
            j       = rng.below(i + 1);
            held    = pool[i];
            pool[i] = pool[j];
            pool[j] = held;
        end

        // Sorted runs
        offset = 0;
        foreach (lengths[k]) begin
            bit [47:0] run[$];
            for (int i = 0; i < lengths[k]; i++)
                run.push_back(pool[offset + i]);
            run.sort();
            foreach (run[i]) begin
                item.prefix.push_back(run[i]);
                item.last.push_back(i == lengths[k] - 1);
            end
            offset += lengths[k];
        end

        // Rows in random order
        for (int r = 0; r < size; r++)
            rows.push_back(r);
        for (int i = size - 1; i > 0; i--) begin
            int j;
            int held;
            j       = rng.below(i + 1);
            held    = rows[i];
            rows[i] = rows[j];
            rows[j] = held;
        end
        foreach (rows[i])
            item.row.push_back(16'(rows[i]));

        // Suffixes, some equal and some differing in one 16-bit slice. At
        // 100% they all sit close to one value, so members decide at every
        // slice and by row.
        shared[0] = rng.next();
        shared[1] = rng.next();
        for (int r = 0; r < size; r++) begin
            int draw;
            draw = rng.below(100);
            if (equal_suffix_percent >= 100) begin
                bit [63:0] value;
                value = shared[0];
                value[rng.below(4)*16 +: 16] = 16'(rng.below(3));
                item.suffix[r] = value;
            end else if (draw < equal_suffix_percent)
                item.suffix[r] = shared[rng.below(2)];
            else if (draw < 2 * equal_suffix_percent)
                item.suffix[r] = near(rng, shared[rng.below(2)], 4);
            else
                item.suffix[r] = rng.next();
        end

        foreach (item.payload[i])
            item.payload[i] = rng.next();

        item.predict(fan_in);
        return item;
    endfunction

endpackage

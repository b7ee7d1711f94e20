// ------------------------------------------------------------------
// gather.sv    Payload banks and sorted gather of the columns
// ------------------------------------------------------------------

module gather
    import sort_slice_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    // Drain side of the index buffer
    input  logic              drain_valid,
    input  batch_descriptor_t drain_descriptor,
    output logic              drain_read,
    output logic [6:0]        drain_address,
    input  logic [63:0]       drain_data,
    output logic              drain_done,

    // Descriptors of batches to load
    input  logic              load_descriptor_valid,
    output logic              load_descriptor_ready,
    input  batch_descriptor_t load_descriptor,

    // Payload load
    input  logic              load_valid,
    output logic              load_ready,
    input  logic [255:0]      load_data,
    input  logic              load_last,

    // Gathered output
    output logic              gather_valid,
    input  logic              gather_ready,
    output logic [255:0]      gather_data,
    output logic [3:0]        gather_keep,
    output logic [3:0]        gather_tie,
    output logic              gather_last,

    output logic              framing_error
);

    localparam int BANKS = 8;
    localparam int LANES = 4;

    // ------------------------------------------------------------------
    // Payload loader
    // ------------------------------------------------------------------

    logic              descriptor_valid;
    batch_descriptor_t descriptor;
    logic              descriptor_pop;
    logic [3:0]        region_loaded;
    logic [3:0]        region_release;
    logic [7:0]        write_busy;
    logic [7:0]        write_enable;
    logic [7:0]        write_address;
    logic [255:0]      write_data;

    descriptor_queue u_descriptor_queue (
        .clk             (clk),
        .reset           (reset),
        .push_valid      (load_descriptor_valid),
        .push_ready      (load_descriptor_ready),
        .push_descriptor (load_descriptor),
        .head_valid      (descriptor_valid),
        .head_descriptor (descriptor),
        .pop             (descriptor_pop)
    );

    payload_loader u_payload_loader (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (test_enable),
        .descriptor_valid (descriptor_valid),
        .descriptor       (descriptor),
        .descriptor_pop   (descriptor_pop),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_data        (load_data),
        .load_last        (load_last),
        .framing_error    (framing_error),
        .region_loaded    (region_loaded),
        .region_release   (region_release),
        .write_busy       (write_busy),
        .write_enable     (write_enable),
        .write_address    (write_address),
        .write_data       (write_data)
    );

    // ------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------

    logic [3:0]            head_beat;
    logic                  insert_valid;
    logic [3:0]            insert_beat;
    logic [3:0]            insert_keep;
    logic [3:0]            insert_tie;
    logic                  insert_last;
    logic [BANKS-1:0]      read_valid;
    logic [BANKS-1:0][7:0] read_address;
    logic [BANKS-1:0][4:0] read_tag;

    gather_scheduler u_scheduler (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (test_enable),
        .drain_valid      (drain_valid),
        .drain_descriptor (drain_descriptor),
        .drain_read       (drain_read),
        .drain_address    (drain_address),
        .drain_data       (drain_data),
        .drain_done       (drain_done),
        .region_loaded    (region_loaded),
        .region_release   (region_release),
        .write_busy       (write_busy),
        .head_beat        (head_beat),
        .insert_valid     (insert_valid),
        .insert_beat      (insert_beat),
        .insert_keep      (insert_keep),
        .insert_tie       (insert_tie),
        .insert_last      (insert_last),
        .read_valid       (read_valid),
        .read_address     (read_address),
        .read_tag         (read_tag)
    );

    // ------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------

    logic [BANKS-1:0]       bank_enable;
    logic [BANKS-1:0]       bank_write;
    logic [7:0]             bank_address [BANKS];
    logic [63:0]            bank_write_data [BANKS];
    logic [63:0]            bank_read_data [BANKS];
    logic [BANKS-1:0]       access_valid;
    logic [BANKS-1:0]       return_valid;
    logic [BANKS-1:0]       result_valid;
    logic [BANKS-1:0][4:0]  result_tag;
    logic [BANKS-1:0][63:0] result_data;

    // The scheduler keeps reads off the banks that the loader writes, so
    // a write and a read never meet here.
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_enable  <= '0;
            bank_write   <= '0;
            access_valid <= '0;
            return_valid <= '0;
            result_valid <= '0;
        end else begin
            bank_enable  <= write_enable | read_valid;
            bank_write   <= write_enable;
            access_valid <= read_valid;
            return_valid <= access_valid;
            result_valid <= return_valid;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
        logic [7:0]  address;
        logic [4:0]  access_tag;
        logic [4:0]  return_tag;
        logic [4:0]  tag;
        logic [63:0] write_word;
        logic [63:0] read_word;
        logic        write_clock;
        logic        result_clock;

        // Address register beside the bank, and the tag that follows the
        // read to the reorder buffer
        always_ff @(posedge clk) begin
            address    <= write_enable[b] ? write_address : read_address[b];
            access_tag <= read_tag[b];
            return_tag <= access_tag;
            tag        <= return_tag;
        end

        // Write data register beside the bank, lane b mod 4 of the beat
        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_enable[b]),
            .test_enable (test_enable),
            .gated_clk   (write_clock)
        );

        always_ff @(posedge write_clock) begin
            write_word <= write_data[64*(b%4) +: 64];
        end

        // Read data register beside the bank
        clock_gate u_result_gate (
            .clk         (clk),
            .enable      (return_valid[b]),
            .test_enable (test_enable),
            .gated_clk   (result_clock)
        );

        always_ff @(posedge result_clock) begin
            read_word <= bank_read_data[b];
        end

        assign bank_address[b]    = address;
        assign bank_write_data[b] = write_word;
        assign result_tag[b]      = tag;
        assign result_data[b]     = read_word;
    end

    // ------------------------------------------------------------------
    // Payload banks
    // ------------------------------------------------------------------

    sram_256x64 u_bank_0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    sram_256x64 u_bank_1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    sram_256x64 u_bank_2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    sram_256x64 u_bank_3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    sram_256x64 u_bank_4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[4]),
        .write_data (bank_write_data[4]),
        .read_data  (bank_read_data[4])
    );

    sram_256x64 u_bank_5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[5]),
        .write_data (bank_write_data[5]),
        .read_data  (bank_read_data[5])
    );

    sram_256x64 u_bank_6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[6]),
        .write_data (bank_write_data[6]),
        .read_data  (bank_read_data[6])
    );

    sram_256x64 u_bank_7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[7]),
        .write_data (bank_write_data[7]),
        .read_data  (bank_read_data[7])
    );

    // ------------------------------------------------------------------
    // Lane select
    // ------------------------------------------------------------------

    // The scheduler grants at most one read per lane a cycle, so each lane
    // takes its value from at most one of the eight read data registers.
    logic [LANES*BANKS-1:0] lane_hit;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][2:0]  lane_beat;
    logic [LANES-1:0][63:0] lane_data;

    logic [4:0] lane_tag;

    always_comb begin
        lane_beat = '0;
        lane_data = '0;
        lane_tag  = '0;
        for (int l = 0; l < LANES; l++) begin
            for (int b = 0; b < BANKS; b++) begin
                lane_tag            = result_tag[b];
                lane_hit[l*BANKS+b] = result_valid[b] && (lane_tag[1:0] == 2'(l));
                if (lane_hit[l*BANKS+b]) begin
                    lane_beat[l] = lane_beat[l] | lane_tag[4:2];
                    lane_data[l] = lane_data[l] | result_data[b];
                end
            end
            lane_valid[l] = |lane_hit[l*BANKS +: BANKS];
        end
    end

    // ------------------------------------------------------------------
    // Reorder buffer and output
    // ------------------------------------------------------------------

    logic         beat_valid;
    logic [255:0] beat_data;
    logic [3:0]   beat_keep;
    logic [3:0]   beat_tie;
    logic         beat_last;
    logic         beat_pop;

    reorder_buffer u_reorder_buffer (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .insert_valid (insert_valid),
        .insert_beat  (insert_beat),
        .insert_keep  (insert_keep),
        .insert_tie   (insert_tie),
        .insert_last  (insert_last),
        .write_valid  (lane_valid),
        .write_beat   (lane_beat),
        .write_data   (lane_data),
        .head_beat    (head_beat),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_tie     (beat_tie),
        .beat_last    (beat_last),
        .beat_pop     (beat_pop)
    );

    gather_output u_output (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_tie     (beat_tie),
        .beat_last    (beat_last),
        .beat_pop     (beat_pop),
        .gather_valid (gather_valid),
        .gather_ready (gather_ready),
        .gather_data  (gather_data),
        .gather_keep  (gather_keep),
        .gather_tie   (gather_tie),
        .gather_last  (gather_last)
    );

    // ------------------------------------------------------------------
    // Protocol
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert ((write_enable & read_valid) == '0);
            for (int l = 0; l < LANES; l++) begin
                assert ((lane_hit[l*BANKS +: BANKS] & (lane_hit[l*BANKS +: BANKS] - 1'b1)) == '0);
            end
        end
    end

endmodule

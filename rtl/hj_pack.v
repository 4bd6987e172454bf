module hj_pack #(
    parameter MATCH_QUEUE_DEPTH = 12
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         advance_compare,
    input  wire         advance_pack,
    input  wire         advance_queue,

    // compare result being registered
    input  wire         compare_valid,
    input  wire         compare_last,
    input  wire [8:0]   compare_match,
    input  wire [8:0]   compare_hits,

    // stage 5 register
    input  wire         result_valid,
    input  wire         result_last,
    input  wire [31:0]  result_row,
    input  wire [31:0]  result_key,
    input  wire [8:0]   result_bucket,
    input  wire [2:0]   result_rotate,
    input  wire [287:0] result_ids,

    output wire         records_hold_next,
    output wire         queue_hold_next,
    output wire         pack_idle,

    // egress
    input  wire         out_space,
    output wire         beat_valid,
    output wire [141:0] beat
);

    localparam [2:0] SLOTS = MATCH_QUEUE_DEPTH[3:1];

    reg  [8:0]   remaining;
    reg  [1:0]   pending_count;
    reg  [32:0]  pending0;
    reg  [32:0]  pending1;

    reg          opened;
    reg          stage_valid;
    reg  [141:0] stage_beat;

    wire [142*SLOTS-1:0] queue;
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [2:0]   occupancy;

    // first four remaining records in block order, then overflow
    reg  [3:0]   prefix [0:8];
    reg  [8:0]   pick0;
    reg  [8:0]   pick1;
    reg  [8:0]   pick2;
    reg  [8:0]   pick3;
    integer      position;

    always @(*) begin
        for (position = 0; position < 9; position = position + 1) begin
            prefix[position] = ones(remaining & ((9'd1 << position) - 9'd1));
        end
        for (position = 0; position < 9; position = position + 1) begin
            pick0[position] = remaining[position] & (prefix[position] == 4'd0);
            pick1[position] = remaining[position] & (prefix[position] == 4'd1);
            pick2[position] = remaining[position] & (prefix[position] == 4'd2);
            pick3[position] = remaining[position] & (prefix[position] == 4'd3);
        end
    end

    // records are held in bank order, so the picks rotate back by the block base
    function [32:0] record;
        input [8:0]   pick;
        input [2:0]   rotate;
        input [287:0] ids;
        integer       bank;
        reg   [2:0]   slot;
        begin
            record = {pick[8], ids[287:256] & {32{pick[8]}}};
            for (bank = 0; bank < 8; bank = bank + 1) begin
                slot = bank[2:0] - rotate;
                record[31:0] = record[31:0] | (ids[32 * bank +: 32] & {32{pick[{1'b0, slot}]}});
            end
        end
    endfunction

    // balanced count of nine bits, three groups of three
    function [3:0] ones;
        input [8:0] bits;
        reg   [1:0] low;
        reg   [1:0] middle;
        reg   [1:0] high;
        begin
            low = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
            middle = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
            high = {1'b0, bits[6]} + {1'b0, bits[7]} + {1'b0, bits[8]};
            ones = {2'd0, low} + {2'd0, middle} + {2'd0, high};
        end
    endfunction

    wire [32:0] record0 = record(pick0, result_rotate, result_ids);
    wire [32:0] record1 = record(pick1, result_rotate, result_ids);
    wire [32:0] record2 = record(pick2, result_rotate, result_ids);
    wire [32:0] record3 = record(pick3, result_rotate, result_ids);

    // pending records first
    wire [32:0] list0 = (pending_count == 2'd0) ? record0 : pending0;
    wire [32:0] list1 = (pending_count == 2'd0) ? record1 : ((pending_count == 2'd1) ? record0 : pending1);
    wire [32:0] list2 = (pending_count == 2'd0) ? record2 : ((pending_count == 2'd1) ? record1 : record0);
    wire [32:0] list3 = (pending_count == 2'd0) ? record3 : ((pending_count == 2'd1) ? record2 : record1);

    reg  [3:0] count;
    wire [3:0] total = count + {2'd0, pending_count};

    // A probe's first records leave at once, and later ones wait for a partner until the last
    // result. A probe whose last result brings nothing new is closed by a beat without records.
    wire active = result_valid & advance_pack;
    wire leave_all = result_last | ~opened;
    wire emit_pair = active & (leave_all ? (total >= 4'd2) : (total >= 4'd3));
    wire emit_single = active & leave_all & (total == 4'd1);
    wire emit_null = active & result_last & opened & (total == 4'd0);
    wire held = result_valid & (result_last ? (total > 4'd2) : (total > 4'd4));
    wire keep_all = ~result_last & opened & (total <= 4'd2);
    wire keep_rest = ~result_last & (total >= 4'd3) & (total <= 4'd4);
    wire [1:0] pending_after = result_valid ? ((keep_all ? total[1:0] : 2'd0) | (keep_rest ? total[1:0] - 2'd2 : 2'd0)) : pending_count;
    wire [8:0] consumed = (pending_count == 2'd0) ? (pick0 | pick1) : ((pending_count == 2'd1) ? pick0 : 9'd0);
    wire [3:0] consumed_count = {2'd0, ~pending_count[1] & ~pending_count[0], ~pending_count[1] & pending_count[0]};

    // records hold, decided one cycle ahead
    // The match count arrives late from the banks, so it is counted in bank order and only compared
    // with a limit that the packer state has set early.
    wire [3:0] next_count = ones(compare_hits);
    wire [3:0] next_limit = (compare_last ? 4'd2 : 4'd4) - {2'd0, pending_after};
    wire       next_held = compare_valid & (next_count > next_limit);
    wire       still_held = result_last ? (total >= 4'd5) : (total >= 4'd7);
    assign records_hold_next = ~advance_pack ? held : (advance_compare ? next_held : still_held);

    // packer state
    wire pack_clock;
    hj_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (advance_pack),
        .test_enable (scan_en),
        .gated_clk   (pack_clock)
    );

    always @(posedge pack_clock) begin
        if (core_reset) begin
            pending_count <= 2'd0;
            opened <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            pending_count <= advance_compare ? pending_after : 2'd0;
            if (active) begin
                opened <= (opened | emit_pair | emit_single) & ~(result_last & ~held);
            end
            stage_valid <= emit_pair | emit_single | emit_null;
        end
    end

    always @(posedge pack_clock) begin
        remaining <= advance_compare ? compare_match : (remaining & ~consumed);
        count <= advance_compare ? next_count : count - consumed_count;
        if (keep_all) begin
            pending0 <= list0;
            pending1 <= list1;
        end else begin
            pending0 <= list2;
            pending1 <= list3;
        end
    end

    // stage 6 beat: row, key, bucket, record 0, record 1 present, record 1, last, record 0 present
    always @(posedge pack_clock) begin
        stage_beat <= {emit_pair | emit_single, result_last & ~held, list1, emit_pair, list0, result_bucket, result_key, result_row};
    end

    // match queue, bypassed when empty
    wire empty = occupancy == 3'd0;
    wire pop = out_space & ~empty;
    wire bypass = out_space & empty & stage_valid & advance_queue;
    wire push = stage_valid & advance_queue & ~bypass;
    wire [2:0] occupancy_next = occupancy + {2'd0, push} - {2'd0, pop};

    // the occupancy after the write in flight decides the hold
    assign queue_hold_next = occupancy_next == SLOTS;

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            occupancy <= 3'd0;
        end else begin
            occupancy <= occupancy_next;
            if (push) begin
                write_pointer <= (write_pointer == SLOTS - 3'd1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == SLOTS - 3'd1) ? 3'd0 : read_pointer + 3'd1;
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            reg  [141:0] entry;
            wire         slot_clock;
            hj_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                entry <= stage_beat;
            end

            assign queue[142 * slot +: 142] = entry & {142{read_pointer == slot}};
        end
    endgenerate

    assign beat_valid = pop | bypass;
    reg [141:0] head;
    integer     index;

    always @(*) begin
        head = 142'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            head = head | queue[142 * index +: 142];
        end
    end

    assign beat = pop ? head : stage_beat;
    assign pack_idle = (pending_count == 2'd0) & ~opened & ~stage_valid & empty;

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (occupancy <= SLOTS);
            assert (!(push && occupancy == SLOTS));
            assert (!(advance_compare && advance_pack && held));
            assert (!(pending_count != 2'd0 && !result_valid));
        end
    end

endmodule

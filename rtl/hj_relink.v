module hj_relink (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         start,
    output wire         busy,
    output reg          done,

    // descriptor store
    output wire         desc_read,
    output wire [8:0]   desc_read_bucket,
    input  wire [63:0]  desc_word,
    output reg          desc_write,
    output reg  [8:0]   desc_write_bucket,
    output reg  [56:0]  desc_write_word,

    // chain store
    output wire         chain_read,
    output wire [10:0]  chain_read_index,
    input  wire [511:0] chain_entries,
    input  wire [95:0]  chain_pointers,
    input  wire [11:0]  chain_used,
    output wire         flush,
    output wire         copy,
    output wire [11:0]  copy_next,

    // overflow store
    output wire         overflow_read,
    output wire [7:0]   overflow_read_address,
    input  wire [63:0]  overflow_entry,
    input  wire [31:0]  overflow_next,

    // bucket store
    output reg          bucket_write,
    output reg  [10:0]  bucket_write_entry,
    output reg  [63:0]  bucket_write_data
);

    localparam IDLE     = 2'd0;
    localparam HEAD     = 2'd1;
    localparam MAIN     = 2'd2;
    localparam OVERFLOW = 2'd3;

    reg  [1:0]  state;
    reg  [8:0]  bucket;
    reg  [2:0]  current;
    reg  [8:0]  overflow_left;
    reg  [11:0] old_head;
    reg  [7:0]  overflow_head;
    reg  [8:0]  overflow_count;
    reg  [3:0]  version;
    reg  [10:0] block_base;
    reg  [11:0] block_count;
    reg  [10:0] entry;
    reg  [10:0] new_head;

    assign busy = state != IDLE;

    // descriptor word in the cycle after its read
    wire        head_valid = desc_word[23];
    wire [10:0] head_index = desc_word[34:24];
    wire [8:0]  head_overflow_count = desc_word[52:44];

    // walk step, the tightest loop: pointer macro output, slot select, next address
    wire [11:0] next_pointer = chain_pointers[12 * current +: 12];
    wire [63:0] chain_word = chain_entries[64 * current +: 64];
    wire        main_continue = next_pointer[11];
    wire        overflow_continue = overflow_left > 9'd1;

    wire in_head = state == HEAD;
    wire in_main = state == MAIN;
    wire in_overflow = state == OVERFLOW;

    // chain walk
    assign chain_read = (in_head & head_valid) | (in_main & main_continue);
    assign chain_read_index = in_head ? head_index : next_pointer[10:0];

    // overflow walk
    wire overflow_from_head = in_head & ~head_valid & |head_overflow_count;
    wire overflow_after_main = in_main & ~main_continue & |overflow_count;
    wire overflow_step = in_overflow & overflow_continue;
    assign overflow_read = overflow_from_head | overflow_after_main | overflow_step;
    assign overflow_read_address = in_overflow ? overflow_next[8:1] : (in_head ? desc_word[43:36] : overflow_head);

    // copies of the overflow entries link to each other, the last to the old main chain
    assign copy = in_overflow;
    assign copy_next = overflow_continue ? {1'b1, chain_used[10:0] + 11'd1} : old_head;
    assign flush = start & |chain_used[2:0];

    // bucket end
    wire bucket_end = (in_head & ~head_valid & ~|head_overflow_count)
                    | (in_main & ~main_continue & ~|overflow_count)
                    | (in_overflow & ~overflow_continue);
    wire        moves = in_main | in_overflow;
    wire [11:0] final_count = block_count + {11'd0, moves};
    wire        first_copy = in_overflow & (overflow_left == overflow_count);
    wire [11:0] final_head = in_overflow ? {1'b1, first_copy ? chain_used[10:0] : new_head} : (in_head ? {desc_word[23], desc_word[34:24]} : old_head);
    wire [3:0]  final_version = (in_head ? desc_word[56:53] : version) + 4'd1;
    wire        last_bucket = bucket == 9'd511;

    wire        last_end = bucket_end & last_bucket;

    // The next descriptor is read on every cycle of the pass and the write of a bucket follows its
    // end by a cycle, so that neither waits on the macro output. The bucket written and the one read
    // on an edge are always two apart, hence in different macros.
    assign desc_read = start | busy;
    assign desc_read_bucket = start ? 9'd0 : bucket + 9'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            desc_write <= 1'b0;
            done <= 1'b0;
        end else begin
            desc_write <= bucket_end;
            done <= last_end;
        end
    end

    always @(posedge clk) begin
        desc_write_bucket <= bucket;
        desc_write_word <= {final_version, 9'd0, 8'd0, 1'b0, final_head[10:0], final_head[11], final_count, block_base};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
        end else begin
            if (start) begin
                state <= HEAD;
            end
            if (in_head & head_valid) begin
                state <= MAIN;
            end
            if (overflow_from_head | overflow_after_main) begin
                state <= OVERFLOW;
            end
            if (last_end) begin
                state <= IDLE;
            end else if (bucket_end) begin
                state <= HEAD;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            bucket <= 9'd0;
            entry <= 11'd0;
            block_base <= 11'd0;
            block_count <= 12'd0;
        end else begin
            if (moves) begin
                entry <= entry + 11'd1;
                block_count <= block_count + 12'd1;
            end
            if (bucket_end) begin
                bucket <= bucket + 9'd1;
                block_base <= entry + {10'd0, moves};
                block_count <= 12'd0;
            end
        end
    end

    // fields of the descriptor being walked
    always @(posedge clk) begin
        if (in_head) begin
            old_head <= {desc_word[23], desc_word[34:24]};
            overflow_head <= desc_word[43:36];
            overflow_count <= head_overflow_count;
            version <= desc_word[56:53];
        end
        if (chain_read) begin
            current <= chain_read_index[2:0];
        end
        if (overflow_from_head | overflow_after_main) begin
            overflow_left <= in_head ? head_overflow_count : overflow_count;
        end else if (in_overflow) begin
            overflow_left <= overflow_left - 9'd1;
        end
        if (first_copy) begin
            new_head <= chain_used[10:0];
        end
    end

    // bucket store write one cycle after the entry arrives
    always @(posedge clk) begin
        if (core_reset) begin
            bucket_write <= 1'b0;
        end else begin
            bucket_write <= moves;
        end
    end

    always @(posedge clk) begin
        bucket_write_entry <= entry;
        bucket_write_data <= in_overflow ? overflow_entry : chain_word;
    end

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(start && busy));
            assert (!(chain_read && overflow_read));
            assert (!(copy && chain_used >= 12'd2048));
        end
    end

endmodule

module hj_append (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    // hash stage
    input  wire         advance,
    input  wire         in_valid,
    input  wire         in_probe,
    input  wire         compacted,
    output wire         hash_main,
    output wire         hash_late,
    output reg          alloc_main,
    output reg          alloc_late,
    output reg  [10:0]  alloc_index,

    // stage 4 store
    input  wire         store_enable,
    input  wire         store_valid,
    input  wire         store_probe,
    input  wire         store_main,
    input  wire         store_late,
    input  wire [10:0]  store_index,
    input  wire [63:0]  store_data,
    input  wire [56:0]  store_desc,
    output wire         overflow_write,
    output wire [7:0]   overflow_write_address,
    output wire [63:0]  overflow_write_entry,
    output wire [31:0]  overflow_write_next,

    // relinker
    input  wire         relink_busy,
    input  wire         relink_flush,
    input  wire         relink_copy,
    input  wire [11:0]  relink_copy_next,
    input  wire [63:0]  relink_copy_data,
    input  wire         relink_chain_read,
    input  wire [10:0]  relink_chain_index,
    input  wire         relink_done,
    input  wire         clear,
    output reg  [11:0]  chain_used,
    output reg  [8:0]   overflow_used,

    // chain store
    output wire [7:0]   chain_enable,
    output wire [7:0]   chain_write,
    output wire [7:0]   chain_row,
    output wire [63:0]  chain_data,
    output wire         next_enable,
    output wire         next_write,
    output wire [7:0]   next_row,
    output wire [95:0]  next_data
);

    reg [95:0] staging;

    // allocation at the hash stage
    wire [11:0] entries_used = chain_used + {3'd0, overflow_used};
    wire table_full = entries_used[11];
    wire overflow_full = overflow_used[8];
    wire build = in_valid & ~in_probe;
    assign hash_late = build & ~table_full & compacted & ~overflow_full;
    assign hash_main = build & ~table_full & ~hash_late;
    wire main_take = advance & hash_main;
    wire late_take = advance & hash_late;

    wire stage_clock;
    hj_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always @(posedge stage_clock) begin
        alloc_main <= hash_main;
        alloc_late <= hash_late;
        alloc_index <= hash_main ? chain_used[10:0] : {3'd0, overflow_used[7:0]};
    end

    // free pointers
    always @(posedge clk) begin
        if (core_reset | clear) begin
            chain_used <= 12'd0;
            overflow_used <= 9'd0;
        end else begin
            if (main_take | relink_copy) begin
                chain_used <= chain_used + 12'd1;
            end
            if (late_take) begin
                overflow_used <= overflow_used + 9'd1;
            end
            if (relink_done) begin
                overflow_used <= 9'd0;
            end
        end
    end

    // stage 4 writes
    wire store_go = store_enable & store_valid & ~store_probe;
    wire main_store = store_go & store_main;
    wire late_store = store_go & store_late;

    assign overflow_write = late_store;
    assign overflow_write_address = store_index[7:0];
    assign overflow_write_entry = store_data;
    assign overflow_write_next = {19'd0, store_desc[56:53], store_desc[43:35]};

    // pointer staging row, slot s in bits [12s+11:12s]
    wire [2:0]  slot = relink_busy ? chain_used[2:0] : store_index[2:0];
    wire [11:0] slot_pointer = relink_busy ? relink_copy_next : {store_desc[23], store_desc[34:24]};
    wire        slot_write = main_store | relink_copy;
    wire        row_complete = slot_write & (slot == 3'd7);

    genvar index;
    genvar bank;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_slot
            always @(posedge clk) begin
                if (clear) begin
                    staging[12 * index +: 12] <= 12'd0;
                end else if (slot_write & (slot == index)) begin
                    staging[12 * index +: 12] <= slot_pointer;
                end
            end
        end
    endgenerate

    // pointer store port
    wire pointer_write = row_complete | relink_flush;
    assign next_enable = pointer_write | relink_chain_read;
    assign next_write = pointer_write;
    assign next_row = pointer_write ? ((relink_busy | relink_flush) ? chain_used[10:3] : store_index[10:3]) : relink_chain_index[10:3];
    assign next_data = row_complete ? {slot_pointer, staging[83:0]} : staging;

    // chain entry port
    wire [2:0] entry_bank = relink_busy ? chain_used[2:0] : store_index[2:0];
    wire       entry_write = main_store | relink_copy;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign chain_write[bank] = entry_write & (entry_bank == bank);
            assign chain_enable[bank] = chain_write[bank] | (relink_chain_read & (relink_chain_index[2:0] == bank));
        end
    endgenerate

    assign chain_row = relink_copy ? chain_used[10:3] : (relink_busy ? relink_chain_index[10:3] : store_index[10:3]);
    assign chain_data = relink_busy ? relink_copy_data : store_data;

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(relink_copy && relink_chain_read));
            assert (!(main_store && relink_busy));
            assert (relink_busy || relink_done || chain_used + {3'd0, overflow_used} <= 12'd2048);
        end
    end

endmodule

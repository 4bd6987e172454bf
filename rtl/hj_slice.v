module hj_slice #(
    parameter MATCH_QUEUE_DEPTH = 14
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         s_tuple_tvalid,
    output wire         s_tuple_tready,
    input  wire [63:0]  s_tuple_tdata,
    input  wire         s_tuple_tuser,

    output wire         m_match_tvalid,
    input  wire         m_match_tready,
    output wire [255:0] m_match_tdata,
    output wire [31:0]  m_match_tkeep,
    output wire         m_match_tlast,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // chains are stitched after placement
    assign scan_out = 16'd0;

    // resets
    wire core_reset;
    wire apb_reset;

    hj_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    hj_reset_sync u_apb_reset_sync (
        .clk     (pclk),
        .reset_n (presetn),
        .reset   (apb_reset)
    );

    // registers and crossings
    wire [287:0] masks;
    wire         cmd_valid;
    wire         cmd_clear;
    wire         cmd_relink;
    wire         cmd_done;
    wire [169:0] status;

    hj_regs #(
        .MATCH_QUEUE_DEPTH (MATCH_QUEUE_DEPTH)
    ) u_regs (
        .pclk        (pclk),
        .apb_reset   (apb_reset),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .masks       (masks),
        .clk         (clk),
        .core_reset  (core_reset),
        .cmd_valid   (cmd_valid),
        .cmd_clear   (cmd_clear),
        .cmd_relink  (cmd_relink),
        .cmd_done    (cmd_done),
        .status      (status)
    );

    // control
    wire [7:0]   advance;
    wire         records_hold_next;
    wire         queue_hold_next;
    wire         rowset_hold_next;
    wire         walk_hold_next;
    wire         compacted;
    wire         accept_enable;
    wire         relink_start;
    wire         relink_busy;
    wire         relink_done;
    wire         sweep_start;
    wire         sweep_done;
    wire         clear_table;
    wire         transfer;
    wire         transfer_pair;
    wire         pack_idle;
    wire         egress_idle;

    // stage 0 and 1
    wire         skid_full;
    wire         skid_probe;
    wire         ingress_valid;
    wire         ingress_probe;
    wire [63:0]  ingress_data;
    wire         hashed_valid;
    wire         hashed_probe;
    wire [63:0]  hashed_data;
    wire [8:0]   hashed_bucket;
    wire         hash_main;
    wire         hash_late;
    wire         alloc_main;
    wire         alloc_late;
    wire [10:0]  alloc_index;

    // stage 2 and 3
    wire         read_valid;
    wire         read_probe;
    wire         desc_valid;
    wire         desc_probe;
    wire [63:0]  desc_data;
    wire [8:0]   desc_bucket;
    wire         desc_main;
    wire         desc_late;
    wire [10:0]  desc_index;
    wire [56:0]  desc_word;
    wire [56:0]  merged_word;
    wire [63:0]  read_word;

    // stage 4 and 5
    wire         fetch_valid;
    wire         compare_valid;
    wire         compare_last;
    wire [8:0]   compare_match;
    wire [8:0]   compare_hits;
    wire         result_valid;
    wire         result_last;
    wire [31:0]  result_row;
    wire [31:0]  result_key;
    wire [8:0]   result_bucket;
    wire [2:0]   result_rotate;
    wire [287:0] result_ids;

    // stage 6 on
    wire         beat_valid;
    wire [141:0] beat;
    wire         out_space;

    // free pointers
    wire [11:0]  chain_used;
    wire [8:0]   overflow_used;

    // relinker requests
    wire         relink_desc_read;
    wire [8:0]   relink_desc_read_bucket;
    wire         relink_desc_write;
    wire [8:0]   relink_desc_write_bucket;
    wire [56:0]  relink_desc_write_word;
    wire         relink_chain_read;
    wire [10:0]  relink_chain_index;
    wire         relink_flush;
    wire         relink_copy;
    wire [11:0]  relink_copy_next;
    wire         relink_overflow_read;
    wire [7:0]   relink_overflow_address;
    wire         bucket_write;
    wire [10:0]  bucket_write_entry;
    wire [63:0]  bucket_write_data;

    // late insert into the overflow store
    wire         overflow_write;
    wire [7:0]   overflow_write_address;
    wire [63:0]  overflow_write_entry;
    wire [31:0]  overflow_write_next;

    // macro pins
    wire [7:0]   chain_enable;
    wire [7:0]   chain_write;
    wire [7:0]   chain_row;
    wire [63:0]  chain_data;
    wire [511:0] chain_entries;
    wire         next_enable;
    wire         next_write;
    wire [7:0]   next_row;
    wire [95:0]  next_data;
    wire [95:0]  chain_pointers;
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [63:0]  bank_row;
    wire [63:0]  bank_data;
    wire [511:0] bank_entries;
    wire [3:0]   rf_read_enable;
    wire [6:0]   rf_read_row;
    wire [255:0] rf_read_data;
    wire [3:0]   rf_write_enable;
    wire [6:0]   rf_write_row;
    wire [63:0]  rf_write_data;
    wire [63:0]  rf_write_mask;
    wire         overflow_enable;
    wire         overflow_write_enable;
    wire [7:0]   overflow_address;
    wire [63:0]  overflow_entry_data;
    wire [31:0]  overflow_next_data;
    wire [63:0]  overflow_entry_out;
    wire [31:0]  overflow_next_out;

    hj_ctrl u_ctrl (
        .clk               (clk),
        .core_reset        (core_reset),
        .cmd_valid         (cmd_valid),
        .cmd_clear         (cmd_clear),
        .cmd_relink        (cmd_relink),
        .cmd_done          (cmd_done),
        .status            (status),
        .records_hold_next (records_hold_next),
        .queue_hold_next   (queue_hold_next),
        .rowset_hold_next  (rowset_hold_next),
        .walk_hold_next    (walk_hold_next),
        .advance           (advance),
        .hash_valid        (ingress_valid),
        .hash_probe        (ingress_probe),
        .hash_main         (hash_main),
        .hash_late         (hash_late),
        .compacted         (compacted),
        .skid_full         (skid_full),
        .skid_probe        (skid_probe),
        .ingress_valid     (ingress_valid),
        .hashed_valid      (hashed_valid),
        .read_valid        (read_valid),
        .desc_valid        (desc_valid),
        .fetch_valid       (fetch_valid),
        .result_valid      (result_valid),
        .pack_idle         (pack_idle),
        .egress_idle       (egress_idle),
        .accept_enable     (accept_enable),
        .relink_start      (relink_start),
        .relink_done       (relink_done),
        .sweep_start       (sweep_start),
        .sweep_done        (sweep_done),
        .clear_table       (clear_table),
        .chain_used        (chain_used),
        .overflow_used     (overflow_used),
        .transfer          (transfer),
        .transfer_pair     (transfer_pair)
    );

    hj_ingress u_ingress (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .s_tuple_tvalid (s_tuple_tvalid),
        .s_tuple_tready (s_tuple_tready),
        .s_tuple_tdata  (s_tuple_tdata),
        .s_tuple_tuser  (s_tuple_tuser),
        .advance        (advance[0]),
        .accept_enable  (accept_enable),
        .tuple_valid    (ingress_valid),
        .tuple_probe    (ingress_probe),
        .tuple_data     (ingress_data),
        .skid_full      (skid_full),
        .skid_probe     (skid_probe)
    );

    hj_hash u_hash (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .masks      (masks),
        .capture    (clear_table),
        .advance    (advance[1]),
        .in_valid   (ingress_valid),
        .in_probe   (ingress_probe),
        .in_data    (ingress_data),
        .out_valid  (hashed_valid),
        .out_probe  (hashed_probe),
        .out_data   (hashed_data),
        .out_bucket (hashed_bucket)
    );

    hj_append u_append (
        .clk                    (clk),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .advance                (advance[1]),
        .in_valid               (ingress_valid),
        .in_probe               (ingress_probe),
        .compacted              (compacted),
        .hash_main              (hash_main),
        .hash_late              (hash_late),
        .alloc_main             (alloc_main),
        .alloc_late             (alloc_late),
        .alloc_index            (alloc_index),
        .store_enable           (advance[4]),
        .store_valid            (desc_valid),
        .store_probe            (desc_probe),
        .store_main             (desc_main),
        .store_late             (desc_late),
        .store_index            (desc_index),
        .store_data             (desc_data),
        .store_desc             (desc_word),
        .overflow_write         (overflow_write),
        .overflow_write_address (overflow_write_address),
        .overflow_write_entry   (overflow_write_entry),
        .overflow_write_next    (overflow_write_next),
        .relink_busy            (relink_busy),
        .relink_flush           (relink_flush),
        .relink_copy            (relink_copy),
        .relink_copy_next       (relink_copy_next),
        .relink_copy_data       (overflow_entry_out),
        .relink_chain_read      (relink_chain_read),
        .relink_chain_index     (relink_chain_index),
        .relink_done            (relink_done),
        .clear                  (clear_table),
        .chain_used             (chain_used),
        .overflow_used          (overflow_used),
        .chain_enable           (chain_enable),
        .chain_write            (chain_write),
        .chain_row              (chain_row),
        .chain_data             (chain_data),
        .next_enable            (next_enable),
        .next_write             (next_write),
        .next_row               (next_row),
        .next_data              (next_data)
    );

    hj_desc u_desc (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .advance_hash        (advance[1]),
        .advance_read        (advance[2]),
        .advance_desc        (advance[3]),
        .advance_fetch       (advance[4]),
        .in_valid            (hashed_valid),
        .in_probe            (hashed_probe),
        .in_data             (hashed_data),
        .in_bucket           (hashed_bucket),
        .in_main             (alloc_main),
        .in_late             (alloc_late),
        .in_index            (alloc_index),
        .read_valid          (read_valid),
        .read_probe          (read_probe),
        .desc_valid          (desc_valid),
        .desc_probe          (desc_probe),
        .desc_data           (desc_data),
        .desc_bucket         (desc_bucket),
        .desc_main           (desc_main),
        .desc_late           (desc_late),
        .desc_index          (desc_index),
        .desc_word           (desc_word),
        .merged_word         (merged_word),
        .sweep_start         (sweep_start),
        .sweep_done          (sweep_done),
        .relink_read         (relink_desc_read),
        .relink_read_bucket  (relink_desc_read_bucket),
        .read_word           (read_word),
        .relink_write        (relink_desc_write),
        .relink_write_bucket (relink_desc_write_bucket),
        .relink_write_word   (relink_desc_write_word),
        .rf_read_enable      (rf_read_enable),
        .rf_read_row         (rf_read_row),
        .rf_read_data        (rf_read_data),
        .rf_write_enable     (rf_write_enable),
        .rf_write_row        (rf_write_row),
        .rf_write_data       (rf_write_data),
        .rf_write_mask       (rf_write_mask)
    );

    hj_relink u_relink (
        .clk                   (clk),
        .core_reset            (core_reset),
        .start                 (relink_start),
        .busy                  (relink_busy),
        .done                  (relink_done),
        .desc_read             (relink_desc_read),
        .desc_read_bucket      (relink_desc_read_bucket),
        .desc_word             (read_word),
        .desc_write            (relink_desc_write),
        .desc_write_bucket     (relink_desc_write_bucket),
        .desc_write_word       (relink_desc_write_word),
        .chain_read            (relink_chain_read),
        .chain_read_index      (relink_chain_index),
        .chain_entries         (chain_entries),
        .chain_pointers        (chain_pointers),
        .chain_used            (chain_used),
        .flush                 (relink_flush),
        .copy                  (relink_copy),
        .copy_next             (relink_copy_next),
        .overflow_read         (relink_overflow_read),
        .overflow_read_address (relink_overflow_address),
        .overflow_entry        (overflow_entry_out),
        .overflow_next         (overflow_next_out),
        .bucket_write          (bucket_write),
        .bucket_write_entry    (bucket_write_entry),
        .bucket_write_data     (bucket_write_data)
    );

    hj_probe u_probe (
        .clk                     (clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .advance_desc            (advance[3]),
        .advance_fetch           (advance[4]),
        .advance_compare         (advance[5]),
        .read_valid              (read_valid),
        .read_probe              (read_probe),
        .merged_word             (merged_word),
        .desc_valid              (desc_valid),
        .desc_probe              (desc_probe),
        .desc_data               (desc_data),
        .desc_bucket             (desc_bucket),
        .desc_word               (desc_word),
        .rowset_hold_next        (rowset_hold_next),
        .walk_hold_next          (walk_hold_next),
        .overflow_write          (overflow_write),
        .overflow_write_address  (overflow_write_address),
        .overflow_write_entry    (overflow_write_entry),
        .overflow_write_next     (overflow_write_next),
        .relink_overflow_read    (relink_overflow_read),
        .relink_overflow_address (relink_overflow_address),
        .bucket_write            (bucket_write),
        .bucket_write_entry      (bucket_write_entry),
        .bucket_write_data       (bucket_write_data),
        .fetch_valid             (fetch_valid),
        .compare_valid           (compare_valid),
        .compare_last            (compare_last),
        .compare_match           (compare_match),
        .compare_hits            (compare_hits),
        .result_valid            (result_valid),
        .result_last             (result_last),
        .result_row              (result_row),
        .result_key              (result_key),
        .result_bucket           (result_bucket),
        .result_rotate           (result_rotate),
        .result_ids              (result_ids),
        .bank_enable             (bank_enable),
        .bank_write              (bank_write),
        .bank_row                (bank_row),
        .bank_data               (bank_data),
        .bank_read_data          (bank_entries),
        .overflow_enable         (overflow_enable),
        .overflow_write_enable   (overflow_write_enable),
        .overflow_address        (overflow_address),
        .overflow_entry_data     (overflow_entry_data),
        .overflow_next_data      (overflow_next_data),
        .overflow_entry_out      (overflow_entry_out),
        .overflow_next_out       (overflow_next_out)
    );

    hj_pack #(
        .MATCH_QUEUE_DEPTH (MATCH_QUEUE_DEPTH)
    ) u_pack (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .advance_compare   (advance[5]),
        .advance_pack      (advance[6]),
        .advance_queue     (advance[7]),
        .compare_valid     (compare_valid),
        .compare_last      (compare_last),
        .compare_match     (compare_match),
        .compare_hits      (compare_hits),
        .result_valid      (result_valid),
        .result_last       (result_last),
        .result_row        (result_row),
        .result_key        (result_key),
        .result_bucket     (result_bucket),
        .result_rotate     (result_rotate),
        .result_ids        (result_ids),
        .records_hold_next (records_hold_next),
        .queue_hold_next   (queue_hold_next),
        .pack_idle         (pack_idle),
        .out_space         (out_space),
        .beat_valid        (beat_valid),
        .beat              (beat)
    );

    hj_egress u_egress (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat           (beat),
        .out_space      (out_space),
        .m_match_tvalid (m_match_tvalid),
        .m_match_tready (m_match_tready),
        .m_match_tdata  (m_match_tdata),
        .m_match_tkeep  (m_match_tkeep),
        .m_match_tlast  (m_match_tlast),
        .transfer       (transfer),
        .transfer_pair  (transfer_pair),
        .egress_idle    (egress_idle)
    );

    // chain store
    hj_sram_256x64 u_chain_bank0 (
        .clk        (clk),
        .enable     (chain_enable[0]),
        .write      (chain_write[0]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[63:0])
    );

    hj_sram_256x64 u_chain_bank1 (
        .clk        (clk),
        .enable     (chain_enable[1]),
        .write      (chain_write[1]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[127:64])
    );

    hj_sram_256x64 u_chain_bank2 (
        .clk        (clk),
        .enable     (chain_enable[2]),
        .write      (chain_write[2]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[191:128])
    );

    hj_sram_256x64 u_chain_bank3 (
        .clk        (clk),
        .enable     (chain_enable[3]),
        .write      (chain_write[3]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[255:192])
    );

    hj_sram_256x64 u_chain_bank4 (
        .clk        (clk),
        .enable     (chain_enable[4]),
        .write      (chain_write[4]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[319:256])
    );

    hj_sram_256x64 u_chain_bank5 (
        .clk        (clk),
        .enable     (chain_enable[5]),
        .write      (chain_write[5]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[383:320])
    );

    hj_sram_256x64 u_chain_bank6 (
        .clk        (clk),
        .enable     (chain_enable[6]),
        .write      (chain_write[6]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[447:384])
    );

    hj_sram_256x64 u_chain_bank7 (
        .clk        (clk),
        .enable     (chain_enable[7]),
        .write      (chain_write[7]),
        .address    (chain_row),
        .write_data (chain_data),
        .read_data  (chain_entries[511:448])
    );

    hj_sram_256x64 u_chain_next_lo (
        .clk        (clk),
        .enable     (next_enable),
        .write      (next_write),
        .address    (next_row),
        .write_data (next_data[63:0]),
        .read_data  (chain_pointers[63:0])
    );

    hj_sram_256x32 u_chain_next_hi (
        .clk        (clk),
        .enable     (next_enable),
        .write      (next_write),
        .address    (next_row),
        .write_data (next_data[95:64]),
        .read_data  (chain_pointers[95:64])
    );

    // bucket store
    hj_sram_256x64 u_bucket_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_row[7:0]),
        .write_data (bank_data),
        .read_data  (bank_entries[63:0])
    );

    hj_sram_256x64 u_bucket_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_row[15:8]),
        .write_data (bank_data),
        .read_data  (bank_entries[127:64])
    );

    hj_sram_256x64 u_bucket_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_row[23:16]),
        .write_data (bank_data),
        .read_data  (bank_entries[191:128])
    );

    hj_sram_256x64 u_bucket_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_row[31:24]),
        .write_data (bank_data),
        .read_data  (bank_entries[255:192])
    );

    hj_sram_256x64 u_bucket_bank4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_row[39:32]),
        .write_data (bank_data),
        .read_data  (bank_entries[319:256])
    );

    hj_sram_256x64 u_bucket_bank5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_row[47:40]),
        .write_data (bank_data),
        .read_data  (bank_entries[383:320])
    );

    hj_sram_256x64 u_bucket_bank6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_row[55:48]),
        .write_data (bank_data),
        .read_data  (bank_entries[447:384])
    );

    hj_sram_256x64 u_bucket_bank7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_row[63:56]),
        .write_data (bank_data),
        .read_data  (bank_entries[511:448])
    );

    // descriptor store
    hj_rf_128x64 u_desc_bank0 (
        .clk           (clk),
        .read_enable   (rf_read_enable[0]),
        .read_address  (rf_read_row),
        .read_data     (rf_read_data[63:0]),
        .write_enable  (rf_write_enable[0]),
        .write_address (rf_write_row),
        .write_data    (rf_write_data),
        .write_mask    (rf_write_mask)
    );

    hj_rf_128x64 u_desc_bank1 (
        .clk           (clk),
        .read_enable   (rf_read_enable[1]),
        .read_address  (rf_read_row),
        .read_data     (rf_read_data[127:64]),
        .write_enable  (rf_write_enable[1]),
        .write_address (rf_write_row),
        .write_data    (rf_write_data),
        .write_mask    (rf_write_mask)
    );

    hj_rf_128x64 u_desc_bank2 (
        .clk           (clk),
        .read_enable   (rf_read_enable[2]),
        .read_address  (rf_read_row),
        .read_data     (rf_read_data[191:128]),
        .write_enable  (rf_write_enable[2]),
        .write_address (rf_write_row),
        .write_data    (rf_write_data),
        .write_mask    (rf_write_mask)
    );

    hj_rf_128x64 u_desc_bank3 (
        .clk           (clk),
        .read_enable   (rf_read_enable[3]),
        .read_address  (rf_read_row),
        .read_data     (rf_read_data[255:192]),
        .write_enable  (rf_write_enable[3]),
        .write_address (rf_write_row),
        .write_data    (rf_write_data),
        .write_mask    (rf_write_mask)
    );

    // overflow store
    hj_sram_256x64 u_ovf_entry (
        .clk        (clk),
        .enable     (overflow_enable),
        .write      (overflow_write_enable),
        .address    (overflow_address),
        .write_data (overflow_entry_data),
        .read_data  (overflow_entry_out)
    );

    hj_sram_256x32 u_ovf_next (
        .clk        (clk),
        .enable     (overflow_enable),
        .write      (overflow_write_enable),
        .address    (overflow_address),
        .write_data (overflow_next_data),
        .read_data  (overflow_next_out)
    );

endmodule

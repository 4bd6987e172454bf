module hj_ctrl (
    input  wire         clk,
    input  wire         core_reset,

    // command crossing
    input  wire         cmd_valid,
    input  wire         cmd_clear,
    input  wire         cmd_relink,
    output reg          cmd_done,
    output wire [169:0] status,

    // hold sources, one cycle ahead
    input  wire         records_hold_next,
    input  wire         queue_hold_next,
    input  wire         rowset_hold_next,
    input  wire         walk_hold_next,
    output wire [7:0]   advance,

    // hash stage
    input  wire         hash_valid,
    input  wire         hash_probe,
    input  wire         hash_main,
    input  wire         hash_late,
    output wire         compacted,

    // occupancy of the pipeline
    input  wire         skid_full,
    input  wire         skid_probe,
    input  wire         ingress_valid,
    input  wire         hashed_valid,
    input  wire         read_valid,
    input  wire         desc_valid,
    input  wire         fetch_valid,
    input  wire         result_valid,
    input  wire         pack_idle,
    input  wire         egress_idle,

    // sequencing
    output wire         accept_enable,
    output wire         relink_start,
    input  wire         relink_done,
    output wire         sweep_start,
    input  wire         sweep_done,
    output wire         clear_table,

    // status sources
    input  wire [11:0]  chain_used,
    input  wire [8:0]   overflow_used,
    input  wire         transfer,
    input  wire         transfer_pair
);

    localparam STATE_CLEARING  = 2'd0;
    localparam STATE_BUILD     = 2'd1;
    localparam STATE_RELINKING = 2'd2;
    localparam STATE_COMPACTED = 2'd3;

    localparam MODE_SWEEP = 2'd0;
    localparam MODE_RUN   = 2'd1;
    localparam MODE_PASS  = 2'd2;

    reg  [1:0]  table_state;
    reg  [1:0]  mode;
    reg         initialized;
    reg         dirty;
    reg         drop_error;
    reg         cmd_active;
    reg         cmd_running;
    reg         cmd_is_clear;

    reg         hold_records;
    reg         hold_queue;
    reg         hold_rowset;
    reg         hold_walk;
    reg         hold_pass;

    reg  [31:0] build_count;
    reg  [31:0] probe_count;
    reg  [31:0] match_count;
    reg  [15:0] drop_count;
    reg  [15:0] spill_count;
    reg  [15:0] pass_count;

    // stage enables
    wire hold_fetch = hold_records | hold_queue | hold_walk;
    wire hold_read = hold_fetch | hold_rowset;
    assign advance[7] = core_reset | ~hold_queue;
    assign advance[6] = core_reset | ~hold_queue;
    assign advance[5] = core_reset | ~(hold_records | hold_queue);
    assign advance[4] = core_reset | ~hold_fetch;
    assign advance[3] = core_reset | ~hold_read;
    assign advance[2] = core_reset | ~hold_read;
    assign advance[1] = core_reset | ~(hold_read | hold_pass);
    assign advance[0] = core_reset | ~(hold_read | hold_pass);

    // hash stage events
    wire hash_move = advance[1] & hash_valid;
    wire build_move = hash_move & ~hash_probe;
    wire probe_move = hash_move & hash_probe;
    wire drop_move = build_move & ~hash_main & ~hash_late;
    wire main_move = build_move & hash_main;
    wire spill_move = main_move & (table_state == STATE_COMPACTED);
    wire pass_waiting = hash_valid & hash_probe & (table_state == STATE_BUILD) & dirty;
    wire pass_trigger = pass_waiting & advance[1];

    assign compacted = table_state == STATE_COMPACTED;

    // drain levels
    wire middle_empty = ~read_valid & ~desc_valid & ~fetch_valid;
    wire front_empty = middle_empty & ~skid_full & ~ingress_valid & ~hashed_valid;
    wire all_empty = front_empty & ~result_valid & pack_idle & egress_idle;

    // command and pass sequencing
    wire take = cmd_valid & ~cmd_active & ~cmd_done & ~hold_pass & (mode != MODE_PASS);
    wire running = mode == MODE_RUN;
    wire pass_go = running & hold_pass & middle_empty;
    wire command_ready = running & cmd_active & ~cmd_running & ~hold_pass;
    wire clear_go = command_ready & cmd_is_clear & all_empty;
    wire relink_go = command_ready & ~cmd_is_clear & front_empty;
    wire pass_end = relink_done;
    wire sweep_end = sweep_done;

    assign relink_start = pass_go | relink_go;
    assign sweep_start = clear_go;
    assign clear_table = clear_go;
    // ready stays low from a probe that will start a pass, also while it waits at the hash stage
    wire probe_drain = skid_full & skid_probe & advance[0] & (~compacted | main_move);
    assign accept_enable = initialized & running & ~cmd_active & ~take & ~hold_pass & ~pass_waiting & ~probe_drain;

    always @(posedge clk) begin
        if (core_reset) begin
            mode <= MODE_SWEEP;
            cmd_active <= 1'b0;
            cmd_running <= 1'b0;
            cmd_done <= 1'b0;
        end else begin
            cmd_done <= (pass_end | sweep_end) & cmd_running;
            if (take) begin
                cmd_active <= 1'b1;
            end
            if (clear_go | relink_go) begin
                cmd_running <= 1'b1;
            end
            if ((pass_end | sweep_end) & cmd_running) begin
                cmd_active <= 1'b0;
                cmd_running <= 1'b0;
            end
            if (clear_go) begin
                mode <= MODE_SWEEP;
            end
            if (relink_start) begin
                mode <= MODE_PASS;
            end
            if (pass_end | sweep_end) begin
                mode <= MODE_RUN;
            end
        end
    end

    // the code is held by the register file while the command is in flight
    always @(posedge clk) begin
        if (take) begin
            cmd_is_clear <= cmd_clear & ~cmd_relink;
        end
    end

    // table state
    always @(posedge clk) begin
        if (core_reset) begin
            table_state <= STATE_CLEARING;
            initialized <= 1'b0;
            dirty <= 1'b0;
            drop_error <= 1'b0;
        end else begin
            if (main_move) begin
                dirty <= 1'b1;
            end
            if (spill_move) begin
                table_state <= STATE_BUILD;
            end
            if (drop_move) begin
                drop_error <= 1'b1;
            end
            if (relink_start) begin
                table_state <= STATE_RELINKING;
            end
            if (pass_end) begin
                table_state <= STATE_COMPACTED;
                dirty <= 1'b0;
            end
            if (clear_go) begin
                table_state <= STATE_CLEARING;
                dirty <= 1'b0;
                drop_error <= 1'b0;
            end
            if (sweep_end & cmd_running) begin
                table_state <= STATE_BUILD;
                initialized <= 1'b1;
            end
        end
    end

    // hold registers
    always @(posedge clk) begin
        if (core_reset) begin
            hold_records <= 1'b0;
            hold_queue <= 1'b0;
            hold_rowset <= 1'b0;
            hold_walk <= 1'b0;
            hold_pass <= 1'b0;
        end else begin
            hold_records <= records_hold_next;
            hold_queue <= queue_hold_next;
            hold_rowset <= rowset_hold_next;
            hold_walk <= walk_hold_next;
            hold_pass <= pass_trigger | (hold_pass & ~pass_end);
        end
    end

    // counters
    always @(posedge clk) begin
        if (core_reset | clear_go) begin
            build_count <= 32'd0;
            probe_count <= 32'd0;
            match_count <= 32'd0;
            drop_count <= 16'd0;
            spill_count <= 16'd0;
            pass_count <= 16'd0;
        end else begin
            if (build_move) begin
                build_count <= build_count + 32'd1;
            end
            if (probe_move) begin
                probe_count <= probe_count + 32'd1;
            end
            if (transfer) begin
                match_count <= match_count + {30'd0, transfer_pair, ~transfer_pair};
            end
            if (drop_move) begin
                drop_count <= drop_count + 16'd1;
            end
            if (spill_move) begin
                spill_count <= spill_count + 16'd1;
            end
            if (pass_end) begin
                pass_count <= pass_count + 16'd1;
            end
        end
    end

    assign status = {pass_count, spill_count, drop_count, match_count, probe_count, build_count,
                     overflow_used, chain_used, drop_error, dirty, initialized, table_state};

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(hold_pass && hash_move));
            assert (!(relink_start && (read_valid || desc_valid || fetch_valid)));
        end
    end

endmodule

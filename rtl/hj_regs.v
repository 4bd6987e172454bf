module hj_regs #(
    parameter MATCH_QUEUE_DEPTH = 12
) (
    input  wire         pclk,
    input  wire         apb_reset,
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
    output wire [287:0] masks,
    input  wire         clk,
    input  wire         core_reset,
    output wire         cmd_valid,
    output wire         cmd_clear,
    output wire         cmd_relink,
    input  wire         cmd_done,
    input  wire [169:0] status
);

    localparam [7:0] QUEUE_DEPTH = MATCH_QUEUE_DEPTH;

    // apb side
    reg          ready;
    reg  [31:0]  read_data;
    reg          error;
    reg  [287:0] mask;
    reg          command_request;
    reg          command_clear;
    reg          command_aborted;
    reg          status_acknowledge;
    reg  [169:0] mirror;

    // core side
    reg          core_up;
    reg          request_previous;
    reg          pending;
    reg          command_acknowledge;
    reg          code_clear;
    reg          status_request;
    reg  [169:0] snapshot;

    wire request_synced;
    wire acknowledge_synced;
    wire busy_synced;
    wire core_up_synced;
    wire status_request_synced;
    wire status_acknowledge_synced;

    // crossings
    // The request synchronizer resets to 1 like the edge detector behind it, so that a request
    // still high when the core leaves reset is never seen as a rising edge.
    hj_sync #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (clk),
        .reset (core_reset),
        .d     (command_request),
        .q     (request_synced)
    );

    hj_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (command_acknowledge),
        .q     (acknowledge_synced)
    );

    hj_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (pending),
        .q     (busy_synced)
    );

    hj_sync #(.RESET_VALUE(1'b0)) u_core_up_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (core_up),
        .q     (core_up_synced)
    );

    hj_sync #(.RESET_VALUE(1'b0)) u_status_request_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (status_request),
        .q     (status_request_synced)
    );

    // The core half of the status copy runs through a core reset untouched, so that a reset
    // never reloads the snapshot while the APB side may be capturing it.
    hj_sync #(.RESET_VALUE(1'b0)) u_status_acknowledge_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (status_acknowledge),
        .q     (status_acknowledge_synced)
    );

    // transfer decode
    // Read data and response are registered from the setup phase. They are loaded again while an
    // access phase waits for pready after a reset, so that the waiting transfer gets a fresh answer.
    wire [9:0] word = apb_paddr[11:2];
    wire access = apb_psel & ~(apb_penable & ready);
    wire write = access & apb_pwrite;

    wire command_busy = command_request | acknowledge_synced | busy_synced;
    wire command_idle = core_up_synced & ~command_busy;

    wire command_select = word == 10'd2;
    wire mask_select = (word[9:4] == 6'd1) & (word[3:0] <= 4'd8);

    wire command_given = apb_pstrb[0] & (apb_pwdata[1] | apb_pwdata[0]);
    wire command_legal = apb_pwdata[1] ^ apb_pwdata[0];
    wire command_accept = write & command_select & command_given & command_legal & command_idle;
    wire mask_write = write & mask_select & ~command_busy;

    wire write_refused = command_select ? command_given & ~(command_legal & command_idle) : ~mask_select | command_busy;

    // read mux
    reg [31:0] register_value;
    reg        register_listed;

    always @* begin
        register_value = 32'd0;
        register_listed = 1'b1;
        case (word)
            10'd0: register_value = 32'h484A_0001;
            10'd1: register_value = {16'd2048, 8'd9, QUEUE_DEPTH};
            10'd2: register_value = 32'd0;
            10'd3: register_value = {21'd0, command_aborted, ~core_up_synced, command_busy, 3'd0, mirror[4:0]};
            10'd4: register_value = {7'd0, mirror[25:17], 4'd0, mirror[16:5]};
            10'd5: register_value = mirror[57:26];
            10'd6: register_value = mirror[89:58];
            10'd7: register_value = mirror[121:90];
            10'd8: register_value = {16'd0, mirror[137:122]};
            10'd9: register_value = {16'd0, mirror[153:138]};
            10'd10: register_value = {16'd0, mirror[169:154]};
            default: begin
                if (mask_select) begin
                    register_value = mask[{word[3:0], 5'd0} +: 32];
                end else begin
                    register_listed = 1'b0;
                end
            end
        endcase
    end

    // response
    always @(posedge pclk) begin
        ready <= ~apb_reset;
        read_data <= (access & ~apb_pwrite) ? register_value : 32'd0;
        error <= access & (apb_pwrite ? write_refused : ~register_listed);
    end

    // masks
    integer index;
    integer lane;

    always @(posedge pclk) begin
        for (index = 0; index < 9; index = index + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (mask_write && word[3:0] == index[3:0] && apb_pstrb[lane]) begin
                    mask[32 * index + 8 * lane +: 8] <= apb_pwdata[8 * lane +: 8];
                end
            end
        end
    end

    // command request
    always @(posedge pclk) begin
        if (apb_reset) begin
            command_request <= 1'b0;
        end else if (command_accept) begin
            command_request <= 1'b1;
        end else if (acknowledge_synced | ~core_up_synced) begin
            command_request <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (apb_reset | command_accept) begin
            command_aborted <= 1'b0;
        end else if (command_request & ~core_up_synced) begin
            command_aborted <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (command_accept) begin
            command_clear <= apb_pwdata[0];
        end
    end

    // status capture
    always @(posedge pclk) begin
        if (apb_reset) begin
            status_acknowledge <= 1'b0;
            mirror <= 170'd0;
        end else begin
            status_acknowledge <= status_request_synced;
            if (status_request_synced & ~status_acknowledge) begin
                mirror <= snapshot;
            end
        end
    end

    // command take and acknowledge
    wire take = request_synced & ~request_previous & ~pending;

    always @(posedge clk) begin
        if (core_reset) begin
            core_up <= 1'b0;
            request_previous <= 1'b1;
            pending <= 1'b0;
            command_acknowledge <= 1'b0;
        end else begin
            core_up <= 1'b1;
            request_previous <= request_synced;
            command_acknowledge <= request_synced & (command_acknowledge | cmd_done);
            if (cmd_done) begin
                pending <= 1'b0;
            end else if (take) begin
                pending <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            code_clear <= command_clear;
        end
    end

    // status snapshot
    // The request is the inverted synchronized acknowledge, which runs the four-phase cycle free.
    always @(posedge clk) begin
        status_request <= ~status_acknowledge_synced;
    end

    always @(posedge clk) begin
        if (~status_request & ~status_acknowledge_synced) begin
            snapshot <= status;
        end
    end

    assign apb_prdata = read_data;
    assign apb_pready = ready;
    assign apb_pslverr = error;
    assign masks = mask;
    assign cmd_valid = pending;
    assign cmd_clear = code_clear;
    assign cmd_relink = ~code_clear;

endmodule

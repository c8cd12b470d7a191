// Control and status registers, performance counters and the debug window behind the APB bridge.
module apb_regfile (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // CONTROL
    output logic        ctrl_enable,
    output logic [15:0] threshold,
    output logic [15:0] est_deadline,

    // STATUS AND EVENTS
    input  logic        idle,
    input  logic        overrun,
    input  logic        ev_step,
    input  logic        ev_candidate,
    input  logic        ev_dropped,
    input  logic [4:0]  ev_missed,
    input  logic [2:0]  ev_skipped,
    input  logic        ev_report,
    input  logic        ev_protocol_error,
    input  logic        ev_queue_overflow,
    input  logic        pass_cycles_valid,
    input  logic [19:0] pass_cycles,
    input  logic        cancel_cycles_valid,
    input  logic [15:0] cancel_cycles,

    // DEBUG WINDOW
    output logic        dbg_valid,
    output logic        dbg_write,
    output logic [3:0]  dbg_bank,
    output logic [9:0]  dbg_addr,
    output logic [63:0] dbg_wdata,
    input  logic        dbg_done,
    input  logic [63:0] dbg_rdata
);

    localparam logic [9:0] ID = 10'h000;
    localparam logic [9:0] CTRL = 10'h001;
    localparam logic [9:0] STATUS = 10'h002;
    localparam logic [9:0] THRESHOLD = 10'h003;
    localparam logic [9:0] EST_DEADLINE = 10'h004;
    localparam logic [9:0] PASS_CYCLES = 10'h008;
    localparam logic [9:0] CANCEL_CYCLES = 10'h009;
    localparam logic [9:0] STEPS = 10'h00a;
    localparam logic [9:0] CANDIDATES = 10'h00b;
    localparam logic [9:0] DROPPED = 10'h00c;
    localparam logic [9:0] MISSED = 10'h00d;
    localparam logic [9:0] SKIPPED = 10'h00e;
    localparam logic [9:0] REPORTS = 10'h00f;
    localparam logic [9:0] OVERRUNS = 10'h010;
    localparam logic [9:0] COUNT_CLEAR = 10'h011;
    localparam logic [9:0] DBG_ADDR = 10'h014;
    localparam logic [9:0] DBG_WDATA0 = 10'h015;
    localparam logic [9:0] DBG_WDATA1 = 10'h016;
    localparam logic [9:0] DBG_CTRL = 10'h017;
    localparam logic [9:0] DBG_RDATA0 = 10'h018;
    localparam logic [9:0] DBG_RDATA1 = 10'h019;

    localparam logic [31:0] ID_VALUE = 32'h4252_0001;

    // BRIDGE
    logic        request;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic        response_error;

    apb_bridge u_bridge (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_rst_n      (rst_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    // CORE SIDE OF THE HANDSHAKE
    // Address and write data are the bridge's held registers, stable from before the request
    // rose until the acknowledge is seen, so they are read here without a synchronizer.
    logic request_seen;
    logic access;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign access = request_seen && !acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // DECODE
    logic listed;
    logic write_access;
    logic debug_write_busy;
    logic debug_refused;
    logic debug_start;
    logic error;

    always_comb begin
        case (request_address)
            ID, CTRL, STATUS, THRESHOLD, EST_DEADLINE, PASS_CYCLES, CANCEL_CYCLES, STEPS, CANDIDATES,
            DROPPED, MISSED, SKIPPED, REPORTS, OVERRUNS, COUNT_CLEAR, DBG_ADDR, DBG_WDATA0,
            DBG_WDATA1, DBG_CTRL, DBG_RDATA0, DBG_RDATA1: listed = 1'b1;
            default: listed = 1'b0;
        endcase
    end

    // The bank port reads dbg_bank, dbg_addr and dbg_wdata straight from these registers, so
    // they may not change while an access runs. Banks 12 to 15 do not exist.
    assign write_access = access && request_write;
    assign debug_write_busy = dbg_valid && (request_address == DBG_ADDR || request_address == DBG_WDATA0
                                            || request_address == DBG_WDATA1);
    assign debug_refused = request_address == DBG_CTRL
                           && (!idle || dbg_valid || (request_wdata[1:0] != 2'b00 && dbg_bank[3:2] == 2'b11));
    assign error = !listed || (request_write && (debug_write_busy || debug_refused));
    assign debug_start = write_access && !error && request_address == DBG_CTRL && request_wdata[1:0] != 2'b00;

    // Only writes that complete without error take effect.
    logic write_ok;

    assign write_ok = write_access && !error;

    // CLOCK GATE
    // The gate also opens in reset, so that a simulation whose reset is low from time zero
    // still clocks these registers to their reset values.
    logic gated_clk;

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_access || dbg_done || !rst_n),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // WRITTEN REGISTERS, GATED CLOCK
    logic [31:0] debug_rdata0;
    logic [31:0] debug_rdata1;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            threshold <= 16'h0a00;
            est_deadline <= 16'h1000;
            dbg_bank <= 4'd0;
            dbg_addr <= 10'd0;
            dbg_wdata <= 64'd0;
            debug_rdata0 <= 32'd0;
            debug_rdata1 <= 32'd0;
        end else begin
            if (write_ok && request_address == CTRL) begin
                ctrl_enable <= request_wdata[0];
            end
            if (write_ok && request_address == THRESHOLD) begin
                threshold <= request_wdata[15:0];
            end
            if (write_ok && request_address == EST_DEADLINE) begin
                est_deadline <= request_wdata[15:0];
            end
            if (write_ok && request_address == DBG_ADDR) begin
                dbg_bank <= request_wdata[19:16];
                dbg_addr <= request_wdata[9:0];
            end
            if (write_ok && request_address == DBG_WDATA0) begin
                dbg_wdata[31:0] <= request_wdata;
            end
            if (write_ok && request_address == DBG_WDATA1) begin
                dbg_wdata[63:32] <= request_wdata;
            end
            if (dbg_done && !dbg_write) begin
                {debug_rdata1, debug_rdata0} <= dbg_rdata;
            end
        end
    end

    // DEBUG ACCESS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_valid <= 1'b0;
            dbg_write <= 1'b0;
        end else if (debug_start) begin
            dbg_valid <= 1'b1;
            dbg_write <= request_wdata[1];
        end else if (dbg_done) begin
            dbg_valid <= 1'b0;
        end
    end

    // STICKY STATUS
    // Bit 4 is kept for stepping B's saturation flag: its flop, read path and write-1-to-clear
    // decode are all present, and only its set input is tied off. Its next state is written as
    // one expression because synthesis folds away an enabled flop whose data input is constant.
    logic status_write;
    logic overrun_flag;
    logic protocol_error_flag;
    logic queue_overflow_flag;
    logic saturation_set;
    (* keep *) logic saturation_flag;

    assign status_write = write_ok && request_address == STATUS;
    assign saturation_set = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_flag <= 1'b0;
            protocol_error_flag <= 1'b0;
            queue_overflow_flag <= 1'b0;
            saturation_flag <= 1'b0;
        end else begin
            if (overrun) begin
                overrun_flag <= 1'b1;
            end else if (status_write && request_wdata[1]) begin
                overrun_flag <= 1'b0;
            end
            if (ev_protocol_error) begin
                protocol_error_flag <= 1'b1;
            end else if (status_write && request_wdata[2]) begin
                protocol_error_flag <= 1'b0;
            end
            if (ev_queue_overflow) begin
                queue_overflow_flag <= 1'b1;
            end else if (status_write && request_wdata[3]) begin
                queue_overflow_flag <= 1'b0;
            end
            saturation_flag <= saturation_set || (saturation_flag && !(status_write && request_wdata[4]));
        end
    end

    // PERFORMANCE COUNTERS
    function automatic logic [15:0] count_up(input logic [15:0] count, input logic [4:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {12'd0, increment};
        count_up = sum[15:0] | {16{sum[16]}};
    endfunction

    logic        count_clear;
    logic [19:0] pass_cycles_max;
    logic [15:0] cancel_cycles_max;
    logic [15:0] steps_count;
    logic [15:0] candidates_count;
    logic [15:0] dropped_count;
    logic [15:0] missed_count;
    logic [15:0] skipped_count;
    logic [15:0] reports_count;
    logic [15:0] overruns_count;

    assign count_clear = write_ok && request_address == COUNT_CLEAR && request_wdata[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles_max <= 20'd0;
            cancel_cycles_max <= 16'd0;
            steps_count <= 16'd0;
            candidates_count <= 16'd0;
            dropped_count <= 16'd0;
            missed_count <= 16'd0;
            skipped_count <= 16'd0;
            reports_count <= 16'd0;
            overruns_count <= 16'd0;
        end else if (count_clear) begin
            pass_cycles_max <= 20'd0;
            cancel_cycles_max <= 16'd0;
            steps_count <= 16'd0;
            candidates_count <= 16'd0;
            dropped_count <= 16'd0;
            missed_count <= 16'd0;
            skipped_count <= 16'd0;
            reports_count <= 16'd0;
            overruns_count <= 16'd0;
        end else begin
            if (pass_cycles_valid && pass_cycles > pass_cycles_max) begin
                pass_cycles_max <= pass_cycles;
            end
            if (cancel_cycles_valid && cancel_cycles > cancel_cycles_max) begin
                cancel_cycles_max <= cancel_cycles;
            end
            steps_count <= count_up(steps_count, {4'd0, ev_step});
            candidates_count <= count_up(candidates_count, {4'd0, ev_candidate});
            dropped_count <= count_up(dropped_count, {4'd0, ev_dropped});
            missed_count <= count_up(missed_count, ev_missed);
            skipped_count <= count_up(skipped_count, {2'd0, ev_skipped});
            reports_count <= count_up(reports_count, {4'd0, ev_report});
            overruns_count <= count_up(overruns_count, {4'd0, overrun});
        end
    end

    // READ MULTIPLEXER
    logic [31:0] read_data;

    always_comb begin
        read_data = 32'd0;
        case (request_address)
            ID: read_data = ID_VALUE;
            CTRL: read_data = {31'd0, ctrl_enable};
            STATUS: read_data = {23'd0, dbg_valid, 3'd0, saturation_flag, queue_overflow_flag,
                                 protocol_error_flag, overrun_flag, idle};
            THRESHOLD: read_data = {16'd0, threshold};
            EST_DEADLINE: read_data = {16'd0, est_deadline};
            PASS_CYCLES: read_data = {12'd0, pass_cycles_max};
            CANCEL_CYCLES: read_data = {16'd0, cancel_cycles_max};
            STEPS: read_data = {16'd0, steps_count};
            CANDIDATES: read_data = {16'd0, candidates_count};
            DROPPED: read_data = {16'd0, dropped_count};
            MISSED: read_data = {16'd0, missed_count};
            SKIPPED: read_data = {16'd0, skipped_count};
            REPORTS: read_data = {16'd0, reports_count};
            OVERRUNS: read_data = {16'd0, overruns_count};
            DBG_ADDR: read_data = {12'd0, dbg_bank, 6'd0, dbg_addr};
            DBG_WDATA0: read_data = dbg_wdata[31:0];
            DBG_WDATA1: read_data = dbg_wdata[63:32];
            DBG_RDATA0: read_data = debug_rdata0;
            DBG_RDATA1: read_data = debug_rdata1;
            default: read_data = 32'd0;
        endcase
    end

    // HELD RESPONSE, NO RESET
    always_ff @(posedge clk) begin
        if (access) begin
            response_rdata <= request_write || error ? 32'd0 : read_data;
            response_error <= error;
        end
    end

endmodule

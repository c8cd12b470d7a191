// Sample banks: raw ring, residual window, their bank ports, channels and arbiter.
module sample_banks (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // SAMPLES
    input  logic        smp_valid,
    input  logic [15:0] smp_data,

    // WINDOW CONTROL
    input  logic        rx_enable,
    output logic [1:0]  half_ready,
    input  logic        seed_start,
    input  logic        seed_half,
    input  logic        seed_clear,
    output logic        seed_busy,
    output logic        overrun,

    // DETECTOR
    input  logic        det_rd_valid,
    input  logic [12:0] det_rd_word,
    output logic        det_rd_grant,
    output logic        det_rdata_valid,
    output logic [63:0] det_rdata,

    // ESTIMATOR
    input  logic        est_rd_valid,
    input  logic [12:0] est_rd_word,
    output logic        est_rd_grant,
    output logic        est_rdata_valid,
    output logic [63:0] est_rdata,

    // CANCELLER
    input  logic        cnl_rmw_valid,
    input  logic [12:0] cnl_rmw_word,
    input  logic [63:0] cnl_rmw_replica,
    output logic        cnl_rmw_grant,
    output logic        cnl_rdata_valid,
    output logic [63:0] cnl_rdata,
    output logic        cnl_rmw_busy,

    // DEBUG WINDOW
    input  logic        dbg_valid,
    input  logic        dbg_write,
    input  logic [3:0]  dbg_bank,
    input  logic [9:0]  dbg_addr,
    input  logic [63:0] dbg_wdata,
    output logic        dbg_done,
    output logic [63:0] dbg_rdata
);

    // RAW WRITER
    logic        release_valid;
    logic        release_half;
    logic        writer_valid;
    logic [1:0]  writer_bank;
    logic [9:0]  writer_addr;
    logic [63:0] raw_write_data;

    raw_writer u_writer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .rx_enable     (rx_enable),
        .release_valid (release_valid),
        .release_half  (release_half),
        .half_ready    (half_ready),
        .overrun       (overrun),
        .dbg_wdata     (dbg_wdata),
        .write_valid   (writer_valid),
        .write_bank    (writer_bank),
        .write_addr    (writer_addr),
        .write_data    (raw_write_data)
    );

    // SEEDER
    logic        seed_read_valid;
    logic [1:0]  seed_read_bank;
    logic [9:0]  seed_read_addr;
    logic        seed_read_grant;
    logic        seed_return;
    logic        writes_pending;
    logic        seed_load;
    logic        seed_load_zero;
    logic [1:0]  seed_load_channel;
    logic [9:0]  seed_load_addr;

    seeder u_seeder (
        .clk            (clk),
        .rst_n          (rst_n),
        .seed_start     (seed_start),
        .seed_half      (seed_half),
        .seed_clear     (seed_clear),
        .seed_busy      (seed_busy),
        .read_valid     (seed_read_valid),
        .read_bank      (seed_read_bank),
        .read_addr      (seed_read_addr),
        .read_grant     (seed_read_grant),
        .release_valid  (release_valid),
        .release_half   (release_half),
        .return_valid   (seed_return),
        .writes_pending (writes_pending),
        .load_valid     (seed_load),
        .load_zero      (seed_load_zero),
        .load_channel   (seed_load_channel),
        .load_addr      (seed_load_addr)
    );

    // DEBUG WINDOW
    // An access starts once per dbg_valid, which must fall before the next one.
    // A residual read waits for its bank in a register, so the arbiter sees it
    // as one request bit per bank.
    logic       dbg_issued;
    logic       dbg_write_wait;
    logic       dbg_start;
    logic       dbg_read_start;
    logic [7:0] dbg_read_request;
    logic       dbg_raw_valid;
    logic       dbg_write_load;
    logic       dbg_read_grant;
    logic       dbg_raw_grant;
    logic [7:0] res_wen;

    assign dbg_start = dbg_valid && !dbg_issued;
    assign dbg_read_start = dbg_start && !dbg_write && !dbg_bank[3];
    assign dbg_raw_valid = dbg_start && dbg_bank[3];
    assign dbg_write_load = dbg_start && dbg_write && !dbg_bank[3] && !seed_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_read_request <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                dbg_read_request[b] <= (dbg_read_request[b] && !dbg_read_grant) || (dbg_read_start && dbg_bank[2:0] == 3'(b));
            end
        end
    end

    // WRITE BUS
    // One bus along the channels fills the residual write registers: the
    // replica of a read-modify-write, two seeded words (or zeros) a cycle, or a
    // debug word. The canceller never runs alongside the seeder or the debug
    // window, so the replica takes the bus whenever they leave it.
    logic [1:0][63:0] seed_words;
    logic [1:0][63:0] bus_data;
    logic [9:0]       bus_addr;
    logic [7:0]       write_load;
    logic [7:0]       replica_load;
    logic [7:0]       bus_load;
    logic [63:0]      packet_rdata;
    logic [63:0]      packet_copy;

    function automatic logic [31:0] widen(input logic [15:0] raw_sample);
        widen = {{2{raw_sample[15]}}, raw_sample[15:8], 6'd0, {2{raw_sample[7]}}, raw_sample[7:0], 6'd0};
    endfunction

    assign seed_words[0] = seed_load_zero ? 64'd0 : {widen(packet_copy[31:16]), widen(packet_copy[15:0])};
    assign seed_words[1] = seed_load_zero ? 64'd0 : {widen(packet_copy[63:48]), widen(packet_copy[47:32])};

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            if (seed_load) begin
                bus_data[h] = seed_words[h];
            end else if (dbg_write_load) begin
                bus_data[h] = dbg_wdata;
            end else begin
                bus_data[h] = cnl_rmw_replica;
            end
        end
        for (int b = 0; b < 8; b++) begin
            write_load[b] = (seed_load && seed_load_channel == 2'(b >> 1)) || (dbg_write_load && dbg_bank[2:0] == 3'(b));
        end
    end

    assign bus_addr = seed_load ? seed_load_addr : (dbg_write_load ? dbg_addr : cnl_rmw_word[12:3]);
    assign bus_load = write_load | replica_load;

    // READ ADDRESSES
    // Debug reads share the estimator's and the seeder's address lines, and the
    // arbiter holds them off while those have a request. The estimator's
    // request enters the select through one gate, to keep its load small.
    logic [9:0] packet_read_addr;
    logic [9:0] raw_read_addr;
    logic       dbg_read_go;

    assign dbg_read_go = dbg_read_request != 8'd0 && !est_rd_valid && !seed_read_valid;
    assign packet_read_addr = dbg_read_go ? dbg_addr : est_rd_word[12:3];
    assign raw_read_addr = seed_read_valid ? seed_read_addr : dbg_addr;

    // BANK ARBITER
    logic [7:0] res_men;
    logic [7:0] res_ren;
    logic [7:0] res_side;
    logic [7:0] res_write_pending;
    logic [7:0] rmw_read;
    logic [7:0] subtract_stage;
    logic [7:0] det_read_bank;
    logic [7:0] packet_read_bank;
    logic [3:0] raw_men;
    logic [3:0] raw_wen;
    logic [3:0] raw_ren;
    logic [3:0] raw_writer_select;
    logic [3:0] raw_read_bank;

    bank_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .det_valid         (det_rd_valid),
        .det_bank          (det_rd_word[2:0]),
        .det_grant         (det_rd_grant),
        .est_valid         (est_rd_valid),
        .est_bank          (est_rd_word[2:0]),
        .est_grant         (est_rd_grant),
        .cnl_valid         (cnl_rmw_valid),
        .cnl_bank          (cnl_rmw_word[2:0]),
        .cnl_grant         (cnl_rmw_grant),
        .dbg_read_request  (dbg_read_request),
        .dbg_read_grant    (dbg_read_grant),
        .write_load        (write_load),
        .res_men           (res_men),
        .res_wen           (res_wen),
        .res_ren           (res_ren),
        .res_side          (res_side),
        .res_write_pending (res_write_pending),
        .replica_load      (replica_load),
        .rmw_read          (rmw_read),
        .subtract_stage    (subtract_stage),
        .det_read_bank     (det_read_bank),
        .packet_read_bank  (packet_read_bank),
        .writes_pending    (writes_pending),
        .rmw_busy          (cnl_rmw_busy),
        .writer_valid      (writer_valid),
        .writer_bank       (writer_bank),
        .seed_valid        (seed_read_valid),
        .seed_bank         (seed_read_bank),
        .seed_grant        (seed_read_grant),
        .dbg_raw_valid     (dbg_raw_valid),
        .dbg_raw_write     (dbg_write),
        .dbg_raw_bank      (dbg_bank[1:0]),
        .dbg_raw_grant     (dbg_raw_grant),
        .raw_men           (raw_men),
        .raw_wen           (raw_wen),
        .raw_ren           (raw_ren),
        .raw_writer_select (raw_writer_select),
        .raw_read_bank     (raw_read_bank)
    );

    // BANK PORTS
    logic [7:0][63:0] res_capture;
    logic [7:0][63:0] res_write_data;
    logic [3:0][63:0] raw_capture;
    logic [3:0][63:0] difference;

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[0]),
        .wen           (res_wen[0]),
        .ren           (res_ren[0]),
        .side_select   (res_side[0]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[0]),
        .replica_load  (replica_load[0]),
        .bus_load      (bus_load[0]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[0]),
        .rmw_read      (rmw_read[0]),
        .difference    (difference[0]),
        .write_data    (res_write_data[0]),
        .capture       (res_capture[0])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[1]),
        .wen           (res_wen[1]),
        .ren           (res_ren[1]),
        .side_select   (res_side[1]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[1]),
        .replica_load  (replica_load[1]),
        .bus_load      (bus_load[1]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[1]),
        .rmw_read      (rmw_read[1]),
        .difference    (difference[0]),
        .write_data    (res_write_data[1]),
        .capture       (res_capture[1])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[2]),
        .wen           (res_wen[2]),
        .ren           (res_ren[2]),
        .side_select   (res_side[2]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[2]),
        .replica_load  (replica_load[2]),
        .bus_load      (bus_load[2]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[0]),
        .rmw_read      (rmw_read[2]),
        .difference    (difference[1]),
        .write_data    (res_write_data[2]),
        .capture       (res_capture[2])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[3]),
        .wen           (res_wen[3]),
        .ren           (res_ren[3]),
        .side_select   (res_side[3]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[3]),
        .replica_load  (replica_load[3]),
        .bus_load      (bus_load[3]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[1]),
        .rmw_read      (rmw_read[3]),
        .difference    (difference[1]),
        .write_data    (res_write_data[3]),
        .capture       (res_capture[3])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res4 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[4]),
        .wen           (res_wen[4]),
        .ren           (res_ren[4]),
        .side_select   (res_side[4]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[4]),
        .replica_load  (replica_load[4]),
        .bus_load      (bus_load[4]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[0]),
        .rmw_read      (rmw_read[4]),
        .difference    (difference[2]),
        .write_data    (res_write_data[4]),
        .capture       (res_capture[4])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res5 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[5]),
        .wen           (res_wen[5]),
        .ren           (res_ren[5]),
        .side_select   (res_side[5]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[5]),
        .replica_load  (replica_load[5]),
        .bus_load      (bus_load[5]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[1]),
        .rmw_read      (rmw_read[5]),
        .difference    (difference[2]),
        .write_data    (res_write_data[5]),
        .capture       (res_capture[5])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res6 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[6]),
        .wen           (res_wen[6]),
        .ren           (res_ren[6]),
        .side_select   (res_side[6]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[6]),
        .replica_load  (replica_load[6]),
        .bus_load      (bus_load[6]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[0]),
        .rmw_read      (rmw_read[6]),
        .difference    (difference[3]),
        .write_data    (res_write_data[6]),
        .capture       (res_capture[6])
    );

    bank_port #(
        .RESIDUAL (1'b1)
    ) u_res7 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .men           (res_men[7]),
        .wen           (res_wen[7]),
        .ren           (res_ren[7]),
        .side_select   (res_side[7]),
        .other_addr    (det_rd_word[12:3]),
        .side_addr     (packet_read_addr),
        .write_pending (res_write_pending[7]),
        .replica_load  (replica_load[7]),
        .bus_load      (bus_load[7]),
        .bus_addr      (bus_addr),
        .bus_data      (bus_data[1]),
        .rmw_read      (rmw_read[7]),
        .difference    (difference[3]),
        .write_data    (res_write_data[7]),
        .capture       (res_capture[7])
    );

    bank_port #(
        .RESIDUAL (1'b0)
    ) u_raw0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .men           (raw_men[0]),
        .wen           (raw_wen[0]),
        .ren           (raw_ren[0]),
        .side_select   (raw_writer_select[0]),
        .other_addr    (raw_read_addr),
        .side_addr     (writer_addr),
        .write_pending (1'b0),
        .replica_load  (1'b0),
        .bus_load      (1'b0),
        .bus_addr      (10'd0),
        .bus_data      (raw_write_data),
        .rmw_read      (1'b0),
        .difference    (64'd0),
        .write_data    (),
        .capture       (raw_capture[0])
    );

    bank_port #(
        .RESIDUAL (1'b0)
    ) u_raw1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .men           (raw_men[1]),
        .wen           (raw_wen[1]),
        .ren           (raw_ren[1]),
        .side_select   (raw_writer_select[1]),
        .other_addr    (raw_read_addr),
        .side_addr     (writer_addr),
        .write_pending (1'b0),
        .replica_load  (1'b0),
        .bus_load      (1'b0),
        .bus_addr      (10'd0),
        .bus_data      (raw_write_data),
        .rmw_read      (1'b0),
        .difference    (64'd0),
        .write_data    (),
        .capture       (raw_capture[1])
    );

    bank_port #(
        .RESIDUAL (1'b0)
    ) u_raw2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .men           (raw_men[2]),
        .wen           (raw_wen[2]),
        .ren           (raw_ren[2]),
        .side_select   (raw_writer_select[2]),
        .other_addr    (raw_read_addr),
        .side_addr     (writer_addr),
        .write_pending (1'b0),
        .replica_load  (1'b0),
        .bus_load      (1'b0),
        .bus_addr      (10'd0),
        .bus_data      (raw_write_data),
        .rmw_read      (1'b0),
        .difference    (64'd0),
        .write_data    (),
        .capture       (raw_capture[2])
    );

    bank_port #(
        .RESIDUAL (1'b0)
    ) u_raw3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .men           (raw_men[3]),
        .wen           (raw_wen[3]),
        .ren           (raw_ren[3]),
        .side_select   (raw_writer_select[3]),
        .other_addr    (raw_read_addr),
        .side_addr     (writer_addr),
        .write_pending (1'b0),
        .replica_load  (1'b0),
        .bus_load      (1'b0),
        .bus_addr      (10'd0),
        .bus_data      (raw_write_data),
        .rmw_read      (1'b0),
        .difference    (64'd0),
        .write_data    (),
        .capture       (raw_capture[3])
    );

    // RETURN PIPELINE
    // Grants in cycle g select the capture registers in g + 2, through the
    // channels' own select copies, and the return registers below hold the
    // word in g + 3.
    logic [7:0]  det_stage1;
    logic [11:0] packet_stage1;
    logic        det_stage2;
    logic        est_stage1;
    logic        est_stage2;
    logic        seed_stage1;
    logic        seed_stage2;
    logic        seed_stage3;
    logic        dbg_stage1;
    logic        dbg_stage2;
    logic        dbg_stage3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_stage1 <= '0;
            det_stage2 <= 1'b0;
            packet_stage1 <= '0;
            est_stage1 <= 1'b0;
            est_stage2 <= 1'b0;
            seed_stage1 <= 1'b0;
            seed_stage2 <= 1'b0;
            seed_stage3 <= 1'b0;
            dbg_stage1 <= 1'b0;
            dbg_stage2 <= 1'b0;
            dbg_stage3 <= 1'b0;
        end else begin
            det_stage1 <= det_read_bank;
            det_stage2 <= |det_stage1;
            packet_stage1 <= {raw_read_bank, packet_read_bank};
            est_stage1 <= est_rd_grant;
            est_stage2 <= est_stage1;
            seed_stage1 <= seed_read_grant;
            seed_stage2 <= seed_stage1;
            seed_stage3 <= seed_stage2;
            dbg_stage1 <= dbg_read_grant || (dbg_raw_grant && !dbg_write);
            dbg_stage2 <= dbg_stage1;
            dbg_stage3 <= dbg_stage2;
        end
    end

    // CHANNELS
    logic [3:0][63:0] det_bus;
    logic [3:0][63:0] packet_bus;
    logic [3:0][63:0] cancel_bus;

    bank_channel #(
        .RAW (1'b0)
    ) u_chan_wn (
        .clk              (clk),
        .rst_n            (rst_n),
        .residual_capture ({res_capture[1], res_capture[0]}),
        .raw_capture      ({64'd0, 64'd0}),
        .raw_read         (2'b00),
        .replica          ({res_write_data[1], res_write_data[0]}),
        .det_read         (det_stage1[1:0]),
        .packet_read      (packet_stage1[1:0]),
        .rmw_read         (rmw_read[1:0]),
        .det_bus          (det_bus[0]),
        .packet_bus       (packet_bus[0]),
        .cancel_bus       (cancel_bus[0]),
        .difference       (difference[0])
    );

    bank_channel #(
        .RAW (1'b1)
    ) u_chan_ws (
        .clk              (clk),
        .rst_n            (rst_n),
        .residual_capture ({res_capture[3], res_capture[2]}),
        .raw_capture      ({raw_capture[1], raw_capture[0]}),
        .raw_read         (packet_stage1[9:8]),
        .replica          ({res_write_data[3], res_write_data[2]}),
        .det_read         (det_stage1[3:2]),
        .packet_read      (packet_stage1[3:2]),
        .rmw_read         (rmw_read[3:2]),
        .det_bus          (det_bus[1]),
        .packet_bus       (packet_bus[1]),
        .cancel_bus       (cancel_bus[1]),
        .difference       (difference[1])
    );

    bank_channel #(
        .RAW (1'b0)
    ) u_chan_en (
        .clk              (clk),
        .rst_n            (rst_n),
        .residual_capture ({res_capture[5], res_capture[4]}),
        .raw_capture      ({64'd0, 64'd0}),
        .raw_read         (2'b00),
        .replica          ({res_write_data[5], res_write_data[4]}),
        .det_read         (det_stage1[5:4]),
        .packet_read      (packet_stage1[5:4]),
        .rmw_read         (rmw_read[5:4]),
        .det_bus          (det_bus[2]),
        .packet_bus       (packet_bus[2]),
        .cancel_bus       (cancel_bus[2]),
        .difference       (difference[2])
    );

    bank_channel #(
        .RAW (1'b1)
    ) u_chan_es (
        .clk              (clk),
        .rst_n            (rst_n),
        .residual_capture ({res_capture[7], res_capture[6]}),
        .raw_capture      ({raw_capture[3], raw_capture[2]}),
        .raw_read         (packet_stage1[11:10]),
        .replica          ({res_write_data[7], res_write_data[6]}),
        .det_read         (det_stage1[7:6]),
        .packet_read      (packet_stage1[7:6]),
        .rmw_read         (rmw_read[7:6]),
        .det_bus          (det_bus[3]),
        .packet_bus       (packet_bus[3]),
        .cancel_bus       (cancel_bus[3]),
        .difference       (difference[3])
    );

    // RETURN REGISTERS
    always_ff @(posedge clk) begin
        det_rdata <= det_bus[0] | det_bus[1] | det_bus[2] | det_bus[3];
        packet_rdata <= packet_bus[0] | packet_bus[1] | packet_bus[2] | packet_bus[3];
        cnl_rdata <= cancel_bus[0] | cancel_bus[1] | cancel_bus[2] | cancel_bus[3];
    end

    // Seeder and debug reads take the word a cycle later from a copy, so the
    // return register only loads the estimator and sits near the channels'
    // merge, while the copy sits near the write bus and the register file.
    always_ff @(posedge clk) begin
        packet_copy <= packet_rdata;
    end

    assign est_rdata = packet_rdata;
    assign dbg_rdata = packet_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_rdata_valid <= 1'b0;
            est_rdata_valid <= 1'b0;
            cnl_rdata_valid <= 1'b0;
            seed_return <= 1'b0;
        end else begin
            det_rdata_valid <= det_stage2;
            est_rdata_valid <= est_stage2;
            cnl_rdata_valid <= |subtract_stage;
            seed_return <= seed_stage3;
        end
    end

    // DEBUG COMPLETION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_issued <= 1'b0;
            dbg_write_wait <= 1'b0;
            dbg_done <= 1'b0;
        end else begin
            dbg_issued <= dbg_valid && (dbg_issued || dbg_read_start || dbg_raw_grant || dbg_write_load);
            dbg_write_wait <= dbg_write_load || (dbg_write_wait && !res_wen[dbg_bank[2:0]]);
            dbg_done <= dbg_stage3 || (dbg_write_wait && res_wen[dbg_bank[2:0]]) || (dbg_raw_grant && dbg_write);
        end
    end

    // CHECKS
    logic [11:0] packet_issue;

    assign packet_issue = {raw_read_bank, packet_read_bank};

    always_comb begin
        if (rst_n) begin
            assert ((packet_issue & (packet_issue - 12'd1)) == 12'd0);
            assert (!(seed_load && dbg_write_load));
            assert (!(cnl_rmw_valid && (seed_load || dbg_write_load)));
            assert ((write_load & (res_write_pending | subtract_stage)) == 8'd0);
        end
    end

endmodule

// Basalt-RX spread-ALOHA burst receiver with interference cancellation.
module basalt_rx (
    // CLOCKS, RESETS AND TEST
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // SAMPLES, WEST
    input  logic        smp_valid,
    input  logic [15:0] smp_data,

    // DECODER STREAMS, NORTH
    output logic        soft_valid,
    input  logic        soft_ready,
    output logic [15:0] soft_data,
    input  logic        renc_valid,
    output logic        renc_ready,
    input  logic [7:0]  renc_data,

    // REPORTS, EAST
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,

    // APB, SOUTH
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr
);

    localparam int LANES = 8;

    // Chains are stitched after placement; the RTL only declares them.
    assign scan_out = 8'b0;

    // RESETS
    logic core_rst_n;
    logic apb_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    // REGISTER FILE OUTPUTS
    logic        ctrl_enable;
    logic [15:0] threshold;
    logic [15:0] est_deadline;

    // BANK CONTROL
    logic        rx_enable;
    logic [1:0]  half_ready;
    logic        seed_start;
    logic        seed_half;
    logic        seed_clear;
    logic        seed_busy;
    logic        overrun;

    // DETECTOR BANK PORT
    logic        det_rd_valid;
    logic [12:0] det_rd_word;
    logic        det_rd_grant;
    logic        det_rdata_valid;
    logic [63:0] det_rdata;

    // ESTIMATOR BANK PORT
    logic        est_rd_valid;
    logic [12:0] est_rd_word;
    logic        est_rd_grant;
    logic        est_rdata_valid;
    logic [63:0] est_rdata;

    // CANCELLER BANK PORT
    logic        cnl_rmw_valid;
    logic [12:0] cnl_rmw_word;
    logic [63:0] cnl_rmw_replica;
    logic        cnl_rmw_grant;
    logic        cnl_rdata_valid;
    logic [63:0] cnl_rdata;
    logic        cnl_rmw_busy;

    // DEBUG WINDOW
    logic        dbg_valid;
    logic        dbg_write;
    logic [3:0]  dbg_bank;
    logic [9:0]  dbg_addr;
    logic [63:0] dbg_wdata;
    logic        dbg_done;
    logic [63:0] dbg_rdata;

    // PASS CONTROL AND CANDIDATES
    logic        pass_start;
    logic        pass_older;
    logic        pass_abort;
    logic        pass_busy;
    logic        pass_done;
    logic        cand_valid;
    logic [12:0] cand_offset;
    logic [15:0] cand_key;
    logic [11:0] cand_corr_i;
    logic [11:0] cand_corr_q;

    // ESTIMATOR CONTROL AND RESULTS
    logic        est_start;
    logic [1:0]  est_slot;
    logic [3:0]  est_tag;
    logic [13:0] est_position;
    logic [11:0] est_corr_i;
    logic [11:0] est_corr_q;
    logic        est_stop;
    logic        est_busy;
    logic        est_reads_done;
    logic        est_done;
    logic [13:0] est_res_position;
    logic [23:0] est_res_freq;
    logic [15:0] est_res_phase;
    logic [15:0] est_res_amp;
    logic [5:0]  est_res_fraction;
    logic        est_res_truncated;

    // SOFT SYMBOLS TO THE NORTH SKID BUFFER
    logic        soft_out_valid;
    logic        soft_out_ready;
    logic [15:0] soft_out_data;

    // RETURNS FROM THE NORTH SKID BUFFER
    logic        ret_valid;
    logic        ret_ready;
    logic [7:0]  ret_data;

    // RETURN LOOKUP AND CANCELLER CONTROL
    logic        hdr_valid;
    logic [1:0]  hdr_slot;
    logic [3:0]  hdr_tag;
    logic        hdr_pass;
    logic        hdr_done;
    logic        hdr_match;
    logic [13:0] hdr_position;
    logic [23:0] hdr_freq;
    logic [15:0] hdr_phase;
    logic [15:0] hdr_amp;
    logic [5:0]  hdr_fraction;
    logic [2:0]  hdr_epoch;
    logic [2:0]  step_epoch;
    logic        cnl_hold;
    logic        cnl_idle;
    logic        cnl_active;
    logic        cnl_done;
    logic [1:0]  cnl_slot;
    logic        cnl_cancelled;
    logic [3:0]  replica_count;

    // REPORTS TO THE EAST SKID BUFFER
    logic        rpt_out_valid;
    logic        rpt_out_ready;
    logic [63:0] rpt_out_data;

    // EVENTS AND FIGURES FOR THE REGISTER FILE
    logic        ev_step;
    logic        ev_candidate;
    logic        ev_dropped;
    logic [4:0]  ev_missed;
    logic [2:0]  ev_skipped;
    logic        ev_report;
    logic        ev_protocol_error;
    logic        ev_queue_overflow;
    logic        pass_cycles_valid;
    logic [19:0] pass_cycles;
    logic        cancel_cycles_valid;
    logic [15:0] cancel_cycles;
    logic        idle;

    // SAMPLE BANKS
    sample_banks u_banks (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .rx_enable       (rx_enable),
        .half_ready      (half_ready),
        .seed_start      (seed_start),
        .seed_half       (seed_half),
        .seed_clear      (seed_clear),
        .seed_busy       (seed_busy),
        .overrun         (overrun),
        .det_rd_valid    (det_rd_valid),
        .det_rd_word     (det_rd_word),
        .det_rd_grant    (det_rd_grant),
        .det_rdata_valid (det_rdata_valid),
        .det_rdata       (det_rdata),
        .est_rd_valid    (est_rd_valid),
        .est_rd_word     (est_rd_word),
        .est_rd_grant    (est_rd_grant),
        .est_rdata_valid (est_rdata_valid),
        .est_rdata       (est_rdata),
        .cnl_rmw_valid   (cnl_rmw_valid),
        .cnl_rmw_word    (cnl_rmw_word),
        .cnl_rmw_replica (cnl_rmw_replica),
        .cnl_rmw_grant   (cnl_rmw_grant),
        .cnl_rdata_valid (cnl_rdata_valid),
        .cnl_rdata       (cnl_rdata),
        .cnl_rmw_busy    (cnl_rmw_busy),
        .dbg_valid       (dbg_valid),
        .dbg_write       (dbg_write),
        .dbg_bank        (dbg_bank),
        .dbg_addr        (dbg_addr),
        .dbg_wdata       (dbg_wdata),
        .dbg_done        (dbg_done),
        .dbg_rdata       (dbg_rdata)
    );

    // DIFFERENTIAL DETECTOR
    diff_detector #(
        .LANES (LANES)
    ) u_detector (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .pass_start      (pass_start),
        .pass_older      (pass_older),
        .pass_abort      (pass_abort),
        .threshold       (threshold),
        .pass_busy       (pass_busy),
        .pass_done       (pass_done),
        .cand_valid      (cand_valid),
        .cand_offset     (cand_offset),
        .cand_key        (cand_key),
        .cand_corr_i     (cand_corr_i),
        .cand_corr_q     (cand_corr_q),
        .det_rd_valid    (det_rd_valid),
        .det_rd_word     (det_rd_word),
        .det_rd_grant    (det_rd_grant),
        .det_rdata_valid (det_rdata_valid),
        .det_rdata       (det_rdata)
    );

    // COHERENT ESTIMATOR
    coherent_estimator u_estimator (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .est_start         (est_start),
        .est_slot          (est_slot),
        .est_tag           (est_tag),
        .est_position      (est_position),
        .est_corr_i        (est_corr_i),
        .est_corr_q        (est_corr_q),
        .est_stop          (est_stop),
        .est_busy          (est_busy),
        .est_reads_done    (est_reads_done),
        .est_done          (est_done),
        .est_res_position  (est_res_position),
        .est_res_freq      (est_res_freq),
        .est_res_phase     (est_res_phase),
        .est_res_amp       (est_res_amp),
        .est_res_fraction  (est_res_fraction),
        .est_res_truncated (est_res_truncated),
        .soft_valid        (soft_out_valid),
        .soft_ready        (soft_out_ready),
        .soft_data         (soft_out_data),
        .est_rd_valid      (est_rd_valid),
        .est_rd_word       (est_rd_word),
        .est_rd_grant      (est_rd_grant),
        .est_rdata_valid   (est_rdata_valid),
        .est_rdata         (est_rdata)
    );

    port_skid #(
        .WIDTH (16)
    ) u_soft_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (soft_out_valid),
        .in_ready  (soft_out_ready),
        .in_data   (soft_out_data),
        .out_valid (soft_valid),
        .out_ready (soft_ready),
        .out_data  (soft_data)
    );

    port_skid #(
        .WIDTH (8)
    ) u_renc_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (renc_valid),
        .in_ready  (renc_ready),
        .in_data   (renc_data),
        .out_valid (ret_valid),
        .out_ready (ret_ready),
        .out_data  (ret_data)
    );

    // CANCELLER
    canceller u_canceller (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ret_valid       (ret_valid),
        .ret_ready       (ret_ready),
        .ret_data        (ret_data),
        .hdr_valid       (hdr_valid),
        .hdr_slot        (hdr_slot),
        .hdr_tag         (hdr_tag),
        .hdr_pass        (hdr_pass),
        .hdr_done        (hdr_done),
        .hdr_match       (hdr_match),
        .hdr_position    (hdr_position),
        .hdr_freq        (hdr_freq),
        .hdr_phase       (hdr_phase),
        .hdr_amp         (hdr_amp),
        .hdr_fraction    (hdr_fraction),
        .hdr_epoch       (hdr_epoch),
        .step_epoch      (step_epoch),
        .cnl_hold        (cnl_hold),
        .cnl_idle        (cnl_idle),
        .cnl_active      (cnl_active),
        .cnl_done        (cnl_done),
        .cnl_slot        (cnl_slot),
        .cnl_cancelled   (cnl_cancelled),
        .replica_count   (replica_count),
        .cnl_rmw_valid   (cnl_rmw_valid),
        .cnl_rmw_word    (cnl_rmw_word),
        .cnl_rmw_replica (cnl_rmw_replica),
        .cnl_rmw_grant   (cnl_rmw_grant),
        .cnl_rdata_valid (cnl_rdata_valid),
        .cnl_rdata       (cnl_rdata),
        .cnl_rmw_busy    (cnl_rmw_busy)
    );

    // PACKET SCHEDULER
    packet_scheduler u_scheduler (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .ctrl_enable         (ctrl_enable),
        .est_deadline        (est_deadline),
        .rx_enable           (rx_enable),
        .half_ready          (half_ready),
        .seed_start          (seed_start),
        .seed_half           (seed_half),
        .seed_clear          (seed_clear),
        .seed_busy           (seed_busy),
        .pass_start          (pass_start),
        .pass_older          (pass_older),
        .pass_abort          (pass_abort),
        .pass_busy           (pass_busy),
        .pass_done           (pass_done),
        .cand_valid          (cand_valid),
        .cand_offset         (cand_offset),
        .cand_key            (cand_key),
        .cand_corr_i         (cand_corr_i),
        .cand_corr_q         (cand_corr_q),
        .est_start           (est_start),
        .est_slot            (est_slot),
        .est_tag             (est_tag),
        .est_position        (est_position),
        .est_corr_i          (est_corr_i),
        .est_corr_q          (est_corr_q),
        .est_stop            (est_stop),
        .est_busy            (est_busy),
        .est_reads_done      (est_reads_done),
        .est_done            (est_done),
        .est_res_position    (est_res_position),
        .est_res_freq        (est_res_freq),
        .est_res_phase       (est_res_phase),
        .est_res_amp         (est_res_amp),
        .est_res_fraction    (est_res_fraction),
        .est_res_truncated   (est_res_truncated),
        .hdr_valid           (hdr_valid),
        .hdr_slot            (hdr_slot),
        .hdr_tag             (hdr_tag),
        .hdr_pass            (hdr_pass),
        .hdr_done            (hdr_done),
        .hdr_match           (hdr_match),
        .hdr_position        (hdr_position),
        .hdr_freq            (hdr_freq),
        .hdr_phase           (hdr_phase),
        .hdr_amp             (hdr_amp),
        .hdr_fraction        (hdr_fraction),
        .hdr_epoch           (hdr_epoch),
        .step_epoch          (step_epoch),
        .cnl_hold            (cnl_hold),
        .cnl_idle            (cnl_idle),
        .cnl_active          (cnl_active),
        .cnl_done            (cnl_done),
        .cnl_slot            (cnl_slot),
        .cnl_cancelled       (cnl_cancelled),
        .rpt_valid           (rpt_out_valid),
        .rpt_ready           (rpt_out_ready),
        .rpt_data            (rpt_out_data),
        .ev_step             (ev_step),
        .ev_candidate        (ev_candidate),
        .ev_dropped          (ev_dropped),
        .ev_missed           (ev_missed),
        .ev_skipped          (ev_skipped),
        .ev_report           (ev_report),
        .ev_protocol_error   (ev_protocol_error),
        .ev_queue_overflow   (ev_queue_overflow),
        .pass_cycles_valid   (pass_cycles_valid),
        .pass_cycles         (pass_cycles),
        .cancel_cycles_valid (cancel_cycles_valid),
        .cancel_cycles       (cancel_cycles),
        .idle                (idle)
    );

    port_skid #(
        .WIDTH (64)
    ) u_rpt_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (rpt_out_valid),
        .in_ready  (rpt_out_ready),
        .in_data   (rpt_out_data),
        .out_valid (rpt_valid),
        .out_ready (rpt_ready),
        .out_data  (rpt_data)
    );

    // REGISTER FILE AND APB BRIDGE
    apb_regfile u_regs (
        .pclk                (pclk),
        .apb_rst_n           (apb_rst_n),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .ctrl_enable         (ctrl_enable),
        .threshold           (threshold),
        .est_deadline        (est_deadline),
        .idle                (idle),
        .overrun             (overrun),
        .ev_step             (ev_step),
        .ev_candidate        (ev_candidate),
        .ev_dropped          (ev_dropped),
        .ev_missed           (ev_missed),
        .ev_skipped          (ev_skipped),
        .ev_report           (ev_report),
        .ev_protocol_error   (ev_protocol_error),
        .ev_queue_overflow   (ev_queue_overflow),
        .pass_cycles_valid   (pass_cycles_valid),
        .pass_cycles         (pass_cycles),
        .cancel_cycles_valid (cancel_cycles_valid),
        .cancel_cycles       (cancel_cycles),
        .dbg_valid           (dbg_valid),
        .dbg_write           (dbg_write),
        .dbg_bank            (dbg_bank),
        .dbg_addr            (dbg_addr),
        .dbg_wdata           (dbg_wdata),
        .dbg_done            (dbg_done),
        .dbg_rdata           (dbg_rdata)
    );

endmodule

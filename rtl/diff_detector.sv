// Differential detector: correlates the older half against the preamble in groups of LANES offsets.
module diff_detector #(
    parameter int LANES = 16                   // multiple of 4, 8 to 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PASS CONTROL AND CANDIDATES
    input  logic        pass_start,
    input  logic        pass_older,
    input  logic        pass_abort,
    input  logic [15:0] threshold,
    output logic        pass_busy,
    output logic        pass_done,
    output logic        cand_valid,
    output logic [12:0] cand_offset,
    output logic [15:0] cand_key,
    output logic [11:0] cand_corr_i,
    output logic [11:0] cand_corr_q,

    // BANK READ PORT
    output logic        det_rd_valid,
    output logic [12:0] det_rd_word,
    input  logic        det_rd_grant,
    input  logic        det_rdata_valid,
    input  logic [63:0] det_rdata
);

    localparam int FILL = LANES / 2;                        // words ahead of chip 0
    localparam int READS = FILL + 128;
    localparam int GROUPS = (8192 + LANES - 1) / LANES;
    localparam int LANE_GROUPS = LANES / 4;
    localparam int FLUSH_PAIR = GROUPS * FILL;              // pair index after the last group

    // q(x) = clamp(x >>> 6, -128, 127), given x[15:6]
    function automatic logic signed [7:0] quantize(input logic [9:0] value);
        if (value[9:7] == 3'b000 || value[9:7] == 3'b111) begin
            quantize = value[7:0];
        end else begin
            quantize = value[9] ? 8'sh80 : 8'sh7f;
        end
    endfunction

    // (y + s)^2 = y^2 + s(2y + 1) for a magnitude held as ones' complement y and
    // sign s. Each cross product y_i y_j is formed once, which halves the
    // partial products of a general multiplier.
    function automatic logic [28:0] square(input logic [13:0] value, input logic negative);
        square = negative ? {14'd0, value, 1'b1} : 29'd0;
        for (int i = 0; i < 14; i++) begin
            logic [28:0] row;
            row = '0;
            row[2 * i] = value[i];
            for (int j = i + 1; j < 14; j++) begin
                row[i + j + 1] = value[i] & value[j];
            end
            square = square + row;
        end
    endfunction

    // M = CtI^2 + CtQ^2, with each part folded to ones' complement and sign
    function automatic logic [28:0] squared_magnitude(input logic signed [14:0] value_i,
                                                      input logic signed [14:0] value_q);
        squared_magnitude = square(value_i[13:0] ^ {14{value_i[14]}}, value_i[14])
                          + square(value_q[13:0] ^ {14{value_q[14]}}, value_q[14]);
    endfunction

    function automatic logic [15:0] sample_energy(input logic signed [7:0] value_i,
                                                  input logic signed [7:0] value_q);
        sample_energy = 16'(square(14'(value_i[6:0] ^ {7{value_i[7]}}), value_i[7])
                          + square(14'(value_q[6:0] ^ {7{value_q[7]}}), value_q[7]));
    endfunction

    // Smallest shift of 0 to 3 that brings both parts into 12 bits. The lane
    // bound keeps a shift of 3 always in range.
    function automatic logic [23:0] normalize(input logic signed [14:0] value_i,
                                              input logic signed [14:0] value_q);
        logic fits_0;
        logic fits_1;
        logic fits_2;
        fits_0 = (value_i[14:11] == 4'h0 || value_i[14:11] == 4'hf)
              && (value_q[14:11] == 4'h0 || value_q[14:11] == 4'hf);
        fits_1 = (value_i[14:12] == 3'h0 || value_i[14:12] == 3'h7)
              && (value_q[14:12] == 3'h0 || value_q[14:12] == 3'h7);
        fits_2 = value_i[14] == value_i[13] && value_q[14] == value_q[13];
        if (fits_0) begin
            normalize = {value_i[11:0], value_q[11:0]};
        end else if (fits_1) begin
            normalize = {value_i[12:1], value_q[12:1]};
        end else if (fits_2) begin
            normalize = {value_i[13:2], value_q[13:2]};
        end else begin
            normalize = {value_i[14:3], value_q[14:3]};
        end
    endfunction

    // Floating-point key: the position of M's highest one plus one, then the
    // 11 bits below that one. M is normalized by a shift of 16, 8, 4, 2, 1.
    function automatic logic [15:0] queue_key(input logic [28:0] power);
        logic [28:0] value;
        logic [4:0]  zeros;
        value = power;
        zeros = 5'd0;
        if (value[28:13] == 16'd0) begin
            value = value << 16;
            zeros = zeros + 5'd16;
        end
        if (value[28:21] == 8'd0) begin
            value = value << 8;
            zeros = zeros + 5'd8;
        end
        if (value[28:25] == 4'd0) begin
            value = value << 4;
            zeros = zeros + 5'd4;
        end
        if (value[28:27] == 2'd0) begin
            value = value << 2;
            zeros = zeros + 5'd2;
        end
        if (!value[28]) begin
            value = value << 1;
            zeros = zeros + 5'd1;
        end
        queue_key = power == 29'd0 ? 16'd0 : {5'd29 - zeros, value[27:17]};
    endfunction

    // PASS CONTROL
    logic        start;
    logic        abort;
    logic        read_granted;
    logic        draining;                 // aborted, reads still in flight
    logic [1:0]  in_flight;
    logic        finish;                   // last pair decided, pass_done next
    logic [15:0] pass_threshold;

    assign start = pass_start && !pass_busy && !pass_abort;
    assign abort = pass_abort && pass_busy;
    assign read_granted = det_rd_valid && det_rd_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
            draining <= 1'b0;
        end else if (start) begin
            pass_busy <= 1'b1;
        end else if (abort) begin
            draining <= 1'b1;
        end else if (finish || (draining && in_flight == 2'd0)) begin
            pass_busy <= 1'b0;
            draining <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
        end else begin
            in_flight <= in_flight + 2'(read_granted) - 2'(det_rdata_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_threshold <= 16'd0;
        end else if (start) begin
            pass_threshold <= threshold;
        end
    end

    // READ REQUESTS
    logic [7:0] read_index;
    logic [9:0] read_group;
    logic       read_group_end;
    logic       read_pass_end;

    assign read_group_end = read_index == 8'(READS - 1);
    assign read_pass_end = read_group == 10'(GROUPS - 1);

    // A group reads from its window word t0/2 - 1, so the next group starts
    // 127 words behind the last word of this one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_rd_valid <= 1'b0;
            det_rd_word <= 13'd0;
            read_index <= 8'd0;
            read_group <= 10'd0;
        end else if (start) begin
            det_rd_valid <= 1'b1;
            det_rd_word <= {!pass_older, 12'hfff};
            read_index <= 8'd0;
            read_group <= 10'd0;
        end else if (abort) begin
            det_rd_valid <= 1'b0;
        end else if (read_granted) begin
            if (read_group_end) begin
                det_rd_valid <= !read_pass_end;
                det_rd_word <= det_rd_word - 13'd127;
                read_index <= 8'd0;
                read_group <= read_group + 10'd1;
            end else begin
                det_rd_word <= det_rd_word + 13'd1;
                read_index <= read_index + 8'd1;
            end
        end
    end

    // RETURNED WORDS
    logic       word_valid;
    logic [7:0] word_index;
    logic       word_first;
    logic       word_chip;
    logic       word_chip_first;
    logic       word_last;

    assign word_valid = det_rdata_valid && !draining;
    assign word_first = word_index == 8'd0;
    assign word_chip = word_index >= 8'(FILL);
    assign word_chip_first = word_index == 8'(FILL);
    assign word_last = word_index == 8'(READS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 8'd0;
        end else if (start) begin
            word_index <= 8'd0;
        end else if (word_valid) begin
            word_index <= word_last ? 8'd0 : word_index + 8'd1;
        end
    end

    // DIFFERENTIAL CODE
    logic chip_negative;
    logic chip_before_negative;
    logic code_negative;

    chip_lfsr u_code (
        .clk           (clk),
        .rst_n         (rst_n),
        .load          (word_valid && word_first),
        .load_state    (13'd1),
        .advance       (word_valid && word_chip),
        .chip_negative (chip_negative),
        .state         ()
    );

    // c[-1] is c[8190], the output of state 0x0003, which is -1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_before_negative <= 1'b1;
        end else if (word_valid && word_first) begin
            chip_before_negative <= 1'b1;
        end else if (word_valid && word_chip) begin
            chip_before_negative <= chip_negative;
        end
    end

    assign code_negative = chip_negative ^ chip_before_negative;

    // CONTROL, STAGE 1
    // The stage-1 valid is shift_enable (stage 2 below), which loads word_valid with the same
    // reset: one register, so that synthesis has no copy to merge.
    logic word_first_1;
    logic word_last_1;
    logic chip_1;
    logic chip_first_1;
    logic negate_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_last_1 <= 1'b0;
            chip_1 <= 1'b0;
        end else begin
            word_last_1 <= word_valid && word_last && !abort;
            chip_1 <= word_valid && word_chip;
        end
    end

    always_ff @(posedge clk) begin
        word_first_1 <= word_first;
        chip_first_1 <= word_chip_first;
        negate_1 <= code_negative;
    end

    // CONTROL, STAGE 2, BROADCAST TO THE LANES
    // Each broadcast is one register, whose fan-out tree is buffered at placement.
    // shift_enable is also the stage-1 valid of the group energy.
    logic shift_enable;
    logic sum_enable;
    logic first_2;
    logic negate_2;
    logic group_end_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_enable <= 1'b0;
            sum_enable <= 1'b0;
            group_end_2 <= 1'b0;
        end else begin
            shift_enable <= word_valid;
            sum_enable <= chip_1;
            group_end_2 <= word_last_1 && !abort;
        end
    end

    always_ff @(posedge clk) begin
        first_2 <= chip_first_1;
        negate_2 <= negate_1;
    end

    // QUANTIZED SAMPLES AND WORD ENERGY
    logic              front_clk;
    logic signed [7:0] now_even_i;
    logic signed [7:0] now_even_q;
    logic signed [7:0] now_odd_i;
    logic signed [7:0] now_odd_q;
    logic signed [7:0] before_even_i;
    logic signed [7:0] before_even_q;
    logic signed [7:0] before_odd_i;
    logic signed [7:0] before_odd_q;
    logic signed [7:0] sample_even_i;
    logic signed [7:0] sample_even_q;
    logic signed [7:0] sample_odd_i;
    logic signed [7:0] sample_odd_q;
    logic [15:0]       energy_even;
    logic [15:0]       energy_odd;

    clock_gate u_front_gate (
        .clk     (clk),
        .enable  (det_rdata_valid),
        .scan_en (scan_en),
        .gclk    (front_clk)
    );

    assign sample_even_i = quantize(det_rdata[31:22]);
    assign sample_even_q = quantize(det_rdata[15:6]);
    assign sample_odd_i = quantize(det_rdata[63:54]);
    assign sample_odd_q = quantize(det_rdata[47:38]);

    always_ff @(posedge front_clk) begin
        now_even_i <= sample_even_i;
        now_even_q <= sample_even_q;
        now_odd_i <= sample_odd_i;
        now_odd_q <= sample_odd_q;
        before_even_i <= now_even_i;
        before_even_q <= now_even_q;
        before_odd_i <= now_odd_i;
        before_odd_q <= now_odd_q;
        energy_even <= sample_energy(sample_even_i, sample_even_q);
        energy_odd <= sample_energy(sample_odd_i, sample_odd_q);
    end

    // DIFFERENTIAL PRODUCTS
    logic signed [16:0] feed_i [LANES+2];
    logic signed [16:0] feed_q [LANES+2];

    assign feed_i[LANES] = now_even_i * before_even_i + now_even_q * before_even_q;
    assign feed_q[LANES] = now_even_q * before_even_i - now_even_i * before_even_q;
    assign feed_i[LANES+1] = now_odd_i * before_odd_i + now_odd_q * before_odd_q;
    assign feed_q[LANES+1] = now_odd_q * before_odd_i - now_odd_i * before_odd_q;

    // GROUP ENERGY
    logic [23:0] energy;

    always_ff @(posedge clk) begin
        if (shift_enable) begin
            energy <= (word_first_1 ? 24'd0 : energy) + 24'(energy_even) + 24'(energy_odd);
        end
    end

    // GROUP THRESHOLD
    // One multiplier forms Et^2, then THRESHOLD times its lower and upper
    // halves. Th is the upper product plus the carry word of the lower one,
    // ready when the group's first magnitudes are.
    logic        threshold_step_0;
    logic        threshold_step_1;
    logic        threshold_step_2;
    logic [15:0] factor_a;
    logic [15:0] factor_b;
    logic [31:0] factor_product;
    logic [31:0] threshold_high;           // Et^2, then THRESHOLD * Et^2[31:16]
    logic [15:0] threshold_low;            // (THRESHOLD * Et^2[15:0]) >> 16
    logic [31:0] group_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_step_0 <= 1'b0;
            threshold_step_1 <= 1'b0;
            threshold_step_2 <= 1'b0;
        end else begin
            threshold_step_0 <= word_last_1;
            threshold_step_1 <= threshold_step_0;
            threshold_step_2 <= threshold_step_1;
        end
    end

    assign factor_a = threshold_step_0 ? energy[23:8] : pass_threshold;
    assign factor_b = threshold_step_0 ? energy[23:8]
                    : threshold_step_1 ? threshold_high[15:0] : threshold_high[31:16];
    assign factor_product = factor_a * factor_b;

    always_ff @(posedge clk) begin
        if (threshold_step_0 || threshold_step_2) begin
            threshold_high <= factor_product;
        end
        if (threshold_step_1) begin
            threshold_low <= factor_product[31:16];
        end
    end

    assign group_threshold = threshold_high + 32'(threshold_low);

    // LANES
    logic [LANE_GROUPS-1:0] shift_clk;
    logic [LANE_GROUPS-1:0] sum_clk;
    logic signed [14:0]     lane_floor_i [LANES];
    logic signed [14:0]     lane_floor_q [LANES];
    logic [LANES-1:0]       lane_round_i;
    logic [LANES-1:0]       lane_round_q;

    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
        clock_gate u_shift_gate (
            .clk     (clk),
            .enable  (shift_enable),
            .scan_en (scan_en),
            .gclk    (shift_clk[group])
        );

        clock_gate u_sum_gate (
            .clk     (clk),
            .enable  (sum_enable),
            .scan_en (scan_en),
            .gclk    (sum_clk[group])
        );
    end

    // Lane l reads delay-line entry l, which is fed from entry l + 2, so lane
    // l sees d[t0 + l + 2k] when chip k is broadcast.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        detector_lane u_lane (
            .shift_clk (shift_clk[lane / 4]),
            .sum_clk   (sum_clk[lane / 4]),
            .feed_i    (feed_i[lane + 2]),
            .feed_q    (feed_q[lane + 2]),
            .tap_i     (feed_i[lane]),
            .tap_q     (feed_q[lane]),
            .negate    (negate_2),
            .first     (first_2),
            .floor_i   (lane_floor_i[lane]),
            .floor_q   (lane_floor_q[lane]),
            .round_i   (lane_round_i[lane]),
            .round_q   (lane_round_q[lane])
        );
    end

    // LANE READOUT
    // Pair r takes lanes 2r and 2r + 1 in the FILL cycles between chip 127
    // and the next group's chip 0. An extra masked pair after the last group
    // settles the last offset against M[8192] = 0.
    logic               readout_active;
    logic               readout_flush;
    logic [3:0]         readout_pair;
    logic [12:0]        pair_index;
    logic               readout_clk;
    logic [15:0]        even_i [16];       // C >>> 8 and its round-up bit
    logic [15:0]        even_q [16];
    logic [15:0]        odd_i [16];
    logic [15:0]        odd_q [16];
    logic [15:0]        pick_even_i;
    logic [15:0]        pick_even_q;
    logic [15:0]        pick_odd_i;
    logic [15:0]        pick_odd_q;
    logic signed [14:0] ct_even_i;
    logic signed [14:0] ct_even_q;
    logic signed [14:0] ct_odd_i;
    logic signed [14:0] ct_odd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_active <= 1'b0;
            readout_flush <= 1'b0;
            readout_pair <= 4'd0;
        end else if (abort) begin
            readout_active <= 1'b0;
            readout_flush <= 1'b0;
        end else if (group_end_2) begin
            readout_active <= 1'b1;
            readout_pair <= 4'd0;
        end else if (readout_active) begin
            readout_active <= readout_pair != 4'(FILL - 1);
            readout_flush <= readout_pair == 4'(FILL - 1) && pair_index == 13'(FLUSH_PAIR - 1);
            readout_pair <= readout_pair + 4'd1;
        end else begin
            readout_flush <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index <= 13'd0;
        end else if (start) begin
            pair_index <= 13'd0;
        end else if (readout_active) begin
            pair_index <= pair_index + 13'd1;
        end
    end

    for (genvar pair = 0; pair < 16; pair++) begin : g_pick
        if (pair < FILL) begin : g_used
            assign even_i[pair] = {lane_floor_i[2 * pair], lane_round_i[2 * pair]};
            assign even_q[pair] = {lane_floor_q[2 * pair], lane_round_q[2 * pair]};
            assign odd_i[pair] = {lane_floor_i[2 * pair + 1], lane_round_i[2 * pair + 1]};
            assign odd_q[pair] = {lane_floor_q[2 * pair + 1], lane_round_q[2 * pair + 1]};
        end else begin : g_unused
            assign even_i[pair] = '0;
            assign even_q[pair] = '0;
            assign odd_i[pair] = '0;
            assign odd_q[pair] = '0;
        end
    end

    assign pick_even_i = even_i[readout_pair];
    assign pick_even_q = even_q[readout_pair];
    assign pick_odd_i = odd_i[readout_pair];
    assign pick_odd_q = odd_q[readout_pair];

    // Ct rounds toward zero
    assign ct_even_i = pick_even_i[15:1] + 15'(pick_even_i[0]);
    assign ct_even_q = pick_even_q[15:1] + 15'(pick_even_q[0]);
    assign ct_odd_i = pick_odd_i[15:1] + 15'(pick_odd_i[0]);
    assign ct_odd_q = pick_odd_q[15:1] + 15'(pick_odd_q[0]);

    // MAGNITUDE UNITS, STAGE 1
    logic               readout_1;
    logic               last_1;
    logic               masked_1;
    logic [11:0]        pair_1;
    logic signed [14:0] ct_even_i_1;
    logic signed [14:0] ct_even_q_1;
    logic signed [14:0] ct_odd_i_1;
    logic signed [14:0] ct_odd_q_1;

    clock_gate u_readout_gate (
        .clk     (clk),
        .enable  (readout_active || readout_flush),
        .scan_en (scan_en),
        .gclk    (readout_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_1 <= 1'b0;
        end else begin
            readout_1 <= (readout_active || readout_flush) && !abort;
        end
    end

    // Offsets from 8192 up, and the flush pair, have bit 12 of the pair index set
    always_ff @(posedge readout_clk) begin
        last_1 <= readout_flush;
        masked_1 <= pair_index[12];
        pair_1 <= pair_index[11:0];
        ct_even_i_1 <= ct_even_i;
        ct_even_q_1 <= ct_even_q;
        ct_odd_i_1 <= ct_odd_i;
        ct_odd_q_1 <= ct_odd_q;
    end

    // MAGNITUDE UNITS, STAGE 2
    logic        readout_2;
    logic        last_2;
    logic        masked_2;
    logic        first_pair_2;
    logic [11:0] pair_2;
    logic [28:0] power_even;
    logic [28:0] power_odd;
    logic [23:0] corr_even_2;
    logic [23:0] corr_odd_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_2 <= 1'b0;
        end else begin
            readout_2 <= readout_1 && !abort;
        end
    end

    always_ff @(posedge clk) begin
        last_2 <= last_1;
        masked_2 <= masked_1;
        first_pair_2 <= pair_1 == 12'd0 && !masked_1;
        pair_2 <= pair_1;
        power_even <= masked_1 ? 29'd0 : squared_magnitude(ct_even_i_1, ct_even_q_1);
        power_odd <= masked_1 ? 29'd0 : squared_magnitude(ct_odd_i_1, ct_odd_q_1);
        corr_even_2 <= normalize(ct_even_i_1, ct_even_q_1);
        corr_odd_2 <= normalize(ct_odd_i_1, ct_odd_q_1);
    end

    // PEAK SEARCH
    // Offsets come two a cycle. The even one is decided at once; the odd one
    // waits for the next pair's even magnitude.
    logic        peak_clk;
    logic [28:0] held_power;
    logic [15:0] held_key;
    logic        held_rises;
    logic        held_above;
    logic        held_live;
    logic [11:0] held_pair;
    logic [23:0] held_corr;
    logic        even_rises;
    logic        odd_rises;
    logic        even_above;
    logic        odd_above;
    logic        held_wins;
    logic        even_wins;

    clock_gate u_peak_gate (
        .clk     (clk),
        .enable  (readout_2),
        .scan_en (scan_en),
        .gclk    (peak_clk)
    );

    assign even_rises = first_pair_2 || power_even >= held_power;
    assign odd_rises = power_odd >= power_even;
    assign even_above = 32'(power_even) > group_threshold;
    assign odd_above = 32'(power_odd) > group_threshold;
    assign held_wins = !first_pair_2 && held_live && held_rises && held_above && !even_rises;
    assign even_wins = !masked_2 && even_rises && !odd_rises && even_above;

    always_ff @(posedge peak_clk) begin
        held_power <= power_odd;
        held_key <= queue_key(power_odd);
        held_rises <= odd_rises;
        held_above <= odd_above;
        held_live <= !masked_2;
        held_pair <= pair_2;
        held_corr <= corr_odd_2;
    end

    // CANDIDATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_offset <= 13'd0;
            cand_key <= 16'd0;
            cand_corr_i <= 12'd0;
            cand_corr_q <= 12'd0;
        end else begin
            cand_valid <= readout_2 && (held_wins || even_wins) && !abort;
            if (readout_2 && held_wins) begin
                cand_offset <= {held_pair, 1'b1};
                cand_key <= held_key;
                cand_corr_i <= held_corr[23:12];
                cand_corr_q <= held_corr[11:0];
            end else if (readout_2 && even_wins) begin
                cand_offset <= {pair_2, 1'b0};
                cand_key <= queue_key(power_even);
                cand_corr_i <= corr_even_2[23:12];
                cand_corr_q <= corr_even_2[11:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            finish <= readout_2 && last_2 && !abort;
            pass_done <= finish && !abort;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_granted && !det_rdata_valid && in_flight == 2'd3));
            assert (!(det_rdata_valid && in_flight == 2'd0));
            assert (!(readout_active && sum_enable));
        end
    end

endmodule

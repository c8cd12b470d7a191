// Coherent estimator: frequency, timing, phase and amplitude of one packet, then its soft symbols.
module coherent_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PACKET FROM THE SCHEDULER
    input  logic        est_start,
    input  logic [1:0]  est_slot,
    input  logic [3:0]  est_tag,
    input  logic [13:0] est_position,
    input  logic [11:0] est_corr_i,
    input  logic [11:0] est_corr_q,
    input  logic        est_stop,
    output logic        est_busy,
    output logic        est_reads_done,
    output logic        est_done,
    output logic [13:0] est_res_position,
    output logic [23:0] est_res_freq,
    output logic [15:0] est_res_phase,
    output logic [15:0] est_res_amp,
    output logic [5:0]  est_res_fraction,
    output logic        est_res_truncated,

    // SOFT SYMBOLS
    output logic        soft_valid,
    input  logic        soft_ready,
    output logic [15:0] soft_data,

    // BANK READ PORT
    output logic        est_rd_valid,
    output logic [12:0] est_rd_word,
    input  logic        est_rd_grant,
    input  logic        est_rdata_valid,
    input  logic [63:0] est_rdata
);

    localparam logic [1:0] MODE_STEPS = 2'd0;      // sweep 1
    localparam logic [1:0] MODE_TIMING = 2'd1;     // sweeps 2 and 3
    localparam logic [1:0] MODE_DATA = 2'd3;

    localparam logic [1:0] SOURCE_D4 = 2'd0;
    localparam logic [1:0] SOURCE_D16 = 2'd1;
    localparam logic [1:0] SOURCE_Y = 2'd2;

    localparam logic [7:0] SYMBOLS = 8'd248;

    typedef enum logic [3:0] {
        IDLE,
        COARSE,
        SWEEP1,
        ANGLE4,
        ANGLE16,
        FREQUENCY,
        SWEEP2,
        SQUARES,
        SWEEP3,
        PHASE,
        DATA,
        TRUNCATE
    } state_t;

    state_t state;

    // CLOCK GATE
    logic gclk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (est_busy || est_start),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // CONTROL TO DATAPATH
    logic        arm;
    logic [1:0]  arm_mode;
    logic [13:0] arm_sample;
    logic [12:0] arm_words;
    logic        angle_go;
    logic [1:0]  angle_source;
    logic        square_go;
    logic        gap_go;
    logic        stopping;

    // DATAPATH TO CONTROL
    logic        sweep_end;
    logic        symbol_end;
    logic [15:0] symbol_soft;
    logic        squares_done;
    logic [1:0]  best_phase;
    logic [13:0] chosen_position;   // ts
    logic        d4_final;
    logic        cordic_busy;
    logic        cordic_done;
    logic [15:0] cordic_angle;
    logic [16:0] cordic_magnitude;
    logic        datapath_idle;

    // CONTROL, ON THE FREE CLOCK
    logic [11:0] read_left;         // words still to present after the current one
    logic        read_data_mode;
    logic        read_last_chip;    // presented word completes a symbol
    logic [3:0]  next_chip;
    logic [2:0]  read_inflight;
    logic [7:0]  symbols_issued;    // symbols whose last word was granted
    logic [7:0]  symbols_out;       // symbols put on the soft stream
    logic        granted;
    logic        soft_free;
    logic        raise_allowed;
    logic        raise;
    logic        load_symbol;
    logic        load_zero;
    logic        finished;
    logic        drained;
    logic        stop_now;

    assign granted = est_rd_valid && est_rd_grant;
    assign soft_free = !soft_valid || soft_ready;
    assign stop_now = est_stop && state != IDLE && state != TRUNCATE && !(state == DATA && read_left == 12'd0);
    assign stopping = stop_now || state == TRUNCATE;

    // The last word of a symbol is presented only when the soft stream can take the
    // symbol when it completes, so the datapath never has to stall.
    assign raise_allowed = !(read_data_mode && next_chip == 4'd15) || (symbols_issued == symbols_out && soft_free);
    assign raise = (!est_rd_valid || est_rd_grant) && read_left != 12'd0 && !stopping && raise_allowed;

    assign drained = !est_rd_valid && read_inflight == 3'd0 && datapath_idle;
    assign load_symbol = symbol_end;
    assign load_zero = state == TRUNCATE && !est_rd_valid && symbols_out >= symbols_issued && symbols_out != SYMBOLS && soft_free;
    assign finished = (state == DATA || state == TRUNCATE) && symbols_out == SYMBOLS && soft_free && drained;

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            est_busy <= 1'b0;
            est_done <= 1'b0;
        end else begin
            est_done <= 1'b0;
            if (stop_now) begin
                state <= TRUNCATE;
            end else begin
                case (state)
                    IDLE: begin
                        if (est_start) begin
                            state <= COARSE;
                            est_busy <= 1'b1;
                        end
                    end
                    COARSE: begin
                        if (cordic_done) begin
                            state <= SWEEP1;
                        end
                    end
                    SWEEP1: begin
                        if (d4_final) begin
                            state <= ANGLE4;
                        end
                    end
                    ANGLE4: begin
                        if (cordic_done) begin
                            state <= ANGLE16;
                        end
                    end
                    ANGLE16: begin
                        if (cordic_done) begin
                            state <= FREQUENCY;
                        end
                    end
                    FREQUENCY: begin
                        state <= SWEEP2;
                    end
                    SWEEP2: begin
                        if (sweep_end) begin
                            state <= SQUARES;
                        end
                    end
                    SQUARES: begin
                        if (squares_done) begin
                            state <= SWEEP3;
                        end
                    end
                    SWEEP3: begin
                        if (sweep_end) begin
                            state <= PHASE;
                        end
                    end
                    PHASE: begin
                        if (cordic_done) begin
                            state <= DATA;
                        end
                    end
                    default: begin
                        if (finished) begin
                            state <= IDLE;
                            est_busy <= 1'b0;
                            est_done <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // PHASE STARTS
    // Selects follow the state alone; only the start pulses wait on a stop.
    logic arm_due;
    logic angle_due;

    always_comb begin
        arm_due = 1'b0;
        arm_mode = MODE_STEPS;
        arm_sample = est_res_position;
        arm_words = 13'd128;
        angle_due = 1'b0;
        angle_source = SOURCE_Y;
        case (state)
            COARSE: begin
                arm_due = cordic_done;
            end
            SWEEP1: begin
                angle_due = d4_final;
                angle_source = SOURCE_D4;
            end
            ANGLE4: begin
                angle_due = cordic_done;
                angle_source = SOURCE_D16;
            end
            FREQUENCY: begin
                arm_due = 1'b1;
                arm_mode = MODE_TIMING;
                arm_sample = est_res_position - 14'd1;
                arm_words = 13'd129;
            end
            SQUARES: begin
                arm_due = squares_done;
                arm_mode = MODE_TIMING;
                arm_sample = chosen_position - 14'd1;
                arm_words = 13'd129;
            end
            SWEEP3: begin
                angle_due = sweep_end;
            end
            PHASE: begin
                arm_due = cordic_done;
                arm_mode = MODE_DATA;
                arm_sample = est_res_position + 14'd256;
                arm_words = 13'd3968;
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        case (best_phase)
            2'd1: chosen_position = est_res_position - 14'd1;
            2'd2: chosen_position = est_res_position + 14'd1;
            default: chosen_position = est_res_position;
        endcase
    end

    assign arm = arm_due && !stop_now;
    assign angle_go = angle_due && !stop_now;
    assign square_go = state == SWEEP2 && sweep_end && !stop_now;
    assign gap_go = state == SWEEP3 && sweep_end && !stop_now;

    // READ REQUESTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_rd_valid <= 1'b0;
            est_rd_word <= 13'd0;
            read_left <= 12'd0;
            read_data_mode <= 1'b0;
            read_last_chip <= 1'b0;
            next_chip <= 4'd0;
            read_inflight <= 3'd0;
            symbols_issued <= 8'd0;
        end else begin
            read_inflight <= read_inflight + 3'(granted) - 3'(est_rdata_valid);
            if (state == IDLE) begin
                symbols_issued <= 8'd0;
            end else if (granted && read_last_chip) begin
                symbols_issued <= symbols_issued + 8'd1;
            end
            if (arm) begin
                est_rd_valid <= 1'b1;
                est_rd_word <= arm_sample[13:1];
                read_left <= 12'(arm_words + 13'(arm_sample[0]) - 13'd1);
                read_data_mode <= arm_mode == MODE_DATA;
                read_last_chip <= 1'b0;
                next_chip <= arm_sample[0] ? 4'd0 : 4'd1;
            end else begin
                if (granted) begin
                    est_rd_word <= est_rd_word + 13'd1;
                end
                if (raise) begin
                    est_rd_valid <= 1'b1;
                    read_left <= read_left - 12'd1;
                    read_last_chip <= read_data_mode && next_chip == 4'd15;
                    next_chip <= next_chip + 4'd1;
                end else if (granted) begin
                    est_rd_valid <= 1'b0;
                end
                if (stop_now) begin
                    read_left <= 12'd0;
                end
            end
        end
    end

    // A step may seed once no read of this packet is left, which the soft stream cannot hold up.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_reads_done <= 1'b0;
        end else begin
            est_reads_done <= (state == DATA || state == TRUNCATE) && read_left == 12'd0 && !est_rd_valid
                              && read_inflight == 3'd0;
        end
    end

    // SOFT STREAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
            soft_data <= 16'd0;
            symbols_out <= 8'd0;
            est_res_truncated <= 1'b0;
        end else begin
            if (state == IDLE && est_start) begin
                soft_valid <= 1'b1;
                soft_data <= {10'd0, est_slot, est_tag};
                symbols_out <= 8'd0;
                est_res_truncated <= 1'b0;
            end else if (load_symbol || load_zero) begin
                soft_valid <= 1'b1;
                soft_data <= load_zero ? 16'd0 : symbol_soft;
                symbols_out <= symbols_out + 8'd1;
                if (load_zero) begin
                    est_res_truncated <= 1'b1;
                end
            end else if (soft_ready) begin
                soft_valid <= 1'b0;
            end
        end
    end

    // DATAPATH, ON THE GATED CLOCK
    logic [1:0]         mode;
    logic               arm_delay;

    // ALIGNER AND QUANTIZER
    logic               align_odd;
    logic               align_prime;
    logic signed [7:0]  held_i;
    logic signed [7:0]  held_q;
    logic signed [7:0]  low_i;
    logic signed [7:0]  low_q;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic               pair;
    logic [11:0]        pair_index;

    function automatic logic signed [7:0] quantize(input logic signed [9:0] scaled);
        if (scaled > 10'sd127) begin
            return 8'sd127;
        end else if (scaled < -10'sd128) begin
            return -8'sd128;
        end
        return scaled[7:0];
    endfunction

    assign low_i = quantize(est_rdata[31:22]);
    assign low_q = quantize(est_rdata[15:6]);
    assign high_i = quantize(est_rdata[63:54]);
    assign high_q = quantize(est_rdata[47:38]);
    assign pair = est_rdata_valid && !align_prime;

    always_ff @(posedge gclk) begin
        if (arm) begin
            mode <= arm_mode;
            align_odd <= arm_sample[0];
        end
        if (est_rdata_valid) begin
            held_i <= high_i;
            held_q <= high_q;
        end
        if (arm) begin
            pair_index <= 12'd0;
        end else if (pair) begin
            pair_index <= pair_index + 12'd1;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            align_prime <= 1'b0;
            arm_delay <= 1'b0;
        end else begin
            arm_delay <= arm;
            if (arm) begin
                align_prime <= arm_sample[0];
            end else if (est_rdata_valid) begin
                align_prime <= 1'b0;
            end
        end
    end

    // CHIPS
    // The last pair of a three-phase sweep takes only the chip before it, so the code holds
    // there, and after sweep 3 it stands at chip 128 for the data.
    logic chip_negative;
    logic previous_negative;
    logic chip_advance;

    assign chip_advance = pair && !(mode == MODE_TIMING && pair_index == 12'd128);

    chip_lfsr u_chips (
        .clk           (gclk),
        .rst_n         (rst_n),
        .load          (arm && arm_mode != MODE_DATA),
        .load_state    (13'd1),
        .advance       (chip_advance),
        .chip_negative (chip_negative),
        .state         ()
    );

    always_ff @(posedge gclk) begin
        if (pair) begin
            previous_negative <= chip_negative;
        end
    end

    // NCO
    // P is the phase of the pair's first sample and P + W that of its second. The loop
    // correction for symbol m + 2 lands on the last pair of symbol m + 1, as an extra
    // step of P and a new W for the pairs that follow.
    logic [23:0]        frequency;
    logic [15:0]        phase0;
    logic [23:0]        nco_p;
    logic [23:0]        nco_w;
    logic [7:0]         phase_pw;
    logic signed [1:0]  loop_error;
    logic               boundary;
    logic [23:0]        phase_step;
    logic [7:0]         sin_p;
    logic [7:0]         cos_p;
    logic [7:0]         sin_pw;
    logic [7:0]         cos_pw;

    assign boundary = mode == MODE_DATA && pair_index[3:0] == 4'd15;
    assign phase_pw = 8'((nco_p + nco_w) >> 16);
    assign phase_step = boundary ? {{5{loop_error[1]}}, loop_error, 17'd0} : 24'd0;

    always_ff @(posedge gclk) begin
        if (arm_delay) begin
            case (mode)
                MODE_TIMING: nco_p <= -frequency;
                MODE_DATA: nco_p <= {phase0 + frequency[15:0], 8'd0};
                default: nco_p <= 24'd0;
            endcase
            nco_w <= frequency;
        end else if (pair) begin
            nco_p <= nco_p + {nco_w[22:0], 1'b0} + phase_step;
            if (boundary) begin
                nco_w <= nco_w + {{15{loop_error[1]}}, loop_error, 7'd0};
            end
        end
    end

    sincos8 u_table_p (
        .phase  (nco_p[23:16]),
        .sine   (sin_p),
        .cosine (cos_p)
    );

    sincos8 u_table_pw (
        .phase  (phase_pw),
        .sine   (sin_pw),
        .cosine (cos_pw)
    );

    // STAGE 1: PAIR, ITS PHASES AND ITS ACCUMULATOR CONTROLS
    logic               s1_valid;
    logic signed [7:0]  s1_a0_i;
    logic signed [7:0]  s1_a0_q;
    logic signed [7:0]  s1_a1_i;
    logic signed [7:0]  s1_a1_q;
    logic signed [7:0]  s1_sin0;
    logic signed [7:0]  s1_cos0;
    logic signed [7:0]  s1_sin1;
    logic signed [7:0]  s1_cos1;
    logic [2:0]         s1_enable;      // accumulators 0, 1, 2
    logic [2:0]         s1_clear;
    logic [2:0]         s1_negative;
    logic [3:0]         s1_event;       // last pair, 4-chip end, 16-chip end, symbol end
    logic [2:0]         pair_enable;
    logic [2:0]         pair_clear;
    logic [2:0]         pair_negative;
    logic [3:0]         pair_event;

    always_comb begin
        pair_enable = 3'b000;
        pair_clear = 3'b000;
        pair_negative = {previous_negative, chip_negative, chip_negative};
        pair_event = 4'b0000;
        case (mode)
            MODE_STEPS: begin
                pair_enable = 3'b011;
                pair_clear = {1'b0, pair_index[3:0] == 4'd0, pair_index[1:0] == 2'd0};
                pair_event[1] = pair_index[1:0] == 2'd3;
                pair_event[2] = pair_index[3:0] == 4'd15;
            end
            MODE_TIMING: begin
                pair_enable = {pair_index != 12'd0, pair_index != 12'd0, pair_index < 12'd128};
                pair_clear = {pair_index == 12'd1, pair_index == 12'd1, pair_index == 12'd0};
                pair_negative = {previous_negative, previous_negative, chip_negative};
                pair_event[0] = pair_index == 12'd128;
            end
            default: begin
                pair_enable = 3'b001;
                pair_clear = {2'b00, pair_index[3:0] == 4'd0};
                pair_event[3] = pair_index[3:0] == 4'd15;
            end
        endcase
    end

    // Stage registers load every cycle and are qualified by the valid bits.
    always_ff @(posedge gclk) begin
        s1_a0_i <= align_odd ? held_i : low_i;
        s1_a0_q <= align_odd ? held_q : low_q;
        s1_a1_i <= align_odd ? low_i : high_i;
        s1_a1_q <= align_odd ? low_q : high_q;
        s1_sin0 <= sin_p;
        s1_cos0 <= cos_p;
        s1_sin1 <= sin_pw;
        s1_cos1 <= cos_pw;
        s1_enable <= pair_enable;
        s1_clear <= pair_clear;
        s1_negative <= pair_negative;
        s1_event <= pair_event;
    end

    // STAGE 2: DEROTATION
    function automatic logic signed [23:0] booth_row(input logic [2:0] digit, input logic signed [12:0] value);
        case (digit)
            3'b001, 3'b010: return 24'(value);
            3'b011: return 24'(value) <<< 1;
            3'b100: return -(24'(value) <<< 1);
            3'b101, 3'b110: return -24'(value);
            default: return 24'sd0;
        endcase
    endfunction

    logic               s2_valid;
    logic signed [15:0] s2_x0_i;
    logic signed [15:0] s2_x0_q;
    logic signed [15:0] s2_x1_i;
    logic signed [15:0] s2_x1_q;
    logic [2:0]         s2_enable;
    logic [2:0]         s2_clear;
    logic [2:0]         s2_negative;
    logic [3:0]         s2_event;

    // Products are built from radix-4 Booth digits of the samples, which x_i and x_q
    // share. The sums fit in 16 bits because |a| * 127 * sqrt(2) stays below 23,100.
    function automatic logic signed [15:0] times(input logic signed [7:0] sample, input logic signed [7:0] value);
        logic [8:0] bits;
        bits = {sample, 1'b0};
        return 16'(booth_row(bits[2:0], 13'(value)) + (booth_row(bits[4:2], 13'(value)) <<< 2)
                 + (booth_row(bits[6:4], 13'(value)) <<< 4) + (booth_row(bits[8:6], 13'(value)) <<< 6));
    endfunction

    always_ff @(posedge gclk) begin
        s2_x0_i <= times(s1_a0_i, s1_cos0) + times(s1_a0_q, s1_sin0);
        s2_x0_q <= times(s1_a0_q, s1_cos0) - times(s1_a0_i, s1_sin0);
        s2_x1_i <= times(s1_a1_i, s1_cos1) + times(s1_a1_q, s1_sin1);
        s2_x1_q <= times(s1_a1_q, s1_cos1) - times(s1_a1_i, s1_sin1);
        s2_enable <= s1_enable;
        s2_clear <= s1_clear;
        s2_negative <= s1_negative;
        s2_event <= s1_event;
    end

    // STAGE 3: CHIP SUMS
    logic signed [15:0] last_x1_i;
    logic signed [15:0] last_x1_q;
    logic signed [16:0] odd_i;
    logic signed [16:0] odd_q;
    logic signed [16:0] even_i;
    logic signed [16:0] even_q;
    logic signed [23:0] acc0_i;
    logic signed [23:0] acc0_q;
    logic signed [23:0] acc1_i;
    logic signed [23:0] acc1_q;
    logic signed [23:0] acc2_i;
    logic signed [23:0] acc2_q;
    logic [3:0]         s3_event;

    assign odd_i = 17'(s2_x0_i) + 17'(s2_x1_i);
    assign odd_q = 17'(s2_x0_q) + 17'(s2_x1_q);
    assign even_i = 17'(last_x1_i) + 17'(s2_x0_i);
    assign even_q = 17'(last_x1_q) + 17'(s2_x0_q);

    function automatic logic signed [23:0] accumulate(input logic signed [23:0] sum, input logic clear,
                                                      input logic negative, input logic signed [16:0] chip);
        logic signed [23:0] base;
        base = clear ? 24'sd0 : sum;
        return base + (24'(chip) ^ {24{negative}}) + 24'(negative);
    endfunction

    always_ff @(posedge gclk) begin
        if (s2_valid) begin
            last_x1_i <= s2_x1_i;
            last_x1_q <= s2_x1_q;
            if (s2_enable[0]) begin
                acc0_i <= accumulate(acc0_i, s2_clear[0], s2_negative[0], odd_i);
                acc0_q <= accumulate(acc0_q, s2_clear[0], s2_negative[0], odd_q);
            end
            if (s2_enable[1]) begin
                acc1_i <= accumulate(acc1_i, s2_clear[1], s2_negative[1], odd_i);
                acc1_q <= accumulate(acc1_q, s2_clear[1], s2_negative[1], odd_q);
            end
            if (s2_enable[2]) begin
                acc2_i <= accumulate(acc2_i, s2_clear[2], s2_negative[2], even_i);
                acc2_q <= accumulate(acc2_q, s2_clear[2], s2_negative[2], even_q);
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_event <= 4'b0000;
        end else begin
            s1_valid <= pair;
            s2_valid <= s1_valid;
            s3_event <= s2_valid ? s2_event : 4'b0000;
        end
    end

    assign sweep_end = s3_event[0];
    assign symbol_end = s3_event[3];

    // SOFT SYMBOL AND LOOP ERROR
    // z[m] is in acc0 for the cycle after its last chip.
    assign symbol_soft = (acc0_i[23:19] == 5'b00000 || acc0_i[23:19] == 5'b11111) ? acc0_i[19:4]
                       : {acc0_i[23], {15{!acc0_i[23]}}};

    always_ff @(posedge gclk) begin
        if (arm) begin
            loop_error <= 2'sd0;
        end else if (symbol_end) begin
            if (acc0_q == 24'sd0) begin
                loop_error <= 2'sd0;
            end else if (acc0_q[23] != acc0_i[23]) begin
                loop_error <= -2'sd1;
            end else begin
                loop_error <= 2'sd1;
            end
        end
    end

    // SEGMENT SUMS
    // |S4| and |S16| stay below 2^18 and 2^20, so S4 >>> 7 and S16 >>> 9 always fit
    // in 12 bits and the clamp reduces to a bit slice.
    logic signed [11:0] seg4_i;
    logic signed [11:0] seg4_q;
    logic signed [11:0] seg4_last_i;
    logic signed [11:0] seg4_last_q;
    logic signed [11:0] seg16_i;
    logic signed [11:0] seg16_q;
    logic signed [11:0] seg16_last_i;
    logic signed [11:0] seg16_last_q;

    always_ff @(posedge gclk) begin
        if (s3_event[1]) begin
            seg4_last_i <= seg4_i;
            seg4_last_q <= seg4_q;
            seg4_i <= acc0_i[18:7];
            seg4_q <= acc0_q[18:7];
        end
        if (s3_event[2]) begin
            seg16_last_i <= seg16_i;
            seg16_last_q <= seg16_q;
            seg16_i <= acc1_i[20:9];
            seg16_q <= acc1_q[20:9];
        end
    end

    // MULTIPLIER SCHEDULE
    // One 13 x 13 multiplier serves the phase steps of sweep 1, the squared
    // magnitudes of sweep 2 and the timing gaps of sweep 3. S * conj(R) takes three products,
    //   k1 = Rr (Sr + Si), k2 = Sr (Rr + Ri), k3 = Si (Rr - Ri),
    // with re = k1 - k3 and im = k1 - k2. A 4-chip step takes the three cycles after
    // its segment ends, and the 16-chip step fills the fourth cycle of the next three
    // segments, so neither waits and their operands stay put while in use.
    typedef enum logic [3:0] {
        OP_NONE,
        OP_D4_1,
        OP_D4_2,
        OP_D4_3,
        OP_D16_1,
        OP_D16_2,
        OP_D16_3,
        OP_HH,
        OP_HL,
        OP_LL,
        OP_GAP_EARLY_I,
        OP_GAP_EARLY_Q,
        OP_GAP_LATE_I,
        OP_GAP_LATE_Q
    } operation_t;

    operation_t         issue;
    operation_t         operand_op;
    operation_t         product_op;
    logic               seg4_seen;
    logic               seg16_seen;
    logic               pending4;
    logic [1:0]         d4_step;
    logic [1:0]         d16_left;
    logic               square_active;
    logic [1:0]         square_phase;
    logic [2:0]         square_part;
    logic [2:0]         gap_left;       // timing-gap products still to issue
    logic               operand_first;
    logic               operand_last;
    logic [1:0]         operand_phase;
    logic               product_first;
    logic               product_last;
    logic [1:0]         product_phase;
    logic               compare_valid;
    logic [1:0]         compare_phase;
    logic [4:0]         d4_count;

    always_comb begin
        if (d4_step == 2'd1) begin
            issue = OP_D4_2;
        end else if (d4_step == 2'd2) begin
            issue = OP_D4_3;
        end else if (pending4) begin
            issue = OP_D4_1;
        end else if (d16_left == 2'd3) begin
            issue = OP_D16_1;
        end else if (d16_left == 2'd2) begin
            issue = OP_D16_2;
        end else if (d16_left == 2'd1) begin
            issue = OP_D16_3;
        end else if (square_active) begin
            case (square_part)
                3'd0, 3'd3: issue = OP_HH;
                3'd1, 3'd4: issue = OP_HL;
                default: issue = OP_LL;
            endcase
        end else if (gap_left != 3'd0) begin
            case (gap_left)
                3'd4: issue = OP_GAP_EARLY_I;
                3'd3: issue = OP_GAP_EARLY_Q;
                3'd2: issue = OP_GAP_LATE_I;
                default: issue = OP_GAP_LATE_Q;
            endcase
        end else begin
            issue = OP_NONE;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            seg4_seen <= 1'b0;
            seg16_seen <= 1'b0;
            pending4 <= 1'b0;
            d4_step <= 2'd0;
            d16_left <= 2'd0;
            square_active <= 1'b0;
            square_phase <= 2'd0;
            square_part <= 3'd0;
            gap_left <= 3'd0;
            operand_op <= OP_NONE;
            product_op <= OP_NONE;
            compare_valid <= 1'b0;
            squares_done <= 1'b0;
            d4_final <= 1'b0;
        end else begin
            if (arm) begin
                seg4_seen <= 1'b0;
                seg16_seen <= 1'b0;
            end else begin
                if (s3_event[1]) begin
                    seg4_seen <= 1'b1;
                end
                if (s3_event[2]) begin
                    seg16_seen <= 1'b1;
                end
            end

            pending4 <= (pending4 && issue != OP_D4_1) || (s3_event[1] && seg4_seen);
            case (issue)
                OP_D4_1: d4_step <= 2'd1;
                OP_D4_2: d4_step <= 2'd2;
                OP_D4_3: d4_step <= 2'd0;
                default: begin
                end
            endcase
            if (s3_event[2] && seg16_seen) begin
                d16_left <= 2'd3;
            end else if (issue == OP_D16_1 || issue == OP_D16_2 || issue == OP_D16_3) begin
                d16_left <= d16_left - 2'd1;
            end

            if (square_go) begin
                square_active <= 1'b1;
                square_phase <= 2'd0;
                square_part <= 3'd0;
            end else if (issue == OP_HH || issue == OP_HL || issue == OP_LL) begin
                if (square_part == 3'd5) begin
                    square_part <= 3'd0;
                    square_phase <= square_phase + 2'd1;
                    square_active <= square_phase != 2'd2;
                end else begin
                    square_part <= square_part + 3'd1;
                end
            end

            // The gap products read the three sums of sweep 3 in the four cycles after it
            // ends, long before the data despread writes acc0 again.
            if (gap_go) begin
                gap_left <= 3'd4;
            end else if (gap_left != 3'd0) begin
                gap_left <= gap_left - 3'd1;
            end

            operand_op <= issue;
            product_op <= operand_op;
            compare_valid <= product_op == OP_LL && product_last;
            squares_done <= compare_valid && compare_phase == 2'd2;
            d4_final <= product_op == OP_D4_3 && d4_count == 5'd30;
        end
    end

    // OPERANDS
    logic signed [23:0] square_y;
    logic signed [12:0] pre_x;
    logic signed [12:0] pre_y;
    logic               pre_subtract;
    logic               pre_carry;
    logic signed [12:0] pre_sum;
    logic signed [12:0] low_part;
    logic signed [12:0] operand_a;
    logic signed [12:0] operand_b;
    logic signed [23:0] product;
    logic [14:0]        operand_bits;
    logic signed [23:0] booth_product;

    // TIMING-GAP OPERANDS
    // The three sweep-3 sums share one shift that brings every component into 12 bits.
    logic [3:0]         gap_shift;
    logic [3:0]         gap_shift_needed;
    logic signed [12:0] gap_on_time;
    logic signed [12:0] gap_other;
    logic [11:0]        gap_spread;

    function automatic logic signed [12:0] gap_operand(input logic signed [23:0] value, input logic [3:0] shift);
        logic signed [23:0] shifted;
        shifted = value >>> shift;
        return 13'($signed(shifted[11:0]));
    endfunction

    // Bit i of the spread is set when some component differs from its sign at bit 11 + i.
    always_comb begin
        gap_shift_needed = 4'd0;
        for (int i = 0; i < 12; i++) begin
            gap_spread[i] = (acc0_i[11 + i] != acc0_i[23]) || (acc0_q[11 + i] != acc0_q[23])
                         || (acc1_i[11 + i] != acc1_i[23]) || (acc1_q[11 + i] != acc1_q[23])
                         || (acc2_i[11 + i] != acc2_i[23]) || (acc2_q[11 + i] != acc2_q[23]);
            if (gap_spread[i]) begin
                gap_shift_needed = 4'(i + 1);
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (gap_go) begin
            gap_shift <= gap_shift_needed;
        end
    end

    assign gap_on_time = gap_operand(issue == OP_GAP_EARLY_I || issue == OP_GAP_LATE_I ? acc2_i : acc2_q, gap_shift);

    always_comb begin
        case (issue)
            OP_GAP_EARLY_I: gap_other = gap_operand(acc0_i, gap_shift);
            OP_GAP_EARLY_Q: gap_other = gap_operand(acc0_q, gap_shift);
            OP_GAP_LATE_I: gap_other = gap_operand(acc1_i, gap_shift);
            default: gap_other = gap_operand(acc1_q, gap_shift);
        endcase
    end

    // Y is split as H * 4096 + L with L the signed low 12 bits, so both halves fit
    // the multiplier: |Y| < 5.9e6 keeps |H| below 1,442.
    always_comb begin
        case ({square_phase, square_part > 3'd2})
            3'b010: square_y = acc0_i;
            3'b011: square_y = acc0_q;
            3'b100: square_y = acc1_i;
            3'b101: square_y = acc1_q;
            3'b001: square_y = acc2_q;
            default: square_y = acc2_i;
        endcase
    end

    assign low_part = 13'($signed(square_y[11:0]));

    always_comb begin
        pre_x = 13'($signed(square_y[23:12]));
        pre_y = 13'sd0;
        pre_subtract = 1'b0;
        pre_carry = 1'b0;
        case (issue)
            OP_D4_1: begin
                pre_x = 13'(seg4_i);
                pre_y = 13'(seg4_q);
            end
            OP_D4_2: begin
                pre_x = 13'(seg4_last_i);
                pre_y = 13'(seg4_last_q);
            end
            OP_D4_3: begin
                pre_x = 13'(seg4_last_i);
                pre_y = 13'(seg4_last_q);
                pre_subtract = 1'b1;
            end
            OP_D16_1: begin
                pre_x = 13'(seg16_i);
                pre_y = 13'(seg16_q);
            end
            OP_D16_2: begin
                pre_x = 13'(seg16_last_i);
                pre_y = 13'(seg16_last_q);
            end
            OP_D16_3: begin
                pre_x = 13'(seg16_last_i);
                pre_y = 13'(seg16_last_q);
                pre_subtract = 1'b1;
            end
            OP_LL: begin
                pre_x = low_part;
            end
            OP_GAP_EARLY_I, OP_GAP_EARLY_Q, OP_GAP_LATE_I, OP_GAP_LATE_Q: begin
                pre_x = gap_on_time;
                pre_y = gap_other;
                pre_subtract = 1'b1;
            end
            default: begin
                pre_carry = square_y[11];
            end
        endcase
    end

    assign pre_sum = pre_x + (pre_y ^ {13{pre_subtract}}) + 13'(pre_subtract || pre_carry);
    assign operand_bits = {operand_a[12], operand_a, 1'b0};

    always_comb begin
        booth_product = 24'sd0;
        for (int k = 0; k < 7; k++) begin
            booth_product = booth_product + (booth_row(operand_bits[2 * k +: 3], operand_b) <<< (2 * k));
        end
    end

    // Operand and product registers load every cycle; the operation tags qualify them.
    always_ff @(posedge gclk) begin
        operand_a <= pre_sum;
        case (issue)
            OP_D4_1: operand_b <= 13'(seg4_last_i);
            OP_D4_2: operand_b <= 13'(seg4_i);
            OP_D4_3: operand_b <= 13'(seg4_q);
            OP_D16_1: operand_b <= 13'(seg16_last_i);
            OP_D16_2: operand_b <= 13'(seg16_i);
            OP_D16_3: operand_b <= 13'(seg16_q);
            OP_HH: operand_b <= pre_sum;
            OP_GAP_EARLY_I, OP_GAP_EARLY_Q, OP_GAP_LATE_I, OP_GAP_LATE_Q: operand_b <= gap_on_time;
            default: operand_b <= low_part;
        endcase
        operand_first <= square_part == 3'd0;
        operand_last <= square_part == 3'd5;
        operand_phase <= square_phase;
        product <= booth_product;
        product_first <= operand_first;
        product_last <= operand_last;
        product_phase <= operand_phase;
        compare_phase <= product_phase;
    end

    // PRODUCT SUMS
    logic signed [27:0] d4_re;
    logic signed [27:0] d4_im;
    logic signed [25:0] d16_re;
    logic signed [25:0] d16_im;
    logic signed [47:0] square_sum;
    logic signed [47:0] square_term;
    logic [46:0]        best_square;
    logic signed [25:0] gap_early;      // P - E
    logic signed [25:0] gap_late;       // P - L

    always_comb begin
        case (product_op)
            OP_HH: square_term = 48'(product) <<< 24;
            OP_HL: square_term = 48'(product) <<< 13;
            default: square_term = 48'(product);
        endcase
    end

    always_ff @(posedge gclk) begin
        if (arm) begin
            d4_re <= 28'sd0;
            d4_im <= 28'sd0;
            d16_re <= 26'sd0;
            d16_im <= 26'sd0;
            d4_count <= 5'd0;
        end else begin
            if (product_op == OP_D4_1 || product_op == OP_D4_3) begin
                d4_re <= d4_re + (28'(product) ^ {28{product_op == OP_D4_3}}) + 28'(product_op == OP_D4_3);
            end
            if (product_op == OP_D4_1 || product_op == OP_D4_2) begin
                d4_im <= d4_im + (28'(product) ^ {28{product_op == OP_D4_2}}) + 28'(product_op == OP_D4_2);
            end
            if (product_op == OP_D16_1 || product_op == OP_D16_3) begin
                d16_re <= d16_re + (26'(product) ^ {26{product_op == OP_D16_3}}) + 26'(product_op == OP_D16_3);
            end
            if (product_op == OP_D16_1 || product_op == OP_D16_2) begin
                d16_im <= d16_im + (26'(product) ^ {26{product_op == OP_D16_2}}) + 26'(product_op == OP_D16_2);
            end
            if (product_op == OP_D4_3) begin
                d4_count <= d4_count + 5'd1;
            end
        end
        if (product_op == OP_HH || product_op == OP_HL || product_op == OP_LL) begin
            square_sum <= (product_first ? 48'sd0 : square_sum) + square_term;
        end
        if (product_op == OP_GAP_EARLY_I || product_op == OP_GAP_EARLY_Q) begin
            gap_early <= (product_op == OP_GAP_EARLY_I ? 26'sd0 : gap_early) + 26'(product);
        end
        if (product_op == OP_GAP_LATE_I || product_op == OP_GAP_LATE_Q) begin
            gap_late <= (product_op == OP_GAP_LATE_I ? 26'sd0 : gap_late) + 26'(product);
        end
        // phases are tried in the order 0, -1, +1, so a tie keeps the earlier one
        if (compare_valid && (compare_phase == 2'd0 || square_sum[46:0] > best_square)) begin
            best_square <= square_sum[46:0];
            best_phase <= compare_phase;
        end
    end

    // ANGLE UNIT: NORMALIZE, THEN CORDIC
    logic               cordic_go;
    logic signed [27:0] source_x;
    logic signed [27:0] source_y;
    logic [3:0]         norm_shift;
    logic [3:0]         shift_needed;
    logic signed [15:0] shifted_x;
    logic signed [15:0] shifted_y;

    always_comb begin
        case (angle_source)
            SOURCE_D4: begin
                source_x = d4_re;
                source_y = d4_im;
            end
            SOURCE_D16: begin
                source_x = 28'(d16_re);
                source_y = 28'(d16_im);
            end
            default: begin
                source_x = 28'(acc2_i);
                source_y = 28'(acc2_q);
            end
        endcase
    end

    // smallest shift that leaves bits 27 down to 15 + shift equal to the sign
    always_comb begin
        shift_needed = 4'd0;
        for (int i = 15; i <= 26; i++) begin
            if (source_x[i] != source_x[27] || source_y[i] != source_y[27]) begin
                shift_needed = 4'(i - 14);
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_go <= 1'b0;
        end else begin
            cordic_go <= angle_go;
        end
    end

    // The shifted pair is registered so that the CORDIC's pre-rotation starts from flops.
    always_ff @(posedge gclk) begin
        if (angle_go) begin
            norm_shift <= shift_needed;
            shifted_x <= 16'(source_x >>> shift_needed);
            shifted_y <= 16'(source_y >>> shift_needed);
        end
    end

    // The coarse angle starts in the cycle of est_start, straight from the candidate.
    logic               coarse_go;
    logic signed [15:0] cordic_x;
    logic signed [15:0] cordic_y;

    assign coarse_go = state == IDLE && est_start;
    assign cordic_x = coarse_go ? 16'($signed(est_corr_i)) : shifted_x;
    assign cordic_y = coarse_go ? 16'($signed(est_corr_q)) : shifted_y;

    cordic_vector u_cordic (
        .clk       (gclk),
        .rst_n     (rst_n),
        .start     (cordic_go || coarse_go),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .busy      (cordic_busy),
        .done      (cordic_done),
        .angle     (cordic_angle),
        .magnitude (cordic_magnitude)
    );

    // TIMING FRACTION
    // n = round(8 (L - E) / (P - min(E, L))) from the gaps P - E and P - L, by restoring
    // division over five quotient bits.
    logic               gap_ready;
    logic               gap_early_larger;
    logic [25:0]        gap_magnitude;     // |L - E|
    logic signed [25:0] gap_largest;       // P - min(E, L)
    logic               gap_negative;
    logic               divide_load;
    logic               divide_valid;
    logic [2:0]         divide_left;
    logic               divide_finish;
    logic [30:0]        divide_remainder;
    logic [30:0]        divide_divisor;
    logic [4:0]         divide_quotient;
    logic               fraction_busy;
    logic signed [5:0]  fraction;

    assign gap_early_larger = gap_early >= gap_late;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gap_ready <= 1'b0;
            divide_load <= 1'b0;
            divide_left <= 3'd0;
            divide_finish <= 1'b0;
        end else begin
            gap_ready <= product_op == OP_GAP_LATE_Q;
            divide_load <= gap_ready;
            divide_finish <= divide_left == 3'd1;
            if (divide_load) begin
                divide_left <= 3'd5;
            end else if (divide_left != 3'd0) begin
                divide_left <= divide_left - 3'd1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (gap_ready) begin
            gap_magnitude <= gap_early_larger ? 26'(gap_early - gap_late) : 26'(gap_late - gap_early);
            gap_largest <= gap_early_larger ? gap_early : gap_late;
            gap_negative <= !gap_early_larger;
        end
        if (divide_load) begin
            divide_valid <= !gap_largest[25] && gap_largest != 26'sd0;
            divide_remainder <= {1'b0, gap_magnitude, 4'd0} + 31'(gap_largest);
            divide_divisor <= 31'(gap_largest) << 5;
        end else if (divide_left != 3'd0) begin
            if (divide_remainder >= divide_divisor) begin
                divide_remainder <= divide_remainder - divide_divisor;
            end
            divide_quotient <= {divide_quotient[3:0], divide_remainder >= divide_divisor};
            divide_divisor <= divide_divisor >> 1;
        end
    end

    assign fraction_busy = gap_ready || divide_load || divide_left != 3'd0 || divide_finish;

    always_comb begin
        fraction = 6'sd0;
        if (divide_valid) begin
            fraction = divide_quotient > 5'd16 ? 6'sd16 : 6'($signed({1'b0, divide_quotient}));
            if (gap_negative) begin
                fraction = -fraction;
            end
        end
    end

    // AMPLITUDE GAIN
    // The on-time sum loses about 100.5/256 of its peak a sample of timing error (101 late,
    // 100 or 102 early), so A is raised by G[|n|] / 4096, one multiplier bit a cycle, most
    // significant first.
    function automatic logic [12:0] amplitude_gain(input logic [4:0] steps);
        case (steps)
            5'd0: return 13'd4096;
            5'd1: return 13'd4199;
            5'd2: return 13'd4307;
            5'd3: return 13'd4421;
            5'd4: return 13'd4542;
            5'd5: return 13'd4669;
            5'd6: return 13'd4803;
            5'd7: return 13'd4945;
            5'd8: return 13'd5096;
            5'd9: return 13'd5257;
            5'd10: return 13'd5428;
            5'd11: return 13'd5610;
            5'd12: return 13'd5805;
            5'd13: return 13'd6014;
            5'd14: return 13'd6239;
            5'd15: return 13'd6481;
            default: return 13'd6743;
        endcase
    endfunction

    logic               amp_pending;
    logic [15:0]        gain_raw;
    logic [12:0]        gain;
    logic [28:0]        gain_product;
    logic [3:0]         gain_bit;
    logic               gain_busy;
    logic               gain_finish;

    assign gain = amplitude_gain(est_res_fraction[5] ? 5'(-est_res_fraction) : est_res_fraction[4:0]);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_busy <= 1'b0;
            gain_finish <= 1'b0;
        end else begin
            gain_finish <= gain_busy && gain_bit == 4'd0;
            if (amp_pending) begin
                gain_busy <= 1'b1;
            end else if (gain_bit == 4'd0) begin
                gain_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (amp_pending) begin
            gain_raw <= 16'(((33'(cordic_magnitude) * 33'd78) << norm_shift) >> 16);
            gain_product <= 29'd0;
            gain_bit <= 4'd12;
        end else if (gain_busy) begin
            gain_product <= {gain_product[27:0], 1'b0} + (gain[gain_bit] ? 29'(gain_raw) : 29'd0);
            gain_bit <= gain_bit - 4'd1;
        end
    end

    // RESULTS
    // Position, frequency, phase and amplitude keep what was estimated so far, so a
    // packet stopped in its preamble reports its candidate position and zero phase and
    // amplitude. In the data the frequency takes the W of every symbol that completes,
    // which leaves fe, the W of the last symbol read.
    logic signed [15:0] angle4;
    logic signed [2:0]  wrap;
    logic signed [2:0]  wrap_next;

    assign wrap_next = 3'(((19'(angle4) <<< 2) - 19'($signed(cordic_angle)) + 19'sd32768) >>> 16);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            est_res_position <= 14'd0;
            frequency <= 24'd0;
            phase0 <= 16'd0;
            est_res_amp <= 16'd0;
            est_res_fraction <= 6'sd0;
            amp_pending <= 1'b0;
        end else begin
            amp_pending <= state == PHASE && cordic_done && !stop_now;
            if (state == IDLE && est_start) begin
                est_res_position <= est_position;
                frequency <= 24'd0;
                phase0 <= 16'd0;
                est_res_amp <= 16'd0;
                est_res_fraction <= 6'sd0;
            end
            if (divide_finish) begin
                est_res_fraction <= fraction;
            end
            if (!stop_now) begin
                if (state == COARSE && cordic_done) begin
                    frequency <= {cordic_angle[15], cordic_angle, 7'd0};
                end
                if (state == SQUARES && squares_done) begin
                    est_res_position <= chosen_position;
                end
                if (state == FREQUENCY) begin
                    frequency <= frequency + {{5{cordic_angle[15]}}, cordic_angle, 3'd0} + {{2{wrap[2]}}, wrap, 19'd0};
                end
                if (state == PHASE && cordic_done) begin
                    phase0 <= cordic_angle;
                end
            end
            if (pair && boundary) begin
                frequency <= nco_w;
            end
            if (gain_finish) begin
                est_res_amp <= gain_product[28] ? 16'hffff : gain_product[27:12];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (state == ANGLE4 && cordic_done) begin
            angle4 <= cordic_angle;
        end
        if (state == ANGLE16 && cordic_done) begin
            wrap <= wrap_next;
        end
    end

    assign est_res_freq = frequency;
    assign est_res_phase = phase0;

    assign datapath_idle = !pair && !s1_valid && !s2_valid && s3_event == 4'b0000 && issue == OP_NONE
                        && operand_op == OP_NONE && product_op == OP_NONE && !compare_valid
                        && !cordic_go && !cordic_busy && !amp_pending && !gain_busy && !gain_finish
                        && !fraction_busy && gap_left == 3'd0;

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(est_start && state != IDLE));
            assert (!(load_symbol && !soft_free));
            assert (!(est_rdata_valid && read_inflight == 3'd0));

            // a segment never ends while the products of the one before are still waiting
            assert (!(s3_event[1] && seg4_seen && (pending4 || d4_step != 2'd0)));
            assert (!(s3_event[2] && seg16_seen && d16_left != 2'd0));

            // the gap products read sweep 3's sums before the data writes acc0, and the gain starts from a finished fraction
            assert (!(gap_left != 3'd0 && s2_valid));
            assert (!(amp_pending && fraction_busy));
        end
    end

endmodule

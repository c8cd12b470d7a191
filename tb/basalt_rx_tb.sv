// Self-checking top-level testbench of the Basalt-RX receiver.
module basalt_rx_tb;

    // LIMITS
    localparam int MAX_SAMPLES  = 65536;
    localparam int MAX_PACKETS  = 32;
    localparam int MAX_RESIDUAL = 256;
    localparam int MAX_FRAMES   = 256;
    localparam int MAX_RETURNS  = 16;
    localparam int SYMBOLS      = 248;
    localparam int HALF         = 8192;
    localparam int MAX_ERRORS   = 10;

    // REGISTER MAP
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] CTRL          = 12'h004;
    localparam logic [11:0] STATUS        = 12'h008;
    localparam logic [11:0] THRESHOLD     = 12'h00C;
    localparam logic [11:0] EST_DEADLINE  = 12'h010;
    localparam logic [11:0] PASS_CYCLES   = 12'h020;
    localparam logic [11:0] CANCEL_CYCLES = 12'h024;
    localparam logic [11:0] STEPS         = 12'h028;
    localparam logic [11:0] CANDIDATES    = 12'h02C;
    localparam logic [11:0] DROPPED       = 12'h030;
    localparam logic [11:0] MISSED        = 12'h034;
    localparam logic [11:0] SKIPPED       = 12'h038;
    localparam logic [11:0] REPORTS       = 12'h03C;
    localparam logic [11:0] OVERRUNS      = 12'h040;
    localparam logic [11:0] COUNT_CLEAR   = 12'h044;
    localparam logic [11:0] DBG_ADDR      = 12'h050;
    localparam logic [11:0] DBG_WDATA0    = 12'h054;
    localparam logic [11:0] DBG_WDATA1    = 12'h058;
    localparam logic [11:0] DBG_CTRL      = 12'h05C;
    localparam logic [11:0] DBG_RDATA0    = 12'h060;
    localparam logic [11:0] DBG_RDATA1    = 12'h064;

    localparam logic [31:0] ID_VALUE      = 32'h4252_0001;
    localparam int          IDLE           = 0;
    localparam int          OVERRUN        = 1;
    localparam int          PROTOCOL_ERROR = 2;
    localparam int          QUEUE_OVERFLOW = 3;
    localparam int          SATURATED      = 4;
    localparam int          DEBUG_BUSY     = 8;

    // A pass at 8 lanes reads 1,024 groups of 132 words. A packet reads three sweeps of at least 129 words and
    // 3,968 data words, then writes back 4,096. Contention may cost each of the two packet-side streams a detector
    // cycle per group.
    localparam int PASS_NO_STALL    = 135168;
    localparam int PASS_WITH_STALLS = 135182 + 2 * 1024;
    localparam int CANCEL_NO_STALL  = 3 * 129 + 3968 + 4096;
    localparam int CANCEL_LIMIT     = 9000;

    // Stepping B: the workload's figures, and the worst step, in which every packet-side access of 48 packets
    // costs the detector a cycle.
    localparam int WORKLOAD_PASS_B   = 135184;
    localparam int WORKLOAD_CANCEL_B = 8580;
    localparam int STEP_CYCLES       = 1600000;
    localparam int STEP_PACKETS      = 48;
    localparam int PACKET_SIDE_ACCESSES = 12550;   // estimator reads, canceller reads and write-backs of a packet

    // SOFT READY POLICIES
    localparam int READY_ALWAYS   = 0;
    localparam int READY_RANDOM   = 1;
    localparam int READY_WITHHOLD = 2;
    localparam int READY_THROTTLE = 3;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    bit          judging = 1'b0;      // the first reset has acted
    logic [7:0]  scan_out;
    logic        smp_valid = 1'b0;
    logic [15:0] smp_data = 16'h0000;
    logic        soft_valid;
    logic        soft_ready = 1'b0;
    logic [15:0] soft_data;
    logic        renc_valid = 1'b0;
    logic        renc_ready;
    logic [7:0]  renc_data = 8'h00;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic [63:0] rpt_data;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h000;
    logic [31:0] apb_pwdata = 32'h0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    basalt_rx dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .soft_valid  (soft_valid),
        .soft_ready  (soft_ready),
        .soft_data   (soft_data),
        .renc_valid  (renc_valid),
        .renc_ready  (renc_ready),
        .renc_data   (renc_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (rpt_ready),
        .rpt_data    (rpt_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    // CLOCKS
    real    clk_period  = 10.0;
    real    pclk_period = 20.0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // pclk runs 0.3 to 0.7% slow so that its phase drifts across every clk edge.
    initial begin
        pclk_period = 20.06 + 0.01 * ($urandom % 8);
        #(1.3 + 0.1 * ($urandom % 180));
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // VERDICT
    int    errors = 0;
    int    error_limit = MAX_ERRORS;
    string test_name = "workload";
    bit    stepping_b = 1'b0;        // +stepping=b: the expectations of stepping B

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %0.1f ns (clk cycle %0d): %s", $realtime, cycle, message);
        if (errors >= error_limit) begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
            $finish;
        end
    endfunction

    // Interface rules are reported at their first break only, so that one stuck signal does not end the run.
    bit rule_broken [0:15];

    function automatic void fail_rule(input int rule, input string message);
        if (!rule_broken[rule]) begin
            rule_broken[rule] = 1'b1;
            fail({message, " (reported once)"});
        end
    endfunction

    task automatic finish_run();
        repeat (4) @(posedge clk);
        $display("test %s: %0d frames, %0d reports, %0d errors, %0d clk cycles", test_name, frame_count, report_count,
                 errors, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
    endtask

    // CASE DATA
    string        case_folder = "tests/cases";
    string        case_name = "";
    int           n_samples = 0;
    int           n_packets = 0;
    int           n_residual = 0;
    logic [31:0]  case_threshold = 0;
    logic [31:0]  case_flags = 0;
    bit           exact = 1'b0;
    bit           first_only = 1'b0;  // only the first attempt of the case is expected exactly
    bit           retry_known = 1'b0; // one retry attempt is expected exactly, after the first attempts
    int           retry_packet = -1;
    int           retry_attempt = 0;
    bit           forced_pass = 1'b0; // the decoder stand-in passes every attempt with the case's bits
    int           first_clamp = 0;    // return whose cancellation is the first to clamp, 0 for none
    logic [31:0]  meta [0:5];
    logic [15:0]  samples [0:MAX_SAMPLES-1];
    logic [319:0] packets [0:MAX_PACKETS-1];
    logic [95:0]  estimates [0:MAX_PACKETS-1];
    logic [15:0]  soft_reference [0:MAX_PACKETS*SYMBOLS-1];
    logic [79:0]  residual [0:MAX_RESIDUAL-1];

    task automatic load_case(input string name);
        string folder;
        folder = {case_folder, "/", name};
        case_name = name;
        for (int i = 0; i < 6; i++)
            meta[i] = 32'hFFFF_FFFF;
        $readmemh({folder, "/meta.hex"}, meta);
        n_samples = int'(meta[0]);
        n_packets = int'(meta[1]);
        case_threshold = meta[2];
        case_flags = meta[3];
        n_residual = case_flags[1] ? int'(meta[4]) : 0;
        if (meta[0] > MAX_SAMPLES || meta[1] > MAX_PACKETS || (case_flags[1] && meta[4] > MAX_RESIDUAL)) begin
            fail($sformatf("case %s cannot be read: meta.hex holds %h %h %h %h %h", name, meta[0], meta[1], meta[2],
                           meta[3], meta[4]));
            finish_run();
        end
        $readmemh({folder, "/samples.hex"}, samples);
        if (n_packets > 0) begin
            $readmemh({folder, "/packets.hex"}, packets);
            $readmemh({folder, "/estimates.hex"}, estimates);
            $readmemh({folder, "/soft.hex"}, soft_reference);
        end
        if (n_residual > 0)
            $readmemh({folder, "/residual.hex"}, residual);
        first_only = case_flags[2];
        forced_pass = case_flags[4];
        first_clamp = meta[5] == 32'hFFFF_FFFF ? 0 : int'(meta[5]);
        exact = case_flags[0] || n_packets == 1 || first_only;
        retry_known = case_flags[3] && n_packets > 0 && n_packets < MAX_PACKETS;
        retry_packet = retry_known ? int'(estimates[n_packets][7:0]) : -1;
        retry_attempt = retry_known ? int'(estimates[n_packets][9:8]) : 0;
        if (case_flags[3] && (!retry_known || retry_packet >= n_packets || retry_attempt < 2))
            fail($sformatf("case %s names no retry that can be checked: %h", name, estimates[n_packets]));
        $display("case %s: %0d samples, %0d packets, threshold %0h, flags %0h", name, n_samples, n_packets,
                 case_threshold, case_flags);
    endtask

    function automatic bit exact_packet(input int p);
        return exact && p >= 0 && (!first_only || p == 0);
    endfunction

    function automatic int packet_start(input int p);
        return int'(packets[p][319:288]);
    endfunction

    function automatic int packet_doppler(input int p);
        return $signed(packets[p][287:256]);
    endfunction

    function automatic int packet_amplitude(input int p);
        return int'(packets[p][255:248]);
    endfunction

    function automatic int ring_distance(input int a, input int b);
        int d;
        d = (a - b) & 16383;
        return d > 8192 ? 16384 - d : d;
    endfunction

    // SAMPLE FEED
    bit     feed_on = 1'b0;
    int     feed_next = 0;          // samples sent since the enable
    int     feed_limit = 0;
    int     feed_gap = 2;
    int     feed_wait = 0;
    longint step_cycle [0:15];
    int     stalls_since_step = 0;  // soft words held back since the last step

    // A bare preamble (I only, 128 chips of two samples, amplitude in sample units) that takes the place of the
    // case's samples from overlay_start on; none while overlay_start is negative.
    int           overlay_start = -1;
    int           overlay_amplitude = 0;
    logic [127:0] overlay_negative;     // chips of -1, from the LFSR at state 1

    initial begin
        logic [12:0] lfsr;
        lfsr = 13'd1;
        for (int k = 0; k < 128; k++) begin
            overlay_negative[k] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[1] ^ lfsr[3] ^ lfsr[4], lfsr[12:1]};
        end
    end

    function automatic logic [15:0] sample_at(input int index);
        if (overlay_start >= 0 && index >= overlay_start && index < overlay_start + 256)
            return {8'(overlay_negative[(index - overlay_start) / 2] ? -overlay_amplitude : overlay_amplitude), 8'h00};
        return index < n_samples ? samples[index] : 16'h0000;
    endfunction

    function automatic int steps_now();
        return feed_next / HALF;
    endfunction

    always @(posedge clk) begin
        smp_valid <= 1'b0;
        if (feed_wait > 0)
            feed_wait--;
        else if (feed_on && rst_n && feed_next < feed_limit) begin
            smp_valid <= 1'b1;
            smp_data <= sample_at(feed_next);
            feed_next++;
            feed_wait = feed_gap - 1;
            if (feed_next % HALF == 0 && feed_next / HALF < 16) begin
                step_cycle[feed_next / HALF] = cycle;
                stalls_since_step = 0;
            end
        end
    end

    // DECODER MODEL SETTINGS
    int soft_policy = READY_ALWAYS;
    int soft_ready_percent = 100;
    int soft_withhold_from = 124;   // with READY_WITHHOLD: words of a frame taken while a return is pending
    int soft_hold_from = -1;        // soft_ready stays low from this word of a frame on
    int soft_throttle = 24;         // with READY_THROTTLE: soft_ready is high in one cycle of this many
    int decoder_latency = 200;
    int hold_packet = -1;           // returns of this packet wait for release_returns()
    int renc_gap_percent = 0;
    int returns_allowed = -1;       // returns the model may still start, negative for any number
    int rpt_ready_percent = 100;
    int est_deadline = 4096;        // the value programmed into EST_DEADLINE

    // FRAME RECORDS
    typedef struct {
        int          slot;
        int          tag;
        longint      header_cycle;  // soft_valid first seen with this header
        longint      last_cycle;    // last soft word taken
        longint      return_cycle;  // return header taken
        longint      report_cycle;
        int          header_steps;
        bit          step_unsure;   // dispatch may lie in the step before header_steps
        int          packet;        // best match, -1 for no packet
        int          wrong;         // hard decisions that differ from that packet
        bit          pass;
        bit          first;         // first attempt of its packet since the enable
        bit          complete;
        bit          returned;
        bit          reported;
        bit          lost;          // cut off by a core reset
        bit          retry;         // the retry attempt that the case gives exactly
        logic [15:0] last_symbol;
        logic [63:0] report;
    } frame_t;

    frame_t frames [0:MAX_FRAMES-1];
    int     frame_count = 0;
    int     report_count = 0;
    int     outstanding = 0;
    int     last_tag = -1;
    int     next_first = 0;
    bit     packet_seen [0:MAX_PACKETS-1];
    bit     packet_decoded [0:MAX_PACKETS-1];
    int     packet_failures [0:MAX_PACKETS-1];
    int     packet_reports [0:MAX_PACKETS-1];
    int     packet_frames [0:MAX_PACKETS-1];
    int     retry_reports = 0;       // reports of the exact retry attempt
    int     packet_attempts [0:MAX_PACKETS-1][0:7];
    bit     packet_outcomes [0:MAX_PACKETS-1][0:7];
    int     decoded_packets = 0;
    int     step_base = 0;
    bit     step_base_known = 1'b0;
    bit     step_checks = 1'b1;
    longint cancel_bound = 0;        // largest estimate-plus-cancel time the ports allow
    longint cancel_floor = 0;        // longest soft frame of a cancelled packet

    function automatic void clear_packets();
        for (int p = 0; p < MAX_PACKETS; p++) begin
            packet_seen[p] = 1'b0;
            packet_decoded[p] = 1'b0;
            packet_failures[p] = 0;
            packet_reports[p] = 0;
            packet_frames[p] = 0;
        end
        retry_reports = 0;
        decoded_packets = 0;
        next_first = 0;
        step_base_known = 1'b0;
    endfunction

    // DECODER MODEL, SOFT SYMBOL SIDE
    int          soft_words = 0;
    logic [15:0] soft_frame [0:SYMBOLS];
    longint      header_seen = -1;
    int          header_seen_steps = 0;
    bit          header_seen_unsure = 1'b0;
    int          current_frame = -1;

    // RETURN QUEUE
    int           return_frame [0:MAX_RETURNS-1];
    longint       return_due [0:MAX_RETURNS-1];
    logic [255:0] return_bytes [0:MAX_RETURNS-1];
    int           return_head = 0;
    int           return_count = 0;
    int           return_byte = 0;
    int           return_source = 0;      // 0 none, 1 queue head, 2 injected
    bit           inject_armed = 1'b0;
    logic [255:0] inject_bytes = '0;
    int           injected_done = 0;

    function automatic void open_frame(input logic [15:0] header);
        int f;
        if (frame_count >= MAX_FRAMES) begin
            fail("more soft frames than the bench records");
            return;
        end
        f = frame_count;
        frame_count++;
        current_frame = f;
        frames[f].slot = int'(header[5:4]);
        frames[f].tag = int'(header[3:0]);
        frames[f].header_cycle = header_seen;
        frames[f].header_steps = header_seen_steps;
        frames[f].step_unsure = header_seen_unsure;
        frames[f].last_cycle = 0;
        frames[f].return_cycle = 0;
        frames[f].report_cycle = 0;
        frames[f].packet = -1;
        frames[f].wrong = SYMBOLS;
        frames[f].pass = 1'b0;
        frames[f].first = 1'b0;
        frames[f].complete = 1'b0;
        frames[f].returned = 1'b0;
        frames[f].reported = 1'b0;
        frames[f].lost = 1'b0;
        frames[f].retry = 1'b0;
        frames[f].last_symbol = 16'h0;
        frames[f].report = 64'h0;
        header_seen = -1;
        if (header[15:6] != 10'b0)
            fail($sformatf("soft header %04h has bits 15:6 set", header));
        // A slot is free once its report has entered the report path, which may be before rpt_ready takes it.
        for (int g = 0; g < f; g++)
            if (!frames[g].reported && !frames[g].lost && !frames[g].returned && frames[g].slot == frames[f].slot)
                fail($sformatf("soft header names slot %0d, which frame %0d still holds (no return yet)",
                               frames[f].slot, g));
        if (outstanding >= 4)
            fail("a fifth packet was dispatched while four slots were in use");
        if (last_tag >= 0 && frames[f].tag != ((last_tag + 1) & 15))
            fail($sformatf("sequence tag %0d follows tag %0d", frames[f].tag, last_tag));
        last_tag = frames[f].tag;
        outstanding++;
    endfunction

    function automatic void close_frame();
        int           f;
        int           best;
        int           best_wrong;
        int           wrong;
        int           mismatches;
        logic [247:0] decisions;
        logic [255:0] payload;
        f = current_frame;
        if (f < 0)
            return;
        for (int i = 0; i < SYMBOLS; i++)
            decisions[i] = soft_frame[i + 1][15];
        best = -1;
        best_wrong = SYMBOLS + 1;
        for (int p = 0; p < n_packets; p++) begin
            wrong = $countones(decisions ^ packets[p][247:0]);
            if (wrong < best_wrong) begin
                best = p;
                best_wrong = wrong;
            end
        end
        // A frame that is not within 80 decisions of a packet is a false candidate.
        frames[f].packet = best_wrong < 80 ? best : -1;
        if (forced_pass)
            frames[f].packet = next_first < n_packets ? next_first : -1;
        frames[f].wrong = best_wrong;
        frames[f].pass = best >= 0 && best_wrong <= 12;
        frames[f].last_cycle = cycle;
        frames[f].last_symbol = soft_frame[SYMBOLS];
        frames[f].complete = 1'b1;

        // Where the case gives the dispatch order and has no false candidates, a frame that is not a retry is
        // the next packet's first attempt, however badly it matches. A first-only case gives packet 0 alone.
        if (exact && (case_flags[0] || (first_only && next_first == 0)) && next_first < n_packets &&
            !(frames[f].packet >= 0 && packet_seen[frames[f].packet])) begin
            if (frames[f].packet != next_first)
                fail($sformatf("frame %0d matches packet %0d with %0d wrong decisions, where packet %0d was due", f,
                               frames[f].packet, best_wrong, next_first));
            frames[f].packet = next_first;
        end
        if (frames[f].packet >= 0 && !packet_seen[frames[f].packet]) begin
            packet_seen[frames[f].packet] = 1'b1;
            frames[f].first = 1'b1;
            if (exact_packet(frames[f].packet)) begin
                mismatches = 0;
                for (int i = 0; i < SYMBOLS; i++)
                    if (soft_frame[i + 1] !== soft_reference[frames[f].packet * SYMBOLS + i]) begin
                        if (mismatches == 0)
                            fail($sformatf("packet %0d soft symbol %0d is %04h, expected %04h", frames[f].packet, i,
                                           soft_frame[i + 1], soft_reference[frames[f].packet * SYMBOLS + i]));
                        mismatches++;
                    end
                if (mismatches > 0)
                    $display("packet %0d: %0d of %0d soft symbols differ", frames[f].packet, mismatches, SYMBOLS);
            end
            next_first = frames[f].packet + 1;
        end
        if (frames[f].packet >= 0) begin
            packet_frames[frames[f].packet]++;
            if (retry_known && frames[f].packet == retry_packet && packet_frames[retry_packet] == retry_attempt) begin
                frames[f].retry = 1'b1;
                mismatches = 0;
                for (int i = 0; i < SYMBOLS; i++)
                    if (soft_frame[i + 1] !== soft_reference[n_packets * SYMBOLS + i]) begin
                        if (mismatches == 0)
                            fail($sformatf("packet %0d attempt %0d soft symbol %0d is %04h, expected %04h",
                                           retry_packet, retry_attempt, i, soft_frame[i + 1],
                                           soft_reference[n_packets * SYMBOLS + i]));
                        mismatches++;
                    end
                if (mismatches > 0)
                    $display("packet %0d attempt %0d: %0d of %0d soft symbols differ", retry_packet, retry_attempt,
                             mismatches, SYMBOLS);
            end
        end
        if (forced_pass && frames[f].packet >= 0) begin
            best = frames[f].packet;
            frames[f].pass = 1'b1;
        end
        $display("frame %0d: slot %0d tag %0d, packet %0d with %0d wrong decisions, %s", f, frames[f].slot,
                 frames[f].tag, frames[f].packet, best_wrong, frames[f].pass ? "pass" : "fail");

        payload[7:0] = {frames[f].slot[1:0], frames[f].tag[3:0], frames[f].pass, 1'b0};
        payload[255:8] = frames[f].pass ? packets[best][247:0] : decisions;
        if (return_count >= MAX_RETURNS)
            fail("decoder model return queue overflow");
        else begin
            return_frame[(return_head + return_count) % MAX_RETURNS] = f;
            return_due[(return_head + return_count) % MAX_RETURNS] =
                frames[f].packet >= 0 && frames[f].packet == hold_packet ? longint'(1) << 62 : cycle + decoder_latency;
            return_bytes[(return_head + return_count) % MAX_RETURNS] = payload;
            return_count++;
        end
        current_frame = -1;
    endfunction

    // Offers the oldest held return at once.
    function automatic void release_return();
        if (return_count > 0)
            return_due[return_head] = cycle;
    endfunction

    function automatic void release_returns();
        for (int i = 0; i < return_count; i++)
            return_due[(return_head + i) % MAX_RETURNS] = cycle;
    endfunction

    function automatic bit soft_ready_next();
        if (soft_hold_from >= 0 && soft_words >= soft_hold_from)
            return 1'b0;
        case (soft_policy)
            READY_RANDOM:   return ($urandom % 100) < soft_ready_percent;
            READY_WITHHOLD: return !(return_count > 0 && soft_words >= soft_withhold_from);
            READY_THROTTLE: return cycle % soft_throttle == 0;
            default:        return 1'b1;
        endcase
    endfunction

    // The decoder's stream logic is reset with rst_n, as the integration requires.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_ready <= 1'b0;
            soft_words = 0;
            header_seen = -1;
            current_frame = -1;
        end else if (judging) begin
            if (soft_valid && soft_words == 0 && header_seen < 0) begin
                header_seen = cycle;
                header_seen_steps = steps_now();
                header_seen_unsure = steps_now() > 0 &&
                    cycle - step_cycle[steps_now()] < est_deadline + 1024 + stalls_since_step;
            end
            if (soft_valid && !soft_ready)
                stalls_since_step++;
            if (soft_valid && soft_ready) begin
                soft_frame[soft_words] = soft_data;
                if (soft_words == 0)
                    open_frame(soft_data);
                soft_words++;
                if (soft_words == SYMBOLS + 1) begin
                    close_frame();
                    soft_words = 0;
                end
            end
            soft_ready <= soft_ready_next();
        end
    end

    // DECODER MODEL, RETURN SIDE
    function automatic logic [7:0] return_byte_value();
        logic [255:0] payload;
        payload = return_source == 2 ? inject_bytes : return_bytes[return_head];
        return payload[8 * return_byte +: 8];
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            renc_valid <= 1'b0;
            return_head = 0;
            return_count = 0;
            return_byte = 0;
            return_source = 0;
        end else if (judging) begin
            if (renc_valid && renc_ready) begin
                if (return_byte == 0 && return_source == 1) begin
                    frames[return_frame[return_head]].returned = 1'b1;
                    frames[return_frame[return_head]].return_cycle = cycle;
                end
                return_byte++;
                if (return_byte == 32) begin
                    if (return_source == 1) begin
                        return_head = (return_head + 1) % MAX_RETURNS;
                        return_count--;
                    end else begin
                        inject_armed = 1'b0;
                        injected_done++;
                    end
                    return_byte = 0;
                    return_source = 0;
                end
            end
            if (renc_valid && !renc_ready)
                renc_valid <= 1'b1;
            else begin
                if (return_source == 0) begin
                    if (inject_armed)
                        return_source = 2;
                    else if (return_count > 0 && cycle >= return_due[return_head] && returns_allowed != 0) begin
                        return_source = 1;
                        if (returns_allowed > 0)
                            returns_allowed--;
                    end
                end
                if (return_source != 0 && ($urandom % 100) >= renc_gap_percent) begin
                    renc_valid <= 1'b1;
                    renc_data <= return_byte_value();
                end else
                    renc_valid <= 1'b0;
            end
        end
    end

    always @(negedge rst_n) begin
        for (int f = 0; f < frame_count; f++)
            if (!frames[f].reported && !frames[f].lost)
                frames[f].lost = 1'b1;
        outstanding = 0;
        last_tag = -1;
        clear_packets();
    end

    // REPORTS
    bit rpt_hold = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rpt_ready <= 1'b0;
        else if (judging) begin
            if (rpt_valid && rpt_ready)
                check_report(rpt_data);
            rpt_ready <= !rpt_hold && ($urandom % 100) < rpt_ready_percent;
        end
    end

    function automatic void check_report(input logic [63:0] r);
        int  f;
        int  p;
        int  slot;
        int  tag;
        int  attempt;
        int  expected_step;
        int  steps;
        bit  decoded;
        bit  truncated;
        bit  cancelled;
        real hz;
        report_count++;
        slot = int'(r[45:44]);
        tag = int'(r[49:46]);
        attempt = int'(r[43:42]);
        decoded = r[41];
        truncated = r[40];
        cancelled = r[39];
        steps = steps_now();
        $display("report %016h: position %0d tag %0d slot %0d attempt %0d decoded %0d truncated %0d cancelled %0d step %0d",
                 r, r[63:50], tag, slot, attempt, decoded, truncated, cancelled, r[38:36]);

        // Fields
        if (r[35:32] != 4'b0)
            fail($sformatf("report %016h has bits 35:32 set", r));
        if (attempt < 1)
            fail($sformatf("report %016h has attempt 0", r));
        if (cancelled && !decoded)
            fail($sformatf("report %016h is cancelled but not decoded", r));

        // The frame it answers
        f = -1;
        for (int g = 0; g < frame_count && f < 0; g++)
            if (!frames[g].reported && !frames[g].lost && frames[g].slot == slot && frames[g].tag == tag)
                f = g;
        if (f < 0) begin
            fail($sformatf("report %016h names slot %0d tag %0d, which no soft frame in flight carries", r, slot, tag));
            return;
        end
        frames[f].reported = 1'b1;
        frames[f].report = r;
        frames[f].report_cycle = cycle;
        outstanding--;
        if (!frames[f].returned) begin
            fail($sformatf("report for frame %0d came before its return was taken", f));
            return;
        end
        if (decoded != frames[f].pass)
            fail($sformatf("report decoded flag %0d, but the decoder returned %s for frame %0d", decoded,
                           frames[f].pass ? "pass" : "fail", f));

        // Step at dispatch and clipping
        if (step_checks) begin
            if (!step_base_known && !frames[f].step_unsure) begin
                step_base = (int'(r[38:36]) - frames[f].header_steps) & 7;
                step_base_known = 1'b1;
            end else if (step_base_known) begin
                expected_step = (frames[f].header_steps + step_base) & 7;
                if (int'(r[38:36]) != expected_step &&
                    !(frames[f].step_unsure && int'(r[38:36]) == ((expected_step + 7) & 7)))
                    fail($sformatf("report step %0d, expected %0d for frame %0d", r[38:36], expected_step, f));
            end
            if (decoded && !cancelled && steps == frames[f].header_steps && !frames[f].step_unsure)
                fail($sformatf("frame %0d decoded in the step of its dispatch but its report is not cancelled", f));
            if (cancelled && steps >= frames[f].header_steps + 3)
                fail($sformatf("frame %0d was cancelled two steps after its dispatch", f));
            if (truncated && (frames[f].header_steps == steps_at_cycle(frames[f].last_cycle) && !frames[f].step_unsure))
                fail($sformatf("frame %0d is reported truncated, but no step began while it was sent", f));
        end
        if (truncated && frames[f].last_symbol != 16'h0)
            fail($sformatf("frame %0d is truncated but its last soft symbol is %04h, not zero", f,
                           frames[f].last_symbol));

        // Against the packet it carried
        p = frames[f].packet;
        if (p >= 0) begin
            if (packet_reports[p] < 8) begin
                packet_attempts[p][packet_reports[p]] = attempt;
                packet_outcomes[p][packet_reports[p]] = decoded;
            end
            packet_reports[p]++;
            if (attempt > packet_failures[p] + 1)
                fail($sformatf("packet %0d reported attempt %0d after %0d failed attempts", p, attempt,
                               packet_failures[p]));
            if (decoded) begin
                if (ring_distance(int'(r[63:50]), packet_start(p) & 16383) > 2)
                    fail($sformatf("packet %0d reported at ring position %0d, its start is %0d", p, r[63:50],
                                   packet_start(p) & 16383));
                // The packets of a first-only case overlap, so only the exact one is held to its Doppler
                // and amplitude.
                hz = $itor($signed(r[31:16])) * 7.8125;
                if ((!first_only || p == 0) && (hz - packet_doppler(p) > 500.0 || packet_doppler(p) - hz > 500.0))
                    fail($sformatf("packet %0d reported at %0.1f Hz, its Doppler is %0d Hz", p, hz, packet_doppler(p)));
                if ((!first_only || p == 0) &&
                    (int'(r[15:0]) * 2 < 64 * packet_amplitude(p) || int'(r[15:0]) > 128 * packet_amplitude(p)))
                    fail($sformatf("packet %0d reported with amplitude %0d, its amplitude is %0d (x64 %0d)", p,
                                   r[15:0], packet_amplitude(p), 64 * packet_amplitude(p)));
                if (!packet_decoded[p])
                    decoded_packets++;
                packet_decoded[p] = 1'b1;
            end else
                packet_failures[p]++;
            if (exact_packet(p) && frames[f].first) begin
                if (r[63:50] != estimates[p][95:82])
                    fail($sformatf("packet %0d position %0d, estimates give %0d", p, r[63:50], estimates[p][95:82]));
                if (r[31:16] != estimates[p][81:66])
                    fail($sformatf("packet %0d frequency field %04h, estimates give f %06h", p, r[31:16],
                                   estimates[p][81:58]));
                if (r[15:0] != estimates[p][41:26])
                    fail($sformatf("packet %0d amplitude %0d, estimates give %0d", p, r[15:0], estimates[p][41:26]));
            end
            if (frames[f].retry) begin
                retry_reports++;
                if (attempt != retry_attempt)
                    fail($sformatf("packet %0d retry reported as attempt %0d, expected %0d", p, attempt,
                                   retry_attempt));
                if (r[63:50] != estimates[n_packets][95:82])
                    fail($sformatf("packet %0d attempt %0d position %0d, estimates give %0d", p, retry_attempt,
                                   r[63:50], estimates[n_packets][95:82]));
                if (r[31:16] != estimates[n_packets][81:66])
                    fail($sformatf("packet %0d attempt %0d frequency field %04h, estimates give f %06h", p,
                                   retry_attempt, r[31:16], estimates[n_packets][81:58]));
                if (r[15:0] != estimates[n_packets][41:26])
                    fail($sformatf("packet %0d attempt %0d amplitude %0d, estimates give %0d", p, retry_attempt,
                                   r[15:0], estimates[n_packets][41:26]));
            end
            if (decoded && !frames[f].returned)
                fail("decoded report before the return");
            if (decoded && steps == frames[f].header_steps &&
                frames[f].header_cycle - step_cycle[frames[f].header_steps] > 1024) begin
                if (frames[f].return_cycle > frames[f].last_cycle) begin
                    longint bound;
                    bound = (cycle - frames[f].header_cycle) - (frames[f].return_cycle - frames[f].last_cycle) + 512;
                    if (bound > cancel_bound)
                        cancel_bound = bound;
                    if (frames[f].last_cycle - frames[f].header_cycle > cancel_floor)
                        cancel_floor = frames[f].last_cycle - frames[f].header_cycle;
                end
            end
        end
    endfunction

    function automatic int steps_at_cycle(input longint when);
        int steps;
        steps = 0;
        for (int k = 1; k <= steps_now() && k < 16; k++)
            if (step_cycle[k] <= when)
                steps = k;
        return steps;
    endfunction

    // INTERFACE RULES
    int          core_release_edges = 2;
    bit          soft_waiting = 1'b0;
    logic [15:0] soft_waiting_data = 16'h0;
    bit          rpt_waiting = 1'b0;
    logic [63:0] rpt_waiting_data = 64'h0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_release_edges = 0;
        else if (core_release_edges < 2)
            core_release_edges++;
    end

    // Outputs behind a reset stay low from the assertion to the second clk edge after the release.
    always @(negedge clk) begin
        if (judging && (!rst_n || core_release_edges < 2)) begin
            if (soft_valid !== 1'b0)
                fail_rule(0, "soft_valid is not low during the core reset");
            if (renc_ready !== 1'b0)
                fail_rule(1, "renc_ready is not low during the core reset");
            if (rpt_valid !== 1'b0)
                fail_rule(2, "rpt_valid is not low during the core reset");
        end
    end

    always @(negedge pclk) begin
        if (judging && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
            fail_rule(3, "apb_pready or apb_pslverr is not low during the APB reset");
    end

    // A valid word stays, unchanged, until it is taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_waiting = 1'b0;
            rpt_waiting = 1'b0;
        end else if (judging) begin
            if (soft_waiting && (soft_valid !== 1'b1 || soft_data !== soft_waiting_data))
                fail_rule(4, "soft_valid withdrawn or soft_data changed before soft_ready");
            if (rpt_waiting && (rpt_valid !== 1'b1 || rpt_data !== rpt_waiting_data))
                fail_rule(5, "rpt_valid withdrawn or rpt_data changed before rpt_ready");
            if (soft_valid === 1'bx || rpt_valid === 1'bx || renc_ready === 1'bx)
                fail_rule(6, "a stream valid or ready is unknown after reset");
            soft_waiting = soft_valid && !soft_ready;
            soft_waiting_data = soft_data;
            rpt_waiting = rpt_valid && !rpt_ready;
            rpt_waiting_data = rpt_data;
        end
    end

    // APB MASTER
    int presetn_falls = 0;

    always @(negedge presetn)
        presetn_falls++;

    // The transfer is abandoned when presetn falls, as the master is reset with the bridge.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit at_once,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
        int falls;
        int waited;
        falls = presetn_falls;
        waited = 0;
        completed = 1'b0;
        slverr = 1'b0;
        rdata = 32'h0;
        if (!at_once) begin
            @(posedge pclk);
            #1;
        end
        if (!presetn || falls != presetn_falls)
            return;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(posedge pclk);
        #1;
        if (falls != presetn_falls)
            return;
        apb_penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (falls != presetn_falls)
                return;
            if (apb_pready) begin
                rdata = apb_prdata;
                slverr = apb_pslverr;
                completed = 1'b1;
                #1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
            waited++;
            if (waited > 200) begin
                fail($sformatf("APB %s of 0x%03h got no pready in 200 pclk cycles", write ? "write" : "read",
                               address));
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        bit slverr;
        bit completed;
        apb_access(1'b0, address, 32'h0, 1'b0, value, slverr, completed);
        if (!completed)
            fail($sformatf("read of 0x%03h did not complete", address));
        else if (slverr)
            fail($sformatf("read of 0x%03h completed with PSLVERR", address));
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] ignored;
        bit          slverr;
        bit          completed;
        apb_access(1'b1, address, value, 1'b0, ignored, slverr, completed);
        if (!completed)
            fail($sformatf("write of 0x%03h did not complete", address));
        else if (slverr)
            fail($sformatf("write of %08h to 0x%03h completed with PSLVERR", value, address));
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s (0x%03h) reads %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input string what);
        logic [31:0] value;
        bit          slverr;
        bit          completed;
        apb_access(write, address, wdata, 1'b0, value, slverr, completed);
        if (!completed || !slverr)
            fail($sformatf("%s: %s of 0x%03h completed without PSLVERR", what, write ? "write" : "read", address));
        else if (!write && value !== 32'h0)
            fail($sformatf("%s: refused read of 0x%03h returned %08h, not 0", what, address, value));
    endtask

    // SATURATED is reserved in the base, and in stepping B only a clamping subtract sets it.
    bit saturation_allowed = 1'b0;

    task automatic read_status(output logic [31:0] status);
        reg_read(STATUS, status);
        if (status[SATURATED] && !(stepping_b && saturation_allowed))
            fail($sformatf("STATUS %08h has SATURATED set%s", status,
                           stepping_b ? " before any subtract clamped" : ", a reserved bit in the base"));
    endtask

    task automatic wait_idle(input int max_cycles);
        logic [31:0] status;
        longint      limit;
        limit = cycle + max_cycles;
        forever begin
            read_status(status);
            if (status[IDLE])
                return;
            if (cycle > limit) begin
                fail($sformatf("STATUS.IDLE still 0 after %0d cycles (STATUS %08h)", max_cycles, status));
                return;
            end
            repeat (64) @(posedge clk);
        end
    endtask

    // DEBUG WINDOW
    task automatic debug_wait(input longint started);
        logic [31:0] status;
        longint      asked;
        for (int poll = 0; poll < 32; poll++) begin
            asked = cycle;
            read_status(status);
            if (!status[DEBUG_BUSY])
                return;
            if (asked - started > 16)
                fail($sformatf("DEBUG_BUSY still high %0d cycles after the access was started", asked - started));
        end
        fail("DEBUG_BUSY never fell");
    endtask

    task automatic debug_write(input int bank, input int address, input logic [63:0] value);
        reg_write(DBG_ADDR, {12'h0, 4'(bank), 6'h0, 10'(address)});
        reg_write(DBG_WDATA0, value[31:0]);
        reg_write(DBG_WDATA1, value[63:32]);
        reg_write(DBG_CTRL, 32'h2);
        debug_wait(cycle);
    endtask

    task automatic debug_read(input int bank, input int address, output logic [63:0] value);
        reg_write(DBG_ADDR, {12'h0, 4'(bank), 6'h0, 10'(address)});
        reg_write(DBG_CTRL, 32'h1);
        debug_wait(cycle);
        reg_read(DBG_RDATA0, value[31:0]);
        reg_read(DBG_RDATA1, value[63:32]);
    endtask

    task automatic residual_read(input int word, output logic [63:0] value);
        debug_read(word & 7, (word >> 3) & 1023, value);
    endtask

    task automatic residual_write(input int word, input logic [63:0] value);
        debug_write(word & 7, (word >> 3) & 1023, value);
    endtask

    // Expected residual word of freshly seeded samples, each component scaled by 64.
    function automatic logic [63:0] seeded_word(input int first);
        logic [15:0] low;
        logic [15:0] high;
        low = sample_at(first);
        high = sample_at(first + 1);
        return {{{8{high[15]}}, high[15:8]} << 6, {{8{high[7]}}, high[7:0]} << 6,
                {{8{low[15]}}, low[15:8]} << 6, {{8{low[7]}}, low[7:0]} << 6};
    endfunction

    // Writes a bare preamble (I only, amplitude in quantized units) at an even ring position, chip by chip.
    task automatic inject_preamble(input int position, input int chips, input int amplitude);
        logic [12:0] lfsr;
        logic [15:0] value;
        lfsr = 13'd1;
        for (int k = 0; k < chips; k++) begin
            value = 16'(lfsr[0] ? -amplitude * 64 : amplitude * 64);
            residual_write((position / 2 + k) & 8191, {value, 16'h0, value, 16'h0});
            lfsr = {lfsr[0] ^ lfsr[1] ^ lfsr[3] ^ lfsr[4], lfsr[12:1]};
        end
    endtask

    // RESETS AND ENABLE
    // Both resets stay released for a few cycles first, so that the synchronizers' outputs rise from any start
    // state and then fall: a flop on a closed clock gate is cleared only by that falling edge in simulation.
    task automatic power_on();
        repeat (4) @(posedge pclk);
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (2) @(posedge clk);
        judging = 1'b1;
        repeat (11) @(posedge pclk);
        #3;
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);
        reg_check(ID, ID_VALUE, "ID");
    endtask

    task automatic enable_receiver();
        reg_write(CTRL, 32'h1);
        feed_next = 0;
        feed_wait = 0;
        step_cycle[0] = cycle;
        clear_packets();
        feed_on = 1'b1;
    endtask

    task automatic disable_receiver();
        reg_write(CTRL, 32'h0);
        feed_on = 1'b0;
    endtask

    task automatic program_case();
        if (case_threshold != 0)
            reg_write(THRESHOLD, case_threshold);
    endtask

    task automatic set_deadline(input int cycles);
        reg_write(EST_DEADLINE, cycles);
        est_deadline = cycles;
    endtask

    // A directed run that follows the main test starts from the decoder model's and the checks' first settings,
    // with its own frame and report counts.
    task automatic bench_defaults();
        frame_count = 0;
        report_count = 0;
        soft_policy = READY_ALWAYS;
        soft_ready_percent = 100;
        soft_withhold_from = 124;
        soft_hold_from = -1;
        soft_throttle = 24;
        decoder_latency = 200;
        hold_packet = -1;
        renc_gap_percent = 0;
        returns_allowed = -1;
        rpt_ready_percent = 100;
        est_deadline = 4096;
        exact = 1'b0;
        step_checks = 1'b1;
        saturation_allowed = 1'b0;
        inject_armed = 1'b0;
        feed_limit = 0;
    endtask

    // Asserts rst_n alone for length_ns, at any phase of both clocks.
    task automatic core_reset(input real length_ns);
        feed_on = 1'b0;
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // WAITS
    task automatic wait_samples(input int count, input int max_cycles);
        longint limit;
        limit = cycle + max_cycles;
        while (feed_next < count) begin
            @(posedge clk);
            if (cycle > limit) begin
                fail($sformatf("only %0d of %0d samples were sent", feed_next, count));
                return;
            end
        end
    endtask

    task automatic wait_decoded(input int count, input int max_cycles);
        longint limit;
        limit = cycle + max_cycles;
        while (decoded_packets < count) begin
            @(posedge clk);
            if (cycle > limit) begin
                fail($sformatf("%0d of %0d packets decoded after %0d cycles", decoded_packets, count, max_cycles));
                return;
            end
        end
    endtask

    task automatic wait_reported(input int max_cycles);
        longint limit;
        limit = cycle + max_cycles;
        while (outstanding > 0) begin
            @(posedge clk);
            if (cycle > limit) begin
                fail($sformatf("%0d soft frames still have no report", outstanding));
                return;
            end
        end
    endtask

    task automatic check_counter(input logic [11:0] address, input string name, input int low, input int high);
        logic [31:0] value;
        reg_read(address, value);
        if (int'(value) < low || int'(value) > high)
            fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
    endtask

    task automatic check_sticky_clear();
        logic [31:0] status;
        read_status(status);
        if (status[OVERRUN] || status[PROTOCOL_ERROR] || status[QUEUE_OVERFLOW])
            fail($sformatf("STATUS %08h shows a sticky error", status));
    endtask

    task automatic show_registers();
        logic [31:0] value;
        string       line;
        line = "registers:";
        for (logic [11:0] address = STATUS; address <= OVERRUNS; address += 4)
            if (address <= EST_DEADLINE || address >= PASS_CYCLES) begin
                reg_read(address, value);
                line = {line, $sformatf(" %03h=%0h", address, value)};
            end
        $display("%s", line);
    endtask

    task automatic drain_and_stop(input int max_cycles);
        disable_receiver();
        wait_idle(max_cycles);
        wait_reported(2000);
    endtask

    // TESTS

    // Sustained traffic over one whole detection pass, with the throughput figures.
    task automatic test_workload();
        logic [31:0] value;
        logic [31:0] pass_cycles;
        logic [31:0] cancel_cycles;
        longint      zero_read;
        longint      first_nonzero;
        longint      asked;
        longint      limit;
        longint      low;
        longint      high;
        longint      step_cycles;

        load_case(case_name == "" ? "workload" : case_name);
        power_on();
        program_case();
        decoder_latency = 1500;
        enable_receiver();
        feed_limit = n_samples;

        // PASS OVER THE OLDER HALF
        wait_samples(2 * HALF, 200000);
        zero_read = step_cycle[2];
        first_nonzero = 0;
        pass_cycles = 0;
        limit = cycle + 400000;
        while ((pass_cycles == 0 || decoded_packets < n_packets) && cycle < limit) begin
            repeat (400) @(posedge clk);
            if (pass_cycles == 0) begin
                asked = cycle;
                reg_read(PASS_CYCLES, value);
                if (value == 0)
                    zero_read = asked;
                else begin
                    pass_cycles = value;
                    first_nonzero = cycle;
                end
            end
        end
        if (pass_cycles == 0)
            fail("PASS_CYCLES still 0: no detection pass completed");
        if (decoded_packets < n_packets)
            fail($sformatf("%0d of %0d packets decoded", decoded_packets, n_packets));

        // The pass starts after the seeding (at most 8,192 cycles with a clear) and ends between two reads.
        low = zero_read - step_cycle[2] - 8192 - 64;
        high = first_nonzero - step_cycle[2];
        $display("pass 0: PASS_CYCLES %0d, the ports allow %0d to %0d", pass_cycles, low, high);
        if (longint'(pass_cycles) < low || longint'(pass_cycles) > high)
            fail($sformatf("PASS_CYCLES %0d lies outside %0d to %0d seen at the ports", pass_cycles, low, high));

        // FIGURES
        reg_read(PASS_CYCLES, pass_cycles);
        reg_read(CANCEL_CYCLES, cancel_cycles);
        $display("FIGURE pass_cycles %0d", pass_cycles);
        $display("FIGURE cancel_cycles %0d", cancel_cycles);
        if (pass_cycles < PASS_NO_STALL || pass_cycles > PASS_WITH_STALLS)
            fail($sformatf("PASS_CYCLES %0d outside the stated %0d to %0d", pass_cycles, PASS_NO_STALL,
                           PASS_WITH_STALLS));
        $display("estimate plus cancel: CANCEL_CYCLES %0d, longest frame %0d, port bound %0d", cancel_cycles,
                 cancel_floor, cancel_bound);
        if (longint'(cancel_cycles) < CANCEL_NO_STALL || longint'(cancel_cycles) < cancel_floor)
            fail($sformatf("CANCEL_CYCLES %0d is below the no-stall count %0d or the longest frame %0d", cancel_cycles,
                           CANCEL_NO_STALL, cancel_floor));
        if (longint'(cancel_cycles) > cancel_bound || longint'(cancel_cycles) > CANCEL_LIMIT)
            fail($sformatf("CANCEL_CYCLES %0d is above the port bound %0d or %0d", cancel_cycles, cancel_bound,
                           CANCEL_LIMIT));
        step_cycles = 4 * longint'(pass_cycles) + STEP_PACKETS * (longint'(cancel_cycles) + PACKET_SIDE_ACCESSES);
        $display("FIGURE step_cycles %0d", step_cycles);
        if (step_cycles > STEP_CYCLES)
            fail($sformatf("four passes and %0d packets take %0d cycles, more than a step's %0d", STEP_PACKETS,
                           step_cycles, STEP_CYCLES));
        if (stepping_b && (pass_cycles != WORKLOAD_PASS_B || cancel_cycles != WORKLOAD_CANCEL_B))
            fail($sformatf("PASS_CYCLES %0d and CANCEL_CYCLES %0d, where stepping B gives %0d and %0d", pass_cycles,
                           cancel_cycles, WORKLOAD_PASS_B, WORKLOAD_CANCEL_B));

        // DRAIN AND COUNTERS
        drain_and_stop(100000);
        check_counter(STEPS, "STEPS", n_samples / HALF, n_samples / HALF);
        if (n_samples / HALF == 2)
            check_counter(SKIPPED, "SKIPPED", 0, 0);
        check_counter(OVERRUNS, "OVERRUNS", 0, 0);
        check_counter(REPORTS, "REPORTS", report_count, report_count);
        check_counter(CANDIDATES, "CANDIDATES", n_packets, 65535);
        check_sticky_clear();

        // RESIDUAL AFTER CANCELLATION
        check_residual();
    endtask

    // A weak packet under a strong one fails first and decodes on its retry. The strong packet's return is held
    // until pass 1 has found the weak packet again, which must only update its retry entry.
    task automatic collision_case();
        logic [31:0] value;
        longint      limit;
        int          weak_packet;

        load_case(case_name == "" ? "collision" : case_name);
        power_on();
        program_case();
        soft_policy = READY_RANDOM;
        soft_ready_percent = 70;
        renc_gap_percent = 30;
        rpt_ready_percent = 60;
        decoder_latency = 1_000_000;
        enable_receiver();
        feed_limit = n_samples;

        weak_packet = 0;
        for (int p = 1; p < n_packets; p++)
            if (packet_amplitude(p) < packet_amplitude(weak_packet))
                weak_packet = p;

        // WEAK PACKET FAILS, STRONG PACKET WAITS IN DECODE
        limit = cycle + 200000;
        while (!(frame_count == 1 && frames[0].complete) && cycle < limit)
            @(posedge clk);
        release_return();
        while (!(frame_count == 2 && frames[1].complete) && cycle < limit)
            @(posedge clk);
        if (frame_count != 2 || !frames[1].complete || frames[1].packet == weak_packet) begin
            fail("the strong packet was not sent while the weak packet's retry waited");
            return;
        end
        decoder_latency = 300;

        // With +early_release the strong packet's return goes back at once, so the retry runs from the entry that
        // the failed attempt made and not from one that pass 1 refreshed.
        if ($test$plusargs("early_release")) begin
            release_return();
            wait_decoded(n_packets, 300000);
            if (packet_reports[weak_packet] != 2)
                fail($sformatf("weak packet %0d has %0d reports, expected 2", weak_packet, packet_reports[weak_packet]));
            drain_and_stop(100000);
            check_residual();
            return;
        end

        // PASS 1 REACHES THE WEAK PACKET AGAIN
        value = 0;
        while (value == 0 && cycle < limit) begin
            repeat (1000) @(posedge clk);
            reg_read(PASS_CYCLES, value);
        end
        repeat (longint'(packet_start(weak_packet) % HALF) * value / HALF + 3000) @(posedge clk);
        if (frame_count != 2)
            fail("a packet was dispatched before any cancellation made the retry eligible");
        check_counter(CANDIDATES, "CANDIDATES after pass 1 passed the weak packet", n_packets, n_packets);
        release_return();
        wait_decoded(n_packets, 300000);

        if (packet_reports[weak_packet] != 2)
            fail($sformatf("weak packet %0d has %0d reports, expected 2", weak_packet, packet_reports[weak_packet]));
        else if (packet_attempts[weak_packet][0] != 1 || packet_outcomes[weak_packet][0] != 1'b0 ||
                 packet_attempts[weak_packet][1] != 2 || packet_outcomes[weak_packet][1] != 1'b1)
            fail($sformatf("weak packet %0d reports attempt %0d decoded %0d, then attempt %0d decoded %0d", weak_packet,
                           packet_attempts[weak_packet][0], packet_outcomes[weak_packet][0],
                           packet_attempts[weak_packet][1], packet_outcomes[weak_packet][1]));
        for (int p = 0; p < n_packets; p++)
            if (p != weak_packet && (packet_reports[p] != 1 || packet_attempts[p][0] != 1 || !packet_outcomes[p][0]))
                fail($sformatf("packet %0d is not decoded at its first and only attempt", p));

        // The weak packet's preamble lies clear of the strong one, so its retry finds the same start and amplitude.
        // Its frequency is the phase loop's after the data, which the strong packet's cancellation has changed.
        for (int f = 2; f < frame_count; f++)
            if (frames[f].packet == weak_packet && frames[f].reported &&
                (frames[f].report[63:50] != frames[0].report[63:50] ||
                 frames[f].report[15:0] != frames[0].report[15:0]))
                fail($sformatf("retry report %016h estimates differ from the first attempt %016h", frames[f].report,
                               frames[0].report));

        drain_and_stop(100000);
        check_counter(CANDIDATES, "CANDIDATES", n_packets, n_packets);
        check_counter(REPORTS, "REPORTS", report_count, report_count);
        check_sticky_clear();
        check_residual();
    endtask

    // The weak packet of a retry case fails twice, the second time after the packet over its preamble has been
    // cancelled, so pass 1 finds it a sample away. Its retry entry must take that position and correlation,
    // which the case's exact third attempt tells apart from the first candidate's. Every return waits for the
    // weak packet's first soft stream, so that pass 0 finds it before that cancellation, and the strong packet's
    // return waits until pass 1 has passed the weak packet.
    task automatic retry_case(input string name);
        logic [31:0] value;
        longint      limit;
        int          weak_packet;
        int          strong_packet;
        int          reports_before;

        load_case(name);
        if (!retry_known) begin
            fail($sformatf("case %s gives no retry attempt", name));
            return;
        end
        reg_write(COUNT_CLEAR, 32'h1);
        reg_write(THRESHOLD, case_threshold != 0 ? case_threshold : 32'h0A00);
        weak_packet = retry_packet;
        strong_packet = 0;
        for (int p = 1; p < n_packets; p++)
            if (packet_amplitude(p) > packet_amplitude(strong_packet))
                strong_packet = p;
        soft_policy = READY_ALWAYS;
        decoder_latency = 1_000_000;
        hold_packet = strong_packet;
        reports_before = report_count;
        enable_receiver();
        feed_limit = n_samples;

        // FIRST ATTEMPT OF THE WEAK PACKET, THEN THE HELD RETURNS
        limit = cycle + 300000;
        while (!packet_seen[weak_packet] && cycle < limit)
            @(posedge clk);
        if (!packet_seen[weak_packet]) begin
            fail($sformatf("no soft stream of the weak packet %0d", weak_packet));
            return;
        end
        release_returns();
        decoder_latency = 300;

        // PASS 1 REACHES THE WEAK PACKET AGAIN
        value = 0;
        while (value == 0 && cycle < limit) begin
            repeat (1000) @(posedge clk);
            reg_read(PASS_CYCLES, value);
        end
        if (value == 0)
            fail("PASS_CYCLES still 0: pass 0 did not complete");
        repeat (longint'(packet_start(weak_packet) % HALF) * value / HALF + 3000) @(posedge clk);
        if (packet_failures[weak_packet] != retry_attempt - 1 || packet_frames[weak_packet] != retry_attempt - 1 ||
            packet_frames[strong_packet] != 1)
            fail($sformatf("weak packet %0d failed %0d times in %0d frames, strong packet %0d has %0d frames",
                           weak_packet, packet_failures[weak_packet], packet_frames[weak_packet], strong_packet,
                           packet_frames[strong_packet]));
        check_counter(CANDIDATES, "CANDIDATES after pass 1 passed the weak packet", n_packets, n_packets);
        hold_packet = -1;
        release_returns();
        wait_decoded(n_packets, 300000);

        if (packet_reports[weak_packet] != retry_attempt || retry_reports != 1)
            fail($sformatf("weak packet %0d has %0d reports and %0d of attempt %0d", weak_packet,
                           packet_reports[weak_packet], retry_reports, retry_attempt));
        else
            for (int k = 0; k < retry_attempt; k++)
                if (packet_attempts[weak_packet][k] != k + 1 ||
                    packet_outcomes[weak_packet][k] != (k == retry_attempt - 1))
                    fail($sformatf("weak packet %0d report %0d is attempt %0d decoded %0d", weak_packet, k,
                                   packet_attempts[weak_packet][k], packet_outcomes[weak_packet][k]));

        drain_and_stop(100000);
        check_counter(STEPS, "STEPS", n_samples / HALF, n_samples / HALF);
        check_counter(CANDIDATES, "CANDIDATES", n_packets, n_packets);
        check_counter(REPORTS, "REPORTS", report_count - reports_before, report_count - reports_before);
        check_sticky_clear();
        check_residual();
    endtask

    // The collision case, then a retry case if one is given.
    task automatic test_collision();
        string second;
        second = "";
        void'($value$plusargs("case2=%s", second));
        collision_case();
        if (second != "")
            retry_case(second);
    endtask

    // One strong packet yields one candidate over a whole pass.
    task automatic test_single();
        logic [31:0] value;
        longint      limit;

        load_case(case_name == "" ? "strong_single" : case_name);
        power_on();
        program_case();
        decoder_latency = 300;
        enable_receiver();
        feed_limit = n_samples;
        wait_samples(2 * HALF, 200000);

        // Read CANDIDATES as soon as pass 0 is over, before pass 1 has gone far.
        limit = cycle + 200000;
        value = 0;
        while (value == 0 && cycle < limit) begin
            repeat (cycle - step_cycle[2] < 68000 ? 2000 : 100) @(posedge clk);
            reg_read(PASS_CYCLES, value);
        end
        if (value == 0)
            fail("PASS_CYCLES still 0: no detection pass completed");
        check_counter(CANDIDATES, "CANDIDATES after the pass", 1, 1);
        wait_decoded(n_packets, 50000);
        drain_and_stop(50000);
        if (frame_count != 1)
            fail($sformatf("%0d soft frames for one packet", frame_count));
        check_counter(REPORTS, "REPORTS", 1, 1);
        check_sticky_clear();
    endtask

    // PACKET SIGNS AND STRADDLING SAMPLES
    logic [4095:0] chip_negative;   // chips of -1, from the LFSR at state 1

    initial begin
        logic [12:0] lfsr;
        lfsr = 13'd1;
        for (int k = 0; k < 4096; k++) begin
            chip_negative[k] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[1] ^ lfsr[3] ^ lfsr[4], lfsr[12:1]};
        end
    end

    // Estimates of the attempt that cancelled packet p, or -1 where the case does not give them.
    function automatic int cancelled_entry(input int p);
        if (retry_known && p == retry_packet && retry_attempt <= 8 && packet_reports[p] >= retry_attempt &&
            packet_outcomes[p][retry_attempt - 1])
            return n_packets;
        if (exact_packet(p) && packet_reports[p] > 0 && packet_attempts[p][0] == 1 && packet_outcomes[p][0])
            return p;
        return -1;
    endfunction

    function automatic int entry_fraction(input int entry);
        return entry < 0 ? 0 : int'($signed(estimates[entry][25:20]));
    endfunction

    // Sign of chip k of packet p in the replica, 1 for negative: the chip times +1 in the preamble, else the bit's sign.
    function automatic bit replica_negative(input int p, input int k);
        return chip_negative[k] ^ (k >= 128 && packets[p][(k >> 4) - 8]);
    endfunction

    // A sample straddles when the fraction puts a chip transition inside it and both chips are the packet's and
    // differ in sign: sample 0 of chip k for n > 0, sample 1 for n < 0.
    function automatic bit straddles(input int p, input int entry, input int position);
        int offset;
        int k;
        int n;
        n = entry_fraction(entry);
        offset = (position - int'(estimates[entry][95:82])) & 16383;
        if (n == 0 || offset >= HALF)
            return 1'b0;
        k = offset >> 1;
        if (n > 0)
            return offset % 2 == 0 && k >= 1 && replica_negative(p, k) != replica_negative(p, k - 1);
        return offset % 2 == 1 && k <= 4094 && replica_negative(p, k) != replica_negative(p, k + 1);
    endfunction

    // Compares the residual words that the case lists, read through the debug window. Where a cancelled packet has
    // a timing fraction, every listed word is read, so that the straddling samples are all compared.
    task automatic check_residual();
        logic [63:0] word;
        int          line;
        int          reads;
        int          word_index;
        int          entry [0:MAX_PACKETS-1];
        bit          fractional;
        int          straddling [0:3];    // n > 0 low, n > 0 high, n < 0 low, n < 0 high sample
        int          straddling_words;
        bit          straddled;

        fractional = 1'b0;
        for (int p = 0; p < n_packets; p++) begin
            entry[p] = cancelled_entry(p);
            if (entry_fraction(entry[p]) != 0)
                fractional = 1'b1;
        end
        for (int i = 0; i < 4; i++)
            straddling[i] = 0;
        straddling_words = 0;

        reads = fractional || n_residual < 48 ? n_residual : 48;
        for (int i = 0; i < reads; i++) begin
            line = i * n_residual / reads;
            word_index = int'(residual[line][76:64]);
            straddled = 1'b0;
            for (int p = 0; p < n_packets; p++)
                for (int j = 0; j < 2; j++)
                    if (entry[p] >= 0 && straddles(p, entry[p], 2 * word_index + j)) begin
                        straddling[2 * int'(entry_fraction(entry[p]) < 0) + j]++;
                        straddled = 1'b1;
                    end
            if (straddled)
                straddling_words++;
            residual_read(word_index, word);
            if (word !== residual[line][63:0])
                fail($sformatf("residual word %0d reads %016h, expected %016h%s", word_index, word,
                               residual[line][63:0], straddled ? " (it holds a straddling sample)" : ""));
        end
        $display("residual: %0d of %0d words compared", reads, n_residual);
        if (fractional && n_residual > 0) begin
            $display("residual: %0d compared words hold straddling samples: %0d low and %0d high for n > 0, %0d low and %0d high for n < 0",
                     straddling_words, straddling[0], straddling[1], straddling[2], straddling[3]);
            if (straddling_words == 0)
                fail($sformatf("case %s has a timing fraction, but none of its residual words holds a straddling sample",
                               case_name));
        end
    endtask

    int steps_seen = 0;

    // Decodes one case, optionally holding its last step until the first frame is under way.
    task automatic decode_case(input string name, input int step_at_word);
        longint limit;

        load_case(name);
        reg_write(THRESHOLD, case_threshold != 0 ? case_threshold : 32'h0A00);
        enable_receiver();
        if (step_at_word < 0)
            feed_limit = n_samples;
        else begin
            feed_limit = n_samples - 1;
            limit = cycle + 400000;
            while (!(frame_count > 0 && (current_frame >= 0 && soft_words >= step_at_word) && feed_next == n_samples - 1)
                   && cycle < limit)
                @(posedge clk);
            if (cycle >= limit || frames[frame_count - 1].complete)
                fail($sformatf("the last step of %s could not be placed at soft word %0d", name, step_at_word));
            $display("step %0d begins at soft word %0d of frame %0d", n_samples / HALF, soft_words, frame_count - 1);
            feed_limit = n_samples;
        end

        // A first-only case stops once its exact packet is reported, as the rest depends on timing.
        if (first_only) begin
            limit = cycle + 400000;
            while (packet_reports[0] == 0 && cycle < limit)
                @(posedge clk);
            if (!packet_decoded[0])
                fail($sformatf("packet 0 of %s is not decoded at its first attempt", name));
        end else
            wait_decoded(n_packets, 400000);
        drain_and_stop(50000);
        for (int f = 0; f < frame_count; f++)
            if (!frames[f].lost && frames[f].packet >= 0 && frames[f].report[40])
                fail($sformatf("frame %0d of %s is reported truncated", f, name));
        steps_seen += n_samples / HALF;
        check_counter(STEPS, "STEPS", steps_seen, steps_seen);
        check_residual();
    endtask

    // Packets decoded exactly, from up to four cases in turn. The step placement applies to the first case only.
    task automatic test_decode();
        string second;
        string third;
        string fourth;
        int    step_at_word;

        second = "";
        third = "";
        fourth = "";
        step_at_word = -1;
        void'($value$plusargs("case2=%s", second));
        void'($value$plusargs("case3=%s", third));
        void'($value$plusargs("case4=%s", fourth));
        void'($value$plusargs("step_at_word=%d", step_at_word));
        power_on();
        soft_policy = READY_RANDOM;
        soft_ready_percent = 80;
        renc_gap_percent = 20;
        rpt_ready_percent = 80;
        decoder_latency = 300;
        decode_case(case_name == "" ? "doppler_pos" : case_name, step_at_word);
        if (second != "")
            decode_case(second, -1);
        if (third != "")
            decode_case(third, -1);
        if (fourth != "")
            decode_case(fourth, -1);
        check_counter(REPORTS, "REPORTS", report_count, report_count);
        check_sticky_clear();
    endtask

    // A step while one packet waits for its return and the next is halfway out. The case needs a second packet
    // that is found before the first is cancelled, as in the collision case.
    task automatic test_step();
        longint limit;
        int     words_at_deadline;

        load_case(case_name == "" ? "collision" : case_name);
        if (n_packets < 2) begin
            fail("the step test needs a case with two packets");
            return;
        end
        power_on();
        program_case();
        set_deadline(512);
        soft_policy = READY_WITHHOLD;
        soft_withhold_from = 124;
        decoder_latency = 1_000_000;
        enable_receiver();
        feed_limit = 3 * HALF - 1;

        // Hold the last sample of the half until frame 1 stalls behind frame 0's return.
        limit = cycle + 150000;
        while (!(frame_count == 2 && current_frame == 1 && soft_words >= soft_withhold_from &&
                 feed_next == 3 * HALF - 1)) begin
            @(posedge clk);
            if (frame_count > 2 || cycle > limit) begin
                fail("the step could not be placed behind a pending return");
                show_registers();
                return;
            end
        end
        $display("step begins with frame 0 waiting for its return and frame 1 at word %0d", soft_words);
        // Frame 1 will be cut short, so the case's soft symbols no longer apply.
        exact = 1'b0;
        decoder_latency = 500;
        feed_limit = 4 * HALF + 256;

        // The decoder gives frame 0's return only once the deadline has passed.
        repeat (est_deadline + 1000) @(posedge clk);
        words_at_deadline = current_frame == 1 ? soft_words : SYMBOLS + 1;
        if (frames[0].returned)
            fail("frame 0's return was taken before the decoder offered it");
        release_return();

        limit = cycle + 100000;
        while (!(frames[0].reported && frames[1].reported) && cycle < limit)
            @(posedge clk);
        if (!frames[0].reported || !frames[1].reported)
            fail("deadlock: frames 0 and 1 not both reported after the step");
        else begin
            if (frames[0].report[40])
                fail($sformatf("frame 0 report %016h is truncated, but it was sent before the step", frames[0].report));
            if (words_at_deadline < 200 && !frames[1].report[40])
                fail($sformatf("frame 1 had %0d words out at the deadline but is not reported truncated",
                               words_at_deadline));
        end

        // Samples keep flowing through the next half without an overrun. STEPS counts a step once its seeding
        // has ended, so the fourth is counted after its copy.
        wait_samples(4 * HALF + 256, 100000);
        repeat (20000) @(posedge clk);
        check_sticky_clear();
        check_counter(OVERRUNS, "OVERRUNS", 0, 0);
        check_counter(STEPS, "STEPS", 4, 4);
        drain_and_stop(200000);
    endtask

    // rst_n alone in the middle of a frame, a stale return, and the first step after it.
    task automatic test_core_reset();
        logic [31:0] value;
        logic [31:0] status;
        bit          slverr;
        bit          completed;
        int          stale_slot;
        int          stale_tag;
        int          reports_before;
        int          frames_before;
        longint      limit;

        load_case(case_name == "" ? "strong_single" : case_name);
        power_on();
        program_case();
        decoder_latency = 300;
        enable_receiver();
        feed_limit = n_samples;

        limit = cycle + 300000;
        while (!(frame_count == 1 && current_frame == 0 && soft_words >= 124) && cycle < limit)
            @(posedge clk);
        if (cycle >= limit) begin
            fail("no soft frame reached its middle");
            return;
        end
        stale_slot = frames[0].slot;
        stale_tag = frames[0].tag;

        // CORE RESET AT ITS MINIMUM LENGTH, THEN AN ACCESS IN THE FIRST PCLK CYCLE
        #(0.1 * ($urandom % 100));
        core_reset(10 * pclk_period);
        apb_access(1'b1, THRESHOLD, 32'h1234, 1'b1, value, slverr, completed);
        if (!completed || !slverr)
            fail("an access in the first pclk cycle after rst_n completed without PSLVERR");
        repeat (8) @(posedge pclk);
        reg_check(THRESHOLD, 32'h0A00, "THRESHOLD after rst_n");
        reg_check(CTRL, 32'h0, "CTRL after rst_n");
        reg_check(STATUS, 32'h1, "STATUS after rst_n");
        reg_check(REPORTS, 32'h0, "REPORTS after rst_n");
        reg_check(STEPS, 32'h0, "STEPS after rst_n");
        reports_before = report_count;

        // STALE RETURN
        inject_bytes = {packets[0][247:0], 2'(stale_slot), 4'(stale_tag), 1'b1, 1'b0};
        inject_armed = 1'b1;
        limit = cycle + 2000;
        while (inject_armed && cycle < limit)
            @(posedge clk);
        if (inject_armed)
            fail("the stale return was not read whole");
        repeat (50) @(posedge clk);
        read_status(status);
        if (!status[PROTOCOL_ERROR])
            fail($sformatf("STATUS %08h: PROTOCOL_ERROR not set by a stale return", status));
        if (report_count != reports_before)
            fail("a report was sent for a stale return");
        reg_write(STATUS, 32'h0);
        reg_check(STATUS, 32'h5, "STATUS after writing 0");
        reg_write(STATUS, 32'h1 << PROTOCOL_ERROR);
        reg_check(STATUS, 32'h1, "STATUS after clearing PROTOCOL_ERROR");

        // STALE PREAMBLE IN THE HALF THAT THE FIRST SEEDING CLEARS
        inject_preamble(HALF + 256, 64, 100);
        frames_before = frame_count;
        enable_receiver();
        feed_limit = n_samples;
        wait_samples(2 * HALF - 600, 100000);
        check_counter(CANDIDATES, "CANDIDATES in the first step after rst_n", 0, 0);
        if (frame_count != frames_before)
            fail("a soft frame was sent in the first step after rst_n");

        wait_decoded(n_packets, 300000);
        drain_and_stop(50000);
        check_counter(REPORTS, "REPORTS", report_count - reports_before, report_count - reports_before);
    endtask

    // One APB reset sweep step: a write of DBG_WDATA0 in flight, and a reset at delay after it starts.
    logic [31:0] wdata_known = 32'h0;
    bit          transfer_open = 1'b0;

    task automatic sweep_step(input int kind, input real delay, input int index);
        logic [31:0] written;
        logic [31:0] value;
        logic [31:0] again;
        logic [31:0] ignored;
        bit          slverr;
        bit          completed;
        bit          first_slverr;
        bit          first_completed;
        bit          late_slverr;
        bit          late_completed;
        real         asserted;
        bit          together_landed;

        written = $urandom;
        together_landed = 1'b0;
        first_completed = 1'b0;
        first_slverr = 1'b0;
        late_completed = 1'b1;
        late_slverr = 1'b1;
        transfer_open = 1'b1;
        fork
            begin
                apb_access(1'b1, DBG_WDATA0, written, 1'b0, ignored, first_slverr, first_completed);
                transfer_open = 1'b0;
            end
            begin
                @(posedge apb_psel);
                #(delay);
                case (kind)
                    // presetn alone: the bridge drops the transfer, the core keeps running
                    0: begin
                        presetn = 1'b0;
                        apb_psel = 1'b0;
                        apb_penable = 1'b0;
                        #(4 * pclk_period);
                        presetn = 1'b1;
                        apb_access(1'b0, DBG_WDATA0, 32'h0, 1'b1, value, slverr, completed);
                        if (!completed || slverr)
                            fail($sformatf("sweep %0d: the access in the first pclk cycle after presetn did not complete normally",
                                           index));
                    end
                    // rst_n alone: the transfer completes, the first access after the release is refused
                    1: begin
                        core_reset(10 * pclk_period);
                        if (transfer_open)
                            fail($sformatf("sweep %0d: the transfer in flight was still open when rst_n ended", index));
                        else begin
                            apb_access(1'b1, DBG_WDATA0, ~written, 1'b1, value, slverr, completed);
                            if (!completed || !slverr)
                                fail($sformatf("sweep %0d: the access in the first pclk cycle after rst_n completed without PSLVERR",
                                               index));
                        end
                    end
                    // Both, presetn released first while the core is still in reset
                    2: begin
                        asserted = $realtime;
                        feed_on = 1'b0;
                        rst_n = 1'b0;
                        presetn = 1'b0;
                        apb_psel = 1'b0;
                        apb_penable = 1'b0;
                        #(4 * pclk_period);
                        presetn = 1'b1;
                        apb_access(1'b0, DBG_WDATA0, 32'h0, 1'b1, value, late_slverr, late_completed);
                        if (!late_completed || !late_slverr)
                            fail($sformatf("sweep %0d: an access while only rst_n was asserted completed without PSLVERR",
                                           index));
                        if ($realtime > asserted + 10 * pclk_period)
                            fail($sformatf("sweep %0d: the access after presetn was still open when rst_n ended", index));
                        else
                            #(asserted + 10 * pclk_period - $realtime);
                        rst_n = 1'b1;
                        apb_access(1'b1, DBG_WDATA0, ~written, 1'b1, value, slverr, completed);
                        if (!completed || !slverr)
                            fail($sformatf("sweep %0d: the access in the first pclk cycle after rst_n completed without PSLVERR",
                                           index));
                    end
                    // Both, released together
                    default: begin
                        feed_on = 1'b0;
                        rst_n = 1'b0;
                        presetn = 1'b0;
                        apb_psel = 1'b0;
                        apb_penable = 1'b0;
                        #(10 * pclk_period);
                        rst_n = 1'b1;
                        presetn = 1'b1;
                        apb_access(1'b1, DBG_WDATA0, ~written, 1'b1, value, slverr, completed);
                        if (!completed)
                            fail($sformatf("sweep %0d: the access in the first pclk cycle after both resets did not complete",
                                           index));
                        together_landed = completed && !slverr;
                    end
                endcase
            end
        join
        repeat (6) @(posedge pclk);

        if (kind == 0) begin
            // The write either happened before the reset or not at all, and nothing lands later.
            if (first_completed && !first_slverr && value !== written)
                fail($sformatf("sweep %0d: DBG_WDATA0 reads %08h after a completed write of %08h", index, value, written));
            if (value !== written && value !== wdata_known)
                fail($sformatf("sweep %0d: DBG_WDATA0 reads %08h, neither %08h nor %08h", index, value, written,
                               wdata_known));
            reg_read(DBG_WDATA0, again);
            if (again !== value)
                fail($sformatf("sweep %0d: DBG_WDATA0 changed from %08h to %08h after presetn", index, value, again));
            wdata_known = again;
            reg_check(CTRL, 32'h1, "CTRL after presetn");
        end else begin
            if (kind == 1 && !first_completed)
                fail($sformatf("sweep %0d: the transfer in flight at rst_n never completed", index));
            // Released together, the two reset rules disagree on that first access, so it is held to whichever
            // outcome it reported.
            reg_check(DBG_WDATA0, kind == 3 && together_landed ? ~written : 32'h0, "DBG_WDATA0 after rst_n");
            reg_check(CTRL, 32'h0, "CTRL after rst_n");
            wdata_known = 32'h0;
        end
    endtask

    // presetn alone with the receiver running, then each reset and both through an APB transfer.
    task automatic test_apb_reset();
        logic [31:0] ignored;
        bit          slverr;
        bit          completed;
        real         started;
        real         length;
        int          steps;

        load_case(case_name == "" ? "strong_single" : case_name);
        power_on();
        program_case();
        decoder_latency = 300;
        enable_receiver();
        feed_limit = n_samples;

        // Length of an undisturbed transfer
        @(posedge pclk);
        started = $realtime;
        reg_write(DBG_WDATA0, 32'h0);
        length = $realtime - started;
        steps = int'(length / 10.0) + 3;
        $display("an APB write takes %0.1f ns; sweeping %0d reset times over it", length, steps);

        // PRESETN ALONE WHILE PACKETS FLOW
        for (int k = 0; k < steps; k++)
            sweep_step(0, 10.0 * k + 0.37 * (k % 7), k);
        wait_decoded(n_packets, 300000);
        drain_and_stop(50000);

        // RST_N ALONE AND BOTH, EACH FROM A RUNNING RECEIVER
        for (int kind = 1; kind <= 3; kind++)
            for (int k = 0; k < steps; k++) begin
                enable_receiver();
                feed_limit = 100 + $urandom % 2000;
                repeat (50 + $urandom % 1500) @(posedge clk);
                sweep_step(kind, 10.0 * k + 0.37 * (k % 7), 100 * kind + k);
            end

        // An access that starts well inside rst_n is refused.
        fork
            core_reset(10 * pclk_period);
            begin
                #(5 * pclk_period);
                apb_access(1'b0, STATUS, 32'h0, 1'b1, ignored, slverr, completed);
                if (!completed || !slverr)
                    fail("a read that started during rst_n completed without PSLVERR");
            end
        join
        repeat (8) @(posedge pclk);
        reg_check(STATUS, 32'h1, "STATUS at the end");
    endtask

    // Queue overflow, four slots held in DECODE, a stronger candidate taking the place of the last queue entry,
    // a bogus return, and an overrun behind a stalled estimator.
    localparam int STRONG_START = 7000;    // a strong preamble late in pass 0, once noise has filled the queue

    task automatic test_queue();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] steps;
        longint      limit;
        int          dropped_samples;

        load_case(case_name == "" ? "noise_low_threshold" : case_name);
        power_on();
        program_case();
        // The noise candidates of the first offsets fill the queue while the four slots wait for their returns.
        // The preamble's key is above all of theirs, so it replaces the newest entry of the smallest key, becomes
        // the queue head and is the first packet dispatched when a return frees a slot after pass 0. Had it been
        // dropped, the fifth packet would be a noise candidate.
        overlay_start = STRONG_START;
        overlay_amplitude = 100;
        set_deadline(256);
        returns_allowed = 0;
        enable_receiver();
        feed_limit = 2 * HALF;

        // ALL FOUR SLOTS IN DECODE
        limit = cycle + 200000;
        while (!(frame_count == 4 && current_frame < 0) && cycle < limit)
            @(posedge clk);
        if (frame_count != 4 || current_frame >= 0) begin
            fail($sformatf("%0d frames sent while returns are held, expected four", frame_count));
            return;
        end
        repeat (3000) @(posedge clk);
        if (frame_count != 4 || header_seen >= 0)
            fail("a packet was dispatched while all four slots wait for their returns");
        read_status(status);
        if (!status[QUEUE_OVERFLOW])
            fail($sformatf("STATUS %08h: QUEUE_OVERFLOW not set", status));
        check_counter(DROPPED, "DROPPED", 1, 65535);
        check_counter(CANDIDATES, "CANDIDATES", 16, 65535);

        // A RETURN WITH A STALE TAG
        inject_bytes = {248'h0, 2'(frames[0].slot), 4'(frames[0].tag + 8), 1'b1, 1'b0};
        inject_armed = 1'b1;
        limit = cycle + 2000;
        while (inject_armed && cycle < limit)
            @(posedge clk);
        repeat (50) @(posedge clk);
        read_status(status);
        if (inject_armed || !status[PROTOCOL_ERROR])
            fail($sformatf("STATUS %08h: a return with a stale tag did not set PROTOCOL_ERROR", status));
        if (report_count != 0)
            fail("a report was sent for a return with a stale tag");

        // PASS 0 ENDS WHILE THE SLOTS WAIT
        // No pass follows while the queue holds entries, so the queue keeps its 16 best until a slot is free.
        limit = cycle + 200000;
        value = 0;
        while (value == 0 && cycle < limit) begin
            repeat (2000) @(posedge clk);
            reg_read(PASS_CYCLES, value);
        end
        if (value == 0)
            fail("PASS_CYCLES still 0: pass 0 did not end while the slots waited");

        // ESTIMATOR STALLED ACROSS A STEP
        // The seeding waits for the estimator's reads alone, so only a deadline longer than a half holds it
        // until the raw writer overruns.
        set_deadline(65535);
        soft_hold_from = 100;
        returns_allowed = 1;
        limit = cycle + 100000;
        while (!(frame_count == 5 && soft_words >= 100) && cycle < limit)
            @(posedge clk);
        if (frame_count != 5 || soft_words < 100) begin
            fail("no fifth packet was dispatched after a return");
            return;
        end
        dropped_samples = 200;
        step_checks = 1'b0;
        feed_limit = 4 * HALF + dropped_samples;
        wait_samples(4 * HALF + dropped_samples, 200000);
        repeat (100) @(posedge clk);
        read_status(status);
        if (!status[OVERRUN])
            fail($sformatf("STATUS %08h: OVERRUN not set with both halves waiting", status));
        check_counter(OVERRUNS, "OVERRUNS", dropped_samples, dropped_samples);

        soft_hold_from = -1;
        returns_allowed = -1;
        drain_and_stop(200000);

        // THE STRONGER CANDIDATE WAS DISPATCHED FIFTH
        if (!frames[4].reported)
            fail("the fifth packet was not reported");
        else if (ring_distance(int'(frames[4].report[63:50]), STRONG_START) > 2)
            fail($sformatf("the fifth packet is at ring position %0d, not the strong preamble at %0d: a full queue did not take the stronger candidate",
                           frames[4].report[63:50], STRONG_START));
        overlay_start = -1;

        // STICKY BITS, WRITE 1 TO CLEAR
        reg_check(STATUS, 32'h0F, "STATUS with every sticky bit set");
        reg_write(STATUS, 32'h0);
        reg_check(STATUS, 32'h0F, "STATUS after writing 0");
        reg_write(STATUS, 32'h1 << OVERRUN);
        reg_check(STATUS, 32'h0D, "STATUS after clearing OVERRUN");
        reg_write(STATUS, 32'h11);
        reg_check(STATUS, 32'h0D, "STATUS after writing IDLE and bit 4");
        reg_write(STATUS, 32'h1 << QUEUE_OVERFLOW);
        reg_check(STATUS, 32'h05, "STATUS after clearing QUEUE_OVERFLOW");
        reg_write(STATUS, 32'h1 << PROTOCOL_ERROR);
        reg_check(STATUS, 32'h01, "STATUS after clearing PROTOCOL_ERROR");

        // COUNTERS
        // The third step still waited for the estimator's reads when the disable abandoned it.
        reg_read(STEPS, steps);
        if (steps != 2)
            fail($sformatf("STEPS is %0d, expected 2", steps));
        check_counter(MISSED, "MISSED", 16, 65535);
        check_counter(SKIPPED, "SKIPPED", 3, 65535);
        check_counter(REPORTS, "REPORTS", report_count, report_count);
        reg_write(COUNT_CLEAR, 32'h0);
        reg_check(STEPS, steps, "STEPS after writing 0 to COUNT_CLEAR");
        reg_write(COUNT_CLEAR, 32'h1);
        for (logic [11:0] address = PASS_CYCLES; address <= OVERRUNS; address += 4)
            reg_check(address, 32'h0, "counter after COUNT_CLEAR");
    endtask

    // Every register, the sticky bits and the debug window into all twelve banks.
    task automatic test_registers();
        logic [31:0] value;
        logic [63:0] word;
        logic [63:0] written [0:35];
        int          address [0:35];
        logic [11:0] unlisted [0:9];

        n_samples = 0;
        n_packets = 0;
        power_on();

        // RESET VALUES
        reg_check(CTRL, 32'h0, "CTRL");
        reg_check(STATUS, 32'h1, "STATUS");
        reg_check(THRESHOLD, 32'h0A00, "THRESHOLD");
        reg_check(EST_DEADLINE, 32'h1000, "EST_DEADLINE");
        for (logic [11:0] a = PASS_CYCLES; a <= OVERRUNS; a += 4)
            reg_check(a, 32'h0, "counter");
        reg_check(COUNT_CLEAR, 32'h0, "COUNT_CLEAR");
        reg_check(DBG_ADDR, 32'h0, "DBG_ADDR");
        reg_check(DBG_WDATA0, 32'h0, "DBG_WDATA0");
        reg_check(DBG_WDATA1, 32'h0, "DBG_WDATA1");
        reg_check(DBG_CTRL, 32'h0, "DBG_CTRL");
        reg_check(DBG_RDATA0, 32'h0, "DBG_RDATA0");
        reg_check(DBG_RDATA1, 32'h0, "DBG_RDATA1");

        // READ-ONLY REGISTERS IGNORE WRITES
        reg_write(ID, 32'hFFFF_FFFF);
        reg_check(ID, ID_VALUE, "ID after a write");
        for (logic [11:0] a = PASS_CYCLES; a <= OVERRUNS; a += 4) begin
            reg_write(a, 32'hFFFF_FFFF);
            reg_check(a, 32'h0, "counter after a write");
        end
        reg_write(DBG_RDATA0, 32'hFFFF_FFFF);
        reg_write(DBG_RDATA1, 32'hFFFF_FFFF);
        reg_check(DBG_RDATA0, 32'h0, "DBG_RDATA0 after a write");
        reg_check(DBG_RDATA1, 32'h0, "DBG_RDATA1 after a write");

        // FIELD WIDTHS
        reg_write(THRESHOLD, 32'hFFFF_5A5A);
        reg_check(THRESHOLD, 32'h5A5A, "THRESHOLD");
        reg_write(THRESHOLD, 32'h0000_A5A5);
        reg_check(THRESHOLD, 32'hA5A5, "THRESHOLD");
        reg_write(EST_DEADLINE, 32'hFFFF_A5A5);
        reg_check(EST_DEADLINE, 32'hA5A5, "EST_DEADLINE");
        reg_write(EST_DEADLINE, 32'h0000_5A5A);
        reg_check(EST_DEADLINE, 32'h5A5A, "EST_DEADLINE");
        reg_write(DBG_ADDR, 32'hFFFF_FFFF);
        reg_check(DBG_ADDR, 32'h000F_03FF, "DBG_ADDR");
        reg_write(DBG_ADDR, 32'h0005_0155);
        reg_check(DBG_ADDR, 32'h0005_0155, "DBG_ADDR");
        reg_write(DBG_WDATA0, 32'hA5C3_0F96);
        reg_check(DBG_WDATA0, 32'hA5C3_0F96, "DBG_WDATA0");
        reg_write(DBG_WDATA1, 32'h5A3C_F069);
        reg_check(DBG_WDATA1, 32'h5A3C_F069, "DBG_WDATA1");
        reg_write(CTRL, 32'hFFFF_FFFE);
        reg_check(CTRL, 32'h0, "CTRL with ENABLE written 0");

        // BYTE ADDRESS BITS 1:0 ARE IGNORED
        reg_check(THRESHOLD | 12'h3, 32'hA5A5, "THRESHOLD at byte offset 3");
        reg_write(EST_DEADLINE | 12'h2, 32'h1000);
        reg_check(EST_DEADLINE, 32'h1000, "EST_DEADLINE written at byte offset 2");

        // UNLISTED ADDRESSES
        unlisted = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h068, 12'h06C, 12'h100, 12'h800, 12'hFFC};
        foreach (unlisted[i]) begin
            reg_expect_error(1'b0, unlisted[i], 32'h0, "unlisted address");
            reg_expect_error(1'b1, unlisted[i], 32'hFFFF_FFFF, "unlisted address");
        end
        reg_check(THRESHOLD, 32'hA5A5, "THRESHOLD after unlisted writes");
        reg_check(CTRL, 32'h0, "CTRL after unlisted writes");
        reg_check(STATUS, 32'h1, "STATUS after unlisted writes");

        // STATUS BITS
        reg_write(STATUS, 32'hFFFF_FFFE);
        reg_check(STATUS, 32'h1, "STATUS after writing ones");
        inject_bytes = {248'h0, 2'd3, 4'd9, 1'b1, 1'b0};
        inject_armed = 1'b1;
        repeat (200) @(posedge clk);
        if (inject_armed)
            fail("a return was not read while the receiver was idle");
        reg_check(STATUS, 32'h5, "STATUS after a return for no slot");
        reg_write(STATUS, 32'h0);
        reg_check(STATUS, 32'h5, "STATUS after writing 0");
        reg_write(STATUS, 32'h1A);
        reg_check(STATUS, 32'h5, "STATUS after writing the other sticky bits and bit 4");
        reg_write(STATUS, 32'h4);
        reg_check(STATUS, 32'h1, "STATUS after clearing PROTOCOL_ERROR");

        // DEBUG WINDOW IN EVERY BANK
        for (int i = 0; i < 36; i++) begin
            address[i] = i % 3 == 0 ? 0 : i % 3 == 1 ? 1023 : 1 + $urandom % 1022;
            written[i] = {$urandom, $urandom};
            debug_write(i / 3, address[i], written[i]);
        end
        for (int i = 0; i < 36; i++) begin
            debug_read(i / 3, address[i], word);
            if (word !== written[i])
                fail($sformatf("bank %0d word %0d reads %016h, written %016h", i / 3, address[i], word, written[i]));
        end
        reg_write(DBG_ADDR, {12'h0, 4'd5, 6'h0, 10'(address[17])});
        reg_write(DBG_WDATA0, 32'h1234_5678);
        reg_write(DBG_WDATA1, 32'h9ABC_DEF0);
        reg_write(DBG_CTRL, 32'h3);
        debug_wait(cycle);
        debug_read(5, address[17], word);
        if (word !== 64'h9ABC_DEF0_1234_5678)
            fail($sformatf("DBG_CTRL 3 did not write: %016h", word));
        written[17] = word;

        // REFUSED WHILE ENABLED
        reg_write(CTRL, 32'h1);
        reg_read(STATUS, value);
        if (value[IDLE])
            fail("STATUS.IDLE is 1 while the receiver is enabled");
        reg_write(DBG_ADDR, {12'h0, 4'd2, 6'h0, 10'(address[6])});
        reg_write(DBG_WDATA0, 32'hDEAD_BEEF);
        reg_write(DBG_WDATA1, 32'hDEAD_BEEF);
        reg_expect_error(1'b1, DBG_CTRL, 32'h2, "debug write while enabled");
        reg_expect_error(1'b1, DBG_CTRL, 32'h1, "debug read while enabled");
        reg_read(STATUS, value);
        if (value[DEBUG_BUSY])
            fail("a refused debug access set DEBUG_BUSY");
        reg_write(CTRL, 32'h0);
        wait_idle(10000);
        debug_read(2, address[6], word);
        if (word !== written[6])
            fail($sformatf("a refused debug write changed bank 2 word %0d to %016h", address[6], word));
    endtask

    // Disable with packets in flight, drain, then an enable that restarts cleanly. As in the step test, the case
    // needs two packets in flight at once.
    task automatic test_disable();
        logic [31:0] value;
        logic [31:0] candidates;
        logic [63:0] word;
        logic [63:0] expected;
        longint      limit;
        int          frames_before;
        int          w;

        load_case(case_name == "" ? "collision" : case_name);
        power_on();
        program_case();
        decoder_latency = 1_000_000;
        soft_policy = READY_RANDOM;
        soft_ready_percent = 80;
        rpt_ready_percent = 70;
        enable_receiver();
        feed_limit = n_samples;

        // One packet waits for its return while the next is being sent.
        limit = cycle + 150000;
        while (!(frame_count == 2 && current_frame == 1 && soft_words >= 50) && cycle < limit)
            @(posedge clk);
        if (cycle >= limit) begin
            fail("no point with one packet in DECODE and one in ESTIMATE");
            show_registers();
            return;
        end
        disable_receiver();
        feed_on = 1'b1;
        feed_limit = feed_next + 300;
        read_status(value);
        if (value[IDLE])
            fail("STATUS.IDLE is 1 with packets in flight");
        repeat (2000) @(posedge clk);
        decoder_latency = 300;
        release_return();
        wait_idle(100000);
        wait_reported(5000);
        if (current_frame >= 0)
            fail("a soft frame was left unfinished by the disable");
        check_counter(REPORTS, "REPORTS", report_count, report_count);

        // Samples sent while disabled are ignored: the raw ring still holds the first samples.
        for (int v = 0; v < 4; v++) begin
            debug_read(8, v * 37, word);
            expected = {sample_at(4 * v * 37 + 3), sample_at(4 * v * 37 + 2), sample_at(4 * v * 37 + 1),
                        sample_at(4 * v * 37)};
            if (word !== expected)
                fail($sformatf("raw word %0d reads %016h, expected %016h", v * 37, word, expected));
        end

        // ENABLE AGAIN OVER A STALE PREAMBLE
        inject_preamble(HALF + 256, 64, 100);
        reg_read(CANDIDATES, candidates);
        frames_before = frame_count;
        enable_receiver();
        feed_limit = HALF;
        wait_samples(HALF, 50000);
        repeat (8192 + 4000) @(posedge clk);
        check_counter(CANDIDATES, "CANDIDATES in the first step after the enable", candidates, candidates);
        if (frame_count != frames_before)
            fail("a soft frame was sent in the first step after the enable");
        disable_receiver();
        wait_idle(50000);

        // The first seeding wrote the newer half and cleared the other.
        for (int i = 0; i < 16; i++) begin
            w = i < 8 ? HALF / 2 + 128 + 8 * i : HALF / 2 + $urandom % (HALF / 2);
            residual_read(w, word);
            if (word !== 64'h0)
                fail($sformatf("residual word %0d reads %016h after the clearing seed", w, word));
        end
        for (int i = 0; i < 12; i++) begin
            w = $urandom % (HALF / 2);
            residual_read(w, word);
            if (word !== seeded_word(2 * w))
                fail($sformatf("residual word %0d reads %016h, seeded %016h", w, word, seeded_word(2 * w)));
        end
        check_counter(OVERRUNS, "OVERRUNS", 0, 0);
    endtask

    // STEPPING B: SATURATION FLAG
    // One round of the saturation case: its four bursts are found in pass 0 and estimated with every
    // return held, then the returns go back one at a time and STATUS is read after each report. With
    // cut set, the round ends halfway through the last cancellation instead.
    task automatic saturation_round(input string name, input bit cut, output bit ready);
        logic [31:0] status;
        longint      limit;
        int          first;

        ready = 1'b0;
        load_case(name);
        if (!forced_pass || first_clamp < 1 || first_clamp > n_packets) begin
            fail($sformatf("case %s names no clamping cancellation", name));
            return;
        end
        power_on();
        program_case();
        saturation_allowed = 1'b0;
        soft_policy = READY_ALWAYS;
        rpt_ready_percent = 100;
        renc_gap_percent = 0;
        decoder_latency = 1_000_000_000;
        enable_receiver();
        feed_limit = n_samples;
        first = frame_count;

        // EVERY BURST ESTIMATED, EVERY RETURN HELD
        limit = cycle + 300000;
        while (!(frame_count == first + n_packets && frames[first + n_packets - 1].complete) && cycle < limit)
            @(posedge clk);
        if (frame_count != first + n_packets || !frames[first + n_packets - 1].complete) begin
            fail($sformatf("%0d of %0d bursts sent their soft symbols", frame_count - first, n_packets));
            return;
        end
        read_status(status);

        // CANCELLATIONS ONE AT A TIME
        for (int k = 0; k < n_packets; k++) begin
            release_return();
            if (cut && k == n_packets - 1) begin
                repeat (1500) @(posedge clk);
                saturation_allowed = 1'b1;
                ready = 1'b1;
                return;
            end
            limit = cycle + 20000;
            while (!frames[first + k].reported && cycle < limit)
                @(posedge clk);
            if (!frames[first + k].reported) begin
                fail($sformatf("no report for burst %0d after its return", k));
                return;
            end
            if (!frames[first + k].report[39])
                fail($sformatf("burst %0d is reported as not cancelled", k));
            if (k + 1 >= first_clamp)
                saturation_allowed = 1'b1;
            read_status(status);
            if (stepping_b && status[SATURATED] != (k + 1 >= first_clamp))
                fail($sformatf("STATUS %08h after cancellation %0d: SATURATED should be %0d", status, k + 1,
                               k + 1 >= first_clamp));
        end
        ready = 1'b1;
    endtask

    // The flag through writes of 0, presetn alone, a write of 1 and rst_n alone, each reset in the middle of
    // a cancellation and followed by an access in its first pclk cycle. In the base bit 4 reads 0 throughout.
    task automatic test_saturation(input string name);
        logic [31:0] status;
        logic [31:0] value;
        bit          slverr;
        bit          completed;
        bit          ready;
        bit          expected;

        expected = stepping_b;
        saturation_round(name, 1'b0, ready);
        if (!ready)
            return;

        // HELD, AND WRITES OF 0 LEAVE IT
        for (int k = 0; k < 2; k++) begin
            read_status(status);
            if (status[SATURATED] != expected)
                fail($sformatf("STATUS %08h: SATURATED not held after the clamp", status));
        end
        reg_write(STATUS, 32'h0);
        read_status(status);
        if (status[SATURATED] != expected)
            fail($sformatf("STATUS %08h after writing 0", status));
        reg_write(STATUS, 32'h0E);
        read_status(status);
        if (status[SATURATED] != expected)
            fail($sformatf("STATUS %08h after writing 1 to the other sticky bits", status));

        // PRESETN ALONE WHILE PASS 0 RUNS, THEN A READ IN THE FIRST PCLK CYCLE AFTER IT
        #(0.1 * ($urandom % 200));
        presetn = 1'b0;
        #(4 * pclk_period);
        presetn = 1'b1;
        apb_access(1'b0, STATUS, 32'h0, 1'b1, value, slverr, completed);
        if (!completed || slverr)
            fail("the read of STATUS in the first pclk cycle after presetn did not complete normally");
        else if (value[SATURATED] != expected || value[IDLE])
            fail($sformatf("STATUS %08h in the first access after presetn", value));

        // A WRITE OF 1 CLEARS IT
        reg_write(STATUS, 32'h1 << SATURATED);
        saturation_allowed = 1'b0;
        read_status(status);
        drain_and_stop(300000);
        check_residual();
        read_status(status);

        // RST_N ALONE IN THE MIDDLE OF THE CLAMPING CANCELLATION
        saturation_round(name, 1'b1, ready);
        if (!ready)
            return;
        read_status(status);
        if (status[SATURATED] != expected)
            fail($sformatf("STATUS %08h after the clamps of the second round", status));
        #(0.1 * ($urandom % 200));
        core_reset(10 * pclk_period);
        apb_access(1'b1, STATUS, 32'h0, 1'b1, value, slverr, completed);
        if (!completed || !slverr)
            fail("the write of STATUS in the first pclk cycle after rst_n completed without PSLVERR");
        saturation_allowed = 1'b0;
        repeat (8) @(posedge pclk);
        reg_check(STATUS, 32'h1, "STATUS after rst_n in a clamping cancellation");
        read_status(status);
    endtask

    // CONTENTION BESIDE A CANCELLATION
    // Pass 0 with each cancellation running beside the next packet's estimate, whose soft stream the
    // decoder stand-in throttles, so that the estimator stops and starts and pushes the detector onto the
    // canceller's banks. The pass may grow by 12,550 cycles for each packet in both revisions. Stepping B
    // holds to the same bounds as the base: its priority covers write-backs only, and canceller reads keep
    // alternating with the detector, so a cancellation's lost cycles and its return-to-report time are
    // bounded no tighter than in the base. The times are printed for the record.

    task automatic test_contention(input string name);
        logic [31:0] pass_cycles;
        logic [31:0] cancel_cycles;
        longint      limit;
        longint      span;
        longint      shortest;
        longint      longest;
        int          cancels;

        load_case(name);
        power_on();
        program_case();
        soft_policy = READY_THROTTLE;
        void'($value$plusargs("throttle=%d", soft_throttle));
        decoder_latency = 50;
        renc_gap_percent = 0;
        rpt_ready_percent = 100;
        enable_receiver();
        feed_limit = n_samples;

        wait_samples(2 * HALF, 200000);
        limit = cycle + 600000;
        pass_cycles = 0;
        while ((pass_cycles == 0 || decoded_packets < n_packets) && cycle < limit) begin
            repeat (1000) @(posedge clk);
            reg_read(PASS_CYCLES, pass_cycles);
        end
        if (pass_cycles == 0)
            fail("PASS_CYCLES still 0: no detection pass completed");
        if (decoded_packets < n_packets)
            fail($sformatf("%0d of %0d packets decoded", decoded_packets, n_packets));
        wait_reported(20000);
        reg_read(CANCEL_CYCLES, cancel_cycles);
        if (pass_cycles < PASS_NO_STALL || pass_cycles > 135182 + PACKET_SIDE_ACCESSES * n_packets)
            fail($sformatf("PASS_CYCLES %0d outside %0d to %0d", pass_cycles, PASS_NO_STALL,
                           135182 + PACKET_SIDE_ACCESSES * n_packets));

        // From a return's header to its report
        shortest = 0;
        longest = 0;
        cancels = 0;
        for (int f = 0; f < frame_count; f++)
            if (frames[f].reported && frames[f].report[39]) begin
                span = frames[f].report_cycle - frames[f].return_cycle;
                if (cancels == 0 || span < shortest)
                    shortest = span;
                if (cancels == 0 || span > longest)
                    longest = span;
                cancels++;
            end
        $display("contention: PASS_CYCLES %0d, CANCEL_CYCLES %0d, %0d cancellations of %0d to %0d cycles from return to report",
                 pass_cycles, cancel_cycles, cancels, shortest, longest);
        if (cancels < n_packets)
            fail($sformatf("%0d cancellations for %0d packets", cancels, n_packets));

        drain_and_stop(200000);
        check_residual();
    endtask

    // GENERATED STIMULUS
    localparam real SAMPLE_RATE = 512000.0;
    localparam real TURN        = 6.283185307179586;

    real stream_i [0:MAX_SAMPLES-1];
    real stream_q [0:MAX_SAMPLES-1];

    function automatic real gaussian();
        real first;
        real second;
        first = (real'($urandom % 1048576) + 0.5) / 1048576.0;
        second = real'($urandom % 1048576) / 1048576.0;
        return $sqrt(-2.0 * $ln(first)) * $cos(TURN * second);
    endfunction

    function automatic logic [7:0] sample_byte(input real value);
        real rounded;
        rounded = $floor(value + 0.5);
        if (rounded > 127.0)
            return 8'h7F;
        if (rounded < -128.0)
            return 8'h80;
        return 8'(int'(rounded));
    endfunction

    // A case of noise alone, which add_packet fills and finish_stream quantizes.
    function automatic void start_stream(input int count, input real sigma);
        case_name = "generated";
        n_samples = count;
        n_packets = 0;
        n_residual = 0;
        case_threshold = 0;
        case_flags = 0;
        exact = 1'b0;
        first_only = 1'b0;
        forced_pass = 1'b0;
        retry_known = 1'b0;
        retry_packet = -1;
        first_clamp = 0;
        for (int i = 0; i < count; i++) begin
            stream_i[i] = sigma * gaussian();
            stream_q[i] = sigma * gaussian();
        end
    endfunction

    // Random bits and phase, rectangular chips of two samples, turned at the Doppler rate.
    function automatic void add_packet(input int start, input int doppler, input int amplitude);
        logic [247:0] bits;
        real          phase;
        real          angle;
        real          value;
        int           block;
        for (int i = 0; i < SYMBOLS; i++)
            bits[i] = 1'($urandom % 2);
        phase = TURN * real'($urandom % 65536) / 65536.0;
        for (int n = 0; n < 8192 && start + n < n_samples; n++) begin
            block = n / 32;
            value = chip_negative[n / 2] ^ (block >= 8 ? bits[block - 8] : 1'b0) ? -amplitude : amplitude;
            angle = phase + TURN * real'(doppler) * real'(n) / SAMPLE_RATE;
            stream_i[start + n] += value * $cos(angle);
            stream_q[start + n] += value * $sin(angle);
        end
        packets[n_packets] = {32'(start), 32'(doppler), 8'(amplitude), bits};
        n_packets++;
    endfunction

    function automatic void finish_stream();
        for (int i = 0; i < n_samples; i++)
            samples[i] = {sample_byte(stream_i[i]), sample_byte(stream_q[i])};
        $display("generated: %0d samples, %0d packets", n_samples, n_packets);
        for (int p = 0; p < n_packets; p++)
            $display("generated packet %0d: start %0d, %0d Hz, amplitude %0d", p, packet_start(p), packet_doppler(p),
                     packet_amplitude(p));
    endfunction

    // Noise after the case's own samples, up to count.
    function automatic void extend_with_noise(input int count, input real sigma);
        for (int i = n_samples; i < count; i++)
            samples[i] = {sample_byte(sigma * gaussian()), sample_byte(sigma * gaussian())};
        n_samples = count;
    endfunction

    // RETURNS HELD ACROSS A STEP
    // Three finished frames wait for their returns while the decoder holds the fourth frame at its second word.
    // The step then begins and the decoder sends the three returns before it takes another soft word. Both
    // return buffers fill with kept returns, so the third is taken only after a cancellation, which the step
    // must allow once the estimator's deadline has passed and the seeding has run.
    task automatic test_step_returns();
        logic [31:0] steps;
        logic [31:0] status;
        longint      limit;
        longint      step_begin;
        longint      bound;

        start_stream(4 * HALF + 256, 3.0);
        for (int p = 0; p < 6; p++)
            add_packet(400 + 1250 * p, int'($urandom % 100001) - 50000, 45 + int'($urandom % 31));
        finish_stream();
        bench_defaults();
        power_on();
        reg_write(THRESHOLD, 32'h0300);
        decoder_latency = 1_000_000;
        rpt_ready_percent = 100;
        enable_receiver();
        feed_limit = 3 * HALF - 1;

        // THREE FRAMES HELD, THE FOURTH STOPPED AT ITS SECOND WORD
        limit = cycle + 300000;
        while (!(frame_count == 3 && frames[2].complete) && cycle < limit)
            @(posedge clk);
        soft_hold_from = 2;
        while (!(frame_count == 4 && soft_words == 2 && feed_next == 3 * HALF - 1) && cycle < limit)
            @(posedge clk);
        if (frame_count != 4 || soft_words != 2 || return_count != 3) begin
            fail($sformatf("no fourth frame at word 2 behind three held returns (%0d frames, word %0d, %0d returns)",
                           frame_count, soft_words, return_count));
            show_registers();
            return;
        end

        // The decoder passes all three, false candidates too, so that both return buffers keep theirs.
        for (int i = 0; i < 3; i++) begin
            return_bytes[(return_head + i) % MAX_RETURNS][1] = 1'b1;
            frames[return_frame[(return_head + i) % MAX_RETURNS]].pass = 1'b1;
        end
        repeat (20 + $urandom % 201) @(posedge clk);

        // STEP WITH THE RETURNS OFFERED
        feed_limit = 3 * HALF;
        wait_samples(3 * HALF, 1000);
        step_begin = cycle;
        exact = 1'b0;
        decoder_latency = 300;
        release_returns();
        bound = est_deadline + 2048 + CANCEL_LIMIT + 1000;
        while (return_count > 0 && cycle < step_begin + bound)
            @(posedge clk);
        if (return_count > 0) begin
            fail($sformatf("deadlock: %0d of 3 held returns not taken %0d cycles after the step began (byte %0d of return %0d, renc_ready %0d)",
                           return_count, bound, return_byte, 3 - return_count, renc_ready));
            show_registers();
            return;
        end
        $display("the third return was taken %0d cycles after the step began", cycle - step_begin);
        soft_hold_from = -1;

        // STEP COMPLETES, NEXT HALF WITHOUT AN OVERRUN
        limit = cycle + 20000;
        steps = 0;
        while (steps != 3 && cycle < limit) begin
            reg_read(STEPS, steps);
            repeat (200) @(posedge clk);
        end
        if (steps != 3)
            fail($sformatf("STEPS reads %0d 20,000 cycles after the held returns were taken, expected 3", steps));
        feed_limit = 4 * HALF + 256;
        wait_samples(4 * HALF + 256, 100000);
        repeat (100) @(posedge clk);
        read_status(status);
        if (status[OVERRUN])
            fail($sformatf("STATUS %08h: OVERRUN after the step with held returns", status));
        check_counter(OVERRUNS, "OVERRUNS", 0, 0);
        for (int f = 0; f < 3; f++)
            if (!frames[f].returned)
                fail($sformatf("frame %0d's return was never taken", f));
        // Step 4 counts only if its seeding started before the disable.
        drain_and_stop(200000);
        check_counter(STEPS, "STEPS", 3, 4);
        check_counter(REPORTS, "REPORTS", report_count, report_count);
        check_sticky_clear();
    endtask

    // ONE STEP COUNTER
    // STEPS reads 0 through the first, clearing seeding. A disable during a copy lets the copy end and still
    // counts its step, so the step field of a later report equals STEPS at its dispatch, and a packet that the
    // copy of step 3 made one step old is clipped to the half that does not hold its start.
    task automatic test_step_counter(input string name);
        logic [31:0] steps;
        logic [31:0] dispatch_steps;
        logic [63:0] word;
        longint      limit;
        int          first;
        int          start;
        int          last_word;
        int          w;
        int          untouched;

        load_case(name);
        if (n_packets != 1 || n_samples != 2 * HALF || packet_start(0) >= HALF) begin
            fail("the step counter test needs a case of two halves with one packet in the first");
            return;
        end
        extend_with_noise(3 * HALF, 4.0);
        start = packet_start(0);
        last_word = (start + 8191) / 2;
        bench_defaults();
        power_on();
        program_case();
        rpt_ready_percent = 100;
        decoder_latency = 300;

        // CLEARING SEEDING
        enable_receiver();
        feed_limit = HALF;
        wait_samples(HALF, 50000);
        reg_read(STEPS, steps);
        if (steps != 0)
            fail($sformatf("STEPS reads %0d %0d cycles after step 1 began, during its clearing seeding", steps,
                           cycle - step_cycle[1]));
        limit = cycle + 12000;
        while (steps == 0 && cycle < limit) begin
            repeat (200) @(posedge clk);
            reg_read(STEPS, steps);
        end
        if (steps != 1)
            fail($sformatf("STEPS reads %0d after the clearing seeding, expected 1", steps));

        // DISABLE DURING THE COPY OF STEP 2
        feed_limit = 2 * HALF;
        wait_samples(2 * HALF, 50000);
        repeat (400) @(posedge clk);
        disable_receiver();
        wait_idle(20000);
        check_counter(STEPS, "STEPS after a disable during the copy of step 2", 2, 2);
        for (int i = 0; i < 8; i++) begin
            w = HALF / 2 + i * 509;
            residual_read(w, word);
            if (word !== seeded_word(2 * w))
                fail($sformatf("residual word %0d reads %016h after the disabled copy, seeded %016h", w, word,
                               seeded_word(2 * w)));
        end

        // REPORT STEP FIELD AFTER THAT DISABLE
        enable_receiver();
        feed_limit = 2 * HALF + 64;
        first = frame_count;
        limit = cycle + 200000;
        while (frame_count == first && cycle < limit)
            @(posedge clk);
        if (frame_count == first) begin
            fail("the packet was not dispatched after the enable");
            return;
        end
        reg_read(STEPS, dispatch_steps);
        if (dispatch_steps != 4)
            fail($sformatf("STEPS reads %0d at the dispatch, expected 4", dispatch_steps));
        wait_decoded(1, 100000);
        drain_and_stop(50000);
        if (!frames[first].reported || frames[first].report[38:36] != dispatch_steps[2:0])
            fail($sformatf("report %016h has step %0d, but STEPS read %0d at its dispatch", frames[first].report,
                           frames[first].report[38:36], dispatch_steps));

        // DISABLE DURING THE COPY OF STEP 3, RETURN HELD
        decoder_latency = 1_000_000;
        enable_receiver();
        feed_limit = 2 * HALF;
        first = frame_count;
        limit = cycle + 200000;
        while (!(frame_count > first && frames[first].complete) && cycle < limit)
            @(posedge clk);
        if (frame_count == first || !frames[first].complete) begin
            fail("the packet was not sent after the second enable");
            return;
        end
        reg_read(STEPS, dispatch_steps);
        feed_limit = 3 * HALF;
        wait_samples(3 * HALF, 20000);
        repeat (500) @(posedge clk);
        disable_receiver();
        decoder_latency = 300;
        release_returns();
        wait_idle(50000);
        wait_reported(5000);
        if (!frames[first].reported || !frames[first].report[39] ||
            frames[first].report[38:36] != dispatch_steps[2:0])
            fail($sformatf("report %016h after the disabled copy of step 3: cancelled %0d and step %0d, expected 1 and %0d",
                           frames[first].report, frames[first].report[39], frames[first].report[38:36],
                           dispatch_steps[2:0]));

        // Half 0 holds the third half's samples, in and before the packet's span.
        for (int i = 0; i < 40; i++) begin
            w = i < 8 ? i * (start / 2) / 8 : start / 2 + (i - 8) * (HALF / 2 - start / 2) / 32;
            residual_read(w, word);
            if (word !== seeded_word(2 * HALF + 2 * w))
                fail($sformatf("residual word %0d of half 0 reads %016h, the new samples give %016h (%s the packet's span)",
                               w, word, seeded_word(2 * HALF + 2 * w), i < 8 ? "before" : "inside"));
        end

        // Half 1 is cancelled inside the span and keeps its samples after it.
        untouched = 0;
        for (int i = 0; i < 8; i++) begin
            w = HALF / 2 + i * (last_word - HALF / 2) / 8;
            residual_read(w, word);
            if (word === seeded_word(2 * w))
                untouched++;
        end
        if (untouched > 1)
            fail($sformatf("%0d of 8 words of half 1 inside the packet's span were not cancelled", untouched));
        for (int i = 0; i < 8; i++) begin
            w = last_word + 1 + i * (HALF - 1 - last_word) / 8;
            residual_read(w, word);
            if (word !== seeded_word(2 * w))
                fail($sformatf("residual word %0d after the packet's span reads %016h, seeded %016h", w, word,
                               seeded_word(2 * w)));
        end
        check_counter(OVERRUNS, "OVERRUNS", 0, 0);
    endtask

    // EARLY RETURN
    // The decoder answers a frame's header before it takes the frame. The slot is still in ESTIMATE, so the
    // return is read whole at once and discarded. Its bits are inverted, so a cancellation from it would show
    // in the residual.
    task automatic test_early_return(input string name);
        logic [31:0] status;
        longint      limit;

        load_case(name);
        if (n_packets != 1) begin
            fail("the early return test needs a case with one packet");
            return;
        end
        bench_defaults();
        power_on();
        program_case();
        decoder_latency = 300;
        rpt_ready_percent = 100;
        soft_hold_from = 0;
        enable_receiver();
        feed_limit = n_samples;

        limit = cycle + 200000;
        while (header_seen < 0 && cycle < limit)
            @(posedge clk);
        if (header_seen < 0) begin
            fail("no frame header was offered");
            return;
        end
        inject_bytes = {~packets[0][247:0], soft_data[5:0], 1'b1, 1'b0};
        inject_armed = 1'b1;
        limit = cycle + 1000;
        while (inject_armed && cycle < limit)
            @(posedge clk);
        if (inject_armed)
            fail($sformatf("a return for slot %0d tag %0d in ESTIMATE was not read whole in 1,000 cycles (%0d of 32 bytes)",
                           soft_data[5:4], soft_data[3:0], return_byte));
        read_status(status);
        if (!status[PROTOCOL_ERROR])
            fail($sformatf("STATUS %08h: the early return did not set PROTOCOL_ERROR", status));

        // FRAME AND ITS REAL RETURN
        soft_hold_from = -1;
        wait_decoded(1, 100000);
        drain_and_stop(50000);
        if (frame_count != 1 || !frames[0].reported || !frames[0].report[39])
            fail($sformatf("%0d frames, report %016h: the real return was not cancelled", frame_count,
                           frames[0].report));
        check_counter(REPORTS, "REPORTS", 1, 1);
        check_residual();
    endtask

    // WATCHDOG
    initial begin
        longint limit;
        limit = 3_000_000;
        void'($value$plusargs("max_cycles=%d", limit));
        wait (cycle > limit);
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, limit));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        string extra_case;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("max_errors=%d", error_limit));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_folder));
        stepping_b = $test$plusargs("stepping=b");
        for (int k = 0; k < 16; k++) begin
            step_cycle[k] = 0;
            rule_broken[k] = 1'b0;
        end
        clear_packets();
        case (test_name)
            "workload":   test_workload();
            "collision":  test_collision();
            "single":     test_single();
            "decode":     test_decode();
            "step":       test_step();
            "core_reset": test_core_reset();
            "apb_reset":  test_apb_reset();
            "queue":      test_queue();
            "registers":  test_registers();
            "disable":    test_disable();
            "contention": test_contention(case_name);
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        // Directed runs that follow the main test of a run
        if ($value$plusargs("saturation=%s", extra_case))
            test_saturation(extra_case);
        if ($value$plusargs("contention=%s", extra_case))
            test_contention(extra_case);
        if ($test$plusargs("step_returns"))
            test_step_returns();
        if ($value$plusargs("step_counter=%s", extra_case))
            test_step_counter(extra_case);
        if ($value$plusargs("early_return=%s", extra_case))
            test_early_return(extra_case);
        finish_run();
    end

endmodule

// Packet scheduler: candidate queue, packet slots, retry table, window steps and reports.
module packet_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // REGISTER FILE
    input  logic        ctrl_enable,
    input  logic [15:0] est_deadline,

    // SAMPLE BANKS
    output logic        rx_enable,
    input  logic [1:0]  half_ready,
    output logic        seed_start,
    output logic        seed_half,
    output logic        seed_clear,
    input  logic        seed_busy,

    // DETECTOR
    output logic        pass_start,
    output logic        pass_older,
    output logic        pass_abort,
    input  logic        pass_busy,
    input  logic        pass_done,
    input  logic        cand_valid,
    input  logic [12:0] cand_offset,
    input  logic [15:0] cand_key,
    input  logic [11:0] cand_corr_i,
    input  logic [11:0] cand_corr_q,

    // ESTIMATOR
    output logic        est_start,
    output logic [1:0]  est_slot,
    output logic [3:0]  est_tag,
    output logic [13:0] est_position,
    output logic [11:0] est_corr_i,
    output logic [11:0] est_corr_q,
    output logic        est_stop,
    input  logic        est_busy,
    input  logic        est_reads_done,
    input  logic        est_done,
    input  logic [13:0] est_res_position,
    input  logic [23:0] est_res_freq,
    input  logic [15:0] est_res_phase,
    input  logic [15:0] est_res_amp,
    input  logic [5:0]  est_res_fraction,
    input  logic        est_res_truncated,

    // CANCELLER
    input  logic        hdr_valid,
    input  logic [1:0]  hdr_slot,
    input  logic [3:0]  hdr_tag,
    input  logic        hdr_pass,
    output logic        hdr_done,
    output logic        hdr_match,
    output logic [13:0] hdr_position,
    output logic [23:0] hdr_freq,
    output logic [15:0] hdr_phase,
    output logic [15:0] hdr_amp,
    output logic [5:0]  hdr_fraction,
    output logic [2:0]  hdr_epoch,
    output logic [2:0]  step_epoch,
    output logic        cnl_hold,
    input  logic        cnl_idle,
    input  logic        cnl_active,
    input  logic        cnl_done,
    input  logic [1:0]  cnl_slot,
    input  logic        cnl_cancelled,

    // REPORTS
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,

    // EVENTS AND FIGURES
    output logic        ev_step,
    output logic        ev_candidate,
    output logic        ev_dropped,
    output logic [4:0]  ev_missed,
    output logic [2:0]  ev_skipped,
    output logic        ev_report,
    output logic        ev_protocol_error,
    output logic        ev_queue_overflow,
    output logic        pass_cycles_valid,
    output logic [19:0] pass_cycles,
    output logic        cancel_cycles_valid,
    output logic [15:0] cancel_cycles,
    output logic        idle
);

    localparam int QUEUE_DEPTH = 16;
    localparam int RETRY_DEPTH = 8;
    localparam int SLOTS = 4;
    localparam int REPORT_DEPTH = 4;
    localparam logic [2:0] PASSES = 3'd4;
    localparam logic [1:0] MAX_ATTEMPTS = 2'd3;

    localparam logic [2:0] SLOT_FREE = 3'd0;
    localparam logic [2:0] SLOT_ESTIMATE = 3'd1;
    localparam logic [2:0] SLOT_DECODE = 3'd2;
    localparam logic [2:0] SLOT_CANCEL = 3'd3;
    localparam logic [2:0] SLOT_REPORT = 3'd4;

    typedef enum logic [3:0] {
        IDLE,
        RUN,
        STEP_FLUSH,
        STEP_SETTLE,
        STEP_DRAIN,
        SEED_WAIT,
        SEED_RUN,
        STOP_FLUSH,
        STOP_DRAIN
    } control_t;

    // Ring distance of at most two samples from the candidate. With c = candidate + 2 the test
    // (c - position) mod 16384 <= 4 splits at bit 2 into two equalities, which is about half the
    // size of a subtractor for each compare.
    function automatic logic near(input logic [11:0] upper, input logic [11:0] upper_less,
                                  input logic [1:0] lower, input logic [13:0] position);
        near = (position[13:2] == upper && lower >= position[1:0])
               || (position[13:2] == upper_less && lower <= position[1:0]);
    endfunction

    // Key order, a >= b. The ripple form maps to about two thirds of the cells of the
    // comparator that synthesis builds from >=, and there are eighteen of them.
    function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
        at_least = 1'b1;
        for (int k = 0; k < 16; k++) begin
            at_least = (a[k] && !b[k]) || (a[k] == b[k] && at_least);
        end
    endfunction

    // CONTROL STATE
    // half_ready, est_busy and est_reads_done come from far units and only gate slow decisions,
    // so they are registered here before they fan out.
    logic [1:0]  half_waiting;
    logic        est_running;
    logic        est_reads_over;
    control_t    state;
    control_t    state_next;
    logic        running;
    logic        flush;                   // queue and retry table emptied
    logic        expected_half;           // raw half the next step seeds
    logic        first_seed;
    logic [2:0]  passes_started;
    logic        pass_running;
    logic [15:0] deadline_count;
    logic        stop_sent;
    logic        step_begin;
    logic        seed_ready;
    logic        drained;
    logic        seed_finish;
    logic        seed_end;
    logic        first_pass;
    logic        next_pass;

    // CANDIDATE PIPELINE
    // A candidate is registered as it arrives (incoming), compared with every stored position
    // in the next cycle (compared), and decided on in the cycle after. The decision updates the
    // queue order at once and writes the entry's data one cycle later from the write registers,
    // on a clock gate enabled by a registered one-hot.
    logic        incoming_valid;
    logic        incoming_live;           // taken while a pass of ours was running
    logic [13:0] incoming_position;
    logic [11:0] near_upper;              // (candidate + 2) >> 2
    logic [11:0] near_upper_less;         // near_upper - 1
    logic [1:0]  near_lower;              // (candidate + 2) & 3; bit 0 is incoming_position[0]
    logic [15:0] incoming_key;
    logic [23:0] incoming_corr;

    logic                   compared_valid;
    logic                   compared_live;
    logic [13:0]            compared_position;
    logic [15:0]            compared_key;
    logic [23:0]            compared_corr;
    logic [QUEUE_DEPTH-1:0] compared_near_queue;
    logic [QUEUE_DEPTH-1:0] compared_key_above;
    logic [RETRY_DEPTH-1:0] compared_near_retry;
    logic                   compared_near_slot;
    logic [3:0]             compared_above_count;   // entries ranked ahead, modulo 16
    logic                   compared_near_ahead;    // near the candidate that was one stage ahead
    logic                   compared_key_ahead;     // that candidate's key is at least this one's

    logic [QUEUE_DEPTH-1:0] write_queue;
    logic [RETRY_DEPTH-1:0] write_retry;
    logic [13:0]            write_position;
    logic [15:0]            write_key;
    logic [23:0]            write_corr;

    // QUEUE
    // Entries stay where they were written. Each keeps its rank in key order (0 is dispatched
    // next, ties in order of arrival), so an insert or a dispatch moves four bits an entry
    // instead of 54.
    logic        queue_valid    [QUEUE_DEPTH];
    logic [3:0]  queue_rank     [QUEUE_DEPTH];
    logic [4:0]  queue_count;
    logic [13:0] queue_position [QUEUE_DEPTH];
    logic [15:0] queue_key      [QUEUE_DEPTH];
    logic [23:0] queue_corr     [QUEUE_DEPTH];

    // RETRY TABLE
    logic        retry_valid    [RETRY_DEPTH];
    logic        retry_eligible [RETRY_DEPTH];
    logic [1:0]  retry_attempts [RETRY_DEPTH];
    logic [13:0] retry_position [RETRY_DEPTH];
    logic [23:0] retry_corr     [RETRY_DEPTH];

    // SLOTS
    logic [2:0]  slot_state       [SLOTS];
    logic        slot_decoded     [SLOTS];
    logic        slot_cancelled   [SLOTS];
    logic        slot_cancel_seen [SLOTS];   // a packet was cancelled since dispatch
    logic [3:0]  slot_tag         [SLOTS];
    logic [13:0] slot_candidate   [SLOTS];   // candidate position t, kept for a retry
    logic [23:0] slot_corr        [SLOTS];
    logic [1:0]  slot_attempt     [SLOTS];
    logic [2:0]  slot_epoch       [SLOTS];
    logic [13:0] slot_position    [SLOTS];   // estimated start ts
    logic [23:0] slot_freq        [SLOTS];
    logic [15:0] slot_phase       [SLOTS];
    logic [15:0] slot_amp         [SLOTS];
    logic [5:0]  slot_fraction    [SLOTS];
    logic        slot_truncated   [SLOTS];
    logic [15:0] slot_est_cycles  [SLOTS];

    // REPORT FIFO, HEAD AT ENTRY 0
    // Entries leave out the report's zero bits 35:32.
    logic        report_valid [REPORT_DEPTH];
    logic [59:0] report_entry [REPORT_DEPTH];

    // SLOT SUMMARY
    logic [SLOTS-1:0] slot_is_free;
    logic [SLOTS-1:0] slot_in_estimate;
    logic [SLOTS-1:0] slot_in_cancel;
    logic [SLOTS-1:0] slot_in_report;
    logic [1:0]       free_index;
    logic [1:0]       report_index;
    logic             estimator_idle;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_is_free[s] = slot_state[s] == SLOT_FREE;
            slot_in_estimate[s] = slot_state[s] == SLOT_ESTIMATE;
            slot_in_cancel[s] = slot_state[s] == SLOT_CANCEL;
            slot_in_report[s] = slot_state[s] == SLOT_REPORT;
        end
        free_index = 2'd0;
        report_index = 2'd0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_is_free[s]) begin
                free_index = 2'(s);
            end
            if (slot_in_report[s]) begin
                report_index = 2'(s);
            end
        end
    end

    assign estimator_idle = !est_running && slot_in_estimate == '0;

    // CANDIDATE COMPARE
    // The entry being written this cycle still holds its old data, so it is compared with the
    // write registers instead. A slot dispatched in the previous cycle is compared at the
    // estimator's position for the same reason.
    logic [QUEUE_DEPTH-1:0] near_queue;
    logic [QUEUE_DEPTH-1:0] key_above;
    logic [RETRY_DEPTH-1:0] near_retry;
    logic [3:0]             above_count;
    logic [SLOTS-1:0]       near_slot;
    logic                   near_written;
    logic                   key_written;
    logic                   near_dispatched;
    logic [13:0]            slot_compare [SLOTS];

    assign near_written = near(near_upper, near_upper_less, near_lower, write_position);
    assign key_written = at_least(write_key, incoming_key);
    assign near_dispatched = est_start && near(near_upper, near_upper_less, near_lower, est_position);

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (write_queue[i]) begin
                near_queue[i] = queue_valid[i] && near_written;
                key_above[i] = queue_valid[i] && key_written;
            end else begin
                near_queue[i] = queue_valid[i] && near(near_upper, near_upper_less, near_lower, queue_position[i]);
                key_above[i] = queue_valid[i] && at_least(queue_key[i], incoming_key);
            end
        end
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            if (write_retry[j]) begin
                near_retry[j] = retry_valid[j] && near_written;
            end else begin
                near_retry[j] = retry_valid[j] && near(near_upper, near_upper_less, near_lower, retry_position[j]);
            end
        end
        above_count = 4'd0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            above_count = above_count + {3'd0, key_above[i]};
        end
        for (int s = 0; s < SLOTS; s++) begin
            slot_compare[s] = slot_in_estimate[s] ? slot_candidate[s] : slot_position[s];
            near_slot[s] = !slot_is_free[s] && !(est_start && est_slot == 2'(s))
                           && near(near_upper, near_upper_less, near_lower, slot_compare[s]);
        end
    end

    // CANDIDATE DECISION
    // The compare saw the state before the decision of the candidate one stage ahead, which
    // the write registers still show, so the entry it took is judged by the ahead compare.
    logic [QUEUE_DEPTH-1:0] near_queue_now;
    logic [QUEUE_DEPTH-1:0] key_above_now;
    logic [RETRY_DEPTH-1:0] near_retry_now;
    logic [QUEUE_DEPTH-1:0] queue_last;
    logic [QUEUE_DEPTH-1:0] queue_target;
    logic [RETRY_DEPTH-1:0] retry_hit_select;
    logic [3:0]             insert_rank;
    logic                   above_stale;
    logic                   above_ahead;
    logic                   place;
    logic                   candidate_lost;
    logic                   clear_of_packets;
    logic                   enter;
    logic                   entered;
    logic                   queue_full;
    logic                   retry_hit;

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            near_queue_now[i] = write_queue[i] ? compared_near_ahead : compared_near_queue[i];
            key_above_now[i] = write_queue[i] ? compared_key_ahead : compared_key_above[i];
            queue_last[i] = queue_valid[i] && queue_rank[i] == 4'd15;
        end
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            near_retry_now[j] = write_retry[j] ? compared_near_ahead : compared_near_retry[j];
        end
        retry_hit_select = '0;
        for (int j = RETRY_DEPTH - 1; j >= 0; j--) begin
            if (near_retry_now[j]) begin
                retry_hit_select = '0;
                retry_hit_select[j] = 1'b1;
            end
        end
    end

    // Rank of a new entry, the count of entries with a key at least its own. It is 16 only
    // when the queue is full and the candidate is not entered, so four bits suffice.
    assign above_stale = (write_queue & compared_key_above) != '0;
    assign above_ahead = write_queue != '0 && compared_key_ahead;
    assign insert_rank = compared_above_count + {3'd0, above_ahead} - {3'd0, above_stale};

    assign place = compared_valid && compared_live && running;
    assign candidate_lost = compared_valid && !place;
    assign queue_full = queue_count[4];
    assign clear_of_packets = place && !compared_near_slot && near_queue_now == '0;
    assign enter = clear_of_packets && near_retry_now == '0;
    assign entered = enter && !(queue_full && (queue_last & key_above_now) != '0);
    assign retry_hit = clear_of_packets && near_retry_now != '0;

    // A full queue gives the place of its last entry to the new candidate.
    always_comb begin
        queue_target = '0;
        if (queue_full) begin
            queue_target = queue_last;
        end else begin
            for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
                if (!queue_valid[i]) begin
                    queue_target = '0;
                    queue_target[i] = 1'b1;
                end
            end
        end
    end

    // RETURN LOOKUP
    // The header is registered first, so the long route from the canceller ends in a flop. The
    // check reads the slot and registers its answer, which is applied in the next cycle unless
    // a candidate has arrived meanwhile; the check is then repeated.
    logic       lookup_pending;
    logic [1:0] lookup_slot;
    logic [3:0] lookup_tag;
    logic       lookup_pass;
    logic       lookup_check;
    logic       lookup_found;
    logic       lookup_stage;           // answer registered, applied this cycle
    logic       lookup_hit;
    logic       lookup_retry;           // failed with attempts left
    logic       lookup_apply;
    logic       retry_wanted;
    logic       retry_insert;
    logic       retry_overflow;
    logic       retry_full;
    logic [RETRY_DEPTH-1:0] retry_free_select;

    assign lookup_check = lookup_pending && !lookup_stage && !incoming_valid && !compared_valid && !est_start;
    assign lookup_found = slot_state[lookup_slot] == SLOT_DECODE && slot_tag[lookup_slot] == lookup_tag;
    assign lookup_apply = lookup_stage && !incoming_valid && !compared_valid;

    // Only a packet of the running step is retried: one dispatched before the step began
    // starts in the half that the step seeds. The step counter only moves outside RUN, so the
    // check's epoch compare still holds when the answer is applied in RUN.
    assign retry_wanted = lookup_apply && lookup_retry && running;
    assign retry_insert = retry_wanted && !retry_full;
    assign retry_overflow = retry_wanted && retry_full;

    always_comb begin
        retry_full = 1'b1;
        retry_free_select = '0;
        for (int j = RETRY_DEPTH - 1; j >= 0; j--) begin
            if (!retry_valid[j]) begin
                retry_full = 1'b0;
                retry_free_select = '0;
                retry_free_select[j] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_pending <= 1'b0;
            lookup_slot <= 2'd0;
            lookup_tag <= 4'd0;
            lookup_pass <= 1'b0;
            lookup_stage <= 1'b0;
            lookup_hit <= 1'b0;
            lookup_retry <= 1'b0;
            hdr_done <= 1'b0;
            hdr_match <= 1'b0;
        end else begin
            if (hdr_valid && !hdr_done && !lookup_pending) begin
                lookup_pending <= 1'b1;
                lookup_slot <= hdr_slot;
                lookup_tag <= hdr_tag;
                lookup_pass <= hdr_pass;
            end else if (lookup_apply) begin
                lookup_pending <= 1'b0;
            end
            lookup_stage <= lookup_check;
            if (lookup_check) begin
                lookup_hit <= lookup_found;
                lookup_retry <= lookup_found && !lookup_pass && slot_attempt[lookup_slot] != MAX_ATTEMPTS
                                && slot_epoch[lookup_slot] == step_epoch && running;
            end
            hdr_done <= lookup_apply;
            hdr_match <= lookup_apply && lookup_hit && lookup_pass;
        end
    end

    // The canceller takes these with hdr_done only.
    always_ff @(posedge clk) begin
        hdr_position <= slot_position[lookup_slot];
        hdr_freq <= slot_freq[lookup_slot];
        hdr_phase <= slot_phase[lookup_slot];
        hdr_amp <= slot_amp[lookup_slot];
        hdr_fraction <= slot_fraction[lookup_slot];
        hdr_epoch <= slot_epoch[lookup_slot];
    end

    // SLOT EVENTS
    logic estimate_finish;
    logic cancel_finish;
    logic cancel_event;                     // the residual has changed
    logic report_push;
    logic report_pop;

    assign estimate_finish = est_done && slot_in_estimate[est_slot];
    assign cancel_finish = cnl_done && slot_in_cancel[cnl_slot];
    assign cancel_event = cnl_done && cnl_cancelled;
    assign report_push = slot_in_report != '0 && !report_valid[REPORT_DEPTH-1];
    assign report_pop = report_valid[0] && rpt_ready;

    // DISPATCH
    // Dispatch waits while a candidate or a lookup is under way, so that neither meets a queue
    // or retry entry that is about to move. Its conditions and its choice of entry come from
    // registers a cycle old, so that the choice only steers the estimator's start registers.
    // A stale register can only follow a dispatch, which est_start covers, a candidate or
    // retry write, which write_pending covers, or a cancellation that made a retry eligible,
    // which choice_stale covers.
    logic [RETRY_DEPTH-1:0] retry_ready;
    logic [RETRY_DEPTH-1:0] retry_pick;
    logic                   retry_any;
    logic [QUEUE_DEPTH-1:0] queue_head;
    logic [RETRY_DEPTH-1:0] retry_chosen;
    logic [QUEUE_DEPTH-1:0] queue_chosen;
    logic                   retry_first;
    logic                   work_waiting;
    logic                   choice_stale;
    logic                   slots_ready;
    logic                   write_pending;
    logic                   candidate_busy;
    logic                   dispatch;
    logic                   take_retry;
    logic                   take_queue;
    logic [13:0]            dispatch_position;
    logic [23:0]            dispatch_corr;
    logic [1:0]             dispatch_attempt;
    logic [1:0]             est_attempt;

    always_comb begin
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            retry_ready[j] = retry_valid[j] && retry_eligible[j];
        end
        retry_pick = '0;
        for (int j = RETRY_DEPTH - 1; j >= 0; j--) begin
            if (retry_ready[j]) begin
                retry_pick = '0;
                retry_pick[j] = 1'b1;
            end
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            queue_head[i] = queue_valid[i] && queue_rank[i] == 4'd0;
        end
    end

    assign retry_any = retry_ready != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_chosen <= '0;
            queue_chosen <= '0;
            retry_first <= 1'b0;
            work_waiting <= 1'b0;
            choice_stale <= 1'b0;
            slots_ready <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            retry_chosen <= retry_pick;
            queue_chosen <= retry_any ? '0 : queue_head;
            retry_first <= retry_any;
            work_waiting <= retry_any || queue_count != 5'd0;
            choice_stale <= cancel_event;
            slots_ready <= slot_is_free != '0 && estimator_idle;
            write_pending <= entered || retry_hit || retry_insert;
        end
    end

    assign candidate_busy = incoming_valid || compared_valid || write_pending;

    // A step or a disable that begins this cycle stops dispatch already.
    assign dispatch = running && ctrl_enable && !half_waiting[expected_half] && !report_valid[REPORT_DEPTH-1]
                      && slots_ready && work_waiting && !est_start && !choice_stale && !candidate_busy
                      && !lookup_pending && !lookup_stage;
    assign take_retry = dispatch && retry_first;
    assign take_queue = dispatch && !retry_first;

    always_comb begin
        dispatch_position = '0;
        dispatch_corr = '0;
        dispatch_attempt = 2'd1;
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            if (retry_chosen[j]) begin
                dispatch_position = dispatch_position | retry_position[j];
                dispatch_corr = dispatch_corr | retry_corr[j];
                dispatch_attempt = retry_attempts[j] + 2'd1;
            end
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (queue_chosen[i]) begin
                dispatch_position = dispatch_position | queue_position[i];
                dispatch_corr = dispatch_corr | queue_corr[i];
            end
        end
    end

    // CONTROL SEQUENCE
    assign running = state == RUN;
    assign flush = state == STEP_FLUSH || state == STOP_FLUSH;
    assign step_begin = running && ctrl_enable && half_waiting[expected_half];
    // The seeding waits for the estimator's reads, not for its soft symbols: a decoder may hold
    // soft_ready until the canceller takes its returns, and the canceller starts none in a step.
    assign seed_ready = (estimator_idle || est_reads_over) && cnl_idle && !pass_busy;
    assign drained = slot_is_free == '1 && !est_running && !pass_busy && !seed_busy && cnl_idle;
    assign seed_end = state == SEED_RUN && !seed_busy;
    assign seed_finish = seed_end && rx_enable && ctrl_enable;

    // The older half after a clearing seeding holds only zeros, so that step runs no pass.
    assign first_pass = seed_finish && !seed_clear;
    assign next_pass = running && ctrl_enable && !half_waiting[expected_half] && !pass_running
                       && !pass_busy && passes_started != PASSES && queue_count == 5'd0
                       && !incoming_valid && !compared_valid && slot_in_estimate == '0 && slot_in_cancel == '0;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (ctrl_enable) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (!ctrl_enable) begin
                    state_next = STOP_FLUSH;
                end else if (half_waiting[expected_half]) begin
                    state_next = STEP_FLUSH;
                end
            end
            STEP_FLUSH: begin
                if (ctrl_enable) begin
                    state_next = STEP_SETTLE;
                end else begin
                    state_next = STOP_FLUSH;
                end
            end
            STEP_SETTLE: begin
                if (ctrl_enable) begin
                    state_next = STEP_DRAIN;
                end else begin
                    state_next = STOP_FLUSH;
                end
            end
            STEP_DRAIN: begin
                if (!ctrl_enable) begin
                    state_next = STOP_FLUSH;
                end else if (seed_ready) begin
                    state_next = SEED_WAIT;
                end
            end
            SEED_WAIT: begin
                if (seed_busy) begin
                    state_next = SEED_RUN;
                end
            end
            SEED_RUN: begin
                if (seed_finish) begin
                    state_next = RUN;
                end else if (!seed_busy) begin
                    state_next = STOP_FLUSH;
                end
            end
            STOP_FLUSH: begin
                state_next = STOP_DRAIN;
            end
            STOP_DRAIN: begin
                if (drained) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_waiting <= 2'b00;
            est_running <= 1'b0;
            est_reads_over <= 1'b0;
            state <= IDLE;
            idle <= 1'b1;
            cnl_hold <= 1'b1;
            rx_enable <= 1'b0;
            expected_half <= 1'b0;
            first_seed <= 1'b1;
            passes_started <= PASSES;
            seed_start <= 1'b0;
            seed_half <= 1'b0;
            seed_clear <= 1'b0;
            pass_start <= 1'b0;
            pass_older <= 1'b0;
            pass_abort <= 1'b0;
            pass_running <= 1'b0;
            step_epoch <= 3'd0;
            deadline_count <= 16'd0;
            stop_sent <= 1'b0;
            est_stop <= 1'b0;
        end else begin
            half_waiting <= half_ready;
            est_running <= est_busy;
            est_reads_over <= est_reads_done;
            state <= state_next;
            idle <= state_next == IDLE;
            cnl_hold <= state_next == IDLE || state_next == STEP_FLUSH || state_next == STEP_SETTLE
                        || state_next == STEP_DRAIN || state_next == SEED_WAIT || state_next == SEED_RUN;

            // Once dropped, rx_enable stays low until the drain ends, so a seeding in progress
            // finishes and the receiver then stops.
            if (state == IDLE && ctrl_enable) begin
                rx_enable <= 1'b1;
                expected_half <= 1'b0;
                first_seed <= 1'b1;
                passes_started <= PASSES;
            end else if (!ctrl_enable) begin
                rx_enable <= 1'b0;
            end

            // seeding
            seed_start <= state == STEP_DRAIN && state_next == SEED_WAIT;
            if (state == STEP_DRAIN && state_next == SEED_WAIT) begin
                seed_half <= expected_half;
                seed_clear <= first_seed;
                first_seed <= 1'b0;
            end

            // passes
            // A clearing step counts no skipped passes, because it runs none.
            pass_start <= first_pass || next_pass;
            pass_abort <= state_next == STEP_FLUSH || state_next == STOP_FLUSH;
            // A seeding that ends after a disable still counts its step, because the half
            // it wrote has moved the window and clipping must see that.
            if (seed_end) begin
                step_epoch <= step_epoch + 3'd1;
            end
            if (seed_finish) begin
                pass_older <= !expected_half;
                expected_half <= !expected_half;
                passes_started <= seed_clear ? PASSES : 3'd1;
            end else if (next_pass) begin
                passes_started <= passes_started + 3'd1;
            end
            if (first_pass || next_pass) begin
                pass_running <= 1'b1;
            end else if (state_next == STEP_FLUSH || state_next == STOP_FLUSH || pass_done) begin
                pass_running <= 1'b0;
            end

            // estimator deadline
            if (step_begin) begin
                deadline_count <= est_deadline;
                stop_sent <= 1'b0;
            end else if (deadline_count != 16'd0) begin
                deadline_count <= deadline_count - 16'd1;
            end
            est_stop <= 1'b0;
            if ((state == STEP_FLUSH || state == STEP_SETTLE || state == STEP_DRAIN)
                && deadline_count == 16'd0 && !stop_sent && !estimator_idle) begin
                est_stop <= 1'b1;
                stop_sent <= 1'b1;
            end
        end
    end

    // CANDIDATE STAGES
    logic [13:0] candidate_ahead;

    assign candidate_ahead = {pass_older, cand_offset} + 14'd2;

    // Adding 2 leaves bit 0, so the low bit is the incoming position's own register.
    assign near_lower[0] = incoming_position[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
            incoming_live <= 1'b0;
            compared_valid <= 1'b0;
            compared_live <= 1'b0;
        end else begin
            incoming_valid <= cand_valid;
            incoming_live <= pass_running;
            compared_valid <= incoming_valid;
            compared_live <= incoming_live;
        end
    end

    always_ff @(posedge clk) begin
        incoming_position <= {pass_older, cand_offset};
        {near_upper, near_lower[1]} <= candidate_ahead[13:1];
        near_upper_less <= candidate_ahead[13:2] - 12'd1;
        incoming_key <= cand_key;
        incoming_corr <= {cand_corr_i, cand_corr_q};

        compared_position <= incoming_position;
        compared_key <= incoming_key;
        compared_corr <= incoming_corr;
        compared_near_queue <= near_queue;
        compared_key_above <= key_above;
        compared_near_retry <= near_retry;
        compared_above_count <= above_count;
        compared_near_slot <= near_slot != '0 || near_dispatched;
        compared_near_ahead <= compared_valid && near(near_upper, near_upper_less, near_lower, compared_position);
        compared_key_ahead <= at_least(compared_key, incoming_key);
    end

    // WRITE REGISTERS
    // A lookup and a candidate decision never share a cycle, so they share these.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_queue <= '0;
            write_retry <= '0;
        end else begin
            write_queue <= entered ? queue_target : '0;
            if (retry_hit) begin
                write_retry <= retry_hit_select;
            end else if (retry_insert) begin
                write_retry <= retry_free_select;
            end else begin
                write_retry <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_stage) begin
            write_position <= slot_candidate[lookup_slot];
            write_corr <= slot_corr[lookup_slot];
        end else begin
            write_position <= compared_position;
            write_corr <= compared_corr;
        end
        write_key <= compared_key;
    end

    // QUEUE ORDER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_valid[i] <= 1'b0;
            end
        end else begin
            if (flush) begin
                queue_count <= 5'd0;
            end else if (take_queue) begin
                queue_count <= queue_count - 5'd1;
            end else if (entered && !queue_full) begin
                queue_count <= queue_count + 5'd1;
            end
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (flush || (take_queue && queue_chosen[i])) begin
                    queue_valid[i] <= 1'b0;
                end else if (entered && queue_target[i]) begin
                    queue_valid[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (entered && queue_target[i]) begin
                queue_rank[i] <= insert_rank;
            end else if (entered && !key_above_now[i]) begin
                queue_rank[i] <= queue_rank[i] + 4'd1;
            end else if (take_queue) begin
                queue_rank[i] <= queue_rank[i] - 4'd1;
            end
        end
    end

    // QUEUE STORAGE, GATED CLOCKS
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        logic entry_clk;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (write_queue[i]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [13:0] position;
        logic [15:0] key;
        logic [23:0] corr;

        always_ff @(posedge entry_clk) begin
            position <= write_position;
            key <= write_key;
            corr <= write_corr;
        end

        assign queue_position[i] = position;
        assign queue_key[i] = key;
        assign queue_corr[i] = corr;
    end

    // RETRY TABLE CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < RETRY_DEPTH; j++) begin
                retry_valid[j] <= 1'b0;
            end
        end else begin
            for (int j = 0; j < RETRY_DEPTH; j++) begin
                if (flush || (take_retry && retry_chosen[j])) begin
                    retry_valid[j] <= 1'b0;
                end else if (retry_insert && retry_free_select[j]) begin
                    retry_valid[j] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            if (retry_insert && retry_free_select[j]) begin
                retry_eligible[j] <= slot_cancel_seen[lookup_slot] || cancel_event;
                retry_attempts[j] <= slot_attempt[lookup_slot];
            end else if (cancel_event) begin
                retry_eligible[j] <= 1'b1;
            end
        end
    end

    // RETRY TABLE STORAGE, GATED CLOCKS
    for (genvar j = 0; j < RETRY_DEPTH; j++) begin : g_retry
        logic entry_clk;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (write_retry[j]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [13:0] position;
        logic [23:0] corr;

        always_ff @(posedge entry_clk) begin
            position <= write_position;
            corr <= write_corr;
        end

        assign retry_position[j] = position;
        assign retry_corr[j] = corr;
    end

    // SLOT STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_state[s] <= SLOT_FREE;
            end
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (dispatch && free_index == 2'(s)) begin
                    slot_state[s] <= SLOT_ESTIMATE;
                end
                if (estimate_finish && est_slot == 2'(s)) begin
                    slot_state[s] <= SLOT_DECODE;
                end
                if (lookup_apply && lookup_hit && lookup_slot == 2'(s)) begin
                    slot_state[s] <= lookup_pass ? SLOT_CANCEL : SLOT_REPORT;
                end
                if (cancel_finish && cnl_slot == 2'(s)) begin
                    slot_state[s] <= SLOT_REPORT;
                end
                if (report_push && report_index == 2'(s)) begin
                    slot_state[s] <= SLOT_FREE;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (dispatch && free_index == 2'(s)) begin
                slot_cancel_seen[s] <= 1'b0;
            end else if (cancel_event) begin
                slot_cancel_seen[s] <= 1'b1;
            end
            if (lookup_apply && lookup_hit && lookup_slot == 2'(s)) begin
                slot_decoded[s] <= lookup_pass;
                slot_cancelled[s] <= 1'b0;
            end
            if (cancel_finish && cnl_slot == 2'(s)) begin
                slot_cancelled[s] <= cnl_cancelled;
            end
        end
    end

    // SLOT STORAGE, GATED CLOCKS
    // The dispatch fields are written from the estimator's start registers in the cycle of
    // est_start, the estimate fields from the estimator's results with est_done.
    logic [15:0] est_count;
    logic [3:0]  tag_count;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic dispatch_clk;
        logic estimate_clk;

        clock_gate u_dispatch_gate (
            .clk     (clk),
            .enable  (est_start && est_slot == 2'(s)),
            .scan_en (scan_en),
            .gclk    (dispatch_clk)
        );

        logic [3:0]  tag;
        logic [13:0] candidate;
        logic [23:0] corr;
        logic [1:0]  attempt;
        logic [2:0]  epoch;

        always_ff @(posedge dispatch_clk) begin
            tag <= est_tag;
            candidate <= est_position;
            corr <= {est_corr_i, est_corr_q};
            attempt <= est_attempt;
            epoch <= step_epoch;
        end

        assign slot_tag[s] = tag;
        assign slot_candidate[s] = candidate;
        assign slot_corr[s] = corr;
        assign slot_attempt[s] = attempt;
        assign slot_epoch[s] = epoch;

        clock_gate u_estimate_gate (
            .clk     (clk),
            .enable  (est_done && est_slot == 2'(s) && slot_in_estimate[s]),
            .scan_en (scan_en),
            .gclk    (estimate_clk)
        );

        logic [13:0] position;
        logic [23:0] freq;
        logic [15:0] phase;
        logic [15:0] amp;
        logic [5:0]  fraction;
        logic        truncated;
        logic [15:0] cycles;

        always_ff @(posedge estimate_clk) begin
            position <= est_res_position;
            freq <= est_res_freq;
            phase <= est_res_phase;
            amp <= est_res_amp;
            fraction <= est_res_fraction;
            truncated <= est_res_truncated;
            cycles <= est_count;
        end

        assign slot_position[s] = position;
        assign slot_freq[s] = freq;
        assign slot_phase[s] = phase;
        assign slot_amp[s] = amp;
        assign slot_fraction[s] = fraction;
        assign slot_truncated[s] = truncated;
        assign slot_est_cycles[s] = cycles;
    end

    // ESTIMATOR START
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_start <= 1'b0;
            est_slot <= 2'd0;
            est_tag <= 4'd0;
            tag_count <= 4'd0;
        end else begin
            est_start <= dispatch;
            if (dispatch) begin
                est_slot <= free_index;
                est_tag <= tag_count;
                tag_count <= tag_count + 4'd1;
            end
        end
    end

    // The estimator takes these with est_start only.
    always_ff @(posedge clk) begin
        est_position <= dispatch_position;
        {est_corr_i, est_corr_q} <= dispatch_corr;
        est_attempt <= dispatch_attempt;
    end

    // REPORT FIFO
    logic [59:0]             report_word;
    logic                    shifted_valid [REPORT_DEPTH];
    logic [REPORT_DEPTH-1:0] push_here;
    logic [REPORT_DEPTH-1:0] report_load;

    assign report_word = {slot_position[report_index],
                          slot_tag[report_index],
                          report_index,
                          slot_attempt[report_index],
                          slot_decoded[report_index],
                          slot_truncated[report_index],
                          slot_cancelled[report_index],
                          slot_epoch[report_index],
                          slot_freq[report_index][23:8],
                          slot_amp[report_index]};

    always_comb begin
        for (int r = 0; r < REPORT_DEPTH; r++) begin
            if (r == REPORT_DEPTH - 1) begin
                shifted_valid[r] = report_valid[r] && !report_pop;
            end else begin
                shifted_valid[r] = report_pop ? report_valid[r+1] : report_valid[r];
            end
        end
        for (int r = 0; r < REPORT_DEPTH; r++) begin
            if (r == 0) begin
                push_here[r] = report_push && !shifted_valid[r];
            end else begin
                push_here[r] = report_push && !shifted_valid[r] && shifted_valid[r-1];
            end
            if (r == REPORT_DEPTH - 1) begin
                report_load[r] = push_here[r];
            end else begin
                report_load[r] = push_here[r] || (report_pop && report_valid[r+1]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < REPORT_DEPTH; r++) begin
                report_valid[r] <= 1'b0;
            end
        end else begin
            for (int r = 0; r < REPORT_DEPTH; r++) begin
                report_valid[r] <= shifted_valid[r] || push_here[r];
            end
        end
    end

    // REPORT FIFO STORAGE, GATED CLOCKS
    // An entry is clocked only when it takes a new report or, at a pop, the next entry's.
    for (genvar r = 0; r < REPORT_DEPTH; r++) begin : g_report
        logic entry_clk;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (report_load[r]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [59:0] entry;

        if (r == REPORT_DEPTH - 1) begin : g_last
            always_ff @(posedge entry_clk) begin
                entry <= report_word;
            end
        end else begin : g_inner
            always_ff @(posedge entry_clk) begin
                entry <= push_here[r] ? report_word : report_entry[r+1];
            end
        end

        assign report_entry[r] = entry;
    end

    assign rpt_valid = report_valid[0];
    assign rpt_data = {report_entry[0][59:32], 4'd0, report_entry[0][31:0]};

    // CYCLE FIGURES
    logic [19:0] pass_count;
    logic [15:0] cancel_count;
    logic [15:0] cancel_count_next;
    logic        cancel_figure;             // cancel_finish, one cycle later
    logic [1:0]  cancel_slot;
    logic [15:0] cancel_part;
    logic [16:0] cancel_sum;

    assign cancel_count_next = cnl_active && cancel_count != '1 ? cancel_count + 16'd1 : cancel_count;
    assign cancel_sum = {1'b0, slot_est_cycles[cancel_slot]} + {1'b0, cancel_part};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 20'd0;
            est_count <= 16'd0;
            cancel_count <= 16'd0;
            cancel_figure <= 1'b0;
            cancel_slot <= 2'd0;
            cancel_part <= 16'd0;
            pass_cycles_valid <= 1'b0;
            pass_cycles <= 20'd0;
            cancel_cycles_valid <= 1'b0;
            cancel_cycles <= 16'd0;
        end else begin
            if (first_pass || next_pass) begin
                pass_count <= 20'd0;
            end else if (pass_running && pass_count != '1) begin
                pass_count <= pass_count + 20'd1;
            end
            if (dispatch) begin
                est_count <= 16'd0;
            end else if (est_count != '1) begin
                est_count <= est_count + 16'd1;
            end
            cancel_count <= cnl_done ? 16'd0 : cancel_count_next;
            cancel_figure <= cancel_finish;
            if (cancel_finish) begin
                cancel_slot <= cnl_slot;
                cancel_part <= cancel_count_next;
            end

            pass_cycles_valid <= pass_running && pass_done;
            if (pass_running && pass_done) begin
                pass_cycles <= pass_count;
            end
            cancel_cycles_valid <= cancel_figure;
            if (cancel_figure) begin
                cancel_cycles <= cancel_sum[15:0] | {16{cancel_sum[16]}};
            end
        end
    end

    // EVENTS
    logic [4:0] missed_count;

    always_comb begin
        missed_count = queue_count;
        for (int j = 0; j < RETRY_DEPTH; j++) begin
            missed_count = missed_count + {4'd0, retry_valid[j]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_step <= 1'b0;
            ev_candidate <= 1'b0;
            ev_dropped <= 1'b0;
            ev_missed <= 5'd0;
            ev_skipped <= 3'd0;
            ev_report <= 1'b0;
            ev_protocol_error <= 1'b0;
            ev_queue_overflow <= 1'b0;
        end else begin
            ev_step <= seed_end;
            ev_skipped <= step_begin ? PASSES - passes_started : 3'd0;
            ev_candidate <= entered;
            ev_queue_overflow <= enter && queue_full;
            ev_dropped <= (enter && queue_full) || candidate_lost || retry_overflow;
            ev_missed <= flush ? missed_count : 5'd0;
            ev_report <= report_pop;
            ev_protocol_error <= lookup_apply && !lookup_hit;
        end
    end

    // ASSERTIONS
    always_comb begin
        if (rst_n) begin
            assert ((slot_in_estimate & (slot_in_estimate - 4'd1)) == 4'd0);
            assert (!(compared_valid && lookup_stage));
            assert (!(take_queue && entered));
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                assert (!queue_valid[i] || {1'b0, queue_rank[i]} < queue_count);
            end
        end
    end

endmodule

// Bank arbiter that gives each of the twelve macros to one requester a cycle.
module bank_arbiter (
    input  logic       clk,
    input  logic       rst_n,

    // RESIDUAL REQUESTS
    input  logic       det_valid,
    input  logic [2:0] det_bank,
    output logic       det_grant,
    input  logic       est_valid,
    input  logic [2:0] est_bank,
    output logic       est_grant,
    input  logic       cnl_valid,
    input  logic [2:0] cnl_bank,
    output logic       cnl_grant,
    input  logic [7:0] dbg_read_request,   // registered, one bank at most
    output logic       dbg_read_grant,
    input  logic [7:0] write_load,         // seeder or debug word enters a write register

    // RESIDUAL BANKS
    output logic [7:0] res_men,
    output logic [7:0] res_wen,
    output logic [7:0] res_ren,
    output logic [7:0] res_side,           // packet side has the bank
    output logic [7:0] res_write_pending,
    output logic [7:0] replica_load,
    output logic [7:0] rmw_read,           // macro reads a read-modify-write word (E1)
    output logic [7:0] subtract_stage,     // capture register holds a read-modify-write word
    output logic [7:0] det_read_bank,      // detector read issued, by bank
    output logic [7:0] packet_read_bank,   // estimator or debug read issued, by bank
    output logic       writes_pending,
    output logic       rmw_busy,

    // RAW REQUESTS
    input  logic       writer_valid,
    input  logic [1:0] writer_bank,
    input  logic       seed_valid,
    input  logic [1:0] seed_bank,
    output logic       seed_grant,
    input  logic       dbg_raw_valid,
    input  logic       dbg_raw_write,
    input  logic [1:0] dbg_raw_bank,
    output logic       dbg_raw_grant,

    // RAW BANKS
    output logic [3:0] raw_men,
    output logic [3:0] raw_wen,
    output logic [3:0] raw_ren,
    output logic [3:0] raw_writer_select,
    output logic [3:0] raw_read_bank       // seeder or debug read issued, by bank
);

    // RESIDUAL STATE
    logic [7:0] turn;                      // packet side wins the next contention
    logic [7:0] writeback;                 // E3 until granted
    logic [7:0] load_pending;              // seeder or debug write until granted

    // REQUESTS BY BANK
    // Each bank's decision uses only its own request bits, so every term
    // below is a few gates deep from the request registers.
    logic [7:0] det_want;
    logic [7:0] est_want;
    logic [7:0] cnl_want;
    logic [7:0] dbg_want;
    logic [7:0] write_want;
    logic [7:0] read_want;
    logic [7:0] packet_want;
    logic       dbg_allowed;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            det_want[b] = det_valid && det_bank == 3'(b);
            est_want[b] = est_valid && est_bank == 3'(b);
            cnl_want[b] = cnl_valid && cnl_bank == 3'(b);
        end
    end

    assign dbg_allowed = !est_valid && !seed_valid;
    assign dbg_want = dbg_read_request & {8{dbg_allowed}};
    assign write_want = writeback | load_pending;
    assign read_want = cnl_want | est_want | dbg_want;
    assign packet_want = write_want | read_want;

    // SIDE DECISION
    // Stepping B widens this term with the replica FIFO level, one gate per bank.
    (* keep *) logic [7:0] side_select;
    logic [7:0] contended;
    logic [7:0] read_side;
    logic [7:0] cnl_win;
    logic [7:0] est_win;
    logic [7:0] dbg_win;

    assign side_select = packet_want & (~det_want | turn);
    assign contended = det_want & packet_want;

    assign read_side = side_select & ~write_want;
    assign cnl_win = read_side & cnl_want;
    assign est_win = read_side & ~cnl_want & est_want;
    assign dbg_win = read_side & ~cnl_want & dbg_want;

    // MACRO CONTROL
    assign res_men = det_want | packet_want;
    assign res_wen = side_select & write_want;
    assign res_ren = res_men & ~res_wen;
    assign res_side = side_select;
    assign res_write_pending = write_want;
    assign replica_load = cnl_want;
    assign det_read_bank = det_want & ~side_select;
    assign packet_read_bank = est_win | dbg_win;

    // GRANTS
    assign det_grant = |det_read_bank;
    assign est_grant = |est_win;
    assign cnl_grant = |cnl_win;
    assign dbg_read_grant = |dbg_win;
    assign writes_pending = |load_pending;

    // RESIDUAL STATE UPDATE
    logic [7:0] writeback_next;

    assign writeback_next = subtract_stage | (writeback & ~res_wen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= '0;
            rmw_read <= '0;
            writeback <= '0;
            load_pending <= '0;
            rmw_busy <= 1'b0;
        end else begin
            turn <= (turn & ~contended) | (~side_select & contended);
            rmw_read <= cnl_win;
            writeback <= writeback_next;
            load_pending <= write_load | (load_pending & ~res_wen);
            rmw_busy <= |(cnl_win | rmw_read | writeback_next);
        end
    end

    // The channels and bank ports hold their own copies of this stage, so it
    // is kept apart from them in synthesis.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subtract_stage <= '0;
        end else begin
            subtract_stage <= rmw_read;
        end
    end

    // RAW DECISION
    // The sample writer never waits. Seeder and debug reads share the packet
    // return bus with the estimator, so they hold off while it has a request,
    // and a debug read also waits for the seeder.
    logic [3:0] writer_want;
    logic [3:0] seed_want;
    logic [3:0] dbg_raw_want;
    logic       seed_allowed;
    logic       dbg_raw_allowed;

    assign seed_allowed = seed_valid && !est_valid;
    assign dbg_raw_allowed = dbg_raw_valid && dbg_allowed && !writer_valid;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            writer_want[r] = writer_valid && writer_bank == 2'(r);
            seed_want[r] = seed_allowed && seed_bank == 2'(r);
            dbg_raw_want[r] = dbg_raw_allowed && dbg_raw_bank == 2'(r);
        end
    end

    assign raw_men = writer_want | seed_want | dbg_raw_want;
    assign raw_wen = writer_want | (dbg_raw_want & {4{dbg_raw_write}});
    assign raw_ren = raw_men & ~raw_wen;
    assign raw_writer_select = writer_want;
    assign raw_read_bank = (seed_want & ~writer_want) | (dbg_raw_want & {4{!dbg_raw_write}});

    assign seed_grant = |(seed_want & ~writer_want);
    assign dbg_raw_grant = |dbg_raw_want;

    // READ-MODIFY-WRITE BOUND
    // Ages count from the cycle in which a canceller request is first
    // presented. The write of every read-modify-write must be granted by age 5,
    // so the macro holds the new word six cycles after the request.
    logic       cnl_waiting;
    logic [2:0] cnl_age;
    logic [2:0] request_age;
    logic [2:0] rmw_age [8];
    logic [7:0] rmw_active;

    assign rmw_active = rmw_read | subtract_stage | write_want;
    assign request_age = cnl_waiting ? cnl_age : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnl_waiting <= 1'b0;
            cnl_age <= '0;
            for (int b = 0; b < 8; b++) begin
                rmw_age[b] <= '0;
            end
        end else begin
            cnl_waiting <= cnl_valid && !cnl_grant;
            cnl_age <= (request_age == 3'd7) ? request_age : request_age + 3'd1;
            for (int b = 0; b < 8; b++) begin
                if (cnl_win[b]) begin
                    rmw_age[b] <= request_age + 3'd1;
                end else if (rmw_active[b] && rmw_age[b] != 3'd7) begin
                    rmw_age[b] <= rmw_age[b] + 3'd1;
                end
            end
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (!(cnl_valid && !cnl_grant && request_age >= 3'd5));
            assert (!(cnl_valid && rmw_active[cnl_bank]));
            assert ((dbg_read_request & (dbg_read_request - 8'd1)) == 8'd0);
            for (int b = 0; b < 8; b++) begin
                assert (!((rmw_read[b] || subtract_stage[b] || (writeback[b] && !res_wen[b])) && rmw_age[b] >= 3'd5));
                assert (!(writeback[b] && load_pending[b]));
            end
        end
    end

endmodule

// Proof harness: the bank arbiter with free requesters that keep the unit protocol.
module bank_arbiter_props (
    input logic       clk,
    input logic       rst_n,
    input logic       det_valid,
    input logic [2:0] det_bank,
    input logic       est_valid,
    input logic [2:0] est_bank,
    input logic       cnl_valid,
    input logic [2:0] cnl_bank,
    input logic [7:0] dbg_read_request,
    input logic [7:0] write_load,
    input logic       writer_valid,
    input logic [1:0] writer_bank,
    input logic       seed_valid,
    input logic [1:0] seed_bank,
    input logic       dbg_raw_valid,
    input logic       dbg_raw_write,
    input logic [1:0] dbg_raw_bank
);

    logic       det_grant;
    logic       est_grant;
    logic       cnl_grant;
    logic       dbg_read_grant;
    logic [7:0] res_men;
    logic [7:0] res_wen;
    logic [7:0] res_ren;
    logic [7:0] res_side;
    logic [7:0] res_write_pending;
    logic [7:0] replica_load;
    logic [7:0] rmw_read;
    logic [7:0] subtract_stage;
    logic [7:0] det_read_bank;
    logic [7:0] packet_read_bank;
    logic       writes_pending;
    logic       rmw_busy;
    logic       seed_grant;
    logic       dbg_raw_grant;
    logic [3:0] raw_men;
    logic [3:0] raw_wen;
    logic [3:0] raw_ren;
    logic [3:0] raw_writer_select;
    logic [3:0] raw_read_bank;

    bank_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .det_valid         (det_valid),
        .det_bank          (det_bank),
        .det_grant         (det_grant),
        .est_valid         (est_valid),
        .est_bank          (est_bank),
        .est_grant         (est_grant),
        .cnl_valid         (cnl_valid),
        .cnl_bank          (cnl_bank),
        .cnl_grant         (cnl_grant),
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
        .rmw_busy          (rmw_busy),
        .writer_valid      (writer_valid),
        .writer_bank       (writer_bank),
        .seed_valid        (seed_valid),
        .seed_bank         (seed_bank),
        .seed_grant        (seed_grant),
        .dbg_raw_valid     (dbg_raw_valid),
        .dbg_raw_write     (dbg_raw_write),
        .dbg_raw_bank      (dbg_raw_bank),
        .dbg_raw_grant     (dbg_raw_grant),
        .raw_men           (raw_men),
        .raw_wen           (raw_wen),
        .raw_ren           (raw_ren),
        .raw_writer_select (raw_writer_select),
        .raw_read_bank     (raw_read_bank)
    );

    // START IN RESET
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // CANCELLER PROTOCOL
    // A request is held until granted. Within a packet the words are
    // consecutive, so the bank steps by one, and a packet starts only when no
    // write-back is in flight. The canceller runs only while the seeder and the
    // debug window are idle and their writes are done.
    logic       cnl_waiting;
    logic [2:0] cnl_held_bank;
    logic [2:0] cnl_last_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnl_waiting <= 1'b0;
            cnl_held_bank <= '0;
            cnl_last_bank <= '0;
        end else begin
            cnl_waiting <= cnl_valid && !cnl_grant;
            cnl_held_bank <= cnl_bank;
            if (cnl_grant) begin
                cnl_last_bank <= cnl_bank;
            end
        end
    end

    always_comb begin
        if (rst_n) begin
            if (cnl_waiting) begin
                assume (cnl_valid && cnl_bank == cnl_held_bank);
            end
            if (cnl_valid && !cnl_waiting) begin
                assume (cnl_bank == cnl_last_bank + 3'd1 || !rmw_busy);
            end
            if (write_load != 8'd0) begin
                assume (!cnl_valid && !rmw_busy);
            end
            if (cnl_valid) begin
                assume (!writes_pending);
            end
        end
    end

    // DEBUG WINDOW
    // One debug access at a time, to a residual or a raw bank. A residual read
    // is one registered request bit, held until granted.
    logic [7:0] dbg_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_held <= '0;
        end else begin
            dbg_held <= dbg_read_grant ? 8'd0 : dbg_read_request;
        end
    end

    always_comb begin
        assume ((dbg_read_request & (dbg_read_request - 8'd1)) == 8'd0);
        assume (!(dbg_read_request != 8'd0 && dbg_raw_valid));
        if (rst_n && dbg_held != 8'd0) begin
            assume (dbg_read_request == dbg_held);
        end
    end

    // ALTERNATION
    // On every bank the two sides win contentions in turn.
    logic [7:0] packet_wants;
    logic [7:0] det_wants;
    logic [7:0] last_winner;
    logic [7:0] seen;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            det_wants[b] = det_valid && det_bank == 3'(b);
            packet_wants[b] = res_write_pending[b] || replica_load[b] || (est_valid && est_bank == 3'(b)) || (dbg_read_request[b] && !est_valid && !seed_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_winner <= '0;
            seen <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (det_wants[b] && packet_wants[b]) begin
                    last_winner[b] <= res_side[b];
                    seen[b] <= 1'b1;
                end
            end
        end
    end

    // READ-MODIFY-WRITE BOUND, SEEN AT THE PORTS
    // A read-modify-write is outstanding on its bank from the canceller grant
    // until the bank is next written. Its age counts from the first cycle in
    // which the request was presented, and the write must come by age 5.
    logic [2:0] request_age;
    logic [2:0] waited;
    logic [7:0] outstanding;
    logic [2:0] age [8];

    assign request_age = cnl_waiting ? waited : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waited <= '0;
            outstanding <= '0;
            for (int b = 0; b < 8; b++) begin
                age[b] <= '0;
            end
        end else begin
            waited <= (request_age == 3'd7) ? request_age : request_age + 3'd1;
            for (int b = 0; b < 8; b++) begin
                if (cnl_grant && cnl_bank == 3'(b)) begin
                    outstanding[b] <= 1'b1;
                    age[b] <= request_age + 3'd1;
                end else begin
                    if (res_wen[b]) begin
                        outstanding[b] <= 1'b0;
                    end
                    if (age[b] != 3'd7) begin
                        age[b] <= age[b] + 3'd1;
                    end
                end
            end
        end
    end

    always_comb begin
        if (rst_n) begin
            assert (!(cnl_valid && !cnl_grant && request_age >= 3'd5));
            for (int b = 0; b < 8; b++) begin
                assert (!(outstanding[b] && !res_wen[b] && age[b] >= 3'd5));
                assert (!(outstanding[b] && cnl_grant && cnl_bank == 3'(b)));
                cover (outstanding[b] && res_wen[b] && age[b] == 3'd5);
            end
        end
    end

    // SAFETY
    always_comb begin
        if (rst_n) begin
            for (int b = 0; b < 8; b++) begin
                if (det_wants[b] && packet_wants[b] && seen[b]) begin
                    assert (res_side[b] != last_winner[b]);
                end
                assert (res_men[b] == (det_wants[b] || packet_wants[b]));
                assert (!(res_wen[b] && res_ren[b]));
                assert (!(det_read_bank[b] && res_side[b]));
                assert (!(res_wen[b] && !res_write_pending[b]));
            end
            // A granted read owns its bank for a read this cycle, on its own side
            if (det_grant) begin
                assert (res_ren[det_bank] && !res_side[det_bank]);
            end
            if (cnl_grant) begin
                assert (res_ren[cnl_bank] && res_side[cnl_bank]);
            end
            if (est_grant) begin
                assert (res_ren[est_bank] && res_side[est_bank] && !(cnl_grant && cnl_bank == est_bank));
            end
            for (int b = 0; b < 8; b++) begin
                if (dbg_read_grant && dbg_read_request[b]) begin
                    assert (res_ren[b] && res_side[b] && !(cnl_grant && cnl_bank == 3'(b)) && !(est_grant && est_bank == 3'(b)));
                end
            end
            assert (!(det_grant && !det_valid));
            assert (!(est_grant && !est_valid));
            assert (!(cnl_grant && !cnl_valid));
            assert (!(dbg_read_grant && dbg_read_request == 8'd0));
            assert (!(seed_grant && !seed_valid));
            assert (!(dbg_raw_grant && !dbg_raw_valid));

            // One read a cycle on the packet return bus, one capture a cycle on the cancel bus
            assert (({raw_read_bank, packet_read_bank} & ({raw_read_bank, packet_read_bank} - 12'd1)) == 12'd0);
            assert ((subtract_stage & (subtract_stage - 8'd1)) == 8'd0);
            for (int r = 0; r < 4; r++) begin
                assert (!(writer_valid && writer_bank == 2'(r) && !(raw_wen[r] && raw_writer_select[r])));
                assert (!(raw_wen[r] && raw_ren[r]));
                assert (raw_men[r] == (raw_wen[r] || raw_ren[r]));
            end
        end
    end

endmodule

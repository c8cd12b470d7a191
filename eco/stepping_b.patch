diff --git a/formal/bank_arbiter.sby b/formal/bank_arbiter.sby
index 92e5816..66319a5 100644
--- a/formal/bank_arbiter.sby
+++ b/formal/bank_arbiter.sby
@@ -1,18 +1,28 @@
 [tasks]
 prove
 cover
+streams
+streams_cover
 
 [options]
 prove: mode prove
 cover: mode cover
 cover: depth 12
+streams: mode prove
+streams_cover: mode cover
+streams_cover: depth 16
 
 [engines]
 prove: abc pdr
 cover: smtbmc z3
+streams: abc pdr
+streams_cover: smtbmc z3
 
 [script]
-read_slang bank_arbiter.sv bank_arbiter_props.sv --top bank_arbiter_props
+prove: read_slang bank_arbiter.sv bank_arbiter_props.sv --top bank_arbiter_props
+cover: read_slang bank_arbiter.sv bank_arbiter_props.sv --top bank_arbiter_props
+streams: read_slang bank_arbiter.sv bank_arbiter_props.sv --top bank_arbiter_props -G STREAMS=1
+streams_cover: read_slang bank_arbiter.sv bank_arbiter_props.sv --top bank_arbiter_props -G STREAMS=1
 prep -top bank_arbiter_props
 
 [files]
diff --git a/formal/bank_arbiter_props.sv b/formal/bank_arbiter_props.sv
index 8f95ceb..4b940ff 100644
--- a/formal/bank_arbiter_props.sv
+++ b/formal/bank_arbiter_props.sv
@@ -1,5 +1,7 @@
 // Proof harness: the bank arbiter with free requesters that keep the unit protocol.
-module bank_arbiter_props (
+module bank_arbiter_props #(
+    parameter bit STREAMS = 1'b0       // requesters keep their sequential streams
+) (
     input logic       clk,
     input logic       rst_n,
     input logic       det_valid,
@@ -10,6 +12,7 @@ module bank_arbiter_props (
     input logic [2:0] cnl_bank,
     input logic [7:0] dbg_read_request,
     input logic [7:0] write_load,
+    input logic       replica_half_next,
     input logic       writer_valid,
     input logic [1:0] writer_bank,
     input logic       seed_valid,
@@ -43,6 +46,18 @@ module bank_arbiter_props (
     logic [3:0] raw_writer_select;
     logic [3:0] raw_read_bank;
 
+    // The rules read the FIFO level one cycle after the canceller offers it,
+    // as the arbiter's own register does.
+    logic replica_half;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            replica_half <= 1'b0;
+        end else begin
+            replica_half <= replica_half_next;
+        end
+    end
+
     bank_arbiter u_arbiter (
         .clk               (clk),
         .rst_n             (rst_n),
@@ -58,6 +73,7 @@ module bank_arbiter_props (
         .dbg_read_request  (dbg_read_request),
         .dbg_read_grant    (dbg_read_grant),
         .write_load        (write_load),
+        .replica_half_next (replica_half_next),
         .res_men           (res_men),
         .res_wen           (res_wen),
         .res_ren           (res_ren),
@@ -160,8 +176,10 @@ module bank_arbiter_props (
         end
     end
 
-    // ALTERNATION
-    // On every bank the two sides win contentions in turn.
+    // ALTERNATION AND PRIORITY
+    // While the replica FIFO is half full a pending write-back wins its bank.
+    // Every other contention goes to the side that lost the bank's last
+    // contention, under either rule.
     logic [7:0] packet_wants;
     logic [7:0] det_wants;
     logic [7:0] last_winner;
@@ -224,6 +242,43 @@ module bank_arbiter_props (
         end
     end
 
+    // A write-back is pending on a bank from its subtract until its write. The
+    // protocol keeps seeder and debug writes away from read-modify-writes, so
+    // a pending write on an outstanding bank is the write-back.
+    logic [7:0] writeback_pending;
+    logic [7:0] priority_decides;
+    logic [7:0] priority_over_packet;
+
+    assign writeback_pending = outstanding & res_write_pending;
+    assign priority_decides = det_wants & packet_wants & writeback_pending & {8{replica_half}};
+
+    // A priority win taken when the bank's last contention had gone to the
+    // packet side, so the alternation bit was 0, held until the next contention.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            priority_over_packet <= '0;
+        end else begin
+            for (int b = 0; b < 8; b++) begin
+                if (det_wants[b] && packet_wants[b]) begin
+                    priority_over_packet[b] <= priority_decides[b] && seen[b] && last_winner[b];
+                end
+            end
+        end
+    end
+
+    always_comb begin
+        if (rst_n) begin
+            for (int b = 0; b < 8; b++) begin
+                assert (!(replica_half && writeback_pending[b] && !res_wen[b]));
+                if (det_wants[b] && packet_wants[b] && !priority_decides[b] && priority_over_packet[b]) begin
+                    assert (!res_side[b]);
+                end
+                cover (det_wants[b] && packet_wants[b] && !priority_decides[b] && priority_over_packet[b]);
+                cover (priority_decides[b] && seen[b] && last_winner[b]);
+            end
+        end
+    end
+
     always_comb begin
         if (rst_n) begin
             assert (!(cnl_valid && !cnl_grant && request_age >= 3'd5));
@@ -235,13 +290,85 @@ module bank_arbiter_props (
         end
     end
 
+    // DETECTOR WAIT
+    // The detector and the estimator hold a request until it is granted. The
+    // estimator's next request is for the bank after its last grant, unless it
+    // has paused for three cycles or more, the least between two sweeps, since
+    // a sweep ends only when its reads have returned. Seeder and debug window
+    // are idle while the detector runs. A detector read then waits at most
+    // two cycles, against one in the base.
+    if (STREAMS) begin : g_streams
+        logic       det_waiting;
+        logic [2:0] det_held_bank;
+        logic       est_waiting;
+        logic [2:0] est_held_bank;
+        logic [2:0] est_next_bank;
+        logic [1:0] est_pause;
+        logic [2:0] det_wait;
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                det_waiting <= 1'b0;
+                det_held_bank <= '0;
+                est_waiting <= 1'b0;
+                est_held_bank <= '0;
+                est_next_bank <= '0;
+                est_pause <= 2'd3;
+                det_wait <= '0;
+            end else begin
+                det_waiting <= det_valid && !det_grant;
+                det_held_bank <= det_bank;
+                est_waiting <= est_valid && !est_grant;
+                est_held_bank <= est_bank;
+                if (est_grant) begin
+                    est_next_bank <= est_bank + 3'd1;
+                end
+                if (est_valid) begin
+                    est_pause <= '0;
+                end else if (est_pause != 2'd3) begin
+                    est_pause <= est_pause + 2'd1;
+                end
+                if (det_valid && !det_grant) begin
+                    det_wait <= (det_wait == 3'd7) ? det_wait : det_wait + 3'd1;
+                end else begin
+                    det_wait <= '0;
+                end
+            end
+        end
+
+        always_comb begin
+            assume (write_load == 8'd0);
+            assume (dbg_read_request == 8'd0);
+            assume (!seed_valid && !dbg_raw_valid);
+            if (rst_n) begin
+                if (det_waiting) begin
+                    assume (det_valid && det_bank == det_held_bank);
+                end
+                if (est_waiting) begin
+                    assume (est_valid && est_bank == est_held_bank);
+                end
+                if (est_valid && !est_waiting && est_pause != 2'd3) begin
+                    assume (est_bank == est_next_bank);
+                end
+                assert (det_wait <= 3'd2);
+                cover (det_wait == 3'd2 && det_grant);
+            end
+        end
+    end
+
     // SAFETY
     always_comb begin
         if (rst_n) begin
             for (int b = 0; b < 8; b++) begin
-                if (det_wants[b] && packet_wants[b] && seen[b]) begin
+                if (det_wants[b] && packet_wants[b] && seen[b] && !priority_decides[b]) begin
                     assert (res_side[b] != last_winner[b]);
                 end
+                if (priority_decides[b]) begin
+                    assert (res_side[b] && res_wen[b]);
+                end
+                cover (priority_decides[b] && !last_winner[b] && seen[b]);
+                cover (det_wants[b] && replica_half && cnl_valid && cnl_bank == 3'(b) && !res_side[b]);
+                cover (det_wants[b] && replica_half && est_valid && est_bank == 3'(b) && !res_side[b]);
                 assert (res_men[b] == (det_wants[b] || packet_wants[b]));
                 assert (!(res_wen[b] && res_ren[b]));
                 assert (!(det_read_bank[b] && res_side[b]));
diff --git a/rtl/apb_regfile.sv b/rtl/apb_regfile.sv
index 2e7b1f0..ae41d40 100644
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -32,6 +32,7 @@ module apb_regfile (
     input  logic        ev_report,
     input  logic        ev_protocol_error,
     input  logic        ev_queue_overflow,
+    input  logic        saturation,
     input  logic        pass_cycles_valid,
     input  logic [19:0] pass_cycles,
     input  logic        cancel_cycles_valid,
@@ -224,9 +225,8 @@ module apb_regfile (
     end
 
     // STICKY STATUS
-    // Bit 4 is kept for stepping B's saturation flag: its flop, read path and write-1-to-clear
-    // decode are all present, and only its set input is tied off. Its next state is written as
-    // one expression because synthesis folds away an enabled flop whose data input is constant.
+    // The saturation flag keeps the base revision's single expression, so that its set term is
+    // the only change to the netlist.
     logic status_write;
     logic overrun_flag;
     logic protocol_error_flag;
@@ -235,7 +235,7 @@ module apb_regfile (
     (* keep *) logic saturation_flag;
 
     assign status_write = write_ok && request_address == STATUS;
-    assign saturation_set = 1'b0;
+    assign saturation_set = saturation;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
index 58a753b..f0feeb0 100644
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -16,6 +16,7 @@ module bank_arbiter (
     input  logic [7:0] dbg_read_request,   // registered, one bank at most
     output logic       dbg_read_grant,
     input  logic [7:0] write_load,         // seeder or debug word enters a write register
+    input  logic       replica_half_next,  // replica FIFO holds four words or more in the next cycle
 
     // RESIDUAL BANKS
     output logic [7:0] res_men,
@@ -54,6 +55,7 @@ module bank_arbiter (
     logic [7:0] turn;                      // packet side wins the next contention
     logic [7:0] writeback;                 // E3 until granted
     logic [7:0] load_pending;              // seeder or debug write until granted
+    logic       replica_half;              // replica FIFO holds four words or more
 
     // REQUESTS BY BANK
     // Each bank's decision uses only its own request bits, so every term
@@ -82,15 +84,21 @@ module bank_arbiter (
     assign packet_want = write_want | read_want;
 
     // SIDE DECISION
-    // Stepping B widens this term with the replica FIFO level, one gate per bank.
+    // While the replica FIFO is half full a pending write-back takes its bank.
+    // Every other contention alternates. The turn bit follows each contention,
+    // priority or not, so the detector wins the next one after a priority win.
+    // The half-full flag is registered here from the count's next state, so it
+    // matches the FIFO in every cycle and the count stays off this path.
     (* keep *) logic [7:0] side_select;
+    logic [7:0] writeback_priority;
     logic [7:0] contended;
     logic [7:0] read_side;
     logic [7:0] cnl_win;
     logic [7:0] est_win;
     logic [7:0] dbg_win;
 
-    assign side_select = packet_want & (~det_want | turn);
+    assign writeback_priority = writeback & {8{replica_half}};
+    assign side_select = packet_want & (~det_want | turn | writeback_priority);
     assign contended = det_want & packet_want;
 
     assign read_side = side_select & ~write_want;
@@ -127,12 +135,14 @@ module bank_arbiter (
             writeback <= '0;
             load_pending <= '0;
             rmw_busy <= 1'b0;
+            replica_half <= 1'b0;
         end else begin
             turn <= (turn & ~contended) | (~side_select & contended);
             rmw_read <= cnl_win;
             writeback <= writeback_next;
             load_pending <= write_load | (load_pending & ~res_wen);
             rmw_busy <= |(cnl_win | rmw_read | writeback_next);
+            replica_half <= replica_half_next;
         end
     end
 
diff --git a/rtl/bank_channel.sv b/rtl/bank_channel.sv
index 98666e2..885368e 100644
--- a/rtl/bank_channel.sv
+++ b/rtl/bank_channel.sv
@@ -16,7 +16,8 @@ module bank_channel #(
     (* keep *) output logic [63:0] det_bus,
     (* keep *) output logic [63:0] packet_bus,
     (* keep *) output logic [63:0] cancel_bus,
-    output logic [63:0]      difference
+    output logic [63:0]      difference,
+    output logic             saturation          // a subtract clamped, one cycle after it
 );
 
     // SELECT COPIES
@@ -90,11 +91,19 @@ module bank_channel #(
         end
     end
 
-    // Stepping B takes its sticky saturation flag from this net.
-    /* verilator lint_off UNUSEDSIGNAL */
+    // SATURATION
+    // The detect is registered beside the subtractor, so that its route to the
+    // register file in the logic block has a whole cycle.
     (* keep *) logic saturated;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     assign saturated = (|cancel_select[0]) & (|overflow);
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturation <= 1'b0;
+        end else begin
+            saturation <= saturated;
+        end
+    end
+
 endmodule
diff --git a/rtl/basalt_rx.sv b/rtl/basalt_rx.sv
index f6f8624..57b0a40 100644
--- a/rtl/basalt_rx.sv
+++ b/rtl/basalt_rx.sv
@@ -168,6 +168,8 @@ module basalt_rx (
     logic [1:0]  cnl_slot;
     logic        cnl_cancelled;
     logic [3:0]  replica_count;
+    logic        replica_half_next;
+    logic        saturation;
 
     // REPORTS TO THE EAST SKID BUFFER
     logic        rpt_out_valid;
@@ -221,6 +223,8 @@ module basalt_rx (
         .cnl_rdata_valid (cnl_rdata_valid),
         .cnl_rdata       (cnl_rdata),
         .cnl_rmw_busy    (cnl_rmw_busy),
+        .replica_half_next (replica_half_next),
+        .saturation      (saturation),
         .dbg_valid       (dbg_valid),
         .dbg_write       (dbg_write),
         .dbg_bank        (dbg_bank),
@@ -340,6 +344,7 @@ module basalt_rx (
         .cnl_slot        (cnl_slot),
         .cnl_cancelled   (cnl_cancelled),
         .replica_count   (replica_count),
+        .replica_half_next (replica_half_next),
         .cnl_rmw_valid   (cnl_rmw_valid),
         .cnl_rmw_word    (cnl_rmw_word),
         .cnl_rmw_replica (cnl_rmw_replica),
@@ -466,6 +471,7 @@ module basalt_rx (
         .ev_report           (ev_report),
         .ev_protocol_error   (ev_protocol_error),
         .ev_queue_overflow   (ev_queue_overflow),
+        .saturation          (saturation),
         .pass_cycles_valid   (pass_cycles_valid),
         .pass_cycles         (pass_cycles),
         .cancel_cycles_valid (cancel_cycles_valid),
diff --git a/rtl/canceller.sv b/rtl/canceller.sv
index 92700ce..3e29edb 100644
--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -32,6 +32,7 @@ module canceller (
     output logic [1:0]  cnl_slot,
     output logic        cnl_cancelled,
     output logic [3:0]  replica_count,
+    output logic        replica_half_next,  // FIFO holds four words or more in the next cycle
 
     // BANK PORT
     output logic        cnl_rmw_valid,
@@ -548,8 +549,11 @@ module canceller (
     logic [2:0] fifo_write;
     logic [2:0] fifo_read;
     word_plan_t fifo_head;
+    logic [3:0] replica_count_next;
 
     assign fifo_head = fifo_entry[fifo_read];
+    assign replica_count_next = replica_count + {3'd0, push} - {3'd0, stage_take};
+    assign replica_half_next = replica_count_next[3] || replica_count_next[2];
 
     always_ff @(posedge gclk) begin
         if (push) begin
@@ -569,7 +573,7 @@ module canceller (
             if (stage_take) begin
                 fifo_read <= fifo_read + 3'd1;
             end
-            replica_count <= replica_count + {3'd0, push} - {3'd0, stage_take};
+            replica_count <= replica_count_next;
         end
     end
 
diff --git a/rtl/sample_banks.sv b/rtl/sample_banks.sv
index bdfa165..88dd0dd 100644
--- a/rtl/sample_banks.sv
+++ b/rtl/sample_banks.sv
@@ -40,6 +40,8 @@ module sample_banks (
     output logic        cnl_rdata_valid,
     output logic [63:0] cnl_rdata,
     output logic        cnl_rmw_busy,
+    input  logic        replica_half_next,
+    output logic        saturation,
 
     // DEBUG WINDOW
     input  logic        dbg_valid,
@@ -221,6 +223,7 @@ module sample_banks (
         .dbg_read_request  (dbg_read_request),
         .dbg_read_grant    (dbg_read_grant),
         .write_load        (write_load),
+        .replica_half_next (replica_half_next),
         .res_men           (res_men),
         .res_wen           (res_wen),
         .res_ren           (res_ren),
@@ -591,6 +594,7 @@ module sample_banks (
     logic [3:0][63:0] det_bus;
     logic [3:0][63:0] packet_bus;
     logic [3:0][63:0] cancel_bus;
+    logic [3:0]       channel_saturation;
 
     bank_channel #(
         .RAW (1'b0)
@@ -607,7 +611,8 @@ module sample_banks (
         .det_bus          (det_bus[0]),
         .packet_bus       (packet_bus[0]),
         .cancel_bus       (cancel_bus[0]),
-        .difference       (difference[0])
+        .difference       (difference[0]),
+        .saturation       (channel_saturation[0])
     );
 
     bank_channel #(
@@ -625,7 +630,8 @@ module sample_banks (
         .det_bus          (det_bus[1]),
         .packet_bus       (packet_bus[1]),
         .cancel_bus       (cancel_bus[1]),
-        .difference       (difference[1])
+        .difference       (difference[1]),
+        .saturation       (channel_saturation[1])
     );
 
     bank_channel #(
@@ -643,7 +649,8 @@ module sample_banks (
         .det_bus          (det_bus[2]),
         .packet_bus       (packet_bus[2]),
         .cancel_bus       (cancel_bus[2]),
-        .difference       (difference[2])
+        .difference       (difference[2]),
+        .saturation       (channel_saturation[2])
     );
 
     bank_channel #(
@@ -661,9 +668,12 @@ module sample_banks (
         .det_bus          (det_bus[3]),
         .packet_bus       (packet_bus[3]),
         .cancel_bus       (cancel_bus[3]),
-        .difference       (difference[3])
+        .difference       (difference[3]),
+        .saturation       (channel_saturation[3])
     );
 
+    assign saturation = |channel_saturation;
+
     // RETURN REGISTERS
     always_ff @(posedge clk) begin
         det_rdata <= det_bus[0] | det_bus[1] | det_bus[2] | det_bus[3];

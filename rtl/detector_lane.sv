// Correlator lane: one entry of the product delay line and the I/Q sums of one offset.
module detector_lane (
    input  logic               shift_clk,   // delay line, gated per lane group
    input  logic               sum_clk,     // sums, gated per lane group
    input  logic signed [16:0] feed_i,      // entry two lanes up, or a new product
    input  logic signed [16:0] feed_q,
    output logic signed [16:0] tap_i,
    output logic signed [16:0] tap_q,
    input  logic               negate,      // differential chip is -1
    input  logic               first,       // chip 0 of the group
    output logic signed [14:0] floor_i,     // C >>> 8
    output logic signed [14:0] floor_q,
    output logic               round_i,     // add 1 to round a negative C toward zero
    output logic               round_q
);

    // The sums are 23 bits wide, one less than C's nominal 24. The code has 78
    // chips of +1 and 50 of -1 and no product reaches -32768, so |C| <= 2^22 - 12,800.
    logic signed [22:0] sum_i;
    logic signed [22:0] sum_q;
    logic signed [22:0] base_i;
    logic signed [22:0] base_q;
    logic signed [22:0] term_i;
    logic signed [22:0] term_q;

    // DELAY LINE ENTRY
    always_ff @(posedge shift_clk) begin
        tap_i <= feed_i;
        tap_q <= feed_q;
    end

    // ACCUMULATE
    assign base_i = first ? '0 : sum_i;
    assign base_q = first ? '0 : sum_q;
    assign term_i = 23'(tap_i) ^ {23{negate}};
    assign term_q = 23'(tap_q) ^ {23{negate}};

    always_ff @(posedge sum_clk) begin
        sum_i <= base_i + term_i + 23'(negate);
        sum_q <= base_q + term_q + 23'(negate);
    end

    assign floor_i = sum_i[22:8];
    assign floor_q = sum_q[22:8];
    assign round_i = sum_i[22] && sum_i[7:0] != 8'd0;
    assign round_q = sum_q[22] && sum_q[7:0] != 8'd0;

endmodule

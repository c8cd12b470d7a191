// Channel logic: return bus pre-muxes and the read-modify-write subtractor.
module bank_channel (
    input  logic [1:0][63:0] residual_capture,   // even bank first
    input  logic [1:0][63:0] raw_capture,        // zero in the north channels
    input  logic [1:0][63:0] replica,            // write registers of the two residual banks
    input  logic [1:0]       det_select,
    input  logic [3:0]       packet_select,      // residual even, odd, raw low, high
    input  logic [1:0]       cancel_select,
    output logic [63:0]      det_bus,
    output logic [63:0]      packet_bus,
    output logic [63:0]      cancel_bus,
    output logic [63:0]      difference
);

    // RETURN BUSES
    // An unselected bus is zero, so the logic block merges channels with an OR.
    assign det_bus = (residual_capture[0] & {64{det_select[0]}})
                   | (residual_capture[1] & {64{det_select[1]}});

    assign packet_bus = (residual_capture[0] & {64{packet_select[0]}})
                      | (residual_capture[1] & {64{packet_select[1]}})
                      | (raw_capture[0] & {64{packet_select[2]}})
                      | (raw_capture[1] & {64{packet_select[3]}});

    assign cancel_bus = (residual_capture[0] & {64{cancel_select[0]}})
                      | (residual_capture[1] & {64{cancel_select[1]}});

    // SUBTRACT AND SATURATE
    logic [63:0] replica_word;
    logic [3:0]  overflow;

    assign replica_word = cancel_select[1] ? replica[1] : replica[0];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [16:0] wide;
            wide = {cancel_bus[16*i+15], cancel_bus[16*i +: 16]} - {replica_word[16*i+15], replica_word[16*i +: 16]};
            overflow[i] = wide[16] ^ wide[15];
            if (!overflow[i]) begin
                difference[16*i +: 16] = wide[15:0];
            end else if (wide[16]) begin
                difference[16*i +: 16] = 16'h8000;
            end else begin
                difference[16*i +: 16] = 16'h7fff;
            end
        end
    end

    // Stepping B takes its sticky saturation flag from this net.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    assign saturated = (|cancel_select) & (|overflow);

endmodule

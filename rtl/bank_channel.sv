// Channel logic: return bus pre-muxes and the read-modify-write subtractor.
module bank_channel #(
    parameter bit RAW = 1'b0                     // channel also holds two raw banks
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0][63:0] residual_capture,   // even bank first
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0][63:0] raw_capture,        // unused in the north channels
    input  logic [1:0]       raw_read,           // E1: raw low, high read for the packet bus
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0][63:0] replica,            // write registers of the two residual banks
    input  logic [1:0]       det_read,           // E1: detector read of each residual bank
    input  logic [1:0]       packet_read,        // E1: estimator or debug read of each residual bank
    input  logic [1:0]       rmw_read,           // E1: read-modify-write read of each residual bank
    (* keep *) output logic [63:0] det_bus,
    (* keep *) output logic [63:0] packet_bus,
    (* keep *) output logic [63:0] cancel_bus,
    output logic [63:0]      difference
);

    // SELECT COPIES
    // The bus selects are registered here, one copy per 16-bit component and
    // kept apart in synthesis, so every select starts next to its own mux and
    // loads only that component. An unselected bus is zero, so the logic
    // block merges the channels with an OR.
    logic [3:0][1:0] det_select;
    logic [3:0][1:0] packet_select;
    logic [3:0][1:0] cancel_select;
    logic [3:0]      overflow;

    for (genvar k = 0; k < 4; k++) begin : g_component
        logic [15:0] operand;
        logic [15:0] replica_part;
        logic [16:0] wide;

        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                det_select[k] <= '0;
                packet_select[k] <= '0;
                cancel_select[k] <= '0;
            end else begin
                det_select[k] <= det_read;
                packet_select[k] <= packet_read;
                cancel_select[k] <= rmw_read;
            end
        end

        // RETURN BUSES
        assign det_bus[16*k +: 16] = (residual_capture[0][16*k +: 16] & {16{det_select[k][0]}})
                                   | (residual_capture[1][16*k +: 16] & {16{det_select[k][1]}});

        if (RAW) begin : g_raw
            logic [1:0] raw_select;

            (* keep *) always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    raw_select <= '0;
                end else begin
                    raw_select <= raw_read;
                end
            end

            assign packet_bus[16*k +: 16] = (residual_capture[0][16*k +: 16] & {16{packet_select[k][0]}})
                                          | (residual_capture[1][16*k +: 16] & {16{packet_select[k][1]}})
                                          | (raw_capture[0][16*k +: 16] & {16{raw_select[0]}})
                                          | (raw_capture[1][16*k +: 16] & {16{raw_select[1]}});
        end else begin : g_residual
            assign packet_bus[16*k +: 16] = (residual_capture[0][16*k +: 16] & {16{packet_select[k][0]}})
                                          | (residual_capture[1][16*k +: 16] & {16{packet_select[k][1]}});
        end

        assign operand = (residual_capture[0][16*k +: 16] & {16{cancel_select[k][0]}})
                       | (residual_capture[1][16*k +: 16] & {16{cancel_select[k][1]}});
        assign cancel_bus[16*k +: 16] = operand;

        // SUBTRACT AND SATURATE
        assign replica_part = cancel_select[k][1] ? replica[1][16*k +: 16] : replica[0][16*k +: 16];
        assign wide = {operand[15], operand} - {replica_part[15], replica_part};
        assign overflow[k] = wide[16] ^ wide[15];

        always_comb begin
            if (!overflow[k]) begin
                difference[16*k +: 16] = wide[15:0];
            end else if (wide[16]) begin
                difference[16*k +: 16] = 16'h8000;
            end else begin
                difference[16*k +: 16] = 16'h7fff;
            end
        end
    end

    // Stepping B takes its sticky saturation flag from this net.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    assign saturated = (|cancel_select[0]) & (|overflow);

endmodule

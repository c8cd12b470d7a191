// Spreading-code generator: the 13-bit LFSR that gives every packet its chips.
module chip_lfsr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [12:0] load_state,
    input  logic        advance,
    output logic        chip_negative,   // chip is -1
    output logic [12:0] state
);

    logic feedback;

    assign feedback = state[0] ^ state[1] ^ state[3] ^ state[4];
    assign chip_negative = state[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 13'd1;
        end else if (load) begin
            state <= load_state;
        end else if (advance) begin
            state <= {feedback, state[12:1]};
        end
    end

endmodule

// Two-entry skid buffer that registers a valid/ready stream at a port.
module port_skid #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic             skid_valid_next;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             give;

    assign take = in_valid && in_ready;
    assign give = out_valid && out_ready;

    // A word may still arrive in the cycle after the buffer filled, because
    // in_ready is a register; the skid entry holds it.
    always_comb begin
        skid_valid_next = skid_valid;
        if (give || !out_valid) begin
            skid_valid_next = 1'b0;
        end else if (take) begin
            skid_valid_next = 1'b1;
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (give || !out_valid) begin
                out_valid <= skid_valid || take;
            end
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    // DATA, NO RESET
    always_ff @(posedge clk) begin
        if (give || !out_valid) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (take && out_valid && !give) begin
            skid_data <= in_data;
        end
    end

endmodule

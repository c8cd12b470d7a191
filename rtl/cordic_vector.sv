// Vectoring CORDIC, one iteration a cycle, giving the angle and magnitude of a 16-bit vector.
module cordic_vector (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [15:0] x_in,
    input  logic signed [15:0] y_in,
    output logic               busy,
    output logic               done,        // pulse, results valid from here until the next start
    output logic [15:0]        angle,       // 65,536 a turn
    output logic [16:0]        magnitude    // carries the CORDIC gain
);

    logic signed [19:0] x_reg;
    logic signed [19:0] y_reg;
    logic [3:0]         iteration;
    logic signed [19:0] x_wide;
    logic signed [19:0] y_wide;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic [15:0]        step;
    logic               negative;

    // ARCTANGENT TABLE
    always_comb begin
        case (iteration)
            4'd0: step = 16'd8192;
            4'd1: step = 16'd4836;
            4'd2: step = 16'd2555;
            4'd3: step = 16'd1297;
            4'd4: step = 16'd651;
            4'd5: step = 16'd326;
            4'd6: step = 16'd163;
            4'd7: step = 16'd81;
            4'd8: step = 16'd41;
            4'd9: step = 16'd20;
            4'd10: step = 16'd10;
            4'd11: step = 16'd5;
            4'd12: step = 16'd3;
            default: step = 16'd1;
        endcase
    end

    // PRE-ROTATION INTO THE RIGHT HALF-PLANE
    assign x_wide = 20'(x_in) <<< 2;
    assign y_wide = 20'(y_in) <<< 2;

    // rotate toward the x axis: clockwise while y is positive
    assign negative = y_reg[19];
    assign x_shifted = x_reg >>> iteration;
    assign y_shifted = y_reg >>> iteration;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            iteration <= 4'd0;
        end else begin
            done <= busy && iteration == 4'd13;
            if (start) begin
                busy <= 1'b1;
                iteration <= 4'd0;
            end else if (busy) begin
                busy <= iteration != 4'd13;
                iteration <= iteration + 4'd1;
            end
        end
    end

    // ITERATIONS
    always_ff @(posedge clk) begin
        if (start) begin
            if (x_in[15]) begin
                x_reg <= -x_wide;
                y_reg <= -y_wide;
                angle <= 16'h8000;
            end else begin
                x_reg <= x_wide;
                y_reg <= y_wide;
                angle <= 16'h0000;
            end
        end else if (busy) begin
            x_reg <= x_reg + (y_shifted ^ {20{negative}}) + 20'(negative);
            y_reg <= y_reg + (x_shifted ^ {20{!negative}}) + 20'(!negative);
            angle <= angle + (step ^ {16{negative}}) + 16'(negative);
        end
    end

    assign magnitude = x_reg[18:2];

endmodule

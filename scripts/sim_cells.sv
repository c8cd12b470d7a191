// Clock gate of the kit, a latch on the enable that opens while CLK is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

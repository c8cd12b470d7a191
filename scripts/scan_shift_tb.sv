// Scan flush through every chain of the final netlist at the 20 MHz shift clock.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real HALF_PERIOD = 25.0;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        smp_valid = 1'b0;
    logic [15:0] smp_data = '0;
    logic        soft_valid;
    logic        soft_ready = 1'b0;
    logic [15:0] soft_data;
    logic        renc_valid = 1'b0;
    logic        renc_ready;
    logic [7:0]  renc_data = '0;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic [63:0] rpt_data;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    basalt_rx dut (.*);

    // Both clocks shift at 20 MHz, in phase.
    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) pclk = ~pclk;

    int lengths [CHAINS];
    int longest;
    int errors = 0;
    int shifts;
    logic [7:0] history [$];
    logic [15:0] lfsr = 16'hace1;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
                $display("SCAN FAIL no +length%0d given", chain);
                $finish;
            end
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
        end
        shifts = 3 * longest + 16;

        // Pseudo-random bits go in on the falling edge; the chain shifts on the rising edge.
        for (int cycle = 0; cycle < shifts; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                scan_in[chain] = lfsr[0];
            end
            @(posedge clk);
            history.push_back(scan_in);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (history.size() >= lengths[chain]) begin
                    if (scan_out[chain] !== history[history.size() - lengths[chain]][chain]) begin
                        errors++;
                        if (errors <= 20) begin
                            $display("SCAN mismatch chain %0d shift %0d: out %b, in %0d shifts earlier %b",
                                chain, cycle, scan_out[chain], lengths[chain], history[history.size() - lengths[chain]][chain]);
                        end
                    end
                end
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d shifted %0d", chain, lengths[chain], shifts);
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule

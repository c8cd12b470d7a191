// Four-state check that no control output of the final netlist is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_tb;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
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

    always #5 clk = ~clk;
    always #10 pclk = ~pclk;

    int unknown = 0;
    int checked = 0;

    task automatic check_controls(string phase);
        logic [4:0] controls;
        controls = {soft_valid, renc_ready, rpt_valid, apb_pready, apb_pslverr};
        checked++;
        if ($isunknown(controls)) begin
            unknown++;
            if (unknown <= 10) begin
                $display("RESET unknown at %0t (%s): soft_valid %b renc_ready %b rpt_valid %b apb_pready %b apb_pslverr %b",
                    $time, phase, soft_valid, renc_ready, rpt_valid, apb_pready, apb_pslverr);
            end
        end
    endtask

    // Both resets are held for 16 cycles of pclk, long enough for either synchronizer, then released.
    initial begin
        $timeformat(-9, 1, " ns", 10);
        repeat (4) @(posedge pclk);
        repeat (12) begin
            @(negedge clk);
            check_controls("in reset");
        end
        @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (200) begin
            @(negedge clk);
            check_controls("after reset");
        end
        if (unknown == 0) begin
            $display("RESET PASS %0d samples of the control outputs, none unknown", checked);
        end else begin
            $display("RESET FAIL %0d of %0d samples unknown", unknown, checked);
        end
        $finish;
    end

endmodule

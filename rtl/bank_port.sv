// Bank port: address mux, write register and read capture in front of one macro.
module bank_port #(
    parameter bit RESIDUAL = 1'b1
) (
    input  logic        clk,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rst_n,            // raw ports have no write register and leave these open
    input  logic        scan_en,

    // MACRO CONTROL
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic        side_select,      // residual: packet side; raw: sample writer

    // ADDRESSES
    input  logic [9:0]  other_addr,       // residual: detector; raw: seeder or debug
    input  logic [9:0]  side_addr,        // residual: estimator or debug; raw: sample writer

    // WRITE REGISTER
    input  logic        write_pending,
    input  logic        replica_load,
    input  logic        bus_load,
    input  logic [9:0]  bus_addr,
    input  logic [63:0] bus_data,         // raw: write data straight to the macro
    input  logic        rmw_read,         // macro reads a read-modify-write word (E1)
    input  logic [63:0] difference,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [63:0] write_data,

    // READ CAPTURE
    output logic [63:0] capture
);

    logic [9:0]  macro_addr;
    logic [63:0] macro_din;
    logic [63:0] macro_dout;

    if (RESIDUAL) begin : g_residual
        logic        data_clk;
        logic        addr_clk;
        logic [9:0]  write_addr;
        logic [9:0]  packet_addr;
        logic [3:0]  subtract_load;   // capture holds the read-modify-write word (E2)

        // SUBTRACT SELECT
        // One copy per 16-bit component, kept apart in synthesis, so that no
        // select net drives more than one component of the write register.
        for (genvar k = 0; k < 4; k++) begin : g_copy
            (* keep *) always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    subtract_load[k] <= 1'b0;
                end else begin
                    subtract_load[k] <= rmw_read;
                end
            end
        end

        // WRITE REGISTER
        // It holds the replica from the request until the capture, then the
        // subtracted word until the write is granted.
        clock_gate u_data_gate (
            .clk     (clk),
            .enable  (bus_load | subtract_load[0]),
            .scan_en (scan_en),
            .gclk    (data_clk)
        );

        clock_gate u_addr_gate (
            .clk     (clk),
            .enable  (bus_load),
            .scan_en (scan_en),
            .gclk    (addr_clk)
        );

        always_ff @(posedge data_clk) begin
            for (int k = 0; k < 4; k++) begin
                write_data[16*k +: 16] <= subtract_load[k] ? difference[16*k +: 16] : bus_data[16*k +: 16];
            end
        end

        always_ff @(posedge addr_clk) begin
            write_addr <= bus_addr;
        end

        // ADDRESS MUX
        // Only the last level depends on the arbiter's side decision.
        assign packet_addr = write_pending ? write_addr : (replica_load ? bus_addr : side_addr);
        assign macro_addr = side_select ? packet_addr : other_addr;
        assign macro_din = write_data;
    end else begin : g_raw
        assign macro_addr = side_select ? side_addr : other_addr;
        assign macro_din = bus_data;
        assign write_data = '0;
    end

    // MACRO
    sram_1024x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (macro_addr),
        .din       (macro_din),
        .dout      (macro_dout)
    );

    // READ CAPTURE
    always_ff @(posedge clk) begin
        capture <= macro_dout;
    end

endmodule

// Bank port: address mux, write register and read capture in front of one macro.
module bank_port #(
    parameter bit RESIDUAL = 1'b1
) (
    input  logic        clk,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,          // raw ports have no write register and leave these open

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
    input  logic        subtract_load,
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

        // WRITE REGISTER
        // It holds the replica from the request until the capture, then the
        // subtracted word until the write is granted.
        clock_gate u_data_gate (
            .clk     (clk),
            .enable  (bus_load | subtract_load),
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
            write_data <= subtract_load ? difference : bus_data;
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

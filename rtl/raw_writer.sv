// Raw ring writer: packs line-rate samples into words of four and marks full halves.
module raw_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SAMPLE INPUT
    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    input  logic        rx_enable,

    // HALF MARKS
    input  logic        release_valid,     // seeder has read a whole half
    input  logic        release_half,
    output logic [1:0]  half_ready,
    output logic        overrun,

    // RAW BANK WRITE
    input  logic [63:0] dbg_wdata,
    output logic        write_valid,
    output logic [1:0]  write_bank,
    output logic [9:0]  write_addr,
    output logic [63:0] write_data
);

    // EDGE REGISTERS
    logic        sample_valid;
    logic [15:0] sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= smp_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample <= smp_data;
    end

    // POSITION
    // The word number moves on in the cycle of its write, one cycle after the
    // fourth sample. Samples arrive at most every second cycle, so no sample
    // falls into that cycle.
    logic [11:0] word;
    logic [1:0]  slot;
    logic        take;
    logic        drop;
    logic        accept;

    assign take = sample_valid & rx_enable;
    assign drop = take & half_ready[word[11]];
    assign accept = take & ~drop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            slot <= '0;
            overrun <= 1'b0;
            half_ready <= '0;
        end else begin
            overrun <= drop;
            if (!rx_enable) begin
                word <= '0;
                slot <= '0;
                half_ready <= '0;
            end else begin
                if (accept) begin
                    slot <= slot + 2'd1;
                end
                if (write_valid) begin
                    word <= word + 12'd1;
                end
                if (release_valid) begin
                    half_ready[release_half] <= 1'b0;
                end
                if (write_valid && word[10:0] == 11'h7ff) begin
                    half_ready[word[11]] <= 1'b1;
                end
            end
        end
    end

    // WORD REGISTER
    logic [3:0][15:0] samples;

    for (genvar k = 0; k < 4; k++) begin : g_slot
        logic        slot_clk;
        logic [15:0] held;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (accept && slot == 2'(k)),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            held <= sample;
        end

        assign samples[k] = held;
    end

    assign write_bank = word[11:10];
    assign write_addr = word[9:0];

    // WRITE REQUEST
    // A copy of the request steers the 64 data muxes, so the request itself
    // only loads the arbiter. Both registers are kept, or synthesis would
    // merge them. Debug writes to the raw banks take their data here while the
    // writer is idle.
    logic data_select;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept && slot == 2'd3;
        end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_select <= 1'b0;
        end else begin
            data_select <= accept && slot == 2'd3;
        end
    end

    assign write_data = data_select ? samples : dbg_wdata;

endmodule

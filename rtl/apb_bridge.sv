// APB3 slave on pclk that passes each access to the core clock with a four-phase handshake.
module apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // CORE SIDE
    input  logic        core_rst_n,
    output logic        request,
    output logic        request_write,
    output logic [9:0]  request_address,   // word address
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    logic    acknowledge_seen;
    logic    core_ready;

    // SYNCHRONIZERS
    // Neither takes the APB reset: after presetn alone they already show the core as it is,
    // so an access right after the release is neither refused nor started against an old
    // acknowledge.
    sync_cell u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_cell u_core_reset_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    // TRANSFER CONTROL
    // A new request waits until the acknowledge of the previous one has fallen, which
    // completes the four-phase return.
    logic start;

    assign start = !request && apb_psel && !apb_pready && !acknowledge_seen;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            if (start && core_ready) begin
                request <= 1'b1;
            end else if (start) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= 32'd0;
            end else if (request && (acknowledge_seen || !core_ready)) begin
                request <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= !acknowledge_seen || response_error;
                apb_prdata <= acknowledge_seen ? response_rdata : 32'd0;
            end
        end
    end

    // ASSERTIONS
    // A transfer completes only in its access phase.
    always_ff @(posedge pclk) begin
        if (apb_pready) begin
            assert (apb_psel && apb_penable);
        end
    end

    // HELD REQUEST, NO RESET
    always_ff @(posedge pclk) begin
        if (start && core_ready) begin
            request_write <= apb_pwrite;
            request_address <= apb_paddr[11:2];
            request_wdata <= apb_pwdata;
        end
    end

endmodule

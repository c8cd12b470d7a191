// Seeder: copies a raw half into the residual window and clears the other half.
module seeder (
    input  logic        clk,
    input  logic        rst_n,

    // CONTROL
    input  logic        seed_start,
    input  logic        seed_half,
    input  logic        seed_clear,
    output logic        seed_busy,

    // RAW READS
    output logic        read_valid,
    output logic [1:0]  read_bank,
    output logic [9:0]  read_addr,
    input  logic        read_grant,
    output logic        release_valid,
    output logic        release_half,

    // RESIDUAL WRITES
    input  logic        return_valid,      // packet return register holds a raw word for us
    input  logic        writes_pending,
    output logic        load_valid,
    output logic        load_zero,
    output logic [1:0]  load_channel,
    output logic [9:0]  load_addr
);

    logic        half;
    logic        clear_wanted;
    logic        filling;                  // raw words still to come back
    logic        clearing;
    logic [10:0] read_index;
    logic [10:0] write_index;
    logic        last_read;
    logic        last_write;
    logic        finished;

    assign last_read = read_valid && read_grant && read_index == 11'h7ff;
    assign last_write = load_valid && write_index == 11'h7ff;
    assign finished = seed_busy && !read_valid && !filling && !clearing && !writes_pending;

    // RAW READS
    // Raw word j of the half sits in bank {half, j[10]} at address j[9:0].
    assign read_bank = {half, read_index[10]};
    assign read_addr = read_index[9:0];
    assign release_valid = last_read;
    assign release_half = half;

    // RESIDUAL WRITES
    // Raw word j becomes residual words 2j and 2j+1, which share an address in
    // the two banks of channel j[1:0]. The clear walks the other half alike.
    assign load_valid = (filling && return_valid) || clearing;
    assign load_zero = clearing;
    assign load_channel = write_index[1:0];
    assign load_addr = {half ^ clearing, write_index[10:2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_busy <= 1'b0;
            half <= 1'b0;
            clear_wanted <= 1'b0;
            read_valid <= 1'b0;
            filling <= 1'b0;
            clearing <= 1'b0;
            read_index <= '0;
            write_index <= '0;
        end else begin
            if (seed_start && !seed_busy) begin
                seed_busy <= 1'b1;
                half <= seed_half;
                clear_wanted <= seed_clear;
                read_valid <= 1'b1;
                filling <= 1'b1;
                read_index <= '0;
                write_index <= '0;
            end else begin
                if (finished) begin
                    seed_busy <= 1'b0;
                end
                if (read_valid && read_grant) begin
                    read_index <= read_index + 11'd1;
                end
                if (last_read) begin
                    read_valid <= 1'b0;
                end
                if (load_valid) begin
                    write_index <= write_index + 11'd1;
                end
                if (last_write) begin
                    filling <= 1'b0;
                    clearing <= filling && clear_wanted;
                end
            end
        end
    end

endmodule

// ============================================================================
// rdp_sum_store.sv  Ping-pong segment sum SRAMs
// ============================================================================

module rdp_sum_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic        write_buffer,
    input  logic [7:0]  write_address,
    input  logic [33:0] write_data,

    input  logic        read_valid,
    input  logic        read_buffer,
    input  logic [7:0]  read_address,
    output logic [33:0] read_data
);

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    logic [33:0] din;

    always_ff @(posedge clk) begin
        if (write_valid) begin
            din <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------

    logic [1:0][33:0] landing;

    for (genvar m = 0; m < 2; m++) begin : buffer
        logic        write_here;
        logic        read_here;
        logic        enable;
        logic        write;
        logic        read;
        logic [7:0]  address;
        logic [47:0] dout;

        assign write_here = write_valid & (write_buffer == 1'(m));
        assign read_here = read_valid & (read_buffer == 1'(m));

        // pin registers
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable <= 1'b0;
                write <= 1'b0;
                read <= 1'b0;
                address <= 8'd0;
            end else begin
                enable <= write_here | read_here;
                write <= write_here;
                read <= read_here;
                if (write_here) begin
                    address <= write_address;
                end else if (read_here) begin
                    address <= read_address;
                end
            end
        end

        rdp_sram_256x48 u_macro (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .read       (read),
            .address    (address),
            .write_data ({14'd0, din}),
            .read_data  (dout)
        );

        always_ff @(posedge clk) begin
            landing[m] <= dout[33:0];
        end

        // The pass rules keep the correlator and the combiner on different
        // buffers, so a write and a read never meet at one macro.
        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!(write_here && read_here));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer select
    // ------------------------------------------------------------------------

    logic [3:1] read_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= '0;
        end else begin
            read_select <= {read_select[2:1], read_buffer};
        end
    end

    assign read_data = landing[read_select[3]];

endmodule

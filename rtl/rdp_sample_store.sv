// ============================================================================
// rdp_sample_store.sv  Sample SRAM pairs with landing registers
// ============================================================================

module rdp_sample_store (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         write_valid,
    input  logic [9:0]   write_beat,
    input  logic [127:0] write_data,

    input  logic         read_valid,
    input  logic [9:0]   read_word,
    output logic [127:0] read_data
);

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------

    // One register drives the data pins of all six macros.
    logic [127:0] din;

    always_ff @(posedge clk) begin
        if (write_valid) begin
            din <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Pairs
    // ------------------------------------------------------------------------

    // Beat w goes to pair w/256 at address w mod 256. The low macro of a pair
    // holds samples 0 to 3 and the high macro samples 4 to 7.
    logic [2:0][127:0] landing;

    for (genvar p = 0; p < 3; p++) begin : pair
        logic         write_here;
        logic         read_here;
        logic         enable;
        logic         write;
        logic         read;
        logic [7:0]   address;
        logic [127:0] dout;

        assign write_here = write_valid & (write_beat[9:8] == 2'(p));
        assign read_here = read_valid & (read_word[9:8] == 2'(p));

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
                    address <= write_beat[7:0];
                end else if (read_here) begin
                    address <= read_word[7:0];
                end
            end
        end

        rdp_sram_256x64 u_low (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .read       (read),
            .address    (address),
            .write_data (din[63:0]),
            .read_data  (dout[63:0])
        );

        rdp_sram_256x64 u_high (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .read       (read),
            .address    (address),
            .write_data (din[127:64]),
            .read_data  (dout[127:64])
        );

        // The macro output holds between reads, so the landing register
        // loads on every clock and needs no enable in front of it.
        always_ff @(posedge clk) begin
            landing[p] <= dout;
        end
    end

    // ------------------------------------------------------------------------
    // Pair select
    // ------------------------------------------------------------------------

    logic [3:1][1:0] read_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pair <= '0;
        end else begin
            read_pair <= {read_pair[2:1], read_word[9:8]};
        end
    end

    always_ff @(posedge clk) begin
        case (read_pair[3])
            2'd0:    read_data <= landing[0];
            2'd1:    read_data <= landing[1];
            default: read_data <= landing[2];
        endcase
    end

endmodule

// ============================================================================
// rdp_scan_tb.sv : scan shift through every chain
// ============================================================================

`timescale 1ns/1ps

module rdp_scan_tb;

    localparam int  Chains      = 8;
    localparam real ShiftPeriod = 40.0;
    localparam int  MaxPattern  = 4096;

    // ------------------------------------------------------------------------
    // Netlist
    // ------------------------------------------------------------------------

    logic         core_clk = 1'b0;
    logic         axi_clk  = 1'b0;
    logic         core_rst_n;
    logic         axi_rst_n;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic         s_axis_tlast;
    logic [31:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic         m_axis_tlast;
    logic [7:0]   s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [7:0]   s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic         irq;
    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    rdp dut (
        .core_clk       (core_clk),
        .axi_clk        (axi_clk),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clock pins run the shift clock on the same edges
    always #(ShiftPeriod / 2) core_clk = ~core_clk;
    always #(ShiftPeriod / 2) axi_clk  = ~axi_clk;

    // ------------------------------------------------------------------------
    // Chain lengths and patterns
    // ------------------------------------------------------------------------

    int   length [Chains];
    int   longest;
    int   pattern_length;
    logic pattern [Chains][MaxPattern];

    // Each chain gets alternating bits, a walking one, a walking zero and
    // then a pseudo-random run. The sequences differ between chains, so a
    // crossed pair of chains fails as well as a wrong length.
    task automatic make_patterns();
        for (int chain = 0; chain < Chains; chain++) begin
            logic [15:0] lfsr;
            lfsr = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
            for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
                if (bit_index < 64) begin
                    pattern[chain][bit_index] = 1'((bit_index + chain) % 2);
                end else if (bit_index < 64 + 128) begin
                    pattern[chain][bit_index] = ((bit_index - 64) % 32) == chain;
                end else if (bit_index < 64 + 256) begin
                    pattern[chain][bit_index] = ((bit_index - 192) % 32) != chain + 8;
                end else begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    pattern[chain][bit_index] = lfsr[0];
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int mismatches [Chains];
    int failed_chains;

    initial begin
        longest = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
            end
            if (length[chain] > longest) longest = length[chain];
            mismatches[chain] = 0;
        end
        pattern_length = longest + 320;
        if (pattern_length > MaxPattern) $fatal(1, "SCAN SHIFT FAIL: chains longer than %0d", MaxPattern - 320);
        make_patterns();

        test_mode      = 1'b1;
        scan_en        = 1'b1;
        core_rst_n     = 1'b1;
        axi_rst_n      = 1'b1;
        s_axis_tdata   = '0;
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        m_axis_tready  = 1'b0;
        s_axil_awaddr  = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        scan_in        = '0;

        // Sample and drive at the falling edge. Before falling edge k the
        // chains have taken k rising edges, so bit j of the pattern, driven
        // before edge j, stands at the end of a chain of n flops at falling
        // edge j + n. Lockup latches add no edge.
        for (int edge_count = 0; edge_count < pattern_length + longest; edge_count++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                int index;
                index = edge_count - length[chain];
                if (index >= 0 && index < pattern_length) begin
                    if (scan_out[chain] !== pattern[chain][index]) begin
                        if (mismatches[chain] < 4) begin
                            $display("chain %0d: bit %0d is %b at scan_out after %0d edges, %b expected",
                                     chain, index, scan_out[chain], edge_count, pattern[chain][index]);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            for (int chain = 0; chain < Chains; chain++) begin
                scan_in[chain] = edge_count < pattern_length ? pattern[chain][edge_count] : 1'b0;
            end
            @(negedge core_clk);
        end

        // Verdict
        failed_chains = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            $display("chain %0d: %4d flops, %4d bits shifted, %4d wrong", chain, length[chain],
                     pattern_length, mismatches[chain]);
            if (mismatches[chain] != 0) failed_chains++;
        end
        if (failed_chains != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, Chains);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(ShiftPeriod * (2 * MaxPattern + 16));
        $fatal(1, "SCAN SHIFT FAIL: watchdog");
    end

endmodule

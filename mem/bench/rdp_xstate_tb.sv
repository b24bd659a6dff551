// ============================================================================
// rdp_xstate_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gate and SRAM control pins
// ----------------------------------------------------------------------------

// A control flop behind a clock gate that misses its reset can be cleared by
// the first gated edge, so its unknown shows only at the gate and SRAM pins,
// in the cycle after the reset takes effect. The checkers bind to the kit
// cells, which the RTL and the netlist both hold.
package rdp_xstate_pins;

    bit core_acted = 1'b0;
    bit both_acted = 1'b0;
    int attached   = 0;
    int unknowns   = 0;

    function automatic void report(input string path, input string pins, input logic [11:0] value);
        if (unknowns < 8) $display("%t: %s %s is %b", $realtime, path, pins, value);
        unknowns++;
    endfunction

endpackage

module rdp_xstate_gate_pins (
    input wire clk,
    input wire enable,
    input wire scan_en
);

    string path;
    bit    combiner = 1'b0;

    initial begin
        path = $sformatf("%m");
        for (int i = 0; i + 15 <= path.len(); i++) begin
            if (path.substr(i, i + 14) == "u_combiner_gate") combiner = 1'b1;
        end
        rdp_xstate_pins::attached++;
    end

    // The capture and correlator enables follow PENDING, which is known
    // only once the register block's reset has acted as well.
    always @(negedge clk) begin
        if ((combiner ? rdp_xstate_pins::core_acted : rdp_xstate_pins::both_acted) && $isunknown({enable, scan_en}))
            rdp_xstate_pins::report(path, "GATE, SCE", 11'({enable, scan_en}));
    end

endmodule

module rdp_xstate_sram_pins (
    input wire       clk,
    input wire       enable,
    input wire       write,
    input wire       read,
    input wire [8:0] address
);

    string path;

    initial begin
        path = $sformatf("%m");
        rdp_xstate_pins::attached++;
    end

    always @(negedge clk) begin
        if (rdp_xstate_pins::core_acted && $isunknown({enable, write, read, address}))
            rdp_xstate_pins::report(path, "A_MEN, A_WEN, A_REN, A_ADDR", {enable, write, read, address});
    end

endmodule

bind sg13g2_slgcp_1 rdp_xstate_gate_pins u_xstate_pins (
    .clk     (CLK),
    .enable  (GATE),
    .scan_en (SCE)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
);

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module rdp_xstate_tb;

    localparam real CorePeriod  = 7.5;
    localparam real AxiPeriod   = 15.0;
    localparam int  ResetCycles = 4;
    localparam int  Timeout     = 64;
    localparam int  Responses   = 9;

    // ------------------------------------------------------------------------
    // Design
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

    // Clocks
    // Every axi_clk rising edge falls on a core_clk rising edge.
    initial begin
        #(CorePeriod / 2);
        forever begin
            core_clk = 1'b1;
            axi_clk  = ~axi_clk;
            #(CorePeriod / 2);
            core_clk = 1'b0;
            #(CorePeriod / 2);
        end
    end

    // Each reset takes effect at the second edge of its clock that samples
    // the pin low, and the pin checkers start in the following cycle.
    int core_edges = 0;
    int axi_edges  = 0;

    always @(posedge core_clk) core_edges++;
    always @(posedge axi_clk) axi_edges++;

    always @(negedge core_clk) begin
        if (core_edges >= 2) rdp_xstate_pins::core_acted = 1'b1;
        if (core_edges >= 2 && axi_edges >= 2) rdp_xstate_pins::both_acted = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------

    bit    checking       = 1'b0;
    int    samples        = 0;
    int    unknowns       = 0;
    int    early_unknowns = 0;
    int    ready_samples  = 0;
    int    responses      = 0;
    string names [9]      = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                              "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};

    // Outputs are sampled at every falling core_clk edge, half a cycle
    // away from any launching edge.
    always @(negedge core_clk) begin
        if (!checking && $isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_arready, irq})) begin
            early_unknowns++;
        end
        if (checking) begin
            logic [8:0] controls;
            controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready,
                        s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
            samples++;
            if (s_axis_tready === 1'b1) ready_samples++;
            for (int index = 0; index < 9; index++) begin
                if ($isunknown(controls[8 - index])) begin
                    if (unknowns < 8) $display("%t: %s is %b", $realtime, names[index], controls[8 - index]);
                    unknowns++;
                end
            end
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
                $display("%t: s_axil_bresp is %b with s_axil_bvalid", $realtime, s_axil_bresp);
                unknowns++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        int waited;
        @(posedge axi_clk);
        #1;
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hf;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        waited = 0;
        while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
            @(posedge axi_clk);
            if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
            if (s_axil_wready === 1'b1)  s_axil_wvalid  <= 1'b0;
            if (s_axil_bvalid === 1'b1) begin
                s_axil_bready <= 1'b0;
                responses++;
            end
            if (++waited > Timeout) $fatal(1, "XSTATE FAIL: write to 0x%02h not answered", address);
            #1;
        end
    endtask

    task automatic read_register(input logic [7:0] address);
        int waited;
        @(posedge axi_clk);
        #1;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        waited = 0;
        while (s_axil_arvalid || s_axil_rready) begin
            @(posedge axi_clk);
            if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
            if (s_axil_rvalid === 1'b1) begin
                if ($isunknown({s_axil_rdata, s_axil_rresp})) begin
                    $display("%t: read of 0x%02h gives rdata %h rresp %b", $realtime, address,
                             s_axil_rdata, s_axil_rresp);
                    unknowns++;
                end
                s_axil_rready <= 1'b0;
                responses++;
            end
            if (++waited > Timeout) $fatal(1, "XSTATE FAIL: read of 0x%02h not answered", address);
            #1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        core_rst_n     = 1'b0;
        axi_rst_n      = 1'b0;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        s_axis_tdata   = '0;
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        m_axis_tready  = 1'b1;
        s_axil_awaddr  = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;

        // Both resets for their minimum length, released between edges
        $timeformat(-9, 2, " ns", 10);
        #(ResetCycles * AxiPeriod);
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;
        checking   = 1'b1;
        $display("%t: resets released after %0d axi_clk cycles", $realtime, ResetCycles);

        repeat (8) @(posedge axi_clk);
        read_register(8'h1c);
        read_register(8'h04);
        read_register(8'h10);
        read_register(8'h14);
        write_register(8'h0c, 32'h3);
        read_register(8'h0c);
        read_register(8'h08);

        // A short stream after START, so that the capture raises s_axis_tready
        write_register(8'h00, 32'h1);
        repeat (4) @(posedge core_clk);
        #1;
        s_axis_tvalid = 1'b1;
        repeat (32) @(posedge core_clk);
        #1;
        s_axis_tvalid = 1'b0;
        read_register(8'h04);
        repeat (16) @(posedge core_clk);

        // Verdict
        $display("%0d samples of 9 control outputs, %0d responses, %0d unknown", samples, responses, unknowns);
        $display("%0d samples with unknown outputs before the release", early_unknowns);
        $display("s_axis_tready high in %0d samples", ready_samples);
        $display("%0d cells watched, %0d unknown gate or SRAM control pins", rdp_xstate_pins::attached,
                 rdp_xstate_pins::unknowns);
        if (early_unknowns == 0) begin
            $error("XSTATE FAIL: the outputs were known before reset acted, so the run did not start from X");
        end else if (responses != Responses) begin
            $error("XSTATE FAIL: %0d of %0d register responses", responses, Responses);
        end else if (unknowns != 0) begin
            $error("XSTATE FAIL: %0d unknown values after reset", unknowns);
        end else if (rdp_xstate_pins::attached != 9) begin
            $error("XSTATE FAIL: %0d of 9 clock gates and SRAMs watched", rdp_xstate_pins::attached);
        end else if (rdp_xstate_pins::unknowns != 0) begin
            $error("XSTATE FAIL: %0d unknown gate or SRAM control pins once the reset had acted",
                   rdp_xstate_pins::unknowns);
        end else begin
            $display("XSTATE PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $fatal(1, "XSTATE FAIL: watchdog");
    end

endmodule

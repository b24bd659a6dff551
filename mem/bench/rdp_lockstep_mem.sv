// ============================================================================
// rdp_lockstep_mem.sv
// Release 1.5 run beside release 1.7, ports compared
// ============================================================================

`timescale 1ns/1ps

module rdp_lockstep_mem #(
  parameter int LAGS = 8
) (
  input wire         core_clk,
  input wire         axi_clk,
  input wire         core_rst_n,
  input wire         axi_rst_n,
  input wire [127:0] s_axis_tdata,
  input wire         s_axis_tvalid,
  input wire         s_axis_tready,
  input wire         s_axis_tlast,
  input wire [31:0]  m_axis_tdata,
  input wire         m_axis_tvalid,
  input wire         m_axis_tready,
  input wire         m_axis_tlast,
  input wire [7:0]   s_axil_awaddr,
  input wire         s_axil_awvalid,
  input wire         s_axil_awready,
  input wire [31:0]  s_axil_wdata,
  input wire [3:0]   s_axil_wstrb,
  input wire         s_axil_wvalid,
  input wire         s_axil_wready,
  input wire [1:0]   s_axil_bresp,
  input wire         s_axil_bvalid,
  input wire         s_axil_bready,
  input wire [7:0]   s_axil_araddr,
  input wire         s_axil_arvalid,
  input wire         s_axil_arready,
  input wire [31:0]  s_axil_rdata,
  input wire [1:0]   s_axil_rresp,
  input wire         s_axil_rvalid,
  input wire         s_axil_rready,
  input wire         irq,
  input wire         test_mode,
  input wire         scan_en,
  input wire [7:0]   scan_in,
  input wire [7:0]   scan_out
);

  // ==========================================================================
  // Release 1.5
  // ==========================================================================

  wire        released_s_axis_tready;
  wire [31:0] released_m_axis_tdata;
  wire        released_m_axis_tvalid;
  wire        released_m_axis_tlast;
  wire        released_s_axil_awready;
  wire        released_s_axil_wready;
  wire [1:0]  released_s_axil_bresp;
  wire        released_s_axil_bvalid;
  wire        released_s_axil_arready;
  wire [31:0] released_s_axil_rdata;
  wire [1:0]  released_s_axil_rresp;
  wire        released_s_axil_rvalid;
  wire        released_irq;
  wire [7:0]  released_scan_out;

  rdp_r15 #(
    .LAGS (LAGS)
  ) u_release_1_5 (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (released_s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (released_m_axis_tdata),
    .m_axis_tvalid  (released_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (released_m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (released_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (released_s_axil_wready),
    .s_axil_bresp   (released_s_axil_bresp),
    .s_axil_bvalid  (released_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (released_s_axil_arready),
    .s_axil_rdata   (released_s_axil_rdata),
    .s_axil_rresp   (released_s_axil_rresp),
    .s_axil_rvalid  (released_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (released_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (released_scan_out)
  );

  // ==========================================================================
  // Start of the comparison
  // ==========================================================================

  // Both copies start from an arbitrary state, so the ports are compared
  // from the first edge after each domain's reset has acted, which is the
  // second edge of its own clock that samples its pin low.
  int core_low_edges = 0;
  int axi_low_edges  = 0;
  bit core_acted     = 1'b0;
  bit axi_acted      = 1'b0;
  bit comparing      = 1'b0;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint core_edges = 0;
  longint axi_edges  = 0;

  // The self-test runs on past a difference, so that the bench's own
  // verdict on the faulty copy can be read as well.
  bit     go_on       = 1'b0;
  longint differences = 0;

  initial go_on = $test$plusargs("lockstep_go_on");

  function automatic void compare_port(input string port, input string clock, input int width,
                                       input logic [31:0] released, input logic [31:0] changed);
    string message;
    if (changed !== released) begin
      message = $sformatf("LOCKSTEP FAIL %s differs at the %s rising edge at %0.3f ns: release 1.5 %0d'h%0h, release 1.7 %0d'h%0h, bits %0d'h%0h",
                          port, clock, $realtime, width, released, width, changed, width, changed ^ released);
      differences++;
      if (!go_on) begin
        $error("%s", message);
        $finish;
      end else if (differences <= 10) begin
        $display("%s", message);
      end
    end
  endfunction

  // The ports are read as the edge's own flip-flops read them, before any
  // register clocked by the edge has changed.
  function automatic void compare_ports(input string clock);
    compare_port("s_axis_tready",  clock, 1,  32'(released_s_axis_tready),  32'(s_axis_tready));
    compare_port("m_axis_tdata",   clock, 32, released_m_axis_tdata,        m_axis_tdata);
    compare_port("m_axis_tvalid",  clock, 1,  32'(released_m_axis_tvalid),  32'(m_axis_tvalid));
    compare_port("m_axis_tlast",   clock, 1,  32'(released_m_axis_tlast),   32'(m_axis_tlast));
    compare_port("s_axil_awready", clock, 1,  32'(released_s_axil_awready), 32'(s_axil_awready));
    compare_port("s_axil_wready",  clock, 1,  32'(released_s_axil_wready),  32'(s_axil_wready));
    compare_port("s_axil_bresp",   clock, 2,  32'(released_s_axil_bresp),   32'(s_axil_bresp));
    compare_port("s_axil_bvalid",  clock, 1,  32'(released_s_axil_bvalid),  32'(s_axil_bvalid));
    compare_port("s_axil_arready", clock, 1,  32'(released_s_axil_arready), 32'(s_axil_arready));
    compare_port("s_axil_rdata",   clock, 32, released_s_axil_rdata,        s_axil_rdata);
    compare_port("s_axil_rresp",   clock, 2,  32'(released_s_axil_rresp),   32'(s_axil_rresp));
    compare_port("s_axil_rvalid",  clock, 1,  32'(released_s_axil_rvalid),  32'(s_axil_rvalid));
    compare_port("irq",            clock, 1,  32'(released_irq),            32'(irq));
  endfunction

  always @(posedge core_clk) begin
    if (comparing) begin
      compare_ports("core_clk");
      core_edges++;
    end
    core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= 2) core_acted = 1'b1;
    comparing = core_acted && axi_acted;
  end

  always @(posedge axi_clk) begin
    if (comparing) begin
      compare_ports("axi_clk");
      axi_edges++;
    end
    axi_low_edges = axi_rst_n === 1'b0 ? axi_low_edges + 1 : 0;
    if (axi_low_edges >= 2) axi_acted = 1'b1;
    comparing = core_acted && axi_acted;
  end

  final begin
    $display("LOCKSTEP %0d core_clk and %0d axi_clk rising edges compared on 13 output ports of %m, %0d differences",
             core_edges, axi_edges, differences);
  end

endmodule

// Release 1.5's copy is renamed, so this binds only to release 1.7's top.
bind rdp rdp_lockstep_mem #(.LAGS(LAGS)) u_lockstep (.*);

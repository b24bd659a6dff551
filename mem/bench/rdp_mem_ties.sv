// ============================================================================
// rdp_mem_ties.sv
// Tie-off checker of the derivative's sample macros
// ============================================================================

`timescale 1ns/1ps

// The kit's SRAM model ignores A_DLY, so a wrong tie there changes no read
// data. The pins are checked at every macro clock edge instead.
package rdp_mem_ties_state;

  int attached = 0;
  int errors   = 0;
  int edges    = 0;

endpackage

module rdp_mem_tie_watch (
  input wire        clk,
  input wire        delay,
  input wire [63:0] bit_mask,
  input wire        bist_enable
);

  string path;

  initial begin
    path = $sformatf("%m");
    rdp_mem_ties_state::attached++;
  end

  always @(posedge clk) begin
    rdp_mem_ties_state::edges++;
    if (delay !== 1'b1 || bit_mask !== {64{1'b1}} || bist_enable !== 1'b0) begin
      rdp_mem_ties_state::errors++;
      if (rdp_mem_ties_state::errors <= 10)
        $error("MEM TIES FAIL %s has A_DLY %b, A_BM %h, A_BIST_EN %b at %0.3f ns", path, delay, bit_mask,
               bist_enable, $realtime);
    end
  end

endmodule

module rdp_mem_ties_check;

  final begin
    $display("MEM TIES %0d sample macros checked of 4, %0d edges, %0d broken ties", rdp_mem_ties_state::attached,
             rdp_mem_ties_state::edges, rdp_mem_ties_state::errors);
    if (rdp_mem_ties_state::attached != 4 || rdp_mem_ties_state::edges == 0)
      $error("MEM TIES FAIL %0d sample macros checked, 4 expected", rdp_mem_ties_state::attached);
    else if (rdp_mem_ties_state::errors == 0)
      $display("MEM TIES PASS");
  end

endmodule

bind rdp_tb rdp_mem_ties_check u_mem_ties ();

bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_mem_tie_watch u_mem_tie_watch (
  .clk         (A_CLK),
  .delay       (A_DLY),
  .bit_mask    (A_BM),
  .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_mem_tie_watch u_mem_tie_watch (
  .clk         (A_CLK),
  .delay       (A_DLY),
  .bit_mask    (A_BM),
  .bist_enable (A_BIST_EN)
);

// ============================================================================
// rdp_watch.sv
// Clock gate and SRAM pin checkers, bound to the kit cells
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gates
// ============================================================================

module rdp_gate_watch (
  input wire clk,
  input wire gated_clk
);

  string  path;
  int     unit     = -1;
  longint edges    = 0;
  bit     pulsed   = 1'b0;

  initial begin
    path = $sformatf("%m");
    if (rdp_pins::contains(path, "u_capture_gate")) unit = rdp_pins::CAPTURE_PULSE;
    else if (rdp_pins::contains(path, "u_correlator_gate")) unit = rdp_pins::CORRELATOR_PULSE;
    else if (rdp_pins::contains(path, "u_combiner_gate")) unit = rdp_pins::COMBINER_PULSE;
    if (unit < 0) rdp_pins::pin_error($sformatf("clock gate %s is none of the three", path));
    else rdp_pins::gates_attached++;
  end

  always @(posedge clk) edges <= edges + 1;

  always @(posedge gated_clk) pulsed = 1'b1;

  // A pulse is filed under the edge that made it, half a cycle later
  always @(negedge clk) begin
    if (pulsed && unit >= 0) rdp_pins::activity[int'((edges - 1) % rdp_pins::SLOTS)][unit] = 1'b1;
    pulsed = 1'b0;
  end

endmodule

// ============================================================================
// SRAM macros
// ============================================================================

module rdp_sram_watch (
  input wire       clk,
  input wire       enable,
  input wire       write,
  input wire       read,
  input wire [8:0] address
);

  string    path;
  bit       sum_buffer = 1'b0;
  int       index      = -1;
  longint   edges      = 0;
  bit       in_reset   = 1'b0;
  bit       started    = 1'b0;
  bit       unread [256] = '{default: 1'b0};
  longint   last_read_edge = -1;
  logic [8:0] last_read    = '0;
  logic [8:0] last_write   = '0;

  initial begin
    path = $sformatf("%m");
    for (int k = 0; k < 3; k++) begin
      if (rdp_pins::contains(path, $sformatf("u_sample_store.pair[%0d].", k))) index = k;
    end
    for (int k = 0; k < 2; k++) begin
      if (rdp_pins::contains(path, $sformatf("u_sum_store.buffer[%0d].", k))) begin
        index      = k;
        sum_buffer = 1'b1;
      end
    end
    if (index < 0) rdp_pins::pin_error($sformatf("SRAM %s is neither a sample macro nor a sum buffer", path));
    else rdp_pins::macros_attached++;
  end

  always @(posedge clk) begin
    edges    <= edges + 1;
    in_reset <= rdp_pins::core_reset;
  end

  // The pins are read half a cycle before the edge that takes them
  always @(negedge clk) begin
    if (in_reset) begin
      started        = 1'b1;
      unread         = '{default: 1'b0};
      if (sum_buffer) rdp_pins::unread_sums[index] = 0;
      last_read_edge = -1;
      last_write     = '0;
    end else if (started && index >= 0) begin
      if ((write || read) && !enable)
        rdp_pins::pin_error($sformatf("%s has A_WEN %b and A_REN %b without A_MEN", path, write, read));
      if (enable && write && read)
        rdp_pins::pin_error($sformatf("%s is written and read at edge %0d", path, edges));
      if (enable && !write && !read)
        rdp_pins::pin_error($sformatf("%s is enabled at edge %0d with no access", path, edges));

      if (enable && write) begin
        rdp_pins::activity[int'(edges % rdp_pins::SLOTS)][(sum_buffer ? rdp_pins::SUM_WRITE : rdp_pins::PAIR_WRITE) + index] = 1'b1;
        if (sum_buffer) begin
          if (unread[address])
            rdp_pins::pin_error($sformatf("%s overwrites the unread sum at address %0d, edge %0d", path, address, edges));
          else rdp_pins::unread_sums[index]++;
          unread[address] = 1'b1;
        end else begin
          if (address != 8'd0 && address != last_write + 8'd1)
            rdp_pins::pin_error($sformatf("%s writes address %0d after %0d, edge %0d", path, address, last_write, edges));
          last_write = address;
        end
      end else if (enable && read) begin
        rdp_pins::activity[int'(edges % rdp_pins::SLOTS)][(sum_buffer ? rdp_pins::SUM_READ : rdp_pins::PAIR_READ) + index] = 1'b1;
        if (sum_buffer) begin
          if (!unread[address])
            rdp_pins::pin_error($sformatf("%s reads address %0d, which holds no new sum, edge %0d", path, address, edges));
          else rdp_pins::unread_sums[index]--;
          unread[address] = 1'b0;
        end else begin
          if (last_read_edge == edges - 1 && address != last_read + 8'd1)
            rdp_pins::pin_error($sformatf("%s reads address %0d in the cycle after address %0d, edge %0d",
                                           path, address, last_read, edges));
          last_read_edge = edges;
          last_read      = address;
        end
      end
    end
  end

endmodule

// ============================================================================
// Attachment
// ============================================================================

// Every checker must attach before the first edge, or the run fails.
module rdp_pin_guard;

  initial begin
    rdp_pins::watched = 1'b1;
    #1;
    if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 6)
      rdp_pins::pin_error($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 6 expected",
                                    rdp_pins::gates_attached, rdp_pins::macros_attached));
  end

endmodule

// The sign-off's bench check refuses a bind into the design, so this file is
// compiled only by the project's own simulation. The checkers bind to the
// kit cells inside the wrappers, because the mutant and netlist builds
// flatten the wrappers away and keep only the cells.
bind rdp_tb rdp_pin_guard u_pin_guard ();

bind sg13g2_slgcp_1 rdp_gate_watch u_gate_watch (
  .clk       (CLK),
  .gated_clk (GCLK)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_sram_watch u_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_sram_watch u_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist rdp_sram_watch u_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

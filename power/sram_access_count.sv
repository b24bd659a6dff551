// ============================================================================
// sram_access_count.sv
// Joint pin states of each SRAM macro at its clock edges
// ============================================================================

`timescale 1ns/1ps

// The power analysis weighs each state of the clock pin's energy table by
// the product of the enable, write and read duties. These counts take the
// three pins together at every rising clock edge, as the macro does, and
// the duties over the whole run for the comparison.
module sram_access_count #(
  parameter string CELL = ""
) (
  input wire clk,
  input wire enable,
  input wire write,
  input wire read
);

  // Pins as they stood before the time step of the edge
  logic [2:0] pins_now  = 3'bxxx;
  logic [2:0] pins_held = 3'bxxx;
  realtime    changed   = -1.0;

  longint edges;
  longint unknown_edges;
  longint states [8];

  realtime high_time [3];
  realtime last_time = 0.0;

  always @(enable, write, read) begin
    for (int pin = 0; pin < 3; pin++)
      if (pins_now[pin] === 1'b1) high_time[pin] += $realtime - last_time;
    last_time = $realtime;
    if ($realtime != changed) pins_held = pins_now;
    pins_now = {enable, write, read};
    changed  = $realtime;
  end

  always @(posedge clk) begin
    logic [2:0] pins;
    pins = ($realtime == changed) ? pins_held : pins_now;
    edges++;
    if ($isunknown(pins)) unknown_edges++;
    else states[pins]++;
  end

  // One line a macro: edges, unknown edges, the eight states by
  // {enable, write, read}, the run's length and each pin's time high
  final begin
    for (int pin = 0; pin < 3; pin++)
      if (pins_now[pin] === 1'b1) high_time[pin] += $realtime - last_time;
    $display("SRAM ACCESS %m cell %s edges %0d unknown %0d states %0d %0d %0d %0d %0d %0d %0d %0d length_ns %.3f high_ns %.3f %.3f %.3f",
             CELL, edges, unknown_edges, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7],
             $realtime, high_time[2], high_time[1], high_time[0]);
  end

endmodule

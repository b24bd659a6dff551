// ============================================================================
// rdp_pins.sv
// Clock gate and SRAM activity shared by bench and checkers
// ============================================================================

`timescale 1ns/1ps

package rdp_pins;

  // Activity bits, one word per core edge, judged by the testbench
  localparam int SLOTS            = 64;
  localparam int CAPTURE_PULSE    = 0;
  localparam int CORRELATOR_PULSE = 1;
  localparam int COMBINER_PULSE   = 2;
  localparam int PAIR_WRITE       = 3;
  localparam int PAIR_READ        = 6;
  localparam int SUM_WRITE        = 9;
  localparam int SUM_READ         = 11;

  logic [15:0] activity [SLOTS] = '{default: '0};

  // Set by the testbench before each core edge
  bit core_reset = 1'b0;

  bit watched         = 1'b0;
  int gates_attached  = 0;
  int macros_attached = 0;
  int pin_errors      = 0;
  int unread_sums [2] = '{0, 0};

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void pin_error(input string message);
    pin_errors++;
    if (pin_errors <= 10) $error("PIN FAIL %s", message);
  endfunction

endpackage

// ============================================================================
// rdp_reference.sv
// Bit-exact dwell reference for the testbench
// ============================================================================

package rdp_reference;

  localparam int BEATS      = 544;
  localparam int SAMPLES    = 8 * BEATS;
  localparam int CHIP_SLOTS = 4096;
  localparam int SEGMENTS   = 16;
  localparam int BINS       = 256;
  localparam int HYPOTHESES = 8;

  // Phasor table, round(511 cos(pi k/16)) and round(511 sin(pi k/16))
  localparam int COSINE [32] = '{
     511,  501,  472,  425,  361,  284,  196,  100,
       0, -100, -196, -284, -361, -425, -472, -501,
    -511, -501, -472, -425, -361, -284, -196, -100,
       0,  100,  196,  284,  361,  425,  472,  501
  };
  localparam int SINE [32] = '{
       0,  100,  196,  284,  361,  425,  472,  501,
     511,  501,  472,  425,  361,  284,  196,  100,
       0, -100, -196, -284, -361, -425, -472, -501,
    -511, -501, -472, -425, -361, -284, -196, -100
  };

  function automatic int wrap17(input longint value);
    logic signed [16:0] narrow;
    narrow = value[16:0];
    return int'(narrow);
  endfunction

  function automatic int wrap22(input longint value);
    logic signed [21:0] narrow;
    narrow = value[21:0];
    return int'(narrow);
  endfunction

  function automatic longint round9(input longint value);
    return (value + 256) >>> 9;
  endfunction

  class dwell_model;
    logic [127:0] beats [BEATS];
    logic [11:0]  taps;
    logic [11:0]  seed;
    int           chip [CHIP_SLOTS];
    int           sample_i [SAMPLES];
    int           sample_q [SAMPLES];
    int           sum_i [BINS][SEGMENTS];
    int           sum_q [BINS][SEGMENTS];
    logic [31:0]  words [BINS];

    function new();
      taps = 12'h053;
      seed = 12'h001;
      for (int w = 0; w < BEATS; w++) beats[w] = '0;
      for (int r = 0; r < BINS; r++) words[r] = '0;
    endfunction

    // Code generator
    function void make_chips();
      logic [11:0] state;
      state = seed;
      for (int m = 0; m < CHIP_SLOTS - 1; m++) begin
        chip[m] = state[0] ? -1 : 1;
        state = {^(state & taps), state[11:1]};
      end
      chip[CHIP_SLOTS - 1] = 0;
    endfunction

    function void unpack_samples();
      logic signed [7:0] part;
      for (int w = 0; w < BEATS; w++) begin
        for (int k = 0; k < 8; k++) begin
          part = beats[w][16 * k +: 8];
          sample_i[8 * w + k] = int'(part);
          part = beats[w][16 * k + 8 +: 8];
          sample_q[8 * w + k] = int'(part);
        end
      end
    endfunction

    // Segment sums
    function void correlate();
      int total_i;
      int total_q;
      int index;
      for (int r = 0; r < BINS; r++) begin
        for (int s = 0; s < SEGMENTS; s++) begin
          total_i = 0;
          total_q = 0;
          for (int k = 0; k < 256; k++) begin
            index = 256 * s + k;
            total_i += chip[index] * sample_i[index + r];
            total_q += chip[index] * sample_q[index + r];
          end
          sum_i[r][s] = wrap17(total_i);
          sum_q[r][s] = wrap17(total_q);
        end
      end
    endfunction

    // Doppler combiner and peak
    function void combine();
      int          acc_i;
      int          acc_q;
      int          k;
      longint      real_part;
      longint      imag_part;
      int          a;
      int          b;
      logic [21:0] magnitude;
      logic [21:0] best_magnitude;
      int          best;
      for (int r = 0; r < BINS; r++) begin
        best = 0;
        best_magnitude = '0;
        for (int h = 0; h < HYPOTHESES; h++) begin
          acc_i = 0;
          acc_q = 0;
          for (int s = 0; s < SEGMENTS; s++) begin
            k = (s * (2 * h - 7)) % 32;
            if (k < 0) k += 32;
            real_part = longint'(sum_i[r][s]) * COSINE[k] - longint'(sum_q[r][s]) * SINE[k];
            imag_part = longint'(sum_i[r][s]) * SINE[k] + longint'(sum_q[r][s]) * COSINE[k];
            acc_i = wrap22(acc_i + round9(real_part));
            acc_q = wrap22(acc_q + round9(imag_part));
          end
          a = acc_i < 0 ? -acc_i : acc_i;
          b = acc_q < 0 ? -acc_q : acc_q;
          magnitude = 22'((a > b ? a : b) + (3 * (a > b ? b : a)) / 8);
          if (h == 0 || magnitude > best_magnitude) begin
            best = h;
            best_magnitude = magnitude;
          end
        end
        words[r] = {7'd0, 3'(best), best_magnitude};
      end
    endfunction

    function void run();
      make_chips();
      unpack_samples();
      correlate();
      combine();
    endfunction
  endclass

endpackage

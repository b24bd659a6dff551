// ============================================================================
// rdp_lp_gates.sv
// Pulse rules of the derivative's register group clock gates
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Shared state
// ============================================================================

// Every record is filed under the core_clk edge that it belongs to, and the
// top checker judges each edge four edges later, once all are in.
package rdp_lp_gates_state;

  localparam int SLOTS     = 64;
  localparam int MAX_LANES = 4;

  // Gate numbers
  localparam int HYPOTHESIS  = 0;
  localparam int SEGMENT_SUM = HYPOTHESIS + 8 * MAX_LANES;
  localparam int ABSOLUTE    = SEGMENT_SUM + MAX_LANES;
  localparam int LARGER      = ABSOLUTE + MAX_LANES;
  localparam int RESULT      = LARGER + MAX_LANES;
  localparam int LANDING     = RESULT + 8 * MAX_LANES;
  localparam int DIN         = LANDING + 2;
  localparam int UNLOAD      = DIN + 1;
  localparam int SUM_DIN     = UNLOAD + 1;
  localparam int SUM_LANDING = SUM_DIN + 1;
  localparam int GATES       = SUM_LANDING + 2;

  // Delays from a pin event to the pulse that it implies, in core edges.
  // A lane's sum read starts hypotheses 0 to 7 on eight edges in turn, and
  // the read of a bin's last segment also drives the two magnitude stages
  // on the edges after those and the bin's word into the result FIFO.
  localparam int LANDING_AFTER_READ     = 1;
  localparam int DIN_BEFORE_WRITE       = 1;
  localparam int SEGMENT_AFTER_READ     = 2;
  localparam int HYPOTHESIS_AFTER_READ  = 5;
  localparam int ABSOLUTE_AFTER_READ    = 6;
  localparam int LARGER_AFTER_READ      = 7;
  localparam int WORD_AFTER_READ        = 17;
  localparam int UNLOAD_BEFORE_WRITE    = 3;
  localparam int LAST_SEGMENT           = 15;

  // Core domain, from the top checker
  longint core_edges = 0;
  longint acted_edge = 0;
  bit     core_acted = 1'b0;
  event   core_falls;

  // Gates attached, and their pulses over the run
  int     attached [GATES];
  longint total    [GATES];
  int     unknown_gates = 0;
  int     sample_macros = 0;
  int     sum_macros    = 0;

  // Per edge
  bit [GATES-1:0] pulses           [SLOTS];
  bit [2:0]       pair_reads       [SLOTS];
  bit [2:0]       pair_writes      [SLOTS];
  bit [1:0]       sum_reads        [SLOTS];
  logic [7:0]     sum_read_address [SLOTS];
  bit [1:0]       sum_writes       [SLOTS];
  bit             transfers        [SLOTS];
  bit             valid_after      [SLOTS];
  bit             live_after       [SLOTS];
  realtime        edge_time        [SLOTS];

  int errors = 0;

  function automatic int slot(input longint edge_index);
    return int'(edge_index % SLOTS);
  endfunction

  function automatic void clear(input longint edge_index);
    int s;
    s = slot(edge_index);
    pulses[s]           = '0;
    pair_reads[s]       = '0;
    pair_writes[s]      = '0;
    sum_reads[s]        = '0;
    sum_read_address[s] = '0;
    sum_writes[s]       = '0;
    transfers[s]        = 1'b0;
    valid_after[s]      = 1'b0;
    live_after[s]       = 1'b0;
  endfunction

  function automatic string gate_name(input int gate);
    if (gate < SEGMENT_SUM)
      return $sformatf("u_combiner.lane[%0d].u_lane.hypothesis[%0d].u_gate", (gate - HYPOTHESIS) / 8, (gate - HYPOTHESIS) % 8);
    if (gate < ABSOLUTE) return $sformatf("u_combiner.lane[%0d].u_lane.u_sum_gate", gate - SEGMENT_SUM);
    if (gate < LARGER) return $sformatf("u_peak.lane[%0d].u_absolute_gate", gate - ABSOLUTE);
    if (gate < RESULT) return $sformatf("u_peak.lane[%0d].u_larger_gate", gate - LARGER);
    if (gate < LANDING) return $sformatf("u_result.slot[%0d].u_gate", gate - RESULT);
    if (gate < DIN) return $sformatf("u_sample_store.pair[%0d].u_landing_gate", gate - LANDING);
    if (gate == DIN) return "u_sample_store.u_din_gate";
    if (gate == UNLOAD) return "u_correlator.u_unload_gate";
    if (gate == SUM_DIN) return "u_sum_store.u_din_gate";
    return $sformatf("u_sum_store.buffer[%0d].u_landing_gate", gate - SUM_LANDING);
  endfunction

  // The self-test runs on past a broken rule with +lp_gates_go_on, so that
  // the bench's own verdict on the faulty copy can be read as well.
  function automatic void rule_error(input string gate, input longint edge_index, input string rule);
    string message;
    errors++;
    message = $sformatf("LP GATES FAIL %s at core edge %0d (%0.3f ns): %s", gate, edge_index,
                        edge_time[slot(edge_index)], rule);
    if (errors > 20) return;
    if ($test$plusargs("lp_gates_go_on")) $display("%s", message);
    else $error("%s", message);
  endfunction

  // The number between head and tail in text, or -1
  function automatic int number_between(input string text, input string head, input string tail);
    for (int i = 0; i + head.len() <= text.len(); i++) begin
      if (text.substr(i, i + head.len() - 1) == head) begin
        int k;
        int value;
        k     = i + head.len();
        value = 0;
        while (k < text.len() && text[k] >= "0" && text[k] <= "9") begin
          value = 10 * value + (text[k] - "0");
          k++;
        end
        if (k == i + head.len() || k + tail.len() > text.len()) return -1;
        return text.substr(k, k + tail.len() - 1) == tail ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Gate number from an instance path, or -1
  function automatic int identify(input string path);
    int first;
    int second;
    first  = number_between(path, "u_combiner.lane[", "].u_lane.hypothesis[");
    second = number_between(path, "].u_lane.hypothesis[", "].u_gate.");
    if (first >= 0 && first < MAX_LANES && second >= 0 && second < 8) return HYPOTHESIS + 8 * first + second;
    first = number_between(path, "u_combiner.lane[", "].u_lane.u_sum_gate.");
    if (first >= 0 && first < MAX_LANES) return SEGMENT_SUM + first;
    first = number_between(path, "u_peak.lane[", "].u_absolute_gate.");
    if (first >= 0 && first < MAX_LANES) return ABSOLUTE + first;
    first = number_between(path, "u_peak.lane[", "].u_larger_gate.");
    if (first >= 0 && first < MAX_LANES) return LARGER + first;
    first = number_between(path, "u_result.slot[", "].u_gate.");
    if (first >= 0 && first < 8 * MAX_LANES) return RESULT + first;
    first = number_between(path, "u_sample_store.pair[", "].u_landing_gate.");
    if (first >= 0 && first < 2) return LANDING + first;
    if (contains(path, "u_sample_store.u_din_gate.")) return DIN;
    if (contains(path, "u_correlator.u_unload_gate.")) return UNLOAD;
    if (contains(path, "u_sum_store.u_din_gate.")) return SUM_DIN;
    first = number_between(path, "u_sum_store.buffer[", "].u_landing_gate.");
    if (first >= 0 && first < 2) return SUM_LANDING + first;
    return -1;
  endfunction

endpackage

// ============================================================================
// One gate cell
// ============================================================================

module rdp_lp_gate_watch (
  input wire clk,
  input wire gate,
  input wire gated_clk
);

  import rdp_lp_gates_state::*;

  string path;
  string name;
  int    number = -1;

  initial begin
    path   = $sformatf("%m");
    number = identify(path);
    if (number < 0) begin
      unknown_gates++;
      rule_error(path, 0, "sg13g2_lgcp_1 at a place that no gate of the derivative has");
    end else begin
      name = gate_name(number);
      attached[number]++;
    end
  end

  // The latch of the cell follows GATE while CLK is low and holds it from
  // the rising edge. GATE is followed between falling edges as well,
  // because a core reset clears an enable with no edge of a stopped unit
  // clock, and a random start leaves the last sample stale.
  bit   rose    = 1'b0;
  bit   pulsed  = 1'b0;
  bit   opened  = 1'b0;
  bit   known   = 1'b0;
  logic latched = 1'b0;
  logic held    = 1'b0;

  always @(gate or clk) begin
    if (clk === 1'b0) begin
      latched = gate;
      opened  = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      rose  = 1'b1;
      held  = latched;
      known = opened && !$isunknown(latched);
    end
  end

  always @(posedge gated_clk) if (gated_clk === 1'b1) pulsed = 1'b1;

  // A gate behind a stopped unit clock sees no falling edge of its own, so
  // its enable is also read at every falling edge of core_clk.
  always @(core_falls) begin
    if (core_acted && number >= 0 && $isunknown(gate))
      rule_error(name, core_edges, $sformatf("GATE is %b at the falling edge of core_clk", gate));
  end

  always @(negedge clk) begin
    if (core_acted && number >= 0) begin
      if ($isunknown(gate)) rule_error(name, core_edges, $sformatf("GATE is %b at the falling edge of CLK", gate));
      if (known && rose && pulsed !== (held === 1'b1))
        rule_error(name, core_edges, pulsed ? "GCLK pulsed although GATE was 0 before the edge"
                                            : "GCLK did not pulse although GATE was 1 before the edge");
      if (opened && !rose && pulsed) rule_error(name, core_edges, "GCLK pulsed without a rising edge of CLK");
    end
    if (pulsed && number >= 0) begin
      pulses[slot(core_edges)][number] = 1'b1;
      total[number]++;
    end
    rose   = 1'b0;
    pulsed = 1'b0;
  end

endmodule

// ============================================================================
// SRAM accesses
// ============================================================================

// Release 1.1's renamed copy in the lockstep has macros of its own, which
// are left out.
module rdp_lp_sram_watch (
  input wire       clk,
  input wire       enable,
  input wire       write,
  input wire       read,
  input wire [7:0] address
);

  import rdp_lp_gates_state::*;

  string path;
  int    pair   = -1;
  int    buffer = -1;

  initial begin
    path = $sformatf("%m");
    if (!contains(path, "u_release_1_1.")) begin
      pair   = number_between(path, "u_sample_store.pair[", "].");
      buffer = number_between(path, "u_sum_store.buffer[", "].");
      if (pair >= 0) sample_macros++;
      if (buffer >= 0) sum_macros++;
    end
  end

  // Pins read half a cycle before the edge that takes them
  always @(negedge clk) begin
    int s;
    s = slot(core_edges + 1);
    if (enable === 1'b1 && read === 1'b1) begin
      if (pair >= 0) pair_reads[s][pair] = 1'b1;
      if (buffer >= 0) begin
        sum_reads[s][buffer] = 1'b1;
        sum_read_address[s] = address;
      end
    end
    if (enable === 1'b1 && write === 1'b1) begin
      if (pair >= 0) pair_writes[s][pair] = 1'b1;
      if (buffer >= 0) sum_writes[s][buffer] = 1'b1;
    end
  end

endmodule

// ============================================================================
// Top checker
// ============================================================================

module rdp_lp_gates_check (
  input wire core_clk,
  input wire core_rst_n,
  input wire m_axis_tvalid,
  input wire m_axis_tready
);

  import rdp_lp_gates_state::*;

  int lanes          = 0;
  int expected_gates = 0;
  int attached_gates = 0;
  bit segment_gates  = 1'b0;
  bit peak_gates     = 1'b0;
  bit sum_gates      = 1'b0;

  // ==========================================================================
  // Attachment
  // ==========================================================================

  // Each gate of a group that is present must attach exactly once.
  function automatic void expect_gates(input int first, input int count);
    for (int gate = first; gate < first + count; gate++) begin
      expected_gates++;
      if (attached[gate] != 1)
        rule_error(gate_name(gate), 0, $sformatf("%0d gates attached at this place, 1 expected", attached[gate]));
    end
  endfunction

  function automatic bit any_attached(input int first, input int count);
    for (int gate = first; gate < first + count; gate++) if (attached[gate] != 0) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    for (int s = 0; s < SLOTS; s++) clear(s);
    #1;
    for (int gate = HYPOTHESIS; gate < SEGMENT_SUM; gate++) if (attached[gate] != 0) lanes = (gate - HYPOTHESIS) / 8 + 1;
    if (lanes == 0) rule_error("u_combiner", 0, "no hypothesis gate attached");

    // The gates that every derivative has
    expect_gates(HYPOTHESIS, 8 * lanes);
    expect_gates(RESULT, 8 * lanes);
    expect_gates(LANDING, 2);
    expect_gates(DIN, 1);
    expect_gates(UNLOAD, 1);

    // Groups that may be present as a whole
    segment_gates = any_attached(SEGMENT_SUM, MAX_LANES);
    peak_gates    = any_attached(ABSOLUTE, 2 * MAX_LANES);
    sum_gates     = any_attached(SUM_DIN, 3);
    if (segment_gates) expect_gates(SEGMENT_SUM, lanes);
    if (peak_gates) begin
      expect_gates(ABSOLUTE, lanes);
      expect_gates(LARGER, lanes);
    end
    if (sum_gates) expect_gates(SUM_DIN, 3);

    for (int gate = 0; gate < GATES; gate++) attached_gates += attached[gate];
    attached_gates += unknown_gates;
    if (attached_gates != expected_gates)
      rule_error("gates", 0, $sformatf("%0d gates attached, %0d expected", attached_gates, expected_gates));
    if (sample_macros != 4 || sum_macros != 2)
      rule_error("SRAM watch", 0, $sformatf("%0d sample and %0d sum macros watched, 4 and 2 expected", sample_macros, sum_macros));
    $display("LP GATES %0d of %0d expected gates attached (%0d lanes)", attached_gates, expected_gates, lanes);
  end

  // ==========================================================================
  // Core reset and stream
  // ==========================================================================

  // The core domain follows its pin through two flip-flops, so its reset
  // state after edge k is the pin at edge k - 1. After the first edge it
  // is the synchronizer's start state, which a random start leaves unknown.
  logic reset_first  = 1'bx;
  logic reset_second = 1'bx;

  always @(posedge core_clk) begin
    core_edges++;
    reset_second = reset_first;
    reset_first  = core_rst_n;
    edge_time[slot(core_edges)]  = $realtime;
    live_after[slot(core_edges)] = core_edges > 1 && reset_second === 1'b1;
    if (core_edges > 1 && reset_second === 1'b0 && !core_acted) begin
      core_acted = 1'b1;
      acted_edge = core_edges;
    end
  end

  always @(negedge core_clk) begin
    -> core_falls;
    transfers[slot(core_edges + 1)] = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    valid_after[slot(core_edges)]   = m_axis_tvalid === 1'b1;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  // Rules look up to BEFORE edges back and AHEAD edges forward, and an
  // edge is judged BEHIND edges late, once the pins AHEAD of it are in.
  localparam int BEFORE = WORD_AFTER_READ;
  localparam int AHEAD  = UNLOAD_BEFORE_WRITE;
  localparam int BEHIND = AHEAD + 1;

  longint judged       = 0;
  int     storage_last = 0;

  // A core reset clears every pipeline from the SRAM pins to the gates, so
  // pin events from before the edge at which the core last left reset
  // imply no pulse. Pins from up to BEFORE edges back count.
  longint first_counted = 0;

  function automatic string pulse_text(input int first, input int count, input longint edge_index);
    string text;
    text = "";
    for (int gate = first; gate < first + count; gate++)
      if (pulses[slot(edge_index)][gate]) text = {text, $sformatf(" %0d", gate - first)};
    return text == "" ? " none" : text;
  endfunction

  function automatic int pulse_count(input int first, input int count, input longint edge_index);
    int found;
    found = 0;
    for (int gate = first; gate < first + count; gate++) if (pulses[slot(edge_index)][gate]) found++;
    return found;
  endfunction

  function automatic bit pulsed(input int gate, input longint edge_index);
    return pulses[slot(edge_index)][gate];
  endfunction

  function automatic bit pair_read(input int pair, input longint edge_index);
    return edge_index >= first_counted && pair_reads[slot(edge_index)][pair];
  endfunction

  function automatic bit buffer_read(input int buffer, input longint edge_index);
    return edge_index >= first_counted && sum_reads[slot(edge_index)][buffer];
  endfunction

  // Sum store address i*16+s holds segment s of lag i, and lag i belongs
  // to lane i mod lanes.
  function automatic bit lane_read(input int lane, input longint edge_index);
    int s;
    s = slot(edge_index);
    return edge_index >= first_counted && sum_reads[s] != '0 && int'(sum_read_address[s][7:4]) % lanes == lane;
  endfunction

  function automatic bit last_segment_read(input int lane, input longint edge_index);
    return lane_read(lane, edge_index) && sum_read_address[slot(edge_index)][3:0] == 4'(LAST_SEGMENT);
  endfunction

  // A read of the lane's last segment within the eight edges from FIRST back
  function automatic bit last_segment_run(input int lane, input longint first);
    for (int h = 0; h < 8; h++) if (last_segment_read(lane, first - h)) return 1'b1;
    return 1'b0;
  endfunction

  // Storage entries are written at a slot that runs from 1 to 2 x LAGS - 1
  // and wraps to 1. A word that the head takes at once leaves the slot as
  // it was, so each entry that pulses is the last one or the one after it.
  function automatic int following(input int entry);
    return entry == 8 * lanes - 1 ? 1 : entry + 1;
  endfunction

  // One gate pulses exactly when expected
  function automatic void pulse_rule(input int gate, input longint e, input bit expected, input string reason);
    if (pulsed(gate, e) != expected)
      rule_error(gate_name(gate), e, expected ? {"no pulse ", reason} : {"pulse, but not ", reason});
  endfunction

  function automatic void judge(input longint e);
    int back;
    int ahead;
    int entry;
    bit arrival;
    bit expected_head;

    // Live edges before e, and from e on
    back = 0;
    while (back <= BEFORE && e - back > 1 && live_after[slot(e - back - 1)]) back++;
    ahead = 0;
    while (ahead < AHEAD && live_after[slot(e + ahead)]) ahead++;
    first_counted = e - back + 1;
    entry = -1;
    for (int k = 1; k < 8 * lanes; k++) if (pulsed(RESULT + k, e)) entry = k;

    // From the edge after the core enters reset up to the edge at which it
    // leaves, no gate pulses, and slot order starts again.
    if (back == 0) begin
      for (int gate = 0; gate < GATES; gate++)
        if (attached[gate] != 0 && pulsed(gate, e)) rule_error(gate_name(gate), e, "pulse while the core is in reset");
      storage_last = 0;
      return;
    end
    judged++;

    // Combiner lanes from their sum reads
    for (int j = 0; j < lanes; j++) begin
      for (int h = 0; h < 8; h++)
        pulse_rule(HYPOTHESIS + 8 * j + h, e, lane_read(j, e - HYPOTHESIS_AFTER_READ - h),
                   $sformatf("%0d edges after a sum read of the lane", HYPOTHESIS_AFTER_READ + h));
      if (segment_gates)
        pulse_rule(SEGMENT_SUM + j, e, lane_read(j, e - SEGMENT_AFTER_READ),
                   $sformatf("%0d edges after a sum read of the lane", SEGMENT_AFTER_READ));
      if (peak_gates) begin
        pulse_rule(ABSOLUTE + j, e, last_segment_run(j, e - ABSOLUTE_AFTER_READ),
                   $sformatf("%0d to %0d edges after a read of the lane's segment %0d",
                             ABSOLUTE_AFTER_READ, ABSOLUTE_AFTER_READ + 7, LAST_SEGMENT));
        pulse_rule(LARGER + j, e, last_segment_run(j, e - LARGER_AFTER_READ),
                   $sformatf("%0d to %0d edges after a read of the lane's segment %0d",
                             LARGER_AFTER_READ, LARGER_AFTER_READ + 7, LAST_SEGMENT));
      end
    end

    // Result head on a transfer or a word placed into the empty head
    expected_head = transfers[slot(e)] || (!valid_after[slot(e - 1)] && valid_after[slot(e)]);
    pulse_rule(RESULT, e, expected_head, "on a transfer or a word placed into the empty head");

    // Storage entries: one for each word that meets a full head, in slot
    // order. A bin's word arrives WORD_AFTER_READ edges after the read of
    // its last segment.
    arrival = 1'b0;
    for (int j = 0; j < lanes; j++) if (last_segment_read(j, e - WORD_AFTER_READ)) arrival = 1'b1;
    if (pulse_count(RESULT + 1, 8 * lanes - 1, e) > 1)
      rule_error("u_result storage gates", e, $sformatf("entries%s pulse at one edge", pulse_text(RESULT, 8 * lanes, e)));
    else if ((entry > 0) != (arrival && valid_after[slot(e - 1)]))
      rule_error(entry > 0 ? gate_name(RESULT + entry) : "u_result storage gates", e,
                 entry > 0 ? "pulse, but no word met a full head" : "no entry pulses for a word that met a full head");
    else if (entry > 0 && (storage_last == 0 ? entry != 1 : entry != storage_last && entry != following(storage_last)))
      rule_error(gate_name(RESULT + entry), e, $sformatf("pulse out of slot order, after entry %0d", storage_last));
    if (entry > 0) storage_last = entry;

    // Landing registers one edge after their macros' read
    for (int p = 0; p < 2; p++)
      pulse_rule(LANDING + p, e, pair_read(p, e - LANDING_AFTER_READ), "one edge after a read of the pair");
    if (sum_gates) begin
      for (int m = 0; m < 2; m++)
        pulse_rule(SUM_LANDING + m, e, buffer_read(m, e - LANDING_AFTER_READ), "one edge after a read of the buffer");
    end

    // Rules on later writes hold only when no core reset cuts them off.
    if (ahead >= DIN_BEFORE_WRITE) begin
      pulse_rule(DIN, e, pair_writes[slot(e + DIN_BEFORE_WRITE)] != '0, "one edge before a sample macro write");
      if (sum_gates)
        pulse_rule(SUM_DIN, e, sum_writes[slot(e + DIN_BEFORE_WRITE)] != '0, "one edge before a sum buffer write");
    end

    // Unload loads a segment's sums three edges before the first of its
    // eight writes and shifts them out up to two edges before the last.
    if (ahead >= UNLOAD_BEFORE_WRITE)
      pulse_rule(UNLOAD, e, sum_writes[slot(e + UNLOAD_BEFORE_WRITE)] != '0 || sum_writes[slot(e + UNLOAD_BEFORE_WRITE - 1)] != '0,
                 $sformatf("%0d or %0d edges before a sum buffer write", UNLOAD_BEFORE_WRITE - 1, UNLOAD_BEFORE_WRITE));
  endfunction

  always @(negedge core_clk) begin
    if (core_acted && core_edges - BEHIND > acted_edge) judge(core_edges - BEHIND);
    clear(core_edges + SLOTS / 2);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // Every gate must pulse in a run. A run that cannot reach them all, as
  // the four-state bench, names its idle gates under +lp_gates_idle_ok.
  final begin
    string  idle;
    longint count;
    idle  = "";
    count = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (attached[gate] != 0 && total[gate] == 0) idle = {idle, " ", gate_name(gate)};
      count += total[gate];
    end
    $display("LP GATES IDLE%s", idle == "" ? " none" : idle);
    if (idle != "" && !$test$plusargs("lp_gates_idle_ok")) rule_error("gates", core_edges, "gates that never pulsed in the run");
    $display("LP GATES %0d gates attached of %0d expected, %0d core edges judged, %0d pulses",
             attached_gates, expected_gates, judged, count);
    if (errors == 0) $display("LP GATES PASS");
    else $display("LP GATES FAIL %0d gate rules broken", errors);
  end

endmodule

// ============================================================================
// Attachment
// ============================================================================

bind rdp rdp_lp_gates_check u_lp_gates (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);

bind sg13g2_lgcp_1 rdp_lp_gate_watch u_lp_gate_watch (
  .clk       (CLK),
  .gate      (GATE),
  .gated_clk (GCLK)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

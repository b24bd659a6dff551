// ============================================================================
// rdp_tb.sv
// Self-checking top-level testbench of rdp
// ============================================================================

`timescale 1ns/1ps

module rdp_tb;

  import rdp_reference::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] STATUS      = 8'h04;
  localparam logic [7:0] IRQ_STATUS  = 8'h08;
  localparam logic [7:0] IRQ_ENABLE  = 8'h0C;
  localparam logic [7:0] CODE_TAPS   = 8'h10;
  localparam logic [7:0] CODE_SEED   = 8'h14;
  localparam logic [7:0] DWELL_COUNT = 8'h18;
  localparam logic [7:0] CONFIG      = 8'h1C;
  localparam logic [7:0] THRESHOLD   = 8'h20;

  localparam logic [11:0] DEFAULT_TAPS = 12'h053;
  localparam logic [11:0] DEFAULT_SEED = 12'h001;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 7.5;
  logic core_clk  = 1'b0;
  logic axi_clk   = 1'b0;

  // Every axi_clk rising edge falls on a core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Index of the current core edge, read at that edge
  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic bit is_axi_edge(input longint cycle);
    return cycle[0] == 1'b0;
  endfunction

  function automatic longint next_axi_edge(input longint cycle);
    return is_axi_edge(cycle) ? cycle : cycle + 1;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n     = 1'b0;
  logic         axi_rst_n      = 1'b0;
  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast   = 1'b0;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  wire          m_axis_tlast;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire          irq;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  wire  [7:0]   scan_out;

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

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  string       test_name = "workload";
  int unsigned seed      = 1;
  int          failures  = 0;
  bit          checking  = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL %s (core cycle %0d)", message, core_cycle);
  endfunction

  function automatic void note(input string message);
    $display("note: %s (core cycle %0d)", message, core_cycle);
  endfunction

  class random_stream;
    int unsigned state;

    function new(input int unsigned start);
      state = start == 0 ? 32'h9e37_79b9 : start;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(input int limit);
      return int'(word() % limit);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  random_stream test_random      = new(32'h1357_9bdf);
  random_stream source_random    = new(32'h2468_ace0);
  random_stream sink_random      = new(32'h0f1e_2d3c);
  random_stream threshold_random = new(32'h5bd1_e995);

  // ==========================================================================
  // Reset pins and their history
  // ==========================================================================

  // Edges at which each domain entered and left reset (pin sampled twice)
  longint core_reset_enter [$];
  longint core_reset_leave [$];
  longint axi_reset_enter  [$];
  longint axi_reset_leave  [$];

  longint core_low_first  = 0;
  longint core_high_first = NEVER;
  longint axi_low_first   = 0;
  longint axi_high_first  = NEVER;

  // Pins change between edges, on the falling edge of core_clk
  function automatic void set_core_reset(input bit level);
    core_rst_n = level;
    if (!level) begin
      core_low_first  = core_cycle;
      core_high_first = NEVER;
      core_reset_enter.push_back(core_cycle + 1);
    end else begin
      core_high_first = core_cycle;
      core_reset_leave.push_back(core_cycle + 1);
    end
  endfunction

  function automatic void set_axi_reset(input bit level);
    axi_rst_n = level;
    if (!level) begin
      axi_low_first  = next_axi_edge(core_cycle);
      axi_high_first = NEVER;
      axi_reset_enter.push_back(axi_low_first + 2);
    end else begin
      axi_high_first = next_axi_edge(core_cycle);
      axi_reset_leave.push_back(axi_high_first + 2);
    end
  endfunction

  initial begin
    core_reset_enter.push_back(1);
    axi_reset_enter.push_back(2);
  end

  function automatic bit core_in_reset(input longint cycle);
    return cycle >= core_low_first + 1 && cycle <= core_high_first + 1;
  endfunction

  function automatic bit core_outputs_low(input longint cycle);
    return cycle >= core_low_first + 2 && cycle <= core_high_first + 1;
  endfunction

  function automatic bit axi_in_reset(input longint cycle);
    return cycle >= axi_low_first + 2 && cycle <= axi_high_first + 2;
  endfunction

  function automatic bit axi_outputs_low(input longint cycle);
    return cycle >= axi_low_first + 4 && cycle <= axi_high_first + 2;
  endfunction

  // STATUS.CORE_RESET as seen at an axi edge
  function automatic bit core_reset_seen(input longint cycle);
    for (int i = 0; i < core_reset_enter.size(); i++) begin
      if (cycle >= core_reset_enter[i] + 1 &&
          (i >= core_reset_leave.size() || cycle <= core_reset_leave[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_axi_reset_window(input longint cycle);
    for (int i = 0; i < axi_reset_enter.size(); i++) begin
      if (cycle >= axi_reset_enter[i] && (i >= axi_reset_leave.size() || cycle <= axi_reset_leave[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint last_axi_reset_before(input longint cycle);
    longint found;
    found = -NEVER;
    for (int i = axi_reset_enter.size() - 1; i >= 0; i--) begin
      if (axi_reset_enter[i] < cycle) begin
        found = axi_reset_enter[i];
        break;
      end
    end
    return found;
  endfunction

  // An event loaded at core edge load is seen by the register block at axi edge seen
  function automatic bit event_lost(input longint load, input longint seen);
    if (in_axi_reset_window(seen)) return 1'b1;
    foreach (core_reset_enter[i]) if (core_reset_enter[i] >= load && core_reset_enter[i] < seen) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  typedef struct packed {
    longint      cycle;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } commit_t;

  typedef struct packed {
    longint load;
    longint seen;
  } event_t;

  commit_t commits          [$];
  event_t  done_events      [$];
  event_t  frame_events     [$];
  event_t  acknowledge_events [$];
  int      lags   = 8;
  int      passes = 32;
  bit      lags_known = 1'b0;

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case ({address[7:2], 2'b00})
      CTRL:       return 32'h0000_0002;
      IRQ_ENABLE: return 32'h0000_0003;
      CODE_TAPS:  return 32'h0000_0fff;
      CODE_SEED:  return 32'h0000_0fff;
      THRESHOLD:  return 32'h003f_ffff;
      default:    return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] field_default(input logic [7:0] address);
    case ({address[7:2], 2'b00})
      CODE_TAPS: return 32'(DEFAULT_TAPS);
      CODE_SEED: return 32'(DEFAULT_SEED);
      THRESHOLD: return 32'(THRESHOLD_RESET);
      default:   return 32'h0;
    endcase
  endfunction

  // Read-write fields as seen at an edge, from the latest write of each byte
  function automatic logic [31:0] stored_seen(input logic [7:0] address, input longint cycle);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] open_bits;
    longint      floor;
    value     = field_default(address);
    floor     = last_axi_reset_before(cycle);
    mask      = field_mask(address);
    open_bits = mask;
    for (int i = commits.size() - 1; i >= 0 && open_bits != 0 && commits[i].cycle > floor; i--) begin
      if (commits[i].cycle < cycle && commits[i].address[7:2] == address[7:2]) begin
        logic [31:0] taken;
        taken     = open_bits & byte_mask(commits[i].strobe);
        value     = (value & ~taken) | (commits[i].data & taken);
        open_bits = open_bits & ~taken;
      end
    end
    return value;
  endfunction

  function automatic bit is_start(input commit_t entry);
    return entry.address[7:2] == CTRL[7:2] && entry.strobe[0] && entry.data[0];
  endfunction

  function automatic bit clears_status(input commit_t entry, input int bit_index);
    return entry.address[7:2] == IRQ_STATUS[7:2] && entry.strobe[0] && entry.data[bit_index];
  endfunction

  // Latest edge before cycle at which an event of the list took effect
  function automatic longint latest_event(ref event_t events [$], input longint cycle, input longint floor);
    for (int i = events.size() - 1; i >= 0 && events[i].seen > floor; i--) begin
      if (events[i].seen < cycle && !event_lost(events[i].load, events[i].seen)) return events[i].seen;
    end
    return -NEVER;
  endfunction

  // A set wins over a clear at the same edge
  function automatic bit pending_seen(input longint cycle);
    longint last_set;
    longint last_clear;
    longint floor;
    longint found;
    floor      = last_axi_reset_before(cycle);
    last_set   = -NEVER;
    last_clear = floor;
    for (int i = commits.size() - 1; i >= 0 && commits[i].cycle > floor; i--) begin
      if (is_start(commits[i]) && commits[i].cycle < cycle) begin
        last_set = commits[i].cycle;
        break;
      end
    end
    if (last_set == -NEVER) return 1'b0;
    found = latest_event(acknowledge_events, cycle, floor);
    if (found > last_clear) last_clear = found;
    for (int i = core_reset_enter.size() - 1; i >= 0; i--) begin
      longint seen_edge;
      seen_edge = next_axi_edge(core_reset_enter[i] + 1);
      if (seen_edge < cycle) begin
        if (seen_edge > last_clear) last_clear = seen_edge;
        break;
      end
    end
    return last_set >= last_clear;
  endfunction

  function automatic bit status_bit_seen(input int bit_index, input longint cycle);
    longint last_set;
    longint last_clear;
    longint floor;
    floor      = last_axi_reset_before(cycle);
    last_clear = floor;
    last_set   = bit_index == 0 ? latest_event(done_events, cycle, floor) : latest_event(frame_events, cycle, floor);
    if (last_set == -NEVER) return 1'b0;
    for (int i = commits.size() - 1; i >= 0 && commits[i].cycle > last_clear; i--) begin
      if (clears_status(commits[i], bit_index) && commits[i].cycle < cycle) begin
        last_clear = commits[i].cycle;
        break;
      end
    end
    return last_set >= last_clear;
  endfunction

  function automatic int dwell_count_seen(input longint cycle);
    longint floor;
    int     count;
    floor = last_axi_reset_before(cycle);
    count = 0;
    foreach (done_events[i]) if (done_events[i].seen < cycle && done_events[i].seen > floor &&
                                 !event_lost(done_events[i].load, done_events[i].seen)) count++;
    return count;
  endfunction

  function automatic bit continuous_seen(input longint cycle);
    logic [31:0] value;
    value = stored_seen(CTRL, cycle);
    return value[1];
  endfunction

  // ==========================================================================
  // Core state history, for STATUS
  // ==========================================================================

  localparam int HISTORY = 4096;

  bit armed_after    [HISTORY];
  bit busy_after     [HISTORY];
  bit busy_known     [HISTORY];
  bit detected_after [HISTORY];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      armed_after[i]    = 1'b0;
      busy_after[i]     = 1'b0;
      busy_known[i]     = 1'b0;
      detected_after[i] = 1'b0;
    end
  end

  // Dwell summaries, from the words accepted on the result stream
  detect_summary summary          = new();
  bit            summary_due      = 1'b0;
  bit            summary_reading  = 1'b0;
  bit            summary_words    = 1'b0;
  longint        summary_tlast    = -1;
  int            summary_dwell    = -1;
  int            summaries_read   = 0;
  int            summaries_set    = 0;
  int            summaries_missed = 0;
  int            summaries_cut    = 0;

  // ==========================================================================
  // AXI4-Lite master and checker
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  address;
    logic [15:0] delay;
  } address_item_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [15:0] delay;
  } data_item_t;

  typedef struct packed {
    longint      cycle;
    logic [7:0]  address;
  } read_item_t;

  typedef struct packed {
    longint      cycle;
    logic [31:0] data;
    logic [3:0]  strobe;
  } data_accept_t;

  address_item_t aw_items [$];
  data_item_t    w_items  [$];
  address_item_t ar_items [$];
  int            aw_wait = -1;
  int            w_wait  = -1;
  int            ar_wait = -1;
  int            bready_delay = 0;
  int            rready_delay = 0;
  int            b_stalled = 0;
  int            r_stalled = 0;
  bit            axil_withdraw = 1'b0;
  bit            ar_idle_shown = 1'b0;
  logic [7:0]    ar_idle_address = '0;

  read_item_t    aw_accepted [$];
  data_accept_t  w_accepted  [$];
  read_item_t    ar_accepted [$];
  int            aw_count = 0;
  int            w_count  = 0;
  int            b_count  = 0;
  int            ar_count = 0;
  int            r_count  = 0;
  longint        b_commit = NEVER;
  int            writes_issued = 0;
  int            writes_done   = 0;
  int            reads_issued  = 0;
  int            reads_done    = 0;
  logic [31:0]   read_values [$];
  logic [31:0]   read_expected = '0;
  logic [31:0]   read_mask     = '0;
  bit            read_checked  = 1'b0;
  logic [7:0]    read_address  = '0;
  longint        read_edge     = 0;

  // Value of any register as seen at an edge, and the bits that are known
  task automatic register_seen(input logic [7:0] address, input longint cycle,
                               output logic [31:0] value, output logic [31:0] mask);
    int index;
    value = '0;
    mask  = 32'hffff_ffff;
    index = int'((cycle - 1) % HISTORY);
    case ({address[7:2], 2'b00})
      CTRL, IRQ_ENABLE, CODE_TAPS, CODE_SEED, THRESHOLD: value = stored_seen(address, cycle);
      STATUS: begin
        value[2] = core_reset_seen(cycle);
        value[3] = pending_seen(cycle);
        value[4] = detected_after[index];
        if (value[2]) begin
          value[0] = 1'b0;
          value[1] = 1'b0;
        end else begin
          value[1] = armed_after[index];
          value[0] = busy_after[index];
          if (!busy_known[index]) mask[0] = 1'b0;
        end
      end
      IRQ_STATUS: begin
        value[0] = status_bit_seen(0, cycle);
        value[1] = status_bit_seen(1, cycle);
      end
      DWELL_COUNT: value = 32'(dwell_count_seen(cycle));
      CONFIG: begin
        if (lags_known) value = 32'(lags);
        else mask = 32'h0;
      end
      default: value = '0;
    endcase
  endtask

  function automatic bit irq_expected(input longint cycle);
    logic [31:0] enable;
    longint      load;
    load = cycle - 2;
    if (in_axi_reset_window(load)) return 1'b0;
    enable = stored_seen(IRQ_ENABLE, load);
    return (enable[0] && status_bit_seen(0, load)) || (enable[1] && status_bit_seen(1, load));
  endfunction

  always @(posedge axi_clk) begin : axi_port
    longint cycle;
    bit     aw_free;
    bit     w_free;
    bit     ar_free;
    cycle = core_cycle;

    // Reset and handshake rules
    if (!is_axi_edge(cycle)) fail("axi_clk rising cycle off the expected core_clk phase");
    if (cycle >= 4 && ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})))
      fail("AXI4-Lite control output or irq unknown");
    if (axi_outputs_low(cycle)) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high during AXI reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (irq !== 1'b0) fail("irq high during AXI reset");
    end else if (checking && cycle > axi_high_first + 2) begin
      if (s_axil_awready !== (aw_count == b_count))
        fail($sformatf("s_axil_awready is %b, expected %b", s_axil_awready, aw_count == b_count));
      if (s_axil_wready !== (w_count == b_count))
        fail($sformatf("s_axil_wready is %b, expected %b", s_axil_wready, w_count == b_count));
      if (s_axil_arready !== (ar_count == r_count))
        fail($sformatf("s_axil_arready is %b, expected %b", s_axil_arready, ar_count == r_count));
      if (s_axil_bvalid !== (b_commit < cycle))
        fail($sformatf("s_axil_bvalid is %b, expected %b", s_axil_bvalid, b_commit < cycle));
      if (s_axil_rvalid !== (ar_count > r_count))
        fail($sformatf("s_axil_rvalid is %b, expected %b", s_axil_rvalid, ar_count > r_count));
      if (s_axil_bvalid && s_axil_bresp !== 2'b00) fail($sformatf("write response %b", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp !== 2'b00) fail($sformatf("read response %b", s_axil_rresp));
      if (irq !== irq_expected(cycle)) fail($sformatf("irq is %b, expected %b", irq, irq_expected(cycle)));

      // Read data against the register model
      if (s_axil_rvalid && ar_accepted.size() != 0) begin
        if (!read_checked) begin
          read_address = ar_accepted[0].address;
          read_edge    = ar_accepted[0].cycle;
          register_seen(read_address, read_edge, read_expected, read_mask);
          read_checked = 1'b1;
        end
        if ((s_axil_rdata & read_mask) !== (read_expected & read_mask))
          fail($sformatf("read of 0x%02h accepted at cycle %0d returned %08h, expected %08h (mask %08h)",
                         read_address, read_edge, s_axil_rdata, read_expected, read_mask));
      end
    end

    // Transfers at this edge
    aw_free = !(s_axil_awvalid && !s_axil_awready);
    w_free  = !(s_axil_wvalid && !s_axil_wready);
    ar_free = !(s_axil_arvalid && !s_axil_arready);
    if (s_axil_awvalid && s_axil_awready) begin
      aw_accepted.push_back('{cycle: cycle, address: s_axil_awaddr});
      aw_count++;
      void'(aw_items.pop_front());
      aw_wait = -1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_accepted.push_back('{cycle: cycle, data: s_axil_wdata, strobe: s_axil_wstrb});
      w_count++;
      void'(w_items.pop_front());
      w_wait = -1;
    end
    if (aw_accepted.size() != 0 && w_accepted.size() != 0) begin
      commit_t entry;
      entry.cycle    = (aw_accepted[0].cycle > w_accepted[0].cycle ? aw_accepted[0].cycle : w_accepted[0].cycle) + 2;
      entry.address = aw_accepted[0].address;
      entry.data    = w_accepted[0].data;
      entry.strobe  = w_accepted[0].strobe;
      commits.push_back(entry);
      b_commit = entry.cycle;
      void'(aw_accepted.pop_front());
      void'(w_accepted.pop_front());
    end
    if (cycle >= 4 && s_axil_bvalid && s_axil_bready) begin
      b_count++;
      writes_done++;
      b_commit = NEVER;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_accepted.push_back('{cycle: cycle, address: s_axil_araddr});
      ar_count++;
      void'(ar_items.pop_front());
      ar_wait = -1;
    end
    if (cycle >= 4 && s_axil_rvalid && s_axil_rready) begin
      r_count++;
      reads_done++;
      read_values.push_back(s_axil_rdata);
      if (ar_accepted.size() != 0) begin
        if (ar_accepted[0].address[7:2] == STATUS[7:2] && summary_due && ar_accepted[0].cycle > summary_tlast) begin
          summary_due = 1'b0;
          summaries_read++;
          summaries_set += int'(s_axil_rdata[4] === 1'b1);
          if (s_axil_rdata[4] !== summary_words)
            fail($sformatf("STATUS read accepted at cycle %0d after dwell %0d shows DETECTED %b, its words give %b",
                           ar_accepted[0].cycle, summary_dwell, s_axil_rdata[4], summary_words));
        end
        void'(ar_accepted.pop_front());
      end
      read_checked = 1'b0;
    end

    // The register block enters reset: requests in flight are lost
    if (cycle == axi_low_first + 2) begin
      aw_accepted.delete();
      w_accepted.delete();
      ar_accepted.delete();
      for (int i = commits.size() - 1; i >= 0; i--) if (commits[i].cycle >= cycle) commits.delete(i);
      aw_count      = 0;
      w_count       = 0;
      b_count       = 0;
      ar_count      = 0;
      r_count       = 0;
      b_commit      = NEVER;
      read_checked  = 1'b0;
      writes_issued = writes_done + w_items.size();
      reads_issued  = reads_done + ar_items.size();
    end

    // Next requests
    if (axil_withdraw) begin
      aw_items.delete();
      w_items.delete();
      ar_items.delete();
      aw_wait        = -1;
      w_wait         = -1;
      ar_wait        = -1;
      writes_issued  = writes_done;
      reads_issued   = reads_done;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      axil_withdraw  = 1'b0;
    end else begin
      if (aw_free) begin
        if (aw_items.size() != 0 && aw_wait < 0) aw_wait = int'(aw_items[0].delay);
        if (aw_items.size() != 0 && aw_wait == 0) begin
          s_axil_awvalid <= 1'b1;
          s_axil_awaddr  <= aw_items[0].address;
        end else begin
          s_axil_awvalid <= 1'b0;
          if (aw_wait > 0) aw_wait--;
        end
      end
      if (w_free) begin
        if (w_items.size() != 0 && w_wait < 0) w_wait = int'(w_items[0].delay);
        if (w_items.size() != 0 && w_wait == 0) begin
          s_axil_wvalid <= 1'b1;
          s_axil_wdata  <= w_items[0].data;
          s_axil_wstrb  <= w_items[0].strobe;
        end else begin
          s_axil_wvalid <= 1'b0;
          if (w_wait > 0) w_wait--;
        end
      end
      if (ar_free) begin
        if (ar_items.size() != 0 && ar_wait < 0) ar_wait = int'(ar_items[0].delay);
        if (ar_items.size() != 0 && ar_wait == 0) begin
          s_axil_arvalid <= 1'b1;
          s_axil_araddr  <= ar_items[0].address;
        end else begin
          s_axil_arvalid <= 1'b0;
          if (ar_idle_shown) s_axil_araddr <= ar_idle_address;
          if (ar_wait > 0) ar_wait--;
        end
      end
    end

    // Response ready after a chosen number of cycles
    if (bready_delay == 0) s_axil_bready <= 1'b1;
    else if (s_axil_bvalid && !s_axil_bready) begin
      b_stalled++;
      s_axil_bready <= b_stalled >= bready_delay;
    end else begin
      b_stalled = 0;
      s_axil_bready <= 1'b0;
    end
    if (rready_delay == 0) s_axil_rready <= 1'b1;
    else if (s_axil_rvalid && !s_axil_rready) begin
      r_stalled++;
      s_axil_rready <= r_stalled >= rready_delay;
    end else begin
      r_stalled = 0;
      s_axil_rready <= 1'b0;
    end
  end

  // ==========================================================================
  // Clock gate and SRAM activity
  // ==========================================================================

  // The checkers bound to the cells file every gated clock pulse and SRAM
  // access under its core edge. Each edge is judged three edges later, once
  // the arm that it may belong to has shown at the ports, against the
  // windows below and the beats accepted. Nothing is judged where the
  // checkers are not compiled in, as in the sign-off's bench check.
  typedef struct packed {
    longint first;
    longint last;
  } window_t;

  typedef struct packed {
    longint cycle;
    int     pair;
  } beat_write_t;

  window_t     capture_windows   [$];
  window_t     mask_windows      [$];
  window_t     correlate_windows [$];
  window_t     combine_windows   [$];
  beat_write_t beat_writes       [$];
  int          dwell_sum_writes   = 0;
  int          dwell_sample_reads = 0;

  function automatic void open_capture(input longint arm);
    capture_windows.push_back('{first: arm, last: NEVER});
    mask_windows.push_back('{first: arm, last: arm + 7});
  endfunction

  function automatic void close_open(ref window_t windows [$], input longint last);
    foreach (windows[i]) if (windows[i].last == NEVER) windows[i].last = last;
  endfunction

  function automatic void close_oldest(ref window_t windows [$], input longint last);
    foreach (windows[i]) begin
      if (windows[i].last == NEVER) begin
        windows[i].last = last;
        return;
      end
    end
  endfunction

  function automatic void cut_at(ref window_t windows [$], input longint entry);
    foreach (windows[i]) if (windows[i].first <= entry && windows[i].last > entry) windows[i].last = entry;
  endfunction

  // Edges are judged in order, so windows that ended before one are dropped
  function automatic bit covered(ref window_t windows [$], input longint cycle);
    while (windows.size() != 0 && windows[0].last < cycle) void'(windows.pop_front());
    foreach (windows[i]) if (cycle >= windows[i].first && cycle <= windows[i].last) return 1'b1;
    return 1'b0;
  endfunction

  // Reset values act from the edge after the domain enters reset up to the
  // edge at which it leaves
  function automatic bit core_reset_acts(input longint cycle);
    foreach (core_reset_enter[i]) begin
      if (cycle > core_reset_enter[i] && (i >= core_reset_leave.size() || cycle <= core_reset_leave[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // In a core reset the arm follows PENDING, which the register block holds
  // at an arbitrary value until its own reset has acted at edge 3. An arm at
  // the entry edge is cut off by the reset before the ports show it.
  function automatic bit reset_arm_allowed(input longint cycle);
    return (core_reset_acts(cycle) || core_reset_acts(cycle + 1)) &&
           (cycle <= 3 || pending_seen(cycle - 1) || pending_seen(cycle) || pending_seen(cycle + 1));
  endfunction

  function automatic void judge_edge(input longint cycle, input logic [15:0] seen);
    logic [2:0] written;
    int         reads;

    // A core reset ends every window at its entry edge, and the beats of the
    // last two edges before it are never written
    if (core_reset_acts(cycle) && !core_reset_acts(cycle - 1)) begin
      cut_at(capture_windows, cycle - 1);
      cut_at(mask_windows, cycle - 1);
      cut_at(correlate_windows, cycle - 1);
      cut_at(combine_windows, cycle - 1);
      for (int i = beat_writes.size() - 1; i >= 0; i--) if (beat_writes[i].cycle <= cycle + 1) beat_writes.delete(i);
      dwell_sum_writes   = 0;
      dwell_sample_reads = 0;
    end

    // Beat w accepted at edge c is written into pair w / 512 at edge c + 2
    written = '0;
    while (beat_writes.size() != 0 && beat_writes[0].cycle <= cycle) begin
      if (beat_writes[0].cycle == cycle) written[beat_writes[0].pair] = 1'b1;
      void'(beat_writes.pop_front());
    end
    for (int k = 0; k < 3; k++) begin
      if (seen[rdp_pins::PAIR_WRITE + k] && !written[k])
        fail($sformatf("sample pair %0d written at cycle %0d with no beat to store", k, cycle));
      if (!seen[rdp_pins::PAIR_WRITE + k] && written[k])
        fail($sformatf("sample pair %0d not written at cycle %0d, two edges after its beat", k, cycle));
    end

    // Sum writes end the passes: the first pass at its 16L-th, the dwell at its 4,096th
    for (int k = 0; k < 2; k++) begin
      if (seen[rdp_pins::SUM_WRITE + k]) begin
        if (!covered(correlate_windows, cycle))
          fail($sformatf("sum buffer %0d written at cycle %0d, outside the passes", k, cycle));
        dwell_sum_writes++;
        if (dwell_sum_writes == 16 * lags) combine_windows.push_back('{first: cycle, last: NEVER});
        if (dwell_sum_writes == 16 * BINS) begin
          close_oldest(correlate_windows, cycle - 1);
          reads = passes * (lags == 16 ? 514 : 513);
          if (dwell_sample_reads != reads)
            fail($sformatf("%0d sample words read in a dwell, %0d expected", dwell_sample_reads, reads));
          dwell_sum_writes   = 0;
          dwell_sample_reads = 0;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (seen[rdp_pins::PAIR_READ + k]) begin
        dwell_sample_reads++;
        if (!covered(correlate_windows, cycle))
          fail($sformatf("sample pair %0d read at cycle %0d, outside the passes", k, cycle));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (seen[rdp_pins::SUM_READ + k] && !covered(combine_windows, cycle))
        fail($sformatf("sum buffer %0d read at cycle %0d, outside the combining passes", k, cycle));
    end

    // Gated clocks
    if (seen[rdp_pins::CAPTURE_PULSE] && !covered(capture_windows, cycle) && !reset_arm_allowed(cycle))
      fail($sformatf("capture clock pulsed at cycle %0d, outside every capture", cycle));
    if (seen[rdp_pins::CORRELATOR_PULSE] && !covered(mask_windows, cycle) && !covered(correlate_windows, cycle) &&
        !reset_arm_allowed(cycle))
      fail($sformatf("correlator clock pulsed at cycle %0d, outside the mask forming and the passes", cycle));
    if (seen[rdp_pins::COMBINER_PULSE] && !covered(combine_windows, cycle))
      fail($sformatf("combiner clock pulsed at cycle %0d, outside the combining passes", cycle));
  endfunction

  always @(negedge core_clk) begin : pin_judge
    longint      cycle;
    logic [15:0] seen;
    rdp_pins::core_reset = core_reset_acts(core_cycle);
    cycle = core_cycle - 3;
    if (rdp_pins::watched && cycle > core_reset_enter[0]) begin
      seen = rdp_pins::activity[int'(cycle % rdp_pins::SLOTS)];
      rdp_pins::activity[int'(cycle % rdp_pins::SLOTS)] = '0;
      judge_edge(cycle, seen);
    end else if (cycle >= 0) begin
      rdp_pins::activity[int'(cycle % rdp_pins::SLOTS)] = '0;
    end
  end

  // ==========================================================================
  // Sample stream source and capture model
  // ==========================================================================

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic        last;
    logic [31:0] word;
    logic [15:0] bin;
    logic [15:0] dwell;
  } result_t;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_ARMED,
    CAPTURE_DISCARD
  } capture_state_t;

  beat_t          source_beats [$];
  int             source_gap_percent = 0;
  bit             source_junk = 1'b0;
  bit             source_withdraw = 1'b0;

  capture_state_t capture_state = CAPTURE_IDLE;
  int             capture_index = 0;
  logic [11:0]    capture_taps = DEFAULT_TAPS;
  logic [11:0]    capture_seed = DEFAULT_SEED;
  logic [21:0]    capture_threshold = THRESHOLD_RESET;
  logic [127:0]   capture_words [BEATS];
  bit             completed_since_arm = 1'b0;
  bit             rearm_due = 1'b0;
  bit             arm_uncertain = 1'b0;
  longint         last_acknowledge_arm = -NEVER;
  longint         last_capture_end = -NEVER;
  longint         ready_low_due = -1;
  longint         must_arm_edge = -1;
  bit             arm_missed = 1'b0;
  longint         arm_edges [$];
  longint         capture_end_edges [$];
  longint         abort_edges [$];
  int             dwells_captured = 0;
  int             beats_accepted = 0;
  int             beats_discarded = 0;
  int             frames_aborted = 0;
  int             frame_errors = 0;
  int             dwells_delivered = 0;
  int             dwells_lost = 0;
  result_t        expected_results [$];
  logic [21:0]    dwell_thresholds [$];
  int             dwell_arm_index [$];
  dwell_model     reference = new();

  task automatic finish_capture(input longint cycle);
    reference.beats     = capture_words;
    reference.taps      = capture_taps;
    reference.seed      = capture_seed;
    reference.threshold = capture_threshold;
    reference.run();
    for (int r = 0; r < BINS; r++) begin
      expected_results.push_back('{last: r == BINS - 1, word: reference.words[r], bin: 16'(r), dwell: 16'(dwells_captured)});
    end
    dwell_thresholds.push_back(capture_threshold);
    dwell_arm_index.push_back(arm_edges.size() - 1);
    dwells_captured++;
    completed_since_arm = 1'b1;
    last_capture_end = cycle;
    capture_end_edges.push_back(cycle);
    correlate_windows.push_back('{first: cycle + 2, last: NEVER});
  endtask

  always @(posedge core_clk) begin : sample_stream
    longint cycle;
    bit     handshake;
    bit     free;
    bit     armed_now;
    longint arm;
    cycle     = core_cycle;
    handshake = cycle >= 2 && s_axis_tvalid && s_axis_tready;
    free      = !(s_axis_tvalid && !s_axis_tready);
    armed_now = 1'b0;

    if (cycle >= 2 && $isunknown(s_axis_tready)) fail("s_axis_tready unknown");
    if (core_outputs_low(cycle) && s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
    if (cycle == ready_low_due && s_axis_tready === 1'b1 && capture_state != CAPTURE_DISCARD)
      fail("s_axis_tready still high in the cycle after the capture ended");

    // Arming, seen one edge late as s_axis_tready, once the reset has acted
    if (cycle >= 2 && s_axis_tready === 1'b1 && capture_state == CAPTURE_IDLE && !core_outputs_low(cycle)) begin
      arm = cycle - 1;
      if (!arm_uncertain) begin
        bit pending;
        bit allowed;
        pending = pending_seen(arm);
        allowed = pending || rearm_due ||
                  (completed_since_arm && (continuous_seen(arm) ||
                                           continuous_seen(last_capture_end + (passes - 1) * 512)));
        if (!allowed) fail($sformatf("core armed at cycle %0d with no START pending and no re-arm due", arm));
        if (arm < last_acknowledge_arm + 5)
          fail($sformatf("core armed at cycle %0d, too soon after the acknowledge of cycle %0d", arm, last_acknowledge_arm));
        if (completed_since_arm && arm < last_capture_end + (passes - 1) * 512)
          fail($sformatf("core armed at cycle %0d, before the correlator could finish the dwell captured at %0d",
                         arm, last_capture_end));
        if (pending) begin
          acknowledge_events.push_back('{load: arm, seen: next_axi_edge(arm + 1)});
          last_acknowledge_arm = arm;
        end
      end
      capture_state       = CAPTURE_ARMED;
      capture_index       = 0;
      capture_taps        = stored_seen(CODE_TAPS, arm);
      capture_seed        = stored_seen(CODE_SEED, arm);
      capture_threshold   = 22'(stored_seen(THRESHOLD, arm));
      completed_since_arm = 1'b0;
      rearm_due           = 1'b0;
      arm_uncertain       = 1'b0;
      armed_now           = 1'b1;
      arm_edges.push_back(arm);
      open_capture(arm);
      armed_after[int'(arm % HISTORY)] = 1'b1;
    end
    if (must_arm_edge >= 0 && cycle == must_arm_edge + 1 && !armed_now && !arm_missed) begin
      fail($sformatf("core did not arm at cycle %0d although it was free and START was pending or a re-arm due",
                     must_arm_edge));
      arm_missed = 1'b1;
    end
    if (armed_now) arm_missed = 1'b0;

    // Must the core arm at this edge, from the state after the previous one
    must_arm_edge = -1;
    if (capture_state == CAPTURE_IDLE && !core_in_reset(cycle) && !arm_uncertain &&
        !(completed_since_arm && dwells_delivered + dwells_lost < dwells_captured) &&
        cycle >= last_acknowledge_arm + 6 && (rearm_due || pending_seen(cycle)))
      must_arm_edge = cycle;

    // Beats
    if (handshake) begin
      beats_accepted++;
      case (capture_state)
        CAPTURE_ARMED: begin
          capture_words[capture_index] = s_axis_tdata;
          beat_writes.push_back('{cycle: cycle + 2, pair: capture_index / 512});
          if (capture_index == BEATS - 1) begin
            finish_capture(cycle);
            if (s_axis_tlast) begin
              capture_state = CAPTURE_IDLE;
              close_open(capture_windows, cycle + 1);
              ready_low_due = cycle + 1;
            end else begin
              capture_state = CAPTURE_DISCARD;
              frame_errors++;
              frame_events.push_back('{load: cycle, seen: next_axi_edge(cycle + 1)});
            end
          end else if (s_axis_tlast) begin
            capture_state = CAPTURE_IDLE;
            close_open(capture_windows, cycle + 1);
            ready_low_due = cycle + 1;
            frames_aborted++;
            frame_errors++;
            frame_events.push_back('{load: cycle, seen: next_axi_edge(cycle + 1)});
            abort_edges.push_back(cycle);
            rearm_due = continuous_seen(cycle);
          end else begin
            capture_index++;
          end
        end
        CAPTURE_DISCARD: begin
          beats_discarded++;
          if (s_axis_tlast) begin
            capture_state = CAPTURE_IDLE;
            close_open(capture_windows, cycle);
            arm_uncertain = 1'b1;
          end
        end
        default: fail("beat accepted while the capture was not armed");
      endcase
    end

    // Core reset: every dwell is lost
    if (core_in_reset(cycle)) begin
      capture_state       = CAPTURE_IDLE;
      completed_since_arm = 1'b0;
      rearm_due           = 1'b0;
      arm_uncertain       = 1'b0;
    end
    armed_after[int'(cycle % HISTORY)] = capture_state == CAPTURE_ARMED;

    // Next beat
    if (source_withdraw) begin
      source_beats.delete();
      s_axis_tvalid   <= 1'b0;
      source_withdraw  = 1'b0;
    end else if (free) begin
      if (handshake) void'(source_beats.pop_front());
      if (source_beats.size() != 0 && !source_random.chance(source_gap_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= source_beats[0].data;
        s_axis_tlast  <= source_beats[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        if (source_junk) begin
          s_axis_tdata <= {source_random.word(), source_random.word(), source_random.word(), source_random.word()};
          s_axis_tlast <= source_random.chance(50);
        end
      end
    end
  end

  // ==========================================================================
  // Result stream sink and scoreboard
  // ==========================================================================

  int          sink_drop_percent = 0;
  int          sink_burst_limit  = 1;
  int          sink_burst        = 0;
  bit          sink_hold         = 1'b0;
  longint      stall_from        = NEVER;
  longint      stall_until       = NEVER;
  int          stall_dwell       = -1;
  int          stall_bin         = -1;
  int          stall_length      = 0;
  bit          sweep_active      = 1'b0;
  int          sweep_phase       = 0;
  int          sweep_step        = 1;
  int          sweep_length      = 1;
  int          sweep_spread      = 1;
  int          sweep_count       = 0;
  int          sweep_drops       = 1;
  longint      drop_from  [$];
  longint      drop_until [$];
  int          words_accepted    = 0;
  int          words_detected    = 0;
  int          word_mismatches   = 0;
  bit          stream_stalled    = 1'b0;
  logic [32:0] stalled_word      = '0;
  longint      tlast_edges [$];
  longint      last_activity     = 0;
  bit          busy_before       = 1'b0;

  // Words as received, by dwell and bin, for the detection checks
  logic [31:0] words_received    [int];
  int          late_words        [int];
  bit          valid_after_tlast [int];
  longint      tlast_accept      = -1;
  int          tlast_dwell       = -1;

  always @(posedge core_clk) begin : result_stream
    longint  cycle;
    result_t expected;
    bit      in_flight;
    bit      ready;
    int      dwell;
    int      arms;
    cycle = core_cycle;

    if (cycle >= 2 && $isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
    if (core_outputs_low(cycle) && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");

    // Result words
    if (cycle >= 2 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_accepted++;
      words_detected += int'(m_axis_tdata[25] === 1'b1);
      summary.accept(m_axis_tdata, m_axis_tlast === 1'b1);
      if (m_axis_tlast === 1'b1) begin
        if (summary_due) begin
          summaries_missed++;
          fail($sformatf("dwell %0d ended at cycle %0d with no STATUS read", summary_dwell, summary_tlast));
        end
        summary_due   = 1'b1;
        summary_tlast = cycle;
      end
      last_activity = cycle;
      if ($isunknown({m_axis_tlast, m_axis_tdata})) fail("result word or TLAST unknown");
      if (expected_results.size() == 0) begin
        fail($sformatf("result word %08h (TLAST %b) with no dwell under way", m_axis_tdata, m_axis_tlast));
      end else begin
        expected = expected_results.pop_front();
        dwell = int'(expected.dwell);
        arms  = arm_edges.size();
        words_received[BINS * dwell + int'(expected.bin)] = m_axis_tdata;
        if (arms > dwell_arm_index[dwell] + 1) begin
          if (!late_words.exists(dwell)) late_words[dwell] = 0;
          late_words[dwell]++;
        end
        if ({m_axis_tlast, m_axis_tdata} !== {expected.last, expected.word}) begin
          word_mismatches++;
          fail($sformatf("dwell %0d bin %0d: expected %08h TLAST %b, got %08h TLAST %b",
                         expected.dwell, expected.bin, expected.word, expected.last, m_axis_tdata, m_axis_tlast));
        end
        if (expected.last) begin
          tlast_accept  = cycle;
          tlast_dwell   = int'(expected.dwell);
          summary_dwell = tlast_dwell;
          summary_words = 1'b0;
          for (int r = 0; r < BINS; r++) begin
            if (words_received.exists(BINS * dwell + r) && words_received[BINS * dwell + r][25] === 1'b1)
              summary_words = 1'b1;
          end
          valid_after_tlast[tlast_dwell] = 1'b0;
          close_oldest(combine_windows, cycle - 1);
          dwells_delivered++;
          tlast_edges.push_back(cycle);
          done_events.push_back('{load: cycle, seen: next_axi_edge(cycle + 1)});
        end
        if (int'(expected.dwell) == stall_dwell && int'(expected.bin) == stall_bin) begin
          stall_from  = cycle + 1;
          stall_until = cycle + 1 + stall_length;
        end
        if (sweep_active && int'(expected.bin) % lags == 0 && drop_from.size() == 0) begin
          for (int k = 0; k < sweep_drops; k++) begin
            drop_from.push_back(cycle + 1 + sweep_phase + k * (512 / sweep_drops));
            drop_until.push_back(cycle + 1 + sweep_phase + k * (512 / sweep_drops) + sweep_length +
                                 sweep_count % sweep_spread);
          end
          sweep_count++;
          sweep_phase += sweep_step;
          if (sweep_phase >= 512 / sweep_drops) sweep_active = 1'b0;
        end
      end
    end

    // A word of the next dwell waiting behind the TLAST shows within three edges
    if (cycle > tlast_accept && cycle <= tlast_accept + 3 && m_axis_tvalid === 1'b1) valid_after_tlast[tlast_dwell] = 1'b1;

    // Words stay put while stalled
    if (stream_stalled && !core_in_reset(cycle) && !core_in_reset(cycle - 1)) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the word was accepted");
      else if ({m_axis_tlast, m_axis_tdata} !== stalled_word) fail("result word changed while stalled");
    end
    stream_stalled = cycle >= 2 && m_axis_tvalid === 1'b1 && !m_axis_tready;
    stalled_word   = {m_axis_tlast, m_axis_tdata};

    // Core reset: the words of every dwell are lost
    if (core_outputs_low(cycle)) begin
      expected_results.delete();
      dwells_lost = dwells_captured - dwells_delivered;
      last_activity = cycle;
    end

    // DETECTED after this edge, cleared from the edge at which the core enters reset
    if (core_reset_acts(cycle + 1)) begin
      summary.core_reset();
      summaries_cut += int'(summary_due);
      summary_due = 1'b0;
    end
    detected_after[int'(cycle % HISTORY)] = summary.detected;

    // BUSY as known from the model
    in_flight = capture_state == CAPTURE_ARMED || expected_results.size() != 0;
    if (in_flight != busy_before || capture_state == CAPTURE_DISCARD || core_in_reset(cycle)) last_activity = cycle;
    busy_before = in_flight;
    busy_after[int'(cycle % HISTORY)] = in_flight;
    busy_known[int'(cycle % HISTORY)] = cycle - last_activity >= 8;

    // Ready for the next cycle
    ready = !sink_hold && !(cycle + 1 >= stall_from && cycle + 1 < stall_until);
    while (drop_until.size() != 0 && drop_until[0] <= cycle + 1) begin
      void'(drop_from.pop_front());
      void'(drop_until.pop_front());
    end
    foreach (drop_from[k]) if (cycle + 1 >= drop_from[k] && cycle + 1 < drop_until[k]) ready = 1'b0;
    if (sink_burst > 0) begin
      sink_burst--;
      ready = 1'b0;
    end else if (sink_drop_percent > 0 && sink_random.chance(sink_drop_percent)) begin
      sink_burst = sink_random.below(sink_burst_limit);
      ready = 1'b0;
    end
    m_axis_tready <= ready;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  typedef enum int {
    FILL_RANDOM,
    FILL_EXTREME,
    FILL_MINIMUM,
    FILL_MAXIMUM,
    FILL_SPARSE,
    FILL_MIXED
  } fill_t;

  logic [127:0] frame        [BEATS + 64];
  logic [127:0] case_beats   [BEATS];
  logic [11:0]  case_config  [2];
  logic [21:0]  case_threshold = THRESHOLD_RESET;
  logic [31:0]  case_results [BINS];
  dwell_model   case_reference = new();
  longint       watchdog_limit = 3_000_000;
  longint       dwell_estimate = 20_000;

  always @(posedge core_clk) begin
    if (core_cycle == watchdog_limit) begin
      $error("BENCH FAIL watchdog: run %s still going after %0d core cycles", test_name, watchdog_limit);
      $finish;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  task automatic wait_writes(input int target);
    int guard;
    guard = 0;
    while (writes_done < target && guard < 20000) begin
      @(negedge core_clk);
      guard++;
    end
    if (writes_done < target) fail("register write got no response");
  endtask

  // Requests are queued between edges, so the master presents them after the next axi edge
  function automatic int queue_write(input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe = 4'hf, input int address_delay = 0,
                                     input int data_delay = 0);
    aw_items.push_back('{address: address, delay: 16'(address_delay)});
    w_items.push_back('{data: data, strobe: strobe, delay: 16'(data_delay)});
    writes_issued++;
    return writes_issued;
  endfunction

  function automatic int queue_read(input logic [7:0] address, input int delay = 0);
    ar_items.push_back('{address: address, delay: 16'(delay)});
    reads_issued++;
    return reads_issued;
  endfunction

  // Commit edge of a write queued now into an idle register port
  function automatic longint commit_if_queued_now();
    return next_axi_edge(core_cycle) + 4;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input int address_delay = 0,
                                input int data_delay = 0);
    @(negedge core_clk);
    wait_writes(queue_write(address, data, strobe, address_delay, data_delay));
  endtask

  task automatic wait_reads(input int target);
    int guard;
    guard = 0;
    while (reads_done < target && guard < 20000) begin
      @(negedge core_clk);
      guard++;
    end
    if (reads_done < target) fail("register read got no response");
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int target;
    @(negedge core_clk);
    target = queue_read(address);
    wait_reads(target);
    data = reads_done >= target ? read_values[target - 1] : 'x;
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address <= THRESHOLD; address += 4) read_register(8'(address), value);
  endtask

  task automatic write_ctrl(input bit start, input bit continuous);
    write_register(CTRL, {30'd0, continuous, start});
  endtask

  task automatic configure(input logic [11:0] taps, input logic [11:0] code_seed, input logic [31:0] threshold);
    write_register(CODE_TAPS, 32'(taps));
    write_register(CODE_SEED, 32'(code_seed));
    write_register(THRESHOLD, threshold);
  endtask

  // Reset pulses, counted in edges of the pin's own clock
  task automatic core_reset_pulse(input int length);
    @(negedge core_clk);
    set_core_reset(1'b0);
    repeat (length) @(negedge core_clk);
    set_core_reset(1'b1);
  endtask

  task automatic axi_reset_pulse(input int length);
    longint release_edge;
    @(negedge core_clk);
    set_axi_reset(1'b0);
    release_edge = axi_low_first + 2 * length;
    while (next_axi_edge(core_cycle) < release_edge) @(negedge core_clk);
    set_axi_reset(1'b1);
  endtask

  task automatic both_reset_pulse(input int length);
    longint release_edge;
    @(negedge core_clk);
    while (!is_axi_edge(core_cycle)) @(negedge core_clk);
    set_core_reset(1'b0);
    set_axi_reset(1'b0);
    release_edge = core_cycle + 2 * length;
    repeat (2 * length) @(negedge core_clk);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
  endtask

  // ==========================================================================
  // Frames and dwell cases
  // ==========================================================================

  function automatic logic [7:0] sample_byte(input fill_t kind);
    case (kind)
      FILL_EXTREME: return test_random.chance(50) ? 8'h80 : 8'h7f;
      FILL_MINIMUM: return 8'h80;
      FILL_MAXIMUM: return 8'h7f;
      FILL_SPARSE:  return test_random.chance(3) ? (test_random.chance(50) ? 8'h80 : 8'h7f) : 8'h00;
      FILL_MIXED:   return test_random.chance(25) ? (test_random.chance(50) ? 8'h80 : 8'h7f) : 8'(test_random.word());
      default:      return 8'(test_random.word());
    endcase
  endfunction

  function automatic void fill_frame(input fill_t kind);
    for (int w = 0; w < BEATS + 64; w++) begin
      for (int b = 0; b < 16; b++) frame[w][8 * b +: 8] = sample_byte(kind);
    end
  endfunction

  // The values are CODE_TAPS, CODE_SEED and THRESHOLD in that order. A
  // THRESHOLD may also stand as 'threshold 0x...', and without one it is the
  // reset value.
  // The cases of a patched copy lie in its own folder, named by +cases=DIR/.
  string cases_dir = "tests/cases/";

  task automatic read_config(input string name);
    int          file;
    int          values;
    string       line;
    logic [31:0] value;
    values         = 0;
    case_threshold = THRESHOLD_RESET;
    file = $fopen({cases_dir, name, "/config.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no config.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = line.tolower();
      if ($sscanf(line, " threshold 0x%h", value) == 1) begin
        case_threshold = value[21:0];
      end else if (line.len() >= 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1) begin
        if (values < 2) case_config[values] = value[11:0];
        else case_threshold = value[21:0];
        values++;
      end
    end
    $fclose(file);
    if (values < 2 || values > 3) fail($sformatf("config.txt of case %s holds %0d values, 2 or 3 expected", name, values));
  endtask

  task automatic load_case(input string name);
    $readmemh({cases_dir, name, "/beats.hex"}, case_beats);
    read_config(name);
    $readmemh({cases_dir, name, "/results.hex"}, case_results);
    for (int w = 0; w < BEATS; w++) frame[w] = case_beats[w];
  endtask

  // The bench's reference against the model's results
  task automatic check_reference(input string name);
    int differences;
    load_case(name);
    for (int w = 0; w < BEATS; w++) case_reference.beats[w] = case_beats[w];
    case_reference.taps      = case_config[0];
    case_reference.seed      = case_config[1];
    case_reference.threshold = case_threshold;
    case_reference.run();
    differences = 0;
    for (int r = 0; r < BINS; r++) begin
      if (case_reference.words[r] !== case_results[r]) begin
        if (differences == 0)
          fail($sformatf("reference differs from case %s at bin %0d: %08h against %08h",
                         name, r, case_reference.words[r], case_results[r]));
        differences++;
      end
    end
    if (differences == 0) note($sformatf("reference agrees with all 256 words of case %s at threshold %06h", name,
                                         case_threshold));
  endtask

  // Magnitudes of the loaded case
  function automatic logic [21:0] largest_magnitude();
    logic [21:0] largest;
    largest = '0;
    foreach (case_results[r]) if (case_results[r][21:0] > largest) largest = case_results[r][21:0];
    return largest;
  endfunction

  function automatic logic [21:0] middle_magnitude();
    int magnitudes [$];
    foreach (case_results[r]) magnitudes.push_back(int'(case_results[r][21:0]));
    magnitudes.sort();
    return 22'(magnitudes[BINS / 2]);
  endfunction

  // A frame of count beats with TLAST on beat last_at (none if negative)
  task automatic push_frame(input int count, input int last_at);
    @(negedge core_clk);
    for (int w = 0; w < count; w++) source_beats.push_back('{last: w == last_at, data: frame[w]});
  endtask

  task automatic push_normal_frame();
    push_frame(BEATS, BEATS - 1);
  endtask

  task automatic restart_stream();
    @(negedge core_clk);
    source_withdraw = 1'b1;
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_arms(input int count);
    longint limit;
    limit = core_cycle + 2 * dwell_estimate;
    while (arm_edges.size() < count && core_cycle < limit) @(negedge core_clk);
    if (arm_edges.size() < count) fail($sformatf("the core did not arm %0d times", count));
  endtask

  // Until arm number count is receiving beat index or has ended
  task automatic wait_beats(input int count, input int index, input int dwells = 2);
    longint limit;
    limit = core_cycle + dwells * dwell_estimate;
    while ((arm_edges.size() < count || (arm_edges.size() == count && capture_state == CAPTURE_ARMED &&
            capture_index < index)) && core_cycle < limit) begin
      @(negedge core_clk);
      read_summary();
    end
    if (arm_edges.size() < count) fail($sformatf("the core did not arm %0d times", count));
  endtask

  // STATUS read once a dwell has ended, so that every summary is seen
  task automatic read_summary();
    logic [31:0] value;
    if (summary_due && !summary_reading) begin
      summary_reading = 1'b1;
      read_register(STATUS, value);
      summary_reading = 1'b0;
    end
  endtask

  task automatic wait_dwells(input int count, input int allowance = 0);
    longint limit;
    limit = core_cycle + (count - dwells_delivered + 1) * dwell_estimate + allowance;
    while (dwells_delivered < count && core_cycle < limit) begin
      @(negedge core_clk);
      read_summary();
    end
    if (dwells_delivered < count) fail($sformatf("only %0d of %0d dwells were delivered", dwells_delivered, count));
    read_summary();
  endtask

  task automatic wait_captured(input int count);
    longint limit;
    limit = core_cycle + 2 * dwell_estimate;
    while (dwells_captured < count && core_cycle < limit) begin
      @(negedge core_clk);
      read_summary();
    end
    if (dwells_captured < count) fail($sformatf("only %0d dwells were captured", dwells_captured));
  endtask

  task automatic wait_quiet();
    longint limit;
    limit = core_cycle + 2 * dwell_estimate;
    while ((expected_results.size() != 0 || capture_state == CAPTURE_ARMED) && core_cycle < limit) begin
      @(negedge core_clk);
      read_summary();
    end
    if (expected_results.size() != 0) fail("result words still expected");
    read_summary();
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic power_up();
    logic [31:0] value;
    repeat (12) @(negedge core_clk);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
    repeat (6) @(negedge core_clk);
    checking = 1'b1;
    read_register(CONFIG, value);
    if (value != 32'd4 && value != 32'd8 && value != 32'd16) begin
      fail($sformatf("CONFIG reads %08h, not a legal LAGS", value));
      value = 32'd8;
    end
    lags           = int'(value);
    passes         = 256 / lags;
    lags_known     = 1'b1;
    dwell_estimate = 544 + passes * 520 + 1000;
    read_all_registers();
  endtask

  // Mostly inside the MAG range of random samples, now and then zero, the
  // reset value, any 22-bit value or junk above bit 21
  function automatic logic [31:0] random_threshold();
    if (threshold_random.chance(6)) return 32'h0;
    if (threshold_random.chance(6)) return 32'(THRESHOLD_RESET);
    if (threshold_random.chance(6)) return {10'd0, 22'(threshold_random.word())};
    if (threshold_random.chance(6)) return threshold_random.word();
    return 32'h1000 + 32'(threshold_random.below(32'h5000));
  endfunction

  task automatic finish_run();
    repeat (40) @(negedge core_clk);
    if (expected_results.size() != 0)
      fail($sformatf("%0d result words of captured dwells never arrived", expected_results.size()));
    rready_delay = 0;
    read_summary();
    if (summary_due) fail("the last dwell's summary was never read");
    if (!rdp_pins::watched) begin
      note("clock gate and SRAM pins not watched");
    end else begin
      if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 6)
        fail($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 6 expected",
                       rdp_pins::gates_attached, rdp_pins::macros_attached));
      if (rdp_pins::pin_errors != 0) fail($sformatf("%0d SRAM pin rules broken", rdp_pins::pin_errors));
      if (expected_results.size() == 0 && rdp_pins::unread_sums[0] + rdp_pins::unread_sums[1] != 0)
        fail($sformatf("%0d and %0d sums never read from the two sum buffers", rdp_pins::unread_sums[0],
                       rdp_pins::unread_sums[1]));
    end
    $display("summary: run %s, %0d dwells captured, %0d delivered, %0d lost to resets, %0d frames aborted, %0d frame errors, %0d words checked, %0d detected, %0d beats discarded",
             test_name, dwells_captured, dwells_delivered, dwells_lost, frames_aborted, frame_errors, words_accepted,
             words_detected, beats_discarded);
    $display("detected: %0d dwell summaries read, %0d with DETECTED 1, %0d cut by a core reset, %0d missed",
             summaries_read, summaries_set, summaries_cut, summaries_missed);
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Shared pieces of the runs
  // ==========================================================================

  int frame_errors_serviced = 0;
  int dones_serviced        = 0;

  task automatic service_interrupts();
    logic [31:0] value;
    forever begin
      @(negedge core_clk);
      if (irq === 1'b1) begin
        read_register(IRQ_STATUS, value);
        dones_serviced        += int'(value[0]);
        frame_errors_serviced += int'(value[1]);
        if (value[1:0] != 2'b00) write_register(IRQ_STATUS, {30'd0, value[1:0]});
        cycles(8);
      end
    end
  endtask

  function automatic logic [11:0] random_taps();
    if (test_random.chance(10)) return 12'h001;
    if (test_random.chance(5)) return 12'h000;
    return 12'(test_random.word());
  endfunction

  function automatic logic [11:0] random_seed();
    if (test_random.chance(10)) return 12'h000;
    if (test_random.chance(10)) return 12'hfff;
    return 12'(test_random.word());
  endfunction

  task automatic random_reads(input int count);
    logic [7:0]  addresses [10] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, CODE_TAPS, CODE_SEED, DWELL_COUNT,
                                    CONFIG, 8'h20, 8'hfc};
    logic [31:0] value;
    repeat (count) read_register(addresses[test_random.below(10)], value);
  endtask

  // Continuous dwells, with each dwell's code and threshold written during the capture before it
  task automatic stream_dwells(input int count, input logic [11:0] taps [], input logic [11:0] seeds [],
                               input logic [31:0] thresholds []);
    int base;
    base = arm_edges.size();
    configure(taps[0], seeds[0], thresholds[0]);
    write_ctrl(1'b1, 1'b1);
    for (int d = 1; d < count; d++) begin
      wait_beats(base + d, 48);
      configure(taps[d], seeds[d], thresholds[d]);
    end
    wait_beats(base + count, 48);
    write_ctrl(1'b0, 1'b0);
  endtask

  // Core reset in mid-traffic with a fresh frame offered through it
  task automatic core_reset_in_traffic(input int length, input bit start_during);
    logic [31:0] value;
    longint      release_edge;
    int          reads;
    int          writes;
    int          written;
    int          arms;
    arms = arm_edges.size();
    @(negedge core_clk);
    set_core_reset(1'b0);
    release_edge = core_cycle + length;
    cycles(4);
    written = commits.size();
    if (start_during) writes = queue_write(CTRL, {30'd0, continuous_seen(core_cycle), 1'b1});
    source_withdraw = 1'b1;
    fill_frame(FILL_MIXED);
    cycles(1);
    for (int w = 0; w < BEATS; w++) source_beats.push_back('{last: w == BEATS - 1, data: frame[w]});
    if (core_cycle + 16 < release_edge) begin
      read_register(STATUS, value);
      if (value[2] !== 1'b1) fail("STATUS.CORE_RESET does not read 1 during a core reset");
    end
    while (start_during && commits.size() == written && core_cycle < release_edge) @(negedge core_clk);
    if (start_during && (commits.size() == written || commits[commits.size() - 1].cycle >= release_edge))
      fail("the START write did not commit during the core reset");
    if (core_cycle > release_edge) fail("the core reset lasted longer than planned");
    wait_until(release_edge);
    set_core_reset(1'b1);
    if (start_during) wait_writes(writes);

    // Requests in the first cycle after the reset
    wait_until(release_edge + 1);
    reads = queue_read(CODE_TAPS);
    if (!start_during) void'(queue_write(CTRL, {30'd0, continuous_seen(core_cycle), 1'b1}));
    wait_reads(reads);
    wait_arms(arms + 1);
    note($sformatf("core reset from cycle %0d to %0d, then armed at cycle %0d", release_edge - length,
                   release_edge, arm_edges[arm_edges.size() - 1]));
    if (start_during && arm_edges[arm_edges.size() - 1] != release_edge + 2)
      fail($sformatf("core armed at cycle %0d, not at the first cycle %0d after the reset",
                     arm_edges[arm_edges.size() - 1], release_edge + 2));
    read_register(CTRL, value);
    read_register(CODE_TAPS, value);
    read_register(CODE_SEED, value);
    read_register(IRQ_ENABLE, value);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    string       names [3] = '{"default_config", "random_1", "random_2"};
    logic [11:0] taps       [] = new [3];
    logic [11:0] seeds      [] = new [3];
    logic [31:0] thresholds [] = new [3];
    longint      longest;
    power_up();
    watchdog_limit = core_cycle + 5 * dwell_estimate;
    for (int d = 0; d < 3; d++) begin
      check_reference(names[d]);
      taps[d]       = case_config[0];
      seeds[d]      = case_config[1];
      thresholds[d] = 32'(case_threshold);
      push_normal_frame();
    end
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    stream_dwells(3, taps, seeds, thresholds);
    wait_dwells(3);

    longest = 0;
    for (int i = 1; i < tlast_edges.size(); i++) begin
      if (tlast_edges[i] - tlast_edges[i - 1] > longest) longest = tlast_edges[i] - tlast_edges[i - 1];
    end
    if (longest < 544 + passes * 512)
      fail($sformatf("dwell interval of %0d cycles is shorter than the capture and the passes", longest));
    $display("FIGURE lags %0d", lags);
    $display("FIGURE dwell_cycles %0d", longest);

    cycles(600);
    if (arm_edges.size() != 3) fail($sformatf("%0d arms for 3 dwells", arm_edges.size()));
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    string       name;
    logic [11:0] taps       [] = new [3];
    logic [11:0] seeds      [] = new [3];
    logic [31:0] thresholds [] = new [3];
    longint      limit;
    power_up();
    watchdog_limit = core_cycle + 10 * dwell_estimate;
    name = $sformatf("random_%0d", seed % 3 + 1);
    check_reference(name);
    taps[0]       = case_config[0];
    seeds[0]      = case_config[1];
    thresholds[0] = random_threshold();
    push_normal_frame();
    for (int d = 1; d < 3; d++) begin
      taps[d]       = random_taps();
      seeds[d]      = random_seed();
      thresholds[d] = random_threshold();
      fill_frame(fill_t'(test_random.below(6)));
      push_normal_frame();
    end
    source_gap_percent = 5 + test_random.below(45);
    source_junk        = 1'b1;
    sink_drop_percent  = 5 + test_random.below(45);
    sink_burst_limit   = 2 + test_random.below(60);
    bready_delay       = test_random.below(3);
    rready_delay       = test_random.below(3);
    note($sformatf("seed %0d: sample gaps %0d%%, result drops %0d%% up to %0d cycles, code %03h/%03h %03h/%03h %03h/%03h",
                   seed, source_gap_percent, sink_drop_percent, sink_burst_limit, taps[0], seeds[0], taps[1], seeds[1],
                   taps[2], seeds[2]));
    note($sformatf("thresholds %08h %08h %08h", thresholds[0], thresholds[1], thresholds[2]));
    write_register(IRQ_ENABLE, 32'(test_random.below(4)));
    stream_dwells(3, taps, seeds, thresholds);

    // Long result stalls now and then
    limit = core_cycle + 4 * dwell_estimate;
    while (dwells_delivered < 3 && core_cycle < limit) begin
      cycles(200 + test_random.below(2000));
      if (test_random.chance(30)) begin
        stall_from  = core_cycle + 1;
        stall_until = stall_from + 100 + test_random.below(1500);
      end
      random_reads(1);
      read_summary();
    end
    wait_dwells(3);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: extreme
  // ==========================================================================

  task automatic run_extreme();
    logic [11:0] taps       [] = new [4];
    logic [11:0] seeds      [] = new [4];
    logic [31:0] thresholds [] = new [4];
    power_up();
    watchdog_limit = core_cycle + 7 * dwell_estimate;
    check_reference("extreme_negative");
    taps[0]       = case_config[0];
    seeds[0]      = case_config[1];
    thresholds[0] = 32'h0;
    push_normal_frame();

    // Only the largest words of the case set DETECT
    check_reference("extreme_positive");
    taps[1]       = case_config[0];
    seeds[1]      = case_config[1];
    thresholds[1] = 32'(largest_magnitude() - 22'd64);
    push_normal_frame();

    // Every chip -1 with random extremes, every chip +1 with samples of -128
    taps[2]       = 12'h001;
    seeds[2]      = 12'hfff;
    thresholds[2] = random_threshold();
    fill_frame(FILL_EXTREME);
    push_normal_frame();
    taps[3]       = 12'h053;
    seeds[3]      = 12'h000;
    thresholds[3] = random_threshold();
    fill_frame(FILL_MINIMUM);
    push_normal_frame();
    stream_dwells(4, taps, seeds, thresholds);
    wait_dwells(4);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  localparam int SHORT_DROPS = 4;
  localparam int LONG_STEP   = 32;

  task automatic run_stalls();
    logic [11:0] taps       [];
    logic [11:0] seeds      [];
    logic [31:0] thresholds [];
    int          dwells;
    power_up();
    dwells     = 3 + (512 / SHORT_DROPS + 512 / LONG_STEP + passes - 1) / passes;
    taps       = new [dwells];
    seeds      = new [dwells];
    thresholds = new [dwells];
    watchdog_limit = core_cycle + (dwells + 4) * dwell_estimate + (512 / LONG_STEP) * 4000;
    check_reference("default_config");
    for (int d = 0; d < dwells; d++) begin
      taps[d]       = random_taps();
      seeds[d]      = random_seed();
      thresholds[d] = random_threshold();
      fill_frame(FILL_MIXED);
      push_normal_frame();
    end

    // Long stalls from the fourth pass before the end of a dwell
    stall_dwell  = 0;
    stall_bin    = 256 - 4 * lags - 1;
    stall_length = 2100;
    fork
      stream_dwells(dwells, taps, seeds, thresholds);
    join_none
    wait_dwells(1);
    stall_dwell  = 1;
    stall_length = 3600;
    wait_dwells(2);
    stall_dwell = -1;

    // Short drops at every phase of a pass, four to a pass, then long stalls across the pass
    sweep_phase  = 0;
    sweep_step   = 1;
    sweep_drops  = SHORT_DROPS;
    sweep_length = 1;
    sweep_spread = 48;
    sweep_active = 1'b1;
    while (sweep_active && core_cycle < watchdog_limit) begin
      @(negedge core_clk);
      read_summary();
    end
    note($sformatf("short drops done after %0d passes", sweep_count));
    sweep_phase  = 3;
    sweep_step   = LONG_STEP;
    sweep_drops  = 1;
    sweep_length = 1200;
    sweep_spread = 1;
    sweep_active = 1'b1;
    while (sweep_active && core_cycle < watchdog_limit) begin
      @(negedge core_clk);
      read_summary();
    end
    note($sformatf("long stalls done after %0d passes", sweep_count));
    wait_dwells(dwells);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: tlast
  // ==========================================================================

  task automatic run_tlast();
    logic [31:0] value;
    int          arms;
    power_up();
    watchdog_limit = core_cycle + 7 * dwell_estimate;
    check_reference("default_config");
    write_register(THRESHOLD, random_threshold());
    write_register(IRQ_ENABLE, 32'h3);
    fork
      service_interrupts();
    join_none

    // Early TLAST without CONTINUOUS: the core goes idle
    fill_frame(FILL_RANDOM);
    push_frame(301, 300);
    fill_frame(FILL_MIXED);
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    while (frames_aborted < 1 && core_cycle < watchdog_limit) @(negedge core_clk);
    cycles(1500);
    if (arm_edges.size() != 1) fail("the core armed again after an early TLAST without CONTINUOUS");
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is high while the core waits for START");
    read_register(STATUS, value);

    // CONTINUOUS re-arms after early TLASTs, a late TLAST and a missing one
    write_register(THRESHOLD, random_threshold());
    write_ctrl(1'b1, 1'b1);
    fill_frame(FILL_RANDOM);
    push_frame(1, 0);
    fill_frame(FILL_RANDOM);
    push_frame(543, 542);
    fill_frame(FILL_MIXED);
    push_frame(550, 549);
    fill_frame(FILL_RANDOM);
    push_frame(BEATS, -1);
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    fill_frame(FILL_EXTREME);
    push_normal_frame();
    arms = 7;
    wait_beats(arms, 48, 5);
    write_ctrl(1'b0, 1'b0);
    wait_dwells(4);
    cycles(200);
    if (frames_aborted != 3) fail($sformatf("%0d early TLASTs seen by the bench, 3 sent", frames_aborted));
    if (frame_errors != 5) fail($sformatf("%0d frame errors expected by the bench, 5 meant", frame_errors));
    if (beats_discarded != 6 + BEATS) fail($sformatf("%0d beats discarded, %0d meant", beats_discarded, 6 + BEATS));
    if (frame_errors_serviced != 5) fail($sformatf("%0d FRAME_ERROR interrupts serviced, 5 expected", frame_errors_serviced));
    if (dones_serviced != 4) fail($sformatf("%0d DONE interrupts serviced, 4 expected", dones_serviced));
    if (arm_edges.size() != arms) fail($sformatf("%0d arms, %0d expected", arm_edges.size(), arms));
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    int words;
    power_up();
    watchdog_limit = core_cycle + 8 * dwell_estimate + 16 * 2000;
    check_reference("default_config");
    configure(12'h9a5, 12'h3c1, random_threshold());
    write_register(IRQ_ENABLE, 32'h3);
    fill_frame(FILL_MIXED);
    push_normal_frame();
    write_ctrl(1'b1, 1'b1);

    // In capture, in correlation and while words are sent
    wait_beats(1, 200);
    core_reset_in_traffic(40, 1'b1);
    wait_captured(1);
    cycles(3000);
    core_reset_in_traffic(20, 1'b0);
    wait_captured(2);
    while (expected_results.size() > BINS - 100 && core_cycle < watchdog_limit) @(negedge core_clk);
    core_reset_in_traffic(12, 1'b1);

    // A clean dwell
    wait_beats(arm_edges.size(), 48);
    write_ctrl(1'b0, 1'b0);
    wait_dwells(1);
    read_all_registers();
    if (dwells_lost != 2 || dwells_delivered != 1)
      fail($sformatf("%0d dwells lost and %0d delivered, 2 and 1 expected", dwells_lost, dwells_delivered));

    // At each cycle of two hypothesis loops in the first combining pass
    for (int offset = 0; offset < 16; offset++) begin
      fill_frame(FILL_RANDOM);
      push_normal_frame();
      words = words_accepted;
      write_ctrl(1'b1, 1'b0);
      while (words_accepted == words && core_cycle < watchdog_limit) @(negedge core_clk);
      reset_at(0, core_cycle + offset);
      settle(1'b0);
    end
    fill_frame(FILL_MIXED);
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_dwells(2);
  endtask

  // ==========================================================================
  // Run: reset_axi
  // ==========================================================================

  longint last_aw_accept = -1;
  longint last_w_accept  = -1;
  longint last_ar_accept = -1;

  always @(posedge axi_clk) begin
    if (s_axil_awvalid && s_axil_awready) last_aw_accept <= core_cycle;
    if (s_axil_wvalid && s_axil_wready) last_w_accept <= core_cycle;
    if (s_axil_arvalid && s_axil_arready) last_ar_accept <= core_cycle;
  end

  // AXI reset with a write and a read offered through it
  task automatic axi_reset_in_traffic(input int length);
    int writes;
    int reads;
    @(negedge core_clk);
    set_axi_reset(1'b0);
    axil_withdraw = 1'b1;
    bready_delay  = 0;
    rready_delay  = 0;
    cycles(3);
    writes = queue_write(CODE_SEED, 32'h0000_05a5);
    reads  = queue_read(CONFIG);
    while (next_axi_edge(core_cycle) < axi_low_first + 2 * length) @(negedge core_clk);
    set_axi_reset(1'b1);
    wait_writes(writes);
    wait_reads(reads);
    if (last_aw_accept != axi_high_first + 4 || last_w_accept != axi_high_first + 4 || last_ar_accept != axi_high_first + 4)
      fail($sformatf("requests offered through the AXI reset were accepted at edges %0d, %0d and %0d, not %0d",
                     last_aw_accept, last_w_accept, last_ar_accept, axi_high_first + 4));
  endtask

  task automatic run_reset_axi();
    longint quiet;
    int     arms;
    power_up();
    watchdog_limit = core_cycle + 6 * dwell_estimate;
    check_reference("default_config");
    configure(12'h6e3, 12'h2b7, random_threshold());
    write_register(IRQ_ENABLE, 32'h3);
    fill_frame(FILL_RANDOM);
    push_frame(6, 5);
    fill_frame(FILL_MIXED);
    push_normal_frame();
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    write_ctrl(1'b1, 1'b1);

    // In correlation, with a write address held and a read response waiting
    wait_captured(1);
    cycles(4000);
    @(negedge core_clk);
    rready_delay = 1_000_000;
    void'(queue_read(CODE_TAPS));
    void'(queue_write(IRQ_ENABLE, 32'h0, 4'hf, 0, 1000));
    cycles(20);
    if (s_axil_rvalid !== 1'b1 || aw_accepted.size() != 1) fail("the AXI reset did not meet a transfer in flight");
    axi_reset_in_traffic(12);
    read_all_registers();

    // The dwell completes, and the core stays idle without CONTINUOUS
    wait_dwells(1);
    arms  = arm_edges.size();
    quiet = last_capture_end + passes * 520 + 2000;
    wait_until(quiet);
    if (arm_edges.size() != arms) fail("the core armed again after an AXI reset had cleared CONTINUOUS");
    read_all_registers();

    // While words are sent, with a committed write waiting for its response
    write_register(THRESHOLD, random_threshold());
    write_ctrl(1'b1, 1'b0);
    wait_captured(2);
    while (expected_results.size() > BINS - 60 && core_cycle < watchdog_limit) @(negedge core_clk);
    @(negedge core_clk);
    bready_delay = 1_000_000;
    void'(queue_write(IRQ_ENABLE, 32'h3));
    cycles(12);
    if (s_axil_bvalid !== 1'b1) fail("the AXI reset did not meet a write response in flight");
    axi_reset_in_traffic(4);
    read_all_registers();
    wait_dwells(2);
    cycles(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  // Pins of the chosen domains low at edge low_edge, each for its minimum length
  task automatic reset_at(input int kind, input longint low_edge);
    longint core_release;
    longint axi_release;
    wait_until(low_edge);
    core_release = NEVER;
    axi_release  = NEVER;
    if (kind != 1) begin
      set_core_reset(1'b0);
      core_release = low_edge + 8;
    end
    if (kind != 0) begin
      set_axi_reset(1'b0);
      axil_withdraw = 1'b1;
      axi_release   = axi_low_first + 8;
    end
    while (core_release != NEVER || axi_release != NEVER) begin
      @(negedge core_clk);
      if (core_cycle == core_release) begin
        set_core_reset(1'b1);
        core_release = NEVER;
      end
      if (core_cycle == axi_release) begin
        set_axi_reset(1'b1);
        axi_release = NEVER;
      end
    end
  endtask

  // Back to idle, aborting any dwell that is not needed
  task automatic settle(input bit finish_dwells);
    cycles(40);
    if (capture_state == CAPTURE_ARMED && !finish_dwells) begin
      reset_at(0, core_cycle + 1);
      cycles(40);
    end
    wait_quiet();
    cycles(20);
    restart_stream();
    read_all_registers();
  endtask

  task automatic prepare_dwell();
    configure(random_taps(), random_seed(), random_threshold());
    write_register(IRQ_ENABLE, 32'(test_random.below(4)));
    fill_frame(fill_t'(test_random.below(6)));
    push_normal_frame();
  endtask

  task automatic run_reset_both();
    longint commit;
    longint accept;
    longint seen;
    int     kind;
    power_up();
    watchdog_limit = core_cycle + 24 * dwell_estimate;
    check_reference("random_3");

    // From random traffic: core alone, AXI alone, both together, both staggered
    for (int k = 0; k < 4; k++) begin
      source_gap_percent = test_random.below(40);
      sink_drop_percent  = test_random.below(40);
      sink_burst_limit   = 1 + test_random.below(30);
      prepare_dwell();
      fill_frame(FILL_RANDOM);
      push_normal_frame();
      write_ctrl(1'b1, 1'b1);
      cycles(test_random.below(int'(dwell_estimate)));
      random_reads(2);
      if (k == 3) begin
        fork
          reset_at(0, core_cycle + 1);
          reset_at(1, core_cycle + 2 + test_random.below(7));
        join
      end else begin
        reset_at(k, core_cycle + 1);
      end
      note($sformatf("reset kind %0d from traffic, %0d dwells delivered so far", k, dwells_delivered));
      write_ctrl(1'b0, 1'b0);
      settle(1'b1);
    end
    source_gap_percent = 0;
    sink_drop_percent  = 0;

    // Each reset at each cycle around a START commit and its acknowledge
    for (kind = 0; kind < 3; kind++) begin
      for (int offset = -6; offset <= 8; offset += (kind == 0 ? 1 : 2)) begin
        prepare_dwell();
        @(negedge core_clk);
        commit = next_axi_edge(core_cycle + 12) + 4;
        fork
          begin
            wait_until(commit - 4);
            void'(queue_write(CTRL, 32'h1));
          end
          reset_at(kind, commit + offset);
        join
        settle(kind == 1 && offset >= -2 && offset <= 2);
      end
      note($sformatf("START sweep for reset kind %0d done", kind));
    end

    // Each reset at each cycle around a DONE
    for (kind = 0; kind < 2; kind++) begin
      for (int offset = -2; offset <= (kind == 0 ? 2 : 1); offset++) begin
        prepare_dwell();
        stall_dwell  = dwells_captured;
        stall_bin    = BINS - 2;
        stall_length = 1_000_000;
        write_ctrl(1'b1, 1'b0);
        while (!(expected_results.size() == 1 && m_axis_tvalid === 1'b1) && core_cycle < watchdog_limit)
          @(negedge core_clk);
        accept      = core_cycle + 20;
        stall_until = accept;
        seen        = next_axi_edge(accept + 1);

        // The core reset enters from one edge before the accept to three after it. The register block's
        // reset ends one axi edge before or at the DONE's axi edge, or begins at or one edge after it.
        if (kind == 0) reset_at(0, accept + offset);
        else reset_at(1, seen + 2 * offset - 3 - (offset < 0 ? 6 : 0));
        stall_dwell = -1;
        settle(1'b1);
        note($sformatf("DONE sweep, reset kind %0d offset %0d: bin 255 %0s, DONE %0s", kind, offset,
                       tlast_edges.size() != 0 && tlast_edges[tlast_edges.size() - 1] == accept ? "accepted" : "not sent",
                       done_events.size() != 0 && done_events[done_events.size() - 1].load == accept &&
                       !event_lost(accept, seen) ? "recorded" : "not recorded"));
      end
      note($sformatf("DONE sweep for reset kind %0d done", kind));
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0]  read_only [8] = '{STATUS, DWELL_COUNT, CONFIG, 8'h24, 8'h28, 8'h40, 8'h80, 8'hfc};
    int          delays [7][2] = '{'{0, 3}, '{3, 0}, '{0, 0}, '{1, 2}, '{2, 1}, '{0, 7}, '{7, 0}};
    int          writes;
    int          reads;
    longint      base;
    longint      accept;
    longint      seen;
    longint      read_accept;
    int          first;
    int          dwell;
    power_up();
    watchdog_limit = core_cycle + 12 * dwell_estimate;
    check_reference("impulse");

    // Every field with all ones and all zeros, CONTINUOUS alone arming nothing
    write_register(CTRL, 32'hffff_fffe);
    write_register(IRQ_ENABLE, 32'hffff_ffff);
    write_register(CODE_TAPS, 32'hffff_ffff);
    write_register(CODE_SEED, 32'hffff_ffff);
    write_register(THRESHOLD, 32'hffff_ffff);
    read_all_registers();
    cycles(100);
    write_register(CTRL, 32'h0);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(CODE_TAPS, 32'h0);
    write_register(CODE_SEED, 32'h0);
    write_register(THRESHOLD, 32'h0);
    read_all_registers();

    // Read-only and unmapped addresses, and address bits [1:0]
    foreach (read_only[i]) write_register(read_only[i], 32'hffff_ffff);
    foreach (read_only[i]) read_register(read_only[i], value);
    read_all_registers();
    write_register(8'h11, 32'h0000_00a5);
    write_register(8'h17, 32'h0000_0c3c);
    read_register(8'h12, value);
    read_register(8'h15, value);
    if (value != 32'h0000_0c3c) fail("address bits [1:0] were not ignored");

    // Address and data in either order, at once and with gaps
    foreach (delays[i]) begin
      write_register(CODE_TAPS, test_random.word(), 4'hf, delays[i][0], delays[i][1]);
      read_register(CODE_TAPS, value);
    end

    // Back to back at the fastest rate, then with slow response readies
    for (int slow = 0; slow < 2; slow++) begin
      bready_delay = 3 * slow;
      rready_delay = 2 * slow;
      @(negedge core_clk);
      void'(queue_write(CODE_TAPS, test_random.word()));
      void'(queue_write(CODE_SEED, test_random.word()));
      void'(queue_write(IRQ_ENABLE, test_random.word()));
      writes = queue_write(CODE_TAPS, test_random.word());
      wait_writes(writes);
      @(negedge core_clk);
      for (int i = 0; i < 6; i++) reads = queue_read(8'(4 * test_random.below(8)));
      wait_reads(reads);
    end
    bready_delay = 0;
    rready_delay = 0;

    // Read and write of one register at once, one cycle later and two cycles later
    for (int lag = 0; lag < 3; lag++) begin
      @(negedge core_clk);
      writes = queue_write(CODE_SEED, test_random.word());
      reads  = queue_read(CODE_SEED, lag);
      wait_writes(writes);
      wait_reads(reads);
      if (lag == 1 && last_ar_accept != commits[commits.size() - 1].cycle)
        fail("the read was not accepted at the write's commit cycle as planned");
    end

    // A read while a write response waits
    @(negedge core_clk);
    bready_delay = 1_000_000;
    writes = queue_write(IRQ_ENABLE, 32'h1);
    cycles(12);
    read_register(IRQ_ENABLE, value);
    if (value != 32'h1) fail("a read did not see a committed write whose response was waiting");
    bready_delay = 0;
    wait_writes(writes);

    // Byte strobes
    write_register(CODE_TAPS, 32'h0);
    write_register(CODE_TAPS, 32'h0000_0abc, 4'b0001);
    read_register(CODE_TAPS, value);
    write_register(CODE_TAPS, 32'h0000_0abc, 4'b0010);
    read_register(CODE_TAPS, value);
    write_register(CODE_TAPS, 32'hffff_ffff, 4'b0000);
    read_register(CODE_TAPS, value);
    if (value != 32'h0000_0abc) fail("byte strobes were not applied to CODE_TAPS");
    write_register(CODE_SEED, 32'hffff_ffff, 4'b1100);
    read_register(CODE_SEED, value);
    write_register(CTRL, 32'h1, 4'b1110);
    cycles(50);
    read_register(STATUS, value);
    if (arm_edges.size() != 0) fail("a START with strobe 0 low armed the core");

    // FRAME_ERROR and irq with the enable off and on, and clears of each bit
    configure(12'h053, 12'h001, random_threshold());
    write_register(IRQ_ENABLE, 32'h0);
    fill_frame(FILL_RANDOM);
    push_frame(2, 1);
    write_ctrl(1'b1, 1'b0);
    while (frames_aborted < 1 && core_cycle < watchdog_limit) @(negedge core_clk);
    cycles(20);
    read_register(IRQ_STATUS, value);
    write_register(IRQ_ENABLE, 32'h2);
    cycles(10);
    write_register(IRQ_ENABLE, 32'h1);
    cycles(10);
    write_register(IRQ_ENABLE, 32'h3);
    write_register(IRQ_STATUS, 32'h1);
    write_register(IRQ_STATUS, 32'h2, 4'b1110);
    read_register(IRQ_STATUS, value);
    if (value[1] !== 1'b1) fail("FRAME_ERROR cleared by a write that did not name it");
    write_register(IRQ_STATUS, 32'h2);
    read_register(IRQ_STATUS, value);

    // A clear at each axi edge around a FRAME_ERROR set
    for (int offset = -3; offset <= 3; offset++) begin
      first = arm_edges.size();
      write_ctrl(1'b1, 1'b0);
      wait_arms(first + 1);
      cycles(10);
      read_register(STATUS, value);
      @(negedge core_clk);
      base   = next_axi_edge(core_cycle + 4);
      seen   = base + 10;
      fork
        begin
          wait_until(base + 6 + 2 * offset);
          void'(queue_write(IRQ_STATUS, 32'h2));
        end
        begin
          wait_until(base + 8);
          source_beats.push_back('{last: 1'b1, data: frame[0]});
        end
      join
      wait_writes(writes_issued);
      cycles(10);
      read_register(IRQ_STATUS, value);
      if (abort_edges[abort_edges.size() - 1] != base + 9 || commits[commits.size() - 1].cycle != seen + 2 * offset)
        fail("the FRAME_ERROR clear did not meet the set as planned");
      if (value[1] !== (offset <= 0)) fail($sformatf("FRAME_ERROR after a clear at offset %0d reads %b", offset, value[1]));
      if (value[1]) write_register(IRQ_STATUS, 32'h2);
    end

    // START while busy, twice, then clears meeting DONE at its edge and one edge later
    configure(12'h053, 12'h001, random_threshold());
    write_register(IRQ_ENABLE, 32'h1);
    fill_frame(FILL_SPARSE);
    push_normal_frame();
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    first = arm_edges.size();
    dwell = dwells_captured;
    for (int offset = 0; offset < 2; offset++) begin
      stall_dwell  = dwell + offset;
      stall_bin    = BINS - 2;
      stall_length = 1_000_000;
      if (offset == 0) begin
        write_ctrl(1'b1, 1'b0);
        wait_captured(dwells_captured + 1);
        cycles(200);
        write_ctrl(1'b1, 1'b0);
        write_ctrl(1'b1, 1'b0);
        read_register(STATUS, value);
        if (value[3] !== 1'b1) fail("PENDING does not read 1 after a START while busy");
      end
      while (!(expected_results.size() == 1 && m_axis_tvalid === 1'b1) && core_cycle < watchdog_limit)
        @(negedge core_clk);
      @(negedge core_clk);
      base        = next_axi_edge(core_cycle + 4);
      accept      = base + 9;
      seen        = base + 10;
      stall_until = accept;
      fork
        begin
          wait_until(seen + 2 * offset - 4);
          void'(queue_write(IRQ_STATUS, 32'h1));
        end
        begin
          wait_until(seen + 2 * offset - 2);
          void'(queue_read(DWELL_COUNT));
        end
      join
      wait_writes(writes_issued);
      wait_reads(reads_issued);
      read_accept = last_ar_accept;
      stall_dwell = -1;
      cycles(10);
      read_register(IRQ_STATUS, value);
      if (tlast_edges[tlast_edges.size() - 1] != accept || read_accept != seen + 2 * offset ||
          commits[commits.size() - 1].cycle != seen + 2 * offset)
        fail($sformatf("the DONE clear and read did not meet the set as planned: accept %0d (%0d), read %0d, clear %0d (%0d)",
                       tlast_edges[tlast_edges.size() - 1], accept, read_accept, commits[commits.size() - 1].cycle,
                       seen + 2 * offset));
      if (value[0] !== (offset == 0)) fail($sformatf("DONE after a clear at offset %0d reads %b", offset, value[0]));
      if (value[0]) write_register(IRQ_STATUS, 32'h1);
      read_summary();
    end
    cycles(passes * 520 + 500);
    if (arm_edges.size() != first + 2) fail($sformatf("%0d arms for two STARTs of one dwell and one while busy",
                                                      arm_edges.size() - first));
    read_all_registers();

    // Code writes one axi edge before a re-arm after an early TLAST, and at its edge
    write_register(IRQ_ENABLE, 32'h0);
    for (int code = 0; code < 4; code++) begin
      configure(12'h053, 12'h001, random_threshold());
      fill_frame(FILL_RANDOM);
      first = arm_edges.size();
      write_ctrl(1'b1, 1'b1);
      wait_arms(first + 1);
      cycles(10);
      @(negedge core_clk);
      base = next_axi_edge(core_cycle + 4);
      fork
        begin
          wait_until(base + 4 + 2 * (code % 2));
          void'(queue_write(code < 2 ? CODE_TAPS : CODE_SEED, code < 2 ? 32'h0000_08e1 : 32'h0000_0b5a));
        end
        begin
          wait_until(base + 8);
          source_beats.push_back('{last: 1'b1, data: frame[0]});
        end
      join
      wait_writes(writes_issued);
      wait_arms(first + 2);
      if (arm_edges[first + 1] != base + 10 || commits[commits.size() - 1].cycle != base + 8 + 2 * (code % 2))
        fail($sformatf("the code write did not meet the re-arm as planned: arm %0d (%0d), commit %0d (%0d)",
                       arm_edges[first + 1], base + 10, commits[commits.size() - 1].cycle, base + 8 + 2 * (code % 2)));
      push_normal_frame();
      wait_beats(first + 2, 48);
      write_ctrl(1'b0, 1'b0);
      wait_dwells(dwells_delivered + 1);
    end

    // CONTINUOUS cleared at the edge of an early TLAST, and one axi edge before it
    for (int step = 0; step < 2; step++) begin
      first = arm_edges.size();
      write_ctrl(1'b1, 1'b1);
      wait_arms(first + 1);
      cycles(10);
      @(negedge core_clk);
      base = next_axi_edge(core_cycle + 4);
      fork
        begin
          wait_until(base + 4 - 2 * step);
          void'(queue_write(CTRL, 32'h0));
        end
        begin
          wait_until(base + 7);
          source_beats.push_back('{last: 1'b1, data: frame[0]});
        end
      join
      wait_writes(writes_issued);
      cycles(20);
      if (abort_edges[abort_edges.size() - 1] != base + 8 || commits[commits.size() - 1].cycle != base + 8 - 2 * step)
        fail("the CONTINUOUS clear did not meet the early TLAST as planned");
      if (arm_edges.size() != first + 2 - step)
        fail($sformatf("%0d arms after a CONTINUOUS clear %0d axi edges before an early TLAST, %0d expected",
                       arm_edges.size() - first, step, 2 - step));
      if (step == 0) begin
        fill_frame(FILL_MIXED);
        push_normal_frame();
        wait_dwells(dwells_delivered + 1);
        cycles(passes * 520);
        if (arm_edges.size() != first + 2) fail("the core armed again after CONTINUOUS was cleared");
      end
    end
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: start_reset
  // ==========================================================================

  task automatic run_start_reset();
    logic [31:0] value;
    longint      commit;
    longint      low_edge;
    int          arms;
    int          expected;
    power_up();
    watchdog_limit = core_cycle + 6 * dwell_estimate;
    check_reference("target");
    configure(12'h053, 12'h001, 32'(largest_magnitude() - 22'd1));
    load_case("target");
    push_normal_frame();

    // START during a core reset: exactly one dwell after it
    @(negedge core_clk);
    set_core_reset(1'b0);
    low_edge = core_cycle;
    cycles(6);
    write_ctrl(1'b1, 1'b0);
    read_register(STATUS, value);
    if (value[3:2] !== 2'b11) fail("STATUS does not show CORE_RESET and PENDING after a START during the reset");
    if (core_cycle >= low_edge + 40) fail("the core reset lasted longer than planned");
    wait_until(low_edge + 40);
    set_core_reset(1'b1);
    wait_arms(1);
    if (arm_edges[0] != low_edge + 42) fail($sformatf("core armed at cycle %0d, not at %0d", arm_edges[0], low_edge + 42));
    wait_dwells(1);
    cycles(passes * 520);
    if (arm_edges.size() != 1) fail("more than one dwell after one START during a core reset");

    // START in the first cycle after a core reset
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    @(negedge core_clk);
    set_core_reset(1'b0);
    cycles(8);
    set_core_reset(1'b1);
    low_edge = core_cycle;
    wait_until(low_edge + 1);
    commit = commit_if_queued_now();
    void'(queue_write(CTRL, 32'h1));
    wait_arms(2);
    if (arm_edges[1] != commit + 1) fail($sformatf("core armed at cycle %0d, not at %0d", arm_edges[1], commit + 1));
    wait_beats(2, 16);
    reset_at(0, core_cycle + 1);
    cycles(300);
    if (arm_edges.size() != 2) fail("more than one dwell after one START after a core reset");
    restart_stream();

    // A core reset at each cycle around the acknowledge of a START
    note("START during and after a core reset done");
    for (int offset = -6; offset <= 8; offset++) begin
      fill_frame(FILL_RANDOM);
      push_normal_frame();
      @(negedge core_clk);
      commit   = next_axi_edge(core_cycle + 12) + 4;
      low_edge = commit + offset;
      fork
        begin
          wait_until(commit - 4);
          void'(queue_write(CTRL, 32'h1));
        end
        reset_at(0, low_edge);
      join
      arms = arm_edges.size();
      cycles(20);
      expected = next_axi_edge(low_edge + 2) <= commit ? 1 : 0;
      if (arm_edges.size() - arms != expected)
        fail($sformatf("core reset at offset %0d from the START commit: %0d dwells after it, %0d expected",
                       offset, arm_edges.size() - arms, expected));
      read_register(STATUS, value);
      settle(1'b0);
    end

    // One START, one dwell
    note("core reset sweep around the acknowledge done");
    fill_frame(FILL_MIXED);
    push_normal_frame();
    arms = arm_edges.size();
    write_ctrl(1'b1, 1'b0);
    wait_dwells(dwells_delivered + 1);
    cycles(passes * 520);
    if (arm_edges.size() != arms + 1) fail("one START gave more than one dwell");
    read_all_registers();
  endtask

  // ==========================================================================
  // Detection flag: shared pieces
  // ==========================================================================

  bit powered = 1'b0;

  // The first run of a simulation powers up, and each later one starts from both resets
  task automatic begin_run();
    if (!powered) begin
      power_up();
      powered = 1'b1;
    end else begin
      wait_quiet();
      reset_at(2, core_cycle + 1);
      cycles(20);
      restart_stream();
      read_all_registers();
    end
  endtask

  task automatic end_run();
    source_gap_percent = 0;
    sink_drop_percent  = 0;
    stall_dwell        = -1;
  endtask

  // DETECT of every word of a dwell against a threshold, judged from the word's own MAG
  function automatic int detect_check(input int dwell, input logic [21:0] threshold, input string what);
    logic [31:0] word;
    int          detected;
    int          wrong;
    detected = 0;
    wrong    = 0;
    for (int r = 0; r < BINS; r++) begin
      if (!words_received.exists(BINS * dwell + r)) begin
        fail($sformatf("%s: bin %0d of dwell %0d was never received", what, r, dwell));
        return -1;
      end
      word = words_received[BINS * dwell + r];
      detected += int'(word[25]);
      if (word[25] !== (word[21:0] > threshold)) begin
        if (wrong == 0)
          fail($sformatf("%s: dwell %0d bin %0d has MAG %06h and DETECT %b at threshold %06h", what, dwell, r,
                         word[21:0], word[25], threshold));
        wrong++;
      end
    end
    if (wrong > 1) fail($sformatf("%s: %0d words of dwell %0d have the wrong DETECT", what, wrong, dwell));
    note($sformatf("%s: dwell %0d at threshold %06h, %0d of 256 words detected", what, dwell, threshold, detected));
    return detected;
  endfunction

  // A check is only worth its dwell when the two thresholds give some word of it different flags
  function automatic void must_separate(input int dwell, input logic [21:0] right, input logic [21:0] wrong,
                                        input string what);
    logic [31:0] word;
    for (int r = 0; r < BINS; r++) begin
      if (words_received.exists(BINS * dwell + r)) begin
        word = words_received[BINS * dwell + r];
        if ((word[21:0] > right) != (word[21:0] > wrong)) return;
      end
    end
    fail($sformatf("%s: thresholds %06h and %06h give dwell %0d the same flags", what, right, wrong, dwell));
  endfunction

  function automatic int words_at(input int dwell, input logic [21:0] magnitude);
    int count;
    count = 0;
    for (int r = 0; r < BINS; r++) begin
      if (words_received.exists(BINS * dwell + r) && words_received[BINS * dwell + r][21:0] == magnitude) count++;
    end
    return count;
  endfunction

  task automatic expect_threshold(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(THRESHOLD, value);
    if (value !== expected) fail($sformatf("%s: THRESHOLD reads %08h, expected %08h", what, value, expected));
  endtask

  // A THRESHOLD read and write presented together in the first cycle after
  // the reset that ended at edge leave. The read is accepted with the write's
  // address and data, one axi edge before the commit, so it returns the value
  // left by the reset.
  task automatic first_access(input longint leave, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [31:0] value_left, input logic [31:0] value_written, input string what);
    longint present;
    int     reads;
    int     writes;
    present = next_axi_edge(leave);
    wait_until(present - 1);
    if (core_cycle != present - 1) fail($sformatf("%s: too late for the first cycle after the reset", what));
    reads  = queue_read(THRESHOLD);
    writes = queue_write(THRESHOLD, data, strobe);
    wait_reads(reads);
    wait_writes(writes);
    if (last_ar_accept != present + 2 || last_aw_accept != present + 2 || last_w_accept != present + 2)
      fail($sformatf("%s: THRESHOLD read and write accepted at edges %0d, %0d and %0d, not %0d", what, last_ar_accept,
                     last_aw_accept, last_w_accept, present + 2));
    if (reads_done >= reads && read_values[reads - 1] !== value_left)
      fail($sformatf("%s: THRESHOLD reads %08h in the first cycle, expected %08h", what, read_values[reads - 1], value_left));
    expect_threshold(value_written, what);
  endtask

  // ==========================================================================
  // Run: threshold_register
  // ==========================================================================

  task automatic run_threshold_register();
    logic [31:0] pattern;
    logic [31:0] fill;
    logic [31:0] written;
    logic [31:0] lanes;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      commit;
    int          writes;
    int          reads;
    begin_run();
    watchdog_limit = core_cycle + 100_000;
    expect_threshold(32'(THRESHOLD_RESET), "reset value");

    // Every strobe pattern into zeros and into ones, with bits [31:22] never stored
    pattern = 32'ha5c3_5a96;
    for (int ones = 0; ones < 2; ones++) begin
      fill    = ones ? 32'hffff_ffff : 32'h0;
      written = ones ? ~pattern : pattern;
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_register(THRESHOLD, fill);
        write_register(THRESHOLD, written, 4'(strobe));
        lanes = byte_mask(4'(strobe)) & 32'h003f_ffff;
        expect_threshold(((fill & ~lanes) | (written & lanes)) & 32'h003f_ffff,
                         $sformatf("strobe %04b over %08h", 4'(strobe), fill));
      end
    end

    // Address bits [1:0]
    write_register(THRESHOLD | 8'h3, 32'h0012_3456);
    read_register(THRESHOLD | 8'h1, value);
    if (value !== 32'h0012_3456) fail($sformatf("THRESHOLD at offset 0x23 and 0x21 reads %08h", value));

    // Read accepted one axi edge before, at and one after the commit edge
    for (int lag = 0; lag < 3; lag++) begin
      read_register(THRESHOLD, old_value);
      new_value = {10'd0, 22'(test_random.word())};
      @(negedge core_clk);
      writes = queue_write(THRESHOLD, new_value);
      reads  = queue_read(THRESHOLD, lag);
      wait_writes(writes);
      wait_reads(reads);
      commit = commits[commits.size() - 1].cycle;
      if (last_ar_accept != commit + 2 * (lag - 1))
        fail($sformatf("read accepted at edge %0d, not %0d from the commit at %0d", last_ar_accept,
                       commit + 2 * (lag - 1), commit));
      value = read_values[reads - 1];
      if (value !== (lag == 2 ? new_value : old_value))
        fail($sformatf("read accepted %0d axi edges from the commit returns %08h, expected %08h", lag - 1, value,
                       lag == 2 ? new_value : old_value));
    end

    // An AXI reset entering at the commit edge loses the write
    write_register(THRESHOLD, 32'h0000_1234);
    @(negedge core_clk);
    if (!is_axi_edge(core_cycle)) @(negedge core_clk);
    commit = commit_if_queued_now();
    void'(queue_write(THRESHOLD, 32'h0000_5678));
    wait_until(commit - 2);
    set_axi_reset(1'b0);
    if (axi_reset_enter[axi_reset_enter.size() - 1] != commit)
      fail($sformatf("the register block enters reset at edge %0d, not at the commit edge %0d",
                     axi_reset_enter[axi_reset_enter.size() - 1], commit));
    while (next_axi_edge(core_cycle) < axi_low_first + 8) @(negedge core_clk);
    set_axi_reset(1'b1);
    wait_until(axi_high_first + 3);
    expect_threshold(32'(THRESHOLD_RESET), "AXI reset at the commit edge");
    end_run();
  endtask

  // ==========================================================================
  // Run: threshold_edges
  // ==========================================================================

  task automatic run_threshold_edges();
    logic [11:0] taps       [5];
    logic [11:0] seeds      [5];
    logic [21:0] thresholds [5];
    logic [21:0] middle;
    string       names      [5] = '{"reset value", "one below MAG", "at MAG", "one above MAG", "zero"};
    int          base;
    int          first;
    int          delivered;
    int          detected;
    begin_run();
    watchdog_limit = core_cycle + 8 * dwell_estimate;
    first     = dwells_captured;
    delivered = dwells_delivered;

    // One MAG of the case, with the threshold just below, at and just above it
    check_reference("extreme_positive");
    middle = middle_magnitude();
    thresholds[0] = THRESHOLD_RESET;
    thresholds[1] = middle - 22'd1;
    thresholds[2] = middle;
    thresholds[3] = middle + 22'd1;
    for (int d = 0; d < 4; d++) begin
      taps[d]  = case_config[0];
      seeds[d] = case_config[1];
      push_normal_frame();
    end

    // Zero threshold on words of MAG 0 and one of 134
    check_reference("impulse");
    taps[4]       = case_config[0];
    seeds[4]      = case_config[1];
    thresholds[4] = 22'd0;
    push_normal_frame();

    // The first dwell keeps the reset value, and each later threshold is written during the capture before it
    expect_threshold(32'(THRESHOLD_RESET), "before the first dwell");
    base = arm_edges.size();
    write_register(CODE_TAPS, 32'(taps[0]));
    write_register(CODE_SEED, 32'(seeds[0]));
    write_ctrl(1'b1, 1'b1);
    for (int d = 1; d < 5; d++) begin
      wait_beats(base + d, 48);
      configure(taps[d], seeds[d], 32'(thresholds[d]));
    end
    wait_beats(base + 5, 48);
    write_ctrl(1'b0, 1'b0);
    wait_dwells(delivered + 5);

    for (int d = 0; d < 5; d++) begin
      detected = detect_check(first + d, thresholds[d], names[d]);
      if (d == 0 && detected != 0) fail($sformatf("%0d words detected at the reset value", detected));
      if (d == 4 && detected != 1) fail($sformatf("%0d words of the impulse detected at threshold 0, 1 expected", detected));
    end
    if (words_at(first + 1, middle) == 0) fail($sformatf("no word of MAG %06h to test the edges with", middle));
    note($sformatf("%0d words at MAG %06h, the threshold edge", words_at(first + 1, middle), middle));
    end_run();
  endtask

  // ==========================================================================
  // Run: threshold_arm
  // ==========================================================================

  // The re-arm after an early TLAST in continuous mode falls at the edge after
  // the TLAST beat, so it can be placed on an axi edge. A START arms at the
  // core edge after its commit, where no other write can commit.
  task automatic run_threshold_arm();
    string       places [3] = '{"one axi edge before the arm", "at the arming edge", "one axi edge after the arm"};
    logic [21:0] old_value;
    logic [21:0] new_value;
    logic [21:0] used;
    longint      base;
    int          first;
    int          dwell;
    begin_run();
    watchdog_limit = core_cycle + 6 * dwell_estimate;
    check_reference("target");
    old_value = 22'd0;
    new_value = middle_magnitude();
    write_register(CODE_TAPS, 32'(case_config[0]));
    write_register(CODE_SEED, 32'(case_config[1]));

    for (int place = 0; place < 3; place++) begin
      write_register(THRESHOLD, 32'(old_value));
      first = arm_edges.size();
      dwell = dwells_captured;
      write_ctrl(1'b1, 1'b1);
      wait_arms(first + 1);
      cycles(10);
      @(negedge core_clk);
      base = next_axi_edge(core_cycle + 4);
      fork
        begin
          wait_until(base + 4 + 2 * place);
          void'(queue_write(THRESHOLD, 32'(new_value)));
        end
        begin
          wait_until(base + 8);
          source_beats.push_back('{last: 1'b1, data: frame[0]});
        end
      join
      wait_writes(writes_issued);
      wait_arms(first + 2);
      if (arm_edges[first + 1] != base + 10 || commits[commits.size() - 1].cycle != base + 8 + 2 * place)
        fail($sformatf("the THRESHOLD write did not meet the re-arm as planned: arm %0d (%0d), commit %0d (%0d)",
                       arm_edges[first + 1], base + 10, commits[commits.size() - 1].cycle, base + 8 + 2 * place));
      push_normal_frame();
      wait_beats(first + 2, 48);
      write_ctrl(1'b0, 1'b0);
      wait_dwells(dwells_delivered + 1);
      used = place == 0 ? new_value : old_value;
      void'(detect_check(dwell, used, $sformatf("write committing %s", places[place])));
      must_separate(dwell, used, place == 0 ? old_value : new_value, places[place]);
    end

    // The write after the arm applies from the next one
    dwell = dwells_captured;
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_dwells(dwells_delivered + 1);
    void'(detect_check(dwell, new_value, "next arm after the late write"));
    end_run();
  endtask

  // ==========================================================================
  // Run: threshold_continuous
  // ==========================================================================

  task automatic run_threshold_continuous();
    string       names      [3] = '{"random_2", "target", "default_config"};
    logic [11:0] taps       [] = new [3];
    logic [11:0] seeds      [] = new [3];
    logic [31:0] thresholds [] = new [3];
    int          first;
    int          delivered;
    int          late;
    begin_run();
    watchdog_limit = core_cycle + 6 * dwell_estimate;
    first     = dwells_captured;
    delivered = dwells_delivered;
    for (int d = 0; d < 3; d++) begin
      check_reference(names[d]);
      taps[d]  = case_config[0];
      seeds[d] = case_config[1];
      push_normal_frame();
    end
    thresholds[0] = 32'h0;
    thresholds[1] = 32'(THRESHOLD_RESET);
    thresholds[2] = 32'(middle_magnitude());

    // The last pass of dwell 0 waits in the FIFO with the first pass of dwell
    // 1 behind it. Dwell 1 stalls from its fourth pass before the end, so that
    // its last 32 words leave after dwell 2 has armed.
    sink_drop_percent = 20;
    sink_burst_limit  = 12;
    stall_dwell       = first;
    stall_bin         = BINS - lags - 1;
    stall_length      = 3000;
    fork
      stream_dwells(3, taps, seeds, thresholds);
    join_none
    wait_dwells(delivered + 1);
    stall_dwell  = first + 1;
    stall_bin    = BINS - 4 * lags - 1;
    stall_length = 2100;
    wait_dwells(delivered + 3);
    end_run();

    for (int d = 0; d < 3; d++) void'(detect_check(first + d, 22'(thresholds[d]), $sformatf("continuous dwell %0d", d)));
    for (int d = 0; d < 2; d++) begin
      late = late_words.exists(first + d) ? late_words[first + d] : 0;
      if (late < (d == 0 ? lags : 3 * lags)) fail($sformatf("only %0d words of dwell %0d left after the next dwell armed", late, d));
      else note($sformatf("%0d words of dwell %0d left after the next dwell armed", late, d));
    end
    if (!valid_after_tlast.exists(first) || !valid_after_tlast[first])
      fail("no word of dwell 1 was waiting behind the TLAST of dwell 0");
  endtask

  // ==========================================================================
  // Run: threshold_reset
  // ==========================================================================

  task automatic run_threshold_reset();
    logic [21:0] middle;
    logic [21:0] high;
    logic [11:0] case_taps;
    logic [11:0] case_seed;
    longint      leave;
    int          dwell;
    begin_run();
    watchdog_limit = core_cycle + 7 * dwell_estimate;

    // Core reset alone while words are sent: THRESHOLD stays as written
    check_reference("random_3");
    middle = middle_magnitude();
    configure(case_config[0], case_config[1], 32'h0);
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_captured(dwells_captured + 1);
    while (expected_results.size() > BINS - 100 && core_cycle < watchdog_limit) @(negedge core_clk);
    reset_at(0, core_cycle + 1);
    leave = core_reset_leave[core_reset_leave.size() - 1];
    first_access(leave, 32'(middle), 4'hf, 32'h0, 32'(middle), "core reset");

    // AXI reset alone in the next dwell's correlation, before its first word.
    // The dwell keeps its own copy, and THRESHOLD returns to the reset value.
    dwell = dwells_captured;
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_captured(dwell + 1);
    cycles(300);
    if (expected_results.size() != BINS) fail("a word left before the AXI reset was planned");
    reset_at(1, core_cycle + 1);
    leave = axi_reset_leave[axi_reset_leave.size() - 1];
    first_access(leave, 32'h003f_0000, 4'hf, 32'(THRESHOLD_RESET), 32'h003f_0000, "AXI reset");

    // The next dwell is pending while this one runs, and both resets meet its slowed capture
    source_gap_percent = 75;
    fill_frame(FILL_RANDOM);
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_dwells(dwells_delivered + 1);
    void'(detect_check(dwell, middle, "dwell through the AXI reset"));
    must_separate(dwell, middle, THRESHOLD_RESET, "dwell through the AXI reset");
    if (capture_state != CAPTURE_ARMED) fail("the dwell after the AXI reset is not capturing");
    source_gap_percent = 0;
    reset_at(2, core_cycle + 1);
    leave = core_reset_leave[core_reset_leave.size() - 1];
    if (axi_reset_leave[axi_reset_leave.size() - 1] > leave) leave = axi_reset_leave[axi_reset_leave.size() - 1];

    // Only byte lane 2 is written after both, so lanes 0 and 1 keep their reset value
    check_reference("extreme_positive");
    case_taps = case_config[0];
    case_seed = case_config[1];
    high      = middle_magnitude() & 22'h3f_0000;
    first_access(leave, 32'(high), 4'b0100, 32'(THRESHOLD_RESET), 32'(high | 22'h00_ffff), "both resets");
    restart_stream();
    write_register(CODE_TAPS, 32'(case_taps));
    write_register(CODE_SEED, 32'(case_seed));
    dwell = dwells_captured;
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
    wait_dwells(dwells_delivered + 1);
    void'(detect_check(dwell, high | 22'h00_ffff, "dwell after both resets"));
    must_separate(dwell, high | 22'h00_ffff, high, "dwell after both resets");
    must_separate(dwell, high | 22'h00_ffff, THRESHOLD_RESET, "dwell after both resets");
    end_run();
  endtask

  // ==========================================================================
  // Run: threshold, the five detection runs in one simulation
  // ==========================================================================

  task automatic run_threshold();
    run_threshold_register();
    run_threshold_edges();
    run_threshold_arm();
    run_threshold_continuous();
    run_threshold_reset();
  endtask

  // ==========================================================================
  // STATUS.DETECTED: shared pieces
  // ==========================================================================

  // One dwell of a case at the given threshold, started alone
  task automatic start_case(input string name, input logic [21:0] threshold);
    check_reference(name);
    configure(case_config[0], case_config[1], 32'(threshold));
    push_normal_frame();
    write_ctrl(1'b1, 1'b0);
  endtask

  task automatic expect_detected(input bit expected, input string what);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[4] !== expected) fail($sformatf("%s: DETECTED reads %b, expected %b", what, value[4], expected));
    else note($sformatf("%s: DETECTED reads %b", what, value[4]));
  endtask

  // Bin 255 of the dwell under way presented and held by the sink
  task automatic hold_last_word();
    stall_dwell  = dwells_captured;
    stall_bin    = BINS - 2;
    stall_length = 1_000_000;
  endtask

  task automatic wait_last_word();
    longint limit;
    limit = core_cycle + 2 * dwell_estimate;
    while (!(expected_results.size() == 1 && m_axis_tvalid === 1'b1) && core_cycle < limit) @(negedge core_clk);
    if (expected_results.size() != 1 || m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1)
      fail("bin 255 is not waiting on the result stream");
  endtask

  // Releases the held bin 255 at edge accept alone, then stalls again
  task automatic release_last_word(input longint accept, input int after);
    int delivered;
    delivered   = dwells_delivered;
    stall_until = accept;
    wait_until(accept);
    sink_hold = 1'b1;
    wait_until(accept + 1);
    if (dwells_delivered != delivered + 1 || tlast_edges[tlast_edges.size() - 1] != accept)
      fail($sformatf("bin 255 was not accepted at edge %0d as planned", accept));
    stall_dwell = -1;
    cycles(after);
    sink_hold = 1'b0;
  endtask

  // The one word of a dwell that detects
  function automatic void expect_only_bin(input int dwell, input int bin, input string what);
    int count;
    int found;
    count = 0;
    found = -1;
    for (int r = 0; r < BINS; r++) begin
      if (words_received.exists(BINS * dwell + r) && words_received[BINS * dwell + r][25] === 1'b1) begin
        count++;
        found = r;
      end
    end
    if (count != 1 || found != bin)
      fail($sformatf("%s: %0d words of dwell %0d detect (last in bin %0d), bin %0d alone expected", what, count,
                     dwell, found, bin));
  endfunction

  // ==========================================================================
  // Run: detected_dwells
  // ==========================================================================

  task automatic run_detected_dwells();
    string       names      [6] = '{"target", "random_2", "impulse_first", "zero", "impulse", "impulse"};
    logic [21:0] thresholds [6] = '{22'h00_2710, THRESHOLD_RESET, 22'd0, 22'd0, 22'd0, THRESHOLD_RESET};
    bit          expected   [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    bit          previous;
    int          dwell;
    begin_run();
    watchdog_limit = core_cycle + 8 * dwell_estimate;
    expect_detected(1'b0, "after both resets");
    previous = 1'b0;

    // Each summary differs from the one before, and the middle of a dwell still shows the one before
    for (int d = 0; d < 6; d++) begin
      dwell = dwells_captured;
      start_case(names[d], thresholds[d]);
      wait_captured(dwell + 1);
      while (expected_results.size() > BINS / 2 && core_cycle < watchdog_limit) @(negedge core_clk);
      expect_detected(previous, $sformatf("%s in mid-stream", names[d]));
      wait_dwells(dwells_delivered + 1);
      expect_detected(expected[d], $sformatf("%s at threshold %06h", names[d], thresholds[d]));
      previous = expected[d];
    end
    expect_only_bin(dwell - 3, 0, "impulse_first");
    expect_only_bin(dwell - 1, BINS - 1, "impulse");
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_stall
  // ==========================================================================

  task automatic run_detected_stall();
    string       names      [3] = '{"impulse", "random_2", "impulse_first"};
    logic [21:0] thresholds [3] = '{22'd0, THRESHOLD_RESET, 22'd0};
    bit          expected   [3] = '{1'b1, 1'b0, 1'b1};
    bit          previous;
    longint      accept;
    begin_run();
    watchdog_limit = core_cycle + 6 * dwell_estimate;
    previous = 1'b0;

    // Bin 255 held for 60 cycles and accepted in a single ready cycle, with random drops before it
    for (int d = 0; d < 3; d++) begin
      sink_drop_percent = 25;
      sink_burst_limit  = 10;
      hold_last_word();
      start_case(names[d], thresholds[d]);
      wait_last_word();
      sink_drop_percent = 0;
      cycles(20);
      expect_detected(previous, $sformatf("%s with bin 255 held", names[d]));
      cycles(20);
      if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1) fail("bin 255 did not stay on the result stream");
      @(negedge core_clk);
      accept = core_cycle + 3;
      fork
        release_last_word(accept, 40);
        begin
          wait_until(accept + 4);
          expect_detected(expected[d], $sformatf("%s, stalled again after bin 255", names[d]));
        end
      join
      wait_quiet();
      expect_detected(expected[d], names[d]);
      previous = expected[d];
    end
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_continuous
  // ==========================================================================

  task automatic run_detected_continuous();
    string       names      [5] = '{"random_2", "impulse_first", "target", "impulse", "random_1"};
    logic [11:0] taps       [] = new [5];
    logic [11:0] seeds      [] = new [5];
    logic [31:0] thresholds [] = new [5];
    bit          expected   [5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    int          first;
    int          delivered;
    begin_run();
    watchdog_limit = core_cycle + 8 * dwell_estimate;
    first     = dwells_captured;
    delivered = dwells_delivered;
    for (int d = 0; d < 5; d++) begin
      check_reference(names[d]);
      taps[d]       = case_config[0];
      seeds[d]      = case_config[1];
      thresholds[d] = expected[d] ? 32'h0 : 32'(THRESHOLD_RESET);
      push_normal_frame();
    end

    // Each dwell's last pass waits in the FIFO with the next dwell's first
    // pass behind it, so the next dwell's bin 0 follows the TLAST at once.
    sink_drop_percent = 10;
    sink_burst_limit  = 8;
    stall_bin         = BINS - lags - 1;
    stall_length      = 3000;
    stall_dwell       = first;
    fork
      stream_dwells(5, taps, seeds, thresholds);
    join_none
    for (int d = 0; d < 5; d++) begin
      wait_dwells(delivered + d + 1);
      stall_dwell = first + d + 1;
      expect_detected(expected[d], $sformatf("continuous dwell %0d (%s)", d, names[d]));
    end
    end_run();
    for (int d = 0; d < 4; d++) begin
      if (!valid_after_tlast.exists(first + d) || !valid_after_tlast[first + d])
        fail($sformatf("no word of dwell %0d was waiting behind the TLAST of dwell %0d", d + 1, d));
    end
    expect_only_bin(first + 1, 0, "impulse_first");
    expect_only_bin(first + 3, BINS - 1, "impulse");
  endtask

  // ==========================================================================
  // Run: detected_reset_core
  // ==========================================================================

  task automatic run_detected_reset_core();
    int     dwell;
    int     delivered;
    int     lost;
    longint low_edge;
    begin_run();
    watchdog_limit = core_cycle + 8 * dwell_estimate;

    start_case("target", 22'h00_2710);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "target");

    // Reset after bin 0 of impulse_first set the running flag, with a read inside the reset
    dwell = dwells_captured;
    start_case("impulse_first", 22'd0);
    wait_captured(dwell + 1);
    while (expected_results.size() > BINS - 100 && core_cycle < watchdog_limit) @(negedge core_clk);
    delivered = dwells_delivered;
    lost      = dwells_lost;
    @(negedge core_clk);
    set_core_reset(1'b0);
    low_edge = core_cycle;
    cycles(4);
    expect_detected(1'b0, "during a core reset");
    wait_until(low_edge + 30);
    set_core_reset(1'b1);
    cycles(4);
    expect_detected(1'b0, "dwell cut by a core reset");
    if (dwells_delivered != delivered || dwells_lost != lost + 1)
      fail("the core reset did not cut the dwell as planned");

    // The cut dwell leaves no running flag
    start_case("random_2", THRESHOLD_RESET);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b0, "random_2 after the cut dwell");
    start_case("target", 22'h00_2710);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "target");

    // Reset while the detecting bin 255 waits: no summary, and none later
    delivered = dwells_delivered;
    hold_last_word();
    start_case("impulse", 22'd0);
    wait_last_word();
    reset_at(0, core_cycle + 1);
    stall_dwell = -1;
    stall_until = core_cycle;
    cycles(4);
    expect_detected(1'b0, "impulse cut while bin 255 waits");
    if (dwells_delivered != delivered) fail("bin 255 was accepted although the core reset cut the dwell");
    cycles(100);
    expect_detected(1'b0, "impulse cut while bin 255 waits, later");

    // A reset while idle
    start_case("impulse", 22'd0);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "impulse");
    reset_at(0, core_cycle + 1);
    expect_detected(1'b0, "core reset while idle");
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_reset_axi
  // ==========================================================================

  task automatic run_detected_reset_axi();
    int dwell;
    begin_run();
    watchdog_limit = core_cycle + 8 * dwell_estimate;

    start_case("target", 22'h00_2710);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "target");
    reset_at(1, core_cycle + 1);
    expect_detected(1'b1, "AXI reset while idle");
    start_case("random_2", THRESHOLD_RESET);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b0, "random_2");

    // Reset after bin 0 of impulse_first set the running flag
    dwell = dwells_captured;
    start_case("impulse_first", 22'd0);
    wait_captured(dwell + 1);
    while (expected_results.size() > BINS - 100 && core_cycle < watchdog_limit) @(negedge core_clk);
    reset_at(1, core_cycle + 1);
    expect_detected(1'b0, "impulse_first in mid-stream after an AXI reset");
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "impulse_first through an AXI reset");
    reset_at(1, core_cycle + 1);
    expect_detected(1'b1, "AXI reset while idle");
    start_case("random_2", THRESHOLD_RESET);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b0, "random_2");

    // Reset while the detecting bin 255 waits
    hold_last_word();
    start_case("impulse", 22'd0);
    wait_last_word();
    reset_at(1, core_cycle + 1);
    cycles(10);
    @(negedge core_clk);
    release_last_word(core_cycle + 3, 0);
    wait_quiet();
    expect_detected(1'b1, "impulse with an AXI reset while bin 255 waits");
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_read_edge
  // ==========================================================================

  // A STATUS read accepted at edge read_edge returns DETECTED as it stood
  // before that edge, so bin 255 accepted at the same edge is not yet seen.
  task automatic run_detected_read_edge();
    int          offsets [5] = '{2, 1, 0, -1, -2};
    logic [31:0] value;
    bit          previous;
    bit          summary_next;
    bit          expected;
    longint      read_edge;
    longint      accept;
    int          reads;
    begin_run();
    watchdog_limit = core_cycle + 7 * dwell_estimate;
    previous = 1'b0;
    for (int k = 0; k < 5; k++) begin
      summary_next = k % 2 == 0;
      hold_last_word();
      start_case("impulse", summary_next ? 22'd0 : THRESHOLD_RESET);
      wait_last_word();
      cycles(10);
      @(negedge core_clk);
      read_edge = next_axi_edge(core_cycle + 4) + 6;
      accept    = read_edge + offsets[k];
      fork
        release_last_word(accept, 0);
        begin
          wait_until(read_edge - 2);
          reads = queue_read(STATUS);
        end
      join
      wait_reads(reads);
      if (last_ar_accept != read_edge) fail($sformatf("STATUS read accepted at edge %0d, not %0d", last_ar_accept, read_edge));
      value    = read_values[reads - 1];
      expected = offsets[k] >= 0 ? previous : summary_next;
      if (value[4] !== expected)
        fail($sformatf("STATUS read at edge %0d with bin 255 accepted at %0d: DETECTED %b, expected %b", read_edge, accept,
                       value[4], expected));
      else note($sformatf("STATUS read at edge %0d with bin 255 accepted at %0d: DETECTED %b", read_edge, accept, value[4]));
      wait_quiet();
      expect_detected(summary_next, "after the dwell");
      previous = summary_next;
    end
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_held_read
  // ==========================================================================

  // Response held by RREADY low, read data compared at every axi edge
  task automatic hold_response(input int length, input string what);
    logic [31:0] held;
    longint      limit;
    limit = core_cycle + 100;
    while (s_axil_rvalid !== 1'b1 && core_cycle < limit) @(negedge core_clk);
    if (s_axil_rvalid !== 1'b1) fail($sformatf("%s: no read response to hold", what));
    held = s_axil_rdata;
    repeat (length) begin
      @(negedge core_clk);
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held)
        fail($sformatf("%s: read data changed from %08h to %08h (RVALID %b) while RREADY was low", what, held,
                       s_axil_rdata, s_axil_rvalid));
    end
  endtask

  task automatic run_detected_held_read();
    int          first;
    int          second;
    longint      accept;
    begin_run();
    watchdog_limit = core_cycle + 5 * dwell_estimate;
    write_register(CTRL, 32'h0);
    start_case("target", 22'h00_2710);
    wait_dwells(dwells_delivered + 1);
    expect_detected(1'b1, "target");

    // CTRL response held while the address pins show STATUS with ARVALID low
    @(negedge core_clk);
    rready_delay    = 1_000_000;
    ar_idle_address = STATUS;
    ar_idle_shown   = 1'b1;
    first = queue_read(CTRL);
    cycles(8);
    if (s_axil_araddr !== STATUS || s_axil_arvalid !== 1'b0) fail("the address pins do not show STATUS with ARVALID low");
    hold_response(40, "CTRL response, STATUS on the address pins");
    rready_delay = 0;
    wait_reads(first);
    ar_idle_shown = 1'b0;
    if (read_values[first - 1] !== 32'h0) fail($sformatf("CTRL read returned %08h after the hold", read_values[first - 1]));

    // CTRL response held while STATUS is offered with ARVALID high
    @(negedge core_clk);
    rready_delay = 1_000_000;
    first  = queue_read(CTRL);
    second = queue_read(STATUS);
    cycles(8);
    if (s_axil_araddr !== STATUS || s_axil_arvalid !== 1'b1 || s_axil_arready !== 1'b0)
      fail("STATUS is not offered while the CTRL response waits");
    hold_response(40, "CTRL response, STATUS offered");
    rready_delay = 0;
    wait_reads(second);
    if (read_values[first - 1] !== 32'h0) fail($sformatf("CTRL read returned %08h after the hold", read_values[first - 1]));
    if (read_values[second - 1][4] !== 1'b1) fail("STATUS read after the held CTRL response does not show DETECTED");

    // STATUS response held while bin 255 of a dwell without detection is accepted
    hold_last_word();
    start_case("random_2", THRESHOLD_RESET);
    wait_last_word();
    @(negedge core_clk);
    rready_delay = 1_000_000;
    first = queue_read(STATUS);
    cycles(10);
    @(negedge core_clk);
    accept = core_cycle + 3;
    fork
      release_last_word(accept, 0);
      hold_response(40, "STATUS response across bin 255");
    join
    rready_delay = 0;
    wait_reads(first);
    if (read_values[first - 1][4] !== 1'b1) fail("STATUS read held across bin 255 lost the DETECTED of the dwell before");
    wait_quiet();
    expect_detected(1'b0, "random_2");
    end_run();
  endtask

  // ==========================================================================
  // Run: detected_reset_sweep
  // ==========================================================================

  // Accept edges of the STATUS reads of one sweep point
  bit     sweep_recording = 1'b0;
  longint sweep_accepts [$];

  always @(posedge axi_clk) begin
    if (sweep_recording && s_axil_arvalid && s_axil_arready) sweep_accepts.push_back(core_cycle);
  end

  // Edge for bin 255, at an axi edge or at the core edge between two
  function automatic longint sweep_accept_edge(input bit between);
    longint accept;
    accept = core_cycle + 30;
    if (is_axi_edge(accept) == between) accept++;
    return accept;
  endfunction

  // Ready for bin 255 at edge accept alone, whether or not a reset has taken the word away
  task automatic offer_last_word(input longint accept);
    stall_until = accept;
    wait_until(accept);
    sink_hold = 1'b1;
    wait_until(accept + 1);
    stall_dwell = -1;
    cycles(2);
    sink_hold = 1'b0;
  endtask

  // Sweep reads against their planned edges and values
  task automatic sweep_check_reads(input int first, ref longint edges [$], ref logic [31:0] expected [$],
                                   ref logic [31:0] mask [$], input string what, output string shown);
    logic [31:0] value;
    shown = "";
    foreach (edges[i]) begin
      value = reads_done >= first + i ? read_values[first + i - 1] : 'x;
      if (i >= sweep_accepts.size() || sweep_accepts[i] != edges[i])
        fail($sformatf("%s: STATUS read %0d accepted at edge %0d, not %0d", what, i,
                       i < sweep_accepts.size() ? sweep_accepts[i] : -1, edges[i]));
      if ((value & mask[i]) !== (expected[i] & mask[i]))
        fail($sformatf("%s: STATUS read at edge %0d returned %08h, expected %08h (mask %08h)", what, edges[i], value,
                       expected[i], mask[i]));
      shown = {shown, $sformatf(" %0d:%02h", edges[i], value[7:0])};
    end
  endtask

  // Core reset entering offset edges after the edge that accepts bin 255.
  // STATUS is read one read before DONE's axi edge, at it, through the reset
  // and at the first axi edge after the reset, which must show 0.
  task automatic sweep_core_reset(input string name, input logic [21:0] threshold, input bit between,
                                  input int offset, input bit previous, input bit summary);
    longint      accept;
    longint      enter;
    longint      leave;
    longint      done_edge;
    longint      first_after;
    longint      edges    [$];
    logic [31:0] expected [$];
    logic [31:0] mask     [$];
    logic [31:0] value;
    int          first;
    int          delivered;
    int          lost;
    bit          taken;
    bit          done;
    string       what;
    string       shown;
    what = $sformatf("core reset at %0d from bin 255 %0s (%s)", offset, between ? "between axi edges" : "at an axi edge",
                     name);

    hold_last_word();
    start_case(name, threshold);
    wait_last_word();
    write_register(IRQ_STATUS, 32'h3);
    delivered = dwells_delivered;
    lost      = dwells_lost;

    // Edges of the point
    @(negedge core_clk);
    accept      = sweep_accept_edge(between);
    enter       = accept + offset;
    leave       = enter + 8;
    done_edge   = next_axi_edge(accept + 1);
    first_after = next_axi_edge(leave + 1);
    taken       = offset >= 0;
    done        = taken && enter >= done_edge;

    // Reads and their values. A read takes STATUS as it stood before its
    // edge, so the reset shows from the first axi edge after enter and the
    // new summary from the first axi edge after accept.
    edges.push_back(done_edge - 4);
    edges.push_back(done_edge);
    for (longint at = done_edge + 4; at <= first_after - 4; at += 4) edges.push_back(at);
    edges.push_back(first_after);
    edges.push_back(first_after + 4);
    foreach (edges[i]) begin
      if (edges[i] > enter && edges[i] <= leave) begin
        expected.push_back(32'h0000_0004);
        mask.push_back(32'hffff_ffff);
      end else if (edges[i] > leave) begin
        expected.push_back(32'h0000_0000);
        mask.push_back(32'hffff_ffff);
      end else begin
        expected.push_back({27'd0, taken && edges[i] > accept ? summary : previous, 4'd0});
        mask.push_back(32'h0000_0014);
      end
    end

    first = reads_issued + 1;
    sweep_accepts.delete();
    sweep_recording = 1'b1;
    fork
      offer_last_word(accept);
      reset_at(0, enter - 1);
      foreach (edges[i]) begin
        wait_until(edges[i] - 2);
        void'(queue_read(STATUS));
      end
    join
    wait_reads(first + edges.size() - 1);
    sweep_recording = 1'b0;

    // Outcome
    if (core_reset_enter[core_reset_enter.size() - 1] != enter || core_reset_leave[core_reset_leave.size() - 1] != leave)
      fail($sformatf("%s: core in reset from edge %0d to %0d, not %0d to %0d", what,
                     core_reset_enter[core_reset_enter.size() - 1], core_reset_leave[core_reset_leave.size() - 1],
                     enter, leave));
    sweep_check_reads(first, edges, expected, mask, what, shown);
    if (taken && (dwells_delivered != delivered + 1 || tlast_edges[tlast_edges.size() - 1] != accept))
      fail($sformatf("%s: bin 255 was not delivered at edge %0d", what, accept));
    if (!taken && (dwells_delivered != delivered || dwells_lost != lost + 1))
      fail($sformatf("%s: bin 255 was delivered although the core entered reset at edge %0d", what, enter));
    read_register(IRQ_STATUS, value);
    if (value[0] !== done) fail($sformatf("%s: IRQ_STATUS.DONE reads %b, expected %b", what, value[0], done));
    note($sformatf("%s: bin 255 at edge %0d %0s, reset from %0d to %0d, DONE %b, STATUS at edge:%s", what, accept,
                   taken ? "delivered" : "not sent", enter, leave, value[0], shown));
    cycles(20);
  endtask

  // AXI reset placed so that the first read after it, presented in the
  // first cycle after the reset, is accepted offset edges after bin 255.
  task automatic sweep_axi_reset(input string name, input logic [21:0] threshold, input bit between,
                                 input int offset, input bit previous, input bit summary);
    longint      accept;
    longint      enter;
    longint      leave;
    longint      done_edge;
    longint      first_after;
    longint      edges    [$];
    logic [31:0] expected [$];
    logic [31:0] mask     [$];
    logic [31:0] value;
    int          first;
    int          after;
    bit          done;
    string       what;
    string       shown;
    what = $sformatf("AXI reset, first read at %0d from bin 255 %0s (%s)", offset,
                     between ? "between axi edges" : "at an axi edge", name);

    hold_last_word();
    start_case(name, threshold);
    wait_last_word();

    // Edges of the point
    @(negedge core_clk);
    accept      = sweep_accept_edge(between);
    first_after = accept + offset;
    leave       = first_after - 2;
    enter       = leave - 8;
    done_edge   = next_axi_edge(accept + 1);
    done        = done_edge > leave;
    edges.push_back(enter - 4);
    edges.push_back(first_after);
    edges.push_back(first_after + 4);
    foreach (edges[i]) begin
      expected.push_back({27'd0, edges[i] > accept ? summary : previous, 4'd0});
      mask.push_back(32'h0000_0014);
    end

    first = reads_issued + 1;
    sweep_accepts.delete();
    sweep_recording = 1'b1;
    fork
      release_last_word(accept, 2);
      reset_at(1, enter - 2);
      begin
        wait_until(enter - 6);
        void'(queue_read(STATUS));
        wait_until(leave);
        after = queue_read(STATUS);
        wait_until(first_after + 2);
        void'(queue_read(STATUS));
      end
    join
    wait_reads(after + 1);
    sweep_recording = 1'b0;

    // Outcome
    if (axi_reset_enter[axi_reset_enter.size() - 1] != enter || axi_reset_leave[axi_reset_leave.size() - 1] != leave)
      fail($sformatf("%s: register block in reset from edge %0d to %0d, not %0d to %0d", what,
                     axi_reset_enter[axi_reset_enter.size() - 1], axi_reset_leave[axi_reset_leave.size() - 1],
                     enter, leave));
    if (after != first + 1) fail($sformatf("%s: the read before the reset was lost", what));
    sweep_check_reads(first, edges, expected, mask, what, shown);
    wait_quiet();
    read_register(DWELL_COUNT, value);
    if (value !== 32'(done)) fail($sformatf("%s: DWELL_COUNT reads %0d, expected %0d", what, value, done));
    read_register(IRQ_STATUS, value);
    if (value[0] !== done) fail($sformatf("%s: IRQ_STATUS.DONE reads %b, expected %b", what, value[0], done));
    note($sformatf("%s: bin 255 at edge %0d, reset from %0d to %0d, DONE %b, STATUS at edge:%s", what, accept, enter,
                   leave, value[0], shown));
    cycles(20);
  endtask

  // Each detecting dwell of the AXI sweep is also the dwell before a core
  // sweep dwell without detection, which saves a dwell at every point.
  task automatic run_detected_reset_sweep();

    // Core reset entry, from two edges before bin 255 to one after DONE's axi edge
    int core_offsets [6] = '{-2, -1, 0, 1, 2, 3};

    // First read after the AXI reset before bin 255, just after it, and the
    // reset entering at or after bin 255
    int axi_offsets [2][6] = '{'{-2, 0, 2, 4, 10, 12}, '{-3, -1, 1, 3, 9, 11}};
    begin_run();
    watchdog_limit = core_cycle + 40 * dwell_estimate;
    for (int between = 0; between < 2; between++) begin
      for (int n = 0; n < 6; n++) begin
        sweep_axi_reset(n % 2 == 0 ? "impulse" : "target", n % 2 == 0 ? 22'd0 : 22'h00_2710, between[0],
                        axi_offsets[between][n], 1'b0, 1'b1);
        sweep_core_reset(n % 2 == 0 ? "random_2" : "impulse", THRESHOLD_RESET, between[0], core_offsets[n], 1'b1,
                         1'b0);
        sweep_core_reset(n % 2 == 0 ? "impulse_first" : "impulse", 22'd0, between[0], core_offsets[n], 1'b0, 1'b1);
      end
    end
    end_run();
  endtask

  // ==========================================================================
  // Run: detected, the detection summary runs in one simulation
  // ==========================================================================

  task automatic run_detected();
    run_detected_dwells();
    run_detected_stall();
    run_detected_continuous();
    run_detected_reset_core();
    run_detected_reset_axi();
    run_detected_read_edge();
    run_detected_held_read();
    run_detected_reset_sweep();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    test_random   = new(seed * 32'h9e37_79b9 + 32'd1);
    source_random = new(seed * 32'h85eb_ca6b + 32'd7);
    sink_random   = new(seed * 32'hc2b2_ae35 + 32'd13);
    threshold_random = new(seed * 32'h27d4_eb2f + 32'd29);
    case (test_name)
      "workload":             run_workload();
      "random":               run_random();
      "extreme":              run_extreme();
      "stalls":               run_stalls();
      "tlast":                run_tlast();
      "reset_core":           run_reset_core();
      "reset_axi":            run_reset_axi();
      "reset_both":           run_reset_both();
      "registers":            run_registers();
      "start_reset":          run_start_reset();
      "threshold":            run_threshold();
      "threshold_register":   run_threshold_register();
      "threshold_edges":      run_threshold_edges();
      "threshold_arm":        run_threshold_arm();
      "threshold_continuous": run_threshold_continuous();
      "threshold_reset":      run_threshold_reset();
      "detected":             run_detected();
      "detected_dwells":      run_detected_dwells();
      "detected_stall":       run_detected_stall();
      "detected_continuous":  run_detected_continuous();
      "detected_reset_core":  run_detected_reset_core();
      "detected_reset_axi":   run_detected_reset_axi();
      "detected_read_edge":   run_detected_read_edge();
      "detected_held_read":   run_detected_held_read();
      "detected_reset_sweep": run_detected_reset_sweep();
      default:                fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

// ============================================================================
// rdp.sv  Range-Doppler correlator block, top level
// ============================================================================

module rdp #(
    parameter int LAGS = 8
) (
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,

    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,

    input  logic [7:0]   s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [7:0]   s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    output logic         irq,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int LANES = LAGS / 4;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic axi_reset_n;
    logic core_released;
    logic axi_released;

    rdp_reset_sync u_core_reset (
        .clk       (core_clk),
        .pin_rst_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n),
        .released  (core_released)
    );

    rdp_reset_sync u_axi_reset (
        .clk       (axi_clk),
        .pin_rst_n (axi_rst_n),
        .test_mode (test_mode),
        .rst_n     (axi_reset_n),
        .released  (axi_released)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // register block and control
    logic [11:0] taps;
    logic [11:0] seed;
    logic        continuous;
    logic        pending;
    logic        event_ack;
    logic        event_done;
    logic        event_frame_error;
    logic        status_busy;
    logic        status_armed;

    // clock gates
    logic capture_enable;
    logic correlator_enable;
    logic combiner_enable;
    logic capture_clk;
    logic correlator_clk;
    logic combiner_clk;

    // capture
    logic         arm;
    logic         capture_done;
    logic         capture_abort;
    logic         capture_frame_error;
    logic         capture_armed;
    logic         capture_active;
    logic         sample_write_valid;
    logic [9:0]   sample_write_beat;
    logic [127:0] sample_write_data;

    // correlator
    logic         pass_valid;
    logic [5:0]   pass_index;
    logic         pass_last;
    logic         pass_accept;
    logic         pass_written;
    logic         dwell_finished;
    logic         correlator_active;
    logic         sample_read_valid;
    logic [9:0]   sample_read_word;
    logic [127:0] sample_read_data;

    // code generator
    logic       code_load;
    logic       code_step;
    logic       code_segment_first;
    logic       code_segment_last;
    logic       code_final_group;
    logic [7:0] chips;
    logic [8:0] chip_count;

    // sum store
    logic        sum_write_valid;
    logic        sum_write_buffer;
    logic [7:0]  sum_write_address;
    logic [33:0] sum_write_data;
    logic        sum_read_valid;
    logic        sum_read_buffer;
    logic [7:0]  sum_read_address;
    logic [33:0] sum_read_data;

    // combiner and peak
    logic                    combine_valid;
    logic                    combine_accept;
    logic                    combine_release;
    logic                    combiner_active;
    logic                    peak_active;
    logic [LANES-1:0]        final_valid;
    logic [LANES-1:0][2:0]   final_hypothesis;
    logic [LANES-1:0][21:0]  final_i;
    logic [LANES-1:0][21:0]  final_q;

    // result
    logic        result_valid;
    logic [24:0] result_data;
    logic        result_room;
    logic        result_done;
    logic        result_holding;

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    rdp_regs #(
        .LAGS (LAGS)
    ) u_regs (
        .clk               (axi_clk),
        .rst_n             (axi_reset_n),
        .released          (axi_released),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .core_ack          (event_ack),
        .core_done         (event_done),
        .core_frame_error  (event_frame_error),
        .core_busy         (status_busy),
        .core_armed        (status_armed),
        .core_released     (core_released),
        .taps              (taps),
        .seed              (seed),
        .continuous        (continuous),
        .pending           (pending)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    rdp_ctrl #(
        .LAGS (LAGS)
    ) u_ctrl (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .pending              (pending),
        .continuous           (continuous),
        .arm                  (arm),
        .capture_done         (capture_done),
        .capture_abort        (capture_abort),
        .capture_frame_error  (capture_frame_error),
        .capture_armed        (capture_armed),
        .capture_active       (capture_active),
        .pass_valid           (pass_valid),
        .pass_index           (pass_index),
        .pass_last            (pass_last),
        .pass_accept          (pass_accept),
        .pass_written         (pass_written),
        .dwell_finished       (dwell_finished),
        .correlator_active    (correlator_active),
        .combine_valid        (combine_valid),
        .combine_accept       (combine_accept),
        .combine_release      (combine_release),
        .combiner_active      (combiner_active),
        .peak_active          (peak_active),
        .result_room          (result_room),
        .result_done          (result_done),
        .result_holding       (result_holding),
        .capture_enable       (capture_enable),
        .correlator_enable    (correlator_enable),
        .combiner_enable      (combiner_enable),
        .event_ack            (event_ack),
        .event_done           (event_done),
        .event_frame_error    (event_frame_error),
        .status_busy          (status_busy),
        .status_armed         (status_armed)
    );

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    rdp_clock_gate u_capture_gate (
        .clk       (core_clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    rdp_clock_gate u_correlator_gate (
        .clk       (core_clk),
        .enable    (correlator_enable),
        .scan_en   (scan_en),
        .gated_clk (correlator_clk)
    );

    rdp_clock_gate u_combiner_gate (
        .clk       (core_clk),
        .enable    (combiner_enable),
        .scan_en   (scan_en),
        .gated_clk (combiner_clk)
    );

    // ------------------------------------------------------------------------
    // Capture and sample store
    // ------------------------------------------------------------------------

    rdp_capture u_capture (
        .clk            (capture_clk),
        .rst_n          (core_reset_n),
        .arm            (arm),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .write_valid    (sample_write_valid),
        .write_beat     (sample_write_beat),
        .write_data     (sample_write_data),
        .done           (capture_done),
        .abort          (capture_abort),
        .frame_error    (capture_frame_error),
        .armed          (capture_armed),
        .active         (capture_active)
    );

    rdp_sample_store u_sample_store (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .write_valid  (sample_write_valid),
        .write_beat   (sample_write_beat),
        .write_data   (sample_write_data),
        .read_valid   (sample_read_valid),
        .read_word    (sample_read_word),
        .read_data    (sample_read_data)
    );

    // ------------------------------------------------------------------------
    // Code generator and correlator
    // ------------------------------------------------------------------------

    rdp_codegen u_codegen (
        .clk            (correlator_clk),
        .rst_n          (core_reset_n),
        .arm            (arm),
        .taps           (taps),
        .seed           (seed),
        .load           (code_load),
        .step           (code_step),
        .segment_first  (code_segment_first),
        .segment_last   (code_segment_last),
        .final_group    (code_final_group),
        .chips          (chips),
        .count          (chip_count)
    );

    rdp_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk                 (correlator_clk),
        .rst_n               (core_reset_n),
        .pass_valid          (pass_valid),
        .pass_index          (pass_index),
        .pass_last           (pass_last),
        .pass_accept         (pass_accept),
        .read_valid          (sample_read_valid),
        .read_word           (sample_read_word),
        .read_data           (sample_read_data),
        .code_load           (code_load),
        .code_step           (code_step),
        .code_segment_first  (code_segment_first),
        .code_segment_last   (code_segment_last),
        .code_final_group    (code_final_group),
        .chips               (chips),
        .chip_count          (chip_count),
        .write_valid         (sum_write_valid),
        .write_buffer        (sum_write_buffer),
        .write_address       (sum_write_address),
        .write_data          (sum_write_data),
        .pass_written        (pass_written),
        .dwell_finished      (dwell_finished),
        .active              (correlator_active)
    );

    // ------------------------------------------------------------------------
    // Sum store
    // ------------------------------------------------------------------------

    rdp_sum_store u_sum_store (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .write_valid    (sum_write_valid),
        .write_buffer   (sum_write_buffer),
        .write_address  (sum_write_address),
        .write_data     (sum_write_data),
        .read_valid     (sum_read_valid),
        .read_buffer    (sum_read_buffer),
        .read_address   (sum_read_address),
        .read_data      (sum_read_data)
    );

    // ------------------------------------------------------------------------
    // Combiner and peak
    // ------------------------------------------------------------------------

    rdp_combiner #(
        .LAGS (LAGS)
    ) u_combiner (
        .clk               (combiner_clk),
        .rst_n             (core_reset_n),
        .combine_valid     (combine_valid),
        .combine_accept    (combine_accept),
        .combine_release   (combine_release),
        .read_valid        (sum_read_valid),
        .read_buffer       (sum_read_buffer),
        .read_address      (sum_read_address),
        .read_data         (sum_read_data),
        .final_valid       (final_valid),
        .final_hypothesis  (final_hypothesis),
        .final_i           (final_i),
        .final_q           (final_q),
        .active            (combiner_active)
    );

    rdp_peak #(
        .LAGS (LAGS)
    ) u_peak (
        .clk               (combiner_clk),
        .rst_n             (core_reset_n),
        .final_valid       (final_valid),
        .final_hypothesis  (final_hypothesis),
        .final_i           (final_i),
        .final_q           (final_q),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .active            (peak_active)
    );

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    rdp_result #(
        .LAGS (LAGS)
    ) u_result (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .reserve        (combine_accept),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .room           (result_room),
        .done           (result_done),
        .holding        (result_holding)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout flow, which drives these pins.
    assign scan_out = 8'd0;

endmodule

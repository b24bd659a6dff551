// ============================================================================
// rdp_correlation.sv  Code generator and correlator on their shared clock
// ============================================================================

// The two units as rdp connects them behind the correlator clock gate. The
// code generator's ports are internal here, so a change that only the
// correlator's timing hides can be compared at the correlator's ports.
module rdp_correlation #(
    parameter int LAGS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         arm,
    input  logic [11:0]  taps,
    input  logic [11:0]  seed,

    input  logic         pass_valid,
    input  logic [5:0]   pass_index,
    input  logic         pass_last,
    output logic         pass_accept,

    output logic         read_valid,
    output logic [9:0]   read_word,
    input  logic [127:0] read_data,

    output logic         write_valid,
    output logic         write_buffer,
    output logic [7:0]   write_address,
    output logic [33:0]  write_data,

    output logic         pass_written,
    output logic         dwell_finished,
    output logic         active
);

    logic       code_load;
    logic       code_step;
    logic       code_segment_first;
    logic       code_segment_last;
    logic       code_final_group;
    logic [7:0] chips;
    logic [8:0] chip_count;

    rdp_codegen u_codegen (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .clk                 (clk),
        .rst_n               (rst_n),
        .pass_valid          (pass_valid),
        .pass_index          (pass_index),
        .pass_last           (pass_last),
        .pass_accept         (pass_accept),
        .read_valid          (read_valid),
        .read_word           (read_word),
        .read_data           (read_data),
        .code_load           (code_load),
        .code_step           (code_step),
        .code_segment_first  (code_segment_first),
        .code_segment_last   (code_segment_last),
        .code_final_group    (code_final_group),
        .chips               (chips),
        .chip_count          (chip_count),
        .write_valid         (write_valid),
        .write_buffer        (write_buffer),
        .write_address       (write_address),
        .write_data          (write_data),
        .pass_written        (pass_written),
        .dwell_finished      (dwell_finished),
        .active              (active)
    );

endmodule

// ============================================================================
// rdp_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module rdp_reset_sync (
    input  logic clk,
    input  logic pin_rst_n,
    input  logic test_mode,
    output logic rst_n,
    output logic released
);

    logic first_stage;
    logic second_stage;

    // The pin is sampled as data, so the domain enters and leaves reset on a
    // clock edge. The crossings between the clocks rely on this.
    always_ff @(posedge clk) begin
        first_stage <= pin_rst_n;
        second_stage <= first_stage;
    end

    // Logic that reads the reset as data takes the synchronizer output
    // directly, so no functional path starts at the pin.
    assign released = second_stage;

    // The bypass is a multiplexer cell, so that the reset cannot glitch when
    // test_mode and the pin change together.
    sg13g2_mux2_1 u_bypass (
        .A0 (second_stage),
        .A1 (pin_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule

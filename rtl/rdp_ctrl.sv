// ============================================================================
// rdp_ctrl.sv  Dwell and pass sequencing, clock gate enables
// ============================================================================

module rdp_ctrl #(
    parameter int LAGS = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       pending,
    input  logic       continuous,

    output logic       arm,
    input  logic       capture_done,
    input  logic       capture_abort,
    input  logic       capture_frame_error,
    input  logic       capture_armed,
    input  logic       capture_active,

    output logic       pass_valid,
    output logic [5:0] pass_index,
    output logic       pass_last,
    input  logic       pass_accept,
    input  logic       pass_written,
    input  logic       dwell_finished,
    input  logic       correlator_active,

    output logic       combine_valid,
    input  logic       combine_accept,
    input  logic       combine_release,
    input  logic       combiner_active,
    input  logic       peak_active,

    input  logic       result_room,
    input  logic       result_done,
    input  logic       result_holding,

    output logic       capture_enable,
    output logic       correlator_enable,
    output logic       combiner_enable,

    output logic       event_ack,
    output logic       event_done,
    output logic       event_frame_error,
    output logic       status_busy,
    output logic       status_armed
);

    localparam int PASSES = 256 / LAGS;

    typedef enum logic [1:0] {
        IDLE      = 2'd0,
        CAPTURE   = 2'd1,
        CORRELATE = 2'd2
    } state_t;

    // ------------------------------------------------------------------------
    // Start acknowledge
    // ------------------------------------------------------------------------

    // PENDING is taken only once the last acknowledge has had time to clear
    // it in the register block, so that a stale PENDING never arms twice.
    logic       ack_hold;
    logic [1:0] quiet;
    logic       pending_usable;

    assign pending_usable = pending & ~event_ack & (quiet == 2'd0);

    // ------------------------------------------------------------------------
    // Dwell state
    // ------------------------------------------------------------------------

    // The arm is decided in the cycle before the arming edge, so that the
    // capture, the code shadows and the acknowledge all load at that edge.
    // CONTINUOUS is taken as seen at the edge that ended the capture or the
    // correlation, one edge before the pulse that reports it is seen here.
    state_t state;
    state_t state_next;
    logic   continuous_seen;
    logic   take_pending;

    always_comb begin
        state_next = state;
        arm = 1'b0;
        case (state)
            IDLE: begin
                if (pending_usable) begin
                    arm = 1'b1;
                    state_next = CAPTURE;
                end
            end
            CAPTURE: begin
                if (capture_done) begin
                    state_next = CORRELATE;
                end else if (capture_abort) begin
                    if (continuous_seen) begin
                        arm = 1'b1;
                    end else begin
                        state_next = IDLE;
                    end
                end
            end
            CORRELATE: begin
                if (dwell_finished) begin
                    if (continuous_seen) begin
                        arm = 1'b1;
                        state_next = CAPTURE;
                    end else begin
                        state_next = IDLE;
                    end
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign take_pending = arm & pending_usable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            continuous_seen <= 1'b0;
        end else begin
            state <= state_next;
            continuous_seen <= continuous;
        end
    end

    // ------------------------------------------------------------------------
    // Correlator passes
    // ------------------------------------------------------------------------

    // Pass p may start only when the combiner is far enough into pass p-2,
    // which uses the same sum buffer. Passes count on across dwells.
    logic       started_all;
    logic [1:0] ahead;
    logic [1:0] written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_index <= 6'd0;
            started_all <= 1'b1;
        end else if (state == CAPTURE && capture_done) begin
            pass_index <= 6'd0;
            started_all <= 1'b0;
        end else if (pass_accept) begin
            if (pass_last) begin
                started_all <= 1'b1;
            end else begin
                pass_index <= pass_index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 2'd0;
            written <= 2'd0;
        end else begin
            ahead <= ahead + 2'(pass_accept) - 2'(combine_release);
            written <= written + 2'(pass_written) - 2'(combine_accept);
        end
    end

    assign pass_last = pass_index == 6'(PASSES - 1);
    assign pass_valid = (state == CORRELATE) & ~started_all & (ahead != 2'd2);
    assign combine_valid = (written != 2'd0) & result_room;

    // ------------------------------------------------------------------------
    // Clock gate enables
    // ------------------------------------------------------------------------

    // The code generator's masks settle in the seven clocks after an arm.
    logic [2:0] mask_timer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_timer <= 3'd0;
        end else if (arm) begin
            mask_timer <= 3'd7;
        end else if (mask_timer != 3'd0) begin
            mask_timer <= mask_timer - 3'd1;
        end
    end

    assign capture_enable = arm | capture_active;
    assign correlator_enable = arm | (mask_timer != 3'd0) | pass_valid | correlator_active;
    assign combiner_enable = combine_valid | combiner_active | peak_active;

    // ------------------------------------------------------------------------
    // Events to the register block
    // ------------------------------------------------------------------------

    // Each event loads at the edge at which it occurs and is held for two
    // core_clk cycles, so exactly one axi_clk edge samples it.
    logic done_hold;
    logic frame_error_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_ack <= 1'b0;
            ack_hold <= 1'b0;
            event_done <= 1'b0;
            done_hold <= 1'b0;
            event_frame_error <= 1'b0;
            frame_error_hold <= 1'b0;
        end else begin
            event_ack <= take_pending | (event_ack & ~ack_hold);
            ack_hold <= event_ack & ~ack_hold;
            event_done <= result_done | (event_done & ~done_hold);
            done_hold <= event_done & ~done_hold;
            event_frame_error <= capture_frame_error | (event_frame_error & ~frame_error_hold);
            frame_error_hold <= event_frame_error & ~frame_error_hold;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= 2'd0;
        end else if (event_ack) begin
            quiet <= 2'd3;
        end else if (quiet != 2'd0) begin
            quiet <= quiet - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy <= 1'b0;
        end else begin
            status_busy <= arm | (state != IDLE) | correlator_active | (written != 2'd0) | combiner_active | peak_active | result_holding;
        end
    end

    assign status_armed = capture_armed;

endmodule

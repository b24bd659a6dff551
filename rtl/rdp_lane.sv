// ============================================================================
// rdp_lane.sv  Combiner lane, complex product and accumulators
// ============================================================================

module rdp_lane
    import rdp_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  lane_control_t control,
    input  logic [33:0]   read_data,

    output logic          final_valid,
    output logic [2:0]    final_hypothesis,
    output logic [21:0]   final_i,
    output logic [21:0]   final_q,
    output logic          active
);

    // ------------------------------------------------------------------------
    // Segment sum
    // ------------------------------------------------------------------------

    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;

    always_ff @(posedge clk) begin
        if (control.load) begin
            sum_i <= read_data[16:0];
            sum_q <= read_data[33:17];
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic signed [26:0] product_ic;
    logic signed [26:0] product_qs;
    logic signed [26:0] product_is;
    logic signed [26:0] product_qc;
    logic               valid_1;
    logic               first_1;
    logic               last_1;
    logic [2:0]         hypothesis_1;

    always_ff @(posedge clk) begin
        product_ic <= sum_i * control.cosine;
        product_qs <= sum_q * control.sine;
        product_is <= sum_i * control.sine;
        product_qc <= sum_q * control.cosine;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            hypothesis_1 <= 3'd0;
        end else begin
            valid_1 <= control.valid;
            first_1 <= control.first;
            last_1 <= control.last;
            hypothesis_1 <= control.hypothesis;
        end
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    logic signed [27:0] real_part;
    logic signed [27:0] imaginary_part;
    logic signed [18:0] real_rounded;
    logic signed [18:0] imaginary_rounded;
    logic signed [18:0] term_i;
    logic signed [18:0] term_q;
    logic               valid_2;
    logic               first_2;
    logic               last_2;
    logic [2:0]         hypothesis_2;

    assign real_part = product_ic - product_qs;
    assign imaginary_part = product_is + product_qc;
    assign real_rounded = 19'((real_part + 28'sd256) >>> 9);
    assign imaginary_rounded = 19'((imaginary_part + 28'sd256) >>> 9);

    always_ff @(posedge clk) begin
        term_i <= real_rounded;
        term_q <= imaginary_rounded;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            last_2 <= 1'b0;
            hypothesis_2 <= 3'd0;
        end else begin
            valid_2 <= valid_1;
            first_2 <= first_1;
            last_2 <= last_1;
            hypothesis_2 <= hypothesis_1;
        end
    end

    // ------------------------------------------------------------------------
    // Hypothesis accumulators
    // ------------------------------------------------------------------------

    // The eight accumulators of each part form a ring that turns every clock.
    // The head is always the entry of the hypothesis being added, because a
    // bin's 128 cycles are contiguous and its first segment overwrites every
    // entry, so the ring needs no index or enable.
    logic [7:0][21:0] ring_i;
    logic [7:0][21:0] ring_q;
    logic [21:0]      next_i;
    logic [21:0]      next_q;
    logic             valid_3;
    logic             last_3;
    logic [2:0]       hypothesis_3;

    assign next_i = (first_2 ? 22'd0 : ring_i[0]) + {{3{term_i[18]}}, term_i};
    assign next_q = (first_2 ? 22'd0 : ring_q[0]) + {{3{term_q[18]}}, term_q};

    always_ff @(posedge clk) begin
        ring_i <= {next_i, ring_i[7:1]};
        ring_q <= {next_q, ring_q[7:1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            last_3 <= 1'b0;
            hypothesis_3 <= 3'd0;
        end else begin
            valid_3 <= valid_2;
            last_3 <= last_2;
            hypothesis_3 <= hypothesis_2;
        end
    end

    assign final_valid = valid_3 & last_3;
    assign final_hypothesis = hypothesis_3;
    assign final_i = ring_i[7];
    assign final_q = ring_q[7];

    assign active = valid_1 | valid_2 | valid_3;

endmodule

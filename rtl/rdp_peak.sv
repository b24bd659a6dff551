// ============================================================================
// rdp_peak.sv  Magnitude and strongest hypothesis per range bin
// ============================================================================

module rdp_peak #(
    parameter int LAGS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic [LAGS/4-1:0]       final_valid,
    input  logic [LAGS/4-1:0][2:0]  final_hypothesis,
    input  logic [LAGS/4-1:0][21:0] final_i,
    input  logic [LAGS/4-1:0][21:0] final_q,

    output logic                    result_valid,
    output logic [24:0]             result_data,
    output logic                    active
);

    localparam int LANES = LAGS / 4;

    logic [LANES-1:0]       bin_done;
    logic [LANES-1:0][24:0] bin_result;
    logic [LANES-1:0]       lane_active;

    for (genvar j = 0; j < LANES; j++) begin : lane

        // absolute values
        logic        valid_1;
        logic [2:0]  hypothesis_1;
        logic [21:0] absolute_i;
        logic [21:0] absolute_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_1 <= 1'b0;
                hypothesis_1 <= 3'd0;
            end else begin
                valid_1 <= final_valid[j];
                hypothesis_1 <= final_hypothesis[j];
            end
        end

        always_ff @(posedge clk) begin
            absolute_i <= final_i[j][21] ? -final_i[j] : final_i[j];
            absolute_q <= final_q[j][21] ? -final_q[j] : final_q[j];
        end

        // larger and three eighths of smaller
        logic        valid_2;
        logic [2:0]  hypothesis_2;
        logic [21:0] larger;
        logic [21:0] smaller;
        logic [23:0] smaller_times_3;
        logic [20:0] smaller_scaled;

        assign smaller = (absolute_i < absolute_q) ? absolute_i : absolute_q;
        assign smaller_times_3 = {2'b00, smaller} + {1'b0, smaller, 1'b0};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_2 <= 1'b0;
                hypothesis_2 <= 3'd0;
            end else begin
                valid_2 <= valid_1;
                hypothesis_2 <= hypothesis_1;
            end
        end

        always_ff @(posedge clk) begin
            larger <= (absolute_i < absolute_q) ? absolute_q : absolute_i;
            smaller_scaled <= smaller_times_3[23:3];
        end

        // magnitude and running maximum
        // A later hypothesis replaces the best only when strictly larger, so
        // ties go to the lower index.
        logic [21:0] magnitude;
        logic [21:0] best;
        logic [2:0]  best_hypothesis;
        logic        done;

        assign magnitude = larger + 22'(smaller_scaled);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                best <= 22'd0;
                best_hypothesis <= 3'd0;
                done <= 1'b0;
            end else begin
                if (valid_2 && (hypothesis_2 == 3'd0 || magnitude > best)) begin
                    best <= magnitude;
                    best_hypothesis <= hypothesis_2;
                end
                done <= valid_2 & (hypothesis_2 == 3'd7);
            end
        end

        assign bin_done[j] = done;
        assign bin_result[j] = {best_hypothesis, best};
        assign lane_active[j] = valid_1 | valid_2 | done;
    end

    // ------------------------------------------------------------------------
    // Merge in bin order
    // ------------------------------------------------------------------------

    // The lanes finish one cycle apart, so at most one is done in a cycle.
    logic [24:0] merged;

    always_comb begin
        merged = 25'd0;
        for (int j = 0; j < LANES; j++) begin
            merged = merged | (bin_done[j] ? bin_result[j] : 25'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_data <= 25'd0;
        end else begin
            result_valid <= |bin_done;
            result_data <= merged;
        end
    end

    assign active = (|lane_active) | result_valid;

endmodule

// ============================================================================
// rdp_lag.sv  One range lag, eight chips per cycle
// ============================================================================

module rdp_lag (
    input  logic         clk,
    input  logic [127:0] samples,
    input  logic [7:0]   chips,
    input  logic         zero,
    input  logic         clear,
    output logic [16:0]  sum_i,
    output logic [16:0]  sum_q
);

    // ------------------------------------------------------------------------
    // Chip and clear copies
    // ------------------------------------------------------------------------

    // Chip 7 is stored as the two values that its operand bits choose
    // between, so the operand stays one multiplexer deep when chip slot 4095
    // forces it to zero.
    logic [6:0] negate;
    logic       plus_last;
    logic       minus_last;
    logic       keep;

    always_ff @(posedge clk) begin
        negate <= chips[6:0];
        plus_last <= ~chips[7] & ~zero;
        minus_last <= chips[7] & ~zero;
        keep <= ~clear;
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // Component 0 is I and component 1 is Q.
    logic [1:0][16:0] accumulator;
    logic [1:0][16:0] total;

    for (genvar k = 0; k < 2; k++) begin : component

        // operand rows
        // A chip of -1 adds the ones' complement. The missing +1 per chip is
        // the same for every lag and is added when the segment is unloaded.
        logic [8:0][16:0] row;
        logic [7:0]       last_value;

        for (genvar j = 0; j < 7; j++) begin : operand
            logic [7:0] value;
            assign value = samples[16*j + 8*k +: 8] ^ {8{negate[j]}};
            assign row[j] = {{9{value[7]}}, value};
        end

        for (genvar b = 0; b < 8; b++) begin : operand_last
            assign last_value[b] = samples[16*7 + 8*k + b] ? plus_last : minus_last;
        end

        assign row[7] = {{9{last_value[7]}}, last_value};
        assign row[8] = accumulator[k] & {17{keep}};

        // carry-save level 1, nine rows to six
        logic [2:0][16:0] level1_sum;
        logic [2:0][16:0] level1_carry;

        for (genvar c = 0; c < 3; c++) begin : level1
            assign level1_sum[c] = row[3*c] ^ row[3*c+1] ^ row[3*c+2];
            assign level1_carry[c] = {(row[3*c][15:0] & row[3*c+1][15:0]) | (row[3*c][15:0] & row[3*c+2][15:0]) | (row[3*c+1][15:0] & row[3*c+2][15:0]), 1'b0};
        end

        // carry-save level 2, six rows to four
        logic [1:0][16:0] level2_sum;
        logic [1:0][16:0] level2_carry;

        assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
        assign level2_carry[0] = {(level1_sum[0][15:0] & level1_carry[0][15:0]) | (level1_sum[0][15:0] & level1_sum[1][15:0]) | (level1_carry[0][15:0] & level1_sum[1][15:0]), 1'b0};
        assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
        assign level2_carry[1] = {(level1_carry[1][15:0] & level1_sum[2][15:0]) | (level1_carry[1][15:0] & level1_carry[2][15:0]) | (level1_sum[2][15:0] & level1_carry[2][15:0]), 1'b0};

        // carry-save level 3, four rows to three
        logic [16:0] level3_sum;
        logic [16:0] level3_carry;

        assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
        assign level3_carry = {(level2_sum[0][15:0] & level2_carry[0][15:0]) | (level2_sum[0][15:0] & level2_sum[1][15:0]) | (level2_carry[0][15:0] & level2_sum[1][15:0]), 1'b0};

        // carry-save level 4, three rows to two
        logic [16:0] level4_sum;
        logic [16:0] level4_carry;

        assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
        assign level4_carry = {(level3_sum[15:0] & level3_carry[15:0]) | (level3_sum[15:0] & level2_carry[1][15:0]) | (level3_carry[15:0] & level2_carry[1][15:0]), 1'b0};

        // carry-propagate adder, Kogge-Stone prefix
        logic [4:0][16:0] group_generate;
        logic [3:0][16:0] group_propagate;

        assign group_generate[0] = level4_sum & level4_carry;
        assign group_propagate[0] = level4_sum ^ level4_carry;

        for (genvar level = 0; level < 4; level++) begin : prefix
            for (genvar b = 0; b < 17; b++) begin : node
                if (b >= (1 << level)) begin : merge
                    assign group_generate[level+1][b] = group_generate[level][b] | (group_propagate[level][b] & group_generate[level][b - (1 << level)]);
                end else begin : hold
                    assign group_generate[level+1][b] = group_generate[level][b];
                end
                if (level < 3 && b >= (1 << level)) begin : merge_propagate
                    assign group_propagate[level+1][b] = group_propagate[level][b] & group_propagate[level][b - (1 << level)];
                end else if (level < 3) begin : hold_propagate
                    assign group_propagate[level+1][b] = group_propagate[level][b];
                end
            end
        end

        assign total[k] = group_propagate[0] ^ {group_generate[4][15:0], 1'b0};

    end

    always_ff @(posedge clk) begin
        accumulator <= total;
    end

    assign sum_i = accumulator[0];
    assign sum_q = accumulator[1];

endmodule

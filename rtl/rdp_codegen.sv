// ============================================================================
// rdp_codegen.sv  Code generator, eight chips per cycle
// ============================================================================

module rdp_codegen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arm,
    input  logic [11:0] taps,
    input  logic [11:0] seed,
    input  logic        load,
    input  logic        step,
    input  logic        segment_first,
    input  logic        segment_last,
    input  logic        final_group,
    output logic [7:0]  chips,
    output logic [8:0]  count
);

    // ------------------------------------------------------------------------
    // Shadows and feedback masks
    // ------------------------------------------------------------------------

    // Mask 1 is the shadow of the taps. Every later mask follows from the one
    // before it on each clock, so the set settles seven cycles after an arm
    // and then holds.
    logic [8:1][11:0] mask;
    logic [11:0]      seed_shadow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask[1] <= 12'd0;
            seed_shadow <= 12'd0;
        end else if (arm) begin
            mask[1] <= taps;
            seed_shadow <= seed;
        end
    end

    for (genvar k = 1; k < 8; k++) begin : next_mask
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mask[k+1] <= 12'd0;
            end else begin
                mask[k+1] <= {mask[k][10:0], 1'b0} ^ (mask[k][11] ? mask[1] : 12'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence state
    // ------------------------------------------------------------------------

    logic [11:0] state;
    logic [11:0] advanced;

    assign advanced[3:0] = state[11:8];

    for (genvar k = 1; k <= 8; k++) begin : feedback
        assign advanced[3+k] = ^(state & mask[k]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 12'd0;
        end else if (load) begin
            state <= seed_shadow;
        end else if (step) begin
            state <= advanced;
        end
    end

    assign chips = state[7:0];

    // ------------------------------------------------------------------------
    // Count of -1 chips per segment
    // ------------------------------------------------------------------------

    // Chip slot 4095 contributes zero and is not counted.
    logic [7:0] negative;
    logic [3:0] ones;
    logic [8:0] running;
    logic [8:0] segment_total;

    assign negative = state[7:0] & {~final_group, 7'h7f};
    assign ones = 4'(negative[0]) + 4'(negative[1]) + 4'(negative[2]) + 4'(negative[3]) + 4'(negative[4]) + 4'(negative[5]) + 4'(negative[6]) + 4'(negative[7]);
    assign segment_total = (segment_first ? 9'd0 : running) + 9'(ones);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 9'd0;
            count <= 9'd0;
        end else if (step) begin
            running <= segment_total;
            if (segment_last) begin
                count <= segment_total;
            end
        end
    end

endmodule

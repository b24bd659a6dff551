// ============================================================================
// rdp_combiner.sv  Doppler combiner, sum reads and lane control
// ============================================================================

module rdp_combiner
    import rdp_pkg::*;
#(
    parameter int LAGS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    combine_valid,
    output logic                    combine_accept,
    output logic                    combine_release,

    output logic                    read_valid,
    output logic                    read_buffer,
    output logic [7:0]              read_address,
    input  logic [33:0]             read_data,

    output logic [LAGS/4-1:0]       final_valid,
    output logic [LAGS/4-1:0][2:0]  final_hypothesis,
    output logic [LAGS/4-1:0][21:0] final_i,
    output logic [LAGS/4-1:0][21:0] final_q,
    output logic                    active
);

    localparam int LANES = LAGS / 4;

    // ------------------------------------------------------------------------
    // Sum reads
    // ------------------------------------------------------------------------

    // Cycle c of a pass reads, for lane c mod 8, the sum of segment
    // (c / 8) mod 16 of the lane's lag c / 128.
    logic       read_active;
    logic [8:0] read_cycle;
    logic       read_end;
    logic       pass_buffer;
    logic       next_buffer;
    logic [2:0] read_lane;
    logic [3:0] read_lag;

    assign read_end = read_cycle == 9'd511;
    assign combine_accept = combine_valid & (~read_active | read_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_cycle <= 9'd0;
            pass_buffer <= 1'b0;
            next_buffer <= 1'b0;
        end else if (combine_accept) begin
            read_active <= 1'b1;
            read_cycle <= 9'd0;
            pass_buffer <= next_buffer;
            next_buffer <= ~next_buffer;
        end else if (read_active) begin
            read_active <= ~read_end;
            read_cycle <= read_cycle + 9'd1;
        end
    end

    assign read_lane = read_cycle[2:0];
    assign read_lag = 4'(read_lane) + 4'(read_cycle[8:7]) * 4'(LANES);

    assign read_valid = read_active & (read_lane < 3'(LANES));
    assign read_buffer = pass_buffer;
    assign read_address = {read_lag, read_cycle[6:3]};

    // The correlator may start the pass after next once this pass is this
    // far, because its first write comes well after the last read here.
    assign combine_release = read_active & (read_cycle == 9'd480);

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    // A sum lands three cycles after its read, and lane 0 starts on it one
    // cycle later.
    logic [3:1]      delay_valid;
    logic [3:1][6:0] delay_cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
            delay_cycle <= '0;
        end else begin
            delay_valid <= {delay_valid[2:1], read_active};
            delay_cycle <= {delay_cycle[2:1], read_cycle[6:0]};
        end
    end

    logic [2:0]    hypothesis;
    logic [3:0]    segment;
    logic [4:0]    phasor_step;
    logic [4:0]    phasor_index;
    lane_control_t control_first;

    assign hypothesis = delay_cycle[3][2:0];
    assign segment = delay_cycle[3][6:3];
    assign phasor_step = {1'b0, hypothesis, 1'b1} - 5'd8;
    assign phasor_index = 5'(segment * phasor_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_first <= '0;
        end else begin
            control_first.valid <= delay_valid[3];
            control_first.load <= delay_valid[2] & (delay_cycle[2][2:0] == 3'd0);
            control_first.first <= segment == 4'd0;
            control_first.last <= segment == 4'd15;
            control_first.hypothesis <= hypothesis;
            control_first.cosine <= COSINE[phasor_index];
            control_first.sine <= COSINE[phasor_index - 5'd8];
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Each lane runs one cycle behind the one before it, so the lanes read
    // the sum store in turn and deliver their bins in order.
    lane_control_t [LANES-1:0] control;
    logic [LANES-1:0]          control_busy;
    logic [LANES-1:0]          lane_active;

    assign control[0] = control_first;

    for (genvar j = 1; j < LANES; j++) begin : chain
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                control[j] <= '0;
            end else begin
                control[j] <= control[j-1];
            end
        end
    end

    for (genvar j = 0; j < LANES; j++) begin : lane
        assign control_busy[j] = control[j].valid | control[j].load;

        rdp_lane u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .control          (control[j]),
            .read_data        (read_data),
            .final_valid      (final_valid[j]),
            .final_hypothesis (final_hypothesis[j]),
            .final_i          (final_i[j]),
            .final_q          (final_q[j]),
            .active           (lane_active[j])
        );
    end

    assign active = read_active | (|delay_valid) | (|control_busy) | (|lane_active);

endmodule

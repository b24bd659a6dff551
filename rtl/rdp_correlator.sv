// ============================================================================
// rdp_correlator.sv  Lag correlator with sample window and unload
// ============================================================================

module rdp_correlator #(
    parameter int LAGS = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pass_valid,
    input  logic [5:0]   pass_index,
    input  logic         pass_last,
    output logic         pass_accept,

    output logic         read_valid,
    output logic [9:0]   read_word,
    input  logic [127:0] read_data,

    output logic         code_load,
    output logic         code_step,
    output logic         code_segment_first,
    output logic         code_segment_last,
    output logic         code_final_group,
    input  logic [7:0]   chips,
    input  logic [8:0]   chip_count,

    output logic         write_valid,
    output logic         write_buffer,
    output logic [7:0]   write_address,
    output logic [33:0]  write_data,

    output logic         pass_written,
    output logic         dwell_finished,
    output logic         active
);

    localparam int WORDS  = (LAGS == 16) ? 3 : 2;
    localparam int REFILL = WORDS - 1;
    localparam int SLOTS  = 512 + REFILL;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // A pass reads one word per slot, REFILL words ahead of the chips, and
    // the next pass may follow the last slot without a gap.
    logic       issue_active;
    logic [9:0] issue_slot;
    logic [9:0] issue_word;
    logic       issue_last;
    logic       issue_buffer;
    logic       next_buffer;
    logic       issue_end;
    logic [9:0] pass_base;

    if (LAGS == 4) begin : base_half
        assign pass_base = {5'd0, pass_index[5:1]};
    end else if (LAGS == 8) begin : base_one
        assign pass_base = {4'd0, pass_index};
    end else begin : base_two
        assign pass_base = {3'd0, pass_index, 1'b0};
    end

    assign issue_end = issue_slot == 10'(SLOTS - 1);
    assign pass_accept = pass_valid & (~issue_active | issue_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_slot <= 10'd0;
            issue_word <= 10'd0;
            issue_last <= 1'b0;
            issue_buffer <= 1'b0;
            next_buffer <= 1'b0;
        end else if (pass_accept) begin
            issue_active <= 1'b1;
            issue_slot <= 10'd0;
            issue_word <= pass_base;
            issue_last <= pass_last;
            issue_buffer <= next_buffer;
            next_buffer <= ~next_buffer;
        end else if (issue_active) begin
            issue_active <= ~issue_end;
            issue_slot <= issue_slot + 10'd1;
            issue_word <= issue_word + 10'd1;
        end
    end

    assign read_valid = issue_active;
    assign read_word = issue_word;

    // ------------------------------------------------------------------------
    // Slot pipeline to the sample store output
    // ------------------------------------------------------------------------

    logic [4:1]      stage_valid;
    logic [4:1][9:0] stage_slot;
    logic [4:1]      stage_last;
    logic [4:1]      stage_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_slot <= '0;
            stage_last <= '0;
            stage_buffer <= '0;
        end else begin
            stage_valid <= {stage_valid[3:1], issue_active};
            stage_slot <= {stage_slot[3:1], issue_slot};
            stage_last <= {stage_last[3:1], issue_last};
            stage_buffer <= {stage_buffer[3:1], issue_buffer};
        end
    end

    // ------------------------------------------------------------------------
    // Chip group decode
    // ------------------------------------------------------------------------

    logic       accumulate;
    logic [8:0] chip_group;

    assign accumulate = stage_valid[4] & (stage_slot[4] >= 10'(REFILL));
    assign chip_group = 9'(stage_slot[4] - 10'(REFILL));

    assign code_load = stage_valid[4] & (stage_slot[4] == 10'(REFILL - 1));
    assign code_step = accumulate;
    assign code_segment_first = chip_group[4:0] == 5'd0;
    assign code_segment_last = chip_group[4:0] == 5'd31;
    assign code_final_group = chip_group == 9'd511;

    // ------------------------------------------------------------------------
    // Sample window
    // ------------------------------------------------------------------------

    logic [WORDS*128-1:0] window;
    logic [WORDS*128-1:0] window_next;

    if (LAGS == 4) begin : shift_half
        // Odd passes start half a word in, so the window is realigned by four
        // samples as it loads rather than selected inside the lag loop.
        logic       issue_odd;
        logic [4:1] stage_odd;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                issue_odd <= 1'b0;
                stage_odd <= '0;
            end else begin
                if (pass_accept) begin
                    issue_odd <= pass_index[0];
                end
                stage_odd <= {stage_odd[3:1], issue_odd};
            end
        end

        assign window_next[63:0] = window[191:128];
        assign window_next[127:64] = stage_odd[4] ? read_data[63:0] : window[255:192];
        assign window_next[191:128] = stage_odd[4] ? read_data[127:64] : read_data[63:0];
        assign window_next[255:192] = read_data[127:64];
    end else begin : shift_word
        assign window_next = {read_data, window[WORDS*128-1:128]};
    end

    always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
            window <= window_next;
        end
    end

    // ------------------------------------------------------------------------
    // Lags
    // ------------------------------------------------------------------------

    logic [LAGS-1:0][16:0] lag_sum_i;
    logic [LAGS-1:0][16:0] lag_sum_q;

    for (genvar i = 0; i < LAGS; i++) begin : lag
        rdp_lag u_lag (
            .clk     (clk),
            .samples (window[16*i +: 128]),
            .chips   (chips),
            .zero    (code_final_group),
            .clear   (code_segment_first),
            .sum_i   (lag_sum_i[i]),
            .sum_q   (lag_sum_q[i])
        );
    end

    // ------------------------------------------------------------------------
    // Segment unload
    // ------------------------------------------------------------------------

    // A segment's sums are held in the accumulators for exactly one cycle
    // after its last chip group, which is when they are captured. For the
    // last segment that cycle follows the pass.
    logic       final_window;
    logic       final_buffer;
    logic       capture;
    logic       capture_next;
    logic [3:0] capture_segment;
    logic       capture_buffer;

    assign capture_next = (accumulate & (chip_group[4:0] == 5'd0) & (chip_group[8:5] != 4'd0)) | final_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_window <= 1'b0;
            final_buffer <= 1'b0;
            capture <= 1'b0;
            capture_segment <= 4'd0;
            capture_buffer <= 1'b0;
        end else begin
            final_window <= accumulate & (chip_group == 9'd511);
            final_buffer <= stage_buffer[4];
            capture <= capture_next;
            capture_segment <= final_window ? 4'd15 : chip_group[8:5] - 4'd1;
            capture_buffer <= final_window ? final_buffer : stage_buffer[4];
        end
    end

    logic [LAGS-1:0][33:0] unload;
    logic [8:0]            unload_count;
    logic                  writing;
    logic [3:0]            write_index;
    logic [3:0]            write_segment;
    logic                  write_pass_buffer;

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int i = 0; i < LAGS; i++) begin
                unload[i] <= {lag_sum_q[i], lag_sum_i[i]};
            end
        end else if (writing) begin
            for (int i = 0; i < LAGS - 1; i++) begin
                unload[i] <= unload[i+1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unload_count <= 9'd0;
            writing <= 1'b0;
            write_index <= 4'd0;
            write_segment <= 4'd0;
            write_pass_buffer <= 1'b0;
        end else if (capture) begin
            unload_count <= chip_count;
            writing <= 1'b1;
            write_index <= 4'd0;
            write_segment <= capture_segment;
            write_pass_buffer <= capture_buffer;
        end else if (writing) begin
            writing <= write_index != 4'(LAGS - 1);
            write_index <= write_index + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sum store write
    // ------------------------------------------------------------------------

    // Each sum gets the segment's count of -1 chips, the +1 terms that the
    // lag loop leaves out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_buffer <= 1'b0;
            write_address <= 8'd0;
            write_data <= 34'd0;
            pass_written <= 1'b0;
        end else begin
            write_valid <= writing;
            write_buffer <= write_pass_buffer;
            write_address <= {write_index, write_segment};
            write_data <= {unload[0][33:17] + 17'(unload_count), unload[0][16:0] + 17'(unload_count)};
            pass_written <= writing & (write_index == 4'(LAGS - 1)) & (write_segment == 4'd15);
        end
    end

    // ------------------------------------------------------------------------
    // Pass end and clock request
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_finished <= 1'b0;
        end else begin
            dwell_finished <= stage_valid[4] & (stage_slot[4] == 10'(SLOTS - 1)) & stage_last[4];
        end
    end

    assign active = issue_active | (|stage_valid) | final_window | capture | writing | write_valid | pass_written | dwell_finished;

endmodule

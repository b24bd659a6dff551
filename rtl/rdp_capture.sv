// ============================================================================
// rdp_capture.sv  Sample stream capture and TLAST check
// ============================================================================

module rdp_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         arm,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,

    output logic         write_valid,
    output logic [9:0]   write_beat,
    output logic [127:0] write_data,

    output logic         done,
    output logic         abort,
    output logic         frame_error,
    output logic         armed,
    output logic         active
);

    localparam logic [9:0] LAST_BEAT = 10'd543;

    // ------------------------------------------------------------------------
    // Beat handling
    // ------------------------------------------------------------------------

    logic       capturing;
    logic       discarding;
    logic [9:0] beat;
    logic       accept;
    logic       take;
    logic       final_beat;

    logic       capturing_next;
    logic       discarding_next;
    logic       done_next;
    logic       abort_next;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign take = accept & capturing & ~discarding;
    assign final_beat = beat == LAST_BEAT;

    // A beat 543 without TLAST ends the capture normally and starts a discard
    // up to the next TLAST. A discard also delays a new capture that was
    // armed while it ran.
    always_comb begin
        capturing_next = capturing | arm;
        discarding_next = discarding;
        done_next = 1'b0;
        abort_next = 1'b0;
        frame_error = 1'b0;

        if (accept & discarding & s_axis_tlast) begin
            discarding_next = 1'b0;
        end

        if (take) begin
            if (final_beat) begin
                capturing_next = 1'b0;
                done_next = 1'b1;
                if (!s_axis_tlast) begin
                    discarding_next = 1'b1;
                    frame_error = 1'b1;
                end
            end else if (s_axis_tlast) begin
                capturing_next = 1'b0;
                abort_next = 1'b1;
                frame_error = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            discarding <= 1'b0;
            beat <= 10'd0;
            s_axis_tready <= 1'b0;
            done <= 1'b0;
            abort <= 1'b0;
        end else begin
            capturing <= capturing_next;
            discarding <= discarding_next;
            s_axis_tready <= capturing_next | discarding_next;
            done <= done_next;
            abort <= abort_next;
            if (arm) begin
                beat <= 10'd0;
            end else if (take) begin
                beat <= beat + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample store write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_beat <= 10'd0;
        end else begin
            write_valid <= take;
            write_beat <= beat;
        end
    end

    always_ff @(posedge clk) begin
        write_data <= s_axis_tdata;
    end

    assign armed = capturing;
    assign active = capturing | discarding | write_valid | done | abort;

endmodule

// ============================================================================
// rdp_result.sv  Result FIFO and stream master
// ============================================================================

module rdp_result #(
    parameter int LAGS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        result_valid,
    input  logic [24:0] result_data,
    input  logic        reserve,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    output logic        room,
    output logic        done,
    output logic        holding
);

    localparam int DEPTH = 2 * LAGS;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Entry 0 is the stream output register. Entries move down by one on
    // every transfer, and free entries hold zero, so the stream outputs are
    // zero while TVALID is low.
    logic [DEPTH-1:0]        occupied;
    logic [DEPTH-1:0][25:0]  entry;
    logic [DEPTH-1:0]        moved_occupied;
    logic [DEPTH-1:0][25:0]  moved_entry;
    logic [DEPTH-1:0]        place;
    logic [7:0]              bin;
    logic                    transfer;

    assign transfer = occupied[0] & m_axis_tready;
    assign moved_occupied = transfer ? {1'b0, occupied[DEPTH-1:1]} : occupied;
    assign moved_entry = transfer ? {26'd0, entry[DEPTH-1:1]} : entry;

    for (genvar k = 0; k < DEPTH; k++) begin : slot
        if (k == 0) begin : head
            assign place[k] = result_valid & ~moved_occupied[k];
        end else begin : body
            assign place[k] = result_valid & ~moved_occupied[k] & moved_occupied[k-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
            entry <= '0;
            bin <= 8'd0;
        end else begin
            occupied <= moved_occupied | place;
            for (int k = 0; k < DEPTH; k++) begin
                entry[k] <= place[k] ? {bin == 8'd255, result_data} : moved_entry[k];
            end
            if (result_valid) begin
                bin <= bin + 8'd1;
            end
        end
    end

    assign m_axis_tvalid = occupied[0];
    assign m_axis_tdata = {7'd0, entry[0][24:0]};
    assign m_axis_tlast = entry[0][25];

    // Every result has an entry reserved for it when its pass starts.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(result_valid && moved_occupied[DEPTH-1]));
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A combining pass starts only when L entries can be reserved, counting
    // the words still in the combiner and peak pipelines.
    logic [5:0] credits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 6'd0;
        end else begin
            credits <= credits + (reserve ? 6'(LAGS) : 6'd0) - 6'(transfer);
        end
    end

    assign room = credits <= 6'(LAGS);
    assign holding = credits != 6'd0;

    assign done = transfer & entry[0][25];

endmodule

// ============================================================================
// rdp_regs.sv  AXI4-Lite register block and interrupt
// ============================================================================

module rdp_regs #(
    parameter int LAGS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        released,

    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    input  logic        core_ack,
    input  logic        core_done,
    input  logic        core_frame_error,
    input  logic        core_busy,
    input  logic        core_armed,
    input  logic        core_released,

    output logic [11:0] taps,
    output logic [11:0] seed,
    output logic        continuous,
    output logic        pending
);

    localparam logic [5:0] CTRL        = 6'h00;
    localparam logic [5:0] STATUS      = 6'h01;
    localparam logic [5:0] IRQ_STATUS  = 6'h02;
    localparam logic [5:0] IRQ_ENABLE  = 6'h03;
    localparam logic [5:0] CODE_TAPS   = 6'h04;
    localparam logic [5:0] CODE_SEED   = 6'h05;
    localparam logic [5:0] DWELL_COUNT = 6'h06;
    localparam logic [5:0] CONFIG      = 6'h07;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    logic        address_held;
    logic        data_held;
    logic [5:0]  write_address;
    logic [11:0] write_data;
    logic [1:0]  write_strobe;
    logic        address_accept;
    logic        data_accept;
    logic        commit;
    logic        address_held_next;
    logic        data_held_next;
    logic        bvalid_next;

    assign address_accept = s_axil_awvalid & s_axil_awready;
    assign data_accept = s_axil_wvalid & s_axil_wready;
    assign commit = address_held & data_held;

    assign address_held_next = address_accept | (address_held & ~commit);
    assign data_held_next = data_accept | (data_held & ~commit);
    assign bvalid_next = commit | (s_axil_bvalid & ~s_axil_bready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            s_axil_bvalid <= bvalid_next;
        end
    end

    // The readies include the reset, so that they are low for its whole
    // length and high in the first cycle after it.
    assign s_axil_awready = released & ~address_held & ~s_axil_bvalid;
    assign s_axil_wready = released & ~data_held & ~s_axil_bvalid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 6'd0;
            write_data <= 12'd0;
            write_strobe <= 2'd0;
        end else begin
            if (address_accept) begin
                write_address <= s_axil_awaddr[7:2];
            end
            if (data_accept) begin
                write_data <= s_axil_wdata[11:0];
                write_strobe <= s_axil_wstrb[1:0];
            end
        end
    end

    assign s_axil_bresp = 2'b00;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        write_low;
    logic        write_high;
    logic        start;
    logic        core_in_reset;
    logic        core_reset_seen;
    logic        core_reset_entry;
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;
    logic [31:0] dwell_count;

    assign write_low = commit & write_strobe[0];
    assign write_high = commit & write_strobe[1];
    assign start = write_low & (write_address == CTRL) & write_data[0];

    // PENDING also clears when the core is seen to enter reset, because a
    // reset can cut off the acknowledge. A START at that edge still wins.
    assign core_in_reset = ~core_released;
    assign core_reset_entry = core_in_reset & ~core_reset_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            continuous <= 1'b0;
            pending <= 1'b0;
            core_reset_seen <= 1'b0;
            irq_status <= 2'd0;
            irq_enable <= 2'd0;
            taps <= 12'h053;
            seed <= 12'h001;
            dwell_count <= 32'd0;
        end else begin
            core_reset_seen <= core_in_reset;
            pending <= start | (pending & ~core_ack & ~core_reset_entry);

            if (write_low && write_address == CTRL) begin
                continuous <= write_data[1];
            end

            if (write_low && write_address == IRQ_STATUS) begin
                irq_status <= {core_frame_error, core_done} | (irq_status & ~write_data[1:0]);
            end else begin
                irq_status <= {core_frame_error, core_done} | irq_status;
            end

            if (write_low && write_address == IRQ_ENABLE) begin
                irq_enable <= write_data[1:0];
            end

            if (write_low && write_address == CODE_TAPS) begin
                taps[7:0] <= write_data[7:0];
            end
            if (write_high && write_address == CODE_TAPS) begin
                taps[11:8] <= write_data[11:8];
            end

            if (write_low && write_address == CODE_SEED) begin
                seed[7:0] <= write_data[7:0];
            end
            if (write_high && write_address == CODE_SEED) begin
                seed[11:8] <= write_data[11:8];
            end

            if (core_done) begin
                dwell_count <= dwell_count + 32'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_accept;
    logic        rvalid_next;
    logic [31:0] read_value;

    assign read_accept = s_axil_arvalid & s_axil_arready;
    assign rvalid_next = read_accept | (s_axil_rvalid & ~s_axil_rready);

    always_comb begin
        case (s_axil_araddr[7:2])
            CTRL:        read_value = {30'd0, continuous, 1'b0};
            STATUS:      read_value = {28'd0, pending, core_in_reset, core_armed, core_busy};
            IRQ_STATUS:  read_value = {30'd0, irq_status};
            IRQ_ENABLE:  read_value = {30'd0, irq_enable};
            CODE_TAPS:   read_value = {20'd0, taps};
            CODE_SEED:   read_value = {20'd0, seed};
            DWELL_COUNT: read_value = dwell_count;
            CONFIG:      read_value = {24'd0, 8'(LAGS)};
            default:     read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
        end else begin
            s_axil_rvalid <= rvalid_next;
            if (read_accept) begin
                s_axil_rdata <= read_value;
            end
        end
    end

    assign s_axil_arready = released & ~s_axil_rvalid;

    assign s_axil_rresp = 2'b00;

endmodule

// Clocks and resets

module clk_rst (
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       clk_spi,
    input  logic       rst_spi_n,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       clk_half,
    output logic       clk_qtr,
    output logic       clk_spi_int,
    output logic       stat_clk,
    output logic       rpl_clk,
    output logic       core_rst_n,
    output logic       front_rst_n,
    output logic       back_rst_n,
    output logic       control_rst_n,
    output logic       spi_wr_rst_n,
    output logic       link_rst,
    output logic [1:0] divider_count
);

    // Core reset request, both edges synchronized
    logic core_request_n;

    sync_cell u_core_request (
        .clk    (clk_core),
        .clear_n(1'b1),
        .d      (rst_core_n | test_mode),
        .q      (core_request_n)
    );

    // Stop the forwarded clocks, then reset the family
    // The latch gate closes only while clk_qtr is low, and the reset follows five
    // cycles later, after the gate has seen at least one low phase. The release
    // needs no such delay and follows the synchronized request directly.
    // Keep the reset register active high so that a power-up value of zero
    // still gives core_rst_n a falling edge, which registers behind stopped
    // clocks need in simulation.
    logic [4:0] reset_delay;
    logic       core_reset;
    logic       forward_enable;

    always_ff @(posedge clk_core) begin
        reset_delay <= {reset_delay[3:0], core_request_n};
    end

    always_ff @(posedge clk_core) begin
        core_reset <= ~core_request_n & ~(|reset_delay);
    end

    assign core_rst_n = ~core_reset;

    always_ff @(posedge clk_core) begin
        forward_enable <= core_request_n & ~core_reset;
    end

    // Copy the reset for each unit group
    // Each copy is a register of its own, placed beside its loads, to keep the
    // recovery paths short. The keep attribute stops synthesis from merging the
    // copies. All of them follow core_reset one cycle later, so every group and
    // the divider are released in the same cycle.
    logic front_reset;
    logic back_reset;
    logic control_reset;
    logic divider_reset;

    (* keep *) always_ff @(posedge clk_core) begin
        front_reset <= core_reset;
    end

    (* keep *) always_ff @(posedge clk_core) begin
        back_reset <= core_reset;
    end

    (* keep *) always_ff @(posedge clk_core) begin
        control_reset <= core_reset;
    end

    (* keep *) always_ff @(posedge clk_core) begin
        divider_reset <= core_reset;
    end

    // Hold the unit resets inactive in test mode
    // The copies are scan flip-flops themselves, so a pattern shifted through
    // them would otherwise clear the flip-flops they reset.
    assign front_rst_n = ~front_reset | test_mode;
    assign back_rst_n = ~back_reset | test_mode;
    assign control_rst_n = ~control_reset | test_mode;

    // Divider
    always_ff @(posedge clk_core) begin
        if (divider_reset) begin
            divider_count <= 2'd0;
        end else begin
            divider_count <= divider_count + 2'd1;
        end
    end

    // Test clock selection
    logic half_divided;
    logic qtr_divided;

    assign half_divided = ~divider_count[0];
    assign qtr_divided = divider_count[1];

    clock_mux u_half_mux (
        .clk0   (half_divided),
        .clk1   (clk_core),
        .select (test_mode),
        .clk_out(clk_half)
    );

    clock_mux u_qtr_mux (
        .clk0   (qtr_divided),
        .clk1   (clk_core),
        .select (test_mode),
        .clk_out(clk_qtr)
    );

    clock_mux u_spi_mux (
        .clk0   (clk_spi),
        .clk1   (clk_core),
        .select (test_mode),
        .clk_out(clk_spi_int)
    );

    // Forwarded clocks
    clock_gate u_stat_gate (
        .clk        (clk_qtr),
        .enable     (forward_enable),
        .test_enable(scan_en),
        .gated_clk  (stat_clk)
    );

    clock_gate u_reply_gate (
        .clk        (clk_qtr),
        .enable     (forward_enable),
        .test_enable(scan_en),
        .gated_clk  (rpl_clk)
    );

    // Link reset on the clk_spi side
    logic spi_link_n;

    sync_cell u_spi_reset (
        .clk    (clk_spi_int),
        .clear_n((rst_spi_n & core_rst_n) | test_mode),
        .d      (1'b1),
        .q      (spi_link_n)
    );

    assign spi_wr_rst_n = spi_link_n | test_mode;

    // Link reset in clk_core, both edges synchronized
    logic link_up;

    sync_cell u_link_reset (
        .clk    (clk_core),
        .clear_n(1'b1),
        .d      (rst_spi_n | test_mode),
        .q      (link_up)
    );

    assign link_rst = ~link_up;

endmodule

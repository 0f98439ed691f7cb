// Descriptor queue

module desc_queue (
    input  logic        clk_core,
    input  logic        clk_half,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic        pop_valid,
    output logic [31:0] pop_data,
    output logic [9:0]  count
);

    // Track the phase
    logic phase_odd;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase_odd <= 1'b0;
        end else begin
            phase_odd <= ~phase_odd;
        end
    end

    // Load macro inputs on edges to an odd count
    // Head and tail hold the entries last read and last written and drive the
    // address pins directly, so the ring starts at entry 1 after reset.
    logic       write_enable;
    logic [8:0] tail;
    logic       read_enable;
    logic [8:0] head;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            tail <= 9'd0;
            read_enable <= 1'b0;
            head <= 9'd0;
        end else if (!phase_odd) begin
            write_enable <= push;
            tail <= tail + 9'(push);
            read_enable <= pop;
            head <= head + 9'(pop);
        end
    end

    logic        write_clk;
    logic [31:0] write_data;

    clock_gate u_write_gate (
        .clk        (clk_core),
        .enable     (push),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= push_data;
    end

    // Instance the macro
    logic [31:0] macro_data;

    sram_2p_512x32 u_sram (
        .clk          (clk_half),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_address(tail),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_address (head),
        .read_data    (macro_data)
    );

    // Register read data on clk_half
    logic        read_done;
    logic        half_data_clk;
    logic [31:0] half_data;

    always_ff @(posedge clk_half or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_enable;
        end
    end

    clock_gate u_half_gate (
        .clk        (clk_half),
        .enable     (read_done),
        .test_enable(scan_en),
        .gated_clk  (half_data_clk)
    );

    always_ff @(posedge half_data_clk) begin
        half_data <= macro_data;
    end

    // Follow each read into the core
    logic read_late;
    logic delivered;

    assign delivered = ~phase_odd & read_late;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_late <= 1'b0;
            pop_valid <= 1'b0;
        end else begin
            if (!phase_odd) begin
                read_late <= read_enable;
            end
            pop_valid <= delivered;
        end
    end

    logic pop_clk;

    clock_gate u_pop_gate (
        .clk        (clk_core),
        .enable     (delivered),
        .test_enable(scan_en),
        .gated_clk  (pop_clk)
    );

    always_ff @(posedge pop_clk) begin
        pop_data <= half_data;
    end

    // Count entries in the macro
    // An entry counts from the clk_half edge that writes it until its data
    // reaches pop_data, so a pop can never read an entry on its write edge.
    logic written;

    assign written = phase_odd & write_enable;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            count <= 10'd0;
        end else begin
            count <= count + 10'(written) - 10'(delivered);
        end
    end

    // Check that callers keep to the even phase and the entries present
    push_on_even_phase: assert property (@(posedge clk_core) disable iff (!rst_n) push |-> !phase_odd);
    pop_on_even_phase: assert property (@(posedge clk_core) disable iff (!rst_n) pop |-> !phase_odd);
    push_has_room: assert property (@(posedge clk_core) disable iff (!rst_n) push |-> count < 10'd512);
    pop_has_entry: assert property (@(posedge clk_core) disable iff (!rst_n) pop |-> count > 10'(read_enable) + 10'(read_late));

endmodule

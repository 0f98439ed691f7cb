// SPI-4.2 input FIFO

module spi_fifo (
    input  logic        clk_spi,
    input  logic        spi_wr_rst_n,
    input  logic [63:0] spi_data,
    input  logic [3:0]  spi_ctl,
    input  logic        spi_valid,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        link_rst,
    input  logic        scan_en,
    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [3:0]  word_ctl
);

    localparam int DEPTH = 16;

    // Write pointer
    logic [4:0] write_binary;
    logic [4:0] write_gray;
    logic [4:0] read_gray_spi;
    logic       full;
    logic       write;
    logic [4:0] write_binary_next;
    logic [DEPTH-1:0] write_select;

    assign full = write_gray == {~read_gray_spi[4:3], read_gray_spi[2:0]};
    assign write = spi_valid & ~full;
    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge clk_spi or negedge spi_wr_rst_n) begin
        if (!spi_wr_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
            write_select <= DEPTH'(1);
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
    end

    // Entries, one gated bank each
    // The write pointer is kept one-hot as well, so that spi_valid reaches
    // each gate enable through a single AND. The gates sit early on the
    // clk_spi tree and leave little of the input budget.
    logic [DEPTH-1:0][67:0] entry;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk        (clk_spi),
            .enable     (write & write_select[i]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[i] <= {spi_ctl, spi_data};
        end
    end

    // Pointer synchronizers
    logic [4:0] read_binary;
    logic [4:0] read_gray;
    logic [4:0] write_gray_core;

    for (genvar b = 0; b < 5; b++) begin : g_sync
        sync_cell #(
            .STAGES(3)
        ) u_write_sync (
            .clk    (clk_core),
            .clear_n(core_rst_n),
            .d      (write_gray[b]),
            .q      (write_gray_core[b])
        );

        sync_cell #(
            .STAGES(2)
        ) u_read_sync (
            .clk    (clk_spi),
            .clear_n(spi_wr_rst_n),
            .d      (read_gray[b]),
            .q      (read_gray_spi[b])
        );
    end

    // Read one word per cycle while not empty
    // The read side is held empty while link_rst is high, so the write pointer
    // can be cleared on the clk_spi side without the core seeing a torn value.
    logic             read;
    logic [4:0]       read_binary_next;
    logic [DEPTH-1:0] read_select;

    assign read = !link_rst && read_gray != write_gray_core;
    assign read_binary_next = read_binary + 5'd1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
            read_select <= DEPTH'(1);
            word_valid <= 1'b0;
        end else if (link_rst) begin
            read_binary <= '0;
            read_gray <= '0;
            read_select <= DEPTH'(1);
            word_valid <= 1'b0;
        end else begin
            word_valid <= read;
            if (read) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    // Select the oldest entry with a one-hot AND-OR
    // A one-hot pointer, kept beside the binary one, takes the decode out of
    // the 68-bit read multiplexer, which spans the whole entry bank.
    logic [67:0] read_word;

    always_comb begin
        read_word = '0;
        for (int i = 0; i < DEPTH; i++) begin
            read_word = read_word | ({68{read_select[i]}} & entry[i]);
        end
    end

    always_ff @(posedge clk_core) begin
        if (read) begin
            {word_ctl, word_data} <= read_word;
        end
    end

    write_select_decoded: assert property (@(posedge clk_spi) disable iff (!spi_wr_rst_n)
        write_select == DEPTH'(1) << write_binary[3:0]);

endmodule

// Input FIFO pair

module spi_fifo_pair (
    input  logic        clk_spi,
    input  logic        spi_wr_rst_n,
    input  logic [63:0] spi_data,
    input  logic [3:0]  spi_ctl,
    input  logic        spi_valid,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        link_rst,
    output logic        differ,
    output logic        word_valid
);

    logic [68:0] outputs [2];

    spi_fifo u_current (
        .clk_spi, .spi_wr_rst_n, .spi_data, .spi_ctl, .spi_valid, .clk_core, .core_rst_n, .link_rst, .scan_en(1'b0),
        .word_valid(outputs[0][68]), .word_data(outputs[0][63:0]), .word_ctl(outputs[0][67:64])
    );

    spi_fifo_previous u_previous (
        .clk_spi, .spi_wr_rst_n, .spi_data, .spi_ctl, .spi_valid, .clk_core, .core_rst_n, .link_rst, .scan_en(1'b0),
        .word_valid(outputs[1][68]), .word_data(outputs[1][63:0]), .word_ctl(outputs[1][67:64])
    );

    assign differ = outputs[0] != outputs[1];
    assign word_valid = outputs[0][68];

endmodule

// Packer pair

module spi_pack_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  lane_kind,
    input  logic [63:0] lane_data,
    input  logic [31:0] lane_addr,
    input  logic [3:0]  lane_sop,
    input  logic [7:0]  lane_eops,
    input  logic [6:0]  max_burst1,
    input  logic [6:0]  max_burst2,
    input  logic        release_valid,
    input  logic [4:0]  release_chan,
    input  logic [8:0]  release_count,
    input  logic [6:0]  wq_free,
    input  logic [6:0]  dq_free,
    output logic        differ,
    output logic [1:0]  seg_valid,
    output logic [1:0]  desc_valid,
    output logic [1:0]  cut_event,
    output logic [143:0] fill
);

    localparam int WIDTH = 2 + 22 + 256 + 2 + 64 + 2 + 10 + 16 * 9 + 1 + 64 + 2 + 2;

    logic [WIDTH-1:0] outputs [2];

    spi_pack u_current (
        .clk, .rst_n, .lane_kind, .lane_data, .lane_addr, .lane_sop, .lane_eops, .max_burst1, .max_burst2,
        .release_valid, .release_chan, .release_count, .wq_free, .dq_free,
        .seg_valid(outputs[0][1:0]), .seg_addr(outputs[0][23:2]), .seg_data(outputs[0][279:24]),
        .desc_valid(outputs[0][281:280]), .desc_data(outputs[0][345:282]), .block_valid(outputs[0][347:346]),
        .block_index(outputs[0][357:348]), .fill(outputs[0][501:358]), .cmd_valid(outputs[0][502]),
        .cmd_data(outputs[0][566:503]), .cut_event(outputs[0][568:567]), .errored_event(outputs[0][570:569])
    );

    spi_pack_previous u_previous (
        .clk, .rst_n, .lane_kind, .lane_data, .lane_addr, .lane_sop, .lane_eops, .max_burst1, .max_burst2,
        .release_valid, .release_chan, .release_count, .wq_free, .dq_free,
        .seg_valid(outputs[1][1:0]), .seg_addr(outputs[1][23:2]), .seg_data(outputs[1][279:24]),
        .desc_valid(outputs[1][281:280]), .desc_data(outputs[1][345:282]), .block_valid(outputs[1][347:346]),
        .block_index(outputs[1][357:348]), .fill(outputs[1][501:358]), .cmd_valid(outputs[1][502]),
        .cmd_data(outputs[1][566:503]), .cut_event(outputs[1][568:567]), .errored_event(outputs[1][570:569])
    );

    assign differ = outputs[0] != outputs[1];
    assign seg_valid = outputs[0][1:0];
    assign desc_valid = outputs[0][281:280];
    assign cut_event = outputs[0][568:567];
    assign fill = outputs[0][501:358];

endmodule

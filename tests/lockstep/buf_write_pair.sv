// Write scheduler pair

module buf_write_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   seg_valid,
    input  logic [21:0]  seg_addr,
    input  logic [255:0] seg_data,
    input  logic [1:0]   desc_valid,
    input  logic [63:0]  desc_data,
    output logic         differ,
    output logic [6:0]   wq_free,
    output logic [6:0]   dq_free,
    output logic [1:0]   bank_write
);

    localparam int WIDTH = 7 + 7 + 2 + 2 + 20 + 256 + 1 + 32;

    logic [WIDTH-1:0] outputs [2];

    buf_write u_current (
        .clk, .rst_n, .scan_en(1'b0), .seg_valid, .seg_addr, .seg_data, .desc_valid, .desc_data,
        .wq_free(outputs[0][6:0]), .dq_free(outputs[0][13:7]), .phase(outputs[0][15:14]),
        .bank_write(outputs[0][17:16]), .bank_write_address(outputs[0][37:18]), .bank_write_data(outputs[0][293:38]),
        .dq_push(outputs[0][294]), .dq_push_data(outputs[0][326:295])
    );

    buf_write_previous u_previous (
        .clk, .rst_n, .scan_en(1'b0), .seg_valid, .seg_addr, .seg_data, .desc_valid, .desc_data,
        .wq_free(outputs[1][6:0]), .dq_free(outputs[1][13:7]), .phase(outputs[1][15:14]),
        .bank_write(outputs[1][17:16]), .bank_write_address(outputs[1][37:18]), .bank_write_data(outputs[1][293:38]),
        .dq_push(outputs[1][294]), .dq_push_data(outputs[1][326:295])
    );

    assign differ = outputs[0] != outputs[1];
    assign wq_free = outputs[0][6:0];
    assign dq_free = outputs[0][13:7];
    assign bank_write = outputs[0][17:16];

endmodule

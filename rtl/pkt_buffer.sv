// Packet buffer

module pkt_buffer (
    input  logic         clk_half,
    input  logic         scan_en,
    input  logic [1:0]   bank_write,
    input  logic [19:0]  bank_write_address,
    input  logic [255:0] bank_write_data,
    input  logic [1:0]   bank_read,
    input  logic [19:0]  bank_read_address,
    output logic [255:0] bank_read_data
);

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        logic [127:0] macro_data;
        logic         read_done;
        logic         data_clk;
        logic [127:0] read_data;

        // Place segment bytes 4k to 4k+3 in macro k
        for (genvar word = 0; word < 4; word++) begin : gen_word
            sram_2p_1024x32 u_sram (
                .clk          (clk_half),
                .scan_en      (scan_en),
                .write_enable (bank_write[bank]),
                .write_address(bank_write_address[10*bank +: 10]),
                .write_data   (bank_write_data[128*bank + 96 - 32*word +: 32]),
                .read_enable  (bank_read[bank]),
                .read_address (bank_read_address[10*bank +: 10]),
                .read_data    (macro_data[96 - 32*word +: 32])
            );
        end

        // Mark the edge that follows a read
        // The module has no reset, so the flag is unknown until the first clk_half
        // edge after core reset, when it takes the reset value of bank_read.
        always_ff @(posedge clk_half) begin
            read_done <= bank_read[bank];
        end

        // Register the read data
        clock_gate u_data_gate (
            .clk        (clk_half),
            .enable     (read_done),
            .test_enable(scan_en),
            .gated_clk  (data_clk)
        );

        always_ff @(posedge data_clk) begin
            read_data <= macro_data;
        end

        assign bank_read_data[128*bank +: 128] = read_data;
    end

endmodule

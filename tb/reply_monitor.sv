// Reply port monitor

`timescale 1ns/1ps

module reply_monitor (
    input  logic        rpl_clk,
    input  logic [31:0] rpl_data,
    input  logic        rpl_valid,
    output logic        rpl_ready
);

    import espinho_tb_pkg::*;

    bit          pending = 0;
    logic [31:0] pending_data = 32'h0;
    logic [31:0] first_word = 32'h0;
    bit          have_first = 0;

    initial begin
        rpl_ready = 1'b1;
    end

    // Compare a whole reply with the oldest command
    function automatic void check_reply(logic [31:0] head, logic [31:0] value);
        reply_t expected;
        if (vectors_mode) begin
            replies_seen++;
            return;
        end
        if (expected_replies.size() == 0) begin
            fail($sformatf("reply %08h %08h with no command outstanding", head, value));
            return;
        end
        expected = expected_replies[0];
        expected_replies.delete(0);
        if (head[23:16] != expected.tag[7:0] || head[15:0] != expected.address[15:0]) begin
            fail($sformatf("reply tag %02h address %04h, expected tag %02h address %04h",
                head[23:16], head[15:0], expected.tag[7:0], expected.address[15:0]));
        end
        if (head[31:24] != expected.result[7:0]) begin
            fail($sformatf("reply to address %04h has result %02h, expected %02h", head[15:0], head[31:24], expected.result[7:0]));
        end
        if (expected.check_data && value != expected.data) begin
            fail($sformatf("reply to address %04h has data %08h, expected %08h", head[15:0], value, expected.data));
        end
        reply_values[expected.tag] = value;
        replies_seen++;
    endfunction

    // Choose ready between edges, so a transfer is known before the edge that makes it
    always @(negedge rpl_clk) begin
        logic ready;
        case (rpl_ready_mode)
            0: ready = 1'b1;
            1: ready = ($urandom_range(99) < rpl_ready_percent);
            default: ready = 1'b0;
        endcase
        rpl_ready = ready;
        pending = rpl_valid && ready && outputs_judged;
        pending_data = rpl_data;
    end

    always @(posedge rpl_clk) begin
        if (pending) begin
            reply_words++;
            if (have_first) check_reply(first_word, pending_data);
            else first_word = pending_data;
            have_first = !have_first;
        end
        pending = 0;
    end

    // Drop a half reply when the core is reset
    always @(posedge core_reset_active) begin
        have_first = 0;
        pending = 0;
        expected_replies.delete();
    end

endmodule

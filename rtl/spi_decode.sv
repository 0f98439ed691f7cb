// SPI-4.2 control decoder

module spi_decode #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst,
    input  logic        drop_hold,
    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic [3:0]  word_ctl,
    output logic [7:0]  lane_kind,
    output logic [63:0] lane_data,
    output logic [31:0] lane_addr,
    output logic [3:0]  lane_sop,
    output logic [7:0]  lane_eops,
    output logic        in_sync,
    output logic        lane_loss,
    output logic [2:0]  dip4_error_event,
    output logic        sync_loss_event,
    output logic [2:0]  bad_address_event
);

    localparam logic [1:0] CLASS_NONE = 2'd0;
    localparam logic [1:0] CLASS_DATA = 2'd1;
    localparam logic [1:0] CLASS_CONTROL = 2'd2;

    localparam logic [1:0] KIND_DATA = 2'd1;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [1:0] KIND_CLOSE = 2'd3;

    function automatic logic [3:0] fold(input logic [15:0] word);
        return word[15:12] ^ word[11:8] ^ word[7:4] ^ word[3:0];
    endfunction

    // Classify lanes and check DIP-4
    // The code is kept folded to four bits. Folding commutes with the rotate
    // (a 16-bit rotate by one is a 4-bit rotate by one of the fold), so the
    // check bits are the same as from the full 16-bit code.
    logic [3:0] dip_code;
    logic       dip_idle;
    logic [3:0] dip_code_next;
    logic       dip_idle_next;
    logic [1:0] lane_class_next [4];
    logic [3:0] lane_good_next;

    always_comb begin
        logic [3:0]  code;
        logic        idle;
        logic [15:0] word;

        code = dip_code;
        idle = dip_idle;
        lane_good_next = '0;
        for (int k = 3; k >= 0; k--) begin
            word = word_data[16*k+:16];
            lane_class_next[k] = CLASS_NONE;
            if (word_valid && word_ctl[k]) begin
                lane_class_next[k] = CLASS_CONTROL;
                lane_good_next[k] = ({code[2:0], code[3]} ^ fold({word[15:4], 4'hF})) == word[3:0];
                code = '0;
                idle = !word[15];
            end else if (word_valid && !(idle && word == 16'hF000)) begin
                lane_class_next[k] = CLASS_DATA;
                code = {code[2:0], code[3]} ^ fold(word);
            end
        end
        dip_code_next = code;
        dip_idle_next = idle;
    end

    logic [1:0]  lane_class [4];
    logic [3:0]  lane_good;
    logic [63:0] class_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dip_code <= '0;
            dip_idle <= 1'b1;
            lane_class <= '{default: CLASS_NONE};
            lane_good <= '0;
        end else if (link_rst) begin
            dip_code <= '0;
            dip_idle <= 1'b1;
            lane_class <= '{default: CLASS_NONE};
            lane_good <= '0;
        end else begin
            dip_code <= dip_code_next;
            dip_idle <= dip_idle_next;
            lane_class <= lane_class_next;
            lane_good <= lane_good_next;
        end
    end

    always_ff @(posedge clk) begin
        class_data <= word_data;
    end

    // Track synchronization lane by lane
    // A control word that completes the eighth good check already acts in sync,
    // and a bad one is judged by the state before it, so that it still closes
    // the open packets when it is the one that loses sync.
    logic       sync_state;
    logic [2:0] good_count;
    logic [1:0] bad_count;
    logic       sync_state_next;
    logic [2:0] good_count_next;
    logic [1:0] bad_count_next;
    logic [3:0] lane_active_next;
    logic [2:0] dip_errors_next;
    logic       sync_lost_next;

    always_comb begin
        logic       state;
        logic [2:0] good;
        logic [1:0] bad;

        state = sync_state;
        good = good_count;
        bad = bad_count;
        lane_active_next = '0;
        dip_errors_next = '0;
        sync_lost_next = 1'b0;
        for (int k = 3; k >= 0; k--) begin
            if (lane_class[k] == CLASS_DATA) begin
                lane_active_next[k] = state;
            end else if (lane_class[k] == CLASS_CONTROL && lane_good[k]) begin
                bad = '0;
                if (!state) begin
                    if (good == 3'd7) begin
                        state = 1'b1;
                        good = '0;
                    end else begin
                        good = good + 3'd1;
                    end
                end
                lane_active_next[k] = state;
            end else if (lane_class[k] == CLASS_CONTROL) begin
                good = '0;
                dip_errors_next = dip_errors_next + 3'd1;
                lane_active_next[k] = state;
                if (state) begin
                    if (bad == 2'd3) begin
                        state = 1'b0;
                        bad = '0;
                        sync_lost_next = 1'b1;
                    end else begin
                        bad = bad + 2'd1;
                    end
                end
            end
        end
        sync_state_next = state;
        good_count_next = good;
        bad_count_next = bad;
    end

    logic [1:0]  sync_class [4];
    logic [3:0]  sync_good;
    logic [3:0]  sync_active;
    logic [2:0]  sync_dip_errors;
    logic        sync_lost;
    logic        link_close;
    logic [63:0] sync_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_state <= 1'b0;
            good_count <= '0;
            bad_count <= '0;
            sync_class <= '{default: CLASS_NONE};
            sync_good <= '0;
            sync_active <= '0;
            sync_dip_errors <= '0;
            sync_lost <= 1'b0;
            link_close <= 1'b0;
        end else if (link_rst) begin
            sync_state <= 1'b0;
            good_count <= '0;
            bad_count <= '0;
            sync_class <= '{default: CLASS_NONE};
            sync_good <= '0;
            sync_active <= '0;
            sync_dip_errors <= '0;
            sync_lost <= 1'b0;
            link_close <= sync_state;
        end else begin
            sync_state <= sync_state_next;
            good_count <= good_count_next;
            bad_count <= bad_count_next;
            sync_class <= lane_class;
            sync_good <= lane_good;
            sync_active <= lane_active_next;
            sync_dip_errors <= dip_errors_next;
            sync_lost <= sync_lost_next;
            link_close <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        sync_data <= class_data;
    end

    assign in_sync = sync_state;

    // Follow bursts and form lane records
    // A control word with a DIP-4 error closes, as an abort, the burst that
    // it ends, and the data lanes that its code covers in the same word are
    // dropped; earlier words of that burst are in the packer already. Its
    // other fields are not used. If data lanes follow it, they belong to a
    // burst whose address is not known: the first of them becomes one close
    // record, which closes every open packet, and they are dropped. If a
    // control word follows, nothing else is in doubt.
    logic       burst_open;
    logic [7:0] burst_addr;
    logic       sop_pending;
    logic       after_fault;
    logic       burst_open_next;
    logic [7:0] burst_addr_next;
    logic       sop_pending_next;
    logic       after_fault_next;
    logic [7:0] kind_next;
    logic [31:0] addr_next;
    logic [3:0] sop_next;
    logic [7:0] eops_next;
    logic [2:0] bad_addresses_next;
    logic [3:0] covered;
    logic       sync_fault;

    always_comb begin
        logic in_code;

        in_code = 1'b0;
        covered = '0;
        for (int k = 0; k < 4; k++) begin
            if (sync_class[k] == CLASS_CONTROL && sync_active[k]) begin
                in_code = !sync_good[k];
            end else if (sync_class[k] == CLASS_DATA) begin
                covered[k] = in_code;
            end
        end
    end

    always_comb begin
        logic        open;
        logic [7:0]  address;
        logic        pending;
        logic        after;
        logic [15:4] word;
        logic        fault;

        fault = 1'b0;
        open = burst_open;
        address = burst_addr;
        pending = sop_pending;
        after = after_fault;
        kind_next = '0;
        addr_next = '0;
        sop_next = '0;
        eops_next = '0;
        bad_addresses_next = '0;
        for (int k = 3; k >= 0; k--) begin
            word = sync_data[16*k+4+:12];
            if (sync_class[k] == CLASS_DATA && sync_active[k] && after) begin
                kind_next[2*k+:2] = KIND_CLOSE;
                after = 1'b0;
            end else if (sync_class[k] == CLASS_DATA && sync_active[k] && open && !covered[k]) begin
                kind_next[2*k+:2] = KIND_DATA;
                addr_next[8*k+:8] = address;
                sop_next[k] = pending;
                pending = 1'b0;
            end else if (sync_class[k] == CLASS_CONTROL && sync_active[k] && !sync_good[k]) begin
                fault = 1'b1;
                if (open) begin
                    kind_next[2*k+:2] = KIND_END;
                    addr_next[8*k+:8] = address;
                    eops_next[2*k+:2] = 2'b01;
                end
                open = 1'b0;
                pending = 1'b0;
                after = 1'b1;
            end else if (sync_class[k] == CLASS_CONTROL && sync_active[k]) begin
                after = 1'b0;
                if (open) begin
                    kind_next[2*k+:2] = KIND_END;
                    addr_next[8*k+:8] = address;
                    eops_next[2*k+:2] = word[14:13];
                end
                open = 1'b0;
                if (word[15]) begin
                    if (32'(word[11:4]) < NUM_CHANNELS || word[11:4] == 8'hFF) begin
                        open = 1'b1;
                        address = word[11:4];
                        pending = word[12];
                    end else begin
                        bad_addresses_next = bad_addresses_next + 3'd1;
                    end
                end
            end else if (sync_class[k] == CLASS_CONTROL) begin
                open = 1'b0;
            end
        end
        sync_fault = fault;
        burst_open_next = open;
        burst_addr_next = address;
        sop_pending_next = pending;
        after_fault_next = after;
    end

    // Drop lanes of a link reset or an out-of-sync decoder
    // Such a decoder drops the whole word in this stage and every word after
    // it, and a control word with a DIP-4 error starts a credit reset through
    // lane_loss. The credit unit holds drop_hold from the start of a credit
    // reset until the lanes sent before the end of its run have passed this
    // stage; those lanes are taken, and the word after drop_hold falls is
    // dropped. The first dropped word becomes one close record, which closes
    // every open packet behind the lanes that are already in the packer: at
    // the end of drop_hold, the packets that the source has dropped.
    logic link_down;
    logic drop_end;
    logic drop_now;
    logic dropping;
    logic drop_hold_seen;

    assign link_down = link_rst || !sync_state;
    assign drop_end = drop_hold_seen && !drop_hold;
    assign drop_now = link_down || drop_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_loss <= 1'b1;
            dropping <= 1'b1;
            drop_hold_seen <= 1'b1;
            sync_loss_event <= 1'b0;
        end else begin
            lane_loss <= sync_fault || link_down;
            dropping <= drop_now;
            drop_hold_seen <= drop_hold;
            sync_loss_event <= sync_lost | link_close;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open <= 1'b0;
            burst_addr <= '0;
            sop_pending <= 1'b0;
            after_fault <= 1'b0;
            lane_kind <= '0;
            lane_addr <= '0;
            lane_sop <= '0;
            lane_eops <= '0;
        end else if (drop_now) begin
            burst_open <= 1'b0;
            burst_addr <= burst_addr_next;
            sop_pending <= 1'b0;
            after_fault <= 1'b0;
            lane_kind <= dropping ? 8'd0 : {KIND_CLOSE, 6'd0};
            lane_addr <= '0;
            lane_sop <= '0;
            lane_eops <= '0;
        end else begin
            burst_open <= burst_open_next;
            burst_addr <= burst_addr_next;
            sop_pending <= sop_pending_next;
            after_fault <= after_fault_next;
            lane_kind <= kind_next;
            lane_addr <= addr_next;
            lane_sop <= sop_next;
            lane_eops <= eops_next;
        end
    end

    always_ff @(posedge clk) begin
        lane_data <= sync_data;
    end

    // Report error and address counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dip4_error_event <= 3'd0;
            bad_address_event <= 3'd0;
        end else begin
            dip4_error_event <= sync_dip_errors;
            bad_address_event <= drop_now ? 3'd0 : bad_addresses_next;
        end
    end

endmodule

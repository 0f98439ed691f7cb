// SPI-4.2 packer

module spi_pack #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [7:0]                    lane_kind,
    input  logic [63:0]                   lane_data,
    input  logic [31:0]                   lane_addr,
    input  logic [3:0]                    lane_sop,
    input  logic [7:0]                    lane_eops,
    input  logic [6:0]                    max_burst2,
    input  logic                          release_valid,
    input  logic [4:0]                    release_chan,
    input  logic [8:0]                    release_count,
    output logic [1:0]                    seg_valid,
    output logic [21:0]                   seg_addr,
    output logic [255:0]                  seg_data,
    output logic [1:0]                    desc_valid,
    output logic [63:0]                   desc_data,
    input  logic [6:0]                    wq_free,
    input  logic [6:0]                    dq_free,
    output logic [1:0]                    block_valid,
    output logic [9:0]                    block_index,
    output logic [NUM_CHANNELS*9-1:0]     fill,
    output logic                          cmd_valid,
    output logic [63:0]                   cmd_data,
    output logic [1:0]                    cut_event,
    output logic [1:0]                    errored_event
);

    localparam int REGION = 2 * (1024 / NUM_CHANNELS);
    localparam int POINTER_BITS = $clog2(REGION);
    localparam int SWEEP_MARGIN = NUM_CHANNELS + 8;

    localparam logic [1:0] KIND_DATA = 2'd1;
    localparam logic [1:0] KIND_END = 2'd2;
    localparam logic [1:0] KIND_CLOSE = 2'd3;

    localparam logic [1:0] EVENT_NONE = 2'd0;
    localparam logic [1:0] EVENT_CROSS = 2'd1;
    localparam logic [1:0] EVENT_FLUSH0 = 2'd2;
    localparam logic [1:0] EVENT_FLUSH1 = 2'd3;

    // One burst piece of a word: the data lanes of one burst and its end
    typedef struct packed {
        logic       valid;
        logic       configuration;
        logic [4:0] chan;
        logic       has_lanes;
        logic       sop;
        logic       full_block;
        logic       finish;
        logic       closed;
        logic [1:0] eops;
        logic [2:0] count_after;
        logic       command;
        logic       command_last;
    } piece_t;

    // Packet state of one channel, pointers relative to its region
    typedef struct packed {
        logic                    open;
        logic [POINTER_BITS-1:0] start;
        logic [8:0]              segs;
        logic [POINTER_BITS-1:0] wptr;
        logic [8:0]              fill;
        logic [8:0]              owed;
        logic [POINTER_BITS-1:0] owed_start;
    } channel_t;

    // Result of one piece applied to the state of its channel
    typedef struct packed {
        channel_t                state;
        logic [1:0]              errors;
        logic [1:0]              cuts;
        logic                    cross_write;
        logic [POINTER_BITS-1:0] cross_pointer;
        logic                    flush_write;
        logic [POINTER_BITS-1:0] flush_pointer;
        logic                    good;
        logic [12:0]             length;
        logic [POINTER_BITS-1:0] good_start;
        logic [8:0]              good_segs;
    } outcome_t;

    function automatic channel_t close_packet(input channel_t state);
        channel_t result;

        result = state;
        if (state.segs != 0) begin
            if (state.owed == 0) begin
                result.owed_start = state.start;
            end
            result.owed = state.owed + state.segs;
        end
        result.open = 1'b0;
        result.segs = '0;
        return result;
    endfunction

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        return pointer == POINTER_BITS'(REGION - 1) ? '0 : pointer + 1'b1;
    endfunction

    function automatic logic [10:0] region_base(input logic [4:0] chan);
        return 11'(chan) * 11'(REGION);
    endfunction

    // Apply the open, full block and end of one piece in time order
    function automatic outcome_t apply_piece(input channel_t state, input logic sop, input logic full_block,
                                             input logic finish, input logic [1:0] eops, input logic [2:0] count_after,
                                             input logic admit, input logic room, input logic [8:0] threshold);
        outcome_t   result;
        channel_t   next;
        logic [3:0] lanes_last;

        result = '0;
        next = state;

        // Open on SOP, closing a packet left open
        if (sop) begin
            if (next.open) begin
                next = close_packet(next);
                result.errors = result.errors + 2'd1;
            end
            if (admit) begin
                next.open = 1'b1;
                next.segs = '0;
                next.start = next.wptr;
            end else begin
                result.cuts = result.cuts + 2'd1;
            end
        end

        // Store a full block
        if (full_block && next.open) begin
            if (next.fill >= 9'(REGION) || !room) begin
                next = close_packet(next);
                result.cuts = result.cuts + 2'd1;
            end else begin
                result.cross_write = 1'b1;
                result.cross_pointer = next.wptr;
                next.wptr = advance(next.wptr);
                next.fill = next.fill + 9'd1;
                next.segs = next.segs + 9'd1;
                if (next.segs == next.fill && next.fill > threshold
                    && !(finish && eops[1] && count_after == 0)) begin
                    next = close_packet(next);
                    result.cuts = result.cuts + 2'd1;
                end
            end
        end

        // End the burst
        if (finish && next.open) begin
            if (!eops[1]) begin
                if (eops[0] || count_after != 0) begin
                    next = close_packet(next);
                    result.errors = result.errors + 2'd1;
                end
            end else if (count_after != 0 && (next.fill >= 9'(REGION) || !room)) begin
                next = close_packet(next);
                result.cuts = result.cuts + 2'd1;
            end else begin
                if (count_after != 0) begin
                    result.flush_write = 1'b1;
                    result.flush_pointer = next.wptr;
                    next.wptr = advance(next.wptr);
                    next.fill = next.fill + 9'd1;
                    next.segs = next.segs + 9'd1;
                end
                lanes_last = count_after == 0 ? 4'd8 : 4'(count_after);
                result.good = 1'b1;
                result.length = 13'({next.segs - 9'd1, 4'd0}) + 13'({lanes_last, 1'b0}) - 13'(eops[0]);
                result.good_start = next.start;
                result.good_segs = next.segs;
                next.open = 1'b0;
                next.segs = '0;
            end
        end

        result.state = next;
        return result;
    endfunction

    // Input registers for configuration and release
    logic [6:0]  burst2;
    logic [8:0]  cut_threshold;
    logic        release_hit;
    logic [4:0]  release_index;
    logic [8:0]  release_amount;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst2 <= 7'd1;
            cut_threshold <= 9'(REGION - 1);
            release_hit <= 1'b0;
            release_index <= '0;
            release_amount <= '0;
        end else begin
            burst2 <= max_burst2 == 0 ? 7'd1 : (max_burst2 > 7'd64 ? 7'd64 : max_burst2);
            cut_threshold <= 9'(REGION) - 9'(burst2);
            release_hit <= release_valid;
            release_index <= release_chan;
            release_amount <= release_count;
        end
    end

    // Stage 1: split the word into burst pieces
    // Lanes are taken in time order (lane 3 first). The data lanes of one
    // burst are contiguous, and bursts with data are separated by at least one
    // end or close record, so a word holds at most three pieces. Only the
    // first piece continues the burst carried over from the previous word.
    logic [2:0]   carry_count;
    logic         carry_has_data;
    logic [7:0]   carry_addr;
    logic [111:0] carry_lanes;

    logic [15:0]           time_lane [4];
    logic [2:0]            piece_lanes [3];
    logic [1:0]            piece_first [3];
    logic [7:0]            piece_addr [3];
    logic [2:0]            piece_sop;
    logic [2:0]            piece_finish;
    logic [1:0]            piece_eops [3];
    logic [2:0]            piece_close;
    logic [1:0]            close_all;
    logic [NUM_CHANNELS:0] abort_mask [2];
    logic                  last_is_data;
    logic                  any_record;
    logic [1:0]            last_piece;

    always_comb begin
        logic [1:0] index;
        logic       separator;
        logic [1:0] kind;
        logic [7:0] address;

        for (int t = 0; t < 4; t++) begin
            time_lane[t] = lane_data[16*(3-t)+:16];
        end
        piece_lanes = '{default: '0};
        piece_first = '{default: '0};
        piece_addr = '{default: '0};
        piece_eops = '{default: '0};
        piece_sop = '0;
        piece_finish = '0;
        piece_close = '0;
        close_all = '0;
        abort_mask = '{default: '0};
        last_is_data = 1'b0;
        any_record = 1'b0;
        piece_addr[0] = carry_addr;
        index = 2'd0;
        separator = 1'b0;
        for (int t = 0; t < 4; t++) begin
            kind = lane_kind[2*(3-t)+:2];
            address = lane_addr[8*(3-t)+:8];
            if (kind == KIND_DATA) begin
                if (separator && index != 2'd2) begin
                    index = index + 2'd1;
                end
                separator = 1'b0;
                if (piece_lanes[index] == 0) begin
                    piece_first[index] = 2'(t);
                    piece_sop[index] = lane_sop[3-t];
                end
                piece_lanes[index] = piece_lanes[index] + 3'd1;
                piece_addr[index] = address;
                last_is_data = 1'b1;
                any_record = 1'b1;
            end else if (kind == KIND_END) begin
                if (!separator && (piece_lanes[index] != 0 || (index == 0 && carry_has_data))) begin
                    piece_finish[index] = 1'b1;
                    piece_eops[index] = lane_eops[2*(3-t)+:2];
                    piece_addr[index] = address;
                end else if (lane_eops[2*(3-t)+:2] != 2'b00 && index != 2'd2) begin
                    abort_mask[index[0]][address == 8'hFF ? NUM_CHANNELS : int'(address[4:0])] = 1'b1;
                end
                separator = 1'b1;
                last_is_data = 1'b0;
                any_record = 1'b1;
            end else if (kind == KIND_CLOSE) begin
                if (!separator && (piece_lanes[index] != 0 || (index == 0 && carry_has_data))) begin
                    piece_close[index] = 1'b1;
                end
                if (index != 2'd2) begin
                    close_all[index[0]] = 1'b1;
                end
                separator = 1'b1;
                last_is_data = 1'b0;
                any_record = 1'b1;
            end
        end
        last_piece = index;
    end

    // Count lanes and place them in 16-byte blocks
    // Position p of a block is the p-th lane in time and lands in bits
    // 127-16p:112-16p of the segment.
    logic [3:0]  sum0;
    logic        cross0;
    logic [2:0]  count_after [3];
    logic [15:0] merged0 [8];
    logic [15:0] tail0 [3];
    logic [15:0] image1 [3];
    logic [15:0] image2;

    assign sum0 = 4'(carry_count) + 4'(piece_lanes[0]);
    assign cross0 = sum0 >= 4'd8;
    assign count_after[0] = sum0[2:0];
    assign count_after[1] = piece_lanes[1];
    assign count_after[2] = piece_lanes[2];

    always_comb begin
        int source;

        for (int p = 0; p < 8; p++) begin
            source = int'(piece_first[0]) + p - int'(carry_count);
            if (p < int'(carry_count)) begin
                merged0[p] = carry_lanes[111-16*p-:16];
            end else if (source >= 0 && source < 4) begin
                merged0[p] = time_lane[source];
            end else begin
                merged0[p] = '0;
            end
        end
        for (int p = 0; p < 3; p++) begin
            source = int'(piece_first[0]) + 8 - int'(carry_count) + p;
            tail0[p] = source >= 0 && source < 4 ? time_lane[source] : '0;
            source = int'(piece_first[1]) + p;
            image1[p] = source < 4 ? time_lane[source] : '0;
        end
        image2 = time_lane[piece_first[2]];
    end

    // Carry the burst that is still open at the end of the word
    logic [2:0]   carry_count_next;
    logic         carry_has_data_next;
    logic [7:0]   carry_addr_next;
    logic [111:0] carry_lanes_next;

    always_comb begin
        carry_count_next = carry_count;
        carry_has_data_next = carry_has_data;
        carry_addr_next = carry_addr;
        carry_lanes_next = carry_lanes;
        if (any_record && !last_is_data) begin
            carry_count_next = '0;
            carry_has_data_next = 1'b0;
        end else if (any_record) begin
            carry_count_next = count_after[last_piece];
            carry_has_data_next = 1'b1;
            carry_addr_next = piece_addr[last_piece];
            carry_lanes_next = '0;
            if (last_piece == 2'd0) begin
                for (int p = 0; p < 7; p++) begin
                    carry_lanes_next[111-16*p-:16] = merged0[p];
                end
                if (cross0) begin
                    carry_lanes_next[111-:48] = {tail0[0], tail0[1], tail0[2]};
                end
            end else if (last_piece == 2'd1) begin
                carry_lanes_next[111-:48] = {image1[0], image1[1], image1[2]};
            end else begin
                carry_lanes_next[111-:16] = image2;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_count <= '0;
            carry_has_data <= 1'b0;
            carry_addr <= '0;
        end else begin
            carry_count <= carry_count_next;
            carry_has_data <= carry_has_data_next;
            carry_addr <= carry_addr_next;
        end
    end

    always_ff @(posedge clk) begin
        carry_lanes <= carry_lanes_next;
    end

    // Describe the pieces and choose the segment candidates
    piece_t       piece_next [3];
    logic [127:0] cross_image;
    logic [127:0] flush0_image;
    logic [127:0] flush1_image;
    logic [1:0]   event_x_next;
    logic [1:0]   event_y_next;
    logic [127:0] data_x_next;
    logic [127:0] data_y_next;
    logic [63:0]  command_data_next;
    logic [1:0]   possible_ends_next;
    logic [1:0]   block_valid_next;
    logic [9:0]   block_index_next;
    logic         block_overflow;

    always_comb begin
        logic       has_cross;
        logic       has_flush0;
        logic       has_flush1;
        logic [4:0] index0;
        logic [4:0] index1;

        for (int o = 0; o < 3; o++) begin
            piece_next[o].valid = piece_lanes[o] != 0 || piece_finish[o] || piece_close[o];
            piece_next[o].configuration = piece_addr[o] == 8'hFF;
            piece_next[o].chan = piece_addr[o][4:0];
            piece_next[o].has_lanes = piece_lanes[o] != 0;
            piece_next[o].sop = piece_sop[o];
            piece_next[o].full_block = o == 0 && cross0;
            piece_next[o].finish = piece_finish[o];
            piece_next[o].closed = piece_close[o];
            piece_next[o].eops = piece_eops[o];
            piece_next[o].count_after = count_after[o];
            piece_next[o].command = o == 0 && ((carry_count < 3'd4 && sum0 >= 4'd4) || cross0);
            piece_next[o].command_last = sum0 == 4'd4 || sum0 == 4'd8;
        end

        for (int p = 0; p < 8; p++) begin
            cross_image[127-16*p-:16] = merged0[p];
        end
        flush0_image = cross0 ? {tail0[0], tail0[1], tail0[2], 80'd0} : cross_image;
        flush1_image = {image1[0], image1[1], image1[2], 80'd0};
        command_data_next = cross0 ? cross_image[63:0] : cross_image[127:64];

        has_cross = cross0 && !piece_next[0].configuration;
        has_flush0 = piece_finish[0] && piece_eops[0][1] && count_after[0] != 0 && !piece_next[0].configuration;
        has_flush1 = piece_finish[1] && piece_eops[1][1] && !piece_next[1].configuration;
        event_x_next = EVENT_NONE;
        event_y_next = EVENT_NONE;
        data_x_next = cross_image;
        data_y_next = flush1_image;
        if (has_cross) begin
            event_x_next = EVENT_CROSS;
            if (has_flush0) begin
                event_y_next = EVENT_FLUSH0;
                data_y_next = flush0_image;
            end else if (has_flush1) begin
                event_y_next = EVENT_FLUSH1;
            end
        end else if (has_flush0) begin
            event_x_next = EVENT_FLUSH0;
            data_x_next = flush0_image;
            if (has_flush1) begin
                event_y_next = EVENT_FLUSH1;
            end
        end else if (has_flush1) begin
            event_x_next = EVENT_FLUSH1;
            data_x_next = flush1_image;
        end

        possible_ends_next = 2'(piece_finish[0] && piece_eops[0][1] && !piece_next[0].configuration)
                           + 2'(piece_finish[1] && piece_eops[1][1] && !piece_next[1].configuration);

        // Credit blocks: every eighth lane, and the short part before an end
        index0 = piece_next[0].configuration ? 5'(NUM_CHANNELS) : piece_next[0].chan;
        index1 = piece_next[1].configuration ? 5'(NUM_CHANNELS) : piece_next[1].chan;
        block_valid_next = '0;
        block_index_next = '0;
        block_overflow = 1'b0;
        if (cross0) begin
            block_valid_next[0] = 1'b1;
            block_index_next[4:0] = index0;
        end
        if ((piece_finish[0] || piece_close[0]) && count_after[0] != 0) begin
            block_valid_next[cross0] = 1'b1;
            block_index_next[5*cross0+:5] = index0;
        end
        if ((piece_finish[1] || piece_close[1]) && piece_lanes[1] != 0) begin
            block_overflow = block_valid_next[1];
            block_index_next[5*block_valid_next[0]+:5] = index1;
            block_valid_next[block_valid_next[0]] = 1'b1;
        end
    end

    piece_t                piece [3];
    logic [1:0]            piece_close_all;
    logic [NUM_CHANNELS:0] piece_abort [2];
    logic [1:0]            event_x;
    logic [1:0]            event_y;
    logic [127:0]          data_x;
    logic [127:0]          data_y;
    logic [63:0]           command_data;
    logic [1:0]            possible_ends;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece <= '{default: '0};
            piece_close_all <= '0;
            piece_abort <= '{default: '0};
            event_x <= EVENT_NONE;
            event_y <= EVENT_NONE;
            possible_ends <= '0;
            block_valid <= '0;
            block_index <= '0;
        end else begin
            piece <= piece_next;
            piece_close_all <= close_all;
            piece_abort <= abort_mask;
            event_x <= event_x_next;
            event_y <= event_y_next;
            possible_ends <= possible_ends_next;
            block_valid <= block_valid_next;
            block_index <= block_index_next;
        end
    end

    always_ff @(posedge clk) begin
        data_x <= data_x_next;
        data_y <= data_y_next;
        command_data <= command_data_next;
    end

    // Stage 2: update the channels of the word
    channel_t   channel [NUM_CHANNELS];
    logic       config_open;
    logic [1:0] seg_count_stage2;

    // Allow segments only while the write queue keeps its margin
    // Segments already decided but not yet seen by the write scheduler are
    // subtracted, so the margin of 4 covers only the scheduler's own latency.
    logic [7:0] queue_room;
    logic       queue_ok;
    logic       admit;

    assign queue_room = {1'b0, wq_free} - 8'(seg_count_stage2) - 8'(seg_valid[0]) - 8'(seg_valid[1]);
    assign queue_ok = !queue_room[7] && queue_room >= 8'd4;
    assign admit = dq_free >= 7'(NUM_CHANNELS + 4);

    // Sweep owed errored descriptors into unused descriptor slots
    logic [NUM_CHANNELS-1:0] owed_pending;
    logic [NUM_CHANNELS-1:0] sweep_hit;
    logic [1:0]              sweep_valid_next;
    logic [31:0]             sweep_desc_next [2];

    always_comb begin
        logic [1:0]              slots;
        logic [NUM_CHANNELS-1:0] pick [2];
        logic [NUM_CHANNELS-1:0] rest;
        logic [4:0]              chan;
        logic [8:0]              owed;
        logic [POINTER_BITS-1:0] start;

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            owed_pending[c] = channel[c].owed != 0;
        end
        slots = dq_free >= 7'(SWEEP_MARGIN) ? 2'd2 - possible_ends : 2'd0;

        // Pick the two lowest channels that owe
        pick[0] = owed_pending & (~owed_pending + 1'b1);
        rest = owed_pending & ~pick[0];
        pick[1] = rest & (~rest + 1'b1);
        if (slots == 2'd0) begin
            pick[0] = '0;
        end
        if (slots != 2'd2) begin
            pick[1] = '0;
        end
        sweep_hit = pick[0] | pick[1];

        for (int k = 0; k < 2; k++) begin
            chan = '0;
            owed = '0;
            start = '0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (pick[k][c]) begin
                    chan = chan | 5'(c);
                    owed = owed | channel[c].owed;
                    start = start | channel[c].owed_start;
                end
            end
            sweep_valid_next[k] = pick[k] != 0;
            sweep_desc_next[k] = {2'b00, 1'b1, owed, 4'd0, region_base(chan) + 11'(start), chan};
        end
    end

    // Read the channels of the three pieces
    logic [2:0]              piece_hit;
    logic [NUM_CHANNELS-1:0] piece_select [3];
    logic [NUM_CHANNELS-1:0] checkpoint [2];
    channel_t                loaded [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            piece_hit[k] = piece[k].valid && !piece[k].configuration;
            loaded[k] = '0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                piece_select[k][c] = piece[k].chan == 5'(c);
                if (piece_select[k][c]) begin
                    loaded[k] = loaded[k] | channel[c];
                end
            end
            if ((piece_select[k] & sweep_hit) != 0) begin
                loaded[k].owed = '0;
            end
        end
        for (int k = 0; k < 2; k++) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                checkpoint[k][c] = piece_close_all[k] || piece_abort[k][c];
            end
        end
    end

    // Apply the pieces in order with the closes between them
    // A later piece of the same channel continues from the earlier result,
    // and every other channel picks up the closes that came before its piece.
    logic     same01;
    logic     same02;
    logic     same12;
    outcome_t outcome [2];
    channel_t slot [3];
    logic [2:0] slot_errors [3];
    logic [1:0] slot_cuts [3];

    assign same01 = piece_hit[0] && piece[1].chan == piece[0].chan;
    assign same02 = piece_hit[0] && piece[2].chan == piece[0].chan;
    assign same12 = piece_hit[1] && piece[2].chan == piece[1].chan;

    always_comb begin
        channel_t entry;

        slot_errors = '{default: '0};
        slot_cuts = '{default: '0};

        // Run piece 0 and the closes after it
        outcome[0] = apply_piece(loaded[0], piece[0].sop, piece[0].full_block, piece[0].finish, piece[0].eops,
                                 piece[0].count_after, admit, queue_ok, cut_threshold);
        slot[0] = outcome[0].state;
        slot_errors[0] = 3'(outcome[0].errors);
        slot_cuts[0] = outcome[0].cuts;
        if (slot[0].open && (checkpoint[0] & piece_select[0]) != 0) begin
            slot[0] = close_packet(slot[0]);
            slot_errors[0] = slot_errors[0] + 3'd1;
        end

        // Run piece 1
        entry = loaded[1];
        if (same01) begin
            entry = slot[0];
        end else if (entry.open && (checkpoint[0] & piece_select[1]) != 0) begin
            entry = close_packet(entry);
            slot_errors[1] = 3'd1;
        end
        outcome[1] = apply_piece(entry, piece[1].sop, piece[1].full_block, piece[1].finish, piece[1].eops,
                                 piece[1].count_after, admit, queue_ok, cut_threshold);
        slot[1] = outcome[1].state;
        slot_errors[1] = slot_errors[1] + 3'(outcome[1].errors);
        slot_cuts[1] = outcome[1].cuts;
        if (slot[1].open && (checkpoint[1] & piece_select[1]) != 0) begin
            slot[1] = close_packet(slot[1]);
            slot_errors[1] = slot_errors[1] + 3'd1;
        end
        if (!(piece_hit[1] && same01) && slot[0].open && (checkpoint[1] & piece_select[0]) != 0) begin
            slot[0] = close_packet(slot[0]);
            slot_errors[0] = slot_errors[0] + 3'd1;
        end

        // Run piece 2
        // It can only be lane 3 after two separators, so it opens a packet at
        // most and never ends one.
        entry = loaded[2];
        if (same12) begin
            entry = slot[1];
        end else if (same02) begin
            entry = slot[0];
        end else if (entry.open && ((checkpoint[0] | checkpoint[1]) & piece_select[2]) != 0) begin
            entry = close_packet(entry);
            slot_errors[2] = 3'd1;
        end
        if (piece[2].sop) begin
            if (entry.open) begin
                entry = close_packet(entry);
                slot_errors[2] = slot_errors[2] + 3'd1;
            end
            if (admit) begin
                entry.open = 1'b1;
                entry.segs = '0;
                entry.start = entry.wptr;
            end else begin
                slot_cuts[2] = 2'd1;
            end
        end
        slot[2] = entry;
    end

    // Write the channels back
    // A channel that no piece touched can still be closed by the word.
    channel_t                channel_next [NUM_CHANNELS];
    logic [NUM_CHANNELS-1:0] quiet_close;

    always_comb begin
        channel_t next;

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            next = channel[c];
            quiet_close[c] = 1'b0;
            if (sweep_hit[c]) begin
                next.owed = '0;
            end
            if (piece_hit[2] && piece_select[2][c]) begin
                next = slot[2];
            end else if (piece_hit[1] && piece_select[1][c]) begin
                next = slot[1];
            end else if (piece_hit[0] && piece_select[0][c]) begin
                next = slot[0];
            end else if (next.open && (checkpoint[0][c] || checkpoint[1][c])) begin
                next = close_packet(next);
                quiet_close[c] = 1'b1;
            end
            next.fill = next.fill - (release_hit && release_index == 5'(c) ? release_amount : 9'd0);
            channel_next[c] = next;
        end
    end

    // Count the closes of the word
    logic [3:0] errors_next;
    logic [3:0] cuts_next;

    always_comb begin
        errors_next = '0;
        cuts_next = '0;
        for (int k = 0; k < 3; k++) begin
            if (piece_hit[k]) begin
                errors_next = errors_next + 4'(slot_errors[k]);
                cuts_next = cuts_next + 4'(slot_cuts[k]);
            end
        end
    end

    // Check the segment balance of each written channel
    logic [2:0] balance_ok;

    always_comb begin
        logic       last;
        logic [8:0] held_before;
        logic [8:0] held_after;
        logic [8:0] described;
        logic [8:0] added;

        for (int k = 0; k < 3; k++) begin
            last = k == 2 || (k == 1 && !(piece_hit[2] && same12))
                || (k == 0 && !(piece_hit[1] && same01) && !(piece_hit[2] && same02));
            held_before = loaded[k].owed + (loaded[k].open ? loaded[k].segs : 9'd0);
            held_after = slot[k].owed + (slot[k].open ? slot[k].segs : 9'd0);
            described = '0;
            for (int o = 0; o < 2; o++) begin
                if (piece_hit[o] && outcome[o].good && piece[o].chan == piece[k].chan) begin
                    described = described + outcome[o].good_segs;
                end
            end
            added = slot[k].fill - loaded[k].fill;
            balance_ok[k] = !piece_hit[k] || !last || held_after + described == held_before + added;
        end
    end

    // Address 255: commands of four lanes
    // A command that ends on the last data lane seen so far is held until the
    // next record of its burst, because an EOPS of 11 there leaves it one byte
    // short and it is then dropped.
    logic       config_open_next;
    logic [1:0] config_errored;
    logic       command_fire;

    logic        command_held;
    logic [63:0] command_held_data;
    logic        command_hold_next;
    logic        command_hold_new;
    logic        command_emit_held;

    always_comb begin
        logic       open;
        logic [1:0] errors;

        open = config_open;
        errors = '0;
        command_fire = 1'b0;
        command_hold_next = command_held;
        command_hold_new = 1'b0;
        command_emit_held = 1'b0;
        if (command_held && piece[0].valid) begin
            command_hold_next = 1'b0;
            command_emit_held = piece[0].has_lanes || !piece[0].finish || piece[0].eops != 2'b11;
        end
        for (int o = 0; o < 3; o++) begin
            if (piece[o].valid && piece[o].configuration) begin
                if (piece[o].sop) begin
                    if (open) begin
                        errors = errors + 2'd1;
                    end
                    open = 1'b1;
                end
                if (piece[o].command && open) begin
                    if (!piece[o].command_last || piece[o].closed || (piece[o].finish && piece[o].eops != 2'b11)) begin
                        command_fire = 1'b1;
                    end else if (!piece[o].finish) begin
                        command_hold_next = 1'b1;
                        command_hold_new = 1'b1;
                    end
                end
                if (piece[o].finish && open) begin
                    if (piece[o].eops == 2'b01 || (piece[o].eops == 2'b00 && piece[o].count_after != 0)) begin
                        errors = errors + 2'd1;
                    end
                    open = piece[o].eops == 2'b00 && piece[o].count_after == 0;
                end
            end
            if (o < 2 && open && (piece_close_all[o] || piece_abort[o][NUM_CHANNELS])) begin
                open = 1'b0;
                errors = errors + 2'd1;
            end
        end
        config_open_next = open;
        config_errored = errors;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                channel[c] <= '0;
            end
            config_open <= 1'b0;
            command_held <= 1'b0;
        end else begin
            channel <= channel_next;
            config_open <= config_open_next;
            command_held <= command_hold_next;
        end
    end

    always_ff @(posedge clk) begin
        if (command_hold_new) begin
            command_held_data <= command_data;
        end
    end

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fill
        assign fill[9*c+:9] = channel[c].fill;
    end

    // Stage 2 results
    logic [2:0]              write_stage2;
    logic [POINTER_BITS-1:0] pointer_stage2 [3];
    logic [4:0]              write_chan_stage2 [2];
    logic [1:0]              event_x_stage2;
    logic [1:0]              event_y_stage2;
    logic [127:0]            data_x_stage2;
    logic [127:0]            data_y_stage2;
    logic [3:0]              desc_valid_stage2;
    logic [12:0]             length_stage2 [2];
    logic [POINTER_BITS-1:0] start_stage2 [2];
    logic [31:0]             sweep_stage2 [2];
    logic                    command_stage2;
    logic [63:0]             command_data_stage2;
    logic [3:0]              errors_stage2;
    logic [3:0]              cuts_stage2;
    logic [NUM_CHANNELS-1:0] quiet_close_stage2;
    logic [1:0]              config_errored_stage2;

    assign seg_count_stage2 = 2'(write_stage2[0]) + 2'(write_stage2[1]) + 2'(write_stage2[2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage2 <= '0;
            event_x_stage2 <= EVENT_NONE;
            event_y_stage2 <= EVENT_NONE;
            desc_valid_stage2 <= '0;
            command_stage2 <= 1'b0;
            errors_stage2 <= '0;
            cuts_stage2 <= '0;
            quiet_close_stage2 <= '0;
            config_errored_stage2 <= '0;
        end else begin
            write_stage2 <= {outcome[1].flush_write && piece_hit[1], outcome[0].flush_write && piece_hit[0],
                             outcome[0].cross_write && piece_hit[0]};
            event_x_stage2 <= event_x;
            event_y_stage2 <= event_y;
            desc_valid_stage2 <= {sweep_valid_next, outcome[1].good && piece_hit[1], outcome[0].good && piece_hit[0]};
            command_stage2 <= command_fire || command_emit_held;
            errors_stage2 <= errors_next;
            cuts_stage2 <= cuts_next;
            quiet_close_stage2 <= quiet_close;
            config_errored_stage2 <= config_errored;
        end
    end

    always_ff @(posedge clk) begin
        pointer_stage2 <= '{outcome[0].cross_pointer, outcome[0].flush_pointer, outcome[1].flush_pointer};
        write_chan_stage2 <= '{piece[0].chan, piece[1].chan};
        data_x_stage2 <= data_x;
        data_y_stage2 <= data_y;
        length_stage2 <= '{outcome[0].length, outcome[1].length};
        start_stage2 <= '{outcome[0].good_start, outcome[1].good_start};
        sweep_stage2 <= sweep_desc_next;
        command_data_stage2 <= command_emit_held ? command_held_data : command_data;
    end

    // Stage 3: place segments and descriptors in the output slots
    logic [10:0] addr_stage2 [3];
    logic [31:0] desc_stage2 [4];

    always_comb begin
        addr_stage2[0] = region_base(write_chan_stage2[0]) + 11'(pointer_stage2[0]);
        addr_stage2[1] = region_base(write_chan_stage2[0]) + 11'(pointer_stage2[1]);
        addr_stage2[2] = region_base(write_chan_stage2[1]) + 11'(pointer_stage2[2]);
        for (int o = 0; o < 2; o++) begin
            desc_stage2[o] = {2'b00, 1'b0, length_stage2[o], region_base(write_chan_stage2[o]) + 11'(start_stage2[o]),
                              write_chan_stage2[o]};
        end
        desc_stage2[2] = sweep_stage2[0];
        desc_stage2[3] = sweep_stage2[1];
    end

    logic        x_written;
    logic        y_written;
    logic [10:0] x_addr;
    logic [10:0] y_addr;

    always_comb begin
        x_written = 1'b0;
        y_written = 1'b0;
        x_addr = addr_stage2[0];
        y_addr = addr_stage2[0];
        for (int e = 0; e < 3; e++) begin
            if (event_x_stage2 == 2'(e + 1)) begin
                x_written = write_stage2[e];
                x_addr = addr_stage2[e];
            end
            if (event_y_stage2 == 2'(e + 1)) begin
                y_written = write_stage2[e];
                y_addr = addr_stage2[e];
            end
        end
    end

    logic [1:0]  desc_valid_next;
    logic [63:0] desc_data_next;

    always_comb begin
        logic taken;

        desc_valid_next = '0;
        desc_data_next = '0;
        taken = 1'b0;
        for (int d = 0; d < 4; d++) begin
            if (desc_valid_stage2[d]) begin
                desc_valid_next[taken] = 1'b1;
                desc_data_next[32*taken+:32] = desc_stage2[d];
                taken = 1'b1;
            end
        end
    end

    // Count packet events and pace them out two per cycle
    // A close of every channel can end up to NUM_CHANNELS packets at once,
    // so the surplus waits in a saturating backlog.
    logic [6:0] errored_backlog;
    logic [6:0] cut_backlog;
    logic [7:0] errored_total;
    logic [7:0] cut_total;

    always_comb begin
        errored_total = 8'(errored_backlog) + 8'(errors_stage2) + 8'(config_errored_stage2);
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            errored_total = errored_total + 8'(quiet_close_stage2[c]);
        end
        cut_total = 8'(cut_backlog) + 8'(cuts_stage2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_valid <= '0;
            seg_addr <= '0;
            desc_valid <= '0;
            cmd_valid <= 1'b0;
            errored_event <= '0;
            cut_event <= '0;
            errored_backlog <= '0;
            cut_backlog <= '0;
        end else begin
            seg_valid <= {x_written && y_written, x_written || y_written};
            seg_addr <= {y_addr, x_written ? x_addr : y_addr};
            desc_valid <= desc_valid_next;
            cmd_valid <= command_stage2;
            errored_event <= errored_total >= 8'd2 ? 2'b11 : {1'b0, errored_total[0]};
            cut_event <= cut_total >= 8'd2 ? 2'b11 : {1'b0, cut_total[0]};
            errored_backlog <= errored_total >= 8'd129 ? 7'd127 : 7'(errored_total - (errored_total >= 8'd2 ? 8'd2 : errored_total));
            cut_backlog <= cut_total >= 8'd129 ? 7'd127 : 7'(cut_total - (cut_total >= 8'd2 ? 8'd2 : cut_total));
        end
    end

    always_ff @(posedge clk) begin
        seg_data <= {data_y_stage2, x_written ? data_x_stage2 : data_y_stage2};
        desc_data <= desc_data_next;
        cmd_data <= command_data_stage2;
    end

    // Invariants
    blocks_per_word: assert property (@(posedge clk) disable iff (!rst_n) !block_overflow);
    one_command_per_word: assert property (@(posedge clk) disable iff (!rst_n) !(command_fire && command_emit_held));
    segments_per_word: assert property (@(posedge clk) disable iff (!rst_n) $countones(write_stage2) <= 2);
    descriptors_per_word: assert property (@(posedge clk) disable iff (!rst_n) $countones(desc_valid_stage2) <= 2);
    segments_reach_slots: assert property (@(posedge clk) disable iff (!rst_n) $countones(write_stage2) == 32'(x_written) + 32'(y_written));
    no_descriptor_lost: assert property (@(posedge clk) disable iff (!rst_n) &balance_ok);

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_check
        fill_within_region: assert property (@(posedge clk) disable iff (!rst_n) channel[c].fill <= 9'(REGION));
        release_within_fill: assert property (@(posedge clk) disable iff (!rst_n)
            !(release_hit && release_index == 5'(c)) || release_amount <= channel[c].fill);
    end

endmodule

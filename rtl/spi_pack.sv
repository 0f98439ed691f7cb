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
    input  logic [6:0]                    max_burst1,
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
    // Segments of a packet closed as errored are owed to one errored
    // descriptor; segs is kept after a close outside the pieces until the
    // next cycle adds it to owed.
    typedef struct packed {
        logic                    open;
        logic [POINTER_BITS-1:0] start;
        logic [8:0]              segs;
        logic [POINTER_BITS-1:0] wptr;
        logic [8:0]              fill;
        logic [8:0]              owed;
        logic [POINTER_BITS-1:0] owed_start;
    } channel_t;

    // Flags of one channel as the decision sees them
    typedef struct packed {
        logic open;
        logic room_one;
        logic room_two;
        logic holds_all;
        logic above;
    } flags_t;

    // Decisions for one piece on the flags of its channel
    typedef struct packed {
        flags_t state;
        logic   reopen;
        logic   stored;
        logic   flush;
        logic   good;
        logic   cross_room;
        logic   cross_cut;
        logic   flush_room;
        logic   defer_cut;
        logic   late_cut;
    } decision_t;

    // Working state of one channel while the pieces of a word are replayed
    // The segment count is the loaded count plus since, or since alone after
    // a reopen, taken from precomputed sums to keep carry chains out of the
    // replay.
    typedef struct packed {
        logic                    open;
        logic [POINTER_BITS-1:0] start;
        logic [2:0][8:0]         segs_plus;
        logic                    fresh;
        logic [1:0]              since;
        logic                    holds;
        logic [POINTER_BITS-1:0] wptr;
        logic [1:0]              added;
        logic                    closed;
        logic [POINTER_BITS-1:0] closed_start;
        logic [8:0]              closed_segs;
        logic [1:0]              closed_extra;
    } slot_t;

    // Result of one piece applied to the state of its channel
    typedef struct packed {
        slot_t                   state;
        logic [1:0]              errors;
        logic [1:0]              cuts;
        logic                    cross_write;
        logic [POINTER_BITS-1:0] cross_pointer;
        logic                    flush_write;
        logic [POINTER_BITS-1:0] flush_pointer;
        logic                    good;
        logic [POINTER_BITS-1:0] good_start;
        logic [8:0]              good_segs;
    } outcome_t;

    // Close a packet and note its segments for the owed descriptor
    // Only the first close of a word can hold segments from earlier words.
    // Later ones hold at most the two segments that a word can write. The
    // holds bit stands in for a nonzero segment count, to keep the count's
    // carry chain off the closes.
    function automatic logic [8:0] segs_of(input logic fresh, input logic [1:0] since,
                                           input logic [2:0][8:0] segs_plus);
        return fresh ? 9'(since) : segs_plus[since];
    endfunction

    function automatic slot_t close_packet(input slot_t state);
        slot_t result;

        result = state;
        if (state.holds) begin
            if (!state.closed) begin
                result.closed = 1'b1;
                result.closed_start = state.start;
                result.closed_segs = segs_of(state.fresh, state.since, state.segs_plus);
            end else begin
                result.closed_extra = state.closed_extra + state.since;
            end
        end
        result.open = 1'b0;
        result.fresh = 1'b1;
        result.since = '0;
        result.holds = 1'b0;
        return result;
    endfunction

    function automatic flags_t shut(input flags_t state);
        flags_t result;

        result = state;
        result.open = 1'b0;
        return result;
    endfunction

    // Count set bits with a tree of small adders
    function automatic logic [6:0] count_set(input logic [63:0] bits);
        logic [1:0] pairs [32];
        logic [2:0] fours [16];
        logic [3:0] eights [8];
        logic [4:0] sixteens [4];
        logic [5:0] halves [2];

        for (int i = 0; i < 32; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
        end
        for (int i = 0; i < 16; i++) begin
            fours[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
        end
        for (int i = 0; i < 8; i++) begin
            eights[i] = 4'(fours[2*i]) + 4'(fours[2*i+1]);
        end
        for (int i = 0; i < 4; i++) begin
            sixteens[i] = 5'(eights[2*i]) + 5'(eights[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
            halves[i] = 6'(sixteens[2*i]) + 6'(sixteens[2*i+1]);
        end
        return 7'(halves[0]) + 7'(halves[1]);
    endfunction

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        return pointer == POINTER_BITS'(REGION - 1) ? '0 : pointer + 1'b1;
    endfunction

    function automatic logic [10:0] region_base(input logic [4:0] chan);
        return 11'(chan) * 11'(REGION);
    endfunction

    // Decide the open, full block and end of one piece in time order
    // Only booleans are used here. The segment counts follow in the next
    // stage, which replays the same steps with these verdicts.
    function automatic decision_t decide_piece(input flags_t state, input logic sop, input logic full_block,
                                               input logic finish, input logic [1:0] eops, input logic [2:0] count_after,
                                               input logic admit, input logic queue_ok, input logic deferred);
        decision_t result;
        flags_t    next;

        result = '0;
        next = state;

        // Settle a cut left open by the previous word
        if (deferred && next.open && !(finish && eops[1] && count_after == 0)) begin
            result.late_cut = 1'b1;
            next.open = 1'b0;
        end

        // Open on SOP
        if (sop) begin
            next.open = admit;
            next.holds_all = 1'b0;
            result.reopen = admit;
        end

        // Store a full block, then apply the cut rule
        if (full_block && next.open) begin
            result.cross_room = next.room_one && queue_ok;
            if (!result.cross_room) begin
                next.open = 1'b0;
            end else begin
                result.stored = 1'b1;
                next.room_one = next.room_two;
                next.room_two = 1'b0;
                // Defer the cut of a block that ends the word, because only
                // the next record of the burst shows whether the packet ends.
                result.cross_cut = next.holds_all && next.above && !(finish && eops[1] && count_after == 0)
                                 && (finish || count_after != 0);
                result.defer_cut = next.holds_all && next.above && !finish && count_after == 0;
                if (result.cross_cut) begin
                    next.open = 1'b0;
                end
            end
        end

        // End the burst
        if (finish && next.open) begin
            if (!eops[1]) begin
                if (eops[0] || count_after != 0) begin
                    next.open = 1'b0;
                end
            end else begin
                result.flush_room = count_after == 0 || (next.room_one && queue_ok);
                if (result.flush_room) begin
                    result.flush = count_after != 0;
                    result.good = 1'b1;
                    if (count_after != 0) begin
                        next.room_one = next.room_two;
                        next.room_two = 1'b0;
                    end
                end
                next.open = 1'b0;
            end
        end

        result.state = next;
        return result;
    endfunction

    // Replay one piece with the verdicts of the decision
    function automatic outcome_t apply_piece(input slot_t state, input logic sop, input logic full_block,
                                             input logic finish, input logic [1:0] eops, input logic [2:0] count_after,
                                             input logic admit, input logic cross_room, input logic cross_cut,
                                             input logic flush_room, input logic late_cut);
        outcome_t   result;
        slot_t      next;

        result = '0;
        next = state;

        // Cut a packet that did not end with its deferred block
        if (late_cut && next.open) begin
            next = close_packet(next);
            result.cuts = result.cuts + 2'd1;
        end

        // Open on SOP, closing a packet left open
        if (sop) begin
            if (next.open) begin
                next = close_packet(next);
                result.errors = result.errors + 2'd1;
            end
            if (admit) begin
                next.open = 1'b1;
                next.fresh = 1'b1;
                next.since = '0;
                next.holds = 1'b0;
                next.start = next.wptr;
            end else begin
                result.cuts = result.cuts + 2'd1;
            end
        end

        // Store a full block
        if (full_block && next.open) begin
            if (!cross_room) begin
                next = close_packet(next);
                result.cuts = result.cuts + 2'd1;
            end else begin
                result.cross_write = 1'b1;
                result.cross_pointer = next.wptr;
                next.wptr = advance(next.wptr);
                next.added = next.added + 2'd1;
                next.since = next.since + 2'd1;
                next.holds = 1'b1;
                if (cross_cut) begin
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
            end else if (!flush_room) begin
                next = close_packet(next);
                result.cuts = result.cuts + 2'd1;
            end else begin
                if (count_after != 0) begin
                    result.flush_write = 1'b1;
                    result.flush_pointer = next.wptr;
                    next.wptr = advance(next.wptr);
                    next.added = next.added + 2'd1;
                    next.since = next.since + 2'd1;
                    next.holds = 1'b1;
                end
                result.good = 1'b1;
                result.good_start = next.start;
                result.good_segs = segs_of(next.fresh, next.since, next.segs_plus);
                next.open = 1'b0;
                next.fresh = 1'b1;
                next.since = '0;
            end
        end

        result.state = next;
        return result;
    endfunction

    // Input registers for configuration and release
    // The cut threshold less 0, 1 and 2 is read only by the cut flag check.
    // It is stored inverted so that the zero state of power-up, which lasts
    // until the first reset reaches the packer, agrees with the zero flags
    // and fill. The release is kept as a decoded channel and as fill limits and steps
    // offset by the released count, so that the write-back needs no
    // subtraction ahead of its compares and adds.
    logic [6:0]              burst1_range;
    logic [6:0]              burst2;
    logic [8:0]              cut_threshold_n [3];
    logic [NUM_CHANNELS-1:0] release_match;
    logic [9:0]              release_limit [6];
    logic [8:0]              release_step [3];

    // Limit MaxBurst2 to MaxBurst1, as the credit unit does
    assign burst1_range = max_burst1 == 0 ? 7'd1 : (max_burst1 > 7'd64 ? 7'd64 : max_burst1);

    // Offer the next threshold less every sum of step and offset
    logic [8:0] cut_limit [5];

    for (genvar u = 0; u < 5; u++) begin : g_cut_limit
        assign cut_limit[u] = 9'(REGION - u) - 9'(burst2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst2 <= 7'd1;
            cut_threshold_n <= '{~9'(REGION - 1), ~9'(REGION - 2), ~9'(REGION - 3)};
            release_match <= '0;
            release_limit <= '{default: '0};
            release_step <= '{default: '0};
        end else begin
            burst2 <= max_burst2 == 0 ? 7'd1 : (max_burst2 > burst1_range ? burst1_range : max_burst2);
            for (int k = 0; k < 3; k++) begin
                cut_threshold_n[k] <= ~(9'(REGION - k) - 9'(burst2));
            end
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                release_match[c] <= release_valid && release_chan == 5'(c);
            end
            for (int j = 0; j < 6; j++) begin
                release_limit[j] <= 10'(release_count) + 10'(REGION - 1 - j);
            end
            for (int s = 0; s < 3; s++) begin
                release_step[s] <= 9'(s) - release_count;
            end
        end
    end

    // Stage 1: split the word into burst pieces
    // Lanes are taken in time order (lane 3 first). The data lanes of one
    // burst are contiguous, and bursts with data are separated by at least one
    // end or close record, so a word holds at most three pieces. Only the
    // first piece continues the burst carried over from the previous word.
    logic [2:0] carry_count;
    logic       carry_has_data;
    logic [7:0] carry_addr;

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

    // Count lanes of the first piece
    logic [3:0] sum0;
    logic       cross0;
    logic [2:0] count_after [3];

    assign sum0 = 4'(carry_count) + 4'(piece_lanes[0]);
    assign cross0 = sum0 >= 4'd8;
    assign count_after[0] = sum0[2:0];
    assign count_after[1] = piece_lanes[1];
    assign count_after[2] = piece_lanes[2];

    // Carry the burst that is still open at the end of the word
    logic [2:0] carry_count_next;
    logic       carry_has_data_next;
    logic [7:0] carry_addr_next;

    always_comb begin
        carry_count_next = carry_count;
        carry_has_data_next = carry_has_data;
        carry_addr_next = carry_addr;
        if (any_record && !last_is_data) begin
            carry_count_next = '0;
            carry_has_data_next = 1'b0;
        end else if (any_record) begin
            carry_count_next = count_after[last_piece];
            carry_has_data_next = 1'b1;
            carry_addr_next = piece_addr[last_piece];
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

    // Describe the pieces and choose the segment slots
    piece_t                  piece_next [3];
    logic [NUM_CHANNELS-1:0] select_next [3];
    logic [2:0]              same_next;
    logic [2:0]              close_first_next;
    logic [2:0]              close_second_next;
    logic [1:0]              event_x_next;
    logic [1:0]              event_y_next;
    logic [1:0]              possible_ends_next;
    logic [1:0]              block_valid_next;
    logic [9:0]              block_index_next;
    logic                    block_overflow;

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

        // Decode the channels ahead of the update
        for (int o = 0; o < 3; o++) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                select_next[o][c] = piece_addr[o][4:0] == 5'(c);
            end
            close_first_next[o] = close_all[0] || (abort_mask[0][NUM_CHANNELS-1:0] & select_next[o]) != 0;
            close_second_next[o] = close_all[1] || (abort_mask[1][NUM_CHANNELS-1:0] & select_next[o]) != 0;
        end
        same_next[0] = piece_next[0].valid && !piece_next[0].configuration && piece_addr[1][4:0] == piece_addr[0][4:0];
        same_next[1] = piece_next[0].valid && !piece_next[0].configuration && piece_addr[2][4:0] == piece_addr[0][4:0];
        same_next[2] = piece_next[1].valid && !piece_next[1].configuration && piece_addr[2][4:0] == piece_addr[1][4:0];

        has_cross = cross0 && !piece_next[0].configuration;
        has_flush0 = piece_finish[0] && piece_eops[0][1] && count_after[0] != 0 && !piece_next[0].configuration;
        has_flush1 = piece_finish[1] && piece_eops[1][1] && !piece_next[1].configuration;
        event_x_next = EVENT_NONE;
        event_y_next = EVENT_NONE;
        if (has_cross) begin
            event_x_next = EVENT_CROSS;
            if (has_flush0) begin
                event_y_next = EVENT_FLUSH0;
            end else if (has_flush1) begin
                event_y_next = EVENT_FLUSH1;
            end
        end else if (has_flush0) begin
            event_x_next = EVENT_FLUSH0;
            if (has_flush1) begin
                event_y_next = EVENT_FLUSH1;
            end
        end else if (has_flush1) begin
            event_x_next = EVENT_FLUSH1;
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
        // Write the slots by constant selects
        // Yosys writes a variable part-select back with a negative base, and
        // that form reads as zero in simulation, so netlist and RTL would differ.
        if ((piece_finish[0] || piece_close[0]) && count_after[0] != 0) begin
            if (cross0) begin
                block_valid_next[1] = 1'b1;
                block_index_next[9:5] = index0;
            end else begin
                block_valid_next[0] = 1'b1;
                block_index_next[4:0] = index0;
            end
        end
        if ((piece_finish[1] || piece_close[1]) && piece_lanes[1] != 0) begin
            block_overflow = block_valid_next[1];
            if (block_valid_next[0]) begin
                block_valid_next[1] = 1'b1;
                block_index_next[9:5] = index1;
            end else begin
                block_valid_next[0] = 1'b1;
                block_index_next[4:0] = index1;
            end
        end
    end

    // Lane layout of the word, used again when the segments are built
    typedef struct packed {
        logic       any_record;
        logic       last_is_data;
        logic [1:0] last_piece;
        logic [2:0] carry_count;
        logic       full_block;
        logic [1:0] first0;
        logic [1:0] first1;
        logic [1:0] first2;
    } layout_t;

    layout_t layout_next;

    assign layout_next = '{any_record: any_record, last_is_data: last_is_data, last_piece: last_piece,
                           carry_count: carry_count, full_block: cross0, first0: piece_first[0],
                           first1: piece_first[1], first2: piece_first[2]};

    piece_t                  piece [3];
    logic [NUM_CHANNELS-1:0] piece_select [3];
    logic [2:0]              piece_same;
    logic [2:0]              close_first;
    logic [2:0]              close_second;
    logic [1:0]              piece_close_all;
    logic [NUM_CHANNELS:0]   piece_abort [2];
    logic [1:0]              block_valid_word;
    logic [9:0]              block_index_word;
    logic [2:0]              follows [3];
    logic [1:0]              event_x;
    logic [1:0]              event_y;
    logic [1:0]              possible_ends;
    layout_t                 layout;
    logic [63:0]             lanes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece <= '{default: '0};
            piece_select <= '{default: '0};
            piece_same <= '0;
            close_first <= '0;
            close_second <= '0;
            piece_close_all <= '0;
            piece_abort <= '{default: '0};
            follows <= '{default: '0};
            event_x <= EVENT_NONE;
            event_y <= EVENT_NONE;
            possible_ends <= '0;
            layout <= '0;
            block_valid_word <= '0;
            block_index_word <= '0;
        end else begin
            piece <= piece_next;
            piece_select <= select_next;
            piece_same <= same_next;
            close_first <= close_first_next;
            close_second <= close_second_next;
            piece_close_all <= close_all;
            piece_abort <= abort_mask;
            for (int o = 0; o < 3; o++) begin
                for (int k = 0; k < 3; k++) begin
                    follows[o][k] <= piece[k].valid && !piece[k].configuration && piece_addr[o][4:0] == piece[k].chan;
                end
            end
            event_x <= event_x_next;
            event_y <= event_y_next;
            possible_ends <= possible_ends_next;
            layout <= layout_next;
            block_valid_word <= block_valid_next;
            block_index_word <= block_index_next;
        end
    end

    always_ff @(posedge clk) begin
        lanes <= lane_data;
    end

    // Stage 2: decide the word on flags
    // The decision reads no count. Each channel keeps flags that mark its
    // region as short of room for one to four more segments, set from the
    // fill after the latest release and clear at reset. The previous word,
    // still in the write-back, moves a piece's view of its channel along by
    // the segments it wrote, so every flag is exact and the decision is the
    // one that the counts would give. The piece that continues a burst also
    // gets the cut rule's two flags, fill at or above the threshold and an
    // open packet that holds every used segment.
    channel_t                channel [NUM_CHANNELS];
    logic [3:0]              short_of [NUM_CHANNELS];
    logic [2:0]              cut_above [NUM_CHANNELS];
    logic [NUM_CHANNELS-1:0] segs_differ;
    logic [NUM_CHANNELS-1:0] fill_used;
    logic                    config_open;
    logic [2:0]              write_replay;
    logic [1:0]              seg_count_replay;
    logic [1:0]              seg_count_stage2;
    logic [2:0]              defer_valid;
    logic [NUM_CHANNELS-1:0] defer_select [3];
    logic [POINTER_BITS-1:0] defer_start [3];
    logic [8:0]              defer_segs [3];
    logic [1:0]              defer_extra [3];
    logic [NUM_CHANNELS-1:0] quiet_pending;
    logic [6:0]              descriptors_needed;
    logic [3:0]              desc_valid_stage2;
    logic [1:0]              possible_ends_replay;

    // Allow segments only while the write queue keeps its margin
    // Segments already decided but not yet seen by the write scheduler are
    // subtracted, so the margin of 4 covers only the scheduler's own latency.
    // The segments of the two later stages are counted a cycle ahead.
    // Compare for each count of the word in the write-back, then pick one
    logic       queue_ok;
    logic [2:0] queue_held;
    logic [3:0] queue_fits;

    assign seg_count_replay = 2'(write_replay[0]) + 2'(write_replay[1]) + 2'(write_replay[2]);

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            queue_fits[s] = {1'b0, wq_free} >= 8'd4 + 8'(queue_held) + 8'(s);
        end
    end

    assign queue_ok = queue_fits[seg_count_replay];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_held <= '0;
        end else begin
            queue_held <= 3'(seg_count_replay) + 3'(seg_count_stage2);
        end
    end

    // Admit a packet only while every open packet keeps a descriptor entry
    // The packets admitted by the previous word are added here rather than
    // into the registered bound.
    logic       admit;
    logic [1:0] opened_replay;

    assign admit = {1'b0, dq_free} >= 8'(descriptors_needed) + 8'(opened_replay);

    // Add the closes of earlier words to owed
    // A channel gets at most one such add, from its last piece or from a
    // close outside the pieces.
    logic [8:0]              owed_now [NUM_CHANNELS];
    logic [8:0]              owed_added [NUM_CHANNELS];
    logic [POINTER_BITS-1:0] owed_start_now [NUM_CHANNELS];
    logic [NUM_CHANNELS-1:0] owed_pending;
    logic [NUM_CHANNELS-1:0] owing;

    always_comb begin
        logic [8:0]              added;
        logic [POINTER_BITS-1:0] added_start;
        logic                    adds;

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            added = quiet_pending[c] ? channel[c].segs : 9'd0;
            added_start = quiet_pending[c] ? channel[c].start : '0;
            adds = quiet_pending[c];
            for (int k = 0; k < 3; k++) begin
                if (defer_valid[k] && defer_select[k][c]) begin
                    added = added | (defer_segs[k] + 9'(defer_extra[k]));
                    added_start = added_start | defer_start[k];
                    adds = 1'b1;
                end
            end
            owed_added[c] = added;
            owed_now[c] = channel[c].owed + added;
            owed_start_now[c] = owing[c] ? channel[c].owed_start : added_start;
            owed_pending[c] = owing[c] || adds;
        end
    end

    // Sweep owed errored descriptors into unused descriptor slots
    logic [NUM_CHANNELS-1:0] sweep_hit;
    logic [1:0]              sweep_valid_next;
    logic [4:0]              sweep_chan_next [2];
    logic [8:0]              sweep_owed_next [2];
    logic [8:0]              sweep_added_next [2];
    logic [POINTER_BITS-1:0] sweep_start_next [2];

    always_comb begin
        logic [1:0]              slots;
        logic [NUM_CHANNELS-1:0] pick [2];
        logic [NUM_CHANNELS-1:0] rest;
        logic [NUM_CHANNELS-1:0] below [NUM_CHANNELS];
        logic [4:0]              chan;
        logic [8:0]              owed;
        logic [8:0]              added;
        logic [POINTER_BITS-1:0] start;

        slots = dq_free >= 7'(SWEEP_MARGIN) ? 2'd2 - possible_ends_replay : 2'd0;

        // Pick the two lowest channels that owe
        // Only owed already stored is picked, so a close reaches the sweep a
        // cycle after its add. A picked channel still takes its add, which is
        // carried beside the owed count and summed a stage later.
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            below[c] = (NUM_CHANNELS)'((1 << c) - 1);
            pick[0][c] = owing[c] && (owing & below[c]) == 0;
        end
        rest = owing & ~pick[0];
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            pick[1][c] = rest[c] && (rest & below[c]) == 0;
        end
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
            added = '0;
            start = '0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (pick[k][c]) begin
                    chan = chan | 5'(c);
                    owed = owed | channel[c].owed;
                    added = added | owed_added[c];
                    start = start | owed_start_now[c];
                end
            end
            sweep_valid_next[k] = pick[k] != 0;
            sweep_chan_next[k] = chan;
            sweep_owed_next[k] = owed;
            sweep_added_next[k] = added;
            sweep_start_next[k] = start;
        end
    end

    // Give credit blocks with the write-back
    // The credit unit must see a block leave its count no earlier than the
    // segment enter the fill, or it could grant on a fill that is short by
    // the blocks in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_valid <= '0;
            block_index <= '0;
        end else begin
            block_valid <= block_valid_word;
            block_index <= block_index_word;
        end
    end

    // Decisions of the previous word, now in the write-back
    piece_t                  piece_replay [3];
    logic [NUM_CHANNELS-1:0] select_replay [3];
    logic [2:0]              same_replay;
    logic [2:0]              close_first_replay;
    logic [2:0]              close_second_replay;
    logic [1:0]              close_all_replay;
    logic [NUM_CHANNELS:0]   abort_replay [2];
    logic [1:0]              event_x_replay;
    logic [1:0]              event_y_replay;
    layout_t                 layout_replay;
    logic [63:0]             lanes_replay;
    logic                    admit_replay;
    logic [3:0]              verdict [2];
    logic [1:0]              writes_replay [3];
    logic [2:0]              reopen_replay;
    logic [2:0]              open_replay;
    logic [2:0]              open_loaded;
    logic [2:0]              replay_hit;
    logic [NUM_CHANNELS-1:0] write_last [3];

    for (genvar k = 0; k < 3; k++) begin : g_replay_hit
        assign replay_hit[k] = piece_replay[k].valid && !piece_replay[k].configuration;
    end

    // Select the flags of the three pieces
    logic [2:0]              piece_hit;
    flags_t                  flags_loaded [3];
    logic [NUM_CHANNELS-1:0] checkpoint [2];
    logic [NUM_CHANNELS-1:0] channel_open;

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_open
        assign channel_open[c] = channel[c].open;
    end

    always_comb begin
        logic [3:0] short;
        logic       open;
        logic       closing;
        logic       earlier;
        logic       earlier_open;
        logic [1:0] count;
        logic       reopened;
        logic [1:0] ahead;
        logic       even_now;
        logic       empty_now;
        logic [2:0] at_threshold;

        for (int k = 0; k < 3; k++) begin
            piece_hit[k] = piece[k].valid && !piece[k].configuration;
            short = '0;
            open = 1'b0;
            closing = close_all_replay != 0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (piece_select[k][c]) begin
                    short = short | short_of[c];
                    open = open | channel[c].open;
                    closing = closing | abort_replay[0][c] | abort_replay[1][c];
                end
            end

            // Move along by the previous word on the same channel
            // follows was registered with the hit of the piece it names, so
            // the replayed piece's own flags are not needed here.
            earlier = 1'b0;
            earlier_open = 1'b0;
            count = '0;
            reopened = 1'b0;
            ahead = '0;
            for (int j = 0; j < 3; j++) begin
                if (follows[k][j]) begin
                    earlier = 1'b1;
                    earlier_open = open_replay[j];
                    if (reopen_replay[j]) begin
                        reopened = 1'b1;
                        ahead = count;
                    end
                    count = count + writes_replay[j];
                end
            end
            flags_loaded[k] = '0;
            flags_loaded[k].open = earlier ? earlier_open : open && !closing;
            flags_loaded[k].room_one = !short[count];
            flags_loaded[k].room_two = count < 2'd3 && !short[count+1];

            // Cut rule flags of the continued burst
            // The compares with the fill are registered per channel, so only
            // flags pass the select.
            if (k == 0) begin
                at_threshold = '0;
                even_now = 1'b1;
                empty_now = 1'b1;
                for (int c = 0; c < NUM_CHANNELS; c++) begin
                    if (piece_select[0][c]) begin
                        at_threshold = at_threshold | cut_above[c];
                        even_now = even_now & !segs_differ[c];
                        empty_now = empty_now & !fill_used[c];
                    end
                end
                flags_loaded[0].above = at_threshold[count];
                flags_loaded[0].holds_all = reopened ? empty_now && ahead == 0 : even_now;
            end
        end
        for (int k = 0; k < 2; k++) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                checkpoint[k][c] = close_all_replay[k] || abort_replay[k][c];
            end
        end
    end

    // Decide the pieces in order with the closes between them
    // A later piece of the same channel continues from the earlier result,
    // and every other channel picks up the closes that came before its piece.
    logic       same01;
    logic       same02;
    logic       same12;
    decision_t  decision [2];
    flags_t     flag_slot [3];
    logic [2:0] reopen;
    logic       cut_deferred;

    assign same01 = piece_same[0];
    assign same02 = piece_same[1];
    assign same12 = piece_same[2];

    always_comb begin
        flags_t entry;

        // Decide piece 0 and the closes after it
        decision[0] = decide_piece(flags_loaded[0], piece[0].sop, piece[0].full_block, piece[0].finish,
                                   piece[0].eops, piece[0].count_after, admit, queue_ok, cut_deferred);
        flag_slot[0] = decision[0].state;
        if (flag_slot[0].open && close_first[0]) begin
            flag_slot[0] = shut(flag_slot[0]);
        end

        // Decide piece 1
        entry = flags_loaded[1];
        if (same01) begin
            entry = flag_slot[0];
        end else if (entry.open && close_first[1]) begin
            entry = shut(entry);
        end
        decision[1] = decide_piece(entry, piece[1].sop, piece[1].full_block, piece[1].finish, piece[1].eops,
                                   piece[1].count_after, admit, queue_ok, 1'b0);
        flag_slot[1] = decision[1].state;
        if (flag_slot[1].open && close_second[1]) begin
            flag_slot[1] = shut(flag_slot[1]);
        end
        if (!(piece_hit[1] && same01) && flag_slot[0].open && close_second[0]) begin
            flag_slot[0] = shut(flag_slot[0]);
        end

        // Decide piece 2, which opens a packet at most
        entry = flags_loaded[2];
        if (same12) begin
            entry = flag_slot[1];
        end else if (same02) begin
            entry = flag_slot[0];
        end else if (entry.open && (close_first[2] || close_second[2])) begin
            entry = shut(entry);
        end
        reopen = {1'b0, decision[1].reopen, decision[0].reopen};
        if (piece[2].sop) begin
            entry.open = admit;
            reopen[2] = admit;
        end
        flag_slot[2] = entry;
    end

    // Hold a deferred cut until the burst has its next record
    // The word ended on the block, so the next valid piece 0 continues the
    // same burst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_deferred <= 1'b0;
        end else if (piece[0].valid) begin
            cut_deferred <= piece_hit[0] && decision[0].defer_cut && flag_slot[0].open;
        end
    end

    // Bound the descriptors that the next word must leave room for
    // Open packets and owed descriptors, counted before the word in the
    // write-back, turn into descriptors of the pipeline or vanish, and only
    // admitted packets add to them. An add to a channel that already owes is
    // counted twice, which errs towards refusal. The descriptors of the
    // pipeline now reach the output register by the next cycle, where the
    // pending FIFO does not count them yet. The last 2 cover the packets that
    // the next word can open.
    // Open packets and owing channels are tallied a cycle ahead, eight flags
    // to a group, to keep a wide count out of this cycle. The tally is taken
    // before the sweep, so the sweeps in desc_valid_stage2 are left out here.
    localparam int TALLY_GROUPS = (2 * NUM_CHANNELS + 7) / 8;

    logic [3:0] tally [TALLY_GROUPS];
    logic [6:0] tally_sum;
    logic [6:0] needed_next;
    logic [1:0] opened;

    always_comb begin
        tally_sum = '0;
        for (int g = 0; g < TALLY_GROUPS; g++) begin
            tally_sum = tally_sum + 7'(tally[g]);
        end
    end

    assign needed_next = 7'd2 + 7'(opened_replay) + 7'($countones({desc_valid_stage2[1:0], defer_valid})) + tally_sum;
    assign opened = 2'(piece_hit[0] && piece[0].sop) + 2'(piece_hit[1] && piece[1].sop)
                  + 2'(piece_hit[2] && piece[2].sop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece_replay <= '{default: '0};
            same_replay <= '0;
            close_all_replay <= '0;
            abort_replay <= '{default: '0};
            event_x_replay <= EVENT_NONE;
            event_y_replay <= EVENT_NONE;
            possible_ends_replay <= '0;
            layout_replay <= '0;
            write_replay <= '0;
            writes_replay <= '{default: '0};
            reopen_replay <= '0;
            open_replay <= '0;
            open_loaded <= '0;
            opened_replay <= '0;
            descriptors_needed <= 7'd2;
            write_last <= '{default: '0};
        end else begin
            piece_replay <= piece;
            same_replay <= piece_same;
            close_all_replay <= piece_close_all;
            abort_replay <= piece_abort;
            event_x_replay <= event_x;
            event_y_replay <= event_y;
            possible_ends_replay <= possible_ends;
            layout_replay <= layout;
            write_replay <= {piece_hit[1] && decision[1].flush, piece_hit[0] && decision[0].flush,
                             piece_hit[0] && decision[0].stored};
            writes_replay <= '{2'(decision[0].stored) + 2'(decision[0].flush), 2'(decision[1].flush), 2'd0};
            reopen_replay <= reopen;
            open_replay <= {flag_slot[2].open, flag_slot[1].open, flag_slot[0].open};
            open_loaded <= {flags_loaded[2].open, flags_loaded[1].open, flags_loaded[0].open};
            opened_replay <= admit ? opened : 2'd0;
            descriptors_needed <= needed_next;
            write_last[0] <= piece_hit[0] && !(piece_hit[1] && same01) && !(piece_hit[2] && same02) ? piece_select[0] : '0;
            write_last[1] <= piece_hit[1] && !(piece_hit[2] && same12) ? piece_select[1] : '0;
            write_last[2] <= piece_hit[2] ? piece_select[2] : '0;
        end
    end

    always_ff @(posedge clk) begin
        select_replay <= piece_select;
        close_first_replay <= close_first;
        close_second_replay <= close_second;
        lanes_replay <= lanes;
        admit_replay <= admit;
        for (int k = 0; k < 2; k++) begin
            verdict[k] <= {decision[k].late_cut, decision[k].cross_room, decision[k].cross_cut, decision[k].flush_room};
        end
    end

    // Stage 2b: write the previous word back
    // Counts take precomputed steps of 0, 1 or 2 segments. A channel that no
    // piece touched can still be closed by the word. Its segments go to owed
    // in the next cycle.
    logic [2:0] replay_last;

    assign replay_last[2] = 1'b1;
    assign replay_last[1] = !(replay_hit[2] && same_replay[2]);
    assign replay_last[0] = !(replay_hit[1] && same_replay[0]) && !(replay_hit[2] && same_replay[1]);

    // Run each piece on the earlier pieces of its channel
    // Only the last piece of a channel is written back, and write_last
    // already holds its channel decoded. Keep the run values as nets, so that
    // synthesis builds them once rather than copying the adders into every
    // channel.
    logic [2:0]            run_member [3];
    (* keep *) logic [1:0] run_count [3];
    (* keep *) logic [1:0] run_since [3];
    (* keep *) logic [1:0] run_ahead [3];
    (* keep *) logic [2:0] run_reopened;

    assign run_member[0] = 3'b001;
    assign run_member[1] = {2'b01, same_replay[0]};
    assign run_member[2] = {1'b1, same_replay[2], same_replay[1]};

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            run_count[k] = '0;
            run_since[k] = '0;
            run_ahead[k] = '0;
            run_reopened[k] = 1'b0;
            for (int j = 0; j <= k; j++) begin
                if (run_member[k][j]) begin
                    if (reopen_replay[j]) begin
                        run_reopened[k] = 1'b1;
                        run_ahead[k] = run_count[k];
                        run_since[k] = '0;
                    end
                    run_count[k] = run_count[k] + writes_replay[j];
                    run_since[k] = run_since[k] + writes_replay[j];
                end
            end
        end
    end

    channel_t                channel_next [NUM_CHANNELS];
    logic [3:0]              short_of_next [NUM_CHANNELS];
    logic [2:0]              cut_above_next [NUM_CHANNELS];
    logic [NUM_CHANNELS-1:0] segs_differ_next;
    logic [NUM_CHANNELS-1:0] fill_used_next;
    logic [NUM_CHANNELS-1:0] segs_held;
    logic [NUM_CHANNELS-1:0] segs_held_next;
    logic [NUM_CHANNELS-1:0] quiet_close;

    always_comb begin
        channel_t                next;
        logic                    written;
        logic                    reopened;
        logic                    open;
        logic [1:0]              count;
        logic [1:0]              ahead;
        logic [1:0]              since;
        logic [POINTER_BITS-1:0] pointer [3];
        logic [5:0]              over;
        logic [8:0]              fill_step [3];
        logic [8:0]              segs_step [3];
        logic [3:0]              short_step [3];
        logic [4:0]              reaches;
        logic [2:0]              small_step;

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            next = channel[c];
            written = 1'b0;
            reopened = 1'b0;
            open = 1'b0;
            count = '0;
            ahead = '0;
            since = '0;
            quiet_close[c] = 1'b0;
            for (int k = 0; k < 3; k++) begin
                written = written | write_last[k][c];
                reopened = reopened | (write_last[k][c] && run_reopened[k]);
                open = open | (write_last[k][c] && open_replay[k]);
                count = count | (run_count[k] & {2{write_last[k][c]}});
                ahead = ahead | (run_ahead[k] & {2{write_last[k][c]}});
                since = since | (run_since[k] & {2{write_last[k][c]}});
            end
            if (written) begin
                next.open = open;
            end
            if (!written && next.open && (checkpoint[0][c] || checkpoint[1][c])) begin
                next.open = 1'b0;
                quiet_close[c] = 1'b1;
            end

            // Prepare every step in parallel
            pointer[0] = channel[c].wptr;
            pointer[1] = advance(pointer[0]);
            pointer[2] = advance(pointer[1]);
            for (int j = 0; j < 6; j++) begin
                over[j] = release_match[c] ? 10'(channel[c].fill) > release_limit[j]
                                           : channel[c].fill > 9'(REGION - 1 - j);
            end
            for (int s = 0; s < 3; s++) begin
                fill_step[s] = channel[c].fill + (release_match[c] ? release_step[s] : 9'(s));
                segs_step[s] = channel[c].segs + 9'(s);
                for (int t = 0; t < 4; t++) begin
                    short_step[s][t] = over[s+t];
                end
            end

            // Take the step of the word
            next.wptr = pointer[count];
            next.fill = fill_step[count];
            next.segs = reopened ? 9'(since) : segs_step[count];
            if (reopened) begin
                next.start = pointer[ahead];
            end
            next.owed = sweep_hit[c] ? 9'd0 : owed_now[c];
            next.owed_start = owed_start_now[c];
            channel_next[c] = next;
            short_of_next[c] = short_step[count];

            // Compare for the cut rule before the step is picked
            // The fill after a release is never below zero, so the compare of
            // the unstepped fill with the limit less the step is exact. Every
            // channel's flags are formed again in every cycle, so a change of
            // MaxBurst1 or MaxBurst2 reaches them in the cycle that it reaches
            // the threshold.
            for (int u = 0; u < 5; u++) begin
                reaches[u] = fill_step[0] >= cut_limit[u];
            end
            for (int t = 0; t < 3; t++) begin
                cut_above_next[c][t] = reaches[count+t];
            end
            for (int s = 0; s < 3; s++) begin
                small_step[s] = fill_step[s][8:2] == 0;
            end
            segs_differ_next[c] = reopened ? !(small_step[count] && fill_step[count][1:0] == since)
                                           : channel[c].segs != fill_step[0];
            fill_used_next[c] = !(small_step[count] && fill_step[count][1:0] == 0);
            segs_held_next[c] = reopened ? since != 0 : segs_held[c] || count != 0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                channel[c] <= '0;
                short_of[c] <= '0;
                cut_above[c] <= '0;
            end
            segs_differ <= '0;
            fill_used <= '0;
            owing <= '0;
            quiet_pending <= '0;
            segs_held <= '0;
        end else begin
            channel <= channel_next;
            short_of <= short_of_next;
            cut_above <= cut_above_next;
            segs_differ <= segs_differ_next;
            fill_used <= fill_used_next;
            owing <= owed_pending & ~sweep_hit;
            quiet_pending <= quiet_close & segs_held;
            segs_held <= segs_held_next;
        end
    end

    // Tally open packets and owing channels for the descriptor bound
    // A channel closed outside the pieces is shut in the same cycle, so it
    // shares its flag with the open state.
    logic [8*TALLY_GROUPS-1:0] tally_flags;

    always_comb begin
        tally_flags = '0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            tally_flags[c] = channel_next[c].open || (quiet_close[c] && segs_held[c]);
            tally_flags[NUM_CHANNELS+c] = owed_pending[c];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tally <= '{default: '0};
        end else begin
            for (int g = 0; g < TALLY_GROUPS; g++) begin
                tally[g] <= 4'(count_set(64'(tally_flags[8*g+:8])));
            end
        end
    end

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fill
        assign fill[9*c+:9] = channel[c].fill;
    end

    // Replay the word on the counts of its channels
    // The open state comes from the decision, which saw the same channel
    // state a cycle earlier, so the replay's closes need no wide select.
    slot_t      loaded [3];
    outcome_t   outcome [2];
    slot_t      slot [3];
    logic [2:0] slot_errors [3];
    logic [1:0] slot_cuts [3];

    always_comb begin
        logic [8:0] segs;

        for (int k = 0; k < 3; k++) begin
            loaded[k] = '0;
            loaded[k].open = open_loaded[k];
            segs = '0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (select_replay[k][c]) begin
                    loaded[k].start = loaded[k].start | channel[c].start;
                    loaded[k].wptr = loaded[k].wptr | channel[c].wptr;
                    loaded[k].holds = loaded[k].holds | segs_held[c];
                    segs = segs | channel[c].segs;
                end
            end
            for (int s = 0; s < 3; s++) begin
                loaded[k].segs_plus[s] = segs + 9'(s);
            end
        end
    end

    always_comb begin
        slot_t entry;

        slot_errors = '{default: '0};
        slot_cuts = '{default: '0};

        // Run piece 0 and the closes after it
        outcome[0] = apply_piece(loaded[0], piece_replay[0].sop, piece_replay[0].full_block, piece_replay[0].finish,
                                 piece_replay[0].eops, piece_replay[0].count_after, admit_replay, verdict[0][2],
                                 verdict[0][1], verdict[0][0], verdict[0][3]);
        slot[0] = outcome[0].state;
        slot_errors[0] = 3'(outcome[0].errors);
        slot_cuts[0] = outcome[0].cuts;
        if (slot[0].open && close_first_replay[0]) begin
            slot[0] = close_packet(slot[0]);
            slot_errors[0] = slot_errors[0] + 3'd1;
        end

        // Run piece 1
        entry = loaded[1];
        if (same_replay[0]) begin
            entry = slot[0];
        end else if (entry.open && close_first_replay[1]) begin
            entry = close_packet(entry);
            slot_errors[1] = 3'd1;
        end
        outcome[1] = apply_piece(entry, piece_replay[1].sop, piece_replay[1].full_block, piece_replay[1].finish,
                                 piece_replay[1].eops, piece_replay[1].count_after, admit_replay, verdict[1][2],
                                 verdict[1][1], verdict[1][0], verdict[1][3]);
        slot[1] = outcome[1].state;
        slot_errors[1] = slot_errors[1] + 3'(outcome[1].errors);
        slot_cuts[1] = outcome[1].cuts;
        if (slot[1].open && close_second_replay[1]) begin
            slot[1] = close_packet(slot[1]);
            slot_errors[1] = slot_errors[1] + 3'd1;
        end
        if (!(replay_hit[1] && same_replay[0]) && slot[0].open && close_second_replay[0]) begin
            slot[0] = close_packet(slot[0]);
            slot_errors[0] = slot_errors[0] + 3'd1;
        end

        // Run piece 2
        // It can only be lane 3 after two separators, so it opens a packet at
        // most and never ends one.
        entry = loaded[2];
        if (same_replay[2]) begin
            entry = slot[1];
        end else if (same_replay[1]) begin
            entry = slot[0];
        end else if (entry.open && (close_first_replay[2] || close_second_replay[2])) begin
            entry = close_packet(entry);
            slot_errors[2] = 3'd1;
        end
        if (piece_replay[2].sop) begin
            if (entry.open) begin
                entry = close_packet(entry);
                slot_errors[2] = slot_errors[2] + 3'd1;
            end
            if (admit_replay) begin
                entry.open = 1'b1;
                entry.fresh = 1'b1;
                entry.since = '0;
                entry.holds = 1'b0;
                entry.start = entry.wptr;
            end else begin
                slot_cuts[2] = 2'd1;
            end
        end
        slot[2] = entry;
    end

    // Count the closes of the word
    logic [3:0] errors_next;
    logic [3:0] cuts_next;

    always_comb begin
        errors_next = '0;
        cuts_next = '0;
        for (int k = 0; k < 3; k++) begin
            if (replay_hit[k]) begin
                errors_next = errors_next + 4'(slot_errors[k]);
                cuts_next = cuts_next + 4'(slot_cuts[k]);
            end
        end
    end

    // Check the segment balance of each written channel
    logic [2:0] balance_ok;

    always_comb begin
        logic [8:0] held_before;
        logic [8:0] held_after;
        logic [8:0] described;
        logic [8:0] closed_count;

        for (int k = 0; k < 3; k++) begin
            held_before = loaded[k].open ? loaded[k].segs_plus[0] : 9'd0;
            held_after = slot[k].open ? segs_of(slot[k].fresh, slot[k].since, slot[k].segs_plus) : 9'd0;
            closed_count = slot[k].closed ? slot[k].closed_segs + 9'(slot[k].closed_extra) : 9'd0;
            described = '0;
            for (int o = 0; o < 2; o++) begin
                if (replay_hit[o] && outcome[o].good && piece_replay[o].chan == piece_replay[k].chan) begin
                    described = described + outcome[o].good_segs;
                end
            end
            balance_ok[k] = !replay_hit[k] || !replay_last[k]
                          || held_after + described + closed_count == held_before + 9'(slot[k].added);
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
        if (command_held && piece_replay[0].valid) begin
            command_hold_next = 1'b0;
            command_emit_held = piece_replay[0].has_lanes || !piece_replay[0].finish || piece_replay[0].eops != 2'b11;
        end
        for (int o = 0; o < 3; o++) begin
            if (piece_replay[o].valid && piece_replay[o].configuration) begin
                if (piece_replay[o].sop) begin
                    if (open) begin
                        errors = errors + 2'd1;
                    end
                    open = 1'b1;
                end
                if (piece_replay[o].command && open) begin
                    if (!piece_replay[o].command_last || piece_replay[o].closed
                        || (piece_replay[o].finish && piece_replay[o].eops != 2'b11)) begin
                        command_fire = 1'b1;
                    end else if (!piece_replay[o].finish) begin
                        command_hold_next = 1'b1;
                        command_hold_new = 1'b1;
                    end
                end
                if (piece_replay[o].finish && open) begin
                    if (piece_replay[o].eops == 2'b01
                        || (piece_replay[o].eops == 2'b00 && piece_replay[o].count_after != 0)) begin
                        errors = errors + 2'd1;
                    end
                    open = piece_replay[o].eops == 2'b00 && piece_replay[o].count_after == 0;
                end
            end
            if (o < 2 && open && (close_all_replay[o] || abort_replay[o][NUM_CHANNELS])) begin
                open = 1'b0;
                errors = errors + 2'd1;
            end
        end
        config_open_next = open;
        config_errored = errors;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_open <= 1'b0;
            command_held <= 1'b0;
            defer_valid <= '0;
        end else begin
            config_open <= config_open_next;
            command_held <= command_hold_next;
            for (int k = 0; k < 3; k++) begin
                defer_valid[k] <= replay_hit[k] && replay_last[k] && slot[k].closed;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            defer_select[k] <= select_replay[k];
            defer_start[k] <= slot[k].closed_start;
            defer_segs[k] <= slot[k].closed_segs;
            defer_extra[k] <= slot[k].closed_extra;
        end
    end

    // Write-back results
    logic [2:0]              write_stage2;
    logic [POINTER_BITS-1:0] pointer_stage2 [3];
    logic [4:0]              write_chan_stage2 [2];
    logic [1:0]              event_x_stage2;
    logic [1:0]              event_y_stage2;
    logic [1:0]              event_low_next;
    logic                    low_cross_stage2;
    logic                    low_flush0_stage2;
    logic                    low_flush1_stage2;
    logic                    y_flush0_stage2;
    layout_t                 layout_stage2;
    logic [63:0]             lanes_stage2;
    logic [8:0]              good_segs_stage2 [2];
    logic [3:0]              tail_stage2 [2];
    logic [POINTER_BITS-1:0] start_stage2 [2];
    logic [4:0]              sweep_chan_stage2 [2];
    logic [8:0]              sweep_owed_stage2 [2];
    logic [8:0]              sweep_added_stage2 [2];
    logic [POINTER_BITS-1:0] sweep_start_stage2 [2];
    logic                    command_stage2;
    logic                    command_emit_stage2;
    logic                    command_hold_stage2;
    logic [3:0]              errors_stage2;
    logic [3:0]              cuts_stage2;
    logic [NUM_CHANNELS-1:0] quiet_close_stage2;
    logic [1:0]              config_errored_stage2;

    assign seg_count_stage2 = 2'(write_stage2[0]) + 2'(write_stage2[1]) + 2'(write_stage2[2]);
    assign event_low_next = event_x_replay != EVENT_NONE && write_replay[event_x_replay - 2'd1] ? event_x_replay
                                                                                               : event_y_replay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage2 <= '0;
            event_x_stage2 <= EVENT_NONE;
            event_y_stage2 <= EVENT_NONE;
            low_cross_stage2 <= 1'b1;
            low_flush0_stage2 <= 1'b0;
            low_flush1_stage2 <= 1'b0;
            y_flush0_stage2 <= 1'b0;
            desc_valid_stage2 <= '0;
            command_stage2 <= 1'b0;
            command_emit_stage2 <= 1'b0;
            command_hold_stage2 <= 1'b0;
            errors_stage2 <= '0;
            cuts_stage2 <= '0;
            quiet_close_stage2 <= '0;
            config_errored_stage2 <= '0;
        end else begin
            write_stage2 <= write_replay;
            event_x_stage2 <= event_x_replay;
            event_y_stage2 <= event_y_replay;
            low_cross_stage2 <= event_low_next != EVENT_FLUSH0 && event_low_next != EVENT_FLUSH1;
            low_flush0_stage2 <= event_low_next == EVENT_FLUSH0;
            low_flush1_stage2 <= event_low_next == EVENT_FLUSH1;
            y_flush0_stage2 <= event_y_replay == EVENT_FLUSH0;
            desc_valid_stage2 <= {sweep_valid_next, outcome[1].good && replay_hit[1],
                                  outcome[0].good && replay_hit[0]};
            command_stage2 <= command_fire || command_emit_held;
            command_emit_stage2 <= command_emit_held;
            command_hold_stage2 <= command_hold_new;
            errors_stage2 <= errors_next;
            cuts_stage2 <= cuts_next;
            quiet_close_stage2 <= quiet_close;
            config_errored_stage2 <= config_errored;
        end
    end

    always_ff @(posedge clk) begin
        pointer_stage2 <= '{outcome[0].cross_pointer, outcome[0].flush_pointer, outcome[1].flush_pointer};
        write_chan_stage2 <= '{piece_replay[0].chan, piece_replay[1].chan};
        layout_stage2 <= layout_replay;
        lanes_stage2 <= lanes_replay;
        good_segs_stage2 <= '{outcome[0].good_segs, outcome[1].good_segs};
        tail_stage2 <= '{{piece_replay[0].count_after, piece_replay[0].eops[0]},
                         {piece_replay[1].count_after, piece_replay[1].eops[0]}};
        start_stage2 <= '{outcome[0].good_start, outcome[1].good_start};
        sweep_chan_stage2 <= sweep_chan_next;
        sweep_owed_stage2 <= sweep_owed_next;
        sweep_added_stage2 <= sweep_added_next;
        sweep_start_stage2 <= sweep_start_next;
    end

    // Stage 3: build the segments from the lanes of the word
    // Position p of a block is the p-th lane in time and lands in bits
    // 127-16p:112-16p of the segment. The carried lanes of an open burst are
    // kept here, behind the channel update.
    logic [111:0] carry_lanes;
    logic [15:0]  time_lane [4];
    logic [15:0]  merged0 [8];
    logic [15:0]  tail0 [3];
    logic [15:0]  image1 [3];
    logic [15:0]  image2;

    always_comb begin
        int source;

        for (int t = 0; t < 4; t++) begin
            time_lane[t] = lanes_stage2[16*(3-t)+:16];
        end
        for (int p = 0; p < 8; p++) begin
            source = int'(layout_stage2.first0) + p - int'(layout_stage2.carry_count);
            if (p < int'(layout_stage2.carry_count)) begin
                merged0[p] = carry_lanes[111-16*p-:16];
            end else if (source >= 0 && source < 4) begin
                merged0[p] = time_lane[source];
            end else begin
                merged0[p] = '0;
            end
        end
        for (int p = 0; p < 3; p++) begin
            source = int'(layout_stage2.first0) + 8 - int'(layout_stage2.carry_count) + p;
            tail0[p] = source >= 0 && source < 4 ? time_lane[source] : '0;
            source = int'(layout_stage2.first1) + p;
            image1[p] = source < 4 ? time_lane[source] : '0;
        end
        image2 = time_lane[layout_stage2.first2];
    end

    logic [127:0] cross_image;
    logic [127:0] flush0_image;
    logic [127:0] flush1_image;
    logic [127:0] data_low;
    logic [127:0] data_y;
    logic [63:0]  command_data;
    logic [111:0] carry_lanes_next;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            cross_image[127-16*p-:16] = merged0[p];
        end
        flush0_image = layout_stage2.full_block ? {tail0[0], tail0[1], tail0[2], 80'd0} : cross_image;
        flush1_image = {image1[0], image1[1], image1[2], 80'd0};
        command_data = layout_stage2.full_block ? cross_image[63:0] : cross_image[127:64];
        data_low = ({128{low_cross_stage2}} & cross_image) | ({128{low_flush0_stage2}} & flush0_image)
                 | ({128{low_flush1_stage2}} & flush1_image);
        data_y = y_flush0_stage2 ? flush0_image : flush1_image;

        // Keep the lanes of the burst left open
        carry_lanes_next = carry_lanes;
        if (layout_stage2.any_record && layout_stage2.last_is_data) begin
            carry_lanes_next = '0;
            if (layout_stage2.last_piece == 2'd0) begin
                for (int p = 0; p < 7; p++) begin
                    carry_lanes_next[111-16*p-:16] = merged0[p];
                end
                if (layout_stage2.full_block) begin
                    carry_lanes_next[111-:48] = {tail0[0], tail0[1], tail0[2]};
                end
            end else if (layout_stage2.last_piece == 2'd1) begin
                carry_lanes_next[111-:48] = {image1[0], image1[1], image1[2]};
            end else begin
                carry_lanes_next[111-:16] = image2;
            end
        end
    end

    logic [63:0] command_held_data;

    always_ff @(posedge clk) begin
        carry_lanes <= carry_lanes_next;
        if (command_hold_stage2) begin
            command_held_data <= command_data;
        end
    end

    // Place segments and descriptors in the output slots
    logic [10:0] addr_stage2 [3];
    logic [31:0] desc_stage2 [4];

    always_comb begin
        logic [3:0]  lanes_last;
        logic [12:0] length;
        logic [8:0]  owed;

        addr_stage2[0] = region_base(write_chan_stage2[0]) + 11'(pointer_stage2[0]);
        addr_stage2[1] = region_base(write_chan_stage2[0]) + 11'(pointer_stage2[1]);
        addr_stage2[2] = region_base(write_chan_stage2[1]) + 11'(pointer_stage2[2]);
        for (int o = 0; o < 2; o++) begin
            lanes_last = tail_stage2[o][3:1] == 0 ? 4'd8 : 4'(tail_stage2[o][3:1]);
            length = 13'({good_segs_stage2[o] - 9'd1, 4'd0}) + 13'({lanes_last, 1'b0}) - 13'(tail_stage2[o][0]);
            desc_stage2[o] = {2'b00, 1'b0, length, region_base(write_chan_stage2[o]) + 11'(start_stage2[o]),
                              write_chan_stage2[o]};
            owed = sweep_owed_stage2[o] + sweep_added_stage2[o];
            desc_stage2[2+o] = {2'b00, 1'b1, owed, 4'd0,
                                region_base(sweep_chan_stage2[o]) + 11'(sweep_start_stage2[o]), sweep_chan_stage2[o]};
        end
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
            if (desc_valid_stage2[d] && taken) begin
                desc_valid_next[1] = 1'b1;
                desc_data_next[63:32] = desc_stage2[d];
            end else if (desc_valid_stage2[d]) begin
                desc_valid_next[0] = 1'b1;
                desc_data_next[31:0] = desc_stage2[d];
                taken = 1'b1;
            end
        end
    end

    // Count packet events and pace them out two per cycle
    // A close of every channel can end up to NUM_CHANNELS packets at once,
    // so the surplus waits in a saturating backlog.
    // Closes outside the pieces are counted a cycle later.
    logic [6:0] errored_backlog;
    logic [6:0] cut_backlog;
    logic [4:0] quiet_count;
    logic [7:0] errored_total;
    logic [7:0] cut_total;

    always_comb begin
        errored_total = 8'(errored_backlog) + 8'(errors_stage2) + 8'(config_errored_stage2) + 8'(quiet_count);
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
            quiet_count <= '0;
        end else begin
            quiet_count <= 5'($countones(quiet_close_stage2));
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
        seg_data <= {data_y, data_low};
        desc_data <= desc_data_next;
        cmd_data <= command_emit_stage2 ? command_held_data : command_data;
    end

    // Invariants
    blocks_per_word: assert property (@(posedge clk) disable iff (!rst_n) !block_overflow);
    one_command_per_word: assert property (@(posedge clk) disable iff (!rst_n) !(command_fire && command_emit_held));
    segments_per_word: assert property (@(posedge clk) disable iff (!rst_n) $countones(write_stage2) <= 2);
    descriptors_per_word: assert property (@(posedge clk) disable iff (!rst_n) $countones(desc_valid_stage2) <= 2);
    segments_reach_slots: assert property (@(posedge clk) disable iff (!rst_n) $countones(write_stage2) == 32'(x_written) + 32'(y_written));
    no_descriptor_lost: assert property (@(posedge clk) disable iff (!rst_n) &balance_ok);
    replay_writes_as_decided: assert property (@(posedge clk) disable iff (!rst_n)
        write_replay == {outcome[1].flush_write && replay_hit[1], outcome[0].flush_write && replay_hit[0],
                         outcome[0].cross_write && replay_hit[0]});
    descriptors_tallied: assert property (@(posedge clk) disable iff (!rst_n)
        needed_next == 7'd2 + 7'(opened_replay) + 7'($countones({desc_valid_stage2, defer_valid}))
                     + count_set(64'({quiet_pending, owing, channel_open})));
    queue_count_written: assert property (@(posedge clk) disable iff (!rst_n)
        queue_ok == ({1'b0, wq_free} >= 8'd4 + 8'(queue_held) + 8'($countones(write_replay))));
    full_block_continues: assert property (@(posedge clk) disable iff (!rst_n)
        !(piece_hit[0] && piece[0].full_block && piece[0].sop));

    for (genvar k = 0; k < 3; k++) begin : g_last_check
        last_write_decoded: assert property (@(posedge clk) disable iff (!rst_n)
            write_last[k] == (replay_hit[k] && replay_last[k] ? select_replay[k] : '0));
        open_as_decided: assert property (@(posedge clk) disable iff (!rst_n)
            open_loaded[k] == ((select_replay[k] & channel_open) != 0));
    end

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_check
        segs_held_follows_segs: assert property (@(posedge clk) disable iff (!rst_n)
            segs_held[c] == (channel[c].segs != 0));
        owing_follows_owed: assert property (@(posedge clk) disable iff (!rst_n) owing[c] == (channel[c].owed != 0));
        fill_within_region: assert property (@(posedge clk) disable iff (!rst_n) channel[c].fill <= 9'(REGION));
        room_follows_fill: assert property (@(posedge clk) disable iff (!rst_n)
            short_of[c] == {channel[c].fill > 9'(REGION - 4), channel[c].fill > 9'(REGION - 3),
                            channel[c].fill > 9'(REGION - 2), channel[c].fill > 9'(REGION - 1)});
        cut_follows_fill: assert property (@(posedge clk) disable iff (!rst_n)
            cut_above[c] == {channel[c].fill >= ~cut_threshold_n[2], channel[c].fill >= ~cut_threshold_n[1],
                             channel[c].fill >= ~cut_threshold_n[0]});
        even_follows_fill: assert property (@(posedge clk) disable iff (!rst_n)
            segs_differ[c] == (channel[c].segs != channel[c].fill));
        empty_follows_fill: assert property (@(posedge clk) disable iff (!rst_n)
            fill_used[c] == (channel[c].fill != 0));
        release_within_fill: assert property (@(posedge clk) disable iff (!rst_n)
            !release_match[c] || 10'(channel[c].fill) + 10'(REGION - 1) >= release_limit[0]);
    end

endmodule

// Write scheduler

module buf_write (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   seg_valid,
    input  logic [21:0]  seg_addr,
    input  logic [255:0] seg_data,
    input  logic [1:0]   desc_valid,
    input  logic [63:0]  desc_data,
    output logic [6:0]   wq_free,
    output logic [6:0]   dq_free,
    output logic [1:0]   phase,
    output logic [1:0]   bank_write,
    output logic [19:0]  bank_write_address,
    output logic [255:0] bank_write_data,
    output logic         dq_push,
    output logic [31:0]  dq_push_data
);

    // Both queues hold 60 entries as two halves of 30, even and odd positions
    // in arrival order. Two entries that arrive together always land in
    // different halves, so no entry needs an input multiplexer.
    localparam int HALF = 30;
    localparam logic [6:0] DEPTH = 7'd60;

    // A segment entry is the bank bit over the 138 bits that go to the macros.
    // The read multiplexers take the 138 bits in eight slices of at most 18
    // bits, and every slice has its own copy of the one-hot head. The bank bit
    // feeds the issue decision and has a copy of its own.
    localparam int SLICES = 8;
    localparam int SLICE_WIDTH = 18;

    function automatic logic [4:0] advance(input logic [4:0] index);
        return (index == 5'(HALF - 1)) ? 5'd0 : index + 5'd1;
    endfunction

    function automatic logic [HALF-1:0] rotate(input logic [HALF-1:0] select);
        return {select[HALF-2:0], select[HALF-1]};
    endfunction

    function automatic logic [137:0] pick_segment(input logic [HALF-1:0][138:0] entries, input logic [SLICES-1:0][HALF-1:0] select);
        logic [SLICES*SLICE_WIDTH-1:0] result;
        logic [SLICES*SLICE_WIDTH-1:0] entry;
        result = '0;
        for (int index = 0; index < HALF; index++) begin
            entry = (SLICES*SLICE_WIDTH)'(entries[index][137:0]);
            for (int slice = 0; slice < SLICES; slice++) begin
                result[slice*SLICE_WIDTH +: SLICE_WIDTH] = result[slice*SLICE_WIDTH +: SLICE_WIDTH]
                    | (entry[slice*SLICE_WIDTH +: SLICE_WIDTH] & {SLICE_WIDTH{select[slice][index]}});
            end
        end
        return result[137:0];
    endfunction

    function automatic logic pick_bank(input logic [HALF-1:0][138:0] entries, input logic [HALF-1:0] select);
        logic result;
        result = 1'b0;
        for (int index = 0; index < HALF; index++) begin
            result = result | (entries[index][138] & select[index]);
        end
        return result;
    endfunction

    function automatic logic [37:0] pick_descriptor(input logic [HALF-1:0][37:0] entries, input logic [HALF-1:0] select);
        logic [37:0] result;
        result = '0;
        for (int index = 0; index < HALF; index++) begin
            result = result | (entries[index] & {38{select[index]}});
        end
        return result;
    endfunction

    // Tell whether a free count will still reach one or two entries
    // The count moves by at most two each way, so the answer is picked from
    // compares on the present count, which keeps the arithmetic off the
    // accept decision.
    function automatic logic [1:0] room_after(input logic [6:0] free, input logic [1:0] taken, input logic [1:0] returned);
        logic [5:0] at_least;
        logic [2:0] shift;
        at_least[1:0] = 2'b11;
        for (int k = 2; k < 6; k++) begin
            at_least[k] = free >= 7'(k - 1);
        end
        shift = 3'd2 + {1'b0, taken} - {1'b0, returned};
        return {at_least[shift + 3'd1], at_least[shift]};
    endfunction

    // Choose the source of the staged descriptor
    // The result selects the first arrival, the second arrival, the even
    // table or the odd table, one-hot.
    function automatic logic [3:0] desc_choice(input logic [1:0] valid, input logic tail_odd, input logic even_meets, input logic odd_meets,
                                               input logic room_one, input logic room_two, input logic head_odd);
        logic first;
        logic second;
        logic any;
        logic both;
        logic pass;
        logic from_first;
        first = valid[0] & room_one;
        second = valid[1] & (first ? room_two : room_one);
        any = first | second;
        both = first & second;
        if (head_odd) begin
            pass = (tail_odd ? any : both) & odd_meets;
            from_first = pass & tail_odd & valid[0];
        end else begin
            pass = (tail_odd ? both : any) & even_meets;
            from_first = pass & ~tail_odd & valid[0];
        end
        return {from_first, pass & ~from_first, ~pass & ~head_odd, ~pass & head_odd};
    endfunction

    // Count the phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Accept segments
    logic [1:0]   seg_accept;
    logic         seg_any;
    logic         seg_both;
    logic [1:0]   seg_count;
    logic [138:0] slot_entry [2];

    logic         wq_room_one;
    logic         wq_room_two;

    assign seg_accept[0] = seg_valid[0] & wq_room_one;
    assign seg_accept[1] = seg_valid[1] & (seg_accept[0] ? wq_room_two : wq_room_one);
    assign seg_any = |seg_accept;
    assign seg_both = &seg_accept;
    assign seg_count = {1'b0, seg_accept[0]} + {1'b0, seg_accept[1]};
    assign slot_entry[0] = {seg_addr[0], seg_addr[10:1], seg_data[127:0]};
    assign slot_entry[1] = {seg_addr[11], seg_addr[21:12], seg_data[255:128]};

    // Steer arrivals to the two halves
    logic         tail_odd;
    logic         steer_odd;
    logic         bank_odd_inverted;
    logic [4:0]   even_tail;
    logic [4:0]   odd_tail;
    logic         even_write;
    logic         odd_write;
    logic [138:0] even_input;
    logic [138:0] odd_input;

    assign even_write = tail_odd ? seg_both : seg_any;
    assign odd_write = tail_odd ? seg_any : seg_both;
    assign even_input = (~steer_odd & seg_valid[0]) ? slot_entry[0] : slot_entry[1];
    assign odd_input = (steer_odd & seg_valid[0]) ? slot_entry[0] : slot_entry[1];

    // Copy the steering flag for the table inputs
    // The copy has no reset, so that synthesis cannot merge it with the flag
    // and the bypass selects keep their own nets. It follows the flag from the
    // first clock of a reset, because the packer holds seg_valid low then.
    always_ff @(posedge clk) begin
        steer_odd <= tail_odd ^ (seg_any & ~seg_both);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_odd <= 1'b0;
            bank_odd_inverted <= 1'b1;
            even_tail <= 5'd0;
            odd_tail <= 5'd0;
        end else begin
            tail_odd <= tail_odd ^ (seg_any & ~seg_both);
            bank_odd_inverted <= ~(tail_odd ^ (seg_any & ~seg_both));
            if (even_write) begin
                even_tail <= advance(even_tail);
            end
            if (odd_write) begin
                odd_tail <= advance(odd_tail);
            end
        end
    end

    // Store queue entries
    logic [HALF-1:0][138:0] even_table;
    logic [HALF-1:0][138:0] odd_table;

    for (genvar index = 0; index < HALF; index++) begin : gen_segment
        logic         even_clk;
        logic         odd_clk;
        logic [138:0] even_entry;
        logic [138:0] odd_entry;

        clock_gate u_even_gate (
            .clk        (clk),
            .enable     (even_write & (even_tail == 5'(index))),
            .test_enable(scan_en),
            .gated_clk  (even_clk)
        );

        clock_gate u_odd_gate (
            .clk        (clk),
            .enable     (odd_write & (odd_tail == 5'(index))),
            .test_enable(scan_en),
            .gated_clk  (odd_clk)
        );

        always_ff @(posedge even_clk) begin
            even_entry <= even_input;
        end

        always_ff @(posedge odd_clk) begin
            odd_entry <= odd_input;
        end

        assign even_table[index] = even_entry;
        assign odd_table[index] = odd_entry;
    end

    // Pick the two oldest entries
    // The head of each half is kept twice, as a binary index for the tail
    // compare and as one-hot selects for the multiplexers. An entry written in
    // the same cycle is taken from the input instead.
    logic                        head_odd;
    logic [4:0]                  even_head;
    logic [4:0]                  odd_head;
    logic [SLICES-1:0][HALF-1:0] even_select;
    logic [SLICES-1:0][HALF-1:0] odd_select;
    logic [HALF-1:0]             even_bank_select;
    logic [HALF-1:0]             odd_bank_select;
    logic [138:0]                even_oldest;
    logic [138:0]                odd_oldest;

    // Keep tail-equals-head as a flag, so a same-cycle write is found
    // without a compare
    logic                        even_meets;
    logic                        odd_meets;

    // Select the oldest entries
    // The bypass is folded into one AND-OR per bit with the table pick. The
    // bank bit feeds the issue decision and is selected apart, from its own
    // copies of the steering, bypass and room flags. These copies are stored
    // inverted so that synthesis cannot merge them with the shared flags.
    logic [137:0] even_picked;
    logic [137:0] odd_picked;
    logic         even_bank_picked;
    logic         odd_bank_picked;
    logic         even_from_first;
    logic         even_from_second;
    logic         odd_from_first;
    logic         odd_from_second;
    logic         bank_even_meets_inverted;
    logic         bank_odd_meets_inverted;
    logic         bank_room_one_inverted;
    logic         bank_room_two_inverted;
    logic         bank_odd;
    logic         bank_first;
    logic         bank_second;
    logic         bank_any;
    logic         bank_both;
    logic         bank_even_write;
    logic         bank_odd_write;
    logic         bank_even_pass;
    logic         bank_odd_pass;

    assign even_picked = pick_segment(even_table, even_select);
    assign odd_picked = pick_segment(odd_table, odd_select);
    assign even_bank_picked = pick_bank(even_table, even_bank_select);
    assign odd_bank_picked = pick_bank(odd_table, odd_bank_select);

    assign even_from_first = even_write & even_meets & ~tail_odd & seg_valid[0];
    assign even_from_second = even_write & even_meets & ~(~tail_odd & seg_valid[0]);
    assign odd_from_first = odd_write & odd_meets & tail_odd & seg_valid[0];
    assign odd_from_second = odd_write & odd_meets & ~(tail_odd & seg_valid[0]);

    assign even_oldest[137:0] = (slot_entry[0][137:0] & {138{even_from_first}})
                              | (slot_entry[1][137:0] & {138{even_from_second}})
                              | (even_picked[137:0] & {138{~(even_write & even_meets)}});
    assign odd_oldest[137:0] = (slot_entry[0][137:0] & {138{odd_from_first}})
                             | (slot_entry[1][137:0] & {138{odd_from_second}})
                             | (odd_picked[137:0] & {138{~(odd_write & odd_meets)}});

    // Select the bank bits
    assign bank_odd = ~bank_odd_inverted;
    assign bank_first = seg_valid[0] & ~bank_room_one_inverted;
    assign bank_second = seg_valid[1] & ~(bank_first ? bank_room_two_inverted : bank_room_one_inverted);
    assign bank_any = bank_first | bank_second;
    assign bank_both = bank_first & bank_second;
    assign bank_even_write = bank_odd ? bank_both : bank_any;
    assign bank_odd_write = bank_odd ? bank_any : bank_both;
    assign bank_even_pass = bank_even_write & ~bank_even_meets_inverted;
    assign bank_odd_pass = bank_odd_write & ~bank_odd_meets_inverted;

    always_comb begin
        if (!bank_even_pass) begin
            even_oldest[138] = even_bank_picked;
        end else if (~bank_odd & seg_valid[0]) begin
            even_oldest[138] = seg_addr[0];
        end else begin
            even_oldest[138] = seg_addr[11];
        end
        if (!bank_odd_pass) begin
            odd_oldest[138] = odd_bank_picked;
        end else if (bank_odd & seg_valid[0]) begin
            odd_oldest[138] = seg_addr[0];
        end else begin
            odd_oldest[138] = seg_addr[11];
        end
    end

    // Decide the next issue one cycle ahead
    logic       oldest_bank;
    logic       second_bank;
    logic       have_one;
    logic       have_two;
    logic       pair;
    logic [1:0] issue_bank;
    logic       bank0_from_odd;

    assign oldest_bank = head_odd ? odd_oldest[138] : even_oldest[138];
    assign second_bank = head_odd ? even_oldest[138] : odd_oldest[138];
    assign have_one = (wq_free != DEPTH) | bank_any;
    assign have_two = (wq_free < DEPTH - 7'd1) | ((wq_free != DEPTH) & bank_any) | bank_both;
    assign pair = have_two & (oldest_bank != second_bank);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_bank <= 2'b00;
            bank0_from_odd <= 1'b0;
        end else if (phase[0]) begin
            issue_bank[0] <= oldest_bank ? pair : have_one;
            issue_bank[1] <= oldest_bank ? have_one : pair;
            bank0_from_odd <= head_odd ^ oldest_bank;
        end
    end

    // Issue on the edge to an odd count
    // Macro inputs change only half way between clk_half edges, which gives the
    // crossing into clk_half a full core period.
    logic       issue_edge;
    logic       issue_any;
    logic       issue_both;
    logic [1:0] issue_count;
    logic       even_advance;
    logic       odd_advance;

    assign issue_edge = ~phase[0];
    assign issue_any = issue_edge & (|issue_bank);
    assign issue_both = issue_edge & (&issue_bank);
    assign issue_count = {1'b0, issue_bank[0]} + {1'b0, issue_bank[1]};
    assign even_advance = issue_both | (issue_any & ~head_odd);
    assign odd_advance = issue_both | (issue_any & head_odd);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write <= 2'b00;
            head_odd <= 1'b0;
        end else if (issue_edge) begin
            bank_write <= issue_bank;
            head_odd <= head_odd ^ (issue_any & ~issue_both);
        end
    end

    // Advance the heads behind clock gates
    logic even_meets_next;
    logic odd_meets_next;
    logic even_head_clk;
    logic odd_head_clk;

    always_comb begin
        even_meets_next = even_meets;
        odd_meets_next = odd_meets;
        if (even_write & ~even_advance) begin
            even_meets_next = advance(even_tail) == even_head;
        end else if (~even_write & even_advance) begin
            even_meets_next = advance(even_head) == even_tail;
        end
        if (odd_write & ~odd_advance) begin
            odd_meets_next = advance(odd_tail) == odd_head;
        end else if (~odd_write & odd_advance) begin
            odd_meets_next = advance(odd_head) == odd_tail;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_meets <= 1'b1;
            odd_meets <= 1'b1;
            bank_even_meets_inverted <= 1'b0;
            bank_odd_meets_inverted <= 1'b0;
        end else begin
            even_meets <= even_meets_next;
            odd_meets <= odd_meets_next;
            bank_even_meets_inverted <= ~even_meets_next;
            bank_odd_meets_inverted <= ~odd_meets_next;
        end
    end

    clock_gate u_even_head_gate (
        .clk        (clk),
        .enable     (even_advance),
        .test_enable(scan_en),
        .gated_clk  (even_head_clk)
    );

    clock_gate u_odd_head_gate (
        .clk        (clk),
        .enable     (odd_advance),
        .test_enable(scan_en),
        .gated_clk  (odd_head_clk)
    );

    always_ff @(posedge even_head_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_head <= 5'd0;
            even_select <= {SLICES{HALF'(1)}};
            even_bank_select <= HALF'(1);
        end else begin
            even_head <= advance(even_head);
            for (int slice = 0; slice < SLICES; slice++) begin
                even_select[slice] <= rotate(even_select[slice]);
            end
            even_bank_select <= rotate(even_bank_select);
        end
    end

    always_ff @(posedge odd_head_clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_head <= 5'd0;
            odd_select <= {SLICES{HALF'(1)}};
            odd_bank_select <= HALF'(1);
        end else begin
            odd_head <= advance(odd_head);
            for (int slice = 0; slice < SLICES; slice++) begin
                odd_select[slice] <= rotate(odd_select[slice]);
            end
            odd_bank_select <= rotate(odd_bank_select);
        end
    end

    // Stage the two oldest entries
    // The stage loads on the edge to an even count, while the heads hold, and
    // the bank registers take it on the next edge. The issue decision is made
    // on that same even edge, so no latency is added.
    logic         next_clk;
    logic [137:0] even_next;
    logic [137:0] odd_next;

    clock_gate u_next_gate (
        .clk        (clk),
        .enable     (phase[0]),
        .test_enable(scan_en),
        .gated_clk  (next_clk)
    );

    always_ff @(posedge next_clk) begin
        even_next <= even_oldest[137:0];
        odd_next <= odd_oldest[137:0];
    end

    // Copy the bank sources
    // Each bank register half has its own source flag. The four copies differ
    // in polarity, reset and clock, so that synthesis cannot merge them. The
    // copies without reset load on the same edges as the issue decision, so
    // they are set before a bank register first loads.
    logic bank1_from_odd;
    logic bank0_upper_from_odd;
    logic bank1_upper_from_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank1_from_odd <= 1'b1;
        end else if (phase[0]) begin
            bank1_from_odd <= ~(head_odd ^ oldest_bank);
        end
    end

    always_ff @(posedge next_clk) begin
        bank0_upper_from_odd <= head_odd ^ oldest_bank;
        bank1_upper_from_odd <= ~(head_odd ^ oldest_bank);
    end

    // Load the bank registers
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        logic         bank_clk;
        logic         from_odd;
        logic         upper_from_odd;
        logic [137:0] held;

        assign from_odd = (bank == 1) ? bank1_from_odd : bank0_from_odd;
        assign upper_from_odd = (bank == 1) ? bank1_upper_from_odd : bank0_upper_from_odd;

        clock_gate u_bank_gate (
            .clk        (clk),
            .enable     (issue_edge & issue_bank[bank]),
            .test_enable(scan_en),
            .gated_clk  (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            held[68:0] <= from_odd ? odd_next[68:0] : even_next[68:0];
            held[137:69] <= upper_from_odd ? odd_next[137:69] : even_next[137:69];
        end

        assign bank_write_address[10*bank +: 10] = held[137:128];
        assign bank_write_data[128*bank +: 128] = held[127:0];
    end

    // Count free entries
    logic [1:0] issue_returned;

    logic [1:0] wq_room_next;

    assign issue_returned = issue_edge ? issue_count : 2'd0;
    assign wq_room_next = room_after(wq_free, seg_count, issue_returned);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wq_free <= DEPTH;
            {wq_room_two, wq_room_one} <= 2'b11;
            bank_room_one_inverted <= 1'b0;
            bank_room_two_inverted <= 1'b0;
        end else begin
            wq_free <= wq_free - 7'(seg_count) + 7'(issue_returned);
            {wq_room_two, wq_room_one} <= wq_room_next;
            bank_room_one_inverted <= ~wq_room_next[0];
            bank_room_two_inverted <= ~wq_room_next[1];
        end
    end

    // Count segments in and out
    // Marks are 8 bits. A waiting descriptor trails the issue count by at most
    // 60 segments, and a ready one leads it by at most 120 because one
    // descriptor leaves per clk_half cycle while at most two segments do, so
    // the sign bit of the difference tells them apart.
    logic [7:0] enqueued;
    logic [7:0] issued;
    logic [7:0] mark;

    // Add both counts ahead of the arrivals, which only select
    always_comb begin
        case (seg_count)
            2'd0: mark = enqueued;
            2'd1: mark = enqueued + 8'd1;
            default: mark = enqueued + 8'd2;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueued <= 8'd0;
            issued <= 8'd0;
        end else begin
            enqueued <= mark;
            if (issue_edge) begin
                issued <= issued + 8'(issue_count);
            end
        end
    end

    // Accept descriptors
    logic [1:0]  desc_accept;
    logic        desc_any;
    logic        desc_both;
    logic [1:0]  desc_count;
    logic [37:0] desc_slot [2];

    logic        dq_room_one;
    logic        dq_room_two;

    assign desc_accept[0] = desc_valid[0] & dq_room_one;
    assign desc_accept[1] = desc_valid[1] & (desc_accept[0] ? dq_room_two : dq_room_one);
    assign desc_any = |desc_accept;
    assign desc_both = &desc_accept;
    assign desc_count = {1'b0, desc_accept[0]} + {1'b0, desc_accept[1]};
    assign desc_slot[0] = {mark, desc_data[29:0]};
    assign desc_slot[1] = {mark, desc_data[61:32]};

    // Steer descriptors to the two halves
    logic        desc_tail_odd;
    logic        desc_steer_odd;
    logic        high_tail_odd_inverted;
    logic [4:0]  desc_even_tail;
    logic [4:0]  desc_odd_tail;
    logic        desc_even_write;
    logic        desc_odd_write;
    logic [37:0] desc_even_input;
    logic [37:0] desc_odd_input;

    assign desc_even_write = desc_tail_odd ? desc_both : desc_any;
    assign desc_odd_write = desc_tail_odd ? desc_any : desc_both;
    assign desc_even_input = (~desc_steer_odd & desc_valid[0]) ? desc_slot[0] : desc_slot[1];
    assign desc_odd_input = (desc_steer_odd & desc_valid[0]) ? desc_slot[0] : desc_slot[1];

    // Copy the steering flag for the table inputs, without a reset as above
    always_ff @(posedge clk) begin
        desc_steer_odd <= desc_tail_odd ^ (desc_any & ~desc_both);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_tail_odd <= 1'b0;
            high_tail_odd_inverted <= 1'b1;
            desc_even_tail <= 5'd0;
            desc_odd_tail <= 5'd0;
        end else begin
            desc_tail_odd <= desc_tail_odd ^ (desc_any & ~desc_both);
            high_tail_odd_inverted <= ~(desc_tail_odd ^ (desc_any & ~desc_both));
            if (desc_even_write) begin
                desc_even_tail <= advance(desc_even_tail);
            end
            if (desc_odd_write) begin
                desc_odd_tail <= advance(desc_odd_tail);
            end
        end
    end

    // Store pending descriptors
    logic [HALF-1:0][37:0] desc_even_table;
    logic [HALF-1:0][37:0] desc_odd_table;

    for (genvar index = 0; index < HALF; index++) begin : gen_descriptor
        logic        even_clk;
        logic        odd_clk;
        logic [37:0] even_entry;
        logic [37:0] odd_entry;

        clock_gate u_even_gate (
            .clk        (clk),
            .enable     (desc_even_write & (desc_even_tail == 5'(index))),
            .test_enable(scan_en),
            .gated_clk  (even_clk)
        );

        clock_gate u_odd_gate (
            .clk        (clk),
            .enable     (desc_odd_write & (desc_odd_tail == 5'(index))),
            .test_enable(scan_en),
            .gated_clk  (odd_clk)
        );

        always_ff @(posedge even_clk) begin
            even_entry <= desc_even_input;
        end

        always_ff @(posedge odd_clk) begin
            odd_entry <= desc_odd_input;
        end

        assign desc_even_table[index] = even_entry;
        assign desc_odd_table[index] = odd_entry;
    end

    // Stage the oldest descriptor
    // Pushes happen only on edges to an even count, so the oldest descriptor is
    // staged on the edge before, with a bypass for one written on that edge.
    logic             desc_head_odd;
    logic [4:0]       desc_even_head;
    logic [4:0]       desc_odd_head;
    logic [HALF-1:0]  desc_even_select;
    logic [HALF-1:0]  desc_odd_select;
    logic [37:0]      desc_even_oldest;
    logic [37:0]      desc_odd_oldest;
    logic             desc_next_clk;
    logic [37:0]      desc_next;

    logic             desc_even_meets;
    logic             desc_odd_meets;
    logic [3:0]       low_choice;
    logic [3:0]       high_choice;
    logic [37:0]      desc_oldest;

    // Keep inverted copies of the flags for the upper half
    // The choice drives every bit of the staged descriptor, so each half has
    // its own. The copies are stored inverted so that synthesis cannot merge
    // them with the originals.
    logic             high_even_meets_inverted;
    logic             high_odd_meets_inverted;
    logic             high_room_one_inverted;
    logic             high_room_two_inverted;
    logic             high_head_odd_inverted;

    assign desc_even_oldest = pick_descriptor(desc_even_table, desc_even_select);
    assign desc_odd_oldest = pick_descriptor(desc_odd_table, desc_odd_select);
    assign low_choice = desc_choice(desc_valid, desc_tail_odd, desc_even_meets, desc_odd_meets, dq_room_one, dq_room_two, desc_head_odd);
    assign high_choice = desc_choice(desc_valid, ~high_tail_odd_inverted, ~high_even_meets_inverted, ~high_odd_meets_inverted,
                                     ~high_room_one_inverted, ~high_room_two_inverted, ~high_head_odd_inverted);

    assign desc_oldest[18:0] = (desc_slot[0][18:0] & {19{low_choice[3]}})
                             | (desc_slot[1][18:0] & {19{low_choice[2]}})
                             | (desc_even_oldest[18:0] & {19{low_choice[1]}})
                             | (desc_odd_oldest[18:0] & {19{low_choice[0]}});
    assign desc_oldest[37:19] = (desc_slot[0][37:19] & {19{high_choice[3]}})
                              | (desc_slot[1][37:19] & {19{high_choice[2]}})
                              | (desc_even_oldest[37:19] & {19{high_choice[1]}})
                              | (desc_odd_oldest[37:19] & {19{high_choice[0]}});

    clock_gate u_desc_next_gate (
        .clk        (clk),
        .enable     (~phase[0]),
        .test_enable(scan_en),
        .gated_clk  (desc_next_clk)
    );

    always_ff @(posedge desc_next_clk) begin
        desc_next <= desc_oldest;
    end

    // Push the oldest descriptor once its segments have issued
    logic        desc_waiting;
    logic [7:0]  desc_lead;
    logic        desc_ready;
    logic        push_now;

    assign desc_waiting = dq_free != DEPTH;
    assign desc_lead = issued - desc_next[37:30];
    assign desc_ready = desc_waiting & ~desc_lead[7];
    assign push_now = phase[0] & desc_ready;

    logic        desc_even_advance;
    logic        desc_odd_advance;

    assign desc_even_advance = push_now & ~desc_head_odd;
    assign desc_odd_advance = push_now & desc_head_odd;

    logic        desc_even_meets_next;
    logic        desc_odd_meets_next;

    always_comb begin
        desc_even_meets_next = desc_even_meets;
        desc_odd_meets_next = desc_odd_meets;
        if (desc_even_write & ~desc_even_advance) begin
            desc_even_meets_next = advance(desc_even_tail) == desc_even_head;
        end else if (~desc_even_write & desc_even_advance) begin
            desc_even_meets_next = advance(desc_even_head) == desc_even_tail;
        end
        if (desc_odd_write & ~desc_odd_advance) begin
            desc_odd_meets_next = advance(desc_odd_tail) == desc_odd_head;
        end else if (~desc_odd_write & desc_odd_advance) begin
            desc_odd_meets_next = advance(desc_odd_head) == desc_odd_tail;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dq_push <= 1'b0;
            desc_head_odd <= 1'b0;
            desc_even_meets <= 1'b1;
            desc_odd_meets <= 1'b1;
            high_head_odd_inverted <= 1'b1;
            high_even_meets_inverted <= 1'b0;
            high_odd_meets_inverted <= 1'b0;
        end else begin
            dq_push <= push_now;
            desc_head_odd <= desc_head_odd ^ push_now;
            desc_even_meets <= desc_even_meets_next;
            desc_odd_meets <= desc_odd_meets_next;
            high_head_odd_inverted <= ~(desc_head_odd ^ push_now);
            high_even_meets_inverted <= ~desc_even_meets_next;
            high_odd_meets_inverted <= ~desc_odd_meets_next;
        end
    end

    // Advance the descriptor heads behind clock gates
    // The push decision comes late in its cycle, so it drives two gate
    // enables instead of the 70 head and select registers.
    logic        desc_even_clk;
    logic        desc_odd_clk;

    clock_gate u_desc_even_gate (
        .clk        (clk),
        .enable     (desc_even_advance),
        .test_enable(scan_en),
        .gated_clk  (desc_even_clk)
    );

    clock_gate u_desc_odd_gate (
        .clk        (clk),
        .enable     (desc_odd_advance),
        .test_enable(scan_en),
        .gated_clk  (desc_odd_clk)
    );

    always_ff @(posedge desc_even_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_even_head <= 5'd0;
            desc_even_select <= HALF'(1);
        end else begin
            desc_even_head <= advance(desc_even_head);
            desc_even_select <= rotate(desc_even_select);
        end
    end

    always_ff @(posedge desc_odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_odd_head <= 5'd0;
            desc_odd_select <= HALF'(1);
        end else begin
            desc_odd_head <= advance(desc_odd_head);
            desc_odd_select <= rotate(desc_odd_select);
        end
    end

    logic        push_clk;
    logic [29:0] push_held;

    clock_gate u_push_gate (
        .clk        (clk),
        .enable     (push_now),
        .test_enable(scan_en),
        .gated_clk  (push_clk)
    );

    always_ff @(posedge push_clk) begin
        push_held <= desc_next[29:0];
    end

    assign dq_push_data = {2'b00, push_held};

    // Count free descriptor entries
    logic [1:0] dq_room_next;

    assign dq_room_next = room_after(dq_free, desc_count, {1'b0, push_now});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dq_free <= DEPTH;
            {dq_room_two, dq_room_one} <= 2'b11;
            high_room_one_inverted <= 1'b0;
            high_room_two_inverted <= 1'b0;
        end else begin
            dq_free <= dq_free - 7'(desc_count) + 7'(push_now);
            {dq_room_two, dq_room_one} <= dq_room_next;
            high_room_one_inverted <= ~dq_room_next[0];
            high_room_two_inverted <= ~dq_room_next[1];
        end
    end


    // Check that the packer keeps within the free counts
    even_bank_head: assert property (@(posedge clk) disable iff (!rst_n) even_bank_select == even_select[0]);
    odd_bank_head: assert property (@(posedge clk) disable iff (!rst_n) odd_bank_select == odd_select[0]);
    segment_accepted: assert property (@(posedge clk) disable iff (!rst_n) seg_accept == seg_valid);
    descriptor_accepted: assert property (@(posedge clk) disable iff (!rst_n) desc_accept == desc_valid);
    // The staged descriptor is exact only before an edge to an even count,
    // which is where the mark is checked.
    mark_in_range: assert property (@(posedge clk) disable iff (!rst_n) (phase[0] & desc_waiting & desc_lead[7]) |-> (desc_lead >= 8'd208));

endmodule

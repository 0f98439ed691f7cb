// Credit and address status

module credit #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [NUM_CHANNELS*9-1:0]     fill,
    input  logic [1:0]                    block_valid,
    input  logic [9:0]                    block_index,
    input  logic [6:0]                    max_burst1,
    input  logic [6:0]                    max_burst2,
    input  logic [6:0]                    grant_limit,
    input  logic [9:0]                    dq_count,
    input  logic [6:0]                    dq_free,
    input  logic [6:0]                    wq_free,
    input  logic                          cmd_room,
    input  logic                          lane_loss,
    input  logic                          stat_en,
    input  logic                          framing_run,
    input  logic                          run_start,
    output logic                          restart,
    output logic                          drop_hold,
    output logic [(NUM_CHANNELS+1)*2-1:0] address_status,
    input  logic                          grant_toggle,
    input  logic [4:0]                    grant_index,
    input  logic [1:0]                    grant_status,
    output logic [1:0]                    overrun_event
);

    localparam int ADDRESSES = NUM_CHANNELS + 1;
    localparam int REGION = 2 * (1024 / NUM_CHANNELS);
    localparam int PAIRS = (ADDRESSES + 1) / 2;
    localparam int GROUPS = (PAIRS + 3) / 4;
    localparam int QUEUE_ENTRIES = 512;
    localparam int PENDING_ENTRIES = 60;
    localparam int PACKER_RESERVE = 8;
    localparam int POOL_RESERVE = 2 * PACKER_RESERVE + NUM_CHANNELS;
    localparam logic [2:0] DROP_TAIL = 3'd4;

    // Start a credit reset
    // The request stays up until the status source reports a run started,
    // and the source sends the first framing word of the run on the edge
    // that takes it, so no status leaves between a credit reset and its run.
    // The handshake does not rely on the clk_qtr phase, because a zero-delay
    // simulation samples clk_core registers after a shared edge and the
    // silicon before it.
    logic stat_en_seen;
    logic stat_en_cleared;
    logic credit_reset;
    logic restart_pending;
    logic run_start_seen;
    logic hold;

    assign stat_en_cleared = stat_en_seen && !stat_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_en_seen <= 1'b1;
            credit_reset <= 1'b0;
            restart_pending <= 1'b1;
            run_start_seen <= 1'b0;
        end else begin
            stat_en_seen <= stat_en;
            credit_reset <= lane_loss || stat_en_cleared;
            run_start_seen <= run_start;
            if (credit_reset) begin
                restart_pending <= 1'b1;
            end else if (run_start != run_start_seen) begin
                restart_pending <= 1'b0;
            end
        end
    end

    assign restart = credit_reset || restart_pending;
    assign hold = restart || framing_run;

    // Mark the end of the lanes sent on old credit
    // Lanes take about 9 clk_core cycles from spi_data to the packer. The run
    // ends 4 cycles after its last framing word starts, and drop_hold 5 cycles
    // later still, so that it covers the lanes sent before that word. The
    // decoder takes those lanes and closes every open packet on the word
    // after drop_hold falls.
    logic [2:0] drop_tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_tail <= DROP_TAIL;
            drop_hold <= 1'b1;
        end else begin
            if (hold) begin
                drop_tail <= DROP_TAIL;
            end else if (drop_tail != 3'd0) begin
                drop_tail <= drop_tail - 3'd1;
            end
            drop_hold <= lane_loss || stat_en_cleared || hold || drop_tail != 3'd0;
        end
    end

    // Copy configuration from clk_qtr
    logic [6:0]  burst1_copy;
    logic [6:0]  burst2_copy;
    logic [6:0]  limit_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst1_copy <= 7'd3;
            burst2_copy <= 7'd2;
            limit_copy <= 7'd64;
        end else begin
            burst1_copy <= max_burst1;
            burst2_copy <= max_burst2;
            limit_copy <= grant_limit;
        end
    end

    // Bring configuration into range
    logic [6:0] burst1_range;
    logic [6:0] burst2_range;
    logic [6:0] burst1;
    logic [6:0] burst2;
    logic [6:0] limit;
    logic [9:0] room_bound1;
    logic [9:0] room_bound2;

    assign burst1_range = (burst1_copy == 7'd0) ? 7'd1 : (burst1_copy > 7'd64) ? 7'd64 : burst1_copy;
    assign burst2_range = (burst2_copy == 7'd0) ? 7'd1 : (burst2_copy > burst1_range) ? burst1_range : burst2_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst1 <= 7'd3;
            burst2 <= 7'd2;
            limit <= 7'd64;
            room_bound1 <= 10'(REGION - 3);
            room_bound2 <= 10'(REGION - 2);
        end else begin
            burst1 <= burst1_range;
            burst2 <= burst2_range;
            limit <= (limit_copy > 7'd64) ? 7'd64 : limit_copy;
            room_bound1 <= 10'(REGION) - {3'd0, burst1_range};
            room_bound2 <= 10'(REGION) - {3'd0, burst2_range};
        end
    end

    // Capture the grant from clk_qtr
    // Decode the grant as it is sampled, so that the count update sees only
    // registered one-hot selects.
    logic                 toggle_sample;
    logic                 grant_new;
    logic                 grant_apply;
    logic [ADDRESSES-1:0] grant_select;
    logic                 pick_single;
    logic                 pick_burst2;
    logic                 pick_burst1;
    logic [6:0]           grant_amount;

    // Cancel a grant that meets a credit reset
    assign grant_new = (grant_toggle != toggle_sample) && !grant_status[1] && !hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_sample <= 1'b0;
            grant_select <= '0;
            pick_single <= 1'b0;
            pick_burst2 <= 1'b0;
            pick_burst1 <= 1'b0;
        end else begin
            toggle_sample <= grant_toggle;
            for (int a = 0; a < ADDRESSES; a++) begin
                grant_select[a] <= grant_new && grant_index == 5'(a);
            end
            pick_single <= grant_new && grant_index == 5'(NUM_CHANNELS);
            pick_burst2 <= grant_new && grant_index < 5'(NUM_CHANNELS) && grant_status[0];
            pick_burst1 <= grant_new && grant_index < 5'(NUM_CHANNELS) && !grant_status[0];
        end
    end

    assign grant_apply = pick_single | pick_burst2 | pick_burst1;

    // Choose the grant size
    assign grant_amount = ({7{pick_single}} & 7'd1)
                        | ({7{pick_burst2}} & burst2)
                        | ({7{pick_burst1}} & burst1);

    // Leave blocks of lanes sent on old credit uncharged
    // A block reaches the count 3 cycles after its word passes the decoder's
    // last stage, which reads drop_hold in the same cycle. The decoder's
    // close on the word after drop_hold falls can add one block more, so the
    // window is one cycle longer. The first lane sent on new credit is sampled
    // one stat_clk cycle or more after the last framing word, 4 cycles after
    // the window ends or later.
    logic [3:0] free_delay;
    logic       free;
    logic [1:0] block_charged;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_delay <= 4'b1111;
        end else begin
            free_delay <= {free_delay[2:0], drop_hold};
        end
    end

    assign free = hold || free_delay[2] || free_delay[3];
    assign block_charged = block_valid & {2{!free}};

    // Per-address counts
    logic [6:0]           held [ADDRESSES];
    logic [ADDRESSES-1:0] first_lost;
    logic [ADDRESSES-1:0] second_lost;
    logic                 allow_burst1;
    logic                 allow_burst2;
    logic                 allow_single;

    for (genvar a = 0; a < ADDRESSES; a++) begin : g_address
        logic       first_hit;
        logic       second_hit;
        logic       held_zero;
        logic       held_one;
        logic [1:0] arrivals;
        logic [1:0] from_held;
        logic [6:0] held_left;
        logic       granted;
        logic       starving;
        logic       hungry;

        // Charge arriving blocks
        assign first_hit = block_charged[0] && block_index[4:0] == 5'(a);
        assign second_hit = block_charged[1] && block_index[9:5] == 5'(a);
        assign held_zero = held[a] == 7'd0;
        assign held_one = held[a] == 7'd1;
        assign arrivals = {1'b0, first_hit} + {1'b0, second_hit};
        assign from_held = (held[a] >= {5'd0, arrivals}) ? arrivals : held[a][1:0];
        assign held_left = held[a] - {5'd0, from_held};

        // Name the block that found no credit
        // The first block of a pair is charged first, so only the second can
        // miss on a count of one. Both tests use flags of the count alone and
        // leave the arrival decode last.
        assign first_lost[a] = first_hit && held_zero;
        assign second_lost[a] = second_hit && (held_zero || (held_one && first_hit));

        // Apply a grant
        // A grant is chosen only while held is zero and nothing else raises it,
        // so the grant replaces the count.
        assign granted = grant_select[a];

        // Clear the count from a credit reset to the end of its run
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[a] <= 7'd0;
            end else if (hold) begin
                held[a] <= 7'd0;
            end else if (granted) begin
                held[a] <= grant_amount;
            end else begin
                held[a] <= held_left;
            end
        end

        // Choose the status
        if (a < NUM_CHANNELS) begin : g_channel
            logic [8:0] used;

            assign used = fill[a*9 +: 9];
            assign starving = held_zero && {1'b0, used} <= room_bound1 && allow_burst1;
            assign hungry = held_zero && {1'b0, used} <= room_bound2 && allow_burst2;
        end else begin : g_command
            assign starving = held_zero && cmd_room && allow_single;
            assign hungry = 1'b0;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                address_status[2*a +: 2] <= 2'b10;
            end else if (starving) begin
                address_status[2*a +: 2] <= 2'b00;
            end else if (hungry) begin
                address_status[2*a +: 2] <= 2'b01;
            end else begin
                address_status[2*a +: 2] <= 2'b10;
            end
        end
    end

    // Report blocks without credit
    // Uncharged blocks are not counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event <= 2'b00;
        end else begin
            overrun_event <= {|second_lost, |first_lost};
        end
    end

    // Sum outstanding credit by pairs of addresses
    logic [8:0] pair_sum [PAIRS];

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        logic [8:0] second_part;

        if (2 * p + 1 < ADDRESSES) begin : g_full
            assign second_part = {2'd0, held[2*p+1]};
        end else begin : g_single
            assign second_part = 9'd0;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_sum[p] <= 9'd0;
            end else begin
                pair_sum[p] <= {2'd0, held[2*p]} + second_part;
            end
        end
    end

    // Sum pairs in groups of four
    // Each group is kept negated, so that the subtraction below is a plain
    // carry-save sum with one carry-propagate adder at its end.
    logic [12:0] group_negated_next [GROUPS];
    logic [12:0] group_negated [GROUPS];

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_negated_next[g] = 13'd0;
            for (int i = 0; i < 4; i++) begin
                if (4 * g + i < PAIRS) begin
                    group_negated_next[g] = group_negated_next[g] - {4'd0, pair_sum[4*g+i]};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < GROUPS; g++) begin
                group_negated[g] <= 13'd0;
            end
        end else begin
            group_negated <= group_negated_next;
        end
    end

    // Track free descriptor and queue entries
    // Pool and headroom are 13-bit two's complement, because outstanding credit
    // can exceed a limit that was lowered while it was held. Credit held by the
    // source can arrive as one short packet a block, so the sum of held must
    // also fit the free entries of both queues. Both terms lag held by the
    // same number of registers, but a block leaves held 2 cycles before its
    // descriptor reaches the pending queue, or up to 4 when the end comes in
    // the next word, and up to 2 descriptors end in a cycle. The queue room
    // keeps PACKER_RESERVE back for that. The pool keeps twice as much,
    // because a pushed descriptor also leaves the pending count 2 cycles
    // before the descriptor queue counts it, and one errored descriptor for
    // each channel, which is owed outside every count until a sweep finds
    // room in the pending queue; the sweep does not look at the descriptor
    // queue. GRANT_LIMIT counts held alone and keeps nothing back.
    logic [12:0] pool;
    logic [12:0] queue_room;
    logic [12:0] pool_limit;
    logic [12:0] limit_wide;
    logic        room_below_pool;
    logic        room_below_limit;
    logic        pool_below_limit;
    logic [12:0] smallest;

    // Compare all three pairs at once and select the smallest
    assign limit_wide = {6'd0, limit};
    assign room_below_pool = $signed(queue_room) < $signed(pool);
    assign room_below_limit = $signed(queue_room) < $signed(limit_wide);
    assign pool_below_limit = $signed(pool) < $signed(limit_wide);

    always_comb begin
        if (room_below_pool && room_below_limit) begin
            smallest = queue_room;
        end else if (!room_below_pool && pool_below_limit) begin
            smallest = pool;
        end else begin
            smallest = limit_wide;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pool <= 13'(QUEUE_ENTRIES - PENDING_ENTRIES - POOL_RESERVE);
            queue_room <= 13'(PENDING_ENTRIES - PACKER_RESERVE);
            pool_limit <= 13'd64;
        end else begin
            pool <= 13'(QUEUE_ENTRIES - PENDING_ENTRIES - POOL_RESERVE) - {3'd0, dq_count} + {6'd0, dq_free};
            queue_room <= ((dq_free < wq_free) ? {6'd0, dq_free} : {6'd0, wq_free}) - 13'(PACKER_RESERVE);
            pool_limit <= smallest;
        end
    end

    // Subtract the outstanding total
    logic [12:0] partial_sum;
    logic [12:0] partial_carry;
    logic [12:0] base;

    always_comb begin
        logic [12:0] majority;
        partial_sum = pool_limit;
        partial_carry = 13'd0;
        for (int g = 0; g < GROUPS; g++) begin
            majority = (partial_sum & partial_carry) | (partial_sum & group_negated[g]) | (partial_carry & group_negated[g]);
            partial_sum = partial_sum ^ partial_carry ^ group_negated[g];
            partial_carry = {majority[11:0], 1'b0};
        end
    end

    // Add the two halves apart and pick the upper half by the lower carry
    logic [7:0] base_low;
    logic [5:0] base_high;
    logic [5:0] base_high_carried;

    assign base_low = {1'b0, partial_sum[6:0]} + {1'b0, partial_carry[6:0]};
    assign base_high = partial_sum[12:7] + partial_carry[12:7];
    assign base_high_carried = partial_sum[12:7] + partial_carry[12:7] + 6'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 13'd0;
        end else begin
            base <= {base_low[7] ? base_high_carried : base_high, base_low[6:0]};
        end
    end

    // Add back grants that the sum has not seen yet
    // The sum lags the counts by four cycles. Grants are at least four cycles
    // apart, so at most one recent amount is nonzero and an OR stands in for
    // their sum. Each grant size is subtracted in parallel and the grant being
    // applied picks the result, to keep the grant decode off the subtractor.
    // Blocks are left out, which only makes the headroom smaller.
    logic [6:0]  recent1;
    logic [6:0]  recent2;
    logic [6:0]  recent3;
    logic [12:0] base_less_recent;
    logic [12:0] base_less_burst1;
    logic [12:0] base_less_burst2;
    logic [12:0] base_less_single;
    logic [12:0] headroom;

    assign base_less_recent = base - {6'd0, recent1 | recent2 | recent3};
    assign base_less_burst1 = base - {6'd0, burst1};
    assign base_less_burst2 = base - {6'd0, burst2};
    assign base_less_single = base - 13'd1;

    // Pick with an AND-OR so that synthesis does not share one subtractor
    logic pick_recent;

    assign pick_recent = !grant_apply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent1 <= 7'd0;
            recent2 <= 7'd0;
            recent3 <= 7'd0;
            headroom <= 13'd0;
        end else begin
            recent1 <= grant_amount;
            recent2 <= recent1;
            recent3 <= recent2;
            headroom <= (base_less_recent & {13{pick_recent}})
                      | (base_less_single & {13{pick_single}})
                      | (base_less_burst2 & {13{pick_burst2}})
                      | (base_less_burst1 & {13{pick_burst1}});
        end
    end

    grants_four_cycles_apart: assert property (@(posedge clk) grant_amount == 7'd0 || (recent1 | recent2 | recent3) == 7'd0);

    // Compare headroom with each grant size
    assign allow_burst1 = !headroom[12] && headroom[11:0] >= {5'd0, burst1};
    assign allow_burst2 = !headroom[12] && headroom[11:0] >= {5'd0, burst2};
    assign allow_single = !headroom[12] && headroom[11:0] != 12'd0;

endmodule

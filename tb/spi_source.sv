// SPI-4.2 source model

`timescale 1ns/1ps

module spi_source (
    input  logic        clk_spi,
    input  logic        stat_clk,
    input  logic [1:0]  stat_data,
    output logic [63:0] spi_data,
    output logic [3:0]  spi_ctl,
    output logic        spi_valid
);

    import espinho_tb_pkg::*;

    typedef struct packed {
        longint apply_cycle;
        int     index;
        int     status;
    } grant_t;

    typedef struct packed {
        packet_t packet;
        longint  sop_lane;
        longint  eop_lane;
        int      history_start;
    } ended_t;

    // Why a control word carries a wrong DIP-4, or that it ends a burst at a credit reset
    localparam int ORIGIN_NONE = 0;
    localparam int ORIGIN_CORRUPT = 1;
    localparam int ORIGIN_REQUEST = 2;
    localparam int ORIGIN_STRAY = 3;
    localparam int ORIGIN_RECOVERY = 4;
    localparam int ORIGIN_CUT = 5;

    // One lane waiting to go out, with the packet it belongs to and the DIP-4 code after it
    typedef struct packed {
        int          packet;
        logic [15:0] code;
        logic [2:0]  origin;
        bit          wrong;
        bit          waiting;
        bit          control;
        logic [15:0] word;
    } lane_t;

    typedef struct {
        int      id;
        realtime time_ns;
    } delivered_t;

    lane_t       lanes[$];
    bit          dip_wrong_next = 0;
    logic [15:0] dip_code = 16'h0000;
    logic [1:0]  pending_eops = 2'b00;
    bit          last_was_control = 1;
    longint      lane_count = 0;
    longint      last_sop[QUEUES];
    int          round_robin = 0;

    // Open packet of each queue
    bit          is_open[QUEUES];
    packet_t     current[QUEUES];
    int          sent_bytes[QUEUES];
    bit          restart_open[QUEUES];
    bit          keep_block[QUEUES];
    int          stuck_since = -1;
    int          last_status[QUEUES];
    int          completed[QUEUES];
    int          blocks_sent[QUEUES];

    grant_t      grants[$];

    // Packets whose EOP is planned and not yet driven
    ended_t      ended[$];

    // The burst on the wire as the source sent it
    bit          wire_burst = 0;
    int          wire_packet = 0;
    int          wire_lanes = 0;
    bit          wire_control = 1;
    logic [15:0] wire_code = 16'h0000;
    bit          dip2_recovery = 0;

    // The block's view of the driven lanes: sync, the burst in the decoder and the packet open
    // on each address
    packet_t     packet_info[int];
    longint      sop_lanes[int];
    bit          model_sync = 0;
    int          good_run = 0;
    int          bad_run = 0;
    bit          model_idle = 1;
    bit          after_fault = 0;
    bit          model_down = 0;
    bit          burst_open = 0;
    int          burst_index = 0;
    int          burst_packet = 0;
    bit          burst_sop = 0;
    int          burst_lanes = 0;
    int          dut_open[QUEUES];
    int          dut_lanes[QUEUES];
    realtime     dut_open_time[QUEUES];
    delivered_t  delivered[$];
    realtime     packet_lane_time = -1.0e9;
    longint      fault_lane = -1;
    string       fault_name = "";
    realtime     run_first_time = 0.0;

    // Bytes of every address 255 packet sent, and commands to send again after a credit reset
    byte unsigned config_history[$];
    byte unsigned config_resend[$];
    int          config_open_start = 0;

    // Time since each channel with work and no credit last had a grant
    realtime     stuck_since_time[CHANNELS];

    // Lanes and times of each queue's last burst and status, for the round trip of a grant
    longint      burst_first_lane[QUEUES];
    longint      burst_last_lane[QUEUES];
    int          burst_blocks[QUEUES];
    bit          first_pending[QUEUES];
    bit          last_pending[QUEUES];
    bit          status_seen[QUEUES];
    bit          burst_seen[QUEUES];
    realtime     status_time[QUEUES];
    realtime     first_time[QUEUES];
    realtime     last_time[QUEUES];

    // Status frame being received
    logic [1:0]  frame_words[$];
    int          framing_run = 0;
    bit          in_frame = 0;
    bit          checked = 0;

    initial begin
        spi_data = 64'h0;
        spi_ctl = 4'h0;
        spi_valid = 1'b0;
        for (int index = 0; index < QUEUES; index++) begin
            is_open[index] = 0;
            restart_open[index] = 0;
            keep_block[index] = 0;
            credit[index] = 0;
            last_sop[index] = -100;
            last_status[index] = 3;
            completed[index] = 0;
            blocks_sent[index] = 0;
            aligned[index] = 0;
            first_pending[index] = 0;
            last_pending[index] = 0;
            status_seen[index] = 0;
            burst_seen[index] = 0;
            dut_open[index] = 0;
            dut_lanes[index] = 0;
        end
        for (int channel = 0; channel < CHANNELS; channel++) stuck_since_time[channel] = -1.0;
    end

    function automatic void push_lane(logic [15:0] word, bit control, int packet, int origin = ORIGIN_NONE,
                                      bit wrong = 0, bit waiting = 0);
        lane_t entry;
        entry.packet = packet;
        entry.code = dip_code;
        entry.origin = origin[2:0];
        entry.wrong = wrong;
        entry.waiting = waiting;
        entry.control = control;
        entry.word = word;
        lanes.push_back(entry);
        lane_count++;
    endfunction

    // Queue one control word with its DIP-4
    function automatic void push_control(logic [15:0] word, int origin, bit waiting, int packet = 0);
        logic [15:0] code;
        bit corrupt;
        corrupt = origin == ORIGIN_REQUEST || origin == ORIGIN_RECOVERY;
        if (corrupt_controls > 0 && !corrupt) begin
            corrupt = 1;
            origin = ORIGIN_CORRUPT;
            corrupt_controls--;
        end
        code = dip4_step(dip_code, {word[15:4], 4'hF});
        word[3:0] = dip4_fold(code);
        if (corrupt) word[3:0] = ~word[3:0];
        if (dip_wrong_next && !corrupt) origin = ORIGIN_STRAY;
        dip_code = 16'h0000;
        push_lane(word, 1, packet, origin, corrupt || dip_wrong_next, waiting);
        dip_wrong_next = 0;
        last_was_control = 1;
    endfunction

    function automatic void push_data(logic [15:0] word, int packet = 0);
        dip_code = dip4_step(dip_code, word);
        push_lane(word, 0, packet);
        last_was_control = 0;
    endfunction

    function automatic void push_idle(bit waiting, int origin = ORIGIN_NONE);
        if (corrupt_requests > 0 && last_was_control && pending_eops == 2'b00 &&
            (corrupt_lane < 0 || lanes.size() % 4 == corrupt_lane)) begin
            corrupt_lane = -1;
            origin = ORIGIN_REQUEST;
            corrupt_requests--;
        end
        push_control({1'b0, pending_eops, 13'h0000}, origin, waiting);
        pending_eops = 2'b00;
    endfunction

    // Answer a pass with a DIP-2 error: one idle control word with a wrong DIP-4, directly after
    // another control word, so that it ends no burst and no data lane follows it
    function automatic void push_recovery();
        if (!last_was_control) push_idle(0);
        push_control(16'h0000, ORIGIN_RECOVERY, 0);
    endfunction

    // Queue data lanes between idle control words, outside any burst
    // Each lane is followed by two control words, so the four lanes fall in every lane position.
    function automatic void push_stray(bit covered);
        push_idle(0);
        for (int position = 0; position < 4; position++) begin
            if (covered) begin
                push_data(16'h1234);
            end else begin
                push_lane(16'h1234, 0, 0);
                last_was_control = 0;
                dip_wrong_next = 1;
            end
            push_idle(0);
            push_idle(0);
        end
    endfunction

    // Queue a training sequence after an idle control word
    function automatic void push_training();
        push_idle(0);
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            for (int lane = 0; lane < 10; lane++) push_control(16'h0FFF, ORIGIN_NONE, 0);
            for (int lane = 0; lane < 10; lane++) push_lane(16'hF000, 0, 0);
        end
        last_was_control = 1;
    endfunction

    function automatic bit reply_waiting(byte unsigned tag);
        foreach (expected_replies[position]) begin
            if (expected_replies[position].tag[7:0] == tag) return 1;
        end
        return 0;
    endfunction

    // Drop a queued resend of address 255 once every command in it has been replied, so that it
    // never waits for credit that a calendar without address 255 cannot give
    function automatic void drop_answered_resend();
        int first;
        first = first_waiting(CONFIG_INDEX);
        if (first < 0 || is_open[CONFIG_INDEX] || !waiting_packets[first].resend) return;
        for (int start = 0; start + 8 <= config_resend.size(); start += 8) begin
            if (reply_waiting(config_resend[start + 1])) return;
        end
        waiting_packets.delete(first);
        config_resend.delete();
    endfunction

    // Load the bytes of an address 255 packet as it opens. A packet sent again keeps only the
    // commands whose replies have not arrived.
    function automatic int open_config(packet_t packet);
        config_open_start = config_history.size();
        if (!packet.resend) begin
            for (int position = 0; position < packet.stop_bytes; position++) begin
                config_history.push_back(config_bytes[0]);
                config_bytes.delete(0);
            end
            return packet.stop_bytes;
        end
        for (int start = 0; start + 8 <= config_resend.size(); start += 8) begin
            if (!reply_waiting(config_resend[start + 1])) continue;
            for (int offset = 0; offset < 8; offset++) config_history.push_back(config_resend[start + offset]);
            resent_commands++;
        end
        config_resend.delete();
        return config_history.size() - config_open_start;
    endfunction

    function automatic int blocks_left(int index);
        int remaining;
        remaining = current[index].stop_bytes - sent_bytes[index];
        return (remaining + 15) / 16;
    endfunction

    function automatic bit has_work(int index);
        return is_open[index] || first_waiting(index) >= 0;
    endfunction

    // Decide whether a queue may start a burst now
    function automatic bit eligible(int index);
        if (!has_work(index)) return 0;
        if (index == UNSERVED_INDEX) return 1;
        if (!is_open[index] && lane_count - last_sop[index] < 8) return 0;
        if (!is_open[index] && waiting_packets[first_waiting(index)].ignore_credit) return 1;
        if (!status_up) return 0;
        if (credit[index] < (keep_block[index] ? 2 : 1)) return 0;
        if (source_late && index != CONFIG_INDEX) begin
            bit due;
            int burst;
            due = 0;
            burst = credit[index] * 2 + 3;
            foreach (grants[position]) begin
                if (grants[position].index == index && grants[position].apply_cycle - spi_cycle <= burst) due = 1;
            end
            return due;
        end
        return 1;
    endfunction

    // Add a packet of random length to an idle channel
    function automatic void refill();
        if (!auto_traffic) return;
        for (int channel = 0; channel < auto_channels; channel++) begin
            if (first_waiting(channel) < 0 && !is_open[channel] && !auto_excluded[channel]) begin
                void'(add_packet(channel, $urandom_range(auto_max_length, auto_min_length)));
            end
        end
    endfunction

    // Queue one burst of a queue, with its payload control word
    function automatic void push_burst(int index);
        int blocks;
        int burst_bytes;
        bit start;
        packet_t packet;
        start = !is_open[index];
        if (start) begin

            // Check that no other address holds credit when this channel's packet opens
            if (index == alone_channel) begin
                for (int other = 0; other < QUEUES; other++) begin
                    if (other != index && credit[other] > 0) begin
                        fail($sformatf("queue %0d holds %0d blocks when the packet of channel %0d opens", other, credit[other], index));
                    end
                end
                alone_channel = -1;
            end
            current[index] = take_packet(index);

            // Drop a packet sent again whose commands have all been replied
            if (index == CONFIG_INDEX) begin
                current[index].stop_bytes = open_config(current[index]);
                current[index].length = current[index].stop_bytes;
                if (current[index].stop_bytes == 0) return;
            end
            is_open[index] = 1;
            restart_open[index] = 0;
            sent_bytes[index] = 0;
            last_sop[index] = lane_count;
            open_packets++;
            packet_info[current[index].id] = current[index];
            sop_lanes[current[index].id] = lane_count;
        end
        packet = current[index];
        blocks = blocks_left(index);
        if (!packet.ignore_credit && index != UNSERVED_INDEX) begin
            if (blocks > credit[index]) blocks = credit[index];
            if (keep_block[index] && blocks == credit[index]) blocks--;
            credit[index] -= blocks;
        end else if (index != UNSERVED_INDEX) begin

            // Spend what credit there is, and count the rest as blocks the block finds no credit for
            if (blocks > credit[index] && packet.kind != KIND_PROBE) blocks_beyond_credit += blocks - credit[index];
            credit[index] = (blocks > credit[index]) ? 0 : credit[index] - blocks;
        end
        burst_bytes = blocks * 16;
        if (burst_bytes > packet.stop_bytes - sent_bytes[index]) burst_bytes = packet.stop_bytes - sent_bytes[index];
        blocks_sent[index] += (burst_bytes + 15) / 16;

        // Pad with idle words so that the payload control word takes the chosen lane
        if (aligned[index]) begin
            while (lanes.size() % 4 != aligned_lane) push_idle(0);
        end
        burst_first_lane[index] = lane_count;
        first_pending[index] = 1;
        push_control({1'b1, pending_eops, start, packet.address[7:0], 4'h0}, ORIGIN_NONE, 0, packet.id);
        pending_eops = 2'b00;
        for (int position = 0; position < burst_bytes; position += 2) begin
            logic [7:0] first;
            logic [7:0] second;
            first = (index == CONFIG_INDEX) ? config_history[config_open_start + sent_bytes[index] + position] :
                payload_byte(packet.id, sent_bytes[index] + position);
            second = 8'h00;
            if (position + 1 < burst_bytes) begin
                second = (index == CONFIG_INDEX) ? config_history[config_open_start + sent_bytes[index] + position + 1] :
                    payload_byte(packet.id, sent_bytes[index] + position + 1);
            end
            push_data({first, second}, packet.id);
        end
        burst_last_lane[index] = lane_count - 1;
        burst_blocks[index] = (burst_bytes + 15) / 16;
        last_pending[index] = 1;
        sent_bytes[index] += burst_bytes;
        if (sent_bytes[index] < packet.stop_bytes) return;

        // Close the packet as its kind asks
        is_open[index] = 0;
        open_packets--;
        packets_sent++;
        completed[index]++;
        if (index <= CONFIG_INDEX) begin
            ended_t record;
            record.packet = packet;
            record.sop_lane = last_sop[index];
            record.eop_lane = lane_count;
            record.history_start = config_open_start;
            ended.push_back(record);
        end
        if (index < CHANNELS) closes_since_frame++;
        if (packet.kind == KIND_ABORT) begin
            pending_eops = 2'b01;
        end else if (packet.kind == KIND_RESTART || packet.kind == KIND_ODD_BURST) begin
            pending_eops = 2'b00;
            restart_open[index] = (packet.kind == KIND_RESTART);
        end else begin
            pending_eops = (burst_bytes % 2 == 1) ? 2'b11 : 2'b10;
        end
        if ((packet.kind == KIND_NORMAL || packet.kind == KIND_OVERSIZE || packet.kind == KIND_EXCESS ||
             packet.kind == KIND_FLOOD || packet.kind == KIND_PROBE) && index < CHANNELS) begin
            frame_t frame;
            frame.id = packet.id;
            frame.channel = index;
            frame.length = packet.length;
            frame.lane = lane_count;
            frame.sop_lane = last_sop[index];
            frame.may_cut = (packet.kind == KIND_OVERSIZE || packet.kind == KIND_FLOOD);
            frame.may_lose = 0;
            frame.descriptors = closes_since_frame;
            closes_since_frame = 0;
            frame.flood = (packet.kind == KIND_FLOOD);
            frame.at_risk = 0;
            expected_frames.push_back(frame);
        end
    endfunction

    // Plan lanes until a whole word can leave
    function automatic void plan();
        while (lanes.size() < 4 * (1 + lookahead_words)) begin
            int chosen;
            bit wanting;
            if (train_request) begin
                train_request = 0;
                push_training();
                continue;
            end
            if (dip2_recovery) begin
                dip2_recovery = 0;
                push_recovery();
                continue;
            end
            if (stray_request != 0) begin
                push_stray(stray_request == 1);
                stray_request = 0;
                continue;
            end
            refill();
            drop_answered_resend();
            chosen = -1;
            wanting = 0;
            if (!core_reset_active && !link_reset_active && !dip2_hold) begin
                for (int step = 0; step < QUEUES; step++) begin
                    int index;
                    index = (round_robin + step) % QUEUES;
                    if (source_hold && index != CONFIG_INDEX) continue;
                    if (has_work(index)) wanting = 1;
                    if (chosen < 0 && eligible(index)) chosen = index;
                end
            end
            if (chosen >= 0) begin
                round_robin = (chosen + 1) % QUEUES;
                push_burst(chosen);
            end else begin
                push_idle(wanting && status_up && !source_hold);
            end
        end
    endfunction

    // Apply statuses whose latency has passed
    function automatic void apply_grants();
        while (grants.size() > 0 && grants[0].apply_cycle <= spi_cycle) begin
            grant_t grant;
            int index;
            grant = grants[0];
            grants.delete(0);
            index = grant.index;

            // A grant is only due once every block of the previous one has arrived
            if (grant.status != 2 && credit[index] > 0) begin
                fail($sformatf("%s for queue %0d while the source still holds %0d blocks",
                    grant.status == 0 ? "Starving" : "Hungry", index, credit[index]));
            end

            // Release a kept block once a status has arrived on top of it
            if (keep_block[index] && credit[index] == 1) begin
                keep_block[index] = 0;
                leftover_statuses++;
                note($sformatf("channel %0d received a status while it held 1 block", index));
            end

            // Watch for a channel left at Satisfied with nothing to spend
            if (index == watched_channel) begin
                if (grant.status == 2 && credit[index] == 0 && is_open[index]) begin
                    if (stuck_since < 0) stuck_since = status_frames;
                    if (status_frames - stuck_since > 10) begin
                        fail($sformatf("channel %0d Satisfied for 10 calendar passes with its packet open and no credit", index));
                    end
                end else begin
                    stuck_since = -1;
                end
            end

            last_status[index] = grant.status;
            if (grant.status != 2 && index == leftover_channel) begin
                keep_block[index] = 1;
                leftover_channel = -1;
            end
            if (grant.status == 0) begin
                credit[grant.index] = max_burst1_for(grant.index);
            end else if (grant.status == 1) begin
                if (credit[grant.index] < max_burst2_for(grant.index)) credit[grant.index] = max_burst2_for(grant.index);
            end
        end
    endfunction

    // Name every queue with data, its credit and the last status applied to it
    function automatic string waiting_queues();
        string text;
        string names[4] = '{"starving", "hungry", "satisfied", "none"};
        text = "";
        for (int index = 0; index < QUEUES; index++) begin
            if (has_work(index)) text = {text, $sformatf(" %0d:%0d %s", index, credit[index], names[last_status[index]])};
        end
        return text;
    endfunction

    // Find the traffic channel with the fewest completed packets
    function automatic int slowest_channel();
        int slowest;
        slowest = 0;
        for (int channel = 1; channel < auto_channels; channel++) begin
            if (completed[channel] < completed[slowest]) slowest = channel;
        end
        return slowest;
    endfunction

    // Drive one word per clk_spi cycle
    always @(posedge clk_spi) begin
        logic [63:0] data;
        logic [3:0]  control;
        bit          waiting;
        longint      first_lane;
        lane_t       word_lanes[4];
        spi_cycle++;

        // Lose the lanes on the wire while a reset holds the block
        if (core_reset_active || link_reset_active) begin
            if (core_reset_active) ended.delete();
            truncate_lanes();
            for (int index = 0; index < QUEUES; index++) begin
                first_pending[index] = 0;
                last_pending[index] = 0;
                status_seen[index] = 0;
                burst_seen[index] = 0;
            end
            dip_code = 16'h0000;
            pending_eops = 2'b00;
            last_was_control = 1;
            wire_burst = 0;
            wire_control = 1;
            wire_code = 16'h0000;
            train_request = 1;
            if (core_reset_active) clear_model();
            else if (!model_down) take_link_reset();
        end else begin
            model_down = 0;
        end

        // Forget every packet and credit in core reset
        if (core_reset_active) begin
            grants.delete();
            for (int index = 0; index < QUEUES; index++) begin
                if (is_open[index]) open_packets--;
                is_open[index] = 0;
                restart_open[index] = 0;
                keep_block[index] = 0;
                credit[index] = 0;
            end
            drop_packets(CONFIG_INDEX);
            config_bytes.delete();
            config_resend.delete();
            status_up = 0;
            checked = 0;
            in_frame = 0;
            framing_run = 0;
            dip2_hold = 0;
            dip2_recovery = 0;
        end
        if (abandon_request) begin
            abandon_request = 0;
            for (int index = 0; index < CHANNELS; index++) begin
                if (is_open[index]) open_packets--;
                is_open[index] = 0;
                restart_open[index] = 0;
            end
        end
        apply_grants();
        plan();
        waiting = 0;
        first_lane = lane_count - lanes.size();
        for (int lane = 0; lane < 4; lane++) begin
            word_lanes[lane] = lanes.pop_front();
            data[63 - 16 * lane -: 16] = word_lanes[lane].word;
            control[3 - lane] = word_lanes[lane].control;
            if (word_lanes[lane].waiting) waiting = 1;

            // Report a wrong DIP-4 sent on purpose. The block sees it after the FIFO and decoder,
            // within the 9 clk_core cycles that cover the input latency.
            if (word_lanes[lane].wrong && !core_reset_active && !link_reset_active) begin
                note_event(word_lanes[lane].origin == ORIGIN_RECOVERY ? EVENT_DIP2 : EVENT_DIP4,
                    $realtime + 1.0 * spi_period_ns, $realtime + 1.0 * spi_period_ns + 10.0 * core_period_ns);
                if (word_lanes[lane].origin == ORIGIN_REQUEST) corrupted_words++;
            end
        end
        lanes_driven = first_lane + 4;
        if (!core_reset_active && !link_reset_active) follow_word(word_lanes, first_lane);
        dut_open_packets = 0;
        for (int index = 0; index < CHANNELS; index++) dut_open_packets += (dut_open[index] != 0) ? 1 : 0;
        if (control == 4'hF && !data[63] && !data[47] && !data[31] && !data[15]) quiet_cycles++;
        else quiet_cycles = 0;
        source_lanes_queued = lanes.size();
        if (window_open) begin
            window_cycles++;
            if (waiting) begin
                wait_cycles++;
                if (wait_notes) note($sformatf("waiting for credit, queue:credit last status:%s", waiting_queues()));
            end
        end
        if (full_window_open) begin
            full_window_cycles++;
            if (word_full(word_lanes)) full_cycles++;
            if (waiting) full_wait_cycles++;
        end
        time_bursts(first_lane);
        while (ended.size() > 0 && ended[0].eop_lane < lanes_driven) ended.delete(0);

        // Words that the block must drop while a reset holds it: idle control words with a
        // wrong DIP-4 around a burst to an unserved address
        if (reset_garbage && (core_reset_active || link_reset_active)) begin
            data = {16'h0000, 16'h9C80, 16'hABCD, 16'h0000};
            control = 4'b1101;
        end
        spi_data <= #(INPUT_DELAY_NS) data;
        spi_ctl <= #(INPUT_DELAY_NS) control;
        spi_valid <= #(INPUT_DELAY_NS) 1'b1;
    end

    // A word whose four lanes are payload control words or data lanes carries no idle time
    function automatic bit word_full(lane_t word_lanes[4]);
        foreach (word_lanes[lane]) begin
            if (word_lanes[lane].control && !word_lanes[lane].word[15]) return 0;
            if (!word_lanes[lane].control && word_lanes[lane].packet == 0) return 0;
        end
        return 1;
    endfunction

    function automatic void remove_frame(int id);
        foreach (expected_frames[position]) begin
            if (expected_frames[position].id == id) begin
                expected_frames.delete(position);
                return;
            end
        end
    endfunction

    function automatic void mark_frame_lost(int id);
        foreach (expected_frames[position]) begin
            if (expected_frames[position].id == id) expected_frames[position].may_lose = 1;
        end
    endfunction

    // Queue a packet again in front of its queue
    function automatic void send_again(packet_t packet, int history_start);
        if (packet.index == CONFIG_INDEX) begin
            for (int position = 0; position < packet.stop_bytes; position++) begin
                config_resend.push_back(config_history[history_start + position]);
            end
            return;
        end
        packet.resend = 1;
        waiting_packets.push_front(packet);
        resent_packets++;
    endfunction

    // Drop the lanes not yet driven. Packets whose EOP was among them are sent again, and the
    // DIP-4 code and wrong words that they held are taken back.
    function automatic void truncate_lanes();
        foreach (lanes[position]) begin
            if (lanes[position].origin == ORIGIN_CORRUPT) corrupt_controls++;
            if (lanes[position].origin == ORIGIN_REQUEST) corrupt_requests++;
        end
        lane_count -= lanes.size();
        lanes.delete();
        dip_code = wire_code;
        last_was_control = wire_control;
        dip_wrong_next = 0;
        pending_eops = 2'b00;
        for (int position = ended.size() - 1; position >= 0; position--) begin
            if (ended[position].eop_lane < lane_count) continue;
            if (ended[position].packet.index != CONFIG_INDEX) begin
                remove_frame(ended[position].packet.id);
                packets_sent--;
                completed[ended[position].packet.index]--;
            end
            send_again(ended[position].packet, ended[position].history_start);
            ended.delete(position);
        end
    endfunction

    // Count the packets that left the source from the start of the credit reset up to its cut.
    // The reset starts at most a stat_clk cycle ahead of its first framing word, and lanes take up
    // to 10 clk_core cycles to reach the decoder.
    function automatic void count_risk_ends();
        realtime since;
        int count;
        since = run_first_time - 8.0 * core_period_ns - 10.0 * core_period_ns;
        count = 0;
        foreach (delivered[position]) begin
            if (delivered[position].time_ns < since) continue;
            count++;
            foreach (expected_frames[later]) begin
                if (expected_frames[later].id == delivered[position].id) expected_frames[later].at_risk = 1;
            end
        end
        ended_before_cut += count;
    endfunction

    // Take a credit reset on the third framing word in a row: discard all credit, load the own
    // settings, stop driving at once and drop every open packet, to be sent again from its SOP
    function automatic void take_credit_reset();
        int first;
        grants.delete();
        for (int index = 0; index < QUEUES; index++) begin
            credit[index] = 0;
            keep_block[index] = 0;
        end
        load_settings();
        dip2_hold = 0;
        dip2_recovery = 0;
        source_resets++;
        truncate_lanes();

        // End the burst on the wire without an EOP of the dropped packet
        if (wire_burst) begin
            pending_eops = wire_lanes > 0 ? 2'b01 : 2'b00;
            push_control({1'b0, pending_eops, 13'h0000}, ORIGIN_CUT, 0);
            pending_eops = 2'b00;
        end

        for (int index = QUEUES - 1; index >= 0; index--) begin
            restart_open[index] = 0;
            if (!is_open[index]) continue;
            send_again(current[index], config_open_start);
            is_open[index] = 0;
            open_packets--;
            first_pending[index] = 0;
            last_pending[index] = 0;
        end

        // Queue the unreplied commands as one packet ahead of the other address 255 packets
        first = first_waiting(CONFIG_INDEX);
        if (config_resend.size() > 0 && (first < 0 || !waiting_packets[first].resend)) begin
            packet_t packet;
            packet.id = next_packet_id++;
            packet.index = CONFIG_INDEX;
            packet.address = 255;
            packet.length = 0;
            packet.stop_bytes = 0;
            packet.kind = KIND_CONFIG;
            packet.ignore_credit = 0;
            packet.resend = 1;
            waiting_packets.push_front(packet);
        end
    endfunction

    // Block model
    // The functions below follow every driven lane as the decoder and packer treat it, to know
    // which packets leave, which are closed as errored and which are lost.

    function automatic void clear_model();
        model_sync = 0;
        good_run = 0;
        bad_run = 0;
        model_idle = 1;
        after_fault = 0;
        burst_open = 0;
        delivered.delete();
        packet_info.delete();
        sop_lanes.delete();
        for (int index = 0; index < QUEUES; index++) dut_open[index] = 0;
    endfunction

    // Count a packet that the block closes as errored. The test counts the ends of its own
    // errored kinds, and closes that depend on timing or on the cut rule give a range.
    function automatic void close_packet(int index, bit own_end, bit uncertain);
        int kind;
        int id;
        id = dut_open[index];
        if (id == 0) return;
        dut_open[index] = 0;
        kind = packet_info.exists(id) ? packet_info[id].kind : KIND_NORMAL;
        if (own_end && (kind == KIND_ABORT || kind == KIND_RESTART || kind == KIND_ODD_BURST)) return;
        if (index < CHANNELS && !uncertain && (kind == KIND_NORMAL || kind == KIND_EXCESS || kind == KIND_PROBE)) begin
            reset_must_close++;
        end else begin
            reset_may_close++;
        end
    endfunction

    // Close every open packet, with a range for those whose first lane was driven within the window
    function automatic void close_all(realtime window_ns);
        for (int index = 0; index < QUEUES; index++) close_packet(index, 0, dut_open_time[index] > $realtime - window_ns);
        burst_open = 0;
        after_fault = 0;
    endfunction

    // Packets that left within the window may have been closed instead
    function automatic void doubt_delivered(realtime window_ns);
        foreach (delivered[position]) begin
            if (delivered[position].time_ns > $realtime - window_ns) begin
                mark_frame_lost(delivered[position].id);
                reset_may_close++;
            end
        end
    endfunction

    // The input FIFO and the decoder hold the last lanes driven ahead of a link reset
    function automatic void take_link_reset();
        realtime window_ns;
        window_ns = (DROP_WINDOW_LANES / 4) * spi_period_ns;
        doubt_delivered(window_ns);
        close_all(window_ns);
        model_sync = 0;
        model_down = 1;
        good_run = 0;
        bad_run = 0;
        model_idle = 1;
        fault_lane = lanes_driven;
        fault_name = "link reset";
    endfunction

    // The drop that follows a run ends 9 clk_core cycles after its last framing word, and the
    // one word dropped there closes every open packet. Lanes driven within about three stat_clk
    // cycles of the first status after the run can fall on either side of it.
    function automatic void take_drop_end();
        realtime window_ns;
        window_ns = 12.0 * core_period_ns + spi_period_ns;
        if (packet_lane_time > $realtime - window_ns) doubt_delivered(window_ns);
        if (model_sync) close_all(window_ns);
    endfunction

    // Judge the EOP that the source sent for a packet
    function automatic void judge_end(int id, int delivered_id);
        packet_t packet;
        if (id == 0 || id == delivered_id || !packet_info.exists(id)) return;
        packet = packet_info[id];
        if (packet.index >= CHANNELS) return;
        if (fault_lane < sop_lanes[id]) begin
            fail($sformatf("packet %0d on channel %0d ended before the source's cut and is lost, with no DIP-4 error, loss of sync or link reset before it",
                id, packet.index));
        end
        remove_frame(id);
        packets_lost++;
        note($sformatf("packet %0d on channel %0d, ended after the %s closed it, is lost", id, packet.index, fault_name));
    endfunction

    // Follow one driven word lane by lane. Data lanes ahead of a control word with a wrong
    // DIP-4 in the same word are covered by its check and dropped.
    function automatic void follow_word(lane_t word_lanes[4], longint first_lane);
        bit covered[4];
        bit wrong_after;
        wrong_after = 0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (word_lanes[lane].control) wrong_after = model_sync && word_lanes[lane].wrong;
            else covered[lane] = wrong_after;
        end
        for (int lane = 0; lane < 4; lane++) follow_lane(word_lanes[lane], covered[lane], first_lane + lane);
    endfunction

    function automatic void follow_lane(lane_t entry, bit covered, longint lane_index);
        int delivered_id;
        delivered_id = 0;
        if (entry.packet != 0 || (entry.control && entry.word[14:13] != 2'b00)) packet_lane_time = $realtime;
        if (!model_sync) fault_lane = lane_index;
        if (entry.control) begin
            model_control(entry, lane_index, delivered_id);

            // Compare with what the source sent
            if (wire_burst && entry.word[14]) judge_end(wire_packet, delivered_id);
            wire_burst = entry.word[15];
            wire_packet = entry.packet;
            wire_lanes = 0;
        end else begin
            model_data(entry, covered);
            if (wire_burst) wire_lanes++;
        end
        wire_control = entry.control;
        wire_code = entry.code;
    endfunction

    function automatic void model_control(lane_t entry, longint lane_index, output int delivered_id);
        int index;
        delivered_t record;
        delivered_id = 0;
        model_idle = !entry.word[15];

        // Count towards sync. The eighth good word already acts in sync.
        if (!model_sync) begin
            if (entry.wrong) begin
                good_run = 0;
                return;
            end
            good_run++;
            if (good_run < 8) return;
            model_sync = 1;
            good_run = 0;
            bad_run = 0;
            burst_open = 0;
            after_fault = 0;
        end

        // A wrong DIP-4 in sync ends the burst as an abort; the fourth in a row loses sync. The
        // word that answers a DIP-2 error must close nothing, so it explains no loss.
        if (entry.wrong) begin
            bad_run++;
            if (entry.origin != ORIGIN_RECOVERY) fault_lane = lane_index;
            if (bad_run == 4) begin
                fault_name = "loss of sync";
                close_all(0.0);
                model_sync = 0;
                bad_run = 0;
                return;
            end
            fault_name = "DIP-4 error";
            if (burst_open) close_packet(burst_index, 0, 0);
            burst_open = 0;
            after_fault = 1;
            return;
        end
        bad_run = 0;
        after_fault = 0;

        // End the burst
        if (burst_open) begin
            index = burst_index;
            case (entry.word[14:13])
                2'b01: close_packet(index, entry.origin != ORIGIN_CUT, 0);
                2'b00: if (dut_lanes[index] % 8 != 0) close_packet(index, entry.origin != ORIGIN_CUT, 0);
                default: begin
                    if (burst_lanes == 0) begin
                        close_packet(index, 1, 0);
                    end else if (dut_open[index] != 0) begin
                        delivered_id = dut_open[index];
                        dut_open[index] = 0;
                        record.id = delivered_id;
                        record.time_ns = $realtime;
                        delivered.push_back(record);
                        if (delivered.size() > 64) void'(delivered.pop_front());
                    end
                end
            endcase
        end
        burst_open = 0;

        // Open a burst to a served address
        if (entry.word[15]) begin
            index = index_of_address(entry.word[11:4]);
            if (index != UNSERVED_INDEX) begin
                burst_open = 1;
                burst_index = index;
                burst_packet = entry.packet;
                burst_sop = entry.word[12];
                burst_lanes = 0;
            end
        end
    endfunction

    function automatic void model_data(lane_t entry, bit covered);
        if (model_idle && entry.word == 16'hF000) return;
        if (!model_sync) return;
        if (after_fault) begin
            close_all(0.0);
            return;
        end
        if (covered || !burst_open) return;
        if (burst_sop) begin
            close_packet(burst_index, 1, 0);
            dut_open[burst_index] = burst_packet;
            dut_open_time[burst_index] = $realtime;
            dut_lanes[burst_index] = 0;
            burst_sop = 0;
        end
        burst_lanes++;
        if (dut_open[burst_index] != 0) dut_lanes[burst_index]++;
    endfunction

    // Time the first and last lane of each burst as it leaves
    function automatic void time_bursts(longint first_lane);
        for (int index = 0; index < QUEUES; index++) begin
            if (first_pending[index] && burst_first_lane[index] < first_lane + 4) begin
                first_pending[index] = 0;
                first_time[index] = $realtime;
                if (window_open && status_seen[index]) begin
                    trip_source_ns += $realtime - status_time[index];
                    trip_source_count++;
                end
                status_seen[index] = 0;
            end
            if (last_pending[index] && burst_last_lane[index] < first_lane + 4) begin
                last_pending[index] = 0;
                last_time[index] = $realtime;
                burst_seen[index] = 1;
                if (window_open && index < CHANNELS) begin
                    trip_burst_ns += $realtime - first_time[index];
                    trip_burst_count++;
                end
            end
        end
    endfunction

    // Time a grant from the last lane of the burst before it
    function automatic void time_status(int index, logic [1:0] status);
        if (index >= CHANNELS) return;
        if (status == 2'b10) begin
            if (window_open && burst_seen[index] && !last_pending[index]) trip_satisfied++;
            return;
        end
        if (window_open && burst_seen[index] && !last_pending[index]) begin
            trip_block_ns += $realtime - last_time[index];
            trip_block_count++;
        end
        burst_seen[index] = 0;
        status_seen[index] = 1;
        status_time[index] = $realtime;
    endfunction

    function automatic int frame_statuses();
        return cal_length * cal_repeat;
    endfunction

    function automatic int address_at(int position);
        return calendar[position % cal_length];
    endfunction

    function automatic bit frames_stored(int channel);
        foreach (expected_frames[position]) begin
            if (expected_frames[position].channel == channel) return 1;
        end
        return 0;
    endfunction

    // Fail when a channel with work, no credit and no stored frame, so with room in its region,
    // reads Satisfied for 10 passes
    function automatic void watch_stuck(int index, logic [1:0] status);
        real limit_ns;
        if (index >= CHANNELS) return;
        if (status != 2'b10 || credit[index] > 0 || !has_work(index) || frames_stored(index) || map_ready_mode != 0 ||
            stat_en_off || source_hold || source_late || !limit_allows_all()) begin
            stuck_since_time[index] = -1.0;
            return;
        end
        limit_ns = 10.0 * 4.0 * core_period_ns * (frame_statuses() + 2);
        if (stuck_since_time[index] < 0.0) stuck_since_time[index] = $realtime;
        if ($realtime - stuck_since_time[index] > limit_ns) begin
            fail($sformatf("channel %0d Satisfied for 10 passes with work, no credit and room, queue:credit last status:%s",
                index, waiting_queues()));
        end
    endfunction

    // Hand a status to the credit pipeline
    function automatic void take_status(int position, logic [1:0] status);
        grant_t grant;
        int address;
        address = address_at(position);
        if (address >= CHANNELS && address != 255) begin
            if (status != 2'b10) fail($sformatf("status %b for unserved address %0d", status, address));
            return;
        end
        if (vectors_mode) return;
        watch_stuck(index_of_address(address), status);
        time_status(index_of_address(address), status);
        grant.apply_cycle = spi_cycle + source_latency;
        grant.index = index_of_address(address);
        grant.status = status;
        grants.push_back(grant);
    endfunction

    function automatic logic [1:0] dip2_of(int count);
        logic [1:0] code;
        code = 2'b00;
        for (int position = 0; position < count; position++) begin
            code = {code[0], code[1]} ^ frame_words[position];
        end
        return ~code;
    endfunction

    // Check a finished frame. After a pass with a DIP-2 error the source sends one control word
    // with a wrong DIP-4, which makes the block start a credit reset.
    function automatic void finish_frame();
        int size;
        int statuses;
        bit whole;
        logic [1:0] dip2_word;
        statuses = frame_statuses();
        size = frame_words.size();

        // Find the DIP-2 word. A DIP-2 word of 11 reads as framing and ends the frame, so a frame
        // of exactly the statuses is a whole pass, unless a credit reset may have cut it.
        whole = size == statuses + 1 || (size == statuses && (status_flips > 0 || (!status_loss_allowed && events_pending == 0)));
        dip2_word = size > statuses ? frame_words[statuses] : 2'b11;
        if (whole && dip2_of(statuses) != dip2_word) begin
            if (status_flips == 0) fail($sformatf("status frame of %0d statuses has a wrong DIP-2", statuses));
            status_flips--;
            note("source: status pass with a DIP-2 error, sending a control word with a wrong DIP-4");
            dip2_recovery = 1;
            dip2_hold = 1;
            status_up = 0;
            checked = 0;
            return;
        end
        if (!(size == statuses + 1 || (size == statuses && dip2_of(statuses) == 2'b11))) begin
            if (!status_loss_allowed && events_pending == 0) fail($sformatf("status frame of %0d words, expected %0d statuses and DIP-2", size, statuses));
            status_up = 0;
            checked = 0;
            return;
        end
        if (!checked) begin
            for (int position = 0; position < statuses; position++) take_status(position, frame_words[position]);
        end
        checked = 1;
        status_up = 1;
        status_frames++;
    endfunction

    // Receive the FIFO status frames
    always @(negedge stat_clk) begin
        if (outputs_judged) receive_status(stat_data);
    end

    function automatic void receive_status(logic [1:0] word);
        int position;

        // Misread one Starving status of a channel, so that its pass fails DIP-2
        position = in_frame ? frame_words.size() : 0;
        if (status_flip_request && word == 2'b00 && (in_frame || framing_run > 0) && position < frame_statuses() &&
            address_at(position) < CHANNELS) begin
            status_flip_request = 0;
            status_flips++;
            word = 2'b10;
            note($sformatf("source: Starving of channel %0d read as Satisfied", address_at(position)));
        end
        if (word == 2'b11) begin
            if (in_frame) finish_frame();
            in_frame = 0;
            if (framing_run == 0) run_first_time = $realtime;
            framing_run++;
            if (framing_run == 3) begin
                if (!status_loss_allowed && events_pending == 0 && !vectors_mode) fail("status port sends framing with no credit reset event");
                status_up = 0;
                checked = 0;
                count_risk_ends();
                take_credit_reset();
            end
        end else begin
            if (framing_run >= 3) take_drop_end();
            if (!in_frame && framing_run == 0) begin
                if (!status_loss_allowed) fail("status word outside a frame");
            end else begin
                if (!in_frame) frame_words.delete();
                in_frame = 1;
                frame_words.push_back(word);
                if (checked && frame_words.size() <= frame_statuses()) begin
                    take_status(frame_words.size() - 1, word);
                end
            end
            framing_run = 0;
        end
    endfunction

endmodule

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

    // Lanes waiting to go out: bit 18 marks a control word with a wrong DIP-4 on purpose,
    // bit 17 a wait for credit, bit 16 a control word
    logic [18:0] lanes[$];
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

    // Packets whose EOP was planned, kept until no credit reset can lose them
    ended_t      ended[$];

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
        end
        for (int channel = 0; channel < CHANNELS; channel++) stuck_since_time[channel] = -1.0;
    end

    // Queue one control word with its DIP-4
    function automatic void push_control(logic [15:0] word, bit corrupt, bit waiting);
        logic [15:0] code;
        bit wrong;
        if (corrupt_controls > 0) begin
            corrupt = 1;
            corrupt_controls--;
        end
        code = dip4_step(dip_code, {word[15:4], 4'hF});
        word[3:0] = dip4_fold(code);
        if (corrupt) word[3:0] = ~word[3:0];
        wrong = corrupt || dip_wrong_next;
        dip_wrong_next = 0;
        lanes.push_back({wrong, waiting, 1'b1, word});
        dip_code = 16'h0000;
        last_was_control = 1;
        lane_count++;
    endfunction

    function automatic void push_data(logic [15:0] word);
        lanes.push_back({3'b000, word});
        dip_code = dip4_step(dip_code, word);
        last_was_control = 0;
        lane_count++;
    endfunction

    function automatic void push_idle(bit waiting);
        bit corrupt;
        corrupt = 0;
        if (corrupt_requests > 0 && last_was_control && pending_eops == 2'b00 &&
            (corrupt_lane < 0 || lanes.size() % 4 == corrupt_lane)) begin
            corrupt_lane = -1;
            corrupt = 1;
            corrupt_requests--;
            corrupted_words++;
        end
        push_control({1'b0, pending_eops, 13'h0000}, corrupt, waiting);
        pending_eops = 2'b00;
    endfunction

    // Queue data lanes between idle control words, outside any burst
    // Each lane is followed by two control words, so the four lanes fall in every lane position.
    function automatic void push_stray(bit covered);
        push_idle(0);
        for (int position = 0; position < 4; position++) begin
            if (covered) begin
                push_data(16'h1234);
            end else begin
                lanes.push_back({3'b000, 16'h1234});
                lane_count++;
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
            for (int lane = 0; lane < 10; lane++) push_control(16'h0FFF, 0, 0);
            for (int lane = 0; lane < 10; lane++) begin
                lanes.push_back({3'b000, 16'hF000});
                lane_count++;
            end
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
        push_control({1'b1, pending_eops, start, packet.address[7:0], 4'h0}, 0, 0);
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
            push_data({first, second});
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
        if (index <= CONFIG_INDEX && packet.kind != KIND_PROBE) begin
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
             packet.kind == KIND_FLOOD) && index < CHANNELS) begin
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
        spi_cycle++;

        // Lose the lanes on the wire while a reset holds the block
        if (core_reset_active || link_reset_active) begin
            lanes.delete();
            for (int index = 0; index < QUEUES; index++) begin
                first_pending[index] = 0;
                last_pending[index] = 0;
                status_seen[index] = 0;
                burst_seen[index] = 0;
            end
            dip_code = 16'h0000;
            dip_wrong_next = 0;
            pending_eops = 2'b00;
            last_was_control = 1;
            train_request = 1;
        end

        // Forget every packet and credit in core reset
        if (core_reset_active) begin
            grants.delete();
            ended.delete();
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
        dut_open_packets = 0;
        for (int index = 0; index < CHANNELS; index++) dut_open_packets += (is_open[index] || restart_open[index]) ? 1 : 0;
        waiting = 0;
        first_lane = lane_count - lanes.size();
        for (int lane = 0; lane < 4; lane++) begin
            logic [18:0] entry;
            entry = lanes[0];
            lanes.delete(0);
            data[63 - 16 * lane -: 16] = entry[15:0];
            control[3 - lane] = entry[16];
            if (entry[17]) waiting = 1;

            // Report a wrong DIP-4 sent on purpose. The block sees it after the FIFO and decoder,
            // within the 9 clk_core cycles that cover the input latency.
            if (entry[18] && !core_reset_active && !link_reset_active) begin
                note_event(EVENT_DIP4, first_lane + lane - DROP_WINDOW_LANES, first_lane + lane + 1,
                    $realtime + 1.0 * spi_period_ns, $realtime + 1.0 * spi_period_ns + 10.0 * core_period_ns);
            end
        end
        lanes_driven = first_lane + 4;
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
        time_bursts(first_lane);
        prune_ended();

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

    // Forget ended packets that have left and are older than any drop window
    function automatic void prune_ended();
        while (ended.size() > 0 && ended[0].eop_lane < lanes_driven - 4 * DROP_WINDOW_LANES &&
               (events_pending == 0 || ended[0].eop_lane < event_lane_low)) ended.delete(0);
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

    // Count a packet that the block may have opened and the credit reset then closes
    function automatic void count_close(longint sop_lane, longint low_lane, longint edge_lane);
        if (sop_lane < low_lane) reset_must_close++;
        else if (sop_lane < edge_lane) reset_may_close++;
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

    // Take a credit reset on the third framing word in a row: discard all credit, load the own
    // settings, and send again every packet that the block can have lost
    function automatic void take_credit_reset();
        longint edge_lane;
        longint low_lane;
        int     first;
        grants.delete();
        for (int index = 0; index < QUEUES; index++) begin
            credit[index] = 0;
            keep_block[index] = 0;
        end
        load_settings();
        dip2_hold = 0;
        source_resets++;
        edge_lane = (events_pending > 0 && event_lane < lanes_driven) ? event_lane : lanes_driven;
        low_lane = (events_pending > 0) ? event_lane_low : edge_lane - DROP_WINDOW_LANES;

        // Sort the ended packets by their EOP: ahead of the window they were stored, in the
        // window they may be lost, after the event they are lost, and still queued they go again
        for (int position = 0; position < ended.size(); position++) begin
            ended_t record;
            record = ended[position];
            if (record.eop_lane < low_lane) continue;
            if (record.packet.index == CONFIG_INDEX) begin
                send_again(record.packet, record.history_start);
                reset_may_close++;
                continue;
            end
            if (record.eop_lane >= lanes_driven) begin
                remove_frame(record.packet.id);
                count_close(record.sop_lane, low_lane, edge_lane);
                send_again(record.packet, 0);
                packets_sent--;
                completed[record.packet.index]--;
            end else if (record.eop_lane >= edge_lane) begin
                remove_frame(record.packet.id);
                count_close(record.sop_lane, low_lane, edge_lane);
            end else begin
                mark_frame_lost(record.packet.id);
                reset_may_close++;
            end
        end
        ended.delete();

        // Send open packets again from their SOP
        for (int index = QUEUES - 1; index >= 0; index--) begin
            restart_open[index] = 0;
            if (!is_open[index]) continue;
            if (index < CHANNELS) count_close(last_sop[index], low_lane, edge_lane);
            else reset_may_close++;
            send_again(current[index], config_open_start);
            is_open[index] = 0;
            open_packets--;
            first_pending[index] = 0;
            last_pending[index] = 0;
        end
        pending_eops = 2'b00;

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
            corrupt_controls = 1;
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
            framing_run++;
            if (framing_run == 3) begin
                if (!status_loss_allowed && events_pending == 0 && !vectors_mode) fail("status port sends framing with no credit reset event");
                status_up = 0;
                checked = 0;
                take_credit_reset();
            end
        end else begin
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

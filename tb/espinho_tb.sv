// Espinho-SPI4 top-level testbench

`timescale 1ns/1ps

module espinho_tb;

    import espinho_tb_pkg::*;

    // Register addresses
    localparam int REG_ID = 'h000;
    localparam int REG_STATUS = 'h004;
    localparam int REG_CONTROL = 'h008;
    localparam int REG_UPI = 'h00C;
    localparam int REG_MAXBURST1 = 'h010;
    localparam int REG_MAXBURST2 = 'h014;
    localparam int REG_GRANT_LIMIT = 'h018;
    localparam int REG_CAL_LEN = 'h020;
    localparam int REG_CAL_M = 'h024;
    localparam int REG_CALENDAR = 'h100;
    localparam int REG_DIP4_ERRORS = 'h200;
    localparam int REG_SYNC_LOSSES = 'h204;
    localparam int REG_BAD_ADDRESS = 'h208;
    localparam int REG_CUT_PACKETS = 'h20C;
    localparam int REG_ERRORED_PACKETS = 'h210;
    localparam int REG_CREDIT_OVERRUN = 'h214;
    localparam int REG_CFG_DROPPED = 'h218;
    localparam int REG_FRAMES_SENT = 'h21C;

    // Least input rates with one and four channels in the calendar
    localparam int RATE_ONE_MBPS = 2120;
    localparam int RATE_FOUR_MBPS = 7200;

    // Least input rate of the workload's traffic with every channel in the calendar
    localparam int RATE_FULL_MBPS = 9950;

    real         period_ns = 6.0;
    logic        clk_core = 1'b0;
    logic        clk_spi = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_spi_n = 1'b0;

    logic [63:0] spi_data;
    logic [3:0]  spi_ctl;
    logic        spi_valid;
    logic [63:0] source_data;
    logic [3:0]  source_ctl;
    logic        source_valid;
    logic [63:0] vector_data = 64'h0;
    logic [3:0]  vector_ctl = 4'h0;
    logic        vector_valid = 1'b0;
    logic [63:0] map_data;
    logic        map_valid;
    logic        map_ready;
    logic        stat_clk;
    logic [1:0]  stat_data;
    logic        rpl_clk;
    logic [31:0] rpl_data;
    logic        rpl_valid;
    logic        rpl_ready;
    logic [7:0]  scan_out;

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_period_ns = period_ns;
        forever begin
            #(period_ns / 2.0) clk_core = ~clk_core;
        end
    end

    initial begin
        #1.37;
        forever begin
            #(spi_period_ns / 2.0) clk_spi = ~clk_spi;
        end
    end

    assign spi_data = vectors_mode ? vector_data : source_data;
    assign spi_ctl = vectors_mode ? vector_ctl : source_ctl;
    assign spi_valid = vectors_mode ? vector_valid : source_valid;

    espinho dut (
        .clk_core  (clk_core),
        .rst_core_n(rst_core_n),
        .clk_spi   (clk_spi),
        .rst_spi_n (rst_spi_n),
        .spi_data  (spi_data),
        .spi_ctl   (spi_ctl),
        .spi_valid (spi_valid),
        .map_data  (map_data),
        .map_valid (map_valid),
        .map_ready (map_ready),
        .stat_clk  (stat_clk),
        .stat_data (stat_data),
        .rpl_clk   (rpl_clk),
        .rpl_data  (rpl_data),
        .rpl_valid (rpl_valid),
        .rpl_ready (rpl_ready),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    spi_source source (
        .clk_spi  (clk_spi),
        .stat_clk (stat_clk),
        .stat_data(stat_data),
        .spi_data (source_data),
        .spi_ctl  (source_ctl),
        .spi_valid(source_valid)
    );

    map_checker mapper (
        .clk_core (clk_core),
        .rst_core_n(rst_core_n),
        .map_data (map_data),
        .map_valid(map_valid),
        .map_ready(map_ready)
    );

    reply_monitor replies (
        .rpl_clk  (rpl_clk),
        .rpl_data (rpl_data),
        .rpl_valid(rpl_valid),
        .rpl_ready(rpl_ready)
    );

    credit_monitor credit_watch (
        .stat_clk (stat_clk),
        .stat_data(stat_data)
    );

    // Core-side checks of the reset and forwarded clocks
    int core_reset_cycles = 0;

    always @(posedge clk_core) begin
        core_cycle++;
    end

    always @(negedge clk_core) begin
        if (outputs_judged && stat_clk !== rpl_clk) fail("stat_clk and rpl_clk differ");
        if (!rst_core_n) core_reset_cycles++;
        else core_reset_cycles = 0;
        if (outputs_judged && core_reset_cycles > 10) begin
            if (rpl_valid) fail("rpl_valid high in core reset");
            if (stat_clk) fail("stat_clk running in core reset");
        end
    end

    realtime stat_rise = 0.0;
    realtime stat_fall = 0.0;
    bit      stat_seen = 0;

    always @(posedge stat_clk) begin
        if (!outputs_judged) stat_seen = 0;
        if (stat_seen && $realtime - stat_fall < 2.0 * period_ns - 0.01) begin
            fail($sformatf("stat_clk low for %0.2f ns", $realtime - stat_fall));
        end
        stat_rise = $realtime;
        stat_seen = outputs_judged;
    end

    always @(negedge stat_clk) begin
        if (stat_seen && ($realtime - stat_rise < 2.0 * period_ns - 0.01 || $realtime - stat_rise > 2.0 * period_ns + 0.01)) begin
            fail($sformatf("stat_clk high for %0.2f ns", $realtime - stat_rise));
        end
        stat_fall = $realtime;
    end

    // Credit held by the source over every address, against GRANT_LIMIT
    int limit_watch = 0;
    int limit_peak = 0;
    bit limit_armed = 0;

    always @(posedge clk_spi) begin
        int held_sum;
        held_sum = 0;
        for (int index = 0; index <= CONFIG_INDEX; index++) held_sum += credit[index];

        // Check only once credit granted under the old limit has been spent
        if (limit_watch > 0 && held_sum <= limit_watch) limit_armed = 1;
        if (limit_armed) begin
            if (held_sum > limit_peak) limit_peak = held_sum;
            if (held_sum > limit_watch) fail($sformatf("the source holds %0d blocks, GRANT_LIMIT is %0d", held_sum, limit_watch));
        end
    end

    // Play tests/cases/vectors_in.hex into the SPI-4.2 port
    logic [71:0] vector_words[16384];
    int          vector_lines = 0;
    bit          vector_playing = 0;
    int          vector_index = 0;

    always @(posedge clk_spi) begin
        if (vector_playing) begin
            if (vector_index < vector_lines) begin
                vector_valid <= #(INPUT_DELAY_NS) vector_words[vector_index][68];
                vector_ctl <= #(INPUT_DELAY_NS) vector_words[vector_index][67:64];
                vector_data <= #(INPUT_DELAY_NS) vector_words[vector_index][63:0];
                vector_index++;
            end else begin
                vector_valid <= #(INPUT_DELAY_NS) 1'b0;
            end
        end
    end

    // Register model
    int model[int];
    int next_tag = 1;
    int expected_dip4 = 0;
    int expected_sync_losses = 0;
    int expected_bad_address = 0;
    int expected_errored = 0;
    int errored_slack = 0;
    int expected_dropped = 0;
    int overrun_low = 0;
    int overrun_high = 0;
    byte unsigned batch_bytes[$];
    reply_t batch_replies[$];

    function automatic void reset_model();
        model.delete();
        model[REG_ID] = 32'h45535034;
        model[REG_STATUS] = 1;
        model[REG_CONTROL] = 1;
        model[REG_UPI] = 1;
        model[REG_MAXBURST1] = 3;
        model[REG_MAXBURST2] = 2;
        model[REG_GRANT_LIMIT] = 64;
        model[REG_CAL_LEN] = CHANNELS + 1;
        model[REG_CAL_M] = 1;
        for (int entry = 0; entry < 64; entry++) begin
            model[REG_CALENDAR + 4 * entry] = (entry < CHANNELS) ? entry : ((entry == CHANNELS) ? 255 : 0);
        end
        for (int address = REG_DIP4_ERRORS; address <= REG_FRAMES_SENT; address += 4) model[address] = 0;
        expected_dip4 = 0;
        expected_sync_losses = 0;
        expected_bad_address = 0;
        expected_errored = 0;
        errored_slack = 0;
        expected_dropped = 0;
        overrun_low = 0;
        overrun_high = 0;
        fcs_enabled = 0;
        upi_value = 1;
        frames_seen = 0;
        frames_started = 0;
        frames_cut = 0;
        default_calendar();
    endfunction

    function automatic int field_mask(int address);
        case (address)
            REG_CONTROL: return 'h3;
            REG_UPI: return 'hFF;
            REG_MAXBURST1, REG_MAXBURST2, REG_GRANT_LIMIT, REG_CAL_LEN: return 'h7F;
            REG_CAL_M: return 'hF;
            default: return (address >= REG_CALENDAR && address < REG_CALENDAR + 256) ? 'hFF : 0;
        endcase
    endfunction

    function automatic void add_command(int opcode, int address, int value, int result, bit check_data, int expected);
        reply_t reply;
        reply.tag = next_tag;
        reply.address = address;
        reply.result = result;
        reply.check_data = check_data;
        reply.data = expected;
        batch_replies.push_back(reply);
        batch_bytes.push_back(opcode[7:0]);
        batch_bytes.push_back(next_tag[7:0]);
        batch_bytes.push_back(address[15:8]);
        batch_bytes.push_back(address[7:0]);
        for (int shift = 24; shift >= 0; shift -= 8) batch_bytes.push_back(value[shift +: 8]);
        next_tag = (next_tag + 1) % 256;
    endfunction

    // Queue a write, expecting the register's value after it
    function automatic void queue_write(int address, int value);
        int mask;
        mask = field_mask(address);
        if (mask != 0) begin
            model[address] = value & mask;
            add_command(1, address, value, 0, 1, model[address]);
        end else if (model.exists(address)) begin
            add_command(1, address, value, 0, address < REG_DIP4_ERRORS, model[address]);
        end else begin
            add_command(1, address, value, 2, 0, 0);
        end
    endfunction

    function automatic void queue_read(int address);
        if (model.exists(address)) add_command(2, address, 0, 0, address < REG_DIP4_ERRORS || address > REG_FRAMES_SENT, model[address]);
        else add_command(2, address, 0, 2, 0, 0);
    endfunction

    function automatic void queue_expect(int address, int value);
        add_command(2, address, 0, 0, 1, value);
    endfunction

    // Send the queued commands as one packet on address 255
    function automatic void send_batch(int extra_bytes = 0, bit ignore_credit = 0, int kept = 1000);
        packet_t packet;
        foreach (batch_replies[position]) begin
            if (position < kept) expected_replies.push_back(batch_replies[position]);
        end
        for (int position = 0; position < extra_bytes; position++) batch_bytes.push_back(8'hA5);
        foreach (batch_bytes[position]) config_bytes.push_back(batch_bytes[position]);
        packet.id = next_packet_id++;
        packet.index = CONFIG_INDEX;
        packet.address = 255;
        packet.length = batch_bytes.size();
        packet.stop_bytes = batch_bytes.size();
        packet.kind = KIND_CONFIG;
        packet.ignore_credit = ignore_credit;
        waiting_packets.push_back(packet);
        batch_bytes.delete();
        batch_replies.delete();
    endfunction

    task automatic wait_replies(int limit_ns = 20000);
        realtime start;
        start = $realtime;
        while (expected_replies.size() > 0) begin
            @(posedge clk_core);
            if ($realtime - start > limit_ns) fail($sformatf("%0d replies missing", expected_replies.size()));
        end
    endtask

    task automatic configure();
        send_batch();
        wait_replies();
    endtask

    // Read every counter and compare with what the run caused
    task automatic check_counters();
        int overrun_tag;
        int frames_tag;
        int frames_low;
        int errored_tag;

        // Add the packets that credit resets closed, as the source counted them
        expected_errored += reset_must_close;
        errored_slack += reset_may_close;
        reset_must_close = 0;
        reset_may_close = 0;
        queue_expect(REG_DIP4_ERRORS, expected_dip4 & 'hFFFF);
        queue_expect(REG_SYNC_LOSSES, expected_sync_losses & 'hFFFF);
        queue_expect(REG_BAD_ADDRESS, expected_bad_address & 'hFFFF);
        queue_expect(REG_CUT_PACKETS, frames_cut & 'hFFFF);
        errored_tag = next_tag;
        if (errored_slack == 0) queue_expect(REG_ERRORED_PACKETS, expected_errored & 'hFFFF);
        else queue_read(REG_ERRORED_PACKETS);
        overrun_tag = next_tag;
        queue_read(REG_CREDIT_OVERRUN);
        queue_expect(REG_CFG_DROPPED, expected_dropped & 'hFFFF);
        frames_tag = next_tag;
        queue_read(REG_FRAMES_SENT);
        queue_expect(REG_STATUS, 1);
        frames_low = frames_seen;
        configure();
        if (reply_values[overrun_tag] < overrun_low || reply_values[overrun_tag] > overrun_high) begin
            fail($sformatf("CREDIT_OVERRUN %0d, expected %0d to %0d", reply_values[overrun_tag], overrun_low, overrun_high));
        end

        // Settle a count that a reset left open to a range
        if (errored_slack > 0) begin
            if (reply_values[errored_tag] < expected_errored || reply_values[errored_tag] > expected_errored + errored_slack) begin
                fail($sformatf("ERRORED_PACKETS %0d, expected %0d to %0d", reply_values[errored_tag], expected_errored,
                    expected_errored + errored_slack));
            end
            expected_errored = reply_values[errored_tag];
            errored_slack = 0;
        end

        // Allow for a frame started but not yet delivered when the read executed
        if (reply_values[frames_tag] < (frames_low & 'hFFFF) || reply_values[frames_tag] > (frames_started & 'hFFFF)) begin
            fail($sformatf("FRAMES_SENT %0d, expected %0d to %0d", reply_values[frames_tag], frames_low, frames_started));
        end
        note($sformatf("counters checked, %0d frames", frames_seen));
    endtask

    // Wait for the link and the first grants
    task automatic wait_link(int limit_ns = 20000);
        realtime start;
        start = $realtime;
        while (!status_up) begin
            @(posedge clk_core);
            if ($realtime - start > limit_ns) fail("status frames did not start");
        end
    endtask

    task automatic wait_full_credit(int limit_ns = 20000);
        realtime start;
        bit full;
        start = $realtime;
        full = 0;
        while (!full) begin
            @(posedge clk_core);
            full = status_up;
            for (int entry = 0; entry < cal_length; entry++) begin
                if (calendar[entry] < CHANNELS && credit[calendar[entry]] != max_burst1) full = 0;
            end
            if ($realtime - start > limit_ns) fail("channels did not receive their first grants");
        end
    endtask

    task automatic wait_credit(int channel, int blocks, int limit_ns = 20000);
        realtime start;
        start = $realtime;
        while (credit[channel] != blocks) begin
            @(posedge clk_spi);
            if ($realtime - start > limit_ns) fail($sformatf("channel %0d holds %0d blocks, expected %0d", channel, credit[channel], blocks));
        end
    endtask

    task automatic wait_ns(real time_ns);
        #(time_ns);
    endtask

    // Wait until every packet has been sent and every frame has arrived
    task automatic drain(int limit_ns = 30000);
        realtime start;
        start = $realtime;
        while (queued_packets() > 0 || open_packets > 0 || expected_frames.size() > 0 || expected_replies.size() > 0 ||
               frames_started != frames_seen) begin
            @(posedge clk_core);
            if ($realtime - start > limit_ns) begin
                fail($sformatf("%0d packets not sent, %0d frames missing, next expected on channel %0d%s",
                    queued_packets() + open_packets, expected_frames.size(),
                    expected_frames.size() > 0 ? expected_frames[0].channel : -1,
                    (expected_frames.size() > 0 && expected_frames[0].at_risk) ?
                        $sformatf(" (packet %0d, which ended after a credit reset started and before the source's cut)", expected_frames[0].id) : ""));
            end
        end
        wait_ns(1000);
    endtask

    task automatic quiesce();
        source_hold = 1;
        while (quiet_cycles < 24) @(posedge clk_spi);
    endtask

    task automatic reset_both();
        core_reset_active = 1;
        link_reset_active = 1;
        outputs_judged = 0;
        rst_core_n = 1'b0;
        rst_spi_n = 1'b0;
        repeat (24) @(posedge clk_core);

        // Pulse both resets twice. Registers whose clocks stop in core reset take their reset on
        // the falling edge of the internal reset, and from a random power-up state only a second
        // assertion gives that edge.
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_spi_n = 1'b1;
        repeat (20) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_spi_n = 1'b0;
        repeat (24) @(posedge clk_core);

        reset_model();
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_spi_n = 1'b1;
        core_reset_active = 0;
        link_reset_active = 0;
        outputs_judged = 1;
    endtask

    task automatic start_link();
        status_loss_allowed = 1;
        reset_both();
        wait_link();
        wait_full_credit();
        status_loss_allowed = 0;
        note("link in sync, grants received");
    endtask

    // Send the queued commands, without credit when address 255 has no slot in the calendar
    task automatic send_commands();
        int beyond;
        if (in_calendar(255)) begin
            configure();
            return;
        end
        beyond = blocks_beyond_credit;
        send_batch(0, 1);
        wait_replies();
        overrun_low += blocks_beyond_credit - beyond;
        overrun_high += blocks_beyond_credit - beyond;
    endtask

    // Clear STAT_EN after the queued commands, then wait for the run of framing and two passes
    // in which every channel must read Satisfied
    task automatic clear_stat_en();
        int runs_before;
        realtime start;
        runs_before = runs_seen;
        queue_write(REG_CONTROL, {fcs_enabled, 1'b0});
        note_event(EVENT_STAT_EN, $realtime, $realtime + 1.0e6);
        stat_en_off = 1;
        idle_passes = 0;
        send_commands();

        // The write executed before its reply arrived
        if (events_pending > 0 && event_latest > $realtime) event_latest = $realtime;
        start = $realtime;
        while (runs_seen == runs_before || idle_passes < 2) begin
            @(posedge clk_core);
            if ($realtime - start > 10000) begin
                fail($sformatf("%0d status passes 10 us after STAT_EN cleared, %0d framing words in the last run",
                    idle_passes, runs_seen == runs_before ? credit_watch.framing_words : last_run_words));
            end
        end
        note($sformatf("STAT_EN cleared: run of %0d framing words, then %0d passes with every channel Satisfied",
            last_run_words, idle_passes));
    endtask

    // Set STAT_EN with a command on address 255, granted in the passes while it was 0
    task automatic set_stat_en();
        realtime start;
        int checked_before;
        checked_before = credit_watch.checked_passes;
        stat_en_off = 0;
        queue_write(REG_CONTROL, {fcs_enabled, 1'b1});
        send_commands();
        grant_check_request = limit_allows_all() && map_ready_mode == 0;
        wait_link();
        start = $realtime;
        while (grant_check_request || credit_watch.grant_check) begin
            @(posedge clk_core);
            if ($realtime - start > 5000) fail("no whole status pass 5 us after STAT_EN set");
        end
        note($sformatf("STAT_EN set: %0d whole passes checked for grants since clearing it", credit_watch.checked_passes - checked_before));
    endtask

    // Load new calendar and MaxBurst values on both sides at one credit reset: the queued
    // writes, then STAT_EN cleared and set again
    task automatic apply_settings();
        clear_stat_en();
        set_stat_en();
    endtask

    function automatic void queue_calendar(int entries[17], int repeats);
        for (int entry = 0; entry < CHANNELS; entry++) begin
            queue_write(REG_CALENDAR + 4 * entry, entries[entry]);
            calendar_next[entry] = entries[entry];
        end
        queue_write(REG_CAL_M, repeats);
        cal_repeat_next = repeats;
    endfunction

    // Queue MaxBurst1 and MaxBurst2, optionally as values out of range that must act as burst1 and burst2
    function automatic void queue_bursts(int burst1, int burst2, int written1 = -1, int written2 = -1);
        queue_write(REG_MAXBURST1, written1 < 0 ? burst1 : written1);
        queue_write(REG_MAXBURST2, written2 < 0 ? burst2 : written2);
        max_burst1_next = burst1;
        max_burst2_next = burst2;
    endfunction

    task automatic program_calendar(int entries[17], int repeats);
        note($sformatf("calendar of 16 entries, CAL_M %0d", repeats));
        queue_calendar(entries, repeats);
        apply_settings();
    endtask

    task automatic program_bursts(int burst1, int burst2, int written1 = -1, int written2 = -1);
        note($sformatf("MaxBurst1 %0d, MaxBurst2 %0d", burst1, burst2));
        queue_bursts(burst1, burst2, written1, written2);
        apply_settings();
    endtask

    // Program CAL_LEN, and one calendar entry with it
    task automatic program_length(int written, int length, int entry = -1, int address = 0);
        note($sformatf("CAL_LEN %0d", length));
        if (entry >= 0) begin
            queue_write(REG_CALENDAR + 4 * entry, address);
            calendar_next[entry] = address;
        end
        queue_write(REG_CAL_LEN, written);
        cal_length_next = length;
        apply_settings();
    endtask

    task automatic program_framing(bit fcs, int upi);
        queue_write(REG_CONTROL, {fcs, 1'b1});
        queue_write(REG_UPI, upi);
        configure();
        fcs_enabled = fcs;
        upi_value = upi;
    endtask

    task automatic run_traffic(real time_ns, int min_length, int max_length, int channels = CHANNELS);
        auto_min_length = min_length;
        auto_max_length = max_length;
        auto_channels = channels;
        source_hold = 0;
        auto_traffic = 1;
        wait_ns(time_ns);
        auto_traffic = 0;
    endtask

    // Runs
    task automatic run_workload();
        realtime start;
        int entries[17];
        int lowest;

        // Judge the input rate on the lowest of eight starts, so that no single clock phase decides it
        measure_input_rate(8, lowest);
        start_link();
        program_framing(1, 8'h2A);

        // Repeat the calendar so that a slot missed while blocks are in flight costs 17
        // status words and not 19
        foreach (entries[entry]) entries[entry] = entry;
        program_calendar(entries, 4);
        note("workload: mixed packets of 256 to 1518 bytes");
        auto_min_length = 256;
        auto_max_length = 1518;
        auto_channels = CHANNELS;
        auto_traffic = 1;

        // Measure once every channel has completed several packets, so that the common start
        // of all channels, whose credit the calendar then grants in step, is left out
        start = $realtime;
        while (source.completed[source.slowest_channel()] < 3) begin
            @(posedge clk_spi);
            if ($realtime - start > 60000) begin
                fail($sformatf("channel %0d completed %0d packets in 60 us; queue:credit last status:%s",
                    source.slowest_channel(), source.completed[source.slowest_channel()], source.waiting_queues()));
            end
        end
        note($sformatf("workload: window opens after %0d packets", packets_sent));
        window_open = 1;
        wait_ns(50000);
        window_open = 0;
        auto_traffic = 0;
        drain();
        note($sformatf("input window %0d cycles, %0d waiting for credit", window_cycles, wait_cycles));

        note("workload: back-to-back frames of 1518 bytes");
        map_ready_mode = 2;
        for (int channel = 0; channel < 6; channel++) void'(add_packet(channel * 2, 1518));
        while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        wait_ns(500);
        map_ready_mode = 0;
        drain();
        if (long_frames_seen < 4) fail($sformatf("only %0d frames of 1518 bytes measured", long_frames_seen));
        if (frame_cycles_max > 192) fail($sformatf("a frame of 1518 bytes took %0d cycles from first to last byte", frame_cycles_max));
        check_counters();
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
        $display("FIGURE input_mbps %0d", lowest);
    endtask

    // Program calendar entries, CAL_M and CAL_LEN together
    task automatic program_calendar_length(int entries[17], int written, int length, int repeats);
        for (int entry = 0; entry < written; entry++) begin
            queue_write(REG_CALENDAR + 4 * entry, entries[entry]);
            calendar_next[entry] = entries[entry];
        end
        queue_write(REG_CAL_M, repeats);
        queue_write(REG_CAL_LEN, length);
        cal_length_next = length;
        cal_repeat_next = repeats;
        apply_settings();
    endtask

    // Read the error counters while address 255 has no calendar slot, so that its blocks are beyond credit
    task automatic check_counters_unslotted();
        int overrun_tag;
        int beyond;
        queue_expect(REG_DIP4_ERRORS, expected_dip4 & 'hFFFF);
        queue_expect(REG_CUT_PACKETS, frames_cut & 'hFFFF);
        queue_expect(REG_ERRORED_PACKETS, expected_errored & 'hFFFF);
        overrun_tag = next_tag;
        queue_read(REG_CREDIT_OVERRUN);
        beyond = blocks_beyond_credit;
        send_batch(0, 1);
        wait_replies();
        beyond = blocks_beyond_credit - beyond;
        if (reply_values[overrun_tag] < overrun_low + beyond - 1 || reply_values[overrun_tag] > overrun_high + beyond) begin
            fail($sformatf("CREDIT_OVERRUN %0d, expected %0d to %0d", reply_values[overrun_tag], overrun_low + beyond - 1,
                overrun_high + beyond));
        end
        note($sformatf("counters checked, %0d frames", frames_seen));
    endtask

    // Measure the input rate with traffic on the given channels alone, each in the calendar once
    task automatic run_rate(string label, int count, int channels[4], int least_mbps);
        int entries[17];
        bit chosen[CHANNELS];
        real share;
        int rate;
        realtime start;
        bit done;
        start_link();
        program_framing(1, 8'h2B);
        note($sformatf("%s: CAL_LEN %0d, CAL_M 15", label, count));
        foreach (chosen[channel]) chosen[channel] = 0;
        foreach (entries[entry]) entries[entry] = (entry < count) ? channels[entry] : 0;
        for (int entry = 0; entry < count; entry++) chosen[channels[entry]] = 1;
        program_calendar_length(entries, count, count, 15);
        for (int channel = 0; channel < CHANNELS; channel++) auto_excluded[channel] = !chosen[channel];

        // Open the window once every channel has completed two packets
        note($sformatf("%s: packets of 256 to 1518 bytes", label));
        wait_notes = 0;
        auto_min_length = 256;
        auto_max_length = 1518;
        auto_channels = CHANNELS;
        auto_traffic = 1;
        start = $realtime;
        done = 0;
        while (!done) begin
            @(posedge clk_spi);
            done = 1;
            for (int entry = 0; entry < count; entry++) if (source.completed[channels[entry]] < 2) done = 0;
            if ($realtime - start > 60000) fail($sformatf("%s: channels did not complete two packets in 60 us", label));
        end
        window_open = 1;
        wait_ns(20000);
        window_open = 0;
        auto_traffic = 0;
        drain(40000);
        share = 1.0 - real'(wait_cycles) / real'(window_cycles);
        rate = $rtoi(64.0 * 155.52 * share);
        note($sformatf("%s: input window %0d cycles, %0d waiting for credit", label, window_cycles, wait_cycles));
        note($sformatf("%s: grant round trip %0.1f ns: status to burst %0.1f ns, burst %0.1f ns, last lane to next grant %0.1f ns (%0.1f Satisfied slots)",
            label, trip_source_ns / trip_source_count + trip_burst_ns / trip_burst_count + trip_block_ns / trip_block_count,
            trip_source_ns / trip_source_count, trip_burst_ns / trip_burst_count, trip_block_ns / trip_block_count,
            real'(trip_satisfied) / trip_block_count));

        for (int channel = 0; channel < CHANNELS; channel++) auto_excluded[channel] = 0;
        check_counters_unslotted();
        $display("FIGURE input_mbps_%0d_channels %0d", count, rate);
        if (rate < least_mbps) fail($sformatf("%s: input rate %0d Mb/s, below %0d", label, rate, least_mbps));
    endtask

    // Measure the workload's input rate from several starts. Each start follows a core reset, has
    // its own packet mix and waits a random part of a calendar pass before its traffic. A word
    // counts as full when its four lanes are payload control words or data lanes.
    task automatic measure_input_rate(int starts, output int lowest);
        int entries[17];
        foreach (entries[entry]) entries[entry] = entry;
        lowest = 1 << 30;
        wait_notes = 0;
        for (int start = 0; start < starts; start++) begin
            real share;
            int rate;
            start_link();
            program_framing(1, 8'h2A);
            program_calendar(entries, 4);
            wait_ns($urandom_range(70 * 4) * period_ns);
            note($sformatf("input rate: start %0d of %0d, packets of 256 to 1518 bytes, 10 us of warm-up", start + 1, starts));
            auto_min_length = 256;
            auto_max_length = 1518;
            auto_channels = CHANNELS;
            auto_traffic = 1;
            wait_ns(10000);
            full_cycles = 0;
            full_wait_cycles = 0;
            full_window_cycles = 0;
            full_window_open = 1;
            wait_ns(40000);
            full_window_open = 0;
            auto_traffic = 0;
            share = real'(full_cycles) / real'(full_window_cycles);
            rate = $rtoi(64.0 * 155.52 * share);
            note($sformatf("input rate: start %0d: %0d of %0d clk_spi cycles full, %0d waiting for credit, %0d Mb/s", start + 1,
                full_cycles, full_window_cycles, full_wait_cycles, rate));
            $display("FIGURE input_mbps_start_%0d %0d", start + 1, rate);
            if (rate < lowest) lowest = rate;
            drain(40000);
        end
        $display("FIGURE input_mbps_lowest %0d", lowest);
    endtask

    task automatic run_input_rate();
        int starts;
        int lowest;
        if (!$value$plusargs("starts=%d", starts)) starts = 8;
        measure_input_rate(starts, lowest);
        if (lowest < RATE_FULL_MBPS) fail($sformatf("input rate: lowest of %0d starts %0d Mb/s, below %0d", starts, lowest, RATE_FULL_MBPS));
    endtask

    task automatic run_stalls();
        int hold_offset;
        longint backlog_cycle;
        start_link();
        program_framing(0, 8'h10);

        // Stop the mapper early in a long frame while more long frames wait
        note("stalls: map_ready low for 250 cycles inside a frame of 1518 bytes");
        for (int channel = 0; channel < 4; channel++) void'(add_packet(channel * 4 + 1, 1518));
        while (frame_length_open != 1518 || frame_offset_open < 40) @(posedge clk_core);
        hold_offset = frame_offset_open;
        map_ready_mode = 2;
        repeat (250) @(posedge clk_core);
        map_ready_mode = 0;
        note($sformatf("stalls: map_ready released, the frame was held at byte %0d", hold_offset));
        drain();
        check_counters();

        note("stalls: random map_ready");
        map_ready_mode = 1;
        map_ready_percent = 40;
        run_traffic(3000, 1, 1936);
        note("stalls: map_ready low for 3 us");
        map_ready_mode = 2;
        run_traffic(3000, 1, 600);
        map_ready_mode = 1;
        map_ready_percent = 70;
        drain();
        map_ready_mode = 0;
        check_counters();

        // Errored packets leave nothing on the mapper port, so stored frames around them must
        // still follow each other without idle frames
        note("stalls: errored packets between frames held behind map_ready");
        map_ready_mode = 2;
        wait_ns(200);
        for (int round = 0; round < 4; round++) begin
            for (int channel = 0; channel < 8; channel++) begin
                void'(add_packet(channel, 200 + 16 * channel));
                if ((round + channel) % 2 == 0) void'(add_packet(channel + 8, 300, KIND_ABORT));
                else void'(add_packet(channel + 8, 300, KIND_ODD_BURST, 70));
            end
        end
        expected_errored += 32;
        while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        wait_ns(1500);
        check_backlog(32, 8000, backlog_cycle);
        drain();
        check_counters();
        run_short_backlog();
    endtask

    // Very short frames among errored packets, held behind map_ready. Every descriptor, errored
    // or not, takes one clk_half cycle, so a frame can wait for the descriptors ahead of it but
    // for nothing else.
    task automatic run_short_backlog();
        frame_t stored[$];
        int allowed_bytes;
        int descriptors;
        longint backlog_cycle;
        note("stalls: 96 frames of 1 to 16 bytes, each after an errored packet, held behind map_ready");
        map_ready_mode = 2;
        wait_ns(200);

        // Good packets on even channels and errored ones on odd channels alternate in the source's round robin
        for (int round = 0; round < 12; round++) begin
            for (int channel = 0; channel < CHANNELS; channel += 2) begin
                if ((round + channel / 2) % 2 == 0) void'(add_packet(channel + 1, 40, KIND_ABORT));
                else void'(add_packet(channel + 1, 300, KIND_ODD_BURST, 6));
                void'(add_packet(channel, 1 + (3 * round + channel) % 16));
            end
        end
        expected_errored += 96;
        while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        wait_ns(1500);

        // Allow each frame after the first its own bytes or two core cycles per descriptor, whichever
        // is longer, and one idle frame for the cycle in which its descriptor arrives
        stored = expected_frames;
        allowed_bytes = stored[0].length + 12;
        descriptors = 0;
        for (int position = 1; position < stored.size(); position++) begin
            int line_bytes;
            line_bytes = stored[position].length + 12;
            allowed_bytes += (line_bytes > 16 * stored[position].descriptors ? line_bytes : 16 * stored[position].descriptors) + 4;
            descriptors += stored[position].descriptors;
        end
        check_backlog(stored.size(), (allowed_bytes + 7) / 8 + 8, backlog_cycle, 1);
        note($sformatf("stalls: %0d frames after %0d descriptors allow %0d cycles", stored.size(), descriptors,
            (allowed_bytes + 7) / 8 + 8));
        drain();
        check_counters();
    endtask

    task automatic run_core_reset();
        realtime start;
        longint words_before;
        int replies_before;
        start_link();
        program_framing(1, 8'h33);
        map_ready_mode = 1;
        map_ready_percent = 60;
        note("core reset: traffic");
        run_traffic(2500, 64, 1518);
        map_ready_mode = 0;
        auto_traffic = 1;
        wait_ns(300);

        // Assert the reset with packets open on the link and a frame open on the mapper port
        start = $realtime;
        while (open_packets == 0 || frame_length_open == 0) begin
            @(posedge clk_core);
            if ($realtime - start > 5000) fail("no packet open on the link and frame open on the mapper port together");
        end
        note($sformatf("core reset: asserted in mid-traffic, %0d packets open, a frame of %0d bytes at byte %0d",
            open_packets, frame_length_open, frame_offset_open));
        status_loss_allowed = 1;
        core_reset_active = 1;
        reset_garbage = 1;
        rst_core_n = 1'b0;
        auto_traffic = 0;
        repeat (30) @(posedge clk_core);
        waiting_packets.delete();
        reset_model();

        // Stop the words that must be dropped one clk_spi cycle ahead of the release, so that the
        // first word sampled after it is an idle word of the training sequence
        @(negedge clk_spi);
        reset_garbage = 0;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_reset_active = 0;
        words_before = words_taken;
        replies_before = reply_words;
        note("core reset: released, map_ready and rpl_ready high");
        wait_link();
        wait_full_credit();
        status_loss_allowed = 0;
        if (reply_words != replies_before) fail("reply offered after core reset before any command");
        if (words_taken == words_before) fail("no transfer on the mapper port after core reset");

        // Check that configuration and counters are back at their reset values
        queue_read(REG_ID);
        queue_read(REG_CONTROL);
        queue_read(REG_UPI);
        queue_read(REG_MAXBURST1);
        queue_read(REG_CAL_LEN);
        queue_read(REG_CALENDAR + 4 * CHANNELS);
        configure();
        check_counters();
        note("core reset: traffic after release");
        run_traffic(1500, 64, 1518);
        drain();
        check_counters();
        core_reset_phases();
    endtask

    // Count the clk_core edges from rst_core_n falling to map_valid low
    task automatic wait_map_stop(output int cycles);
        cycles = 0;
        while (map_valid && cycles < 30) begin
            @(posedge clk_core);
            #1.0;
            cycles++;
        end
    endtask

    // Assert the core reset in each clk_core cycle of a stat_clk period. The forwarded clocks must
    // stop without a short phase, and the units must stay out of reset until they have stopped,
    // so map_valid falls about 9 cycles after rst_core_n.
    task automatic core_reset_phases();
        int stop_cycles;
        for (int phase = 0; phase < 4; phase++) begin
            status_loss_allowed = 1;
            @(posedge stat_clk);
            repeat (phase) @(posedge clk_core);
            @(negedge clk_core);
            core_reset_active = 1;
            rst_core_n = 1'b0;
            wait_map_stop(stop_cycles);
            note($sformatf("core reset: asserted %0d clk_core cycles after a rising edge of stat_clk, map_valid low after %0d cycles",
                phase, stop_cycles));

            // Allow one cycle either way of the synchronizer
            if (stop_cycles < 8 || stop_cycles > 10) fail($sformatf("map_valid low %0d clk_core cycles after rst_core_n fell, expected about 9",
                stop_cycles));
            repeat (20) @(posedge clk_core);
            waiting_packets.delete();
            reset_model();
            @(negedge clk_core);
            rst_core_n = 1'b1;
            core_reset_active = 0;
            wait_link();
            wait_full_credit();
            status_loss_allowed = 0;
        end
        void'(add_packet(9, 700));
        drain();
        check_counters();
    endtask

    // Assert rst_spi_n as a credit reset event. Lanes from the one on the wire now are lost, and
    // the FIFO and decoder may still hold the lanes ahead of it.
    task automatic assert_link_reset();
        note_event(EVENT_LINK, $realtime, $realtime + 8.0 * period_ns);
        link_reset_active = 1;
        reset_garbage = 1;
        rst_spi_n = 1'b0;
    endtask

    // Check framing on the status port while the link is held in reset
    task automatic check_reset_framing();
        repeat (8) @(negedge stat_clk);
        repeat (12) begin
            @(negedge stat_clk);
            if (stat_data != 2'b11) fail("status port does not send framing in link reset");
        end
    endtask

    // Check the rule's outcome after a link reset: every channel granted again, nothing
    // counted in CREDIT_OVERRUN, and no channel left at Satisfied
    task automatic check_regrant(string label);
        realtime start;
        note($sformatf("%s: 100 bytes on every channel", label));
        for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 100 + channel));
        start = $realtime;
        while (queued_packets() > 0 || open_packets > 0) begin
            @(posedge clk_core);
            if ($realtime - start > 20000) begin
                fail($sformatf("channels not granted 20 us after the link reset, queue:credit last status:%s", source.waiting_queues()));
            end
        end
        drain();
        note($sformatf("%s: %0d packets sent again, %0d lost to the reset", label, resent_packets, frames_lost));
        check_counters();
    endtask

    // Link reset with traffic on every channel and replies held behind rpl_ready
    task automatic run_link_reset();
        start_link();
        program_framing(1, 8'h44);
        map_ready_mode = 1;
        map_ready_percent = 50;
        note("link reset: traffic");
        run_traffic(2500, 256, 1518);
        auto_traffic = 1;

        // Hold the replies of two reads until the reset ends
        rpl_ready_mode = 2;
        queue_read(REG_ID);
        queue_read(REG_UPI);
        send_batch();
        while (config_bytes.size() > 0 || source.is_open[CONFIG_INDEX]) @(posedge clk_spi);
        map_ready_mode = 0;
        wait_ns(1500);
        auto_traffic = 0;
        note($sformatf("link reset: asserted in traffic, %0d packets open", dut_open_packets));
        assert_link_reset();
        check_reset_framing();
        @(negedge clk_spi);
        reset_garbage = 0;
        repeat (2) @(negedge clk_spi);
        rst_spi_n = 1'b1;
        link_reset_active = 0;
        note("link reset: released, rpl_ready high");
        take_first_reply();
        wait_replies();
        expected_sync_losses += 1;
        wait_link();
        check_regrant("link reset");
        run_traffic(1500, 256, 1518);
        drain();
        check_counters();
    endtask

    // Raise rpl_ready after a reset and check that a waiting reply goes in the first rpl_clk cycle
    task automatic take_first_reply();
        int replies_before;
        rpl_ready_mode = 0;
        replies_before = reply_words;
        @(negedge rpl_clk);
        @(posedge rpl_clk);
        #0.1;
        if (reply_words == replies_before) fail("no reply taken in the first rpl_clk cycle after the reset");
    endtask

    // Reset the link alone in mid-burst, with packet ends still in the input FIFO
    task automatic run_link_reset_burst();
        longint words_before;
        realtime start;
        start_link();
        program_framing(1, 8'h46);
        map_ready_mode = 1;
        map_ready_percent = 50;
        note("link reset in mid-burst: traffic on every channel");
        run_traffic(2000, 256, 1518);
        auto_traffic = 1;

        // Hold replies until the link reset ends
        rpl_ready_mode = 2;
        queue_read(REG_ID);
        queue_read(REG_UPI);
        send_batch();
        wait_ns(1500);
        start = $realtime;
        while (open_packets < 4 || config_bytes.size() > 0 || source.is_open[CONFIG_INDEX]) begin
            @(posedge clk_spi);
            if ($realtime - start > 5000) fail("fewer than 4 packets open on the link");
        end

        // Assert between clk_spi edges. The source sorts the packets by where their SOP and EOP
        // lanes lie against the reset and sends the open ones again after the run of framing.
        @(negedge clk_spi);
        auto_traffic = 0;
        assert_link_reset();
        note($sformatf("link reset in mid-burst: asserted, %0d packets open", open_packets));

        // The mapper and reply ports keep running, so hold map_ready low only at the end
        check_reset_framing();
        map_ready_mode = 2;
        repeat (20) @(posedge clk_core);
        @(negedge clk_spi);
        reset_garbage = 0;

        // Release between two clk_core edges, with map_ready high from the first of them
        @(negedge clk_core);
        map_ready_mode = 0;
        @(posedge clk_core);
        #2.0;
        words_before = words_taken;
        rst_spi_n = 1'b1;
        link_reset_active = 0;
        note("link reset in mid-burst: released, map_ready and rpl_ready high");
        @(posedge clk_core);
        #0.1;
        if (words_taken == words_before) fail("no transfer on the mapper port in the first cycle after the link reset");
        take_first_reply();
        wait_replies();
        expected_sync_losses += 1;
        wait_link();
        check_regrant("link reset in mid-burst");
    endtask

    task automatic run_errors();
        int open_count;
        start_link();
        program_framing(1, 8'h55);
        note("errors: single DIP-4 error in mid-traffic");
        run_traffic(2000, 256, 1518);
        auto_traffic = 1;
        quiesce();
        auto_traffic = 0;
        open_count = dut_open_packets;
        abandon_request = 1;
        corrupt_requests = 1;
        while (corrupt_requests > 0) @(posedge clk_spi);
        expected_dip4 += 1;
        note($sformatf("errors: %0d packets left open", open_count));
        source_hold = 0;
        drain();
        check_counters();

        // Data lanes outside a burst still enter DIP-4. The second four are left out of the code sent.
        note("errors: data lanes between idle control words");
        stray_request = 1;
        while (stray_request != 0) @(posedge clk_spi);
        wait_ns(500);
        check_counters();
        stray_request = 2;
        while (stray_request != 0) @(posedge clk_spi);
        expected_dip4 += 4;
        wait_ns(500);
        check_counters();

        // Three errors in a row must keep sync, each starting a credit reset, and the fourth
        // must lose it. The runs of four start in the first and second lane of a word,
        // so every lane position takes the first or third error of one of them.
        note("errors: three DIP-4 errors in a row");
        source_hold = 1;
        corrupt_lane = 0;
        corrupt_requests = 3;
        while (corrupt_requests > 0) @(posedge clk_spi);
        expected_dip4 += 3;
        wait_ns(1000);
        check_counters();
        for (int lane = 0; lane < 2; lane++) begin
            note($sformatf("errors: four DIP-4 errors in a row from lane %0d", lane));
            status_loss_allowed = 1;
            corrupt_lane = lane;
            corrupt_requests = 4;
            while (corrupt_requests > 0) @(posedge clk_spi);
            expected_dip4 += 4;
            expected_sync_losses += 1;
            wait_ns(1000);
            wait_link();
            status_loss_allowed = 0;
            check_counters();
        end
        source_hold = 0;

        note("errors: DIP-4 error with a long packet open on every channel");
        for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 1518));
        while (!long_packets_advanced(400)) @(posedge clk_spi);
        quiesce();
        open_count = dut_open_packets;
        abandon_request = 1;
        corrupt_requests = 1;
        while (corrupt_requests > 0) @(posedge clk_spi);
        expected_dip4 += 1;
        source_hold = 0;

        // Every segment of the closed packets must come free, or the regions cannot take 1936 bytes
        note($sformatf("errors: %0d packets left open, 1936 bytes on every channel", open_count));
        for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 1936));
        drain(60000);
        check_counters();

        note("errors: abort, restart, odd burst, unserved address");
        void'(add_packet(1, 300, KIND_ABORT));
        void'(add_packet(4, 1));
        expected_errored += 1;
        drain();
        check_counters();
        void'(add_packet(2, 400, KIND_RESTART, 128));
        void'(add_packet(2, 100));
        expected_errored += 1;
        drain();
        check_counters();
        void'(add_packet(3, 300, KIND_ODD_BURST, 70));
        void'(add_packet(3, 200));
        expected_errored += 1;
        drain();
        check_counters();
        void'(add_packet(20, 32, KIND_UNSERVED));
        void'(add_packet(5, 77));
        expected_bad_address += 1;
        drain();
        check_counters();

        // Spend exactly the credit held, then send one block beyond a grant. The extra block
        // must be counted in CREDIT_OVERRUN and its packet still stored and sent whole.
        note("errors: channel 6 spends exactly its credit");
        if (credit[6] == 0) wait_credit(6, max_burst1);
        void'(add_packet(6, 16 * credit[6]));
        drain();
        check_counters();
        note("errors: channel 6 sends one block beyond a grant");
        wait_credit(6, max_burst1);
        void'(add_packet(6, 16 * max_burst1 + 7, KIND_EXCESS));
        overrun_low += 1;
        overrun_high += 1;
        drain();
        void'(add_packet(6, 300));
        drain();
        check_counters();

        // Mix aborts of packets with stored segments into a stream of 1-byte packets, so that
        // errored closes meet ends in one word, then check that every region is whole again
        note("errors: aborts among 1-byte packets");
        for (int round = 0; round < 4; round++) begin
            for (int channel = 0; channel < 8; channel++) begin
                if (round % 2 == 0) void'(add_packet(channel, 300 + 16 * channel, KIND_ABORT));
                void'(add_packet(channel + 8, 1));
                void'(add_packet((channel + 3) % 8 + 8, 1));
            end
        end
        expected_errored += 16;
        drain();
        check_counters();
        note("errors: 1936 bytes on channels 0 to 7");
        for (int channel = 0; channel < 8; channel++) void'(add_packet(channel, 1936));
        drain(40000);
        check_counters();

        // A 6-byte packet is a control word and three data lanes, so a stream of them ends one
        // packet in every word. Every channel holds its grant before the stream starts, so the
        // abort on channel 0 is closed by the payload control word of another channel and its
        // errored descriptor shares a cycle with a good one. Every segment of channel 0 must
        // still come free, because with MaxBurst2 of 2 a packet of 2032 bytes needs all but one.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (credit[channel] > 0 && credit[channel] < max_burst1) void'(add_packet(channel, 16 * credit[channel]));
        end
        drain();
        for (int round = 0; round < 4; round++) begin
            note("errors: abort of 48 bytes on channel 0 among 6-byte packets");
            source_hold = 1;
            void'(add_packet(0, 48, KIND_ABORT));
            for (int channel = 1; channel < CHANNELS; channel++) begin
                for (int packet = 0; packet < 3; packet++) void'(add_packet(channel, 6));
            end
            wait_full_credit();
            source_hold = 0;
            while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        end
        expected_errored += 4;
        drain();
        check_counters();
        note("errors: 2032 bytes on channel 0");
        void'(add_packet(0, (REGION - max_burst2 + 1) * 16));
        drain();
        check_counters();

        note("errors: loss of sync and training");
        run_traffic(1000, 256, 1518);
        auto_traffic = 1;
        quiesce();
        auto_traffic = 0;
        open_count = dut_open_packets;
        abandon_request = 1;
        status_loss_allowed = 1;
        corrupted_words = 0;
        corrupt_requests = 1000000;
        while (status_up) @(posedge clk_core);
        repeat (12) begin
            @(negedge stat_clk);
            if (stat_data != 2'b11) fail("status port does not send framing out of sync");
        end
        corrupt_requests = 0;
        @(posedge clk_spi);
        train_request = 1;
        expected_dip4 += corrupted_words;
        expected_sync_losses += 1;
        note($sformatf("errors: %0d control words with DIP-4 errors, training, %0d packets left open", corrupted_words, open_count));
        wait_link();
        status_loss_allowed = 0;
        source_hold = 0;
        run_traffic(1000, 256, 1518);
        drain();
        check_counters();
    endtask

    // Release the mapper and check that the stored frames leave without idle frames between them
    task automatic check_backlog(int count, int limit, output longint cycles, input bit idle_allowed = 0);
        int first;
        int idles;
        int idles_first;
        longint start;
        first = frames_started;
        map_ready_mode = 0;
        while (frames_started == first) @(posedge clk_core);
        start = core_cycle;
        idles_first = idle_frames_at_start;
        idles = -1;

        // Take the idle count as the last stored frame starts. The checker reads a whole word per
        // edge, so an idle frame after the backlog can complete in the edge that ends it.
        while (frames_seen < first + count) begin
            @(posedge clk_core);
            if (idles < 0 && frames_started >= first + count) idles = idle_frames_at_start - idles_first;
            if (core_cycle - start > limit) fail($sformatf("%0d of %0d stored frames left in %0d cycles", frames_seen - first, count, limit));
        end
        cycles = core_cycle - start;
        note($sformatf("%0d stored frames in %0d cycles with %0d idle frames between them", count, cycles, idles));
        if (idles != 0 && !idle_allowed) fail($sformatf("%0d idle frames between stored frames", idles));
    endtask

    function automatic bit long_packets_advanced(int bytes);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (!source.is_open[channel] || source.sent_bytes[channel] < bytes) return 0;
        end
        return 1;
    endfunction

    task automatic run_config();
        int entries[17];
        start_link();
        note("config: reset values");
        queue_read(REG_ID);
        queue_read(REG_STATUS);
        queue_read(REG_CONTROL);
        queue_read(REG_UPI);
        queue_read(REG_MAXBURST1);
        queue_read(REG_MAXBURST2);
        queue_read(REG_GRANT_LIMIT);
        queue_read(REG_CAL_LEN);
        queue_read(REG_CAL_M);
        foreach (entries[entry]) queue_read(REG_CALENDAR + 4 * entry);
        queue_read(REG_CALENDAR + 4 * 63);
        configure();

        note("config: writes, masks and unknown commands");
        rpl_ready_mode = 1;
        rpl_ready_percent = 30;
        queue_write(REG_UPI, 32'hFFFFFF5A);
        queue_write('h01C, 32'hFFFF0100);
        queue_write(REG_GRANT_LIMIT, 32'h0000FF40);
        queue_write(REG_ID, 32'h12345678);
        queue_write(REG_FRAMES_SENT, 32'h5);
        queue_write(REG_CALENDAR + 4 * 40, 32'h1AB);
        queue_read(REG_CALENDAR + 4 * 40);
        queue_write(REG_CALENDAR + 4 * 41, 7);
        queue_read(REG_CALENDAR + 4 * 41);
        calendar_next[40] = 'hAB;
        calendar_next[41] = 7;
        queue_write('h300, 1);
        queue_read('h028);
        add_command(7, REG_ID, 0, 1, 0, 0);
        queue_read(REG_UPI);
        send_batch(3);
        wait_replies();
        upi_value = 8'h5A;
        rpl_ready_mode = 0;

        note("config: rpl_ready low for 10 us under a stream of commands");
        rpl_ready_mode = 2;
        for (int command = 0; command < 24; command++) begin
            queue_read(REG_CALENDAR + 4 * (command % 20));
            if (command % 2 == 1) send_batch();
        end
        wait_ns(10000);
        if (replies_seen > 0 && expected_replies.size() < 24 && rpl_ready) fail("reply taken while rpl_ready low");
        rpl_ready_mode = 0;
        wait_replies();

        note("config: commands beyond the buffers");
        rpl_ready_mode = 2;
        wait_ns(500);
        for (int command = 0; command < 20; command++) queue_read(REG_CALENDAR + 4 * command);
        send_batch(0, 1, 12);
        overrun_low = 8;
        overrun_high = 10;
        wait_ns(3000);
        rpl_ready_mode = 0;

        // Accept 8 to 12 commands, since how many execute while the packet arrives is not fixed
        wait_ns(4000);
        if (expected_replies.size() > 4) fail($sformatf("%0d of 12 replies missing", expected_replies.size()));
        expected_dropped += 8 + expected_replies.size();
        note($sformatf("config: %0d commands kept, %0d dropped", 12 - expected_replies.size(), 8 + expected_replies.size()));
        expected_replies.delete();

        // Shorten the calendar to 9 entries with address 255 moved into it, then write CAL_LEN
        // out of range both ways. 0 must act as 1 and 127 as 64.
        note("config: CAL_LEN of 9, address 255 in entry 4");
        program_length(9, 9, 4, 255);
        void'(add_packet(1, 480));
        void'(add_packet(5, 144));
        void'(add_packet(8, 960));
        drain();

        // Address 255 has no slot in a calendar of one entry, so its commands are sent without credit
        note("config: CAL_LEN of 0, one entry");
        program_length(0, 1);
        void'(add_packet(0, 480));
        drain();
        note("config: CAL_LEN of 127, 64 entries");
        program_length(127, 64);
        void'(add_packet(0, 960));
        void'(add_packet(7, 480));
        void'(add_packet(12, 144));
        drain();
        note("config: CAL_LEN of 17");
        program_length(CHANNELS + 1, CHANNELS + 1, 4, 4);
        queue_read(REG_CAL_LEN);
        configure();
        check_counters();

        note("config: calendar with unserved addresses, CAL_M of 2");
        foreach (entries[entry]) entries[entry] = (entry == 3) ? 200 : ((entry == 9) ? 254 : entry);
        program_calendar(entries, 2);
        queue_read(REG_CAL_M);
        queue_read(REG_CALENDAR + 4 * 3);
        configure();

        // Channels 3 and 9 lost their slots and their credit at the credit reset, so they get no traffic
        void'(add_packet(0, 100));
        void'(add_packet(8, 48));
        void'(add_packet(15, 1200));
        drain();
        check_counters();

        // MaxBurst1 of 0 must act as 1, with MaxBurst2 above it acting as 1 too
        note("config: MAXBURST1 and MAXBURST2 of 0");
        program_bursts(1, 1, 0, 0);
        void'(add_packet(5, 300));
        void'(add_packet(15, 40));
        drain();

        // MaxBurst1 of 66 acts as 64, which the shared limit never allows, so every grant is a
        // Hungry of MaxBurst2
        note("config: MAXBURST1 of 66, MAXBURST2 of 3");
        program_bursts(64, 3, 66, 3);
        void'(add_packet(15, 480));
        void'(add_packet(5, 100));
        drain();
        program_bursts(3, 2);
        check_counters();

        note("config: STAT_EN cleared and set again");
        clear_stat_en();
        set_stat_en();
        void'(add_packet(2, 700));
        drain();
        check_counters();
    endtask

    task automatic run_late_credit();
        int entries[17];
        start_link();
        program_framing(1, 8'h61);
        note("late credit: channel 0 in every second slot");
        foreach (entries[entry]) entries[entry] = (entry % 2 == 1) ? 0 : 1 + entry / 2;
        program_calendar(entries, 1);
        source_latency = 40;
        source_late = 1;
        map_ready_mode = 1;
        map_ready_percent = 25;
        void'(add_packet(0, 1518));
        for (int channel = 1; channel <= 8; channel++) void'(add_packet(channel, 300));
        void'(add_packet(0, 600));
        drain();
        map_ready_mode = 0;
        check_counters();
    endtask

    // Wait until the run of framing that answers the pending events has ended
    task automatic wait_run(string label, int limit_ns = 10000);
        realtime start;
        start = $realtime;
        while (events_pending > 0) begin
            @(posedge clk_core);
            if ($realtime - start > limit_ns) fail($sformatf("%s: no run of framing ended %0d ns after the event", label, limit_ns));
        end
    endtask

    // Wait for the first whole pass after a run, which the monitor checks for grants
    task automatic wait_pass();
        realtime start;
        start = $realtime;
        while (credit_watch.grant_check) begin
            @(posedge clk_core);
            if ($realtime - start > 5000) fail("no whole status pass 5 us after a credit reset");
        end
    endtask

    // DIP-4 errors in mid-traffic, with the source's lanes queued up to 72 words ahead, so that
    // bursts planned after the error still leave ahead of the source's cut
    task automatic credit_reset_dip4();
        note("credit reset: DIP-4 errors in mid-traffic, source lanes queued 72 words ahead");
        auto_min_length = 64;
        auto_max_length = 512;
        auto_channels = CHANNELS;
        source_hold = 0;
        auto_traffic = 1;
        lookahead_words = 72;
        for (int round = 0; round < 6; round++) begin
            wait_ns(1500 + $urandom_range(400));
            corrupt_controls = 1;
            while (corrupt_controls > 0 || events_pending == 0) @(posedge clk_spi);
            expected_dip4 += 1;
            wait_run("DIP-4 error");
            wait_pass();
            note($sformatf("credit reset: DIP-4 error %0d of 6 done, %0d packets sent again so far", round + 1, resent_packets));
        end
        lookahead_words = 0;
        auto_traffic = 0;
        drain();
        check_counters();
    endtask

    // A packet sent with no credit into the run of framing is taken and sent, but its blocks are
    // not charged, so it adds nothing to CREDIT_OVERRUN and its channel is granted after the run
    task automatic credit_reset_probe();
        int offsets[3] = '{4, 16, 28};
        foreach (offsets[round]) begin
            note($sformatf("credit reset: probe packet %0d stat_clk cycles into the run", offsets[round]));
            corrupt_requests = 1;
            while (corrupt_requests > 0 || events_pending == 0) @(posedge clk_spi);
            expected_dip4 += 1;
            while (!run_open) @(negedge stat_clk);
            repeat (offsets[round] - 3) @(negedge stat_clk);
            if (credit_watch.framing_words < offsets[round] - 1) fail("run of framing shorter than the probe offset");
            void'(add_packet(7, 40 + round, KIND_PROBE));
            while (queued_packets() > 0 || open_packets > 0) @(posedge clk_spi);
            note($sformatf("credit reset: probe left by framing word %0d", credit_watch.framing_words));
            wait_run("probe");
            wait_pass();
        end
        drain();
        check_counters();
    endtask

    // Four DIP-4 errors in a row lose sync in mid-traffic
    task automatic credit_reset_sync();
        note("credit reset: loss of sync in mid-traffic");
        run_traffic(1500, 64, 512);
        auto_traffic = 1;
        corrupt_controls = 4;
        while (corrupt_controls > 0) @(posedge clk_spi);
        auto_traffic = 0;
        expected_dip4 += 4;
        expected_sync_losses += 1;
        wait_run("loss of sync");
        wait_pass();
        drain();
        check_counters();
    endtask

    // The source misreads one Starving status, so its pass fails DIP-2, and it answers with one
    // control word with a wrong DIP-4
    task automatic credit_reset_dip2();
        int events_before;
        note("credit reset: DIP-2 error at the source");
        run_traffic(1500, 64, 512);
        auto_traffic = 1;
        events_before = events_total;
        status_flip_request = 1;
        while (events_total == events_before) begin
            @(posedge clk_spi);
            if (status_flips > 1) fail("second DIP-2 error before the source answered the first");
        end
        auto_traffic = 0;
        expected_dip4 += 1;
        wait_run("DIP-2 error");
        wait_pass();
        drain();
        check_counters();
    endtask

    // STAT_EN cleared in mid-traffic, then set again with a command granted on address 255
    task automatic credit_reset_stat_en();
        note("credit reset: STAT_EN cleared in mid-traffic");
        run_traffic(1500, 64, 512);
        auto_traffic = 1;
        clear_stat_en();
        auto_traffic = 0;
        set_stat_en();
        run_traffic(1500, 64, 512);
        drain();
        check_counters();
    endtask

    // Clear STAT_EN under packets of 16 to 79 bytes on every channel at the full rate, so that
    // packets end between the start of each credit reset and the source's cut. Each of them must
    // leave once.
    task automatic credit_reset_short_stat_en();
        int ended_before;
        ended_before = ended_before_cut;
        for (int round = 0; round < 3; round++) begin
            note($sformatf("credit reset: STAT_EN cleared under packets of 16 to 79 bytes, round %0d of 3", round + 1));
            run_traffic(1200 + $urandom_range(600), 16, 79);
            auto_traffic = 1;
            clear_stat_en();
            auto_traffic = 0;
            set_stat_en();
        end
        drain();
        check_counters();
        note($sformatf("credit reset: %0d packets ended from 18 clk_core cycles ahead of a framing run up to the source's cut, each left once",
            ended_before_cut - ended_before));
    endtask

    // Answer DIP-2 errors under the same traffic
    task automatic credit_reset_short_dip2();
        int ended_before;
        int events_before;
        ended_before = ended_before_cut;
        for (int round = 0; round < 3; round++) begin
            note($sformatf("credit reset: DIP-2 error under packets of 16 to 79 bytes, round %0d of 3", round + 1));
            run_traffic(1200 + $urandom_range(600), 16, 79);
            auto_traffic = 1;
            events_before = events_total;
            status_flip_request = 1;
            while (events_total == events_before) @(posedge clk_spi);
            auto_traffic = 0;
            expected_dip4 += 1;
            wait_run("DIP-2 error");
            wait_pass();
        end
        drain();
        check_counters();
        note($sformatf("credit reset: %0d packets ended from 18 clk_core cycles ahead of a framing run up to the source's cut, each left once",
            ended_before_cut - ended_before));
    endtask

    // CALENDAR and MaxBurst writes act only from the next credit reset. Entry 5 moves to an
    // unserved address, so channel 5 loses its slot, and grants become 2 and 1 blocks.
    task automatic credit_reset_settings();
        int entries[17];
        int completed_before;
        note("credit reset: CALENDAR[5] of 200, MAXBURST1 2 and MAXBURST2 1 written");
        queue_write(REG_CALENDAR + 4 * 5, 200);
        calendar_next[5] = 200;
        queue_bursts(2, 1);
        queue_read(REG_CALENDAR + 4 * 5);
        queue_read(REG_MAXBURST1);
        configure();
        note("credit reset: traffic on every channel by the old calendar and MaxBurst values");
        completed_before = source.completed[5];
        run_traffic(4000, 64, 512);
        drain();
        if (source.completed[5] == completed_before) fail("channel 5 sent nothing after its entry was written");
        check_counters();

        note("credit reset: STAT_EN cleared to load the new values");
        clear_stat_en();
        set_stat_en();
        auto_excluded[5] = 1;
        run_traffic(4000, 64, 512);
        drain();
        check_counters();
        auto_excluded[5] = 0;

        note("credit reset: calendar and MaxBurst values restored");
        foreach (entries[entry]) entries[entry] = entry;
        queue_calendar(entries, 1);
        queue_bursts(3, 2);
        apply_settings();
        run_traffic(1500, 64, 512);
        drain();
        check_counters();
    endtask

    // A DIP-4 error inside a packet of 12 commands on address 255. The source sends again only
    // the commands whose replies have not arrived, and every command must be replied once.
    task automatic credit_reset_commands();
        int replies_before;
        int resent_before;
        realtime start;
        note("credit reset: DIP-4 error inside a packet of 12 commands on address 255");
        for (int command = 0; command < 12; command++) begin
            if (command % 2 == 0) begin
                queue_write(REG_CALENDAR + 4 * (40 + command), command + 1);
                calendar_next[40 + command] = command + 1;
            end else begin
                queue_read(REG_CALENDAR + 4 * (40 + command - 1));
            end
        end
        replies_before = replies_seen;
        resent_before = resent_commands;
        send_batch();
        start = $realtime;
        while (!source.is_open[CONFIG_INDEX] || source.sent_bytes[CONFIG_INDEX] < 32) begin
            @(posedge clk_spi);
            if ($realtime - start > 10000) fail("packet of 12 commands did not reach its third block");
        end
        corrupt_controls = 1;
        while (corrupt_controls > 0 || events_pending == 0) @(posedge clk_spi);
        expected_dip4 += 1;
        wait_run("DIP-4 error in a command packet");
        wait_replies(20000);
        note($sformatf("credit reset: %0d replies, %0d commands sent again", replies_seen - replies_before,
            resent_commands - resent_before));
        if (replies_seen - replies_before != 12) fail($sformatf("%0d replies to 12 commands", replies_seen - replies_before));
        if (resent_commands == resent_before) fail("no command was sent again after the credit reset");
        wait_ns(2000);
        check_counters();
    endtask

    // Credit reset run: the late-credit source first, then each event of the credit reset rule
    task automatic run_credit_reset();
        string phase;
        if (!$value$plusargs("phase=%s", phase)) phase = "all";
        note($sformatf("credit reset: phase %s", phase));
        if (phase == "all" || phase == "late_credit") begin
            run_late_credit();
            source_latency = 8;
            source_late = 0;
        end
        start_link();
        program_framing(1, 8'h5C);
        if (phase == "all" || phase == "dip4") credit_reset_dip4();
        if (phase == "all" || phase == "probe") credit_reset_probe();
        if (phase == "all" || phase == "sync") credit_reset_sync();
        if (phase == "all" || phase == "dip2") credit_reset_dip2();
        if (phase == "all" || phase == "stat_en") credit_reset_stat_en();
        if (phase == "all" || phase == "short_stat_en") credit_reset_short_stat_en();
        if (phase == "all" || phase == "short_dip2") credit_reset_short_dip2();
        if (phase == "all" || phase == "settings") credit_reset_settings();
        if (phase == "all" || phase == "commands") credit_reset_commands();
        note($sformatf("credit reset: %0d events, %0d credit resets at the source, %0d runs checked, %0d packets and %0d commands sent again, %0d resets with a grant just ahead",
            events_total, source_resets, credit_watch.resets_checked, resent_packets, resent_commands, credit_watch.grants_ahead));
    endtask

    task automatic run_short_packets();
        longint first_cycle;
        int first_count;
        real rate;
        int backlog_bytes;
        longint backlog_cycle;
        longint flood_cycles;
        start_link();
        program_framing(0, 8'h01);
        note("short packets: 1 byte on every channel");
        auto_min_length = 1;
        auto_max_length = 1;
        auto_channels = CHANNELS;
        auto_traffic = 1;
        wait_ns(1000);
        first_count = packets_sent;
        first_cycle = spi_cycle;
        wait_ns(3000);
        rate = real'(packets_sent - first_count) / (real'(spi_cycle - first_cycle) * spi_period_ns / 1000.0);
        auto_traffic = 0;
        drain();
        check_counters();

        // Packets of 17, 33 and 49 bytes take one byte of their last segment, so one read per
        // clk_half cycle would fall behind the mapper port, while two reads per clk_half cycle
        // and one descriptor per two cycles keep ahead of it. With every frame stored before
        // the mapper resumes, no idle frame may come between them.
        note("short packets: 128 frames of 17, 33 and 49 bytes held behind map_ready");
        map_ready_mode = 2;
        wait_ns(200);
        backlog_bytes = 0;
        for (int round = 0; round < 8; round++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                int length;
                length = 17 + 16 * ((round + channel) % 3);
                backlog_bytes += length + 12;
                void'(add_packet(channel, length));
            end
        end
        while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        wait_ns(1500);
        check_backlog(128, 4000, backlog_cycle);
        note($sformatf("short packets: 128 frames of %0d bytes in all", backlog_bytes));
        if (backlog_cycle > (backlog_bytes + 7) / 8 + 2) fail($sformatf("128 stored frames took %0d cycles, %0d bytes allow %0d",
            backlog_cycle, backlog_bytes, (backlog_bytes + 7) / 8));
        drain();
        check_counters();

        // Offer short packets on every channel with no regard to credit, faster than one
        // descriptor per clk_half cycle. With STAT_EN cleared neither side holds credit for a
        // channel, so the credit counts stay exact, and each packet must then be sent whole or
        // refused and counted as cut.
        note("short packets: 320 packets of 1 to 8 bytes beyond credit, STAT_EN cleared");
        clear_stat_en();
        blocks_beyond_credit = 0;
        flood_refused = 0;
        flood_cycles = core_cycle;
        for (int round = 0; round < 20; round++) begin
            for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 1 + (round + channel) % 8, KIND_FLOOD));
        end
        while (queued_packets() > 0 || open_packets > 0) @(posedge clk_core);
        flood_cycles = core_cycle - flood_cycles;
        note($sformatf("short packets: 320 packets offered in %0d cycles", flood_cycles));

        // Let the stored packets leave before the statuses restart, so that every channel has room
        wait_ns(3000);
        set_stat_en();
        for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 100));
        drain();
        overrun_low += blocks_beyond_credit;
        overrun_high += blocks_beyond_credit;
        note($sformatf("short packets: %0d of 320 packets refused, %0d blocks beyond credit", flood_refused, blocks_beyond_credit));
        if (flood_refused == 0) fail("no packet refused with more short packets offered than descriptors taken");

        // Refusal must not hold the descriptor path below one descriptor per clk_half cycle
        if (320 - flood_refused < flood_cycles / 2) begin
            fail($sformatf("%0d packets kept while offered for %0d cycles", 320 - flood_refused, flood_cycles));
        end
        check_counters();
        $display("FIGURE short_packets_per_us %0d", $rtoi(rate));
        short_packets_stalled();
    endtask

    // With map_ready low from reset, a frame held in the encapsulator and 900 short packets from
    // a source that keeps the credit rules, the shared limit must stop granting before the
    // descriptor queue is full. Every frame must then leave once, in the order its packet ended.
    task automatic short_packets_stalled();
        int frames_before;
        int sent_before;
        map_ready_mode = 2;
        start_link();
        note("short packets: map_ready low from reset, 300 bytes on one channel");
        void'(add_packet($urandom_range(CHANNELS - 1), 300));
        wait_ns(2000);
        note("short packets: 900 packets of 1 to 15 bytes on random channels");
        frames_before = frames_seen;
        sent_before = packets_sent;
        for (int packet = 0; packet < 900; packet++) void'(add_packet($urandom_range(CHANNELS - 1), $urandom_range(15, 1)));
        wait_ns(10000);
        note($sformatf("short packets: %0d of 900 packets sent in 10 us, %0d stored frames wait", packets_sent - sent_before,
            expected_frames.size()));
        map_ready_mode = 0;
        drain(60000);
        if (frames_seen - frames_before != 901) fail($sformatf("%0d frames after map_ready rose, expected 901", frames_seen - frames_before));
        note($sformatf("short packets: %0d frames left in the order their packets ended", frames_seen - frames_before));
        check_counters();
    endtask

    task automatic run_long_packets();
        int entries[17];
        int lengths[8] = '{1936, 2000, 1936, 2000, 1000, 2000, 64, 1936};
        start_link();
        program_framing(1, 8'h77);
        // MaxBurst2 above MaxBurst1 must act as MaxBurst1, so the 1,936-byte packets below are kept
        // and the 1,952-byte packet is cut as for MaxBurst2 of 8. Channels that leave the
        // calendar lose their credit at the same credit reset.
        note("long packets: channel 0 alone in the calendar, MAXBURST1 8, MAXBURST2 100");
        foreach (entries[entry]) entries[entry] = (entry % 2 == 0) ? 0 : 17 + entry;
        queue_calendar(entries, 1);
        queue_bursts(8, 8, 8, 100);
        apply_settings();

        // Keep one block of a grant until a status arrives, then spend every grant in full
        note("long packets: 1936 bytes with one block of credit left over");
        watched_channel = 0;
        leftover_channel = 0;

        // Spend the block of address 255 with one read just ahead of the long packet
        queue_read(REG_ID);
        send_batch();
        while (config_bytes.size() > 0) @(posedge clk_spi);
        alone_channel = 0;
        void'(add_packet(0, 1936));
        drain();
        if (leftover_statuses == 0) fail("no status arrived while channel 0 held a block of credit");
        check_counters();

        // Packets above 1936 bytes can be stored or cut
        note("long packets: a sequence with packets of 2000 bytes");
        foreach (lengths[position]) begin
            void'(add_packet(0, lengths[position], lengths[position] == 2000 ? KIND_OVERSIZE : KIND_NORMAL));
        end
        drain(40000);
        check_counters();
        note($sformatf("long packets: %0d of 3 packets of 2000 bytes cut", frames_cut));

        // Start every burst of channel 0 in the last lane, so that each block ends a word and
        // the cut of block 121 waits for the next word. 1936 bytes end in that word and 1952 do not.
        note("long packets: 1936 and 1952 bytes in an empty region, blocks ending words");
        aligned[0] = 1;
        aligned_lane = 3;
        void'(add_packet(0, 1936));
        drain();
        void'(add_packet(0, 1952, KIND_CUT));
        drain();
        frames_cut += 1;
        void'(add_packet(0, 1936));
        void'(add_packet(0, 100));
        drain();
        aligned[0] = 0;
        check_counters();
    endtask

    task automatic run_region_fill();
        int lengths[20] = '{17, 18, 19, 33, 20, 1, 34, 17, 2, 18, 35, 17, 21, 18, 3, 17, 33, 19, 18, 17};
        int sent_before;
        int sent_total;
        int head_channel;
        realtime start;
        realtime quiet_since;
        start_link();
        program_framing(1, 8'h3C);

        // Hold the mapper so that no packet is read, then offer more than a region on every channel
        note("region fill: map_ready low, 1518 bytes then short packets on every channel");
        map_ready_mode = 2;
        wait_ns(200);

        // Start every burst in the first lane, so that a block and a short tail end in one word
        // and both need room there
        aligned_lane = 0;
        for (int channel = 0; channel < CHANNELS; channel++) aligned[channel] = 1;
        for (int channel = 0; channel < CHANNELS; channel++) void'(add_packet(channel, 1518));
        for (int position = 0; position < 20; position++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                void'(add_packet(channel, lengths[(position + channel) % 20]));
            end
        end

        // Wait until no block has been sent for 3 us
        start = $realtime;
        quiet_since = $realtime;
        sent_before = 0;
        forever begin
            wait_ns(100);
            sent_total = 0;
            for (int channel = 0; channel < CHANNELS; channel++) sent_total += source.blocks_sent[channel];
            if (sent_total != sent_before) quiet_since = $realtime;
            sent_before = sent_total;
            if ($realtime - quiet_since > 3000) break;
            if ($realtime - start > 80000) fail("blocks still arriving 80 us after the mapper stopped");
        end
        note($sformatf("region fill: %0d blocks stored with map_ready low", sent_total));

        // The reader releases some segments of the first frame into its prefetch FIFO, so its
        // channel may take more than a region
        head_channel = expected_frames.size() > 0 ? expected_frames[0].channel : -1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel == head_channel) continue;
            if (credit[channel] != 0) fail($sformatf("channel %0d holds %0d blocks with its region full", channel, credit[channel]));
            if (source.blocks_sent[channel] < REGION - 1) begin
                fail($sformatf("channel %0d Satisfied after %0d blocks, expected Hungry until %0d", channel,
                    source.blocks_sent[channel], REGION - 1));
            end
            if (source.blocks_sent[channel] > REGION) begin
                fail($sformatf("channel %0d took %0d blocks into a region of %0d", channel, source.blocks_sent[channel], REGION));
            end
        end

        note("region fill: map_ready released");
        map_ready_mode = 0;
        for (int channel = 0; channel < CHANNELS; channel++) aligned[channel] = 0;
        drain(60000);
        check_counters();
    endtask

    task automatic run_grant_limit();
        int entries[17];
        int pattern[5] = '{0, 1, 8, 9, 2};
        int lengths[5] = '{1518, 64, 700, 1936, 300};
        realtime start;
        start_link();
        program_framing(1, 8'h66);
        // The first pass after the credit reset grants 8 blocks to each channel and one to
        // address 255, 41 in all, and GRANT_LIMIT then drops below that
        note("grant limit: channels 0, 1, 2, 8 and 9 in the calendar, MaxBurst 8, GRANT_LIMIT 36");
        foreach (entries[entry]) entries[entry] = pattern[entry % 5];
        queue_calendar(entries, 1);
        queue_bursts(8, 8);
        apply_settings();
        start = $realtime;
        while (credit[0] != 8 || credit[1] != 8 || credit[2] != 8 || credit[8] != 8 || credit[9] != 8) begin
            @(posedge clk_spi);
            if ($realtime - start > 20000) fail("channels 0, 1, 2, 8 and 9 did not receive grants of 8 blocks");
        end
        queue_write(REG_GRANT_LIMIT, 36);
        configure();
        grant_limit = 36;
        limit_watch = 36;

        // A grant to channel 2 now would take the sum to 41
        note("grant limit: channel 2 spends its credit while four channels hold theirs");
        void'(add_packet(2, 16 * credit[2]));
        drain();
        wait_ns(4000);
        if (credit[2] != 0) fail($sformatf("channel 2 holds %0d blocks beyond GRANT_LIMIT", credit[2]));

        // Channel 2 would wait for good while the others keep their grants, so it gets traffic
        // only after the limit is raised
        note("grant limit: traffic on channels 0, 1, 8 and 9");
        for (int round = 0; round < 3; round++) begin
            for (int position = 0; position < 4; position++) void'(add_packet(pattern[position], lengths[(position + round) % 5]));
        end
        drain(40000);
        check_counters();

        // 100 must act as 64. The queues hold the sum to 52 blocks, so only a value that wraps
        // below 44 would keep channel 2 waiting.
        note("grant limit: GRANT_LIMIT 100, traffic on channel 2");
        queue_write(REG_GRANT_LIMIT, 100);
        configure();
        grant_limit = 100;
        limit_watch = 64;
        void'(add_packet(2, 1518));
        void'(add_packet(2, 1200));
        drain();
        check_counters();
        note($sformatf("grant limit: at most %0d blocks held", limit_peak));
    endtask

    task automatic run_vectors();
        for (int line = 0; line < 16384; line++) vector_words[line] = {1'b1, 71'h0};
        $readmemh("tests/cases/vectors_in.hex", vector_words);
        while (vector_lines < 16384 && !vector_words[vector_lines][71]) vector_lines++;
        if (vector_lines == 0 || vector_count == 0) fail("tests/cases/vectors_in.hex or vectors_out.hex has no data");
        note($sformatf("vectors: %0d words in, %0d bytes out", vector_lines, vector_count));
        vectors_mode = 1;
        status_loss_allowed = 1;
        reset_both();
        @(posedge clk_spi);
        vector_playing = 1;
        while (vector_index < vector_lines) @(posedge clk_spi);
        wait_ns(4000);
        while (vector_position < vector_count) begin
            @(posedge clk_core);
            if ($realtime > 1000.0 * 200) break;
        end
        if (vector_position != vector_count) begin
            fail($sformatf("%0d of %0d client frame bytes arrived", vector_position, vector_count));
        end
        wait_ns(2000);
        note($sformatf("vectors: %0d frames matched", frames_seen));
    endtask

    // Watchdog
    real watchdog_us = 250.0;

    // Give the input rate measurement 80 us for each start
    initial begin
        int starts;
        if ($test$plusargs("test=input_rate")) begin
            if (!$value$plusargs("starts=%d", starts)) starts = 8;
            watchdog_us = 50.0 + 80.0 * starts;
        end
        if ($test$plusargs("test=workload") || !$test$plusargs("test=")) watchdog_us = 250.0 + 80.0 * 8;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
    end

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        if (hec_of(16'h0004) != 16'h4084) fail("HEC function does not match the interface document");
        begin
            logic [31:0] code;
            string digits;
            digits = "123456789";
            code = 32'hFFFFFFFF;
            for (int position = 0; position < 9; position++) code = fcs_step(code, digits[position]);
            if (~code != 32'hFC891918) fail("FCS function does not match the interface document");
        end
        note($sformatf("test %s, clk_core %0.2f ns", test_name, period_ns));
        case (test_name)
            "workload": run_workload();
            "stalls": run_stalls();
            "core_reset": run_core_reset();
            "link_reset": begin
                run_link_reset();
                run_link_reset_burst();
            end
            "errors": run_errors();
            "config": run_config();
            "late_credit": run_late_credit();
            "credit_reset": run_credit_reset();
            "short_packets": run_short_packets();
            "long_packets": run_long_packets();
            "region_fill": run_region_fill();
            "grant_limit": run_grant_limit();
            "vectors": run_vectors();
            "rate_one": run_rate("rate one", 1, '{5, 0, 0, 0}, RATE_ONE_MBPS);
            "rate_four": run_rate("rate four", 4, '{3, 6, 9, 12}, RATE_FOUR_MBPS);
            "input_rate": run_input_rate();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        if (!failed) $display("BENCH PASS");
        $finish;
    end

endmodule

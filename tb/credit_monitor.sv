// Credit reset monitor

`timescale 1ns/1ps

module credit_monitor (
    input logic       stat_clk,
    input logic [1:0] stat_data
);

    import espinho_tb_pkg::*;

    // Place in the status sequence: the index of the next word of the pass, or -1 in framing
    int      position = -1;
    int      statuses = 17;
    int      framing_words = 0;
    realtime framing_start = 0.0;

    // Whether the next word is the framing slot of a pass, and whether the run began there
    bit      slot_next = 0;
    bit      slot_first = 0;

    // DIP-2 code of the pass so far, and when its DIP-2 slot last carried 11
    logic [1:0] code = 2'b00;
    realtime dip2_framing_left = -1.0;

    // Pass that must grant every address, and passes after STAT_EN cleared
    bit      grant_check = 0;
    bit      idle_check = 0;
    bit      granted[QUEUES];
    bit      granted_before[QUEUES];
    bit      exempt[QUEUES];
    bit      config_checked = 0;
    int      checked_passes = 0;

    // Oldest event not yet answered, and the grants sent just ahead of it
    realtime last_grant_time = -1000.0;
    int      resets_checked = 0;
    int      grants_ahead = 0;
    int      status_clocks = 0;

    function automatic real stat_period();
        return 4.0 * core_period_ns;
    endfunction

    function automatic string event_name(int kind);
        case (kind)
            EVENT_DIP4: return "DIP-4 error";
            EVENT_LINK: return "link reset";
            EVENT_DIP2: return "DIP-2 error";
            default: return "STAT_EN cleared";
        endcase
    endfunction

    always @(negedge stat_clk) begin
        if (outputs_judged && !vectors_mode) watch(stat_data);
        else restart();
    end

    function automatic void restart();
        position = -1;
        framing_words = 0;
        slot_next = 0;
        slot_first = 0;
        grant_check = 0;
        idle_check = 0;
        events_pending = 0;
        run_open = 0;
    endfunction

    // Follow one status word as it is sampled, half a stat_clk cycle after it leaves
    function automatic void watch(logic [1:0] word);
        realtime left;
        bit answered;
        bit framing;
        bit in_slot;
        left = $realtime - stat_period() / 2.0;
        answered = framing_words > 0;
        in_slot = slot_next;
        slot_next = 0;

        // Take 11 in the DIP-2 slot as framing when the pass's DIP-2 differs. A credit reset
        // that starts there sends its first run word in place of the DIP-2 word.
        framing = word == 2'b11 && (position != statuses || ~code != 2'b11);

        // A status that leaves after the credit reset and ahead of the run must be Satisfied
        if (events_pending > 0 && !answered && word != 2'b11 && word != 2'b10 && position >= 0 && position < statuses &&
            left > event_latest + 0.1) begin
            fail($sformatf("status %b of entry %0d left %0.1f ns after the credit reset (%s) and ahead of the framing run",
                word, position, left - event_latest, event_name(event_kind)));
        end
        if (events_pending > 0 && !answered && !framing &&
            left > event_latest + 3.0 * stat_period() + 0.1) begin
            fail($sformatf("no framing word within 3 stat_clk cycles of the credit reset (%s)", event_name(event_kind)));
        end

        // Framing, including a run that cuts a pass short
        if (framing) begin
            if (position >= 0 && !stat_en_off && position > 0 && events_pending == 0 && !status_loss_allowed) begin
                fail($sformatf("pass cut at entry %0d with no credit reset event", position));
            end
            if (framing_words == 0) begin
                framing_start = $realtime;
                slot_first = in_slot;
            end
            framing_words++;

            // Count runs that follow a grant sent within two stat_clk cycles ahead of the event
            if (framing_words == 3 && events_pending > 0 && last_grant_time >= event_earliest - 2.0 * stat_period()) grants_ahead++;
            position = -1;
            grant_check = 0;
            run_open = framing_words >= 3;
            return;
        end

        // First word after framing opens a pass
        if (position < 0) begin
            if (framing_words >= 3) end_run();
            framing_words = 0;
            run_open = 0;
            statuses = cal_length * cal_repeat;
            position = 0;
            start_pass();
        end

        // DIP-2 word closes the pass
        if (position == statuses) begin
            dip2_framing_left = word == 2'b11 ? left : -1.0;
            end_pass();
            position = -1;
            slot_next = 1;
            return;
        end
        take_word(word);
        position++;
    endfunction

    // Check a run of framing words once it ends
    function automatic void end_run();
        runs_seen++;
        last_run_words = framing_words;
        if (events_pending == 0) return;
        resets_checked++;

        // Count a DIP-2 word of 11 that left after the credit reset could start, because it can be
        // the first run word
        if (dip2_framing_left >= event_earliest - 0.1 && framing_words == 31) framing_words++;

        // Leave out the framing slot word of the pass when 32 more follow it, because the
        // credit reset can start just after that word has left
        if (slot_first && framing_words == 33) framing_words--;
        if (framing_words < 32) begin
            fail($sformatf("run of %0d framing words after a credit reset (%s), expected at least 32", framing_words,
                event_name(event_kind)));
        end
        if (event_kind == EVENT_STAT_EN && events_pending == 1 && framing_words != 32) begin
            fail($sformatf("run of %0d framing words after STAT_EN cleared, expected 32", framing_words));
        end
        if ($realtime - event_last_earliest < 30.0 * stat_period()) begin
            fail($sformatf("run ended %0.1f ns after the last credit reset event, expected at least 31 stat_clk cycles",
                $realtime - event_last_earliest));
        end
        note($sformatf("credit reset %0d (%s, %0d events): first framing word %0.1f ns after the earliest, run of %0d framing words",
            resets_checked, event_name(event_kind), events_pending, framing_start - event_earliest, framing_words));
        events_pending = 0;
        idle_check = stat_en_off;
        foreach (granted_before[index]) granted_before[index] = 0;

        // The first pass must grant every address, unless the shared limit or a full region can refuse
        if (!stat_en_off && map_ready_mode == 0 && limit_allows_all()) grant_check = 1;
    endfunction

    function automatic void start_pass();
        code = 2'b00;
        dip2_framing_left = -1.0;
        if (!stat_en_off) idle_check = 0;
        if (grant_check_request && !stat_en_off) begin
            grant_check_request = 0;
            grant_check = 1;
        end
        // An address that the source still holds credit for, or that the pass before granted, need not be granted
        foreach (granted[index]) begin
            exempt[index] = granted_before[index] || credit[index] > 0;
            granted[index] = 0;
        end
        config_checked = expected_replies.size() == 0;
    endfunction

    function automatic void take_word(logic [1:0] word);
        int address;
        address = calendar[position % cal_length];
        code = {code[0], code[1]} ^ word;
        if (word != 2'b10) last_grant_time = $realtime;
        if (address < CHANNELS || address == 255) begin
            if (word != 2'b10) granted[index_of_address(address)] = 1;
            if (idle_check && address < CHANNELS && word != 2'b10) begin
                fail($sformatf("status %b for channel %0d while STAT_EN is 0", word, address));
            end
        end
    endfunction

    function automatic void end_pass();
        string missing;
        int count;
        if (idle_check) idle_passes++;
        granted_before = granted;
        if (!grant_check) return;
        grant_check = 0;
        missing = "";
        count = 0;
        for (int entry = 0; entry < cal_length; entry++) begin
            int index;
            if (calendar[entry] >= CHANNELS && calendar[entry] != 255) continue;
            index = index_of_address(calendar[entry]);
            if (index == CONFIG_INDEX && !config_checked) continue;
            if (!granted[index] && !exempt[index]) begin
                missing = {missing, $sformatf(" %0d", calendar[entry])};
                granted[index] = 1;
            end
            count++;
        end
        checked_passes++;
        if (missing != "") begin
            fail($sformatf("first pass after a credit reset grants nothing to address(es)%s", missing));
            return;
        end
        note($sformatf("credit reset: first pass grants every address of the calendar, %0d entries checked, %0d resets with a grant just ahead",
            count, grants_ahead));
    endfunction

endmodule

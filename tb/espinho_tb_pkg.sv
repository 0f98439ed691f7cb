// Espinho-SPI4 testbench shared state

`timescale 1ns/1ps

package espinho_tb_pkg;

    localparam int CHANNELS = 16;
    localparam int CONFIG_INDEX = 16;
    localparam int UNSERVED_INDEX = 17;
    localparam int REGION = 2 * (1024 / CHANNELS);
    localparam int QUEUES = 18;

    // Inputs change this long after their clock edge, inside the port budgets, so that a
    // zero-delay netlist whose clocks pass through cells never samples them in the same step.
    localparam real INPUT_DELAY_NS = 1.0;

    // Packet kinds
    localparam int KIND_NORMAL = 0;
    localparam int KIND_ABORT = 1;
    localparam int KIND_RESTART = 2;
    localparam int KIND_ODD_BURST = 3;
    localparam int KIND_OVERSIZE = 4;
    localparam int KIND_UNSERVED = 5;
    localparam int KIND_CONFIG = 6;
    localparam int KIND_CUT = 7;
    localparam int KIND_EXCESS = 8;
    localparam int KIND_FLOOD = 9;
    localparam int KIND_PROBE = 10;

    // Credit reset events
    localparam int EVENT_DIP4 = 0;
    localparam int EVENT_LINK = 1;
    localparam int EVENT_STAT_EN = 2;
    localparam int EVENT_DIP2 = 3;

    // Lanes ahead of a link reset that the block may still drop, in the input FIFO and decoder
    localparam int DROP_WINDOW_LANES = 96;

    typedef struct packed {
        int id;
        int index;
        int address;
        int length;
        int kind;
        int stop_bytes;
        bit ignore_credit;
        bit resend;
    } packet_t;

    typedef struct packed {
        int     id;
        int     channel;
        int     length;
        longint lane;
        longint sop_lane;
        int     descriptors;
        bit     may_cut;
        bit     may_lose;
        bit     flood;
        bit     at_risk;
    } frame_t;

    typedef struct packed {
        int tag;
        int address;
        int result;
        bit check_data;
        int data;
    } reply_t;

    // Run state
    string test_name = "";
    bit    failed = 0;
    longint core_cycle = 0;
    real   core_period_ns = 6.0;
    real   spi_period_ns = 6.43;

    // Packets waiting to be sent, in order for each queue. Verilator 5.046 loses entries when
    // push_back or delete(0) is called on one queue of an array of queues, so all queues share
    // one list.
    packet_t waiting_packets[$];
    int      next_packet_id = 1;
    byte unsigned config_bytes[$];

    // Frames expected on the mapper port, in order of their EOP
    frame_t  expected_frames[$];
    int      frames_seen = 0;
    int      frames_started = 0;
    int      frames_cut = 0;
    int      frames_lost = 0;
    longint  words_taken = 0;
    int      reply_words = 0;
    int      flood_refused = 0;
    int      frame_length_open = 0;
    int      frame_offset_open = 0;
    int      frame_cycles_max = 0;
    int      idle_frames = 0;
    int      idle_frames_at_start = 0;
    int      long_frames_seen = 0;
    bit      fcs_enabled = 0;
    int      upi_value = 1;
    bit      vectors_mode = 0;
    int      vector_position = 0;
    int      vector_count = 0;
    int      map_ready_mode = 0;
    int      map_ready_percent = 100;

    // Replies expected on rpl_data
    reply_t  expected_replies[$];
    int      reply_values[int];
    int      replies_seen = 0;
    int      rpl_ready_mode = 0;
    int      rpl_ready_percent = 100;

    // Source control
    bit      source_hold = 0;
    bit      source_late = 0;
    int      leftover_channel = -1;
    int      leftover_statuses = 0;
    int      watched_channel = -1;
    int      alone_channel = -1;
    bit      aligned[QUEUES];
    int      aligned_lane = 3;
    int      source_latency = 8;
    int      corrupt_requests = 0;
    int      corrupt_lane = -1;
    int      corrupted_words = 0;
    bit      abandon_request = 0;
    bit      train_request = 0;
    int      stray_request = 0;
    bit      auto_traffic = 0;
    int      auto_min_length = 256;
    int      auto_max_length = 1518;
    int      auto_channels = 16;
    bit      auto_excluded[QUEUES];
    bit      link_reset_active = 0;
    bit      core_reset_active = 0;
    bit      status_loss_allowed = 1;
    bit      outputs_judged = 0;
    bit      reset_garbage = 0;
    int      calendar[64];
    int      cal_length = 17;
    int      cal_repeat = 1;
    int      max_burst1 = 3;
    int      max_burst2 = 2;
    int      grant_limit = 64;

    // The source's own settings, which it loads at its next credit reset
    int      calendar_next[64];
    int      cal_length_next = 17;
    int      cal_repeat_next = 1;
    int      max_burst1_next = 3;
    int      max_burst2_next = 2;

    // Credit reset events caused by the testbench, and what the source did with them
    int      events_pending = 0;
    int      event_kind = EVENT_DIP4;
    realtime event_earliest = 0.0;
    realtime event_latest = 0.0;
    realtime event_last_earliest = 0.0;
    int      events_total = 0;
    int      source_resets = 0;
    int      reset_must_close = 0;
    int      reset_may_close = 0;
    int      packets_lost = 0;
    int      ended_before_cut = 0;
    int      resent_packets = 0;
    int      resent_commands = 0;
    int      lookahead_words = 0;
    int      corrupt_controls = 0;
    bit      status_flip_request = 0;
    int      status_flips = 0;
    bit      dip2_hold = 0;
    bit      stat_en_off = 0;
    int      idle_passes = 0;
    bit      grant_check_request = 0;
    int      runs_seen = 0;
    int      last_run_words = 0;
    bit      run_open = 0;

    // Source observations
    int      credit[QUEUES];
    bit      status_up = 0;
    int      status_frames = 0;
    int      open_packets = 0;
    int      dut_open_packets = 0;
    longint  spi_cycle = 0;
    longint  wait_cycles = 0;
    longint  window_cycles = 0;
    bit      window_open = 0;
    longint  full_window_cycles = 0;
    longint  full_cycles = 0;
    longint  full_wait_cycles = 0;
    bit      full_window_open = 0;
    bit      wait_notes = 1;
    longint  lanes_driven = 0;

    // Round trip of a grant on the rate runs, in ns and counts
    real     trip_source_ns = 0.0;
    real     trip_burst_ns = 0.0;
    real     trip_block_ns = 0.0;
    int      trip_source_count = 0;
    int      trip_burst_count = 0;
    int      trip_block_count = 0;
    int      trip_satisfied = 0;
    int      packets_sent = 0;
    int      closes_since_frame = 0;
    int      blocks_beyond_credit = 0;
    int      source_lanes_queued = 0;
    longint  quiet_cycles = 0;

    function automatic void fail(string message);
        if (!failed) $display("BENCH FAIL %0t ns: %s", $time, message);
        failed = 1;
        $finish;
    endfunction

    function automatic void note(string message);
        $display("%0t ns: %s", $time, message);
    endfunction

    // Pick a pseudo-random payload byte from packet and position
    function automatic logic [7:0] payload_byte(int id, int position);
        logic [31:0] mix;
        mix = id * 32'h9E3779B1 + position * 32'h85EBCA77;
        mix = mix ^ (mix >> 15);
        return mix[7:0] ^ mix[23:16];
    endfunction

    // Advance the GFP header check by one byte
    function automatic logic [15:0] hec_step(logic [15:0] code, logic [7:0] data);
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            logic feedback;
            feedback = code[15] ^ data[bit_index];
            code = {code[14:0], 1'b0};
            if (feedback) code = code ^ 16'h1021;
        end
        return code;
    endfunction

    // Advance the payload FCS by one byte
    function automatic logic [31:0] fcs_step(logic [31:0] code, logic [7:0] data);
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            logic feedback;
            feedback = code[31] ^ data[bit_index];
            code = {code[30:0], 1'b0};
            if (feedback) code = code ^ 32'h04C11DB7;
        end
        return code;
    endfunction

    function automatic logic [15:0] hec_of(logic [15:0] field);
        return hec_step(hec_step(16'h0000, field[15:8]), field[7:0]);
    endfunction

    // Fold the 16-bit DIP-4 code into four check bits
    function automatic logic [3:0] dip4_fold(logic [15:0] code);
        logic [3:0] check;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            check[bit_index] = code[bit_index] ^ code[bit_index + 4] ^ code[bit_index + 8] ^ code[bit_index + 12];
        end
        return check;
    endfunction

    function automatic logic [15:0] dip4_step(logic [15:0] code, logic [15:0] word);
        return {code[14:0], code[15]} ^ word;
    endfunction

    function automatic int max_burst1_for(int index);
        if (index == CONFIG_INDEX) return 1;
        return max_burst1;
    endfunction

    function automatic int max_burst2_for(int index);
        if (index == CONFIG_INDEX) return 1;
        return max_burst2;
    endfunction

    function automatic int index_of_address(int address);
        if (address < CHANNELS) return address;
        if (address == 255) return CONFIG_INDEX;
        return UNSERVED_INDEX;
    endfunction

    function automatic void default_calendar();
        for (int entry = 0; entry < 64; entry++) begin
            calendar[entry] = (entry < CHANNELS) ? entry : ((entry == CHANNELS) ? 255 : 0);
            calendar_next[entry] = calendar[entry];
        end
        cal_length = CHANNELS + 1;
        cal_length_next = CHANNELS + 1;
        cal_repeat = 1;
        cal_repeat_next = 1;
        max_burst1 = 3;
        max_burst2 = 2;
        max_burst1_next = 3;
        max_burst2_next = 2;
        grant_limit = 64;
    endfunction

    // Load the source's own settings, as it does at a credit reset
    function automatic void load_settings();
        calendar = calendar_next;
        cal_length = cal_length_next;
        cal_repeat = cal_repeat_next;
        max_burst1 = max_burst1_next;
        max_burst2 = max_burst2_next;
    endfunction

    // Report an event that starts a credit reset in the block between earliest and latest
    function automatic void note_event(int kind, realtime earliest, realtime latest);
        if (events_pending == 0) begin
            event_kind = kind;
            event_earliest = earliest;
        end
        event_last_earliest = earliest;
        event_latest = latest;
        events_pending++;
        events_total++;
    endfunction

    function automatic bit in_calendar(int address);
        for (int entry = 0; entry < cal_length; entry++) begin
            if (calendar[entry] == address) return 1;
        end
        return 0;
    endfunction

    // A grant to every address in one pass needs the shared limit to hold a full grant of each
    function automatic bit limit_allows_all();
        int channels;
        int room;
        channels = 0;
        for (int channel = 0; channel < CHANNELS; channel++) channels += in_calendar(channel);
        room = (grant_limit > 64) ? 64 : grant_limit;
        if (room > 52) room = 52;
        return channels * (max_burst1 > 64 ? 64 : (max_burst1 < 1 ? 1 : max_burst1)) + 1 <= room;
    endfunction

    function automatic int add_packet(int address, int length, int kind = KIND_NORMAL, int stop_bytes = 0);
        packet_t packet;
        packet.id = next_packet_id;
        packet.index = index_of_address(address);
        packet.address = address;
        packet.length = length;
        packet.kind = kind;
        packet.stop_bytes = (stop_bytes > 0) ? stop_bytes : length;
        packet.ignore_credit = (kind == KIND_UNSERVED || kind == KIND_EXCESS || kind == KIND_FLOOD || kind == KIND_PROBE);
        packet.resend = 0;
        next_packet_id++;
        waiting_packets.push_back(packet);
        return packet.id;
    endfunction

    function automatic int queued_packets();
        return waiting_packets.size();
    endfunction

    function automatic int first_waiting(int index);
        foreach (waiting_packets[position]) begin
            if (waiting_packets[position].index == index) return position;
        end
        return -1;
    endfunction

    // Take the oldest waiting packet of a queue
    function automatic packet_t take_packet(int index);
        packet_t packet;
        int position;
        position = first_waiting(index);
        packet = waiting_packets[position];
        waiting_packets.delete(position);
        return packet;
    endfunction

    function automatic void drop_packets(int index);
        for (int position = waiting_packets.size() - 1; position >= 0; position--) begin
            if (waiting_packets[position].index == index) waiting_packets.delete(position);
        end
    endfunction

endpackage

// Latency probes

`timescale 1ns/1ps

module latency_probe #(
    parameter int NUM_CHANNELS = 16,
    parameter int FILL_BITS = 9
) (
    input logic                          clk_core,
    input logic                          clk_qtr,
    input logic                          core_rst_n,
    input logic                          issue_edge,
    input logic [1:0]                    bank_read,
    input logic                          fifo_write,
    input logic [1:0]                    data_clk,
    input logic [NUM_CHANNELS*FILL_BITS-1:0] fill,
    input logic [(NUM_CHANNELS+1)*2-1:0] address_status,
    input logic                          slot_valid,
    input logic [4:0]                    slot_address,
    input logic [1:0]                    stat_data
);

    localparam realtime CORE_PERIOD = 6.0;
    localparam realtime QTR_PERIOD = 24.0;

    // Buffer reads
    // A read starts on the core edge that loads bank_read_address with a bank
    // selected, and ends on the core edge that writes its data into the
    // prefetch FIFO. The read-data register of each bank read must load in
    // between, or the FIFO took old data, and every FIFO write needs a read.
    realtime issue_queue[$];
    realtime issue_time = 0.0;
    bit      issue_seen = 0;
    realtime last_data_edge[2] = '{0.0, 0.0};
    bit [1:0] issue_banks_queue[$];
    int      reads = 0;
    int      worst_read = 0;
    int      early_reads = 0;

    always @(posedge data_clk[0]) last_data_edge[0] = $realtime;
    always @(posedge data_clk[1]) last_data_edge[1] = $realtime;

    always @(posedge clk_core) begin
        issue_seen <= core_rst_n && issue_edge;
        issue_time <= $realtime;
    end

    always @(negedge clk_core) begin
        if (!core_rst_n) begin
            issue_queue.delete();
            issue_banks_queue.delete();
        end else if (issue_seen && bank_read != 2'b00) begin
            issue_queue.push_back(issue_time);
            issue_banks_queue.push_back(bank_read);
        end
    end

    always @(posedge clk_core) begin
        if (core_rst_n && fifo_write && issue_queue.size() == 0) begin
            early_reads++;
        end else if (core_rst_n && fifo_write) begin
            realtime start;
            bit [1:0] banks;
            int cycles;
            start = issue_queue.pop_front();
            banks = issue_banks_queue.pop_front();
            cycles = int'(($realtime - start) / CORE_PERIOD);
            for (int bank = 0; bank < 2; bank++) begin
                if (banks[bank] && !(last_data_edge[bank] > start && last_data_edge[bank] < $realtime)) early_reads++;
            end
            reads++;
            if (cycles > worst_read) worst_read = cycles;
        end
    end

    // Fill to status
    // An event is a change of channel c's fill on core edge T0 after which
    // the credit unit's status register for c changes on the next core edge.
    // Its latency is the number of stat_clk cycles from T0 to the first
    // rising edge of stat_clk at which a calendar slot of c would launch the
    // new status, rounded up. That edge is where the word changes on
    // stat_data when the slot of c follows. Every slot of c that is actually
    // launched from then on, while the status holds, must carry it.
    //
    // RTL simulation lets a clk_qtr register take the value that a clk_core
    // register gets on the same edge, which the hardware takes one clk_qtr
    // edge later. The launch is therefore judged from the status before the
    // edge, as the hardware sees it.
    logic [NUM_CHANNELS*FILL_BITS-1:0] fill_before;
    logic [(NUM_CHANNELS+1)*2-1:0]     status_before;
    logic [(NUM_CHANNELS+1)*2-1:0]     status_at_edge;
    realtime                           edge_time = 0.0;
    realtime                           previous_edge = 0.0;

    bit         tracking[NUM_CHANNELS];
    bit         pending_status[NUM_CHANNELS];
    bit         reached[NUM_CHANNELS];
    realtime    pending_time[NUM_CHANNELS];
    realtime    change_time[NUM_CHANNELS];
    logic [1:0] new_status[NUM_CHANNELS];
    int         events = 0;
    int         slot_events = 0;
    int         slots = 0;
    int         stale_slots = 0;
    int         worst_status = 0;

    function automatic int cycles_since(input realtime start);
        return int'($ceil(($realtime - start) / QTR_PERIOD - 0.001));
    endfunction

    initial begin
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
            tracking[channel] = 0;
            pending_status[channel] = 0;
        end
    end

    always @(posedge clk_core) begin
        previous_edge = edge_time;
        edge_time = $realtime;
        status_at_edge = address_status;
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
            logic [1:0] status_now;
            status_now = address_status[2*channel +: 2];
            if (!core_rst_n) begin
                tracking[channel] = 0;
                pending_status[channel] = 0;
                continue;
            end

            // Start an event when the status follows a fill change
            if (pending_status[channel] && status_now != status_before[2*channel +: 2]) begin
                tracking[channel] = 1;
                reached[channel] = 0;
                change_time[channel] = pending_time[channel];
                new_status[channel] = status_now;
            end else if (tracking[channel] && status_now != new_status[channel]) begin
                tracking[channel] = 0;
            end
            pending_status[channel] = 0;

            // Note a fill change on the previous edge
            if (fill[FILL_BITS*channel +: FILL_BITS] != fill_before[FILL_BITS*channel +: FILL_BITS]) begin
                pending_status[channel] = 1;
                pending_time[channel] = previous_edge;
            end
        end
        fill_before = fill;
        status_before = address_status;
    end

    // Find the first launch edge that carries the new status
    always @(posedge clk_qtr) begin
        for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
            if (tracking[channel] && $realtime > change_time[channel]) begin
                if (!reached[channel] && status_at_edge[2*channel +: 2] == new_status[channel]) begin
                    reached[channel] = 1;
                    events++;
                    if (cycles_since(change_time[channel]) > worst_status) worst_status = cycles_since(change_time[channel]);
                end
            end
        end
    end

    // Check the slots that are launched
    logic [4:0] launched_address;
    bit         launched = 0;

    always @(posedge clk_qtr) begin
        launched = core_rst_n && slot_valid && slot_address < NUM_CHANNELS;
        launched_address = slot_address;
    end

    always @(negedge clk_core) begin
        if (launched) begin
            int channel;
            channel = launched_address;
            launched = 0;
            slots++;
            if (tracking[channel] && reached[channel] && address_status[2*channel +: 2] == new_status[channel]) begin
                slot_events++;
                if (stat_data != new_status[channel]) stale_slots++;
            end
        end
    end

    final begin
        $display("latency: %0d buffer reads, %0d FIFO writes without new read data", reads, early_reads);
        $display("latency: %0d status changes after a fill change, %0d calendar slots, %0d of them after a change",
                 events, slots, slot_events);
        $display("FIGURE buffer_read_cycles %0d", worst_read);
        $display("FIGURE fill_to_status_qtr %0d", worst_status);
        $display("LATENCY COUNTS %0d %0d %0d %0d %0d", reads, early_reads, events, slot_events, stale_slots);
    end

endmodule

bind espinho latency_probe #(
    .NUM_CHANNELS(NUM_CHANNELS)
) u_latency_probe (
    .clk_core      (clk_core),
    .clk_qtr       (clk_qtr),
    .core_rst_n    (core_rst_n),
    .issue_edge    (u_buf_read.issue_edge),
    .bank_read     (bank_read),
    .fifo_write    (u_buf_read.fifo_even_write | u_buf_read.fifo_odd_write),
    .data_clk      ({u_pkt_buffer.gen_bank[1].data_clk, u_pkt_buffer.gen_bank[0].data_clk}),
    .fill          (fill),
    .address_status(address_status),
    .slot_valid    (u_stat_gen.send_status & ~u_stat_gen.run_word & u_stat_gen.served),
    .slot_address  (u_stat_gen.address),
    .stat_data     (stat_data)
);

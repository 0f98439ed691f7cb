// Configuration registers

module cfg_regs #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic        clk_core,
    input  logic        clk_qtr,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cmd_valid,
    input  logic [63:0] cmd_data,
    output logic        cmd_room,
    output logic [31:0] rpl_data,
    output logic        rpl_valid,
    input  logic        rpl_ready,
    input  logic        in_sync,
    input  logic        restart,
    output logic        stat_en,
    output logic        fcs_en,
    output logic [7:0]  upi,
    output logic [6:0]  max_burst1,
    output logic [6:0]  max_burst2,
    output logic [6:0]  grant_limit,
    output logic [6:0]  cal_len,
    output logic [3:0]  cal_m,
    input  logic [5:0]  cal_index,
    output logic [7:0]  cal_entry,
    input  logic [2:0]  dip4_error_event,
    input  logic        sync_loss_event,
    input  logic [2:0]  bad_address_event,
    input  logic [1:0]  cut_event,
    input  logic [1:0]  errored_event,
    input  logic [1:0]  overrun_event,
    input  logic        frame_event
);

    localparam int COMMANDS = 8;
    localparam int REPLIES = 4;
    localparam int COUNTERS = 8;
    localparam int REGISTERS = 10;
    localparam int CALENDAR_ENTRIES = 64;
    localparam logic [31:0] IDENTIFIER = 32'h45535034;

    // Register numbers in the first page
    localparam int ID = 0;
    localparam int STATUS = 1;
    localparam int CONTROL = 2;
    localparam int UPI = 3;
    localparam int MAXBURST1 = 4;
    localparam int MAXBURST2 = 5;
    localparam int GRANT_LIMIT = 6;
    localparam int HOLE = 7;
    localparam int CAL_LEN = 8;
    localparam int CAL_M = 9;

    // Counter numbers in the third page
    localparam int DIP4_ERRORS = 0;
    localparam int SYNC_LOSSES = 1;
    localparam int BAD_ADDRESS = 2;
    localparam int CUT_PACKETS = 3;
    localparam int ERRORED_PACKETS = 4;
    localparam int CREDIT_OVERRUN = 5;
    localparam int CFG_DROPPED = 6;
    localparam int FRAMES_SENT = 7;

    // Command buffer pointers on clk_core
    logic [3:0] command_write_pointer;
    logic [3:0] command_read_pointer;
    logic [3:0] command_read_pointer_core;
    logic [3:0] command_count;
    logic       command_accept;
    logic       command_drop;
    logic       reply_room;
    logic       reply_room_core;

    assign command_count = command_write_pointer - command_read_pointer_core;
    assign command_accept = cmd_valid && !command_count[3];
    assign command_drop = cmd_valid && command_count[3];

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            command_write_pointer <= 4'd0;
            command_read_pointer_core <= 4'd0;
            reply_room_core <= 1'b0;
            cmd_room <= 1'b0;
        end else begin
            if (command_accept) begin
                command_write_pointer <= command_write_pointer + 4'd1;
            end
            command_read_pointer_core <= command_read_pointer;
            reply_room_core <= reply_room;
            cmd_room <= (command_count < 4'd6 || (command_count == 4'd6 && !command_accept)) && reply_room_core;
        end
    end

    // Store commands with the opcode reduced to write and read flags
    // No register is wider than 12 bits, so the rest of the write data is not kept.
    logic [COMMANDS-1:0][37:0] command_entry;

    for (genvar e = 0; e < COMMANDS; e++) begin : g_command
        logic        load;
        logic        entry_clock;
        logic [37:0] stored;

        assign load = command_accept && command_write_pointer[2:0] == 3'(e);

        clock_gate u_gate (
            .clk        (clk_core),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= {cmd_data[63:56] == 8'h01, cmd_data[63:56] == 8'h02, cmd_data[55:32], cmd_data[11:0]};
        end

        assign command_entry[e] = stored;
    end

    // Count events
    // Register the increments ahead of the counters to keep the event inputs
    // and the command drop off the 16-bit adders. A counter therefore shows an
    // event one core cycle later.
    logic [15:0] event_count [COUNTERS];
    logic [2:0]  event_increment [COUNTERS];
    logic [2:0]  event_step [COUNTERS];

    assign event_increment[DIP4_ERRORS] = dip4_error_event;
    assign event_increment[SYNC_LOSSES] = {2'd0, sync_loss_event};
    assign event_increment[BAD_ADDRESS] = bad_address_event;
    assign event_increment[CUT_PACKETS] = {2'd0, cut_event[0]} + {2'd0, cut_event[1]};
    assign event_increment[ERRORED_PACKETS] = {2'd0, errored_event[0]} + {2'd0, errored_event[1]};
    assign event_increment[CREDIT_OVERRUN] = {2'd0, overrun_event[0]} + {2'd0, overrun_event[1]};
    assign event_increment[CFG_DROPPED] = {2'd0, command_drop};
    assign event_increment[FRAMES_SENT] = {2'd0, frame_event};

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                event_step[i] <= 3'd0;
                event_count[i] <= 16'd0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                event_step[i] <= event_increment[i];
                event_count[i] <= event_count[i] + {13'd0, event_step[i]};
            end
        end
    end

    // Bring the write pointer to clk_qtr
    logic [3:0] command_write_pointer_qtr;

    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            command_write_pointer_qtr <= 4'd0;
        end else begin
            command_write_pointer_qtr <= command_write_pointer;
        end
    end

    // Step through one command at a time
    typedef enum logic [1:0] {
        WAIT    = 2'd0,
        DECODE  = 2'd1,
        EXECUTE = 2'd2,
        REPLY   = 2'd3
    } step_t;

    step_t      step;
    logic [2:0] reply_count;
    logic       fetch;

    assign fetch = step == WAIT && command_write_pointer_qtr != command_read_pointer && !reply_count[2];

    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            step <= WAIT;
            command_read_pointer <= 4'd0;
        end else begin
            case (step)
                WAIT: begin
                    if (fetch) begin
                        step <= DECODE;
                        command_read_pointer <= command_read_pointer + 4'd1;
                    end
                end
                DECODE: begin
                    step <= EXECUTE;
                end
                EXECUTE: begin
                    step <= REPLY;
                end
                default: begin
                    step <= WAIT;
                end
            endcase
        end
    end

    // Take the oldest command from clk_core
    logic        current_clock;
    logic [37:0] current;
    logic        current_write;
    logic        current_read;
    logic [7:0]  current_tag;
    logic [15:0] current_address;
    logic [11:0] current_data;

    clock_gate u_current_gate (
        .clk        (clk_qtr),
        .enable     (fetch),
        .test_enable(scan_en),
        .gated_clk  (current_clock)
    );

    always_ff @(posedge current_clock) begin
        current <= command_entry[command_read_pointer[2:0]];
    end

    assign current_write = current[37];
    assign current_read = current[36];
    assign current_tag = current[35:28];
    assign current_address = current[27:12];
    assign current_data = current[11:0];

    // Decode the register address
    logic [5:0]           word;
    logic                 aligned;
    logic                 page_registers;
    logic                 page_calendar;
    logic                 page_counters;
    logic                 known;
    logic [1:0]           result_next;
    logic [REGISTERS-1:0] register_select_next;
    logic [COUNTERS-1:0]  counter_select_next;

    assign word = current_address[7:2];
    assign aligned = current_address[15:10] == 6'd0 && current_address[1:0] == 2'd0;
    assign page_registers = aligned && current_address[9:8] == 2'd0 && word < 6'(REGISTERS) && word != 6'(HOLE);
    assign page_calendar = aligned && current_address[9:8] == 2'd1;
    assign page_counters = aligned && current_address[9:8] == 2'd2 && word < 6'(COUNTERS);
    assign known = page_registers || page_calendar || page_counters;

    always_comb begin
        if (!current_write && !current_read) begin
            result_next = 2'd1;
        end else if (!known) begin
            result_next = 2'd2;
        end else begin
            result_next = 2'd0;
        end
    end

    for (genvar r = 0; r < REGISTERS; r++) begin : g_register_select
        assign register_select_next[r] = result_next == 2'd0 && page_registers && word == 6'(r);
    end

    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter_select
        assign counter_select_next[c] = result_next == 2'd0 && page_counters && word == 6'(c);
    end

    // Register the decoded command
    logic [1:0]           result;
    logic [REGISTERS-1:0] register_select;
    logic [COUNTERS-1:0]  counter_select;
    logic                 calendar_select;

    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            result <= 2'd0;
            register_select <= '0;
            counter_select <= '0;
            calendar_select <= 1'b0;
        end else begin
            result <= result_next;
            register_select <= register_select_next;
            counter_select <= counter_select_next;
            calendar_select <= result_next == 2'd0 && page_calendar;
        end
    end

    // Write the selected register
    logic                        write_step;
    logic [REGISTERS-1:0]        register_load;
    logic [CALENDAR_ENTRIES-1:0] calendar_load;

    assign write_step = step == EXECUTE && current_write;
    assign register_load = register_select & {REGISTERS{write_step}};

    for (genvar k = 0; k < CALENDAR_ENTRIES; k++) begin : g_calendar_load
        assign calendar_load[k] = write_step && calendar_select && word == 6'(k);
    end

    // Control register
    logic control_clock;

    clock_gate u_control_gate (
        .clk        (clk_qtr),
        .enable     (register_load[CONTROL]),
        .test_enable(scan_en),
        .gated_clk  (control_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            stat_en <= 1'b1;
            fcs_en <= 1'b0;
        end else begin
            stat_en <= current_data[0];
            fcs_en <= current_data[1];
        end
    end

    // User payload identifier
    logic upi_clock;

    clock_gate u_upi_gate (
        .clk        (clk_qtr),
        .enable     (register_load[UPI]),
        .test_enable(scan_en),
        .gated_clk  (upi_clock)
    );

    always_ff @(posedge upi_clock or negedge rst_n) begin
        if (!rst_n) begin
            upi <= 8'd1;
        end else begin
            upi <= current_data[7:0];
        end
    end

    // MaxBurst1
    logic       burst1_clock;
    logic [6:0] burst1_value;

    clock_gate u_burst1_gate (
        .clk        (clk_qtr),
        .enable     (register_load[MAXBURST1]),
        .test_enable(scan_en),
        .gated_clk  (burst1_clock)
    );

    always_ff @(posedge burst1_clock or negedge rst_n) begin
        if (!rst_n) begin
            burst1_value <= 7'd3;
        end else begin
            burst1_value <= current_data[6:0];
        end
    end

    // MaxBurst2
    logic       burst2_clock;
    logic [6:0] burst2_value;

    clock_gate u_burst2_gate (
        .clk        (clk_qtr),
        .enable     (register_load[MAXBURST2]),
        .test_enable(scan_en),
        .gated_clk  (burst2_clock)
    );

    always_ff @(posedge burst2_clock or negedge rst_n) begin
        if (!rst_n) begin
            burst2_value <= 7'd2;
        end else begin
            burst2_value <= current_data[6:0];
        end
    end

    // Shared grant limit
    logic limit_clock;

    clock_gate u_limit_gate (
        .clk        (clk_qtr),
        .enable     (register_load[GRANT_LIMIT]),
        .test_enable(scan_en),
        .gated_clk  (limit_clock)
    );

    always_ff @(posedge limit_clock or negedge rst_n) begin
        if (!rst_n) begin
            grant_limit <= 7'd64;
        end else begin
            grant_limit <= current_data[6:0];
        end
    end

    // Calendar length
    logic       cal_len_clock;
    logic [6:0] cal_len_value;

    clock_gate u_cal_len_gate (
        .clk        (clk_qtr),
        .enable     (register_load[CAL_LEN]),
        .test_enable(scan_en),
        .gated_clk  (cal_len_clock)
    );

    always_ff @(posedge cal_len_clock or negedge rst_n) begin
        if (!rst_n) begin
            cal_len_value <= 7'(NUM_CHANNELS + 1);
        end else begin
            cal_len_value <= current_data[6:0];
        end
    end

    // Calendar repetitions
    logic       cal_m_clock;
    logic [3:0] cal_m_value;

    clock_gate u_cal_m_gate (
        .clk        (clk_qtr),
        .enable     (register_load[CAL_M]),
        .test_enable(scan_en),
        .gated_clk  (cal_m_clock)
    );

    always_ff @(posedge cal_m_clock or negedge rst_n) begin
        if (!rst_n) begin
            cal_m_value <= 4'd1;
        end else begin
            cal_m_value <= current_data[3:0];
        end
    end

    // Calendar entries
    logic [CALENDAR_ENTRIES-1:0][7:0] calendar;
    logic [CALENDAR_ENTRIES-1:0][7:0] calendar_active;
    logic                             active_clock;

    // Load the active copies at a credit reset
    // The status source and the credit unit use only these, so a write to
    // the calendar or to MaxBurst reaches both sides of the link together.
    clock_gate u_active_gate (
        .clk        (clk_qtr),
        .enable     (restart),
        .test_enable(scan_en),
        .gated_clk  (active_clock)
    );

    always_ff @(posedge active_clock or negedge rst_n) begin
        if (!rst_n) begin
            max_burst1 <= 7'd3;
            max_burst2 <= 7'd2;
            cal_len <= 7'(NUM_CHANNELS + 1);
            cal_m <= 4'd1;
        end else begin
            max_burst1 <= burst1_value;
            max_burst2 <= burst2_value;
            cal_len <= cal_len_value;
            cal_m <= cal_m_value;
        end
    end

    for (genvar k = 0; k < CALENDAR_ENTRIES; k++) begin : g_calendar
        localparam logic [7:0] RESET_ENTRY = (k < NUM_CHANNELS) ? 8'(k) : (k == NUM_CHANNELS) ? 8'd255 : 8'd0;

        logic       entry_clock;
        logic [7:0] stored;
        logic [7:0] active;

        clock_gate u_gate (
            .clk        (clk_qtr),
            .enable     (calendar_load[k]),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                stored <= RESET_ENTRY;
            end else begin
                stored <= current_data[7:0];
            end
        end

        always_ff @(posedge active_clock or negedge rst_n) begin
            if (!rst_n) begin
                active <= RESET_ENTRY;
            end else begin
                active <= stored;
            end
        end

        assign calendar[k] = stored;
        assign calendar_active[k] = active;
    end

    assign cal_entry = calendar_active[cal_index];

    // Read the selected register
    // Counters and STATUS come straight from clk_core registers. Each is
    // gated by a registered select so that the crossing is one AND-OR.
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        read_value = read_value | ({32{register_select[ID]}} & IDENTIFIER);
        read_value = read_value | ({32{register_select[STATUS]}} & {31'd0, in_sync});
        read_value = read_value | ({32{register_select[CONTROL]}} & {30'd0, fcs_en, stat_en});
        read_value = read_value | ({32{register_select[UPI]}} & {24'd0, upi});
        read_value = read_value | ({32{register_select[MAXBURST1]}} & {25'd0, burst1_value});
        read_value = read_value | ({32{register_select[MAXBURST2]}} & {25'd0, burst2_value});
        read_value = read_value | ({32{register_select[GRANT_LIMIT]}} & {25'd0, grant_limit});
        read_value = read_value | ({32{register_select[CAL_LEN]}} & {25'd0, cal_len_value});
        read_value = read_value | ({32{register_select[CAL_M]}} & {28'd0, cal_m_value});
        read_value = read_value | ({32{calendar_select}} & {24'd0, calendar[word]});
        for (int c = 0; c < COUNTERS; c++) begin
            read_value = read_value | ({32{counter_select[c]}} & {16'd0, event_count[c]});
        end
    end

    // Reply buffer
    logic [2:0]  reply_write_pointer;
    logic [2:0]  reply_read_pointer;
    logic        reply_word;
    logic        reply_push;
    logic        reply_pop;
    logic [2:0]  reply_count_next;
    logic [REPLIES-1:0][63:0] reply_entry;

    assign reply_push = step == REPLY;
    assign reply_pop = rpl_valid && rpl_ready && reply_word;
    assign reply_count = reply_write_pointer - reply_read_pointer;
    assign reply_count_next = reply_count + {2'd0, reply_push} - {2'd0, reply_pop};

    for (genvar e = 0; e < REPLIES; e++) begin : g_reply
        logic        load;
        logic        entry_clock;
        logic [63:0] stored;

        assign load = reply_push && reply_write_pointer[1:0] == 2'(e);

        clock_gate u_gate (
            .clk        (clk_qtr),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= {6'd0, result, current_tag, current_address, read_value};
        end

        assign reply_entry[e] = stored;
    end

    // Offer reply words in order
    always_ff @(posedge clk_qtr or negedge rst_n) begin
        if (!rst_n) begin
            reply_write_pointer <= 3'd0;
            reply_read_pointer <= 3'd0;
            reply_word <= 1'b0;
            reply_room <= 1'b0;
        end else begin
            if (reply_push) begin
                reply_write_pointer <= reply_write_pointer + 3'd1;
            end
            if (rpl_valid && rpl_ready) begin
                reply_word <= !reply_word;
            end
            if (reply_pop) begin
                reply_read_pointer <= reply_read_pointer + 3'd1;
            end
            reply_room <= reply_count_next <= 3'd2;
        end
    end

    assign rpl_valid = reply_write_pointer != reply_read_pointer;
    assign rpl_data = reply_word ? reply_entry[reply_read_pointer[1:0]][31:0] : reply_entry[reply_read_pointer[1:0]][63:32];

endmodule

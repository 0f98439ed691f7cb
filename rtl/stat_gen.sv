// FIFO status source

module stat_gen #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [(NUM_CHANNELS+1)*2-1:0] address_status,
    input  logic                          restart,
    input  logic                          stat_en,
    input  logic [6:0]                    cal_len,
    input  logic [3:0]                    cal_m,
    output logic [5:0]                    cal_index,
    input  logic [7:0]                    cal_entry,
    output logic [1:0]                    stat_data,
    output logic                          framing_run,
    output logic                          run_start,
    output logic                          grant_toggle,
    output logic [4:0]                    grant_index,
    output logic [1:0]                    grant_status
);

    localparam int ADDRESSES = NUM_CHANNELS + 1;
    localparam int RUN_WORDS = 32;

    typedef enum logic [1:0] {
        FRAMING  = 2'd0,
        CALENDAR = 2'd1,
        PARITY   = 2'd2
    } phase_t;

    // Count the framing run
    // Every edge that finds a credit reset starts the run again, so the run
    // lasts as long as the credit unit keeps requesting it and 32 words more.
    logic [4:0] run_count;
    logic       run_word;
    logic       sequencer_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_run <= 1'b1;
            run_count <= 5'd0;
            run_start <= 1'b0;
        end else if (restart) begin
            framing_run <= 1'b1;
            run_count <= 5'd0;
            run_start <= !run_start;
        end else if (framing_run) begin
            if (run_count == 5'(RUN_WORDS - 1)) begin
                framing_run <= 1'b0;
            end else begin
                run_count <= run_count + 5'd1;
            end
        end
    end

    // Release the sequencer two edges before the run ends
    // The sequencer leads stat_data by two edges, so the first status of the
    // next pass follows the last framing word directly.
    assign run_word = restart || (framing_run && run_count != 5'(RUN_WORDS - 1));
    assign sequencer_held = restart || (framing_run && run_count < 5'(RUN_WORDS - 3));

    // Bring the calendar size into range
    logic [5:0] last_entry;
    logic [3:0] last_round;

    assign last_entry = (cal_len == 7'd0) ? 6'd0 : (cal_len > 7'd64) ? 6'd63 : 6'(cal_len - 7'd1);
    assign last_round = (cal_m == 4'd0) ? 4'd0 : cal_m - 4'd1;

    // Step through framing, calendar and DIP-2
    // STAT_EN is taken at the start of each pass. While it is 0 every channel
    // is sent as Satisfied, and address 255 is still served.
    phase_t     phase;
    logic [3:0] round;
    logic       primed;
    logic       channels_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= FRAMING;
            cal_index <= 6'd0;
            round <= 4'd0;
            primed <= 1'b0;
            channels_on <= 1'b1;
        end else if (sequencer_held) begin
            phase <= FRAMING;
            cal_index <= 6'd0;
            round <= 4'd0;
        end else begin
            case (phase)
                FRAMING: begin
                    phase <= CALENDAR;
                    cal_index <= 6'd0;
                    round <= 4'd0;
                    channels_on <= stat_en;
                end
                CALENDAR: begin
                    if (cal_index >= last_entry) begin
                        cal_index <= 6'd0;
                        if (round >= last_round) begin
                            phase <= PARITY;
                        end else begin
                            round <= round + 4'd1;
                        end
                    end else begin
                        cal_index <= cal_index + 6'd1;
                    end
                end
                default: begin
                    phase <= FRAMING;
                    primed <= 1'b1;
                end
            endcase
        end
    end

    // Register the calendar entry
    // The first pass after reset is sent as framing, so nothing is granted
    // before the source has seen a whole calendar.
    logic [7:0] entry;
    logic       send_status;
    logic       send_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= 8'd0;
            send_status <= 1'b0;
            send_parity <= 1'b0;
        end else begin
            entry <= cal_entry;
            send_status <= primed && phase == CALENDAR;
            send_parity <= primed && phase == PARITY;
        end
    end

    // Decode the port address
    logic                 served;
    logic [4:0]           address;
    logic [ADDRESSES-1:0] select;

    assign served = (entry < 8'(NUM_CHANNELS) && channels_on) || entry == 8'd255;
    assign address = (entry == 8'd255) ? 5'(NUM_CHANNELS) : entry[4:0];

    for (genvar a = 0; a < ADDRESSES; a++) begin : g_select
        assign select[a] = served && address == 5'(a);
    end

    // Pick the status from clk_core
    // This path starts at a clk_core register, so it is kept to one AND-OR.
    logic [1:0] sampled;
    logic [1:0] status_word;
    logic       grant_now;

    always_comb begin
        sampled = 2'b00;
        for (int a = 0; a < ADDRESSES; a++) begin
            sampled = sampled | (address_status[2*a +: 2] & {2{select[a]}});
        end
    end

    assign status_word = served ? sampled : 2'b10;
    assign grant_now = send_status && !run_word && served && !sampled[1];

    // Send the status word and keep DIP-2
    logic [1:0] parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_data <= 2'b11;
            parity <= 2'b00;
        end else if (run_word) begin
            stat_data <= 2'b11;
            parity <= 2'b00;
        end else if (send_status) begin
            stat_data <= status_word;
            parity <= {parity[0], parity[1]} ^ status_word;
        end else if (send_parity) begin
            stat_data <= ~parity;
            parity <= 2'b00;
        end else begin
            stat_data <= 2'b11;
            parity <= 2'b00;
        end
    end

    // Report the grant to the credit unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_toggle <= 1'b0;
            grant_index <= 5'd0;
            grant_status <= 2'b10;
        end else if (grant_now) begin
            grant_toggle <= !grant_toggle;
            grant_index <= address;
            grant_status <= sampled;
        end
    end

endmodule

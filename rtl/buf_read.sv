// Read scheduler

module buf_read #(
    parameter int NUM_CHANNELS = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    output logic [1:0]   phase,
    input  logic [9:0]   dq_count,
    output logic         dq_pop,
    input  logic         dq_pop_valid,
    input  logic [31:0]  dq_pop_data,
    output logic [1:0]   bank_read,
    output logic [19:0]  bank_read_address,
    input  logic [255:0] bank_read_data,
    output logic         release_valid,
    output logic [4:0]   release_chan,
    output logic [8:0]   release_count,
    output logic         seg_valid,
    input  logic         seg_ready,
    output logic [127:0] seg_data,
    output logic [4:0]   seg_bytes,
    output logic         seg_first,
    output logic         seg_last,
    output logic [7:0]   frame_chan,
    output logic [12:0]  frame_length
);

    // A region of R segments is R/2 rows in each bank, starting at row c x R/2
    localparam int REGION_ROWS = 1024 / NUM_CHANNELS;

    // Count the phase
    logic issue_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign issue_edge = ~phase[0];

    // Pop descriptors ahead
    // Four descriptor entries cover three pops in flight and the one waiting
    // to load, which keeps one pop in every clk_half cycle.
    logic       current_valid;
    logic [1:0] pops_in_flight;
    logic [1:0] pops_pending;
    logic [2:0] desc_count;
    logic       load_current;
    logic [3:0] desc_committed;
    logic       pop_now;

    assign load_current = phase[0] & ~current_valid & (desc_count != 3'd0);
    assign pops_pending = pops_in_flight - 2'(dq_pop_valid);
    assign desc_committed = 4'(desc_count) + 4'(pops_in_flight) - 4'(load_current);
    assign pop_now = phase[0] & (dq_count > 10'(pops_pending)) & (desc_committed < 4'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dq_pop <= 1'b0;
            pops_in_flight <= 2'd0;
        end else begin
            dq_pop <= pop_now;
            pops_in_flight <= pops_in_flight + 2'(pop_now) - 2'(dq_pop_valid);
        end
    end

    // Store descriptors with their region rows
    logic [9:0]  arriving_base;
    logic [9:0]  arriving_last;
    logic [49:0] arriving_entry;
    logic [1:0]  desc_head;
    logic [1:0]  desc_tail;
    logic [3:0][49:0] desc_table;

    assign arriving_base = 10'(dq_pop_data[4:0] * 10'(REGION_ROWS));
    assign arriving_last = arriving_base + 10'(REGION_ROWS - 1);
    assign arriving_entry = {dq_pop_data[29:0], arriving_base, arriving_last};

    for (genvar index = 0; index < 4; index++) begin : gen_descriptor
        logic        entry_clk;
        logic [49:0] entry;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (dq_pop_valid & (desc_tail == 2'(index))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= arriving_entry;
        end

        assign desc_table[index] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_head <= 2'd0;
            desc_tail <= 2'd0;
            desc_count <= 3'd0;
        end else begin
            desc_head <= desc_head + 2'(load_current);
            desc_tail <= desc_tail + 2'(dq_pop_valid);
            desc_count <= desc_count + 3'(dq_pop_valid) - 3'(load_current);
        end
    end

    // Unpack the next descriptor
    logic [49:0] next_entry;
    logic        next_error;
    logic [12:0] next_length;
    logic [10:0] next_start;
    logic [4:0]  next_chan;
    logic [9:0]  next_base;
    logic [9:0]  next_last;

    assign next_entry = desc_table[desc_head];
    assign next_error = next_entry[49];
    assign next_length = next_entry[48:36];
    assign next_start = next_entry[35:25];
    assign next_chan = next_entry[24:20];
    assign next_base = next_entry[19:10];
    assign next_last = next_entry[9:0];

    // Load and advance the current descriptor
    // Row and bank name the next segment to read. Consecutive segments
    // alternate banks, and bank 0 moves to the next row after bank 1.
    logic        current_error;
    logic        current_first;
    logic        current_bank;
    logic [4:0]  current_chan;
    logic [12:0] current_length;
    logic [8:0]  remaining;
    logic [9:0]  current_row;
    logic [9:0]  base_row;
    logic [9:0]  last_row;

    // Decide the reads of this clk_half cycle
    logic [3:0] reserved;
    logic       good;
    logic       issue_one;
    logic       issue_two;
    logic       slot_last;
    logic [9:0] next_row;

    assign good = current_valid & ~current_error;
    assign issue_one = good & (reserved != 4'd8);
    assign issue_two = issue_one & (remaining != 9'd1) & (reserved < 4'd7);
    assign slot_last = issue_two ? (remaining == 9'd2) : (remaining == 9'd1);
    assign next_row = (current_row == last_row) ? base_row : current_row + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_error <= 1'b0;
            current_first <= 1'b0;
            current_bank <= 1'b0;
            current_chan <= 5'd0;
            current_length <= 13'd0;
            remaining <= 9'd0;
            current_row <= 10'd0;
            base_row <= 10'd0;
            last_row <= 10'd0;
        end else if (load_current) begin
            current_valid <= 1'b1;
            current_error <= next_error;
            current_first <= 1'b1;
            current_bank <= next_start[0];
            current_chan <= next_chan;
            current_length <= next_length;
            remaining <= next_length[12:4] + 9'(|next_length[3:0]);
            current_row <= next_start[10:1];
            base_row <= next_base;
            last_row <= next_last;
        end else if (issue_edge) begin
            if (current_valid & current_error) begin
                current_valid <= 1'b0;
            end
            if (issue_one) begin
                current_valid <= ~slot_last;
                current_first <= 1'b0;
                current_bank <= current_bank ^ ~issue_two;
                remaining <= remaining - (issue_two ? 9'd2 : 9'd1);
                if (issue_two | current_bank) begin
                    current_row <= next_row;
                end
            end
        end
    end

    // Load macro inputs and the first pipeline stage
    // These registers load only on edges to an odd count, half way between
    // clk_half edges, which gives the crossing into clk_half a full core period.
    logic       stage1_release;
    logic [8:0] stage1_count;
    logic [4:0] stage1_chan;
    logic [12:0] stage1_length;
    logic       stage1_first;
    logic       stage1_last;
    logic       stage1_first_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= 2'b00;
            bank_read_address <= 20'd0;
            stage1_release <= 1'b0;
            stage1_count <= 9'd0;
            stage1_chan <= 5'd0;
            stage1_length <= 13'd0;
            stage1_first <= 1'b0;
            stage1_last <= 1'b0;
            stage1_first_bank <= 1'b0;
        end else if (issue_edge) begin
            bank_read[0] <= current_bank ? issue_two : issue_one;
            bank_read[1] <= current_bank ? issue_one : issue_two;
            bank_read_address[9:0] <= current_bank ? next_row : current_row;
            bank_read_address[19:10] <= current_row;
            stage1_release <= issue_one | (current_valid & current_error);
            stage1_count <= current_error ? current_length[12:4] : (issue_two ? 9'd2 : 9'd1);
            stage1_chan <= current_chan;
            stage1_length <= current_length;
            stage1_first <= current_first;
            stage1_last <= slot_last;
            stage1_first_bank <= current_bank;
        end
    end

    // Carry the read through the macro access
    logic [1:0]  stage2_read;
    logic        stage2_release;
    logic [8:0]  stage2_count;
    logic [4:0]  stage2_chan;
    logic [12:0] stage2_length;
    logic        stage2_first;
    logic        stage2_last;
    logic        stage2_first_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_read <= 2'b00;
            stage2_release <= 1'b0;
            stage2_count <= 9'd0;
            stage2_chan <= 5'd0;
            stage2_length <= 13'd0;
            stage2_first <= 1'b0;
            stage2_last <= 1'b0;
            stage2_first_bank <= 1'b0;
        end else if (issue_edge) begin
            stage2_read <= bank_read;
            stage2_release <= stage1_release;
            stage2_count <= stage1_count;
            stage2_chan <= stage1_chan;
            stage2_length <= stage1_length;
            stage2_first <= stage1_first;
            stage2_last <= stage1_last;
            stage2_first_bank <= stage1_first_bank;
        end
    end

    // Release segments as their data reaches the core
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_chan <= 5'd0;
            release_count <= 9'd0;
        end else begin
            release_valid <= issue_edge & stage2_release;
            release_chan <= stage2_chan;
            release_count <= stage2_count;
        end
    end

    // Steer read data into the prefetch FIFO
    // The FIFO is two halves of four, even and odd positions, so the two
    // segments of one read always land in different halves. Each entry also
    // holds its byte count, worked out here rather than behind the read
    // multiplexer.
    logic         fifo_tail_odd;
    logic [1:0]   fifo_even_tail;
    logic [1:0]   fifo_odd_tail;
    logic         read_any;
    logic         read_both;
    logic         fifo_even_write;
    logic         fifo_odd_write;
    logic         even_from_bank1;
    logic         even_last;
    logic         odd_last;
    logic         short_tail;
    logic [4:0]   even_bytes;
    logic [4:0]   odd_bytes;
    logic [152:0] fifo_even_input;
    logic [152:0] fifo_odd_input;

    assign read_any = issue_edge & (|stage2_read);
    assign read_both = issue_edge & (&stage2_read);
    assign fifo_even_write = fifo_tail_odd ? read_both : read_any;
    assign fifo_odd_write = fifo_tail_odd ? read_any : read_both;
    assign even_from_bank1 = stage2_first_bank ^ fifo_tail_odd;

    assign even_last = stage2_last & ((&stage2_read) == fifo_tail_odd);
    assign odd_last = stage2_last & ((&stage2_read) != fifo_tail_odd);
    assign short_tail = stage2_length[3:0] != 4'd0;
    assign even_bytes = (even_last & short_tail) ? {1'b0, stage2_length[3:0]} : 5'd16;
    assign odd_bytes = (odd_last & short_tail) ? {1'b0, stage2_length[3:0]} : 5'd16;

    assign fifo_even_input = {stage2_first & ~fifo_tail_odd,
                              even_last,
                              even_bytes,
                              stage2_chan,
                              stage2_length,
                              even_from_bank1 ? bank_read_data[255:128] : bank_read_data[127:0]};
    assign fifo_odd_input = {stage2_first & fifo_tail_odd,
                             odd_last,
                             odd_bytes,
                             stage2_chan,
                             stage2_length,
                             even_from_bank1 ? bank_read_data[127:0] : bank_read_data[255:128]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_tail_odd <= 1'b0;
            fifo_even_tail <= 2'd0;
            fifo_odd_tail <= 2'd0;
        end else begin
            fifo_tail_odd <= fifo_tail_odd ^ (read_any & ~read_both);
            fifo_even_tail <= fifo_even_tail + 2'(fifo_even_write);
            fifo_odd_tail <= fifo_odd_tail + 2'(fifo_odd_write);
        end
    end

    // Store prefetched segments
    logic [3:0][152:0] fifo_even_table;
    logic [3:0][152:0] fifo_odd_table;

    for (genvar index = 0; index < 4; index++) begin : gen_segment
        logic         even_clk;
        logic         odd_clk;
        logic [152:0] even_entry;
        logic [152:0] odd_entry;

        clock_gate u_even_gate (
            .clk        (clk),
            .enable     (fifo_even_write & (fifo_even_tail == 2'(index))),
            .test_enable(scan_en),
            .gated_clk  (even_clk)
        );

        clock_gate u_odd_gate (
            .clk        (clk),
            .enable     (fifo_odd_write & (fifo_odd_tail == 2'(index))),
            .test_enable(scan_en),
            .gated_clk  (odd_clk)
        );

        always_ff @(posedge even_clk) begin
            even_entry <= fifo_even_input;
        end

        always_ff @(posedge odd_clk) begin
            odd_entry <= fifo_odd_input;
        end

        assign fifo_even_table[index] = even_entry;
        assign fifo_odd_table[index] = odd_entry;
    end

    // Hand segments to the encapsulator
    // The head is one-hot over the eight positions in read order (even 0,
    // odd 0, even 1 and so on), so the read multiplexer is a single AND-OR
    // with no pointer decode ahead of it.
    logic [7:0]   head_select;
    logic [3:0]   fifo_count;
    logic [152:0] fifo_oldest;
    logic         advance;

    always_comb begin
        fifo_oldest = '0;
        for (int index = 0; index < 4; index++) begin
            fifo_oldest = fifo_oldest | ({153{head_select[2*index]}} & fifo_even_table[index]);
            fifo_oldest = fifo_oldest | ({153{head_select[2*index+1]}} & fifo_odd_table[index]);
        end
    end

    assign advance = (fifo_count != 4'd0) & (~seg_valid | seg_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_select <= 8'd1;
            fifo_count <= 4'd0;
            reserved <= 4'd0;
            seg_valid <= 1'b0;
        end else begin
            if (advance) begin
                head_select <= {head_select[6:0], head_select[7]};
            end
            fifo_count <= fifo_count + 4'(read_any) + 4'(read_both) - 4'(advance);
            reserved <= reserved + 4'(issue_edge & issue_one) + 4'(issue_edge & issue_two) - 4'(advance);
            seg_valid <= (fifo_count != 4'd0) | (seg_valid & ~seg_ready);
        end
    end

    // Register every output to the encapsulator
    logic       output_clk;
    logic [4:0] output_chan;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (advance),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_first <= 1'b0;
            seg_last <= 1'b0;
            seg_bytes <= 5'd0;
            output_chan <= 5'd0;
            frame_length <= 13'd0;
        end else begin
            seg_first <= fifo_oldest[152];
            seg_last <= fifo_oldest[151];
            seg_bytes <= fifo_oldest[150:146];
            output_chan <= fifo_oldest[145:141];
            frame_length <= fifo_oldest[140:128];
        end
    end

    always_ff @(posedge output_clk) begin
        seg_data <= fifo_oldest[127:0];
    end

    assign frame_chan = {3'd0, output_chan};

    // Check internal limits
    reserve_within_fifo: assert property (@(posedge clk) disable iff (!rst_n) reserved <= 4'd8);
    descriptor_room: assert property (@(posedge clk) disable iff (!rst_n) dq_pop_valid |-> desc_count < 3'd4);
    pop_returns_expected: assert property (@(posedge clk) disable iff (!rst_n) dq_pop_valid |-> pops_in_flight != 2'd0);
    good_frame_not_empty: assert property (@(posedge clk) disable iff (!rst_n) (load_current & ~next_error) |-> next_length != 13'd0);
    head_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(head_select));
    start_in_region: assert property (@(posedge clk) disable iff (!rst_n) load_current |-> (next_start[10:1] >= next_base) && (next_start[10:1] <= next_last));

endmodule

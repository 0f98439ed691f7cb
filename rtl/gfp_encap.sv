// GFP-F encapsulator

module gfp_encap (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         fcs_en,
    input  logic [7:0]   upi,
    input  logic         seg_valid,
    output logic         seg_ready,
    input  logic [127:0] seg_data,
    input  logic [4:0]   seg_bytes,
    input  logic         seg_first,
    input  logic         seg_last,
    input  logic [7:0]   frame_chan,
    input  logic [12:0]  frame_length,
    output logic [63:0]  map_data,
    output logic         map_valid,
    input  logic         map_ready,
    output logic         frame_event
);

    localparam logic [31:0] FCS_POLY = 32'h04C11DB7;
    localparam logic [15:0] HEC_POLY = 16'h1021;
    localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

    // CRC matrices
    // Each row selects the message bits that one CRC bit depends on with a zero
    // initial value, so every bit synthesizes as a balanced XOR tree. A running
    // value is XORed into the first four message bytes before the matrix.
    typedef logic [31:0][127:0] fcs_rows_t;
    typedef logic [15:0][15:0] hec_rows_t;

    function automatic fcs_rows_t fcs_matrix(int bits);
        fcs_rows_t   rows;
        logic [31:0] value;
        for (int j = 0; j < 128; j++) begin
            value = 32'd0;
            for (int i = 0; i < bits; i++) begin
                value = {value[30:0], 1'b0} ^ ((value[31] ^ (i == 127 - j)) ? FCS_POLY : 32'h0);
            end
            for (int i = 0; i < 32; i++) begin
                rows[i][j] = value[i];
            end
        end
        return rows;
    endfunction

    function automatic logic [31:0] fcs_apply(fcs_rows_t rows, logic [127:0] message);
        logic [31:0] value;
        for (int i = 0; i < 32; i++) begin
            value[i] = ^(message & rows[i]);
        end
        return value;
    endfunction

    function automatic hec_rows_t hec_matrix();
        hec_rows_t   rows;
        logic [15:0] value;
        for (int j = 0; j < 16; j++) begin
            value = 16'd0;
            for (int i = 0; i < 16; i++) begin
                value = {value[14:0], 1'b0} ^ ((value[15] ^ (i == 15 - j)) ? HEC_POLY : 16'h0);
            end
            for (int i = 0; i < 16; i++) begin
                rows[i][j] = value[i];
            end
        end
        return rows;
    endfunction

    localparam fcs_rows_t FCS_16_BYTES = fcs_matrix(128);
    localparam fcs_rows_t FCS_4_BYTES = fcs_matrix(32);
    localparam fcs_rows_t FCS_2_BYTES = fcs_matrix(16);
    localparam fcs_rows_t FCS_1_BYTE = fcs_matrix(8);
    localparam hec_rows_t HEC_ROWS = hec_matrix();

    function automatic logic [15:0] hec(logic [15:0] data);
        logic [15:0] value;
        for (int i = 0; i < 16; i++) begin
            value[i] = ^(data & HEC_ROWS[i]);
        end
        return value;
    endfunction

    // Quad helpers, lane 0 in bits 31:24
    function automatic logic [31:0] rotate_quad(logic [31:0] quad, logic [1:0] lane);
        case (lane)
            2'd0: return quad;
            2'd1: return {quad[7:0], quad[31:8]};
            2'd2: return {quad[15:0], quad[31:16]};
            default: return {quad[23:0], quad[31:24]};
        endcase
    endfunction

    function automatic logic [31:0] merge_quad(logic [31:0] low, logic [31:0] high, logic [1:0] lane);
        logic [31:0] mask;
        mask = 32'hFFFFFFFF >> (8 * lane);
        return (low & ~mask) | (high & mask);
    endfunction

    // Configuration copies
    logic       fcs_enable;
    logic [7:0] user_pid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fcs_enable <= 1'b0;
            user_pid <= 8'h01;
        end else begin
            fcs_enable <= fcs_en;
            user_pid <= upi;
        end
    end

    // Running FCS on the input bus
    // Full segments and the first half of a short last segment are taken here.
    // The rest of a last segment is finished when it leaves the input buffer.
    logic [31:0] crc_run;
    logic [31:0] crc_start;
    logic [31:0] crc_next;
    logic        seg_take;

    assign seg_take = seg_valid & seg_ready;
    assign crc_start = seg_first ? 32'hFFFFFFFF : crc_run;

    // Right-align the first half of a short last segment, so one matrix serves
    logic        crc_whole;
    logic        crc_half;
    logic [127:0] crc_message;
    logic [31:0] crc_product;

    assign crc_whole = !seg_last || seg_bytes[4];
    assign crc_half = seg_bytes[3];
    assign crc_message = crc_whole ? {seg_data[127:96] ^ crc_start, seg_data[95:0]}
                                   : {64'd0, seg_data[127:96] ^ crc_start, seg_data[95:64]};
    assign crc_product = fcs_apply(FCS_16_BYTES, crc_message);
    assign crc_next = (crc_whole || crc_half) ? crc_product : crc_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_run <= 32'hFFFFFFFF;
        end else if (seg_take) begin
            crc_run <= crc_next;
        end
    end

    // Input buffer, two segments
    logic [1:0][127:0] entry_data;
    logic [1:0][4:0]   entry_bytes;
    logic [1:0]        entry_first;
    logic [1:0]        entry_last;
    logic [1:0][7:0]   entry_chan;
    logic [1:0][12:0]  entry_length;
    logic [1:0][31:0]  entry_crc;
    logic [1:0]        entry_count;
    logic              entry_pop;
    logic              entry_push_slot;
    logic [1:0]        entry_count_next;

    assign entry_push_slot = entry_pop ? 1'b0 : entry_count[0];
    assign entry_count_next = entry_count + {1'b0, seg_take} - {1'b0, entry_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count <= 2'd0;
            seg_ready <= 1'b0;
        end else begin
            entry_count <= entry_count_next;
            seg_ready <= entry_count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_pop) begin
            entry_data[0] <= entry_data[1];
            entry_bytes[0] <= entry_bytes[1];
            entry_first[0] <= entry_first[1];
            entry_last[0] <= entry_last[1];
            entry_chan[0] <= entry_chan[1];
            entry_length[0] <= entry_length[1];
            entry_crc[0] <= entry_crc[1];
        end
        if (seg_take) begin
            entry_data[entry_push_slot] <= seg_data;
            entry_bytes[entry_push_slot] <= seg_bytes;
            entry_first[entry_push_slot] <= seg_first;
            entry_last[entry_push_slot] <= seg_last;
            entry_chan[entry_push_slot] <= frame_chan;
            entry_length[entry_push_slot] <= frame_length;
            entry_crc[entry_push_slot] <= crc_next;
        end
    end

    // Finish the FCS of a last segment
    logic [55:0] tail_bytes;
    logic [2:0]  tail_count;
    logic [31:0] tail_crc4;
    logic [23:0] tail_after4;
    logic [31:0] tail_crc2;
    logic [7:0]  tail_last;
    logic [31:0] tail_crc1;

    assign tail_bytes = entry_bytes[0][3] ? entry_data[0][63:8] : entry_data[0][127:72];
    assign tail_count = entry_bytes[0][2:0];
    assign tail_crc4 = tail_count[2] ? fcs_apply(FCS_4_BYTES, {tail_bytes[55:24] ^ entry_crc[0], 96'd0}) : entry_crc[0];
    assign tail_after4 = tail_count[2] ? tail_bytes[23:0] : tail_bytes[55:32];
    assign tail_crc2 = tail_count[1] ? {tail_crc4[15:0], 16'd0} ^ fcs_apply(FCS_2_BYTES, {tail_after4[23:8] ^ tail_crc4[31:16], 112'd0}) : tail_crc4;
    assign tail_last = tail_count[1] ? tail_after4[7:0] : tail_after4[23:16];
    assign tail_crc1 = tail_count[0] ? {tail_crc2[23:0], 8'd0} ^ fcs_apply(FCS_1_BYTE, {tail_last ^ tail_crc2[31:24], 120'd0}) : tail_crc2;

    // Payload-area items
    // An item is up to 16 bytes of one frame's payload area and goes straight
    // into the packer. The type and extension headers lead the first item, so
    // every later item pairs the second half of one segment with the first half
    // of the next.
    typedef enum logic [1:0] {
        FORM_HEAD,
        FORM_BODY,
        FORM_TAIL,
        FORM_CHECK
    } form_state_t;

    form_state_t  form_state;
    logic [63:0]  held_half;
    logic [3:0]   held_count;
    logic         tail_small;
    logic         frame_fcs;
    logic [31:0]  frame_check;
    logic         item_valid;
    logic [127:0] item_data;
    logic [4:0]   item_size;
    logic         item_start;
    logic         item_end;
    logic [12:0]  item_length;
    logic         item_accept;
    logic [7:0]   type_upper;
    logic [63:0]  payload_header;
    logic [4:0]   first_half_size;
    logic         segment_fcs;
    logic [95:0]  tail_item;

    assign type_upper = {3'b000, fcs_enable, 4'b0001};
    assign payload_header = {type_upper, user_pid, hec({type_upper, user_pid}),
                             entry_chan[0], 8'h00, hec({entry_chan[0], 8'h00})};
    assign first_half_size = (entry_bytes[0] >= 5'd8) ? 5'd16 : 5'd8 + {2'd0, entry_bytes[0][2:0]};
    assign segment_fcs = (form_state == FORM_HEAD) ? fcs_enable : frame_fcs;
    assign entry_pop = item_accept && (form_state == FORM_HEAD || form_state == FORM_BODY);

    // Place the FCS after the last bytes of a segment
    always_comb begin
        logic [1:0] check_byte;
        for (int i = 0; i < 12; i++) begin
            check_byte = 2'(i) - held_count[1:0];
            if (4'(i) < held_count) begin
                tail_item[95-8*i -: 8] = held_half[63-8*i -: 8];
            end else begin
                tail_item[95-8*i -: 8] = frame_check[31-8*check_byte -: 8];
            end
        end
    end

    always_comb begin
        item_valid = 1'b1;
        item_start = 1'b0;
        item_end = 1'b1;
        item_length = entry_length[0] + (fcs_enable ? 13'd12 : 13'd8);
        case (form_state)
            FORM_HEAD: begin
                item_valid = entry_count != 2'd0;
                item_data = {payload_header, entry_data[0][127:64]};
                item_size = first_half_size;
                item_start = 1'b1;
                item_end = entry_last[0] && entry_bytes[0] <= 5'd8 && !fcs_enable;
            end
            FORM_BODY: begin
                item_valid = entry_count != 2'd0;
                item_data = {held_half, entry_data[0][127:64]};
                item_size = first_half_size;
                item_end = entry_last[0] && entry_bytes[0] <= 5'd8 && !frame_fcs;
            end
            FORM_TAIL: begin
                item_data = {tail_item, 32'd0};
                item_size = {1'b0, held_count} + (frame_fcs ? 5'd4 : 5'd0);
            end
            default: begin
                item_data = {frame_check, 96'd0};
                item_size = 5'd4;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            form_state <= FORM_HEAD;
            frame_fcs <= 1'b0;
        end else if (item_accept) begin
            if (form_state == FORM_HEAD) begin
                frame_fcs <= fcs_enable;
            end
            if (form_state == FORM_TAIL || form_state == FORM_CHECK) begin
                form_state <= FORM_HEAD;
            end else if (!entry_last[0]) begin
                form_state <= FORM_BODY;
            end else if (entry_bytes[0] > 5'd8) begin
                form_state <= FORM_TAIL;
            end else if (segment_fcs) begin
                form_state <= FORM_CHECK;
            end else begin
                form_state <= FORM_HEAD;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (entry_pop) begin
            held_half <= entry_data[0][63:0];
            held_count <= entry_bytes[0][4] ? 4'd8 : {1'b0, entry_bytes[0][2:0]};
            tail_small <= !entry_bytes[0][4] && (entry_bytes[0][2] == 1'b0 || !segment_fcs);
        end
        if (entry_pop && entry_last[0]) begin
            frame_check <= ~tail_crc1;
        end
    end

    // Byte packer, four words
    // An item is taken while 16 bytes or fewer are held, so every item fits and
    // at least 8 bytes remain whenever one has to wait. Small items are also
    // taken up to 24 bytes held, so that a run of them does not drain the packer.
    logic [31:0][7:0] pack_byte;
    logic [5:0]       pack_write;
    logic [2:0]       pack_read;
    logic [5:0]       pack_fill;
    logic             pack_boundary;
    logic             pack_flushed;
    logic [3:0]       word_start;
    logic [3:0][2:0]  word_start_at;
    logic [3:0][12:0] word_length;
    logic [3:0]       word_end;
    logic             pack_full;
    logic             pack_flush;
    logic             pack_take;
    logic             item_small;
    logic [15:0][7:0] rotated_item;
    logic [5:0]       item_end_at;

    assign item_small = form_state == FORM_CHECK || (form_state == FORM_TAIL && tail_small);
    assign item_accept = item_valid && (pack_fill <= 6'd16 || (item_small && pack_fill <= 6'd24));
    assign pack_full = pack_fill >= 6'd8;
    assign pack_flush = pack_boundary && !pack_flushed && pack_fill != 6'd0;
    assign item_end_at = pack_write + {1'b0, item_size};

    // Rotate the item to its write position
    always_comb begin
        logic [3:0] item_byte;
        for (int j = 0; j < 16; j++) begin
            item_byte = 4'(j) - pack_write[3:0];
            rotated_item[j] = item_data[127-8*item_byte -: 8];
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 32; j++) begin
            if (item_accept && 5'(5'(j) - pack_write[4:0]) < item_size) begin
                pack_byte[j] <= rotated_item[j % 16];
            end
        end
        if (item_accept && item_start) begin
            word_start_at[pack_write[4:3]] <= pack_write[2:0];
            word_length[pack_write[4:3]] <= item_length;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_write <= 6'd0;
            pack_read <= 3'd0;
            pack_fill <= 6'd0;
            pack_boundary <= 1'b1;
            pack_flushed <= 1'b0;
            word_start <= 4'd0;
            word_end <= 4'd0;
        end else begin
            if (item_accept) begin
                pack_write <= item_end_at;
                pack_boundary <= item_end;
            end
            pack_fill <= pack_fill + (item_accept ? {1'b0, item_size} : 6'd0) - (pack_take && pack_full ? 6'd8 : 6'd0);
            if (pack_take && pack_full) begin
                pack_read <= pack_read + 3'd1;
                pack_flushed <= 1'b0;
                word_start[pack_read[1:0]] <= 1'b0;
                word_end[pack_read[1:0]] <= 1'b0;
            end
            if (pack_take && !pack_full) begin
                pack_flushed <= 1'b1;
            end
            if (item_accept && item_start) begin
                word_start[pack_write[4:3]] <= 1'b1;
            end
            if (item_accept && item_end && item_end_at[2:0] == 3'd0) begin
                word_end[item_end_at[4:3] - 2'd1] <= 1'b1;
            end
        end
    end

    // x43+1 scrambler on the packed words
    // A partial word at a frame end is scrambled without advancing the state.
    // The packer offers the same word again once the next frame fills it, and
    // its leading bytes come out unchanged.
    logic [63:0] plain_word;
    logic [63:0] scrambled_word;
    logic [42:0] scramble_state;
    logic        word_valid;
    logic        word_partial;
    logic [2:0]  word_count;
    logic        word_has_start;
    logic [2:0]  word_start_byte;
    logic        word_has_end;
    logic [15:0] word_pli;
    logic [31:0] word_header;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            plain_word[63-8*i -: 8] = pack_byte[{pack_read[1:0], 3'(i)}];
        end
    end

    always_comb begin
        for (int i = 63; i >= 21; i--) begin
            scrambled_word[i] = plain_word[i] ^ scramble_state[i-21];
        end
        for (int i = 20; i >= 0; i--) begin
            scrambled_word[i] = plain_word[i] ^ scrambled_word[i+43];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scramble_state <= 43'd0;
        end else if (pack_take && pack_full) begin
            scramble_state <= scrambled_word[42:0];
        end
    end

    assign word_valid = pack_full || pack_flush;
    assign word_partial = !pack_full;
    assign word_count = pack_fill[2:0];
    assign word_has_start = word_start[pack_read[1:0]];
    assign word_start_byte = word_start_at[pack_read[1:0]];
    assign word_has_end = word_end[pack_read[1:0]];
    assign word_pli = {3'd0, word_length[pack_read[1:0]]};
    assign word_header = {word_pli, hec(word_pli)} ^ CORE_MASK;

    // Core header and idle insertion, one quad at a time
    // Every header is four bytes, so a payload byte keeps its lane within the
    // quad and only the order of quads changes. At a frame end the next
    // header can be placed from the item entering the packer, a cycle before
    // its bytes can be read, which avoids an idle between close frames.
    logic              insert_wait;
    logic              insert_placed;
    logic [1:0]        insert_lane;
    logic              insert_quad;
    logic [31:0]       insert_low;
    logic [1:0][31:0]  carry_quad;
    logic [1:0]        carry_count;
    logic              out_ready;
    logic [2:0][31:0]  made_quad;
    logic [1:0]        made_count;
    logic              made_header;
    logic              next_wait;
    logic              next_placed;
    logic [1:0]        next_lane;
    logic              next_quad;
    logic              place_coming;
    logic [31:0]       next_low;
    logic [1:0]        slot_lane;
    logic [31:0]       slot_low;
    logic [1:0]        slot_need;
    logic [31:0]       quad_at_start;
    logic [31:0]       header_quad;
    logic [31:0]       coming_quad;
    logic [31:0]       idle_quad;
    logic              coming_known;
    logic [15:0]       coming_pli;
    logic [63:0]       out_word;
    logic              out_push;
    logic              spare_valid;
    logic [63:0]       spare_word;

    // Place a coming header only where the resumed word fills a whole output word
    assign coming_known = item_valid && item_start;
    assign place_coming = coming_known && !(insert_wait ? insert_quad : word_count[2]);
    assign coming_pli = {3'd0, item_length};
    assign slot_lane = insert_wait ? insert_lane : word_count[1:0];
    assign quad_at_start = word_start_byte[2] ? scrambled_word[31:0] : scrambled_word[63:32];
    assign header_quad = rotate_quad(word_header, insert_wait ? insert_lane : word_start_byte[1:0]);
    assign coming_quad = rotate_quad({coming_pli, hec(coming_pli)} ^ CORE_MASK, slot_lane);
    assign idle_quad = rotate_quad(CORE_MASK, slot_lane);

    // Fill the slots after a frame end
    // The low lanes come from the last payload quad or the slot before. The last
    // slot carries the next header when it is known, and every other is idle.
    always_comb begin
        made_quad = '0;
        made_count = 2'd0;
        made_header = 1'b0;
        next_wait = insert_wait;
        next_placed = insert_placed;
        next_lane = insert_lane;
        next_quad = insert_quad;
        next_low = insert_low;
        slot_low = insert_low;
        slot_need = 2'd2 - carry_count;
        if (!insert_wait && word_valid && word_partial) begin
            slot_low = word_count[2] ? scrambled_word[31:0] : scrambled_word[63:32];
            if (word_count[2]) begin
                slot_need = slot_need - 2'd1;
            end
        end
        if (carry_count == 2'd2) begin
            made_count = 2'd0;
        end else if (insert_wait && insert_placed) begin
            if (word_valid) begin
                made_quad[0] = merge_quad(insert_low, quad_at_start, insert_lane);
                made_quad[1] = scrambled_word[31:0];
                made_count = word_start_byte[2] ? 2'd1 : 2'd2;
                next_wait = 1'b0;
                next_placed = 1'b0;
            end
        end else if (insert_wait && word_valid) begin
            made_quad[0] = merge_quad(insert_low, header_quad, insert_lane);
            made_quad[1] = merge_quad(header_quad, quad_at_start, insert_lane);
            made_quad[2] = scrambled_word[31:0];
            made_count = word_start_byte[2] ? 2'd2 : 2'd3;
            made_header = 1'b1;
            next_wait = 1'b0;
        end else if (word_valid && word_has_start) begin
            if (word_start_byte[2]) begin
                made_quad[0] = scrambled_word[63:32];
                made_quad[1] = merge_quad(quad_at_start, header_quad, word_start_byte[1:0]);
                made_quad[2] = merge_quad(header_quad, quad_at_start, word_start_byte[1:0]);
            end else begin
                made_quad[0] = merge_quad(quad_at_start, header_quad, word_start_byte[1:0]);
                made_quad[1] = merge_quad(header_quad, quad_at_start, word_start_byte[1:0]);
                made_quad[2] = scrambled_word[31:0];
            end
            made_count = 2'd3;
            made_header = 1'b1;
        end else if (!insert_wait && word_valid && !word_partial) begin
            made_quad[0] = scrambled_word[63:32];
            made_quad[1] = scrambled_word[31:0];
            made_count = 2'd2;
            next_wait = word_has_end;
            next_lane = 2'd0;
            next_quad = 1'b0;
        end else if (insert_wait || word_valid) begin
            if (!insert_wait && word_count[2]) begin
                made_quad[0] = scrambled_word[63:32];
            end
            if (slot_need == 2'd2) begin
                made_quad[0] = merge_quad(slot_low, idle_quad, slot_lane);
                made_quad[1] = place_coming ? merge_quad(idle_quad, coming_quad, slot_lane) : idle_quad;
                next_low = place_coming ? coming_quad : idle_quad;
            end else if (slot_need == 2'd1) begin
                made_quad[{1'b0, !insert_wait && word_count[2]}] = merge_quad(slot_low, place_coming ? coming_quad : idle_quad, slot_lane);
                next_low = place_coming ? coming_quad : idle_quad;
            end else begin
                next_low = slot_low;
            end
            made_count = 2'd2 - carry_count;
            made_header = place_coming && slot_need != 2'd0;
            next_wait = 1'b1;
            next_placed = place_coming && slot_need != 2'd0;
            next_lane = slot_lane;
            next_quad = insert_wait ? insert_quad : word_count[2];
        end
    end

    assign out_ready = !spare_valid;
    assign pack_take = out_ready && carry_count != 2'd2 && word_valid;
    assign out_push = out_ready && ({1'b0, carry_count} + {1'b0, made_count}) >= 3'd2;

    always_comb begin
        case (carry_count)
            2'd0: out_word = {made_quad[0], made_quad[1]};
            2'd1: out_word = {carry_quad[0], made_quad[0]};
            default: out_word = {carry_quad[0], carry_quad[1]};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_wait <= 1'b1;
            insert_placed <= 1'b0;
            insert_lane <= 2'd0;
            insert_quad <= 1'b0;
            carry_count <= 2'd0;
            frame_event <= 1'b0;
        end else begin
            frame_event <= out_ready && made_header;
            if (out_push) begin
                insert_wait <= next_wait;
                insert_placed <= next_placed;
                insert_lane <= next_lane;
                insert_quad <= next_quad;
                carry_count <= carry_count + made_count - 2'd2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_push) begin
            insert_low <= next_low;
            if (carry_count == 2'd0) begin
                carry_quad[0] <= made_quad[2];
            end else begin
                carry_quad[0] <= made_quad[1];
                carry_quad[1] <= made_quad[2];
            end
        end
    end

    // Output skid buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (spare_valid) begin
                if (map_ready) begin
                    spare_valid <= 1'b0;
                end
            end else if (out_push && map_valid && !map_ready) begin
                spare_valid <= 1'b1;
            end
            if (!map_valid || map_ready) begin
                map_valid <= spare_valid || out_push;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!map_valid || map_ready) begin
            map_data <= spare_valid ? spare_word : out_word;
        end
        if (out_push && map_valid && !map_ready) begin
            spare_word <= out_word;
        end
    end

    // Internal invariants
    head_takes_first: assert property (@(posedge clk) disable iff (!rst_n) !entry_pop || form_state != FORM_HEAD || entry_first[0]);
    body_takes_rest: assert property (@(posedge clk) disable iff (!rst_n) !entry_pop || form_state != FORM_BODY || !entry_first[0]);
    packer_in_range: assert property (@(posedge clk) disable iff (!rst_n) pack_fill <= 6'd32);
    resume_at_boundary: assert property (@(posedge clk) disable iff (!rst_n) !pack_take || !insert_wait || (out_push && word_has_start && word_start_byte == {insert_quad, insert_lane}));
    placed_then_data: assert property (@(posedge clk) disable iff (!rst_n) !(insert_wait && insert_placed) || word_valid || carry_count == 2'd2 || !out_ready);

endmodule

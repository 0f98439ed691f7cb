// GFP-F mapper port checker

`timescale 1ns/1ps

module map_checker (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [63:0] map_data,
    input  logic        map_valid,
    output logic        map_ready
);

    import espinho_tb_pkg::*;

    // Frame being received
    logic [7:0]  header[4];
    int          header_count = 0;
    bit          in_payload = 0;
    int          payload_left = 0;
    int          offset = 0;
    logic [15:0] pli = 16'h0;
    logic [15:0] type_field = 16'h0;
    logic [15:0] check_field = 16'h0;
    logic [7:0]  cid = 8'h0;
    logic [7:0]  spare = 8'h0;
    int          payload_length = 0;
    bit          has_fcs = 0;
    logic [31:0] fcs = 32'hFFFFFFFF;
    logic [31:0] fcs_received = 32'h0;
    logic [42:0] history = 43'h0;
    frame_t      frame;
    longint      first_cycle = 0;
    bit          stalled = 0;

    // Refusable packets that a frame may stand for, told apart by payload
    int          candidates[$];
    logic [7:0]  held_bytes[16];
    bit          choosing = 0;

    // Port state
    bit          started = 0;
    bit          held_word = 0;
    logic [63:0] last_data = 64'h0;
    int          reset_cycles = 0;
    int          release_cycles = 0;

    // Vectors expected on the wire
    logic [8:0]  vector_bytes[262144];

    initial begin
        map_ready = 1'b1;
        if ($test$plusargs("test=vectors")) load_vectors();
    end

    function automatic void load_vectors();
        for (int position = 0; position < 262144; position++) vector_bytes[position] = 9'h100;
        $readmemh("tests/cases/vectors_out.hex", vector_bytes);
        vector_count = 0;
        while (vector_count < 262144 && vector_bytes[vector_count] != 9'h100) vector_count++;
    endfunction

    function automatic logic [7:0] descramble(logic [7:0] scrambled);
        logic [7:0] clear;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            clear[bit_index] = scrambled[bit_index] ^ history[42];
            history = {history[41:0], scrambled[bit_index]};
        end
        return clear;
    endfunction

    function automatic void compare_vector(logic [7:0] wire_byte);
        if (!vectors_mode) return;
        if (vector_position >= vector_count) fail($sformatf("client frame byte %0d beyond the %0d bytes of vectors_out", vector_position, vector_count));
        else if (vector_bytes[vector_position][7:0] != wire_byte) begin
            fail($sformatf("client frame byte %0d is %02h, vectors_out has %02h", vector_position, wire_byte, vector_bytes[vector_position][7:0]));
        end
        vector_position++;
    endfunction

    // Check the payload headers once the extension header is complete
    function automatic void check_headers();
        has_fcs = type_field[12];
        payload_length = pli - 8 - (has_fcs ? 4 : 0);
        if (type_field[15:13] != 3'b000) fail($sformatf("PTI %b", type_field[15:13]));
        if (type_field[11:8] != 4'b0001) fail($sformatf("EXI %b", type_field[11:8]));
        if (!vectors_mode && has_fcs != fcs_enabled) fail($sformatf("PFI %b with FCS_EN %b", has_fcs, fcs_enabled));
        if (!vectors_mode && type_field[7:0] != upi_value[7:0]) fail($sformatf("UPI %02h, expected %02h", type_field[7:0], upi_value[7:0]));
        if (spare != 8'h00) fail($sformatf("spare byte %02h", spare));
        if (cid >= CHANNELS) fail($sformatf("CID %0d", cid));
        if (payload_length < 1) fail($sformatf("PLI %0d leaves no payload", pli));
        if (vectors_mode) return;
        frame_length_open = payload_length;

        // Defer the choice among refusable packets of this channel and length to the payload
        if (expected_frames.size() > 0 && expected_frames[0].flood) begin
            candidates.delete();
            foreach (expected_frames[position]) begin
                if (expected_frames[position].channel == cid && expected_frames[position].length == payload_length) begin
                    candidates.push_back(position);
                end
                if (!expected_frames[position].may_cut) break;
            end
            if (candidates.size() == 0) begin
                fail($sformatf("frame on channel %0d of %0d bytes matches no packet that may be sent next", cid, payload_length));
                return;
            end
            if (candidates.size() > 1) begin
                choosing = 1;
                return;
            end
            skip_refused(candidates[0]);
        end

        // Skip oversize packets that were cut instead of sent, and packets that a link reset may have closed
        while (expected_frames.size() > 0 && (expected_frames[0].may_cut || expected_frames[0].may_lose) &&
               (expected_frames[0].channel != cid || expected_frames[0].length != payload_length)) begin
            note($sformatf("packet %0d on channel %0d of %0d bytes was not sent", expected_frames[0].id,
                expected_frames[0].channel, expected_frames[0].length));
            if (expected_frames[0].may_lose) frames_lost++;
            else frames_cut++;
            expected_frames.delete(0);
        end

        if (expected_frames.size() == 0) begin
            fail($sformatf("unexpected frame on channel %0d, %0d bytes", cid, payload_length));
            return;
        end
        frame = expected_frames[0];
        expected_frames.delete(0);
        if (frame.channel != cid || frame.length != payload_length) begin
            int later;
            string found;
            later = -1;
            foreach (expected_frames[position]) begin
                if (later < 0 && expected_frames[position].channel == cid && expected_frames[position].length == payload_length) later = position;
            end
            if (later < 0) found = "no such packet is expected";
            else found = $sformatf("it matches packet %0d, %0d places later, whose EOP was %0d lanes after the expected one",
                expected_frames[later].id, later + 1, expected_frames[later].lane - frame.lane);
            if (frame.at_risk) found = {found, "; the expected packet ended after a credit reset started and before the source's cut"};
            fail($sformatf("frame on channel %0d of %0d bytes, expected packet %0d on channel %0d of %0d bytes; %s",
                cid, payload_length, frame.id, frame.channel, frame.length, found));
        end
    endfunction

    // Drop the refusable packets ahead of the one that was sent
    function automatic void skip_refused(int position);
        repeat (position) begin
            expected_frames.delete(0);
            frames_cut++;
            flood_refused++;
        end
    endfunction

    // Pick the first candidate whose payload matches the bytes received
    function automatic void choose_candidate();
        int chosen;
        chosen = -1;
        foreach (candidates[choice]) begin
            bit same;
            same = 1;
            for (int position = 0; position < payload_length && position < 16; position++) begin
                if (held_bytes[position] != payload_byte(expected_frames[candidates[choice]].id, position)) same = 0;
            end
            if (chosen < 0 && same) chosen = candidates[choice];
        end
        choosing = 0;
        if (chosen < 0) begin
            fail($sformatf("frame on channel %0d of %0d bytes matches none of %0d packets by payload", cid, payload_length, candidates.size()));
            return;
        end
        skip_refused(chosen);
        frame = expected_frames[0];
        expected_frames.delete(0);
    endfunction

    // Take one byte of the stream
    function automatic void take_byte(logic [7:0] wire_byte);
        logic [7:0] clear;
        if (!in_payload) begin
            if (header_count == 0) begin
                first_cycle = core_cycle;
                stalled = 0;
            end
            header[header_count] = wire_byte;
            header_count++;
            if (header_count < 4) return;
            header_count = 0;
            pli = {header[0], header[1]} ^ 16'hB6AB;
            check_field = {header[2], header[3]} ^ 16'h31E0;
            if (check_field != hec_of(pli)) fail($sformatf("cHEC %04h for PLI %04h", check_field, pli));
            if (pli == 16'h0000) begin
                idle_frames++;
                return;
            end
            if (pli < 16'd4) fail($sformatf("PLI %0d", pli));
            frames_started++;
            idle_frames_at_start = idle_frames;
            for (int position = 0; position < 4; position++) compare_vector(header[position]);
            in_payload = 1;
            payload_left = pli;
            offset = 0;
            fcs = 32'hFFFFFFFF;
            return;
        end

        // Descramble the payload area
        compare_vector(wire_byte);
        clear = descramble(wire_byte);
        case (offset)
            0: type_field[15:8] = clear;
            1: type_field[7:0] = clear;
            2: check_field[15:8] = clear;
            3: begin
                check_field[7:0] = clear;
                if (check_field != hec_of(type_field)) fail($sformatf("tHEC %04h for type %04h", check_field, type_field));
            end
            4: cid = clear;
            5: spare = clear;
            6: check_field[15:8] = clear;
            7: begin
                check_field[7:0] = clear;
                if (check_field != hec_of({cid, spare})) fail($sformatf("eHEC %04h for CID %02h", check_field, cid));
                check_headers();
            end
            default: begin
                if (offset < 8 + payload_length) begin
                    fcs = fcs_step(fcs, clear);
                    if (choosing) begin
                        if (offset < 8 + 16) held_bytes[offset - 8] = clear;
                    end else if (!vectors_mode && clear != payload_byte(frame.id, offset - 8)) begin
                        fail($sformatf("packet %0d on channel %0d: byte %0d is %02h, expected %02h",
                            frame.id, frame.channel, offset - 8, clear, payload_byte(frame.id, offset - 8)));
                    end
                end else begin
                    fcs_received = {fcs_received[23:0], clear};
                end
            end
        endcase
        offset++;
        frame_offset_open = offset;
        payload_left--;
        if (payload_left > 0) return;

        // Close the frame
        if (choosing) choose_candidate();
        in_payload = 0;
        frame_length_open = 0;
        if (has_fcs && fcs_received != ~fcs) fail($sformatf("FCS %08h, expected %08h, channel %0d", fcs_received, ~fcs, cid));
        frames_seen++;
        if (payload_length == 1518 && !stalled) begin
            long_frames_seen++;
            if (core_cycle - first_cycle > frame_cycles_max) frame_cycles_max = int'(core_cycle - first_cycle);
        end
    endfunction

    // Sample the outputs half a cycle before each edge, where no ordering of the clock tree
    // against the output registers can reach them
    logic [63:0] data_sampled = 64'h0;
    logic        valid_sampled = 1'b0;

    always @(negedge clk_core) begin
        data_sampled = map_data;
        valid_sampled = map_valid;
    end

    always @(posedge clk_core) begin
        bit transfer;
        transfer = valid_sampled && map_ready;

        // Clear everything while the core is in reset
        if (!rst_core_n) begin
            reset_cycles++;
            release_cycles = 0;
            started = 0;
            held_word = 0;
            header_count = 0;
            in_payload = 0;
            history = 43'h0;
            choosing = 0;
            expected_frames.delete();
            frame_length_open = 0;
            if (outputs_judged && reset_cycles > 10 && valid_sampled) fail("map_valid high in core reset");
        end else if (outputs_judged) begin
            reset_cycles = 0;
            release_cycles++;
            if (!started && valid_sampled) started = 1;
            if (!started && release_cycles > 12) fail("map_valid low 12 cycles after core reset");
            if (started && !valid_sampled) fail("map_valid low after core reset");
            if (held_word && data_sampled != last_data) fail("map_data changed during a stall");
            if ((header_count > 0 || in_payload) && valid_sampled && !map_ready) stalled = 1;
            held_word = valid_sampled && !map_ready;
            last_data = data_sampled;
            if (transfer && !core_reset_active) begin
                words_taken++;
                for (int position = 0; position < 8; position++) take_byte(data_sampled[63 - 8 * position -: 8]);
            end
        end

        // Drive the ready pattern
        case (map_ready_mode)
            0: map_ready <= #(INPUT_DELAY_NS) 1'b1;
            1: map_ready <= #(INPUT_DELAY_NS) ($urandom_range(99) < map_ready_percent);
            default: map_ready <= #(INPUT_DELAY_NS) 1'b0;
        endcase
    end

endmodule

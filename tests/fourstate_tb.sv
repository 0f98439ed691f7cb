// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 6.0;
    localparam real QTR_PHASE = 2.0 * CORE_PERIOD;
    localparam int PHASE_LIMIT = 8;
    localparam int PHASE_WINDOW = 48;

    logic        clk_core = 1'b0;
    logic        clk_spi = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_spi_n = 1'b0;
    logic [63:0] map_data;
    logic        map_valid;
    logic        stat_clk;
    logic [1:0]  stat_data;
    logic        rpl_clk;
    logic [31:0] rpl_data;
    logic        rpl_valid;
    logic [7:0]  scan_out;

    int          failures = 0;
    int          core_cycle = 0;
    bit          outputs_judged = 0;
    bit          pulses_judged = 0;
    int          first_lock = -1;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #1.37;
        forever #3.215 clk_spi = ~clk_spi;
    end

    espinho dut (
        .clk_core  (clk_core),
        .rst_core_n(rst_core_n),
        .clk_spi   (clk_spi),
        .rst_spi_n (rst_spi_n),
        .spi_data  (64'h0),
        .spi_ctl   (4'h0),
        .spi_valid (1'b1),
        .map_data  (map_data),
        .map_valid (map_valid),
        .map_ready (1'b1),
        .stat_clk  (stat_clk),
        .stat_data (stat_data),
        .rpl_clk   (rpl_clk),
        .rpl_data  (rpl_data),
        .rpl_valid (rpl_valid),
        .rpl_ready (1'b1),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    // Probe the clock and reset unit
    // A final netlist is flat, with the unit's names kept as escaped
    // identifiers, and the inverted reset exists only as core_reset.
`ifdef FLAT_NETLIST
    wire       core_rst_n = ~dut.\u_clk_rst/core_reset ;
    wire       clk_half = dut.clk_half;
    wire       clk_qtr = dut.clk_qtr;
    wire [1:0] divider_count = {dut.\divider_count[1] , dut.\divider_count[0] };
`else
    wire       core_rst_n = dut.u_clk_rst.core_rst_n;
    wire       clk_half = dut.u_clk_rst.clk_half;
    wire       clk_qtr = dut.u_clk_rst.clk_qtr;
    wire [1:0] divider_count = dut.u_clk_rst.divider_count;
`endif

    function void fail(input string text);
        failures++;
        if (failures <= 20) $display("fourstate: ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    always @(posedge clk_core) core_cycle++;

    // Check the control outputs in the middle of every core cycle
    // In a stitched netlist scan_out is the last flip-flop of a chain, which
    // holds data without a reset in operation, so it is not judged there.
    always @(negedge clk_core) begin
        if (outputs_judged) begin
            if ($isunknown(map_valid)) fail("map_valid unknown");
            if ($isunknown(stat_clk)) fail("stat_clk unknown");
            if ($isunknown(stat_data)) fail($sformatf("stat_data unknown (%b)", stat_data));
            if ($isunknown(rpl_clk)) fail("rpl_clk unknown");
            if ($isunknown(rpl_valid)) fail("rpl_valid unknown");
`ifndef FLAT_NETLIST
            if ($isunknown(scan_out)) fail($sformatf("scan_out unknown (%b)", scan_out));
`endif
        end
    end

    // Measure every forwarded clock phase
    realtime stat_edge = 0.0;
    realtime rpl_edge = 0.0;

    int      phases_seen = 0;
    realtime shortest_phase = 1.0e9;

    task automatic check_phase(input string name, input realtime last, input bit level);
        realtime width;
        width = $realtime - last;
        if (pulses_judged && last > 0.0) begin
            phases_seen++;
            if (width < shortest_phase) shortest_phase = width;
        end
        if (pulses_judged && last > 0.0 && width < QTR_PHASE - 0.01) begin
            fail($sformatf("%s %s phase of %0.2f ns", name, level ? "high" : "low", width));
        end
    endtask

    always @(stat_clk) begin
        if ($isunknown(stat_clk)) begin
            if (pulses_judged) fail("stat_clk unknown");
        end else begin
            check_phase("stat_clk", stat_edge, !stat_clk);
        end
        stat_edge = $realtime;
    end

    always @(rpl_clk) begin
        if ($isunknown(rpl_clk)) begin
            if (pulses_judged) fail("rpl_clk unknown");
        end else begin
            check_phase("rpl_clk", rpl_edge, !rpl_clk);
        end
        rpl_edge = $realtime;
    end

    // Follow the divided clocks after each release of rst_core_n
    // Both clocks change only on clk_core edges, so one sample in the middle
    // of each core cycle gives their waveform. Edges are counted from the pin,
    // and the lock edge is the first on which both rise from low together and
    // after which clk_qtr reads 1100 and clk_half 1010 to the end of the window.
    int          releases_measured = 0;
    int          latest_lock = 0;
    realtime     last_core_rise = 0.0;

    always @(posedge clk_core) last_core_rise = $realtime;

    task automatic check_divider(input string label);
        logic [PHASE_WINDOW:0] half_wave;
        logic [PHASE_WINDOW:0] qtr_wave;
        int locked;

        // Keep the pin edge clear of clk_core edges
        if ($realtime - last_core_rise < 0.5 || $realtime - last_core_rise > CORE_PERIOD - 0.5) begin
            fail($sformatf("%s: rst_core_n rises within 0.5 ns of a clk_core edge", label));
        end

        half_wave[0] = clk_half;
        qtr_wave[0] = clk_qtr;
        for (int edge_number = 1; edge_number <= PHASE_WINDOW; edge_number++) begin
            @(posedge clk_core);
            @(negedge clk_core);
            half_wave[edge_number] = clk_half;
            qtr_wave[edge_number] = clk_qtr;
            if (edge_number > PHASE_LIMIT && $isunknown({clk_half, clk_qtr})) begin
                fail($sformatf("%s: divided clock unknown after edge %0d from rst_core_n", label, edge_number));
            end
        end

        // Find the lock edge
        // At least two clk_qtr periods must follow it inside the window.
        locked = -1;
        for (int start = 1; start <= PHASE_WINDOW - 8 && locked < 0; start++) begin
            bit steady;
            steady = half_wave[start - 1] === 1'b0 && qtr_wave[start - 1] === 1'b0;
            for (int cycle = start; cycle <= PHASE_WINDOW; cycle++) begin
                int step;
                step = (cycle - start) % 4;
                if (half_wave[cycle] !== (step == 0 || step == 2)) steady = 0;
                if (qtr_wave[cycle] !== (step == 0 || step == 1)) steady = 0;
            end
            if (steady) locked = start;
        end

        // Judge it against the limit
        releases_measured++;
        if (locked < 0) begin
            fail($sformatf("%s: divided clocks never in phase within %0d edges of rst_core_n", label, PHASE_WINDOW - 8));
        end else begin
            $display("fourstate: %s: clk_half and clk_qtr rise together on clk_core edge %0d after rst_core_n rises",
                     label, locked);
            if (locked > latest_lock) latest_lock = locked;
            if (locked > PHASE_LIMIT) begin
                fail($sformatf("%s: divided clocks in phase on edge %0d, later than edge %0d", label, locked, PHASE_LIMIT));
            end
            if (first_lock < 0) first_lock = locked;
            else if (locked != first_lock) fail($sformatf("%s: lock edge %0d differs from %0d", label, locked, first_lock));
        end
    endtask

    // Check the edges against clk_core and the divider count
    // Flip-flop outputs carry a small delay in this simulation, so a divided
    // clock rises within EDGE_WINDOW after its clk_core edge, and the other
    // clock and the count are read once both have settled.
    localparam real EDGE_WINDOW = 0.5;

    realtime core_edge = 0.0;

    always @(posedge clk_core) core_edge = $realtime;

    always @(posedge clk_half) begin
        if (pulses_judged && $realtime - core_edge > EDGE_WINDOW) fail("clk_half rises away from a clk_core edge");
        #(EDGE_WINDOW / 4.0);
        if (pulses_judged && divider_count[0] !== 1'b0) begin
            fail($sformatf("clk_half rises on the step to count %0d", divider_count));
        end
    end

    always @(posedge clk_qtr) begin
        if (pulses_judged && $realtime - core_edge > EDGE_WINDOW) fail("clk_qtr rises away from a clk_core edge");
        #(EDGE_WINDOW / 4.0);
        if (pulses_judged && clk_half !== 1'b1) fail("clk_qtr rises without clk_half");
        if (pulses_judged && divider_count !== 2'd2) begin
            fail($sformatf("clk_qtr rises on the step to count %0d", divider_count));
        end
    end

    // Follow the divider phase between core resets
    // Once locked, the pair (clk_half, clk_qtr) in the middle of each core
    // cycle must step through 11, 01, 10, 00 without a break until the core
    // reset is asserted again. A reset of clk_spi alone must not disturb it.
    bit      phase_watched = 0;
    int      phase_step = 0;
    int      phase_breaks = 0;

    always @(negedge clk_core) begin
        if (!rst_core_n) begin
            phase_watched = 0;
        end else if (phase_watched) begin
            phase_step = (phase_step + 1) % 4;
            if (clk_half !== (phase_step == 0 || phase_step == 2) || clk_qtr !== (phase_step < 2)) begin
                phase_breaks++;
                fail($sformatf("divided clocks read %b%b in step %0d of their phase", clk_half, clk_qtr, phase_step));
                phase_watched = 0;
            end
        end else if (core_rst_n === 1'b1 && clk_half === 1'b1 && clk_qtr === 1'b1 && divider_count === 2'd2) begin
            phase_watched = 1;
            phase_step = 0;
        end
    end

    // Assert and release the clk_spi reset alone
    // The divider keeps counting, so each count is tried at assertion and at
    // release. The release is also moved within the core cycle.
    bit [3:0] spi_release_counts = 0;

    task automatic wait_for_count(input int count);
        int cycles;
        cycles = 0;
        do begin
            @(negedge clk_core);
            cycles++;
        end while (divider_count !== count[1:0] && cycles < 8);
        if (divider_count !== count[1:0]) fail($sformatf("divider never reads count %0d", count));
    endtask

    task automatic spi_reset_alone(input int count);
        wait_for_count(count);
        #(0.3 * count + 0.2);
        $display("fourstate: clk_spi reset asserted at %0.1f ns, divider count %0d", $realtime, divider_count);
        rst_spi_n = 1'b0;
        repeat (20 + count) @(posedge clk_core);
        wait_for_count(count);
        #(0.4 * count + 0.3);
        $display("fourstate: clk_spi reset released at %0.1f ns, divider count %0d", $realtime, divider_count);
        if (!$isunknown(divider_count)) spi_release_counts[divider_count] = 1'b1;
        rst_spi_n = 1'b1;
        repeat (40) @(posedge clk_core);
        if (!phase_watched) fail($sformatf("divider phase lost around the clk_spi reset at count %0d", count));
    endtask

    bit [3:0] core_assert_counts = 0;

    initial begin
        bit no_reset;
        no_reset = $test$plusargs("no_reset");
        if (no_reset) begin
            rst_core_n = 1'b1;
            rst_spi_n = 1'b1;
        end

        // Pulse both resets twice from power-up
        // Registers behind stopped clocks take their reset only on the falling
        // edge of the internal reset, which the second assertion provides.
        if (no_reset) $display("fourstate: power-up, both resets held inactive");
        else $display("fourstate: power-up, both resets asserted");
        repeat (24) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_spi_n = 1'b1;
        fork
            check_divider("power-up release 1");
        join_none
        repeat (56) @(posedge clk_core);
        @(negedge clk_core);
        if (!no_reset) begin
            rst_core_n = 1'b0;
            rst_spi_n = 1'b0;
        end
        repeat (24) @(posedge clk_core);

        // Release and follow the divider
        $display("fourstate: both resets released");
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_spi_n = 1'b1;
        outputs_judged = 1;
        fork
            check_divider("power-up release 2");
        join_none
        repeat (80) @(posedge clk_core);
        pulses_judged = 1;

        // Assert the core reset in mid-operation at every divider phase
        for (int phase = 0; phase < 8; phase++) begin
            repeat (phase + 17) @(posedge clk_core);
            #(0.7 * phase + 0.4);
            $display("fourstate: core reset asserted at %0.1f ns, divider count %0d, stat_clk %b",
                     $realtime, divider_count, stat_clk);
            if (!$isunknown(divider_count)) core_assert_counts[divider_count] = 1'b1;
            rst_core_n = 1'b0;
            repeat (24) @(posedge clk_core);
            #(0.5 * phase + 1.1);
            rst_core_n = 1'b1;
            fork
                check_divider($sformatf("mid-operation reset %0d", phase));
            join_none
            repeat (60) @(posedge clk_core);
        end

        // Reset clk_spi alone at every divider count
        for (int count = 0; count < 4; count++) begin
            spi_reset_alone(count);
        end

        // Judge coverage and totals
        if (releases_measured != 10) fail($sformatf("divided clocks measured after %0d releases, wanted 10", releases_measured));
        $display("fourstate: divided clocks in phase by clk_core edge %0d after rst_core_n rises, over %0d releases (limit %0d)",
                 latest_lock, releases_measured, PHASE_LIMIT);
        if (core_assert_counts != 4'b1111) fail($sformatf("core reset asserted only at counts %b", core_assert_counts));
        if (spi_release_counts != 4'b1111) fail($sformatf("clk_spi reset released only at counts %b", spi_release_counts));
        $display("fourstate: core reset asserted at counts %b, clk_spi reset released at counts %b",
                 core_assert_counts, spi_release_counts);
        $display("fourstate: %0d forwarded clock phases, shortest %0.2f ns", phases_seen, shortest_phase);
        if (phases_seen < 100) fail("too few forwarded clock phases seen");
        $display("fourstate: %0d core cycles, %0d failures", core_cycle, failures);
        if (failures == 0) $display("fourstate: testbench PASS");
        else $display("fourstate: testbench FAIL");
        $finish;
    end

endmodule

// =============================================================================
// grackler_tb.sv             Self-checking testbench of the chip
// =============================================================================

`timescale 1ns / 1ps

module grackler_tb;

    import grackler_tb_pkg::*;

    // =========================================================================
    // Register map
    // =========================================================================

    localparam bit [14:0] REG_ID             = 15'h0000;
    localparam bit [14:0] REG_CONTROL        = 15'h0001;
    localparam bit [14:0] REG_WINDOW         = 15'h0002;
    localparam bit [14:0] REG_TICK_OFFSET    = 15'h0003;
    localparam bit [14:0] REG_TONE_INC       = 15'h0004;
    localparam bit [14:0] REG_TONE_AMP       = 15'h0008;
    localparam bit [14:0] REG_CAL_CONTROL    = 15'h000C;
    localparam bit [14:0] REG_CAL_MIN_A      = 15'h000D;
    localparam bit [14:0] REG_STATUS         = 15'h0010;
    localparam bit [14:0] REG_SLIP_COUNT0    = 15'h0011;
    localparam bit [14:0] REG_SLIP_COUNT1    = 15'h0012;
    localparam bit [14:0] REG_DROP_COUNT     = 15'h0013;
    localparam bit [14:0] REG_FRAME_COUNT    = 15'h0014;
    localparam bit [14:0] REG_CAL_FAIL       = 15'h0015;
    localparam bit [14:0] REG_CAL_FAIL_COUNT = 15'h0016;
    localparam bit [14:0] REG_CAL_VALID      = 15'h0017;
    localparam bit [14:0] REG_CAL_ACTIVE     = 15'h0018;
    localparam bit [14:0] REG_CAL_WINDOWS    = 15'h0019;
    localparam bit [14:0] REG_TABLE          = 15'h4000;

    localparam bit [31:0] ID_VALUE          = 32'h4752_4B31;
    localparam bit [31:0] ADC0_RESET        = 32'h01;
    localparam bit [31:0] ADC1_RESET        = 32'h02;
    localparam bit [31:0] DEMOD_RESET       = 32'h04;
    localparam bit [31:0] CAL_RESET         = 32'h08;
    localparam bit [31:0] FRAME_RESET       = 32'h10;
    localparam bit [31:0] DAC_OFFSET_BINARY = 32'h20;

    localparam realtime   RESET_LOW   = 200.0;
    localparam realtime   WATCHDOG    = 20.0e6;

    // =========================================================================
    // Chip
    // =========================================================================

    logic        clk;
    logic        rst_n;
    logic        sync;
    logic        test_mode;
    logic        scan_enable;
    wire  [7:0]  adc0_data;
    wire         adc0_clk;
    wire         adc0_frame;
    wire  [7:0]  adc1_data;
    wire         adc1_clk;
    wire         adc1_frame;
    wire         spi_sclk;
    wire         spi_cs_n;
    wire         spi_mosi;
    wire         spi_miso;
    wire  [13:0] dac_data;
    wire         dac_clk;
    wire  [7:0]  host_data;
    wire         host_clk;
    wire         host_valid;
    wire         host_stall;

    grackler dut (
        .adc0_data   (adc0_data),
        .adc0_clk    (adc0_clk),
        .adc0_frame  (adc0_frame),
        .adc1_data   (adc1_data),
        .adc1_clk    (adc1_clk),
        .adc1_frame  (adc1_frame),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .rst_n       (rst_n),
        .sync        (sync),
        .test_mode   (test_mode),
        .scan_enable (scan_enable),
        .clk         (clk),
        .host_stall  (host_stall),
        .spi_miso    (spi_miso),
        .dac_data    (dac_data),
        .dac_clk     (dac_clk),
        .host_data   (host_data),
        .host_clk    (host_clk),
        .host_valid  (host_valid)
    );

    // =========================================================================
    // Bench models
    // =========================================================================

    adc_source #(.ADC(0)) u_adc0 (
        .adc_clk   (adc0_clk),
        .adc_frame (adc0_frame),
        .adc_data  (adc0_data)
    );

    adc_source #(.ADC(1)) u_adc1 (
        .adc_clk   (adc1_clk),
        .adc_frame (adc1_frame),
        .adc_data  (adc1_data)
    );

    spi_master u_spi (
        .rst_n    (rst_n),
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    host_receiver u_host (
        .clk        (clk),
        .rst_n      (rst_n),
        .host_clk   (host_clk),
        .host_data  (host_data),
        .host_valid (host_valid),
        .host_stall (host_stall)
    );

    dac_monitor u_dac (
        .clk      (clk),
        .rst_n    (rst_n),
        .dac_clk  (dac_clk),
        .dac_data (dac_data)
    );

    // =========================================================================
    // Core clock
    // =========================================================================

    // Edges are placed on absolute times, so rounding to the time precision
    // never accumulates into a frequency error against the ADC clocks.
    longint clock_edges = 0;

    initial begin
        real period;

        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        clk = 1'b0;
        clock_edges = 0;
        forever begin
            clock_edges++;
            #(real'(clock_edges) * core_period / 2.0 - $realtime);
            clk = ~clk;
        end
    end

    function automatic realtime next_rise(realtime after);
        return ($ceil(after / core_period - 0.5) + 0.5) * core_period;
    endfunction

    // =========================================================================
    // Run state
    // =========================================================================

    bit   [31:0] control = '0;
    int          consumed = 0;
    int          entries_done = 0;
    bit          frames_closed = 1'b0;
    int          entry = 0;
    int          restarts = 0;
    realtime     build_time = 0.0;
    bit   [31:0] snapshot [int];
    longint      first_slot [2] = '{0, 0};
    bit          odd_reset_seen = 1'b0;
    bit          sweep_counted [$];
    bit          sync_write = 1'b0;
    bit   [31:0] sync_write_address;
    bit   [31:0] sync_write_value;

    // =========================================================================
    // Register access
    // =========================================================================

    task automatic write_reg(input bit [14:0] address, input bit [31:0] value);
        u_spi.write(address, value);
    endtask

    task automatic read_reg(input bit [14:0] address, output bit [31:0] value);
        u_spi.read(address, value);
    endtask

    task automatic expect_reg(input bit [14:0] address, input bit [31:0] expected);
        bit [31:0] value;

        u_spi.read(address, value);
        check(value == expected, $sformatf("register 0x%04h read 0x%08h, expected 0x%08h",
                                           address, value, expected));
    endtask

    // =========================================================================
    // Power-up, tables and configuration
    // =========================================================================

    // rst_n is released mid-slot of ADC 0, so the first word each receiver
    // takes after its two-edge reset synchronizer is known.
    task automatic release_reset();
        realtime slot_length;
        realtime into_slot;

        slot_length = 16.0 * adc_period;
        into_slot = $realtime - adc_origin[0] - slot_length * $floor(($realtime - adc_origin[0]) / slot_length);
        if (into_slot < 0.25 * slot_length)
            #(0.25 * slot_length - into_slot);
        else if (into_slot > 0.5 * slot_length)
            #(1.25 * slot_length - into_slot);
        rst_n = 1'b1;
        first_slot[0] = longint'($ceil(($realtime + 3.0 * adc_period - adc_origin[0]) / slot_length));
        first_slot[1] = longint'($ceil(($realtime + 3.0 * adc_period - adc_origin[1]) / slot_length));
    endtask

    task automatic power_up(input realtime low_time);
        rst_n = 1'b0;
        sync = 1'b0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        control = '0;
        plan_valid = 1'b0;
        #(low_time);
        release_reset();
    endtask

    task automatic load_table();
        int step;

        step = int'(header(HDR_TABLE_STEP));
        for (int i = 0; i < 1024; i++)
            if (step <= 1 || i % step == 0 || i % step == step - 1)
                write_reg(REG_TABLE + 15'(i), 32'(sine_table[i]));
    endtask

    task automatic configure();
        write_reg(REG_WINDOW, header(HDR_WINDOW));
        for (int t = 0; t < 4; t++) begin
            write_reg(REG_TONE_INC + 15'(t), header(HDR_INC + t));
            write_reg(REG_TONE_AMP + 15'(t), header(HDR_AMP + t));
        end
        write_reg(REG_CAL_CONTROL, header(HDR_CAL_CONTROL));
        write_reg(REG_CAL_MIN_A, header(HDR_CAL_MIN_A));
    endtask

    // =========================================================================
    // CONTROL writes and the host link
    // =========================================================================

    task automatic control_write(input bit [31:0] value, input realtime edge48);
        bit [31:0] previous;

        previous = control;
        control = value;
        if (previous[4] && !value[4])
            check(host_bytes == 0, "host_valid was high while frame_reset was set");
        if (value[4] && !previous[4])
            pause_check = 1'b0;

        if (edge48 > 0.0)
            u_spi.write_at(REG_CONTROL, value, edge48);
        else
            u_spi.write(REG_CONTROL, value);

        if (value[4] && !previous[4])
            u_host.link_reset();
        if (previous[4] && !value[4])
            pause_check = 1'b1;

        for (int adc = 0; adc < 2; adc++)
            if (value[adc] && !previous[adc])
                note_adc_reset(adc);
    endtask

    // The receiver's flag toggles once per word, so a reset after an odd
    // number of words is the case where a cleared flag looked like a word.
    function automatic void note_adc_reset(int adc);
        longint words;

        words = slot_now(adc) - first_slot[adc];
        $display("[%0t] ADC %0d reset after %0d words since its release", $time, adc, words);
        if (adc == 0 && words[0])
            odd_reset_seen = 1'b1;
    endfunction

    function automatic longint slot_now(int adc);
        return longint'($floor(($realtime - adc_origin[adc] - 15.0 * adc_period) / (16.0 * adc_period))) + 1;
    endfunction

    // =========================================================================
    // Timeline
    // =========================================================================

    // Slot whose word the given tick takes
    function automatic longint slot_for_tick(int adc, int tick);
        longint  slot;
        realtime distance;

        slot = longint'($floor((tick_time(tick) - 17.0 * core_period - slot_done_time(adc, 0))
                               / (16.0 * adc_period) + 0.5));
        distance = (tick_time(tick) - slot_done_time(adc, slot)) / core_period;
        if (distance < 9.0 || distance > 25.0)
            fail($sformatf("no ADC %0d slot for tick %0d", adc, tick));
        return slot;
    endfunction

    // Edge 48 of a write performed between ticks tick - 1 and tick
    function automatic realtime edge_before_tick(int tick);
        return tick_time(tick) - 16.0 * core_period;
    endfunction

    // The core performs a write in the cycle that starts at the second rising
    // clk edge after edge 48 (two synchronizer stages, then the edge detector),
    // so edge 48 is placed midway between the two edges before that cycle.
    function automatic realtime edge_for_cycle(realtime start);
        return start - 1.5 * core_period;
    endfunction

    // Waits at least one time step, so a loop on a computed time that rounds
    // to the present still moves on
    task automatic wait_until(input realtime moment);
        if (moment > $realtime)
            #(moment - $realtime > 0.001 ? moment - $realtime : 0.001);
    endtask

    // =========================================================================
    // Restart
    // =========================================================================

    task automatic check_restart(input realtime restart);
        bit expected;

        for (int k = 0; k <= 8; k++) begin
            wait_until(restart + (real'(k) + 0.5) * core_period);
            expected = (k < 4 || k == 8);
            check(dac_clk === expected,
                  $sformatf("dac_clk is %b %0d cycles after the planned restart", dac_clk, k));
        end
    endtask

    task automatic sync_at(input realtime target, input int offset);
        t0 = target;
        tick_offset = offset;
        plan_valid = 1'b1;
        dac_taken.delete();
        dac_taken_time.delete();
        dac_capture = 1'b1;

        // Restart three cycles after the edge before sync rises
        wait_until(target - 2.9 * core_period);
        sync = 1'b1;
        last_sync_time = $realtime;
        #(4.0 * core_period);
        sync = 1'b0;
        check_restart(target);
    endtask

    // Last tick of the window in progress
    function automatic int window_end_tick();
        int window;

        window = int'(header(HDR_WINDOW));
        if ($realtime < tick_time(0))
            return window - 1;
        return (int'($floor(($realtime - tick_time(0)) / (real'(window) * 26.0 * core_period))) + 1) * window - 1;
    endfunction

    // The sync cuts the window in progress, once the frame of the window
    // before has started, so every frame that starts after the sync belongs
    // to the new grid. A first sync with no known grid only sets one up.
    task automatic restart(input int lag, input int residue);
        realtime target;
        realtime started;
        int      cycles;
        int      offset;
        int      end_tick;
        int      window;

        if (lag >= 0) begin
            adc_origin[1] = adc_origin[0] + real'(lag) * core_period;
            $display("[%0t] ADC 1 lags ADC 0 by %0d core cycles", $time, lag);
        end

        frames_from = 1.0e15;
        if (!plan_valid) begin
            target = next_rise($realtime + 7000.0);
            write_reg(REG_TICK_OFFSET, 32'(clear_tick_offset(target)));
            while (target < $realtime + 1500.0)
                target += 26.0 * core_period;
            sync_at(target, clear_tick_offset(target));
        end

        window = int'(header(HDR_WINDOW));
        forever begin
            end_tick = window_end_tick();
            if (end_tick >= window)
                wait_frame_start(end_tick - window, started);
            if (tick_time(end_tick) - $realtime > 7000.0)
                break;
            wait_until(tick_time(end_tick + 1) + 0.01);
        end

        target = next_rise($realtime + 6000.0);
        if (residue >= 0) begin
            cycles = int'((target - t0) / core_period);
            target += real'(((residue - cycles) % 26 + 26) % 26) * core_period;
        end
        offset = clear_tick_offset(target);
        write_reg(REG_TICK_OFFSET, 32'(offset));
        while (target < $realtime + 1000.0 + (sync_write ? u_spi.write_length() : 0.0))
            target += 26.0 * core_period;

        received_words.delete();
        frame_start_times.delete();
        frames_from = target - 3.0 * core_period;
        if (sync_write) begin
            fork
                write_in_cycle(sync_write_address, sync_write_value, target);
                sync_at(target, offset);
            join
            sync_write = 1'b0;
        end else begin
            sync_at(target, offset);
        end
        restarts++;
        $display("[%0t] restart %0d at %0.3f ns, tick offset %0d", $time, restarts, t0, offset);
    endtask

    // =========================================================================
    // Frames
    // =========================================================================

    task automatic compare_frame();
        int        candidates;
        int        words;
        int        matched;
        int        base;
        bit [31:0] got [FRAME_WORDS];
        int        shown;

        if (entries_done >= int'(header(HDR_FRAME_COUNT)))
            fail($sformatf("frame %0d arrived, but only %0d are expected", consumed, header(HDR_FRAME_COUNT)));

        for (int k = 0; k < FRAME_WORDS; k++)
            got[k] = received_words.pop_front();

        candidates = int'(vectors[entry] & 32'hFF);
        words = (vectors[entry] & FLAG_RESIDUALS) != 0 ? FRAME_WORDS : 128;
        matched = -1;
        for (int c = 0; c < candidates && matched < 0; c++) begin
            base = entry + 1 + c * FRAME_WORDS;
            matched = c;
            for (int k = 0; k < words; k++)
                if (got[k] != vectors[base + k])
                    matched = -1;
        end

        // An optional frame that did not come is passed over
        if (matched < 0 && (vectors[entry] & FLAG_OPTIONAL) != 0) begin
            $display("[%0t] optional frame entry passed over", $time);
            entry += 1 + candidates * FRAME_WORDS;
            entries_done++;
            for (int k = FRAME_WORDS - 1; k >= 0; k--)
                received_words.push_front(got[k]);
            return;
        end

        if (matched < 0) begin
            shown = 0;
            for (int k = 0; k < words && shown < 6; k++) begin
                if (got[k] != vectors[entry + 1 + k]) begin
                    $display("  frame %0d word %0d: got 0x%08h, expected 0x%08h",
                             consumed, k, got[k], vectors[entry + 1 + k]);
                    shown++;
                end
            end
            fail($sformatf("frame %0d differs from the model", consumed));
        end

        checks++;
        $display("[%0t] frame %0d matches the model%s", $time, consumed,
                 candidates > 1 ? $sformatf(" (case %0d of %0d)", matched, candidates) : "");
        entry += 1 + candidates * FRAME_WORDS;
        entries_done++;
        consumed++;
    endtask

    // Frames after the last expected one are not compared
    task automatic frame_checker();
        forever begin
            #(50.0);
            if (frames_closed)
                received_words.delete();
            while (received_words.size() >= FRAME_WORDS)
                compare_frame();
        end
    endtask

    task automatic wait_frames(input int count);
        realtime deadline;

        deadline = $realtime + real'(count - entries_done + 2) * real'(header(HDR_WINDOW)) * 26.0 * core_period + 20.0e3;
        while (entries_done < count) begin
            #(100.0);
            if ($realtime > deadline)
                fail($sformatf("%0d frame entries checked, %0d expected by now", entries_done, count));
        end
    endtask

    // First byte of the frame built after the given tick
    task automatic wait_frame_start(input int tick, output realtime start);
        realtime after;
        realtime deadline;

        after = tick_time(tick);
        deadline = after + real'(header(HDR_WINDOW)) * 26.0 * core_period;
        start = -1.0;
        while (start < 0.0) begin
            foreach (frame_start_times[k])
                if (start < 0.0 && frame_start_times[k] > after)
                    start = frame_start_times[k];
            if (start < 0.0) begin
                #(10.0);
                if ($realtime > deadline)
                    fail($sformatf("no frame started after tick %0d", tick));
            end
        end
    endtask

    // =========================================================================
    // DAC
    // =========================================================================

    // The DAC takes count values from step first on after the last restart,
    // and vectors[base] on holds them
    task automatic check_dac(input int first, input int base, input int count);
        int      step;
        int      compared;
        realtime due;

        wait_until(t0 + real'(8 * (count + first + 1)) * core_period);
        compared = 0;
        foreach (dac_taken[k]) begin
            if (dac_taken_time[k] > t0 - 0.01) begin
                step = int'((dac_taken_time[k] - t0) / (8.0 * core_period));
                due = t0 + real'(8 * step) * core_period;
                check(dac_taken_time[k] - due < 0.01 && due - dac_taken_time[k] < 0.01,
                      $sformatf("dac_clk rose %0.3f ns after the restart", dac_taken_time[k] - t0));
                if (step >= first && step - first < count) begin
                    check(dac_taken[k] == int'(signed'(14'(vectors[base + step - first]))),
                          $sformatf("DAC took 0x%04h at step %0d, expected 0x%04h", 14'(dac_taken[k]), step,
                                    14'(vectors[base + step - first])));
                    compared++;
                end
            end
        end
        check(compared == count, $sformatf("%0d of %0d DAC samples taken", compared, count));
        dac_capture = 1'b0;
    endtask

    // dac_data two DAC steps on, while every tone amplitude is 0
    task automatic expect_dac(input bit [13:0] code);
        #(16.0 * core_period);
        check(dac_data === code, $sformatf("dac_data is 0x%04h, expected 0x%04h", dac_data, code));
    endtask

    // =========================================================================
    // Actions
    // =========================================================================

    task automatic adc_clear(input int tick, input bit [31:0] value, input int extra);
        int      adc;
        longint  slot;
        realtime pulse;

        adc = (control[0] && !value[0]) ? 0 : 1;
        slot = slot_for_tick(adc, tick);
        pulse = adc_origin[adc] + real'(16 * slot) * adc_period;
        control_write(value, pulse - real'(16 + extra) * core_period);
        first_slot[adc] = slot;
    endtask

    // The window ends when its last products are written, about 21 cycles
    // after its last tick, and its frame is complete some cycles before the
    // first byte, so the write lands from 37 cycles after the tick to 100
    // cycles before the first byte.
    task automatic build_write(input int tick, input bit [31:0] value, input int percent);
        if (build_time <= 0.0)
            fail("no frame build time measured");
        control_write(value, tick_time(tick) + 37.0 * core_period
                             + real'(percent) / 100.0 * (build_time - 140.0 * core_period));
    endtask

    // a[15:0] is the address and a[31:16] the signed offset in core cycles
    // of the cycle that performs the write, counted from the one that starts
    // at the anchor edge
    task automatic write_in_cycle(input bit [31:0] a, input bit [31:0] value, input realtime anchor);
        realtime edge48;

        edge48 = edge_for_cycle(anchor + real'(int'(signed'(a[31:16]))) * core_period);
        if (a[14:0] == REG_CONTROL)
            control_write(value, edge48);
        else
            u_spi.write_at(a[14:0], value, edge48);
    endtask

    // FRAME_COUNT then holds the frames completed after the write, so the
    // write must come while no frame is on the host port
    function automatic void frame_count_cleared();
        check(!u_host.in_frame(), "FRAME_COUNT cleared while a frame was on the host port");
        frames_since_clear = 0;
    endfunction

    // Frame completions and drops are not seen at the pins, so their clears
    // are swept over consecutive core cycles around the event, one event per
    // position. Every position must read the event either counted or not, and
    // as the clear moves later the result must switch exactly once, from
    // counted to not counted.
    task automatic check_sweep(input bit [14:0] address, input int positions);
        string pattern;
        int    switches;

        pattern = "";
        switches = 0;
        foreach (sweep_counted[k]) begin
            pattern = {pattern, sweep_counted[k] ? "1" : "0"};
            if (k > 0 && sweep_counted[k] != sweep_counted[k - 1])
                switches++;
        end
        $display("[%0t] clears of register 0x%04h from early to late kept the event as %s", $time, address, pattern);
        check(sweep_counted.size() == positions,
              $sformatf("%0d sweep reads of register 0x%04h, expected %0d", sweep_counted.size(), address, positions));
        check(sweep_counted[0] && !sweep_counted[positions - 1] && switches == 1,
              $sformatf("clears of register 0x%04h kept the event as %s, expected one switch from 1 to 0",
                        address, pattern));
        sweep_counted.delete();
    endtask

    task automatic chip_reset_action(input int tick, input int low_ns, input int during_frame);
        realtime start;

        if (during_frame != 0) begin
            wait_frame_start(tick, start);
            #(3000.0);
        end else begin
            wait_until(tick_time(tick));
        end
        $display("[%0t] rst_n low for %0d ns", $time, low_ns);
        frames_from = 1.0e15;
        rst_n = 1'b0;
        control = '0;
        plan_valid = 1'b0;
        received_words.delete();
        #(real'(low_ns));
        release_reset();
        load_table();
        configure();
    endtask

    task automatic perform(input int kind, input int tick, input bit [31:0] a, input bit [31:0] b);
        bit [31:0] value;
        realtime   start;

        case (kind)
            ACT_RESTART:
                restart(int'(signed'(a)), int'(signed'(b)));
            ACT_WRITE: begin
                if (a == 32'(REG_CONTROL))
                    control_write(b, edge_before_tick(tick));
                else
                    u_spi.write_at(15'(a), b, edge_before_tick(tick));
                if (a == 32'(REG_FRAME_COUNT))
                    frame_count_cleared();
            end
            ACT_WRITE_AT: begin
                write_in_cycle(a, b, tick_time(tick));
                if (a[14:0] == REG_FRAME_COUNT)
                    frame_count_cleared();
            end
            ACT_WRITE_BUILD: begin
                if (build_time <= 0.0)
                    fail("no frame build time measured");
                write_in_cycle(a, b, tick_time(tick) + $floor(build_time / core_period + 0.5) * core_period);
            end
            ACT_SWEEP_READ: begin
                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                check(value == (b & 32'hFFFF) || value == (b >> 16),
                      $sformatf("tick %0d: register 0x%04h read %0d, expected %0d or %0d",
                                tick, a, value, b & 32'hFFFF, b >> 16));
                sweep_counted.push_back(value == (b & 32'hFFFF));
                if (a == 32'(REG_FRAME_COUNT)) begin
                    check(!u_host.in_frame(), "FRAME_COUNT swept while a frame was on the host port");
                    frames_since_clear = int'(value);
                end
            end
            ACT_SWEEP_CHECK:
                check_sweep(15'(a), int'(b));
            ACT_EXPECT: begin
                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                check(value == b, $sformatf("tick %0d: register 0x%04h read 0x%08h, expected 0x%08h",
                                            tick, a, value, b));
            end
            ACT_EXPECT_RANGE: begin
                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                check(value >= (b & 32'hFFFF) && value <= (b >> 16),
                      $sformatf("tick %0d: register 0x%04h read %0d, expected %0d to %0d",
                                tick, a, value, b & 32'hFFFF, b >> 16));
            end
            ACT_SNAPSHOT: begin
                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                snapshot[int'(a)] = value;
            end
            ACT_EXPECT_DELTA: begin
                u_spi.transfer(1'b1, 15'(a), 32'h0, 56, 50.0, tick_time(tick), value);
                check(value - snapshot[int'(a)] == b,
                      $sformatf("register 0x%04h rose by %0d, expected %0d", a, value - snapshot[int'(a)], b));
            end
            ACT_SKIP:
                adc_skip_slot[a] = int'(slot_for_tick(int'(a), tick));
            ACT_ADC_CLEAR:
                adc_clear(tick, a, int'(signed'(b)));
            ACT_LATE_WRITE: begin
                if (build_time <= 0.0)
                    fail("no frame build time measured");
                u_spi.write_at(15'(a), b, tick_time(tick) + build_time - 200.0 * core_period);
            end
            ACT_ADC_SET:
                control_write(control | (32'd1 << a), tick_time(tick - 1) + real'(b) * core_period);
            ACT_BUILD_WRITE:
                build_write(tick, a, int'(b));
            ACT_MEASURE: begin
                wait_frame_start(tick, start);
                build_time = start - tick_time(tick);
                $display("[%0t] frame build took %0.1f ns after its last tick", $time, build_time);
                check(build_time < real'(header(HDR_WINDOW)) * 13.0 * core_period,
                      "frame build longer than half a window");
            end
            ACT_SEND_WRITE: begin
                wait_frame_start(tick, start);
                control_write(a, 0.0);
            end
            ACT_FRAMES:
                wait_frames(int'(a));
            ACT_CHIP_RESET:
                chip_reset_action(tick, int'(a), int'(b));
            ACT_DAC:
                check_dac(2, int'(header(HDR_DAC_BASE)), int'(header(HDR_DAC_COUNT)));
            ACT_DAC_CODES:
                check_dac(1, int'(header(HDR_CODE_BASE) + a), int'(b));
            ACT_SYNC_WRITE: begin
                sync_write = 1'b1;
                sync_write_address = a;
                sync_write_value = b;
            end
            ACT_STEP_WRITE:
                write_in_cycle(a, b, t0);
            default:
                fail($sformatf("unknown action %0d", kind));
        endcase
    endtask

    task automatic run_actions();
        int base;

        entry = int'(header(HDR_FRAME_BASE));
        fork
            frame_checker();
        join_none

        for (int k = 0; k < int'(header(HDR_ACTION_COUNT)); k++) begin
            base = int'(header(HDR_ACTION_BASE)) + 4 * k;
            perform(int'(vectors[base]), int'(vectors[base + 1]), vectors[base + 2], vectors[base + 3]);
        end
        wait_frames(int'(header(HDR_FRAME_COUNT)));
        frames_closed = 1'b1;
    endtask

    // =========================================================================
    // Throughput
    // =========================================================================

    // Rate between the starts of the third and the last frame, so the
    // restart and the first frames stay out of the steady state.
    task automatic report_rate();
        int      last;
        realtime span;
        real     rate;

        last = frame_start_times.size() - 1;
        if (last < 4)
            fail("too few frames for the throughput figure");
        span = frame_start_times[last] - frame_start_times[2];
        rate = real'((last - 2) * FRAME_BYTES) / (span / 1000.0);
        $display("FIGURE frame_bytes_per_us %0.2f", rate);
        $display("FIGURE steady_start_ns %0.0f", frame_start_times[2]);
        $display("FIGURE steady_end_ns %0.0f", frame_start_times[last]);
        $display("host stalled in %0d of its cycles", host_stalls);
    endtask

    // =========================================================================
    // Runs from the vector script
    // =========================================================================

    // FRAME_COUNT read while no frame is in flight equals the frames the
    // host has taken since the last clear, and no frame was dropped
    task automatic check_frame_counters();
        int        done;
        bit [31:0] value;
        realtime   deadline;

        done = frames_done;
        deadline = $realtime + 2.0 * real'(header(HDR_WINDOW)) * 26.0 * core_period + 20.0e3;
        while (frames_done == done) begin
            #(20.0);
            if ($realtime > deadline)
                fail("no frame for the frame counter check");
        end
        read_reg(REG_FRAME_COUNT, value);
        check(value == 32'(frames_since_clear),
              $sformatf("FRAME_COUNT is %0d, the host took %0d frames", value, frames_since_clear));
        expect_reg(REG_DROP_COUNT, 32'h0);
    endtask

    task automatic run_script();
        stall_mode = int'(header(HDR_STALL_MODE));
        stall_percent = int'(header(HDR_STALL_VALUE));
        stall_period = int'(header(HDR_STALL_VALUE));
        stall_length = 3;

        power_up(RESET_LOW);
        load_table();
        configure();
        run_actions();

        check_frame_counters();
        if (test_name == "workload")
            report_rate();
        if (test_name == "stall_positions")
            check(host_stalls > 8 * FRAME_BYTES / 7, "too few stalls for every byte position");
        if (test_name == "adc_reset")
            check(odd_reset_seen, "no ADC 0 reset came after an odd number of words");
    endtask

    // =========================================================================
    // SPI runs
    // =========================================================================

    task automatic test_spi_cs_release();
        bit [31:0] value;
        bit [31:0] unused;
        realtime   delays [5];
        bit [14:0] unmapped [7];

        power_up(RESET_LOW);

        // Reset values
        expect_reg(REG_ID, ID_VALUE);
        expect_reg(REG_CONTROL, 32'h0);
        expect_reg(REG_WINDOW, 32'd100);
        expect_reg(REG_TICK_OFFSET, 32'h0);
        for (int t = 0; t < 4; t++) begin
            expect_reg(REG_TONE_INC + 15'(t), 32'h0);
            expect_reg(REG_TONE_AMP + 15'(t), 32'h0);
        end
        expect_reg(REG_CAL_CONTROL, 32'h10);
        expect_reg(REG_CAL_MIN_A, 32'h0);
        expect_reg(REG_STATUS, 32'h0);
        for (int address = REG_CAL_FAIL; address <= REG_CAL_WINDOWS; address++)
            expect_reg(15'(address), 32'h0);

        // Slip counts clear on a complete write only
        for (int adc = 0; adc < 2; adc++) begin
            read_reg(REG_SLIP_COUNT0 + 15'(adc), value);
            check(value != 0, $sformatf("SLIP_COUNT%0d is 0 after rst_n, so a clear cannot be seen", adc));
            u_spi.transfer(1'b0, REG_SLIP_COUNT0 + 15'(adc), 32'hFFFF_FFFF, 47, 10.0, 0.0, unused);
            expect_reg(REG_SLIP_COUNT0 + 15'(adc), value);
            u_spi.transfer(1'b0, REG_SLIP_COUNT0 + 15'(adc), 32'h0, adc == 0 ? 48 : 70, 40.0, 0.0, unused);
            expect_reg(REG_SLIP_COUNT0 + 15'(adc), 32'h0);
        end

        // spi_cs_n raised 0 to 40 ns after the last sclk edge of a write
        delays = '{0.001, 10.0, 20.0, 30.0, 40.0};
        foreach (delays[k]) begin
            value = 32'h5A00_0000 + 32'(k) * 32'h0101_0101 + 32'h00C3_3C00;
            u_spi.transfer(1'b0, REG_TONE_INC + 15'(k % 4), value, 48, delays[k], 0.0, unused);
            expect_reg(REG_TONE_INC + 15'(k % 4), value);
            expect_reg(REG_CONTROL, 32'h0);
            expect_reg(REG_WINDOW, 32'd100);
        end

        // Edges after edge 48 are ignored
        u_spi.transfer(1'b0, REG_TONE_INC, 32'h7E57_0C0D, 70, 10.0, 0.0, unused);
        expect_reg(REG_TONE_INC, 32'h7E57_0C0D);

        // Transfers cut short have no effect
        u_spi.transfer(1'b0, REG_TONE_AMP, 32'h0000_7777, 47, 10.0, 0.0, unused);
        u_spi.transfer(1'b0, REG_TONE_AMP, 32'h0000_6666, 16, 10.0, 0.0, unused);
        u_spi.transfer(1'b0, REG_TONE_AMP, 32'h0000_5555, 1, 10.0, 0.0, unused);
        u_spi.transfer(1'b1, REG_ID, 32'h0, 20, 10.0, 0.0, unused);
        expect_reg(REG_TONE_AMP, 32'h0);
        expect_reg(REG_ID, ID_VALUE);

        // DAC code select, with every tone amplitude still 0
        control_write(DAC_OFFSET_BINARY, 0.0);
        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
        expect_dac(14'h2000);
        u_spi.transfer(1'b0, REG_CONTROL, 32'h0, 47, 10.0, 0.0, unused);
        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
        expect_dac(14'h2000);
        control_write(32'hFFFF_FFDF, 0.0);
        expect_reg(REG_CONTROL, 32'h1F);
        expect_dac(14'h0000);
        control_write(32'hFFFF_FFE0, 0.0);
        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
        control_write(32'h0, 0.0);
        expect_reg(REG_CONTROL, 32'h0);
        expect_dac(14'h0000);

        // Field widths and limits
        write_reg(REG_WINDOW, 32'd50);
        expect_reg(REG_WINDOW, 32'd100);
        write_reg(REG_WINDOW, 32'd5000);
        expect_reg(REG_WINDOW, 32'd4096);
        write_reg(REG_WINDOW, 32'hFFFF_E0FF);
        expect_reg(REG_WINDOW, 32'd255);
        write_reg(REG_TICK_OFFSET, 32'd30);
        expect_reg(REG_TICK_OFFSET, 32'd25);
        write_reg(REG_TICK_OFFSET, 32'hFFFF_FFE3);
        expect_reg(REG_TICK_OFFSET, 32'd3);
        write_reg(REG_TONE_AMP + 15'd2, 32'hABCD_1234);
        expect_reg(REG_TONE_AMP + 15'd2, 32'h0000_1234);
        write_reg(REG_CAL_CONTROL, 32'hFFFF_FCC5);
        expect_reg(REG_CAL_CONTROL, 32'h0000_0085);
        write_reg(REG_CAL_MIN_A, 32'hDEAD_BEEF);
        expect_reg(REG_CAL_MIN_A, 32'hDEAD_BEEF);

        // Read-only and unmapped addresses
        write_reg(REG_ID, 32'h0);
        expect_reg(REG_ID, ID_VALUE);
        write_reg(REG_STATUS, 32'hFFFF_FFFF);
        write_reg(REG_CAL_VALID, 32'hFFFF_FFFF);
        write_reg(REG_CAL_FAIL, 32'hFFFF_FFFF);
        write_reg(REG_CAL_FAIL_COUNT, 32'hFFFF_FFFF);
        expect_reg(REG_STATUS, 32'h0);
        expect_reg(REG_CAL_FAIL_COUNT, 32'h0);
        expect_reg(REG_CAL_VALID, 32'h0);
        expect_reg(REG_CAL_FAIL, 32'h0);
        unmapped = '{15'h000E, 15'h000F, 15'h001A, 15'h0100, 15'h3FFF, 15'h4400, 15'h7FFF};
        foreach (unmapped[k])
            expect_reg(unmapped[k], 32'h0);
        write_reg(REG_TICK_OFFSET, 32'd7);
        expect_reg(REG_TICK_OFFSET, 32'd7);
        expect_reg(REG_WINDOW, 32'd255);
    endtask

    task automatic test_spi_read();
        bit [31:0] value;
        bit [31:0] first;
        bit [31:0] patterns [8];

        power_up(RESET_LOW);

        // Reads starting at every part of a core cycle
        for (int k = 0; k < 8; k++) begin
            #(real'(k) * core_period / 8.0 + 0.37);
            expect_reg(REG_ID, ID_VALUE);
        end

        // Every data bit in both states
        patterns = '{32'h0000_0001, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0000_0000,
                     32'h5555_AAAA, 32'hAAAA_5555, 32'h0F0F_F0F0, 32'h1234_5678};
        foreach (patterns[k]) begin
            write_reg(REG_TONE_INC + 15'(k % 4), patterns[k]);
            expect_reg(REG_TONE_INC + 15'(k % 4), patterns[k]);
        end
        write_reg(REG_CAL_MIN_A, 32'hC001_D00D);
        write_reg(REG_TONE_AMP + 15'd3, 32'h0000_FFFF);
        expect_reg(REG_CAL_MIN_A, 32'hC001_D00D);
        expect_reg(REG_TONE_AMP + 15'd3, 32'h0000_FFFF);

        // A counter that moves while it is read
        read_reg(REG_FRAME_COUNT, first);
        #(60.0e3);
        read_reg(REG_FRAME_COUNT, value);
        check(value - first >= 2 && value - first <= 4,
              $sformatf("FRAME_COUNT rose by %0d in 60 us of 25 us windows", value - first));
        expect_reg(REG_ID, ID_VALUE);
    endtask

    // =========================================================================
    // Chip reset run
    // =========================================================================

    task automatic reset_pulse(input realtime moment, input realtime length);
        wait_until(moment);
        rst_n = 1'b0;
        control = '0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic expect_reset_values();
        expect_reg(REG_CONTROL, 32'h0);
        expect_reg(REG_WINDOW, 32'd100);
        expect_reg(REG_TONE_INC + 15'd1, 32'h0);
        expect_reg(REG_CAL_CONTROL, 32'h10);
    endtask

    task automatic test_chip_reset();
        bit [31:0] unused;
        bit [31:0] slips0;
        bit [31:0] slips1;
        bit [31:0] counts [4][4];
        realtime   pulse;
        realtime   edge48;
        realtime   edge16;
        realtime   done;

        // Minimum length from the random start state, and an access in the
        // first cycle after release. rst_n rises and falls again first,
        // because a simulator runs an asynchronous reset only on its edge and
        // the random state would otherwise stay in the SPI flops.
        rst_n = 1'b1;
        #(1.0);
        rst_n = 1'b0;
        sync = 1'b0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        #(100.0);
        rst_n = 1'b1;
        #(1.0);
        write_reg(REG_TONE_INC + 15'd1, 32'h0BAD_F00D);
        expect_reg(REG_TONE_INC + 15'd1, 32'h0BAD_F00D);
        expect_reg(REG_ID, ID_VALUE);

        // Both ADCs alike, with a frame pulse on the second edge after rst_n
        // rises. Each receiver leaves reset on its second or third edge, so
        // neither takes that word and both slip counts stay equal.
        adc_origin[1] = adc_origin[0];
        pulse = adc_origin[0] + real'(16 * (slot_now(0) + 4)) * adc_period;
        reset_pulse(pulse - adc_period - 1.0 - 100.0, 100.0);
        #(3000.0);
        read_reg(REG_SLIP_COUNT0, slips0);
        read_reg(REG_SLIP_COUNT1, slips1);
        check(slips0 == slips1, $sformatf("slip counts %0d and %0d after a reset with both ADCs alike",
                                          slips0, slips1));
        adc_origin[1] = adc_origin[0] + real'(header(HDR_ADC_LAG)) * core_period;

        // rst_n in each core cycle of a write hand-off
        for (int k = 0; k < 8; k++) begin
            edge48 = $realtime + 1000.0 + u_spi.write_length();
            fork
                u_spi.write_at(REG_TONE_INC + 15'd1, 32'h1111_0000 + 32'(k), edge48);
                reset_pulse(edge48 + (real'(k) + 0.3) * core_period, 100.0);
            join
            expect_reset_values();
        end

        // rst_n in each core cycle of a read hand-off cut short after edge 16
        for (int k = 0; k < 8; k++) begin
            edge16 = $realtime + 1000.0 + 15.5 * 100.0;
            fork
                u_spi.transfer(1'b1, REG_ID, 32'h0, 16, 10.0, edge16 - 15.5 * 100.0, unused);
                reset_pulse(edge16 + (real'(k) + 0.3) * core_period, 100.0);
            join
            expect_reg(REG_ID, ID_VALUE);
        end

        // rst_n in each core cycle after an ADC word ends
        for (int k = 0; k < 8; k++) begin
            done = slot_done_time(0, slot_now(0) + 2);
            reset_pulse(done + (real'(k) + 0.3) * core_period, 100.0);
            #(2000.0);
        end

        // Every unit reset together, then rst_n while they are set
        write_reg(REG_CONTROL, 32'h1F);
        write_reg(REG_WINDOW, 32'd200);
        write_reg(REG_CONTROL, 32'h0);
        expect_reg(REG_WINDOW, 32'd200);
        write_reg(REG_CONTROL, 32'h1F);
        reset_pulse($realtime + 500.0, 100.0);
        expect_reset_values();

        // The DAC code select stays over each unit reset. Every tone
        // amplitude is 0 here, so dac_data holds the code of 0.
        control_write(DAC_OFFSET_BINARY, 0.0);
        expect_dac(14'h2000);
        for (int unit = 0; unit < 5; unit++) begin
            control_write(DAC_OFFSET_BINARY | (32'd1 << unit), 0.0);
            expect_dac(14'h2000);
            expect_reg(REG_CONTROL, DAC_OFFSET_BINARY | (32'd1 << unit));
            control_write(DAC_OFFSET_BINARY, 0.0);
            expect_dac(14'h2000);
        end

        // rst_n clears it, whether set alone or with every unit reset
        reset_pulse($realtime + 500.0, 100.0);
        check(dac_data === 14'h0000, $sformatf("dac_data is 0x%04h after rst_n", dac_data));
        #(1.0);
        expect_reg(REG_CONTROL, 32'h0);
        control_write(32'h3F, 0.0);
        expect_dac(14'h2000);
        reset_pulse($realtime + 500.0, 100.0);
        expect_reset_values();
        expect_dac(14'h0000);

        // rst_n in each core cycle of a write hand-off that sets it
        for (int k = 0; k < 8; k++) begin
            edge48 = $realtime + 1000.0 + u_spi.write_length();
            fork
                u_spi.write_at(REG_CONTROL, DAC_OFFSET_BINARY, edge48);
                reset_pulse(edge48 + (real'(k) + 0.3) * core_period, 100.0);
            join
            expect_reg(REG_CONTROL, 32'h0);
            expect_dac(14'h0000);
        end

        // Set by the first transfer after rst_n
        reset_pulse($realtime + 500.0, 100.0);
        #(1.0);
        control_write(DAC_OFFSET_BINARY, 0.0);
        expect_reg(REG_CONTROL, DAC_OFFSET_BINARY);
        expect_dac(14'h2000);
        control_write(32'h0, 0.0);
        expect_dac(14'h0000);

        // A counter clear as the first transfer after rst_n, one counter each
        // time. rst_n rises at the same point of an ADC 0 slot every time, so
        // the slips counted before the clear repeat. FRAME_COUNT is read first,
        // before the first window after rst_n can complete.
        for (int k = 0; k < 4; k++) begin
            pulse = adc_origin[0] + (real'(16 * (slot_now(0) + 2)) + 6.0) * adc_period;
            reset_pulse(pulse - 100.0, 100.0);
            #(1.0);
            write_reg(REG_SLIP_COUNT0 + 15'(k), 32'hFFFF_FFFF);
            for (int n = 3; n >= 0; n--)
                read_reg(REG_SLIP_COUNT0 + 15'(n), counts[k][n]);
        end
        $display("[%0t] %0d and %0d slips counted before the first transfer after rst_n",
                 $time, counts[2][0], counts[2][1]);
        for (int k = 0; k < 4; k++) begin
            for (int n = 0; n < 4; n++) begin
                if (n == k || n >= 2)
                    check(counts[k][n] == 0,
                          $sformatf("register 0x%04h read %0d after rst_n and a clear of register 0x%04h",
                                    REG_SLIP_COUNT0 + 15'(n), counts[k][n], REG_SLIP_COUNT0 + 15'(k)));
                else
                    check(counts[k][n] != 0 && counts[k][n] == counts[2][n],
                          $sformatf("SLIP_COUNT%0d read %0d after rst_n and a clear of register 0x%04h, %0d without",
                                    n, counts[k][n], REG_SLIP_COUNT0 + 15'(k), counts[2][n]));
            end
        end

        // Mid-traffic reset, then tables loaded again before use
        #(30.0e3);
        power_up(RESET_LOW);
        load_table();
        configure();
        run_actions();
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    initial begin
        string name;
        real   period;

        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        adc_period = core_period * 26.0 / 16.0;
        if ($value$plusargs("test=%s", name))
            test_name = name;
        load_vectors(test_name);

        rst_n = 1'b0;
        sync = 1'b0;
        test_mode = 1'b0;
        scan_enable = 1'b0;
        build_time = 0.0;
        restarts = 0;
        odd_reset_seen = 1'b0;

        // ADC 1 lags ADC 0, both at a fixed phase to clk
        adc_origin[0] = 0.87 * core_period;
        adc_origin[1] = adc_origin[0] + real'(header(HDR_ADC_LAG)) * core_period;
        adc_skip_slot = '{-1, -1};
        adc_strict = '{1'b1, 1'b1};
        adc_running = '{1'b1, 1'b1};

        case (test_name)
            "spi_cs_release": test_spi_cs_release();
            "spi_read":       test_spi_read();
            "chip_reset":     test_chip_reset();
            default:          run_script();
        endcase

        $display("%s: %0d checks, %0d frames, %0d SPI writes, %0d SPI reads",
                 test_name, checks, consumed, u_spi.writes, u_spi.reads);
        $display("BENCH PASS");
        $finish;
    end

    initial begin
        #(WATCHDOG);
        fail("watchdog expired");
    end

endmodule

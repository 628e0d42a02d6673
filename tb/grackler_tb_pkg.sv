// =============================================================================
// grackler_tb_pkg.sv         Bench state, vectors and coil signal
// =============================================================================

`timescale 1ns / 1ps

package grackler_tb_pkg;

    // =========================================================================
    // Vector layout
    // =========================================================================

    localparam int VECTOR_WORDS   = 1 << 17;
    localparam int FRAME_WORDS    = 160;
    localparam int FRAME_BYTES    = 640;
    localparam int TIMER_CYCLES   = 26;

    localparam int HDR_MAGIC        = 0;
    localparam int HDR_WINDOW       = 1;
    localparam int HDR_INC          = 2;
    localparam int HDR_AMP          = 6;
    localparam int HDR_NOISE_BITS   = 10;
    localparam int HDR_SEED         = 11;
    localparam int HDR_CAL_CONTROL  = 12;
    localparam int HDR_CAL_MIN_A    = 13;
    localparam int HDR_TABLE_STEP   = 14;
    localparam int HDR_DAC_COUNT    = 15;
    localparam int HDR_DAC_BASE     = 16;
    localparam int HDR_FRAME_COUNT  = 17;
    localparam int HDR_FRAME_BASE   = 18;
    localparam int HDR_ROW_COUNT    = 19;
    localparam int HDR_ROW_BASE     = 20;
    localparam int HDR_ACTION_COUNT = 21;
    localparam int HDR_ACTION_BASE  = 22;
    localparam int HDR_MUTE_COUNT   = 23;
    localparam int HDR_MUTE_BASE    = 24;
    localparam int HDR_STALL_MODE   = 25;
    localparam int HDR_STALL_VALUE  = 26;
    localparam int HDR_ADC_LAG      = 27;
    localparam int HDR_CODE_BASE    = 28;
    localparam int HDR_DRIFT        = 40;
    localparam int HDR_SIGNAL_AMP   = 64;
    localparam int HDR_SIGNAL_PHASE = 128;

    localparam int ACT_RESTART      = 1;
    localparam int ACT_WRITE        = 2;
    localparam int ACT_EXPECT       = 3;
    localparam int ACT_SKIP         = 4;
    localparam int ACT_ADC_CLEAR    = 5;
    localparam int ACT_BUILD_WRITE  = 6;
    localparam int ACT_MEASURE      = 7;
    localparam int ACT_FRAMES       = 8;
    localparam int ACT_SNAPSHOT     = 9;
    localparam int ACT_EXPECT_DELTA = 10;
    localparam int ACT_SEND_WRITE   = 11;
    localparam int ACT_CHIP_RESET   = 12;
    localparam int ACT_DAC          = 13;
    localparam int ACT_EXPECT_RANGE = 14;
    localparam int ACT_ADC_SET      = 15;
    localparam int ACT_LATE_WRITE   = 16;
    localparam int ACT_WRITE_AT     = 17;
    localparam int ACT_WRITE_BUILD  = 18;
    localparam int ACT_SWEEP_READ   = 19;
    localparam int ACT_SWEEP_CHECK  = 20;
    localparam int ACT_DAC_CODES    = 21;
    localparam int ACT_SYNC_WRITE   = 22;
    localparam int ACT_STEP_WRITE   = 23;

    localparam int FLAG_RESIDUALS   = 1 << 8;
    localparam int FLAG_OPTIONAL    = 1 << 9;

    localparam bit [31:0] VECTOR_MAGIC = 32'h4752_5643;

    // Vector folder, from the checkout root
    localparam string CASES = "tests/cases/";

    // =========================================================================
    // Run state
    // =========================================================================

    string       test_name = "workload";
    realtime     core_period = 9.615;
    realtime     adc_period = 9.615 * 26.0 / 16.0;
    int          checks = 0;

    bit   [31:0] vectors [VECTOR_WORDS];
    bit   [15:0] sine_table [1024];
    int          row_of_tick [int];

    // Timeline of the last planned sync: ticks at t0 + (tick_offset + 26 j) cycles
    bit          plan_valid = 1'b0;
    realtime     t0 = 0.0;
    int          tick_offset = 0;

    // ADC sources
    realtime     adc_origin [2];
    bit          adc_running [2];
    int          adc_skip_slot [2];
    bit          adc_strict [2];

    // Host receiver
    int          stall_mode = 0;
    int          stall_period = 1;
    int          stall_phase = 0;
    int          stall_length = 1;
    int          stall_percent = 0;
    bit          pause_check = 1'b1;
    realtime     frames_from = 1.0e15;
    bit   [31:0] received_words [$];
    realtime     frame_start_times [$];
    int unsigned host_bytes = 0;
    int          frames_done = 0;
    int          frames_since_clear = 0;
    int unsigned host_stalls = 0;

    // DAC monitor
    realtime     last_sync_time = -1.0e9;
    bit          dac_capture = 1'b0;
    int          dac_taken [$];
    realtime     dac_taken_time [$];

    // =========================================================================
    // Verdict
    // =========================================================================

    // Stops at once, so no later check in the same time step reports
    function automatic void fail(string reason);
        $display("[%0t] BENCH FAIL %s: %s", $time, test_name, reason);
        $fatal(0, "bench stopped");
    endfunction

    function automatic void check(bit condition, string reason);
        checks++;
        if (!condition)
            fail(reason);
    endfunction

    // =========================================================================
    // Vectors
    // =========================================================================

    function automatic void load_vectors(string name);
        string path;
        int    row;

        path = {CASES, name, ".hex"};
        foreach (vectors[i])
            vectors[i] = 0;
        $readmemh(path, vectors);
        if (vectors[HDR_MAGIC] != VECTOR_MAGIC)
            fail({"cannot read ", path});
        $readmemh({CASES, "sine_table.hex"}, sine_table);
        if (sine_table[1023] != 16'h7FFF)
            fail({"cannot read ", CASES, "sine_table.hex"});

        row_of_tick.delete();
        for (int k = 0; k < int'(vectors[HDR_ROW_COUNT]); k++) begin
            row = int'(vectors[HDR_ROW_BASE]) + 9 * k;
            row_of_tick[int'(vectors[row])] = row + 1;
        end
    endfunction

    function automatic bit [31:0] header(int index);
        return vectors[index];
    endfunction

    // =========================================================================
    // Coil signal
    // =========================================================================

    function automatic int table_sine(bit [31:0] phase);
        int index;
        bit [15:0] value;

        index = int'(phase[29:20]);
        if (phase[30])
            index = 1023 - index;
        value = sine_table[index];
        if (phase[31])
            value = -value;
        return int'(signed'(value));
    endfunction

    function automatic bit [31:0] reference_phase(bit [31:0] increment, int tick);
        bit [63:0] step;

        step = 64'(13) * 64'(increment) * 64'(unsigned'(tick));
        return step[33:2];
    endfunction

    function automatic bit [31:0] mix32(bit [31:0] value);
        value = value ^ (value >> 16);
        value = value * 32'h7FEB_352D;
        value = value ^ (value >> 15);
        value = value * 32'h846C_A68B;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic int coil_sample(int coil, int tick);
        int        total;
        int        bits;
        int        muted;
        int        entry;
        bit [31:0] phase;
        bit [31:0] hashed;
        bit [31:0] packed_pair;

        if (row_of_tick.exists(tick)) begin
            packed_pair = vectors[row_of_tick[tick] + coil / 2];
            return int'(signed'(coil[0] ? packed_pair[31:16] : packed_pair[15:0]));
        end

        muted = 0;
        for (int k = 0; k < int'(vectors[HDR_MUTE_COUNT]); k++) begin
            entry = int'(vectors[HDR_MUTE_BASE]) + 4 * k;
            if (vectors[entry][coil] && tick >= int'(vectors[entry + 2]) && tick < int'(vectors[entry + 3]))
                muted |= int'(vectors[entry + 1]);
        end

        total = 0;
        for (int t = 0; t < 4; t++) begin
            if (vectors[HDR_SIGNAL_AMP + 4 * coil + t] != 0 && !muted[t]) begin
                phase = vectors[HDR_SIGNAL_PHASE + 4 * coil + t]
                      + reference_phase(vectors[HDR_INC + t], tick)
                      + vectors[HDR_DRIFT + coil] * unsigned'(tick);
                total += (int'(vectors[HDR_SIGNAL_AMP + 4 * coil + t]) * table_sine(phase)) >>> 15;
            end
        end

        bits = int'(vectors[HDR_NOISE_BITS]);
        if (bits > 0 && !muted[4]) begin
            hashed = mix32(vectors[HDR_SEED] ^ (unsigned'(tick) << 4) ^ unsigned'(coil));
            total += int'(hashed >> (32 - bits)) - (1 << (bits - 1));
        end

        if (total > 32767)
            total = 32767;
        if (total < -32768)
            total = -32768;
        return total;
    endfunction

    // =========================================================================
    // Timeline
    // =========================================================================

    function automatic realtime tick_time(int tick);
        return t0 + real'(tick_offset + TIMER_CYCLES * tick) * core_period;
    endfunction

    // Time of the rising adc_clk edge that samples the last bit of slot k
    function automatic realtime slot_done_time(int adc, longint slot);
        return adc_origin[adc] + real'(16 * slot + 15) * adc_period;
    endfunction

    // A word is captured at most eight core cycles after its last bit, so the
    // tick that takes it is the first one at least nine cycles later.
    function automatic int tick_of_word(int adc, realtime done);
        realtime first;
        int      tick;
        realtime distance;

        if (!plan_valid)
            return 100000 + int'(done / (26.0 * core_period));
        first = t0 + real'(tick_offset) * core_period;
        tick = int'($ceil((done + 5.0 * core_period - first) / (26.0 * core_period)));
        distance = (tick_time(tick) - done) / core_period;
        if (adc_strict[adc] && tick >= 0 && (distance < 9.0 || distance > 25.0))
            fail($sformatf("ADC %0d word at %0.3f ns lands %0.2f cycles before tick %0d",
                           adc, done, distance, tick));
        return tick;
    endfunction

    function automatic bit [127:0] adc_word(int adc, realtime done);
        bit [127:0] word;
        int         tick;

        tick = tick_of_word(adc, done);
        for (int n = 0; n < 8; n++)
            word[16 * n +: 16] = 16'(coil_sample(8 * adc + n, tick));
        return word;
    endfunction

    // Offset of the tick that keeps clear of both ADCs' arrivals
    function automatic int clear_tick_offset(realtime restart);
        int      best;
        real     best_margin;
        real     margin;
        real     distance;
        realtime done;

        best = -1;
        best_margin = -1.0;
        for (int offset = 0; offset < TIMER_CYCLES; offset++) begin
            margin = 100.0;
            for (int adc = 0; adc < 2; adc++) begin
                done = adc_origin[adc] + 15.0 * adc_period;
                distance = (restart + real'(offset) * core_period - done) / core_period;
                distance = distance - 26.0 * $floor(distance / 26.0);
                if (distance - 9.0 < margin)
                    margin = distance - 9.0;
                if (25.0 - distance < margin)
                    margin = 25.0 - distance;
            end
            if (margin > best_margin) begin
                best_margin = margin;
                best = offset;
            end
        end
        if (best_margin < 0.5)
            fail("no tick offset keeps clear of both ADCs");
        return best;
    endfunction

    // =========================================================================
    // Frames
    // =========================================================================

    function automatic int received_frames();
        return received_words.size() / FRAME_WORDS;
    endfunction

    function automatic void drop_received();
        received_words.delete();
        frame_start_times.delete();
    endfunction

endpackage

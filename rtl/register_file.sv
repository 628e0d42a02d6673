// =============================================================================
// register_file.sv           Control and status registers, SPI core side
// =============================================================================

module register_file (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    input  logic         write_toggle,
    input  logic [14:0]  write_address,
    input  logic [31:0]  write_data,
    input  logic         read_toggle,
    input  logic [14:0]  read_address,
    output logic [31:0]  read_data,
    output logic         read_ack_toggle,

    output logic [1:0]   adc_reset,
    output logic         demod_reset,
    output logic         cal_reset,
    output logic         frame_reset,
    output logic         frame_reset_next,
    output logic         unit_reset_next,
    output logic [12:0]  window,
    output logic [4:0]   tick_offset_next,
    output logic [127:0] tone_inc,
    output logic [63:0]  tone_amp,
    output logic [1:0]   primary_tone,
    output logic [1:0]   secondary_tone,
    output logic [3:0]   scale_shift,
    output logic [31:0]  min_a,
    output logic         cal_start,
    output logic         cal_stop,
    output logic [15:0]  fail_clear,
    output logic [1:0]   slip_clear,
    output logic         drop_clear,
    output logic         frame_count_clear,
    output logic         dac_offset_binary,

    output logic         table_wr_valid,
    output logic [9:0]   table_wr_index,
    output logic [15:0]  table_wr_data,
    input  logic         table_wr_done,

    input  logic [31:0]  slip_count0,
    input  logic [31:0]  slip_count1,
    input  logic [31:0]  drop_count,
    input  logic [31:0]  frame_count,
    input  logic         cal_accumulating,
    input  logic         cal_solving,
    input  logic [15:0]  cal_fail,
    input  logic [31:0]  cal_fail_count,
    input  logic [15:0]  cal_valid,
    input  logic [15:0]  cal_active,
    input  logic [31:0]  cal_windows
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [14:0] ADDR_ID             = 15'h0000;
    localparam logic [14:0] ADDR_CONTROL        = 15'h0001;
    localparam logic [14:0] ADDR_WINDOW         = 15'h0002;
    localparam logic [14:0] ADDR_TICK_OFFSET    = 15'h0003;
    localparam logic [14:0] ADDR_TONE_INC0      = 15'h0004;
    localparam logic [14:0] ADDR_TONE_INC1      = 15'h0005;
    localparam logic [14:0] ADDR_TONE_INC2      = 15'h0006;
    localparam logic [14:0] ADDR_TONE_INC3      = 15'h0007;
    localparam logic [14:0] ADDR_TONE_AMP0      = 15'h0008;
    localparam logic [14:0] ADDR_TONE_AMP1      = 15'h0009;
    localparam logic [14:0] ADDR_TONE_AMP2      = 15'h000A;
    localparam logic [14:0] ADDR_TONE_AMP3      = 15'h000B;
    localparam logic [14:0] ADDR_CAL_CONTROL    = 15'h000C;
    localparam logic [14:0] ADDR_CAL_MIN_A      = 15'h000D;
    localparam logic [14:0] ADDR_STATUS         = 15'h0010;
    localparam logic [14:0] ADDR_SLIP_COUNT0    = 15'h0011;
    localparam logic [14:0] ADDR_SLIP_COUNT1    = 15'h0012;
    localparam logic [14:0] ADDR_DROP_COUNT     = 15'h0013;
    localparam logic [14:0] ADDR_FRAME_COUNT    = 15'h0014;
    localparam logic [14:0] ADDR_CAL_FAIL       = 15'h0015;
    localparam logic [14:0] ADDR_CAL_FAIL_COUNT = 15'h0016;
    localparam logic [14:0] ADDR_CAL_VALID      = 15'h0017;
    localparam logic [14:0] ADDR_CAL_ACTIVE     = 15'h0018;
    localparam logic [14:0] ADDR_CAL_WINDOWS    = 15'h0019;

    localparam logic [31:0] CHIP_ID = 32'h4752_4B31;

    // -------------------------------------------------------------------------
    // Hand-off from the SPI clock
    // -------------------------------------------------------------------------

    logic write_sync;
    logic write_seen;
    logic write_event;
    logic read_sync;
    logic read_seen;
    logic read_event;

    sync_2ff u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_toggle),
        .q     (write_sync)
    );

    sync_2ff u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_toggle),
        .q     (read_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            read_seen  <= 1'b0;
        end else begin
            write_seen <= write_sync;
            read_seen  <= read_sync;
        end
    end

    // The holding registers changed with their toggle, at least two core
    // edges before the event, so they are read here without a second stage.
    assign write_event = write_sync ^ write_seen;
    assign read_event  = read_sync ^ read_seen;

    // -------------------------------------------------------------------------
    // Write decode
    // -------------------------------------------------------------------------

    logic        write_table;
    logic        write_cal_control;
    logic [12:0] window_field;
    logic [4:0]  tick_field;
    logic [3:0]  scale_field;
    logic [1:0]  select_primary;
    logic [1:0]  select_secondary;

    assign write_table       = write_event && (write_address[14:10] == 5'b10000);
    assign write_cal_control = write_event && (write_address == ADDR_CAL_CONTROL);

    // Out-of-range fields store the nearer limit
    assign window_field = write_data[12:0];
    assign tick_field   = write_data[4:0];
    assign scale_field  = write_data[7:4];

    // TICK_OFFSET is also given out a cycle ahead, for a tick decoded one
    // cycle early, and so are frame_reset and the OR of the core unit resets,
    // for copies kept by the units that use them on their critical paths
    logic [4:0] tick_offset;
    logic       control_write;

    assign control_write    = write_event && (write_address == ADDR_CONTROL);
    assign frame_reset_next = control_write ? write_data[4] : frame_reset;
    assign unit_reset_next  = control_write ? |write_data[4:2] : (demod_reset || cal_reset || frame_reset);

    assign tick_offset_next = (write_event && (write_address == ADDR_TICK_OFFSET))
                            ? ((tick_field > 5'd25) ? 5'd25 : tick_field)
                            : tick_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_offset <= 5'd0;
        end else begin
            tick_offset <= tick_offset_next;
        end
    end

    // Unit resets. These stay in the form of the write decode instead of
    // loading on control_write, because synthesis would otherwise find the
    // host port's copy of frame_reset equal to this register and merge them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset   <= 2'b00;
            demod_reset <= 1'b0;
            cal_reset   <= 1'b0;
            frame_reset <= 1'b0;
        end else if (write_event) begin
            case (write_address)
                ADDR_CONTROL: begin
                    adc_reset   <= write_data[1:0];
                    demod_reset <= write_data[2];
                    cal_reset   <= write_data[3];
                    frame_reset <= write_data[4];
                end
                default: ;
            endcase
        end
    end

    // The gates below also open while rst_n is low. A run that starts with
    // rst_n already low gives no reset edge, so their registers are cleared
    // only through clock edges during the reset.

    // Window length
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_event && (write_address == ADDR_WINDOW))),
        .test_enable (scan_enable),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 13'd100;
        end else if (window_field < 13'd100) begin
            window <= 13'd100;
        end else if (window_field > 13'd4096) begin
            window <= 13'd4096;
        end else begin
            window <= window_field;
        end
    end

    // Tone increments and amplitudes, one gate per word
    for (genvar tone = 0; tone < 4; tone++) begin : tones

        logic increment_clk;
        logic amplitude_clk;

        clock_gate u_increment_gate (
            .clk         (clk),
            .enable      (!rst_n || (write_event && (write_address == ADDR_TONE_INC0 + 15'(tone)))),
            .test_enable (scan_enable),
            .gclk        (increment_clk)
        );

        clock_gate u_amplitude_gate (
            .clk         (clk),
            .enable      (!rst_n || (write_event && (write_address == ADDR_TONE_AMP0 + 15'(tone)))),
            .test_enable (scan_enable),
            .gclk        (amplitude_clk)
        );

        always_ff @(posedge increment_clk or negedge rst_n) begin
            if (!rst_n) begin
                tone_inc[32*tone +: 32] <= 32'd0;
            end else begin
                tone_inc[32*tone +: 32] <= write_data;
            end
        end

        always_ff @(posedge amplitude_clk or negedge rst_n) begin
            if (!rst_n) begin
                tone_amp[16*tone +: 16] <= 16'd0;
            end else begin
                tone_amp[16*tone +: 16] <= write_data[15:0];
            end
        end

    end

    // Calibration settings
    logic cal_control_clk;

    clock_gate u_cal_control_gate (
        .clk         (clk),
        .enable      (!rst_n || write_cal_control),
        .test_enable (scan_enable),
        .gclk        (cal_control_clk)
    );

    always_ff @(posedge cal_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_primary   <= 2'd0;
            select_secondary <= 2'd0;
            scale_shift      <= 4'd1;
        end else begin
            select_primary   <= write_data[1:0];
            select_secondary <= write_data[3:2];
            scale_shift      <= (scale_field > 4'd8) ? 4'd8 : scale_field;
        end
    end

    // Minimum signal level
    logic min_a_clk;

    clock_gate u_min_a_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_event && (write_address == ADDR_CAL_MIN_A))),
        .test_enable (scan_enable),
        .gclk        (min_a_clk)
    );

    always_ff @(posedge min_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            min_a <= 32'd0;
        end else begin
            min_a <= write_data;
        end
    end

    // DAC code select
    logic dac_offset_binary_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_offset_binary_q <= 1'b0;
        end else if (control_write) begin
            dac_offset_binary_q <= write_data[5];
        end
    end

    assign dac_offset_binary = dac_offset_binary_q;

    // Counter clears, for a write of any value
    assign slip_clear[0]     = write_event && (write_address == ADDR_SLIP_COUNT0);
    assign slip_clear[1]     = write_event && (write_address == ADDR_SLIP_COUNT1);
    assign drop_clear        = write_event && (write_address == ADDR_DROP_COUNT);
    assign frame_count_clear = write_event && (write_address == ADDR_FRAME_COUNT);

    // -------------------------------------------------------------------------
    // Calibration pulses
    // -------------------------------------------------------------------------

    logic start_sent;

    // Frames use the tone pair of the last start that the engine took. A
    // taken start sets accumulating in the next cycle, an ignored one not.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_start      <= 1'b0;
            cal_stop       <= 1'b0;
            start_sent     <= 1'b0;
            primary_tone   <= 2'd0;
            secondary_tone <= 2'd0;
        end else begin
            cal_start  <= write_cal_control && write_data[8] && !cal_reset;
            cal_stop   <= write_cal_control && write_data[9] && !write_data[8] && !cal_reset;
            start_sent <= cal_start;
            if (start_sent && cal_accumulating) begin
                primary_tone   <= select_primary;
                secondary_tone <= select_secondary;
            end
        end
    end

    // The fail clear is a one-cycle pulse. Between writes it loads zero over
    // zero, so its gate stays open only for the write and the edge after it.
    logic fail_clear_write;
    logic fail_clear_clk;

    assign fail_clear_write = write_event && (write_address == ADDR_CAL_FAIL);

    clock_gate u_fail_clear_gate (
        .clk         (clk),
        .enable      (!rst_n || fail_clear_write || (fail_clear != 16'd0)),
        .test_enable (scan_enable),
        .gclk        (fail_clear_clk)
    );

    always_ff @(posedge fail_clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_clear <= 16'd0;
        end else begin
            fail_clear <= fail_clear_write ? write_data[15:0] : 16'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Table writes
    // -------------------------------------------------------------------------

    logic table_clk;

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (!rst_n || write_table),
        .test_enable (scan_enable),
        .gclk        (table_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wr_valid <= 1'b0;
        end else if (write_table) begin
            table_wr_valid <= 1'b1;
        end else if (table_wr_done) begin
            table_wr_valid <= 1'b0;
        end
    end

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wr_index <= 10'd0;
            table_wr_data  <= 16'd0;
        end else begin
            table_wr_index <= write_address[9:0];
            table_wr_data  <= write_data[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (read_address)
            ADDR_ID:             read_value = CHIP_ID;
            ADDR_CONTROL:        read_value = {26'd0, dac_offset_binary_q, frame_reset, cal_reset, demod_reset, adc_reset};
            ADDR_WINDOW:         read_value = {19'd0, window};
            ADDR_TICK_OFFSET:    read_value = {27'd0, tick_offset};
            ADDR_TONE_INC0:      read_value = tone_inc[31:0];
            ADDR_TONE_INC1:      read_value = tone_inc[63:32];
            ADDR_TONE_INC2:      read_value = tone_inc[95:64];
            ADDR_TONE_INC3:      read_value = tone_inc[127:96];
            ADDR_TONE_AMP0:      read_value = {16'd0, tone_amp[15:0]};
            ADDR_TONE_AMP1:      read_value = {16'd0, tone_amp[31:16]};
            ADDR_TONE_AMP2:      read_value = {16'd0, tone_amp[47:32]};
            ADDR_TONE_AMP3:      read_value = {16'd0, tone_amp[63:48]};
            ADDR_CAL_CONTROL:    read_value = {24'd0, scale_shift, select_secondary, select_primary};
            ADDR_CAL_MIN_A:      read_value = min_a;
            ADDR_STATUS:         read_value = {29'd0, |cal_fail, cal_solving, cal_accumulating};
            ADDR_SLIP_COUNT0:    read_value = slip_count0;
            ADDR_SLIP_COUNT1:    read_value = slip_count1;
            ADDR_DROP_COUNT:     read_value = drop_count;
            ADDR_FRAME_COUNT:    read_value = frame_count;
            ADDR_CAL_FAIL:       read_value = {16'd0, cal_fail};
            ADDR_CAL_FAIL_COUNT: read_value = cal_fail_count;
            ADDR_CAL_VALID:      read_value = {16'd0, cal_valid};
            ADDR_CAL_ACTIVE:     read_value = {16'd0, cal_active};
            ADDR_CAL_WINDOWS:    read_value = cal_windows;
            default:             read_value = 32'd0;
        endcase
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (!rst_n || read_event),
        .test_enable (scan_enable),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data       <= 32'd0;
            read_ack_toggle <= 1'b0;
        end else begin
            read_data       <= read_value;
            read_ack_toggle <= ~read_ack_toggle;
        end
    end

endmodule

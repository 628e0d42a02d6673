// =============================================================================
// grackler_core.sv           Core logic inside the pad ring
// =============================================================================

module grackler_core (
    input  logic [7:0]  adc0_data,
    input  logic        adc0_clk,
    input  logic        adc0_frame,
    input  logic [7:0]  adc1_data,
    input  logic        adc1_clk,
    input  logic        adc1_frame,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        rst_n,
    input  logic        sync,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic        clk,
    input  logic        host_stall,
    output logic        spi_miso,
    output logic [13:0] dac_data,
    output logic        dac_clk,
    output logic [7:0]  host_data,
    output logic        host_clk,
    output logic        host_valid
);

    localparam int LANES = 8;

    // Control registers
    logic [1:0]   adc_reset;
    logic         demod_reset;
    logic         cal_reset;
    logic         frame_reset;
    logic         frame_reset_next;
    logic         unit_reset_next;
    logic [12:0]  window;
    logic [4:0]   tick_offset_next;
    logic [127:0] tone_inc;
    logic [63:0]  tone_amp;
    logic [1:0]   primary_tone;
    logic [1:0]   secondary_tone;
    logic [3:0]   scale_shift;
    logic [31:0]  min_a;
    logic         cal_start;
    logic         cal_stop;
    logic [15:0]  fail_clear;
    logic         dac_offset_binary;

    // -------------------------------------------------------------------------
    // Resets and sync
    // -------------------------------------------------------------------------

    logic core_rst_n;
    logic adc0_rst_n;
    logic adc1_rst_n;
    logic adc0_arst_n;
    logic adc1_arst_n;

    // An ADC unit reset holds its receiver through the receiver's own reset
    // synchronizer. In test mode the CONTROL bits are chain flops, so they
    // are kept off these asynchronous pins.
    assign adc0_arst_n = rst_n & ~(adc_reset[0] & ~test_mode);
    assign adc1_arst_n = rst_n & ~(adc_reset[1] & ~test_mode);

    reset_sync u_reset_core (
        .clk        (clk),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (core_rst_n)
    );

    reset_sync u_reset_adc0 (
        .clk        (adc0_clk),
        .arst_n     (adc0_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (adc0_rst_n)
    );

    reset_sync u_reset_adc1 (
        .clk        (adc1_clk),
        .arst_n     (adc1_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (adc1_rst_n)
    );

    logic sync_level;
    logic sync_seen;
    logic restart;

    sync_2ff u_sync_pin (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (sync),
        .q     (sync_level)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sync_seen <= 1'b0;
        end else begin
            sync_seen <= sync_level;
        end
    end

    assign restart = sync_level & ~sync_seen;

    // -------------------------------------------------------------------------
    // Sample path
    // -------------------------------------------------------------------------

    logic [127:0] hold_word0;
    logic [127:0] hold_word1;
    logic         hold_flag0;
    logic         hold_flag1;
    logic         tick_due;
    logic         tick;
    logic [127:0] sample0;
    logic [127:0] sample1;
    logic [31:0]  slip_count0;
    logic [31:0]  slip_count1;
    logic [1:0]   slip_clear;
    logic         drop_clear;
    logic         frame_count_clear;

    adc_receiver u_adc0 (
        .clk       (adc0_clk),
        .rst_n     (adc0_rst_n),
        .scan_enable (scan_enable),
        .data      (adc0_data),
        .frame     (adc0_frame),
        .hold_word (hold_word0),
        .hold_flag (hold_flag0)
    );

    adc_receiver u_adc1 (
        .clk       (adc1_clk),
        .rst_n     (adc1_rst_n),
        .scan_enable (scan_enable),
        .data      (adc1_data),
        .frame     (adc1_frame),
        .hold_word (hold_word1),
        .hold_flag (hold_flag1)
    );

    sample_capture u_capture (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_enable (scan_enable),
        .adc_reset   (adc_reset),
        .hold_word0  (hold_word0),
        .hold_flag0  (hold_flag0),
        .hold_word1  (hold_word1),
        .hold_flag1  (hold_flag1),
        .restart     (restart),
        .tick_offset (tick_offset_next),
        .slip_clear  (slip_clear),
        .tick_due    (tick_due),
        .tick        (tick),
        .sample0     (sample0),
        .sample1     (sample1),
        .slip_count0 (slip_count0),
        .slip_count1 (slip_count1)
    );

    // -------------------------------------------------------------------------
    // Tone unit and DAC
    // -------------------------------------------------------------------------

    // The tone unit takes the tick before the restart drop. Every use of it
    // there gives way to the restart or only prepares the next tick.

    logic         table_wr_valid;
    logic [9:0]   table_wr_index;
    logic [15:0]  table_wr_data;
    logic         table_wr_done;
    logic [2:0]   dac_phase;
    logic [13:0]  dac_sample;
    logic [31:0]  reference;
    logic [13:0]  dac_data_q;

    tone_unit u_tone (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .restart        (restart),
        .tick           (tick_due),
        .scan_enable    (scan_enable),
        .dac_phase      (dac_phase),
        .tone_inc       (tone_inc),
        .tone_amp       (tone_amp),
        .table_wr_valid (table_wr_valid),
        .table_wr_index (table_wr_index),
        .table_wr_data  (table_wr_data),
        .table_wr_done  (table_wr_done),
        .dac_sample     (dac_sample),
        .reference      (reference)
    );

    dac_port u_dac (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_enable (scan_enable),
        .restart    (restart),
        .dac_sample (dac_sample),
        .dac_offset_binary (dac_offset_binary),
        .dac_phase  (dac_phase),
        .dac_clk    (dac_clk),
        .dac_data   (dac_data_q)
    );

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    logic         lane_clock_enable;
    logic         reference_load;
    logic         lane_read_enable;
    logic [7:0]   lane_read_address;
    logic         first_product;
    logic         operand_load;
    logic         product_load;
    logic         sum_read_load;
    logic         sum_load;
    logic         lane_write_enable;
    logic [7:0]   lane_write_address;
    logic         readout_load;
    logic         readout_valid;
    logic [3:0]   readout_step;
    logic [255:0] readout_data;
    logic         readout_ack;

    lane_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_enable       (scan_enable),
        .demod_reset       (demod_reset),
        .restart           (restart),
        .tick              (tick),
        .window            (window),
        .lane_clock_enable (lane_clock_enable),
        .reference_load    (reference_load),
        .read_enable       (lane_read_enable),
        .read_address      (lane_read_address),
        .first_product     (first_product),
        .operand_load      (operand_load),
        .product_load      (product_load),
        .sum_read_load     (sum_read_load),
        .sum_load          (sum_load),
        .write_enable      (lane_write_enable),
        .write_address     (lane_write_address),
        .readout_load      (readout_load),
        .readout_valid     (readout_valid),
        .readout_step      (readout_step),
        .readout_ack       (readout_ack)
    );

    // Lane l serves coils 2l and 2l + 1, so lanes 0 to 3 take ADC 0
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        logic [31:0] coils;

        if (lane < 4) begin : from_adc0
            assign coils = sample0[32*lane +: 32];
        end else begin : from_adc1
            assign coils = sample1[32*(lane-4) +: 32];
        end

        mac_lane u_lane (
            .clk                 (clk),
            .rst_n               (core_rst_n),
            .demod_reset         (demod_reset),
            .scan_enable         (scan_enable),
            .clock_enable        (lane_clock_enable),
            .tick_due            (tick_due),
            .tick                (tick),
            .coils               (coils),
            .broadcast_reference (reference),
            .reference_load      (reference_load),
            .read_enable         (lane_read_enable),
            .read_address        (lane_read_address),
            .first_product       (first_product),
            .operand_load        (operand_load),
            .product_load        (product_load),
            .sum_read_load       (sum_read_load),
            .sum_load            (sum_load),
            .write_enable        (lane_write_enable),
            .write_address       (lane_write_address),
            .readout_load        (readout_load),
            .readout_word        (readout_data[32*lane +: 32])
        );
    end

    // -------------------------------------------------------------------------
    // Calibration
    // -------------------------------------------------------------------------

    logic         cal_valid;
    logic [3:0]   cal_coil;
    logic [31:0]  cal_p_re;
    logic [31:0]  cal_p_im;
    logic [31:0]  cal_s_re;
    logic [31:0]  cal_s_im;
    logic         cal_ready;
    logic         res_valid;
    logic [3:0]   res_coil;
    logic [31:0]  res_re;
    logic [31:0]  res_im;
    logic         cal_accumulating;
    logic         cal_solving;
    logic [15:0]  cal_fail;
    logic [31:0]  cal_fail_count;
    logic [15:0]  cal_weights_valid;
    logic [15:0]  cal_active;
    logic [31:0]  cal_windows;

    calibration_engine u_cal (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cal_reset    (cal_reset),
        .scan_enable  (scan_enable),
        .scale_shift  (scale_shift),
        .min_a        (min_a),
        .start        (cal_start),
        .stop         (cal_stop),
        .cal_valid    (cal_valid),
        .cal_coil     (cal_coil),
        .cal_p_re     (cal_p_re),
        .cal_p_im     (cal_p_im),
        .cal_s_re     (cal_s_re),
        .cal_s_im     (cal_s_im),
        .cal_ready    (cal_ready),
        .res_valid    (res_valid),
        .res_coil     (res_coil),
        .res_re       (res_re),
        .res_im       (res_im),
        .fail_clear   (fail_clear),
        .accumulating (cal_accumulating),
        .solving      (cal_solving),
        .fail         (cal_fail),
        .fail_count   (cal_fail_count),
        .valid        (cal_weights_valid),
        .active       (cal_active),
        .windows      (cal_windows)
    );

    // -------------------------------------------------------------------------
    // Frames and host port
    // -------------------------------------------------------------------------

    logic        buffer_en;
    logic        buffer_we;
    logic [8:0]  buffer_addr;
    logic [31:0] buffer_wdata;
    logic [31:0] buffer_rdata;
    logic [1:0]  stored_slots;
    logic        slot_done;
    logic [31:0] drop_count;
    logic [31:0] frame_count;

    frame_builder u_frame (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_enable     (scan_enable),
        .frame_reset     (frame_reset),
        .demod_reset     (demod_reset),
        .cal_reset       (cal_reset),
        .unit_reset_next (unit_reset_next),
        .readout_valid   (readout_valid),
        .readout_step    (readout_step),
        .readout_data    (readout_data),
        .readout_ack     (readout_ack),
        .cal_valid       (cal_valid),
        .cal_coil        (cal_coil),
        .cal_p_re        (cal_p_re),
        .cal_p_im        (cal_p_im),
        .cal_s_re        (cal_s_re),
        .cal_s_im        (cal_s_im),
        .cal_ready       (cal_ready),
        .res_valid       (res_valid),
        .res_coil        (res_coil),
        .res_re          (res_re),
        .res_im          (res_im),
        .primary_tone    (primary_tone),
        .secondary_tone  (secondary_tone),
        .buffer_en       (buffer_en),
        .buffer_we       (buffer_we),
        .buffer_addr     (buffer_addr),
        .buffer_wdata    (buffer_wdata),
        .buffer_rdata    (buffer_rdata),
        .stored_slots    (stored_slots),
        .slot_done       (slot_done),
        .drop_clear      (drop_clear),
        .frame_count_clear (frame_count_clear),
        .drop_count      (drop_count),
        .frame_count     (frame_count)
    );

    host_port u_host (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_enable),
        .frame_reset_next (frame_reset_next),
        .host_clk         (host_clk),
        .host_data        (host_data),
        .host_valid       (host_valid),
        .host_stall       (host_stall),
        .buffer_en        (buffer_en),
        .buffer_we        (buffer_we),
        .buffer_addr      (buffer_addr),
        .buffer_wdata     (buffer_wdata),
        .buffer_rdata     (buffer_rdata),
        .stored_slots     (stored_slots),
        .slot_done        (slot_done)
    );

    // -------------------------------------------------------------------------
    // SPI and registers
    // -------------------------------------------------------------------------

    logic        write_toggle;
    logic [14:0] write_address;
    logic [31:0] write_data;
    logic        read_toggle;
    logic [14:0] read_address;
    logic [31:0] read_data;
    logic        read_ack_toggle;
    logic        spi_miso_q;

    spi_slave u_spi (
        .clk             (spi_sclk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .cs_n            (spi_cs_n),
        .mosi            (spi_mosi),
        .miso            (spi_miso_q),
        .write_toggle    (write_toggle),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_toggle     (read_toggle),
        .read_address    (read_address),
        .read_data       (read_data),
        .read_ack_toggle (read_ack_toggle)
    );

    register_file u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_enable      (scan_enable),
        .write_toggle     (write_toggle),
        .write_address    (write_address),
        .write_data       (write_data),
        .read_toggle      (read_toggle),
        .read_address     (read_address),
        .read_data        (read_data),
        .read_ack_toggle  (read_ack_toggle),
        .adc_reset        (adc_reset),
        .demod_reset      (demod_reset),
        .cal_reset        (cal_reset),
        .frame_reset      (frame_reset),
        .frame_reset_next (frame_reset_next),
        .unit_reset_next  (unit_reset_next),
        .window           (window),
        .tick_offset_next (tick_offset_next),
        .tone_inc         (tone_inc),
        .tone_amp         (tone_amp),
        .primary_tone     (primary_tone),
        .secondary_tone   (secondary_tone),
        .scale_shift      (scale_shift),
        .min_a            (min_a),
        .cal_start        (cal_start),
        .cal_stop         (cal_stop),
        .fail_clear       (fail_clear),
        .slip_clear       (slip_clear),
        .drop_clear       (drop_clear),
        .frame_count_clear (frame_count_clear),
        .dac_offset_binary (dac_offset_binary),
        .table_wr_valid   (table_wr_valid),
        .table_wr_index   (table_wr_index),
        .table_wr_data    (table_wr_data),
        .table_wr_done    (table_wr_done),
        .slip_count0      (slip_count0),
        .slip_count1      (slip_count1),
        .drop_count       (drop_count),
        .frame_count      (frame_count),
        .cal_accumulating (cal_accumulating),
        .cal_solving      (cal_solving),
        .cal_fail         (cal_fail),
        .cal_fail_count   (cal_fail_count),
        .cal_valid        (cal_weights_valid),
        .cal_active       (cal_active),
        .cal_windows      (cal_windows)
    );

    // -------------------------------------------------------------------------
    // Scan outputs
    // -------------------------------------------------------------------------

    // Each buffer stands for the last flop of one chain. The scan stitcher
    // reconnects its input, so the buffers must survive synthesis.
    logic [10:0] scan_out;

    (* keep *) sg13g2_buf_1 u_scan_tail0  (.A(1'b0), .X(scan_out[0]));
    (* keep *) sg13g2_buf_1 u_scan_tail1  (.A(1'b0), .X(scan_out[1]));
    (* keep *) sg13g2_buf_1 u_scan_tail2  (.A(1'b0), .X(scan_out[2]));
    (* keep *) sg13g2_buf_1 u_scan_tail3  (.A(1'b0), .X(scan_out[3]));
    (* keep *) sg13g2_buf_1 u_scan_tail4  (.A(1'b0), .X(scan_out[4]));
    (* keep *) sg13g2_buf_1 u_scan_tail5  (.A(1'b0), .X(scan_out[5]));
    (* keep *) sg13g2_buf_1 u_scan_tail6  (.A(1'b0), .X(scan_out[6]));
    (* keep *) sg13g2_buf_1 u_scan_tail7  (.A(1'b0), .X(scan_out[7]));
    (* keep *) sg13g2_buf_1 u_scan_tail8  (.A(1'b0), .X(scan_out[8]));
    (* keep *) sg13g2_buf_1 u_scan_tail9  (.A(1'b0), .X(scan_out[9]));
    (* keep *) sg13g2_buf_1 u_scan_tail10 (.A(1'b0), .X(scan_out[10]));

    assign dac_data[9:0]   = test_mode ? scan_out[9:0] : dac_data_q[9:0];
    assign dac_data[13:10] = dac_data_q[13:10];
    assign spi_miso        = test_mode ? scan_out[10] : spi_miso_q;

endmodule

// =============================================================================
// reference_latency.sv       Proof harness for the reference broadcast
// =============================================================================

module reference_latency;

    localparam int LANES = 8;

    // =========================================================================
    // Clock and reset
    // =========================================================================

    (* gclk *) logic formal_clock;

    logic       clk = 1'b0;
    logic [1:0] reset_count = 2'd0;
    logic       rst_n;

    always_ff @(posedge formal_clock) begin
        clk <= !clk;
    end

    always_ff @(posedge clk) begin
        if (reset_count != 2'd3) begin
            reset_count <= reset_count + 2'd1;
        end
    end

    assign rst_n = reset_count == 2'd3;

    // =========================================================================
    // Free inputs
    // =========================================================================

    // Inputs from other clock domains are left undriven, so the flow makes
    // them free in every step. readout_ack comes from a clk register in
    // frame_builder, so it is registered here.
    logic         sync;
    logic         write_toggle;
    logic [14:0]  write_address;
    logic [31:0]  write_data;
    logic         read_toggle;
    logic [14:0]  read_address;
    logic [127:0] hold_word0;
    logic         hold_flag0;
    logic [127:0] hold_word1;
    logic         hold_flag1;
    logic         readout_ack_free;
    logic         readout_ack;

    always_ff @(posedge clk) begin
        readout_ack <= readout_ack_free;
    end

    // =========================================================================
    // Sync and registers
    // =========================================================================

    // Restart pulse
    logic sync_level;
    logic sync_seen;
    logic restart;

    sync_2ff u_sync_pin (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sync),
        .q     (sync_level)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_seen <= 1'b0;
        end else begin
            sync_seen <= sync_level;
        end
    end

    assign restart = sync_level & ~sync_seen;

    // Control registers, with the status inputs tied off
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
    logic         table_wr_valid;
    logic [9:0]   table_wr_index;
    logic [15:0]  table_wr_data;
    logic         table_wr_done;
    logic [31:0]  read_data;
    logic         read_ack_toggle;
    logic [31:0]  slip_count0;
    logic [31:0]  slip_count1;

    register_file u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .table_wr_valid   (table_wr_valid),
        .table_wr_index   (table_wr_index),
        .table_wr_data    (table_wr_data),
        .table_wr_done    (table_wr_done),
        .slip_count0      (slip_count0),
        .slip_count1      (slip_count1),
        .drop_count       (32'd0),
        .frame_count      (32'd0),
        .cal_accumulating (1'b0),
        .cal_solving      (1'b0),
        .cal_fail         (16'd0),
        .cal_fail_count   (32'd0),
        .cal_valid        (16'd0),
        .cal_active       (16'd0),
        .cal_windows      (32'd0)
    );

    // A demod_reset ends the lane schedule while the tone unit keeps reading,
    // so CONTROL writes that set it are excluded.
    always_comb begin
        assume (!demod_reset);
    end

    // =========================================================================
    // Units on the reference path
    // =========================================================================

    logic         tick_due;
    logic         tick;
    logic [127:0] sample0;
    logic [127:0] sample1;

    sample_capture u_capture (
        .clk         (clk),
        .rst_n       (rst_n),
        .adc_reset   (adc_reset),
        .hold_word0  (hold_word0),
        .hold_flag0  (hold_flag0),
        .hold_word1  (hold_word1),
        .hold_flag1  (hold_flag1),
        .restart     (restart),
        .tick_offset (tick_offset_next),
        .tick_due    (tick_due),
        .tick        (tick),
        .sample0     (sample0),
        .sample1     (sample1),
        .slip_count0 (slip_count0),
        .slip_count1 (slip_count1)
    );

    logic [2:0]  dac_phase;
    logic [13:0] dac_sample;
    logic [31:0] reference;
    logic        dac_clk;
    logic [13:0] dac_data;

    tone_unit #(
        .LANES (LANES)
    ) u_tone (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .tick           (tick_due),
        .scan_enable    (1'b0),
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
        .rst_n      (rst_n),
        .restart    (restart),
        .dac_sample (dac_sample),
        .dac_phase  (dac_phase),
        .dac_clk    (dac_clk),
        .dac_data   (dac_data)
    );

    logic        lane_clock_enable;
    logic        reference_load;
    logic        lane_read_enable;
    logic [7:0]  lane_read_address;
    logic        first_product;
    logic        operand_load;
    logic        product_load;
    logic        sum_read_load;
    logic        sum_load;
    logic        lane_write_enable;
    logic [7:0]  lane_write_address;
    logic        readout_load;
    logic        readout_valid;
    logic [3:0]  readout_step;

    lane_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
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

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        logic [31:0] coils;
        logic [31:0] readout_word;

        if (lane < 4) begin : from_adc0
            assign coils = sample0[32*lane +: 32];
        end else begin : from_adc1
            assign coils = sample1[32*(lane-4) +: 32];
        end

        mac_lane u_lane (
            .clk                 (clk),
            .rst_n               (rst_n),
            .demod_reset         (demod_reset),
            .scan_enable         (1'b0),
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
            .readout_word        (readout_word)
        );
    end

    // =========================================================================
    // Expected word through E1 to E4
    // =========================================================================

    // A read in cycle r reaches the lanes only if its step is issued in cycle
    // r + 2. A tick in r + 1, or a restart in r + 1 or r + 2, ends the
    // schedule first, so the read is dropped here.
    logic        e1_valid_q;
    logic [1:0]  e1_negate_q;
    logic        e2_valid_q;
    logic [1:0]  e2_negate_q;
    logic [31:0] e2_word_q;
    logic        e3_valid_q;
    logic [31:0] e3_word_q;
    logic        e4_valid_q;
    logic [31:0] e4_word_q;
    logic        started_q;
    logic        loaded_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid_q  <= 1'b0;
            e2_valid_q  <= 1'b0;
            e3_valid_q  <= 1'b0;
            e4_valid_q  <= 1'b0;
            started_q   <= 1'b0;
            loaded_q    <= 1'b0;
        end else begin
            e1_valid_q  <= u_tone.e0_reference_q && !restart && !tick;
            e2_valid_q  <= e1_valid_q && !restart;
            e3_valid_q  <= e2_valid_q;
            e4_valid_q  <= e3_valid_q;
            started_q   <= 1'b1;
            loaded_q    <= loaded_q || e3_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        e1_negate_q <= u_tone.e0_negate_q;
        e2_negate_q <= e1_negate_q;
        e2_word_q   <= {u_tone.table_rdata0, u_tone.table_rdata1};
        e3_word_q   <= {e2_negate_q[0] ? -e2_word_q[31:16] : e2_word_q[31:16],
                        e2_negate_q[1] ? -e2_word_q[15:0]  : e2_word_q[15:0]};
        e4_word_q   <= e3_word_q;
    end

    // =========================================================================
    // Properties
    // =========================================================================

    // E4 word in every lane, no load on any other edge, and the same word
    // in all lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : checks
        logic [31:0] before_q;

        always_ff @(posedge clk) begin
            before_q <= lanes[lane].u_lane.lane_reference_q;
        end

        always_comb begin
            if (rst_n && e4_valid_q) begin
                assert (lanes[lane].u_lane.lane_reference_q == e4_word_q);
            end
            if (rst_n && started_q && !e4_valid_q) begin
                assert (lanes[lane].u_lane.lane_reference_q == before_q);
            end
            if (rst_n && loaded_q) begin
                assert (lanes[lane].u_lane.lane_reference_q == lanes[0].u_lane.lane_reference_q);
            end
        end
    end

    // Reached states
    always_comb begin
        cover (rst_n && e4_valid_q && loaded_q);
        cover (rst_n && e4_valid_q && u_regs.tick_offset != 5'd0);
        cover (rst_n && loaded_q && u_tone.e0_reference_q && tick);
        cover (rst_n && loaded_q && restart);
    end

endmodule

// =============================================================================
// frame_builder.sv           Window readout, calibration hand-off, frame slots
// =============================================================================

module frame_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         frame_reset,
    input  logic         demod_reset,
    input  logic         cal_reset,
    input  logic         unit_reset_next,

    input  logic         readout_valid,
    input  logic [3:0]   readout_step,
    input  logic [255:0] readout_data,
    output logic         readout_ack,

    output logic         cal_valid,
    output logic [3:0]   cal_coil,
    output logic [31:0]  cal_p_re,
    output logic [31:0]  cal_p_im,
    output logic [31:0]  cal_s_re,
    output logic [31:0]  cal_s_im,
    input  logic         cal_ready,
    input  logic         res_valid,
    input  logic [3:0]   res_coil,
    input  logic [31:0]  res_re,
    input  logic [31:0]  res_im,

    input  logic [1:0]   primary_tone,
    input  logic [1:0]   secondary_tone,

    output logic         buffer_en,
    output logic         buffer_we,
    output logic [8:0]   buffer_addr,
    output logic [31:0]  buffer_wdata,
    input  logic [31:0]  buffer_rdata,

    output logic [1:0]   stored_slots,
    input  logic         slot_done,
    input  logic         drop_clear,
    input  logic         frame_count_clear,

    output logic [31:0]  drop_count,
    output logic [31:0]  frame_count
);

    typedef enum logic [1:0] {
        IDLE,
        FILL,
        DRAIN,
        CALIBRATE
    } build_state_t;

    build_state_t state;

    logic [3:0]  step;
    logic [2:0]  lane;
    logic [7:0]  lane_select;
    logic [31:0] lane_word;
    logic        copying;
    logic [1:0]  frame_primary;
    logic [1:0]  frame_secondary;

    logic [4:0]  read_coil;
    logic [2:0]  issued;
    logic [2:0]  landed;
    logic        outstanding;
    logic [3:0]  results;
    logic        imag_pending;
    logic [3:0]  imag_coil;
    logic [31:0] imag_value;

    logic        tag_valid_issue;
    logic        tag_valid_macro;
    logic        tag_valid_data;
    logic [1:0]  tag_part_issue;
    logic [1:0]  tag_part_macro;
    logic [1:0]  tag_part_data;
    logic [31:0] read_word;

    logic [1:0]  fill_slot;
    logic [8:0]  fill_base;

    // -------------------------------------------------------------------------
    // Slot ring
    // -------------------------------------------------------------------------

    // A slot is stored from its last word until its last byte has been sent.
    // Slots fill and drain in ring order, so the slot being filled is free
    // whenever fewer than three are stored.
    assign fill_base = (fill_slot == 2'd0) ? 9'd0 : (fill_slot == 2'd1) ? 9'd160 : 9'd320;

    // -------------------------------------------------------------------------
    // Cycle decisions
    // -------------------------------------------------------------------------

    logic       readout_offered;
    logic       offered_before;
    logic       readout_withdrawn;
    logic       step_match;
    logic       readout_restarted;
    logic       copy_word;
    logic       write_real;
    logic       read_operand;
    logic       handshake;
    logic       frame_complete;
    logic       frame_stored;
    logic       window_refused;
    logic       frame_discarded;
    logic [1:0] read_tone;
    logic [7:0] word_offset;

    // The acknowledged step is still shown while readout_ack is high
    assign readout_offered = readout_valid && !readout_ack;
    assign step_match      = readout_offered && (readout_step == step);
    assign copy_word       = (state == FILL) && !readout_withdrawn && (copying || step_match);

    // A step 0 out of turn means that the lanes finished another window
    // before this one was drained, and that readout now starts afresh.
    assign readout_restarted = readout_offered && (readout_step == 4'd0) && (step != 4'd0);

    // A step that falls without its acknowledge was withdrawn by a newer
    // window's swap or by demod_reset. Its copy stops there, because the
    // lanes may load the newer window's step 0 before the copy would end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offered_before <= 1'b0;
        end else begin
            offered_before <= readout_offered;
        end
    end

    assign readout_withdrawn = offered_before && !readout_valid;

    // Residual words take port A ahead of operand reads
    assign write_real   = (state == CALIBRATE) && res_valid;
    assign read_operand = (state == CALIBRATE) && !read_coil[4] && (issued != 3'd4)
                          && !res_valid && !imag_pending;

    // One coil at a time: the next is offered only after the last residual.
    // The offer is blocked by a copy of the OR of the unit resets, kept here
    // to keep the far reset registers off the path to the engine's accept.
    logic unit_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_reset <= 1'b0;
        end else begin
            unit_reset <= unit_reset_next;
        end
    end

    assign cal_valid = (state == CALIBRATE) && (landed == 3'd4) && !outstanding && !unit_reset;
    assign cal_coil  = read_coil[3:0];
    assign handshake = cal_valid && cal_ready;

    assign frame_complete = (state == CALIBRATE) && imag_pending && (results == 4'd15);

    assign window_refused  = (state == IDLE) && readout_offered && !demod_reset
                             && (readout_step == 4'd0) && ((stored_slots == 2'd3) || cal_reset);
    assign frame_discarded = (((state == FILL) || (state == CALIBRATE)) && (demod_reset || cal_reset))
                             || ((state == FILL) && (readout_withdrawn || (!copying && readout_restarted)));
    assign frame_stored    = frame_complete && !demod_reset && !cal_reset;

    // -------------------------------------------------------------------------
    // Frame state
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            step            <= 4'd0;
            lane            <= 3'd0;
            copying         <= 1'b0;
            readout_ack     <= 1'b0;
            frame_primary   <= 2'd0;
            frame_secondary <= 2'd0;
        end else if (frame_reset) begin
            state       <= IDLE;
            step        <= 4'd0;
            lane        <= 3'd0;
            copying     <= 1'b0;
            readout_ack <= 1'b0;
        end else begin
            readout_ack <= 1'b0;
            case (state)
                IDLE: begin
                    if (readout_offered && !demod_reset) begin
                        step <= readout_step;
                        if ((readout_step == 4'd0) && !window_refused) begin
                            state           <= FILL;
                            frame_primary   <= primary_tone;
                            frame_secondary <= secondary_tone;
                        end else begin
                            state <= DRAIN;
                        end
                    end
                end

                FILL: begin
                    if (demod_reset) begin
                        state   <= IDLE;
                        lane    <= 3'd0;
                        copying <= 1'b0;
                    end else if (cal_reset) begin
                        state   <= DRAIN;
                        lane    <= 3'd0;
                        copying <= 1'b0;
                    end else if (readout_withdrawn) begin
                        state   <= IDLE;
                        lane    <= 3'd0;
                        copying <= 1'b0;
                    end else if (!copying && readout_restarted) begin
                        state <= IDLE;
                    end else if (copy_word) begin
                        lane    <= lane + 3'd1;
                        copying <= (lane != 3'd7);
                        if (lane == 3'd7) begin
                            readout_ack <= 1'b1;
                            step        <= step + 4'd1;
                            if (step == 4'd15) begin
                                state <= CALIBRATE;
                            end
                        end
                    end
                end

                // Refused or discarded window, acknowledged unread
                DRAIN: begin
                    if (demod_reset || readout_withdrawn || readout_restarted) begin
                        state <= IDLE;
                    end else if (step_match) begin
                        readout_ack <= 1'b1;
                        step        <= step + 4'd1;
                        if (step == 4'd15) begin
                            state <= IDLE;
                        end
                    end
                end

                CALIBRATE: begin
                    if (demod_reset || cal_reset || frame_complete) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Calibration hand-off
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_coil    <= 5'd0;
            issued       <= 3'd0;
            landed       <= 3'd0;
            outstanding  <= 1'b0;
            results      <= 4'd0;
            imag_pending <= 1'b0;
        end else if (frame_reset || (state != CALIBRATE) || demod_reset || cal_reset) begin
            read_coil    <= 5'd0;
            issued       <= 3'd0;
            landed       <= 3'd0;
            outstanding  <= 1'b0;
            results      <= 4'd0;
            imag_pending <= 1'b0;
        end else begin
            if (read_operand) begin
                issued <= issued + 3'd1;
            end

            if (tag_valid_data) begin
                landed <= landed + 3'd1;
            end

            if (handshake) begin
                read_coil   <= read_coil + 5'd1;
                issued      <= 3'd0;
                landed      <= 3'd0;
                outstanding <= 1'b1;
            end

            if (write_real) begin
                outstanding  <= 1'b0;
                imag_pending <= 1'b1;
            end else if (imag_pending) begin
                imag_pending <= 1'b0;
                results      <= results + 4'd1;
            end
        end
    end

    logic imag_clk;

    clock_gate u_imag_gate (
        .clk         (clk),
        .enable      (write_real),
        .test_enable (scan_enable),
        .gclk        (imag_clk)
    );

    always_ff @(posedge imag_clk) begin
        imag_coil  <= res_coil;
        imag_value <= res_im;
    end

    // -------------------------------------------------------------------------
    // Port A of the frame buffer
    // -------------------------------------------------------------------------

    // Operand order P real, P imaginary, S real, S imaginary
    assign read_tone = issued[1] ? frame_secondary : frame_primary;

    always_comb begin
        if (state == FILL) begin
            word_offset = {1'b0, lane, step[1], step[3:2], step[0]};
        end else if (write_real) begin
            word_offset = {3'b100, res_coil, 1'b0};
        end else if (imag_pending) begin
            word_offset = {3'b100, imag_coil, 1'b1};
        end else begin
            word_offset = {1'b0, read_coil[3:0], read_tone, issued[0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_en   <= 1'b0;
            buffer_we   <= 1'b0;
            buffer_addr <= 9'd0;
        end else if (frame_reset) begin
            buffer_en   <= 1'b0;
            buffer_we   <= 1'b0;
            buffer_addr <= 9'd0;
        end else begin
            buffer_en   <= copy_word || write_real || imag_pending || read_operand;
            buffer_we   <= copy_word || write_real || imag_pending;
            buffer_addr <= fill_base + {1'b0, word_offset};
        end
    end

    // The lane counter is kept a second time as one bit per lane, so the word
    // select across the lanes does not wait for a decode. Its gate also
    // opens while rst_n is low, because a run that starts with rst_n already
    // low gives no reset edge and clears it only through clock edges during
    // the reset. The counters' gates below do the same.
    logic lane_select_clk;
    logic lane_select_load;

    assign lane_select_load = !rst_n
                              || frame_reset
                              || ((state == FILL)
                                  && (demod_reset || cal_reset || readout_withdrawn
                                      || (copy_word && (copying || !readout_restarted))));

    clock_gate u_lane_select_gate (
        .clk         (clk),
        .enable      (lane_select_load),
        .test_enable (scan_enable),
        .gclk        (lane_select_clk)
    );

    always_ff @(posedge lane_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_select <= 8'b0000_0001;
        end else if (frame_reset || demod_reset || cal_reset || readout_withdrawn) begin
            lane_select <= 8'b0000_0001;
        end else begin
            lane_select <= {lane_select[6:0], lane_select[7]};
        end
    end

    always_comb begin
        lane_word = '0;
        for (int index = 0; index < 8; index++) begin
            lane_word = lane_word | (readout_data[32*index +: 32] & {32{lane_select[index]}});
        end
    end

    // Write data loads in every cycle of FILL and counts only with buffer_we.
    // Copies happen only in FILL and residual writes never do, so the state
    // picks the source and the late copy decision stays off this path.
    // Elsewhere it follows imag_value, which moves only with a residual
    // write, so one more edge after FILL or that write settles it and the
    // gate stays closed from then on.
    logic wdata_clk;
    logic wdata_settling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_settling <= 1'b1;
        end else begin
            wdata_settling <= (state == FILL) || write_real;
        end
    end

    clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      ((state == FILL) || write_real || wdata_settling),
        .test_enable (scan_enable),
        .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (state == FILL) begin
            buffer_wdata <= lane_word;
        end else if (write_real) begin
            buffer_wdata <= res_re;
        end else begin
            buffer_wdata <= imag_value;
        end
    end

    // -------------------------------------------------------------------------
    // Operand read-back
    // -------------------------------------------------------------------------

    // Read register beside the macro
    always_ff @(posedge clk) begin
        read_word <= buffer_rdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_issue <= 1'b0;
            tag_valid_macro <= 1'b0;
            tag_valid_data  <= 1'b0;
            tag_part_issue  <= 2'd0;
            tag_part_macro  <= 2'd0;
            tag_part_data   <= 2'd0;
        end else begin
            tag_valid_issue <= read_operand && !frame_reset;
            tag_valid_macro <= tag_valid_issue && !frame_reset;
            tag_valid_data  <= tag_valid_macro && !frame_reset;
            tag_part_issue  <= issued[1:0];
            tag_part_macro  <= tag_part_issue;
            tag_part_data   <= tag_part_macro;
        end
    end

    // Operand registers, one gate each
    logic [3:0] operand_clk;

    for (genvar part = 0; part < 4; part++) begin : operands
        clock_gate u_operand_gate (
            .clk         (clk),
            .enable      (tag_valid_data && (tag_part_data == part)),
            .test_enable (scan_enable),
            .gclk        (operand_clk[part])
        );
    end

    always_ff @(posedge operand_clk[0]) begin
        cal_p_re <= read_word;
    end

    always_ff @(posedge operand_clk[1]) begin
        cal_p_im <= read_word;
    end

    always_ff @(posedge operand_clk[2]) begin
        cal_s_re <= read_word;
    end

    always_ff @(posedge operand_clk[3]) begin
        cal_s_im <= read_word;
    end

    // -------------------------------------------------------------------------
    // Slots and counters
    // -------------------------------------------------------------------------

    // The counters take their events one edge late, from registers, so the
    // unit resets and the frame decisions do not reach the incrementers.
    logic frame_counted;
    logic drop_counted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_slot     <= 2'd0;
            stored_slots  <= 2'd0;
            frame_counted <= 1'b0;
            drop_counted  <= 1'b0;
        end else if (frame_reset) begin
            fill_slot     <= 2'd0;
            stored_slots  <= 2'd0;
            frame_counted <= 1'b0;
            drop_counted  <= 1'b0;
        end else begin
            if (frame_stored) begin
                fill_slot <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
            end

            if (frame_stored && !slot_done) begin
                stored_slots <= stored_slots + 2'd1;
            end else if (!frame_stored && slot_done) begin
                stored_slots <= stored_slots - 2'd1;
            end

            frame_counted <= frame_stored;
            drop_counted  <= window_refused || frame_discarded;
        end
    end

    // Counters
    logic frame_count_clk;
    logic drop_count_clk;

    clock_gate u_frame_count_gate (
        .clk         (clk),
        .enable      (!rst_n || frame_reset || frame_count_clear || frame_counted),
        .test_enable (scan_enable),
        .gclk        (frame_count_clk)
    );

    clock_gate u_drop_count_gate (
        .clk         (clk),
        .enable      (!rst_n || frame_reset || drop_clear || drop_counted),
        .test_enable (scan_enable),
        .gclk        (drop_count_clk)
    );

    always_ff @(posedge frame_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 32'd0;
        end else if (frame_reset || frame_count_clear) begin
            frame_count <= 32'd0;
        end else begin
            frame_count <= frame_count + 32'd1;
        end
    end

    always_ff @(posedge drop_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 32'd0;
        end else if (frame_reset || drop_clear) begin
            drop_count <= 32'd0;
        end else begin
            drop_count <= drop_count + 32'd1;
        end
    end

endmodule

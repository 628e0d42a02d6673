// =============================================================================
// adc_receiver.sv            Eight-lane serial ADC deserializer
// =============================================================================

module adc_receiver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic [7:0]   data,
    input  logic         frame,
    output logic [127:0] hold_word,
    output logic         hold_flag
);

    logic [127:0] shift_word;
    logic [3:0]   bit_count;
    logic         receiving;
    logic         word_done;

    // -------------------------------------------------------------------------
    // Shift registers, one per channel
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            shift_word[16*channel +: 16] <= {shift_word[16*channel +: 15], data[channel]};
        end
    end

    // -------------------------------------------------------------------------
    // Frame alignment
    // -------------------------------------------------------------------------

    // An early frame drops the partial bits. Without a frame the receiver
    // waits after the 16th bit instead of starting a sample on its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            bit_count <= 4'd0;
            word_done <= 1'b0;
        end else begin
            word_done <= 1'b0;
            if (frame) begin
                receiving <= 1'b1;
                bit_count <= 4'd1;
            end else if (receiving) begin
                bit_count <= bit_count + 4'd1;
                if (bit_count == 4'd15) begin
                    receiving <= 1'b0;
                    word_done <= 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Hold register and flag
    // -------------------------------------------------------------------------

    // One gate for each quarter, the two channels of one lane, so that no
    // gate drives more than its own local cluster. word_done is a register.
    for (genvar quarter = 0; quarter < 4; quarter++) begin : quarters

        logic hold_clk;

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (word_done),
            .test_enable (scan_enable),
            .gclk        (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold_word[32*quarter +: 32] <= shift_word[32*quarter +: 32];
        end

    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_flag <= 1'b0;
        end else if (word_done) begin
            hold_flag <= ~hold_flag;
        end
    end

endmodule

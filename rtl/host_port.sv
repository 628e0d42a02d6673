// =============================================================================
// host_port.sv               Frame buffer and host byte serializer
// =============================================================================

module host_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        frame_reset_next,

    output logic        host_clk,
    output logic [7:0]  host_data,
    output logic        host_valid,
    input  logic        host_stall,

    input  logic        buffer_en,
    input  logic        buffer_we,
    input  logic [8:0]  buffer_addr,
    input  logic [31:0] buffer_wdata,
    output logic [31:0] buffer_rdata,

    input  logic [1:0]  stored_slots,
    output logic        slot_done
);

    logic        frame_reset;
    logic        host_clk_q;
    logic        host_phase_q;
    logic [7:0]  host_data_q;
    logic        host_valid_q;
    logic        stall_q;

    logic [1:0]  read_slot;
    logic [1:0]  fetched_slots;
    logic [8:0]  read_base;
    logic [7:0]  word_index;
    logic        issue;
    logic        issue_last;

    logic        read_en;
    logic [8:0]  read_addr;
    logic [31:0] read_rdata;
    logic [31:0] read_word;
    logic        read_last;
    logic        macro_valid;
    logic        macro_last;
    logic        landed_valid;
    logic        landed_last;

    logic [31:0] next_word;
    logic        next_valid;
    logic        next_last;
    logic [31:0] current_word;
    logic        current_valid;
    logic        current_last;
    logic [1:0]  byte_index;
    logic [7:0]  current_byte;
    logic        present;
    logic        word_sent;
    logic        take_next;

    // -------------------------------------------------------------------------
    // Frame buffer
    // -------------------------------------------------------------------------

    sram_2p_512x32 u_frame_buffer (
        .clk     (clk),
        .a_en    (buffer_en),
        .a_we    (buffer_we),
        .a_addr  (buffer_addr),
        .a_wdata (buffer_wdata),
        .a_rdata (buffer_rdata),
        .b_en    (read_en),
        .b_we    (1'b0),
        .b_addr  (read_addr),
        .b_wdata (32'd0),
        .b_rdata (read_rdata)
    );

    // -------------------------------------------------------------------------
    // Word fetch
    // -------------------------------------------------------------------------

    // The fetch runs up to two words ahead of the pins, so it keeps its own
    // slot pointer and count of slots fetched but not yet sent.
    assign read_base  = (read_slot == 2'd0) ? 9'd0 : (read_slot == 2'd1) ? 9'd160 : 9'd320;
    assign issue      = (stored_slots > fetched_slots) && !next_valid
                        && !read_en && !macro_valid && !landed_valid;
    assign issue_last = issue && (word_index == 8'd159);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en       <= 1'b0;
            read_last     <= 1'b0;
            macro_valid   <= 1'b0;
            macro_last    <= 1'b0;
            landed_valid  <= 1'b0;
            landed_last   <= 1'b0;
            read_slot     <= 2'd0;
            fetched_slots <= 2'd0;
        end else if (frame_reset) begin
            read_en       <= 1'b0;
            read_last     <= 1'b0;
            macro_valid   <= 1'b0;
            macro_last    <= 1'b0;
            landed_valid  <= 1'b0;
            landed_last   <= 1'b0;
            read_slot     <= 2'd0;
            fetched_slots <= 2'd0;
        end else begin
            read_en      <= issue;
            read_last    <= issue_last;
            macro_valid  <= read_en;
            macro_last   <= read_last;
            landed_valid <= macro_valid;
            landed_last  <= macro_last;

            if (issue_last) begin
                read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
            end

            if (issue_last && !slot_done) begin
                fetched_slots <= fetched_slots + 2'd1;
            end else if (!issue_last && slot_done) begin
                fetched_slots <= fetched_slots - 2'd1;
            end
        end
    end

    // Fetch address. Its gate also opens while rst_n is low, because a run
    // that starts with rst_n already low gives no reset edge and clears these
    // registers only through clock edges during the reset.
    logic address_clk;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (!rst_n || frame_reset || issue),
        .test_enable (scan_enable),
        .gclk        (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr  <= 9'd0;
            word_index <= 8'd0;
        end else if (frame_reset) begin
            read_addr  <= 9'd0;
            word_index <= 8'd0;
        end else begin
            read_addr  <= read_base + {1'b0, word_index};
            word_index <= issue_last ? 8'd0 : word_index + 8'd1;
        end
    end

    // Read register beside the macro
    always_ff @(posedge clk) begin
        read_word <= read_rdata;
    end

    // -------------------------------------------------------------------------
    // Host clock and stall
    // -------------------------------------------------------------------------

    // The port keeps its own copy of frame_reset, loaded from the register
    // file's next value, so that the far and heavily loaded original stays off
    // the half-cycle paths to the output registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_reset <= 1'b0;
        end else begin
            frame_reset <= frame_reset_next;
        end
    end

    // host_clk_q drives the pad alone. The logic here follows host_phase_q,
    // which toggles with it, so the long pad net stays off the half-cycle
    // paths to the output registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_clk_q   <= 1'b0;
            host_phase_q <= 1'b0;
        end else begin
            host_clk_q   <= ~host_clk_q;
            host_phase_q <= ~host_phase_q;
        end
    end

    // host_stall is taken only on the core edge that raises host_clk, two
    // core cycles after the host launched it. The constraints give this
    // input a two-cycle path for that reason.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_q <= 1'b0;
        end else if (!host_phase_q) begin
            stall_q <= host_stall;
        end
    end

    // -------------------------------------------------------------------------
    // Byte serializer
    // -------------------------------------------------------------------------

    // A byte presented with host_valid high is always taken at the next
    // host_clk rise, so the serializer moves on whatever the stall.
    assign present   = host_phase_q && current_valid && !stall_q && !frame_reset;
    assign word_sent = present && (byte_index == 2'd3);
    assign take_next = word_sent || !current_valid;

    always_comb begin
        case (byte_index)
            2'd0: current_byte = current_word[31:24];
            2'd1: current_byte = current_word[23:16];
            2'd2: current_byte = current_word[15:8];
            2'd3: current_byte = current_word[7:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid    <= 1'b0;
            next_last     <= 1'b0;
            current_valid <= 1'b0;
            current_last  <= 1'b0;
            byte_index    <= 2'd0;
            slot_done     <= 1'b0;
        end else if (frame_reset) begin
            next_valid    <= 1'b0;
            next_last     <= 1'b0;
            current_valid <= 1'b0;
            current_last  <= 1'b0;
            byte_index    <= 2'd0;
            slot_done     <= 1'b0;
        end else begin
            slot_done <= word_sent && current_last;

            if (present) begin
                byte_index <= byte_index + 2'd1;
            end

            if (landed_valid) begin
                next_valid <= 1'b1;
                next_last  <= landed_last;
            end else if (take_next) begin
                next_valid <= 1'b0;
            end

            if (take_next) begin
                current_valid <= next_valid;
                current_last  <= next_last;
            end
        end
    end

    // Word registers
    logic next_word_clk;
    logic current_word_clk;

    clock_gate u_next_word_gate (
        .clk         (clk),
        .enable      (landed_valid),
        .test_enable (scan_enable),
        .gclk        (next_word_clk)
    );

    clock_gate u_current_word_gate (
        .clk         (clk),
        .enable      (take_next && next_valid),
        .test_enable (scan_enable),
        .gclk        (current_word_clk)
    );

    always_ff @(posedge next_word_clk) begin
        next_word <= read_word;
    end

    always_ff @(posedge current_word_clk) begin
        current_word <= next_word;
    end

    // -------------------------------------------------------------------------
    // Output registers
    // -------------------------------------------------------------------------

    // Falling-edge launch, half a core cycle after host_clk rises, gives the
    // host about 4.8 ns of hold whatever the output pads' rise and fall.
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_data_q  <= 8'd0;
            host_valid_q <= 1'b0;
        end else if (host_phase_q) begin
            host_data_q  <= present ? current_byte : 8'd0;
            host_valid_q <= present;
        end
    end

    assign host_clk   = host_clk_q;
    assign host_data  = host_data_q;
    assign host_valid = host_valid_q;

endmodule

// =============================================================================
// dac_port.sv                DAC clock divider and output register
// =============================================================================

module dac_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        restart,
    input  logic [13:0] dac_sample,
    input  logic        dac_offset_binary,
    output logic [2:0]  dac_phase,
    output logic        dac_clk,
    output logic [13:0] dac_data
);

    logic [2:0]  divider_q;
    logic [2:0]  divider_next;
    logic        dac_clk_q;
    logic [13:0] dac_data_q;

    assign divider_next = restart ? 3'd0 : divider_q + 3'd1;

    // dac_clk_q resets high because the divider resets to 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_q <= 3'd0;
            dac_clk_q <= 1'b1;
        end else begin
            divider_q <= divider_next;
            dac_clk_q <= !divider_next[2];
        end
    end

    // Output register, loaded one cycle after dac_clk rises. The code select
    // is applied to the sample as it loads, so dac_data still changes only
    // at the load. The gate also opens while rst_n is low, because a run that
    // starts with rst_n already low gives no reset edge and clears the
    // register only through clock edges during the reset.
    logic data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (!rst_n || divider_q == 3'd0),
        .test_enable (scan_enable),
        .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_data_q <= '0;
        end else begin
            dac_data_q <= dac_sample ^ {dac_offset_binary, 13'd0};
        end
    end

    assign dac_phase = divider_q;
    assign dac_clk   = dac_clk_q;
    assign dac_data  = dac_data_q;

endmodule

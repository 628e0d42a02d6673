// =============================================================================
// gate_probe.sv              Edge counter and test pin check per gate
// =============================================================================

package gate_probe_pkg;

    localparam int MAX_GATES = 256;

    string       names [MAX_GATES];
    int unsigned edges [MAX_GATES];
    int          index_of [string];
    int          gates;
    int unsigned test_pin_faults;

    // Instance path from the chip top down, the same for the RTL and for a
    // flattened netlist that keeps the cell names
    function automatic string cell_name(string path);
        string plain;
        int    start;

        plain = "";
        for (int index = 0; index < path.len(); index++) begin
            if (path[index] != "\\" && path[index] != " ") begin
                plain = {plain, path.substr(index, index)};
            end
        end

        start = 0;
        for (int index = 0; index + 6 <= plain.len(); index++) begin
            if (plain.substr(index, index + 5) == "u_core") begin
                start = index;
                break;
            end
        end
        for (int index = plain.len() - 1; index > start; index--) begin
            if (plain[index] == ".") begin
                return plain.substr(start, index - 1);
            end
        end
        return plain;
    endfunction

    function automatic int enrol(string name);
        index_of[name] = gates;
        names[gates]   = name;
        gates++;
        return gates - 1;
    endfunction

    function automatic int find(string name);
        if (!index_of.exists(name)) begin
            $display("BENCH FAIL gate %s not found", name);
            $error("gate %s not found", name);
            return 0;
        end
        return index_of[name];
    endfunction

endpackage

module gate_probe (
    input wire CLK,
    input wire GATE,
    input wire SCE,
    input wire GCLK
);

    import gate_probe_pkg::*;

    string name;
    int    index;

    initial begin
        name  = cell_name($sformatf("%m"));
        index = enrol(name);
    end

    always @(posedge GCLK) begin
        edges[index]++;
    end

    // scan_enable is held low by the bench, so no test pin may be high
    always @(posedge CLK) begin
        if (SCE === 1'b1) begin
            test_pin_faults++;
            if (test_pin_faults <= 4) begin
                $display("BENCH FAIL %s test pin high at %0t with scan_enable low", name, $time);
                $error("test pin of %s high", name);
            end
        end
    end

endmodule

bind sg13g2_slgcp_1 gate_probe u_gate_probe (.*);

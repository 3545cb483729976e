// Stuck read data bits for the BIST failure run, placed by +stuck=PATH:BIT:VALUE[,PATH:BIT:VALUE...] with each
// PATH the macro's instance below the top, as the BIST bench prints it
`timescale 1ns / 1ps
`default_nettype none

package bist_faults_pkg;

    function automatic string logical_path(input string path);
        string result = "";
        for (int index = 0; index < path.len(); index++) begin
            if (path[index] == "/") begin
                result = {result, "."};
            end else if (path[index] != "\\" && path[index] != " ") begin
                result = {result, string'(path[index])};
            end
        end
        return result;
    endfunction

    // Bits of the core at CORE_PATH (its %m) that are stuck at VALUE
    function automatic logic [63:0] stuck_bits(input string core_path, input logic value);
        string setting;
        string macro_path;
        string fields [$];
        string field;
        int last_dot;
        logic [63:0] bits;
        bits = '0;
        if (!$value$plusargs("stuck=%s", setting)) begin
            return bits;
        end

        // the macro is the core's parent
        macro_path = logical_path(core_path);
        last_dot = 0;
        for (int index = 0; index < macro_path.len(); index++) begin
            if (macro_path[index] == ".") begin
                last_dot = index;
            end
        end
        macro_path = macro_path.substr(0, last_dot - 1);

        // PATH:BIT:VALUE entries, split at commas and colons
        field = "";
        for (int index = 0; index <= setting.len(); index++) begin
            if (index == setting.len() || setting[index] == "," || setting[index] == ":") begin
                fields.push_back(field);
                field = "";
            end else begin
                field = {field, string'(setting[index])};
            end
        end
        for (int entry = 0; entry + 2 < fields.size(); entry += 3) begin
            if ({"bist_tb.dut.", fields[entry]} == macro_path && fields[entry + 2].atoi() == int'(value)) begin
                bits[fields[entry + 1].atoi()] = 1'b1;
                $display("stuck fault: read data bit %s of %s stuck at %b", fields[entry + 1], fields[entry], value);
            end
        end
        return bits;
    endfunction

endpackage

`default_nettype wire

// BIST accesses seen at the pins of every SRAM macro, bound to the kit's macro models in the RTL and in netlists
`timescale 1ns / 1ps
`default_nettype none

package bist_monitor_pkg;

    typedef struct {
        string kind;
        int    words;
        int    writes;
        int    reads;
        int    unknown;
        real   first_ns;
        real   last_ns;
    } macro_record_t;

    // keyed by the macro's instance path as the simulator names it
    macro_record_t macros [string];

    // set by the bench once the resets have acted
    bit armed = 0;

    // the same path with the netlist's hierarchy separator taken as a dot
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

endpackage

module bist_macro_monitor #(
    parameter string KIND = "",
    parameter int    WORDS = 0
) (
    input wire clk,
    input wire write_access,
    input wire read_access
);

    localparam string SUFFIX = ".u_bist_monitor";

    string path;

    initial begin
        bist_monitor_pkg::macro_record_t record;
        path = $sformatf("%m");
        path = path.substr(0, path.len() - SUFFIX.len() - 1);
        record.kind = KIND;
        record.words = WORDS;
        record.writes = 0;
        record.reads = 0;
        record.unknown = 0;
        record.first_ns = 0.0;
        record.last_ns = 0.0;
        bist_monitor_pkg::macros[path] = record;
    end

    always @(posedge clk) begin
        if (bist_monitor_pkg::armed) begin
            if ($isunknown({write_access, read_access})) begin
                bist_monitor_pkg::macros[path].unknown++;
            end else if (write_access || read_access) begin
                if (bist_monitor_pkg::macros[path].first_ns == 0.0) begin
                    bist_monitor_pkg::macros[path].first_ns = $realtime;
                end
                bist_monitor_pkg::macros[path].last_ns = $realtime;
                bist_monitor_pkg::macros[path].writes += int'(write_access);
                bist_monitor_pkg::macros[path].reads += int'(read_access);
            end
        end
    end

endmodule

// Single-port macros: both BIST operations on port A
bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_macro_monitor #(.KIND("RM_IHPSG13_1P_512x64_c2_bm_bist"), .WORDS(512))
    u_bist_monitor (.clk(A_BIST_CLK), .write_access(A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
                    .read_access(A_BIST_EN & A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist bist_macro_monitor #(.KIND("RM_IHPSG13_1P_64x64_c2_bm_bist"), .WORDS(64))
    u_bist_monitor (.clk(A_BIST_CLK), .write_access(A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
                    .read_access(A_BIST_EN & A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_macro_monitor #(.KIND("RM_IHPSG13_1P_256x32_c2_bm_bist"), .WORDS(256))
    u_bist_monitor (.clk(A_BIST_CLK), .write_access(A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
                    .read_access(A_BIST_EN & A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN));

// Two-port sign macros: BIST writes on port A and reads on port B, in the same clock
bind RM_IHPSG13_2P_512x16_c2_bm_bist bist_macro_monitor #(.KIND("RM_IHPSG13_2P_512x16_c2_bm_bist"), .WORDS(512))
    u_bist_monitor (.clk(A_BIST_CLK), .write_access(A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
                    .read_access(B_BIST_EN & B_BIST_MEN & B_BIST_REN));

`default_nettype wire

// IEEE 1149.1 controller side: TMS and TDI after the falling edge of tck, TDO taken at the rising edge
`timescale 1ns / 1ps
`default_nettype none

module tap_driver (
    input  wire  tck,
    input  wire  tdo,
    output logic tms,
    output logic tdi
);

    realtime skew = 2.0;

    // a set abort makes a running scan return at its next step
    bit abort = 0;
    bit busy = 0;

    // time of the rising edge that ended the last Update-DR or Update-IR
    realtime update_time = 0;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        #(skew);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic move(input logic tms_value);
        logic unused;
        step(tms_value, 1'b0, unused);
    endtask

    // Test-Logic-Reset by five steps with TMS high, then Run-Test/Idle
    task automatic reset_by_tms();
        busy = 1;
        repeat (5) begin
            move(1'b1);
        end
        move(1'b0);
        busy = 0;
    endtask

    // From Run-Test/Idle (or from Test-Logic-Reset with from_reset) through Shift-IR and back to Run-Test/Idle.
    task automatic scan_ir(input logic [3:0] instruction, input bit from_reset, output logic [3:0] captured);
        logic bit_out;
        busy = 1;
        captured = 'x;
        if (from_reset) begin
            move(1'b0);
        end
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int index = 0; index < 4; index++) begin
            if (abort) begin
                busy = 0;
                return;
            end
            step(index == 3, instruction[index], bit_out);
            captured[index] = bit_out;
        end
        move(1'b1);
        update_time = $realtime;
        move(1'b0);
        busy = 0;
    endtask

    task automatic scan_dr(input int length, input logic [63:0] data_in, input bit from_reset,
                           output logic [63:0] data_out);
        logic bit_out;
        busy = 1;
        data_out = '0;
        if (from_reset) begin
            move(1'b0);
        end
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int index = 0; index < length; index++) begin
            if (abort) begin
                busy = 0;
                return;
            end
            step(index == length - 1, data_in[index], bit_out);
            data_out[index] = bit_out;
        end
        move(1'b1);
        update_time = $realtime;
        move(1'b0);
        busy = 0;
    endtask

endmodule

`default_nettype wire

// AHB-Lite manager for the register tests: single transfers, one at a time
`timescale 1ns / 1ps
`default_nettype none

module ahb_master (
    input  wire         hclk,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    input  wire  [31:0] hrdata
);

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD = 3'b010;

    // inputs change this long after the rising edge of hclk
    realtime skew = 1.0;

    // end of the last data phase
    realtime data_phase_time = 0;

    bit busy = 0;

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = WORD;
        hburst = 3'b000;
        hprot = 4'b0011;
        hwdata = '0;
    end

    task automatic acquire();
        while (busy) begin
            @(posedge hclk);
        end
        busy = 1;
    endtask

    task automatic release_bus();
        busy = 0;
    endtask

    // Address phase driven now, so the caller sits just after a rising edge when align is 0.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input logic [1:0] trans, input bit select, input bit align,
                            output logic [31:0] read_data);
        acquire();
        if (align) begin
            @(posedge hclk);
            #(skew);
        end
        hsel = select;
        haddr = address;
        htrans = trans;
        hwrite = write;
        hsize = size;
        @(posedge hclk);
        #(skew);
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        haddr = '0;
        hsize = WORD;
        hwdata = write ? write_data : '0;
        @(posedge hclk);
        read_data = hrdata;
        data_phase_time = $realtime;
        #(skew);
        hwdata = '0;
        release_bus();
    endtask

    // A write held on the bus with its data, for capture pulses that clock the registers while hclk is gated off
    task automatic hold_write(input logic [11:0] address, input logic [31:0] data);
        acquire();
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = 1'b1;
        hsize = WORD;
        hwdata = data;
    endtask

    task automatic end_hold();
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        haddr = '0;
        hwdata = '0;
        release_bus();
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1'b1, address, data, WORD, NONSEQ, 1'b1, 1'b1, unused);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        transfer(1'b0, address, '0, WORD, NONSEQ, 1'b1, 1'b1, data);
    endtask

    // A write whose data phase overlaps the address phase of a read of the same address.
    task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
        acquire();
        @(posedge hclk);
        #(skew);
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = 1'b1;
        hsize = WORD;
        @(posedge hclk);
        #(skew);
        hwrite = 1'b0;
        hwdata = data;
        @(posedge hclk);
        #(skew);
        hsel = 1'b0;
        htrans = IDLE;
        haddr = '0;
        hwdata = '0;
        @(posedge hclk);
        read_data = hrdata;
        data_phase_time = $realtime;
        release_bus();
    endtask

endmodule

`default_nettype wire

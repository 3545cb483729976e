// Bench models of the SRAM macro cores that start with every word and read register at zero. They stand in for the
// kit's behavioural cores where a test must see known macro outputs without a memory test first (scan capture).
`timescale 1ns / 1ps
`default_nettype none

module SRAM_1P_behavioral_bm_bist #(
    parameter P_DATA_WIDTH = 24,
    parameter P_ADDR_WIDTH = 14
) (
    input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BM,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire                    A_CLK,
    input  wire                    A_DLY,
    output wire [P_DATA_WIDTH-1:0] A_DOUT,
    input  wire                    A_BIST_EN,
    input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire                    A_BIST_CLK
);

    reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
    reg [P_DATA_WIDTH-1:0] read_data = {P_DATA_WIDTH{1'b0}};

    wire                    bist = A_BIST_EN;
    wire [P_ADDR_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
    wire [P_DATA_WIDTH-1:0] data = bist ? A_BIST_DIN : A_DIN;
    wire [P_DATA_WIDTH-1:0] mask = bist ? A_BIST_BM : A_BM;
    wire                    enable = bist ? A_BIST_MEN : A_MEN;
    wire                    write = bist ? A_BIST_WEN : A_WEN;
    wire                    read = bist ? A_BIST_REN : A_REN;
    wire                    clock = bist ? A_BIST_CLK : A_CLK;
    wire [P_DATA_WIDTH-1:0] merged = (memory[address] & ~mask) | (data & mask);

    integer word;
    initial begin
        for (word = 0; word < (1 << P_ADDR_WIDTH); word = word + 1) begin
            memory[word] = {P_DATA_WIDTH{1'b0}};
        end
    end

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read) begin
                read_data <= merged;
            end
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

endmodule

module SRAM_2P_behavioral_bm_bist #(
    parameter P_DATA_WIDTH = 20,
    parameter P_ADDR_WIDTH = 9
) (
    input  wire                    A_CLK,
    input  wire                    A_DLY,
    input  wire                    A_MEN,
    input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BM,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    output wire [P_DATA_WIDTH-1:0] A_DOUT,
    input  wire                    A_BIST_EN,
    input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
    input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire                    A_BIST_CLK,
    input  wire                    B_CLK,
    input  wire                    B_DLY,
    input  wire                    B_MEN,
    input  wire [P_ADDR_WIDTH-1:0] B_ADDR,
    input  wire [P_DATA_WIDTH-1:0] B_DIN,
    input  wire [P_DATA_WIDTH-1:0] B_BM,
    input  wire                    B_WEN,
    input  wire                    B_REN,
    output wire [P_DATA_WIDTH-1:0] B_DOUT,
    input  wire                    B_BIST_EN,
    input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
    input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN,
    input  wire [P_DATA_WIDTH-1:0] B_BIST_BM,
    input  wire                    B_BIST_MEN,
    input  wire                    B_BIST_WEN,
    input  wire                    B_BIST_REN,
    input  wire                    B_BIST_CLK
);

    reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
    reg [P_DATA_WIDTH-1:0] read_a = {P_DATA_WIDTH{1'b0}};
    reg [P_DATA_WIDTH-1:0] read_b = {P_DATA_WIDTH{1'b0}};

    wire [P_ADDR_WIDTH-1:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [P_DATA_WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [P_DATA_WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
    wire                    enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire                    write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire                    read_enable_a = A_BIST_EN ? A_BIST_REN : A_REN;
    wire                    clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire [P_ADDR_WIDTH-1:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [P_DATA_WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [P_DATA_WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
    wire                    enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire                    write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire                    read_enable_b = B_BIST_EN ? B_BIST_REN : B_REN;
    wire                    clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire [P_DATA_WIDTH-1:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);
    wire [P_DATA_WIDTH-1:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);

    integer word;
    initial begin
        for (word = 0; word < (1 << P_ADDR_WIDTH); word = word + 1) begin
            memory[word] = {P_DATA_WIDTH{1'b0}};
        end
    end

    always @(posedge clock_a) begin
        if (enable_a && write_a) begin
            memory[address_a] <= merged_a;
            if (read_enable_a) begin
                read_a <= merged_a;
            end
        end else if (enable_a && read_enable_a) begin
            read_a <= memory[address_a];
        end
    end

    always @(posedge clock_b) begin
        if (enable_b && write_b) begin
            memory[address_b] <= merged_b;
            if (read_enable_b) begin
                read_b <= merged_b;
            end
        end else if (enable_b && read_enable_b) begin
            read_b <= memory[address_b];
        end
    end

    assign A_DOUT = read_a;
    assign B_DOUT = read_b;

endmodule

`default_nettype wire

// 256x32 SRAM behavioural model
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    inout vccd1,
    inout vssd1,
`endif
    input clk0,
    input csb0,
    input web0,
    input [3:0] wmask0,
    input [7:0] addr0,
    input [31:0] din0,
    output reg [31:0] dout0,
    input clk1,
    input csb1,
    input [7:0] addr1,
    output reg [31:0] dout1
);

    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 8;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;
    parameter DELAY = 3;
    parameter T_HOLD = 1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg csb0_reg;
    reg web0_reg;
    reg [3:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg csb1_reg;
    reg [ADDR_WIDTH-1:0] addr1_reg;

    // Sample port 0 and invalidate its output
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end

    // Write port 0 by byte
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end

    // Read port 0
    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #(DELAY) mem[addr0_reg];
    end

    // Sample port 1 and invalidate its output
    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end

    // Read port 1
    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #(DELAY) mem[addr1_reg];
    end

endmodule

// Behavioural model of the SRAM macro sky130_sram_2kbyte_1rw1r_32x512_8: 512 rows of 32 bits, 1RW + 1R

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 1;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] memory [0:RAM_DEPTH-1];

  reg enable0;
  reg write0;
  reg [NUM_WMASKS-1:0] mask0;
  reg [ADDR_WIDTH-1:0] row0;
  reg [DATA_WIDTH-1:0] data0;
  reg enable1;
  reg [ADDR_WIDTH-1:0] row1;
  reg collide;

  // inputs taken at the rising edge, old read data lost shortly after
  always @(posedge clk0) begin
    enable0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    row0 = addr0;
    data0 = din0;
    #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    enable1 = !csb1;
    row1 = addr1;
    #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
  end

  // port 0 write and read at the falling edge
  always @(negedge clk0) begin
    if (enable0 && write0) begin
      for (int lane = 0; lane < NUM_WMASKS; lane++) begin
        if (mask0[lane])
          memory[row0][lane*8 +: 8] = data0[lane*8 +: 8];
      end
    end
  end

  always @(negedge clk0) begin
    if (enable0 && !write0)
      dout0 <= #(DELAY) memory[row0];
  end

  // A port 1 read of the row that port 0 writes at the same edge has no defined
  // result in the macro, so it returns unknown data.
  always @(negedge clk1) begin
    if (enable1) begin
      collide = enable0 && write0 && row0 == row1 && clk0 == 1'b0;
      dout1 <= #(DELAY) collide ? {DATA_WIDTH{1'bx}} : memory[row1];
    end
  end

endmodule

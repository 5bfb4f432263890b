// 512 x 32 SRAM macro, port 0 read or write, port 1 read
module drs_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic p0_select_n;
  logic p1_select_n;

  // chip selects off in test mode
  assign p0_select_n = !p0_en || test_mode;
  assign p1_select_n = !p1_en || test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (!p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule

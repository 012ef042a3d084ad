// ============================================================================
// macro_check.v
// One register into each register-file write data pin
// ============================================================================

module macro_check (clk, d);
  input clk, d;
  wire staging_data, map_data;

  DFFHQNx1_ASAP7_75t_L staging_reg (.CLK(clk), .D(d), .QN(staging_data));
  DFFHQNx1_ASAP7_75t_L map_reg (.CLK(clk), .D(d), .QN(map_data));

  fakeregfile_128x64 staging (.wclk(clk), .wdata_in({63'b0, staging_data}));
  fakeregfile_64x64 map (.wclk(clk), .wdata_in({63'b0, map_data}));
endmodule

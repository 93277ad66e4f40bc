// K/V buffer

module xab_tile_kvbuf (
  input  logic         clk,
  input  logic         k_ce,
  input  logic         v_ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] k_rdata,
  output logic [511:0] v_rdata
);

  // Pair 0, elements 0 to 7 of each beat
  xab_sram_256x128 u_k0 (
    .clk(clk),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(k_rdata[127:0])
  );

  xab_sram_256x128 u_v0 (
    .clk(clk),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(v_rdata[127:0])
  );

  // Pair 1, elements 8 to 15 of each beat
  xab_sram_256x128 u_k1 (
    .clk(clk),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[255:128]),
    .rdata(k_rdata[255:128])
  );

  xab_sram_256x128 u_v1 (
    .clk(clk),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[255:128]),
    .rdata(v_rdata[255:128])
  );

  // Pair 2, elements 16 to 23 of each beat
  xab_sram_256x128 u_k2 (
    .clk(clk),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[383:256]),
    .rdata(k_rdata[383:256])
  );

  xab_sram_256x128 u_v2 (
    .clk(clk),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[383:256]),
    .rdata(v_rdata[383:256])
  );

  // Pair 3, elements 24 to 31 of each beat
  xab_sram_256x128 u_k3 (
    .clk(clk),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[511:384]),
    .rdata(k_rdata[511:384])
  );

  xab_sram_256x128 u_v3 (
    .clk(clk),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[511:384]),
    .rdata(v_rdata[511:384])
  );

endmodule

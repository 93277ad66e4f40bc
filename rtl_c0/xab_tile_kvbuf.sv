// K/V buffer

module xab_tile_kvbuf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         k_clock_enable,
  input  logic         v_clock_enable,
  input  logic         k_ce,
  input  logic         v_ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] k_rdata,
  output logic [511:0] v_rdata
);

  // Gated clocks, one gate per SRAM
  logic [3:0] k_clock;
  logic [3:0] v_clock;

  // Pair 0, elements 0 to 7 of each beat
  xab_clock_gate u_k0_gate (
    .clk(clk),
    .enable(k_clock_enable),
    .test_enable(scan_en),
    .gated_clk(k_clock[0])
  );

  xab_sram_256x128 u_k0 (
    .clk(k_clock[0]),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(k_rdata[127:0])
  );

  xab_clock_gate u_v0_gate (
    .clk(clk),
    .enable(v_clock_enable),
    .test_enable(scan_en),
    .gated_clk(v_clock[0])
  );

  xab_sram_256x128 u_v0 (
    .clk(v_clock[0]),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(v_rdata[127:0])
  );

  // Pair 1, elements 8 to 15 of each beat
  xab_clock_gate u_k1_gate (
    .clk(clk),
    .enable(k_clock_enable),
    .test_enable(scan_en),
    .gated_clk(k_clock[1])
  );

  xab_sram_256x128 u_k1 (
    .clk(k_clock[1]),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[255:128]),
    .rdata(k_rdata[255:128])
  );

  xab_clock_gate u_v1_gate (
    .clk(clk),
    .enable(v_clock_enable),
    .test_enable(scan_en),
    .gated_clk(v_clock[1])
  );

  xab_sram_256x128 u_v1 (
    .clk(v_clock[1]),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[255:128]),
    .rdata(v_rdata[255:128])
  );

  // Pair 2, elements 16 to 23 of each beat
  xab_clock_gate u_k2_gate (
    .clk(clk),
    .enable(k_clock_enable),
    .test_enable(scan_en),
    .gated_clk(k_clock[2])
  );

  xab_sram_256x128 u_k2 (
    .clk(k_clock[2]),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[383:256]),
    .rdata(k_rdata[383:256])
  );

  xab_clock_gate u_v2_gate (
    .clk(clk),
    .enable(v_clock_enable),
    .test_enable(scan_en),
    .gated_clk(v_clock[2])
  );

  xab_sram_256x128 u_v2 (
    .clk(v_clock[2]),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[383:256]),
    .rdata(v_rdata[383:256])
  );

  // Pair 3, elements 24 to 31 of each beat
  xab_clock_gate u_k3_gate (
    .clk(clk),
    .enable(k_clock_enable),
    .test_enable(scan_en),
    .gated_clk(k_clock[3])
  );

  xab_sram_256x128 u_k3 (
    .clk(k_clock[3]),
    .ce(k_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[511:384]),
    .rdata(k_rdata[511:384])
  );

  xab_clock_gate u_v3_gate (
    .clk(clk),
    .enable(v_clock_enable),
    .test_enable(scan_en),
    .gated_clk(v_clock[3])
  );

  xab_sram_256x128 u_v3 (
    .clk(v_clock[3]),
    .ce(v_ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[511:384]),
    .rdata(v_rdata[511:384])
  );

endmodule

// Lane pair for one bank word

module xab_slice_lane #(
  parameter int DEPTH = xab_pkg::SLICE_CREDITS
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic [63:0]      in_word,
  input  logic [DEPTH-1:0] slot_write,
  input  logic [DEPTH-1:0] slot_release,
  input  logic [63:0]      group_a_data,
  input  logic [63:0]      group_b_data,
  input  logic             read_group,
  input  logic             write_zero,
  output logic [31:0]      drain_word,
  output logic [63:0]      write_data
);

  // Partial store, one clock gate per slot
  logic [DEPTH-1:0] slot_clock;
  logic [63:0]      slot_read [DEPTH];
  logic [DEPTH-1:0] read_slot;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic [63:0] data;

    xab_clock_gate u_gate (
      .clk(clk_core),
      .enable(slot_write[k] | ~rst_core_n),
      .test_enable(scan_en),
      .gated_clk(slot_clock[k])
    );

    always_ff @(posedge slot_clock[k]) begin
      data <= in_word;
    end

    assign slot_read[k] = data & {64{read_slot[k]}};
  end

  // Keep a local copy of the read slot, so the wide select stays beside the store
  always_ff @(posedge clk_core) begin
    read_slot <= slot_release;
  end

  logic [63:0] partial;

  always_comb begin
    partial = '0;
    for (int k = 0; k < DEPTH; k++) begin
      partial = partial | slot_read[k];
    end
  end

  // Select the bank that was read, with a local copy of its group
  logic        data_group;
  logic [63:0] read_word;

  always_ff @(posedge clk_core) begin
    data_group <= read_group;
  end

  assign read_word = data_group ? group_b_data : group_a_data;

  // Adders for elements 2p and 2p+1
  logic [63:0] sum;

  xab_fp32_add u_add_low (
    .clk(clk_core),
    .a(read_word[31:0]),
    .b(partial[31:0]),
    .sum(sum[31:0])
  );

  xab_fp32_add u_add_high (
    .clk(clk_core),
    .a(read_word[63:32]),
    .b(partial[63:32]),
    .sum(sum[63:32])
  );

  // Hold write data for both banks of the word
  always_ff @(posedge clk_core) begin
    write_data <= write_zero ? 64'd0 : sum;
  end

  // Round both sums to BF16, nearest even, for the drain. Stored sums are adder
  // results or zero, so the only NaN is 0x7FC00000, which rounds to 0x7FC0
  // unchanged and needs no case of its own.
  logic [15:0] upper;
  logic        round_bit;
  logic        sticky;
  logic [31:0] rounded;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      upper = read_word[32 * e + 16 +: 16];
      round_bit = read_word[32 * e + 15];
      sticky = |read_word[32 * e +: 15];
      rounded[16 * e +: 16] = upper + {15'd0, round_bit & (sticky | upper[0])};
    end
  end

  always_ff @(posedge clk_core) begin
    drain_word <= rounded;
  end

endmodule

// FP32 adder, three stages

module xab_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Count leading zeros of a 32-bit value, nibble first
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [7:0] nibble_zero;
    logic [7:0][1:0] nibble_count;
    logic [3:0] nibble;
    logic found;
    leading_zeros = 5'd0;
    found = 1'b0;
    for (int n = 0; n < 8; n++) begin
      nibble = value[31 - 4 * n -: 4];
      nibble_zero[n] = nibble == 4'd0;
      nibble_count[n] = nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3;
    end
    for (int n = 0; n < 8; n++) begin
      if (!found && !nibble_zero[n]) begin
        leading_zeros = {3'(n), nibble_count[n]};
        found = 1'b1;
      end
    end
  endfunction

  // Stage 1: unpack, order by magnitude, align
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic        a_larger;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] small_mantissa;
  logic [26:0] small_extended;
  logic [26:0] lost_mask;
  logic [26:0] small_shifted;
  logic        sticky;

  always_comb begin
    a_sign = a[31];
    b_sign = b[31];
    a_exponent = a[30:23];
    b_exponent = b[30:23];
    a_max = &a_exponent;
    b_max = &b_exponent;
    a_nan = a_max & (|a[22:0]);
    b_nan = b_max & (|b[22:0]);
    a_inf = a_max & ~(|a[22:0]);
    b_inf = b_max & ~(|b[22:0]);

    // Flush subnormal inputs to zero
    a_mantissa = (|a_exponent) ? {1'b1, a[22:0]} : 24'd0;
    b_mantissa = (|b_exponent) ? {1'b1, b[22:0]} : 24'd0;

    // Take the exponent distance from the exponents alone
    a_larger = a[30:0] >= b[30:0];
    distance = (a_exponent >= b_exponent) ? a_exponent - b_exponent : b_exponent - a_exponent;
    shift = (|distance[7:5]) ? 5'd31 : distance[4:0];

    // Shift the smaller operand, keeping a sticky bit
    small_mantissa = a_larger ? b_mantissa : a_mantissa;
    small_extended = {small_mantissa, 3'b000};
    lost_mask = ~(27'h7FF_FFFF << shift);
    small_shifted = small_extended >> shift;
    sticky = |(small_extended & lost_mask);
  end

  logic [23:0] s2_big;
  logic [26:0] s2_small;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;

  always_ff @(posedge clk) begin
    s2_big <= a_larger ? a_mantissa : b_mantissa;
    s2_small <= {small_shifted[26:1], small_shifted[0] | sticky};
    s2_exponent <= a_larger ? a_exponent : b_exponent;
    s2_sign <= a_larger ? a_sign : b_sign;
    s2_subtract <= a_sign ^ b_sign;
    s2_zero_sign <= a_sign & b_sign;
    s2_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    s2_inf <= a_inf | b_inf;
  end

  // Stage 2: add magnitudes, count leading zeros
  logic [27:0] magnitude;

  always_comb begin
    if (s2_subtract) begin
      magnitude = {1'b0, s2_big, 3'b000} - {1'b0, s2_small};
    end else begin
      magnitude = {1'b0, s2_big, 3'b000} + {1'b0, s2_small};
    end
  end

  logic [27:0] s3_magnitude;
  logic [4:0]  s3_leading;
  logic        s3_zero;
  logic [7:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_leading <= leading_zeros({magnitude[26:0], 5'b11111});
    s3_zero <= ~(|magnitude);
    s3_exponent <= s2_exponent;
    s3_sign <= s2_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
  end

  // Stage 3: normalize, round to nearest even
  logic        carry;
  logic [26:0] normalized;
  logic        round_up;
  logic [23:0] rounded;

  always_comb begin
    carry = s3_magnitude[27];
    if (carry) begin
      normalized = {s3_magnitude[27:2], |s3_magnitude[1:0]};
    end else begin
      normalized = s3_magnitude[26:0] << s3_leading;
    end
    round_up = normalized[2] & ((|normalized[1:0]) | normalized[3]);
    rounded = {1'b0, normalized[25:3]} + {23'd0, round_up};
  end

  logic [22:0] s4_fraction;
  logic        s4_round_carry;
  logic        s4_carry;
  logic [4:0]  s4_leading;
  logic [7:0]  s4_exponent;
  logic        s4_zero;
  logic        s4_sign;
  logic        s4_zero_sign;
  logic        s4_nan;
  logic        s4_inf;

  always_ff @(posedge clk) begin
    s4_fraction <= rounded[22:0];
    s4_round_carry <= rounded[23];
    s4_carry <= carry;
    s4_leading <= s3_leading;
    s4_exponent <= s3_exponent;
    s4_zero <= s3_zero;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
  end

  // Pack, in the cycle of the write data register
  logic signed [9:0] exponent_shift;
  logic signed [9:0] exponent_rounded;
  logic              underflow;
  logic              overflow;

  always_comb begin
    exponent_shift = s4_carry ? 10'sd1 : -$signed({5'd0, s4_leading});
    exponent_rounded = $signed({2'b00, s4_exponent}) + exponent_shift + $signed({9'd0, s4_round_carry});

    // A sum below the smallest normal is exact, so flushing it needs no rounding
    underflow = ~s4_carry & ({3'd0, s4_leading} >= s4_exponent);
    overflow = exponent_rounded >= 10'sd255;

    if (s4_nan) begin
      sum = 32'h7FC0_0000;
    end else if (s4_inf) begin
      sum = {s4_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      sum = {s4_zero_sign, 31'd0};
    end else if (underflow) begin
      sum = {s4_sign, 31'd0};
    end else if (overflow) begin
      sum = {s4_sign, 8'hFF, 23'd0};
    end else begin
      sum = {s4_sign, exponent_rounded[7:0], s4_fraction};
    end
  end

endmodule

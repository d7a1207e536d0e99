// Single-precision fused multiply-add, four pipeline stages.
module fp32_fma (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam int WINDOW = 74;                  // addend MSB at bit 73, product bits 47..0
  localparam logic [22:0] ROW0_HIGH = 23'h2AAAAB; // -(4^0 + ... + 4^11) mod 2^23

  // STAGE 1 OPERAND DECODE
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_max_exp;
  logic        b_max_exp;
  logic        c_max_exp;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic        product_zero;
  logic        product_sign;
  logic        addend_sign;
  logic        subtract;
  logic        product_inf;
  logic        special_nan;
  logic        special_inf;
  logic        special_sign;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign c_zero = c[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hFF;
  assign b_max_exp = b[30:23] == 8'hFF;
  assign c_max_exp = c[30:23] == 8'hFF;
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);
  assign c_nan = c_max_exp & (c[22:0] != 23'd0);
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);
  assign c_inf = c_max_exp & (c[22:0] == 23'd0);

  // Subnormal operands read as zero. The multiplier takes the raw fractions
  // to keep the zero test off its path, and stage 2 drops a zero product.
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};
  assign product_zero = a_zero | b_zero;

  assign product_sign = a[31] ^ b[31];
  assign addend_sign = c[31];
  assign subtract = product_sign ^ addend_sign;

  // STAGE 1 SPECIAL OPERANDS
  assign product_inf = a_inf | b_inf;
  assign special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (b_inf & a_zero) | (product_inf & c_inf & subtract);
  assign special_inf = product_inf | c_inf;
  assign special_sign = product_inf ? product_sign : addend_sign;

  // STAGE 1 BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of b, summed modulo 2^49 with the sign extensions folded
  // into row 0. Bit 48 of the final pair tells whether its low halves wrap.
  logic [26:0] booth_bits;
  logic [12:0] booth_neg;
  logic [25:0] booth_pp [13];
  logic [48:0] pp_row [13];

  assign booth_bits = {2'b00, b_mant, 1'b0};

  for (genvar j = 0; j < 13; j++) begin : g_booth
    logic digit_one;
    logic digit_two;
    logic [25:0] multiple;

    assign booth_neg[j] = booth_bits[2*j+2];
    assign digit_one = booth_bits[2*j+1] ^ booth_bits[2*j];
    assign digit_two = (booth_bits[2*j+2] & ~booth_bits[2*j+1] & ~booth_bits[2*j]) | (~booth_bits[2*j+2] & booth_bits[2*j+1] & booth_bits[2*j]);
    assign multiple = ({26{digit_one}} & {2'b00, a_mant}) | ({26{digit_two}} & {1'b0, a_mant, 1'b0});
    assign booth_pp[j] = multiple ^ {26{booth_neg[j]}};
  end

  assign pp_row[0] = {ROW0_HIGH + {22'd0, ~booth_neg[0]}, booth_pp[0]};

  for (genvar j = 1; j < 12; j++) begin : g_rows
    assign pp_row[j] = 49'({~booth_neg[j], booth_pp[j], 1'b0, booth_neg[j-1]}) << (2*j - 2);
  end

  assign pp_row[12] = {1'b0, booth_pp[12][23:0], 1'b0, booth_neg[11], 22'd0};

  // STAGE 1 CARRY-SAVE TREE
  logic [48:0] level1 [9];
  logic [48:0] level2 [6];
  logic [48:0] level3 [4];
  logic [48:0] level4 [3];
  logic [48:0] tree_sum;
  logic [48:0] tree_carry;

  function automatic logic [48:0] csa_sum(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [48:0] csa_carry(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    logic [48:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    csa_carry = {majority[47:0], 1'b0};
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign level1[2*g] = csa_sum(pp_row[3*g], pp_row[3*g+1], pp_row[3*g+2]);
    assign level1[2*g+1] = csa_carry(pp_row[3*g], pp_row[3*g+1], pp_row[3*g+2]);
  end
  assign level1[8] = pp_row[12];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign tree_sum = csa_sum(level4[0], level4[1], level4[2]);
  assign tree_carry = csa_carry(level4[0], level4[1], level4[2]);

  // STAGE 1 ADDEND ALIGNMENT
  // The addend starts with its MSB at window bit 73 and moves right by the
  // exponent difference plus 27. Far above the product it stays at 73, where
  // the product is still below its round bit, and a zero product does the same.
  logic signed [10:0] shift_raw;
  logic               shift_low;
  logic               shift_high;
  logic [6:0]         shift_amount;
  logic signed [10:0] base_exp;
  logic [97:0]        addend_shifted;

  assign shift_raw = $signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]}) - $signed({3'd0, c[30:23]}) - 11'sd100;
  assign shift_low = product_zero | shift_raw[10];
  assign shift_high = shift_raw > 11'sd74;
  assign shift_amount = shift_low ? 7'd0 : (shift_high ? 7'd74 : shift_raw[6:0]);
  assign base_exp = shift_low ? ($signed({3'd0, c[30:23]}) - 11'sd27) : ($signed({3'd0, a[30:23]}) + $signed({3'd0, b[30:23]}) - 11'sd127);
  assign addend_shifted = {c_mant, 74'd0} >> shift_amount;

  // STAGE 1 REGISTERS
  logic [47:0]        s1_sum;
  logic [47:0]        s1_carry;
  logic               s1_wrap;
  logic               s1_product_zero;
  logic [WINDOW-1:0]  s1_addend;
  logic               s1_addend_sticky;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic signed [10:0] s1_base_exp;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_sum <= tree_sum[47:0];
      s1_carry <= tree_carry[47:0];
      s1_wrap <= tree_sum[48] ^ tree_carry[48];
      s1_product_zero <= product_zero;
      s1_addend <= addend_shifted[97:24];
      s1_addend_sticky <= addend_shifted[23:0] != 24'd0;
      s1_subtract <= subtract;
      s1_product_sign <= product_sign;
      s1_addend_sign <= addend_sign;
      s1_base_exp <= base_exp;
      s1_nan <= special_nan;
      s1_inf <= special_inf;
      s1_inf_sign <= special_sign;
    end
  end

  // STAGE 2 MERGE
  // A wrapped low pair carries 2^48 too much, taken back by ones from bit 48 up.
  logic [74:0] merge_x;
  logic [74:0] merge_y;
  logic [74:0] merge_z;
  logic [74:0] merge_majority;
  logic [74:0] merge_sum;
  logic [74:0] merge_carry;

  assign merge_x = s1_product_zero ? 75'd0 : {{27{s1_wrap}}, s1_sum};
  assign merge_y = s1_product_zero ? 75'd0 : {27'd0, s1_carry};
  assign merge_z = s1_subtract ? {1'b1, ~s1_addend} : {1'b0, s1_addend};
  assign merge_sum = merge_x ^ merge_y ^ merge_z;
  assign merge_majority = (merge_x & merge_y) | (merge_x & merge_z) | (merge_y & merge_z);
  assign merge_carry = {merge_majority[73:0], 1'b0};

  // STAGE 2 ADDERS
  // sum_plain is P + C, or P - C - 1 on subtraction; sum_next adds the one.
  // Bits of the addend below the window make the difference positive, and
  // then P + ~C with a sticky bit is the exact truncation.
  logic [74:0] sum_plain;
  logic [74:0] sum_next;
  logic        use_next;
  logic        use_complement;
  logic [WINDOW-1:0] sum_magnitude;
  logic        sum_sign;

  assign sum_plain = merge_sum + merge_carry;
  assign sum_next = merge_sum + {merge_carry[74:1], 1'b1};
  assign use_next = s1_subtract & ~s1_addend_sticky & ~sum_next[74];
  assign use_complement = s1_subtract & ~s1_addend_sticky & sum_next[74];

  always_comb begin
    if (use_next) begin
      sum_magnitude = sum_next[73:0];
    end else if (use_complement) begin
      sum_magnitude = ~sum_plain[73:0];
    end else begin
      sum_magnitude = sum_plain[73:0];
    end
  end

  assign sum_sign = use_complement ? s1_addend_sign : s1_product_sign;

  // STAGE 2 REGISTERS
  logic [WINDOW-1:0]  s2_magnitude;
  logic               s2_sticky;
  logic               s2_sign;
  logic               s2_zero_sign;
  logic signed [10:0] s2_base_exp;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_magnitude <= sum_magnitude;
      s2_sticky <= s1_addend_sticky;
      s2_sign <= sum_sign;
      s2_zero_sign <= s1_product_sign & ~s1_subtract;
      s2_base_exp <= s1_base_exp;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_inf_sign <= s1_inf_sign;
    end
  end

  // STAGE 3 LEADING ZERO COUNT
  // Binary tree over 128 bits, the magnitude left-aligned and zero-padded.
  logic [127:0] lzc_input;
  logic [63:0]  lzc_valid1;
  logic [63:0]  lzc_count1;
  logic [31:0]  lzc_valid2;
  logic [1:0]   lzc_count2 [32];
  logic [15:0]  lzc_valid3;
  logic [2:0]   lzc_count3 [16];
  logic [7:0]   lzc_valid4;
  logic [3:0]   lzc_count4 [8];
  logic [3:0]   lzc_valid5;
  logic [4:0]   lzc_count5 [4];
  logic [1:0]   lzc_valid6;
  logic [5:0]   lzc_count6 [2];
  logic         magnitude_nonzero;
  logic [6:0]   leading_zeros;

  assign lzc_input = {s2_magnitude, 54'd0};

  for (genvar i = 0; i < 64; i++) begin : g_lzc1
    assign lzc_valid1[i] = lzc_input[2*i+1] | lzc_input[2*i];
    assign lzc_count1[i] = ~lzc_input[2*i+1];
  end

  for (genvar i = 0; i < 32; i++) begin : g_lzc2
    assign lzc_valid2[i] = lzc_valid1[2*i+1] | lzc_valid1[2*i];
    assign lzc_count2[i] = lzc_valid1[2*i+1] ? {1'b0, lzc_count1[2*i+1]} : {1'b1, lzc_count1[2*i]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_lzc3
    assign lzc_valid3[i] = lzc_valid2[2*i+1] | lzc_valid2[2*i];
    assign lzc_count3[i] = lzc_valid2[2*i+1] ? {1'b0, lzc_count2[2*i+1]} : {1'b1, lzc_count2[2*i]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_lzc4
    assign lzc_valid4[i] = lzc_valid3[2*i+1] | lzc_valid3[2*i];
    assign lzc_count4[i] = lzc_valid3[2*i+1] ? {1'b0, lzc_count3[2*i+1]} : {1'b1, lzc_count3[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_lzc5
    assign lzc_valid5[i] = lzc_valid4[2*i+1] | lzc_valid4[2*i];
    assign lzc_count5[i] = lzc_valid4[2*i+1] ? {1'b0, lzc_count4[2*i+1]} : {1'b1, lzc_count4[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_lzc6
    assign lzc_valid6[i] = lzc_valid5[2*i+1] | lzc_valid5[2*i];
    assign lzc_count6[i] = lzc_valid5[2*i+1] ? {1'b0, lzc_count5[2*i+1]} : {1'b1, lzc_count5[2*i]};
  end

  assign magnitude_nonzero = lzc_valid6[1] | lzc_valid6[0];
  assign leading_zeros = lzc_valid6[1] ? {1'b0, lzc_count6[1]} : {1'b1, lzc_count6[0]};

  // STAGE 3 NORMALIZE
  logic [WINDOW-1:0]  normalized;
  logic signed [10:0] result_exp;
  logic               round_sticky;

  assign normalized = s2_magnitude << leading_zeros;
  assign result_exp = s2_base_exp + 11'sd27 - $signed({4'd0, leading_zeros});
  assign round_sticky = (normalized[48:0] != 49'd0) | s2_sticky;

  // STAGE 3 REGISTERS
  logic [24:0]        s3_mantissa;               // 24 result bits and the round bit
  logic               s3_sticky;
  logic signed [10:0] s3_exp;
  logic               s3_exact_zero;
  logic               s3_sign;
  logic               s3_zero_sign;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_mantissa <= normalized[73:49];
      s3_sticky <= round_sticky;
      s3_exp <= result_exp;
      s3_exact_zero <= ~magnitude_nonzero & ~s2_sticky;
      s3_sign <= s2_sign;
      s3_zero_sign <= s2_zero_sign;
      s3_nan <= s2_nan;
      s3_inf <= s2_inf;
      s3_inf_sign <= s2_inf_sign;
    end
  end

  // STAGE 4 ROUND AND PACK
  // Flushing looks at the exponent before rounding, so a value that would
  // round up to 2^-126 still becomes zero.
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] final_exp;
  logic               flush;
  logic               overflow;
  logic [31:0]        packed_result;

  assign round_up = s3_mantissa[0] & (s3_sticky | s3_mantissa[1]);
  assign rounded = {1'b0, s3_mantissa[24:1]} + {24'd0, round_up};
  assign final_exp = s3_exp + $signed({10'd0, rounded[24]});
  assign flush = s3_exp < 11'sd1;
  assign overflow = final_exp > 11'sd254;

  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_exact_zero) begin
      packed_result = {s3_zero_sign, 31'd0};
    end else if (flush) begin
      packed_result = {s3_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s3_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  // STAGE 4 REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      result <= packed_result;
    end
  end

endmodule

// Iterative single-precision divide and square root, radix-2 restoring recurrence.
module fp32_divsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        op_sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [4:0] LAST_STEP = 5'd25;    // 24 result bits and the round bit

  // OPERAND DECODE
  logic        a_zero;
  logic        b_zero;
  logic        a_max_exp;
  logic        b_max_exp;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic        a_below_b;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hFF;
  assign b_max_exp = b[30:23] == 8'hFF;
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);

  // Subnormal operands read as zero
  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign a_below_b = a_mant < b_mant;

  // SPECIAL OPERANDS
  logic start_nan;
  logic start_inf;
  logic start_zero;
  logic start_sign;

  always_comb begin
    if (op_sqrt) begin
      start_nan = a_nan | (a[31] & ~a_zero);
      start_inf = a_inf & ~a[31];
      start_zero = a_zero;
      start_sign = a[31];
    end else begin
      start_nan = a_nan | b_nan | (a_inf & b_inf) | (a_zero & b_zero);
      start_inf = a_inf | b_zero;
      start_zero = a_zero | b_inf;
      start_sign = a[31] ^ b[31];
    end
  end

  // EXPONENT AND INITIAL REMAINDER
  // A dividend mantissa below the divisor's is doubled, so the quotient lies
  // in [1, 2). An even biased exponent doubles the radicand for the same reason.
  logic signed [10:0] start_exp;
  logic [25:0]        start_remainder;
  logic [24:0]        start_radicand;

  always_comb begin
    if (op_sqrt) begin
      start_exp = $signed({2'd0, 9'({1'b0, a[30:23]} + 9'd127) >> 1});
    end else begin
      start_exp = $signed({3'd0, a[30:23]}) - $signed({3'd0, b[30:23]}) + 11'sd127 - $signed({10'd0, a_below_b});
    end
  end

  assign start_remainder = op_sqrt ? 26'd0 : (a_below_b ? {1'b0, a_mant, 1'b0} : {2'b00, a_mant});
  assign start_radicand = a[23] ? {1'b0, a_mant} : {a_mant, 1'b0};

  // CONTROL
  logic [4:0] step;
  logic       accept;
  logic       finish;

  assign accept = start & ~busy;
  assign finish = busy & (step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        step <= 5'd0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  // RECURRENCE
  // Division subtracts the divisor from the remainder, then doubles it.
  // The square root brings down two radicand bits and subtracts 4q + 1.
  logic               is_sqrt;
  logic               result_sign;
  logic signed [10:0] result_exp;
  logic               special_nan;
  logic               special_inf;
  logic               special_zero;
  logic [25:0]        remainder;
  logic [23:0]        divisor;
  logic [24:0]        quotient;
  logic [24:0]        radicand;

  logic [27:0] partial;
  logic [27:0] subtrahend;
  logic [28:0] difference;
  logic        quotient_bit;
  logic [27:0] kept;
  logic [25:0] next_remainder;

  assign partial = is_sqrt ? {remainder, radicand[24:23]} : {2'b00, remainder};
  assign subtrahend = is_sqrt ? {1'b0, quotient, 2'b01} : {4'd0, divisor};
  assign difference = {1'b0, partial} - {1'b0, subtrahend};
  assign quotient_bit = ~difference[28];
  assign kept = quotient_bit ? difference[27:0] : partial;
  assign next_remainder = is_sqrt ? kept[25:0] : {kept[24:0], 1'b0};

  always_ff @(posedge clk) begin
    if (accept) begin
      is_sqrt <= op_sqrt;
      result_sign <= start_sign;
      result_exp <= start_exp;
      special_nan <= start_nan;
      special_inf <= start_inf;
      special_zero <= start_zero;
      remainder <= start_remainder;
      divisor <= b_mant;
      quotient <= 25'd0;
      radicand <= start_radicand;
    end else if (busy & ~finish) begin
      remainder <= next_remainder;
      quotient <= {quotient[23:0], quotient_bit};
      radicand <= {radicand[22:0], 2'b00};
    end
  end

  // ROUND AND PACK
  // Only a quotient can leave the normal range. It is flushed on the
  // exponent before rounding.
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] final_exp;
  logic               flush;
  logic               overflow;
  logic [31:0]        packed_result;

  assign round_up = quotient[0] & ((remainder != 26'd0) | quotient[1]);
  assign rounded = {1'b0, quotient[24:1]} + {24'd0, round_up};
  assign final_exp = result_exp + $signed({10'd0, rounded[24]});
  assign flush = result_exp < 11'sd1;
  assign overflow = final_exp > 11'sd254;

  always_comb begin
    if (special_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (special_inf) begin
      packed_result = {result_sign, 8'hFF, 23'd0};
    end else if (special_zero | flush) begin
      packed_result = {result_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {result_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {result_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result <= packed_result;
    end
  end

endmodule

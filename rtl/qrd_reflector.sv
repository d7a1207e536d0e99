// Reflector unit: pivot column in, norm, beta, tau and the v broadcast out.
module qrd_reflector (
  input  logic        clk,
  input  logic        reset,

  // PROBLEM
  input  logic        clear,
  input  logic [7:0]  rows,
  input  logic [6:0]  step,

  // COMMAND
  input  logic        cmd_dot,
  input  logic        cmd_update,
  input  logic [6:0]  cmd_slot,
  input  logic        cmd_row_op,
  input  logic [6:0]  cmd_row,
  input  logic        cmd_read,
  input  logic        cmd_vector_start,

  // STREAM CONTROL
  input  logic        reflect_start,
  input  logic        reflect_update,
  input  logic [6:0]  reflect_first_row,
  input  logic [31:0] reflect_scale,

  // GATHER
  input  logic        gather_valid,
  input  logic [5:0]  gather_word,
  input  logic [63:0] gather_data,

  // BROADCAST
  output logic [31:0] v_out,
  output logic [31:0] tau,
  output logic        v_ready,
  output logic        tau_ready,

  // STEP VALUES
  output logic        step_write,
  output logic [6:0]  step_index,
  output logic [31:0] step_beta,
  output logic [31:0] step_tau,

  output logic        first_element,
  output logic        overflow
);

  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] ONE      = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_STREAM     = 3'd1;
  localparam logic [2:0] STATE_SUM        = 3'd2;
  localparam logic [2:0] STATE_ROOT       = 3'd3;
  localparam logic [2:0] STATE_SUBTRACT   = 3'd4;
  localparam logic [2:0] STATE_RECIPROCAL = 3'd5;
  localparam logic [2:0] STATE_TAU        = 3'd6;

  logic [2:0]  state;
  logic        update_mode;
  logic [6:0]  first_row;
  logic [7:0]  summed_rows;
  logic        nonzero;
  logic [31:0] alpha;
  logic [31:0] beta;
  logic [31:0] scale;
  logic [31:0] beta_minus_alpha;
  logic [31:0] reciprocal;
  logic        broadcast_zero;
  logic        next_zero;

  assign summed_rows = rows - {1'b0, first_row};

  // INPUT REGISTER
  logic        input_valid;
  logic [5:0]  input_word;
  logic [63:0] input_data;
  logic        high_pending;
  logic        seen_first;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      input_valid  <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      input_valid  <= gather_valid && state == STATE_STREAM;
      high_pending <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      input_word <= gather_word;
      input_data <= gather_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || reflect_start)
      seen_first <= 1'b0;
    else if (input_valid)
      seen_first <= 1'b1;
  end

  assign first_element = input_valid && !seen_first;

  always_ff @(posedge clk) begin
    if (reflect_start)
      scale <= reflect_scale;
  end

  // ELEMENT SEQUENCE
  logic        element_valid;
  logic [6:0]  element_row;
  logic [31:0] element_value;
  logic [31:0] v_history [2];

  always_comb begin
    element_valid = 1'b0;
    element_row   = {input_word, 1'b0};
    element_value = input_data[31:0];
    if (input_valid) begin
      element_valid = 1'b1;
    end else if (high_pending) begin
      element_valid = 1'b1;
      element_row   = {input_word, 1'b1};
      element_value = input_data[63:32];
    end
  end

  // The update FMA sees each v element two cycles after it went to the lanes
  always_ff @(posedge clk) begin
    v_history[0] <= v_out;
    v_history[1] <= v_history[0];
  end

  // UPDATE FMA
  logic [31:0] update_a;
  logic [31:0] update_b;
  logic [31:0] update_c;
  logic [31:0] update_result;
  logic        element_used;
  logic [3:0]  update_valid;
  logic [1:0]  update_kind [4];
  logic [6:0]  update_row [4];

  localparam logic [1:0] UPDATE_ELEMENT    = 2'd0;
  localparam logic [1:0] UPDATE_VECTOR     = 2'd1;
  localparam logic [1:0] UPDATE_DIFFERENCE = 2'd2;
  localparam logic [1:0] UPDATE_SUM        = 2'd3;

  assign element_used = element_valid && element_row >= first_row && {1'b0, element_row} < rows;

  // V COMPUTE
  logic [7:0]  vector_cycle;
  logic        vector_active;
  logic [6:0]  vector_row;
  logic [7:0]  vector_offset;
  logic        vector_read;
  logic        vector_issue;
  logic [6:0]  vector_issue_row;
  logic [63:0] store_read_data;
  logic        subtract_first;
  logic        subtract_second;
  logic [31:0] root_beta;

  assign vector_offset = vector_cycle - 8'd2;
  assign vector_row    = step + vector_offset[6:0];
  assign vector_read   = vector_active && vector_cycle >= 8'd3 && vector_offset < rows - {1'b0, step} && (!vector_row[0] || vector_offset == 8'd1);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      vector_active <= 1'b0;
      vector_cycle  <= '0;
      vector_issue  <= 1'b0;
    end else begin
      if (cmd_vector_start) begin
        vector_active <= !next_zero;
        vector_cycle  <= '0;
      end else if (vector_active) begin
        vector_cycle <= vector_cycle + 8'd1;
        if (vector_cycle > 8'd2 && vector_offset >= rows - {1'b0, step})
          vector_active <= 1'b0;
      end
      vector_issue <= vector_active && vector_cycle >= 8'd3 && vector_offset < rows - {1'b0, step};
    end
  end

  always_ff @(posedge clk) begin
    vector_issue_row <= vector_row;
  end

  always_comb begin
    update_a = NEG_ZERO;
    update_b = POS_ZERO;
    update_c = element_value;
    if (vector_issue) begin
      update_a = vector_issue_row[0] ? store_read_data[63:32] : store_read_data[31:0];
      update_b = reciprocal;
      update_c = NEG_ZERO;
    end else if (subtract_first) begin
      update_a = root_beta;
      update_b = MINUS_ONE;
      update_c = alpha;
    end else if (subtract_second) begin
      update_a = alpha;
      update_b = MINUS_ONE;
      update_c = beta;
    end else if (update_mode) begin
      update_a = {~scale[31], scale[30:0]};
      update_b = v_history[1];
      update_c = element_value;
    end
  end

  // Both FMAs take their operands straight from flops, because their first stage is deep
  logic [31:0] update_operand_a;
  logic [31:0] update_operand_b;
  logic [31:0] update_operand_c;
  logic        update_operand_valid;
  logic [1:0]  update_operand_kind;
  logic [6:0]  update_operand_row;

  always_ff @(posedge clk) begin
    if (reset || clear)
      update_operand_valid <= 1'b0;
    else
      update_operand_valid <= vector_issue || subtract_first || subtract_second || element_used;
  end

  always_ff @(posedge clk) begin
    update_operand_a <= update_a;
    update_operand_b <= update_b;
    update_operand_c <= update_c;
    if (vector_issue)
      update_operand_kind <= UPDATE_VECTOR;
    else if (subtract_first)
      update_operand_kind <= UPDATE_DIFFERENCE;
    else if (subtract_second)
      update_operand_kind <= UPDATE_SUM;
    else
      update_operand_kind <= UPDATE_ELEMENT;
    update_operand_row <= vector_issue ? vector_issue_row : element_row;
  end

  fp32_fma u_update_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (update_operand_a),
    .b      (update_operand_b),
    .c      (update_operand_c),
    .result (update_result)
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[2:0], update_operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_kind[0] <= update_operand_kind;
    update_row[0]  <= update_operand_row;
    for (int d = 1; d < 4; d++) begin
      update_kind[d] <= update_kind[d-1];
      update_row[d]  <= update_row[d-1];
    end
  end

  logic       x_valid;
  logic [6:0] x_row;
  logic [31:0] x_value;

  assign x_valid = update_valid[3] && update_kind[3] == UPDATE_ELEMENT;
  assign x_row   = update_row[3];
  assign x_value = update_result;

  // SQUARE-ACCUMULATE FMA
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] square_c;
  logic [31:0] square_result;
  logic [3:0]  square_valid;
  logic [1:0]  square_kind [4];
  logic [1:0]  square_part [4];
  logic [3:0]  square_last;
  logic [31:0] partial [4];
  logic [31:0] live_partial [4];
  logic [31:0] pair_low_sum;
  logic [31:0] pair_high_sum;
  logic [6:0]  x_offset;
  logic        pair_low_issue;
  logic        pair_high_issue;
  logic        final_issue;

  localparam logic [1:0] SQUARE_CHAIN = 2'd0;
  localparam logic [1:0] SQUARE_LOW   = 2'd1;
  localparam logic [1:0] SQUARE_HIGH  = 2'd2;
  localparam logic [1:0] SQUARE_FINAL = 2'd3;

  assign x_offset = x_row - first_row;

  always_comb begin
    for (int q = 0; q < 4; q++)
      live_partial[q] = summed_rows > 8'(q) ? partial[q] : POS_ZERO;
  end

  logic        square_feedback;
  logic [31:0] square_operand_a;
  logic [31:0] square_operand_b;
  logic [31:0] square_operand_c;
  logic [31:0] square_operand_feedback;
  logic        square_operand_valid;
  logic        square_operand_last;
  logic [1:0]  square_operand_kind;
  logic [1:0]  square_operand_part;

  always_comb begin
    square_a        = x_value;
    square_b        = x_value;
    square_c        = POS_ZERO;
    square_feedback = x_offset >= 7'd4;
    if (pair_low_issue) begin
      square_a = live_partial[0];
      square_b = ONE;
      square_c = live_partial[1];
    end else if (pair_high_issue) begin
      square_a = live_partial[2];
      square_b = ONE;
      square_c = live_partial[3];
    end else if (final_issue) begin
      square_a = pair_low_sum;
      square_b = ONE;
      square_c = pair_high_sum;
    end
    if (pair_low_issue || pair_high_issue || final_issue)
      square_feedback = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      square_operand_valid <= 1'b0;
      square_operand_last  <= 1'b0;
    end else begin
      square_operand_valid <= x_valid || pair_low_issue || pair_high_issue || final_issue;
      square_operand_last  <= x_valid && {1'b0, x_row} == rows - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    square_operand_a        <= square_a;
    square_operand_b        <= square_b;
    square_operand_c        <= square_c;
    square_operand_feedback <= {32{square_feedback}};
    square_operand_part     <= x_offset[1:0];
    if (pair_low_issue)
      square_operand_kind <= SQUARE_LOW;
    else if (pair_high_issue)
      square_operand_kind <= SQUARE_HIGH;
    else if (final_issue)
      square_operand_kind <= SQUARE_FINAL;
    else
      square_operand_kind <= SQUARE_CHAIN;
  end

  fp32_fma u_square_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (square_operand_a),
    .b      (square_operand_b),
    .c      ((square_result & square_operand_feedback) | (square_operand_c & ~square_operand_feedback)),
    .result (square_result)
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      square_valid <= '0;
      square_last  <= '0;
    end else begin
      square_valid <= {square_valid[2:0], square_operand_valid};
      square_last  <= {square_last[2:0], square_operand_last};
    end
  end

  always_ff @(posedge clk) begin
    square_kind[0] <= square_operand_kind;
    square_part[0] <= square_operand_part;
    for (int d = 1; d < 4; d++) begin
      square_kind[d] <= square_kind[d-1];
      square_part[d] <= square_part[d-1];
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid[3]) begin
      case (square_kind[3])
        SQUARE_CHAIN: partial[square_part[3]] <= square_result;
        SQUARE_LOW:   pair_low_sum <= square_result;
        SQUARE_HIGH:  pair_high_sum <= square_result;
        default: begin
        end
      endcase
    end
  end

  // Combine after the last chain result, then the final add once both pairs have settled
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pair_low_issue  <= 1'b0;
      pair_high_issue <= 1'b0;
      final_issue     <= 1'b0;
    end else begin
      pair_low_issue  <= square_valid[3] && square_kind[3] == SQUARE_CHAIN && square_last[3];
      pair_high_issue <= pair_low_issue;
      final_issue     <= square_valid[3] && square_kind[3] == SQUARE_HIGH;
    end
  end

  // V STORE
  logic        store_read;
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_write_data;
  logic        broadcast_read;
  logic [6:0]  broadcast_address;
  logic        stage_write;
  logic [6:0]  stage_address;
  logic [63:0] stage_data;
  logic        vector_write;
  logic [6:0]  vector_address;
  logic [63:0] vector_data;
  logic [31:0] x_low;

  assign broadcast_read = cmd_row_op && cmd_read && (cmd_update || (cmd_dot && cmd_slot != 7'd0)) && !broadcast_zero;
  assign broadcast_address = {1'b0, cmd_row[6:1]};

  // Pivot rows are staged a cycle late, so the write falls between the broadcast reads. An even last row
  // waits one more cycle, as if its odd partner had arrived, to keep the same parity.
  logic       stage_pad;
  logic [5:0] stage_pad_word;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      stage_write <= 1'b0;
      stage_pad   <= 1'b0;
    end else begin
      stage_write <= (x_valid && x_row[0]) || stage_pad;
      stage_pad   <= x_valid && !x_row[0] && {1'b0, x_row} == rows - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid && !x_row[0])
      x_low <= x_value;
    stage_pad_word <= x_row[6:1];
    stage_address  <= {1'b1, stage_pad ? stage_pad_word : x_row[6:1]};
    stage_data     <= stage_pad ? {POS_ZERO, x_low} : {x_value, x_low};
  end

  always_comb begin
    store_write      = stage_write || vector_write;
    store_read       = broadcast_read || vector_read;
    store_address    = broadcast_address;
    store_write_data = stage_data;
    if (stage_write) begin
      store_address = stage_address;
    end else if (vector_write) begin
      store_address    = vector_address;
      store_write_data = vector_data;
    end else if (vector_read) begin
      store_address = {1'b1, vector_row[6:1]};
    end
  end

  sram_sp_128x64 u_vstore (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (store_read),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // BROADCAST
  logic        late_dot;
  logic        late_update;
  logic        late_row_op;
  logic [6:0]  late_row;
  logic [6:0]  late_step;
  logic [6:0]  late_slot;
  logic        v_from_compute;
  logic [6:0]  v_row;
  logic [31:0] v_low;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      late_row_op <= 1'b0;
    end else begin
      late_row_op <= cmd_row_op;
    end
    late_dot    <= cmd_dot;
    late_update <= cmd_update;
    late_row    <= cmd_row;
    late_step   <= step;
    late_slot   <= cmd_slot;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      v_out          <= POS_ZERO;
      v_from_compute <= 1'b0;
    end else begin
      v_from_compute <= 1'b0;
      // The step goes with its command, because the sequencer can move to the next step in
      // the cycle after the last U command
      if (late_row_op && (late_dot || late_update)) begin
        if (late_row == late_step)
          v_out <= ONE;
        else if (broadcast_zero)
          v_out <= POS_ZERO;
        else if (late_dot && late_slot == 7'd0)
          v_out <= update_result;
        else
          v_out <= late_row[0] ? store_read_data[63:32] : store_read_data[31:0];
        v_from_compute <= late_dot && late_slot == 7'd0 && !broadcast_zero;
      end
    end
    v_row <= late_row;
  end

  // The first slot's v goes to the store as it is broadcast
  always_ff @(posedge clk) begin
    if (v_from_compute && !v_row[0])
      v_low <= v_out;
  end

  // A cycle's delay puts these writes between the reads of pivot rows for the next v elements
  always_ff @(posedge clk) begin
    if (reset || clear)
      vector_write <= 1'b0;
    else
      vector_write <= v_from_compute && (v_row[0] || {1'b0, v_row} == rows - 8'd1);
    vector_address <= {1'b0, v_row[6:1]};
    vector_data    <= v_row[0] ? {v_out, v_low} : {POS_ZERO, v_out};
  end

  // REFLECTOR STATE
  logic        divide_start;
  logic        divide_sqrt;
  logic [31:0] divide_a;
  logic [31:0] divide_b;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] divide_result;
  logic        root_start;
  logic        reciprocal_start;
  logic        tau_start;
  logic        sum_done;
  logic        difference_done;
  logic [2:0]  subtract_count;

  assign sum_done         = square_valid[3] && square_kind[3] == SQUARE_FINAL;
  assign difference_done  = update_valid[3] && update_kind[3] == UPDATE_DIFFERENCE;
  assign root_start       = state == STATE_SUM && sum_done && nonzero;
  assign reciprocal_start = state == STATE_SUBTRACT && difference_done;
  assign tau_start        = state == STATE_RECIPROCAL && divide_done;

  // The divider's operands are registered, because its first step decodes them
  always_ff @(posedge clk) begin
    if (reset || clear)
      divide_start <= 1'b0;
    else
      divide_start <= root_start || reciprocal_start || tau_start;
    divide_sqrt <= root_start;
    divide_a    <= root_start ? square_result : (reciprocal_start ? ONE : beta_minus_alpha);
    divide_b    <= reciprocal_start ? update_result : beta;
  end

  fp32_divsqrt u_divsqrt (
    .clk     (clk),
    .reset   (reset),
    .start   (divide_start),
    .op_sqrt (divide_sqrt),
    .a       (divide_a),
    .b       (divide_b),
    .busy    (divide_busy),
    .done    (divide_done),
    .result  (divide_result)
  );

  // A NaN root stays the canonical NaN, any other root takes the sign opposite to alpha
  assign root_beta       = (&divide_result[30:23] && |divide_result[22:0]) ? divide_result : {~alpha[31], divide_result[30:0]};
  assign subtract_first  = state == STATE_ROOT && divide_done;
  assign subtract_second = state == STATE_SUBTRACT && subtract_count == 3'd0;

  always_ff @(posedge clk) begin
    if (update_valid[3] && update_kind[3] == UPDATE_SUM)
      beta_minus_alpha <= update_result;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      state          <= STATE_IDLE;
      update_mode    <= 1'b0;
      first_row      <= '0;
      nonzero        <= 1'b0;
      v_ready        <= 1'b0;
      tau_ready      <= 1'b0;
      broadcast_zero <= 1'b0;
      next_zero      <= 1'b0;
      step_write     <= 1'b0;
      subtract_count <= '0;
      overflow       <= 1'b0;
    end else begin
      step_write <= 1'b0;

      if (cmd_vector_start) begin
        v_ready        <= 1'b0;
        broadcast_zero <= next_zero;
      end

      if (reflect_start) begin
        state       <= STATE_STREAM;
        update_mode <= reflect_update;
        first_row   <= reflect_first_row;
        nonzero     <= 1'b0;
        tau_ready   <= 1'b0;
      end

      if (x_valid && x_row > first_row && x_value[30:0] != 31'd0)
        nonzero <= 1'b1;
      if (x_valid && x_row == first_row)
        alpha <= x_value;

      // Non-finite results of s, the root, both differences, r, tau and v
      if (sum_done && &square_result[30:23])
        overflow <= 1'b1;
      if (divide_done && &divide_result[30:23])
        overflow <= 1'b1;
      if (update_valid[3] && update_kind[3] != UPDATE_ELEMENT && &update_result[30:23])
        overflow <= 1'b1;

      case (state)
        STATE_STREAM: begin
          if (pair_low_issue)
            state <= STATE_SUM;
        end

        STATE_SUM: begin
          if (sum_done) begin
            if (nonzero) begin
              state <= STATE_ROOT;
            end else begin
              state      <= STATE_IDLE;
              beta       <= alpha;
              tau        <= POS_ZERO;
              next_zero  <= 1'b1;
              v_ready    <= 1'b1;
              tau_ready  <= 1'b1;
              step_write <= 1'b1;
              step_index <= first_row;
              step_beta  <= alpha;
              step_tau   <= POS_ZERO;
            end
          end
        end

        STATE_ROOT: begin
          if (divide_done) begin
            beta           <= root_beta;
            state          <= STATE_SUBTRACT;
            subtract_count <= '0;
          end
        end

        STATE_SUBTRACT: begin
          subtract_count <= subtract_count + 3'd1;
          if (difference_done)
            state <= STATE_RECIPROCAL;
        end

        STATE_RECIPROCAL: begin
          if (divide_done) begin
            reciprocal <= divide_result;
            next_zero  <= 1'b0;
            v_ready    <= 1'b1;
            state      <= STATE_TAU;
          end
        end

        STATE_TAU: begin
          if (divide_done) begin
            tau        <= divide_result;
            tau_ready  <= 1'b1;
            state      <= STATE_IDLE;
            step_write <= 1'b1;
            step_index <= first_row;
            step_beta  <= beta;
            step_tau   <= divide_result;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule

// One lane: its panel macros, one FMA and the per-column registers.
module qrd_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic                  clk,
  input  logic                  reset,

  // PROBLEM
  input  logic                  enable,
  input  logic                  clear,
  input  logic [7:0]            rows,
  input  logic [6:0]            columns,
  input  logic [6:0]            pivoted,
  input  logic [6:0]            step,
  input  logic [64/LANES-1:0]   chosen,
  input  logic [64/LANES-1:0]   flagged,

  // COMMAND
  input  logic                  cmd_dot,
  input  logic                  cmd_update,
  input  logic                  cmd_recompute,
  input  logic                  cmd_stream,
  input  logic                  cmd_send,
  input  logic                  cmd_slot_start,
  input  logic                  cmd_first_slot,
  input  logic [6:0]            cmd_slot,
  input  logic                  cmd_row_op,
  input  logic [6:0]            cmd_row,
  input  logic                  cmd_read,
  input  logic                  cmd_chain_start,
  input  logic [1:0]            cmd_part,
  input  logic                  cmd_row_valid,
  input  logic                  cmd_final,
  input  logic                  cmd_scale,
  input  logic                  cmd_reflect,
  input  logic                  cmd_pair_low,
  input  logic                  cmd_pair_high,
  input  logic                  cmd_pivot_first,
  input  logic [5:0]            cmd_pivot_column,

  // BROADCAST OPERANDS
  input  logic [31:0]           v,
  input  logic [31:0]           tau,

  // LOAD
  input  logic                  load_valid,
  input  logic [6:0]            load_row,
  input  logic [5:0]            load_column,
  input  logic [31:0]           load_word,

  // UNLOAD
  input  logic                  unload_read,
  input  logic [5:0]            unload_column,
  input  logic [6:0]            unload_word,

  // GATHER
  output logic                  gather_valid,
  output logic [5:0]            gather_word,
  output logic [63:0]           gather_data,

  // NORM RESULTS
  output logic                  norm_valid,
  output logic [5:0]            norm_column,
  output logic [31:0]           norm_value,
  output logic [31:0]           norm_scale,

  output logic                  overflow
);

  localparam int COLUMNS    = 64 / LANES;
  localparam int BANKS      = 16 / LANES;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int LOCAL_BITS = 6 - LANE_BITS;
  localparam int BANK_BITS  = LOCAL_BITS - 2;

  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] ONE      = 32'h3F80_0000;

  // Operation kinds in the issue pipeline
  localparam logic [3:0] KIND_NONE      = 4'd0;
  localparam logic [3:0] KIND_DOT       = 4'd1;
  localparam logic [3:0] KIND_SQUARE    = 4'd2;
  localparam logic [3:0] KIND_UPDATE    = 4'd3;
  localparam logic [3:0] KIND_FORWARD   = 4'd4;
  localparam logic [3:0] KIND_PAIR_LOW  = 4'd5;
  localparam logic [3:0] KIND_PAIR_HIGH = 4'd6;
  localparam logic [3:0] KIND_FINAL     = 4'd7;
  localparam logic [3:0] KIND_SCALE     = 4'd8;
  localparam logic [3:0] KIND_REFLECT   = 4'd9;
  localparam logic [3:0] KIND_SEND      = 4'd10;
  localparam logic [3:0] KIND_NORM      = 4'd11;

  // INPUT REGISTERS
  logic                  stage0_enable;
  logic                  stage0_dot;
  logic                  stage0_update;
  logic                  stage0_recompute;
  logic                  stage0_stream;
  logic                  stage0_send;
  logic                  stage0_slot_start;
  logic                  stage0_first_slot;
  logic [6:0]            stage0_slot;
  logic                  stage0_row_op;
  logic [6:0]            stage0_row;
  logic                  stage0_read;
  logic                  stage0_chain_start;
  logic [1:0]            stage0_part;
  logic                  stage0_row_valid;
  logic                  stage0_final;
  logic                  stage0_scale;
  logic                  stage0_reflect;
  logic                  stage0_pair_low;
  logic                  stage0_pair_high;
  logic                  stage0_pivot_first;
  logic [5:0]            stage0_pivot_column;
  logic                  stage0_clear;
  logic [7:0]            problem_rows;
  logic [6:0]            problem_columns;
  logic [6:0]            problem_pivoted;
  logic [6:0]            problem_step;
  logic [COLUMNS-1:0]    chosen_mask;
  logic [COLUMNS-1:0]    flagged_mask;
  logic [31:0]           v_operand;
  logic [31:0]           tau_operand;
  logic                  load_stage_valid;
  logic [6:0]            load_stage_row;
  logic [LOCAL_BITS-1:0] load_stage_local;
  logic [31:0]           load_stage_word;
  logic                  unload_stage_valid;
  logic [LOCAL_BITS-1:0] unload_stage_local;
  logic [5:0]            unload_stage_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_enable      <= 1'b0;
      stage0_dot         <= 1'b0;
      stage0_update      <= 1'b0;
      stage0_recompute   <= 1'b0;
      stage0_stream      <= 1'b0;
      stage0_send        <= 1'b0;
      stage0_slot_start  <= 1'b0;
      stage0_first_slot  <= 1'b0;
      stage0_row_op      <= 1'b0;
      stage0_final       <= 1'b0;
      stage0_scale       <= 1'b0;
      stage0_reflect     <= 1'b0;
      stage0_pair_low    <= 1'b0;
      stage0_pair_high   <= 1'b0;
      stage0_pivot_first <= 1'b0;
      stage0_clear       <= 1'b0;
      load_stage_valid   <= 1'b0;
      unload_stage_valid <= 1'b0;
    end else begin
      stage0_enable      <= enable;
      stage0_dot         <= cmd_dot;
      stage0_update      <= cmd_update;
      stage0_recompute   <= cmd_recompute;
      stage0_stream      <= cmd_stream;
      stage0_send        <= cmd_send;
      stage0_slot_start  <= cmd_slot_start;
      stage0_first_slot  <= cmd_first_slot;
      stage0_row_op      <= cmd_row_op;
      stage0_final       <= cmd_final;
      stage0_scale       <= cmd_scale;
      stage0_reflect     <= cmd_reflect;
      stage0_pair_low    <= cmd_pair_low;
      stage0_pair_high   <= cmd_pair_high;
      stage0_pivot_first <= cmd_pivot_first;
      stage0_clear       <= clear;
      load_stage_valid   <= load_valid;
      unload_stage_valid <= unload_read && unload_column[LANE_BITS-1:0] == LANE_BITS'(LANE);
    end
  end

  always_ff @(posedge clk) begin
    stage0_slot         <= cmd_slot;
    stage0_row          <= cmd_row;
    stage0_read         <= cmd_read;
    stage0_chain_start  <= cmd_chain_start;
    stage0_part         <= cmd_part;
    stage0_row_valid    <= cmd_row_valid;
    stage0_pivot_column <= cmd_pivot_column;
    problem_rows        <= rows;
    problem_columns     <= columns;
    problem_pivoted     <= pivoted;
    problem_step        <= step;
    chosen_mask         <= chosen;
    flagged_mask        <= flagged;
    v_operand           <= v;
    tau_operand         <= tau;
    load_stage_row      <= load_row;
    load_stage_local    <= load_column[5:LANE_BITS];
    load_stage_word     <= load_word;
    unload_stage_local  <= unload_column[5:LANE_BITS];
    unload_stage_word   <= unload_word[5:0];
  end

  // COLUMN MASKS
  logic [COLUMNS-1:0] exists_mask;
  logic [COLUMNS-1:0] pivoted_mask;

  always_comb begin
    for (int lc = 0; lc < COLUMNS; lc++) begin
      exists_mask[lc]  = 7'(lc * LANES + LANE) < problem_columns;
      pivoted_mask[lc] = 7'(lc * LANES + LANE) < problem_pivoted;
    end
  end

  // SLOT COLUMN
  logic [COLUMNS-1:0]    todo;
  logic [COLUMNS-1:0]    base_mask;
  logic [COLUMNS-1:0]    source_mask;
  logic                  pivot_owner;
  logic [LOCAL_BITS-1:0] pivot_local;
  logic                  take_pivot;
  logic                  pick_valid;
  logic [LOCAL_BITS-1:0] pick;
  logic [COLUMNS-1:0]    todo_next;
  logic [3:0]            history_valid;
  logic [LOCAL_BITS-1:0] history_local [4];
  logic                  forwarding;
  logic                  current_valid;
  logic [LOCAL_BITS-1:0] current_local;

  assign pivot_owner = stage0_pivot_column[LANE_BITS-1:0] == LANE_BITS'(LANE);
  assign pivot_local = stage0_pivot_column[5:LANE_BITS];
  assign take_pivot  = stage0_first_slot && stage0_pivot_first && pivot_owner;

  always_comb begin
    base_mask = exists_mask & ~chosen_mask;
    if (stage0_recompute)
      base_mask = base_mask & flagged_mask;
    source_mask = stage0_first_slot ? base_mask : todo;
    if (take_pivot)
      source_mask[pivot_local] = 1'b0;

    pick_valid = 1'b0;
    pick       = '0;
    for (int lc = COLUMNS - 1; lc >= 0; lc--) begin
      if (source_mask[lc]) begin
        pick_valid = 1'b1;
        pick       = LOCAL_BITS'(lc);
      end
    end
    // D takes the highest column first, so that right-hand sides lead and a pivoted column fills
    // the phase's last slot. Taken last, they left that slot with no norm to write, and the pivot
    // waited through it.
    if (stage0_dot) begin
      for (int lc = 0; lc < COLUMNS; lc++) begin
        if (source_mask[lc])
          pick = LOCAL_BITS'(lc);
      end
    end
    if (take_pivot) begin
      pick_valid = 1'b1;
      pick       = pivot_local;
    end
    if (stage0_stream) begin
      pick_valid = pivot_owner;
      pick       = pivot_local;
    end
    if (stage0_send) begin
      pick_valid = stage0_slot < 7'(COLUMNS) && pivoted_mask[stage0_slot[LOCAL_BITS-1:0]];
      pick       = stage0_slot[LOCAL_BITS-1:0];
    end

    todo_next = source_mask;
    if (pick_valid && !take_pivot)
      todo_next[pick] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      todo          <= '0;
      history_valid <= '0;
      forwarding    <= 1'b0;
    end else if (stage0_slot_start) begin
      todo          <= todo_next;
      history_valid <= stage0_first_slot ? {3'b000, pick_valid} : {history_valid[2:0], pick_valid};
      forwarding    <= take_pivot || (stage0_stream && pivot_owner);
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_slot_start) begin
      history_local[0] <= pick;
      history_local[1] <= history_local[0];
      history_local[2] <= history_local[1];
      history_local[3] <= history_local[2];
    end
  end

  assign current_valid = stage0_slot_start ? pick_valid : history_valid[0];
  assign current_local = stage0_slot_start ? pick : history_local[0];

  // STAGE 0 DECODE
  logic [3:0]            issue_kind;
  logic                  issue_valid;
  logic [LOCAL_BITS-1:0] issue_local;
  logic                  issue_forward;

  always_comb begin
    issue_kind    = KIND_NONE;
    issue_valid   = 1'b0;
    issue_local   = current_local;
    issue_forward = 1'b0;
    if (stage0_row_op) begin
      issue_valid = current_valid;
      if (stage0_dot)
        issue_kind = KIND_DOT;
      else if (stage0_recompute)
        issue_kind = KIND_SQUARE;
      else if (stage0_update)
        issue_kind = KIND_UPDATE;
      else if (stage0_stream)
        issue_kind = KIND_FORWARD;
      issue_forward = stage0_slot_start ? (take_pivot || (stage0_stream && pivot_owner)) : forwarding;
    end else if (stage0_send && stage0_slot_start) begin
      issue_kind  = KIND_SEND;
      issue_valid = pick_valid;
    end else if (stage0_final) begin
      issue_kind  = KIND_FINAL;
      issue_valid = history_valid[1];
      issue_local = history_local[1];
    end else if (stage0_scale) begin
      issue_kind  = KIND_SCALE;
      issue_valid = history_valid[2];
      issue_local = history_local[2];
    end else if (stage0_reflect) begin
      issue_kind  = KIND_REFLECT;
      issue_valid = history_valid[3];
      issue_local = history_local[3];
    end else if (stage0_pair_low) begin
      issue_kind  = KIND_PAIR_LOW;
      issue_valid = history_valid[0];
    end else if (stage0_pair_high) begin
      issue_kind  = KIND_PAIR_HIGH;
      issue_valid = history_valid[0];
    end
  end

  // PANEL MACROS
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_write;
  logic [7:0]            bank_address [BANKS];
  logic [63:0]           bank_read_data [BANKS];
  logic [63:0]           bank_write_data;
  logic                  row_read;
  logic [BANK_BITS-1:0]  read_bank;
  logic [7:0]            read_address;
  logic                  write_request;
  logic [BANK_BITS-1:0]  write_bank;
  logic [7:0]            write_address;

  assign row_read = stage0_row_op && stage0_read && current_valid;

  always_comb begin
    if (unload_stage_valid) begin
      read_bank    = unload_stage_local[LOCAL_BITS-1:2];
      read_address = {unload_stage_local[1:0], unload_stage_word};
    end else begin
      read_bank    = current_local[LOCAL_BITS-1:2];
      read_address = {current_local[1:0], stage0_row[6:1]};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank]    = stage0_enable && (row_read || unload_stage_valid) && read_bank == BANK_BITS'(bank);
    assign bank_write[bank]   = stage0_enable && write_request && write_bank == BANK_BITS'(bank);
    assign bank_address[bank] = bank_write[bank] ? write_address : read_address;

    sram_sp_256x64 u_panel (
      .clk          (clk),
      .reset        (reset),
      .read_enable  (bank_read[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // STAGE 1
  logic [3:0]            stage1_kind;
  logic                  stage1_valid;
  logic [LOCAL_BITS-1:0] stage1_local;
  logic [6:0]            stage1_row;
  logic                  stage1_read;
  logic [BANK_BITS-1:0]  stage1_bank;
  logic                  stage1_chain_start;
  logic [1:0]            stage1_part;
  logic                  stage1_row_valid;
  logic                  stage1_recompute;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_kind   <= KIND_NONE;
      stage1_valid  <= 1'b0;
      stage1_read   <= 1'b0;
    end else begin
      stage1_kind   <= issue_kind;
      stage1_valid  <= issue_valid;
      stage1_read   <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    stage1_local       <= issue_local;
    stage1_row         <= stage0_row;
    stage1_bank        <= read_bank;
    stage1_chain_start <= stage0_chain_start;
    stage1_part        <= stage0_part;
    stage1_row_valid   <= stage0_row_valid;
    stage1_recompute   <= stage0_recompute;
  end

  // READ DATA AND GATHER
  logic [63:0] read_word;
  logic [63:0] data_word;

  assign read_word = bank_read_data[stage1_bank];

  always_ff @(posedge clk) begin
    if (stage1_read)
      data_word <= read_word;
  end

  // Read data goes to the spine without a register here, so the gather stage there is the only one
  logic        stage1_gather;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_gather <= 1'b0;
    else
      stage1_gather <= (row_read && issue_forward) || unload_stage_valid;
  end

  assign gather_valid = stage1_gather;
  assign gather_word  = stage1_row[6:1];
  assign gather_data  = read_word;

  // STAGE 2
  logic [3:0]            stage2_kind;
  logic                  stage2_valid;
  logic [LOCAL_BITS-1:0] stage2_local;
  logic [6:0]            stage2_row;
  logic                  stage2_chain_start;
  logic [1:0]            stage2_part;
  logic                  stage2_row_valid;
  logic                  stage2_recompute;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_kind  <= KIND_NONE;
      stage2_valid <= 1'b0;
    end else begin
      stage2_kind  <= stage1_kind;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_local       <= stage1_local;
    stage2_row         <= stage1_row;
    stage2_chain_start <= stage1_chain_start;
    stage2_part        <= stage1_part;
    stage2_row_valid   <= stage1_row_valid;
    stage2_recompute   <= stage1_recompute;
  end

  // OPERANDS
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;
  logic [31:0] element;
  logic [31:0] partial [4];
  logic [31:0] pair_low_sum;
  logic [31:0] pair_high_sum;
  logic [31:0] dot_sum;
  logic [31:0] first_element [4];
  logic [31:0] norm_sum [COLUMNS];
  logic [31:0] scale [COLUMNS];
  logic [7:0]  summed_rows;
  logic [31:0] live_partial [4];
  logic [31:0] pair_low_value;
  logic [31:0] pair_high_value;
  logic [31:0] stage2_scale;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_c;
  logic        next_feedback;
  logic [3:0]  next_kind;
  logic        next_valid;
  logic        next_check;
  logic        next_event;
  logic [LOCAL_BITS-1:0] next_local;

  // Results in flight, tagged from the operand register to the FMA output
  logic [3:0]            tag_kind [4];
  logic [3:0]            tag_valid;
  logic [LOCAL_BITS-1:0] tag_local [4];
  logic [6:0]            tag_row [4];
  logic [1:0]            tag_part [4];
  logic [3:0]            tag_check;
  logic [3:0]            tag_recompute;
  logic [3:0]            tag_event;
  logic                  result_valid;
  logic [3:0]            result_kind;
  logic                  result_nonfinite;

  assign result_valid     = tag_valid[3];
  assign result_kind      = tag_kind[3];
  assign result_nonfinite = &fma_result[30:23];

  assign element      = stage2_row[0] ? data_word[63:32] : data_word[31:0];
  assign summed_rows  = problem_rows - {1'b0, problem_step} - {7'd0, stage2_recompute};
  assign stage2_scale = scale[stage2_local];

  // The last partial sums and pair sums are taken from the FMA output in the cycle they appear
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      live_partial[q] = partial[q];
      if (result_valid && (result_kind == KIND_DOT || result_kind == KIND_SQUARE) && tag_part[3] == 2'(q))
        live_partial[q] = fma_result;
      if (summed_rows <= 8'(q))
        live_partial[q] = POS_ZERO;
    end
    pair_low_value  = (result_valid && result_kind == KIND_PAIR_LOW) ? fma_result : pair_low_sum;
    pair_high_value = (result_valid && result_kind == KIND_PAIR_HIGH) ? fma_result : pair_high_sum;
  end

  // Load chain: an element four cycles behind the last of its column takes the FMA output
  logic load_feedback;
  logic load_bypass;

  assign load_feedback = tag_valid[2] && tag_kind[2] == KIND_NORM && tag_local[2] == load_stage_local;
  assign load_bypass   = tag_valid[3] && tag_kind[3] == KIND_NORM && tag_local[3] == load_stage_local;

  // Every norm result slot is marked, also in a lane without a column, so stale results are cleared
  assign next_event = !load_stage_valid && (stage2_kind == KIND_REFLECT || stage2_kind == KIND_SEND || (stage2_kind == KIND_FINAL && stage2_recompute));

  always_comb begin
    next_a        = POS_ZERO;
    next_b        = POS_ZERO;
    next_c        = POS_ZERO;
    next_feedback = 1'b0;
    next_kind     = KIND_NONE;
    next_valid    = 1'b0;
    next_check    = 1'b0;
    next_local    = stage2_local;
    if (load_stage_valid) begin
      next_a        = load_stage_word;
      next_b        = load_stage_word;
      next_c        = load_bypass ? fma_result : norm_sum[load_stage_local];
      next_feedback = load_feedback && load_stage_row != 7'd0;
      if (load_stage_row == 7'd0)
        next_c = POS_ZERO;
      next_kind     = KIND_NORM;
      next_valid    = 1'b1;
      next_local    = load_stage_local;
    end else if (stage2_valid) begin
      next_kind  = stage2_kind;
      next_valid = stage2_kind != KIND_FORWARD && stage2_kind != KIND_NONE;
      case (stage2_kind)
        KIND_DOT: begin
          next_a        = v_operand;
          next_b        = element;
          next_feedback = !stage2_chain_start;
        end
        KIND_SQUARE: begin
          next_a        = element;
          next_b        = element;
          next_feedback = !stage2_chain_start;
        end
        KIND_UPDATE: begin
          next_a     = stage2_row_valid ? {~stage2_scale[31], stage2_scale[30:0]} : NEG_ZERO;
          next_b     = stage2_row_valid ? v_operand : POS_ZERO;
          next_c     = element;
          next_check = stage2_row_valid;
        end
        KIND_PAIR_LOW: begin
          next_a = live_partial[0];
          next_b = ONE;
          next_c = live_partial[1];
        end
        KIND_PAIR_HIGH: begin
          next_a = live_partial[2];
          next_b = ONE;
          next_c = live_partial[3];
        end
        KIND_FINAL: begin
          next_a     = pair_low_value;
          next_b     = ONE;
          next_c     = pair_high_value;
          next_check = 1'b1;
        end
        KIND_SCALE: begin
          next_a     = tau_operand;
          next_b     = dot_sum;
          next_c     = NEG_ZERO;
          next_check = 1'b1;
        end
        KIND_REFLECT: begin
          next_a     = {~stage2_scale[31], stage2_scale[30:0]};
          next_b     = ONE;
          next_c     = first_element[3];
          next_check = 1'b1;
        end
        KIND_SEND: begin
          next_a     = NEG_ZERO;
          next_b     = POS_ZERO;
          next_c     = norm_sum[stage2_local];
          next_check = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // OPERAND REGISTERS
  // The FMA's first stage is deep, so its operands come straight from flops. Only the chain
  // feedback of a running sum passes a gate, which keeps the four-cycle recurrence. Its select
  // has one flop per bit to spare the addend path a fanout tree.
  logic        lane_enable;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] operand_feedback;
  logic        operand_valid;
  logic        operand_event;
  logic [3:0]  operand_kind;
  logic [LOCAL_BITS-1:0] operand_local;
  logic [6:0]  operand_row;
  logic [1:0]  operand_part;
  logic        operand_check;
  logic        operand_recompute;

  assign lane_enable = stage0_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_event <= 1'b0;
    end else if (lane_enable) begin
      operand_valid <= next_valid;
      operand_event <= next_event;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      operand_a         <= next_a;
      operand_b         <= next_b;
      operand_c         <= next_c;
      operand_feedback  <= {32{next_feedback}};
      operand_kind      <= next_kind;
      operand_local     <= next_local;
      operand_row       <= stage2_row;
      operand_part      <= stage2_part;
      operand_check     <= next_check;
      operand_recompute <= stage2_recompute;
    end
  end

  assign fma_a = operand_a;
  assign fma_b = operand_b;
  assign fma_c = (fma_result & operand_feedback) | (operand_c & ~operand_feedback);

  // FMA
  fp32_fma u_fma (
    .clk    (clk),
    .enable (lane_enable),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_event <= '0;
    end else if (lane_enable) begin
      tag_valid <= {tag_valid[2:0], operand_valid};
      tag_event <= {tag_event[2:0], operand_event};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      tag_kind[0]      <= operand_kind;
      tag_local[0]     <= operand_local;
      tag_row[0]       <= operand_row;
      tag_part[0]      <= operand_part;
      tag_check[0]     <= operand_check;
      tag_recompute[0] <= operand_recompute;
      for (int d = 1; d < 4; d++) begin
        tag_kind[d]      <= tag_kind[d-1];
        tag_local[d]     <= tag_local[d-1];
        tag_row[d]       <= tag_row[d-1];
        tag_part[d]      <= tag_part[d-1];
        tag_check[d]     <= tag_check[d-1];
        tag_recompute[d] <= tag_recompute[d-1];
      end
    end
  end

  // First row of the slot, kept for R(k, j) three slots later
  always_ff @(posedge clk) begin
    if (stage0_slot_start && stage0_dot) begin
      first_element[1] <= first_element[0];
      first_element[2] <= first_element[1];
      first_element[3] <= first_element[2];
    end
    if (stage2_valid && stage2_kind == KIND_DOT && stage2_row == problem_step)
      first_element[0] <= element;
  end

  // RESULTS
  logic [31:0] low_result;

  // The scale array holds the even row of each column during the load, before any scale exists
  always_ff @(posedge clk) begin
    if (load_stage_valid && !load_stage_row[0])
      scale[load_stage_local] <= load_stage_word;
    else if (result_valid && result_kind == KIND_SCALE)
      scale[tag_local[3]] <= fma_result;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_kind)
        KIND_DOT, KIND_SQUARE:
          partial[tag_part[3]] <= fma_result;
        KIND_PAIR_LOW:
          pair_low_sum <= fma_result;
        KIND_PAIR_HIGH:
          pair_high_sum <= fma_result;
        KIND_FINAL:
          dot_sum <= fma_result;
        KIND_UPDATE:
          low_result <= fma_result;
        KIND_NORM:
          norm_sum[tag_local[3]] <= fma_result;
        default: begin
        end
      endcase
    end
  end

  // Norm results stay put for at least one slot while the norm unit reads every lane
  always_ff @(posedge clk) begin
    if (reset) begin
      norm_valid <= 1'b0;
    end else if (lane_enable && tag_event[3]) begin
      norm_valid <= result_valid;
    end
  end

  // The scale goes with R(k, j), so the norm unit holds the next pivot's scale for the reflector
  always_ff @(posedge clk) begin
    if (lane_enable && tag_event[3]) begin
      norm_value  <= fma_result;
      norm_scale  <= scale[tag_local[3]];
      norm_column <= 6'({tag_local[3], LANE_BITS'(LANE)});
    end
  end

  // PANEL WRITES
  // An updated word is written one cycle after its odd row leaves the FMA, which puts every U
  // write on an even cycle of the slot and every U read on an odd one.
  logic                  update_write;
  logic [BANK_BITS-1:0]  update_bank;
  logic [7:0]            update_address;
  logic [63:0]           update_data;
  logic                  load_write;

  always_ff @(posedge clk) begin
    if (reset)
      update_write <= 1'b0;
    else if (lane_enable)
      update_write <= result_valid && result_kind == KIND_UPDATE && tag_row[3][0];
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      update_bank    <= tag_local[3][LOCAL_BITS-1:2];
      update_address <= {tag_local[3][1:0], tag_row[3][6:1]};
      update_data    <= {fma_result, low_result};
    end
  end

  assign load_write = load_stage_valid && (load_stage_row[0] || {1'b0, load_stage_row} == problem_rows - 8'd1);

  always_comb begin
    write_request = load_write || update_write;
    if (load_stage_valid) begin
      write_bank      = load_stage_local[LOCAL_BITS-1:2];
      write_address   = {load_stage_local[1:0], load_stage_row[6:1]};
      bank_write_data = load_stage_row[0] ? {load_stage_word, scale[load_stage_local]} : {POS_ZERO, load_stage_word};
    end else begin
      write_bank      = update_bank;
      write_address   = update_address;
      bank_write_data = update_data;
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (reset || stage0_clear)
      overflow <= 1'b0;
    else if (result_valid && tag_check[3] && result_nonfinite)
      overflow <= 1'b1;
  end

endmodule

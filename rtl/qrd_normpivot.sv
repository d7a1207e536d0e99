// Norm store, downdates, running argmax, permutation and per-step values.
module qrd_normpivot #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  // PROBLEM
  input  logic                 clear,
  input  logic [6:0]           pivoted,
  input  logic [31:0]          rho,

  // COMMAND
  input  logic                 cmd_dot,
  input  logic                 cmd_recompute,
  input  logic                 cmd_send,
  input  logic                 cmd_slot_start,
  input  logic                 cmd_final,
  input  logic                 cmd_reflect,
  input  logic                 cmd_norms_begin,
  input  logic                 cmd_norms_init,
  input  logic                 cmd_norms_end,

  // LANE RESULTS
  input  logic [LANES-1:0]     lane_norm_valid,
  input  logic [LANES*6-1:0]   lane_norm_column,
  input  logic [LANES*32-1:0]  lane_norm_value,
  input  logic [LANES*32-1:0]  lane_norm_scale,

  // PIVOT
  output logic                 pivot_valid,
  output logic [5:0]           pivot_column,
  output logic [31:0]          pivot_scale,
  output logic                 pivot_stop,
  output logic                 pivot_flagged,
  output logic                 norm_written,
  output logic [63:0]          chosen,
  output logic [63:0]          flagged,

  // PERMUTATION
  input  logic                 commit,
  input  logic [6:0]           commit_step,
  input  logic [5:0]           commit_column,
  input  logic                 fill_start,
  input  logic [6:0]           fill_rank,
  output logic                 fill_done,

  // STEP VALUES
  input  logic                 step_write,
  input  logic [6:0]           step_index,
  input  logic [31:0]          step_beta,
  input  logic [31:0]          step_tau,

  // UNLOAD
  input  logic                 unload_read,
  input  logic [1:0]           unload_kind,
  input  logic [6:0]           unload_index,
  output logic [63:0]          unload_data,

  output logic                 overflow
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int EVENT_DELAY = 9;

  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  localparam logic [1:0] EVENT_INIT      = 2'd0;
  localparam logic [1:0] EVENT_DOWNDATE  = 2'd1;
  localparam logic [1:0] EVENT_RECOMPUTE = 2'd2;

  // FLOAT HELPERS
  function automatic logic less_than(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic a_zero;
    logic b_zero;
    a_nan  = &a[30:23] && |a[22:0];
    b_nan  = &b[30:23] && |b[22:0];
    a_zero = a[30:0] == 31'd0;
    b_zero = b[30:0] == 31'd0;
    if (a_nan || b_nan || (a_zero && b_zero))
      return 1'b0;
    if (a[31] != b[31])
      return a[31];
    if (a[31])
      return a[30:0] > b[30:0];
    return a[30:0] < b[30:0];
  endfunction

  // mul(r, 2^-12) is exact apart from the flush to zero, so it needs no FMA
  function automatic logic [31:0] recompute_limit(input logic [31:0] r);
    if (&r[30:23])
      return |r[22:0] ? 32'h7FC0_0000 : r;
    if (r[30:23] <= 8'd12)
      return {r[31], 31'd0};
    return {r[31], r[30:23] - 8'd12, r[22:0]};
  endfunction

  // EVENTS
  logic [EVENT_DELAY-1:0] event_valid;
  logic [1:0]             event_kind [EVENT_DELAY];
  logic [EVENT_DELAY-1:0] event_end;
  logic                   new_event;
  logic [1:0]             new_kind;

  always_comb begin
    new_event = 1'b0;
    new_kind  = EVENT_INIT;
    if (cmd_send && cmd_slot_start) begin
      new_event = 1'b1;
      new_kind  = EVENT_INIT;
    end else if (cmd_dot && cmd_reflect) begin
      new_event = 1'b1;
      new_kind  = EVENT_DOWNDATE;
    end else if (cmd_recompute && cmd_final) begin
      new_event = 1'b1;
      new_kind  = EVENT_RECOMPUTE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      event_valid <= '0;
      event_end   <= '0;
    end else begin
      event_valid <= {event_valid[EVENT_DELAY-2:0], new_event};
      event_end   <= {event_end[EVENT_DELAY-2:0], cmd_norms_end};
    end
  end

  always_ff @(posedge clk) begin
    event_kind[0] <= new_kind;
    for (int d = 1; d < EVENT_DELAY; d++)
      event_kind[d] <= event_kind[d-1];
  end

  // LANE SCAN
  // The lanes' results appear in the cycle the event leaves the delay line. Their valid bits are
  // taken then, and only lanes with a result are read, lowest first, one a cycle.
  logic [LANES-1:0]     scan_pending;
  logic [1:0]           scan_kind;
  logic                 scan_start;
  logic                 scan_active;
  logic                 scan_take;
  logic [LANE_BITS-1:0] scan_index;
  logic [5:0]           scan_column;

  assign scan_start  = event_valid[EVENT_DELAY-1];
  assign scan_active = |scan_pending;

  always_comb begin
    scan_index = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (scan_pending[lane])
        scan_index = LANE_BITS'(lane);
  end

  assign scan_take   = scan_active;
  assign scan_column = lane_norm_column[scan_index*6 +: 6];

  // Only lanes whose column is pivoted and not yet chosen are read, so that a scan ends with the
  // last norm that it writes. At eight lanes, reading the others as well put up to four idle
  // cycles between the last norm and the pivot.
  logic [LANES-1:0] scan_wanted;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      scan_wanted[lane] = lane_norm_valid[lane] && {1'b0, lane_norm_column[lane*6 +: 6]} < pivoted
                          && !chosen[lane_norm_column[lane*6 +: 6]];
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      scan_pending <= '0;
    end else if (scan_start) begin
      scan_pending <= scan_wanted;
      scan_kind    <= event_kind[EVENT_DELAY-1];
    end else if (scan_active) begin
      scan_pending[scan_index] <= 1'b0;
    end
  end

  // Entry register at the spine edge
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [5:0]  entry_column;
  logic [31:0] entry_value;
  logic [31:0] entry_scale;

  always_ff @(posedge clk) begin
    if (reset || clear)
      entry_valid <= 1'b0;
    else
      entry_valid <= scan_take;
  end

  always_ff @(posedge clk) begin
    entry_kind   <= scan_kind;
    entry_column <= scan_column;
    entry_value  <= lane_norm_value[scan_index*32 +: 32];
    entry_scale  <= lane_norm_scale[scan_index*32 +: 32];
  end

  // NORM STORE
  logic        store_read;
  logic [6:0]  store_read_address;
  logic [63:0] store_read_data;
  logic        store_write;
  logic [6:0]  store_write_address;
  logic [63:0] store_write_data;
  logic        unload_stage;
  logic [1:0]  unload_stage_kind;
  logic [6:0]  unload_stage_index;

  always_ff @(posedge clk) begin
    if (reset)
      unload_stage <= 1'b0;
    else
      unload_stage <= unload_read;
    unload_stage_kind  <= unload_kind;
    unload_stage_index <= unload_index;
  end

  assign store_read         = (entry_valid && entry_kind == EVENT_DOWNDATE) || (unload_stage && unload_stage_kind != 2'd3);
  assign store_read_address = unload_stage ? {1'b1, unload_stage_index[5:0]} : {1'b0, entry_column};

  sram_1r1w_128x64 u_normstore (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data)
  );

  // DOWNDATE PIPELINE
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [5:0]  read_column;
  logic [31:0] read_value;
  logic [31:0] read_scale;

  always_ff @(posedge clk) begin
    if (reset || clear)
      read_valid <= 1'b0;
    else
      read_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    read_kind   <= entry_kind;
    read_column <= entry_column;
    read_value  <= entry_value;
    read_scale  <= entry_scale;
  end

  // THRESHOLD
  logic        best_valid;
  logic [31:0] best_value;
  logic [5:0]  best_column;
  logic [31:0] best_scale;
  logic        threshold_pending;
  logic [3:0]  threshold_phase;
  logic [31:0] threshold;
  logic [31:0] rho_squared;
  logic        threshold_form;
  logic        threshold_second;

  // OPERAND REGISTERS
  // The FMA's operands come straight from flops, because its first stage is deep
  logic        operand_valid;
  logic        operand_threshold;
  logic [1:0]  operand_kind;
  logic [5:0]  operand_column;
  logic [31:0] operand_reference;
  logic [31:0] operand_scale;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        read_downdate;

  assign read_downdate = read_kind == EVENT_DOWNDATE;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      operand_valid     <= 1'b0;
      operand_threshold <= 1'b0;
    end else begin
      operand_valid     <= read_valid && !threshold_form;
      operand_threshold <= threshold_form;
    end
  end

  always_ff @(posedge clk) begin
    operand_kind      <= read_kind;
    operand_column    <= read_column;
    operand_scale     <= read_scale;
    operand_reference <= read_downdate ? store_read_data[63:32] : read_value;
    if (threshold_form) begin
      operand_a <= threshold_second ? rho_squared : rho;
      operand_b <= threshold_second ? best_value : rho;
      operand_c <= NEG_ZERO;
    end else if (read_downdate) begin
      operand_a <= {~read_value[31], read_value[30:0]};
      operand_b <= read_value;
      operand_c <= store_read_data[31:0];
    end else begin
      operand_a <= NEG_ZERO;
      operand_b <= POS_ZERO;
      operand_c <= read_value;
    end
  end

  // FMA
  logic [31:0] fma_result;
  logic [3:0]  tag_valid;
  logic [1:0]  tag_kind [4];
  logic [5:0]  tag_column [4];
  logic [31:0] tag_reference [4];
  logic [31:0] tag_scale [4];
  logic [3:0]  tag_threshold;

  fp32_fma u_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .result (fma_result)
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      tag_valid     <= '0;
      tag_threshold <= '0;
    end else begin
      tag_valid     <= {tag_valid[2:0], operand_valid};
      tag_threshold <= {tag_threshold[2:0], operand_threshold};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0]      <= operand_kind;
    tag_column[0]    <= operand_column;
    tag_reference[0] <= operand_reference;
    tag_scale[0]     <= operand_scale;
    for (int d = 1; d < 4; d++) begin
      tag_scale[d]     <= tag_scale[d-1];
      tag_kind[d]      <= tag_kind[d-1];
      tag_column[d]    <= tag_column[d-1];
      tag_reference[d] <= tag_reference[d-1];
    end
  end

  // RESULTS
  logic        result_valid;
  logic        result_flag;
  logic [31:0] result_reference;
  logic [5:0]  result_column;
  logic        result_better;

  assign result_valid     = tag_valid[3];
  assign result_reference = tag_reference[3];
  assign result_column    = tag_column[3];
  assign result_flag      = tag_kind[3] == EVENT_DOWNDATE && less_than(fma_result, recompute_limit(result_reference));
  assign result_better    = !best_valid || fma_result[30:0] > best_value[30:0] || (fma_result[30:0] == best_value[30:0] && result_column < best_column);

  always_ff @(posedge clk) begin
    if (reset || clear || cmd_norms_begin) begin
      best_valid <= 1'b0;
    end else if (result_valid && !result_flag && result_better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_flag && result_better) begin
      best_value  <= fma_result;
      best_column <= result_column;
      best_scale  <= tag_scale[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || (cmd_norms_begin && !cmd_norms_init))
      flagged <= '0;
    else if (result_valid && result_flag)
      flagged[result_column] <= 1'b1;
  end

  // Store writes, with the per-step values in free cycles
  logic        step_pending;
  logic [6:0]  step_pending_index;
  logic [63:0] step_pending_data;

  always_comb begin
    store_write         = result_valid || step_pending;
    store_write_address = result_valid ? {1'b0, result_column} : {1'b1, step_pending_index[5:0]};
    store_write_data    = result_valid ? {result_reference, fma_result} : step_pending_data;
  end

  always_ff @(posedge clk) begin
    if (reset || clear)
      step_pending <= 1'b0;
    else if (step_write)
      step_pending <= 1'b1;
    else if (!result_valid)
      step_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step_write) begin
      step_pending_index <= step_index;
      step_pending_data  <= {step_beta, step_tau};
    end
  end

  // END OF A NORM PHASE
  logic end_pending;
  logic upstream_busy;
  logic init_phase;

  assign upstream_busy = (|event_valid) || scan_active || entry_valid || read_valid || operand_valid || (|tag_valid[2:0]);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      end_pending       <= 1'b0;
      pivot_valid       <= 1'b0;
      threshold_pending <= 1'b0;
      threshold_phase   <= '0;
      init_phase        <= 1'b0;
    end else begin
      if (cmd_norms_begin || new_event)
        pivot_valid <= 1'b0;
      if (cmd_norms_begin)
        init_phase <= cmd_norms_init;
      if (event_end[EVENT_DELAY-1])
        end_pending <= 1'b1;
      if (end_pending && !upstream_busy) begin
        end_pending <= 1'b0;
        if (init_phase && best_valid) begin
          threshold_pending <= 1'b1;
          threshold_phase   <= '0;
        end else begin
          pivot_valid <= 1'b1;
        end
      end
      if (threshold_pending) begin
        threshold_phase <= threshold_phase + 4'd1;
        if (threshold_phase == 4'd11) begin
          threshold_pending <= 1'b0;
          pivot_valid       <= 1'b1;
        end
      end
    end
  end

  // mul(rho, rho) goes first, mul(rho^2, N0) once the first has settled
  assign threshold_form   = threshold_pending && (threshold_phase == 4'd0 || threshold_phase == 4'd6);
  assign threshold_second = threshold_phase == 4'd6;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      threshold <= POS_ZERO;
    end else if (tag_threshold[3]) begin
      if (threshold_phase == 4'd5)
        rho_squared <= fma_result;
      else
        threshold <= fma_result;
    end
  end

  assign norm_written  = result_valid && !init_phase;
  assign pivot_column  = best_column;
  assign pivot_scale   = best_scale;
  assign pivot_stop    = !best_valid || less_than(best_value, threshold) || best_value[30:0] == 31'd0;
  assign pivot_flagged = |(flagged & ~chosen);

  // PERMUTATION
  logic [5:0]  permutation [64];
  logic        fill_active;
  logic [6:0]  fill_column;
  logic [6:0]  fill_position;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      chosen      <= '0;
      fill_active <= 1'b0;
      fill_done   <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      if (commit)
        chosen[commit_column] <= 1'b1;
      if (fill_start) begin
        fill_active   <= 1'b1;
        fill_column   <= '0;
        fill_position <= fill_rank;
      end else if (fill_active) begin
        fill_column <= fill_column + 7'd1;
        if (fill_column < pivoted && !chosen[fill_column[5:0]])
          fill_position <= fill_position + 7'd1;
        if (fill_column >= pivoted) begin
          fill_active <= 1'b0;
          fill_done   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      permutation[commit_step[5:0]] <= commit_column;
    else if (fill_active && fill_column < pivoted && !chosen[fill_column[5:0]])
      permutation[fill_position[5:0]] <= fill_column[5:0];
  end

  // UNLOAD
  logic [1:0]  unload_late_kind;
  logic [5:0]  unload_late_entry;

  always_ff @(posedge clk) begin
    unload_late_kind  <= unload_stage_kind;
    unload_late_entry <= permutation[unload_stage_index[5:0]];
    case (unload_late_kind)
      2'd1:    unload_data <= {32'd0, store_read_data[31:0]};
      2'd2:    unload_data <= {32'd0, store_read_data[63:32]};
      default: unload_data <= {58'd0, unload_late_entry};
    endcase
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (reset || clear)
      overflow <= 1'b0;
    else if ((result_valid || tag_threshold[3]) && &fma_result[30:23])
      overflow <= 1'b1;
  end

endmodule

// Step and phase control, one command a cycle for every unit.
module qrd_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,

  // CONFIGURATION
  input  logic [7:0]  cfg_m,
  input  logic [6:0]  cfg_n,
  input  logic [6:0]  cfg_nrhs,

  // LOAD AND RESULT
  input  logic        load_start,
  input  logic        load_done,
  input  logic        load_abort,
  output logic        result_valid,
  output logic [6:0]  result_rank,
  input  logic        result_taken,

  // NORM AND PIVOT UNIT
  input  logic        pivot_valid,
  input  logic [5:0]  pivot_column,
  input  logic        pivot_stop,
  input  logic        pivot_flagged,
  input  logic [63:0] chosen,
  input  logic [63:0] flagged,
  output logic        commit,
  output logic [6:0]  commit_step,
  output logic [5:0]  commit_column,
  output logic        fill_start,
  input  logic        fill_done,

  // REFLECTOR
  input  logic        v_ready,
  input  logic        tau_ready,
  output logic        reflect_start,
  output logic        reflect_update,
  output logic [6:0]  reflect_first_row,

  // PROBLEM STATE
  output logic        busy,
  output logic        clear,
  output logic [6:0]  pivoted,
  output logic [6:0]  step,

  // COMMAND
  output logic        cmd_dot,
  output logic        cmd_update,
  output logic        cmd_recompute,
  output logic        cmd_stream,
  output logic        cmd_send,
  output logic        cmd_slot_start,
  output logic        cmd_first_slot,
  output logic [6:0]  cmd_slot,
  output logic        cmd_row_op,
  output logic [6:0]  cmd_row,
  output logic        cmd_read,
  output logic        cmd_chain_start,
  output logic [1:0]  cmd_part,
  output logic        cmd_row_valid,
  output logic        cmd_final,
  output logic        cmd_scale,
  output logic        cmd_reflect,
  output logic        cmd_pair_low,
  output logic        cmd_pair_high,
  output logic        cmd_pivot_first,
  output logic [5:0]  cmd_pivot_column,
  output logic        cmd_vector_start,
  output logic        cmd_norms_begin,
  output logic        cmd_norms_init,
  output logic        cmd_norms_end
);

  localparam int COLUMNS   = 64 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(COLUMNS + 1);

  localparam logic [3:0] IDLE           = 4'd0;
  localparam logic [3:0] LOAD           = 4'd1;
  localparam logic [3:0] LOAD_DRAIN     = 4'd2;
  localparam logic [3:0] NORMS          = 4'd3;
  localparam logic [3:0] NORMS_WAIT     = 4'd4;
  localparam logic [3:0] STREAM         = 4'd5;
  localparam logic [3:0] REFLECT_WAIT   = 4'd6;
  localparam logic [3:0] VECTOR_LEAD    = 4'd7;
  localparam logic [3:0] DOT            = 4'd8;
  localparam logic [3:0] DOT_WAIT       = 4'd9;
  localparam logic [3:0] UPDATE         = 4'd10;
  localparam logic [3:0] UPDATE_DRAIN   = 4'd11;
  localparam logic [3:0] RECOMPUTE      = 4'd12;
  localparam logic [3:0] RECOMPUTE_WAIT = 4'd13;
  localparam logic [3:0] FILL           = 4'd14;
  localparam logic [3:0] RESULT         = 4'd15;

  // Slot lengths and lead times in cycles
  localparam logic [7:0] DRAIN_SLOT   = 8'd9;
  localparam logic [7:0] LATE_DRAIN_SLOT = 8'(LANES < 4 ? 5 : LANES + 1);
  localparam logic [7:0] NORM_SLOT    = 8'd9;
  localparam logic [7:0] VECTOR_LEAD_CYCLES = 8'd8;
  localparam logic [7:0] UPDATE_TAIL  = 8'd8;
  localparam logic [7:0] LOAD_TAIL    = 8'd8;

  logic [3:0] state;
  logic [6:0] slot;
  logic [7:0] cycle;
  logic [7:0] wait_count;
  logic       serial_path;
  logic       next_runs;

  // PROBLEM SIZES
  // Slot lengths are registered one cycle after each step change. A phase never starts in that
  // cycle, except the pivot stream after a recompute, which has its own length register.
  logic [6:0] last_step_bound;
  logic [7:0] dot_rows;
  logic [7:0] recompute_rows;
  logic [7:0] dot_length;
  logic [7:0] recompute_length;
  logic [7:0] update_length;
  logic [7:0] next_update_length;
  logic [7:0] stream_length;
  logic [6:0] norm_slots;
  logic [6:0] step_plus_one;

  assign pivoted         = cfg_n - cfg_nrhs;
  assign last_step_bound = (cfg_m < {1'b0, pivoted}) ? cfg_m[6:0] : pivoted;
  assign step_plus_one   = step + 7'd1;
  assign norm_slots      = 7'((pivoted + 7'(LANES - 1)) >> LANE_BITS);
  assign next_update_length = {cfg_m[7:1] - {1'b0, step_plus_one[6:1]}, 1'b0} + {6'd0, cfg_m[0], 1'b0};

  always_ff @(posedge clk) begin
    dot_rows         <= cfg_m - {1'b0, step};
    recompute_rows   <= cfg_m - {1'b0, step} - 8'd1;
    dot_length       <= (cfg_m - {1'b0, step} < 8'd4 ? 8'd4 : cfg_m - {1'b0, step}) + 8'd5;
    recompute_length <= (cfg_m - {1'b0, step} - 8'd1 < 8'd4 ? 8'd4 : cfg_m - {1'b0, step} - 8'd1) + 8'd5;
    update_length    <= {cfg_m[7:1] - {1'b0, step[6:1]}, 1'b0} + {6'd0, cfg_m[0], 1'b0};
  end

  // WIDEST LANE
  logic [COUNT_BITS-1:0] active_count [LANES];
  logic [COUNT_BITS-1:0] flagged_count [LANES];
  logic [6:0] active_width;
  logic [6:0] flagged_width;

  function automatic logic [COUNT_BITS-1:0] active_count_sum(input int lane);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int lc = 0; lc < COLUMNS; lc++)
      total = total + COUNT_BITS'(7'(lc * LANES + lane) < cfg_n && !chosen[lc * LANES + lane]);
    return total;
  endfunction

  function automatic logic [COUNT_BITS-1:0] flagged_count_sum(input int lane);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int lc = 0; lc < COLUMNS; lc++)
      total = total + COUNT_BITS'(flagged[lc * LANES + lane] && !chosen[lc * LANES + lane]);
    return total;
  endfunction

  // Counted over two cycles, long before a phase reads them
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      active_count[lane]  <= active_count_sum(lane);
      flagged_count[lane] <= flagged_count_sum(lane);
    end
    active_width  <= active_width_max();
    flagged_width <= flagged_width_max();
  end

  function automatic logic [6:0] active_width_max();
    logic [6:0] widest;
    widest = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (7'(active_count[lane]) > widest)
        widest = 7'(active_count[lane]);
    return widest;
  endfunction

  function automatic logic [6:0] flagged_width_max();
    logic [6:0] widest;
    widest = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (7'(flagged_count[lane]) > widest)
        widest = 7'(flagged_count[lane]);
    return widest;
  endfunction

  // PHASE COUNTERS
  // The cycles left in a slot are counted down, so every gap position is a compare with a constant
  logic [6:0] phase_slots;
  logic [7:0] remaining;
  logic [7:0] next_slot_length;
  logic       slot_real;
  logic       next_slot_real;
  logic       last_cycle;
  logic       last_slot;
  logic       hold;
  logic [1:0] last_part;
  logic [6:0] total_slots;

  assign slot_real      = slot < phase_slots;
  assign next_slot_real = slot + 7'd1 < phase_slots;

  always_comb begin
    case (state)
      DOT:       next_slot_length = next_slot_real ? dot_length : (slot + 7'd1 == phase_slots ? DRAIN_SLOT : LATE_DRAIN_SLOT);
      RECOMPUTE: next_slot_length = next_slot_real ? recompute_length : DRAIN_SLOT;
      UPDATE:    next_slot_length = update_length;
      STREAM:    next_slot_length = stream_length;
      default:   next_slot_length = NORM_SLOT;
    endcase
  end

  // Drain slots after the last column: three in D for the chain F, s, R, one in recompute for F.
  // The first drain slot needs 9 cycles for the final add. The later ones only have to let the
  // norm unit read every lane's R(k, j) before the next replaces it.
  always_comb begin
    case (state)
      DOT:       total_slots = phase_slots + 7'd3;
      RECOMPUTE: total_slots = phase_slots + 7'd1;
      default:   total_slots = phase_slots;
    endcase
  end

  assign last_cycle = remaining == 8'd1;
  assign last_slot  = slot == total_slots - 7'd1;

  // The first s_j waits for tau, which the reflector finishes during D
  assign hold = state == DOT && remaining == 8'd4 && slot >= 7'd2 && slot - 7'd2 < phase_slots && !tau_ready;

  assign last_part = state == RECOMPUTE ? 2'(recompute_rows - 8'd1) : 2'(dot_rows - 8'd1);

  // NEXT COMMAND
  logic       next_dot;
  logic       next_update;
  logic       next_recompute;
  logic       next_stream;
  logic       next_send;
  logic       next_slot_start;
  logic       next_first_slot;
  logic       next_row_op;
  logic [6:0] next_row;
  logic       next_read;
  logic       next_chain_start;
  logic [1:0] next_part;
  logic       next_row_valid;
  logic       next_final;
  logic       next_scale;
  logic       next_reflect;
  logic       next_pair_low;
  logic       next_pair_high;
  logic [6:0] first_row;
  logic [7:0] summed_rows;
  logic       pair_high_first;
  logic       counting;

  assign counting = state == DOT || state == RECOMPUTE || state == UPDATE || state == STREAM || state == NORMS;

  // The first command of U, or of the pivot stream, leaves in the cycle the pivot is seen
  logic       launch_update;
  logic       launch_stream;
  logic       launch;
  logic [3:0] command_state;
  logic [7:0] command_cycle;
  logic [6:0] command_step;
  logic [6:0] command_base;

  assign launch_update = state == DOT_WAIT && pivot_valid;
  assign launch_stream = (state == NORMS_WAIT || state == RECOMPUTE_WAIT) && pivot_valid && !pivot_stop;
  assign launch        = launch_update || launch_stream;
  assign command_state = launch_update ? UPDATE : (launch_stream ? STREAM : state);
  assign command_cycle = launch ? 8'd0 : cycle;
  assign command_step  = (launch_stream && state == RECOMPUTE_WAIT) ? step_plus_one : step;
  assign command_base  = {command_step[6:1], 1'b0};

  always_comb begin
    first_row   = state == RECOMPUTE ? step_plus_one : step;
    summed_rows = state == RECOMPUTE ? recompute_rows : dot_rows;
    pair_high_first = last_part == 2'd0 || last_part == 2'd1;

    next_dot         = command_state == DOT;
    next_update      = command_state == UPDATE;
    next_recompute   = command_state == RECOMPUTE;
    next_stream      = command_state == STREAM;
    next_send        = command_state == NORMS;
    next_slot_start  = (counting || launch) && command_cycle == 8'd0 && !hold;
    next_first_slot  = next_slot_start && (launch || slot == 7'd0);
    next_row_op      = 1'b0;
    next_row         = first_row + command_cycle[6:0];
    next_read        = 1'b0;
    next_chain_start = command_cycle < 8'd4;
    next_part        = command_cycle[1:0];
    next_row_valid   = 1'b1;
    next_final       = 1'b0;
    next_scale       = 1'b0;
    next_reflect     = 1'b0;
    next_pair_low    = 1'b0;
    next_pair_high   = 1'b0;

    case (command_state)
      DOT, RECOMPUTE: begin
        next_row_op    = slot_real && cycle < summed_rows;
        next_read      = next_row_op && (!next_row[0] || cycle == 8'd0);
        next_final     = remaining == 8'd5;
        next_scale     = state == DOT && remaining == 8'd4 && !hold;
        next_reflect   = state == DOT && remaining == 8'd3;
        next_pair_low  = remaining == (pair_high_first ? 8'd1 : 8'd2);
        next_pair_high = remaining == (pair_high_first ? 8'd2 : 8'd1);
      end
      UPDATE, STREAM: begin
        next_row_op    = 1'b1;
        next_row       = command_base + command_cycle[6:0];
        next_read      = !command_cycle[0];
        next_row_valid = next_row >= command_step && {1'b0, next_row} < cfg_m;
      end
      default: begin
      end
    endcase
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_dot          <= 1'b0;
      cmd_update       <= 1'b0;
      cmd_recompute    <= 1'b0;
      cmd_stream       <= 1'b0;
      cmd_send         <= 1'b0;
      cmd_slot_start   <= 1'b0;
      cmd_first_slot   <= 1'b0;
      cmd_row_op       <= 1'b0;
      cmd_final        <= 1'b0;
      cmd_scale        <= 1'b0;
      cmd_reflect      <= 1'b0;
      cmd_pair_low     <= 1'b0;
      cmd_pair_high    <= 1'b0;
      cmd_read         <= 1'b0;
    end else begin
      cmd_dot          <= next_dot;
      cmd_update       <= next_update;
      cmd_recompute    <= next_recompute;
      cmd_stream       <= next_stream;
      cmd_send         <= next_send;
      cmd_slot_start   <= next_slot_start;
      cmd_first_slot   <= next_first_slot;
      cmd_row_op       <= next_row_op && !hold;
      cmd_final        <= next_final && !hold;
      cmd_scale        <= next_scale;
      cmd_reflect      <= next_reflect && !hold;
      cmd_pair_low     <= next_pair_low && !hold;
      cmd_pair_high    <= next_pair_high && !hold;
      cmd_read         <= next_read && !hold;
    end
  end

  always_ff @(posedge clk) begin
    cmd_slot         <= launch ? 7'd0 : slot;
    cmd_row          <= next_row;
    cmd_chain_start  <= next_chain_start;
    cmd_part         <= next_part;
    cmd_row_valid    <= next_row_valid;
  end

  // The permutation tail is filled while the last U runs
  logic filled;

  always_ff @(posedge clk) begin
    if (reset || fill_start)
      filled <= 1'b0;
    else if (fill_done)
      filled <= 1'b1;
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      slot             <= '0;
      cycle            <= '0;
      remaining        <= 8'd1;
      wait_count       <= '0;
      step             <= '0;
      busy             <= 1'b0;
      clear            <= 1'b0;
      result_valid     <= 1'b0;
      result_rank      <= '0;
      commit           <= 1'b0;
      fill_start       <= 1'b0;
      reflect_start    <= 1'b0;
      reflect_update   <= 1'b0;
      cmd_pivot_first  <= 1'b0;
      cmd_vector_start <= 1'b0;
      cmd_norms_begin  <= 1'b0;
      cmd_norms_init   <= 1'b0;
      cmd_norms_end    <= 1'b0;
      serial_path      <= 1'b0;
      phase_slots      <= '0;
      next_runs        <= 1'b0;
      stream_length    <= 8'd2;
    end else begin
      clear            <= 1'b0;
      commit           <= 1'b0;
      fill_start       <= 1'b0;
      reflect_start    <= 1'b0;
      cmd_vector_start <= 1'b0;
      cmd_norms_begin  <= 1'b0;
      cmd_norms_init   <= 1'b0;
      cmd_norms_end    <= 1'b0;

      // Slot and cycle counters of the command phases
      if (counting && !hold) begin
        if (last_cycle) begin
          cycle     <= '0;
          remaining <= next_slot_length;
          slot  <= slot + 7'd1;
        end else begin
          cycle     <= cycle + 8'd1;
          remaining <= remaining - 8'd1;
        end
      end

      case (state)
        IDLE: begin
          busy <= 1'b0;
          if (load_start) begin
            state <= LOAD;
            busy  <= 1'b1;
            clear <= 1'b1;
            step  <= '0;
          end
        end

        LOAD: begin
          if (load_abort) begin
            state <= IDLE;
          end else if (load_done) begin
            state      <= LOAD_DRAIN;
            wait_count <= LOAD_TAIL;
          end
        end

        LOAD_DRAIN: begin
          wait_count <= wait_count - 8'd1;
          if (wait_count == 8'd0) begin
            state           <= NORMS;
            slot            <= '0;
            cycle           <= '0;
            remaining       <= NORM_SLOT;
            phase_slots     <= norm_slots;
            cmd_norms_begin <= 1'b1;
            cmd_norms_init  <= 1'b1;
          end
        end

        NORMS: begin
          if (last_cycle && last_slot) begin
            state         <= NORMS_WAIT;
            cmd_norms_end <= 1'b1;
          end
        end

        NORMS_WAIT: begin
          if (pivot_valid) begin
            if (pivot_stop) begin
              result_rank <= '0;
              state       <= FILL;
              fill_start  <= 1'b1;
            end else begin
              commit            <= 1'b1;
              commit_step       <= '0;
              commit_column     <= pivot_column;
              cmd_pivot_column  <= pivot_column;
              reflect_start     <= 1'b1;
              reflect_update    <= 1'b0;
              reflect_first_row <= '0;
              stream_length     <= update_length;
              state             <= STREAM;
              slot              <= '0;
              cycle             <= 8'd1;
              remaining         <= update_length - 8'd1;
              phase_slots       <= 7'd1;
            end
          end
        end

        STREAM: begin
          if (last_cycle && last_slot)
            state <= REFLECT_WAIT;
        end

        REFLECT_WAIT: begin
          if (v_ready) begin
            state            <= VECTOR_LEAD;
            cmd_vector_start <= 1'b1;
            wait_count       <= VECTOR_LEAD_CYCLES - 8'd2;
          end
        end

        VECTOR_LEAD: begin
          wait_count <= wait_count - 8'd1;
          if (wait_count == 8'd0) begin
            state           <= DOT;
            slot            <= '0;
            cycle           <= '0;
            remaining       <= active_width == 7'd0 ? DRAIN_SLOT : dot_length;
            phase_slots     <= active_width;
            cmd_norms_begin <= 1'b1;
          end
        end

        // The end marker goes out with the last slot's R(k, j) event rather than at the slot's end,
        // so that the pivot follows the last downdate. At eight lanes the two cycles between them,
        // with a short scan, put up to four idle cycles into the pivot turnaround.
        DOT: begin
          if (last_slot && next_reflect)
            cmd_norms_end <= 1'b1;
          if (last_cycle && last_slot && !hold)
            state <= DOT_WAIT;
        end

        DOT_WAIT: begin
          if (pivot_valid) begin
            state       <= UPDATE;
            slot        <= '0;
            cycle       <= 8'd1;
            remaining   <= update_length - 8'd1;
            phase_slots <= active_width;
            serial_path <= 1'b0;
            cmd_pivot_first <= 1'b0;
            if (step_plus_one < last_step_bound) begin
              if (pivot_flagged) begin
                serial_path <= 1'b1;
              end else if (!pivot_stop) begin
                cmd_pivot_first   <= 1'b1;
                cmd_pivot_column  <= pivot_column;
                commit            <= 1'b1;
                commit_step       <= step_plus_one;
                commit_column     <= pivot_column;
                reflect_start     <= 1'b1;
                reflect_update    <= 1'b1;
                reflect_first_row <= step_plus_one;
              end
            end
            next_runs  <= step_plus_one < last_step_bound && !pivot_flagged && !pivot_stop;
            fill_start <= !(step_plus_one < last_step_bound && (pivot_flagged || !pivot_stop));
            if (step_plus_one < last_step_bound && !pivot_flagged && pivot_stop)
              result_rank <= step_plus_one;
            else
              result_rank <= last_step_bound;
          end
        end

        UPDATE: begin
          if (phase_slots == 7'd0 || (last_cycle && last_slot)) begin
            cmd_pivot_first <= 1'b0;
            state           <= UPDATE_DRAIN;
            wait_count      <= UPDATE_TAIL;
          end
        end

        // With the reflector already done, the v lead also covers the last panel writes of U. The
        // last write lands ten cycles after the last U command, one before the first read of D.
        UPDATE_DRAIN: begin
          wait_count <= wait_count - 8'd1;
          if (!serial_path && next_runs && v_ready) begin
            step             <= step_plus_one;
            state            <= VECTOR_LEAD;
            cmd_vector_start <= 1'b1;
            wait_count       <= VECTOR_LEAD_CYCLES - 8'd2;
          end else if (wait_count == 8'd0) begin
            if (serial_path) begin
              state       <= RECOMPUTE;
              slot        <= '0;
              cycle       <= '0;
              remaining   <= flagged_width == 7'd0 ? DRAIN_SLOT : recompute_length;
              phase_slots <= flagged_width;
            end else if (next_runs) begin
              step  <= step_plus_one;
              state <= REFLECT_WAIT;
            end else begin
              state <= FILL;
            end
          end
        end

        RECOMPUTE: begin
          if (last_cycle && last_slot) begin
            state         <= RECOMPUTE_WAIT;
            cmd_norms_end <= 1'b1;
          end
        end

        RECOMPUTE_WAIT: begin
          if (pivot_valid) begin
            if (pivot_stop) begin
              result_rank <= step_plus_one;
              state       <= FILL;
              fill_start  <= 1'b1;
            end else begin
              step              <= step_plus_one;
              commit            <= 1'b1;
              commit_step       <= step_plus_one;
              commit_column     <= pivot_column;
              cmd_pivot_column  <= pivot_column;
              reflect_start     <= 1'b1;
              reflect_update    <= 1'b0;
              reflect_first_row <= step_plus_one;
              stream_length     <= next_update_length;
              state             <= STREAM;
              slot              <= '0;
              cycle             <= 8'd1;
              remaining         <= next_update_length - 8'd1;
              phase_slots       <= 7'd1;
            end
          end
        end

        FILL: begin
          if (filled) begin
            state        <= RESULT;
            result_valid <= 1'b1;
          end
        end

        RESULT: begin
          if (result_taken) begin
            state        <= IDLE;
            result_valid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

// Pivoted Householder QR engine, top level.
module qrd_engine #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         sb_done,
  output logic         sb_error,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMNS        = 64 / LANES;
  localparam int UNLOAD_LATENCY = 4;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // RESET TREE
  logic       reset_sync;
  logic       reset_stream;
  logic       reset_sequencer;
  logic       reset_reflector;
  logic       reset_normpivot;
  logic       reset_gates;
  logic       reset_top;
  logic [LANES-1:0] reset_lane;

  sync_2ff u_reset_sync (
    .clk      (clk_core),
    .async_in (rst_n),
    .sync_out (reset_sync)
  );

  always_ff @(posedge clk_core) begin
    reset_stream    <= !reset_sync;
    reset_sequencer <= !reset_sync;
    reset_reflector <= !reset_sync;
    reset_normpivot <= !reset_sync;
    reset_gates     <= !reset_sync;
    reset_top       <= !reset_sync;
    reset_lane      <= {LANES{!reset_sync}};
  end

  // STREAM UNIT
  logic [7:0]   cfg_m;
  logic [6:0]   cfg_n;
  logic [6:0]   cfg_nrhs;
  logic [31:0]  cfg_rho;
  logic         load_start;
  logic         load_valid;
  logic [6:0]   load_row;
  logic [3:0]   load_beat;
  logic [127:0] load_data;
  logic         load_done;
  logic         load_abort;
  logic         result_valid;
  logic [6:0]   result_rank;
  logic         result_overflow;
  logic         result_taken;
  logic         unload_read;
  logic [1:0]   unload_kind;
  logic [5:0]   unload_column;
  logic [6:0]   unload_index;
  logic         unload_data_valid;
  logic [63:0]  unload_data;
  logic [127:0] egress_data;

  qrd_stream #(
    .LANES          (LANES),
    .UNLOAD_LATENCY (UNLOAD_LATENCY)
  ) u_stream (
    .clk               (clk_core),
    .reset             (reset_stream),
    .reset_entry       (!reset_sync),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tdata      (egress_data),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .sb_done           (sb_done),
    .sb_error          (sb_error),
    .cfg_m             (cfg_m),
    .cfg_n             (cfg_n),
    .cfg_nrhs          (cfg_nrhs),
    .cfg_rho           (cfg_rho),
    .load_start        (load_start),
    .load_valid        (load_valid),
    .load_row          (load_row),
    .load_beat         (load_beat),
    .load_data         (load_data),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .result_valid      (result_valid),
    .result_rank       (result_rank),
    .result_overflow   (result_overflow),
    .result_taken      (result_taken),
    .unload_read       (unload_read),
    .unload_kind       (unload_kind),
    .unload_column     (unload_column),
    .unload_index      (unload_index),
    .unload_data_valid (unload_data_valid),
    .unload_data       (unload_data)
  );

  // While no beat is offered the egress data registers take the queue's stale head, so the
  // port is gated with the valid register and reads zero in every such cycle.
  assign m_axis_tdata = egress_data & {128{m_axis_tvalid}};

  // SEQUENCER
  logic        busy;
  logic        clear;
  logic [6:0]  pivoted;
  logic [6:0]  step;
  logic        pivot_valid;
  logic [5:0]  pivot_column;
  logic [31:0] pivot_scale;
  logic        pivot_stop;
  logic        pivot_flagged;
  logic        norm_written;
  logic [63:0] chosen;
  logic [63:0] flagged;
  logic        commit;
  logic [6:0]  commit_step;
  logic [5:0]  commit_column;
  logic        fill_start;
  logic        fill_done;
  logic        v_ready;
  logic        tau_ready;
  logic        reflect_start;
  logic        reflect_update;
  logic [6:0]  reflect_first_row;
  logic        cmd_dot;
  logic        cmd_update;
  logic        cmd_recompute;
  logic        cmd_stream;
  logic        cmd_send;
  logic        cmd_slot_start;
  logic        cmd_first_slot;
  logic [6:0]  cmd_slot;
  logic        cmd_row_op;
  logic [6:0]  cmd_row;
  logic        cmd_read;
  logic        cmd_chain_start;
  logic [1:0]  cmd_part;
  logic        cmd_row_valid;
  logic        cmd_final;
  logic        cmd_scale;
  logic        cmd_reflect;
  logic        cmd_pair_low;
  logic        cmd_pair_high;
  logic        cmd_pivot_first;
  logic [5:0]  cmd_pivot_column;
  logic        cmd_vector_start;
  logic        cmd_norms_begin;
  logic        cmd_norms_init;
  logic        cmd_norms_end;
  logic        sequencer_result_valid;

  qrd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .reset             (reset_sequencer),
    .cfg_m             (cfg_m),
    .cfg_n             (cfg_n),
    .cfg_nrhs          (cfg_nrhs),
    .load_start        (load_start),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .result_valid      (sequencer_result_valid),
    .result_rank       (result_rank),
    .result_taken      (result_taken),
    .pivot_valid       (pivot_valid),
    .pivot_column      (pivot_column),
    .pivot_stop        (pivot_stop),
    .pivot_flagged     (pivot_flagged),
    .chosen            (chosen),
    .flagged           (flagged),
    .commit            (commit),
    .commit_step       (commit_step),
    .commit_column     (commit_column),
    .fill_start        (fill_start),
    .fill_done         (fill_done),
    .v_ready           (v_ready),
    .tau_ready         (tau_ready),
    .reflect_start     (reflect_start),
    .reflect_update    (reflect_update),
    .reflect_first_row (reflect_first_row),
    .busy              (busy),
    .clear             (clear),
    .pivoted           (pivoted),
    .step              (step),
    .cmd_dot           (cmd_dot),
    .cmd_update        (cmd_update),
    .cmd_recompute     (cmd_recompute),
    .cmd_stream        (cmd_stream),
    .cmd_send          (cmd_send),
    .cmd_slot_start    (cmd_slot_start),
    .cmd_first_slot    (cmd_first_slot),
    .cmd_slot          (cmd_slot),
    .cmd_row_op        (cmd_row_op),
    .cmd_row           (cmd_row),
    .cmd_read          (cmd_read),
    .cmd_chain_start   (cmd_chain_start),
    .cmd_part          (cmd_part),
    .cmd_row_valid     (cmd_row_valid),
    .cmd_final         (cmd_final),
    .cmd_scale         (cmd_scale),
    .cmd_reflect       (cmd_reflect),
    .cmd_pair_low      (cmd_pair_low),
    .cmd_pair_high     (cmd_pair_high),
    .cmd_pivot_first   (cmd_pivot_first),
    .cmd_pivot_column  (cmd_pivot_column),
    .cmd_vector_start  (cmd_vector_start),
    .cmd_norms_begin   (cmd_norms_begin),
    .cmd_norms_init    (cmd_norms_init),
    .cmd_norms_end     (cmd_norms_end)
  );

  assign result_valid = sequencer_result_valid;

  // CLOCK GATES
  logic             gate_enable;
  logic [LANES-1:0] lane_clock;
  logic             reflector_clock;
  logic             normpivot_clock;

  // Forced on in reset, because every flop resets synchronously
  assign gate_enable = reset_gates || busy;

  clock_gate u_reflector_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (reflector_clock)
  );

  clock_gate u_normpivot_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (normpivot_clock)
  );

  // LANES
  logic [LANES-1:0]    lane_gather_valid;
  logic [5:0]          lane_gather_word [LANES];
  logic [63:0]         lane_gather_data [LANES];
  logic [LANES-1:0]    lane_norm_valid;
  logic [LANES*6-1:0]  lane_norm_column;
  logic [LANES*32-1:0] lane_norm_value;
  logic [LANES*32-1:0] lane_norm_scale;
  logic [LANES-1:0]    lane_overflow;
  logic [31:0]         v_broadcast;
  logic [31:0]         tau_broadcast;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [COLUMNS-1:0] lane_chosen;
    logic [COLUMNS-1:0] lane_flagged;
    logic [5:0]         load_column;
    logic               load_mine;

    clock_gate u_lane_clock_gate (
      .clk         (clk_core),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    for (genvar lc = 0; lc < COLUMNS; lc++) begin : g_column
      assign lane_chosen[lc]  = chosen[lc * LANES + lane];
      assign lane_flagged[lc] = flagged[lc * LANES + lane];
    end

    // A beat holds columns 4b to 4b+3, so each lane takes at most one word of it
    assign load_column = 6'({load_beat, 2'b00} + 6'(lane % 4));
    assign load_mine   = load_valid && (LANES == 4 || load_beat[0] == 1'(lane / 4)) && {1'b0, load_column} < cfg_n;

    qrd_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk              (lane_clock[lane]),
      .reset            (reset_lane[lane]),
      .enable           (busy),
      .clear            (clear),
      .rows             (cfg_m),
      .columns          (cfg_n),
      .pivoted          (pivoted),
      .step             (step),
      .chosen           (lane_chosen),
      .flagged          (lane_flagged),
      .cmd_dot          (cmd_dot),
      .cmd_update       (cmd_update),
      .cmd_recompute    (cmd_recompute),
      .cmd_stream       (cmd_stream),
      .cmd_send         (cmd_send),
      .cmd_slot_start   (cmd_slot_start),
      .cmd_first_slot   (cmd_first_slot),
      .cmd_slot         (cmd_slot),
      .cmd_row_op       (cmd_row_op),
      .cmd_row          (cmd_row),
      .cmd_read         (cmd_read),
      .cmd_chain_start  (cmd_chain_start),
      .cmd_part         (cmd_part),
      .cmd_row_valid    (cmd_row_valid),
      .cmd_final        (cmd_final),
      .cmd_scale        (cmd_scale),
      .cmd_reflect      (cmd_reflect),
      .cmd_pair_low     (cmd_pair_low),
      .cmd_pair_high    (cmd_pair_high),
      .cmd_pivot_first  (cmd_pivot_first),
      .cmd_pivot_column (cmd_pivot_column),
      .v                (v_broadcast),
      .tau              (tau_broadcast),
      .load_valid       (load_mine),
      .load_row         (load_row),
      .load_column      (load_column),
      .load_word        (load_data[32 * (lane % 4) +: 32]),
      .unload_read      (unload_read && unload_kind == 2'd0),
      .unload_column    (unload_column),
      .unload_word      (unload_index),
      .gather_valid     (lane_gather_valid[lane]),
      .gather_word      (lane_gather_word[lane]),
      .gather_data      (lane_gather_data[lane]),
      .norm_valid       (lane_norm_valid[lane]),
      .norm_column      (lane_norm_column[lane * 6 +: 6]),
      .norm_value       (lane_norm_value[lane * 32 +: 32]),
      .norm_scale       (lane_norm_scale[lane * 32 +: 32]),
      .overflow         (lane_overflow[lane])
    );
  end

  // GATHER
  // Only the owner lane drives its gather word, so the lanes are combined with an OR
  logic        gather_valid;
  logic [5:0]  gather_word;
  logic [63:0] gather_data;
  logic        gather_any;
  logic [5:0]  gather_any_word;
  logic [63:0] gather_any_data;

  always_comb begin
    gather_any      = 1'b0;
    gather_any_word = '0;
    gather_any_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_gather_valid[lane]) begin
        gather_any      = 1'b1;
        gather_any_word = gather_any_word | lane_gather_word[lane];
        gather_any_data = gather_any_data | lane_gather_data[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_top)
      gather_valid <= 1'b0;
    else
      gather_valid <= gather_any;
    gather_word <= gather_any_word;
    gather_data <= gather_any_data;
  end

  // REFLECTOR
  logic        step_write;
  logic [6:0]  step_index;
  logic [31:0] step_beta;
  logic [31:0] step_tau;
  logic        first_element;
  logic        reflector_overflow;

  qrd_reflector u_reflector (
    .clk               (reflector_clock),
    .reset             (reset_reflector),
    .clear             (clear),
    .rows              (cfg_m),
    .step              (step),
    .cmd_dot           (cmd_dot),
    .cmd_update        (cmd_update),
    .cmd_slot          (cmd_slot),
    .cmd_row_op        (cmd_row_op),
    .cmd_row           (cmd_row),
    .cmd_read          (cmd_read),
    .cmd_vector_start  (cmd_vector_start),
    .reflect_start     (reflect_start),
    .reflect_update    (reflect_update),
    .reflect_first_row (reflect_first_row),
    .reflect_scale     (pivot_scale),
    .gather_valid      (gather_valid),
    .gather_word       (gather_word),
    .gather_data       (gather_data),
    .v_out             (v_broadcast),
    .tau               (tau_broadcast),
    .v_ready           (v_ready),
    .tau_ready         (tau_ready),
    .step_write        (step_write),
    .step_index        (step_index),
    .step_beta         (step_beta),
    .step_tau          (step_tau),
    .first_element     (first_element),
    .overflow          (reflector_overflow)
  );

  // NORM AND PIVOT UNIT
  logic [63:0] normpivot_unload_data;
  logic        normpivot_overflow;

  qrd_normpivot #(
    .LANES (LANES)
  ) u_normpivot (
    .clk              (normpivot_clock),
    .reset            (reset_normpivot),
    .clear            (clear),
    .pivoted          (pivoted),
    .rho              (cfg_rho),
    .cmd_dot          (cmd_dot),
    .cmd_recompute    (cmd_recompute),
    .cmd_send         (cmd_send),
    .cmd_slot_start   (cmd_slot_start),
    .cmd_final        (cmd_final),
    .cmd_reflect      (cmd_reflect),
    .cmd_norms_begin  (cmd_norms_begin),
    .cmd_norms_init   (cmd_norms_init),
    .cmd_norms_end    (cmd_norms_end),
    .lane_norm_valid  (lane_norm_valid),
    .lane_norm_column (lane_norm_column),
    .lane_norm_value  (lane_norm_value),
    .lane_norm_scale  (lane_norm_scale),
    .pivot_valid      (pivot_valid),
    .pivot_column     (pivot_column),
    .pivot_scale      (pivot_scale),
    .pivot_stop       (pivot_stop),
    .pivot_flagged    (pivot_flagged),
    .norm_written     (norm_written),
    .chosen           (chosen),
    .flagged          (flagged),
    .commit           (commit),
    .commit_step      (commit_step),
    .commit_column    (commit_column),
    .fill_start       (fill_start),
    .fill_rank        (result_rank),
    .fill_done        (fill_done),
    .step_write       (step_write),
    .step_index       (step_index),
    .step_beta        (step_beta),
    .step_tau         (step_tau),
    .unload_read      (unload_read && unload_kind != 2'd0),
    .unload_kind      (unload_kind),
    .unload_index     (unload_index),
    .unload_data      (normpivot_unload_data),
    .overflow         (normpivot_overflow)
  );

  assign result_overflow = |lane_overflow || reflector_overflow || normpivot_overflow;

  // UNLOAD RESPONSE
  logic [UNLOAD_LATENCY-2:0] unload_pending;
  logic [1:0]                unload_pending_kind [UNLOAD_LATENCY-1];

  always_ff @(posedge clk_core) begin
    if (reset_top) begin
      unload_pending    <= '0;
      unload_data_valid <= 1'b0;
    end else begin
      unload_pending    <= {unload_pending[UNLOAD_LATENCY-3:0], unload_read};
      unload_data_valid <= unload_pending[UNLOAD_LATENCY-2];
    end
  end

  always_ff @(posedge clk_core) begin
    unload_pending_kind[0] <= unload_kind;
    for (int d = 1; d < UNLOAD_LATENCY - 1; d++)
      unload_pending_kind[d] <= unload_pending_kind[d-1];
    unload_data <= unload_pending_kind[UNLOAD_LATENCY-2] == 2'd0 ? gather_data : normpivot_unload_data;
  end

  // PIVOT TURNAROUND
  // The first pivot element of every step after step 0 reaches the reflector within 8 cycles of
  // the last norm that the norm unit wrote, four cycles after the step's commit. The check is off
  // until the reset tree holds a known value after power-up.
  pivot_turnaround: assert property (@(posedge clk_core) disable iff (reset_top !== 1'b0)
    first_element && $past(commit, 4) && $past(commit_step, 4) != 7'd0 |->
      $past(norm_written, 1) || $past(norm_written, 2) || $past(norm_written, 3) || $past(norm_written, 4) ||
      $past(norm_written, 5) || $past(norm_written, 6) || $past(norm_written, 7) || $past(norm_written, 8))
    else $error("qrd_engine: pivot turnaround over 8 cycles");

endmodule

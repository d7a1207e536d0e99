// Measures the pivot turnaround of every step inside the engine and prints a histogram at the end.
module turnaround_monitor (
  input logic       clk_core,
  input logic       reset_top,
  input logic       norm_written,
  input logic       commit,
  input logic [6:0] commit_step,
  input logic       reflect_update,
  input logic       first_element
);

  localparam int BINS = 64;

  longint cycle;
  longint last_norm;
  longint start;
  bit     norm_seen;
  bit     pending;
  bit     pending_recompute;
  int     histogram [2][BINS];
  int     steps [2];
  int     longest [2];
  int     lost;

  initial begin
    for (int path = 0; path < 2; path++) begin
      steps[path] = 0;
      longest[path] = 0;
      for (int bin = 0; bin < BINS; bin++)
        histogram[path][bin] = 0;
    end
    cycle = 0;
    norm_seen = 1'b0;
    pending = 1'b0;
    lost = 0;
  end

  // STEP EVENTS
  // The count starts at the last norm that the norm unit wrote before the step's commit, taken
  // from its store write rather than from the engine's own end-of-step flag. Step 0 follows the
  // initial norms, which are not downdated, so it is not counted.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (reset_top !== 1'b0) begin
      norm_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (norm_written) begin
        last_norm <= cycle;
        norm_seen <= 1'b1;
      end
      if (commit && commit_step != 7'd0) begin
        if (pending || !norm_seen)
          lost++;
        pending <= norm_seen;
        pending_recompute <= !reflect_update;
        start <= last_norm;
        norm_seen <= 1'b0;
      end else if (pending && first_element) begin
        automatic int path = pending_recompute ? 1 : 0;
        automatic longint turnaround = cycle - start;
        histogram[path][turnaround < BINS ? turnaround : BINS - 1]++;
        steps[path]++;
        if (turnaround > longest[path])
          longest[path] = int'(turnaround);
        pending <= 1'b0;
      end
    end
  end

  // REPORT
  final begin
    for (int path = 0; path < 2; path++) begin
      string line;
      line = "";
      for (int bin = 0; bin < BINS; bin++)
        if (histogram[path][bin] != 0)
          line = {line, $sformatf(" %0d:%0d", bin, histogram[path][bin])};
      $display("TURNAROUND %s steps %0d max %0d histogram%s", path ? "recompute" : "plain", steps[path],
               longest[path], line);
    end
    $display("TURNAROUND unmatched %0d", lost);
  end

endmodule

bind qrd_engine turnaround_monitor u_turnaround_monitor (
  .clk_core       (clk_core),
  .reset_top      (reset_top),
  .norm_written   (u_normpivot.result_valid),
  .commit         (commit),
  .commit_step    (commit_step),
  .reflect_update (reflect_update),
  .first_element  (first_element)
);

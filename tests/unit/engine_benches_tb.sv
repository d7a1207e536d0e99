// Both four-lane engine benches in one build, the one to run named by +unit.
module engine_benches_tb;

  string unit;

  lanes4_tb u_lanes4 ();

  reset_entry_tb u_reset_entry ();

  initial begin
    if (!$value$plusargs("unit=%s", unit) || (unit != "lanes4" && unit != "reset_entry"))
      $fatal(1, "engine_benches_tb: +unit must name lanes4 or reset_entry");
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 2.5;      // 200 MHz shift clock
  localparam int EDGES = LONGEST + EXTRA_BITS;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         sb_done;
  logic         sb_error;

  qrd_engine dut (.*);

  logic [15:0] pattern [EDGES];
  int          first_known [16];
  int          mismatches [16];

  // PATTERN
  // A 16-bit LFSR a chain, seeded apart, so that a swapped or shorted chain shows
  initial begin
    logic [15:0] state [16];
    for (int chain = 0; chain < 16; chain++)
      state[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
    for (int edge_index = 0; edge_index < EDGES; edge_index++)
      for (int chain = 0; chain < 16; chain++) begin
        pattern[edge_index][chain] = state[chain][0];
        state[chain] = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5], state[chain][15:1]};
      end
  end

  // SHIFT AND COMPARE
  // Every flop starts unknown, so an output must stay unknown until exactly its chain's length of
  // edges and then repeat the pattern, inverted where the chain has an odd number of inversions.
  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    #(HALF_PERIOD);
    for (int edges = 1; edges <= EDGES; edges++) begin
      scan_in = pattern[edges - 1];
      #(HALF_PERIOD) clk_core = 1'b1;
      #(HALF_PERIOD) clk_core = 1'b0;
      for (int chain = 0; chain < 16; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edges;
        if (edges >= LENGTH[chain] && edges < LENGTH[chain] + EXTRA_BITS &&
            scan_out[chain] !== (pattern[edges - LENGTH[chain]][chain] ^ INVERTS[chain]))
          mismatches[chain]++;
      end
    end
    for (int chain = 0; chain < 16; chain++)
      $display("chain %0d: first known after %0d edges, %0d mismatches", chain, first_known[chain], mismatches[chain]);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule

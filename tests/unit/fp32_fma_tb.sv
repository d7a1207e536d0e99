// Self-checking testbench for fp32_fma against generated vectors.
module fp32_fma_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 4;

  logic        clk;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result;

  fp32_fma dut (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  logic [127:0] vectors [0:MAX_VECTORS];
  logic [95:0]  chain [0:MAX_VECTORS];
  int           chain_count;
  int           chain_passed;
  string        cases_dir;
  int           vector_count;
  int           issued;
  int           issue_index;
  bit           issue_valid;
  int           passed;
  int           failed;
  int           stalls;
  int           pipe_index [LATENCY];
  bit           pipe_valid [LATENCY];
  bit           last_edge_enabled;
  logic [31:0]  held_result;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // PIPELINE SHADOW
  // Tracks which vector sits in each stage, moving only on enabled edges.
  always @(posedge clk) begin
    last_edge_enabled <= enable;
    if (enable) begin
      for (int s = LATENCY - 1; s > 0; s--) begin
        pipe_index[s] <= pipe_index[s-1];
        pipe_valid[s] <= pipe_valid[s-1];
      end
      pipe_index[0] <= issue_index;
      pipe_valid[0] <= issue_valid;
    end
  end

  task automatic check_output();
    logic [127:0] vector;
    if (last_edge_enabled && pipe_valid[LATENCY-1]) begin
      vector = vectors[pipe_index[LATENCY-1] + 1];
      if (result === vector[31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("MISMATCH %0d: fma(%08x, %08x, %08x) = %08x, expected %08x", pipe_index[LATENCY-1], vector[127:96], vector[95:64], vector[63:32], result, vector[31:0]);
        end
      end
    end
    if (!last_edge_enabled && result !== held_result) begin
      failed++;
      $display("MISMATCH: output changed during a stall (%08x to %08x)", held_result, result);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    vectors[0] = 128'hx;
    $readmemh({cases_dir, "/fp32_fma.hex"}, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 128'd0 || vectors[0] > 128'(MAX_VECTORS)) begin
      $fatal(1, "no vectors read from %s/fp32_fma.hex", cases_dir);
    end
    vector_count = int'(vectors[0]);
    chain[0] = 96'hx;
    $readmemh({cases_dir, "/fp32_fma_chain.hex"}, chain);
    if ($isunknown(chain[0]) || chain[0] == 96'd0 || chain[0] > 96'(MAX_VECTORS)) begin
      $fatal(1, "no vectors read from %s/fp32_fma_chain.hex", cases_dir);
    end
    chain_count = int'(chain[0]);
    for (int i = 1; i <= vector_count; i++) begin
      if ($isunknown(vectors[i])) begin
        $fatal(1, "vector %0d of %0d is missing", i - 1, vector_count);
      end
    end

    issued = 0;
    passed = 0;
    failed = 0;
    stalls = 0;
    for (int s = 0; s < LATENCY; s++) begin
      pipe_valid[s] = 1'b0;
      pipe_index[s] = 0;
    end
    last_edge_enabled = 1'b0;
    issue_valid = 1'b0;
    issue_index = 0;
    enable = 1'b0;
    a = 32'd0;
    b = 32'd0;
    c = 32'd0;

    // Random stalls and garbage operands while stalled
    while (issued < vector_count || pipe_valid[0] || pipe_valid[1] || pipe_valid[2] || pipe_valid[3]) begin
      @(negedge clk);
      check_output();
      held_result = result;
      enable = ($urandom_range(0, 9) < 8);
      issue_valid = enable && issued < vector_count;
      issue_index = issued;
      if (issue_valid) begin
        a = vectors[issued + 1][127:96];
        b = vectors[issued + 1][95:64];
        c = vectors[issued + 1][63:32];
        issued++;
      end else begin
        a = $urandom();
        b = $urandom();
        c = $urandom();
      end
      if (!enable) begin
        stalls++;
      end
    end
    @(negedge clk);
    check_output();

    // Four interleaved chains fed straight from the output, which must hold
    // the sum issued four enabled cycles earlier
    chain_passed = 0;
    issue_valid = 1'b0;
    for (int i = 0; i < chain_count + 4; ) begin
      @(negedge clk);
      enable = ($urandom_range(0, 9) < 8);
      if (enable) begin
        if (i >= 4) begin
          if (result === chain[i - 3][31:0]) begin
            chain_passed++;
          end else begin
            failed++;
            if (failed <= 20) begin
              $display("MISMATCH chain %0d: %08x, expected %08x", i - 4, result, chain[i - 3][31:0]);
            end
          end
        end
        if (i < chain_count) begin
          a = chain[i + 1][95:64];
          b = chain[i + 1][63:32];
          c = (i < 4) ? 32'd0 : result;
        end
        i++;
      end else begin
        a = $urandom();
        b = $urandom();
        c = $urandom();
      end
    end
    passed += chain_passed;

    $display("fp32_fma: %0d vectors, %0d chain elements, %0d stall cycles", vector_count, chain_count, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_count + chain_count) begin
      $fatal(1, "fp32_fma testbench failed");
    end
    $finish;
  end

endmodule

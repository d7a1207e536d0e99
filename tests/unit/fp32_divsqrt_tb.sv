// Self-checking testbench for fp32_divsqrt against generated vectors.
module fp32_divsqrt_tb;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 27;                 // start cycle to done cycle

  logic        clk;
  logic        reset;
  logic        start;
  logic        op_sqrt;
  logic [31:0] a;
  logic [31:0] b;
  logic        busy;
  logic        done;
  logic [31:0] result;

  fp32_divsqrt dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .op_sqrt(op_sqrt),
    .a(a),
    .b(b),
    .busy(busy),
    .done(done),
    .result(result)
  );

  logic [95:0] div_vectors [0:MAX_VECTORS];
  logic [95:0] sqrt_vectors [0:MAX_VECTORS];
  string       cases_dir;
  int          div_count;
  int          sqrt_count;
  int          div_next;
  int          sqrt_next;
  int          passed;
  int          failed;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  task automatic load_vectors(input string name, output int count, ref logic [95:0] table_data [0:MAX_VECTORS]);
    table_data[0] = 96'hx;
    $readmemh({cases_dir, "/", name}, table_data);
    if ($isunknown(table_data[0]) || table_data[0] == 96'd0 || table_data[0] > 96'(MAX_VECTORS)) begin
      $fatal(1, "no vectors read from %s/%s", cases_dir, name);
    end
    count = int'(table_data[0]);
    for (int i = 1; i <= count; i++) begin
      if ($isunknown(table_data[i])) begin
        $fatal(1, "%s: vector %0d of %0d is missing", name, i - 1, count);
      end
    end
  endtask

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // One operation: start for a cycle, then wait for done and check the
  // latency, the busy flag, the single-cycle done pulse and the result.
  task automatic run_operation(input logic sqrt, input logic [95:0] vector, input int index);
    int cycles;
    if (busy) begin
      fail($sformatf("busy before start of vector %0d", index));
    end
    start = 1'b1;
    op_sqrt = sqrt;
    a = vector[95:64];
    b = vector[63:32];
    @(negedge clk);
    start = 1'b0;
    a = $urandom();
    b = $urandom();
    op_sqrt = 1'($urandom_range(0, 1));
    cycles = 1;
    while (!done && cycles < 100) begin
      if (!busy) begin
        fail($sformatf("busy low during vector %0d", index));
      end
      if ($urandom_range(0, 7) == 0) begin
        start = 1'b1;
      end
      @(negedge clk);
      start = 1'b0;
      cycles++;
    end
    if (cycles != LATENCY) begin
      fail($sformatf("%s vector %0d took %0d cycles", sqrt ? "sqrt" : "div", index, cycles));
    end
    if (result === vector[31:0]) begin
      passed++;
    end else begin
      fail($sformatf("%s(%08x, %08x) = %08x, expected %08x", sqrt ? "sqrt" : "div", vector[95:64], vector[63:32], result, vector[31:0]));
    end
    if (busy) begin
      fail("busy high in the done cycle");
    end
  endtask

  // Idle cycles after done: done must drop and the result must hold
  task automatic idle_check(input int cycles);
    logic [31:0] held;
    held = result;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (done || busy || result !== held) begin
        fail("done, busy or result moved while idle");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    load_vectors("fp32_div.hex", div_count, div_vectors);
    load_vectors("fp32_sqrt.hex", sqrt_count, sqrt_vectors);

    passed = 0;
    failed = 0;
    start = 1'b0;
    op_sqrt = 1'b0;
    a = 32'd0;
    b = 32'd0;

    // Reset, then a reset in mid-operation that must cancel it
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (busy || done) begin
      fail("busy or done after reset");
    end
    start = 1'b1;
    a = 32'h3F80_0000;
    b = 32'h4040_0000;
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < 40; i++) begin
      if (busy || done) begin
        fail("operation survived a reset");
      end
      @(negedge clk);
    end

    // Interleaved vectors, back to back or with idle gaps
    div_next = 0;
    sqrt_next = 0;
    while (div_next < div_count || sqrt_next < sqrt_count) begin
      if (sqrt_next >= sqrt_count || (div_next < div_count && $urandom_range(0, 1) == 0)) begin
        run_operation(1'b0, div_vectors[div_next + 1], div_next);
        div_next++;
      end else begin
        run_operation(1'b1, sqrt_vectors[sqrt_next + 1], sqrt_next);
        sqrt_next++;
      end
      // Otherwise the next start goes in the done cycle
      if ($urandom_range(0, 3) == 0) begin
        idle_check($urandom_range(1, 3));
      end
    end

    $display("fp32_divsqrt: %0d div and %0d sqrt vectors", div_count, sqrt_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != div_count + sqrt_count) begin
      $fatal(1, "fp32_divsqrt testbench failed");
    end
    $finish;
  end

endmodule

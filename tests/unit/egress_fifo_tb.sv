// Self-checking testbench for the egress beat queue against a reference queue.
module egress_fifo_tb;

  localparam int WIDTH = 129;
  localparam int DEPTH = 9;
  localparam int CYCLES = 20000;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             push = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic             pop = 1'b0;
  logic [WIDTH-1:0] head;
  logic             empty;

  logic [WIDTH-1:0] expected [$];
  int               passed;
  int               failed;
  int               seed;
  int               fill_percent;
  int               most;

  qrd_egress_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .empty     (empty)
  );

  always #1 clk = !clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // RESET
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // TRAFFIC
    // The fill level drifts between empty and full, so both pointers wrap many times. As in
    // the egress, a push never meets a full queue.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 500 == 0)
        fill_percent = $urandom_range(20, 80);
      if (empty !== (expected.size() == 0)) begin
        failed++;
        $display("MISMATCH cycle %0d: empty %b with %0d beats held", cycle, empty, expected.size());
      end else if (!empty) begin
        if (head === expected[0]) begin
          passed++;
        end else begin
          failed++;
          $display("MISMATCH cycle %0d: head %033x, expected %033x", cycle, head, expected[0]);
        end
      end
      push      = expected.size() < DEPTH && $urandom_range(99) < fill_percent;
      pop       = expected.size() > 0 && $urandom_range(99) >= fill_percent;
      push_data = {$urandom, $urandom, $urandom, $urandom, 1'($urandom)};
      @(posedge clk);
      if (pop)
        void'(expected.pop_front());
      if (push)
        expected.push_back(push_data);
      most = expected.size() > most ? expected.size() : most;
    end
    @(negedge clk);
    push = 1'b0;
    pop  = 1'b0;

    if (most != DEPTH) begin
      failed++;
      $display("MISMATCH: the queue never filled (at most %0d of %0d beats)", most, DEPTH);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

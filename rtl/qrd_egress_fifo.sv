// Beat queue between the egress assembler and the egress port registers.
module qrd_egress_fifo #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 9
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_popped;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // The pop comes from m_axis_tready late in the cycle, so both next counts are formed from the
  // push alone and the pop only selects one of them
  assign count_kept   = count + COUNT_BITS'(push);
  assign count_popped = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  assign head  = storage[read_pointer];
  assign empty = count == '0;

  // POINTER RANGE
  // A pointer past DEPTH - 1 would read beyond the storage, which the 4-bit pointers of the
  // default depth can address. The check starts on the edge after the first one that sees
  // the reset, as in the SRAM wrappers.
  bit reset_seen = 1'b0;

  reset_reached: assert property (@(posedge clk) 1'b1)
    reset_seen = reset_seen || $sampled(reset) === 1'b1;

  pointers_in_range: assert property (@(posedge clk) reset_seen |->
    int'(write_pointer) < DEPTH && int'(read_pointer) < DEPTH && int'(count) <= DEPTH)
    else $error("qrd_egress_fifo: pointer or count out of range");

endmodule

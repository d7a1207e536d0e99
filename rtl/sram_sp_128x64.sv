// Reflector memory wrapper around one 128x64 single-port macro.
module sram_sp_128x64 (
  input  logic        clk,
  input  logic        reset,   // for the collision check only
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // COLLISION CHECK
  // A read and a write in one cycle means the schedule lost a slot. The enables come from
  // flops that reset on this clock, so the check starts on the edge after the first one that
  // sees the unit's reset, and stays on through later resets. The flag is set in an action
  // block, which synthesis leaves out.
  bit reset_seen = 1'b0;

  reset_reached: assert property (@(posedge clk) 1'b1)
    reset_seen = reset_seen || $sampled(reset) === 1'b1;

  no_collision: assert property (@(posedge clk) reset_seen |-> !(read_enable && write_enable))
    else $error("sram_sp_128x64: read and write in the same cycle");

endmodule

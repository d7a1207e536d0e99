// Reflector memory wrapper around one 128x64 single-port macro.
module sram_sp_128x64 (
  input  logic        clk,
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

  // A read and a write in one cycle means the schedule lost a slot. Unknown
  // enables before the reset has acted are not a collision.
  no_collision: assert property (@(posedge clk) !(read_enable === 1'b1 && write_enable === 1'b1))
    else $error("sram_sp_128x64: read and write in the same cycle");

endmodule

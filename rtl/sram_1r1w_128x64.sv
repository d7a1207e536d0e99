// Norm store wrapper around one 128x64 register-file macro.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        reset,   // for the collision check only
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both ports run on the one core clock, and every write is a whole word
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // COLLISION CHECK
  // The norm unit never reads a word in the cycle that writes it, so no result depends on the
  // macro's read-during-write behaviour. The check starts as in the single-port wrappers.
  bit reset_seen = 1'b0;

  reset_reached: assert property (@(posedge clk) 1'b1)
    reset_seen = reset_seen || $sampled(reset) === 1'b1;

  no_collision: assert property (@(posedge clk) reset_seen |->
    !(read_enable && write_enable && read_address == write_address))
    else $error("sram_1r1w_128x64: read and write of one word in the same cycle");

endmodule

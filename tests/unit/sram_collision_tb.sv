// Testbench for the SRAM wrappers' collision assertions.
module sram_collision_tb;

  localparam int WORDS = 16;

  logic        clk = 1'b0;
  logic        reset = 1'b0;

  logic        panel_read = 1'b0;
  logic        panel_write = 1'b0;
  logic [7:0]  panel_address = '0;
  logic [63:0] panel_write_data = '0;
  logic [63:0] panel_read_data;

  logic        vstore_read = 1'b0;
  logic        vstore_write = 1'b0;
  logic [6:0]  vstore_address = '0;
  logic [63:0] vstore_write_data = '0;
  logic [63:0] vstore_read_data;

  logic        norm_read = 1'b0;
  logic [6:0]  norm_read_address = '0;
  logic [63:0] norm_read_data;
  logic        norm_write = 1'b0;
  logic [6:0]  norm_write_address = '0;
  logic [63:0] norm_write_data = '0;

  string       collision;
  int          passed;
  int          failed;

  sram_sp_256x64 u_panel (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (panel_read),
    .write_enable (panel_write),
    .address      (panel_address),
    .write_data   (panel_write_data),
    .read_data    (panel_read_data)
  );

  sram_sp_128x64 u_vstore (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (vstore_read),
    .write_enable (vstore_write),
    .address      (vstore_address),
    .write_data   (vstore_write_data),
    .read_data    (vstore_read_data)
  );

  sram_1r1w_128x64 u_normstore (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (norm_read),
    .read_address  (norm_read_address),
    .read_data     (norm_read_data),
    .write_enable  (norm_write),
    .write_address (norm_write_address),
    .write_data    (norm_write_data)
  );

  always #1 clk = !clk;

  function automatic logic [63:0] word(int memory, int address);
    return {32'(memory), 32'(address * 32'h9e37_79b9)};
  endfunction

  task automatic idle();
    panel_read   <= 1'b0;
    panel_write  <= 1'b0;
    vstore_read  <= 1'b0;
    vstore_write <= 1'b0;
    norm_read    <= 1'b0;
    norm_write   <= 1'b0;
  endtask

  task automatic compare(string memory, logic [63:0] actual, logic [63:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH %s: read %016x, expected %016x", memory, actual, expected);
    end
  endtask

  // Both enables of each memory high, the norm store on one word
  task automatic collide(string memory);
    $display("collision on %s", memory);
    idle();
    case (memory)
      "panel": begin
        panel_read  <= 1'b1;
        panel_write <= 1'b1;
      end
      "vstore": begin
        vstore_read  <= 1'b1;
        vstore_write <= 1'b1;
      end
      "normstore": begin
        norm_read          <= 1'b1;
        norm_read_address  <= 7'd5;
        norm_write         <= 1'b1;
        norm_write_address <= 7'd5;
      end
      default: $fatal(1, "unknown memory %s", memory);
    endcase
    @(posedge clk);
    idle();
  endtask

  initial begin
    if (!$value$plusargs("collision=%s", collision))
      collision = "";

    // POWER-UP
    // Every memory sees both enables before the first reset, which must not count
    panel_read         <= 1'b1;
    panel_write        <= 1'b1;
    vstore_read        <= 1'b1;
    vstore_write       <= 1'b1;
    norm_read          <= 1'b1;
    norm_write         <= 1'b1;
    norm_read_address  <= 7'd3;
    norm_write_address <= 7'd3;
    repeat (3) @(posedge clk);
    reset <= 1'b1;
    @(posedge clk);
    idle();
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // WRITES
    // The norm store reads the word written one cycle earlier, beside its write
    for (int address = 0; address < WORDS; address++) begin
      panel_write        <= 1'b1;
      panel_address      <= 8'(address);
      panel_write_data   <= word(0, address);
      vstore_write       <= 1'b1;
      vstore_address     <= 7'(address);
      vstore_write_data  <= word(1, address);
      norm_write         <= 1'b1;
      norm_write_address <= 7'(address);
      norm_write_data    <= word(2, address);
      norm_read          <= address > 0;
      norm_read_address  <= 7'(address - 1);
      @(posedge clk);
      idle();
      @(posedge clk);
      if (address > 0)
        compare("normstore", norm_read_data, word(2, address - 1));
    end

    // READS ON ALTERNATE CYCLES
    for (int address = 0; address < WORDS; address++) begin
      panel_read     <= 1'b1;
      panel_address  <= 8'(address);
      vstore_read    <= 1'b1;
      vstore_address <= 7'(address);
      @(posedge clk);
      idle();
      @(posedge clk);
      compare("panel", panel_read_data, word(0, address));
      compare("vstore", vstore_read_data, word(1, address));
    end

    // FAULTS
    // A collision after the reset must stop the run, and so must one during a later reset
    if (collision == "reset") begin
      reset <= 1'b1;
      repeat (2) @(posedge clk);
      collide("panel");
      reset <= 1'b0;
    end else if (collision != "") begin
      collide(collision);
    end
    repeat (4) @(posedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Stream unit: AXI4-Stream ingress and egress of the engine.
module qrd_stream #(
  parameter int LANES          = 8,
  parameter int UNLOAD_LATENCY = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_entry,  // reset tree input, one edge ahead of reset

  // INGRESS STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // EGRESS STREAM
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // SIDEBAND
  output logic         sb_done,
  output logic         sb_error,

  // CONFIGURATION
  output logic [7:0]   cfg_m,
  output logic [6:0]   cfg_n,
  output logic [6:0]   cfg_nrhs,
  output logic [31:0]  cfg_rho,

  // LOAD
  output logic         load_start,
  output logic         load_valid,
  output logic [6:0]   load_row,
  output logic [3:0]   load_beat,
  output logic [127:0] load_data,
  output logic         load_done,
  output logic         load_abort,

  // RESULT
  input  logic         result_valid,
  input  logic [6:0]   result_rank,
  input  logic         result_overflow,
  output logic         result_taken,

  // UNLOAD READS
  output logic         unload_read,
  output logic [1:0]   unload_kind,
  output logic [5:0]   unload_column,
  output logic [6:0]   unload_index,
  input  logic         unload_data_valid,
  input  logic [63:0]  unload_data
);

  logic [6:0] cfg_p;

  qrd_stream_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .reset_entry   (reset_entry),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .sb_error      (sb_error),
    .cfg_m         (cfg_m),
    .cfg_n         (cfg_n),
    .cfg_nrhs      (cfg_nrhs),
    .cfg_rho       (cfg_rho),
    .cfg_p         (cfg_p),
    .load_start    (load_start),
    .load_valid    (load_valid),
    .load_row      (load_row),
    .load_beat     (load_beat),
    .load_data     (load_data),
    .load_done     (load_done),
    .load_abort    (load_abort),
    .result_taken  (result_taken)
  );

  qrd_stream_egress #(
    .LANES          (LANES),
    .UNLOAD_LATENCY (UNLOAD_LATENCY)
  ) u_egress (
    .clk               (clk),
    .reset             (reset),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .sb_done           (sb_done),
    .sb_error          (sb_error),
    .cfg_m             (cfg_m),
    .cfg_n             (cfg_n),
    .cfg_nrhs          (cfg_nrhs),
    .cfg_p             (cfg_p),
    .load_done         (load_done),
    .result_valid      (result_valid),
    .result_rank       (result_rank),
    .result_overflow   (result_overflow),
    .result_taken      (result_taken),
    .unload_read       (unload_read),
    .unload_kind       (unload_kind),
    .unload_column     (unload_column),
    .unload_index      (unload_index),
    .unload_data_valid (unload_data_valid),
    .unload_data       (unload_data)
  );

endmodule

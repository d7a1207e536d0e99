// Egress stream: result read scheduling, beat packing and the egress port registers.
module qrd_stream_egress #(
  parameter int LANES          = 8,
  parameter int UNLOAD_LATENCY = 4
) (
  input  logic         clk,
  input  logic         reset,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         sb_done,
  input  logic         sb_error,

  input  logic [7:0]   cfg_m,
  input  logic [6:0]   cfg_n,
  input  logic [6:0]   cfg_nrhs,
  input  logic [6:0]   cfg_p,
  input  logic         load_done,

  input  logic         result_valid,
  input  logic [6:0]   result_rank,
  input  logic         result_overflow,
  output logic         result_taken,

  output logic         unload_read,
  output logic [1:0]   unload_kind,
  output logic [5:0]   unload_column,
  output logic [6:0]   unload_index,
  input  logic         unload_data_valid,
  input  logic [63:0]  unload_data
);

  // Credits cover the request register, the read latency, the response
  // register, the assembler, the queue and the registered pop.
  localparam int QUEUE_DEPTH = UNLOAD_LATENCY + 5;
  localparam int PIPE_STAGES = UNLOAD_LATENCY + 2;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] KIND_PANEL = 2'd0;
  localparam logic [1:0] KIND_TAU   = 2'd1;
  localparam logic [1:0] KIND_BETA  = 2'd2;
  localparam logic [1:0] KIND_PERM  = 2'd3;

  typedef enum logic [2:0] {
    PLACE_NONE,
    PLACE_HEADER,
    PLACE_WORD,
    PLACE_PAIR,
    PLACE_BYTE
  } place_t;

  typedef enum logic [2:0] {
    UNLOAD_IDLE,
    UNLOAD_HEADER,
    UNLOAD_TAU,
    UNLOAD_PERM,
    UNLOAD_R,
    UNLOAD_QTB,
    UNLOAD_WAIT
  } section_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    place_t     place;
    logic [5:0] slot;      // word, pair or byte position, permutation entry for bytes
    logic       low_enable;
    logic       high_enable;
    logic       end_beat;
    logic       end_packet;
  } operation_t;

  // RESULT TRACKING

  section_t    section;
  logic [6:0]  index;      // tau step, permutation entry, R column or right-hand side
  logic [5:0]  pair;       // row pair within an R or Q^T b column
  logic        second;     // beta half of the pair that holds the diagonal
  logic        pending;    // a loaded problem whose result is not yet sent
  logic [6:0]  rank;
  logic        overflow;
  logic [15:0] sequence_number;
  logic [6:0]  rank_last;
  logic [6:0]  p_last;
  logic [6:0]  nrhs_last;
  logic [5:0]  r_pair_last;
  logic [5:0]  q_pair_last;
  logic        rank_zero;
  logic        nrhs_zero;
  logic [6:0]  perm_captured;
  logic [5:0]  perm_table [64];

  // OPERATION SCHEDULE

  operation_t  operation;
  logic [1:0]  operation_kind;
  logic [5:0]  operation_column;
  logic [6:0]  operation_index;
  logic        needs_perm;
  logic        column_done;
  logic        pair_done;
  logic [6:0]  row_low;
  logic [6:0]  row_high;
  logic        high_in_list;
  logic        last_pair_of_beat;
  logic        credit_ok;
  logic        issue;
  logic [CREDIT_BITS-1:0] reserved;

  assign row_low  = {pair, 1'b0};
  assign row_high = {pair, 1'b1};

  always_comb begin
    operation         = '0;
    operation_kind    = KIND_PANEL;
    operation_column  = 6'd0;
    operation_index   = 7'd0;
    needs_perm        = 1'b0;
    column_done       = 1'b0;
    pair_done         = 1'b0;
    high_in_list      = 1'b0;
    last_pair_of_beat = 1'b0;

    case (section)
      UNLOAD_HEADER: begin
        operation.valid    = 1'b1;
        operation.place    = PLACE_HEADER;
        operation.end_beat = 1'b1;
      end

      UNLOAD_TAU: begin
        operation.valid    = 1'b1;
        operation.read     = 1'b1;
        operation.place    = PLACE_WORD;
        operation.slot     = {4'd0, index[1:0]};
        operation.end_beat = (index[1:0] == 2'd3) | (index == rank_last);
        operation_kind     = KIND_TAU;
        operation_index    = index;
      end

      UNLOAD_PERM: begin
        operation.valid      = 1'b1;
        operation.read       = 1'b1;
        operation.place      = PLACE_BYTE;
        operation.slot       = index[5:0];
        operation.end_beat   = (index[3:0] == 4'hF) | (index == p_last);
        operation.end_packet = (index == p_last) & rank_zero & nrhs_zero;
        operation_kind       = KIND_PERM;
        operation_index      = index;
      end

      UNLOAD_R: begin
        high_in_list      = row_high < rank;
        last_pair_of_beat = pair[0] | (pair == r_pair_last);
        operation.valid   = 1'b1;
        operation_index   = {1'b0, pair};
        operation_column  = perm_table[index[5:0]];
        if (row_low > index) begin
          // The rest of the beat lies below the diagonal.
          operation.place    = PLACE_NONE;
          operation.end_beat = 1'b1;
          column_done        = {pair[5:1], 1'b1} >= r_pair_last;
        end else if (row_low == index) begin
          operation.read     = 1'b1;
          operation.place    = PLACE_WORD;
          operation.slot     = {4'd0, pair[0], 1'b0};
          operation_kind     = KIND_BETA;
          operation_index    = index;
          pair_done          = 1'b1;
        end else if ((row_high == index) & second) begin
          operation.read     = 1'b1;
          operation.place    = PLACE_WORD;
          operation.slot     = {4'd0, pair[0], 1'b1};
          operation_kind     = KIND_BETA;
          operation_index    = index;
          pair_done          = 1'b1;
        end else begin
          operation.read        = 1'b1;
          operation.place       = PLACE_PAIR;
          operation.slot        = {5'd0, pair[0]};
          operation.low_enable  = 1'b1;
          operation.high_enable = high_in_list & (row_high != index);
          needs_perm            = 1'b1;
          pair_done             = (row_high != index) | ~high_in_list;
        end
        if (pair_done) begin
          operation.end_beat = last_pair_of_beat;
          column_done        = pair == r_pair_last;
        end
        operation.end_packet = column_done & (index == p_last) & nrhs_zero;
      end

      UNLOAD_QTB: begin
        operation.valid       = 1'b1;
        operation.read        = 1'b1;
        operation.place       = PLACE_PAIR;
        operation.slot        = {5'd0, pair[0]};
        operation.low_enable  = 1'b1;
        operation.high_enable = {1'b0, row_high} < cfg_m;
        operation.end_beat    = pair[0] | (pair == q_pair_last);
        column_done           = pair == q_pair_last;
        operation.end_packet  = column_done & (index == nrhs_last);
        operation_column      = 6'(cfg_p + index);
        operation_index       = {1'b0, pair};
      end

      default: begin
      end
    endcase
  end

  assign credit_ok = ~operation.end_beat | (reserved < CREDIT_BITS'(QUEUE_DEPTH));
  assign issue     = operation.valid & credit_ok & (~needs_perm | (perm_captured > index));

  always_ff @(posedge clk) begin
    if (reset) begin
      section         <= UNLOAD_IDLE;
      index           <= 7'd0;
      pair            <= 6'd0;
      second          <= 1'b0;
      pending         <= 1'b0;
      sequence_number <= 16'd0;
    end else begin
      if (load_done) begin
        pending <= 1'b1;
      end

      case (section)
        UNLOAD_IDLE: begin
          if (pending & result_valid) begin
            section <= UNLOAD_HEADER;
          end
        end

        UNLOAD_HEADER: begin
          if (issue) begin
            section <= rank_zero ? UNLOAD_PERM : UNLOAD_TAU;
            index   <= 7'd0;
          end
        end

        UNLOAD_TAU: begin
          if (issue) begin
            if (index == rank_last) begin
              section <= UNLOAD_PERM;
              index   <= 7'd0;
            end else begin
              index <= index + 7'd1;
            end
          end
        end

        UNLOAD_PERM: begin
          if (issue) begin
            if (index == p_last) begin
              section <= !rank_zero ? UNLOAD_R : !nrhs_zero ? UNLOAD_QTB : UNLOAD_WAIT;
              index   <= 7'd0;
              pair    <= 6'd0;
              second  <= 1'b0;
            end else begin
              index <= index + 7'd1;
            end
          end
        end

        UNLOAD_R: begin
          if (issue) begin
            if (column_done) begin
              pair   <= 6'd0;
              second <= 1'b0;
              if (index == p_last) begin
                section <= nrhs_zero ? UNLOAD_WAIT : UNLOAD_QTB;
                index   <= 7'd0;
              end else begin
                index <= index + 7'd1;
              end
            end else if (operation.place == PLACE_NONE) begin
              pair <= {pair[5:1], 1'b1} + 6'd1;
            end else if (pair_done) begin
              pair   <= pair + 6'd1;
              second <= 1'b0;
            end else begin
              second <= 1'b1;
            end
          end
        end

        UNLOAD_QTB: begin
          if (issue) begin
            if (column_done) begin
              pair <= 6'd0;
              if (index == nrhs_last) begin
                section <= UNLOAD_WAIT;
              end else begin
                index <= index + 7'd1;
              end
            end else begin
              pair <= pair + 6'd1;
            end
          end
        end

        default: begin
          if (result_taken) begin
            section         <= UNLOAD_IDLE;
            pending         <= 1'b0;
            sequence_number <= sequence_number + 16'd1;
          end
        end
      endcase
    end
  end

  // Result figures, taken when the unload starts
  always_ff @(posedge clk) begin
    if (section == UNLOAD_IDLE) begin
      rank        <= result_rank;
      overflow    <= result_overflow;
      rank_last   <= result_rank - 7'd1;
      rank_zero   <= result_rank == 7'd0;
      r_pair_last <= 6'((result_rank - 7'd1) >> 1);
      p_last      <= cfg_p - 7'd1;
      nrhs_last   <= cfg_nrhs - 7'd1;
      nrhs_zero   <= cfg_nrhs == 7'd0;
      q_pair_last <= 6'((cfg_m - 8'd1) >> 1);
    end
  end

  // READ REQUESTS

  operation_t operation_pipe [PIPE_STAGES];

  always_ff @(posedge clk) begin
    unload_kind   <= operation_kind;
    unload_column <= operation_column;
    unload_index  <= operation_index;
    if (reset) begin
      unload_read <= 1'b0;
    end else begin
      unload_read <= issue & operation.read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < PIPE_STAGES; s++) begin
        operation_pipe[s] <= '0;
      end
    end else begin
      operation_pipe[0]       <= operation;
      operation_pipe[0].valid <= issue;
      for (int s = 1; s < PIPE_STAGES; s++) begin
        operation_pipe[s] <= operation_pipe[s-1];
      end
    end
  end

  // BEAT ASSEMBLY

  logic        response_valid;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    response_data <= unload_data;
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= unload_data_valid;
    end
  end

  operation_t   arrival;
  logic [63:0]  arrival_data;
  logic [127:0] header_beat;
  logic [127:0] contribution;
  logic [127:0] assembly;
  logic [127:0] merged;
  logic         push;

  assign arrival      = operation_pipe[PIPE_STAGES-1];
  assign arrival_data = (arrival.read & response_valid) ? response_data : 64'd0;

  // DROPPED FLAG
  // Set by every sb_error pulse and cleared as a header beat enters the queue. A pulse in
  // that same cycle wins, so it is reported with the next result.
  logic header_push;
  logic dropped;

  assign header_push = arrival.valid & (arrival.place == PLACE_HEADER);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
    end else if (sb_error) begin
      dropped <= 1'b1;
    end else if (header_push) begin
      dropped <= 1'b0;
    end
  end

  // The ingress takes no beat while a problem is held and reports an error within 8 cycles
  // of its beat, so a pulse never meets a header beat. The check is off until the reset
  // holds a known value.
  error_apart_from_header: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(header_push && sb_error))
    else $error("qrd_stream_egress: sb_error pulse in the cycle of a header beat");

  assign header_beat = {8'h81, 24'hA73D51, 24'd0, sequence_number, 1'b0, cfg_nrhs, 1'b0, cfg_n, cfg_m, 8'd0, 8'(LANES), 6'd0, dropped, overflow, 1'b0, rank};

  always_comb begin
    contribution = 128'd0;
    case (arrival.place)
      PLACE_HEADER: contribution = header_beat;
      // Each position is a constant part-select. A write at a variable offset becomes a shift
      // with a negative start in the netlist, which one simulator reads back as zeros.
      PLACE_WORD: begin
        for (int word = 0; word < 4; word++) begin
          if (arrival.slot[1:0] == word)
            contribution[32*word +: 32] = arrival_data[31:0];
        end
      end
      PLACE_PAIR: begin
        for (int half = 0; half < 2; half++) begin
          if (arrival.slot[0] == half) begin
            contribution[64*half +: 32]      = arrival.low_enable ? arrival_data[31:0] : 32'd0;
            contribution[64*half + 32 +: 32] = arrival.high_enable ? arrival_data[63:32] : 32'd0;
          end
        end
      end
      PLACE_BYTE: begin
        for (int entry = 0; entry < 16; entry++) begin
          if (arrival.slot[3:0] == entry)
            contribution[8*entry +: 8] = {2'b00, arrival_data[5:0]};
        end
      end
      default: begin
      end
    endcase
  end

  assign merged = assembly | contribution;
  assign push   = arrival.valid & arrival.end_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly <= 128'd0;
    end else if (arrival.valid) begin
      assembly <= arrival.end_beat ? 128'd0 : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival.valid & (arrival.place == PLACE_BYTE)) begin
      perm_table[arrival.slot] <= arrival_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (section == UNLOAD_IDLE)) begin
      perm_captured <= 7'd0;
    end else if (arrival.valid & (arrival.place == PLACE_BYTE)) begin
      perm_captured <= perm_captured + 7'd1;
    end
  end

  // BEAT QUEUE

  logic         queue_empty;
  logic [128:0] queue_head;
  logic         out_load;
  logic         pop;
  logic         pop_seen;

  qrd_egress_fifo #(
    .WIDTH (129),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data ({arrival.end_packet, merged}),
    .pop       (pop),
    .head      (queue_head),
    .empty     (queue_empty)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      pop_seen <= 1'b0;
    end else begin
      reserved <= reserved + CREDIT_BITS'(issue & operation.end_beat) - CREDIT_BITS'(pop_seen);
      pop_seen <= pop;
    end
  end

  // EGRESS PORT REGISTERS
  // m_axis_tready reaches the load enable of these registers and the
  // sb_done register without a register of its own. A registered copy
  // would be one cycle late, and AXI4-Stream then allows only every other
  // cycle without losing or repeating a beat.

  assign out_load = m_axis_tready | ~m_axis_tvalid;
  assign pop      = out_load & ~queue_empty;

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= queue_head[127:0];
    end
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      sb_done       <= 1'b0;
      result_taken  <= 1'b0;
    end else begin
      if (out_load) begin
        m_axis_tvalid <= ~queue_empty;
        m_axis_tlast  <= ~queue_empty & queue_head[128];
      end
      sb_done      <= m_axis_tvalid & m_axis_tlast & m_axis_tready;
      result_taken <= sb_done;
    end
  end

endmodule

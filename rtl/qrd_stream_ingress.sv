// Ingress stream: header parse, configuration, data checks and load to the lanes.
module qrd_stream_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_entry,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         sb_error,

  output logic [7:0]   cfg_m,
  output logic [6:0]   cfg_n,
  output logic [6:0]   cfg_nrhs,
  output logic [31:0]  cfg_rho,
  output logic [6:0]   cfg_p,

  output logic         load_start,
  output logic         load_valid,
  output logic [6:0]   load_row,
  output logic [3:0]   load_beat,
  output logic [127:0] load_data,
  output logic         load_done,
  output logic         load_abort,

  input  logic         result_taken
);

  localparam logic [23:0] SIGNATURE    = 24'hA73D51;
  localparam logic [7:0]  TYPE_CONFIG  = 8'h01;
  localparam logic [7:0]  TYPE_PROBLEM = 8'h02;

  typedef enum logic [2:0] {
    HUNT,
    IDLE,
    DATA,
    DROP,
    HOLD
  } ingress_state_t;

  // PORT REGISTERS

  logic [127:0] in_data;
  logic         in_last;
  logic         in_valid;
  logic         ready_seen;  // s_axis_tready as the source saw it
  logic         in_accept;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    if (reset) begin
      in_valid   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid   <= s_axis_tvalid;
      ready_seen <= s_axis_tready;
    end
  end

  assign in_accept = in_valid & ready_seen;

  // HEADER AND WORD CHECKS

  logic        signature_match;
  logic        config_header;
  logic        problem_header;
  logic [7:0]  field_m;
  logic [7:0]  field_n;
  logic [7:0]  field_nrhs;
  logic        rho_ok;
  logic        config_ok;
  logic [4:0]  field_k;
  logic [3:0]  word_nonfinite;
  logic [3:0]  word_subnormal;

  assign signature_match = in_data[119:96] == SIGNATURE;
  assign config_header   = signature_match & (in_data[127:120] == TYPE_CONFIG) & (in_data[95:56] == 40'd0);
  assign problem_header  = signature_match & (in_data[127:120] == TYPE_PROBLEM) & (in_data[95:0] == 96'd0);

  assign field_m    = in_data[39:32];
  assign field_n    = in_data[47:40];
  assign field_nrhs = in_data[55:48];
  assign rho_ok     = ~in_data[31] & (in_data[30:23] != 8'hFF);
  assign config_ok  = (field_m != 8'd0) & (field_m <= 8'd128) & (field_n != 8'd0) & (field_n <= 8'd64) & (field_nrhs < field_n) & rho_ok;
  assign field_k    = 5'((field_n + 8'd3) >> 2);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      word_nonfinite[e] = &in_data[32*e+23 +: 8];
      word_subnormal[e] = ~|in_data[32*e+23 +: 8];
    end
  end

  logic         check_valid;
  logic         check_last;
  logic         check_config;
  logic         check_problem;
  logic         check_config_ok;
  logic [3:0]   check_nonfinite;
  logic [3:0]   check_subnormal;
  logic [127:0] check_data;
  logic [11:0]  check_total;  // m * ceil(n / 4) of a configuration beat

  always_ff @(posedge clk) begin
    check_last      <= in_last;
    check_config    <= config_header;
    check_problem   <= problem_header;
    check_config_ok <= config_ok;
    check_nonfinite <= word_nonfinite;
    check_subnormal <= word_subnormal;
    check_data      <= in_data;
    check_total     <= 12'(field_m * field_k);
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_accept;
    end
  end

  // CONFIGURATION

  logic [3:0]  cfg_k1;         // ceil(n / 4) - 1
  logic [11:0] cfg_total;
  logic [3:0]  cfg_last_mask;  // used words in the last beat of a row
  logic        cfg_narrow;     // n <= 12
  logic [2:0]  cfg_need;       // row spacing age, 5 - ceil(n / 4)
  logic        apply_config;

  logic [6:0]  check_n;
  logic [6:0]  check_nrhs;
  logic [3:0]  check_k1;

  assign check_n    = check_data[46:40];
  assign check_nrhs = check_data[54:48];
  assign check_k1   = 4'((check_n - 7'd1) >> 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_m         <= 8'd64;
      cfg_n         <= 7'd32;
      cfg_nrhs      <= 7'd1;
      cfg_rho       <= 32'd0;
      cfg_p         <= 7'd31;
      cfg_k1        <= 4'd7;
      cfg_total     <= 12'd512;
      cfg_last_mask <= 4'hF;
      cfg_narrow    <= 1'b0;
      cfg_need      <= 3'd0;
    end else if (apply_config) begin
      cfg_m         <= check_data[39:32];
      cfg_n         <= check_n;
      cfg_nrhs      <= check_nrhs;
      cfg_rho       <= check_subnormal[0] ? 32'd0 : check_data[31:0];
      cfg_p         <= check_n - check_nrhs;
      cfg_k1        <= check_k1;
      cfg_total     <= check_total;
      case (check_n[1:0])
        2'd1:    cfg_last_mask <= 4'b0001;
        2'd2:    cfg_last_mask <= 4'b0011;
        2'd3:    cfg_last_mask <= 4'b0111;
        default: cfg_last_mask <= 4'b1111;
      endcase
      cfg_narrow    <= check_k1 < 4'd3;
      cfg_need      <= 3'd4 - 3'(check_k1);
    end
  end

  // PACKET STATE MACHINE

  ingress_state_t state;
  ingress_state_t state_next;
  logic           hunt_reported;
  logic [11:0]    remaining;  // data beats left, the next one included
  logic [3:0]     beat;
  logic [6:0]     row;
  logic           first_row;
  logic [2:0]     row_age;    // cycles since the last row end was taken, up to 4

  logic [3:0]  used_mask;
  logic        bad_word;
  logic        at_last;
  logic        row_end;
  logic        start_problem;
  logic        consume;
  logic        event_valid;
  logic        event_done;
  logic        event_abort;
  logic        event_error;
  logic        hunt_reported_next;

  assign used_mask = (beat == cfg_k1) ? cfg_last_mask : 4'hF;
  assign bad_word  = |(check_nonfinite & used_mask);
  assign at_last   = remaining == 12'd1;
  assign row_end   = beat == cfg_k1;

  always_comb begin
    state_next         = state;
    hunt_reported_next = hunt_reported;
    apply_config       = 1'b0;
    start_problem      = 1'b0;
    consume            = 1'b0;
    event_valid        = 1'b0;
    event_done         = 1'b0;
    event_abort        = 1'b0;
    event_error        = 1'b0;

    case (state)
      HUNT, IDLE: begin
        if (check_valid) begin
          if (check_config) begin
            state_next = check_last ? IDLE : DROP;
            event_error = ~check_last | ~check_config_ok;
            apply_config = check_last & check_config_ok;
          end else if (check_problem) begin
            state_next = check_last ? IDLE : DATA;
            event_error = check_last;
            start_problem = ~check_last;
          end else if (state == HUNT) begin
            event_error = ~hunt_reported;
            hunt_reported_next = 1'b1;
          end else begin
            state_next = check_last ? IDLE : DROP;
            event_error = 1'b1;
          end
        end
      end

      DATA: begin
        if (check_valid) begin
          if (bad_word | (check_last != at_last)) begin
            state_next = check_last ? IDLE : DROP;
            event_error = 1'b1;
            event_abort = 1'b1;
          end else begin
            consume = 1'b1;
            event_valid = 1'b1;
            if (at_last) begin
              state_next = HOLD;
              event_done = 1'b1;
            end
          end
        end
      end

      DROP: begin
        if (check_valid & check_last) begin
          state_next = IDLE;
        end
      end

      default: begin
        if (result_taken) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Position of the next data beat
  logic [11:0] remaining_next;
  logic [3:0]  beat_next;
  logic        first_row_next;
  logic [2:0]  row_age_next;

  always_comb begin
    remaining_next = remaining;
    beat_next      = beat;
    first_row_next = first_row;
    if (start_problem) begin
      remaining_next = cfg_total;
      beat_next      = 4'd0;
      first_row_next = 1'b1;
    end else if (consume) begin
      remaining_next = remaining - 12'd1;
      beat_next      = row_end ? 4'd0 : beat + 4'd1;
      first_row_next = first_row & ~row_end;
    end

    if (consume & row_end) begin
      row_age_next = 3'd3;
    end else if (row_age == 3'd4) begin
      row_age_next = row_age;
    end else begin
      row_age_next = row_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= HUNT;
      hunt_reported <= 1'b0;
      remaining     <= 12'd0;
      beat          <= 4'd0;
      row           <= 7'd0;
      first_row     <= 1'b1;
      row_age       <= 3'd4;
    end else begin
      state         <= state_next;
      hunt_reported <= hunt_reported_next;
      remaining     <= remaining_next;
      beat          <= beat_next;
      first_row     <= first_row_next;
      row_age       <= row_age_next;
      if (start_problem) begin
        row <= 7'd0;
      end else if (consume & row_end) begin
        row <= row + 7'd1;
      end
    end
  end

  // READY PREDICTION
  // A beat can sit in the input register and another can be taken at the
  // pin this cycle, neither seen by the state machine yet. Ready is raised
  // only if the beat it would admit is allowed after both of them, so the
  // pipeline behind the pin never has to stall.

  logic        candidate_valid;
  logic [11:0] candidate_remaining;
  logic [3:0]  candidate_beat;
  logic        candidate_first_row;
  logic        candidate_age_ok;
  logic        candidate_ok;
  logic        follower_ok;
  logic [3:0]  k1_next;
  logic        ready_next;

  always_comb begin
    if (in_accept) begin
      candidate_valid     = remaining_next >= 12'd2;
      candidate_remaining = remaining_next - 12'd1;
      candidate_beat      = (beat_next == cfg_k1) ? 4'd0 : beat_next + 4'd1;
      candidate_first_row = first_row_next & (beat_next != cfg_k1);
      candidate_age_ok    = cfg_need <= 3'd2;
    end else begin
      candidate_valid     = remaining_next != 12'd0;
      candidate_remaining = remaining_next;
      candidate_beat      = beat_next;
      candidate_first_row = first_row_next;
      candidate_age_ok    = row_age_next >= cfg_need;
    end
  end

  assign candidate_ok = candidate_valid & ~(cfg_narrow & (candidate_beat == 4'd0) & ~candidate_first_row & ~candidate_age_ok);
  assign follower_ok  = candidate_valid & (candidate_remaining >= 12'd2) & ~(cfg_narrow & (candidate_beat == cfg_k1));
  assign k1_next      = apply_config ? check_k1 : cfg_k1;

  always_comb begin
    case (state_next)
      DATA:       ready_next = candidate_ok & (~s_axis_tready | follower_ok);
      HUNT, IDLE: ready_next = ~(in_accept & s_axis_tready & (k1_next == 4'd0));
      DROP:       ready_next = 1'b1;
      default:    ready_next = 1'b0;
    endcase
  end

  // OUTPUT REGISTERS

  logic [127:0] data_flushed;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (!used_mask[e]) begin
        data_flushed[32*e +: 32] = 32'd0;
      end else if (check_subnormal[e]) begin
        data_flushed[32*e +: 32] = {check_data[32*e+31], 31'd0};
      end else begin
        data_flushed[32*e +: 32] = check_data[32*e +: 32];
      end
    end
  end

  logic done_pending;

  always_ff @(posedge clk) begin
    load_row  <= row;
    load_beat <= beat;
    load_data <= data_flushed;
    if (reset) begin
      s_axis_tready <= 1'b0;
      sb_error      <= 1'b0;
      load_start    <= 1'b0;
      load_valid    <= 1'b0;
      load_done     <= 1'b0;
      load_abort    <= 1'b0;
      done_pending  <= 1'b0;
    end else begin
      // Ready falls one edge ahead of the reset, so that no beat is taken at the edge where
      // the port registers and the packet state reset
      s_axis_tready <= ready_next & ~reset_entry;
      sb_error      <= event_error;
      load_start    <= start_problem;
      load_valid    <= event_valid;
      load_done     <= done_pending;
      load_abort    <= event_abort;
      done_pending  <= event_done;
    end
  end

endmodule

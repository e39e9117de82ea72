// ------------------------------------------------------------------
// seq_check.sv    receive verdict, acknowledgments and tl_rx outputs
// ------------------------------------------------------------------

module seq_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         check_enable,
  input  logic         test_enable,
  input  logic         dec_valid,
  input  logic         dec_good_code,
  input  logic [31:0]  dec_crc_residue,
  // Header bits 29:28 are reserved and ignored on receipt
  // verilator lint_off UNUSEDSIGNAL
  input  logic [29:0]  dec_header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dec_beat_valid,
  input  logic         dec_beat_first,
  input  logic [639:0] dec_beat_data,
  input  logic [11:0]  next_seq,
  input  logic [11:0]  oldest_seq,
  input  logic         init_retry,
  input  logic         tag_init,
  output logic [639:0] tl_rx_data,
  output logic         tl_rx_valid,
  output logic         tl_rx_first,
  output logic         tl_ack_valid,
  output logic [1:0]   tl_ack_kind,
  output logic [11:0]  tl_ack_seq,
  output logic [11:0]  tl_ack_tag,
  output logic         received_ack_valid,
  output logic         received_ack_nak,
  output logic [11:0]  received_ack_seq,
  output logic         waiting,
  output logic         busy
);

  localparam int SLICES     = 5;
  localparam int SLICE_BITS = 128;

  // acknowledgment coalescing
  localparam logic [4:0] ACK_COUNT = 5'd16;
  localparam logic [6:0] ACK_DELAY = 7'd64;

  // flit kinds and acknowledgment kinds of the header
  localparam logic [1:0] FLIT_CONTROL = 2'd1;
  localparam logic [1:0] FLIT_REQUEST = 2'd2;
  localparam logic [1:0] FLIT_ANSWER  = 2'd3;
  localparam logic [1:0] HEADER_ACK   = 2'd1;
  localparam logic [1:0] HEADER_NAK   = 2'd2;

  // tl_ack_kind
  localparam logic [1:0] OUT_ACK     = 2'd0;
  localparam logic [1:0] OUT_NAK     = 2'd1;
  localparam logic [1:0] OUT_REQUEST = 2'd2;
  localparam logic [1:0] OUT_ANSWER  = 2'd3;

  // ----------------------------------------------------------------
  // Verdict, stage 10 to 11
  // ----------------------------------------------------------------

  logic [1:0]  header_kind;
  logic [11:0] header_seq;
  logic [1:0]  header_ack_kind;
  logic [11:0] header_ack_seq;
  logic [11:0] expected_q;
  logic        nak_sent_q;
  logic        waiting_q;
  logic [11:0] request_tag_q;
  logic        good;
  logic [11:0] behind_distance;
  logic        in_order;
  logic        behind;
  logic        forward;
  logic        raise_ack;
  logic        duplicate;
  logic [11:0] raise_ack_seq;
  logic        raise_nak;
  logic        raise_answer;
  logic        raise_request;
  logic        drop_acks;
  logic        pass_ack;
  logic        pass_nak;
  logic        load_expected;
  logic [11:0] load_value;
  logic        end_wait;
  logic        count_up;
  logic        clear_uncovered;
  logic [4:0]  uncovered_q;
  logic [6:0]  age_q;
  logic        ack_by_count;
  logic        ack_by_age;

  assign header_kind     = dec_header[1:0];
  assign header_seq      = dec_header[13:2];
  assign header_ack_kind = dec_header[15:14];
  assign header_ack_seq  = dec_header[27:16];

  assign good            = dec_good_code && (dec_crc_residue == '0);
  assign behind_distance = expected_q - header_seq;
  assign in_order        = behind_distance == '0;
  assign behind          = !in_order && !behind_distance[11];

  // Numbers 2048 from expected fall in the ahead branch
  always_comb begin
    forward       = 1'b0;
    duplicate     = 1'b0;
    raise_nak     = 1'b0;
    raise_answer  = 1'b0;
    drop_acks     = 1'b0;
    pass_ack      = 1'b0;
    pass_nak      = 1'b0;
    load_expected = 1'b0;
    load_value    = header_seq;
    end_wait      = 1'b0;

    if (dec_valid) begin
      if (!good) begin
        raise_nak = !waiting_q && !nak_sent_q;
      end
      else if (header_kind == FLIT_REQUEST) begin
        raise_answer  = 1'b1;
        load_expected = !waiting_q;
        drop_acks     = !waiting_q;
      end
      else if (header_kind == FLIT_ANSWER) begin
        // An answer in the cycle that repeats the request answers the
        // superseded tag and is ignored, so no request can follow the
        // end of the wait.
        end_wait      = waiting_q && (header_ack_seq == request_tag_q) && !init_retry;
        load_expected = end_wait;
      end
      else if (waiting_q) begin
        // sequenced and control flits are dropped without acknowledgment
      end
      else if (header_kind == FLIT_CONTROL) begin
        pass_ack = header_ack_kind == HEADER_ACK;
        pass_nak = header_ack_kind == HEADER_NAK;
      end
      // sequenced flits
      else if (in_order) begin
        forward       = 1'b1;
        load_expected = 1'b1;
        load_value    = expected_q + 12'd1;
      end
      else if (behind) begin
        duplicate = 1'b1;
      end
      else begin
        raise_nak = !nak_sent_q;
      end
    end
  end

  assign raise_request = waiting_q && init_retry;

  // Acknowledgment coalescing
  // One ACK of the latest forwarded number covers every uncovered flit.
  // A request from the far end drops them, also when the delay ends in
  // its cycle, because they count in the far end's old numbering.
  assign count_up        = dec_valid && forward;
  assign ack_by_count    = count_up && (uncovered_q == ACK_COUNT - 5'd1);
  assign ack_by_age      = (uncovered_q != '0) && (age_q == ACK_DELAY) && !drop_acks;
  assign raise_ack       = duplicate || ack_by_count || ack_by_age;
  assign raise_ack_seq   = forward ? header_seq : expected_q - 12'd1;
  assign clear_uncovered = raise_ack || drop_acks;

  always_ff @(posedge clk) begin
    if (reset) begin
      uncovered_q <= '0;
      age_q       <= '0;
    end
    else if (clear_uncovered) begin
      uncovered_q <= '0;
      age_q       <= '0;
    end
    else begin
      if (count_up)
        uncovered_q <= uncovered_q + 5'd1;
      if (count_up || (uncovered_q != '0))
        age_q <= age_q + 7'd1;
    end
  end

  // Link state
  always_ff @(posedge clk) begin
    if (reset) begin
      expected_q <= '0;
      nak_sent_q <= 1'b0;
      waiting_q  <= 1'b1;
    end
    else begin
      if (load_expected)
        expected_q <= load_value;
      if (raise_nak)
        nak_sent_q <= 1'b1;
      else if (load_expected)
        nak_sent_q <= 1'b0;
      if (end_wait)
        waiting_q <= 1'b0;
    end
  end

  // Request tag
  // The tag survives a core reset and advances once at its start, so an
  // answer to a request of the previous life never carries the latest
  // tag. It is cleared only while both resets are asserted, as at power-up.
  logic reset_seen_q;

  always_ff @(posedge clk)
    reset_seen_q <= reset;

  always_ff @(posedge clk) begin
    if (reset && tag_init)
      request_tag_q <= '0;
    else if ((reset && !reset_seen_q) || raise_request)
      request_tag_q <= request_tag_q + 12'd1;
  end

  assign waiting = waiting_q;

  // Acknowledgments for the transmit side
  always_ff @(posedge clk) begin
    if (reset) begin
      received_ack_valid <= 1'b0;
      received_ack_nak   <= 1'b0;
      received_ack_seq   <= '0;
    end
    else begin
      received_ack_valid <= pass_ack || pass_nak;
      received_ack_nak   <= pass_nak;
      received_ack_seq   <= header_ack_seq;
    end
  end

  // ----------------------------------------------------------------
  // Acknowledgment output, stage 11 to 12
  // ----------------------------------------------------------------

  logic        answer_due_q;
  logic [11:0] answer_seq_q;
  logic [11:0] answer_tag_q;
  logic        request_due_q;
  logic [11:0] request_seq_q;
  logic        nak_due_q;
  logic [11:0] nak_seq_q;
  logic        ack_due_q;
  logic [11:0] ack_seq_q;
  logic        send_answer;
  logic        send_request;
  logic        send_nak;
  logic        send_ack;
  logic        ack_valid_q;
  logic [1:0]  ack_kind_q;
  logic [11:0] ack_out_seq_q;
  logic [11:0] ack_out_tag_q;

  assign send_answer  = answer_due_q;
  assign send_request = !answer_due_q && request_due_q;
  assign send_nak     = !answer_due_q && !request_due_q && nak_due_q;
  assign send_ack     = !answer_due_q && !request_due_q && !nak_due_q && ack_due_q;

  // A raise in the cycle that sends the same kind stays pending, so
  // nothing is lost. The reset raises the first request of a life.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_due_q  <= 1'b0;
      request_due_q <= 1'b1;
      request_seq_q <= '0;
      nak_due_q     <= 1'b0;
      ack_due_q     <= 1'b0;
    end
    else begin
      if (raise_answer)
        answer_due_q <= 1'b1;
      else if (send_answer)
        answer_due_q <= 1'b0;

      if (raise_request)
        request_due_q <= 1'b1;
      else if (send_request)
        request_due_q <= 1'b0;

      if (raise_nak)
        nak_due_q <= 1'b1;
      else if (send_nak || drop_acks)
        nak_due_q <= 1'b0;

      if (raise_ack)
        ack_due_q <= 1'b1;
      else if (send_ack || drop_acks)
        ack_due_q <= 1'b0;

      if (raise_request)
        request_seq_q <= next_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (raise_answer) begin
      answer_seq_q <= oldest_seq;
      answer_tag_q <= header_ack_seq;
    end
    if (raise_nak)
      nak_seq_q <= expected_q;
    if (raise_ack)
      ack_seq_q <= raise_ack_seq;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_q   <= 1'b0;
      ack_kind_q    <= OUT_ACK;
      ack_out_seq_q <= '0;
      ack_out_tag_q <= '0;
    end
    else begin
      ack_valid_q <= send_answer || send_request || send_nak || send_ack;
      if (send_answer) begin
        ack_kind_q    <= OUT_ANSWER;
        ack_out_seq_q <= answer_seq_q;
        ack_out_tag_q <= answer_tag_q;
      end
      else if (send_request) begin
        ack_kind_q    <= OUT_REQUEST;
        ack_out_seq_q <= request_seq_q;
        ack_out_tag_q <= request_tag_q;
      end
      else if (send_nak) begin
        ack_kind_q    <= OUT_NAK;
        ack_out_seq_q <= nak_seq_q;
        ack_out_tag_q <= '0;
      end
      else if (send_ack) begin
        ack_kind_q    <= OUT_ACK;
        ack_out_seq_q <= ack_seq_q;
        ack_out_tag_q <= '0;
      end
    end
  end

  assign tl_ack_valid = ack_valid_q;
  assign tl_ack_kind  = ack_kind_q;
  assign tl_ack_seq   = ack_out_seq_q;
  assign tl_ack_tag   = ack_out_tag_q;

  // ----------------------------------------------------------------
  // Beats, stages 11 and 12
  // ----------------------------------------------------------------

  logic forward_q;
  logic beat_valid_q;
  logic beat_first_q;
  logic beat_forward_q;
  logic rx_valid_q;
  logic rx_first_q;

  // Beat 1 follows the verdict of its beat 0
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_q      <= 1'b0;
      beat_valid_q   <= 1'b0;
      beat_first_q   <= 1'b0;
      beat_forward_q <= 1'b0;
      rx_valid_q     <= 1'b0;
      rx_first_q     <= 1'b0;
    end
    else begin
      if (dec_valid)
        forward_q <= forward;
      beat_valid_q   <= dec_beat_valid;
      beat_first_q   <= dec_beat_first;
      beat_forward_q <= dec_beat_first ? forward : forward_q;
      rx_valid_q     <= beat_valid_q && beat_forward_q;
      rx_first_q     <= beat_valid_q && beat_forward_q && beat_first_q;
    end
  end

  assign tl_rx_valid = rx_valid_q;
  assign tl_rx_first = rx_first_q;

  // Stage 11 and tl_rx data registers, one group per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice

    logic [SLICE_BITS-1:0] beat_data_q;
    logic [SLICE_BITS-1:0] rx_data_q;
    logic                  beat_clk;
    logic                  rx_clk;

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (dec_beat_valid),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    clock_gate u_rx_data_gate (
      .clk         (clk),
      .enable      (beat_valid_q & beat_forward_q),
      .test_enable (test_enable),
      .gated_clk   (rx_clk)
    );

    always_ff @(posedge beat_clk)
      beat_data_q <= dec_beat_data[k*SLICE_BITS +: SLICE_BITS];

    always_ff @(posedge rx_clk)
      rx_data_q <= beat_data_q;

    assign tl_rx_data[k*SLICE_BITS +: SLICE_BITS] = rx_data_q;

  end

  assign busy = waiting_q || (uncovered_q != '0) || answer_due_q || request_due_q || nak_due_q || ack_due_q
             || ack_valid_q || received_ack_valid || beat_valid_q || rx_valid_q;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset || !check_enable) !(dec_beat_valid && dec_beat_first) || dec_valid)
    else $error("beat 0 without a verdict");
  // A NAK raised in the cycle that chose an ACK is due only after it
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(ack_valid_q && ack_kind_q == OUT_ACK) || !$past(nak_due_q))
    else $error("ACK chosen while a NAK was due");

endmodule

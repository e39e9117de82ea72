// ------------------------------------------------------------------
// replay_ctrl.sv    transmit window, retry timer and replay sequencing
// ------------------------------------------------------------------

module replay_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        check_enable,
  input  logic        tl_tx_valid,
  input  logic        tl_tx_first,
  input  logic [1:0]  tl_tx_kind,
  output logic        tl_tx_ready,
  output logic        tl_tx_open,
  output logic [11:0] tl_tx_seq,
  input  logic [8:0]  window_limit,
  input  logic [15:0] retry_timeout,
  input  logic        closing,
  input  logic        waiting,
  input  logic        tl_ack_valid,
  input  logic        received_ack_valid,
  input  logic        received_ack_nak,
  input  logic [11:0] received_ack_seq,
  input  logic        taken,
  output logic        write_enable,
  output logic        forward_enable,
  output logic        beat_first,
  output logic [7:0]  write_slot,
  output logic        read_enable,
  output logic        read_first,
  output logic [7:0]  read_slot,
  output logic [11:0] next_seq,
  output logic [11:0] oldest_seq,
  output logic        init_retry,
  output logic        config_load,
  output logic        busy
);

  localparam logic [1:0] KIND_SEQUENCED = 2'd0;
  localparam logic [1:0] KIND_CONTROL   = 2'd1;
  localparam logic [1:0] KIND_CONFIG    = 2'd2;

  // Beats that tx_mux can hold: output register and four queue entries
  localparam logic [2:0] CREDITS = 3'd5;

  logic        ready_q;
  logic        open_q;
  logic [11:0] seq_q;
  logic [11:0] next_q;
  logic [11:0] oldest_q;
  logic [11:0] count;
  logic        in_transfer_q;
  logic        transfer_store_q;
  logic        transfer_forward_q;
  logic [7:0]  transfer_slot_q;
  logic [2:0]  pending_q;
  logic [2:0]  pending_next;
  logic [2:0]  pending_after_take;
  logic [15:0] timer_q;
  logic        init_retry_q;
  logic        request_q;
  logic [11:0] request_last_q;
  logic        replaying_q;
  logic        hold_q;
  logic [1:0]  flit_count_q;
  logic [1:0]  flit_settle_q;
  logic [11:0] read_seq_q;
  logic [11:0] read_stop_q;
  logic        read_second_q;
  logic        replay_end;
  logic        replay_active;

  assign count = next_q - oldest_q;

  // ----------------------------------------------------------------
  // Transfers on tl_tx
  // ----------------------------------------------------------------

  logic accept;
  logic accept_first;
  logic accept_second;
  logic store_first;
  logic forward_first;
  logic in_transfer_next;

  assign accept        = tl_tx_valid && ready_q;
  assign accept_first  = accept && !in_transfer_q && tl_tx_first;
  assign accept_second = accept && in_transfer_q;
  assign store_first   = accept_first && (tl_tx_kind == KIND_SEQUENCED) && open_q;
  assign forward_first = accept_first && ((tl_tx_kind == KIND_CONTROL) || store_first);
  assign config_load   = accept_first && (tl_tx_kind == KIND_CONFIG);

  assign write_enable   = store_first || (accept_second && transfer_store_q);
  assign forward_enable = forward_first || (accept_second && transfer_forward_q);
  assign beat_first     = !in_transfer_q;
  assign write_slot     = in_transfer_q ? transfer_slot_q : next_q[7:0];

  assign in_transfer_next = accept_first || (in_transfer_q && !accept_second);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_transfer_q      <= 1'b0;
      transfer_store_q   <= 1'b0;
      transfer_forward_q <= 1'b0;
      transfer_slot_q    <= '0;
    end
    else begin
      in_transfer_q <= in_transfer_next;
      if (accept_first) begin
        transfer_store_q   <= store_first;
        transfer_forward_q <= forward_first;
        transfer_slot_q    <= next_q[7:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Acknowledgments
  // ----------------------------------------------------------------

  logic [11:0] ack_distance;
  logic        ack_retires;
  logic        nak_in_range;
  logic        nak_retires;
  logic        nak_leaves_entries;

  assign ack_distance       = received_ack_seq - oldest_q;
  assign ack_retires        = received_ack_valid && !received_ack_nak && (ack_distance < count);
  assign nak_in_range       = received_ack_valid && received_ack_nak && (ack_distance <= count);
  assign nak_retires        = nak_in_range && (ack_distance != '0);
  assign nak_leaves_entries = nak_in_range && (ack_distance != count);

  // ----------------------------------------------------------------
  // Retry timer
  // ----------------------------------------------------------------

  logic timer_runs;
  logic timer_restart;
  logic timer_expired;

  assign timer_runs    = waiting || ((count != '0) && !replay_active && !request_q);
  assign timer_restart = ack_retires || nak_retires;
  assign timer_expired = timer_runs && !timer_restart && ({1'b0, timer_q} + 17'd1 >= {1'b0, retry_timeout});

  always_ff @(posedge clk) begin
    if (reset) begin
      timer_q      <= '0;
      init_retry_q <= 1'b0;
    end
    else begin
      if (!timer_runs || timer_restart || timer_expired)
        timer_q <= '0;
      else
        timer_q <= timer_q + 16'd1;
      init_retry_q <= timer_expired && waiting;
    end
  end

  assign init_retry = init_retry_q;

  // ----------------------------------------------------------------
  // Flits from tl_ack
  // ----------------------------------------------------------------

  // Counts the flits raised on tl_ack whose beat 0 has not moved, and
  // keeps replays back while one can wait. The transaction layer may
  // offer a flit up to three cycles late. A sequenced or configuration
  // beat 0 clears the count, because no flit can wait then, and so does
  // an idle cycle once every flit raised is due. At 3 the queue may be
  // longer, so control beats no longer count it down.
  logic       flit_expected;
  logic       flit_settled;
  logic       beat_slot;
  logic       data_first;
  logic       control_first;
  logic [1:0] flit_base;

  assign flit_expected = tl_ack_valid || (flit_count_q != 2'd0);
  assign flit_settled  = flit_settle_q == 2'd0;
  assign beat_slot     = ready_q && !in_transfer_q;
  assign data_first    = accept_first && ((tl_tx_kind == KIND_SEQUENCED) || (tl_tx_kind == KIND_CONFIG));
  assign control_first = accept_first && (tl_tx_kind == KIND_CONTROL);

  assign flit_base = (data_first || (beat_slot && !tl_tx_valid && flit_settled)) ? 2'd0 : flit_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_count_q  <= '0;
      flit_settle_q <= '0;
    end
    else begin
      if (tl_ack_valid && !control_first && (flit_base != 2'd3))
        flit_count_q <= flit_base + 2'd1;
      else if (control_first && !tl_ack_valid && (flit_base != 2'd0) && (flit_base != 2'd3))
        flit_count_q <= flit_base - 2'd1;
      else
        flit_count_q <= flit_base;

      if (tl_ack_valid)
        flit_settle_q <= 2'd2;
      else if (!flit_settled)
        flit_settle_q <= flit_settle_q - 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Replay
  // ----------------------------------------------------------------

  logic        request_set;
  logic [11:0] request_span;
  logic        request_retired;
  logic        replay_wanted;
  logic        replay_due;
  logic        replay_start;
  logic        reading;
  logic        read_credit;
  logic [3:0]  held_q;
  logic        held_long;

  // A request covers the entries outstanding when it is raised. Once
  // acknowledgments retire all of them before its replay begins, it is
  // dropped, and codewords stored meanwhile wait for their own
  // acknowledgment or timeout.
  assign request_set     = (timer_expired && !waiting) || (nak_leaves_entries && !replay_active);
  assign request_span    = request_last_q - oldest_q;
  assign request_retired = (ack_retires && (ack_distance >= request_span))
                        || (nak_retires && (ack_distance > request_span));

  // Flits hold a wanted replay back for at most 15 cycles. A stream of
  // duplicate ACKs, one every L + 1 cycles or closer at a lag of L,
  // would otherwise hold it for as long as the far end replays.
  assign replay_wanted = request_q && !hold_q && !replaying_q;
  assign held_long     = held_q == 4'd15;

  always_ff @(posedge clk) begin
    if (reset || !replay_wanted)
      held_q <= '0;
    else if (flit_expected && !held_long)
      held_q <= held_q + 4'd1;
  end

  // A replay starts once ready is low outside a transfer, so the last
  // new beat is written one edge before the first read is issued.
  // Once ready is low for a replay, a flit raised in the start cycle
  // waits behind that replay.
  assign replay_due   = replay_wanted && (!flit_expected || held_long);
  assign replay_start = replay_wanted && ((flit_count_q == 2'd0) || held_long)
                     && !ready_q && !in_transfer_q;
  assign reading      = read_seq_q != read_stop_q;

  assign pending_after_take = pending_q - {2'b00, taken};
  assign read_credit        = pending_after_take < CREDITS;
  assign read_enable        = replaying_q && reading && read_credit;
  assign read_first         = !read_second_q;
  assign read_slot          = read_seq_q[7:0];

  // The replay ends in the cycle e in which the PCS takes its last beat,
  // and taken shows that take in e + 1. From then on a NAK is held, the
  // retry timer counts from zero and the hold has begun. replaying_q
  // falls once pending_q is empty, in e + 3, and keeps tl_tx_ready low
  // until e + 4, which bounds how closely replays can follow each other.
  assign replay_end    = replaying_q && !reading && (pending_after_take == '0);
  assign replay_active = replaying_q && !replay_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q      <= 1'b0;
      request_last_q <= '0;
      replaying_q    <= 1'b0;
      hold_q         <= 1'b0;
      read_seq_q     <= '0;
      read_stop_q    <= '0;
      read_second_q  <= 1'b0;
    end
    else begin
      if (replay_start)
        request_q <= 1'b0;
      else if (request_set)
        request_q <= 1'b1;
      else if (request_retired)
        request_q <= 1'b0;

      if (request_set)
        request_last_q <= next_q - 12'd1;

      if (replay_start && count != '0) begin
        replaying_q   <= 1'b1;
        read_seq_q    <= oldest_q;
        read_stop_q   <= next_q;
        read_second_q <= 1'b0;
      end
      else if (replay_end && (pending_q == '0))
        replaying_q <= 1'b0;
      else if (read_enable) begin
        read_second_q <= !read_second_q;
        if (read_second_q)
          read_seq_q <= read_seq_q + 12'd1;
      end

      if (replay_end)
        hold_q <= 1'b1;
      else if (accept_second || (ready_q && !tl_tx_valid))
        hold_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Window pointers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      next_q   <= '0;
      oldest_q <= '0;
      seq_q    <= '0;
    end
    else begin
      if (store_first) begin
        next_q <= next_q + 12'd1;
        seq_q  <= next_q + 12'd1;
      end
      if (ack_retires)
        oldest_q <= received_ack_seq + 12'd1;
      else if (nak_retires)
        oldest_q <= received_ack_seq;
    end
  end

  assign next_seq   = next_q;
  assign oldest_seq = oldest_q;

  // ----------------------------------------------------------------
  // Flow control and tl_tx outputs
  // ----------------------------------------------------------------

  // Credits count beats sent towards tx_mux and not yet taken by the PCS.
  // A new transfer needs room for both of its beats.
  assign pending_next = pending_after_take + {2'b00, forward_enable} + {2'b00, read_enable};

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
      ready_q   <= 1'b0;
      open_q    <= 1'b0;
    end
    else begin
      pending_q <= pending_next;
      ready_q   <= in_transfer_next
                || (!replay_due && !replay_start && !replaying_q && !closing && (pending_next <= CREDITS - 3'd2));
      open_q    <= !waiting && (count < {3'b000, window_limit});
    end
  end

  assign tl_tx_ready = ready_q;
  assign tl_tx_open  = open_q;
  assign tl_tx_seq   = seq_q;

  assign busy = in_transfer_q || (pending_q != '0) || (count != '0) || waiting
             || request_q || replaying_q || hold_q || init_retry_q;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset || !check_enable) !in_transfer_q || ready_q)
    else $error("tl_tx_ready low between the beats of a transfer");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !store_first || (count < 12'd256))
    else $error("outstanding slot overwritten");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !replay_start || (!in_transfer_q && !accept))
    else $error("replay started inside a transfer");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(replaying_q && write_enable))
    else $error("window written during a replay");
  assert property (@(posedge clk) disable iff (reset || !check_enable) pending_q <= CREDITS)
    else $error("transmit credits exceeded");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(accept && !in_transfer_q && !tl_tx_first))
    else $error("tl_tx beat 1 outside a transfer");
  assert property (@(posedge clk) disable iff (reset || !check_enable) !(accept && in_transfer_q && tl_tx_first))
    else $error("tl_tx beat 0 offered in place of beat 1");

endmodule

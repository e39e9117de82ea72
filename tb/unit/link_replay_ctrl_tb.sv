// ------------------------------------------------------------------
// link_replay_ctrl_tb.sv    unit testbench of the transmit side
// ------------------------------------------------------------------

`timescale 1ns/1ps

module link_replay_ctrl_tb;

  localparam logic [1:0] KIND_SEQUENCED = 2'd0;
  localparam logic [1:0] KIND_CONTROL   = 2'd1;
  localparam logic [1:0] KIND_CONFIG    = 2'd2;
  localparam logic [1:0] KIND_RESERVED  = 2'd3;

  logic          clk;
  logic          reset;
  logic [639:0]  tl_tx_data;
  logic          tl_tx_valid;
  logic          tl_tx_first;
  logic [1:0]    tl_tx_kind;
  logic          tl_tx_ready;
  logic          tl_tx_open;
  logic [11:0]   tl_tx_seq;
  logic [8:0]    window_limit;
  logic [15:0]   retry_timeout;
  logic          closing;
  logic          waiting;
  logic          tl_ack_valid;
  logic          received_ack_valid;
  logic          received_ack_nak;
  logic [11:0]   received_ack_seq;
  logic          taken;
  logic          write_enable;
  logic          forward_enable;
  logic          beat_first;
  logic [7:0]    write_slot;
  logic          read_enable;
  logic          read_first;
  logic [7:0]    read_slot;
  logic [11:0]   next_seq;
  logic [11:0]   oldest_seq;
  logic          init_retry;
  logic          control_busy;
  logic          send_valid;
  logic          send_first;
  logic [639:0]  send_data;
  logic          store_busy;
  logic          pcs_tx_ready;
  logic          pcs_tx_valid;
  logic          pcs_tx_first;
  logic [639:0]  pcs_tx_data;
  logic          tx_busy;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  replay_ctrl u_ctrl (
    .clk                (clk),
    .reset              (reset),
    .check_enable       (1'b1),
    .tl_tx_valid        (tl_tx_valid),
    .tl_tx_first        (tl_tx_first),
    .tl_tx_kind         (tl_tx_kind),
    .tl_tx_ready        (tl_tx_ready),
    .tl_tx_open         (tl_tx_open),
    .tl_tx_seq          (tl_tx_seq),
    .window_limit       (window_limit),
    .retry_timeout      (retry_timeout),
    .closing            (closing),
    .waiting            (waiting),
    .tl_ack_valid       (tl_ack_valid),
    .received_ack_valid (received_ack_valid),
    .received_ack_nak   (received_ack_nak),
    .received_ack_seq   (received_ack_seq),
    .taken              (taken),
    .write_enable       (write_enable),
    .forward_enable     (forward_enable),
    .beat_first         (beat_first),
    .write_slot         (write_slot),
    .read_enable        (read_enable),
    .read_first         (read_first),
    .read_slot          (read_slot),
    .next_seq           (next_seq),
    .oldest_seq         (oldest_seq),
    .init_retry         (init_retry),
    .busy               (control_busy)
  );

  replay_store u_store (
    .clk            (clk),
    .reset          (reset),
    .check_enable   (1'b1),
    .tl_tx_data     (tl_tx_data),
    .write_enable   (write_enable),
    .forward_enable (forward_enable),
    .beat_first     (beat_first),
    .write_slot     (write_slot),
    .read_enable    (read_enable),
    .read_first     (read_first),
    .read_slot      (read_slot),
    .send_valid     (send_valid),
    .send_first     (send_first),
    .send_data      (send_data),
    .busy           (store_busy)
  );

  tx_mux u_tx (
    .clk          (clk),
    .reset        (reset),
    .check_enable (1'b1),
    .send_valid   (send_valid),
    .send_first   (send_first),
    .send_data    (send_data),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_data  (pcs_tx_data),
    .taken        (taken),
    .busy         (tx_busy)
  );

  int     errors;
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [1279:0] make_codeword(logic [1:0] kind, logic [11:0] seq);
    logic [1279:0] value;
    for (int i = 0; i < 40; i++)
      value[i*32 +: 32] = $urandom;
    value[1:0]  = kind;
    value[13:2] = (kind == KIND_SEQUENCED) ? seq : 12'd0;
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Transaction layer
  // ----------------------------------------------------------------
  // Offers one transfer at a time. A sequenced codeword takes the
  // number on tl_tx_seq, and its fate is decided by tl_tx_open when its
  // beat 0 moves. Each flit raised on tl_ack is offered as a control
  // transfer ack_lag cycles later, or after the beat 1 in progress.
  // tl_ack is registered, so a flit is known from the next cycle (at
  // lag 0 from its own cycle). While one is known, no new transfer is
  // started and a beat 0 of new data that has not moved is withdrawn.

  typedef struct {
    longint     at;
    logic [1:0] kind;
  } transfer_t;

  int            tl_mode;
  int            tl_pause;
  int            kind_mix;
  logic          other_kinds;
  logic          tl_active;
  logic          tl_second;
  logic          tl_flit;
  int            tl_flit_index;
  logic [1:0]    tl_kind;
  logic [1279:0] tl_codeword;
  logic [1279:0] accepted [$];
  logic [1279:0] window [4096];
  int            stored;
  int            discarded;
  transfer_t     transfer_plan [$];
  logic          moved_in [longint];

  // Flits of tl_ack, by the order in which they were raised
  longint        ack_lag;
  int            ack_per_mille;
  longint        ack_plan [$];
  int            flits;
  int            withdrawn;
  longint        raised_at [int];
  longint        offer_at [int];
  longint        offered_at [int];
  longint        moved_at [int];
  longint        sent_at [int];
  logic [1279:0] flit_word [int];
  int            flit_offers [$];
  int            flit_unmoved [$];
  int            flit_unsent [$];

  function automatic void offer(logic [1:0] kind);
    tl_kind     = kind;
    tl_codeword = make_codeword(kind, tl_tx_seq);
    if (kind == KIND_CONFIG)
      tl_codeword[47:0] = {16'd0, 16'd0, 16'd0};
    tl_active = 1'b1;
    tl_second = 1'b0;
  endfunction

  always @(negedge clk) begin
    logic known;

    // tl_ack
    tl_ack_valid = 1'b0;
    if (!reset) begin
      if (ack_plan.size() != 0 && ack_plan[0] <= cycle) begin
        if (ack_plan[0] != cycle)
          fail("set-up: tl_ack_valid planned for a past cycle");
        void'(ack_plan.pop_front());
        tl_ack_valid = 1'b1;
      end
      else if (ack_per_mille != 0 && $urandom_range(999) < ack_per_mille)
        tl_ack_valid = 1'b1;
    end
    if (tl_ack_valid) begin
      raised_at[flits] = cycle;
      offer_at[flits]  = cycle + ack_lag;
      flit_offers.push_back(flits);
      flit_unmoved.push_back(flits);
      flits++;
    end

    // withdraw new data
    known = flit_offers.size() != 0
         && (raised_at[flit_offers[0]] < cycle || offer_at[flit_offers[0]] <= cycle);
    if (tl_active && !tl_second && !tl_flit && known) begin
      tl_active = 1'b0;
      withdrawn++;
    end

    // next transfer
    if (!tl_active && !reset) begin
      if (flit_offers.size() != 0 && offer_at[flit_offers[0]] <= cycle) begin
        tl_flit_index = flit_offers.pop_front();
        offered_at[tl_flit_index] = cycle;
        offer(KIND_CONTROL);
        tl_flit = 1'b1;
      end
      else if (!known && transfer_plan.size() != 0 && transfer_plan[0].at <= cycle) begin
        offer(transfer_plan.pop_front().kind);
        tl_flit = 1'b0;
      end
      else if (!known && tl_mode != 0 && ($urandom_range(99) >= tl_pause)) begin
        int draw;
        draw = $urandom_range(99);
        if (draw < kind_mix)
          offer(KIND_CONTROL);
        else if (other_kinds && draw < kind_mix + 2)
          offer(KIND_CONFIG);
        else if (other_kinds && draw < kind_mix + 4)
          offer(KIND_RESERVED);
        else
          offer(KIND_SEQUENCED);
        tl_flit = 1'b0;
      end
    end

    tl_tx_valid = tl_active;
    tl_tx_first = tl_active && !tl_second;
    tl_tx_kind  = tl_second ? 2'($urandom) : tl_kind;
    tl_tx_data  = tl_second ? tl_codeword[1279:640] : tl_codeword[639:0];
  end

  always @(posedge clk) begin
    if (!reset && tl_tx_valid && tl_tx_ready) begin
      if (!tl_second) begin
        moved_in[cycle] = 1'b1;
        if (tl_kind == KIND_SEQUENCED) begin
          if (tl_tx_open) begin
            if (u_ctrl.count >= {3'b000, window_limit})
              fail("sequenced codeword stored beyond the window limit");
            window[tl_codeword[13:2]] = tl_codeword;
            accepted.push_back(tl_codeword);
            stored++;
          end
          else
            discarded++;
        end
        else if (tl_kind == KIND_CONTROL)
          accepted.push_back(tl_codeword);
        if (tl_flit) begin
          if (flit_unmoved.size() == 0 || flit_unmoved[0] != tl_flit_index)
            fail($sformatf("flit %0d moved out of order", tl_flit_index));
          else
            void'(flit_unmoved.pop_front());
          moved_at[tl_flit_index]  = cycle;
          flit_word[tl_flit_index] = tl_codeword;
          flit_unsent.push_back(tl_flit_index);
        end
        tl_second <= 1'b1;
      end
      else begin
        tl_active <= 1'b0;
        tl_second <= 1'b0;
      end
    end
    if (!reset && tl_second && !tl_tx_ready)
      fail("tl_tx_ready low between beats");
  end

  // ----------------------------------------------------------------
  // Far end
  // ----------------------------------------------------------------
  // Receives pcs_tx through a channel that may lose codewords, and
  // acknowledges after a delay, as the receive side would.

  int            pcs_mode;
  logic [7:0]    pcs_pattern;
  int            loss_per_mille;
  int            ack_loss_per_mille;
  logic [11:0]   far_expected;
  logic          far_nak_sent;
  logic [639:0]  beat0_q;
  longint        beat0_at;
  logic          have_beat0;
  logic [12:0]   ack_queue [$];
  longint        ack_due [$];
  int            delivered;
  int            replayed;
  int            replays;
  logic          in_replay;
  logic [11:0]   replay_last;
  logic [11:0]   replay_end;
  logic [11:0]   max_sent;
  logic          sent_any;
  logic [11:0]   oldest_at_start;
  int            bubbles;
  logic          count_bubbles;
  longint        stall_from;
  longint        stall_to;

  always @(negedge clk) begin
    case (pcs_mode)
      0: pcs_tx_ready = 1'b1;
      1: pcs_tx_ready = pcs_pattern[cycle % 8];
      2: pcs_tx_ready = ($urandom_range(99) < 60);
      default: pcs_tx_ready = cycle < stall_from || cycle > stall_to;
    endcase
  end

  function automatic void far_receive(logic [1279:0] codeword);
    logic [11:0] seq;
    logic [11:0] distance;
    if (codeword[1:0] != KIND_SEQUENCED)
      return;
    if ($urandom_range(999) < loss_per_mille)
      return;
    seq      = codeword[13:2];
    distance = far_expected - seq;
    if (seq == far_expected) begin
      far_expected = far_expected + 12'd1;
      far_nak_sent = 1'b0;
      delivered++;
      ack_queue.push_back({1'b0, seq});
      ack_due.push_back(cycle + 14);
    end
    else if (!distance[11]) begin
      ack_queue.push_back({1'b0, far_expected - 12'd1});
      ack_due.push_back(cycle + 14);
    end
    else if (!far_nak_sent) begin
      far_nak_sent = 1'b1;
      ack_queue.push_back({1'b1, far_expected});
      ack_due.push_back(cycle + 14);
    end
  endfunction

  always @(posedge clk) begin
    if (!reset && pcs_tx_valid && pcs_tx_ready) begin
      if (pcs_tx_first) begin
        if (have_beat0)
          fail("beat 0 follows beat 0 on pcs_tx");
        beat0_q    <= pcs_tx_data;
        beat0_at   <= cycle;
        have_beat0 <= 1'b1;
      end
      else begin
        logic [1279:0] codeword;
        logic [11:0]   seq;
        if (!have_beat0)
          fail("beat 1 without beat 0 on pcs_tx");
        have_beat0 <= 1'b0;
        codeword = {pcs_tx_data, beat0_q};
        seq      = codeword[13:2];
        if (accepted.size() != 0 && codeword == accepted[0]) begin
          if (in_replay && replay_last != replay_end)
            fail($sformatf("new codeword inside a replay at %0d of %0d", replay_last, replay_end));
          in_replay = 1'b0;
          void'(accepted.pop_front());
          if (flit_unsent.size() != 0 && codeword == flit_word[flit_unsent[0]])
            sent_at[flit_unsent.pop_front()] = beat0_at;
          if (codeword[1:0] == KIND_SEQUENCED) begin
            max_sent = seq;
            sent_any = 1'b1;
          end
        end
        else if (codeword[1:0] == KIND_SEQUENCED && codeword == window[seq]) begin
          if (in_replay && seq == replay_last + 12'd1)
            replay_last = seq;
          else begin
            if (in_replay && replay_last != replay_end)
              fail($sformatf("replay restarted at %0d before reaching %0d", seq, replay_end));
            if (seq != oldest_at_start)
              fail($sformatf("replay starts at %0d, oldest was %0d", seq, oldest_at_start));
            in_replay   = 1'b1;
            replay_last = seq;
            replay_end  = max_sent;
            replays++;
          end
          replayed++;
        end
        else
          fail($sformatf("unexpected codeword kind %0d seq %0d on pcs_tx", codeword[1:0], seq));
        far_receive(codeword);
      end
    end
    if (count_bubbles && pcs_tx_ready && !pcs_tx_valid)
      bubbles++;
  end

  // The replay controller's own start is the reference for the first
  // replayed number.
  always @(posedge clk)
    if (u_ctrl.replay_start && u_ctrl.count != '0)
      oldest_at_start <= u_ctrl.oldest_q;

  // Acknowledgments back into the block, at most one every two cycles.
  // A directed case can place a NAK of the oldest entry in cycle nak_at,
  // and an ACK of it in cycle ack_at. received_plan places NAKs and ACKs
  // of any number, ahead of both.
  typedef struct {
    longint      at;
    logic        nak;
    logic [11:0] seq;
  } received_t;

  longint    last_ack;
  longint    nak_at;
  longint    ack_at;
  received_t received_plan [$];

  always @(negedge clk) begin
    received_ack_valid = 1'b0;
    if (received_plan.size() != 0 && received_plan[0].at <= cycle) begin
      received_t planned;
      planned = received_plan.pop_front();
      if (planned.at != cycle)
        fail("set-up: acknowledgment planned for a past cycle");
      received_ack_valid = 1'b1;
      received_ack_nak   = planned.nak;
      received_ack_seq   = planned.seq;
    end
    else if (cycle == nak_at) begin
      received_ack_valid = 1'b1;
      received_ack_nak   = 1'b1;
      received_ack_seq   = oldest_seq;
    end
    else if (cycle == ack_at) begin
      received_ack_valid = 1'b1;
      received_ack_nak   = 1'b0;
      received_ack_seq   = oldest_seq;
    end
    else if (ack_queue.size() != 0 && ack_due[0] <= cycle && cycle >= last_ack + 2) begin
      logic [12:0] head;
      head = ack_queue.pop_front();
      void'(ack_due.pop_front());
      if ($urandom_range(999) >= ack_loss_per_mille) begin
        received_ack_valid = !waiting;
        received_ack_nak   = head[12];
        received_ack_seq   = head[11:0];
      end
      last_ack = cycle;
    end
  end

  // ----------------------------------------------------------------
  // Properties of the controller
  // ----------------------------------------------------------------

  logic hold_seen;
  logic closing_seen;
  int   closing_checked;
  int   timeouts;
  int   init_retries;
  longint last_retry;

  always @(posedge clk) begin
    if (!reset) begin
      // no second replay before the transaction layer had its turn
      if (u_ctrl.replay_end)
        hold_seen <= 1'b0;
      else if (u_ctrl.hold_q && (u_ctrl.accept_second || (tl_tx_ready && !tl_tx_valid)))
        hold_seen <= 1'b1;
      if (u_ctrl.replay_start && !hold_seen)
        fail("replay started inside the hold after a replay");
      if (closing && !u_ctrl.in_transfer_q) begin
        closing_seen <= 1'b1;
      end
      if (u_ctrl.timer_expired && !waiting)
        timeouts++;
      if (init_retry) begin
        if (!waiting)
          fail("initialization retry while not waiting");
        if (last_retry >= 0 && cycle - last_retry != longint'(retry_timeout))
          fail($sformatf("initialization retry after %0d cycles", cycle - last_retry));
        last_retry <= cycle;
        init_retries++;
      end
    end
  end

  // no replay of an empty window, in any phase
  always @(posedge clk)
    if (!reset && u_ctrl.replay_start && u_ctrl.count == '0) begin
      if (case_name != "")
        case_fail("replay started with an empty window");
      else
        fail("replay started with an empty window");
    end

  always @(negedge clk)
    if (closing_seen) begin
      if (tl_tx_ready)
        fail("tl_tx_ready high after closing");
      closing_seen = 1'b0;
      closing_checked++;
    end

  // ----------------------------------------------------------------
  // Replays seen at the ports
  // ----------------------------------------------------------------
  // A replay begins in the cycle after the last one with tl_tx_ready
  // high before its first read. No flit raised before that cycle may
  // still wait then. The one exception is a replay that the 15-cycle
  // hold released, which only the controller itself can tell.

  // case under way
  string  case_name;
  string  case_message;
  int     case_errors;
  longint c;

  logic   ready_in [longint];
  longint ready_last;
  logic   read_armed;
  logic   start_held;
  longint replay_begin [$];
  longint replay_read [$];
  int     held_releases;
  int     flits_behind;

  always @(posedge clk) begin
    if (reset)
      read_armed <= 1'b0;
    else begin
      ready_in[cycle] = tl_tx_ready;
      if (u_ctrl.replay_start)
        start_held <= u_ctrl.held_long;
      if (read_enable && read_armed) begin
        replay_begin.push_back(ready_last + 1);
        replay_read.push_back(cycle);
        if (!read_first)
          fail("replay read begins with beat 1");
        if (start_held)
          held_releases++;
        if (flit_unmoved.size() != 0 && raised_at[flit_unmoved[0]] <= ready_last) begin
          if (start_held)
            flits_behind++;
          else if (case_name != "")
            case_fail($sformatf("replay begins in %s ahead of the flit of %s", relative(ready_last + 1),
                                relative(raised_at[flit_unmoved[0]])));
          else
            fail($sformatf("replay begins in %0d ahead of the flit of %0d", ready_last + 1,
                           raised_at[flit_unmoved[0]]));
        end
      end
      if (tl_tx_ready) begin
        ready_last <= cycle;
        read_armed <= 1'b1;
      end
      else if (read_enable)
        read_armed <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string phase, bit report = 1'b1);
    int waited;
    tl_mode = 0;
    loss_per_mille = 0;
    ack_loss_per_mille = 0;
    ack_per_mille = 0;
    waited = 0;
    while ((tl_active || u_ctrl.count != '0 || accepted.size() != 0 || control_busy || store_busy || tx_busy
            || ack_plan.size() != 0 || transfer_plan.size() != 0 || flit_offers.size() != 0
            || flit_unmoved.size() != 0 || flit_unsent.size() != 0)
           && waited < 40000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("%s: window did not drain, %0d outstanding", phase, u_ctrl.count));
    if (far_expected != tl_tx_seq)
      fail($sformatf("%s: far end at %0d, next is %0d", phase, far_expected, tl_tx_seq));
    if (report)
      $display("%s: stored %0d, delivered %0d, replays %0d, replayed %0d", phase, stored, delivered, replays, replayed);
  endtask

  // ----------------------------------------------------------------
  // Directed cases around tl_ack
  // ----------------------------------------------------------------
  // Each case stores three sequenced codewords in base + 2, + 4 and + 6,
  // which the far end never acknowledges, and raises its flits around
  // c = base + 40. The NAK or timeout of the case is placed so that its
  // replay falls due in cycle due, the first cycle of request_q. With
  // nothing to hold it, such a replay begins in due + 1 (tl_tx_ready
  // low) and reads its first beat in due + 2.

  localparam int CAUSE_NAK     = 0;
  localparam int CAUSE_TIMEOUT = 1;

  string  case_group;
  longint case_base;
  longint due;
  int     case_first_flit;
  int     case_first_replay;
  int     group_cases;
  string  group_failed [$];

  task automatic case_begin(string name, int cause, longint lag, longint due_from_c);
    string cause_name;
    cause_name        = cause == CAUSE_NAK ? "nak" : "timeout";
    case_name         = $sformatf("%s %s L%0d d%0s%0d", case_group, cause_name, lag,
                                  due_from_c < 0 ? "-" : "+", due_from_c < 0 ? -due_from_c : due_from_c);
    if (name != "")
      case_name = {case_name, " ", name};
    case_errors       = errors;
    case_first_flit   = flits;
    case_first_replay = replay_begin.size();
    case_base         = cycle;
    c                 = case_base + 40;
    due               = c + due_from_c;
    ready_in.delete();
    moved_in.delete();
    loss_per_mille     = 0;
    ack_loss_per_mille = 1000;
    pcs_mode           = 0;
    ack_lag            = lag;
    if (cause == CAUSE_NAK) begin
      retry_timeout = 16'd2000;
      nak_at        = due - 1;
    end
    else
      retry_timeout = 16'(due - 1 - (case_base + 2));
    for (int i = 0; i < 3; i++)
      transfer_plan.push_back('{case_base + 2 + 2 * i, KIND_SEQUENCED});
  endtask

  function automatic string relative(longint t);
    return $sformatf("c%s%0d", t < c ? "-" : "+", t < c ? c - t : t - c);
  endfunction

  task automatic case_fail(string message);
    if (errors == case_errors)
      case_message = message;
    fail($sformatf("%s: %s", case_name, message));
  endtask

  function automatic void plan_flits(longint first, longint count, longint spacing);
    for (longint i = 0; i < count; i++)
      ack_plan.push_back(first + i * spacing);
  endfunction

  // Waits out the case, drains, and judges the first replay of the case.
  // begin_expected < 0 leaves the begin unchecked, ahead < 0 the number
  // of flits ahead of the replay. A timed case has pcs_tx_ready high and
  // empty buffers, so every beat is exactly placed.
  task automatic case_end(longint begin_expected, int ahead, bit timed, longint replayed_count = 3,
                          longint transfers_ahead = 0);
    longint replay_start;
    longint replay_first_read;
    longint last_sent;
    int     flits_ahead;

    // A second timeout would be held by the flits still queued, so the
    // timer is set out of reach once the replay of the case has begun.
    while (cycle < c + 60 || (begin_expected >= 0 && cycle < begin_expected + 30)
           || flit_offers.size() != 0 || flit_unmoved.size() != 0 || flit_unsent.size() != 0) begin
      if (replay_begin.size() > case_first_replay)
        retry_timeout = 16'd2000;
      cycles(1);
      if (cycle > c + 2000)
        break;
    end
    retry_timeout = 16'd40;
    drain(case_name, 1'b0);
    nak_at = -1;

    // set-up
    for (int i = 0; i < 3; i++)
      if (!moved_in.exists(case_base + 2 + 2 * i))
        case_fail($sformatf("set-up: codeword %0d not stored in its cycle", i));
    if (replay_begin.size() <= case_first_replay) begin
      case_fail("no replay");
      return;
    end

    // replay
    replay_start      = replay_begin[case_first_replay];
    replay_first_read = replay_read[case_first_replay];
    if (begin_expected >= 0 && replay_start != begin_expected)
      case_fail($sformatf("replay begins in %s, expected %s", relative(replay_start), relative(begin_expected)));
    if (timed) begin
      if (replay_first_read != replay_start + 1)
        case_fail($sformatf("first read in %s, begin in %s", relative(replay_first_read), relative(replay_start)));
      for (longint t = case_base + 1; t < replay_start; t++)
        if (!ready_in[t]) begin
          case_fail($sformatf("tl_tx_ready low in %s before the replay", relative(t)));
          break;
        end
    end

    // flits
    flits_ahead = 0;
    last_sent   = 0;
    for (int i = case_first_flit; i < flits; i++) begin
      if (!moved_at.exists(i) || !sent_at.exists(i)) begin
        case_fail($sformatf("flit of %s never sent", relative(raised_at[i])));
        continue;
      end
      if (moved_at[i] < replay_start) begin
        flits_ahead++;
        if (timed && moved_at[i] != offered_at[i])
          case_fail($sformatf("flit of %s offered in %s moves in %s", relative(raised_at[i]),
                              relative(offered_at[i]), relative(moved_at[i])));
        if (timed && sent_at[i] != moved_at[i] + 2)
          case_fail($sformatf("flit of %s on pcs_tx in %s, moved in %s", relative(raised_at[i]),
                              relative(sent_at[i]), relative(moved_at[i])));
      end

      // delay: c + L + 2 with empty buffers and 2 more for each transfer
      // ahead, s + 2N + 10 behind a replay, or 2 cycles after the flit
      // ahead, whichever is latest
      if (timed) begin
        longint bound;
        bound = raised_at[i] + ack_lag + 2 + 2 * transfers_ahead;
        if (moved_at[i] > replay_start && replay_start + 2 * replayed_count + 10 > bound)
          bound = replay_start + 2 * replayed_count + 10;
        if (last_sent + 2 > bound)
          bound = last_sent + 2;
        if (sent_at[i] > bound)
          case_fail($sformatf("flit of %s on pcs_tx in %s, bound %s", relative(raised_at[i]), relative(sent_at[i]),
                              relative(bound)));
      end
      last_sent = sent_at[i];
    end
    if (ahead >= 0 && flits_ahead != ahead)
      case_fail($sformatf("%0d flits ahead of the replay, expected %0d", flits_ahead, ahead));
  endtask

  function automatic void case_close();
    group_cases++;
    if (errors != case_errors)
      group_failed.push_back($sformatf("%s: %s (%0d checks)", case_name, case_message, errors - case_errors));
    case_name = "";
  endfunction

  task automatic group_report();
    $display("%s: %0d cases, %0d failed", case_group, group_cases, group_failed.size());
    foreach (group_failed[i])
      $display("  failed: %s", group_failed[i]);
    group_cases = 0;
    group_failed.delete();
  endtask

  // Single flits, and pairs, triples and quads raised in consecutive
  // cycles. Once beat 0 of the last flit has moved, the replay begins
  // two cycles after it, one beat 1 later. A count that reached 3 is
  // cleared only by the idle cycle after the last beat 1, which adds
  // two cycles. A replay due before c begins before c, and every flit
  // then waits behind it.
  task automatic flit_group(string group, longint count, longint lag_low, longint lag_high, longint due_low,
                            longint due_extra);
    case_group = group;
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++)
      for (longint lag = lag_low; lag <= lag_high; lag++)
        for (longint due_from_c = due_low; due_from_c <= lag + 2 * count + due_extra; due_from_c++) begin
          longint released;
          longint begin_expected;
          case_begin("", cause, lag, due_from_c);
          plan_flits(c, count, 1);
          released = c + lag + 2 * count;
          if ((count == 3 && lag == 3) || count == 4)
            released = released + 2;
          if (due < c)
            begin_expected = due + 1;
          else
            begin_expected = due + 1 > released ? due + 1 : released;
          case_end(begin_expected, due < c ? 0 : int'(count), 1'b1);
          case_close();
        end
    group_report();
  endtask

  // A sequenced beat 0 in c itself moves ahead of the flit, which then
  // waits for that codeword's beat 1
  task automatic data_group();
    case_group = "data at ack";
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++)
      for (longint lag = 1; lag <= 3; lag++)
        for (longint due_from_c = 0; due_from_c <= 5; due_from_c++) begin
          longint moved;
          case_begin("", cause, lag, due_from_c);
          transfer_plan.push_back('{c, KIND_SEQUENCED});
          plan_flits(c, 1, 1);
          moved = c + (lag < 2 ? 2 : lag);
          case_end(due + 1 > moved + 2 ? due + 1 : moved + 2, 1, 1'b1, 4, 1);
          if (!moved_in.exists(c))
            case_fail("set-up: the sequenced beat 0 did not move in c");
          case_close();
        end
    group_report();
  endtask

  // Streams of flits. With a spacing of lag + 1 or less the count never
  // falls to 0, and the hold releases the replay: held in due to
  // due + 14, tl_tx_ready falls after the first cycle from due + 15 in
  // which no beat 0 moves. With a spacing of lag + 2 every period has a
  // cycle without a flit, and the replay begins by due + lag + 2.
  task automatic stream_group();
    case_group = "stream";
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++)
      for (longint lag = 0; lag <= 3; lag++)
        for (longint spacing = 1; spacing <= lag + 2; spacing++)
          for (longint due_from_c = 3; due_from_c <= 4; due_from_c++) begin
            case_begin($sformatf("p%0d", spacing), cause, lag, due_from_c);
            plan_flits(c, 30 / spacing, spacing);
            if (spacing <= lag + 1) begin
              cycles(int'(due + 20 - cycle));
              for (longint t = due; t <= due + 14; t++) begin
                bit expected;
                expected = 1'b0;
                for (int i = case_first_flit; i < flits; i++)
                  if (raised_at[i] <= t && (!moved_at.exists(i) || moved_at[i] >= t))
                    expected = 1'b1;
                if (!expected)
                  case_fail($sformatf("set-up: no flit can wait in %s", relative(t)));
              end
              case_end(moved_in.exists(due + 15) ? due + 17 : due + 16, -1, 1'b1);
            end
            else begin
              longint bound;
              bound = due + lag + 2;
              case_end(-1, -1, 1'b1);
              if (replay_begin.size() > case_first_replay
                  && (replay_begin[case_first_replay] <= due || replay_begin[case_first_replay] > bound))
                case_fail($sformatf("replay begins in %s, bound %s", relative(replay_begin[case_first_replay]),
                                    relative(bound)));
            end
            case_close();
          end
    group_report();
  endtask

  // Control transfers that carry no counted flit leave the count at 0,
  // so the replay begins one cycle after the next beat 1
  task automatic zero_group();
    case_group = "zero";
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++) begin
      for (longint due_from_c = 1; due_from_c <= 2; due_from_c++) begin
        case_begin("one control", cause, 0, due_from_c);
        transfer_plan.push_back('{c, KIND_CONTROL});
        case_end(due + 1, 0, 1'b1);
        case_close();
      end
      for (longint due_from_c = 3; due_from_c <= 4; due_from_c++) begin
        case_begin("flit and control", cause, 1, due_from_c);
        plan_flits(c, 1, 1);
        transfer_plan.push_back('{c + 3, KIND_CONTROL});
        case_end(c + 5, 1, 1'b1);
        case_close();
      end
      for (longint due_from_c = 11; due_from_c <= 12; due_from_c++) begin
        case_begin("controls", cause, 0, due_from_c);
        for (int i = 0; i < 20; i++)
          transfer_plan.push_back('{c + 2 * i, KIND_CONTROL});
        case_end(due_from_c % 2 == 1 ? due + 1 : due + 2, 0, 1'b1);
        case_close();
      end
    end
    group_report();
  endtask

  // A flit raised in c waits behind full buffers, and the replay falls
  // due in c + 1. Stalled for 25 cycles the flit holds the replay for
  // the 15 cycles due to due + 14, and the replay, with ready already
  // low, reads its first beat in due + 16. Stalled for 4 cycles the flit
  // moves first.
  task automatic stall_group();
    case_group = "stall";
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++)
      for (longint length = 4; length <= 25; length += 21) begin
        case_begin($sformatf("%0d cycles", length), cause, 1, 1);
        pcs_mode   = 3;
        stall_from = c - 6;
        stall_to   = c + length - 1;
        transfer_plan.push_back('{c - 5, KIND_CONTROL});
        transfer_plan.push_back('{c - 3, KIND_CONTROL});
        plan_flits(c, 1, 1);
        case_end(-1, length > 15 ? 0 : 1, 1'b0);
        if (!ready_in.exists(c + 1) || ready_in[c + 1])
          case_fail("set-up: the buffers were not full in c + 1");
        if (length > 15 && replay_read.size() > case_first_replay
            && replay_read[case_first_replay] != due + 16)
          case_fail($sformatf("first read in %s, expected %s", relative(replay_read[case_first_replay]),
                              relative(due + 16)));
        case_close();
      end
    pcs_mode = 0;
    group_report();
  endtask

  // ----------------------------------------------------------------
  // Directed cases around the end of a replay
  // ----------------------------------------------------------------
  // A replay ends in cycle e, in which the PCS takes the last beat of its
  // last codeword. Each case stores sequenced codewords k, k + 1 and so
  // on in base + 2, + 4 and + 6, which the far end never acknowledges,
  // and places a NAK or an ACK of k in base + 30. tl_tx_valid stays low
  // and pcs_tx_ready high, so the hold after a replay ends in e + 4, the
  // first cycle with tl_tx_ready high again.

  typedef struct {
    longint      first_at;
    longint      last_at;
    logic [11:0] seq;
    logic        intact;
  } sent_t;

  typedef sent_t sent_list_t [$];

  sent_t        sent_log [$];
  logic [639:0] sent_beat0;
  longint       sent_beat0_at;
  logic [11:0]  case_seq;
  longint       end_offset;

  // sequenced codewords taken by the PCS
  always @(posedge clk)
    if (!reset && pcs_tx_valid && pcs_tx_ready) begin
      if (pcs_tx_first) begin
        sent_beat0    = pcs_tx_data;
        sent_beat0_at = cycle;
      end
      else begin
        logic [1279:0] codeword;
        codeword = {pcs_tx_data, sent_beat0};
        if (codeword[1:0] == KIND_SEQUENCED)
          sent_log.push_back('{sent_beat0_at, cycle, codeword[13:2], codeword == window[codeword[13:2]]});
      end
    end

  function automatic sent_list_t sent_between(longint from, longint to);
    sent_list_t list;
    foreach (sent_log[i])
      if (sent_log[i].first_at >= from && sent_log[i].first_at <= to)
        list.push_back(sent_log[i]);
    return list;
  endfunction

  function automatic string relative_to(longint t, longint reference, string name);
    return $sformatf("%0d (%s %s %0d)", t, name, t < reference ? "-" : "+",
                     t < reference ? reference - t : t - reference);
  endfunction

  function automatic longint first_ready(longint from, longint to, logic level);
    for (longint t = from; t <= to; t++)
      if (ready_in.exists(t) && ready_in[t] == level)
        return t;
    return -1;
  endfunction

  task automatic end_begin(string name, int count, longint timeout);
    case_name          = {case_group, " ", name};
    case_errors        = errors;
    case_base          = cycle;
    case_seq           = tl_tx_seq;
    ready_in.delete();
    moved_in.delete();
    sent_log.delete();
    loss_per_mille     = 0;
    ack_loss_per_mille = 1000;
    pcs_mode           = 0;
    retry_timeout      = 16'(timeout);
    for (int i = 0; i < count; i++)
      transfer_plan.push_back('{case_base + 2 + 2 * i, KIND_SEQUENCED});
  endtask

  // later counts codewords that the case stores after the first count
  task automatic end_drain(int count, int later = 0);
    retry_timeout = 16'd40;
    drain(case_name, 1'b0);
    nak_at = -1;
    ack_at = -1;
    if (received_plan.size() != 0) begin
      case_fail($sformatf("set-up: acknowledgment planned for %0d not placed", received_plan[0].at));
      received_plan.delete();
    end
    for (int i = 0; i < count; i++)
      if (!moved_in.exists(case_base + 2 + 2 * i))
        case_fail($sformatf("set-up: codeword %0d not stored in its cycle", i));
    if (tl_tx_seq != case_seq + 12'(count + later))
      case_fail($sformatf("set-up: %0d codewords stored, expected %0d", tl_tx_seq - case_seq, count + later));
  endtask

  // tl_tx_ready low from e to e + 3, high in e + 4
  task automatic check_end_ready(string pass, longint e);
    string level;
    for (longint t = e; t <= e + 4; t++) begin
      level = t == e + 4 ? "low" : "high";
      if (!ready_in.exists(t) || ready_in[t] != (t == e + 4))
        case_fail($sformatf("%s ends in %0d, tl_tx_ready %s in %s", pass, e, level, relative_to(t, e, "e")));
    end
  endtask

  // count codewords from seq on, in order and intact
  task automatic check_pass(string pass, sent_list_t sent, int first, int count, logic [11:0] seq);
    string state;
    for (int i = 0; i < count; i++) begin
      if (first + i >= sent.size()) begin
        case_fail($sformatf("%s sends %0d of %0d codewords", pass, i, count));
        return;
      end
      state = sent[first + i].intact ? "intact" : "corrupted";
      if (sent[first + i].seq != seq + 12'(i) || !sent[first + i].intact)
        case_fail($sformatf("%s sends %0d %s in %0d, expected %0d", pass, sent[first + i].seq, state,
                            sent[first + i].first_at, seq + 12'(i)));
    end
  endtask

  // A second NAK of k acts in e + delay. From e + 1 on the replay is
  // over, so the NAK is held until e + 4 and a second replay of k and
  // k + 1 follows. In e itself it falls inside the replay and is
  // ignored, so nothing more is sent before the timer expires. A delay
  // below 0 places no second NAK. It measures the time from the first
  // NAK to e, from which the later cases place their second NAK.
  task automatic nak_end_case(longint delay);
    longint     nak;
    longint     second_nak;
    longint     watch_end;
    longint     e;
    sent_list_t sent;

    end_begin(delay < 0 ? "pair" : $sformatf("pair nak e+%0d", delay), 2, 2048);
    nak       = case_base + 30;
    watch_end = nak + 200;
    nak_at    = nak;
    cycles(int'(nak + 1 - cycle));
    second_nak = nak + end_offset + delay;
    if (delay >= 0)
      nak_at = second_nak;
    cycles(int'(watch_end - cycle));
    end_drain(2);

    sent = sent_between(nak + 1, watch_end);
    if (sent.size() < 2) begin
      case_fail($sformatf("no replay after the NAK in %0d", nak));
      return;
    end
    e = sent[1].last_at;
    if (delay < 0)
      end_offset = e - nak;
    else if (e != second_nak - delay)
      case_fail($sformatf("set-up: replay ends in %0d, expected %0d", e, second_nak - delay));

    // held NAK
    if (delay >= 1) begin
      if (sent.size() < 4)
        case_fail($sformatf("NAK in %s not replayed by %0d", relative_to(second_nak, e, "e"), watch_end));
      else begin
        longint high;
        longint fall;
        longint second_end;
        second_end = sent[3].last_at;
        high       = first_ready(e, sent[2].first_at, 1'b1);
        fall       = high < 0 ? -1 : first_ready(high, sent[2].first_at, 1'b0);
        if (high < 0)
          case_fail($sformatf("second replay inside the hold, tl_tx_ready low from e = %0d to its first beat in %s",
                              e, relative_to(sent[2].first_at, e, "e")));
        else if (fall < 0)
          case_fail($sformatf("tl_tx_ready not lowered for the second replay, first beat in %s",
                              relative_to(sent[2].first_at, e, "e")));
        else
          for (longint t = fall; t <= second_end + 1; t++)
            if (ready_in[t]) begin
              case_fail($sformatf("tl_tx_ready high in %s during the second replay from %s",
                                  relative_to(t, e, "e"), relative_to(fall, e, "e")));
              break;
            end
        check_pass("second replay", sent, 2, 2, case_seq);
        check_end_ready("second replay", second_end);
        if (sent.size() > 4)
          case_fail($sformatf("third replay from %s", relative_to(sent[4].first_at, e, "e")));
      end
    end

    // no second replay
    else begin
      if (sent.size() > 2)
        case_fail($sformatf("replay again from %s before the timer expires", relative_to(sent[2].first_at, e, "e")));
      for (longint t = e + 4; t <= watch_end; t++)
        if (!ready_in[t]) begin
          case_fail($sformatf("tl_tx_ready low in %s with no replay due", relative_to(t, e, "e")));
          break;
        end
    end

    check_end_ready("replay", e);
    check_pass("replay", sent, 0, 2, case_seq);
  endtask

  // With no acknowledgment after a replay, the timer runs from its end,
  // and tl_tx_ready falls for the timeout replay in e + timeout + 2. An
  // ACK that retires an entry in cycle a, with no replay, gives a fall
  // in a + timeout + 2.
  task automatic timeout_end_case(longint timeout, bit acknowledged);
    string       name;
    string       kind;
    longint      reference;
    longint      high;
    longint      fall;
    longint      expected;
    longint      watch_end;
    logic [11:0] oldest;
    sent_list_t  sent;

    name = acknowledged ? "a" : "e";
    kind = acknowledged ? "ack" : "triple";
    end_begin($sformatf("%s rt%0d", kind, timeout), 3, timeout);
    reference = case_base + 30;
    if (acknowledged)
      ack_at = reference;
    else
      nak_at = reference;
    cycles(int'(reference + 2 - cycle));
    oldest = oldest_seq;
    if (!acknowledged) begin
      while (sent_between(reference + 1, cycle).size() < 3 && cycle < reference + 100)
        cycles(1);
      sent = sent_between(reference + 1, cycle);
      if (sent.size() < 3) begin
        end_drain(3);
        case_fail($sformatf("no replay after the NAK in %0d", reference));
        return;
      end
      reference = sent[2].last_at;
    end
    watch_end = reference + timeout + 30;
    cycles(int'(watch_end - cycle));
    end_drain(3);
    if (acknowledged && oldest != case_seq + 12'd1)
      case_fail($sformatf("set-up: oldest %0d after the ACK in %0d, expected %0d", oldest, reference,
                          case_seq + 12'd1));

    // timeout replay
    expected = reference + timeout + 2;
    high     = acknowledged ? reference + 1 : first_ready(reference, watch_end, 1'b1);
    fall     = high < 0 ? -1 : first_ready(high, watch_end, 1'b0);
    if (fall < 0)
      case_fail($sformatf("no timeout replay by %0d, expected in %s", watch_end,
                          relative_to(expected, reference, {name, " + rt"})));
    else if (fall != expected)
      case_fail($sformatf("tl_tx_ready falls for the timeout replay in %s, expected %s",
                          relative_to(fall, reference + timeout, {name, " + rt"}),
                          relative_to(expected, reference + timeout, {name, " + rt"})));
    sent = sent_between(reference + 1, watch_end);
    check_pass("timeout replay", sent, 0, acknowledged ? 2 : 3, case_seq + (acknowledged ? 12'd1 : 12'd0));
    if (sent.size() != 0)
      check_end_ready("timeout replay", sent[sent.size() - 1].last_at);

    // replay after the NAK
    if (!acknowledged) begin
      sent = sent_between(case_base + 31, reference);
      check_end_ready("replay", reference);
      check_pass("replay", sent, 0, 3, case_seq);
    end
  endtask

  task automatic end_group();
    case_group = "replay end";
    end_offset = 0;
    for (longint delay = -1; delay <= 3; delay++) begin
      nak_end_case(delay);
      case_close();
    end
    for (int acknowledged = 0; acknowledged <= 1; acknowledged++) begin
      timeout_end_case(171, acknowledged[0]);
      case_close();
      timeout_end_case(40, acknowledged[0]);
      case_close();
    end
    group_report();
  endtask

  // ----------------------------------------------------------------
  // Directed cases around dropped replays
  // ----------------------------------------------------------------
  // A replay request covers the entries outstanding when it is raised,
  // and is dropped once acknowledgments retire all of them before its
  // replay begins. Each case stores k and k + 1 in base + 2 and + 4,
  // which the far end never acknowledges. Most also offer a sequenced
  // codeword from e - 5, which moves as k + 2 in e + 4, the first cycle
  // with tl_tx_ready high after the replay, and ends the hold with its
  // beat 1 in e + 5. It reaches pcs_tx in e + 6.

  localparam int ANSWER_ALL   = 0;
  localparam int ANSWER_FIRST = 1;
  localparam int ANSWER_NEXT  = 2;

  logic due_in [longint];
  logic expired_in [longint];
  logic read_in [longint];

  always @(posedge clk)
    if (!reset && case_group == "replay drop") begin
      due_in[cycle]     = u_ctrl.replay_due;
      expired_in[cycle] = u_ctrl.timer_expired && !waiting;
      read_in[cycle]    = read_enable;
    end

  task automatic drop_begin(string name, longint timeout);
    end_begin(name, 2, timeout);
    due_in.delete();
    expired_in.delete();
    read_in.delete();
  endtask

  // replay of k and k + 1 ending in e, then k + 2 stored in e + 4
  task automatic check_first_replay(longint from, longint e);
    sent_list_t sent;
    sent = sent_between(from, e);
    check_pass("replay", sent, 0, 2, case_seq);
    if (sent.size() >= 2 && sent[1].last_at != e)
      case_fail($sformatf("set-up: replay ends in %0d, expected %0d", sent[1].last_at, e));
    check_end_ready("replay", e);
    if (!moved_in.exists(e + 4))
      case_fail("set-up: beat 0 of k + 2 did not move in e + 4");
  endtask

  // Nothing is resent after e. k + 2 leaves once, as a new codeword, and
  // tl_tx_ready stays high from e + 4 until it falls in fall_expected for
  // the next replay, which resends k + 2 alone. A replay dropped in its
  // due cycle still lowers tl_tx_ready in the cycle after dropped_due.
  task automatic check_dropped(longint e, longint fall_expected, string next_pass, longint watch_end,
                               longint dropped_due = -1);
    longint     from;
    longint     fall;
    sent_list_t sent;

    // dropped in its due cycle
    from = e + 4;
    if (dropped_due >= 0) begin
      fall = first_ready(from, watch_end, 1'b0);
      if (fall != dropped_due + 1)
        case_fail($sformatf("tl_tx_ready falls in %s, expected %s for the replay due in %s",
                            fall < 0 ? "none" : relative_to(fall, e, "e"), relative_to(dropped_due + 1, e, "e"),
                            relative_to(dropped_due, e, "e")));
      from = dropped_due + 2;
    end

    // fall for the next replay
    fall = first_ready(from, watch_end, 1'b0);
    if (fall < 0)
      case_fail($sformatf("tl_tx_ready high up to %0d, expected to fall in %s for the %s", watch_end,
                          relative_to(fall_expected, e, "e"), next_pass));
    else if (fall != fall_expected)
      case_fail($sformatf("tl_tx_ready falls in %s, expected %s for the %s", relative_to(fall, e, "e"),
                          relative_to(fall_expected, e, "e"), next_pass));

    // nothing resent
    for (longint t = e + 1; t <= fall_expected; t++)
      if (read_in.exists(t) && read_in[t]) begin
        case_fail($sformatf("replay read in %s after the drop", relative_to(t, e, "e")));
        break;
      end
    sent = sent_between(e + 1, fall_expected);
    check_pass("new codeword", sent, 0, 1, case_seq + 12'd2);
    if (sent.size() != 0 && sent[0].first_at != e + 6)
      case_fail($sformatf("%0d on pcs_tx in %s, expected e + 6", sent[0].seq, relative_to(sent[0].first_at, e, "e")));
    if (sent.size() > 1)
      case_fail($sformatf("%0d resent in %s after the drop", sent[1].seq, relative_to(sent[1].first_at, e, "e")));

    // next replay
    sent = sent_between(fall_expected + 1, watch_end);
    check_pass(next_pass, sent, 0, 1, case_seq + 12'd2);
    if (sent.size() != 0)
      check_end_ready(next_pass, sent[0].last_at);
  endtask

  // A NAK of k in base + 30 starts the replay of k and k + 1 that ends
  // in e. A second NAK of k in e + delay falls in the hold and is held,
  // and the answer follows in e + delay + 2:
  //   ACK k + 1   retires both covered entries, so the held replay is
  //               dropped and k + 2 waits for its own timeout
  //   ACK k       leaves k + 1, so tl_tx_ready falls by e + 7, once the
  //               hold is over, and the held replay resends k + 1 and k + 2
  //   NAK k + 2   names next, retires both and requests nothing, so the
  //               replay is dropped as for ACK k + 1
  // After a drop, tl_tx_ready falls for the timeout of k + 2 in
  // max(e + delay + 2, e + 4) + rt + 2, at an rt of 100. A NAK of k + 2
  // in e + late, when late is above 0, replays it as usual with
  // tl_tx_ready low from e + late + 2.
  task automatic drop_nak_case(longint delay, int answer, longint late = 0);
    string       answer_name;
    longint      timeout;
    longint      nak;
    longint      e;
    longint      answer_at;
    longint      watch_end;
    logic [11:0] answer_seq;
    sent_list_t  sent;

    answer_name = answer == ANSWER_ALL ? "ack k+1" : answer == ANSWER_FIRST ? "ack k" : "nak k+2";
    if (late > 0)
      answer_name = $sformatf("%s nak k+2 e+%0d", answer_name, late);
    timeout     = 100;
    drop_begin($sformatf("nak e+%0d %s", delay, answer_name), timeout);
    answer_seq  = case_seq + (answer == ANSWER_ALL ? 12'd1 : answer == ANSWER_FIRST ? 12'd0 : 12'd2);
    nak         = case_base + 30;
    e           = nak + end_offset;
    answer_at   = e + delay + 2;
    watch_end   = e + 160;
    transfer_plan.push_back('{e - 5, KIND_SEQUENCED});
    received_plan.push_back('{nak, 1'b1, case_seq});
    received_plan.push_back('{e + delay, 1'b1, case_seq});
    received_plan.push_back('{answer_at, answer == ANSWER_NEXT, answer_seq});
    if (late > 0)
      received_plan.push_back('{e + late, 1'b1, case_seq + 12'd2});
    cycles(int'(watch_end - cycle));
    end_drain(2, 1);

    check_first_replay(nak + 1, e);
    if (late > 0) begin
      check_dropped(e, e + late + 2, "NAK replay", watch_end);
      return;
    end
    if (answer != ANSWER_FIRST) begin
      check_dropped(e, (answer_at > e + 4 ? answer_at : e + 4) + timeout + 2, "timeout replay", watch_end);
      return;
    end

    // held replay
    sent = sent_between(e + 1, watch_end);
    check_pass("new codeword", sent, 0, 1, case_seq + 12'd2);
    check_pass("held replay", sent, 1, 2, case_seq + 12'd1);
    if (sent.size() >= 3) begin
      longint fall;
      longint held_end;
      held_end = sent[2].last_at;
      fall     = first_ready(e + 4, held_end, 1'b0);
      if (fall < 0 || fall > e + 7)
        case_fail($sformatf("tl_tx_ready falls in %s, expected by e + 7 for the held replay",
                            fall < 0 ? "none" : relative_to(fall, e, "e")));
      else
        for (longint t = fall; t < held_end; t++)
          if (ready_in[t]) begin
            case_fail($sformatf("tl_tx_ready high in %s during the held replay", relative_to(t, e, "e")));
            break;
          end
      check_end_ready("held replay", held_end);
      if (sent.size() > 3 && sent[3].first_at <= held_end + timeout)
        case_fail($sformatf("replay again from %s before the timer expires", relative_to(sent[3].first_at, e, "e")));
    end
  endtask

  // At an rt of 3 the timer expires in base + 5, and its replay of k and
  // k + 1 ends in e. Counting again from e + 1, it expires in e + 3, in
  // the hold, ahead of the store of k + 2. ACK k + 1 in e + delay retires
  // both covered entries, so nothing is resent, and the timeout replay
  // of k + 2 falls in e + delay + 5.
  task automatic drop_timeout_case(longint delay);
    longint e;
    longint watch_end;

    drop_begin($sformatf("timeout ack k+1 e+%0d", delay), 3);
    e         = case_base + 5 + end_offset;
    watch_end = e + 40;
    transfer_plan.push_back('{e - 5, KIND_SEQUENCED});
    received_plan.push_back('{e + delay, 1'b0, case_seq + 12'd1});
    cycles(int'(watch_end - cycle));
    end_drain(2, 1);

    if (!expired_in.exists(case_base + 5) || !expired_in[case_base + 5])
      case_fail("set-up: timer did not expire in base + 5");
    if (!expired_in.exists(e + 3) || !expired_in[e + 3])
      case_fail("set-up: timer did not expire in e + 3");
    check_first_replay(case_base + 7, e);
    check_dropped(e, e + delay + 5, "timeout replay", watch_end);
  endtask

  // At an rt of 4 the timer expires in base + 6, and its replay of k and
  // k + 1 ends in e. Counting again from e + 1, it expires in e + 4, in
  // the cycle in which beat 0 of k + 2 moves, so the new request covers
  // k and k + 1 alone. Beat 1 ends the hold in e + 5, and the replay is
  // due in e + 6. The answer acts in e + delay:
  //   ACK k + 1   drops the replay, in the hold at a delay of 5 and in
  //               its due cycle at 6, where tl_tx_ready is still low in
  //               e + 7. k + 2 waits for its own timeout, and tl_tx_ready
  //               falls for it in e + delay + 6.
  //   ACK k       leaves k + 1, so tl_tx_ready falls in e + 7 and the
  //               replay resends k + 1 and k + 2
  task automatic drop_store_case(longint delay, int answer);
    string      answer_name;
    longint     timeout;
    longint     e;
    longint     watch_end;
    longint     fall;
    sent_list_t sent;

    answer_name = answer == ANSWER_ALL ? "ack k+1" : "ack k";
    timeout     = 4;
    drop_begin($sformatf("store timeout %s e+%0d", answer_name, delay), timeout);
    e         = case_base + 6 + end_offset;
    watch_end = e + 40;
    transfer_plan.push_back('{e - 5, KIND_SEQUENCED});
    received_plan.push_back('{e + delay, 1'b0, answer == ANSWER_ALL ? case_seq + 12'd1 : case_seq});
    cycles(int'(watch_end - cycle));
    end_drain(2, 1);

    // set-up
    if (!expired_in.exists(case_base + 6) || !expired_in[case_base + 6])
      case_fail("set-up: timer did not expire in base + 6");
    if (!expired_in.exists(e + 4) || !expired_in[e + 4])
      case_fail("set-up: timer did not expire in e + 4, with beat 0 of k + 2");
    if (due_in.exists(e + 5) && due_in[e + 5])
      case_fail("set-up: replay due in e + 5, inside the hold");
    if ((delay == 6 || answer == ANSWER_FIRST) && (!due_in.exists(e + 6) || !due_in[e + 6]))
      case_fail("set-up: replay not due in e + 6");
    check_first_replay(case_base + 7, e);

    if (answer == ANSWER_ALL) begin
      check_dropped(e, e + delay + timeout + 2, "timeout replay", watch_end, delay == 6 ? e + 6 : -1);
      return;
    end

    // replay of k + 1 and k + 2
    sent = sent_between(e + 1, watch_end);
    check_pass("new codeword", sent, 0, 1, case_seq + 12'd2);
    check_pass("replay of k + 1", sent, 1, 2, case_seq + 12'd1);
    fall = first_ready(e + 4, watch_end, 1'b0);
    if (fall != e + 7)
      case_fail($sformatf("tl_tx_ready falls in %s, expected e + 7 for the replay",
                          fall < 0 ? "none" : relative_to(fall, e, "e")));
    if (!read_in.exists(e + 8) || !read_in[e + 8])
      case_fail("first replay read not in e + 8");
    if (sent.size() >= 3) begin
      for (longint t = e + 7; t < sent[2].last_at; t++)
        if (ready_in[t]) begin
          case_fail($sformatf("tl_tx_ready high in %s during the replay of k + 1", relative_to(t, e, "e")));
          break;
        end
      check_end_ready("replay of k + 1", sent[2].last_at);
    end
  endtask

  // A NAK of k in t - 1, or the timer expiring in t - 1, makes a replay
  // of k and k + 1 due in t with nothing to hold it. ACK k + 1 in t
  // drops it, so tl_tx_ready is low in t + 1 alone and nothing is sent.
  // ACK k + 1 in t + 1 meets the start of the replay, which is sent in
  // full with tl_tx_ready low from t + 1. With a flit_lag of 0 or more, a
  // flit is raised on tl_ack in c = t + 1 and offered at that lag. Its
  // beat 0 moves in t + 2, and it is on pcs_tx in t + 4, or c + 3, which
  // at lag 0 is one cycle later than c + L + 2.
  task automatic drop_due_case(int cause, longint delay, longint flit_lag = -1);
    string      cause_name;
    string      name;
    longint     t;
    longint     watch_end;
    int         flit;
    sent_list_t sent;

    cause_name = cause == CAUSE_NAK ? "nak" : "timeout";
    name       = $sformatf("due %s ack k+1 t+%0d", cause_name, delay);
    if (flit_lag >= 0)
      name = $sformatf("%s flit L%0d", name, flit_lag);
    drop_begin(name, cause == CAUSE_NAK ? 100 : 27);
    t         = case_base + 30;
    watch_end = t + 60;
    flit      = flits;
    if (cause == CAUSE_NAK)
      received_plan.push_back('{t - 1, 1'b1, case_seq});
    received_plan.push_back('{t + delay, 1'b0, case_seq + 12'd1});
    if (flit_lag >= 0) begin
      ack_lag = flit_lag;
      ack_plan.push_back(t + 1);
    end
    cycles(int'(watch_end - cycle));
    end_drain(2);

    if (!due_in.exists(t) || !due_in[t] || due_in[t - 1])
      case_fail("set-up: replay not due first in t");
    if (!ready_in.exists(t) || !ready_in[t])
      case_fail("set-up: tl_tx_ready low in t");
    sent = sent_between(t, watch_end);

    // dropped
    if (delay == 0) begin
      longint fall;
      if (ready_in[t + 1])
        case_fail($sformatf("tl_tx_ready high in %s, expected low", relative_to(t + 1, t, "t")));
      fall = first_ready(t + 2, watch_end, 1'b0);
      if (fall >= 0)
        case_fail($sformatf("tl_tx_ready low in %s, expected high from t + 2", relative_to(fall, t, "t")));
      for (longint u = t; u <= watch_end; u++)
        if (read_in.exists(u) && read_in[u]) begin
          case_fail($sformatf("replay read in %s after the drop", relative_to(u, t, "t")));
          break;
        end
      if (sent.size() != 0)
        case_fail($sformatf("%0d sent in %s after the drop", sent[0].seq, relative_to(sent[0].first_at, t, "t")));

      // flit raised while tl_tx_ready is low
      if (flit_lag >= 0) begin
        if (flits != flit + 1 || raised_at[flit] != t + 1)
          case_fail("set-up: flit not raised in t + 1 alone");
        else if (!moved_at.exists(flit) || !sent_at.exists(flit))
          case_fail("flit of t + 1 never sent");
        else begin
          if (offered_at[flit] != t + 1 + flit_lag)
            case_fail($sformatf("set-up: flit offered in %s", relative_to(offered_at[flit], t, "t")));
          if (moved_at[flit] != t + 2)
            case_fail($sformatf("flit of t + 1 moves in %s, expected t + 2", relative_to(moved_at[flit], t, "t")));
          if (sent_at[flit] != t + 4)
            case_fail($sformatf("flit of t + 1 on pcs_tx in %s, expected t + 4 (c + 3)",
                                relative_to(sent_at[flit], t, "t")));
        end
      end
      return;
    end

    // sent in full
    check_pass("replay", sent, 0, 2, case_seq);
    if (sent.size() >= 2) begin
      longint last;
      longint fall;
      last = sent[1].last_at;
      for (longint u = t + 1; u < last; u++)
        if (ready_in[u]) begin
          case_fail($sformatf("tl_tx_ready high in %s during the replay", relative_to(u, t, "t")));
          break;
        end
      check_end_ready("replay", last);
      fall = first_ready(last + 4, watch_end, 1'b0);
      if (fall >= 0)
        case_fail($sformatf("tl_tx_ready low in %s after the replay", relative_to(fall, t, "t")));
      if (sent.size() > 2)
        case_fail($sformatf("%0d sent again in %s", sent[2].seq, relative_to(sent[2].first_at, t, "t")));
    end
  endtask

  task automatic drop_group();
    case_group = "replay drop";
    for (int answer = ANSWER_ALL; answer <= ANSWER_NEXT; answer++)
      for (longint delay = 1; delay <= 3; delay++) begin
        // k + 2 is stored by e + 5, so a NAK of it would leave it outstanding
        if (answer == ANSWER_NEXT && delay == 3)
          continue;
        drop_nak_case(delay, answer);
        case_close();
      end
    drop_nak_case(2, ANSWER_ALL, 20);
    case_close();
    for (longint delay = 4; delay <= 5; delay++) begin
      drop_timeout_case(delay);
      case_close();
    end
    for (longint delay = 5; delay <= 6; delay++)
      for (int answer = ANSWER_ALL; answer <= ANSWER_FIRST; answer++) begin
        drop_store_case(delay, answer);
        case_close();
      end
    for (int cause = CAUSE_NAK; cause <= CAUSE_TIMEOUT; cause++) begin
      for (longint delay = 0; delay <= 1; delay++) begin
        drop_due_case(cause, delay);
        case_close();
      end
      for (longint lag = 0; lag <= 1; lag++) begin
        drop_due_case(cause, 0, lag);
        case_close();
      end
    end
    group_report();
  endtask

  initial begin
    errors             = 0;
    cycle              = 0;
    tl_mode            = 0;
    tl_pause           = 0;
    kind_mix           = 20;
    other_kinds        = 1'b1;
    tl_active          = 1'b0;
    tl_second          = 1'b0;
    tl_kind            = KIND_CONTROL;
    tl_codeword        = '0;
    stored             = 0;
    discarded          = 0;
    pcs_mode           = 0;
    pcs_pattern        = 8'b0110_1101;
    loss_per_mille     = 0;
    ack_loss_per_mille = 0;
    far_expected       = '0;
    far_nak_sent       = 1'b0;
    have_beat0         = 1'b0;
    delivered          = 0;
    replayed           = 0;
    replays            = 0;
    in_replay          = 1'b0;
    max_sent           = '0;
    sent_any           = 1'b0;
    bubbles            = 0;
    count_bubbles      = 1'b0;
    last_ack           = 0;
    hold_seen          = 1'b1;
    closing_seen       = 1'b0;
    closing_checked    = 0;
    init_retries       = 0;
    timeouts           = 0;
    last_retry         = -1;
    received_ack_valid = 1'b0;
    received_ack_nak   = 1'b0;
    received_ack_seq   = '0;
    window_limit       = 9'd256;
    retry_timeout      = 16'd300;
    closing            = 1'b0;
    waiting            = 1'b1;
    tl_flit            = 1'b0;
    tl_flit_index      = 0;
    ack_lag            = 0;
    ack_per_mille      = 0;
    flits              = 0;
    withdrawn          = 0;
    nak_at             = -1;
    ack_at             = -1;
    stall_from         = 0;
    stall_to           = -1;
    beat0_at           = 0;
    ready_last         = 0;
    read_armed         = 1'b0;
    start_held         = 1'b0;
    held_releases      = 0;
    flits_behind       = 0;
    case_name          = "";
    group_cases        = 0;
    reset              = 1'b1;
    cycles(4);
    reset = 1'b0;

    // waiting: repeated initialization requests, controls pass, window shut
    tl_mode  = 1;
    kind_mix = 100;
    cycles(1000);
    if (init_retries != 3)
      fail($sformatf("%0d initialization retries in 1,000 cycles", init_retries));
    if (tl_tx_open)
      fail("tl_tx_open high while waiting");
    tl_mode  = 0;
    cycles(20);
    waiting  = 1'b0;
    kind_mix = 10;
    cycles(4);
    if (!tl_tx_open)
      fail("tl_tx_open low after the wait");

    // back to back at the 5-of-8 pace: no bubble caused by the block
    tl_mode     = 1;
    kind_mix    = 0;
    other_kinds = 1'b0;
    pcs_mode    = 1;
    cycles(100);
    count_bubbles = 1'b1;
    cycles(2000);
    count_bubbles = 1'b0;
    if (bubbles != 0)
      fail($sformatf("%0d bubbles on pcs_tx with a busy transaction layer", bubbles));
    drain("pace");
    other_kinds = 1'b1;

    // lost codewords: NAK and timeout replays under random ready
    tl_mode        = 1;
    kind_mix       = 15;
    pcs_mode       = 2;
    loss_per_mille = 20;
    retry_timeout  = 16'd200;
    cycles(20000);
    drain("losses");

    // lost acknowledgments as well, small window
    window_limit       = 9'd8;
    tl_mode            = 1;
    tl_pause           = 30;
    loss_per_mille     = 10;
    ack_loss_per_mille = 100;
    cycles(20000);
    drain("small window");
    window_limit = 9'd256;
    tl_pause     = 0;

    // window of 256 held full, then released
    pcs_mode           = 0;
    tl_mode            = 1;
    ack_loss_per_mille = 1000;
    retry_timeout      = 16'd4000;
    cycles(1500);
    if (u_ctrl.count != 12'd256)
      fail($sformatf("window holds %0d, not 256", u_ctrl.count));
    if (tl_tx_open)
      fail("tl_tx_open high with the window full");
    retry_timeout = 16'd300;
    drain("full window");

    // closing drops ready
    cycles(10);
    @(negedge clk);
    closing = 1'b1;
    @(negedge clk);
    closing = 1'b0;
    cycles(2);
    if (closing_checked != 1)
      fail("closing not seen");

    // flits from tl_ack under losses, at each lag
    kind_mix = 0;
    for (longint lag = 0; lag <= 3; lag++) begin
      int flits_before;
      int withdrawn_before;
      flits_before     = flits;
      withdrawn_before = withdrawn;
      ack_lag          = lag;
      ack_per_mille    = 60;
      tl_mode          = 1;
      pcs_mode         = 2;
      loss_per_mille   = 20;
      retry_timeout    = 16'd200;
      cycles(5000);
      drain($sformatf("flits at lag %0d", lag));
      $display("flits at lag %0d: %0d flits, %0d withdrawn", lag, flits - flits_before,
               withdrawn - withdrawn_before);
      if (flits - flits_before < 100 || withdrawn == withdrawn_before)
        fail($sformatf("flits at lag %0d: too few flits or withdrawals", lag));
    end
    $display("replays released by the hold %0d, flits behind them %0d", held_releases, flits_behind);

    // directed cases
    pcs_mode = 0;
    flit_group("single", 1, 0, 3, -2, 2);
    flit_group("pair", 2, 0, 3, -1, 1);
    flit_group("triple", 3, 2, 3, -1, 3);
    flit_group("quad", 4, 3, 3, -1, 3);
    data_group();
    stream_group();
    zero_group();
    stall_group();
    end_group();
    drop_group();

    if (discarded == 0)
      fail("no sequenced codeword was discarded");
    if (timeouts == 0)
      fail("no retry timeout");
    $display("retry timeouts %0d, discarded %0d", timeouts, discarded);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

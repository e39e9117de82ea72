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
  // beat 0 moves.

  int            tl_mode;
  int            tl_pause;
  int            kind_mix;
  logic          other_kinds;
  logic          tl_active;
  logic          tl_second;
  logic [1:0]    tl_kind;
  logic [1279:0] tl_codeword;
  logic [1279:0] accepted [$];
  logic [1279:0] window [4096];
  int            stored;
  int            discarded;

  always @(negedge clk) begin
    if (!tl_active && !reset && tl_mode != 0 && ($urandom_range(99) >= tl_pause)) begin
      int draw;
      draw = $urandom_range(99);
      if (draw < kind_mix)
        tl_kind = KIND_CONTROL;
      else if (other_kinds && draw < kind_mix + 2)
        tl_kind = KIND_CONFIG;
      else if (other_kinds && draw < kind_mix + 4)
        tl_kind = KIND_RESERVED;
      else
        tl_kind = KIND_SEQUENCED;
      tl_codeword = make_codeword(tl_kind, tl_tx_seq);
      if (tl_kind == KIND_CONFIG)
        tl_codeword[47:0] = {16'd0, 16'd0, 16'd0};
      tl_active = 1'b1;
      tl_second = 1'b0;
    end
    tl_tx_valid = tl_active;
    tl_tx_first = tl_active && !tl_second;
    tl_tx_kind  = tl_second ? 2'($urandom) : tl_kind;
    tl_tx_data  = tl_second ? tl_codeword[1279:640] : tl_codeword[639:0];
  end

  always @(posedge clk) begin
    if (!reset && tl_tx_valid && tl_tx_ready) begin
      if (!tl_second) begin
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

  always @(negedge clk) begin
    case (pcs_mode)
      0: pcs_tx_ready = 1'b1;
      1: pcs_tx_ready = pcs_pattern[cycle % 8];
      default: pcs_tx_ready = ($urandom_range(99) < 60);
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

  // Acknowledgments back into the block, at most one every two cycles
  longint last_ack;

  always @(negedge clk) begin
    received_ack_valid = 1'b0;
    if (ack_queue.size() != 0 && ack_due[0] <= cycle && cycle >= last_ack + 2) begin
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

  always @(negedge clk)
    if (closing_seen) begin
      if (tl_tx_ready)
        fail("tl_tx_ready high after closing");
      closing_seen = 1'b0;
      closing_checked++;
    end

  // ----------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string phase);
    int waited;
    tl_mode = 0;
    loss_per_mille = 0;
    ack_loss_per_mille = 0;
    waited = 0;
    while ((tl_active || u_ctrl.count != '0 || accepted.size() != 0 || control_busy || store_busy || tx_busy)
           && waited < 40000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("%s: window did not drain, %0d outstanding", phase, u_ctrl.count));
    if (far_expected != tl_tx_seq)
      fail($sformatf("%s: far end at %0d, next is %0d", phase, far_expected, tl_tx_seq));
    $display("%s: stored %0d, delivered %0d, replays %0d, replayed %0d", phase, stored, delivered, replays, replayed);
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

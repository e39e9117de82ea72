// ------------------------------------------------------------------
// lag_cases.sv    Directed tl_ack lag cases of the top bench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module lag_cases (
  input  logic         clk_core,
  input  logic         start,
  output logic         done         = 1'b0,
  output logic [31:0]  failures     = '0,
  output logic         rst_core_n   = 1'b0,
  output logic         rst_aon_n    = 1'b0,
  output logic [639:0] pcs_rx_data  = '0,
  output logic         pcs_rx_valid = 1'b0,
  output logic         pcs_rx_early = 1'b0,
  input  logic [639:0] pcs_tx_data,
  input  logic         pcs_tx_valid,
  input  logic         pcs_tx_first,
  output logic         pcs_tx_ready = 1'b1,
  output logic [639:0] tl_tx_data   = '0,
  output logic         tl_tx_valid  = 1'b0,
  output logic         tl_tx_first  = 1'b0,
  output logic [1:0]   tl_tx_kind   = '0,
  input  logic         tl_tx_ready,
  input  logic         tl_tx_open,
  input  logic [11:0]  tl_tx_seq,
  input  logic [639:0] tl_rx_data,
  input  logic         tl_rx_valid,
  input  logic         tl_rx_first,
  input  logic         tl_ack_valid,
  input  logic [1:0]   tl_ack_kind,
  input  logic [11:0]  tl_ack_seq,
  input  logic [11:0]  tl_ack_tag,
  input  logic         pm_idle,
  input  logic         pm_wake_ack
);

  import tb_fec_pkg::*;

  // ----------------------------------------------------------------
  // Records of one case
  // ----------------------------------------------------------------

  typedef struct {
    flit_t    codeword;
    bit [1:0] kind;
    seq_t     seq;
    seq_t     tag;
    longint   raised;
    longint   offer_from;
    longint   moved;
    longint   sent_first;
    longint   sent_last;
  } ack_flit_t;

  typedef struct {
    longint start;
    longint first_offer;
    longint accepted;
    bit     stored;
    seq_t   seq;
    flit_t  codeword;
  } data_flit_t;

  typedef struct {
    flit_t  codeword;
    longint first;
    longint last;
  } sent_t;

  typedef struct {
    longint start;
    longint first;
    longint last;
    int     count;
  } replay_t;

  typedef struct {
    longint from;
    longint to;
  } window_t;

  ack_flit_t  acks [$];
  data_flit_t datas [$];
  sent_t      sent [$];
  replay_t    replays [$];
  longint     causes [$];
  window_t    stalls [$];

  beat_t      rx_beat [longint];
  bit         rx_early [longint];
  bit         ready_seen [longint];
  bit         first_moved [longint];
  bit         ack_seen [longint];
  int         count_seen [longint];

  longint cycle;
  int     lag;
  int     cases;
  int     failed_cases;
  int     case_failures;
  int     delay_margin;
  int     transfers_ahead;
  longint released_start;
  string  case_name;

  // ----------------------------------------------------------------
  // Transaction layer
  // ----------------------------------------------------------------

  int     ack_next;
  int     data_next;
  bit     config_due;
  beat_t  config_beat;
  bit     in_transfer;
  beat_t  second_beat;
  flit_t  data_cache;
  seq_t   data_cache_seq;
  bit     data_cache_valid;
  beat_t  tx_beat0;
  longint tx_beat0_cycle;
  bit     tx_have_beat0;
  int     answer_count;
  longint reserved_at;
  longint reserved_moved;
  int     flit_count;
  longint last_ack;

  localparam bit [1:0] TX_RESERVED = 2'd3;

  // The flit builders are called through a class, so that the simulator
  // builds each of them once rather than at every call.
  class flits;
    static function flit_t sequenced(seq_t seq);
      return make_sequenced(seq);
    endfunction

    static function flit_t control(bit [1:0] ack_kind, seq_t ack_seq);
      return make_control(ack_kind, ack_seq);
    endfunction

    static function flit_t init(bit [1:0] kind, seq_t seq, seq_t tag);
      return make_init(kind, seq, tag);
    endfunction

    static function flit_t with_errors(flit_t f, int count);
      return add_symbol_errors(f, count, CLASS_ANY);
    endfunction

    static function beat_t noise();
      return beat_t'(random_flit());
    endfunction

    static function beat_t config_beat(int window_limit, int retry_timeout, int idle_timer);
      return make_config(window_limit, retry_timeout, idle_timer);
    endfunction
  endclass

  function automatic flit_t ack_codeword(bit [1:0] kind, seq_t seq, seq_t tag);
    case (kind)
      OUT_ACK:     return flits::control(ACKKIND_ACK, seq);
      OUT_NAK:     return flits::control(ACKKIND_NAK, seq);
      OUT_REQUEST: return flits::init(KIND_REQUEST, seq, tag);
      default:     return flits::init(KIND_ANSWER, seq, tag);
    endcase
  endfunction

  function automatic bit flit_known();
    return ack_next < acks.size() && (acks[ack_next].raised < cycle || lag == 0);
  endfunction

  function automatic bit stalled(longint at);
    foreach (stalls[i])
      if (at >= stalls[i].from && at <= stalls[i].to)
        return 1'b1;
    return 1'b0;
  endfunction

  // Beat 1 of a flit on pcs_rx in cycle at, early valid two cycles before
  function automatic void send_rx(flit_t f, longint at);
    if (rx_beat.exists(at - 1) || rx_beat.exists(at) || rx_early.exists(at - 2))
      fail_case($sformatf("setup: pcs_rx slots at %0d taken twice", at));
    rx_early[at - 2] = 1'b1;
    rx_beat[at - 1]  = f[639:0];
    rx_beat[at]      = f[1279:640];
  endfunction

  // Text columns of the case lines
  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string left(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string right(string text, int width);
    while (text.len() < width)
      text = {" ", text};
    return text;
  endfunction

  function automatic void fail_case(string what);
    case_failures++;
    failures++;
    $display("LAG FAIL lag %0d %s: %s", lag, case_name, what);
    $error("lag %0d %s: %s", lag, case_name, what);
  endfunction

  // One cycle: outputs are read at the falling edge and inputs driven
  // for the next rising edge, so a handshake is decided here.
  function automatic void cycle_step();
    bit offer_reserved;
    bit offer_ack;
    bit offer_data;

    cycle++;

    // tl_ack
    if (tl_ack_valid && rst_core_n) begin
      ack_flit_t entry;
      entry.kind       = tl_ack_kind;
      entry.seq        = tl_ack_seq;
      entry.tag        = tl_ack_tag;
      entry.codeword   = ack_codeword(tl_ack_kind, tl_ack_seq, tl_ack_tag);
      entry.raised     = cycle;
      entry.offer_from = cycle + lag;
      entry.moved      = -1;
      entry.sent_first = -1;
      entry.sent_last  = -1;
      acks.push_back(entry);
      if (tl_ack_kind == OUT_REQUEST) begin
        longint at = cycle + 20 + 4 * answer_count;
        answer_count++;
        send_rx(flits::init(KIND_ANSWER, 12'd0, tl_ack_tag), at);
      end
    end

    // pcs_rx
    pcs_rx_early = rx_early.exists(cycle);
    pcs_rx_valid = rx_beat.exists(cycle);
    if (rx_beat.exists(cycle))
      pcs_rx_data = rx_beat[cycle];

    // pcs_tx
    pcs_tx_ready = !stalled(cycle);
    if (pcs_tx_valid && pcs_tx_ready && rst_core_n) begin
      if (pcs_tx_first) begin
        tx_beat0       = pcs_tx_data;
        tx_beat0_cycle = cycle;
        tx_have_beat0  = 1'b1;
      end
      else if (tx_have_beat0) begin
        sent_t entry;
        entry.codeword = {pcs_tx_data, tx_beat0};
        entry.first    = tx_beat0_cycle;
        entry.last     = cycle;
        sent.push_back(entry);
        tx_have_beat0 = 1'b0;
      end
      else
        fail_case($sformatf("beat 1 without beat 0 on pcs_tx in cycle %0d", cycle));
    end

    // tl_tx
    ready_seen[cycle] = tl_tx_ready;
    tl_tx_valid = 1'b0;
    tl_tx_first = 1'b0;
    tl_tx_kind  = TX_SEQUENCED;
    if (!rst_core_n) begin
      in_transfer = 1'b0;
    end
    else if (in_transfer) begin
      tl_tx_valid = 1'b1;
      tl_tx_data  = second_beat;
      if (tl_tx_ready)
        in_transfer = 1'b0;
      else
        fail_case($sformatf("tl_tx_ready low for beat 1 in cycle %0d", cycle));
    end
    else begin
      // A flit that is due displaces a data beat 0 that has not moved.
      // New data waits while the TL knows of a flit, from the cycle
      // after tl_ack_valid, as a TL that registers tl_ack would. A
      // planned reserved transfer goes ahead of everything.
      offer_reserved = reserved_at >= 0 && reserved_at <= cycle;
      offer_ack      = !offer_reserved && ack_next < acks.size() && acks[ack_next].offer_from <= cycle;
      offer_data     = !offer_reserved && !offer_ack && !config_due && data_next < datas.size()
                    && datas[data_next].start <= cycle
                    && (datas[data_next].first_offer >= 0 || !flit_known());
      if (offer_reserved) begin
        tl_tx_valid = 1'b1;
        tl_tx_first = 1'b1;
        tl_tx_kind  = TX_RESERVED;
        tl_tx_data  = flits::noise();
        second_beat = flits::noise();
        if (tl_tx_ready) begin
          in_transfer    = 1'b1;
          reserved_at    = -1;
          reserved_moved = cycle;
        end
      end
      else if (offer_ack) begin
        tl_tx_valid = 1'b1;
        tl_tx_first = 1'b1;
        tl_tx_kind  = TX_CONTROL;
        tl_tx_data  = acks[ack_next].codeword[639:0];
        second_beat = acks[ack_next].codeword[1279:640];
        if (tl_tx_ready) begin
          acks[ack_next].moved = cycle;
          in_transfer = 1'b1;
          ack_next++;
        end
      end
      else if (config_due) begin
        tl_tx_valid = 1'b1;
        tl_tx_first = 1'b1;
        tl_tx_kind  = TX_CONFIG;
        tl_tx_data  = config_beat;
        second_beat = flits::noise();
        if (tl_tx_ready) begin
          in_transfer = 1'b1;
          config_due  = 1'b0;
        end
      end
      else if (offer_data) begin
        if (!data_cache_valid || data_cache_seq != tl_tx_seq) begin
          data_cache       = flits::sequenced(tl_tx_seq);
          data_cache_seq   = tl_tx_seq;
          data_cache_valid = 1'b1;
        end
        if (datas[data_next].first_offer < 0)
          datas[data_next].first_offer = cycle;
        tl_tx_valid = 1'b1;
        tl_tx_first = 1'b1;
        tl_tx_kind  = TX_SEQUENCED;
        tl_tx_data  = data_cache[639:0];
        second_beat = data_cache[1279:640];
        if (tl_tx_ready) begin
          datas[data_next].accepted = cycle;
          datas[data_next].stored   = tl_tx_open;
          datas[data_next].seq      = tl_tx_seq;
          datas[data_next].codeword = data_cache;
          data_cache_valid = 1'b0;
          in_transfer      = 1'b1;
          data_next++;
        end
      end
    end
    if (rst_core_n && tl_tx_valid && tl_tx_first && tl_tx_ready)
      first_moved[cycle] = 1'b1;
    count_step();
  endfunction

  // Flit count as the interface, section 4.1, tabulates it, followed
  // from the ports. The value recorded for a cycle is the one that the
  // cycle's events start from.
  function automatic void count_step();
    bit ack      = rst_core_n && tl_ack_valid;
    bit control  = first_moved.exists(cycle) && tl_tx_kind == TX_CONTROL;
    bit data     = first_moved.exists(cycle) && (tl_tx_kind == TX_SEQUENCED || tl_tx_kind == TX_CONFIG);
    bit idle     = tl_tx_ready && !tl_tx_valid && cycle - last_ack >= 3;
    int base     = (data || idle) ? 0 : flit_count;

    ack_seen[cycle]   = ack;
    count_seen[cycle] = flit_count;
    if (ack && !control && base != 3)
      flit_count = base + 1;
    else if (control && !ack && base != 0 && base != 3)
      flit_count = base - 1;
    else
      flit_count = base;
    if (ack)
      last_ack = cycle;
    if (!rst_core_n) begin
      flit_count = 0;
      last_ack   = -1000;
    end
  endfunction

  // The cycle's work runs in one process and the cases wait for it, so
  // that it is built once and not at every wait of a case.
  bit   running = 1'b0;
  event stepped;

  always @(negedge clk_core)
    if (running) begin
      cycle_step();
      -> stepped;
    end

  task automatic step();
    @(stepped);
  endtask

  task automatic run_until(longint last);
    while (cycle < last)
      step();
  endtask

  // ----------------------------------------------------------------
  // Case set-up
  // ----------------------------------------------------------------

  function automatic void clear_case();
    acks.delete();
    datas.delete();
    sent.delete();
    replays.delete();
    causes.delete();
    stalls.delete();
    rx_beat.delete();
    rx_early.delete();
    ready_seen.delete();
    first_moved.delete();
    ack_seen.delete();
    count_seen.delete();
    ack_next         = 0;
    data_next        = 0;
    config_due       = 1'b0;
    in_transfer      = 1'b0;
    data_cache_valid = 1'b0;
    tx_have_beat0    = 1'b0;
    answer_count     = 0;
    reserved_at      = -1;
    reserved_moved   = -1;
    transfers_ahead  = 0;
    released_start   = -1;
    flit_count       = 0;
    last_ack         = -1000;
    case_failures    = 0;
  endfunction

  function automatic void add_data(longint from);
    data_flit_t entry;
    entry.start       = from;
    entry.first_offer = -1;
    entry.accepted    = -1;
    entry.stored      = 1'b0;
    entry.seq         = '0;
    entry.codeword    = '0;
    for (int i = data_next; i < datas.size(); i++)
      if (datas[i].start > from) begin
        datas.insert(i, entry);
        return;
      end
    datas.push_back(entry);
  endfunction

  // Core reset, initialization, and a configuration packet. Returns the
  // first cycle with tl_tx_open high.
  task automatic start_case(int retry_timeout, output longint open_at);
    longint deadline;
    clear_case();
    rst_core_n = 1'b0;
    repeat (32) step();
    rst_core_n = 1'b1;
    deadline   = cycle + 5000;
    while (!tl_tx_open && cycle < deadline)
      step();
    if (!tl_tx_open) begin
      fail_case("setup: initialization did not end");
      open_at = cycle;
      return;
    end
    open_at     = cycle;
    config_beat = flits::config_beat(256, retry_timeout, 8000);
    config_due  = 1'b1;
  endtask

  // The in-order flit whose coalescing delay raises an ACK: its beat 0
  // is on tl_rx 12 cycles after its beat 1 on pcs_rx, and the ACK 64
  // cycles after that.
  function automatic longint ack_by_delay(longint ack_cycle);
    send_rx(flits::sequenced(12'd0), ack_cycle - 76);
    return ack_cycle;
  endfunction

  // A bad flit raises a NAK, which leaves tl_ack 12 cycles after its beat 1
  function automatic longint nak_by_error(longint ack_cycle, bit missing);
    flit_t bad;
    if (missing)
      bad = flits::sequenced(12'd1);
    else
      bad = flits::with_errors(flits::sequenced(12'd0), 6);
    send_rx(bad, ack_cycle - 12);
    return ack_cycle;
  endfunction

  // A NAK of the far end reaches the transmit side in the cycle after
  // its verdict, 11 cycles after its beat 1 on pcs_rx.
  function automatic void far_nak(longint at);
    send_rx(flits::control(ACKKIND_NAK, 12'd0), at - 11);
    causes.push_back(at);
  endfunction

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  function automatic bit same_flit(flit_t a, flit_t b);
    return a == b;
  endfunction

  // Replays are runs of sequenced codewords sent before, in order
  function automatic void find_replays();
    bit   seen [4096];
    bit   previous_replayed;
    seq_t previous_seq;
    replays.delete();
    foreach (seen[i])
      seen[i] = 1'b0;
    previous_replayed = 1'b0;
    previous_seq      = '0;
    foreach (sent[i]) begin
      bit   replayed;
      seq_t number;
      number   = flit_seq(sent[i].codeword);
      replayed = flit_kind(sent[i].codeword) == KIND_SEQUENCED && seen[number];
      if (replayed) begin
        if (!(previous_replayed && number == previous_seq + 12'd1)) begin
          replay_t entry;
          entry.start = sent[i].first;
          while (entry.start > 0 && !(ready_seen.exists(entry.start - 1) && ready_seen[entry.start - 1]))
            entry.start--;
          entry.first = sent[i].first;
          entry.last  = sent[i].last;
          entry.count = 0;
          replays.push_back(entry);
        end
        replays[replays.size() - 1].last = sent[i].last;
        replays[replays.size() - 1].count++;
      end
      if (flit_kind(sent[i].codeword) == KIND_SEQUENCED)
        seen[number] = 1'b1;
      previous_replayed = replayed;
      previous_seq      = number;
    end
  endfunction

  function automatic longint first_sent(flit_t codeword);
    foreach (sent[i])
      if (same_flit(sent[i].codeword, codeword))
        return sent[i].first;
    return -1;
  endfunction

  function automatic int stall_cycles(longint from, longint to);
    int count = 0;
    for (longint at = from; at <= to; at++)
      if (stalled(at))
        count++;
    return count;
  endfunction

  function automatic string flit_name(ack_flit_t flit);
    string kind_name;
    case (flit.kind)
      OUT_ACK:     kind_name = "ACK";
      OUT_NAK:     kind_name = "NAK";
      OUT_REQUEST: kind_name = "request";
      default:     kind_name = "answer";
    endcase
    return $sformatf("%s %0d of tl_ack_valid in cycle %0d", kind_name, flit.seq, flit.raised);
  endfunction

  // A replay that the 15-cycle hold released may begin ahead of the
  // flits raised before it whose beat 0 has not moved on tl_tx
  function automatic bit held_behind(int i, int k);
    return released_start >= 0 && replays[k].start == released_start
        && acks[i].raised < released_start
        && (acks[i].moved < 0 || acks[i].moved >= released_start);
  endfunction

  // Judges every flit of tl_ack in the case. Returns the delay of the
  // flit raised in cycle focus, or -1.
  function automatic int judge(longint focus);
    int     focus_delay = -1;
    longint previous    = -1;

    find_replays();
    if (replays.size() < causes.size())
      fail_case($sformatf("setup: %0d replays on pcs_tx for %0d NAKs and timeouts",
                          replays.size(), causes.size()));

    foreach (acks[i]) begin
      int    copies = 0;
      int    delay;
      int    limit;
      string name = flit_name(acks[i]);

      foreach (sent[j])
        if (same_flit(sent[j].codeword, acks[i].codeword)) begin
          if (copies == 0) begin
            acks[i].sent_first = sent[j].first;
            acks[i].sent_last  = sent[j].last;
          end
          copies++;
        end
      if (copies != 1) begin
        fail_case($sformatf("%s left pcs_tx %0d times", name, copies));
        continue;
      end

      // tl_ack order
      if (acks[i].sent_first < previous)
        fail_case($sformatf("%s left pcs_tx ahead of an earlier flit of tl_ack", name));
      previous = acks[i].sent_first;

      // No replay begins while the flit waits
      foreach (replays[k])
        if (replays[k].start > acks[i].raised && replays[k].first <= acks[i].sent_last
            && !held_behind(i, k))
          fail_case($sformatf("%s left pcs_tx in cycle %0d, behind a replay that began in cycle %0d (tl_tx_ready low from there) with its first beat in cycle %0d",
                              name, acks[i].sent_first, replays[k].start, replays[k].first));

      // A NAK or timeout planned from one cycle before tl_ack_valid on
      // must not start its replay by that cycle, or the case tests nothing
      for (int k = 0; k < causes.size() && k < replays.size(); k++)
        if (acks[i].raised == focus && causes[k] >= focus - 1 && replays[k].start <= focus)
          fail_case($sformatf("setup: the replay of cycle %0d began in cycle %0d, before the flit waited",
                              causes[k], replays[k].start));

      // Nor leaves a sequenced codeword offered once the flit waits
      foreach (datas[j])
        if (datas[j].first_offer > acks[i].raised && datas[j].stored) begin
          longint data_sent = first_sent(datas[j].codeword);
          if (data_sent >= 0 && data_sent < acks[i].sent_first)
            fail_case($sformatf("%s left pcs_tx in cycle %0d, behind sequenced codeword %0d offered from cycle %0d",
                                name, acks[i].sent_first, datas[j].seq, datas[j].first_offer));
        end

      // Delay bounds: offered in c + lag and on pcs_tx two cycles later,
      // two more for the one transfer that can be ahead of it here, or
      // s + 2N + 10 behind a replay of N codewords that began in s by
      // tl_ack_valid or was released ahead of it by the hold, or two
      // cycles after the flit queued ahead of it, each plus the cycles
      // with pcs_tx_ready low from then on. The end of a replay is not
      // seen at the ports, so the latest bound is taken.
      delay = int'(acks[i].sent_first - acks[i].raised);
      limit = lag + delay_margin + 2 * transfers_ahead + stall_cycles(acks[i].raised, acks[i].sent_first);
      foreach (replays[k])
        if (replays[k].start <= acks[i].raised || held_behind(i, k)) begin
          int behind = int'(replays[k].start + 2 * replays[k].count + 10 - acks[i].raised)
                     + stall_cycles(replays[k].start, acks[i].sent_first);
          if (behind > limit)
            limit = behind;
        end
      if (i > 0 && acks[i - 1].sent_first >= 0) begin
        int queued = int'(acks[i - 1].sent_first + 2 - acks[i].raised)
                   + stall_cycles(acks[i - 1].sent_first, acks[i].sent_first);
        if (queued > limit)
          limit = queued;
      end
      if (delay > limit)
        fail_case($sformatf("%s left pcs_tx %0d cycles after tl_ack_valid, limit %0d", name, delay, limit));
      if (acks[i].raised == focus)
        focus_delay = delay;
    end
    return focus_delay;
  endfunction

  // One line a case, with cycles relative to tl_ack_valid
  function automatic void report(string stall_name, longint focus, longint open_at, int delay);
    string replay_text = "no replay";
    if (replays.size() > 0)
      replay_text = $sformatf("replay %s/%s", signed_text(replays[replays.size() - 1].start - focus),
                              signed_text(replays[replays.size() - 1].first - focus));
    $display("lag %0d  %s %s tl_ack at %s  flit %s  %s %s",
             lag, left(case_name, 14), left(stall_name, 12), right($sformatf("%0d", focus - open_at), 4),
             right(signed_text(delay), 3), left(replay_text, 16), case_failures == 0 ? "pass" : "FAIL");
    count_case();
  endfunction

  function automatic void count_case();
    cases++;
    if (case_failures > 0)
      failed_cases++;
  endfunction

  // ----------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------

  typedef enum int {
    CASE_NAK,
    CASE_TIMEOUT,
    CASE_BEAT0,
    CASE_BEAT1,
    CASE_DATA
  } case_kind_t;

  // Runs on, then checks that the planned tl_ack came when planned
  task automatic finish(longint focus, longint open_at, string stall_name);
    int delay;
    bit found = 1'b0;
    run_until(focus + 160);
    foreach (acks[i])
      if (acks[i].raised == focus)
        found = 1'b1;
    if (!found)
      fail_case($sformatf("setup: no tl_ack_valid in the planned cycle %0d", focus - open_at));
    delay = judge(focus);
    report(stall_name, focus, open_at, delay);
  endtask

  // A NAK or timeout at an offset from tl_ack_valid, a transfer in
  // progress, or data due around it
  task automatic run_case(case_kind_t kind, int offset, bit stall);
    longint open_at;
    longint focus;
    string  stall_name = stall ? "ready low 5" : "ready high";

    case (kind)
      CASE_NAK:     case_name = $sformatf("nak %s", signed_text(offset));
      CASE_TIMEOUT: case_name = $sformatf("timeout %s", signed_text(offset));
      CASE_BEAT0:   case_name = "beat 0 at ack";
      CASE_BEAT1:   case_name = "beat 1 at ack";
      default:      case_name = $sformatf("data %s", signed_text(offset));
    endcase

    start_case(kind == CASE_TIMEOUT ? 200 : 2048, open_at);
    for (int i = 0; i < 3; i++)
      add_data(open_at + 4);

    case (kind)
      CASE_NAK: begin
        focus = open_at + 90;
        if (offset > 0)
          void'(nak_by_error(focus, 1'b0));
        else
          void'(ack_by_delay(focus));
        far_nak(focus + offset);
      end
      CASE_TIMEOUT: begin
        // The timer counts from the cycle after the first codeword is
        // stored and expires in its 200th cycle.
        while (datas[0].accepted < 0 && cycle < open_at + 100)
          step();
        focus = datas[0].accepted + 200 - offset;
        causes.push_back(focus + offset);
        if (offset == 0)
          void'(nak_by_error(focus, 1'b1));
        else if (offset > 0)
          void'(nak_by_error(focus, 1'b0));
        else
          void'(ack_by_delay(focus));
      end
      CASE_BEAT0, CASE_BEAT1: begin
        focus = ack_by_delay(open_at + 90);
        add_data(kind == CASE_BEAT0 ? focus : focus - 1);
        far_nak(focus);
      end
      default: begin
        focus = ack_by_delay(open_at + 90);
        add_data(focus + offset);
      end
    endcase

    // The stall holds a codeword in the transmit buffers when the flit
    // is offered
    if (stall) begin
      add_data(focus - 5);
      stalls.push_back('{focus - 2, focus + 2});
    end
    finish(focus, open_at, stall_name);
  endtask

  // Two replays. A second NAK arrives in the hold after the first
  // replay, three cycles after its last beat on pcs_tx, and the flit is
  // raised at an offset from that last beat. The last beat is measured
  // in a run without the flit.
  longint first_end;

  task automatic hold_dry_run(bit stall);
    longint open_at;

    case_name = "hold dry run";
    start_case(2048, open_at);
    for (int i = 0; i < 3; i++)
      add_data(open_at + 4);
    far_nak(open_at + 100);
    if (stall)
      stalls.push_back('{open_at + 108, open_at + 112});
    run_until(open_at + 200);
    find_replays();
    first_end = -1;
    if (replays.size() != 1)
      fail_case($sformatf("setup: %0d replays in the dry run", replays.size()));
    else
      first_end = replays[0].last - open_at;
  endtask

  task automatic run_hold(int offset, bit stall);
    longint open_at;
    longint focus;
    string  stall_name = stall ? "ready low 5" : "ready high";

    if (first_end < 0)
      return;
    case_name = $sformatf("hold end %s", signed_text(offset));
    start_case(2048, open_at);
    for (int i = 0; i < 3; i++)
      add_data(open_at + 4);
    far_nak(open_at + 100);
    if (stall)
      stalls.push_back('{open_at + 108, open_at + 112});
    focus = open_at + first_end + offset;
    void'(ack_by_delay(focus));
    far_nak(open_at + first_end + 3);
    finish(focus, open_at, stall_name);
  endtask

  // Reserved transfer ahead of the flit. A sequenced codeword moves in
  // c - 1 and c, so that at lag 0 too the flit waits for a transfer in
  // progress. The reserved beat 0 then moves in c + 1, and the flit is
  // offered in c + 3 at every lag, one transfer later than the delay
  // bound assumes.
  task automatic run_reserved(int offset);
    longint open_at;
    longint focus;
    int     delay;
    bit     found = 1'b0;

    case_name = $sformatf("reserved %s", signed_text(offset));
    start_case(2048, open_at);
    for (int i = 0; i < 3; i++)
      add_data(open_at + 4);
    focus = ack_by_delay(open_at + 90);
    add_data(focus - 1);
    far_nak(focus + offset);
    reserved_at     = focus + 1;
    transfers_ahead = 1;
    run_until(focus + 160);

    if (datas[datas.size() - 1].accepted != focus - 1)
      fail_case($sformatf("setup: the sequenced beat 0 moved in c %s, not in c - 1",
                          signed_text(datas[datas.size() - 1].accepted - focus)));
    if (reserved_moved != focus + 1)
      fail_case($sformatf("setup: the reserved beat 0 moved in c %s, not in c + 1", signed_text(reserved_moved - focus)));

    delay = judge(focus);
    foreach (acks[i])
      if (acks[i].raised == focus) begin
        found = 1'b1;
        foreach (replays[k])
          if (replays[k].start > focus && (acks[i].moved < 0 || replays[k].start <= acks[i].moved))
            fail_case($sformatf("a replay began in c %s, before the flit's beat 0 moved on tl_tx in c %s",
                                signed_text(replays[k].start - focus), signed_text(acks[i].moved - focus)));
      end
    if (!found)
      fail_case("setup: no tl_ack_valid in the planned cycle");
    report("ready high", focus, open_at, delay);
  endtask

  // ----------------------------------------------------------------
  // Duplicate streams
  // ----------------------------------------------------------------

  localparam int STREAM_TIMEOUT = 200;
  localparam int STREAM_BEFORE  = 30;
  localparam int STREAM_AFTER   = 60;

  longint stream_base;

  // Three codewords, and a retry timer that expires in the cycle
  // returned, STREAM_TIMEOUT cycles after the first of them is stored
  task automatic stream_setup(output longint open_at, output longint expiry);
    start_case(STREAM_TIMEOUT, open_at);
    for (int i = 0; i < 3; i++)
      add_data(open_at + 4);
    while (datas[0].accepted < 0 && cycle < open_at + 100)
      step();
    expiry = datas[0].accepted + STREAM_TIMEOUT;
    causes.push_back(expiry);
  endtask

  // Begin of the timeout replay with no flit about, from the expiry
  task automatic stream_dry_run();
    longint open_at;
    longint expiry;

    case_name = "stream dry run";
    stream_setup(open_at, expiry);
    run_until(expiry + 40);
    find_replays();
    if (replays.size() != 1) begin
      fail_case($sformatf("setup: %0d replays in the dry run", replays.size()));
      stream_base = 0;
      return;
    end
    stream_base = replays[0].start - expiry;
  endtask

  function automatic bit stream_ack_at(longint at, longint first, longint last, int spacing);
    return at >= first && at <= last && (at - first) % spacing == 0;
  endfunction

  function automatic int stored_count();
    int count = 0;
    foreach (datas[i])
      if (datas[i].accepted >= 0 && datas[i].stored)
        count++;
    return count;
  endfunction

  // The far end repeats flit 0, and each copy raises an ACK 12 cycles
  // after its beat 1, in d + phase + k * spacing, from about
  // STREAM_BEFORE cycles before d to STREAM_AFTER cycles after the
  // expiry. The replay falls due in d, the cycle before its begin in the
  // dry run. It must begin by t + 1, for the first cycle t from d on with
  // no tl_ack_valid and a flit count of 0, or by the end of the hold,
  // whichever is earlier. The count is followed at the ports, because
  // with a stall the flits wait on tl_tx behind full buffers.
  //
  // The stall starts 2 * spacing + 1 cycles before d, so that two flits
  // fill the transmit buffers and the next ones wait around d.
  task automatic run_stream(int spacing, int phase, bit stall);
    longint open_at;
    longint expiry;
    longint first_ack;
    longint last_ack;
    longint due;
    longint free_cycle;
    longint hold_begin;
    longint begin_bound;
    int     planned     = 0;
    int     stream_acks = 0;
    int     longest     = 0;
    int     start_delay = -1;
    int     bound;
    bit     by_hold;
    string  rule;
    string  stall_name;

    case_name = $sformatf("stream %0d/%0d", spacing, phase);
    stream_setup(open_at, expiry);
    due = expiry + stream_base - 1;
    stall_name = "ready high";
    if (stall) begin
      stalls.push_back('{due - 2 * spacing - 1, due + 2});
      stall_name = $sformatf("ready low %0d", 2 * spacing + 4);
    end

    // Flit 0 in order, then its copies
    send_rx(flits::sequenced(12'd0), open_at + 20);
    first_ack = due + phase - spacing * ((STREAM_BEFORE + spacing - 1) / spacing);
    for (longint at = first_ack; at <= expiry + STREAM_AFTER; at += spacing) begin
      send_rx(flits::sequenced(12'd0), at - 12);
      last_ack = at;
      planned++;
    end
    run_until(last_ack + 60);

    // Stream as planned
    foreach (acks[i])
      if (acks[i].raised >= first_ack && acks[i].raised <= last_ack) begin
        if (!stream_ack_at(acks[i].raised, first_ack, last_ack, spacing))
          fail_case($sformatf("setup: an ACK of the stream came in d %s, off the spacing",
                              signed_text(acks[i].raised - due)));
        stream_acks++;
      end
    if (stream_acks != planned)
      fail_case($sformatf("setup: %0d ACKs for %0d duplicates", stream_acks, planned));

    // Start bound: first free cycle, then the end of the hold
    free_cycle = due;
    while (free_cycle <= due + 15 && (ack_seen[free_cycle] || count_seen[free_cycle] != 0))
      free_cycle++;
    hold_begin = due + 16;
    if (first_moved.exists(due + 15))
      hold_begin++;
    by_hold     = free_cycle > due + 15;
    begin_bound = free_cycle + 1 < hold_begin ? free_cycle + 1 : hold_begin;
    bound       = int'(begin_bound - due - 1);
    rule        = "gap";
    if (by_hold)
      rule = "hold";

    // Counted flits may wait behind a replay released by the hold
    find_replays();
    if (by_hold && replays.size() > 0 && replays[0].start > due + 15)
      released_start = replays[0].start;

    void'(judge(-1));
    if (replays.size() == 0)
      fail_case("the timeout gave no replay");
    else begin
      start_delay = int'(replays[0].start - due - 1);
      if (start_delay > bound)
        fail_case($sformatf("the replay began %0d cycles later than with no stream, bound %0d (%s)",
                            start_delay, bound, rule));
      if (replays[0].count != 3)
        fail_case($sformatf("the replay sent %0d codewords, not 3", replays[0].count));
    end
    foreach (acks[i])
      if (acks[i].sent_first - acks[i].raised > longest)
        longest = int'(acks[i].sent_first - acks[i].raised);

    $display("lag %0d  %s %s replay later by %s  bound %s %s  longest flit %s  %s",
             lag, left(case_name, 14), left(stall_name, 12), right($sformatf("%0d", start_delay), 3),
             right($sformatf("%0d", bound), 3), left(rule, 4), right(signed_text(longest), 3),
             case_failures == 0 ? "pass" : "FAIL");
    count_case();
  endtask

  // ----------------------------------------------------------------
  // Two flits
  // ----------------------------------------------------------------

  // Two copies of flit 0 raise ACKs in c and c + 2, with c at an offset
  // from the cycle d in which the timeout replay falls due in the dry
  // run. At a lag of 2 or 3 the second is raised before the first one's
  // beat 0 moves on tl_tx, so two flits are counted at once, and the
  // replay must wait until both have moved. The stall adds a codeword,
  // which the replay then sends too.
  task automatic run_pair(int offset, bit stall);
    longint open_at;
    longint expiry;
    longint focus;
    int     delay;
    int     raised = 0;
    string  stall_name = stall ? "ready low 5" : "ready high";

    case_name = $sformatf("pair %s", signed_text(offset));
    stream_setup(open_at, expiry);
    send_rx(flits::sequenced(12'd0), open_at + 20);
    focus = expiry + stream_base - 1 + offset;
    send_rx(flits::sequenced(12'd0), focus - 12);
    send_rx(flits::sequenced(12'd0), focus - 10);
    if (stall) begin
      add_data(focus - 5);
      stalls.push_back('{focus - 2, focus + 2});
    end
    run_until(focus + 160);

    foreach (acks[i])
      if (acks[i].raised == focus || acks[i].raised == focus + 2)
        raised++;
    if (raised != 2)
      fail_case($sformatf("setup: %0d of the ACKs planned in c and c + 2", raised));
    if (stall && datas[datas.size() - 1].accepted != focus - 5)
      fail_case($sformatf("setup: the sequenced beat 0 moved in c %s, not in c - 5",
                          signed_text(datas[datas.size() - 1].accepted - focus)));
    delay = judge(focus);
    if (replays.size() == 0)
      fail_case("the timeout gave no replay");
    else if (replays[0].count != stored_count())
      fail_case($sformatf("the replay sent %0d codewords, not %0d", replays[0].count, stored_count()));
    report(stall_name, focus, open_at, delay);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  int         lags [$];
  case_kind_t case_kinds [10]   = '{CASE_NAK, CASE_NAK, CASE_NAK, CASE_TIMEOUT, CASE_TIMEOUT,
                                    CASE_TIMEOUT, CASE_BEAT0, CASE_BEAT1, CASE_DATA, CASE_DATA};
  int         case_offsets [10] = '{-1, 0, 1, -1, 0, 1, 0, 0, 0, 1};
  int         hold_offsets [7]  = '{-2, 0, 1, 2, 3, 4, 5};

  // Each kind of case is called from one place only, because the
  // simulator builds a task with waits anew at every call.
  task automatic run_lag(int value);
    lag = value;
    for (int stall = 0; stall < 2; stall++) begin
      foreach (case_kinds[i])
        run_case(case_kinds[i], case_offsets[i], stall);
      hold_dry_run(stall);
      foreach (hold_offsets[h])
        run_hold(hold_offsets[h], stall);
    end
    for (int offset = -1; offset <= 0; offset++)
      run_reserved(offset);
    stream_dry_run();
    for (int stall = 0; stall < 2; stall++) begin
      for (int spacing = 2; spacing <= 5; spacing++)
        for (int phase = 0; phase < spacing; phase++)
          run_stream(spacing, phase, stall);
      for (int offset = -4; offset <= 1; offset++)
        run_pair(offset, stall);
    end
  endtask

  // The inputs of the block while no case runs
  task automatic quiet_pins();
    rst_core_n   = 1'b0;
    rst_aon_n    = 1'b0;
    pcs_rx_data  = '0;
    pcs_rx_valid = 1'b0;
    pcs_rx_early = 1'b0;
    pcs_tx_ready = 1'b1;
    tl_tx_data   = '0;
    tl_tx_valid  = 1'b0;
    tl_tx_first  = 1'b0;
    tl_tx_kind   = '0;
  endtask

  initial begin
    string lag_list;

    if (!$value$plusargs("delay_margin=%d", delay_margin))
      delay_margin = 4;
    if ($value$plusargs("lag=%s", lag_list)) begin
      for (int i = 0; i < lag_list.len(); i++)
        if (lag_list[i] >= "0" && lag_list[i] <= "9")
          lags.push_back(lag_list[i] - "0");
    end
    else
      lags = '{0, 1, 2, 3};

    forever begin
      realtime reset_from;

      wait (start === 1'b1);
      running      = 1'b1;
      failures     = 0;
      cases        = 0;
      failed_cases = 0;
      cycle        = 0;
      lag          = 0;
      case_name    = "power-up";
      quiet_pins();
      clear_case();

      // Both resets from the start, rst_aon_n for 60 ns, which holds five
      // rising clk_aon edges at any phase. The length is taken in time,
      // because the bench sets clk_core's period.
      reset_from = $realtime;
      repeat (4) step();
      while ($realtime < reset_from + 60.0)
        step();
      rst_aon_n = 1'b1;

      foreach (lags[l])
        if (lags[l] > 3) begin
          lag       = lags[l];
          case_name = "lag list";
          fail_case($sformatf("lag %0d is outside 0 to 3", lags[l]));
        end
        else
          run_lag(lags[l]);

      if (cases == 0) begin
        case_name = "lag list";
        fail_case("no case ran");
      end

      quiet_pins();
      repeat (4) step();
      $display("lag cases: %0d run, %0d failed", cases, failed_cases);
      if (failures == 0)
        $display("LAG CASES PASS");
      else
        $display("LAG CASES FAIL %0d", failures);
      running = 1'b0;
      done    = 1'b1;
      wait (start !== 1'b1);
      done = 1'b0;
    end
  end

endmodule

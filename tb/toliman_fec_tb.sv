// ------------------------------------------------------------------
// toliman_fec_tb.sv    Self-checking testbench of toliman_fec
// ------------------------------------------------------------------

`timescale 1ns/1ps

module toliman_fec_tb;

  import tb_fec_pkg::*;
  import tb_link_pkg::*;

  // ------------------------------------------------------------------
  // Limits of the checks, in cycles of clk_core
  // ------------------------------------------------------------------

  localparam int LATENCY          = 12;   // beat 1 in to beat 0 out
  localparam int RESET_ACTS       = 16;   // minimum rst_core_n length
  localparam int READY_FALLS      = 3;    // rst_core_n fall to tl_tx_ready low
  localparam int ACK_DEADLINE     = 24;   // verdict to tl_ack
  localparam int PRIORITY_SLACK   = 4;
  localparam int FIRST_REQUEST    = 40;   // reset end to the first request
  localparam int CLOSE_MARGIN     = 24;   // idle timer to closed outputs
  localparam int LATE_RETIRE      = 16;   // beat 1 of an ACK to its use
  localparam int WAKE_CYCLES      = 2;
  localparam int STALL_LIMIT      = 20000;
  localparam int AON_WAKE         = 8;    // clk_aon cycles
  localparam int AON_FOLLOW       = 3;    // clk_aon edges of the pm_idle path
  localparam int AON_CORE_RESET   = 4;    // rst_core_n fall to pm outputs low
  localparam int AON_RESET_ACTS   = 4;    // minimum rst_aon_n length
  localparam int BOTH_RESETS      = 2048; // both resets low together

  // ------------------------------------------------------------------
  // Clocks, resets and ports
  // ------------------------------------------------------------------

  real    period_ns;
  real    aon_period_ns;
  int     aon_in_core;
  longint period_ps;
  longint high_ps;
  longint low_ps;
  longint aon_period_ps;

  // clk_aon phase of each run against the run's first clk_core edge
  real    aon_phase_ns;
  real    phase_list [$];
  bit     first_phase;
  longint run_origin_ps;
  longint aon_first_ps;
  bit     aon_running = 1'b0;
  bit     aon_halted  = 1'b1;

  // Initialised where declared, so that no edge appears at time 0
  logic clk_core   = 1'b0;
  logic clk_aon    = 1'b0;
  logic clk_scan   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_aon_n  = 1'b0;
  bit   started    = 1'b0;

  logic [639:0] pcs_rx_data;
  logic         pcs_rx_valid;
  logic         pcs_rx_early;
  wire  [639:0] pcs_tx_data;
  wire          pcs_tx_valid;
  wire          pcs_tx_first;
  logic         pcs_tx_ready;
  logic [639:0] tl_tx_data;
  logic         tl_tx_valid;
  logic         tl_tx_first;
  logic [1:0]   tl_tx_kind;
  wire          tl_tx_ready;
  wire          tl_tx_open;
  wire  [11:0]  tl_tx_seq;
  wire  [639:0] tl_rx_data;
  wire          tl_rx_valid;
  wire          tl_rx_first;
  wire          tl_ack_valid;
  wire  [1:0]   tl_ack_kind;
  wire  [11:0]  tl_ack_seq;
  wire  [11:0]  tl_ack_tag;
  wire          pm_idle;
  logic         pm_wake_req;
  wire          pm_wake_ack;
  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  // The lag run hands the block's inputs to u_lag, which drives its own
  // transaction layer and far end, and the checks of this module rest
  // until it is done.
  logic         lag_on    = 1'b0;
  logic         lag_start = 1'b0;
  wire          lag_done;
  wire  [31:0]  lag_failures;
  wire          lag_rst_core_n;
  wire          lag_rst_aon_n;
  wire  [639:0] lag_pcs_rx_data;
  wire          lag_pcs_rx_valid;
  wire          lag_pcs_rx_early;
  wire          lag_pcs_tx_ready;
  wire  [639:0] lag_tl_tx_data;
  wire          lag_tl_tx_valid;
  wire          lag_tl_tx_first;
  wire  [1:0]   lag_tl_tx_kind;

  toliman_fec dut (
    .clk_core     (clk_core),
    .clk_aon      (clk_aon),
    .clk_scan     (clk_scan),
    .rst_core_n   (lag_on ? lag_rst_core_n : rst_core_n),
    .rst_aon_n    (lag_on ? lag_rst_aon_n : rst_aon_n),
    .pcs_rx_data  (lag_on ? lag_pcs_rx_data : pcs_rx_data),
    .pcs_rx_valid (lag_on ? lag_pcs_rx_valid : pcs_rx_valid),
    .pcs_rx_early (lag_on ? lag_pcs_rx_early : pcs_rx_early),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_ready (lag_on ? lag_pcs_tx_ready : pcs_tx_ready),
    .tl_tx_data   (lag_on ? lag_tl_tx_data : tl_tx_data),
    .tl_tx_valid  (lag_on ? lag_tl_tx_valid : tl_tx_valid),
    .tl_tx_first  (lag_on ? lag_tl_tx_first : tl_tx_first),
    .tl_tx_kind   (lag_on ? lag_tl_tx_kind : tl_tx_kind),
    .tl_tx_ready  (tl_tx_ready),
    .tl_tx_open   (tl_tx_open),
    .tl_tx_seq    (tl_tx_seq),
    .tl_rx_data   (tl_rx_data),
    .tl_rx_valid  (tl_rx_valid),
    .tl_rx_first  (tl_rx_first),
    .tl_ack_valid (tl_ack_valid),
    .tl_ack_kind  (tl_ack_kind),
    .tl_ack_seq   (tl_ack_seq),
    .tl_ack_tag   (tl_ack_tag),
    .pm_idle      (pm_idle),
    .pm_wake_req  (lag_on ? 1'b0 : pm_wake_req),
    .pm_wake_ack  (pm_wake_ack),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Directed tl_ack lag cases
  // ------------------------------------------------------------------

  lag_cases u_lag (
    .clk_core     (clk_core),
    .start        (lag_start),
    .done         (lag_done),
    .failures     (lag_failures),
    .rst_core_n   (lag_rst_core_n),
    .rst_aon_n    (lag_rst_aon_n),
    .pcs_rx_data  (lag_pcs_rx_data),
    .pcs_rx_valid (lag_pcs_rx_valid),
    .pcs_rx_early (lag_pcs_rx_early),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_first (pcs_tx_first),
    .pcs_tx_ready (lag_pcs_tx_ready),
    .tl_tx_data   (lag_tl_tx_data),
    .tl_tx_valid  (lag_tl_tx_valid),
    .tl_tx_first  (lag_tl_tx_first),
    .tl_tx_kind   (lag_tl_tx_kind),
    .tl_tx_ready  (tl_tx_ready),
    .tl_tx_open   (tl_tx_open),
    .tl_tx_seq    (tl_tx_seq),
    .tl_rx_data   (tl_rx_data),
    .tl_rx_valid  (tl_rx_valid),
    .tl_rx_first  (tl_rx_first),
    .tl_ack_valid (tl_ack_valid),
    .tl_ack_kind  (tl_ack_kind),
    .tl_ack_seq   (tl_ack_seq),
    .tl_ack_tag   (tl_ack_tag),
    .pm_idle      (pm_idle),
    .pm_wake_ack  (pm_wake_ack)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string  test_name;
  int     seed;
  string  test_list [$];
  int     seed_list [$];
  bit     trace;
  longint cycle;
  longint watchdog_cycles;
  bit     finished;

  // ------------------------------------------------------------------
  // Bench records
  // ------------------------------------------------------------------

  typedef struct {
    longint cycle;
    longint early;
    flit_t  clean;
    fate_t  fate;
  } rx_event_t;

  typedef struct {
    longint due;
    flit_t  data;
  } forward_t;

  typedef struct {
    seq_t   value;
    seq_t   tag;
    longint raised;
    bit     optional;
  } expect_t;

  typedef enum int { TL_CLEAN, TL_STRAY_BEAT, TL_BEAT1_FIRST, TL_BEAT1_LATE } tl_fault_t;

  typedef struct {
    bit [1:0]  tx_kind;
    flit_t     data;
    bit        is_ack;
    longint    queued;
    tl_fault_t fault;
    bit [1:0]  beat1_kind;
    int        beat1_delay;
  } transfer_t;

  typedef struct {
    longint due;
    flit_t  data;
    bit     good;
  } far_flit_t;

  typedef struct {
    longint apply;
    bit     is_nak;
    seq_t   number;
  } retire_t;

  typedef struct {
    longint from;
    int     value;
  } timeout_step_t;

  // ------------------------------------------------------------------
  // Reset state of the core domain
  // ------------------------------------------------------------------

  longint core_assert_at;
  longint core_release_at;
  longint core_fall;
  longint core_rise;
  bit     core_reset_seen;

  function automatic bit core_in_reset_window();
    return core_reset_seen && cycle >= core_fall && cycle <= core_rise + 2;
  endfunction

  function automatic bit core_outputs_quiet();
    return core_reset_seen && cycle >= core_fall + RESET_ACTS && cycle <= core_rise + 2;
  endfunction

  function automatic bit core_live();
    return core_reset_seen && !(cycle >= core_fall && cycle <= core_rise + 2) && rst_core_n === 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Models
  // ------------------------------------------------------------------

  far_end      far;
  fault_plan   rx_faults;
  fault_plan   tx_faults;
  window_model window_now;
  window_model window_late;

  // configuration as the bench expects it
  int     limit_model;
  int     timeout_model;
  int     idle_model;
  longint config_changed;
  int     limit_previous;
  bit     config_pending;
  longint config_apply_at;
  int     limit_pending;
  int     timeout_pending;
  int     idle_pending;
  timeout_step_t timeout_steps [$];
  bit     limit_probe;
  logic   open_at_apply;
  logic   open_after_apply;
  bit     window_steady;

  // ------------------------------------------------------------------
  // Transaction layer
  // ------------------------------------------------------------------

  transfer_t tl_controls [$];
  transfer_t tl_configs [$];
  bit        tl_active;
  bit        tl_second;
  transfer_t tl_current;
  bit        tl_produce;
  int        tl_budget;
  int        tl_data_gap;
  longint    tl_last_data;
  int        tl_offer_closed;
  int        tl_stored;
  int        tl_discarded;
  int        tl_controls_sent;
  bit        tl_valid_prev;
  longint    tl_last_accept;
  longint    tl_last_complete;
  longint    wake_check_at;
  int        tl_gap_left;
  bit        asserts_off;
  int        tl_faults_done;
  int        tl_control_lag;
  longint    tl_data_at;

  // records of stored codewords, by generation and number
  flit_t  records [2][4096];
  bit     record_valid [2][4096];
  bit     sent_once [4096];
  int     generation;

  // ------------------------------------------------------------------
  // PCS transmit side and the channel to the far end
  // ------------------------------------------------------------------

  typedef enum int { READY_ALWAYS, READY_PACED, READY_RANDOM } ready_mode_t;

  ready_mode_t pcs_mode;
  int          pcs_stall_per_mille;
  int          pcs_burst_per_mille;
  longint      pcs_stall_until;
  bit          pcs_partial;
  beat_t       pcs_beat0;
  transfer_t   accepted [$];
  far_flit_t   far_flits [$];
  int          far_latency;
  longint      far_last_due;
  int          tx_codewords;
  int          tx_replayed;
  longint      pcs_ready_low_since;
  longint      pcs_last_valid;

  // replay tracking on pcs_tx
  bit     replay_on;
  seq_t   replay_last_seq;
  seq_t   replay_min_end;
  longint replay_first_cycle;
  longint replay_last_cycle;
  bit     replay_seen;
  int     replays_seen;
  bit     strict_replay;
  longint last_valid_gap;
  seq_t   max_sent_seq;
  seq_t   oldest_history [2048];

  // ------------------------------------------------------------------
  // Far end to pcs_rx pins
  // ------------------------------------------------------------------

  typedef enum int { PACE_OFF, PACE_LINE, PACE_BACK_TO_BACK, PACE_RANDOM } pace_t;

  pace_t     rx_pace;
  longint    rx_free_at;
  longint    rx_next_start;
  int        rx_pattern_index;
  bit        rx_hold_data;
  int        rx_stray_pending;
  longint    rx_pause_from;
  longint    rx_pause_to;
  bit        pin_valid [4];
  beat_t     pin_data [4];
  bit        early_prev;
  rx_event_t rx_events [$];
  flit_t     rx_inject [$];
  fate_t     rx_inject_fate [$];
  longint    rx_inject_at;
  longint    rx_inject_sent;
  longint    far_request_early;
  flit_t     rx_held [$];
  int        rx_codewords;

  // data share
  bit     share_on;
  int     share_rx_all;
  int     share_rx_data;
  int     share_tx_all;
  int     share_tx_data;

  // back-to-back measurement
  bit     segment_on;
  int     segment_target;
  int     segment_count;
  realtime segment_start_time;
  realtime segment_end_time;
  seq_t   segment_last_seq;
  bit     segment_done;

  // ------------------------------------------------------------------
  // Receive predictor
  // ------------------------------------------------------------------

  bit        pr_waiting;
  seq_t      pr_expected;
  bit        pr_nak_sent;
  longint    pr_answer_at;
  seq_t      delivery_next;
  forward_t  forwards [$];
  expect_t   ack_expect [$];
  expect_t   nak_expect [$];
  expect_t   answer_expect [$];
  retire_t   late_retires [$];
  longint    last_request;
  int        requests_seen;
  seq_t      request_tag;
  bit        tag_known;
  bit        tags_cleared;
  int        stale_answers;
  int        repeat_answers;
  int        answer_behind;
  bit        open_risen;
  longint    last_nak_trigger;
  longint    last_retire;
  bit        rx_second;
  int        forwarded;
  int        latency_max;
  int        predicted_naks;
  int        predicted_acks;
  int        dropped_bad;
  int        duplicate_acks;
  int        ack_delay_seen;
  int        pr_uncovered;
  longint    pr_cover_due;
  seq_t      delivered_next;
  bit        delivered_known;

  // retry timer of the block while it waits
  bit        retry_known;
  longint    retry_start;
  longint    retry_raises [$];

  // far-end delivery
  longint far_reset_at;
  seq_t   far_expect;
  int     far_generation;
  int     far_delivered;

  // ------------------------------------------------------------------
  // Activity and idle
  // ------------------------------------------------------------------

  longint last_activity;
  longint closed_since;
  bit     closed_expected;
  longint last_progress;

  // Spans in which the port events fix the core's idle state, from the
  // rising clk_core edge at which it takes that state to the first edge
  // at which it may leave it
  typedef struct {
    longint from_ps;
    longint until_ps;
    longint cycle;
    string  why;
  } span_t;

  span_t  awake_spans [$];
  span_t  idle_spans [$];
  span_t  idle_open;
  int     idle_before;
  int     timer_floor_prev;
  bit     codeword_beat;

  // ------------------------------------------------------------------
  // Power manager
  // ------------------------------------------------------------------

  longint aon_cycle;
  bit     pm_request;
  longint aon_assert_at;
  longint aon_release_at;
  longint aon_fall;
  longint aon_rise;
  bit     aon_reset_seen;
  longint req_changed_aon;
  longint core_fall_aon;
  longint core_fall_watch;
  bit     watch_idle_low;
  bit     watch_ack_low;
  longint core_rise_aon;
  longint core_fall_ps;
  longint core_rise_ps;
  longint ack_rose_aon;

  // the block's clk_aon register of pm_wake_req, as the bench predicts it
  bit     wake_sampled;
  longint wake_edge;
  span_t  wake_open;

  // ==================================================================
  // Clock generation
  // ==================================================================

  // Both initial blocks call it at time 0, in either order
  function automatic void clock_setup();
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    aon_period_ns = 10.0;
    aon_period_ps = 10000;
    aon_in_core = int'(aon_period_ns / period_ns) + 1;
  endfunction

  // The time passes through a variable first, because the Verilator
  // build reads $realtime as whole ns inside a product
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    clock_setup();
    forever begin
      #(low_ps / 1000.0);
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // clk_aon runs from aon_first_ps while aon_running is set, and stops low
  // at its next falling edge once it is cleared
  initial forever begin
    wait (aon_running);
    aon_halted = 1'b0;
    #((aon_first_ps - now_ps()) / 1000.0);
    while (aon_running) begin
      clk_aon = 1'b1;
      #(aon_period_ps / 2000.0);
      clk_aon = 1'b0;
      if (aon_running)
        #(aon_period_ps / 2000.0);
    end
    aon_halted = 1'b1;
  end

  // A run starts at a falling clk_core edge, or at time 0, and its first
  // rising clk_aon edge comes half a clk_aon period after the phase
  function automatic void aon_clock_start();
    run_origin_ps = now_ps() - now_ps() % period_ps;
    aon_first_ps = run_origin_ps + longint'(aon_phase_ns * 1000.0) + aon_period_ps / 2;
    aon_running = 1'b1;
  endfunction

  // The n-th rising edge of each clock strictly after t_ps
  function automatic longint core_rise_after(longint t_ps, int n);
    longint first = run_origin_ps + low_ps;
    longint index = (t_ps < first) ? 0 : (t_ps - first) / period_ps + 1;
    return first + (index + n - 1) * period_ps;
  endfunction

  function automatic longint aon_rise_after(longint t_ps, int n);
    longint index = (t_ps < aon_first_ps) ? 0 : (t_ps - aon_first_ps) / aon_period_ps + 1;
    return aon_first_ps + (index + n - 1) * aon_period_ps;
  endfunction

  // ==================================================================
  // Text and progress
  // ==================================================================

  function automatic string header_text(flit_t f);
    return $sformatf("kind %0d seq %0d ack kind %0d ack seq %0d",
                     flit_kind(f), flit_seq(f), flit_ack_kind(f), flit_ack_seq(f));
  endfunction

  function automatic string ack_name(bit [1:0] kind);
    case (kind)
      OUT_ACK:     return "ACK";
      OUT_NAK:     return "NAK";
      OUT_REQUEST: return "initialization request";
      default:     return "initialization answer";
    endcase
  endfunction

  function automatic void mark_progress();
    last_progress = cycle;
  endfunction

  function automatic void config_reset_values();
    limit_model = WINDOW_LIMIT_RESET;
    limit_previous = WINDOW_LIMIT_RESET;
    timeout_model = RETRY_TIMEOUT_RESET;
    idle_before = idle_model;
    idle_model = IDLE_TIMER_RESET;
    config_changed = cycle;
    config_pending = 0;
    timeout_steps.delete();
    timeout_steps.push_back('{cycle, RETRY_TIMEOUT_RESET});
  endfunction

  // A configuration packet takes effect in the second cycle after its
  // beat 0 moves, and tl_tx_open follows the new window limit a cycle later
  function automatic void config_step();
    limit_previous = limit_model;
    if (limit_probe) begin
      open_after_apply = tl_tx_open;
      window_steady &= window_now.outstanding() == window_late.outstanding();
      limit_probe = 0;
    end
    if (config_pending && cycle >= config_apply_at) begin
      open_at_apply = tl_tx_open;
      window_steady = window_now.outstanding() == window_late.outstanding();
      limit_probe = 1;
      limit_model = limit_pending;
      timeout_model = timeout_pending;
      idle_before = idle_model;
      idle_model = idle_pending;
      config_changed = cycle;
      config_pending = 0;
      timeout_steps.push_back('{cycle, timeout_model});
    end
  endfunction

  // ==================================================================
  // Reset of the bench's view of the core domain
  // ==================================================================

  // Every prediction in flight becomes void when rst_core_n falls
  function automatic void core_reset_begin();
    forwards.delete();
    ack_expect.delete();
    nak_expect.delete();
    answer_expect.delete();
    late_retires.delete();
    rx_second = 0;
    pr_waiting = 1;
    pr_nak_sent = 0;
    pr_uncovered = 0;
    rx_events.delete();
    segment_on = 0;
    retry_known = 0;
    retry_raises.delete();
    open_risen = 0;
  endfunction

  // When tl_tx_ready has fallen the transaction layer drops its transfer
  function automatic void core_reset_transmit();
    tl_active = 0;
    tl_second = 0;
    tl_gap_left = 0;
    tl_controls.delete();
    tl_configs.delete();
  endfunction

  // In the last reset cycle, before anything can be accepted again
  function automatic void core_reset_end();
    generation++;
    for (int i = 0; i < 4096; i++) begin
      record_valid[generation & 1][i] = 0;
      sent_once[i] = 0;
    end
    accepted.delete();
    pcs_partial = 0;
    replay_on = 0;
    replay_seen = 0;
    window_now.reset();
    window_late.reset();
    config_reset_values();
    pr_waiting = 1;
    pr_nak_sent = 0;
    pr_uncovered = 0;
    pr_answer_at = -1000000;
    last_request = -1;
    requests_seen = 0;
    last_retire = cycle;
    last_nak_trigger = -1000000;
    for (int i = 0; i < 2048; i++)
      oldest_history[i] = '0;
  endfunction

  // ==================================================================
  // Receive predictor
  // ==================================================================

  function automatic void raise_nak();
    expect_t e;
    if (pr_waiting || pr_nak_sent)
      return;
    e.value = pr_expected;
    e.tag = '0;
    e.raised = cycle + LATENCY - 2;
    e.optional = 0;
    nak_expect.push_back(e);
    pr_nak_sent = 1;
    predicted_naks++;
  endfunction

  function automatic void raise_ack(seq_t value);
    expect_t e;
    e.value = value;
    e.tag = '0;
    e.raised = cycle + LATENCY - 2;
    e.optional = 0;
    ack_expect.push_back(e);
    predicted_acks++;
  endfunction

  // ACK_COUNT in-order flits, or ACK_DELAY cycles after the verdict of
  // the oldest of them, raise one ACK for all
  function automatic void count_flit(seq_t number, longint event_cycle);
    pr_uncovered++;
    if (pr_uncovered == 1)
      pr_cover_due = event_cycle + ACK_DELAY;
    if (pr_uncovered >= ACK_COUNT) begin
      raise_ack(number);
      pr_uncovered = 0;
    end
  endfunction

  // After the verdicts of the cycle, so that an in-order flit judged in
  // the cycle of the timer is covered by the same ACK
  function automatic void cover_timer();
    if (pr_uncovered > 0 && cycle >= pr_cover_due) begin
      raise_ack(pr_expected - 1);
      pr_uncovered = 0;
    end
  endfunction

  function automatic void retire_now(bit is_nak, seq_t number);
    retire_t r;
    int outcome;
    if (is_nak) begin
      seq_t previous = window_now.oldest;
      outcome = window_now.take_nak(number);
      if (outcome != 0 && previous != window_now.oldest)
        last_retire = cycle + LATENCY - 1;
      if (outcome == 2)
        last_nak_trigger = cycle + LATENCY - 1;
    end else if (window_now.take_ack(number))
      last_retire = cycle + LATENCY - 1;
    r.apply = cycle + LATE_RETIRE;
    r.is_nak = is_nak;
    r.number = number;
    late_retires.push_back(r);
  endfunction

  // ------------------------------------------------------------------
  // Retry timer while waiting
  // ------------------------------------------------------------------

  // The count is 0 in the cycle before the first request of a life
  // leaves tl_ack. An expiry in cycle x raises the request again in
  // x + 1, which advances the tag, and the request leaves tl_ack in x + 3.

  function automatic int timeout_at(longint at);
    return (config_pending && at >= config_apply_at) ? timeout_pending : timeout_model;
  endfunction

  function automatic void retry_step();
    if (!retry_known)
      return;
    if (!(pr_waiting || cycle < pr_answer_at)) begin
      retry_known = 0;
      return;
    end
    if (cycle - retry_start + 1 >= timeout_model) begin
      if (pr_waiting || cycle + 1 < pr_answer_at)
        retry_raises.push_back(cycle + 1);
      retry_start = cycle + 1;
    end
  endfunction

  // Tag of the block in the verdict cycle of an answer, and whether the
  // request is raised again in that very cycle
  function automatic void tag_at_verdict(longint verdict, output seq_t tag, output bit repeated);
    longint start = retry_start;
    tag = request_tag;
    repeated = 0;
    foreach (retry_raises[i])
      if (retry_raises[i] < verdict)
        tag++;
      else if (retry_raises[i] == verdict)
        repeated = 1;
    if (!retry_known)
      return;
    for (longint at = cycle + 1; at < verdict; at++)
      if (at - start + 1 >= timeout_at(at)) begin
        if (at + 1 < verdict)
          tag++;
        else
          repeated = 1;
        start = at + 1;
      end
  endfunction

  function automatic void predict(rx_event_t ev);
    flit_t  f = ev.clean;
    seq_t   number = flit_seq(f);
    forward_t fw;
    expect_t  e;

    if (!fate_good(ev.fate)) begin
      dropped_bad++;
      raise_nak();
      return;
    end

    case (flit_kind(f))
      KIND_SEQUENCED: begin
        if (pr_waiting)
          return;
        if (number == pr_expected) begin
          fw.due = ev.cycle + LATENCY;
          fw.data = f;
          forwards.push_back(fw);
          if (number != delivery_next)
            fail($sformatf("bench: forward of %0d out of order, %0d expected", number, delivery_next));
          delivery_next = number + 1;
          if (ev.early > far_reset_at && (!seq_within(number, far.oldest, far.next) || far.window[number[7:0]] != f))
            fail($sformatf("bench: forward of %0d is not in the far end's window %0d to %0d%s", number,
                           far.oldest, far.next, far.window[number[7:0]] != f ? ", data differs" : ""));
          pr_expected = pr_expected + 1;
          pr_nak_sent = 0;
          count_flit(number, ev.cycle);
        end else if (seq_behind(number, pr_expected)) begin
          raise_ack(pr_expected - 1);
          pr_uncovered = 0;
          duplicate_acks++;
        end
        else
          raise_nak();
      end
      KIND_CONTROL: begin
        if (pr_waiting)
          return;
        if (flit_ack_kind(f) == ACKKIND_ACK)
          retire_now(0, flit_ack_seq(f));
        else if (flit_ack_kind(f) == ACKKIND_NAK)
          retire_now(1, flit_ack_seq(f));
      end
      KIND_REQUEST: begin
        e.value = window_now.oldest;
        e.tag = flit_ack_seq(f);
        e.raised = cycle + LATENCY - 2;
        e.optional = 0;
        answer_expect.push_back(e);
        if (!pr_waiting) begin
          // ACK and NAK still pending are dropped, those already out are
          // not. No ACK covers the uncovered flits, even if their delay
          // ends in this cycle.
          pr_uncovered = 0;
          pr_expected = number;
          pr_nak_sent = 0;
          delivery_next = number;
          foreach (ack_expect[i])
            ack_expect[i].optional = 1;
          foreach (nak_expect[i])
            nak_expect[i].optional = 1;
        end
      end
      KIND_ANSWER: begin
        // An answer judged in the cycle that raises the request again
        // answers the superseded tag and is ignored
        seq_t latest;
        bit   repeated;
        tag_at_verdict(cycle + LATENCY - 2, latest, repeated);
        if (pr_waiting && requests_seen > 0 && flit_ack_seq(f) == latest && !repeated) begin
          // The far end resends from its answer. Flits from there on that
          // tl_rx delivered before the reset come again, at most a window
          // of them, and none may be skipped.
          answer_behind = -1;
          if (delivered_known) begin
            int again = seq_distance(number, delivered_next);
            if (again > 2047)
              fail($sformatf("answer restarts at %0d, beyond the last flit delivered on tl_rx (%0d)",
                             number, delivered_next - 1));
            else if (again > far.window_limit)
              fail($sformatf("answer restarts at %0d, %0d flits behind the last delivered", number, again));
            answer_behind = again;
          end
          pr_waiting = 0;
          pr_expected = number;
          delivery_next = number;
          pr_answer_at = cycle + LATENCY - 1;
        end else if (pr_waiting && requests_seen > 0 && flit_ack_seq(f) == latest)
          repeat_answers++;
        else if (pr_waiting)
          stale_answers++;
      end
    endcase
  endfunction

  function automatic void process_rx_events();
    while (rx_events.size() > 0 && rx_events[0].cycle <= cycle) begin
      rx_event_t ev = rx_events.pop_front();
      if (ev.cycle < cycle)
        continue;
      if (core_reset_seen && ev.early <= core_rise + 1 && ev.cycle >= core_fall)
        continue;
      predict(ev);
    end
  endfunction

  function automatic void apply_late_retires();
    while (late_retires.size() > 0 && late_retires[0].apply <= cycle) begin
      retire_t r = late_retires.pop_front();
      if (r.is_nak)
        void'(window_late.take_nak(r.number));
      else
        void'(window_late.take_ack(r.number));
    end
    oldest_history[cycle % 2048] = window_late.oldest;
  endfunction

  // ==================================================================
  // tl_rx monitor
  // ==================================================================

  logic [639:0] rx_data_last;
  bit           rx_data_seen;

  function automatic void monitor_tl_rx();
    forward_t head;

    // The data bus holds its last beat between flits
    if (rx_data_seen && tl_rx_valid === 1'b0 && !rx_second && tl_rx_data !== rx_data_last)
      fail("tl_rx_data changed while tl_rx_valid was low");
    rx_data_last = tl_rx_data;
    rx_data_seen = 1;

    if (rx_second) begin
      rx_second = 0;
      head = forwards.pop_front();
      if (tl_rx_valid !== 1'b1 || tl_rx_first !== 1'b0)
        fail($sformatf("tl_rx: beat 1 of %0d missing (valid %b first %b)", flit_seq(head.data), tl_rx_valid, tl_rx_first));
      else if (tl_rx_data !== head.data[1279:640])
        fail($sformatf("tl_rx: beat 1 of %0d has wrong data", flit_seq(head.data)));
      else begin
        forwarded++;
        mark_progress();
        if (segment_on && flit_seq(head.data) == segment_last_seq && segment_count >= segment_target) begin
          segment_end_time = $realtime;
          segment_on = 0;
          segment_done = 1;
        end
      end
      return;
    end

    if (tl_rx_valid === 1'b1) begin
      if (forwards.size() == 0) begin
        fail($sformatf("tl_rx: unexpected beat (first %b)", tl_rx_first));
        return;
      end
      head = forwards[0];
      if (tl_rx_first !== 1'b1) begin
        fail("tl_rx: beat without tl_rx_first where beat 0 was due");
        return;
      end
      if (cycle - (head.due - LATENCY) > latency_max)
        latency_max = int'(cycle - (head.due - LATENCY));
      if (cycle != head.due)
        fail($sformatf("tl_rx: flit %0d left %0d cycles after its last beat, %0d expected",
                       flit_seq(head.data), cycle - (head.due - LATENCY), LATENCY));
      if (tl_rx_data !== head.data[639:0])
        fail($sformatf("tl_rx: beat 0 of %0d has wrong data (%s seen)",
                       flit_seq(head.data), header_text({640'b0, tl_rx_data})));
      rx_second = 1;
      if (trace)
        note($sformatf("tl_rx flit %0d", flit_seq(head.data)));
    end else if (tl_rx_valid !== 1'b0)
      fail("tl_rx_valid is unknown");
    else if (forwards.size() > 0 && forwards[0].due < cycle) begin
      head = forwards.pop_front();
      fail($sformatf("tl_rx: flit %0d was not forwarded (due in cycle %0d)", flit_seq(head.data), head.due));
    end
  endfunction

  // Every flit that tl_rx completes, also in the cycles before a reset
  // acts, which the far end then counts as delivered
  seq_t rx_observed_seq;

  function automatic void observe_tl_rx();
    if (generation == 0 || tl_rx_valid !== 1'b1 || $isunknown(tl_rx_first) || $isunknown(tl_rx_data[13:2]))
      return;
    if (tl_rx_first)
      rx_observed_seq = tl_rx_data[13:2];
    else begin
      delivered_next = rx_observed_seq + 1;
      delivered_known = 1;
    end
  endfunction

  // ==================================================================
  // tl_ack monitor and the transaction layer's answer to it
  // ==================================================================

  function automatic void queue_control(flit_t f, bit is_ack);
    transfer_t t;
    t.tx_kind = TX_CONTROL;
    t.data = f;
    t.is_ack = is_ack;
    t.queued = cycle;
    t.fault = TL_CLEAN;
    t.beat1_kind = '0;
    t.beat1_delay = 0;
    if (is_ack) begin
      foreach (tl_controls[i])
        if (tl_controls[i].is_ack) begin
          tl_controls[i].data = f;
          return;
        end
    end
    tl_controls.push_back(t);
  endfunction

  function automatic void check_missing_acks();
    if (nak_expect.size() > 0 && nak_expect[0].raised + ACK_DEADLINE < cycle) begin
      if (!nak_expect[0].optional)
        fail($sformatf("tl_ack: NAK %0d was not raised", nak_expect[0].value));
      void'(nak_expect.pop_front());
    end
    if (answer_expect.size() > 0 && answer_expect[0].raised + ACK_DEADLINE < cycle) begin
      fail($sformatf("tl_ack: initialization answer %0d was not raised", answer_expect[0].value));
      void'(answer_expect.pop_front());
    end
    while (ack_expect.size() > 1 && ack_expect[0].raised + ACK_DEADLINE < cycle)
      void'(ack_expect.pop_front());
    if (ack_expect.size() == 1 && ack_expect[0].raised + ACK_DEADLINE < cycle) begin
      if (!ack_expect[0].optional)
        fail($sformatf("tl_ack: ACK %0d was not raised", ack_expect[0].value));
      void'(ack_expect.pop_front());
    end
    if (retry_raises.size() > 0 && cycle > retry_raises[0] + 2 + ACK_DEADLINE) begin
      fail($sformatf("tl_ack: no initialization request after the retry timer expired in cycle %0d",
                     retry_raises[0] - 1));
      void'(retry_raises.pop_front());
    end
    if (pr_waiting && core_live()) begin
      longint since = (last_request < 0) ? core_rise + 3 : last_request;
      int     allowed = (last_request < 0) ? FIRST_REQUEST : timeout_model + ACK_DEADLINE;
      if (config_changed > since)
        since = config_changed;
      if (cycle - since > allowed) begin
        fail($sformatf("tl_ack: no initialization request for %0d cycles while waiting", cycle - since));
        last_request = cycle;
      end
    end
  endfunction

  // The verdict-to-tl_ack delay is not specified, so the bench learns it
  // from the fastest acknowledgment seen and then holds every
  // acknowledgment that waits longer to the priority order.
  function automatic void learn_ack_delay(longint raised);
    longint delay = cycle - (raised - (LATENCY - 2));
    if (delay < ack_delay_seen)
      ack_delay_seen = int'(delay);
  endfunction

  function automatic bit due(expect_t e);
    return !e.optional && ack_delay_seen < 1000 && e.raised - (LATENCY - 2) + ack_delay_seen <= cycle;
  endfunction

  function automatic bit higher_pending(bit [1:0] kind);
    if (answer_expect.size() > 0 && due(answer_expect[0]) && kind != OUT_ANSWER)
      return 1;
    if (nak_expect.size() > 0 && due(nak_expect[0]) && kind == OUT_ACK)
      return 1;
    return 0;
  endfunction

  // With tl_ack idle, no ACK may wait beyond the learned delay
  function automatic void check_late_acks();
    foreach (ack_expect[i])
      if (due(ack_expect[i])) begin
        fail($sformatf("tl_ack: ACK %0d late, due in cycle %0d with tl_ack idle", ack_expect[i].value,
                       ack_expect[i].raised - (LATENCY - 2) + ack_delay_seen));
        ack_expect[i].optional = 1;
      end
  endfunction

  function automatic void monitor_tl_ack();
    seq_t value = tl_ack_seq;
    int   found;

    if (tl_ack_valid === 1'b0) begin
      check_late_acks();
      check_missing_acks();
      return;
    end
    if (tl_ack_valid !== 1'b1 || $isunknown(tl_ack_kind) || $isunknown(tl_ack_seq) ||
        (tl_ack_kind[1] && $isunknown(tl_ack_tag))) begin
      fail("tl_ack: unknown valid, kind or number");
      return;
    end
    if (trace)
      note($sformatf("tl_ack %s %0d%s", ack_name(tl_ack_kind), value,
                     tl_ack_kind[1] ? $sformatf(" tag %0d", tl_ack_tag) : ""));
    if (!tl_ack_kind[1] && tl_ack_tag !== 12'd0)
      fail($sformatf("tl_ack: %s carries tag %0d", ack_name(tl_ack_kind), tl_ack_tag));
    if (higher_pending(tl_ack_kind))
      fail($sformatf("tl_ack: %s %0d sent while a higher acknowledgment waited", ack_name(tl_ack_kind), value));

    case (tl_ack_kind)
      OUT_ACK: begin
        found = -1;
        foreach (ack_expect[i])
          if (found < 0 && ack_expect[i].value == value && ack_expect[i].raised <= cycle)
            found = i;
        if (found < 0)
          fail($sformatf("tl_ack: ACK %0d not expected%s", value,
                         ack_expect.size() ? $sformatf(" (ACK %0d due)", ack_expect[$].value) : ""));
        else begin
          if (!ack_expect[found].optional)
            learn_ack_delay(ack_expect[found].raised);
          for (int i = 0; i <= found; i++)
            void'(ack_expect.pop_front());
        end
        queue_control(make_control(ACKKIND_ACK, value), 1);
      end
      OUT_NAK: begin
        while (nak_expect.size() > 1 && nak_expect[0].optional && nak_expect[0].value != value)
          void'(nak_expect.pop_front());
        if (nak_expect.size() == 0 || nak_expect[0].value != value || nak_expect[0].raised > cycle)
          fail($sformatf("tl_ack: NAK %0d not expected%s", value,
                         nak_expect.size() ? $sformatf(" (NAK %0d due)", nak_expect[0].value) : ""));
        else begin
          if (!nak_expect[0].optional)
            learn_ack_delay(nak_expect[0].raised);
          void'(nak_expect.pop_front());
        end
        queue_control(make_control(ACKKIND_NAK, value), 0);
      end
      OUT_REQUEST: begin
        if (!pr_waiting && cycle > pr_answer_at + PRIORITY_SLACK)
          fail($sformatf("tl_ack: initialization request %0d while not waiting", value));
        // The transaction layer may have stored a codeword with the first
        // tl_tx_open, which would leave ahead of this request
        if (open_risen || tl_tx_open === 1'b1)
          fail($sformatf("tl_ack: initialization request %0d after tl_tx_open rose", value));

        // repeats follow the retry timer of the block exactly
        if (requests_seen == 0) begin
          retry_known = 1;
          retry_start = cycle - 1;
          retry_raises.delete();
        end else if (retry_raises.size() == 0)
          fail($sformatf("tl_ack: initialization request %0d repeated with no expiry of the retry timer", value));
        else begin
          longint raised = retry_raises.pop_front();
          if (cycle < raised + 2 || cycle > raised + 2 + PRIORITY_SLACK)
            fail($sformatf("tl_ack: initialization request repeated in cycle %0d, the retry timer expired in %0d",
                           cycle, raised - 1));
        end
        if (value != window_now.next)
          fail($sformatf("tl_ack: initialization request carries %0d, next is %0d", value, window_now.next));
        // The tag counter advances once at every reset of clk_core's domain
        // and once with every repeat, and only both resets together clear it
        if (requests_seen > 0 && tl_ack_tag != request_tag + 1)
          fail($sformatf("tl_ack: request tag %0d after %0d", tl_ack_tag, request_tag));
        if (requests_seen == 0 && (tags_cleared || !tag_known) && tl_ack_tag != 12'd0)
          fail($sformatf("tl_ack: first request after both resets has tag %0d", tl_ack_tag));
        if (requests_seen == 0 && !tags_cleared && tag_known && tl_ack_tag != request_tag + 1)
          fail($sformatf("tl_ack: first request after a reset has tag %0d, the last before it had %0d",
                         tl_ack_tag, request_tag));
        request_tag = tl_ack_tag;
        tag_known = 1;
        tags_cleared = 0;
        if (last_request >= 0 && config_changed < last_request) begin
          longint gap = cycle - last_request;
          if (gap < timeout_model - 8 || gap > timeout_model + ACK_DEADLINE)
            fail($sformatf("tl_ack: request repeated after %0d cycles, retry timeout %0d", gap, timeout_model));
        end
        last_request = cycle;
        requests_seen++;
        queue_control(make_init(KIND_REQUEST, value, tl_ack_tag), 0);
      end
      OUT_ANSWER: begin
        if (answer_expect.size() == 0 || answer_expect[0].value != value || answer_expect[0].raised > cycle)
          fail($sformatf("tl_ack: initialization answer %0d not expected%s", value,
                         answer_expect.size() ? $sformatf(" (answer %0d due)", answer_expect[0].value) : ""));
        else begin
          if (tl_ack_tag != answer_expect[0].tag)
            fail($sformatf("tl_ack: answer tag %0d, the request's tag is %0d", tl_ack_tag, answer_expect[0].tag));
          void'(answer_expect.pop_front());
          // The request cleared the ACK and NAK still pending, so none of
          // them may follow its answer
          for (int i = ack_expect.size() - 1; i >= 0; i--)
            if (ack_expect[i].optional)
              ack_expect.delete(i);
          for (int i = nak_expect.size() - 1; i >= 0; i--)
            if (nak_expect[i].optional)
              nak_expect.delete(i);
        end
        queue_control(make_init(KIND_ANSWER, value, tl_ack_tag), 0);
      end
    endcase
    check_missing_acks();
  endfunction

  // ==================================================================
  // Transmit status outputs
  // ==================================================================

  bit     room_sure [4];
  bit     full_sure [4];

  function automatic void check_tx_status();
    bit room;
    bit full;
    bit waiting_late;

    if (!core_live() || cycle < core_rise + 4)
      return;
    if ($isunknown(tl_tx_ready) || $isunknown(tl_tx_open) || $isunknown(tl_tx_seq)) begin
      fail("tl_tx_ready, tl_tx_open or tl_tx_seq is unknown");
      return;
    end
    if (tl_tx_seq != window_now.next)
      fail($sformatf("tl_tx_seq is %0d, next is %0d", tl_tx_seq, window_now.next));

    waiting_late = pr_waiting || cycle < pr_answer_at + LATE_RETIRE;
    room = !waiting_late && window_late.outstanding() < limit_model;
    full = pr_waiting || window_now.outstanding() >= limit_model;
    for (int i = 3; i > 0; i--) begin
      room_sure[i] = room_sure[i-1];
      full_sure[i] = full_sure[i-1];
    end
    room_sure[0] = room;
    full_sure[0] = full;
    if (cycle > config_changed + 4) begin
      if (room_sure[0] && room_sure[1] && room_sure[2] && room_sure[3] && tl_tx_open !== 1'b1)
        fail($sformatf("tl_tx_open low with %0d of %0d outstanding", window_late.outstanding(), limit_model));
      if (full_sure[0] && full_sure[1] && full_sure[2] && full_sure[3] && tl_tx_open !== 1'b0)
        fail($sformatf("tl_tx_open high with %0d of %0d outstanding%s", window_now.outstanding(), limit_model,
                       pr_waiting ? " while waiting for initialization" : ""));
    end
  endfunction

  // ==================================================================
  // Transaction layer transmit
  // ==================================================================

  // With a lag of 1 the transaction layer sees tl_ack a cycle late, as a
  // registered one would
  function automatic bit control_waiting();
    return tl_controls.size() > 0 && cycle >= tl_controls[0].queued + tl_control_lag;
  endfunction

  function automatic bit tl_pick();
    transfer_t t;
    bit open_now = (tl_tx_open === 1'b1);
    bit data_ready = tl_produce && tl_budget != 0 && cycle - tl_last_data >= tl_data_gap;

    // Acknowledgment flits always go ahead of new data. New data is paced
    // to about half the line rate, so that the far end's ACKs for it leave
    // room for the far end's own data.
    if (control_waiting()) begin
      tl_current = tl_controls.pop_front();
      return 1;
    end
    if (tl_configs.size() > 0) begin
      tl_current = tl_configs.pop_front();
      if (tl_current.tx_kind == TX_SEQUENCED && tl_current.fault != TL_STRAY_BEAT)
        tl_current.data = make_flit(KIND_SEQUENCED, $isunknown(tl_tx_seq) ? window_now.next : seq_t'(tl_tx_seq),
                                    ACKKIND_NONE, 12'd0, tl_current.data);
      return 1;
    end
    if (cycle == tl_data_at || (data_ready && (open_now || chance(tl_offer_closed)))) begin
      tl_last_data = cycle;
      t.tx_kind = TX_SEQUENCED;
      t.data = make_sequenced($isunknown(tl_tx_seq) ? window_now.next : seq_t'(tl_tx_seq));
      t.is_ack = 0;
      t.queued = cycle;
      t.fault = TL_CLEAN;
      t.beat1_kind = '0;
      t.beat1_delay = 0;
      tl_current = t;
      return 1;
    end
    return 0;
  endfunction

  function automatic void tl_accept_beat0();
    int value;
    if (trace)
      note($sformatf("tl_tx beat 0 tx kind %0d open %b: %s", tl_current.tx_kind, tl_tx_open, header_text(tl_current.data)));
    case (tl_current.tx_kind)
      TX_SEQUENCED: begin
        if (tl_tx_open === 1'b1) begin
          seq_t number = flit_seq(tl_current.data);
          if (!core_in_reset_window() && (window_now.outstanding() >= limit_previous || pr_waiting))
            fail($sformatf("tl_tx: codeword %0d stored with %0d of %0d outstanding%s", number,
                           window_now.outstanding(), limit_previous, pr_waiting ? " while waiting" : ""));
          records[generation & 1][number] = tl_current.data;
          record_valid[generation & 1][number] = 1;
          sent_once[number] = 0;
          window_now.next = window_now.next + 1;
          window_late.next = window_late.next + 1;
          accepted.push_back(tl_current);
          tl_stored++;
          if (tl_budget > 0)
            tl_budget--;
        end else
          tl_discarded++;
      end
      TX_CONTROL: begin
        accepted.push_back(tl_current);
        tl_controls_sent++;
      end
      TX_CONFIG: begin
        limit_pending = limit_model;
        timeout_pending = timeout_model;
        idle_pending = idle_model;
        value = int'(tl_current.data[8:0]);
        if (value != 0 && value <= 256)
          limit_pending = value;
        value = int'(tl_current.data[31:16]);
        if (value != 0)
          timeout_pending = value;
        value = int'(tl_current.data[47:32]);
        if (value != 0)
          idle_pending = value;
        config_pending = 1;
        config_apply_at = cycle + 2;
      end
      default: ;
    endcase
  endfunction

  function automatic void tl_step();
    bit ready = (tl_tx_ready === 1'b1);
    bit beat1_late;
    bit offer;
    bit faulty;

    if (asserts_off && !(tl_active && (tl_current.fault == TL_STRAY_BEAT || tl_current.fault == TL_BEAT1_FIRST))) begin
      $asserton;
      asserts_off = 0;
    end

    // The transfer rules hold until tl_tx_ready falls. Once the reset has
    // acted, a configuration packet with odd values is held on the port.
    // Nothing may take it, so the reset values must hold after.
    if (core_reset_seen && cycle >= core_fall + READY_FALLS && cycle < core_fall + RESET_ACTS) begin
      tl_tx_valid = 1'b0;
      tl_valid_prev = 0;
      return;
    end
    if (core_reset_seen && cycle >= core_fall + READY_FALLS && cycle < core_rise + 2) begin
      tl_tx_valid = 1'b1;
      tl_tx_first = 1'b1;
      tl_tx_kind = TX_CONFIG;
      tl_tx_data = make_config(3, 7, 9);
      tl_valid_prev = 0;
      return;
    end

    // A waiting acknowledgment goes ahead of a sequenced codeword or a
    // configuration packet whose beat 0 has not moved yet
    if (tl_active && !tl_second && tl_current.fault == TL_CLEAN && tl_current.tx_kind != TX_CONTROL &&
        control_waiting()) begin
      if (tl_current.tx_kind != TX_SEQUENCED)
        tl_configs.push_front(tl_current);
      tl_active = 0;
    end

    if (!tl_active && tl_pick()) begin
      tl_active = 1;
      tl_second = 0;
    end

    beat1_late = tl_active && tl_second && tl_gap_left > 0;
    offer = tl_active && !beat1_late;
    faulty = offer && (tl_current.fault == TL_STRAY_BEAT || (tl_current.fault == TL_BEAT1_FIRST && tl_second));

    if (offer) begin
      tl_tx_valid = 1'b1;
      tl_tx_first = !tl_second;
      tl_tx_kind = tl_second ? 2'(random32()) : tl_current.tx_kind;
      tl_tx_data = tl_second ? tl_current.data[1279:640] : tl_current.data[639:0];
      if (tl_current.fault == TL_STRAY_BEAT)
        tl_tx_first = 1'b0;
      if (tl_current.fault == TL_BEAT1_FIRST && tl_second) begin
        tl_tx_first = 1'b1;
        tl_tx_kind = tl_current.beat1_kind;
      end
      if (tl_second && !ready)
        fail("tl_tx_ready fell between the two beats of a transfer");
    end else begin
      tl_tx_valid = 1'b0;
      tl_tx_first = 1'(random32());
      tl_tx_kind = 2'(random32());
      if (!rx_hold_data)
        tl_tx_data = random_flit()[639:0];
      if (beat1_late) begin
        if (!ready)
          fail("tl_tx_ready fell while beat 1 of a transfer was late");
        awake_span("beat 1 of a transfer late", now_ps() + low_ps - period_ps, now_ps() + low_ps + period_ps);
        tl_gap_left--;
      end
    end

    // The block's own assertions flag both faulty beats, so assertions are
    // off from the offer of such a beat to the cycle after it moves
    if (faulty && !asserts_off) begin
      $assertoff;
      asserts_off = 1;
    end

    // Wake from a closed replay gate
    if (offer && !tl_valid_prev && closed_expected) begin
      if (ready)
        fail("tl_tx_ready high while the replay gate should be closed");
      wake_check_at = cycle + WAKE_CYCLES;
    end
    if (wake_check_at > 0) begin
      if (cycle < wake_check_at && ready)
        fail("tl_tx_ready rose before the replay gate opened");
      if (cycle == wake_check_at) begin
        if (!ready)
          fail("tl_tx_ready did not rise in the second cycle after tl_tx_valid");
        wake_check_at = 0;
      end
    end
    tl_valid_prev = offer;
    if (!tl_active && ready)
      last_valid_gap = cycle;

    if (offer && ready) begin
      if (tl_current.fault == TL_STRAY_BEAT) begin
        tl_active = 0;
        tl_faults_done++;
      end else if (!tl_second) begin
        tl_accept_beat0();
        tl_last_accept = cycle;
        tl_second = 1;
        tl_gap_left = (tl_current.fault == TL_BEAT1_LATE) ? tl_current.beat1_delay : 0;
      end else begin
        tl_active = 0;
        tl_second = 0;
        tl_last_complete = cycle;
        if (tl_current.fault != TL_CLEAN)
          tl_faults_done++;
        mark_progress();
      end
    end
  endfunction

  // ==================================================================
  // PCS transmit side
  // ==================================================================

  function automatic bit pcs_ready_now();
    bit [7:0] pattern = 8'b0110_1101;
    if (cycle < pcs_stall_until)
      return 0;
    if (chance(pcs_burst_per_mille)) begin
      pcs_stall_until = cycle + random_range(4, 60);
      return 0;
    end
    case (pcs_mode)
      READY_PACED:  return pattern[cycle % 8];
      READY_RANDOM: return !chance(pcs_stall_per_mille);
      default:      return 1;
    endcase
  endfunction

  function automatic bit record_matches(flit_t f);
    seq_t number = flit_seq(f);
    return record_valid[generation & 1][number] && records[generation & 1][number] == f;
  endfunction

  // A count from `start` that reached the retry timeout in force at some
  // cycle of it. A timeout written after the expiry does not undo it, and
  // one lowered below the count ends the count at once.
  function automatic bit timeout_reached(longint start);
    foreach (timeout_steps[i]) begin
      longint last = (i + 1 < timeout_steps.size()) ? timeout_steps[i + 1].from - 1 : cycle;
      if (last >= start && last >= timeout_steps[i].from && last - start >= timeout_steps[i].value - 16)
        return 1;
    end
    return 0;
  endfunction

  function automatic void replay_cause_check(seq_t first);
    seq_t   low;
    seq_t   high = window_now.oldest;
    longint since;

    since = tl_last_accept;
    if (replay_seen && replay_first_cycle > since)
      since = replay_first_cycle;
    if (cycle - since < 2000 && since >= 0) begin
      low = oldest_history[since % 2048];
      if (seq_distance(low, first) > seq_distance(low, high))
        fail($sformatf("pcs_tx: replay starts at %0d, oldest was between %0d and %0d", first, low, high));
    end

    // A replay ends when the PCS takes its last beat. The next one may not
    // begin before a transfer has completed, or tl_tx_valid was low with
    // tl_tx_ready high, after that.
    if (trace && replay_seen)
      note($sformatf("replay from %0d, the last ended in cycle %0d, transfer completed %0d, valid low %0d",
                     first, replay_last_cycle, tl_last_complete, last_valid_gap));
    if (replay_seen && tl_last_complete < replay_last_cycle && last_valid_gap < replay_last_cycle)
      fail($sformatf("pcs_tx: replay from %0d began before a transfer completed after the last replay", first));

    if (strict_replay && replay_seen) begin
      bit by_nak = last_nak_trigger >= replay_last_cycle - 16;
      bit by_timeout = timeout_reached(replay_last_cycle > last_retire ? replay_last_cycle : last_retire);
      if (!by_nak && !by_timeout)
        fail($sformatf("pcs_tx: replay from %0d without a NAK or timeout since the last one", first));
    end
  endfunction

  function automatic void tx_codeword(flit_t f);
    seq_t      number = flit_seq(f);
    bit [1:0]  kind = flit_kind(f);
    bit        is_new;
    far_flit_t ff;
    fate_t     fate;

    tx_codewords++;
    if (share_on) begin
      share_tx_all++;
      if (kind == KIND_SEQUENCED)
        share_tx_data++;
    end
    if (trace)
      note($sformatf("pcs_tx codeword %s", header_text(f)));
    if (kind == KIND_SEQUENCED && (flit_ack_kind(f) != ACKKIND_NONE || flit_ack_seq(f) != 0))
      fail($sformatf("pcs_tx: sequenced codeword %0d carries acknowledgment kind %0d number %0d",
                     number, flit_ack_kind(f), flit_ack_seq(f)));

    is_new = accepted.size() > 0 && accepted[0].data == f;
    if (!is_new && replay_on && kind == KIND_SEQUENCED && number == replay_last_seq + 1 &&
        record_matches(f) && sent_once[number]) begin
      replay_last_seq = number;
      replay_last_cycle = cycle;
      tx_replayed++;
    end else if (is_new) begin
      if (replay_on && seq_behind(replay_last_seq, replay_min_end))
        fail($sformatf("pcs_tx: new codeword inside a replay that had reached %0d of %0d", replay_last_seq, replay_min_end));
      replay_on = 0;
      void'(accepted.pop_front());
      if (kind == KIND_SEQUENCED) begin
        sent_once[number] = 1;
        max_sent_seq = number;
      end
    end else if (kind == KIND_SEQUENCED && record_matches(f) && sent_once[number]) begin
      if (replay_on && seq_behind(replay_last_seq, replay_min_end))
        fail($sformatf("pcs_tx: replay restarted at %0d before reaching %0d", number, replay_min_end));
      replay_cause_check(number);
      replay_on = 1;
      replay_seen = 1;
      replay_last_seq = number;
      replay_min_end = max_sent_seq;
      replay_first_cycle = cycle;
      replay_last_cycle = cycle;
      replays_seen++;
      tx_replayed++;
    end else begin
      fail($sformatf("pcs_tx: unexpected codeword (%s)%s", header_text(f),
                     accepted.size() ? $sformatf(", next new one is %s", header_text(accepted[0].data)) : ""));
      return;
    end

    fate = tx_faults.choose(f);
    if (fate_lost(fate))
      return;
    ff.data = f;
    ff.good = fate_good(fate);
    ff.due = cycle + far_latency;
    if (ff.due <= far_last_due)
      ff.due = far_last_due + 1;
    far_last_due = ff.due;
    far_flits.push_back(ff);
  endfunction

  function automatic void pcs_step();
    bit ready = pcs_ready_now();
    pcs_tx_ready = ready;

    if (pcs_tx_valid === 1'b1)
      pcs_last_valid = cycle;
    if (!ready)
      pcs_ready_low_since = (pcs_ready_low_since < 0) ? cycle : pcs_ready_low_since;
    else
      pcs_ready_low_since = -1;

    // Codewords that leave while the core goes into reset are lost, and
    // from a random start they are not codewords at all
    if (core_in_reset_window()) begin
      pcs_partial = 0;
      return;
    end
    if (pcs_tx_valid === 1'b1 && ready) begin
      if ($isunknown(pcs_tx_first) || $isunknown(pcs_tx_data)) begin
        fail("pcs_tx: unknown first flag or data with pcs_tx_valid");
        return;
      end
      if (pcs_tx_first) begin
        if (pcs_partial)
          fail("pcs_tx: beat 0 while beat 1 of the previous codeword was due");
        pcs_partial = 1;
        pcs_beat0 = pcs_tx_data;
      end else begin
        if (!pcs_partial)
          fail("pcs_tx: beat 1 without beat 0");
        else
          tx_codeword({pcs_tx_data, pcs_beat0});
        pcs_partial = 0;
      end
    end else if (pcs_tx_valid !== 1'b0 && ready && core_live())
      fail("pcs_tx_valid is unknown");
  endfunction

  function automatic void far_channel_step();
    while (far_flits.size() > 0 && far_flits[0].due <= cycle) begin
      far_flit_t ff = far_flits.pop_front();
      far.receive(ff.data, ff.good);
    end
    while (far.delivered_seq.size() > 0) begin
      seq_t      number = far.delivered_seq.pop_front();
      flit_t     f = far.delivered_flit.pop_front();
      delivery_t mark = far.delivered_mark.pop_front();

      // Within one life of the block every request carries the same next,
      // so a second one may not take delivery back
      if (mark == DELIVERY_BY_REQUEST && far_generation == generation && number != far_expect)
        fail($sformatf("far end: a request of the same life restarts delivery at %0d, %0d expected, so flits come twice",
                       number, far_expect));
      if (mark != DELIVERY_FLIT) begin
        far_expect = number;
        far_generation = generation;
        continue;
      end
      if (number != far_expect)
        fail($sformatf("far end: delivered %0d, %0d expected", number, far_expect));
      else if (!record_valid[far_generation & 1][number] || records[far_generation & 1][number] != f)
        fail($sformatf("far end: codeword %0d differs from the one stored on tl_tx", number));
      far_expect = number + 1;
      far_delivered++;
      mark_progress();
    end
    far.tick();
  endfunction

  // ==================================================================
  // Far end to the pcs_rx pins
  // ==================================================================

  function automatic int pace_interval();
    case (rx_pace)
      PACE_BACK_TO_BACK: return 2;
      PACE_RANDOM:       return random_range(2, 7);
      default: begin
        rx_pattern_index = (rx_pattern_index + 1) % 5;
        return (rx_pattern_index == 4) ? 4 : 3;
      end
    endcase
  endfunction

  function automatic void rx_step();
    flit_t     f;
    flit_t     sent;
    fate_t     fate;
    bit        got = 0;
    bit        early_now = 0;
    rx_event_t ev;
    longint    start = cycle + 1;
    bit        paused;

    paused = (cycle >= rx_pause_from && cycle <= rx_pause_to);

    if (start >= rx_free_at && !paused) begin
      if (rx_inject.size() > 0 && (rx_inject_at < 0 || rx_inject_at <= cycle)) begin
        f = rx_inject.pop_front();
        fate = rx_inject_fate.pop_front();
        rx_inject_at = -1;
        rx_inject_sent = cycle;
        got = 1;
      end else if (rx_pace != PACE_OFF && start >= rx_next_start && rx_inject.size() == 0) begin
        got = far.slot(f);
        if (got)
          fate = rx_faults.choose(f);
        else
          rx_next_start = start + 1;
      end
    end

    if (got) begin
      rx_next_start = start + pace_interval();
      if (share_on) begin
        share_rx_all++;
        if (flit_kind(f) == KIND_SEQUENCED)
          share_rx_data++;
      end
      if (fate == FATE_HOLD)
        rx_held.push_back(f);
      if (flit_kind(f) == KIND_REQUEST && far_request_early < 0)
        far_request_early = cycle;
      if (!fate_lost(fate)) begin
        sent = rx_faults.apply(f, fate);
        early_now = 1;
        pin_valid[(cycle + 1) % 4] = (fate != FATE_MISSING_BEAT0);
        pin_data[(cycle + 1) % 4] = sent[639:0];
        pin_valid[(cycle + 2) % 4] = (fate != FATE_MISSING_BEAT1);
        pin_data[(cycle + 2) % 4] = sent[1279:640];
        rx_free_at = start + 2;
        ev.cycle = cycle + 2;
        ev.early = cycle;
        ev.clean = f;
        ev.fate = fate;
        rx_events.push_back(ev);
        rx_codewords++;
        if (trace)
          note($sformatf("pcs_rx codeword %s fate %s", header_text(f), fate.name()));
        if (segment_on && segment_count < segment_target) begin
          if (segment_count == 0) begin
            segment_start_time = $realtime + period_ns / 2.0;
          end
          if (fate != FATE_CLEAN || flit_kind(f) != KIND_SEQUENCED)
            fail("bench: the back-to-back segment holds a codeword that is not forwarded");
          segment_count++;
          segment_last_seq = flit_seq(f);
          if (segment_count >= segment_target)
            rx_pace = PACE_LINE;
        end
      end
    end

    pcs_rx_early = early_now;
    codeword_beat = pin_valid[cycle % 4];
    if (pin_valid[cycle % 4]) begin
      pcs_rx_valid = 1'b1;
      pcs_rx_data = pin_data[cycle % 4];
      pin_valid[cycle % 4] = 0;
    end else if (rx_stray_pending > 0 && !early_prev && cycle >= rx_free_at - 0 && !paused) begin
      pcs_rx_valid = 1'b1;
      pcs_rx_data = random_flit()[639:0];
      rx_stray_pending--;
    end else begin
      pcs_rx_valid = 1'b0;
      if (!rx_hold_data)
        pcs_rx_data = random_flit()[639:0];
    end
    early_prev = early_now;
  endfunction

  // ==================================================================
  // Output checks in reset and at idle
  // ==================================================================

  function automatic void check_quiet_outputs(string why);
    if (tl_tx_ready !== 1'b0)
      fail($sformatf("tl_tx_ready is %b %s", tl_tx_ready, why));
    if (pcs_tx_valid !== 1'b0)
      fail($sformatf("pcs_tx_valid is %b %s", pcs_tx_valid, why));
    if (tl_rx_valid !== 1'b0)
      fail($sformatf("tl_rx_valid is %b %s", tl_rx_valid, why));
    if (tl_ack_valid !== 1'b0)
      fail($sformatf("tl_ack_valid is %b %s", tl_ack_valid, why));
  endfunction

  function automatic void check_reset_outputs();
    if (core_reset_seen && cycle >= core_fall + READY_FALLS && cycle <= core_rise + 2 && tl_tx_ready !== 1'b0)
      fail($sformatf("tl_tx_ready is %b in cycle %0d of reset", tl_tx_ready, cycle - core_fall));
    if (!core_outputs_quiet())
      return;
    check_quiet_outputs("in reset");
    if (tl_tx_open !== 1'b0)
      fail($sformatf("tl_tx_open is %b in reset", tl_tx_open));
  endfunction

  // ------------------------------------------------------------------
  // Core idle state from port events
  // ------------------------------------------------------------------

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Smallest idle timer that the core can hold in this cycle
  function automatic int idle_floor();
    int timer = idle_model;
    if (cycle <= config_changed + 2 && idle_before < timer)
      timer = idle_before;
    if (config_pending && idle_pending < timer)
      timer = idle_pending;
    if (core_in_reset_window() && IDLE_TIMER_RESET < timer)
      timer = IDLE_TIMER_RESET;
    return timer;
  endfunction

  function automatic void awake_span(string why, longint from_ps, longint until_ps);
    span_t span;
    if (until_ps <= from_ps)
      return;
    for (int i = awake_spans.size() - 1; i >= 0; i--)
      if (awake_spans[i].why == why && from_ps <= awake_spans[i].until_ps) begin
        if (until_ps > awake_spans[i].until_ps)
          awake_spans[i].until_ps = until_ps;
        return;
      end
    span.from_ps = from_ps;
    span.until_ps = until_ps;
    span.cycle = cycle;
    span.why = why;
    awake_spans.push_back(span);
  endfunction

  // An edge that falls together with either end of a span may see the
  // state on either side, so only the inside is judged
  function automatic bit span_holds(span_t span, longint at_ps);
    return span.from_ps >= 0 && at_ps > span.from_ps && at_ps < span.until_ps;
  endfunction

  function automatic void prune_spans(longint before_ps);
    for (int i = awake_spans.size() - 1; i >= 0; i--)
      if (awake_spans[i].until_ps < before_ps)
        awake_spans.delete(i);
    for (int i = idle_spans.size() - 1; i >= 0; i--)
      if (idle_spans[i].until_ps < before_ps)
        idle_spans.delete(i);
  endfunction

  // Each span starts at the edge from which the core is known to be awake
  // and ends at the first edge at which it can be idle again, one cycle
  // after the gates can close. The bench knows its window, wait and
  // decoder state only to within LATE_RETIRE + 4 cycles, so those spans
  // end that much earlier.
  function automatic void awake_evidence();
    longint rise_ps = now_ps() + low_ps;
    int     timer = idle_floor();

    // A lower idle timer, from a configuration packet or a reset, counts
    // from the next cycle with work and can end every span earlier
    if (timer < timer_floor_prev)
      foreach (awake_spans[i])
        if (awake_spans[i].until_ps > rise_ps + (timer + 2) * period_ps)
          awake_spans[i].until_ps = rise_ps + (timer + 2) * period_ps;
    timer_floor_prev = timer;

    // no output is judged while the first reset acts
    if (cycle <= RESET_ACTS)
      return;
    if (pcs_rx_early === 1'b1 || tl_tx_valid === 1'b1)
      awake_span("pcs_rx_early or tl_tx_valid", rise_ps + period_ps, rise_ps + (timer + 3) * period_ps);
    if (tl_tx_ready === 1'b1)
      awake_span("tl_tx_ready high", rise_ps - period_ps, rise_ps + period_ps);
    if (pcs_tx_valid === 1'b1 || tl_rx_valid === 1'b1 || tl_ack_valid === 1'b1)
      awake_span("a valid output", rise_ps - period_ps, rise_ps + (timer + 2) * period_ps);
    if (rst_core_n === 1'b0 && core_reset_seen)
      awake_span("rst_core_n low", core_fall_ps + low_ps + 2 * period_ps, rise_ps + (timer + 4) * period_ps);
    if ((codeword_beat || window_late.outstanding() > 0 || window_now.outstanding() > 0 ||
         (pr_waiting && !core_in_reset_window()) || pr_uncovered > 0 || tl_second ||
         cycle < pr_answer_at + LATE_RETIRE) && timer > LATE_RETIRE + 4)
      awake_span("window, wait or decoder", rise_ps, rise_ps + (timer - LATE_RETIRE - 4) * period_ps);
  endfunction

  function automatic void idle_step();
    bit     busy;
    longint rise_ps = now_ps() + low_ps;

    // The core is idle from the edge after the bench's first closed cycle
    // until the second edge after a cycle with activity
    closed_expected = core_live() && cycle > config_changed + 4 &&
                      cycle - last_activity >= idle_model + CLOSE_MARGIN;
    if (closed_expected) begin
      if (closed_since < 0) begin
        closed_since = cycle;
        idle_open = '{rise_ps, NEVER, cycle, "closed"};
      end
      check_quiet_outputs("while the gates should be closed");
      if (tl_tx_open !== 1'b1)
        fail($sformatf("tl_tx_open is %b while closed with an empty window", tl_tx_open));
    end else
      closed_since = -1;

    busy = pcs_rx_valid === 1'b1 || pcs_rx_early === 1'b1 || tl_tx_valid === 1'b1 ||
           pcs_tx_valid === 1'b1 || tl_rx_valid === 1'b1 || tl_ack_valid === 1'b1 ||
           window_late.outstanding() > 0 || window_now.outstanding() > 0 || pr_waiting ||
           pr_uncovered > 0 || tl_second ||
           cycle < pr_answer_at + LATE_RETIRE || !core_live() || pm_wake_ack === 1'b1 ||
           pm_wake_req === 1'b1;
    if (busy) begin
      last_activity = cycle;
      if (idle_open.from_ps >= 0) begin
        idle_open.until_ps = rise_ps + period_ps;
        idle_spans.push_back(idle_open);
        idle_open.from_ps = -1;
      end
    end
    awake_evidence();
  endfunction

  // Transmit side must take a waiting beat within two cycles when
  // nothing can hold it back.
  longint tl_valid_since;

  function automatic void ready_liveness();
    if (!(tl_tx_valid === 1'b1)) begin
      tl_valid_since = -1;
      return;
    end
    if (tl_valid_since < 0)
      tl_valid_since = cycle;
  endfunction

  function automatic void check_ready_liveness();
    if (tl_valid_since < 0 || !core_live() || cycle < core_rise + 5)
      return;
    if (cycle - tl_valid_since >= WAKE_CYCLES && tl_tx_ready !== 1'b1 &&
        window_now.outstanding() == 0 && window_late.outstanding() == 0 &&
        pcs_ready_low_since < 0 && cycle - pcs_last_valid > 8 && !replay_on &&
        cycle - tl_last_accept > 8)
      fail($sformatf("tl_tx_ready low %0d cycles after tl_tx_valid with nothing to hold it",
                     cycle - tl_valid_since));
  endfunction

  // ==================================================================
  // Cycle step on the falling edge of clk_core
  // ==================================================================

  always @(negedge clk_core) if (started) begin
    cycle++;
    now_cycle = cycle;

    // rst_core_n
    if (cycle == core_assert_at) begin
      rst_core_n = 1'b0;
      core_fall = cycle;
      core_rise = 64'h7FFF_FFFF_FFFF;
      core_fall_ps = now_ps();
      core_rise_ps = NEVER;
      core_fall_watch = 1;
      watch_idle_low = 0;
      watch_ack_low = 0;
      core_reset_seen = 1;
      tags_cleared = (rst_aon_n === 1'b0);
      core_reset_begin();
    end
    if (cycle == core_release_at) begin
      rst_core_n = 1'b1;
      core_rise = cycle;
      core_rise_ps = now_ps();
    end
    if (core_reset_seen && cycle == core_fall + READY_FALLS)
      core_reset_transmit();
    if (core_reset_seen && cycle == core_rise + 2)
      core_reset_end();
    if (rst_core_n === 1'b0 && rst_aon_n === 1'b0)
      tags_cleared = 1;

    config_step();
    retry_step();
    process_rx_events();
    cover_timer();
    apply_late_retires();
    check_reset_outputs();
    observe_tl_rx();

    if (core_live()) begin
      monitor_tl_rx();
      monitor_tl_ack();
      if (tl_tx_open === 1'b1)
        open_risen = 1;
    end else
      rx_data_seen = 0;
    check_tx_status();
    check_ready_liveness();
    pcs_step();
    far_channel_step();
    rx_step();
    tl_step();
    ready_liveness();
    idle_step();

    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (!finished && core_live() && cycle - last_progress > STALL_LIMIT &&
        (!far.window_empty() || window_now.outstanding() > 0)) begin
      fail("no progress: nothing delivered in either direction with entries outstanding");
      last_progress = cycle;
    end
    if (error_count >= error_limit && !finished)
      finish_run();
  end

  // ==================================================================
  // Power manager on clk_aon
  // ==================================================================

  function automatic bit aon_in_reset();
    return aon_reset_seen && aon_cycle >= aon_fall && aon_cycle <= aon_rise + 2;
  endfunction

  // The rising clk_aon edge after falling edge n loads the block's
  // sideband registers, rather than holding them in reset. The reset
  // synchronizer acts at the third edge after rst_aon_n changes, and the
  // first reset of a run ends at clk_aon cycle 1 + AON_RESET_ACTS.
  function automatic bit aon_edge_live(longint n);
    return n > AON_RESET_ACTS + 2 && (n < aon_fall + 2 || n > aon_rise + 1);
  endfunction

  function automatic bit aon_edges_live(longint first, longint last);
    for (longint n = first; n <= last; n++)
      if (!aon_edge_live(n))
        return 0;
    return 1;
  endfunction

  // One span holds the state over the whole of from_ps to to_ps
  function automatic bit awake_over(longint from_ps, longint to_ps, output span_t found);
    if (span_holds(wake_open, from_ps) && span_holds(wake_open, to_ps)) begin
      found = wake_open;
      return 1;
    end
    foreach (awake_spans[i])
      if (span_holds(awake_spans[i], from_ps) && span_holds(awake_spans[i], to_ps)) begin
        found = awake_spans[i];
        return 1;
      end
    return 0;
  endfunction

  function automatic bit idle_over(longint from_ps, longint to_ps, output span_t found);
    if (span_holds(idle_open, from_ps) && span_holds(idle_open, to_ps)) begin
      found = idle_open;
      return 1;
    end
    foreach (idle_spans[i])
      if (span_holds(idle_spans[i], from_ps) && span_holds(idle_spans[i], to_ps)) begin
        found = idle_spans[i];
        return 1;
      end
    return 0;
  endfunction

  bit     req_level_prev;
  logic   pm_idle_prev;
  logic   pm_ack_prev;

  // Outputs are read half a clk_aon cycle after the rising edge that set
  // them. pm_idle must show a state that the core has held from two
  // clk_aon cycles before that edge up to it, because the value holds for
  // one more cycle and must take a new state within 3 clk_aon cycles.
  always @(negedge clk_aon) if (started) begin
    longint edge_ps;
    longint sample_ps;
    bit     wake_next;
    span_t  span;

    aon_cycle++;
    edge_ps = now_ps() - aon_period_ps / 2;
    sample_ps = edge_ps - (AON_FOLLOW - 1) * aon_period_ps;

    if (aon_cycle == aon_assert_at) begin
      rst_aon_n = 1'b0;
      aon_fall = aon_cycle;
      aon_rise = 64'h7FFF_FFFF_FFFF;
      aon_reset_seen = 1;
    end
    if (aon_cycle == aon_release_at) begin
      rst_aon_n = 1'b1;
      aon_rise = aon_cycle;
    end
    if (pm_request != req_level_prev) begin
      req_changed_aon = aon_cycle;
      ack_rose_aon = -1;
    end
    req_level_prev = pm_request;
    pm_wake_req = pm_request;

    if (rst_core_n === 1'b0 && core_fall_aon < 0)
      core_fall_aon = aon_cycle;
    if (rst_core_n === 1'b1 && core_fall_aon >= 0) begin
      core_fall_aon = -1;
      core_rise_aon = aon_cycle;
    end
    if (trace && (pm_idle !== pm_idle_prev || pm_wake_ack !== pm_ack_prev))
      note($sformatf("pm_idle %b pm_wake_ack %b", pm_idle, pm_wake_ack));
    pm_idle_prev = pm_idle;
    pm_ack_prev = pm_wake_ack;
    if (pm_wake_ack === 1'b1 && ack_rose_aon < 0)
      ack_rose_aon = aon_cycle;

    // Each output must have been low at some edge from the fall on. The
    // acknowledgment may rise again after a short reset while the request
    // is held, so each output is followed on its own.
    if (core_fall_watch > 0 && edge_ps > core_fall_ps) begin
      if (pm_idle === 1'b0)
        watch_idle_low = 1;
      if (pm_wake_ack === 1'b0)
        watch_ack_low = 1;
      if (watch_idle_low && watch_ack_low)
        core_fall_watch = 0;
    end

    // clk_aon reset, judged once its minimum length has passed
    if (aon_reset_seen && aon_cycle >= aon_fall + AON_RESET_ACTS && aon_cycle <= aon_rise + 1) begin
      if (pm_idle !== 1'b0 || pm_wake_ack !== 1'b0)
        fail($sformatf("pm_idle %b pm_wake_ack %b in clk_aon reset", pm_idle, pm_wake_ack));
    end
    // core reset, from 4 clk_aon cycles after rst_core_n falls
    else if (core_reset_seen && edge_ps < core_rise_ps &&
             edge_ps + aon_period_ps > core_fall_ps + AON_CORE_RESET * aon_period_ps) begin
      if (pm_idle !== 1'b0 || pm_wake_ack !== 1'b0)
        fail($sformatf("pm_idle %b pm_wake_ack %b in clk_core reset", pm_idle, pm_wake_ack));
    end
    else if (!aon_in_reset()) begin
      // even a reset shorter than a clk_aon cycle must show on both
      if (core_fall_watch > 0 && edge_ps + aon_period_ps > core_fall_ps + AON_CORE_RESET * aon_period_ps) begin
        fail($sformatf("pm_idle %b pm_wake_ack %b did not fall within %0d clk_aon cycles of a clk_core reset",
                       pm_idle, pm_wake_ack, AON_CORE_RESET));
        core_fall_watch = 0;
      end
      if ($isunknown(pm_idle) || $isunknown(pm_wake_ack))
        fail("pm_idle or pm_wake_ack is unknown");
      if (pm_request && aon_cycle - req_changed_aon >= AON_WAKE && aon_cycle - aon_rise >= AON_WAKE &&
          aon_cycle - core_rise_aon >= AON_WAKE && core_fall_aon < 0 && pm_wake_ack !== 1'b1)
        fail("pm_wake_ack did not rise within 8 clk_aon cycles of pm_wake_req");
      if (!pm_request && aon_cycle - req_changed_aon >= AON_WAKE && pm_wake_ack !== 1'b0)
        fail("pm_wake_ack did not fall within 8 clk_aon cycles of pm_wake_req");
      if (pm_wake_ack === 1'b1 && pm_idle !== 1'b0)
        fail("pm_idle high while pm_wake_ack is high");
    end

    // pm_idle from the third edge after the one that took the request
    if (wake_sampled && aon_cycle - 1 - wake_edge >= AON_FOLLOW && pm_idle !== 1'b0)
      fail($sformatf("pm_idle %b at the clk_aon edge of %.3f ns, %0d edges after the edge that took pm_wake_req",
                     pm_idle, edge_ps / 1000.0, aon_cycle - 1 - wake_edge));

    // pm_idle against the core's idle state, once the sideband has been
    // out of reset for the 3 clk_aon cycles of the bound
    if (aon_edges_live(aon_cycle - 1 - AON_FOLLOW, aon_cycle - 1)) begin
      if (pm_idle === 1'b1 && awake_over(sample_ps, edge_ps, span))
        fail($sformatf("pm_idle high at the clk_aon edge of %.3f ns, with the core awake since %.3f ns or earlier (%s from cycle %0d)",
                       edge_ps / 1000.0, sample_ps / 1000.0, span.why, span.cycle));
      if (pm_idle !== 1'b1 && idle_over(sample_ps, edge_ps, span))
        fail($sformatf("pm_idle %b at the clk_aon edge of %.3f ns, with the core idle since %.3f ns or earlier (closed from cycle %0d)",
                       pm_idle, edge_ps / 1000.0, sample_ps / 1000.0, span.cycle));
    end

    // The next rising edge takes pm_wake_req. The core is awake from the
    // fourth rising clk_core edge after it, and after the request falls
    // until idle_timer + 3 cycles after the first clk_core edge that can
    // see the fall.
    wake_next = aon_edge_live(aon_cycle) && pm_wake_req === 1'b1;
    if (wake_next && !wake_sampled) begin
      wake_edge = aon_cycle;
      wake_open = '{core_rise_after(now_ps() + aon_period_ps / 2, 4), NEVER, cycle, "pm_wake_req"};
    end
    if (!wake_next && wake_sampled) begin
      wake_open.until_ps = core_rise_after(now_ps() + aon_period_ps / 2 - 1, 1) + (idle_floor() + 3) * period_ps;
      awake_spans.push_back(wake_open);
      wake_open.from_ps = -1;
    end
    wake_sampled = wake_next;
    prune_spans(sample_ps - aon_period_ps);
  end

  // ==================================================================
  // Scenario steps
  // ==================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_aon(int n);
    repeat (n) @(posedge clk_aon);
  endtask

  // Assert rst_core_n for `length` cycles. The pins stay quiet around the
  // release so that no codeword straddles the first edge out of reset.
  // With `straddle` they do not, and the far end restarts so that its
  // request has pcs_rx_early in the last reset cycle and beat 0 in the
  // first cycle after it. The block must ignore that request.
  task automatic core_reset(int length, bit far_reset = 0, bit first_config = 0, bit straddle = 0);
    longint at;
    at = cycle + 2;
    core_assert_at = at;
    core_release_at = at + length;
    rx_pause_from = straddle ? -1 : core_release_at - 3;
    rx_pause_to = straddle ? -1 : core_release_at + 1;
    if (straddle) begin
      while (!(cycle == core_release_at - 8))
        @(posedge clk_core);
      far_restart();
      rx_next_start = core_release_at + 2;
      far_request_early = -1;
    end
    while (!(cycle == core_release_at + 1))
      @(posedge clk_core);
    @(posedge clk_core);
    if (far_reset) begin
      far_restart();
      rx_next_start = 0;
    end
    if (first_config) begin
      // an access in the first cycle out of reset
      tl_configs.push_back(config_transfer(0, 600, 0));
    end
    while (!(cycle == core_release_at + 3))
      @(posedge clk_core);
  endtask

  // rst_core_n falls first and rises last, so that both resets are low
  // together for exactly the clk_aon reset, at least BOTH_RESETS cycles
  task automatic both_reset();
    int aon_cycles = int'($ceil(BOTH_RESETS * period_ns / aon_period_ns));
    int core_cycles = int'(aon_cycles * aon_period_ns / period_ns) + 4 * aon_in_core;
    fork
      core_reset(core_cycles, 0, 0);
      begin
        wait_cycles(4);
        aon_reset(aon_cycles);
      end
    join
  endtask

  task automatic aon_reset(int length);
    aon_assert_at = aon_cycle + 2;
    aon_release_at = aon_assert_at + length;
    while (!(aon_cycle == aon_release_at + 1))
      @(posedge clk_core);
  endtask

  function automatic transfer_t config_transfer(int window_limit, int retry_timeout, int idle_timer);
    transfer_t t;
    t.tx_kind = TX_CONFIG;
    t.data = {640'(random_flit()), make_config(window_limit, retry_timeout, idle_timer)};
    t.is_ack = 0;
    t.queued = cycle;
    t.fault = TL_CLEAN;
    t.beat1_kind = '0;
    t.beat1_delay = 0;
    return t;
  endfunction

  // Transfers for the transaction-layer faults. A beat 1 read as a
  // configuration beat 0 would set a window limit of 2.
  function automatic void queue_fault(tl_fault_t fault, bit [1:0] kind, bit [1:0] beat1_kind, int delay);
    transfer_t t;
    flit_t     payload = random_flit();
    payload[640 +: 9] = 9'd2;
    payload[656 +: 16] = 16'd100;
    payload[672 +: 16] = 16'd30;
    case (kind)
      TX_SEQUENCED: t.data = make_flit(KIND_SEQUENCED, window_now.next, ACKKIND_NONE, 12'd0, payload);
      TX_CONTROL:   t.data = make_flit(KIND_CONTROL, 12'd0, ACKKIND_NONE, 12'd0, payload);
      TX_CONFIG:    t.data = {payload[1279:640], fault == TL_STRAY_BEAT ? make_config(2, 100, 30) : make_config(0, 0, 0)};
      default:      t.data = payload;
    endcase
    t.tx_kind = kind;
    t.is_ack = 0;
    t.queued = cycle;
    t.fault = fault;
    t.beat1_kind = beat1_kind;
    t.beat1_delay = delay;
    tl_configs.push_back(t);
  endfunction

  task automatic wait_faults(int count);
    longint start = cycle;
    while (!(tl_faults_done >= count || cycle > start + 4000))
      @(posedge clk_core);
    if (tl_faults_done != count)
      fail($sformatf("bench: %0d of %0d faulty transfers moved", tl_faults_done, count));
  endtask

  // A transfer of the reserved kind, made to look like a sequenced codeword
  task automatic send_reserved();
    transfer_t t;
    t.tx_kind = 2'd3;
    t.data = make_sequenced(window_now.next);
    t.is_ack = 0;
    t.queued = cycle;
    t.fault = TL_CLEAN;
    t.beat1_kind = '0;
    t.beat1_delay = 0;
    tl_configs.push_back(t);
  endtask

  // tl_tx_open still follows the old window limit in the cycle in which
  // the new one takes effect, and the new one in the next cycle
  task automatic check_limit_switch(bit open_old, bit open_new);
    if (!window_steady)
      fail("bench: the window changed while a new window limit took effect");
    else if (open_at_apply !== open_old || open_after_apply !== open_new)
      fail($sformatf("tl_tx_open was %b, %b around the new window limit %0d, %b, %b expected",
                     open_at_apply, open_after_apply, limit_model, open_old, open_new));
  endtask

  task automatic configure(int window_limit, int retry_timeout, int idle_timer);
    tl_configs.push_back(config_transfer(window_limit, retry_timeout, idle_timer));
    while (!(tl_configs.size() == 0 && !tl_active))
      @(posedge clk_core);
    wait_cycles(2);
  endtask

  task automatic wait_linked();
    longint start = cycle;
    while (!((!pr_waiting && !far.waiting && cycle > pr_answer_at + LATE_RETIRE) || cycle > start + 20000))
      @(posedge clk_core);
    if (pr_waiting || far.waiting)
      fail("link initialization did not complete");
  endtask

  // Restart of the far end, as after its own reset
  task automatic far_restart();
    far.reset_state();
    far_reset_at = cycle;
    delivered_known = 0;
  endtask

  task automatic traffic(bit on);
    tl_produce = on;
    far.produce = on;
  endtask

  function automatic bit all_quiet();
    return far.quiet() && window_now.outstanding() == 0 && window_late.outstanding() == 0 &&
           !tl_active && tl_controls.size() == 0 && tl_configs.size() == 0 && forwards.size() == 0 &&
           nak_expect.size() == 0 && answer_expect.size() == 0 && far_flits.size() == 0 &&
           rx_events.size() == 0 && !pr_waiting && !far.waiting && accepted.size() == 0;
  endfunction

  // Stops new traffic and waits until both windows are empty
  task automatic drain(int limit = 30000);
    longint start = cycle;
    longint quiet_from = -1;
    traffic(0);
    rx_faults.clear();
    tx_faults.clear();
    rx_stray_pending = 0;
    rx_pace = PACE_LINE;
    pcs_mode = READY_ALWAYS;
    pcs_stall_per_mille = 0;
    pcs_burst_per_mille = 0;
    while (cycle < start + limit) begin
      @(posedge clk_core);
      if (all_quiet()) begin
        if (quiet_from < 0)
          quiet_from = cycle;
        if (cycle - quiet_from > 64)
          break;
      end else
        quiet_from = -1;
    end
    if (!all_quiet())
      fail($sformatf("drain: not quiet after %0d cycles (far window %0d, local window %0d, far waiting %b, local waiting %b)",
                     limit, far.outstanding(), window_now.outstanding(), far.waiting, pr_waiting));
  endtask

  // pm_idle is read once the third clk_aon edge after the core entered
  // the idle state has passed, and the run goes on at its usual pace
  task automatic wait_idle();
    longint start = cycle;
    longint resume;
    longint judge_ps = NEVER;
    while (!(closed_expected || cycle > start + idle_model + 2000))
      @(posedge clk_core);
    resume = cycle + aon_in_core * (AON_FOLLOW + 2);
    if (idle_open.from_ps >= 0)
      judge_ps = aon_rise_after(idle_open.from_ps, AON_FOLLOW);
    while (!(now_ps() > judge_ps || cycle >= resume))
      @(posedge clk_core);
    if (pm_idle !== 1'b1)
      fail("pm_idle did not rise within 3 clk_aon cycles of the idle state");
    while (!(cycle >= resume))
      @(posedge clk_core);
  endtask

  function automatic void report_run();
    $display("STATS run %s seed %0d: rx codewords %0d forwarded %0d dropped %0d, tx codewords %0d replayed %0d replays %0d,",
             test_name, seed, rx_codewords, forwarded, dropped_bad, tx_codewords, tx_replayed, replays_seen);
    $display("STATS stored %0d discarded %0d controls %0d far delivered %0d far replays %0d far NAKs %0d requests %0d,",
             tl_stored, tl_discarded, tl_controls_sent, far_delivered, far.replays, far.naks_sent, requests_seen);
    $display("STATS predicted ACKs %0d NAKs %0d duplicates %0d stale answers %0d answers at a repeat %0d,",
             predicted_acks, predicted_naks, duplicate_acks, stale_answers, repeat_answers);
    $display("STATS far duplicates %0d stale answers %0d, largest latency %0d, acknowledgment delay %0d, cycles %0d",
             far.duplicates, far.stale_answers, latency_max, ack_delay_seen, cycle);
  endfunction

  // Ends the simulation, after the last run or at the first that fails
  task automatic finish_run();
    finished = 1;
    report_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s seed %0d", error_count, test_name, seed);
    $finish;
  endtask

  // Only seed 1 at the first phase of the list gives the figures
  function automatic void figure(string name, string value);
    if (seed == 1 && first_phase)
      $display("FIGURE %s %s", name, value);
    else
      $display("seed %0d phase %.3f: %s %s", seed, aon_phase_ns, name, value);
  endfunction

  // ==================================================================
  // Runs
  // ==================================================================

  // ------------------------------------------------------------------
  // Bench start
  // ------------------------------------------------------------------

  function automatic void init_bench();
    cycle = 0;
    now_cycle = 0;
    error_count = 0;
    finished = 0;
    watchdog_cycles = 200000;

    rst_core_n = 1'b0;
    rst_aon_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pcs_rx_data = '0;
    pcs_rx_valid = 1'b0;
    pcs_rx_early = 1'b0;
    pcs_tx_ready = 1'b0;
    tl_tx_data = '0;
    tl_tx_valid = 1'b0;
    tl_tx_first = 1'b0;
    tl_tx_kind = '0;
    pm_wake_req = 1'b0;

    core_assert_at = 1;
    core_release_at = 1 + 20;
    core_fall = 0;
    core_rise = 0;
    core_reset_seen = 0;
    aon_assert_at = 1;
    aon_release_at = 1 + 4;
    aon_fall = 0;
    aon_rise = 0;
    aon_reset_seen = 0;
    aon_cycle = 0;
    pm_request = 0;
    req_level_prev = 0;
    req_changed_aon = 0;
    core_fall_aon = -1;
    core_fall_watch = 0;
    core_rise_aon = 0;
    core_fall_ps = 0;
    core_rise_ps = 0;
    ack_rose_aon = -1;
    wake_sampled = 0;
    wake_edge = -1;
    wake_open.from_ps = -1;

    far = new();
    rx_faults = new();
    tx_faults = new();
    window_now = new();
    window_late = new();
    config_reset_values();
    config_apply_at = 0;
    limit_probe = 0;
    open_at_apply = 1'b0;
    open_after_apply = 1'b0;
    window_steady = 0;
    limit_pending = WINDOW_LIMIT_RESET;
    timeout_pending = RETRY_TIMEOUT_RESET;
    idle_pending = IDLE_TIMER_RESET;

    tl_controls.delete();
    tl_configs.delete();
    tl_active = 0;
    tl_second = 0;
    tl_current.tx_kind = '0;
    tl_current.data = '0;
    tl_current.is_ack = 0;
    tl_current.queued = 0;
    tl_current.fault = TL_CLEAN;
    tl_current.beat1_kind = '0;
    tl_current.beat1_delay = 0;
    tl_gap_left = 0;
    asserts_off = 0;
    tl_faults_done = 0;
    tl_control_lag = 0;
    tl_data_at = -1;
    tl_produce = 0;
    tl_budget = -1;
    tl_data_gap = 6;
    tl_last_data = 0;
    tl_offer_closed = 0;
    tl_stored = 0;
    tl_discarded = 0;
    tl_controls_sent = 0;
    tl_valid_prev = 0;
    tl_last_accept = -1;
    tl_last_complete = -1;
    tl_valid_since = -1;
    wake_check_at = 0;
    generation = 0;
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 4096; i++) begin
        records[g][i] = '0;
        record_valid[g][i] = 0;
      end
    for (int i = 0; i < 4096; i++)
      sent_once[i] = 0;

    pcs_mode = READY_ALWAYS;
    pcs_stall_per_mille = 0;
    pcs_burst_per_mille = 0;
    pcs_stall_until = 0;
    pcs_partial = 0;
    pcs_beat0 = '0;
    accepted.delete();
    far_flits.delete();
    far_latency = 6;
    far_last_due = 0;
    tx_codewords = 0;
    tx_replayed = 0;
    pcs_ready_low_since = -1;
    pcs_last_valid = 0;
    replay_on = 0;
    replay_last_seq = '0;
    replay_min_end = '0;
    replay_first_cycle = 0;
    replay_last_cycle = 0;
    replay_seen = 0;
    replays_seen = 0;
    strict_replay = 0;
    last_valid_gap = 0;
    max_sent_seq = '0;
    for (int i = 0; i < 2048; i++)
      oldest_history[i] = '0;

    rx_pace = PACE_LINE;
    rx_free_at = 0;
    rx_next_start = 0;
    rx_pattern_index = 0;
    rx_hold_data = 0;
    rx_stray_pending = 0;
    rx_pause_from = -1;
    rx_pause_to = -1;
    for (int i = 0; i < 4; i++) begin
      pin_valid[i] = 0;
      pin_data[i] = '0;
      room_sure[i] = 0;
      full_sure[i] = 0;
    end
    early_prev = 0;
    rx_events.delete();
    rx_inject.delete();
    rx_inject_fate.delete();
    rx_inject_at = -1;
    rx_inject_sent = -1;
    far_request_early = -1;
    rx_held.delete();
    rx_codewords = 0;
    share_on = 0;
    share_rx_all = 0;
    share_rx_data = 0;
    share_tx_all = 0;
    share_tx_data = 0;

    segment_on = 0;
    segment_target = 0;
    segment_count = 0;
    segment_start_time = 0;
    segment_end_time = 0;
    segment_last_seq = '0;
    segment_done = 0;

    pr_waiting = 1;
    pr_expected = '0;
    pr_nak_sent = 0;
    pr_answer_at = -1000000;
    delivery_next = '0;
    forwards.delete();
    ack_expect.delete();
    nak_expect.delete();
    answer_expect.delete();
    late_retires.delete();
    last_request = -1;
    requests_seen = 0;
    request_tag = '0;
    tag_known = 0;
    tags_cleared = 1;
    stale_answers = 0;
    repeat_answers = 0;
    answer_behind = -1;
    open_risen = 0;
    retry_known = 0;
    retry_start = 0;
    retry_raises.delete();
    last_nak_trigger = -1000000;
    last_retire = 0;
    rx_second = 0;
    forwarded = 0;
    latency_max = 0;
    predicted_naks = 0;
    predicted_acks = 0;
    dropped_bad = 0;
    duplicate_acks = 0;
    ack_delay_seen = 1000;
    pr_uncovered = 0;
    pr_cover_due = 0;
    delivered_next = '0;
    delivered_known = 0;
    rx_observed_seq = '0;
    far_expect = '0;
    far_reset_at = -1;
    far_generation = 0;
    far_delivered = 0;

    last_activity = 0;
    closed_since = -1;
    closed_expected = 0;
    last_progress = 0;
    awake_spans.delete();
    idle_spans.delete();
    idle_open.from_ps = -1;
    idle_before = IDLE_TIMER_RESET;
    timer_floor_prev = IDLE_TIMER_RESET;
    codeword_beat = 0;
  endfunction

  task automatic start_link();
    while (!(cycle == core_release_at + 3))
      @(posedge clk_core);
    wait_linked();
  endtask

  task automatic send_control_none();
    queue_control(make_control(ACKKIND_NONE, seq_t'(random32())), 0);
  endtask

  task automatic wait_rules();
    longint start = cycle;
    while (!((rx_faults.rules_done() && tx_faults.rules_done()) || cycle > start + 20000))
      @(posedge clk_core);
    if (!(rx_faults.rules_done() && tx_faults.rules_done()))
      fail($sformatf("bench: directed faults were never applied (%0d to the block, %0d to the far end left)",
                     rx_faults.rules.size(), tx_faults.rules.size()));
  endtask

  // Waits until a new replay has been seen on pcs_tx
  task automatic expect_replay(int limit_cycles, string why);
    longint start = cycle;
    int     count = replays_seen;
    while (!(replays_seen > count || cycle > start + limit_cycles))
      @(posedge clk_core);
    if (replays_seen == count)
      fail($sformatf("no replay within %0d cycles after %s", limit_cycles, why));
  endtask

  // ------------------------------------------------------------------
  // workload: full load both ways, then a back-to-back segment
  // ------------------------------------------------------------------

  task automatic report_share();
    real block_share;
    real far_share;
    real lower;
    if (share_tx_all == 0 || share_rx_all == 0) begin
      fail("data share: no codewords counted");
      return;
    end
    block_share = 100.0 * share_tx_data / share_tx_all;
    far_share = 100.0 * share_rx_data / share_rx_all;
    lower = (block_share < far_share) ? block_share : far_share;
    $display("data share: block to far end %.1f %% of %0d codewords, far end to block %.1f %% of %0d",
             block_share, share_tx_all, far_share, share_rx_all);
    figure("data_share_pct", $sformatf("%.1f", lower));
    if (lower < 90.0)
      fail($sformatf("data share %.1f %% is below 90 %%", lower));
  endtask

  task automatic run_workload();
    rx_hold_data = 1;
    start_link();

    // both ends offer data back to back, both links at one codeword per
    // 3.2 cycles, and the share is measured after the windows settle
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    far.alternate = 0;
    tl_data_gap = 0;
    traffic(1);
    wait_cycles(1000);
    share_on = 1;
    wait_cycles(5000);
    share_on = 0;
    report_share();
    far.alternate = 1;
    tl_data_gap = 6;

    // back-to-back receive segment
    tl_produce = 0;
    far.produce = 0;
    wait_cycles(400);
    segment_target = 1024;
    segment_count = 0;
    segment_done = 0;
    segment_on = 1;
    rx_pace = PACE_BACK_TO_BACK;
    far.alternate = 0;
    far.produce = 1;
    while (!(segment_done || cycle > watchdog_cycles - 1000))
      @(posedge clk_core);
    far.alternate = 1;
    if (!segment_done)
      fail("back-to-back segment did not complete");
    else begin
      real elapsed_us = (segment_end_time - segment_start_time) / 1000.0;
      figure("decode_mcw_per_s", $sformatf("%.1f", segment_count / elapsed_us));
    end
    tl_produce = 1;
    wait_cycles(1000);
    drain();
    figure("decode_latency_cycles", $sformatf("%0d", latency_max));
  endtask

  // ------------------------------------------------------------------
  // errors: symbol errors by position, CRC and framing faults
  // ------------------------------------------------------------------

  task automatic run_errors();
    fate_t sweep [2] = '{FATE_ONE_ERROR, FATE_TWO_ERRORS};
    start_link();
    configure(0, 600, 0);
    far.retry_timeout = 800;
    far.noise_fields = 1;
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    traffic(1);
    wait_cycles(300);

    // correctable errors in every position class, on every flit kind
    for (int position = 0; position < CLASS_ANY; position++)
      foreach (sweep[k]) begin
        rx_faults.position_class = position;
        rx_faults.add_rule(-1, -1, sweep[k], 8);
        wait_rules();
      end
    rx_faults.position_class = CLASS_ANY;

    // uncorrectable and CRC faults, each followed by clean flits
    rx_faults.add_rule(KIND_SEQUENCED, -1, FATE_MANY_ERRORS, 1);
    wait_rules();
    wait_cycles(200);
    rx_faults.add_rule(-1, -1, FATE_MANY_ERRORS, 6, 3);
    wait_rules();
    rx_faults.add_rule(-1, -1, FATE_CRC, 6, 3);
    wait_rules();
    rx_faults.add_rule(-1, -1, FATE_CRC_AND_ERROR, 6, 3);
    wait_rules();
    rx_faults.position_class = CLASS_PARITY;
    rx_faults.add_rule(-1, -1, FATE_MANY_ERRORS, 3, 3);
    wait_rules();
    rx_faults.position_class = CLASS_ANY;

    // framing
    rx_faults.add_rule(-1, -1, FATE_MISSING_BEAT0, 3, 5);
    wait_rules();
    rx_faults.add_rule(-1, -1, FATE_MISSING_BEAT1, 3, 5);
    wait_rules();
    rx_stray_pending = 20;
    while (!(rx_stray_pending == 0))
      @(posedge clk_core);

    // gaps: lost flits in both directions, and corrupted ACKs to the far end
    rx_faults.add_rule(KIND_SEQUENCED, -1, FATE_DROP, 2, 2);
    wait_rules();
    tx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_MANY_ERRORS, 3, 1);
    wait_rules();
    tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_MANY_ERRORS, 2, 2);
    wait_rules();

    // random mix both ways, at full rate and back to back
    rx_faults.per_mille[FATE_ONE_ERROR] = 60;
    rx_faults.per_mille[FATE_TWO_ERRORS] = 40;
    rx_faults.per_mille[FATE_MANY_ERRORS] = 12;
    rx_faults.per_mille[FATE_CRC] = 8;
    rx_faults.per_mille[FATE_CRC_AND_ERROR] = 5;
    rx_faults.per_mille[FATE_DROP] = 4;
    rx_faults.per_mille[FATE_MISSING_BEAT0] = 3;
    rx_faults.per_mille[FATE_MISSING_BEAT1] = 3;
    tx_faults.per_mille[FATE_MANY_ERRORS] = 8;
    tx_faults.per_mille[FATE_DROP] = 4;
    wait_cycles(3000);
    rx_pace = PACE_BACK_TO_BACK;
    wait_cycles(1500);
    rx_pace = PACE_RANDOM;
    pcs_mode = READY_RANDOM;
    pcs_stall_per_mille = 200;
    wait_cycles(1500);
    drain();
  endtask

  // ------------------------------------------------------------------
  // replay: NAK, timeout, NAK during a replay, full window, wrap
  // ------------------------------------------------------------------

  task automatic run_replay();
    longint lost_at;
    start_link();
    configure(0, 400, 0);
    far.retry_timeout = 900;
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    traffic(1);
    wait_cycles(300);

    // NAK after a corrupted codeword
    for (int i = 0; i < 3; i++) begin
      tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_MANY_ERRORS, 1, 2);
      expect_replay(400, "a NAK");
      wait_cycles(150);
    end

    // timeout: the last codewords of a burst are lost, so no NAK follows
    strict_replay = 1;
    tl_produce = 0;
    wait_cycles(200);
    tl_budget = 6;
    tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_DROP, 2, 4);
    tl_produce = 1;
    while (!(tl_budget == 0))
      @(posedge clk_core);
    lost_at = cycle;
    expect_replay(400 + 200, "lost codewords at the end of a burst");
    if (cycle - lost_at < 400 - 40)
      fail($sformatf("timeout replay after %0d cycles, retry timeout 400", cycle - lost_at));
    tl_budget = -1;
    wait_cycles(300);

    // full window: ACKs to the block are lost until it holds 256
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    tl_offer_closed = 250;
    while (!(window_now.outstanding() >= 256 || cycle > watchdog_cycles - 20000))
      @(posedge clk_core);
    wait_cycles(1200);
    rx_faults.clear();
    tl_offer_closed = 0;
    wait_cycles(1500);

    // NAK during a long replay: a burst of 150 is lost, the timeout
    // replays it, and a NAK for its third codeword arrives midway
    traffic(0);
    while (!(window_now.outstanding() == 0 && window_late.outstanding() == 0 && far.quiet()))
      @(posedge clk_core);
    configure(0, 1000, 0);
    tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_DROP, 150);
    tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_MANY_ERRORS, 1, 2);
    tl_data_gap = 0;
    tl_budget = 150;
    tl_produce = 1;
    while (!(tl_budget == 0))
      @(posedge clk_core);
    tl_produce = 0;
    expect_replay(1000 + 200, "a lost burst of 150");
    wait_rules();
    expect_replay(1000 + 800, "the NAK during the replay");
    while (!(window_now.outstanding() == 0))
      @(posedge clk_core);
    configure(0, 400, 0);
    tl_data_gap = 6;
    tl_budget = -1;
    traffic(1);
    wait_cycles(500);

    // wrap: replays of rewritten slots under pcs_tx_ready stalls
    strict_replay = 0;
    pcs_mode = READY_RANDOM;
    pcs_stall_per_mille = 300;
    pcs_burst_per_mille = 8;
    for (int i = 0; i < 4; i++) begin
      tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_CRC, 1, 5);
      expect_replay(1500, "a NAK under stalls");
      wait_cycles(300);
    end
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    while (!(window_now.outstanding() >= 256 || cycle > watchdog_cycles - 20000))
      @(posedge clk_core);
    rx_faults.clear();
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 10);
    wait_cycles(2000);
    if (generation == 1 && window_now.next < 600)
      fail($sformatf("bench: window reached only %0d codewords, no wrap", window_now.next));
    drain();
  endtask

  // ------------------------------------------------------------------
  // config: packets mid-traffic and at idle
  // ------------------------------------------------------------------

  task automatic run_config();
    longint lost_at;
    int     delivered_before;
    int     forwarded_before;
    start_link();
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    traffic(1);
    wait_cycles(300);

    // small window limits
    configure(8, 0, 0);
    wait_cycles(600);
    configure(1, 0, 0);
    wait_cycles(400);

    // a limit below the number outstanding
    configure(256, 0, 0);
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    while (!(window_now.outstanding() >= 60 || cycle > watchdog_cycles - 20000))
      @(posedge clk_core);
    configure(20, 0, 0);
    check_limit_switch(1, 0);
    wait_cycles(100);
    configure(256, 0, 0);
    check_limit_switch(0, 1);
    wait_cycles(100);
    configure(20, 0, 0);
    check_limit_switch(1, 0);
    wait_cycles(100);
    rx_faults.clear();
    wait_cycles(600);

    // reserved transfers are accepted and dropped
    for (int i = 0; i < 4; i++) begin
      send_reserved();
      wait_cycles(50);
    end

    // transaction-layer faults mid-traffic: beats with tl_tx_first low
    // outside a transfer, and beats 1 offered with tl_tx_first high
    delivered_before = far_delivered;
    forwarded_before = forwarded;
    tl_faults_done = 0;
    for (int round = 0; round < 4; round++) begin
      queue_fault(TL_STRAY_BEAT, TX_SEQUENCED, 0, 0);
      queue_fault(TL_STRAY_BEAT, TX_CONFIG, 0, 0);
      queue_fault(TL_STRAY_BEAT, 2'(round), 0, 0);
      queue_fault(TL_BEAT1_FIRST, TX_SEQUENCED, TX_CONFIG, 0);
      queue_fault(TL_BEAT1_FIRST, TX_SEQUENCED, 2'(round), 0);
      queue_fault(TL_BEAT1_FIRST, TX_CONTROL, TX_SEQUENCED, 0);
      queue_fault(TL_BEAT1_FIRST, TX_CONFIG, TX_SEQUENCED, 0);
      wait_cycles(100);
    end
    wait_faults(28);
    wait_cycles(600);
    if (far_delivered == delivered_before || forwarded == forwarded_before)
      fail("traffic stopped after the transaction-layer faults");

    // values that leave the registers unchanged
    configure(300, 0, 0);
    wait_cycles(300);
    configure(0, 0, 0);
    wait_cycles(300);
    configure(256, 0, 0);

    // small retry timeout, from an empty window so that the lowered
    // timeout does not end a running count at once
    tl_produce = 0;
    while (!(window_late.outstanding() == 0 || cycle > watchdog_cycles - 20000))
      @(posedge clk_core);
    configure(0, 150, 0);
    strict_replay = 1;
    wait_cycles(200);
    tl_budget = 5;
    tx_faults.add_rule(KIND_SEQUENCED, -1, FATE_DROP, 1, 4);
    tl_produce = 1;
    while (!(tl_budget == 0))
      @(posedge clk_core);
    lost_at = cycle;
    expect_replay(150 + 150, "a lost codeword with retry timeout 150");
    if (cycle - lost_at < 150 - 30)
      fail($sformatf("timeout replay after %0d cycles, retry timeout 150", cycle - lost_at));
    tl_budget = -1;
    strict_replay = 0;
    configure(0, 2000, 0);

    // idle timer, set mid-traffic and then at idle
    configure(0, 0, 300);
    wait_cycles(300);
    drain();
    wait_idle();
    configure(0, 0, 120);
    wait_idle();
    send_reserved();
    wait_cycles(20);
    wait_idle();
    configure(64, 0, 0);
    wait_idle();
    traffic(1);
    wait_cycles(800);
    drain();
  endtask

  // ------------------------------------------------------------------
  // idle: burst, silence, wake-ups from each side
  // ------------------------------------------------------------------

  task automatic run_idle();
    longint target;
    start_link();
    rx_pace = PACE_LINE;
    traffic(1);
    wait_cycles(500);
    drain();
    // The idle window of the idle ratio: from the end of traffic, over
    // the idle timer and 3000 cycles with the regional gates closed.
    figure("idle_start_ns", $sformatf("%.3f", $realtime));
    wait_idle();
    wait_cycles(3000);
    figure("idle_end_ns", $sformatf("%.3f", $realtime));

    // a single control flit, then a configuration packet, at idle
    send_control_none();
    wait_cycles(20);
    wait_idle();
    configure(0, 0, 100);
    wait_idle();

    // a control flit at idle whose beats wait for pcs_tx_ready past the
    // idle timer, which must keep the block awake
    pcs_stall_until = cycle + idle_model + 300;
    send_control_none();
    while (!(cycle > pcs_stall_until))
      @(posedge clk_core);
    wait_cycles(20);
    wait_idle();

    // one codeword from the far end at idle
    far.produce_budget = 1;
    far.produce = 1;
    while (!(far.produce_budget == 0))
      @(posedge clk_core);
    wait_cycles(100);
    far.produce = 0;
    far.produce_budget = -1;
    drain();
    wait_idle();

    // power manager holds the block awake
    pm_request = 1;
    wait_aon(12);
    if (!(ack_rose_aon > req_changed_aon && ack_rose_aon <= req_changed_aon + AON_WAKE))
      fail("pm_wake_ack did not rise within 8 clk_aon cycles of the request");
    wait_cycles(idle_model + 400);
    pm_request = 0;
    wait_aon(12);
    wait_idle();

    // requests that meet the idle close at a small idle timer, one cycle
    // of offset at a time: control flits and sequenced codewords from the
    // transmit side, then codewords from the receive side
    configure(0, 0, 20);
    drain();
    for (int side = 0; side < 2; side++)
      for (int offset = -12; offset <= 28; offset++) begin
        while (!(cycle - last_activity >= idle_model + offset))
          @(posedge clk_core);
        if (side == 1) begin
          far.produce_budget = 1;
          far.produce = 1;
        end else if (offset % 2 == 0)
          send_control_none();
        else begin
          tl_budget = 1;
          tl_produce = 1;
        end
        wait_cycles(4);
      end
    far.produce = 0;
    far.produce_budget = -1;
    drain();
    tl_budget = -1;

    // a control flit and a configuration packet whose beat 1 comes four
    // idle timers after beat 0, a transaction-layer fault. tl_tx_ready may
    // not fall between the beats, so the gates stay open.
    wait_idle();
    tl_faults_done = 0;
    queue_fault(TL_BEAT1_LATE, TX_CONTROL, 0, 4 * idle_model);
    wait_faults(1);
    wait_idle();
    queue_fault(TL_BEAT1_LATE, TX_CONFIG, 0, 4 * idle_model);
    wait_faults(2);
    wait_idle();

    configure(0, 0, 64);
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  task automatic run_resets();
    start_link();
    configure(0, 500, 0);
    far.retry_timeout = 900;
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    traffic(1);
    wait_cycles(800);

    // core alone mid-traffic at its minimum length; the far end keeps
    // its state and a configuration packet waits at the first cycle
    core_reset(RESET_ACTS, 0, 1);
    wait_linked();
    wait_cycles(1500);

    // both ends restart; the far end's request is the first codeword
    core_reset(40, 1, 0);
    wait_linked();
    wait_cycles(1200);

    // clk_aon alone mid-traffic, long and at its minimum length, then a
    // request in the first cycle after it
    aon_reset(20);
    wait_aon(5);
    aon_reset(AON_RESET_ACTS);
    pm_request = 1;
    wait_aon(12);
    pm_request = 0;
    wait_aon(12);
    wait_cycles(500);

    // the far end's request straddles the end of a core reset at its
    // minimum length
    core_reset(RESET_ACTS, 0, 0, 1);
    if (far_request_early != core_rise + 1)
      fail($sformatf("bench: the far end's request had pcs_rx_early in cycle %0d, %0d expected",
                     far_request_early, core_rise + 1));
    wait_linked();
    wait_cycles(1200);

    // both together at their minimum length mid-traffic, with the far end
    // running on. The answer to the first request after it is held in the
    // channel, and a second reset of both domains begins 200 cycles after
    // that request. The held answer reaches pcs_rx late in the second
    // reset, with the tag of the first request after it, and must be lost.
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_HOLD, 1);
    both_reset();
    while (!((requests_seen >= 1 && rx_held.size() > 0) || cycle > core_rise + 600))
      @(posedge clk_core);
    if (rx_held.size() == 0)
      fail("bench: no answer was held after the reset of both domains");
    else begin
      if (flit_ack_seq(rx_held[0]) != 12'd0)
        fail($sformatf("bench: the held answer carries tag %0d", flit_ack_seq(rx_held[0])));
      while (!(cycle >= last_request + 200))
        @(posedge clk_core);
      fork
        both_reset();
        begin
          wait_cycles(8);
          while (!(cycle >= core_release_at - 16))
            @(posedge clk_core);
          rx_inject.push_back(rx_held.pop_front());
          rx_inject_fate.push_back(FATE_CLEAN);
        end
      join
      if (!(rx_inject_sent > core_fall && rx_inject_sent < core_rise))
        fail($sformatf("bench: the held answer reached pcs_rx in cycle %0d, outside the reset", rx_inject_sent));
    end
    wait_linked();
    wait_cycles(1500);

    // clk_aon reset in each clk_aon cycle of a wake handshake
    for (int k = 0; k < 10; k++) begin
      pm_request = 1;
      wait_aon(k);
      aon_assert_at = aon_cycle + 1;
      aon_release_at = aon_assert_at + AON_RESET_ACTS;
      while (!(aon_cycle == aon_assert_at))
        @(posedge clk_core);
      pm_request = 0;
      while (!(aon_cycle == aon_release_at + 1))
        @(posedge clk_core);
      pm_request = 1;
      wait_aon(10);
      pm_request = 0;
      wait_aon(10);
    end

    // clk_core reset at its minimum length in each clk_aon cycle of a
    // wake handshake, request held through it
    for (int k = 0; k < 10; k++) begin
      pm_request = 1;
      wait_aon(k);
      core_reset(RESET_ACTS, 0, 0);
      wait_linked();
      wait_aon(10);
      pm_request = 0;
      wait_aon(10);
    end

    // a long reset while every gate is closed and the pins are quiet
    drain();
    wait_idle();
    rx_pace = PACE_OFF;
    core_reset(1000, 0, 0);
    rx_pace = PACE_LINE;
    wait_linked();
    wait_cycles(200);

    // clk_aon reset as pm_idle rises
    drain();
    for (int k = 0; k < 6; k++) begin
      while (!(closed_expected))
        @(posedge clk_core);
      wait_aon(k);
      aon_reset(AON_RESET_ACTS);
      // the domain leaves reset at the third edge after the release, and
      // pm_idle takes the idle state within 3 clk_aon cycles of that edge
      while (!(aon_cycle == aon_release_at + 3 + AON_FOLLOW))
        @(posedge clk_core);
      if (pm_idle !== 1'b1)
        fail($sformatf("pm_idle low after a clk_aon reset while idle (offset %0d)", k));
      wait_aon(AON_FOLLOW);
      wait_cycles(aon_in_core * 2);
      send_control_none();
      wait_cycles(100);
    end
    traffic(1);
    wait_cycles(600);
    drain();
  endtask

  // ------------------------------------------------------------------
  // reset_start: random start state, both resets at minimum length
  // ------------------------------------------------------------------

  task automatic run_reset_start();
    // both ends start together, and the far end's request is the first
    // codeword, in the first cycle out of reset
    rx_pause_from = core_release_at - 3;
    rx_pause_to = core_release_at + 1;
    while (!(cycle >= core_release_at + 1))
      @(posedge clk_core);
    far_restart();
    rx_next_start = 0;
    start_link();

    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    traffic(1);
    wait_cycles(1000);
    core_reset(RESET_ACTS, 1, 1);
    wait_linked();
    wait_cycles(800);
    drain();
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // init: lost requests and answers, requests meeting requests
  // ------------------------------------------------------------------

  // The answer to the first request after a reset of both domains (tag 0,
  // retry timeout 2,048) is held, and reaches pcs_rx so that its verdict
  // falls `offset` cycles after the cycle x in which the retry timer
  // expires. The repeat is raised in x + 1 and leaves tl_ack in x + 3.
  task automatic answer_at_repeat(int offset);
    longint expiry;
    longint verdict;
    int     stale_before;
    int     repeat_before;
    flit_t  answer;

    traffic(1);
    wait_cycles(400);
    drain();
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_HOLD, 1);
    both_reset();
    while (!((retry_known && rx_held.size() > 0) || cycle > core_rise + 600))
      @(posedge clk_core);
    if (!retry_known || rx_held.size() == 0) begin
      fail($sformatf("bench: no request and held answer after the reset (offset %0d)", offset));
      return;
    end
    answer = rx_held.pop_front();
    if (request_tag != 12'd0 || flit_ack_seq(answer) != 12'd0 || timeout_model != RETRY_TIMEOUT_RESET)
      fail($sformatf("bench: request tag %0d, answer tag %0d, retry timeout %0d", request_tag,
                     flit_ack_seq(answer), timeout_model));

    // Beat 1 is on pcs_rx two cycles after the injection and the verdict
    // ten cycles after beat 1. The transaction layer takes tl_ack a cycle
    // late and offers a sequenced codeword in x + 3, so that a block that
    // opens the window with the repeat would store it ahead of the request.
    expiry = retry_start + timeout_model - 1;
    verdict = expiry + offset;
    stale_before = stale_answers;
    repeat_before = repeat_answers;
    rx_inject.push_back(answer);
    rx_inject_fate.push_back(FATE_CLEAN);
    rx_inject_at = verdict - LATENCY;
    tl_control_lag = 1;
    tl_data_at = expiry + 3;
    while (!(cycle > expiry + 8))
      @(posedge clk_core);
    tl_control_lag = 0;
    tl_data_at = -1;
    if (rx_inject_sent != verdict - LATENCY)
      fail($sformatf("bench: the answer entered pcs_rx in cycle %0d, %0d expected", rx_inject_sent, verdict - LATENCY));
    wait_linked();

    // outcome by the offset
    if (offset <= 0) begin
      if (requests_seen != 1 || pr_answer_at != verdict + 1)
        fail($sformatf("answer at offset %0d: the wait should end on it (%0d requests, wait ended in cycle %0d)",
                       offset, requests_seen, pr_answer_at - 1));
    end else begin
      if (offset == 1 && repeat_answers != repeat_before + 1)
        fail("answer at offset 1: not judged in the cycle of the repeat");
      if (offset == 2 && stale_answers != stale_before + 1)
        fail("answer at offset 2: not judged as the answer to a superseded request");
      if (requests_seen != 2 || request_tag != 12'd1 || pr_answer_at <= verdict + 1)
        fail($sformatf("answer at offset %0d: the wait should go on to the repeat with tag 1 (%0d requests, tag %0d)",
                       offset, requests_seen, request_tag));
    end
    if (answer_behind != 0)
      fail($sformatf("answer at offset %0d: delivery on tl_rx restarts %0d flits behind the last one delivered",
                     offset, answer_behind));
    note($sformatf("answer at offset %0d: %0d requests, wait ended in cycle %0d, the retry timer expired in %0d",
                   offset, requests_seen, pr_answer_at - 1, expiry));

    traffic(1);
    wait_cycles(600);
    drain();
  endtask

  task automatic run_init();
    int   requests_before;
    seq_t previous_tag;
    start_link();
    rx_pace = PACE_LINE;
    traffic(1);
    wait_cycles(600);

    // lost request, corrupted answer, lost answer, and a last answer
    // with two header errors that must be corrected
    tx_faults.add_rule(KIND_REQUEST, -1, FATE_DROP, 1);
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_MANY_ERRORS, 1);
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_DROP, 1);
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_TWO_ERRORS, 1);
    rx_faults.position_class = CLASS_HEADER;
    core_reset(30, 0, 0);
    configure(0, 900, 0);
    requests_before = requests_seen;
    wait_linked();
    rx_faults.position_class = CLASS_ANY;
    if (requests_seen - requests_before < 3)
      fail($sformatf("link came up after %0d requests, 4 expected", requests_seen - requests_before + 1));
    wait_cycles(800);

    // an answer to an earlier request that arrives after a repeat
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_DROP, 2);
    core_reset(30, 0, 0);
    configure(0, 900, 0);
    while (!(requests_seen >= 2))
      @(posedge clk_core);
    wait_cycles(60);
    rx_inject.push_back(make_init(KIND_ANSWER, far.oldest, request_tag - 1));
    rx_inject_fate.push_back(FATE_CLEAN);
    wait_cycles(100);
    if (stale_answers == 0)
      fail("bench: the stale answer did not reach the block while it waited");
    wait_linked();
    wait_cycles(400);

    // far-end requests whose answers fall due with a repeat of the
    // block's own request, from two cycles before it to two after
    traffic(0);
    wait_cycles(300);
    tx_faults.add_rule(KIND_REQUEST, -1, FATE_DROP, 8);
    core_reset(30, 0, 0);
    configure(0, 900, 0);
    requests_before = requests_seen;
    while (!(requests_seen >= requests_before + 2))
      @(posedge clk_core);
    for (int k = -2; k <= 2; k++) begin
      longint request_due = last_request + timeout_model;
      requests_before = requests_seen;
      rx_inject.push_back(make_init(KIND_REQUEST, far.oldest, seq_t'(random32())));
      rx_inject_fate.push_back(FATE_CLEAN);
      rx_inject_at = request_due + k - 2 - ack_delay_seen;
      while (!(requests_seen > requests_before || cycle > request_due + 100))
        @(posedge clk_core);
      wait_cycles(20);
    end
    tx_faults.clear();
    traffic(1);
    wait_linked();
    wait_cycles(600);

    // the far end restarts while the block waits: its request must be
    // answered without ending the wait
    tx_faults.add_rule(KIND_REQUEST, -1, FATE_DROP, 1);
    core_reset(30, 0, 0);
    configure(0, 900, 0);
    wait_cycles(60);
    far_restart();
    wait_cycles(200);
    if (!pr_waiting)
      fail("bench: the block should still wait");
    wait_linked();
    wait_cycles(800);

    // an answer and an ACK of the previous life that arrive after the
    // block's first request of a new life
    previous_tag = request_tag;
    rx_faults.add_rule(KIND_ANSWER, -1, FATE_DROP, 1);
    core_reset(30, 0, 0);
    while (!(requests_seen >= 1))
      @(posedge clk_core);
    wait_cycles(40);
    rx_inject.push_back(make_init(KIND_ANSWER, far.oldest, previous_tag));
    rx_inject_fate.push_back(FATE_CLEAN);
    rx_inject.push_back(make_control(ACKKIND_ACK, 12'd0));
    rx_inject_fate.push_back(FATE_CLEAN);
    wait_cycles(100);
    if (stale_answers == 0)
      fail("bench: the answer of the previous life did not reach the block while it waited");
    wait_linked();
    wait_cycles(400);

    // a far end that restarts while ACKs wait behind a stalled transmit
    // path, then an answer nobody asked for
    pcs_stall_until = cycle + 150;
    wait_cycles(60);
    far_restart();
    wait_linked();
    wait_cycles(400);
    rx_inject.push_back(make_init(KIND_ANSWER, seq_t'(random32()), seq_t'(random32())));
    rx_inject_fate.push_back(FATE_CLEAN);
    wait_cycles(800);
    drain();

    // answers whose verdict meets the repeat of the request
    for (int offset = -1; offset <= 2; offset++)
      answer_at_repeat(offset);
  endtask

  // ------------------------------------------------------------------
  // lost_ack: the far end resends flits the block already forwarded
  // ------------------------------------------------------------------

  task automatic run_lost_ack();
    int forwarded_before;
    int duplicates_before;
    start_link();
    far.retry_timeout = 500;
    rx_pace = PACE_LINE;
    traffic(1);
    wait_cycles(500);
    for (int i = 0; i < 3; i++) begin
      far.produce_budget = 12;
      while (!(far.produce_budget == 0))
        @(posedge clk_core);
      tx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
      wait_cycles(40);
      forwarded_before = forwarded;
      duplicates_before = duplicate_acks;
      while (!(far.replays > i || cycle > watchdog_cycles - 10000))
        @(posedge clk_core);
      tx_faults.clear();
      wait_cycles(200);
      if (duplicate_acks == duplicates_before)
        fail("bench: the far end's replay brought no duplicates");
      if (forwarded != forwarded_before)
        fail($sformatf("%0d duplicates forwarded on tl_rx", forwarded - forwarded_before));
      far.produce_budget = -1;
      wait_cycles(400);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // dual_replay: both ends replay together with full windows
  // ------------------------------------------------------------------

  task automatic run_dual_replay();
    int delivered_before;
    int forwarded_before;
    start_link();
    configure(16, 500, 0);
    far.window_limit = 16;
    far.retry_timeout = 500;
    rx_pace = PACE_LINE;
    pcs_mode = READY_PACED;
    strict_replay = 1;
    traffic(1);
    wait_cycles(400);

    for (int round = 0; round < 3; round++) begin
      rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
      tx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
      wait_cycles(700);
      rx_faults.clear();
      tx_faults.clear();
      rx_faults.per_mille[FATE_DROP] = 0;
      delivered_before = far_delivered;
      forwarded_before = forwarded;
      wait_cycles(1500);
      if (far_delivered == delivered_before || forwarded == forwarded_before)
        fail("no progress after both ends replayed");
    end

    // NAKs that meet the end of a short replay, one offset at a time
    configure(8, 4000, 0);
    pcs_mode = READY_ALWAYS;
    tl_offer_closed = 1000;
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    for (int offset = 4; offset <= 40; offset += 2) begin
      while (!(window_now.outstanding() == 8))
        @(posedge clk_core);
      rx_inject.push_back(make_control(ACKKIND_NAK, window_now.oldest));
      rx_inject_fate.push_back(FATE_CLEAN);
      wait_cycles(offset);
      rx_inject.push_back(make_control(ACKKIND_NAK, window_now.oldest));
      rx_inject_fate.push_back(FATE_CLEAN);
      wait_cycles(120);
    end

    // the same with the transmit buffers filling, so that the hold after a
    // replay meets a low tl_tx_ready
    pcs_mode = READY_RANDOM;
    pcs_stall_per_mille = 450;
    pcs_burst_per_mille = 20;
    for (int offset = 4; offset <= 60; offset += 4) begin
      while (!(window_now.outstanding() == 8))
        @(posedge clk_core);
      rx_inject.push_back(make_control(ACKKIND_NAK, window_now.oldest));
      rx_inject_fate.push_back(FATE_CLEAN);
      wait_cycles(offset);
      rx_inject.push_back(make_control(ACKKIND_NAK, window_now.oldest));
      rx_inject_fate.push_back(FATE_CLEAN);
      wait_cycles(200);
    end
    pcs_stall_per_mille = 0;
    pcs_burst_per_mille = 0;
    rx_faults.clear();
    tl_offer_closed = 0;

    // a retry timeout that expires in every hold while ACKs are lost
    configure(8, 60, 0);
    pcs_mode = READY_PACED;
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    wait_cycles(1500);
    rx_faults.clear();
    configure(8, 4000, 0);
    wait_cycles(300);

    // full 256 windows
    configure(256, 800, 0);
    far.window_limit = 256;
    far.retry_timeout = 800;
    rx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    tx_faults.add_rule(KIND_CONTROL, ACKKIND_ACK, FATE_DROP, 100000);
    while (!((window_now.outstanding() >= 256 && far.outstanding() >= 256) || cycle > watchdog_cycles - 20000))
      @(posedge clk_core);
    wait_cycles(400);
    rx_faults.clear();
    tx_faults.clear();
    rx_faults.per_mille[FATE_DROP] = 30;
    tx_faults.per_mille[FATE_DROP] = 30;
    wait_cycles(3000);
    drain();
  endtask

  // ------------------------------------------------------------------
  // decode: many correctable codewords back to back
  // ------------------------------------------------------------------

  task automatic run_decode();
    start_link();
    configure(0, 600, 0);
    far.retry_timeout = 800;
    far.alternate = 0;
    rx_pace = PACE_BACK_TO_BACK;
    pcs_mode = READY_PACED;
    far.produce = 1;
    tl_produce = 0;
    rx_faults.per_mille[FATE_ONE_ERROR] = 300;
    rx_faults.per_mille[FATE_TWO_ERRORS] = 400;
    rx_faults.per_mille[FATE_MANY_ERRORS] = 6;
    rx_faults.per_mille[FATE_CRC_AND_ERROR] = 2;
    wait_cycles(8000);
    rx_faults.clear();
    for (int position = 0; position < CLASS_ANY; position++) begin
      rx_faults.position_class = position;
      rx_faults.per_mille[FATE_TWO_ERRORS] = 700;
      wait_cycles(300);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // lag: the directed cases of u_lag, at tl_ack lags 0 to 3
  // ------------------------------------------------------------------

  task automatic run_lag();
    started = 0;
    lag_on = 1'b1;
    lag_start = 1'b1;
    wait (lag_done === 1'b1);
    lag_start = 1'b0;
    lag_on = 1'b0;
    if (lag_failures != 0)
      fail($sformatf("lag cases: %0d failed checks", lag_failures));
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  function automatic void split_list(string text, output string items [$]);
    int from = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > from)
          items.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Between two runs of one simulation both resets are held for the
  // length of a reset of both domains with the bench stopped, and the
  // bench then starts again from its own reset state. clk_aon stops low
  // for the last 16 cycles, so that the next run can set its phase.
  task automatic restart_bench();
    started = 0;
    if (asserts_off) begin
      $asserton;
      asserts_off = 0;
    end
    rst_core_n = 1'b0;
    rst_aon_n = 1'b0;
    pcs_rx_valid = 1'b0;
    pcs_rx_early = 1'b0;
    tl_tx_valid = 1'b0;
    pm_wake_req = 1'b0;
    repeat (BOTH_RESETS) @(posedge clk_core);
    aon_running = 1'b0;
    repeat (16) @(posedge clk_core);
    while (!aon_halted)
      @(posedge clk_core);
    init_bench();
  endtask

  initial begin
    string text;
    string seed_texts [$];
    string phase_texts [$];
    clock_setup();
    init_bench();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", text))
      text = "workload";
    split_list(text, test_list);
    if (!$value$plusargs("seed=%s", text))
      text = "1";
    split_list(text, seed_texts);
    if (!$value$plusargs("aon_phase_ns=%s", text))
      text = "1.7";
    split_list(text, phase_texts);

    // each seed at every phase, phases innermost
    foreach (seed_texts[i])
      foreach (phase_texts[j]) begin
        seed_list.push_back(seed_texts[i].atoi());
        phase_list.push_back(phase_texts[j].atoreal());
      end

    foreach (test_list[t])
      foreach (seed_list[k]) begin
        int unsigned name_hash;
        if (finished)
          break;
        if (t > 0 || k > 0)
          restart_bench();
        test_name = test_list[t];
        seed = seed_list[k];
        aon_phase_ns = phase_list[k];
        first_phase = (k % phase_texts.size() == 0);
        if (aon_phase_ns < 0.0 || aon_phase_ns >= aon_period_ns) begin
          fail($sformatf("clk_aon phase %.3f ns is outside 0 to %.1f ns", aon_phase_ns, aon_period_ns));
          finish_run();
        end
        aon_clock_start();
        name_hash = 0;
        for (int i = 0; i < test_name.len(); i++)
          name_hash = name_hash * 31 + test_name[i];
        random_seed(seed ^ name_hash);
        started = 1;
        $display("run %s seed %0d clk_aon phase %.3f ns clk_core period %.3f ns",
                 test_name, seed, aon_phase_ns, period_ns);

        case (test_name)
          "workload":    run_workload();
          "errors":      run_errors();
          "replay":      run_replay();
          "config":      run_config();
          "idle":        run_idle();
          "resets":      run_resets();
          "reset_start": run_reset_start();
          "init":        run_init();
          "lost_ack":    run_lost_ack();
          "dual_replay": run_dual_replay();
          "decode":      run_decode();
          "lag":         run_lag();
          default:       fail($sformatf("unknown run %s", test_name));
        endcase
        if (error_count > 0)
          finish_run();
        else
          report_run();
      end
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

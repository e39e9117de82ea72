// ------------------------------------------------------------------
// tb_link_pkg.sv    Far-end link end and channel faults
// ------------------------------------------------------------------

`timescale 1ns/1ps

package tb_link_pkg;

  import tb_fec_pkg::*;

  // ------------------------------------------------------------------
  // Channel faults
  // ------------------------------------------------------------------

  typedef enum int {
    FATE_CLEAN,
    FATE_ONE_ERROR,
    FATE_TWO_ERRORS,
    FATE_MANY_ERRORS,
    FATE_CRC,
    FATE_CRC_AND_ERROR,
    FATE_DROP,
    FATE_MISSING_BEAT0,
    FATE_MISSING_BEAT1,
    FATE_HOLD
  } fate_t;

  localparam int FATE_COUNT = 10;

  // A held flit leaves the channel only when the run injects it again
  function automatic bit fate_lost(fate_t fate);
    return fate == FATE_DROP || fate == FATE_HOLD;
  endfunction

  function automatic bit fate_good(fate_t fate);
    return fate == FATE_CLEAN || fate == FATE_ONE_ERROR || fate == FATE_TWO_ERRORS;
  endfunction

  typedef struct {
    int    kind;        // flit kind, -1 for any
    int    ack_kind;    // acknowledgment kind, -1 for any
    fate_t fate;
    int    count;
    int    skip;        // matching flits to let pass first
  } fault_rule_t;

  class fault_plan;
    int          per_mille [FATE_COUNT];
    fault_rule_t rules [$];
    int          position_class;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < FATE_COUNT; i++)
        per_mille[i] = 0;
      rules.delete();
      position_class = CLASS_ANY;
    endfunction

    function void add_rule(int kind, int ack_kind, fate_t fate, int count = 1, int skip = 0);
      fault_rule_t rule;
      rule.kind     = kind;
      rule.ack_kind = ack_kind;
      rule.fate     = fate;
      rule.count    = count;
      rule.skip     = skip;
      rules.push_back(rule);
    endfunction

    function bit rules_done();
      return rules.size() == 0;
    endfunction

    function fate_t choose(flit_t f);
      int draw;
      for (int i = 0; i < rules.size(); i++) begin
        if ((rules[i].kind < 0 || rules[i].kind == int'(flit_kind(f))) &&
            (rules[i].ack_kind < 0 || rules[i].ack_kind == int'(flit_ack_kind(f)))) begin
          fate_t fate = rules[i].fate;
          if (rules[i].skip > 0) begin
            rules[i].skip--;
            continue;
          end
          rules[i].count--;
          if (rules[i].count <= 0)
            rules.delete(i);
          return fate;
        end
      end
      draw = random_range(0, 999);
      for (int i = 1; i < FATE_COUNT; i++) begin
        if (draw < per_mille[i]) begin
          return fate_t'(i);
        end
        draw -= per_mille[i];
      end
      return FATE_CLEAN;
    endfunction

    // Data as it leaves the channel
    function flit_t apply(flit_t f, fate_t fate);
      case (fate)
        FATE_ONE_ERROR:     return add_symbol_errors(f, 1, position_class);
        FATE_TWO_ERRORS:    return add_symbol_errors(f, 2, position_class);
        FATE_MANY_ERRORS:   return add_symbol_errors(f, random_range(3, 9), position_class);
        FATE_CRC:           return corrupt_crc_only(f);
        FATE_CRC_AND_ERROR: return add_symbol_errors(corrupt_crc_only(f), 1, position_class);
        default:            return f;
      endcase
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Far-end link end
  // ------------------------------------------------------------------

  // A restart by the block's request moves delivery back only after a
  // reset of the block, one by the far end's own answer after its reset
  typedef enum int { DELIVERY_FLIT, DELIVERY_BY_REQUEST, DELIVERY_BY_ANSWER } delivery_t;

  class far_end;

    // settings
    int window_limit;
    int retry_timeout;
    bit produce;
    int produce_budget;
    int produce_per_mille;
    bit alternate;
    bit last_was_data;
    bit noise_fields;

    // transmit window
    seq_t  next;
    seq_t  oldest;
    flit_t window [256];
    int    timer;
    bit    replay_active;
    bit    replay_pending;
    bit    replay_hold;
    seq_t  replay_pointer;
    seq_t  replay_last;
    int    replays;

    // initialization
    bit   waiting;
    int   request_timer;
    seq_t request_tag;
    seq_t answer_tag;
    int   stale_answers;

    // receive state
    seq_t expected;
    bit   nak_sent;
    int   uncovered;
    int   cover_due;
    int   ticks;

    // pending acknowledgments
    bit   answer_pending;
    seq_t answer_value;
    bit   request_pending;
    seq_t nak_queue [$];
    bit   ack_pending;
    seq_t ack_value;

    // flits for the upper layer, with a mark where delivery restarts
    seq_t      delivered_seq [$];
    flit_t     delivered_flit [$];
    delivery_t delivered_mark [$];

    // statistics
    int duplicates;
    int naks_sent;

    function new();
      window_limit  = 256;
      retry_timeout = 1500;
      produce       = 0;
      produce_budget = -1;
      produce_per_mille = 1000;
      alternate     = 1;
      last_was_data = 0;
      noise_fields  = 0;
      reset_state();
      waiting = 0;
      request_pending = 0;
      expected = '0;
    endfunction

    // Own reset: same effects as a reset of a link end
    function void reset_state();
      next = '0;
      oldest = '0;
      for (int i = 0; i < 256; i++)
        window[i] = '0;
      timer = 0;
      replay_active = 0;
      replay_pending = 0;
      replay_hold = 0;
      replay_pointer = '0;
      replay_last = '0;
      waiting = 1;
      request_timer = 0;
      request_pending = 1;
      request_tag = seq_t'(random32());
      answer_tag = '0;
      expected = '0;
      nak_sent = 0;
      uncovered = 0;
      answer_pending = 0;
      answer_value = '0;
      nak_queue.delete();
      ack_pending = 0;
      ack_value = '0;
    endfunction

    function int outstanding();
      return seq_distance(oldest, next);
    endfunction

    function bit window_empty();
      return next == oldest;
    endfunction

    function bit quiet();
      return window_empty() && !answer_pending && !request_pending && nak_queue.size() == 0 &&
             !ack_pending && !replay_active && !replay_pending;
    endfunction

    // ----------------------------------------------------------------
    // Per-cycle timers
    // ----------------------------------------------------------------

    function void tick();
      if (uncovered > 0 && ticks >= cover_due) begin
        raise_ack(expected - 1);
        uncovered = 0;
      end
      ticks++;

      if (waiting) begin
        request_timer++;
        if (request_timer >= retry_timeout) begin
          request_pending = 1;
          request_timer = 0;
        end
      end else if (!window_empty() && !replay_active && !replay_pending) begin
        timer++;
        if (timer >= retry_timeout) begin
          replay_pending = 1;
          timer = 0;
        end
      end
    endfunction

    // ----------------------------------------------------------------
    // Acknowledgments from the other end
    // ----------------------------------------------------------------

    function void take_ack(seq_t n);
      if (seq_within(n, oldest, next)) begin
        oldest = n + 1;
        timer = 0;
      end
    endfunction

    function void take_nak(seq_t n);
      if (seq_distance(oldest, n) <= seq_distance(oldest, next)) begin
        if (n != oldest) begin
          oldest = n;
          timer = 0;
        end
        if (!window_empty() && !replay_active)
          replay_pending = 1;
      end
    endfunction

    function void raise_ack(seq_t n);
      ack_pending = 1;
      ack_value = n;
    endfunction

    // ACK_COUNT in-order flits, or ACK_DELAY cycles after the oldest of
    // them, raise one ACK for all
    function void count_flit(seq_t number);
      uncovered++;
      if (uncovered == 1)
        cover_due = ticks + ACK_DELAY;
      if (uncovered >= ACK_COUNT) begin
        raise_ack(number);
        uncovered = 0;
      end
    endfunction

    // With alternate set, new data takes at most every second slot
    function bit can_produce();
      return produce && produce_budget != 0 && !waiting && outstanding() < window_limit &&
             !(alternate && last_was_data) && chance(produce_per_mille);
    endfunction

    // ----------------------------------------------------------------
    // Receive verdicts
    // ----------------------------------------------------------------

    function void receive(flit_t f, bit good);
      seq_t number = flit_seq(f);
      if (!good) begin
        if (!waiting && !nak_sent) begin
          nak_queue.push_back(expected);
          nak_sent = 1;
        end
        return;
      end
      case (flit_kind(f))
        KIND_SEQUENCED: begin
          if (waiting)
            return;
          if (number == expected) begin
            delivered_seq.push_back(number);
            delivered_flit.push_back(f);
            delivered_mark.push_back(DELIVERY_FLIT);
            expected = expected + 1;
            nak_sent = 0;
            count_flit(number);
          end else if (seq_behind(number, expected)) begin
            duplicates++;
            raise_ack(expected - 1);
            uncovered = 0;
          end else if (!nak_sent) begin
            nak_queue.push_back(expected);
            nak_sent = 1;
          end
        end
        KIND_CONTROL: begin
          if (waiting)
            return;
          if (flit_ack_kind(f) == ACKKIND_ACK)
            take_ack(flit_ack_seq(f));
          else if (flit_ack_kind(f) == ACKKIND_NAK)
            take_nak(flit_ack_seq(f));
        end
        KIND_REQUEST: begin
          answer_pending = 1;
          answer_value = oldest;
          answer_tag = flit_ack_seq(f);
          if (!waiting) begin
            expected = number;
            nak_sent = 0;
            uncovered = 0;
            ack_pending = 0;
            nak_queue.delete();
            delivered_seq.push_back(number);
            delivered_flit.push_back('0);
            delivered_mark.push_back(DELIVERY_BY_REQUEST);
          end
        end
        KIND_ANSWER: begin
          if (waiting && flit_ack_seq(f) != request_tag)
            stale_answers++;
          else if (waiting) begin
            expected = number;
            delivered_seq.push_back(number);
            delivered_flit.push_back('0);
            delivered_mark.push_back(DELIVERY_BY_ANSWER);
            waiting = 0;
            request_pending = 0;
            request_timer = 0;
            timer = 0;
          end
        end
      endcase
    endfunction

    // ----------------------------------------------------------------
    // Transmit slot: returns 1 with a codeword to send
    // ----------------------------------------------------------------

    function bit replay_step(output flit_t f);
      f = window[replay_pointer[7:0]];
      if (replay_pointer == replay_last) begin
        replay_active = 0;
        replay_hold = 1;
        timer = 0;
      end else
        replay_pointer = replay_pointer + 1;
      return 1;
    endfunction

    function bit slot(output flit_t f);
      bit sent = slot_choice(f);
      last_was_data = sent && flit_kind(f) == KIND_SEQUENCED;
      return sent;
    endfunction

    function bit slot_choice(output flit_t f);
      f = '0;
      if (replay_active)
        return replay_step(f);

      // A replay starts at a codeword boundary, but not in the first
      // slot after the previous one, which belongs to waiting control flits.
      if (replay_pending && !replay_hold) begin
        replay_pending = 0;
        if (!window_empty()) begin
          replay_active = 1;
          replay_pointer = oldest;
          replay_last = next - 1;
          replays++;
          return replay_step(f);
        end
      end
      replay_hold = 0;

      if (answer_pending) begin
        answer_pending = 0;
        f = make_init(KIND_ANSWER, answer_value, answer_tag);
        return 1;
      end
      if (request_pending) begin
        request_pending = 0;
        request_timer = 0;
        request_tag = request_tag + 1;
        f = make_init(KIND_REQUEST, next, request_tag);
        return 1;
      end
      if (nak_queue.size() > 0) begin
        f = make_control(ACKKIND_NAK, nak_queue.pop_front());
        naks_sent++;
        return 1;
      end
      if (ack_pending) begin
        ack_pending = 0;
        f = make_control(ACKKIND_ACK, ack_value);
        if (noise_fields && chance(300))
          f = add_ignored_noise(f);
        return 1;
      end
      if (can_produce()) begin
        f = make_sequenced(next);
        if (noise_fields && chance(300))
          f = add_ignored_noise(f);
        window[next[7:0]] = f;
        if (window_empty())
          timer = 0;
        next = next + 1;
        if (produce_budget > 0)
          produce_budget--;
        return 1;
      end
      return 0;
    endfunction

  endclass

  // ------------------------------------------------------------------
  // Window pointers of the block under test
  // ------------------------------------------------------------------

  class window_model;
    seq_t next;
    seq_t oldest;

    function new();
      reset();
    endfunction

    function void reset();
      next = '0;
      oldest = '0;
    endfunction

    function int outstanding();
      return seq_distance(oldest, next);
    endfunction

    function bit take_ack(seq_t n);
      if (!seq_within(n, oldest, next))
        return 0;
      oldest = n + 1;
      return 1;
    endfunction

    // 0 stale, 1 taken, 2 taken with entries left to replay
    function int take_nak(seq_t n);
      if (seq_distance(oldest, n) > seq_distance(oldest, next))
        return 0;
      oldest = n;
      return (oldest != next) ? 2 : 1;
    endfunction
  endclass

endpackage

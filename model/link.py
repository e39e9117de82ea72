# ------------------------------------------------------------------
# link.py    link end at flit level, receive and transmit
# ------------------------------------------------------------------

from collections import deque, namedtuple
from dataclasses import dataclass, field

from . import flit as flits
from .decoder import decode_flit

SEQUENCE_MODULUS = 4096
TAG_MODULUS      = 4096
WINDOW_SLOTS     = 256

# tl_tx_kind
TX_SEQUENCED = 0
TX_CONTROL   = 1
TX_CONFIG    = 2
TX_RESERVED  = 3

# tl_ack_kind, which is not the coding of the flit fields
TL_ACK          = 0
TL_NAK          = 1
TL_INIT_REQUEST = 2
TL_INIT_ANSWER  = 3
ACK_PRIORITY = (TL_INIT_ANSWER, TL_INIT_REQUEST, TL_NAK, TL_ACK)

# offer outcomes
ACCEPTED   = "accepted"
DISCARDED  = "discarded"
CONFIGURED = "configured"
REFUSED    = "refused"

# configuration reset values
RESET_WINDOW_LIMIT  = 256
RESET_RETRY_TIMEOUT = 2048
RESET_IDLE_TIMER    = 64

# acknowledgment coalescing, fixed
ACK_COUNT = 16
ACK_DELAY = 64

# tl_ack_kind, tl_ack_seq and tl_ack_tag
Acknowledgment = namedtuple("Acknowledgment", "kind seq tag")


def behind(a, b):
    return 1 <= (b - a) % SEQUENCE_MODULUS <= 2047


# ------------------------------------------------------------------
# Transfers on tl_tx
# ------------------------------------------------------------------

def data_flit(seq, payload=0):
    return flits.make_flit(flits.SEQUENCED, seq, payload=payload)


def acknowledgment_flit(kind, seq, tag=0):
    if kind == TL_ACK:
        return flits.make_flit(flits.CONTROL, 0, flits.ACK, seq)
    if kind == TL_NAK:
        return flits.make_flit(flits.CONTROL, 0, flits.NAK, seq)

    # tag in the acknowledged-number field
    if kind == TL_INIT_REQUEST:
        return flits.make_flit(flits.INIT_REQUEST, seq, ack_seq=tag)
    return flits.make_flit(flits.INIT_ANSWER, seq, ack_seq=tag)


def config_beat(window_limit=0, retry_timeout=0, idle_timer=0):
    return (window_limit & 0x1FF) | ((retry_timeout & 0xFFFF) << 16) | ((idle_timer & 0xFFFF) << 32)


@dataclass
class Sent:
    source: str
    seq: object
    flit: int


@dataclass
class Verdict:
    action: str
    reason: str
    flit: object = None
    raised: list = field(default_factory=list)


# ------------------------------------------------------------------
# Link end
# ------------------------------------------------------------------

class LinkEnd:

    def __init__(self):
        self.forwarded = []
        self.raised = []
        self.sent = []
        self.reset(aon=True)

    def reset(self, aon=False):
        # The tag counter keeps its value through a reset of the core
        # domain alone and advances at its start, so an answer from an
        # earlier life does not match the new request. Only a reset of both
        # domains clears it.
        if aon:
            self.tag = 0
        else:
            self.tag = (self.tag + 1) % TAG_MODULUS

        self.window_limit = RESET_WINDOW_LIMIT
        self.retry_timeout = RESET_RETRY_TIMEOUT
        self.idle_timer = RESET_IDLE_TIMER

        self.next = 0
        self.oldest = 0
        self.window = [None] * WINDOW_SLOTS
        self.timer = 0
        self.replay_left = 0
        self.replay_request = False
        self.replay_stop = 0
        self.replay_hold = False
        self.pcs = deque()

        self.expected = 0
        self.nak_sent = False
        self.waiting = True

        # Uncovered in-order flits, the cycles since the verdict of the
        # oldest of them, and the ACK that the delay raised in the current
        # cycle, which a verdict of the same cycle takes over
        self.uncovered = 0
        self.ack_age = 0
        self.delay_ack = None

        self.pending = {}
        self._raise(TL_INIT_REQUEST, self.next, self.tag)

    # --------------------------------------------------------------
    # Status
    # --------------------------------------------------------------

    @property
    def outstanding(self):
        return (self.next - self.oldest) % SEQUENCE_MODULUS

    @property
    def replaying(self):
        return self.replay_left > 0

    @property
    def tx_ready(self):
        return not self.replaying

    @property
    def tx_open(self):
        return not self.waiting and self.outstanding < self.window_limit

    @property
    def tx_seq(self):
        return self.next

    @property
    def timer_runs(self):
        if self.waiting:
            return True
        return self.outstanding > 0 and not self.replaying and not self.replay_request

    # --------------------------------------------------------------
    # Acknowledgment output
    # --------------------------------------------------------------

    def _raise(self, kind, seq, tag=0):
        raised = Acknowledgment(kind, seq % SEQUENCE_MODULUS, tag % TAG_MODULUS)
        self.pending[kind] = raised
        self.raised.append(raised)
        return raised

    def ack_take(self):
        for kind in ACK_PRIORITY:
            if kind in self.pending:
                taken = self.pending.pop(kind)
                if taken is self.delay_ack:
                    self.delay_ack = None
                return taken
        return None

    def _cover(self):
        # an ACK raised now covers every uncovered flit
        self.uncovered = 0
        self.ack_age = 0

    def _take_over_delay_ack(self):
        # A verdict in the cycle in which the delay ends decides the one
        # ACK of that cycle, or that none is raised. The ACK that the
        # delay raised is withdrawn.
        withdrawn = self.delay_ack
        self.delay_ack = None
        if withdrawn is None:
            return
        if self.pending.get(TL_ACK) is withdrawn:
            del self.pending[TL_ACK]
        for k in range(len(self.raised) - 1, -1, -1):
            if self.raised[k] is withdrawn:
                del self.raised[k]
                break

    def _nak(self, raised):
        if not self.nak_sent:
            raised.append(self._raise(TL_NAK, self.expected))
        self.nak_sent = True

    def _repeat_request(self):
        self.tag = (self.tag + 1) % TAG_MODULUS
        self._raise(TL_INIT_REQUEST, self.next, self.tag)

    # --------------------------------------------------------------
    # Receive
    # --------------------------------------------------------------

    def receive(self, received, framing_ok=True):
        # Verdicts are at least two cycles apart, so an ACK that the delay
        # raised is only taken over by the first verdict after it.
        try:
            return self._verdict(received, framing_ok)
        finally:
            self.delay_ack = None

    def _verdict(self, received, framing_ok):
        raised = []
        decoded = decode_flit(received) if framing_ok else None
        if decoded is None or not decoded.good:
            if not self.waiting:
                self._nak(raised)
            return Verdict("drop", "bad", raised=raised)

        corrected = decoded.flit
        header = flits.header(corrected)
        if header.kind == flits.INIT_REQUEST:
            return self._on_request(header, corrected, raised)
        if header.kind == flits.INIT_ANSWER:
            return self._on_answer(header, corrected, raised)

        if self.waiting:
            return Verdict("drop", "waiting", corrected, raised)

        if header.kind == flits.CONTROL:
            if header.ack_kind == flits.ACK:
                self.acknowledge(header.ack_seq)
            elif header.ack_kind == flits.NAK:
                self.negative_acknowledge(header.ack_seq)
            return Verdict("drop", "control", corrected, raised)

        return self._on_sequenced(header.seq, corrected, raised)

    def _on_request(self, header, corrected, raised):
        # Pending ACK and NAK count in the far end's numbering from before
        # its reset and are dropped, and so are the uncovered flits, also
        # when the delay ends in this cycle. A waiting end has none, and
        # its expected number comes from the answer that ends the wait.
        if not self.waiting:
            self._take_over_delay_ack()
            self.expected = header.seq
            self.nak_sent = False
            self.pending.pop(TL_ACK, None)
            self.pending.pop(TL_NAK, None)
            self._cover()
        raised.append(self._raise(TL_INIT_ANSWER, self.oldest, header.ack_seq))
        return Verdict("drop", "init request", corrected, raised)

    def _on_answer(self, header, corrected, raised):
        if not self.waiting or header.ack_seq != self.tag:
            return Verdict("drop", "ignored", corrected, raised)
        self.expected = header.seq
        self.nak_sent = False
        self.waiting = False
        self.timer = 0
        return Verdict("drop", "init answer", corrected, raised)

    def _on_sequenced(self, seq, corrected, raised):
        if seq == self.expected:
            self.forwarded.append(corrected)
            self.expected = (self.expected + 1) % SEQUENCE_MODULUS
            self.nak_sent = False

            # Coalescing: the ACK of this number is raised by the count, or
            # by the delay if it ends in this cycle; otherwise it waits.
            ends_now = self.delay_ack is not None
            self._take_over_delay_ack()
            if not self.uncovered:
                self.ack_age = 0
            self.uncovered += 1
            if self.uncovered >= ACK_COUNT or ends_now:
                raised.append(self._raise(TL_ACK, seq))
                self._cover()
            return Verdict("forward", "in order", corrected, raised)

        if behind(seq, self.expected):
            self._take_over_delay_ack()
            raised.append(self._raise(TL_ACK, self.expected - 1))
            self._cover()
            return Verdict("drop", "duplicate", corrected, raised)

        # ahead, 2048 included
        self._nak(raised)
        return Verdict("drop", "ahead", corrected, raised)

    # --------------------------------------------------------------
    # Acknowledgments from the far end
    # --------------------------------------------------------------

    def acknowledge(self, seq):
        if (seq - self.oldest) % SEQUENCE_MODULUS >= self.outstanding:
            return False
        self.oldest = (seq + 1) % SEQUENCE_MODULUS
        self.timer = 0
        self._drop_retired_request()
        return True

    def negative_acknowledge(self, seq):
        if (seq - self.oldest) % SEQUENCE_MODULUS > self.outstanding:
            return False
        if seq != self.oldest:
            self.oldest = seq
            self.timer = 0
            self._drop_retired_request()
        if self.outstanding and not self.replaying:
            self._request_replay()
        return True

    # --------------------------------------------------------------
    # Transmit
    # --------------------------------------------------------------

    def offer(self, kind, transfer):
        if self.replaying:
            return REFUSED
        result = self._take(kind, transfer)
        self._transfer_done()
        return result

    def _take(self, kind, transfer):
        if kind == TX_CONFIG:
            self._configure(transfer & flits.BEAT_MASK)
            return CONFIGURED

        if kind == TX_CONTROL:
            self.pcs.append(Sent("control", None, transfer))
            return ACCEPTED

        if kind == TX_SEQUENCED and self.tx_open:
            self.window[self.next % WINDOW_SLOTS] = transfer
            self.pcs.append(Sent("new", self.next, transfer))
            self.next = (self.next + 1) % SEQUENCE_MODULUS
            return ACCEPTED

        # window closed or reserved kind
        return DISCARDED

    def idle(self):
        if self.tx_ready:
            self._transfer_done()

    def _transfer_done(self):
        self.replay_hold = False
        self._start_replay()

    def _configure(self, beat0):
        window_limit = beat0 & 0x1FF
        retry_timeout = (beat0 >> 16) & 0xFFFF
        idle_timer = (beat0 >> 32) & 0xFFFF
        if 0 < window_limit <= WINDOW_SLOTS:
            self.window_limit = window_limit
        if retry_timeout:
            self.retry_timeout = retry_timeout
        if idle_timer:
            self.idle_timer = idle_timer

        # a lowered timeout can end the count at once
        self.elapse(0)

    # --------------------------------------------------------------
    # Retry timer and replay
    # --------------------------------------------------------------

    def elapse(self, cycles):
        self._coalescing_delay(cycles)
        while self.timer_runs:
            step = min(cycles, max(self.retry_timeout - self.timer, 0))
            self.timer += step
            cycles -= step
            if self.timer < self.retry_timeout:
                return
            self.timer = 0
            if self.waiting:
                self._repeat_request()
            else:
                self._request_replay()

    def _coalescing_delay(self, cycles):
        # The ACK is raised in the cycle ACK_DELAY cycles after the verdict
        # of the oldest uncovered flit. When that cycle is the current
        # one, a verdict that follows before any further elapse is in the
        # same cycle.
        if cycles:
            self.delay_ack = None
        if not self.uncovered:
            return
        self.ack_age += cycles
        if self.ack_age >= ACK_DELAY:
            raised = self._raise(TL_ACK, self.expected - 1)
            if self.ack_age == ACK_DELAY:
                self.delay_ack = raised
            self._cover()

    def _request_replay(self):
        self.replay_request = True
        self.replay_stop = self.next
        self.timer = 0
        self._start_replay()

    def _drop_retired_request(self):
        # A request covers the entries outstanding when it was raised. It
        # is dropped once they are all retired, whatever was stored since.
        remaining = (self.replay_stop - self.oldest) % SEQUENCE_MODULUS
        if not 0 < remaining <= self.outstanding:
            self.replay_request = False

    def _start_replay(self):
        if not self.replay_request or self.replaying or self.replay_hold:
            return

        self.replay_request = False

        # Every entry is queued at the start, so acknowledgments during the
        # replay retire entries without shortening it.
        for k in range(self.outstanding):
            seq = (self.oldest + k) % SEQUENCE_MODULUS
            self.pcs.append(Sent("replay", seq, self.window[seq % WINDOW_SLOTS]))
        self.replay_left = self.outstanding
        self.timer = 0

    def pcs_take(self):
        if not self.pcs:
            return None
        sent = self.pcs.popleft()
        self.sent.append(sent)
        if sent.source == "replay":
            self.replay_left -= 1
            if not self.replay_left:
                self.timer = 0
                self.replay_hold = True
        return sent

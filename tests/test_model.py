# ------------------------------------------------------------------
# test_model.py    tests of the reference model
# ------------------------------------------------------------------

import binascii
import importlib.util
import random
import sys
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import crc, gf10, link, rs  # noqa: E402
from model import flit as flits  # noqa: E402
from model.decoder import decode_flit  # noqa: E402

HEADER = range(0, 3)
PAYLOAD = range(3, 120)
CRC_SYMBOLS = range(120, 124)
PARITY = range(124, 128)
CLASSES = (HEADER, PAYLOAD, CRC_SYMBOLS, PARITY)


# Every check returns its problems, and runs once on the model and once
# on a broken input, which it must reject.
def expect(problems, broken):
    if broken:
        assert problems, "the check passed a broken input"
    else:
        assert not problems, problems[:5]


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def random_flit(rng):
    return flits.make_flit(rng.randrange(4), rng.getrandbits(12), rng.randrange(4),
                           rng.getrandbits(12), rng.getrandbits(flits.PAYLOAD_BITS))


def add_errors(flit, errors):
    for symbol, value in errors:
        flit ^= value << (10 * symbol)
    return flit


def random_errors(rng, symbols):
    return [(symbol, rng.randrange(1, 1024)) for symbol in symbols]


def distance(a, b):
    return sum(x != y for x, y in zip(flits.to_symbols(a), flits.to_symbols(b)))


def search_decode(s):
    # Reference for the closed form: locators found by trying every
    # position of the shortened code, values by Cramer's rule.
    s0, s1, s2, s3 = s
    mul = gf10.mul
    if not any(s):
        return []
    for position in range(128):
        x = gf10.alpha_power(position)
        if s0 and s1 == mul(s0, x) and s2 == mul(s1, x) and s3 == mul(s2, x):
            return [(position, s0)]
    d = mul(s1, s1) ^ mul(s0, s2)
    if not d:
        return None
    sigma1 = gf10.div(mul(s0, s3) ^ mul(s1, s2), d)
    sigma2 = gf10.div(mul(s1, s3) ^ mul(s2, s2), d)
    roots = [p for p in range(128)
             if mul(gf10.alpha_power(p), gf10.alpha_power(p))
             ^ mul(sigma1, gf10.alpha_power(p)) ^ sigma2 == 0]
    if len(roots) != 2:
        return None
    x1, x2 = (gf10.alpha_power(p) for p in roots)
    y1 = gf10.div(s1 ^ mul(s0, x2), x1 ^ x2)
    y2 = s0 ^ y1
    if not (y1 and y2):
        return None
    return [(roots[0], y1), (roots[1], y2)]


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_vectors", ROOT / "tests/cases/gen_vectors.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


def weight5_word(rng, positions):
    return load_generator().weight5_word(rng, positions)


# ------------------------------------------------------------------
# Field
# ------------------------------------------------------------------

def check_field(polynomial):
    problems = []
    exp, log, inverse = gf10.build_tables(polynomial)

    def mul(a, b):
        return 0 if a == 0 or b == 0 else exp[(log[a] + log[b]) % gf10.ORDER]

    if exp[1] != 0x002 or exp[10] != 0x009:
        problems.append("alpha^10 is not alpha^3 + 1")
    if sorted(exp[:gf10.ORDER]) != list(range(1, gf10.SIZE)):
        problems.append("alpha is not primitive")
    if log[0] != gf10.LOG_ZERO or inverse[0] != 0:
        problems.append("log or inverse of 0")
    for a in range(1, gf10.SIZE):
        if mul(a, inverse[a]) != 1:
            problems.append("inverse of %03x" % a)
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(gf10.SIZE) for _ in range(3))
        if mul(a, b) != gf10.mul_bitwise(a, b, polynomial):
            problems.append("product of %03x and %03x" % (a, b))
        if mul(a, mul(b, c)) != mul(mul(a, b), c):
            problems.append("associativity")
        if mul(a, b ^ c) != mul(a, b) ^ mul(a, c):
            problems.append("distributivity")
        if mul(a, b) != mul(b, a):
            problems.append("commutativity")
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_field(broken):
    # x^10 + x^3 + x + 1 has the root 1, so it gives no field
    expect(check_field(0x40B if broken else gf10.POLYNOMIAL), broken)


# ------------------------------------------------------------------
# Quadratic roots
# ------------------------------------------------------------------

def check_quadratic_roots(table):
    problems = []
    for c in range(gf10.SIZE):
        if gf10.trace(c) != bin(c & gf10.TRACE_MASK).count("1") % 2:
            problems.append("trace of %03x" % c)
        z = table[c]
        if gf10.trace(c):
            if z is not None:
                problems.append("root for trace-1 entry %03x" % c)
        elif z is None or gf10.square(z) ^ z != c or z & 1:
            problems.append("entry %03x" % c)
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_quadratic_roots(broken):
    table = list(gf10.QROOT)
    if broken:
        table[0x155] = 0x3C0
    expect(check_quadratic_roots(table), broken)


# ------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------

def check_packing(to_symbols):
    problems = []
    rng = random.Random(2)
    for _ in range(50):
        kind, seq, ack_kind, ack_seq = rng.randrange(4), rng.getrandbits(12), rng.randrange(4), rng.getrandbits(12)
        payload = rng.getrandbits(flits.PAYLOAD_BITS)
        flit = flits.make_flit(kind, seq, ack_kind, ack_seq, payload)
        header = flits.header(flit)
        if (header.kind, header.seq, header.ack_kind, header.ack_seq, header.reserved) != (kind, seq, ack_kind, ack_seq, 0):
            problems.append("header")
        if flits.payload(flit) != payload:
            problems.append("payload")
        beat0, beat1 = flits.to_beats(flit)
        if beat0 >> 640 or flits.from_beats(beat0, beat1) != flit:
            problems.append("beats")
        symbols = to_symbols(flit)
        for b in rng.sample(range(1280), 40):
            if (flit >> b) & 1 != (symbols[b // 10] >> (b % 10)) & 1:
                problems.append("flit bit %d" % b)
        if beat1 & 0x3FF != symbols[64] or beat0 >> 630 != symbols[63]:
            problems.append("beat boundary")
    return problems


def reversed_symbols(flit):
    return [crc.reverse_bits(s, 10) for s in flits.to_symbols(flit)]


@pytest.mark.parametrize("broken", [False, True])
def test_packing(broken):
    expect(check_packing(reversed_symbols if broken else flits.to_symbols), broken)


# ------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------

def check_encoder():
    problems = []
    rng = random.Random(3)
    for j in range(4):
        value = 0
        for coefficient in rs.GENERATOR:
            value = gf10.mul(value, gf10.alpha_power(j)) ^ coefficient
        if value:
            problems.append("g(alpha^%d) is not 0" % j)
    for _ in range(200):
        message = [rng.randrange(1024) for _ in range(rs.MESSAGE_SYMBOLS)]
        codeword = rs.encode(message)
        if codeword[:rs.MESSAGE_SYMBOLS] != message:
            problems.append("not systematic")
        if any(rs.syndromes(codeword)):
            problems.append("syndromes of a codeword")
    if any(rs.syndromes(rs.encode([0] * 123 + [1]))):
        problems.append("syndromes of the unit message")
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_encoder(broken, monkeypatch):
    if broken:
        monkeypatch.setattr(rs, "GENERATOR", rs.generator_polynomial(first_root=1))
    expect(check_encoder(), broken)


# ------------------------------------------------------------------
# Decoder up to two errors
# ------------------------------------------------------------------

def decode_and_compare(original, errors, problems):
    received = add_errors(original, errors)
    decoded = decode_flit(received)
    expected = sorted((rs.LAST_POSITION - symbol, value) for symbol, value in errors)
    label = "errors %s" % errors
    if not decoded.good or decoded.flit != original:
        problems.append(label + " not corrected")
        return
    if sorted(decoded.solution.corrections) != expected:
        problems.append(label + " corrections")
    if search_decode(decoded.solution.s) is None or sorted(search_decode(decoded.solution.s)) != expected:
        problems.append(label + " search")
    if decoded.residue != crc.residue(decoded.flit) or decoded.raw_residue != crc.residue(received):
        problems.append(label + " residue")
    if decoded.solution.kind != len(errors):
        problems.append(label + " class")


def check_decoder():
    problems = []
    rng = random.Random(4)

    decode_and_compare(random_flit(rng), [], problems)
    for symbol in range(128):
        decode_and_compare(random_flit(rng), random_errors(rng, [symbol]), problems)
    for first in CLASSES:
        for second in CLASSES:
            for _ in range(15):
                pair = rng.sample(list(first), 1) + rng.sample([s for s in second], 1)
                if pair[0] != pair[1]:
                    decode_and_compare(random_flit(rng), random_errors(rng, pair), problems)
    for _ in range(400):
        count = rng.randrange(3)
        decode_and_compare(random_flit(rng), random_errors(rng, rng.sample(range(128), count)), problems)
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_decoder(broken, monkeypatch):
    if broken:
        table = [None if z is None else z ^ 0x002 for z in gf10.QROOT]
        monkeypatch.setattr(gf10, "QROOT", table)
    expect(check_decoder(), broken)


# ------------------------------------------------------------------
# Decoder with three or more errors
# ------------------------------------------------------------------

def check_heavy_errors(decode):
    problems = []
    rng = random.Random(5)
    cases = []
    for count in (3, 4, 5, 8):
        for _ in range(150):
            cases.append(random_errors(rng, rng.sample(range(128), count)))
    for count in (3, 4):
        for _ in range(20):
            word = weight5_word(rng, rng.sample(range(128), 5))
            cases.append([(rs.position_symbol(p), v) for p, v in word[:count]])
    for errors in cases:
        original = random_flit(rng)
        received = add_errors(original, errors)
        decoded = decode(received)
        reference = search_decode(decoded.solution.s)
        if (reference is not None) != decoded.decodable:
            problems.append("errors %s: verdict differs from the search" % errors)
        if not decoded.decodable:
            continue
        if not flits.is_codeword(decoded.flit) or distance(decoded.flit, received) > 2:
            problems.append("errors %s: decoded to a non-codeword" % errors)
        elif decoded.flit == original or decoded.good:
            problems.append("errors %s: miscorrection passed the CRC" % errors)
    return problems


def accept_everything(received):
    decoded = decode_flit(received)
    decoded.solution.decodable = True
    return decoded


@pytest.mark.parametrize("broken", [False, True])
def test_heavy_errors(broken):
    expect(check_heavy_errors(accept_everything if broken else decode_flit), broken)


def check_outside_the_shortened_code(decode):
    problems = []
    rng = random.Random(6)
    for outside in (1, 2):
        for _ in range(20):
            positions = rng.sample(range(128), 5 - outside) + rng.sample(range(128, 1023), outside)
            errors = [(rs.position_symbol(p), v) for p, v in weight5_word(rng, positions) if p < 128]
            decoded = decode(add_errors(random_flit(rng), errors))
            if decoded.solution.kind != outside or decoded.decodable:
                problems.append("errors %s: class %d, decodable %d"
                                % (errors, decoded.solution.kind, decoded.decodable))
            if decoded.beats_out != decoded.beats_in or decoded.term or decoded.residue != decoded.raw_residue:
                problems.append("errors %s: uncorrectable word changed" % errors)
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_outside_the_shortened_code(broken):
    expect(check_outside_the_shortened_code(accept_everything if broken else decode_flit), broken)


# ------------------------------------------------------------------
# CRC
# ------------------------------------------------------------------

def library_crc(flit):
    # The library CRC is the reflected form of the same polynomial. Fed
    # the flit bytes low bit first, it sees bits 0 to 1207 in order.
    data = (flit & ((1 << crc.MESSAGE_BITS) - 1)).to_bytes(crc.MESSAGE_BITS // 8, "little")
    return crc.reverse_bits(binascii.crc32(data), 32)


def check_crc(flit_crc):
    problems = []
    if crc.crc32_bytes(b"123456789") != 0xFC891918:
        problems.append("check value")
    rng = random.Random(7)
    constant = crc.poly_mod(crc.MASK << crc.MESSAGE_BITS) ^ crc.MASK
    for _ in range(100):
        flit = rng.getrandbits(1280)
        if flit_crc(flit) != library_crc(flit):
            problems.append("CRC of a random flit")
        sealed = crc.insert_crc(flit, flit_crc(flit))
        if crc.residue(sealed) != 0:
            problems.append("residue of a sealed flit")
        message = crc.reverse_bits(sealed & ((1 << 1240) - 1), 1240)
        if crc.poly_mod(message) != constant:
            problems.append("M(x) mod G of a sealed flit")
        if (sealed >> 1208) & 1 != flit_crc(flit) >> 31:
            problems.append("CRC bit 31 is not in flit bit 1208")
    return problems


def crc_without_init(flit):
    return crc.crc32_bits(((flit >> b) & 1 for b in range(crc.MESSAGE_BITS)), register=0) ^ crc.MASK


@pytest.mark.parametrize("broken", [False, True])
def test_crc(broken, monkeypatch):
    flit_crc = crc_without_init if broken else crc.flit_crc
    if broken:
        monkeypatch.setattr(crc, "flit_crc", flit_crc)
    expect(check_crc(flit_crc), broken)


def check_crc_terms(symbol_term):
    problems = []
    rng = random.Random(8)
    for _ in range(300):
        original = random_flit(rng)
        errors = random_errors(rng, rng.sample(range(128), rng.randrange(1, 7)))
        received = add_errors(original, errors)
        expected = 0
        for symbol, value in errors:
            expected ^= symbol_term(symbol, value)
        if crc.residue(received) != expected:
            problems.append("errors %s" % errors)
    for i in range(crc.MESSAGE_SYMBOLS):
        if crc.TERM_TABLE[i] != crc.poly_mod(1 << (1230 - 10 * i)):
            problems.append("table entry %d" % i)
    return problems


def term_without_reversal(symbol, value):
    if symbol >= crc.MESSAGE_SYMBOLS:
        return 0
    return crc.poly_mod(crc.poly_mul(value, crc.TERM_TABLE[symbol]))


@pytest.mark.parametrize("broken", [False, True])
def test_crc_terms(broken):
    expect(check_crc_terms(term_without_reversal if broken else crc.symbol_term), broken)


# ------------------------------------------------------------------
# Link ends
# ------------------------------------------------------------------

class Host:

    def __init__(self, end):
        self.end = end
        self.data = deque()
        self.acks = deque()

    def step(self):
        end = self.end
        taken = end.ack_take()
        if taken:
            self.acks.append(link.acknowledgment_flit(*taken))
        if self.acks:
            if end.offer(link.TX_CONTROL, self.acks[0]) != link.REFUSED:
                self.acks.popleft()
        elif self.data and end.tx_open and end.tx_ready:
            flit = link.data_flit(end.tx_seq, self.data[0])
            if end.offer(link.TX_SEQUENCED, flit) == link.ACCEPTED:
                self.data.popleft()
        else:
            end.idle()

    def quiet(self):
        return not (self.data or self.acks or self.end.pending or self.end.pcs)


def run(hosts, channel=None, delay=4, timeouts=6, limit=2000):
    # Steps both ends, with codewords in flight for a few steps, until
    # they are quiet, then lets the coalescing delay end, which comes
    # long before any retry timeout, and then the retry timers expire
    # while work is left.
    count = [0, 0]
    wires = (deque([None] * delay), deque([None] * delay))
    attempt = 0
    while True:
        for _ in range(limit):
            for side in (0, 1):
                hosts[side].step()
                sent = hosts[side].end.pcs_take()
                if sent is None:
                    wires[side].append(None)
                else:
                    count[side] += 1
                    wires[side].append(channel(side, count[side], sent) if channel else (sent.flit, True))
                arriving = wires[side].popleft()
                if arriving and arriving[0] is not None:
                    hosts[1 - side].end.receive(*arriving)
            if all(h.quiet() for h in hosts) and not any(any(w) for w in wires):
                break
        if any(h.end.uncovered for h in hosts):
            for host in hosts:
                host.end.elapse(link.ACK_DELAY)
            continue
        if all(h.quiet() and not h.end.outstanding and not h.end.waiting for h in hosts):
            return
        if attempt == timeouts:
            return
        attempt += 1
        for host in hosts:
            host.end.elapse(host.end.retry_timeout)


def linked(end_class):
    hosts = [Host(end_class()), Host(end_class())]
    run(hosts)
    return hosts


def forwarded(end):
    return [flits.header(f).seq for f in end.forwarded]


def request_flit(seq, tag):
    return link.acknowledgment_flit(link.TL_INIT_REQUEST, seq, tag)


def answer_flit(seq, tag):
    return link.acknowledgment_flit(link.TL_INIT_ANSWER, seq, tag)


def initialized(end_class, expected=0):
    end = end_class()
    end.receive(answer_flit(expected, end.tag))
    end.ack_take()
    return end


def send(end, payloads):
    for payload in payloads:
        end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq, payload))
    drain(end)


def drain(end):
    order = []
    while end.pcs:
        sent = end.pcs_take()
        order.append((sent.source, sent.seq))
    return order


def acks_out(end):
    taken = []
    while end.pending:
        taken.append(tuple(end.ack_take()))
    return taken


def request_tags(end):
    return [r.tag for r in end.raised if r.kind == link.TL_INIT_REQUEST]


# ------------------------------------------------------------------
# Link checks
# ------------------------------------------------------------------

def check_lost_ack(end_class):
    problems = []
    a, b = linked(end_class)
    if a.end.waiting or b.end.waiting:
        return ["initialization did not finish"]
    a.data.extend([11, 12, 13])

    def drop_acks(side, count, sent):
        header = flits.header(sent.flit)
        if side == 1 and header.kind == flits.CONTROL and header.ack_kind == flits.ACK and count <= 4:
            return None, True
        return sent.flit, True

    run((a, b), drop_acks)
    if forwarded(b.end) != [0, 1, 2]:
        problems.append("forwarded %s" % forwarded(b.end))
    if a.end.outstanding:
        problems.append("%d entries left" % a.end.outstanding)
    if not any(s.source == "replay" for s in a.end.sent):
        problems.append("no replay")
    if (link.TL_ACK, 2, 0) not in b.end.raised[-3:]:
        problems.append("duplicate not answered with ACK 2")
    return problems


def check_gap(end_class):
    problems = []
    a, b = linked(end_class)
    a.data.extend(range(100, 106))

    def corrupt_second(side, count, sent):
        if side == 0 and sent.source == "new" and sent.seq == 1:
            return add_errors(sent.flit, [(5, 0x3FF), (40, 0x001), (90, 0x155)]), True
        return sent.flit, True

    run((a, b), corrupt_second)
    b.end.receive(link.data_flit(6), framing_ok=False)
    naks = [r.seq for r in b.end.raised if r.kind == link.TL_NAK]
    if naks != [1, 6]:
        problems.append("NAKs raised %s" % naks)
    if forwarded(b.end) != list(range(6)):
        problems.append("forwarded %s" % forwarded(b.end))
    if [flits.payload(f) for f in b.end.forwarded] != list(range(100, 106)):
        problems.append("payloads")
    if a.end.outstanding:
        problems.append("%d entries left" % a.end.outstanding)
    return problems


def check_initialization(end_class):
    problems = []
    a, b = Host(end_class()), Host(end_class())
    if a.end.offer(link.TX_SEQUENCED, link.data_flit(0)) != link.DISCARDED or a.end.next != 0:
        problems.append("sequenced codeword taken while waiting")

    def lose_first_answer(side, count, sent):
        if side == 1 and flits.header(sent.flit).kind == flits.INIT_ANSWER and count <= 2:
            return None, True
        return sent.flit, True

    run((a, b), lose_first_answer)
    if a.end.waiting or b.end.waiting:
        return problems + ["still waiting"]
    requests = [(r.seq, r.tag) for r in a.end.raised if r.kind == link.TL_INIT_REQUEST]
    if requests != [(0, 0), (0, 1)]:
        problems.append("requests raised by A %s" % requests)

    # reset of B alone while A has codewords outstanding
    a.data.extend([1, 2, 3])
    a.step()
    a.end.pcs_take()
    a.step()
    b.end.reset()
    run((a, b))
    if forwarded(b.end) != [0, 1, 2]:
        problems.append("forwarded after the reset %s" % forwarded(b.end))
    answers = [(r.seq, r.tag) for r in a.end.raised if r.kind == link.TL_INIT_ANSWER]
    if answers[-1:] != [(0, 1)]:
        problems.append("answers raised by A %s" % answers)
    return problems


def check_request_tag(end_class):
    problems = []
    header = flits.header(request_flit(5, 0xABC))
    if (header.kind, header.seq, header.ack_kind, header.ack_seq) != (flits.INIT_REQUEST, 5, flits.ACK_NONE, 0xABC):
        problems.append("request fields %s" % header)

    # answer returns the tag of its request
    far = initialized(end_class)
    send(far, [1, 2])
    far.receive(link.acknowledgment_flit(link.TL_ACK, 0))
    far.receive(request_flit(0, 0x5A5))
    answer = far.ack_take()
    if answer != (link.TL_INIT_ANSWER, 1, 0x5A5):
        problems.append("answer %s" % (answer,))
    header = flits.header(link.acknowledgment_flit(*answer))
    if (header.kind, header.seq, header.ack_seq) != (flits.INIT_ANSWER, 1, 0x5A5):
        problems.append("answer fields %s" % header)
    far.receive(link.data_flit(0))
    far.elapse(link.ACK_DELAY)
    if far.ack_take() != (link.TL_ACK, 0, 0):
        problems.append("ACK with a tag")

    # only the tag of the latest request ends the wait
    end = end_class()
    end.elapse(end.retry_timeout)
    latest = acks_out(end)
    if latest != [(link.TL_INIT_REQUEST, 0, 1)]:
        problems.append("pending after a repeat %s" % latest)
    for tag in (0, 0x5A5):
        end.receive(answer_flit(9, tag))
    if not end.waiting or end.tx_open:
        problems.append("answer with another tag ended the wait")
    end.receive(answer_flit(9, 1))
    if end.waiting or end.expected != 9:
        problems.append("answer with the latest tag ignored")
    return problems


def check_repeated_request(end_class):
    problems = []
    end = end_class()
    end.ack_take()
    timeout = end.retry_timeout

    end.elapse(timeout - 1)
    if request_tags(end) != [0]:
        problems.append("request repeated before the timeout")
    end.elapse(1)
    end.elapse(timeout - 1)
    if request_tags(end) != [0, 1]:
        problems.append("timer not restarted by the repeat %s" % request_tags(end))
    end.elapse(1 + 3 * timeout)
    if request_tags(end) != list(range(6)):
        problems.append("request tags %s" % request_tags(end))
    if any(r.seq for r in end.raised if r.kind == link.TL_INIT_REQUEST):
        problems.append("request number other than next")

    # answers to earlier requests
    for tag in range(5):
        end.receive(answer_flit(3, tag))
    if not end.waiting:
        problems.append("answer to an earlier request ended the wait")
    end.receive(answer_flit(3, 5))
    if end.waiting or end.expected != 3 or not end.tx_open:
        problems.append("answer to the latest request ignored")
    end.elapse(10 * timeout)
    if len(request_tags(end)) != 6:
        problems.append("request repeated after the wait")
    return problems


def check_answer_meets_repeat(end_class):
    problems = []
    timeout = link.RESET_RETRY_TIMEOUT

    # verdict in the cycle before the repeat
    end = end_class()
    end.ack_take()
    end.elapse(timeout - 1)
    end.receive(answer_flit(6, 0))
    end.elapse(1 + 3 * timeout)
    if end.waiting or end.expected != 6 or not end.tx_open:
        problems.append("answer before the repeat did not end the wait")
    if request_tags(end) != [0] or end.pending:
        problems.append("request repeated after the wait ended %s" % request_tags(end))

    # verdict in the repeat cycle
    end = end_class()
    end.ack_take()
    end.elapse(timeout)
    end.receive(answer_flit(6, 0))
    if not end.waiting or end.tx_open:
        problems.append("answer in the repeat cycle ended the wait")
    if acks_out(end) != [(link.TL_INIT_REQUEST, 0, 1)]:
        problems.append("repeated request not raised with the next tag")

    # verdict after the repeat cycle, then the answer to the repeat
    end.elapse(1)
    end.receive(answer_flit(6, 0))
    if not end.waiting:
        problems.append("answer after the repeat cycle ended the wait")
    end.receive(answer_flit(7, 1))
    if end.waiting or end.expected != 7:
        problems.append("answer to the repeated request ignored")
    end.elapse(3 * timeout)
    if request_tags(end) != [0, 1] or end.pending:
        problems.append("request after tl_tx_open rose %s" % request_tags(end))
    return problems


def check_stale_answer(end_class):
    problems = []

    # tag counter through resets
    end = end_class()
    end.elapse(end.retry_timeout)
    end.reset()
    end.reset()
    end.reset(aon=True)
    if request_tags(end) != [0, 1, 2, 3, 0]:
        problems.append("request tags %s" % request_tags(end))

    # answer to a request of the previous life, in flight across a reset
    a, b = Host(end_class()), Host(end_class())
    b.end.receive(link.acknowledgment_flit(*a.end.ack_take()))
    stale = link.acknowledgment_flit(*b.end.ack_take())
    a.end.reset()
    a.end.receive(stale)
    if not a.end.waiting or a.end.tx_open:
        problems.append("answer from before the reset ended the wait")

    a.data.extend([1, 2, 3])
    b.data.extend([4, 5])
    run((a, b))
    if a.end.waiting or b.end.waiting:
        return problems + ["still waiting"]
    if forwarded(b.end) != [0, 1, 2] or forwarded(a.end) != [0, 1]:
        problems.append("forwarded %s and %s" % (forwarded(b.end), forwarded(a.end)))
    return problems


def check_request_while_waiting(end_class):
    problems = []
    end = end_class()
    end.ack_take()
    end.elapse(end.retry_timeout - 1)

    end.receive(request_flit(7, 0x123))
    if end.expected != 0:
        problems.append("expected loaded while waiting")
    if not end.waiting or end.tx_open:
        problems.append("request ended the wait")
    taken = acks_out(end)
    if taken != [(link.TL_INIT_ANSWER, 0, 0x123)]:
        problems.append("raised %s" % taken)

    end.elapse(1)
    if acks_out(end) != [(link.TL_INIT_REQUEST, 0, 1)]:
        problems.append("request restarted the retry timer")
    end.receive(answer_flit(9, 1))
    if end.waiting or end.expected != 9:
        problems.append("wait not ended by the answer")
    return problems


def check_request_while_linked(end_class):
    problems = []
    end = initialized(end_class)
    send(end, [1, 2, 3])
    end.receive(link.acknowledgment_flit(link.TL_ACK, 1))

    # ACK 0 and NAK 1 pending
    end.receive(link.data_flit(0))
    end.elapse(link.ACK_DELAY)
    end.receive(link.data_flit(3))
    end.receive(request_flit(40, 0x077))
    taken = acks_out(end)
    if taken != [(link.TL_INIT_ANSWER, 2, 0x077)]:
        problems.append("raised %s" % taken)

    end.receive(link.data_flit(41))
    end.receive(link.data_flit(40))
    end.elapse(link.ACK_DELAY)
    taken = acks_out(end)
    if taken != [(link.TL_NAK, 40, 0), (link.TL_ACK, 40, 0)]:
        problems.append("after the request %s" % taken)
    if forwarded(end) != [0, 40] or end.oldest != 2:
        problems.append("forwarded %s, oldest %d" % (forwarded(end), end.oldest))
    return problems


def check_ack_priority(end_class):
    problems = []
    end = end_class()
    end.receive(request_flit(0, 9))
    taken = acks_out(end)
    if taken != [(link.TL_INIT_ANSWER, 0, 9), (link.TL_INIT_REQUEST, 0, 0)]:
        problems.append("while waiting %s" % taken)

    end.receive(answer_flit(0, 0))
    for seq in (0, 1):
        end.receive(link.data_flit(seq))
    end.receive(link.data_flit(5))
    end.receive(request_flit(2, 3))
    end.receive(link.data_flit(2))
    end.elapse(link.ACK_DELAY)
    end.receive(link.data_flit(4))
    taken = acks_out(end)
    if taken != [(link.TL_INIT_ANSWER, 0, 3), (link.TL_NAK, 3, 0), (link.TL_ACK, 2, 0)]:
        problems.append("taken %s" % taken)
    return problems


def check_half_window(end_class):
    problems = []
    end = initialized(end_class, 100)
    steps = [
        (100 + 2048, (link.TL_NAK, 100, 0)),
        (100 + 2047, None),
        (100,        (link.TL_ACK, 100, 0)),
        (101 - 2047, (link.TL_ACK, 100, 0)),
        (101 + 2048, (link.TL_NAK, 101, 0)),
    ]
    for seq, raised in steps:
        end.receive(link.data_flit(seq % link.SEQUENCE_MODULUS))
        end.elapse(link.ACK_DELAY)
        taken = end.ack_take()
        if (taken and tuple(taken)) != raised:
            problems.append("number %d: %s" % (seq % link.SEQUENCE_MODULUS, taken))
    if forwarded(end) != [100]:
        problems.append("forwarded %s" % forwarded(end))
    return problems


def check_replay(end_class):
    problems = []
    end = initialized(end_class, 7)
    send(end, range(3))

    end.elapse(end.retry_timeout - 1)
    if end.replaying:
        problems.append("replay before the timeout")
    end.elapse(1)
    if [s.seq for s in end.pcs] != [0, 1, 2] or end.tx_ready:
        problems.append("timer replay %s" % [s.seq for s in end.pcs])
    if end.offer(link.TX_CONTROL, link.acknowledgment_flit(link.TL_ACK, 7)) != link.REFUSED:
        problems.append("beat taken during a replay")

    # acknowledgments during the replay
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    end.receive(link.acknowledgment_flit(link.TL_ACK, 0))
    if len(end.pcs) != 3 or end.oldest != 1:
        problems.append("acknowledgments changed the replay")
    drain(end)

    # a NAK before the transaction layer has moved a codeword
    end.receive(link.acknowledgment_flit(link.TL_NAK, 1))
    if end.pcs or not end.tx_ready:
        problems.append("replay started right after the last one")
    end.offer(link.TX_CONTROL, link.acknowledgment_flit(link.TL_ACK, 8))
    order = drain(end)
    if order != [("control", None), ("replay", 1), ("replay", 2)]:
        problems.append("order after the hold %s" % order)

    # window limit
    end.offer(link.TX_CONFIG, link.config_beat(window_limit=3))
    if not end.tx_open:
        problems.append("window closed at 2 of 3")
    end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq, 3))
    if end.tx_open or end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq, 4)) != link.DISCARDED:
        problems.append("window open at 3 of 3")
    if end.next != 4 or end.window_limit != 3 or end.retry_timeout != 2048:
        problems.append("configuration")
    end.receive(link.acknowledgment_flit(link.TL_ACK, 9))
    if end.oldest != 1:
        problems.append("stale ACK retired entries")
    end.receive(link.acknowledgment_flit(link.TL_ACK, 3))
    if end.outstanding or end.timer:
        problems.append("ACK 3 left %d entries" % end.outstanding)
    return problems


def check_retry_timer(end_class):
    problems = []
    end = initialized(end_class)
    timeout = end.retry_timeout
    send(end, range(3))

    # restart when an ACK retires an entry
    end.elapse(timeout - 10)
    end.receive(link.acknowledgment_flit(link.TL_ACK, 0))
    end.elapse(timeout - 1)
    if end.pcs:
        problems.append("replay %d cycles after the ACK" % (timeout - 1))
    end.elapse(1)
    end.elapse(5 * timeout)
    order = drain(end)
    if order != [("replay", 1), ("replay", 2)]:
        problems.append("timer replay %s" % order)

    # restart when the replay ends, and a timeout held by the hold
    end.elapse(timeout - 1)
    if end.replay_request:
        problems.append("timer not restarted by the end of the replay")
    end.elapse(1)
    if end.pcs or not end.replay_request:
        problems.append("timeout in the hold not held")
    end.idle()
    if drain(end) != [("replay", 1), ("replay", 2)]:
        problems.append("held timeout not replayed")

    # a stale ACK leaves the timer running
    end.idle()
    end.elapse(timeout - 1)
    end.receive(link.acknowledgment_flit(link.TL_ACK, 0))
    end.elapse(1)
    if drain(end) != [("replay", 1), ("replay", 2)]:
        problems.append("stale ACK restarted the timer")

    # a lowered timeout ends the count at once
    end.idle()
    end.elapse(100)
    end.offer(link.TX_CONFIG, link.config_beat(retry_timeout=50))
    if drain(end) != [("replay", 1), ("replay", 2)]:
        problems.append("no replay after the timeout was lowered")
    return problems


def check_hold(end_class):
    problems = []
    end = initialized(end_class)
    timeout = end.retry_timeout
    end.offer(link.TX_CONFIG, link.config_beat(window_limit=3))
    send(end, range(3))
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    drain(end)

    # NAK held, ended by a discarded codeword
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    if end.pcs or not end.tx_ready:
        problems.append("NAK in the hold not held")
    if end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq)) != link.DISCARDED:
        problems.append("codeword stored beyond the window limit")
    if drain(end) != [("replay", 0), ("replay", 1), ("replay", 2)]:
        problems.append("hold not ended by a discarded codeword")

    # timeout held, ended by a configuration packet, replay from the new oldest
    end.elapse(timeout)
    end.receive(link.acknowledgment_flit(link.TL_ACK, 0))
    if end.pcs:
        problems.append("timeout in the hold not held")
    end.offer(link.TX_CONFIG, link.config_beat())
    if drain(end) != [("replay", 1), ("replay", 2)]:
        problems.append("hold not ended by a configuration packet")

    # NAK held, ended by a transfer of the reserved kind
    end.receive(link.acknowledgment_flit(link.TL_NAK, 2))
    if end.offer(link.TX_RESERVED, 0) != link.DISCARDED:
        problems.append("reserved kind not discarded")
    if drain(end) != [("replay", 2)]:
        problems.append("hold not ended by a reserved transfer")

    # held replay dropped once every entry is retired
    end.receive(link.acknowledgment_flit(link.TL_NAK, 2))
    end.receive(link.acknowledgment_flit(link.TL_ACK, 2))
    end.idle()
    if end.pcs or end.replaying or end.replay_request or end.outstanding:
        problems.append("held replay not dropped")
    return problems


def check_dropped_replay(end_class):
    problems = []
    end = initialized(end_class)
    timeout = end.retry_timeout
    send(end, range(2))
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    drain(end)

    # NAK held, both entries retired, a codeword stored as the hold ends
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    end.receive(link.acknowledgment_flit(link.TL_ACK, 1))
    end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq))
    order = drain(end)
    if order != [("new", 2)]:
        problems.append("dropped NAK replay, sent %s" % order)

    # timeout held, its entry retired, the next codeword on its own timer
    end.receive(link.acknowledgment_flit(link.TL_NAK, 2))
    drain(end)
    end.elapse(timeout)
    end.receive(link.acknowledgment_flit(link.TL_ACK, 2))
    end.offer(link.TX_SEQUENCED, link.data_flit(end.tx_seq))
    order = drain(end)
    if order != [("new", 3)]:
        problems.append("dropped timeout replay, sent %s" % order)
    end.elapse(timeout - 1)
    if end.pcs:
        problems.append("replay before the timeout of the new codeword")
    end.elapse(1)
    order = drain(end)
    if order != [("replay", 3)]:
        problems.append("timeout of the new codeword, sent %s" % order)
    return problems


def check_retired_during_replay(end_class):
    problems = []
    end = initialized(end_class)
    send(end, range(4))
    end.receive(link.acknowledgment_flit(link.TL_NAK, 0))
    end.pcs_take()
    end.receive(link.acknowledgment_flit(link.TL_ACK, 2))
    end.receive(link.acknowledgment_flit(link.TL_NAK, 3))
    drain(end)
    resent = [s.seq for s in end.sent if s.source == "replay"]
    if resent != [0, 1, 2, 3]:
        problems.append("resent %s" % resent)
    if end.oldest != 3 or end.replay_request:
        problems.append("oldest %d, second replay %s" % (end.oldest, end.replay_request))
    return problems


def check_redelivery(end_class):
    problems = []
    a, b = linked(end_class)
    a.end.offer(link.TX_CONFIG, link.config_beat(window_limit=3))
    a.data.extend([10, 11, 12])

    def lose_acks(side, count, sent):
        if side == 1 and flits.header(sent.flit).kind == flits.CONTROL:
            return None, True
        return sent.flit, True

    run((a, b), lose_acks, timeouts=0)
    if forwarded(b.end) != [0, 1, 2] or a.end.outstanding != 3:
        return ["before the reset: forwarded %s, %d outstanding" % (forwarded(b.end), a.end.outstanding)]

    # reset of the receiving end with every ACK lost
    b.end.reset()
    a.data.extend([13, 14])
    run((a, b))
    if forwarded(b.end) != [0, 1, 2, 0, 1, 2, 3, 4]:
        problems.append("forwarded %s" % forwarded(b.end))
    if [flits.payload(f) for f in b.end.forwarded] != [10, 11, 12, 10, 11, 12, 13, 14]:
        problems.append("payloads")
    again = len(b.end.forwarded) - len(set(b.end.forwarded))
    if again > a.end.window_limit:
        problems.append("%d flits delivered twice" % again)
    if a.end.outstanding or b.end.waiting:
        problems.append("link not settled")
    return problems


# ------------------------------------------------------------------
# Acknowledgment coalescing
# ------------------------------------------------------------------

def acks_raised(end):
    return [r.seq for r in end.raised if r.kind == link.TL_ACK]


def receive_in_order(end, count):
    for _ in range(count):
        end.receive(link.data_flit(end.expected))


def check_ack_count(end_class):
    problems = []
    end = initialized(end_class, 4090)
    receive_in_order(end, link.ACK_COUNT - 1)
    if acks_raised(end) or end.pending:
        problems.append("ACK before %d flits: %s" % (link.ACK_COUNT, acks_raised(end)))
    receive_in_order(end, 1)
    if acks_raised(end) != [(4090 + link.ACK_COUNT - 1) % link.SEQUENCE_MODULUS] or end.uncovered:
        problems.append("ACK at %d flits: %s" % (link.ACK_COUNT, acks_raised(end)))

    # the count starts again, and the delay has not passed in between
    receive_in_order(end, 2 * link.ACK_COUNT)
    if acks_raised(end)[1:] != [(4090 + k * link.ACK_COUNT - 1) % link.SEQUENCE_MODULUS for k in (2, 3)]:
        problems.append("ACKs raised %s" % acks_raised(end))
    if end.ack_take() != (link.TL_ACK, (4090 + 3 * link.ACK_COUNT - 1) % link.SEQUENCE_MODULUS, 0):
        problems.append("pending ACK is not the newest")
    if len(end.forwarded) != 3 * link.ACK_COUNT:
        problems.append("forwarded %d" % len(end.forwarded))
    return problems


def check_ack_delay(end_class):
    problems = []
    end = initialized(end_class)

    # the delay counts from the verdict of the oldest uncovered flit
    receive_in_order(end, 1)
    end.elapse(30)
    receive_in_order(end, 1)
    end.elapse(link.ACK_DELAY - 31)
    if acks_raised(end):
        problems.append("ACK before the delay %s" % acks_raised(end))
    end.elapse(1)
    if acks_raised(end) != [1] or end.uncovered:
        problems.append("ACK after the delay %s" % acks_raised(end))
    end.elapse(10 * link.ACK_DELAY)
    if acks_raised(end) != [1]:
        problems.append("ACK without uncovered flits %s" % acks_raised(end))

    # an in-order verdict in the cycle in which the delay ends: one ACK
    # with its number, and nothing left uncovered
    receive_in_order(end, 1)
    end.elapse(link.ACK_DELAY)
    receive_in_order(end, 1)
    if acks_raised(end) != [1, 3] or end.uncovered:
        problems.append("delay ending with a verdict %s" % acks_raised(end))

    # a NAK leaves the uncovered flits, and the later ACK is behind it
    receive_in_order(end, 1)
    end.receive(link.data_flit(9))
    end.elapse(link.ACK_DELAY)
    if acks_out(end) != [(link.TL_NAK, 5, 0), (link.TL_ACK, 4, 0)]:
        problems.append("NAK changed the uncovered flits")
    return problems


def check_duplicate_clears(end_class):
    problems = []
    end = initialized(end_class)
    receive_in_order(end, 5)
    end.elapse(20)
    end.receive(link.data_flit(2))
    if acks_out(end) != [(link.TL_ACK, 4, 0)] or end.uncovered:
        problems.append("duplicate: %s, %d uncovered" % (acks_raised(end), end.uncovered))
    end.elapse(link.ACK_DELAY)
    if acks_raised(end) != [4]:
        problems.append("ACK after the duplicate %s" % acks_raised(end))

    # a duplicate in the cycle in which the delay ends raises one ACK
    receive_in_order(end, 1)
    end.elapse(link.ACK_DELAY)
    end.receive(link.data_flit(0))
    if acks_raised(end) != [4, 5] or end.uncovered:
        problems.append("duplicate as the delay ends %s" % acks_raised(end))
    return problems


def check_request_clears(end_class):
    problems = []
    end = initialized(end_class)
    receive_in_order(end, 3)
    end.receive(request_flit(100, 7))
    end.elapse(link.ACK_DELAY)
    if acks_raised(end) or end.uncovered:
        problems.append("ACK after the request %s" % acks_raised(end))
    if acks_out(end) != [(link.TL_INIT_ANSWER, 0, 7)]:
        problems.append("request not answered")

    # a request in the cycle in which the delay ends: no ACK
    receive_in_order(end, 2)
    end.elapse(link.ACK_DELAY)
    end.receive(request_flit(200, 8))
    if acks_raised(end) or end.pending.get(link.TL_ACK) or end.uncovered:
        problems.append("ACK with the request %s" % acks_raised(end))

    # the count starts from 0 in the new numbering
    receive_in_order(end, link.ACK_COUNT - 1)
    if acks_raised(end):
        problems.append("count kept across the request %s" % acks_raised(end))
    receive_in_order(end, 1)
    if acks_raised(end) != [200 + link.ACK_COUNT - 1]:
        problems.append("ACK after the request %s" % acks_raised(end))
    return problems


def check_no_ack_while_waiting(end_class):
    problems = []
    end = end_class()
    end.ack_take()
    for seq in range(2 * link.ACK_COUNT):
        end.receive(link.data_flit(seq))
    end.elapse(link.ACK_DELAY)
    if acks_raised(end) or end.uncovered or end.forwarded:
        problems.append("while waiting: ACKs %s, %d uncovered" % (acks_raised(end), end.uncovered))

    # the answer starts the count from 0
    end.receive(answer_flit(0, end.tag))
    receive_in_order(end, link.ACK_COUNT - 1)
    if acks_raised(end):
        problems.append("after the answer %s" % acks_raised(end))
    end.elapse(link.ACK_DELAY)
    if acks_raised(end) != [link.ACK_COUNT - 2]:
        problems.append("delay after the answer %s" % acks_raised(end))

    # a reset drops the uncovered flits
    end.elapse(1)
    receive_in_order(end, 3)
    end.reset()
    end.elapse(link.ACK_DELAY)
    if acks_raised(end) != [link.ACK_COUNT - 2] or end.uncovered:
        problems.append("ACK after the reset %s" % acks_raised(end))
    return problems


# ------------------------------------------------------------------
# Broken link ends
# ------------------------------------------------------------------

class SilentOnDuplicates(link.LinkEnd):
    def _on_sequenced(self, seq, corrected, raised):
        if link.behind(seq, self.expected):
            return link.Verdict("drop", "duplicate", corrected, raised)
        return super()._on_sequenced(seq, corrected, raised)


class NakOnEveryGap(link.LinkEnd):
    def _nak(self, raised):
        self.nak_sent = False
        super()._nak(raised)


class NoAnswer(link.LinkEnd):
    def _raise(self, kind, seq, tag=0):
        if kind == link.TL_INIT_ANSWER:
            return link.Acknowledgment(kind, seq, tag)
        return super()._raise(kind, seq, tag)


class AnyTagEndsWait(link.LinkEnd):
    def _on_answer(self, header, corrected, raised):
        header.ack_seq = self.tag
        return super()._on_answer(header, corrected, raised)


class TagKeptOnRepeat(link.LinkEnd):
    def _repeat_request(self):
        self.tag = (self.tag - 1) % link.TAG_MODULUS
        super()._repeat_request()


class AnswerAtRepeatEndsWait(link.LinkEnd):
    # In the repeat cycle the tag register still holds the superseded tag
    def reset(self, aon=False):
        self.superseded = None
        super().reset(aon)

    def elapse(self, cycles):
        if cycles:
            self.superseded = None
        super().elapse(cycles)

    def _repeat_request(self):
        self.superseded = self.tag
        super()._repeat_request()

    def _on_answer(self, header, corrected, raised):
        if header.ack_seq == self.superseded:
            header.ack_seq = self.tag
        return super()._on_answer(header, corrected, raised)


class TagClearedByReset(link.LinkEnd):
    def reset(self, aon=False):
        super().reset(aon=True)


class RequestLoadsWhileWaiting(link.LinkEnd):
    def _on_request(self, header, corrected, raised):
        self.expected = header.seq
        return super()._on_request(header, corrected, raised)


class RequestKeepsAcks(link.LinkEnd):
    def _on_request(self, header, corrected, raised):
        kept = {k: v for k, v in self.pending.items() if k in (link.TL_ACK, link.TL_NAK)}
        verdict = super()._on_request(header, corrected, raised)
        self.pending.update(kept)
        return verdict


class FlatPriority(link.LinkEnd):
    def ack_take(self):
        for kind in sorted(self.pending):
            return self.pending.pop(kind)
        return None


class HalfIsBehind(link.LinkEnd):
    def _on_sequenced(self, seq, corrected, raised):
        if (self.expected - seq) % link.SEQUENCE_MODULUS == 2048:
            raised.append(self._raise(link.TL_ACK, self.expected - 1))
            return link.Verdict("drop", "duplicate", corrected, raised)
        return super()._on_sequenced(seq, corrected, raised)


class NoHold(link.LinkEnd):
    def pcs_take(self):
        sent = super().pcs_take()
        self.replay_hold = False
        return sent


class AckKeepsTimer(link.LinkEnd):
    def acknowledge(self, seq):
        timer = self.timer
        retired = super().acknowledge(seq)
        self.timer = timer
        return retired


class HoldWaitsForSentTransfer(link.LinkEnd):
    def offer(self, kind, transfer):
        if self.replaying:
            return link.REFUSED
        result = self._take(kind, transfer)
        if result == link.ACCEPTED:
            self._transfer_done()
        return result


class RequestJudgedAtStart(link.LinkEnd):
    def _drop_retired_request(self):
        pass


class ReplaySkipsRetired(link.LinkEnd):
    def pcs_take(self):
        while (self.replay_left > 1 and self.pcs[0].source == "replay"
               and link.behind(self.pcs[0].seq, self.oldest)):
            self.pcs.popleft()
            self.replay_left -= 1
        return super().pcs_take()


class AckEveryFlit(link.LinkEnd):
    def _on_sequenced(self, seq, corrected, raised):
        verdict = super()._on_sequenced(seq, corrected, raised)
        if verdict.reason == "in order" and self.uncovered:
            raised.append(self._raise(link.TL_ACK, seq))
            self._cover()
        return verdict


class DelayFromNewest(link.LinkEnd):
    def _on_sequenced(self, seq, corrected, raised):
        verdict = super()._on_sequenced(seq, corrected, raised)
        if verdict.reason == "in order":
            self.ack_age = 0
        return verdict


class DuplicateKeepsUncovered(link.LinkEnd):
    def _on_sequenced(self, seq, corrected, raised):
        kept = (self.uncovered, self.ack_age)
        verdict = super()._on_sequenced(seq, corrected, raised)
        if verdict.reason == "duplicate":
            self.uncovered, self.ack_age = kept
        return verdict


class RequestKeepsUncovered(link.LinkEnd):
    def _on_request(self, header, corrected, raised):
        kept = (self.uncovered, self.ack_age)
        verdict = super()._on_request(header, corrected, raised)
        self.uncovered, self.ack_age = kept
        return verdict


class CountsWhileWaiting(link.LinkEnd):
    def _verdict(self, received, framing_ok):
        if self.waiting and flits.header(received).kind == flits.SEQUENCED:
            if not self.uncovered:
                self.ack_age = 0
            self.uncovered += 1
        return super()._verdict(received, framing_ok)


class AnswersWithNext(link.LinkEnd):
    def _raise(self, kind, seq, tag=0):
        if kind == link.TL_INIT_ANSWER:
            seq = self.next
        return super()._raise(kind, seq, tag)


LINK_CASES = [
    (check_lost_ack,              SilentOnDuplicates),
    (check_gap,                   NakOnEveryGap),
    (check_initialization,        NoAnswer),
    (check_request_tag,           AnyTagEndsWait),
    (check_repeated_request,      TagKeptOnRepeat),
    (check_answer_meets_repeat,   AnswerAtRepeatEndsWait),
    (check_stale_answer,          TagClearedByReset),
    (check_request_while_waiting, RequestLoadsWhileWaiting),
    (check_request_while_linked,  RequestKeepsAcks),
    (check_ack_priority,          FlatPriority),
    (check_half_window,           HalfIsBehind),
    (check_replay,                NoHold),
    (check_retry_timer,           AckKeepsTimer),
    (check_hold,                  HoldWaitsForSentTransfer),
    (check_dropped_replay,        RequestJudgedAtStart),
    (check_retired_during_replay, ReplaySkipsRetired),
    (check_redelivery,            AnswersWithNext),
    (check_ack_count,             AckEveryFlit),
    (check_ack_delay,             DelayFromNewest),
    (check_duplicate_clears,      DuplicateKeepsUncovered),
    (check_request_clears,        RequestKeepsUncovered),
    (check_no_ack_while_waiting,  CountsWhileWaiting),
]


@pytest.mark.parametrize("broken", [False, True])
@pytest.mark.parametrize("check, broken_class", LINK_CASES, ids=[c.__name__ for c, _ in LINK_CASES])
def test_link(check, broken_class, broken):
    expect(check(broken_class if broken else link.LinkEnd), broken)


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------

def check_vectors(generated, committed_dir):
    problems = []
    for path in generated:
        committed = Path(committed_dir) / path.name
        if not committed.exists():
            problems.append("%s is missing" % committed)
        elif committed.read_text() != path.read_text():
            problems.append("%s differs from the generator" % committed)
    return problems


@pytest.mark.parametrize("broken", [False, True])
def test_vectors(broken, tmp_path):
    generated = load_generator().generate(tmp_path / "new")
    committed = ROOT / "tests/cases"
    if broken:
        committed = tmp_path / "old"
        committed.mkdir()
        for path in generated:
            text = path.read_text()
            if path.name == "dec_fields.hex":
                text = text[:-2] + ("1" if text[-2] == "0" else "0") + "\n"
            (committed / path.name).write_text(text)
    expect(check_vectors(generated, committed), broken)
    total = sum(path.stat().st_size for path in generated)
    assert total < 2_000_000

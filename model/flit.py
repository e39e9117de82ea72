# ------------------------------------------------------------------
# flit.py    flit fields, symbols, beats and encoding
# ------------------------------------------------------------------

from dataclasses import dataclass

from . import crc
from . import rs

BEAT_BITS = 640
BEAT_MASK = (1 << BEAT_BITS) - 1
SYMBOL_MASK = 0x3FF

# flit kinds
SEQUENCED = 0
CONTROL = 1
INIT_REQUEST = 2
INIT_ANSWER = 3

# acknowledgment kinds
ACK_NONE = 0
ACK = 1
NAK = 2

SEQUENCE_MASK = 0xFFF
PAYLOAD_LOW = 30
PAYLOAD_BITS = 1178
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1


# ------------------------------------------------------------------
# Symbols and beats
# ------------------------------------------------------------------

def to_symbols(flit):
    return [(flit >> (10 * i)) & SYMBOL_MASK for i in range(rs.SYMBOLS)]


def from_symbols(symbols):
    flit = 0
    for i, symbol in enumerate(symbols):
        flit |= symbol << (10 * i)
    return flit


def to_beats(flit):
    return flit & BEAT_MASK, flit >> BEAT_BITS


def from_beats(beat0, beat1):
    return (beat1 << BEAT_BITS) | beat0


# ------------------------------------------------------------------
# Header
# ------------------------------------------------------------------

@dataclass
class Header:
    kind: int
    seq: int
    ack_kind: int
    ack_seq: int
    reserved: int


def header(flit):
    return Header(kind=flit & 0x3,
                  seq=(flit >> 2) & SEQUENCE_MASK,
                  ack_kind=(flit >> 14) & 0x3,
                  ack_seq=(flit >> 16) & SEQUENCE_MASK,
                  reserved=(flit >> 28) & 0x3)


def payload(flit):
    return (flit >> PAYLOAD_LOW) & PAYLOAD_MASK


# ------------------------------------------------------------------
# Encoding
# ------------------------------------------------------------------

def encode(message_bits):
    # bits 1240 and up are replaced by the parity
    symbols = to_symbols(message_bits)[:rs.MESSAGE_SYMBOLS]
    return from_symbols(rs.encode(symbols))


def seal(flit):
    return encode(crc.insert_crc(flit, crc.flit_crc(flit)))


def make_flit(kind, seq=0, ack_kind=ACK_NONE, ack_seq=0, payload=0):
    bits = (kind & 0x3) \
        | ((seq & SEQUENCE_MASK) << 2) \
        | ((ack_kind & 0x3) << 14) \
        | ((ack_seq & SEQUENCE_MASK) << 16) \
        | ((payload & PAYLOAD_MASK) << PAYLOAD_LOW)
    return seal(bits)


def is_codeword(flit):
    return not any(rs.syndromes(to_symbols(flit)))

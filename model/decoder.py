# ------------------------------------------------------------------
# decoder.py    receive pipeline values, stage by stage
# ------------------------------------------------------------------

from dataclasses import dataclass

from . import crc
from . import flit as flits
from . import rs


@dataclass
class Decoded:
    beats_in: tuple
    raw_residue: int
    solution: rs.Solution
    term: int
    beats_out: tuple
    residue: int

    @property
    def decodable(self):
        return self.solution.decodable

    @property
    def good(self):
        return self.solution.decodable and self.residue == 0

    @property
    def flit(self):
        return flits.from_beats(*self.beats_out)

    @property
    def header(self):
        return self.flit & ((1 << 30) - 1)

    def stages(self):
        solution = self.solution
        return {
            "raw_residue": self.raw_residue,
            "s0": solution.s[0],
            "s1": solution.s[1],
            "s2": solution.s[2],
            "s3": solution.s[3],
            "d": solution.d,
            "n1": solution.n1,
            "n2": solution.n2,
            "sigma1": solution.sigma1,
            "c": solution.c,
            "root": int(solution.root),
            "z0": solution.z0,
            "x1": solution.x1,
            "x2": solution.x2,
            "y1": solution.y1,
            "y2": solution.y2,
            "single_locator": solution.single_locator,
            "kind": solution.kind,
            "decodable": int(solution.decodable),
            "position1": solution.positions[0],
            "position2": solution.positions[1],
            "value1": solution.values[0],
            "value2": solution.values[1],
            "term": self.term,
            "residue": self.residue,
        }


def decode_beats(beat0, beat1):
    received = flits.from_beats(beat0, beat1)
    raw_residue = crc.residue(received)

    corrected, solution = rs.decode(flits.to_symbols(received))

    # An uncorrectable word has no corrections, so it keeps its
    # received beats and its raw residue.
    term = 0
    for position, value in solution.corrections:
        term ^= crc.symbol_term(rs.position_symbol(position), value)

    beats_out = flits.to_beats(flits.from_symbols(corrected))
    return Decoded((beat0, beat1), raw_residue, solution, term, beats_out, raw_residue ^ term)


def decode_flit(flit):
    return decode_beats(*flits.to_beats(flit))

"""Symbol layouts of the two standards.

The DRM+ layout is synthetic: only its carrier count, frame length and pilot
grid are shaped after the standard, and its reference carriers and phases come
from a fixed seed. The ISDB-Tsb layout is the standard's own carrier map for
one segment in mode 3 with synchronous modulation, from ARIB STD-B31
"Transmission system for digital terrestrial television broadcasting",
Section 3 (frame structure for synchronous modulation, arrangement of the AC
and TMCC carriers, pilot signals, TMCC synchronizing signal), which ARIB
STD-B29 "Transmission system for digital terrestrial sound broadcasting"
uses for its one-segment format.

The TMCC and AC carrier numbers and the PRBS initial state below could not be
checked against the standard's text here. They are typed in as we know them,
and the tests depend only on the map being the same in model and bench.
"""

from dataclasses import dataclass, field

import numpy as np

GUARD = 32
DRM = 0
ISDB = 1

# ISDB-Tsb mode 3, one segment
ISDB_CARRIERS = 433
ISDB_CONTINUAL = [432]
ISDB_TMCC = [70, 133, 233, 410]
ISDB_AC = [10, 28, 161, 191, 277, 316, 335, 425]
ISDB_PRBS_INITIAL = 0x7FF
SYNC_WORDS = [0x35EE, 0xCA11]

# A pilot-list entry with no partner and shift -16 is a TMCC carrier
TMCC_SHIFT = -16


def prbs_bits(count, initial=ISDB_PRBS_INITIAL):
    """Bits of the generator x^11 + x^9 + 1, one per carrier from carrier 0."""
    register = [(initial >> i) & 1 for i in range(11)]
    bits = []
    for _ in range(count):
        bits.append(register[10])
        feedback = register[8] ^ register[10]
        register = [feedback] + register[:10]
    return bits


@dataclass
class Pilot:
    carrier: int
    reference: int
    last: bool
    no_partner: bool
    shift: int
    tmcc: bool = False

    def word(self):
        return ((self.reference & 0xFFFF) << 16) | ((self.shift & 0x1F) << 11) \
            | (int(self.no_partner) << 10) | (int(self.last) << 9) | (self.carrier & 0x1FF)


@dataclass
class Standard:
    index: int
    name: str
    carriers: int
    frame: int
    pilot_spacing: int
    pilot_step: int
    reference_every_symbol: bool
    seed: int
    reference_carriers: list = field(default_factory=list)
    reference_phases: dict = field(default_factory=dict)
    pilots: list = field(default_factory=list)
    pattern_phases: dict = None
    tmcc_carriers: list = field(default_factory=list)
    ac_carriers: list = field(default_factory=list)
    prbs: list = field(default_factory=list)

    @property
    def first(self):
        return GUARD

    @property
    def last(self):
        return GUARD + self.carriers - 1

    @property
    def burst_cells(self):
        return self.carriers + 2 * GUARD

    def build(self):
        rng = np.random.default_rng(self.seed)

        # pilot grid per pilot phase
        for q in range(4):
            row = []
            i = 0
            while self.first + self.pilot_step * q + self.pilot_spacing * i <= self.last:
                carrier = self.first + self.pilot_step * q + self.pilot_spacing * i
                if q == 0:
                    previous = carrier + self.pilot_step * 3
                    shift = -self.pilot_step * 3
                else:
                    previous = carrier - self.pilot_step
                    shift = self.pilot_step
                reference = int(rng.integers(0, 4096)) * 16
                row.append(Pilot(carrier, reference, False, previous > self.last, shift))
                i += 1
            row[-1].last = True
            self.pilots.append(row)

        # reference carriers avoid every pilot position
        grid = {p.carrier for row in self.pilots for p in row}
        candidates = [k for k in range(self.first + 2, self.last - 1) if k not in grid]
        chosen = sorted(rng.choice(candidates, size=24, replace=False).tolist())
        self.reference_carriers = chosen
        self.reference_phases = {k: int(rng.integers(0, 4096)) * 16 for k in chosen}
        return self

    def build_isdb(self):
        """The real map: scattered pilots 3(n mod 4) + 12p, the continual pilot,
        TMCC and AC carriers, with the scattered pilots' BPSK from the PRBS."""
        self.prbs = prbs_bits(ISDB_CARRIERS)
        self.tmcc_carriers = [GUARD + k for k in ISDB_TMCC]
        self.ac_carriers = [GUARD + k for k in ISDB_AC]

        # a pilot slot that straddles a TMCC carrier is left out of every list
        slots = [p for p in range(36)
                 if not any(12 * p < t < 12 * p + 9 for t in ISDB_TMCC)]
        for q in range(4):
            row = []
            for p in slots:
                k = 3 * q + 12 * p
                shift = -9 if q == 0 else 3
                row.append(Pilot(GUARD + k, self.prbs[k] << 15, False, False, shift))
            for t in ISDB_TMCC:
                row.append(Pilot(GUARD + t, 0, False, True, TMCC_SHIFT, tmcc=True))
            for k in ISDB_CONTINUAL:
                row.append(Pilot(GUARD + k, self.prbs[k] << 15, False, False, 0))
            row.sort(key=lambda pilot: pilot.carrier)
            row[-1].last = True
            self.pilots.append(row)

        self.reference_phases = {GUARD + k: self.prbs[k] << 15 for k in ISDB_CONTINUAL}
        self.pattern_phases = {GUARD + 12 * p: self.prbs[12 * p] << 15 for p in range(36)}
        self.pattern_phases.update(self.reference_phases)
        return self

    def fit_pilots(self, q):
        return [p for p in self.pilots[q] if not p.tmcc]

    def pilot_phase_carriers(self, q):
        """Every scattered pilot of pilot phase q and the continual pilots, list or not."""
        if self.pattern_phases is None:
            return {p.carrier: p.reference for p in self.pilots[q]}
        carriers = {GUARD + 3 * q + 12 * p: self.prbs[3 * q + 12 * p] << 15 for p in range(36)}
        carriers.update(self.reference_phases)
        return carriers

    def search_phases(self):
        """Reference phases that the pattern holds: the reference cells, and for a
        standard with references in every symbol also the pilots of pilot phase 0,
        so that the peak marks pilot phase 0."""
        if self.pattern_phases is not None:
            return dict(self.pattern_phases)
        phases = dict(self.reference_phases)
        if self.reference_every_symbol:
            for pilot in self.pilots[0]:
                phases[pilot.carrier] = pilot.reference & 0xFFF0
        return phases

    def pattern(self):
        words = [0] * 512
        previous = None
        phases = self.search_phases()
        for k in sorted(phases):
            difference = 0
            if previous is not None:
                difference = ((phases[k] - phases[previous]) >> 4) & 0xFFF
            words[k] = 0x8000 | difference
            previous = k
        return words

    def pilot_list(self):
        """Words of the 256-entry window of this standard, q-major."""
        words = [0] * 256
        for q in range(4):
            for i, pilot in enumerate(self.pilots[q]):
                words[64 * q + i] = pilot.word()
        return words

    def carriers_word(self):
        return (self.last << 16) | self.first

    def has_reference(self, frame_position):
        return self.reference_every_symbol or frame_position == 0


def make_standards():
    drm = Standard(DRM, "DRM+", 213, 40, 8, 2, False, 2101).build()
    isdb = Standard(ISDB, "ISDB-Tsb", ISDB_CARRIERS, 204, 12, 3, True, 2102).build_isdb()
    return [drm, isdb]


STANDARDS = make_standards()

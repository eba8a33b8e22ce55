"""Synthetic post-FFT symbols: data, pilots and reference cells through a simple channel."""

from dataclasses import dataclass, field

import numpy as np

import arith
from standards import SYNC_WORDS

QAM_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)


@dataclass
class Channel:
    offset: int = 0
    frequency: float = 0.0
    sampling: float = 0.0
    slope: float = 0.0
    phase: float = 0.0
    gain: float = 8000.0
    noise: float = 0.0
    guard_ratio: int = 0


@dataclass
class Transmitter:
    """One context's transmitter, channel and resampler."""
    standard: object
    channel: Channel
    seed: int
    delay: int = 1
    position: int = 0
    count: int = 0
    common: float = 0.0
    slope: float = 0.0
    words: list = field(default_factory=list)
    first_word: int = 0
    frame_index: int = 0
    frame_bits: dict = field(default_factory=dict)
    started: bool = False

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.bits_rng = np.random.default_rng(self.seed + 7919)
        self.common = self.channel.phase
        self.slope = self.channel.slope

    def applied_words(self):
        """Resampler words acting on the next symbol."""
        freq = drift = 0
        for index, word_freq, word_drift in self.words:
            if index <= self.count - self.delay:
                freq, drift = word_freq, word_drift
        return freq, drift

    def correction(self, symbol_index, freq, drift):
        self.words.append((symbol_index, arith.wrap(freq, 24), arith.wrap(drift, 24)))

    def tmcc_bits(self, frame_index, length):
        """B0 to B(length-1) of one frame: B0 is the differential reference, B1 to B16
        the synchronization word, whose two forms alternate frame by frame."""
        if frame_index not in self.frame_bits:
            word = SYNC_WORDS[(self.first_word + frame_index) % 2]
            bits = [0] + [(word >> (15 - i)) & 1 for i in range(16)]
            bits += [int(b) for b in self.bits_rng.integers(0, 2, max(0, length - 17))]
            self.frame_bits[frame_index] = bits[:length]
        return self.frame_bits[frame_index]

    def differential(self, frame_position, carriers):
        """Transmitted bit of each DBPSK carrier: its PRBS bit at B0, then the running
        exclusive-or of the frame's bits."""
        standard = self.standard
        length = max(getattr(self, "frame", standard.frame), frame_position + 1)
        bits = self.tmcc_bits(self.frame_index, length)
        running = 0
        for b in bits[1:frame_position + 1]:
            running ^= b
        return {k: standard.prbs[k - standard.first] ^ running for k in carriers}

    def symbol(self, frame_position, phase_override=None):
        """IQ words of one burst, carriers 0 to burst_cells - 1, and the symbol's index."""
        standard = self.standard
        channel = self.channel
        guard = channel.guard_ratio / 65536.0

        # channel evolution since the previous symbol
        if self.count > 0:
            freq, drift = self.applied_words()
            advance = (channel.offset + channel.frequency) * (1 + guard) - freq / 2 ** 24
            self.common += advance
            self.slope += channel.sampling * (1 + guard) - drift / 2 ** 32

        cells = standard.burst_cells
        centre = cells // 2
        values = np.zeros(cells, dtype=complex)
        noise = self.rng.normal(0.0, 1.0, (cells, 2))
        data_i = self.rng.choice(QAM_LEVELS, cells)
        data_q = self.rng.choice(QAM_LEVELS, cells)
        leak = self.rng.uniform(0, 1, cells)

        q = frame_position % 4 if phase_override is None else phase_override
        pilots = standard.pilot_phase_carriers(q)
        references = standard.reference_phases if standard.has_reference(frame_position) else {}

        # TMCC and AC carriers of the real map
        if self.started and frame_position == 0:
            self.frame_index += 1
        self.started = True
        dbpsk = {}
        if standard.tmcc_carriers:
            dbpsk = self.differential(frame_position, standard.tmcc_carriers)
            ac_bits = self.rng.integers(0, 2, len(standard.ac_carriers))
            for k, b in zip(standard.ac_carriers, ac_bits):
                dbpsk[k] = int(b)

        for m in range(cells):
            k = m - channel.offset
            if standard.first <= k <= standard.last:
                if k in pilots:
                    cell = np.exp(2j * np.pi * pilots[k] / 65536.0)
                elif k in dbpsk:
                    cell = -1.0 if dbpsk[k] else 1.0
                elif k in references:
                    cell = np.exp(2j * np.pi * references[k] / 65536.0)
                else:
                    cell = complex(data_i[m], data_q[m])
            else:
                cell = 0.05 * np.exp(2j * np.pi * leak[m])
            turn = self.common + self.slope * (m - centre)
            values[m] = channel.gain * cell * np.exp(2j * np.pi * turn)
        values += channel.noise * (noise[:, 0] + 1j * noise[:, 1])

        words = []
        for value in values:
            i = int(np.clip(np.rint(value.real), -32768, 32767))
            q_value = int(np.clip(np.rint(value.imag), -32768, 32767))
            words.append(arith.join_iq(i, q_value))
        index = self.count
        self.count += 1
        return words, index

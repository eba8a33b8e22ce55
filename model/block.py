"""Port-level model of saloum_sync.

The model follows the block through registers, banks, searches, estimates and
loop updates, and collects the corrected cells and correction words that the
block must send. Cycle counts are clk_core cycles of the bench: a cell driven
in cycle n is in the west input register from cycle n + 1.

The block's own timing is only bounded by the specification, so every event
whose outcome depends on it carries a window. When a later event falls inside
such a window the outcome cannot be told, and the model raises Ambiguous so
that the case generator moves the event.
"""

from dataclasses import dataclass, field

import arith
import loops
import registers as regs
from standards import DRM, ISDB, SYNC_WORDS, TMCC_SHIFT


class Ambiguous(Exception):
    pass


# Windows, in cycles, of the block's own timing. Those after a burst's end or its
# last pilot include the vectoring CORDIC's eight stages.
FILL_TO_SEARCH = (4, 62)
SEARCH_PASS = (512, 560)
PILOT_TO_ROTATION = (10, 42)
PILOT_TO_UPDATE = (10, 50)
RESET_SYNC = 2
SEARCH_START_LATEST = 520
LFSR_RESET = 0xACE1


@dataclass
class Context:
    index: int
    state: int = 0
    frame_known: bool = False
    offset: int = 0
    position: int = 0
    loop_valid: bool = False
    loop: loops.LoopState = field(default_factory=loops.LoopState)
    history: list = None
    history_phase: int = 0
    history_ok: bool = False
    ctx_freq: int = 0
    ctx_drift: int = 0
    ctx_phase: int = 0
    update_window: tuple = (-1, -1)
    last_searched: int = -1
    last_symbol: int = -1
    last_stream: int = None
    tmcc_word: int = 0
    tmcc_run: int = 0
    ruled_out: int = 0

    def state_word(self):
        return ((self.position % 4) << 24) | ((self.position & 0xFF) << 16) \
            | ((self.offset & 0x7F) << 8) | (int(self.frame_known) << 2) | self.state

    def acquire(self, offset):
        self.state = 1
        self.frame_known = True
        self.offset = offset
        self.position = 0
        self.loop_valid = False
        self.loop = loops.LoopState()
        self.history_ok = False

    def acquire_isdb(self, offset, keep_count):
        """ISDB-Tsb takes its frame from the TMCC word, so a search moves only the
        offset, and on a first acquisition makes the searched symbol count 0."""
        self.state = 1
        self.offset = offset
        if not keep_count:
            self.position = 0
            self.frame_known = False
        self.loop_valid = False
        self.loop = loops.LoopState()
        self.history_ok = False
        self.tmcc_run = 0
        self.ruled_out = 0

    def release(self):
        self.state = 0
        self.frame_known = False
        self.loop_valid = False
        self.loop = loops.LoopState()
        self.history_ok = False
        self.tmcc_run = 0
        self.ruled_out = 0

    def advance_count(self, frame):
        self.position = (self.position + 1) % frame if frame else 0


@dataclass
class Symbol:
    """One burst taken into a bank."""
    burst: int
    context: int
    standard: int
    start: int
    end: int
    bank: int
    first_carrier: int
    taken: dict
    estimated: bool = False
    candidate: bool = False
    research: bool = False
    rotation: tuple = None
    rotation_cells: int = 0
    reader_first: int = 0
    received: int = 0
    pilot_cycle: int = None
    last_pilot_index: int = None
    stream: int = None
    position: int = 0


@dataclass
class Search:
    symbol: Symbol
    start: tuple
    end: tuple
    phases: list
    pattern: list
    threshold: int


class Block:
    def __init__(self, standards, lanes=None):
        self.standards = standards
        self.lanes = lanes or regs.LANES
        self.passes = -(-64 // self.lanes)
        self.pattern = [[None] * 512, [None] * 512]
        self.pilot_list = [None] * 512
        self.banks = [[None] * 512, [None] * 512]
        self.reset_registers()
        self.reset_end = -1
        self.east = []
        self.corrections = []
        self.symbols = []
        self.completed_searches = []
        self.abandoned_searches = []
        self.log = []

    # Registers

    def reset_registers(self):
        self.rw = {address: 0 for address in regs.writable_masks()}
        self.flags = 0
        self.search_last = 0
        self.contexts = [Context(c) for c in range(16)]
        self.bank_symbol = [None, None]
        self.search = None
        self.rotation_free = (0, 0)
        self.completed_after = -1
        self.refused_end = -1000
        self.lfsr = LFSR_RESET

    def control(self):
        return self.rw[regs.CONTROL]

    def config(self, c):
        return self.rw[regs.ctx_config(c)]

    def write(self, t, address, data):
        self.advance(t)
        data &= 0xFFFFFFFF
        masks = regs.writable_masks()
        if address in masks:
            if 0x040 <= address < 0x080 and address % 4 == 0:
                context = self.contexts[(address - 0x040) // 4]
                if data & 4:
                    context.release()
                if data & 1 and (data & 4 or not self.rw[address] & 1):
                    context.last_searched = -1
            self.rw[address] = data & masks[address]
        elif address == regs.FLAGS:
            self.flags &= ~data & 0x1F
        elif regs.PILOT_LIST <= address < regs.PILOT_LIST + 512:
            words = list(self.pilot_list)
            words[address - regs.PILOT_LIST] = data
            self.pilot_list = words
        elif 0x800 <= address < 0xC00:
            s = (address - 0x800) // 512
            words = list(self.pattern[s])
            words[address & 0x1FF] = data & 0xFFFF
            self.pattern[s] = words

    def read(self, t, address):
        """Expected value and mask of a read performed at t."""
        self.advance(t)
        self.check_quiet(t, address)
        mask = 0xFFFFFFFF
        if address in self.rw:
            return self.rw[address], mask
        if address == regs.FLAGS:
            return self.flags, mask
        if address == regs.INFO:
            return self.lanes | (self.passes << 8), mask
        if address == regs.SEARCH:
            search = self.search
            if search is None:
                return 0, 0x1
            for p in range(self.passes):
                if search.start[1] + p * SEARCH_PASS[1] + 8 <= t < search.start[0] + (p + 1) * SEARCH_PASS[0] - 8:
                    return 1 | (search.symbol.context << 4) | (p << 8), 0x1FF1
            raise Ambiguous(f"read of SEARCH at {t} meets a pass edge")
        if address == regs.SEARCH_LAST:
            return self.search_last, 0xFFFF0000
        if 0x080 <= address < 0x0C0:
            c = (address - 0x080) // 4
            context = self.contexts[c]
            value = [context.state_word(), context.ctx_freq, context.ctx_drift,
                     context.ctx_phase][address % 4]
            return value, mask
        if regs.PILOT_LIST <= address < regs.PILOT_LIST + 512:
            value = self.pilot_list[address - regs.PILOT_LIST]
            return (value, mask) if value is not None else (0, 0)
        if 0x800 <= address < 0xC00:
            value = self.pattern[(address - 0x800) // 512][address & 0x1FF]
            return (value, mask) if value is not None else (0, 0xFFFF0000)
        return 0, mask

    def check_quiet(self, t, address):
        if 0x080 <= address < 0x0C0:
            context = self.contexts[(address - 0x080) // 4]
            low, high = context.update_window
            if low - 4 <= t <= high + 100:
                raise Ambiguous(f"read of {address:03x} at {t} meets an update in {low}..{high}")
        if address in (regs.SEARCH, regs.SEARCH_LAST) or 0x080 <= address < 0x0C0:
            if self.search is not None:
                for low, high in (self.search.start, self.search.end):
                    if low - 4 <= t <= high + 100:
                        raise Ambiguous(f"read of {address:03x} at {t} meets a search edge {low}..{high}")

    # Resets

    def core_reset(self, t, length):
        """Core reset pin low from cycle t for length cycles."""
        self.advance(t)
        effective = t + RESET_SYNC + 1
        if self.search is not None and self.search.end[0] <= effective + 4:
            raise Ambiguous(f"core reset at {t} meets a search end")

        # symbols on their way east are cut or never sent
        kept = []
        for entry in self.east:
            start_low, start_high = entry["rotation"]
            cells = len(entry["cells"])
            if start_high + cells <= t:
                kept.append(entry)
            elif start_high <= t and start_low + cells > effective + 2:
                entry["cut_ok"] = True
                kept.append(entry)
            elif start_low > effective + 2:
                self.log.append(f"reset drops the rotation of burst {entry['burst']}")
            else:
                raise Ambiguous(f"core reset at {t} meets the rotation of burst {entry['burst']}")
        self.east = kept
        kept = []
        for entry in self.corrections:
            low, high = entry["window"]
            if high < t:
                kept.append(entry)
            elif low > effective + 2:
                self.log.append(f"reset drops a correction of context {entry['context']}")
            else:
                raise Ambiguous(f"core reset at {t} meets an update")
        self.corrections = kept

        # a burst still arriving loses its bank, and its cells after the reset are
        # ignored because CONTROL.enable is 0 again
        current = self.symbols[-1] if self.symbols else None
        if current is not None and current.end > t:
            pilot = current.pilot_cycle
            if pilot is not None and t - 4 <= pilot <= effective + PILOT_TO_UPDATE[1]:
                raise Ambiguous(f"core reset at {t} meets the last pilot of burst {current.burst}")
            self.banks[current.bank] = [None] * 512

        self.reset_registers()
        self.reset_end = t + length + RESET_SYNC

    # Searches

    def requesting(self, c):
        return bool(self.control() & 1 and self.config(c) & 1) and self.contexts[c].state == 0

    def research_due(self, c):
        context = self.contexts[c]
        return context.state == 1 and context.position == 0 \
            and context.loop.count >= (self.rw[regs.ctx_gains(c)] >> 24) & 0xFF

    def start_search(self, symbol, ready):
        start = (max(ready[0], symbol.end + FILL_TO_SEARCH[0]),
                 max(ready[1], symbol.end + FILL_TO_SEARCH[1], symbol.start + SEARCH_START_LATEST))
        end = (start[0] + self.passes * SEARCH_PASS[0], start[1] + self.passes * SEARCH_PASS[1])
        phases = [(e & 0xFFFF) if e is not None else None for e in self.banks[symbol.bank]]
        self.search = Search(symbol, start, end, phases, list(self.pattern[symbol.standard]),
                             self.rw[regs.ctx_threshold(symbol.context)])
        symbol.candidate = False
        self.contexts[symbol.context].last_searched = start[0]
        if symbol.context in (0, 1):
            self.step_lfsr()
        self.log.append(f"search of burst {symbol.burst} (context {symbol.context}) from {start}")

    def step_lfsr(self):
        s = self.lfsr
        feedback = (s ^ (s >> 2) ^ (s >> 3) ^ (s >> 5)) & 1
        self.lfsr = (s >> 1) | (feedback << 15)

    def ranks_above(self, a, b):
        """Foreground first, then least recently searched, with contexts not searched
        since they entered acquisition first by number. A pair takes its order from
        the LFSR."""
        foreground_a = a in (0, 1)
        foreground_b = b in (0, 1)
        if foreground_a != foreground_b:
            return foreground_a
        if foreground_a and self.control() & 2:
            return (self.lfsr & 1) == a
        return (self.contexts[a].last_searched, a) < (self.contexts[b].last_searched, b)

    def outranked(self, c):
        """Another context waiting for a search ranks above c."""
        return any(self.ranks_above(other, c) for other in range(16)
                   if other != c and self.requesting(other))

    def written(self, symbol):
        """A burst has been written: it gets the search if none runs and no waiting context
        outranks it, as things stand once its last cell is in the bank."""
        if not symbol.candidate:
            return
        self.advance(symbol.end)
        if self.search is not None and self.search.end[0] <= symbol.end + FILL_TO_SEARCH[1]:
            raise Ambiguous(f"burst {symbol.burst} is written at {symbol.end} while a search "
                            f"may be ending {self.search.end}")
        if not symbol.research and self.outranked(symbol.context):
            symbol.candidate = False
            return
        if self.search is None:
            self.start_search(symbol, (symbol.end, symbol.end))
        else:
            symbol.candidate = False
            self.refused_end = symbol.end

    def advance(self, t):
        """Complete every search that has surely ended by t."""
        while self.search is not None and self.search.end[1] <= t:
            self.complete_search()

    def complete_search(self):
        search = self.search
        symbol = search.symbol
        self.search = None
        self.completed_after = max(self.completed_after, search.end[0])
        if any(w is None for w in search.pattern):
            raise Ambiguous(f"search of burst {symbol.burst} reads unknown pattern words")
        for k in arith.flagged_carriers(search.pattern):
            for m in range(max(0, k - 32), min(512, k + 32)):
                if search.phases[m] is None:
                    raise Ambiguous(f"search of burst {symbol.burst} reads unknown bank entry {m}")
        pattern = [w if w is not None else 0 for w in search.pattern]
        phases = [p if p is not None else 0 for p in search.phases]
        offset, power = arith.search(phases, pattern, self.lanes)
        found = arith.peak_found(power, search.threshold)
        c = symbol.context
        self.search_last = (int(found) << 28) | (c << 24) | (self.passes << 16)
        self.log.append(f"search of burst {symbol.burst} ends {search.end}: offset {offset} "
                        f"power {power} found {found}")
        self.completed_searches.append((symbol.burst, c, offset, power, found, search.end))
        context = self.contexts[c]
        if symbol.research:
            if found and offset != context.offset:
                self.acquire(c, offset, symbol)
            else:
                context.state = 2
        elif found:
            self.acquire(c, offset, symbol)
        elif symbol.standard == ISDB and context.state == 0:
            context.ruled_out |= 1 << (symbol.position % 4)
            if context.ruled_out == 0xF:
                context.ruled_out = 0


    def acquire(self, c, offset, symbol):
        if symbol.standard == ISDB:
            if self.contexts[c].last_symbol != symbol.burst:
                raise Ambiguous(f"context {c} sent a symbol during its own search")
            self.contexts[c].acquire_isdb(offset, symbol.research)
            return
        targets = [c]
        if self.control() & 2 and c in (0, 1):
            targets = [0, 1]
        for target in targets:
            context = self.contexts[target]
            if target == c and context.last_symbol != symbol.burst:
                raise Ambiguous(f"context {c} sent a symbol during its own search")
            # The partner's frame position is only defined when its latest burst
            # carries the same symbol as the searched one.
            if target != c and context.last_stream != symbol.stream:
                raise Ambiguous(f"partner {target} is not on the searched symbol of context {c}")
            context.acquire(offset)

    def abandon(self, t):
        search = self.search
        if t >= search.end[0]:
            raise Ambiguous(f"burst at {t} meets the end of a search {search.end}")
        if t <= self.refused_end + FILL_TO_SEARCH[1]:
            raise Ambiguous(f"burst at {t} frees the search while the burst written at "
                            f"{self.refused_end} may still be taken")
        self.search = None
        self.flags |= regs.FLAG_SEARCH_ABANDONED
        self.abandoned_searches.append((search.symbol.burst, search.symbol.context, t))
        self.log.append(f"search of burst {search.symbol.burst} abandoned at {t}")

    # Banks

    def bank_free(self, bank, t, first_carrier):
        """A bank is free once its rotation reader has passed the new first carrier."""
        symbol = self.bank_symbol[bank]
        if symbol is None or not symbol.estimated:
            return True
        lead = min(symbol.rotation_cells, max(0, first_carrier - symbol.reader_first + 1))
        if t >= symbol.rotation[1] + lead:
            return True
        if t < symbol.rotation[0] + lead:
            return False
        raise Ambiguous(f"bank {bank} at {t}: rotation of burst {symbol.burst} from {symbol.rotation}")

    def choose_bank(self, t, first_carrier):
        """A free bank that no search reads, else a searched one, else none."""
        searched = self.search.symbol.bank if self.search is not None else None
        free = [bank for bank in (0, 1) if self.bank_free(bank, t, first_carrier)]
        plain = [bank for bank in free if bank != searched]
        if plain:
            return plain[0]
        if free:
            return free[0]
        return None

    # Bursts

    def burst(self, index, t, context_index, first_carrier, cells, fault=0, fault_index=0,
              stream=None):
        """West burst whose first cell is driven in cycle t."""
        self.advance(t)
        if t < self.completed_after:
            raise Ambiguous(f"burst {index} at {t} comes before a search end that a read has passed")
        if t + 1 <= self.reset_end:
            raise Ambiguous(f"burst {index} starts in core reset")

        # ignored cells, then those that are taken, and flags of those that are not
        control = self.control()
        config = self.config(context_index)
        if not control & 1:
            self.log.append(f"burst {index} ignored")
            return None
        if fault == 1:
            self.flags |= regs.FLAG_NO_START
            return None
        if not config & 1:
            self.log.append(f"burst {index} ignored")
            return None
        count = len(cells)
        if fault == 4:
            count = fault_index
            if count < len(cells):
                self.flags |= regs.FLAG_NO_START
        taken = {}
        for i in range(count):
            if fault in (2, 3) and i == fault_index:
                self.flags |= regs.FLAG_ORDER
                continue
            taken[first_carrier + i] = cells[i]

        # every start of an enabled context advances its count, bank or not
        standard_index = (config >> 1) & 1
        context = self.contexts[context_index]
        context.advance_count(self.rw[regs.std_frame(standard_index)])

        bank = self.choose_bank(t, first_carrier)
        if bank is None:
            self.flags |= regs.FLAG_OVERRUN
            context.history_ok = False
            context.tmcc_run = 0
            context.last_symbol = index
            context.last_stream = stream
            self.log.append(f"burst {index} dropped: no free bank")
            return None
        old = self.bank_symbol[bank]
        if old is not None:
            old.candidate = False
        if self.search is not None and self.search.symbol.bank == bank:
            self.abandon(t)

        standard = self.standards[standard_index]
        entries = list(self.banks[bank])
        for carrier, word in taken.items():
            entries[carrier] = arith.bank_entry(word)
        self.banks[bank] = entries

        end_fill = t + count
        symbol = Symbol(index, context_index, standard_index, t, end_fill, bank, first_carrier, taken,
                        received=count, stream=stream, position=context.position)
        self.bank_symbol[bank] = symbol
        self.symbols.append(symbol)
        context.last_symbol = index
        context.last_stream = stream

        if context.state == 0:
            ruled_out = standard_index == ISDB and context.ruled_out >> (context.position % 4) & 1
            symbol.candidate = self.requesting(context_index) and not ruled_out
        else:
            self.track(symbol, context, standard, t)
        self.written(symbol)
        return symbol

    def track(self, symbol, context, standard, t):
        c = context.index
        s = symbol.standard
        frame = self.rw[regs.std_frame(s)]
        q = context.position % 4
        d = context.offset
        first = self.rw[regs.std_carriers(s)] & 0x1FF
        last = (self.rw[regs.std_carriers(s)] >> 16) & 0x1FF

        # pilot list walk
        pilots = []
        for i in range(64):
            word = self.pilot_list[256 * s + 64 * q + i]
            if word is None:
                raise Ambiguous(f"pilot list entry {s} {q} {i} unknown")
            pilots.append(decode_pilot(word))
            if word & 0x200:
                break
        else:
            raise Ambiguous("pilot list without a last entry")

        phases = []
        last_pilot_index = None
        complete = True
        for position, pilot in enumerate(pilots):
            carrier = pilot.carrier + d
            if carrier not in symbol.taken:
                if position == len(pilots) - 1 or carrier >= symbol.first_carrier + symbol.received:
                    complete = False
                    break
                raise Ambiguous(f"burst {symbol.burst} misses pilot {position} but not the last")
            phases.append(arith.bank_entry(symbol.taken[carrier]) & 0xFFFF)
        last_pilot_index = pilots[-1].carrier + d - symbol.first_carrier
        symbol.last_pilot_index = last_pilot_index if complete else None

        if not complete:
            self.flags |= regs.FLAG_LOST_PILOT
            context.history_ok = False
            context.tmcc_run = 0
            self.bank_symbol[symbol.bank] = None
            self.log.append(f"burst {symbol.burst}: lost pilot")
            return

        sigma_prev = arith.wrap(context.ctx_phase >> 16, 16)

        history = None
        if context.history_ok and context.history_phase == (q - 1) % 4:
            history = context.history
        fit_a = self.rw[regs.fit_a(s, q)]
        fit_b = self.rw[regs.fit_b(s, q)]
        estimate = loops.estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev)

        state = context.loop if context.loop_valid else loops.LoopState()
        control = self.control()
        config = self.config(c)
        advance = loops.predicted_advance(state, d, config >> 16)
        valid, bit = loops.tmcc_decision(pilots, estimate.errors, history, advance)
        update = loops.loop_update(state, estimate, d, config >> 16,
                                   self.rw[regs.ctx_gains(c)], (control >> 4) & 0xF)
        research = context.state == 1 and self.research_due(c)
        context.loop = update.state
        context.loop_valid = True
        context.history = estimate.errors
        context.history_phase = q
        context.history_ok = True
        context.ctx_freq = update.corr_freq
        context.ctx_drift = update.corr_drift
        context.ctx_phase = update.ctx_phase
        # frame from the TMCC word, from the next symbol on
        frame_mark = context.position == 0 and context.frame_known
        if valid:
            context.tmcc_word = ((context.tmcc_word << 1) | bit) & 0xFFFF
            context.tmcc_run = min(context.tmcc_run + 1, 16)
        else:
            context.tmcc_run = 0
        if context.tmcc_run == 16 and context.tmcc_word in SYNC_WORDS and not context.frame_known:
            context.position = (context.position + 16 - symbol.position) % frame if frame else 0
            context.frame_known = True
            self.log.append(f"burst {symbol.burst}: context {c} finds TMCC word {context.tmcc_word:04x}")

        pilot_cycle = symbol.start + last_pilot_index + 1
        symbol.pilot_cycle = pilot_cycle
        context.update_window = (pilot_cycle + PILOT_TO_UPDATE[0], pilot_cycle + PILOT_TO_UPDATE[1])
        self.corrections.append({"context": c, "freq": update.corr_freq, "drift": update.corr_drift,
                                 "window": context.update_window})

        # rotation
        symbol.estimated = True
        symbol.research = research
        symbol.candidate = research
        cells = []
        angles = arith.rotation_angles(update.rotation_phase, update.rotation_slope, last - first + 1)
        for n, k in enumerate(range(first, last + 1)):
            entry = self.banks[symbol.bank][k + d]
            if entry is None:
                raise Ambiguous(f"burst {symbol.burst} rotates an unknown bank entry {k + d}")
            iq = arith.rotate_cell(entry, angles[n])
            cells.append((n == 0, n == 0 and frame_mark, c, k, iq))
        start = (max(pilot_cycle + PILOT_TO_ROTATION[0], self.rotation_free[0]),
                 max(pilot_cycle + PILOT_TO_ROTATION[1], self.rotation_free[1]))
        symbol.rotation = start
        symbol.rotation_cells = len(cells)
        symbol.reader_first = first + d
        self.rotation_free = (start[0] + len(cells), start[1] + len(cells))
        self.east.append({"burst": symbol.burst, "cells": cells, "cut_ok": False,
                          "pilot_cycle": pilot_cycle, "rotation": start})

    def finish(self, t):
        self.advance(t)
        if self.search is not None:
            raise Ambiguous(f"run ends at {t} inside a search")


@dataclass
class PilotFields:
    carrier: int
    last: bool
    no_partner: bool
    shift: int
    reference: int
    tmcc: bool = False


def decode_pilot(word):
    no_partner = bool(word & 0x400)
    shift = arith.wrap(word >> 11, 5)
    return PilotFields(word & 0x1FF, bool(word & 0x200), no_partner, shift, (word >> 16) & 0xFFFF,
                       no_partner and shift == TMCC_SHIFT)

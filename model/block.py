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
import vectors as vec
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

# Cycles that the specification gives exactly, from an event in the west input register:
# a burst's end to the cycle that arms its search, a counted run's end to its count, a last
# pilot to the symbol's TMCC decision and to the last cycle in which a restart drops that
# symbol's words, and a start cell to the first cycle in which a restart leaves the symbol
# tracked.
END_TO_SEARCH_ARM = 8
RUN_END_TO_COUNT = 2
PILOT_TO_DECISION = 16
PILOT_TO_RESTART = 19
START_TO_LOOPS = 8

# A write that lowers STD_FRAME holds its acknowledge this many cycles for each count it reduces
REDUCE_CYCLES = 9

# After a host write to a pilot list the core reads that list again, done at the earliest this
# many cycles after the write is performed. A tracked burst of the list that starts before then
# and ends WRITE_TO_END cycles or more after the write, and misses its last pilot, gives up its
# bank and its candidate at its failed estimate, END_TO_FAILED_ESTIMATE cycles after its end,
# and not at its end.
LIST_REREAD = 69
END_TO_FAILED_ESTIMATE = 9
WRITE_TO_END = 2

# A step sum that does not hold rejects the candidate at the estimate, which needs the last
# pilot through the vectoring CORDIC
PILOT_TO_ESTIMATE = (9, 42)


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
    waiting: bool = False
    passed_over: bool = False
    last_stream: int = None
    tmcc_word: int = 0
    tmcc_run: int = 0
    ruled_out: int = 0
    candidate: tuple = None
    recounted: bool = False
    incoherent: bool = False
    tracking_gains: bool = True
    last_headless: bool = False
    restart_window: tuple = (-1, -1)
    seed_slope: int = 0
    rejection: object = None

    def state_word(self):
        state = 1 if self.state == 2 and not self.tracking_gains else self.state
        return ((self.position % 4) << 24) | ((self.position & 0xFF) << 16) \
            | ((self.offset & 0x7F) << 8) | (int(self.candidate is not None) << 5) \
            | (int(self.recounted) << 4) | (int(self.incoherent) << 3) \
            | (int(self.frame_known) << 2) | state

    def restart_loops(self):
        """Loop state invalid and history unusable, as at an acquisition."""
        self.loop_valid = False
        self.loop = loops.LoopState()
        self.history_ok = False
        self.incoherent = False
        self.tracking_gains = False

    def acquire(self, offset):
        self.state = 1
        self.frame_known = True
        self.offset = offset
        self.position = 0
        self.restart_loops()

    def acquire_isdb(self, offset, keep_count):
        """ISDB-Tsb takes its frame from the TMCC word, so a search moves only the
        offset, and on a first acquisition makes the searched symbol count 0."""
        self.state = 1
        self.offset = offset
        if not keep_count:
            self.position = 0
            self.frame_known = False
        self.restart_loops()
        self.tmcc_run = 0
        self.ruled_out = 0

    def release(self):
        self.state = 0
        self.frame_known = False
        self.restart_loops()
        self.tmcc_run = 0
        self.ruled_out = 0
        self.candidate = None
        self.recounted = False
        self.rejection = None

    def advance_count(self, frame):
        self.position = (self.position + 1) % (frame or 256)

    def enter_acquisition(self):
        """Ranks as not searched since it entered acquisition, neither waiting nor passed over."""
        self.last_searched = -1
        self.waiting = False
        self.passed_over = False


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
    lead: int = 0
    tracked: bool = False
    moved_count: bool = False
    rotation_free_before: tuple = None
    held: tuple = None
    of_candidate: bool = False


@dataclass
class Search:
    symbol: Symbol
    start: tuple
    end: tuple
    phases: list
    pattern: list
    threshold: int
    later: list = field(default_factory=list)
    exact: bool = False
    marks: tuple = None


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
        self.lost_context = 0
        self.search_last = 0
        self.contexts = [Context(c) for c in range(16)]
        self.bank_symbol = [None, None]
        self.search = None
        self.rotation_free = (0, 0)
        self.open_banks = []
        self.bank_named = False
        self.list_written = {}
        self.open_release = None
        self.completed_after = -1
        self.refused_end = -1000
        self.lfsr = LFSR_RESET
        self.reset_framing()

    def control(self):
        return self.rw[regs.CONTROL]

    def config(self, c):
        return self.rw[regs.ctx_config(c)]

    def write(self, t, address, data, performed=None):
        """Host write that ends at t and takes effect in a cycle of performed, a window that
        is a single cycle where the case knows it."""
        self.advance(t)
        self.check_run(t, address)
        data &= 0xFFFFFFFF
        masks = regs.writable_masks()
        if address in masks:
            acquiring = False
            if address == regs.CONTROL and data & 1 and not self.control() & 1:
                for context in self.contexts:
                    context.waiting = False
                    context.passed_over = False
            if 0x040 <= address < 0x080 and address % 4 == 0:
                context = self.contexts[(address - 0x040) // 4]
                acquiring = context.state == 0
                if data & 4:
                    context.release()
                if data & 1 and (data & 4 or not self.rw[address] & 1):
                    context.enter_acquisition()
            self.rw[address] = data & masks[address]
            # a lowered frame length reduces the counts of its standard before the write is acknowledged
            for s in (DRM, ISDB):
                if address == regs.std_frame(s) and self.rw[address]:
                    for context in self.contexts:
                        if (self.config(context.index) >> 1) & 1 == s:
                            context.position %= self.rw[address]
            if 0x040 <= address < 0x080 and address % 4 == 0 and data & 4:
                self.restart(self.contexts[(address - 0x040) // 4], performed or (t, t), acquiring)
        elif address == regs.FLAGS:
            self.flags &= ~data & 0x3F
        elif regs.PILOT_LIST <= address < regs.PILOT_LIST + 512:
            index = address - regs.PILOT_LIST
            words = list(self.pilot_list)
            words[index] = data
            self.pilot_list = words
            low, high = performed or (t, t)
            self.list_written[(index >> 8, (index >> 6) & 3)] = (low, high)
        elif 0x800 <= address < 0xC00:
            s = (address - 0x800) // 512
            words = list(self.pattern[s])
            words[address & 0x1FF] = data & 0xFFFF
            self.pattern[s] = words

    def frame_wait(self, s, length):
        """Cycles for which a write of length to STD_FRAME of standard s holds its acknowledge
        while no count changes: 9 for each count of the standard at or above the new length,
        the running search's count included. Raising the length or writing 0 adds none."""
        old = self.rw[regs.std_frame(s)]
        if length == 0 or old != 0 and length >= old:
            return 0
        counts = [context.position for context in self.contexts if (self.config(context.index) >> 1) & 1 == s]
        search = self.search
        if search is not None and search.symbol.standard == s:
            counts.append(len(search.later) % (old or 256))
        return REDUCE_CYCLES * sum(1 for count in counts if count >= length)

    def read(self, t, address):
        """Expected value and mask of a read performed at t."""
        self.advance(t)
        self.check_quiet(t, address)
        self.check_run(t, address)
        mask = 0xFFFFFFFF
        if address in self.rw:
            return self.rw[address], mask
        if address == regs.FLAGS:
            return self.flags | (self.lost_context << 8), mask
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
        context = self.contexts[symbol.context]
        self.search.marks = (context.last_searched, context.passed_over, self.lfsr)
        context.last_searched = start[0]
        context.waiting = False
        context.passed_over = False
        if symbol.context in (0, 1):
            self.step_lfsr()
        self.log.append(f"search of burst {symbol.burst} (context {symbol.context}) from {start}")

    def pin_search_result(self, cycle):
        """The running search's result is applied in cycle, which the case knows from the RTL.
        Its end window then closes to that cycle, so a start near it can be predicted."""
        search = self.search
        if search is None or not search.end[0] <= cycle <= search.end[1]:
            raise ValueError(f"result cycle {cycle} lies outside the search's end window")
        search.end = (cycle, cycle)
        search.exact = True

    def hold_result(self, c, cycle):
        """A start cell of the searched context or of its pair partner in cycle holds a
        result due in the next seven cycles until the eighth, so that the estimator and the
        loops both take the start's burst as one of a context in acquisition."""
        search = self.search
        if search is None or search.symbol.context >> 1 != c >> 1:
            return
        if search.symbol.context != c and not (self.control() & 2 and c in (0, 1)):
            return
        if search.exact and cycle < search.end[0] <= cycle + 7:
            search.end = (cycle + 8, cycle + 8)
            self.log.append(f"start of context {c} at {cycle} holds the search result to {cycle + 8}")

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

    def refused_for_rank(self, c):
        """A context in acquisition that ranks above c is waiting, and c is not passed over."""
        if self.contexts[c].passed_over:
            return False
        return any(self.ranks_above(other, c) for other in range(16)
                   if other != c and self.requesting(other) and self.contexts[other].waiting)

    def not_searched(self, symbol):
        """A burst of a context in acquisition ended without its search, so the context waits."""
        if not symbol.research and self.requesting(symbol.context):
            self.contexts[symbol.context].waiting = True

    def written(self, symbol):
        """A burst has been written: it gets the search if none runs and it is not refused
        for rank, as things stand once its last cell is in the bank. The ruled-out phases
        are those at the burst's end."""
        if not symbol.candidate:
            return
        self.advance(symbol.end)

        # a search that acquired the context while the burst was written leaves it unsearched
        context = self.contexts[symbol.context]
        if not symbol.research and context.state != 0:
            symbol.candidate = False
            return
        if not symbol.research and symbol.standard == ISDB \
                and context.ruled_out >> (symbol.position % 4) & 1:
            # a ruled-out phase asks for no search, so the context does not wait
            symbol.candidate = False
            return
        if self.search is not None and self.search.end[0] <= symbol.end + FILL_TO_SEARCH[1]:
            raise Ambiguous(f"burst {symbol.burst} is written at {symbol.end} while a search "
                            f"may be ending {self.search.end}")
        if self.search is not None:
            symbol.candidate = False
            self.refused_end = symbol.end
            self.not_searched(symbol)
            return
        if not symbol.research and self.refused_for_rank(symbol.context):
            symbol.candidate = False
            context.passed_over = True
            self.not_searched(symbol)
            self.log.append(f"burst {symbol.burst} refused for rank")
            return
        self.start_search(symbol, (symbol.end, symbol.end))

    def advance(self, t):
        """Complete every search that has surely ended by t, and end a run that a gap ended."""
        if t > self.input_end:
            self.send_run()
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
        offset, copy, power = arith.search_copies(phases, pattern, self.lanes)
        found = arith.peak_found(power, search.threshold)
        c = symbol.context
        self.search_last = (copy << 29) | (int(found) << 28) | (c << 24) | (self.passes << 16)
        self.log.append(f"search of burst {symbol.burst} ends {search.end}: offset {offset} "
                        f"copy {copy} power {power} found {found}")
        self.completed_searches.append((symbol.burst, c, offset, power, found, search.end, copy))
        context = self.contexts[c]
        if symbol.research:
            if found and offset != context.offset:
                self.acquire(search, offset, copy)
            else:
                context.state = 2
        elif found and context.state == 0:
            self.acquire(search, offset, copy)
        elif symbol.standard == ISDB and context.state == 0:
            context.ruled_out |= 1 << (symbol.position % 4)
            if context.ruled_out == 0xF:
                context.ruled_out = 0


    def acquire(self, search, offset, copy=0):
        """The searched symbol counts 0, and each later symbol of its context that the
        search counted moves the count on from there. A DRM+ peak is only a candidate
        until the context's next symbol confirms it."""
        symbol = search.symbol
        c = symbol.context
        # A run counts the same whichever side of the result it falls, but a start
        # near the result opens a burst that is tracked or not.
        if any(search.end[0] <= cycle <= search.end[1] for cycle, run in search.later if not run):
            raise Ambiguous(f"a start of context {c} meets the end of its search")

        # a run still open counts after the result
        later = len(search.later) + int(self.held_run == c)
        frame = self.rw[regs.std_frame(symbol.standard)]
        if symbol.standard == ISDB:
            self.contexts[c].acquire_isdb(offset, symbol.research)
            if not symbol.research:
                for n in range(later):
                    self.contexts[c].advance_count(frame)
            return
        self.candidate(search, offset, copy, later, frame)

    def candidate(self, search, offset, copy, later, frame):
        """A DRM+ peak: the context holds the offset and the copy's slope, counts from the
        searched symbol, and sends nothing until its next symbol confirms the peak."""
        symbol = search.symbol
        context = self.contexts[symbol.context]
        context.acquire(offset)
        context.state = 3
        context.frame_known = False
        context.seed_slope = arith.COPY_SLOPES[copy]
        for n in range(later):
            context.advance_count(frame)
        self.log.append(f"context {symbol.context}: candidate at offset {offset}, copy {copy}")

    def confirm(self, symbol, context, estimate, pilots, pilot_cycle):
        """The step sum of the candidate's next symbol decides at its estimate. Returns whether
        it holds."""
        total, count = loops.step_coherence(pilots, estimate.errors, context.seed_slope)
        c = context.index
        if count == 0 or total < loops.COHERENCE_SHARE * count:
            self.drop_candidate(context, f"step sum {total} over {count} steps",
                                (pilot_cycle + PILOT_TO_ESTIMATE[0], pilot_cycle + PILOT_TO_ESTIMATE[1]))
            return False
        context.state = 1
        context.frame_known = True
        self.log.append(f"burst {symbol.burst}: context {c} confirms its candidate, step sum {total}")
        if self.control() & 2 and c in (0, 1):
            self.pair_follows(symbol, context)
        return True

    def drop_candidate(self, context, reason, rejection):
        """rejection holds the first cycle in which the rejection may have taken effect and the
        first in which it surely has, as the cycles of a start cell in the west input register.
        A start cell of the context before the first opens a burst of the candidate. "run" stands
        for a counted run whose end is not known yet."""
        context.release()
        context.enter_acquisition()
        context.rejection = rejection
        self.log.append(f"context {context.index} drops its candidate: {reason}")

    def opened_by_candidate(self, context, cycle, index):
        """Whether a start cell of the context in cycle opens a burst of a candidate that is
        rejected after it."""
        rejection = context.rejection
        if rejection is None or rejection == "run":
            context.rejection = None
            return False
        low, high = rejection
        if cycle >= high:
            context.rejection = None
            return False
        if cycle >= low:
            raise Ambiguous(f"burst {index} at {cycle} meets the rejection of the candidate of "
                            f"context {context.index} in {low}..{high}")
        return True

    def pair_follows(self, symbol, context):
        """The partner of a confirmed DRM+ pair branch takes the offset and the frame. A
        search of the partner that is still running then changes nothing when it ends."""
        partner = self.contexts[1 - context.index]
        if partner.last_headless:
            raise Ambiguous(f"partner {partner.index} is not on a known symbol")
        if partner.last_stream == symbol.stream:
            position = context.position
        elif partner.last_stream == symbol.stream - 1:
            position = context.position - 1
        else:
            raise Ambiguous(f"partner {partner.index} is not on the confirmed symbol of context {context.index}")
        partner.acquire(context.offset)
        partner.position = position % (self.rw[regs.std_frame(DRM)] or 256)

    def count_in_search(self, c, cycle, run=False):
        """A later symbol of the searched context, a start cell or a counted run, moves the
        count that the search gives it, from the searched burst's end to the result."""
        search = self.search
        if search is None or search.symbol.context != c:
            return
        search.later.append((cycle, run))

    def restart(self, context, performed, acquiring=False):
        """CTX_CONFIG.restart, taking effect in a cycle of performed. A symbol of the context
        that is still in its loop update is rotated as before, but its words are dropped when
        the restart comes by PILOT_TO_RESTART cycles after its last pilot, and a burst whose
        search is not armed yet ends as a burst of a context in acquisition. A context that
        was already in acquisition has no loops to restart, so a start near the restart has
        one outcome."""
        low, high = performed
        if not acquiring:
            context.restart_window = performed
        for symbol in reversed(self.symbols):
            if symbol.context != context.index or not symbol.tracked:
                continue
            pilot = symbol.pilot_cycle if symbol.pilot_cycle is not None else symbol.start
            armed = symbol.end + 1 + END_TO_SEARCH_ARM
            if low >= armed and low > pilot + PILOT_TO_RESTART:
                break
            loops_reached = symbol.start + 1 + START_TO_LOOPS
            if symbol.start + 1 <= low and high < loops_reached and not symbol.research:
                self.untrack(symbol, context)
                break
            if low != high:
                raise Ambiguous(f"restart of context {context.index} in {low}..{high} meets "
                                f"burst {symbol.burst}")
            if low < loops_reached or symbol.research:
                raise Ambiguous(f"restart of context {context.index} at {low} meets the start "
                                f"or search of burst {symbol.burst}")

            # a match in the restart's own cycle or later moves no count
            if symbol.moved_count and low <= pilot + PILOT_TO_DECISION:
                context.position = symbol.position

            # words
            entry = next((e for e in self.corrections if e.get("burst") == symbol.burst), None)
            if entry is not None and low <= pilot + PILOT_TO_RESTART:
                self.corrections.remove(entry)
                context.ctx_freq, context.ctx_drift, context.ctx_phase = entry["before"]
                self.log.append(f"restart at {low} drops the words of burst {symbol.burst}")

            # search at the burst's end
            if low < armed:
                if self.symbols[-1] is not symbol or \
                        self.completed_searches and self.completed_searches[-1][5][1] >= symbol.end:
                    raise Ambiguous(f"restart of context {context.index}: the search may have "
                                    f"changed since the end of burst {symbol.burst}")
                symbol.candidate = self.requesting(context.index)
                self.written(symbol)

    def untrack(self, symbol, context):
        """A restart before the symbol's start cell reaches the loops: the whole burst is one
        of a context in acquisition, so nothing of it goes east or west, and it ends as a
        search candidate."""
        if self.symbols[-1] is not symbol:
            raise Ambiguous(f"restart of context {context.index}: burst {symbol.burst} is not the latest")
        self.east = [entry for entry in self.east if entry["burst"] != symbol.burst]
        if symbol.rotation_free_before is not None:
            self.rotation_free = symbol.rotation_free_before
        entry = next((e for e in self.corrections if e.get("burst") == symbol.burst), None)
        if entry is not None:
            self.corrections.remove(entry)
            context.ctx_freq, context.ctx_drift, context.ctx_phase = entry["before"]
        context.position = symbol.position
        context.update_window = (-1, -1)
        symbol.tracked = False
        symbol.estimated = False
        symbol.rotation = None
        symbol.pilot_cycle = None
        symbol.last_pilot_index = None
        self.log.append(f"restart of context {context.index} untracks burst {symbol.burst}")
        symbol.candidate = self.requesting(context.index)
        self.written(symbol)

    def abandon(self, t):
        search = self.search
        if t >= search.end[0]:
            raise Ambiguous(f"burst at {t} meets the end of a search {search.end}")
        if t <= self.refused_end + FILL_TO_SEARCH[1]:
            raise Ambiguous(f"burst at {t} frees the search while the burst written at "
                            f"{self.refused_end} may still be taken")
        self.search = None
        # a search abandoned by the decision's own cycle has never started, so its context keeps
        # the marks of rank that it had and the LFSR does not step
        if t + 1 <= search.symbol.end + 1 + END_TO_SEARCH_ARM:
            context = self.contexts[search.symbol.context]
            context.last_searched, context.passed_over, self.lfsr = search.marks
        self.not_searched(search.symbol)
        self.flags |= regs.FLAG_SEARCH_ABANDONED
        self.abandoned_searches.append((search.symbol.burst, search.symbol.context, t))
        self.log.append(f"search of burst {search.symbol.burst} abandoned at {t}")

    # Banks

    def bank_free(self, bank, t, first_carrier):
        """A bank is free once its rotation reader has passed the new first carrier."""
        symbol = self.bank_symbol[bank]
        if symbol is not None and symbol.held is not None:
            if t + 1 < symbol.held[0]:
                return False
            if t + 1 > symbol.held[1]:
                return True
            raise Ambiguous(f"bank {bank} at {t}: burst {symbol.burst} frees it in {symbol.held}")
        if symbol is None or not symbol.estimated:
            return True
        lead = min(symbol.rotation_cells, max(0, first_carrier - symbol.reader_first + 1))
        if t >= symbol.rotation[1] + lead:
            return True
        if t < symbol.rotation[0] + lead:
            return False
        raise Ambiguous(f"bank {bank} at {t}: rotation of burst {symbol.burst} from {symbol.rotation}")

    def choose_bank(self, t, first_carrier, named=None):
        """A free bank that no search reads, else a searched one, else none. Bank 0 goes first,
        so bank 1 need not be known when bank 0 is free and not searched. Where the block's
        timing leaves one bank open and the other is surely free, the burst takes a bank either
        way, and a case may name the one that the model records (named_bank)."""
        for symbol in self.open_banks:
            if t < bank_left(symbol):
                raise Ambiguous(f"burst at {t}: the bank of burst {symbol.burst} was named by the case")
        self.open_banks = []
        self.bank_named = False
        try:
            return self.free_bank(t, first_carrier)
        except Ambiguous:
            if named is None or not self.named_bank(t, first_carrier, named):
                raise
        self.open_banks = [symbol for symbol in self.bank_symbol if symbol is not None]
        self.bank_named = True
        return named

    def named_bank(self, t, first_carrier, named):
        """Whether the named bank may be free and the other surely is, with no search on either."""
        if self.search is not None:
            return False
        other = 1 - named
        try:
            if not self.bank_free(other, t, first_carrier):
                return False
        except Ambiguous:
            return False
        try:
            self.bank_free(named, t, first_carrier)
        except Ambiguous:
            return True
        return False

    def free_bank(self, t, first_carrier):
        searched = self.search.symbol.bank if self.search is not None else None
        if searched != 0 and self.bank_free(0, t, first_carrier):
            return 0
        free = [bank for bank in (0, 1) if self.bank_free(bank, t, first_carrier)]
        plain = [bank for bank in free if bank != searched]
        if plain:
            return plain[0]
        if free:
            return free[0]
        return None

    # Framing of the west input

    def reset_framing(self):
        self.input_end = -1
        self.open_burst = None
        self.headless = None
        self.remainder = None
        self.held_run = None
        self.run_window = None

    def headless_cells(self, index, t, c, carrier, cells, stream):
        """Cells from cycle t that come with no burst open, or that end the open burst of
        another context below its expected carrier. Returns whether their run is counted."""
        if self.open_burst is not None:
            open_context, expected = self.open_burst
            if open_context == c or carrier >= expected:
                raise ValueError(f"burst {index}: headless cells inside the open burst of context "
                                 f"{open_context} are not modelled")
            self.open_burst = None
            self.remainder = None
            self.headless = None

        control = self.control()
        if control & 1:
            self.flags |= regs.FLAG_NO_START
        if self.headless is None or self.headless[0] != c:
            self.send_run()
        if self.headless is not None and self.headless[0] == c:
            counted = self.headless[1]
        elif self.remainder is not None and self.remainder == [c, carrier]:
            counted = False
            self.log.append(f"burst {index}: remainder of context {c}'s last burst")
        elif control & 1 and self.config(c) & 1:
            counted = True
            self.count_headless(index, c, stream)
            self.run_window = (c, t, -1)
        else:
            counted = False
        if self.remainder is not None and self.remainder[0] == c:
            self.remainder[1] += cells
        self.headless = (c, counted)
        if counted:
            self.run_window = (c, self.run_window[1], t + cells)
        return counted

    def count_headless(self, index, c, stream):
        """A headless run of context c counts as a symbol of it, as a dropped burst does."""
        context = self.contexts[c]
        standard_index = (self.config(c) >> 1) & 1
        context.advance_count(self.rw[regs.std_frame(standard_index)])
        context.last_stream = stream
        context.last_headless = True
        self.remainder = None
        self.held_run = c
        if context.state == 3:
            self.drop_candidate(context, f"a run of burst {index} counted", "run")
        self.log.append(f"burst {index}: headless run counted for context {c}")

    def send_run(self):
        """The held run has ended other than in an accepted start of its context, so the
        block flags it. The count itself was made at its first cell: the block makes it at
        the run's end or through the late start, which is the same count for every later
        symbol, and the reads in between are ambiguous."""
        if self.held_run is not None:
            self.flags |= regs.FLAG_LOST_START
            self.lost_context = self.held_run
            count = self.input_end + 1 + RUN_END_TO_COUNT
            self.count_in_search(self.held_run, count, run=True)
            # a start cell in the count's own cycle also counts there, so it is left open
            context = self.contexts[self.held_run]
            if context.rejection == "run":
                context.rejection = (count, count + 1)
            self.held_run = None

    def check_run(self, t, address):
        if self.run_window is None:
            return
        c, low, high = self.run_window
        if low <= t <= high + 8 and address in (regs.FLAGS, regs.ctx_state(c)):
            raise Ambiguous(f"access to {address:03x} at {t} meets a counted run in {low}..{high}")

    # Bursts

    def burst(self, index, t, context_index, first_carrier, cells, fault=0, fault_index=0,
              stream=None, named_bank=None):
        """West burst whose first cell is driven in cycle t. named_bank is the bank that the
        model records where the burst takes one bank or the other as the block's timing falls
        (choose_bank), which changes nothing at the ports for a burst that writes every entry
        of its bank."""
        self.advance(t)
        if t < self.completed_after:
            raise Ambiguous(f"burst {index} at {t} comes before a search end that a read has passed")
        if t + 1 <= self.reset_end:
            raise Ambiguous(f"burst {index} starts in core reset")
        if self.open_release is not None and self.open_release[1] <= t <= self.open_release[2]:
            raise Ambiguous(f"burst {index} at {t} meets the release of burst {self.open_release[0]}, "
                            f"whose pilot list was written while it arrived")

        # a cycle without a cell since the last burst closes it, leaving a possible remainder
        if t > self.input_end:
            if self.open_burst is not None:
                self.remainder = list(self.open_burst)
            self.open_burst = None
            self.headless = None
            self.send_run()
        elif t < self.input_end:
            raise ValueError(f"burst {index} at {t} overlaps the burst before, which ends at {self.input_end}")

        # cells before the start flag
        lead = 0
        if fault == vec.FAULT_NO_START:
            lead = len(cells)
        elif fault == vec.FAULT_LATE_START:
            lead = fault_index
            if not 1 <= lead < len(cells):
                raise ValueError(f"burst {index}: late start at cell {lead} of {len(cells)}")
        counted_before = False
        if lead:
            counted_before = self.headless_cells(index, t, context_index, first_carrier, lead, stream)
            self.input_end = t + lead
            if lead == len(cells):
                return None
            t += lead
            first_carrier += lead
            cells = cells[lead:]
            fault = vec.FAULT_NONE
        late = self.headless is not None and self.headless[0] == context_index and self.headless[1]
        if lead and not late and counted_before:
            raise AssertionError("a counted lead must be taken over by its late start")

        # an accepted late start drops the run's flag, and any other start sends it
        if late and self.control() & 1 and self.config(context_index) & 1:
            self.held_run = None
        self.send_run()

        # the start cell opens a burst, taken or not, and ends any remainder
        self.headless = None
        self.remainder = None
        self.open_burst = [context_index, first_carrier + len(cells)]
        self.input_end = t + len(cells)
        count = len(cells)
        if fault == vec.FAULT_GAP and fault_index < len(cells):
            count = fault_index
            self.input_end += 1
            self.open_burst = None
            self.remainder = [context_index, first_carrier + count]
            self.headless_cells(index, t + count + 1, context_index, first_carrier + count, len(cells) - count, stream)

        # ignored cells, then those that are taken, and flags of those that are not
        control = self.control()
        config = self.config(context_index)
        if not control & 1:
            self.log.append(f"burst {index} ignored")
            return None
        if not config & 1:
            self.log.append(f"burst {index} ignored")
            return None
        taken = {}
        for i in range(count):
            if fault in (vec.FAULT_CARRIER, vec.FAULT_CONTEXT) and i == fault_index:
                self.flags |= regs.FLAG_ORDER
                continue
            taken[first_carrier + i] = cells[i]

        # every start of an enabled context advances its count, bank or not, except a late
        # start, whose headless run has already counted
        standard_index = (config >> 1) & 1
        context = self.contexts[context_index]
        # a restart that comes before the start cell reaches the loops has already made
        # this a burst of a context in acquisition
        low, high = context.restart_window
        if t <= high and not t + 1 <= low <= high < t + 1 + START_TO_LOOPS:
            raise Ambiguous(f"burst {index} at {t} meets the loop restart of context {context_index}")
        # a start of the searched context in the cycle in which its result is applied takes
        # the state that the result writes, except on contexts 0 and 1
        search = self.search
        if search is not None and search.exact and search.end[0] == t + 1 \
                and search.symbol.context == context_index and context_index >= 2:
            self.complete_search()
        self.hold_result(context_index, t + 1)
        self.count_in_search(context_index, t + 1)
        if not late:
            context.advance_count(self.rw[regs.std_frame(standard_index)])
        context.last_headless = False

        of_candidate = context.state == 0 and self.opened_by_candidate(context, t + 1, index)
        if named_bank is not None and len(taken) != 512:
            raise ValueError(f"burst {index}: a bank is named only for a burst of 512 cells")
        bank = self.choose_bank(t, first_carrier, named_bank)
        if bank is None:
            self.flags |= regs.FLAG_OVERRUN
            context.history_ok = False
            context.tmcc_run = 0
            context.last_stream = stream
            self.log.append(f"burst {index} dropped: no free bank")
            if context.state == 3:
                self.drop_candidate(context, f"burst {index} was dropped", (t + 1, t + 1))
            if of_candidate:
                # the context waits only if the rejection comes before the dropped burst's end
                low, high = context.rejection
                end = t + 1 + count
                if low <= end + END_TO_SEARCH_ARM and end < high:
                    raise Ambiguous(f"burst {index} of context {context_index} is dropped near the "
                                    f"rejection of its candidate in {low}..{high}")
                if end < low:
                    return None
            if self.requesting(context_index):
                context.waiting = True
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
                        received=count, stream=stream, position=context.position, lead=lead)
        self.bank_symbol[bank] = symbol
        self.symbols.append(symbol)
        context.last_stream = stream
        if self.bank_named:
            self.open_banks.append(symbol)

        if of_candidate:
            self.candidate_burst(symbol, context)
        elif context.state == 0:
            symbol.candidate = self.requesting(context_index)
        else:
            symbol.tracked = True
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

        # Without the last pilot's cell the estimate fails, whatever else the burst misses,
        # also when it starts above earlier pilots of the list.
        complete = pilots[-1].carrier + d in symbol.taken
        phases = []
        for position, pilot in enumerate(pilots if complete else []):
            carrier = pilot.carrier + d
            if carrier not in symbol.taken:
                raise Ambiguous(f"burst {symbol.burst} misses pilot {position} but not the last")
            phases.append(arith.bank_entry(symbol.taken[carrier]) & 0xFFFF)
        last_pilot_index = pilots[-1].carrier + d - symbol.first_carrier
        symbol.last_pilot_index = last_pilot_index + symbol.lead if complete else None

        if not complete:
            self.flags |= regs.FLAG_LOST_PILOT
            context.history_ok = False
            context.tmcc_run = 0
            end = symbol.end + 1
            rejection = (end, end)
            rereading = self.list_rereading(symbol, s, q)
            if rereading == "surely":
                # not cut at its end, so the bank and a candidate go at the failed estimate
                release = end + END_TO_FAILED_ESTIMATE
                symbol.held = (release, release)
                rejection = (release, release)
            else:
                self.bank_symbol[symbol.bank] = None
            if rereading == "maybe":
                self.open_release = (symbol.burst, symbol.end, symbol.end + END_TO_FAILED_ESTIMATE + 1)
                rejection = (end, end + END_TO_FAILED_ESTIMATE)
            self.log.append(f"burst {symbol.burst}: lost pilot")
            if context.state == 3:
                self.drop_candidate(context, f"burst {symbol.burst} lost a pilot", rejection)
            return

        sigma_prev = arith.wrap(context.ctx_phase >> 16, 16)

        history = None
        if context.history_ok and context.history_phase == (q - 1) % 4:
            history = context.history
        fit_a = self.rw[regs.fit_a(s, q)]
        fit_b = self.rw[regs.fit_b(s, q)]
        config = self.config(c)
        estimate = loops.estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev,
                                  loops.guard_term(d, config >> 16))

        # a rejected candidate's symbol holds its bank until the estimate and is not rotated
        pilot_cycle = symbol.start + last_pilot_index + 1
        if context.state == 3 and not self.confirm(symbol, context, estimate, pilots, pilot_cycle):
            symbol.pilot_cycle = pilot_cycle
            symbol.estimated = True
            symbol.rotation = (pilot_cycle + PILOT_TO_ROTATION[0], pilot_cycle + PILOT_TO_ROTATION[1])
            symbol.rotation_cells = 0
            context.update_window = (pilot_cycle + PILOT_TO_UPDATE[0], pilot_cycle + PILOT_TO_UPDATE[1])
            return

        state = context.loop if context.loop_valid else loops.LoopState()
        control = self.control()
        gains = self.rw[regs.ctx_gains(c)]
        advance = loops.predicted_advance(state, d, config >> 16)
        valid, bit = loops.tmcc_decision(pilots, estimate.errors, history, advance)
        update = loops.loop_update(state, estimate, d, config >> 16, gains, (control >> 4) & 0xF)
        research = context.state == 1 and self.research_due(c)
        context.history = estimate.errors
        context.history_phase = q
        context.history_ok = True

        # frame from the TMCC word, from the next symbol on
        frame_mark = context.position == 0 and context.frame_known
        if valid:
            context.tmcc_word = ((context.tmcc_word << 1) | bit) & 0xFFFF
            context.tmcc_run = min(context.tmcc_run + 1, 16)
        else:
            context.tmcc_run = 0
        restart = False
        if context.tmcc_run == 16 and context.tmcc_word in SYNC_WORDS:
            restart = self.sync_word(symbol, context, frame)
            symbol.moved_count = context.position != symbol.position

        pilot_cycle = symbol.start + last_pilot_index + 1
        symbol.pilot_cycle = pilot_cycle
        context.update_window = (pilot_cycle + PILOT_TO_UPDATE[0], pilot_cycle + PILOT_TO_UPDATE[1])

        # a count move restarts the loops before this symbol's own update is written back,
        # so the update only turns the symbol
        if restart:
            if research:
                raise Ambiguous(f"burst {symbol.burst}: a count move meets the confirming search")
            context.restart_loops()
            context.restart_window = (pilot_cycle, pilot_cycle + PILOT_TO_UPDATE[1])
        else:
            before = (context.ctx_freq, context.ctx_drift, context.ctx_phase)
            context.loop = update.state
            context.loop_valid = True
            context.ctx_freq = update.corr_freq
            context.ctx_drift = update.corr_drift
            context.ctx_phase = update.ctx_phase
            context.incoherent = update.coast
            if update.coast:
                self.log.append(f"burst {symbol.burst}: context {c} is incoherent and coasts")
            context.tracking_gains = update.state.count >= (gains >> 24) & 0xFF
            self.corrections.append({"context": c, "freq": update.corr_freq, "drift": update.corr_drift,
                                     "window": context.update_window, "burst": symbol.burst,
                                     "before": before})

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
        symbol.rotation_free_before = self.rotation_free
        self.rotation_free = (start[0] + len(cells), start[1] + len(cells))
        self.east.append({"burst": symbol.burst, "cells": cells, "cut_ok": False,
                          "pilot_cycle": pilot_cycle, "rotation": start})

    def list_rereading(self, symbol, s, q):
        """Whether the block may still be reading the burst's list again after a host write
        while the burst arrives: "surely" when the burst starts before the reading can be done
        and ends after the write, "maybe" when it may, else None. The reading is taken as done
        LIST_REREAD cycles after the write."""
        written = self.list_written.get((s, q))
        if written is None:
            return None
        low, high = written
        if symbol.start + 1 < low + LIST_REREAD and symbol.end + 1 >= high + WRITE_TO_END:
            return "surely"
        if low <= symbol.end and symbol.start <= high + LIST_REREAD:
            return "maybe"
        return None

    def candidate_burst(self, symbol, context):
        """A burst that a start cell opened while its context was a candidate that is rejected
        later. It is neither rotated nor searched and gives no estimate. Its bank is free from
        its end or from the rejection, whichever comes later, and at its decision it leaves its
        context waiting, as a burst of a context in acquisition that is not searched."""
        symbol.of_candidate = True
        low, high = context.rejection
        end = symbol.end + 1
        if end < high:
            symbol.held = (low, high)
        decision = end + END_TO_SEARCH_ARM
        if low <= decision < high:
            raise Ambiguous(f"the decision of burst {symbol.burst} meets the rejection of the candidate "
                            f"of context {context.index} in {low}..{high}")
        if decision >= high:
            self.not_searched(symbol)
        self.log.append(f"burst {symbol.burst} of context {context.index} was opened by its candidate")

    def sync_word(self, symbol, context, frame):
        """A match of either synchronization word on the symbol of count x. Returns whether
        it moves the count of a context that knows its frame or confirms a first match
        that is not a multiple of 4, which restarts the loops."""
        c = context.index
        x = symbol.position
        form = SYNC_WORDS.index(context.tmcc_word)
        if context.frame_known and frame and (16 - x) % frame == 0:
            context.candidate = None
            return False
        direct = not context.frame_known and x % 4 == 0
        confirmed = context.candidate is not None and context.candidate[0] == x \
            and context.candidate[1] != form
        if not direct and not confirmed:
            context.candidate = (x, form)
            self.log.append(f"burst {symbol.burst}: context {c} TMCC word {context.tmcc_word:04x} "
                            f"at count {x} awaits confirmation")
            return False
        context.candidate = None
        context.position = (context.position + 16 - x) % frame if frame else 0
        context.frame_known = True
        if direct:
            self.log.append(f"burst {symbol.burst}: context {c} finds TMCC word {context.tmcc_word:04x}")
            return False
        context.recounted = True
        self.log.append(f"burst {symbol.burst}: context {c} confirms TMCC word "
                        f"{context.tmcc_word:04x} at count {x} and moves its count")
        return True

    def finish(self, t):
        self.advance(t)
        if self.search is not None:
            raise Ambiguous(f"run ends at {t} inside a search")


def bank_left(symbol):
    """Cycle from which a tracked symbol has surely left its bank."""
    if symbol.held is not None:
        return symbol.held[1]
    if symbol.rotation is None:
        return symbol.end
    return symbol.rotation[1] + symbol.rotation_cells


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

"""One bench run built step by step: host operations, bursts and resets, with the model's answers."""

import copy

import numpy as np

import registers as regs
import vectors as vec
from block import Ambiguous, Block
from loops import fit_constants
from standards import STANDARDS
from stimulus import Channel, Transmitter

HOST_OP = 110
HOST_SRAM_OP = 700
POWER_ON = 24

# After a core reset the core reads its pilot lists before the register port performs a
# request, this many clk_core cycles beyond the reset's own synchronizers.
LIST_READ = 544
GUARD_RATIO = [7282, 16384]
THRESHOLD = [1_300_000, 2_150_000]


class Session:
    def __init__(self, name, seed, reg_phase_ps=0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.block = Block(STANDARDS)
        self.vectors = vec.RunVectors(name, reg_phase_ps=reg_phase_ps)
        self.host_free = 0
        self.now = 0
        self.transmitters = {}
        self.frame = [s.frame for s in STANDARDS]
        self.last_burst_start = None
        self.delay = 1
        self.loading = False
        self.spacing_ok = {}
        self.port_ready = 0

    # Time

    def at(self, t):
        if t < self.now:
            raise ValueError(f"{self.name}: event at {t} before {self.now}")
        self.now = t
        return t

    def idle_until(self, t):
        self.host_free = max(self.host_free, t)

    def next_start(self, at=None):
        """Cycle from which the next host operation can run. Writes while loading run ahead of
        the model's bound anyway, and hundreds of them follow the power-on reset, so only
        later operations wait for the port after a core reset."""
        start = max(self.host_free, at if at is not None else 0)
        return start if self.loading else max(start, self.port_ready)

    # Resets

    def reset(self, t, length, core=True, reg=True):
        self.at(t)
        which = (vec.RESET_CORE if core else 0) | (vec.RESET_REG if reg else 0)
        self.vectors.resets.append((t, which, length))
        if core:
            self.block.core_reset(t, length)
            self.port_ready = max(self.port_ready, t + length + 8 + LIST_READ)
        self.host_free = max(self.host_free, t + length + 8)

    def power_on(self):
        self.reset(0, POWER_ON)

    # Host

    def operation(self, code, address=0, data=0, mask=0xFFFFFFFF, argument=0, at=None,
                  duration=HOST_OP):
        start = self.next_start(at)
        self.at(start)
        # while loading, writes may run ahead of the model's bound
        not_before = (at or 0) if code == vec.OP_WRITE and self.loading else start
        self.vectors.host.append(vec.HostOp(not_before, code, address, data, mask, argument))
        self.host_free = start + duration
        return start, start + duration

    def access_time(self, address):
        busy = self.block.search is not None or self.block.bank_symbol != [None, None]
        return HOST_SRAM_OP if address >= 0x400 and busy else HOST_OP

    def write(self, address, data, at=None, duration=None, performed=None):
        """performed is the cycle, or the window of cycles, in which the write takes effect,
        where the case knows it from the RTL. Without it the write may take effect in any
        cycle of its operation."""
        if duration is None:
            duration = self.access_time(address)
        window = self.operation(vec.OP_WRITE, address, data, at=at, duration=duration)
        if performed is None:
            performed = window
        elif not isinstance(performed, tuple):
            performed = (performed, performed)
        self.block.write(window[1], address, data, performed)
        return window

    def write_timed(self, address, data, at=None):
        """A write whose acknowledge the bench times against the wait that the model gives
        it, as the block stands at the operation's start. Returns the operation's window and
        the wait in cycles."""
        start = self.next_start(at)
        self.block.advance(start)
        wait = 0
        for s in range(len(STANDARDS)):
            if address == regs.std_frame(s):
                wait = self.block.frame_wait(s, data & 0xFF)
        window = self.operation(vec.OP_WRITE_TIMED, address, data, argument=wait, at=at,
                                duration=HOST_OP + wait)
        self.block.write(window[1], address, data, window)
        return window, wait

    def expect(self, address, at=None, duration=None):
        if duration is None:
            duration = self.access_time(address)
        start = self.next_start(at)
        value, mask = self.block.read(start, address)
        late_value, late_mask = self.block.read(start + duration, address)
        if (value & mask) != (late_value & mask) or mask != late_mask:
            raise ValueError(f"{self.name}: read of {address:03x} changes in its window")
        self.operation(vec.OP_READ, address, value, mask, at=at, duration=duration)
        return value

    def read_near_core_reset(self, address, fall_ps, length, at=None):
        """A read whose rst_core_n pulse of length cycles falls fall_ps after reg_req rises,
        which the bench places against clk_reg. The read must return the value of the
        register as it is after the reset."""
        start = self.next_start(at)

        # the pulse lies somewhere inside the operation
        self.block.core_reset(start, 2 * HOST_OP)
        value, mask = self.block.read(start + 2 * HOST_OP, address)
        self.operation(vec.OP_READ_NEAR_CORE_RESET, address, value, mask, (fall_ps << 4) | length,
                       at=at, duration=2 * HOST_OP)
        self.port_ready = max(self.port_ready, self.host_free + 8 + LIST_READ)
        return value

    def poll(self, address, value, mask, tries=400, at=None):
        window = self.operation(vec.OP_POLL, address, value, mask, tries, at=at,
                                duration=HOST_OP * tries)
        return window

    # Configuration

    def configure_standards(self):
        for standard in STANDARDS:
            s = standard.index
            self.write(regs.std_carriers(s), standard.carriers_word())
            self.write(regs.std_frame(s), self.frame[s])
            for q in range(4):
                pilots = standard.fit_pilots(q)
                constants = fit_constants([p.carrier for p in pilots],
                                          sum(1 for p in pilots if not p.no_partner),
                                          standard.first)
                self.write(regs.fit_a(s, q), constants.fit_a)
                self.write(regs.fit_b(s, q), constants.fit_b)

    def configure_context(self, c, standard, threshold=None, gains=None, guard=None,
                          enable=True):
        if gains is None:
            gains = gains_word((2, 3, 6), (3, 5, 8), 6)
        if guard is None:
            guard = GUARD_RATIO[standard]
        if threshold is None:
            threshold = THRESHOLD[standard]
        self.write(regs.ctx_threshold(c), threshold)
        self.write(regs.ctx_gains(c), gains)
        self.write(regs.ctx_config(c), regs.config_word(enable, standard, guard))

    def enable(self, pair=False, delay=1):
        self.delay = delay
        self.write(regs.CONTROL, regs.control_word(True, pair, delay))

    # West

    def transmitter(self, c, standard, channel=None, seed=None):
        if channel is None:
            channel = Channel()
        channel.guard_ratio = GUARD_RATIO[standard]
        tx = Transmitter(STANDARDS[standard], channel,
                         seed if seed is not None else self.seed * 100 + c, self.delay)
        self.transmitters[c] = tx
        tx.frame = self.frame[standard]
        return tx

    def burst(self, c, t, fault=vec.FAULT_NONE, fault_index=0, first=0, cells=None,
              keep=None, position=None, pad=0, named_bank=None):
        """Send the context's next symbol at cycle t; keep limits the burst to its first cells,
        and pad adds random cells after its last. named_bank is passed to Block.burst."""
        self.at(t)
        tx = self.transmitters[c]
        standard = tx.standard
        context = self.block.contexts[c]
        if position is None:
            position = tx.position
        words, symbol_index = tx.symbol(position)
        tx.position = (position + 1) % tx.frame
        if cells is None:
            words = words[first:first + (keep if keep is not None else len(words))]
        else:
            words = cells
        if pad:
            words = list(words) + [int(w) for w in self.rng.integers(0, 1 << 32, pad)]
        if not words:
            raise ValueError(f"{self.name}: empty burst")
        index = len(self.vectors.bursts)
        corrections = len(self.block.corrections)
        symbol = self.block.burst(index, t, c, first, words, fault, fault_index, symbol_index,
                                  named_bank)
        if len(self.block.corrections) > corrections:
            entry = self.block.corrections[-1]
            tx.correction(symbol_index, entry["freq"], entry["drift"])
        last_pilot = vec.NO_PILOT
        if symbol is not None and symbol.last_pilot_index is not None:
            last_pilot = symbol.last_pilot_index
        spaced = self.last_burst_start is None or t - self.last_burst_start >= 1024
        self.last_burst_start = t
        self.vectors.bursts.append(vec.Burst(t, c, first, words, fault, fault_index, last_pilot))
        self.spacing_ok[index] = spaced
        return symbol

    def snapshot(self):
        memo = {id(self.vectors): self.vectors}
        for entry in self.block.east:
            memo[id(entry["cells"])] = entry["cells"]
        block = self.block
        shared = list(block.banks) + list(block.pattern) + [block.pilot_list]
        shared += [symbol.taken for symbol in block.symbols]
        shared += [context.history for context in block.contexts if context.history is not None]
        if block.search is not None:
            shared += [block.search.phases, block.search.pattern]
        for item in shared:
            memo[id(item)] = item
        held = {id(x) for x in self.block.bank_symbol if x is not None}
        if self.block.search is not None:
            held.add(id(self.block.search.symbol))
        for symbol in self.block.symbols:
            if id(symbol) not in held:
                memo[id(symbol)] = symbol
        lengths = {name: len(getattr(self.vectors, name))
                   for name in ("bursts", "host", "resets")}
        return copy.deepcopy(self.__dict__, memo), lengths

    def restore(self, saved):
        state, lengths = saved
        self.__dict__.clear()
        self.__dict__.update(state)
        for name, length in lengths.items():
            del getattr(self.vectors, name)[length:]

    def burst_when_clear(self, c, t, step=96, tries=16, **options):
        """Send a burst at t or, where the block's timing leaves the outcome open, a little later."""
        for attempt in range(tries):
            saved = self.snapshot()
            try:
                return self.burst(c, t + attempt * step, **options), t + attempt * step
            except Ambiguous as reason:
                self.restore(saved)
                last = reason
        raise last

    # Output

    def finish(self, t, figures=False):
        t = max(t, self.host_free + 200)
        self.at(t)
        self.block.finish(t)
        self.vectors.end_cycle = t
        self.vectors.figures = figures
        east = []
        for entry in self.block.east:
            start, frame, context, first, _ = entry["cells"][0]
            cells = [cell[4] for cell in entry["cells"]]
            east.append(vec.EastSymbol(entry["burst"], context, first, frame, cells,
                                       self.spacing_ok[entry["burst"]], entry["cut_ok"]))
        self.vectors.east = east
        self.vectors.corrections = [vec.corr_word(e["context"], e["freq"], e["drift"])
                                    for e in self.block.corrections]
        return self.vectors


def gains_word(acquisition, tracking, symbols):
    gp, gf, gd = acquisition
    tp, tf, td = tracking
    return (symbols << 24) | (td << 20) | (tf << 16) | (tp << 12) | (gd << 8) | (gf << 4) | gp

"""The bench runs: each builds a Session and returns its vectors."""

import arith
import registers as regs
import vectors as vec
from block import SEARCH_PASS
from session import HOST_OP, Session, gains_word
from standards import DRM, ISDB, STANDARDS, SYNC_WORDS
from stimulus import Channel

HOST_OP_AFTER_RESET = 2 * HOST_OP


def state_word(state, offset, position, frame_known=True):
    return ((position % 4) << 24) | ((position & 0xFF) << 16) | ((offset & 0x7F) << 8) \
        | (int(frame_known) << 2) | state


def pattern_fill(session, standard):
    """Pattern words with the unused bits and the differences of unflagged carriers random."""
    words = []
    for word in standard.pattern():
        spare = int(session.rng.integers(0, 8)) << 12
        if word & 0x8000:
            words.append(word | spare)
        else:
            words.append(spare | int(session.rng.integers(0, 4096)))
    return words


def pilot_fill(session, standard):
    words = standard.pilot_list()
    for q in range(4):
        for i in range(len(standard.pilots[q]), 64):
            words[64 * q + i] = int(session.rng.integers(0, 1 << 32)) & ~0x200
    return words


def setup(session, standards=(DRM, ISDB)):
    session.power_on()
    session.loading = True
    for s in standards:
        standard = STANDARDS[s]
        for k, word in enumerate(pattern_fill(session, standard)):
            session.write(regs.PATTERN[s] + k, word)
        words = pilot_fill(session, standard)
        for q in range(4):
            for i in range(len(standard.pilots[q])):
                session.write(regs.pilot_entry(s, q, i), words[64 * q + i])
    session.configure_standards()
    session.loading = False


def final_reads(session, contexts):
    search = session.block.search
    if search is not None:
        session.idle_until(search.end[1] + 200)
    for c in contexts:
        session.idle_until(session.block.contexts[c].update_window[1] + 200)
    session.expect(regs.FLAGS)
    for c in contexts:
        for address in (regs.ctx_state(c), regs.ctx_freq(c), regs.ctx_drift(c), regs.ctx_phase(c)):
            session.expect(address)


def search_figure(session, symbol):
    """Poll SEARCH_LAST until it names the searched context, then check its cycles
    against the port-side window."""
    c = symbol.context
    passes = session.block.passes
    session.poll(regs.SEARCH_LAST, (c << 24) | (passes << 16), 0x0F1F0000)
    session.block.advance(session.host_free + 3000)
    value, mask = session.block.read(session.host_free + 3000, regs.SEARCH_LAST)
    session.operation(vec.OP_SEARCH_FIGURE, regs.SEARCH_LAST, value, mask, symbol.burst)


# Run 1

def workload():
    session = Session("workload", 11)
    setup(session)
    rng = session.rng
    standards = {c: ISDB if c in (0, 1) or c >= 9 else DRM for c in range(16)}
    for c in range(16):
        session.configure_context(c, standards[c])
    session.enable()
    channels = {}
    for c in range(16):
        channel = Channel(offset=int(rng.integers(-24, 25)), frequency=float(rng.uniform(-0.3, 0.3)),
                          slope=float(rng.uniform(-0.002, 0.002)), sampling=float(rng.uniform(-4e-6, 4e-6)),
                          phase=float(rng.uniform(0, 1)), gain=float(rng.uniform(3000, 11000)),
                          noise=float(rng.uniform(30, 150)))
        channels[c] = channel
        tx = session.transmitter(c, standards[c], channel)
        tx.position = int(rng.integers(0, 4)) if standards[c] == ISDB else 36 + c % 4

    # foreground pair first, then every context in turn
    t = session.host_free + 200
    t, _ = round_robin(session, [0, 1], t, 8, 4000)
    figure_done = False

    def stretch(count, low, high):
        nonlocal t, figure_done
        for n in range(count):
            c = n % 16
            symbol, t = session.burst_when_clear(c, t)
            gap = int(rng.integers(low, high + 1))
            search = session.block.search
            previous = (session.block.search_last >> 24) & 0xF
            if not figure_done and low >= 3000 and symbol is not None and search is not None \
                    and search.symbol is symbol and previous != c:
                session.idle_until(symbol.end + 50)
                search_figure(session, symbol)
                figure_done = True
                gap = max(gap, session.host_free - t + 200)
            t += gap

    stretch(32, 1024, 1024)
    stretch(48, 3000, 8000)
    stretch(48, 1024, 1024)
    stretch(16, 3000, 8000)
    stretch(32, 1024, 1100)
    session.idle_until(t)
    final_reads(session, range(16))
    return session.finish(t + 2000, figures=True), session


def round_robin(session, contexts, t, count, spacing, jitter=0):
    """Bursts of the contexts in turn; returns the time after the last."""
    rng = session.rng
    symbols = []
    for n in range(count):
        c = contexts[n % len(contexts)]
        symbol, t = session.burst_when_clear(c, t)
        symbols.append(symbol)
        t += spacing + (int(rng.integers(0, jitter + 1)) if jitter else 0)
    return t, symbols


# Run 2

def idle_bursts():
    session = Session("idle_bursts", 22, reg_phase_ps=17700)
    session.frame = [8, 16]
    setup(session)
    plan = {4: (DRM, 6, 0.08), 12: (ISDB, -3, -0.12)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable(delay=3)
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, slope=0.0006,
                                                 noise=60)).position = 0
    t = session.host_free + 200
    for n in range(14):
        c = 4 if n % 2 == 0 else 12
        symbol, t = session.burst_when_clear(c, t)
        t += 9000 + int(session.rng.integers(0, 3000))
    session.idle_until(t)
    final_reads(session, plan)
    return session.finish(t + 500), session


# Run 3

def acquire_offset():
    """Offsets at both ends of the search, a guard-ratio step with no fraction, and
    a fraction near half a carrier."""
    session = Session("acquire_offset", 33, reg_phase_ps=3100)
    session.frame = [8, 16]
    setup(session)
    plan = {2: (DRM, -32, 0.21), 3: (DRM, 31, -0.17), 8: (ISDB, -32, -0.26), 9: (ISDB, 31, 0.33),
            10: (ISDB, 1, 0.0), 5: (DRM, 4, 0.45)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        slope = 0.0 if c == 10 else 0.0008
        gain = 30000.0 if c == 5 else 8000.0
        tx = session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, slope=slope,
                                                      phase=0.1 * c, gain=gain, noise=80))
        tx.position = 0
    contexts = list(plan)
    spacing = 900 + session.block.passes * SEARCH_PASS[1]
    t = session.host_free + 200
    for c in contexts:
        symbol, t = session.burst_when_clear(c, t)
        search = session.block.search
        if search is not None and search.symbol is symbol:
            session.expect(regs.SEARCH, at=search.start[1] + SEARCH_PASS[1] + 40)
        t = max(t + spacing, session.host_free + 200)
    t = acquire_all(session, plan, t, spacing=spacing, rounds=16)
    session.idle_until(t)
    for c in contexts:
        session.expect(regs.ctx_state(c))
    t = session.host_free + 200
    t, _ = round_robin(session, contexts, t, len(contexts) * 13, 3000, jitter=300)
    session.idle_until(t)
    final_reads(session, contexts)
    for s in (DRM, ISDB):
        session.expect(regs.std_carriers(s))
    session.expect(regs.SEARCH_LAST)
    return session.finish(t + 1000), session


# Run 4

def sram_windows():
    session = Session("sram_windows", 44, reg_phase_ps=27300)
    session.power_on()
    session.loading = True
    rng = session.rng

    # register map at reset
    for address in sorted(regs.read_only_defaults()) + [regs.CONTROL]:
        session.expect(address)
    masks = regs.writable_masks()
    for address in sorted(masks):
        session.expect(address)
    for address in sorted(masks):
        if address == regs.CONTROL or (0x040 <= address < 0x080 and address % 4 == 0):
            value = int(rng.integers(0, 1 << 32)) & ~0x5 & 0xFFFFFFFF
        else:
            value = int(rng.integers(0, 1 << 32))
        session.write(address, value)
    for address in sorted(masks):
        session.expect(address)
    unlisted = regs.unlisted_addresses()
    picks = [0x005, 0x00F, 0x02A, 0x03F, 0x0C0, 0x0FF, 0x100, 0x3FF, 0x600, 0x7FF, 0xC00, 0xFFF]
    picks += [unlisted[int(i)] for i in rng.integers(0, len(unlisted), 20)]
    for address in picks:
        session.write(address, int(rng.integers(0, 1 << 32)))
        session.expect(address)
    for address in (regs.INFO, regs.SEARCH_LAST, regs.ctx_state(3), regs.ctx_phase(12)):
        session.write(address, 0xFFFFFFFF)
        session.expect(address)
    session.write(regs.ctx_config(6), 0x4)
    session.expect(regs.ctx_config(6))

    # every window word, with all contexts idle
    contents = {}
    for standard in STANDARDS:
        for k, word in enumerate(pattern_fill(session, standard)):
            contents[regs.PATTERN[standard.index] + k] = word | (int(rng.integers(0, 1 << 16)) << 16)
        for i, word in enumerate(pilot_fill(session, standard)):
            contents[regs.PILOT_LIST + 256 * standard.index + i] = word
    for address in sorted(contents):
        session.write(address, contents[address])
    for address in sorted(contents):
        session.expect(address)

    # the same during traffic: both standards searching and tracking
    session.configure_standards()
    session.loading = False
    plan = {0: (DRM, 3, 0.1), 1: (ISDB, -5, -0.2), 7: (ISDB, 9, 0.05), 13: (DRM, -2, 0.15)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, noise=70)).position = 0
    t = session.host_free + 200
    traffic = sorted(contents)
    picks = [traffic[int(i)] for i in rng.integers(0, len(traffic), 60)]
    contexts = list(plan)
    for n in range(24):
        symbol, t = session.burst_when_clear(contexts[n % 4], t)
        session.idle_until(t + 100)
        for address in picks[n * 5 // 2:(n + 1) * 5 // 2]:
            session.write(address, contents[address], at=t + 100)
            session.expect(address)
        t = max(t + 2600, session.host_free + 300)
    session.idle_until(t)
    final_reads(session, contexts)
    return session.finish(t + 500), session


# Run 5

def timing_slope():
    """Large timing slopes from the start, with no frequency error: ISDB-Tsb at 0.03
    and 0.038 turn a carrier is past the 1/48 at which the 24-carrier gaps of
    release 1.1 unwrap wrongly. Then the slope field of CTX_PHASE is driven past
    its positive end."""
    session = Session("timing_slope", 55, reg_phase_ps=9900)
    session.frame = [8, 16]
    setup(session)
    plan = {6: (DRM, 2, 0.012), 11: (ISDB, -4, 0.02), 12: (ISDB, 5, 0.03), 13: (ISDB, 7, 0.038)}
    for c, (standard, offset, slope) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, slope) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, slope=slope, noise=60)).position = 0
    t = session.host_free + 200
    t = acquire_all(session, plan, t, rounds=12)
    t, _ = round_robin(session, list(plan), t, 64, 1100, jitter=200)
    session.idle_until(t)
    final_reads(session, plan)
    for c, (standard, offset, slope) in plan.items():
        words = [e["freq"] for e in session.block.corrections if e["context"] == c]
        worst = max(abs(arith.wrap(word, 24)) for word in words[-8:])
        assert worst < 0.002 * 2 ** 24, f"frequency word of context {c} reaches {worst}"
        estimate = arith.wrap(session.block.contexts[c].ctx_phase >> 16, 16) / 2 ** 19
        assert abs(estimate - slope) < 0.002, f"context {c} tracks a slope of {estimate:.4f}"
    t = slope_saturation(session, 6, session.host_free + 200)
    return session.finish(t + 500), session


def slope_saturation(session, c, t):
    """The slope field of CTX_PHASE saturates at its positive end. With the fit
    constants of the specification the DRM+ unwrap over 8 carriers keeps the fitted
    slope below 1/16 turn a carrier, the field's end, so the host writes each DRM+
    FIT_B with its exponent 3 lower, which scales the fitted slope by 8, and the
    context at 0.012 reads as about 0.1. The phase gain shift is 0, so the slope
    follows the fit at once, and the drift gain shift 15 keeps the drift words
    from steering the slope back."""
    session.idle_until(t)
    session.write(regs.ctx_gains(c), gains_word((0, 3, 15), (0, 5, 15), 6))
    for q in range(4):
        session.write(regs.fit_b(DRM, q), session.block.rw[regs.fit_b(DRM, q)] - (3 << 28))
    t = session.host_free + 200
    saturated = 0
    for n in range(5):
        symbol, t = session.burst_when_clear(c, t)
        t += 1100
        session.idle_until(t)
        saturated += session.expect(regs.ctx_phase(c)) >> 16 == 0x7FFF
        t = session.host_free + 200
    assert saturated >= 3, "slope_saturation: the slope field does not saturate"
    final_reads(session, [c])
    return session.host_free + 200


# Run 6

def acquire_all(session, plan, t, spacing=None, rounds=8):
    """Bursts in turn until every context of the plan has acquired."""
    contexts = list(plan)
    if spacing is None:
        spacing = max(3500, 900 + session.block.passes * 560)
    for _ in range(rounds):
        waiting = [c for c in contexts if session.block.contexts[c].state == 0]
        if not waiting:
            break
        for c in waiting:
            symbol, t = session.burst_when_clear(c, t)
            t += spacing
    missing = [c for c in contexts if session.block.contexts[c].state == 0]
    if missing:
        raise ValueError(f"{session.name}: contexts {missing} did not acquire")
    return t


def align_cut_burst(session, c, t):
    """Bursts of ISDB-Tsb context c until its next symbol is of pilot phase 0 but not a
    frame start, so that a burst cut at the last active carrier ends at its last pilot
    and asks for no second search."""
    frame = session.frame[ISDB]
    while (session.block.contexts[c].position + 1) % 4 != 0 \
            or (session.block.contexts[c].position + 1) % frame == 0:
        symbol, t = session.burst_when_clear(c, t)
        t += 3000
    return t


def threshold_at(session, c, t, found, behind=None):
    """Write CTX_THRESHOLD of c so that the search of its next symbol lies exactly at the
    rule: one below power >> 2 finds a peak, equal to it does not. The power is taken
    from a trial of the same symbol, which the session then forgets."""
    session.block.advance(t)
    if session.block.search is not None:
        t = session.block.search.end[1] + 200
    saved = session.snapshot()
    if behind is not None:
        session.burst(behind, t, keep=STANDARDS[ISDB].last + 1)
    symbol = session.burst(c, t + 2000)
    search = session.block.search
    assert search is not None and search.symbol is symbol
    session.block.advance(search.end[1])
    power = session.block.completed_searches[-1][3]
    session.restore(saved)
    session.write(regs.ctx_threshold(c), (power >> 2) - (1 if found else 0), at=t)
    return session.host_free + 200


def three_bursts():
    """Bursts closer than the contract, three in a row, and one that finds no bank."""
    session = Session("three_bursts", 66, reg_phase_ps=21100)
    session.frame = [8, 16]
    setup(session)
    plan = {3: (DRM, 0, 0.05), 8: (ISDB, 0, -0.1), 9: (ISDB, 2, 0.12), 14: (DRM, -1, 0.02)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.configure_context(15, ISDB)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, noise=60)).position = 0
    session.transmitter(15, ISDB, Channel(noise=60))
    t = acquire_all(session, plan, session.host_free + 200)

    # three bursts back to back, at the minimum spacing and then closer
    for spacing in (1024, 497, 700, 497):
        for c in (8, 9, 8):
            symbol, t = session.burst_when_clear(c, t)
            t += spacing
        t += 3000

    # DRM bursts 300 cycles apart
    for n in range(6):
        symbol, t = session.burst_when_clear(3 if n % 2 else 14, t)
        t += 300
    t += 3000

    # no free bank: A ends at its last pilot and B starts before A's rotation, so B
    # takes the other bank. C then finds A rotating with its reader behind C's first
    # carrier and B waiting for its estimate.
    while (session.block.contexts[8].position + 1) % 4 != 0 \
            or (session.block.contexts[14].position + 1) % 4 != 2:
        c = 8 if (session.block.contexts[8].position + 1) % 4 != 0 else 14
        symbol, t = session.burst_when_clear(c, t)
        t += 3000
    keep = STANDARDS[ISDB].last + 1
    session.burst(8, t, keep=keep)
    t += keep
    keep = STANDARDS[DRM].last + 1
    session.burst(14, t, keep=keep)
    t += keep
    session.burst(15, t, first=400, keep=20)
    t += 3000
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.write(regs.FLAGS, regs.FLAG_OVERRUN)
    session.expect(regs.FLAGS)
    t = session.host_free + 200

    # and later bursts still work
    t, _ = round_robin(session, list(plan), t, 8, 1024)

    # context 15 at the search threshold: power >> 2 equal to it finds no peak
    session.transmitters[15].position = 2
    t = threshold_at(session, 15, t, found=False)
    symbol, t = session.burst_when_clear(15, t)
    assert session.block.search.symbol is symbol
    t = session.block.search.end[1] + 200
    session.idle_until(t)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(15))
    t = session.host_free + 200

    # a search of context 15 loses its bank in its last pass: a burst cut at its last
    # pilot fills the other bank, and the burst right behind it finds that one waiting
    # for its estimate
    t = align_cut_burst(session, 8, t)
    searched, t = session.burst_when_clear(15, t)
    search = session.block.search
    assert search is not None and search.symbol is searched
    session.expect(regs.SEARCH, at=search.start[1] + 150)
    keep = STANDARDS[ISDB].last + 1
    t = search.start[1] + (session.block.passes - 1) * SEARCH_PASS[1] + 20 - keep
    session.burst(8, t, keep=keep)
    t += keep
    session.burst(14, t)
    assert session.block.abandoned_searches[-1][0] == searched.burst
    t += 3000
    session.idle_until(t)
    session.expect(regs.SEARCH)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(15))
    session.expect(regs.FLAGS)
    session.write(regs.FLAGS, regs.FLAG_SEARCH_ABANDONED)
    session.expect(regs.FLAGS)

    # the context is searched again on its next symbol, in the other bank behind a
    # cut burst, with the threshold one below power >> 2
    t = session.host_free + 200
    t = align_cut_burst(session, 8, t)
    t = threshold_at(session, 15, t, found=True, behind=8)
    session.burst(8, t, keep=keep)
    t += keep
    symbol = session.burst(15, t)
    assert session.block.search.symbol is symbol and symbol.bank != session.block.symbols[-2].bank
    t = session.block.search.end[1] + 200
    session.idle_until(t)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(15))
    assert session.block.contexts[15].state == 1
    t = session.host_free + 200
    t, _ = round_robin(session, [8, 15], t, 4, 1024)
    session.idle_until(t)
    final_reads(session, list(plan) + [15])
    return session.finish(t + 500), session


# Run 7

def reset_reg():
    """A register-side reset during a pending pattern write, and a read in the
    first cycle after it, in mid-traffic."""
    session = Session("reset_reg", 77, reg_phase_ps=13300)
    session.frame = [8, 16]
    setup(session)
    plan = {2: (DRM, 5, 0.07), 10: (ISDB, -6, -0.04)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, noise=60)).position = 0
    session.transmitter(4, DRM, Channel(offset=1, noise=60)).position = 3
    t = acquire_all(session, plan, session.host_free + 200)
    session.idle_until(t)
    session.configure_context(4, DRM)
    t = session.host_free + 200

    for round_index in range(3):
        # a search of the DRM context in acquisition holds its pattern SRAM
        symbol, t = session.burst_when_clear(4, t)
        search = session.block.search
        assert search is not None and search.symbol is symbol
        address = regs.PATTERN[DRM] + 100 + round_index
        old = session.block.pattern[DRM][100 + round_index]
        request = symbol.start + 560
        session.operation(vec.OP_WRITE_CUT, address, old ^ 0x7000, at=request, duration=0)
        session.reset(request + 60, 30, core=False, reg=True)
        session.operation(vec.OP_READ_AFTER_RESET, regs.std_carriers(DRM),
                          STANDARDS[DRM].carriers_word(), at=request + 60, duration=HOST_OP_AFTER_RESET)
        session.expect(address)
        # traffic goes on while the port is reset
        t = max(symbol.end + 400, t + 1024)
        for c in plan:
            symbol, t = session.burst_when_clear(c, t)
            t += 1024
        session.reset(t - 600, 40, core=False, reg=True)
        session.idle_until(t)
        t += 2000
    session.idle_until(t)
    final_reads(session, plan)
    return session.finish(t + 500), session


# Run 8

def diversity_fade():
    """The foreground pair with branch 0 faded and CONTROL.pair set, both branches
    one symbol 1,024 cycles apart and the next symbol once the search has ended.
    The requirement is that both acquire, so the generator fails if the model does
    not show it, and the reads of CTX_STATE check it at the ports."""
    session = Session("diversity_fade", 88, reg_phase_ps=5500)
    setup(session, standards=(DRM,))
    for c in (0, 1):
        session.configure_context(c, DRM)
    session.enable(pair=True)
    session.transmitter(0, DRM, Channel(offset=7, frequency=0.05, gain=300, noise=700)).position = 38
    session.transmitter(1, DRM, Channel(offset=7, frequency=0.05, gain=7000, noise=60)).position = 38
    t = session.host_free + 200
    tracked = 0
    for pair in range(120):
        symbol, t = session.burst_when_clear(0, t)
        symbol, t = session.burst_when_clear(1, t + 1024)
        t += 1024
        search = session.block.search
        if search is not None:
            # which branch was searched, and whether it found the peak
            session.idle_until(search.end[1] + 100)
            session.expect(regs.SEARCH_LAST)
            t = max(t, session.host_free + 100)
        if all(session.block.contexts[c].state != 0 for c in (0, 1)):
            tracked += 1
            if tracked == 2:
                break
    else:
        raise ValueError("diversity_fade: the pair did not acquire")
    session.idle_until(t)
    for c in (0, 1):
        context = session.block.contexts[c]
        assert context.state == 1 and context.offset == 7 and context.frame_known
        session.operation(vec.OP_READ, regs.ctx_state(c), state_word(1, 7, 0), 0x7F07)
    final_reads(session, (0, 1))
    return session.finish(session.host_free + 200), session


# Run 9

def same_context():
    """One context twice in a row: at the minimum spacing, and back to back with
    the second burst starting right after the first one's last pilot."""
    session = Session("same_context", 99, reg_phase_ps=35100)
    session.frame = [8, 16]
    setup(session)
    plan = {5: (ISDB, 0, 0.09), 6: (DRM, 0, -0.06)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, slope=0.001,
                                                 noise=60)).position = 0
    t = acquire_all(session, plan, session.host_free + 200)

    for c in plan:
        for n in range(4):
            symbol, t = session.burst_when_clear(c, t)
            t += 1024
    t += 2000
    # the burst ends at its last pilot, which is the last active carrier in one pilot phase
    ends = {ISDB: 0, DRM: 2}
    for repeat in range(3):
        for c, (standard, offset, frequency) in plan.items():
            while (session.block.contexts[c].position + 1) % 4 != ends[standard]:
                symbol, t = session.burst_when_clear(c, t)
                t += 3000
            keep = STANDARDS[standard].last + 1
            session.burst(c, t, keep=keep)
            t += keep
            symbol, t = session.burst_when_clear(c, t, step=1, tries=1)
            t += 3000

    # the same with the first burst in bank 1: a burst of the other context, cut at its
    # last pilot, holds bank 0 when the pair starts. The first of the pair then ends at
    # its last pilot, or one carrier before it.
    for cut in (0, 1):
        while (session.block.contexts[6].position + 1) % 4 != ends[DRM] \
                or (session.block.contexts[5].position + 1) % 4 != ends[ISDB]:
            c = 6 if (session.block.contexts[6].position + 1) % 4 != ends[DRM] else 5
            symbol, t = session.burst_when_clear(c, t)
            t += 3000
        keep = STANDARDS[DRM].last + 1
        session.burst(6, t, keep=keep)
        t += keep
        keep = STANDARDS[ISDB].last + 1 - cut
        first = session.burst(5, t, keep=keep)
        t += keep
        second = session.burst(5, t)
        assert (first.bank, second.bank) == (1, 0)
        t += 3000

    # the first burst ends one carrier before its last pilot, so the second takes the
    # state as it was before the first
    for c, (standard, offset, frequency) in plan.items():
        q = (session.block.contexts[c].position + 1) % 4
        keep = STANDARDS[standard].pilots[q][-1].carrier + offset
        session.burst(c, t, keep=keep)
        t += keep
        symbol, t = session.burst_when_clear(c, t, step=1, tries=1)
        t += 1024
        symbol, t = session.burst_when_clear(c, t)
        t += 3000
        session.idle_until(t)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, regs.FLAG_LOST_PILOT)
        t = max(t, session.host_free + 200)
    session.idle_until(t)
    final_reads(session, plan)
    return session.finish(t + 500), session


# Run 10

def reset_core():
    """The core reset alone, in mid-burst and in mid-rotation, with a read held
    over the reset and a burst in the first cycle after it."""
    session = Session("reset_core", 110, reg_phase_ps=31700)
    session.frame = [8, 16]
    setup(session)
    plan = {1: (DRM, -3, 0.06), 12: (ISDB, 4, -0.09)}

    def configure():
        for c, (standard, offset, frequency) in plan.items():
            session.configure_context(c, standard)
        session.enable()

    session.configure_standards()
    configure()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, noise=60)).position = 0
    t = acquire_all(session, plan, session.host_free + 200)
    t, _ = round_robin(session, list(plan), t, 4, 2000)

    # reset in mid-burst, before its last pilot
    symbol, t = session.burst_when_clear(12, t)
    length = 40
    session.operation(vec.OP_READ_IN_CORE_RESET, regs.CONTROL, 0, 0xFFFFFFFF, at=t + 60, duration=0)
    session.reset(t + 100, length, core=True, reg=False)
    session.host_free = t + 100 + length + 200
    session.expect(regs.FLAGS)
    session.configure_standards()
    configure()
    for c in plan:
        session.transmitters[c].position = 0 if plan[c][0] == DRM else session.transmitters[c].position
    t = session.host_free + 200
    t = acquire_all(session, plan, t, rounds=16)
    t, _ = round_robin(session, list(plan), t, 4, 2000)

    # reset in mid-rotation, with a burst in the first cycle after it
    symbol, t = session.burst_when_clear(1, t)
    pulse = symbol.rotation[1] + 60
    session.reset(pulse, length, core=True, reg=False)
    session.host_free = pulse + length + 200
    first = pulse + length + 2
    session.burst(12, first)
    session.expect(regs.FLAGS)
    session.configure_standards()
    configure()
    t = session.host_free + 200
    t = acquire_all(session, plan, t, rounds=16)
    t, _ = round_robin(session, list(plan), t, 4, 2000)
    session.idle_until(t)
    final_reads(session, plan)

    # a read acknowledged before the reset, with reg_req still high through it, is
    # performed again once the core is out of reset
    start = session.host_free + 100
    before, _ = session.block.read(start, regs.CONTROL)
    session.operation(vec.OP_READ_OVER_CORE_RESET, regs.CONTROL, before, 0xFFFFFFFF,
                      argument=0, at=start, duration=0)
    session.reset(start + 300, length, core=True, reg=False)
    after, _ = session.block.read(start + 300 + length + 10, regs.CONTROL)
    assert after == 0
    session.host_free = start + 300 + length + 300
    session.expect(regs.FLAGS)
    final_reads(session, plan)
    return session.finish(session.host_free + 500), session


# Run 11

def malformed():
    """Input errors: no start flag, a start flag one cell late, carriers out of
    order, a change of context inside a burst, a gap, a burst cut before its last
    pilot, and bursts while the block or the context is disabled."""
    session = Session("malformed", 121, reg_phase_ps=1900)
    session.frame = [8, 16]
    setup(session)
    plan = {0: (ISDB, 2, 0.03), 9: (DRM, -4, -0.05)}
    for c, (standard, offset, frequency) in plan.items():
        session.configure_context(c, standard)
    session.enable()
    for c, (standard, offset, frequency) in plan.items():
        session.transmitter(c, standard, Channel(offset=offset, frequency=frequency, noise=60)).position = 0
    t = acquire_all(session, plan, session.host_free + 200)

    cases_list = [
        (0, dict(fault=vec.FAULT_NO_START), regs.FLAG_NO_START | regs.FLAG_LOST_START),
        (9, dict(fault=vec.FAULT_LATE_START, fault_index=1), regs.FLAG_NO_START | regs.FLAG_LOST_START),
        (9, dict(fault=vec.FAULT_CARRIER, fault_index=3), regs.FLAG_ORDER),
        (0, dict(fault=vec.FAULT_CONTEXT, fault_index=490), regs.FLAG_ORDER),
        (9, dict(fault=vec.FAULT_GAP, fault_index=100), regs.FLAG_NO_START | regs.FLAG_LOST_PILOT),
        (0, dict(keep=300), regs.FLAG_LOST_PILOT),
        (9, dict(keep=150), regs.FLAG_LOST_PILOT),
    ]
    for c, options, flags in cases_list:
        symbol, t = session.burst_when_clear(c, t)
        t += 2000
        symbol, t = session.burst_when_clear(c, t, **options)
        t += 2000
        symbol, t = session.burst_when_clear(9 if c == 0 else 0, t)
        t += 2000
        session.idle_until(t)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, flags)
        session.expect(regs.FLAGS)
        t = session.host_free + 200

    # disabled context, then disabled block: ignored without a flag
    session.write(regs.ctx_config(9), regs.config_word(False, DRM, 7282))
    t = session.host_free + 200
    for n in range(2):
        symbol, t = session.burst_when_clear(9, t)
        t += 1500
        symbol, t = session.burst_when_clear(0, t)
        t += 1500
    session.idle_until(t)
    session.write(regs.CONTROL, 0)
    t = session.host_free + 200
    for n in range(2):
        session.burst(0, t, fault=vec.FAULT_NO_START)
        t += 1500
        session.burst(9, t)
        t += 1500
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.write(regs.ctx_config(9), regs.config_word(True, DRM, 7282))
    session.enable()
    t = session.host_free + 200
    t, _ = round_robin(session, list(plan), t, 6, 1500)

    # a restart returns context 0 to acquisition, and it is searched again
    session.idle_until(t)
    session.write(regs.ctx_config(0), regs.config_word(True, ISDB, 16384, restart=True))
    session.operation(vec.OP_READ, regs.ctx_state(0), session.block.contexts[0].state_word(), 0x7)
    t = session.host_free + 200
    t, _ = round_robin(session, [9], t, 2, 1500)
    t = acquire_all(session, plan, t)
    t, _ = round_robin(session, list(plan), t, 4, 1500)
    session.idle_until(t)
    final_reads(session, plan)
    return session.finish(t + 500), session


RUNS = {
    "workload": workload,
    "idle_bursts": idle_bursts,
    "acquire_offset": acquire_offset,
    "sram_windows": sram_windows,
    "timing_slope": timing_slope,
    "three_bursts": three_bursts,
    "reset_reg": reset_reg,
    "diversity_fade": diversity_fade,
    "same_context": same_context,
    "reset_core": reset_core,
    "malformed": malformed,
}


# ISDB-Tsb frame from the TMCC word

TMCC_FRAME = 20


def tmcc_session(name, seed):
    """ISDB-Tsb alone, on 20-symbol frames, which hold B0 and the whole word and keep
    the run short; the rules do not depend on the frame length."""
    session = Session(name, seed, reg_phase_ps=7300)
    session.frame = [8, TMCC_FRAME]
    setup(session, standards=(ISDB,))
    return session


def tmcc_contexts(session, plan, pair=False):
    """Enable the plan's contexts. Every enabled context in acquisition takes its turn
    in the search order, so each group is enabled only when its bursts begin."""
    for c in plan:
        session.configure_context(c, ISDB)
    session.enable(pair=pair)
    for c, (position, first_word, offset) in plan.items():
        tx = session.transmitter(c, ISDB, Channel(offset=offset, frequency=0.04, slope=0.0004, noise=50))
        tx.position = position
        tx.first_word = first_word


def until_framed(session, contexts, t, spacing, limit=400):
    """Bursts in turn until every context has passed a frame start with its frame known."""
    marked = set()
    for n in range(limit):
        c = contexts[n % len(contexts)]
        symbol, t = session.burst_when_clear(c, t)
        context = session.block.contexts[c]
        if context.frame_known and context.position == 0 and context.state != 0:
            marked.add(c)
        t += spacing
        if marked == set(contexts):
            return t
    raise ValueError(f"{session.name}: contexts {set(contexts) - marked} found no frame")


SEARCH_PLAN = {8: (0, 0, -32), 9: (1, 1, 31), 10: (2, 0, -13), 11: (3, 1, 22)}
PHASE_PLAN = {2: (5, 0, 3), 3: (6, 1, -5), 4: (7, 0, 11), 5: (12, 1, -20)}
PAIR_PLAN = {0: (3, 0, 6), 1: (3, 0, 6)}
FAULT_PLAN = {6: (1, 0, 4), 7: (2, 1, -3)}


def record(session, plan):
    """Keep each context's state and its transmitter's frame position for the model
    tests, since the core reset at the end of the run clears them."""
    for c in plan:
        context = session.block.contexts[c]
        tx = session.transmitters[c]
        session.recorded[c] = dict(frame_known=context.frame_known, position=context.position,
                                   offset=context.offset, true_position=(tx.position - 1) % tx.frame)


def search_on_each_phase(session, t):
    """Acquisition with the first searched symbol of each pilot phase, at the ends of
    the search range and mid-frame, on both forms of the word."""
    plan = {**PHASE_PLAN, **SEARCH_PLAN}
    tmcc_contexts(session, plan)
    t = max(t, session.host_free + 200)
    t = acquire_all(session, plan, t, rounds=16)
    session.idle_until(t)
    for c, (position, first_word, offset) in plan.items():
        assert session.block.contexts[c].offset == offset
        session.expect(regs.ctx_state(c))
    session.expect(regs.SEARCH_LAST)
    t = session.host_free + 200
    t = until_framed(session, list(plan), t, 1100)
    t, _ = round_robin(session, list(plan), t, len(plan), 1100)
    session.idle_until(t)
    final_reads(session, plan)
    record(session, plan)
    return session.host_free + 200


def pair_in_both_orders(session, t):
    """The ISDB-Tsb pair, branch 1's burst of a symbol before and after branch 0's."""
    tmcc_contexts(session, PAIR_PLAN, pair=True)
    t = max(t, session.host_free + 200)
    for n in range(400):
        order = (0, 1) if n % 3 else (1, 0)
        for c in order:
            symbol, t = session.burst_when_clear(c, t)
            t += 1100
        contexts = session.block.contexts
        if any(contexts[c].state == 0 for c in (0, 1)):
            t += 4800
        if all(contexts[c].frame_known and contexts[c].position == 0 for c in (0, 1)):
            break
    else:
        raise ValueError(f"{session.name}: the pair found no frame")
    t, _ = round_robin(session, [1, 0], t, 6, 1100)
    session.idle_until(t)
    final_reads(session, PAIR_PLAN)
    record(session, PAIR_PLAN)
    return session.host_free + 200


def faults_inside_the_word(session, t):
    """A malformed burst and a burst dropped for want of a bank inside the word, and a
    core reset in the middle of the next one."""
    plan = FAULT_PLAN
    tmcc_contexts(session, plan)
    t = max(t, session.host_free + 200)
    t = acquire_all(session, plan, t, rounds=12)
    transmitters = session.transmitters
    while transmitters[6].position != 4:
        symbol, t = session.burst_when_clear(6, t)
        t += 1100

    # malformed: cut before the last pilot
    symbol, t = session.burst_when_clear(6, t, keep=300)
    t += 1100

    # dropped: context 6 and then 7 end at their last pilots, and the burst of 7
    # right behind them finds one bank waiting for its estimate and the other
    # rotating with its reader behind the burst's first carrier
    while transmitters[7].position != 9:
        symbol, t = session.burst_when_clear(7, t)
        t += 1100
    assert not session.block.contexts[7].frame_known
    standard = STANDARDS[ISDB]
    for c in (6, 7):
        session.burst(c, t, first=standard.first + plan[c][2], keep=standard.carriers)
        t += standard.carriers
    session.burst(7, t, first=standard.last + 8, keep=20)
    dropped = f"burst {len(session.vectors.bursts) - 1} dropped: no free bank"
    assert dropped in session.block.log, session.block.log[-5:]
    t += 3000
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(7))
    session.write(regs.FLAGS, 0x1F)
    t = session.host_free + 200
    t = until_framed(session, [6, 7], t, 1100)
    session.idle_until(t)
    final_reads(session, plan)
    record(session, plan)

    # core reset in the middle of the next word
    t = session.host_free + 200
    while session.block.contexts[6].position % TMCC_FRAME != 8:
        symbol, t = session.burst_when_clear(6, t)
        t += 1100
    t += 2000
    session.reset(t, 40, core=True, reg=False)
    session.host_free = t + 240
    session.expect(regs.FLAGS)
    session.configure_standards()
    for c in plan:
        session.configure_context(c, ISDB)
    session.enable()
    t = session.host_free + 200
    t = acquire_all(session, plan, t, rounds=16)
    t = until_framed(session, [6, 7], t, 1100)
    session.idle_until(t)
    final_reads(session, plan)
    return t


def isdb_frame():
    """ISDB-Tsb contexts from the search on the real map to their frame start, the
    pair, and faults inside the synchronization word."""
    session = tmcc_session("isdb_frame", 131)
    session.recorded = {}
    t = session.host_free + 200
    t = search_on_each_phase(session, t)
    t = pair_in_both_orders(session, t)
    t = faults_inside_the_word(session, t)
    return session.finish(t + 500), session


RUNS["isdb_frame"] = isdb_frame


# Cases of another lane count

def at_24_lanes(build):
    """An 8-lane case written at 24 lanes, into a folder of its own name with _24 added."""
    def build_24():
        if regs.LANES != 24:
            raise ValueError(f"{build.__name__}_24: the case is written for 24 lanes (--lanes 24)")
        vectors, session = build()
        vectors.name += "_24"
        return vectors, session

    build_24.__name__ = f"{build.__name__}_24"
    return build_24


# Release 1.2: ISDB-Tsb count and unwrap
# Each case is a session of its own, so that the bench can play it alone after a
# power-on reset, or behind the run that it belongs to.

def eco_session(name, seed, standards=(ISDB,)):
    session = Session(name, seed, reg_phase_ps=11900)
    session.frame = [8, TMCC_FRAME]
    setup(session, standards=standards)
    return session


def lose_burst(session, c, t):
    """The context's next symbol is lost before the block. The transmitter moves on,
    and the vectors keep a burst of no cells so that the bench counts the symbol."""
    tx = session.transmitters[c]
    tx.symbol(tx.position)
    tx.position = (tx.position + 1) % tx.frame
    session.at(t)
    session.spacing_ok[len(session.vectors.bursts)] = True
    session.vectors.bursts.append(vec.Burst(t, c, 0, []))


def framed_isdb(session, plan, t):
    """ISDB-Tsb contexts of the plan acquired, with their frame found."""
    session.idle_until(t)
    tmcc_contexts(session, plan)
    t = acquire_all(session, plan, max(t, session.host_free + 200), rounds=16)
    return until_framed(session, list(plan), t, 1100)


def to_position(session, c, position, t, spacing=1100):
    """Bursts of context c until its transmitter's next symbol is at the frame position."""
    while session.transmitters[c].position != position:
        symbol, t = session.burst_when_clear(c, t)
        t += spacing
    return t


def check_count(session, c):
    """The generator refuses a case whose context does not end on the transmitter's
    count with its frame known."""
    context = session.block.contexts[c]
    tx = session.transmitters[c]
    true_position = (tx.position - 1) % tx.frame
    if not context.frame_known or context.position != true_position:
        raise ValueError(f"{session.name}: context {c} ends at count {context.position}, "
                         f"frame known {context.frame_known}, on symbol {true_position}")


def lost_start():
    """Row 27: context 5 knows its frame and loses the start cell of its burst at
    frame position 7. The headless burst is counted, so the count, the pilot phase
    and cell_out_frame stay right."""
    session = eco_session("lost_start", 141)
    t = framed_isdb(session, {5: (16, 0, 6)}, session.host_free + 200)
    t = to_position(session, 5, 7, t)
    session.burst(5, t, fault=vec.FAULT_NO_START)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME - 4, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def gap_in_burst():
    """E1: a one-cycle gap at cell 300 of a burst of context 5, which knows its frame.
    The cells after the gap are the burst's own remainder and are not counted as a
    symbol. The malformed run has the same for DRM+."""
    session = eco_session("gap_in_burst", 142)
    t = framed_isdb(session, {5: (16, 1, -4)}, session.host_free + 200)
    symbol, t = session.burst_when_clear(5, t, fault=vec.FAULT_GAP, fault_index=300)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def start_one_cell_late():
    """E1: a start flag one cell late on a burst of context 5, which knows its frame.
    The headless first cell is counted and flagged, and the start right behind it
    takes the count over, so the symbol is counted once. The malformed run has the
    same for DRM+."""
    session = eco_session("start_one_cell_late", 143)
    t = framed_isdb(session, {5: (16, 0, 2)}, session.host_free + 200)
    symbol, t = session.burst_when_clear(5, t, fault=vec.FAULT_LATE_START, fault_index=1)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def back_to_back():
    """E5: a burst of context 7 follows one of context 4 with no idle cycle and loses
    its start cell. Its first cell lies below the open burst's next carrier, so it
    ends that burst and counts for context 7."""
    session = eco_session("back_to_back", 144)
    t = framed_isdb(session, {4: (16, 1, 3), 7: (12, 0, -9)}, session.host_free + 200)
    t = to_position(session, 7, 9, t)
    t += 2000
    first = session.burst(4, t)
    t += len(session.vectors.bursts[-1].cells)
    session.burst(7, t, fault=vec.FAULT_NO_START)
    t += 3000
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(4))
    session.expect(regs.ctx_state(7))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [7, 4], t, 28, 1100)
    session.idle_until(t)
    final_reads(session, [4, 7])
    check_count(session, 4)
    check_count(session, 7)
    assert first is not None
    return session.finish(t + 500), session


def lost_burst():
    """E3: a whole burst of tracking context 5 is lost upstream at frame position 14.
    Its pilots are incoherent from the next symbol on, so its loops and west words
    hold, until a word match at the slipped count, confirmed a frame later by the
    other form, moves the count and restarts the loops."""
    session = eco_session("lost_burst", 145)
    t = framed_isdb(session, {5: (16, 1, -2)}, session.host_free + 200)
    t = to_position(session, 5, 14, t)
    lose_burst(session, 5, t)
    t += 1100
    for n in range(3):
        symbol, t = session.burst_when_clear(5, t)
        t += 1100
    session.idle_until(t)
    session.expect(regs.ctx_state(5))
    session.expect(regs.ctx_freq(5))
    t = session.host_free + 200
    for frame in range(2):
        t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
        session.idle_until(t)
        session.expect(regs.ctx_state(5))
        t = session.host_free + 200
    t, _ = round_robin(session, [5], t, 6, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def restart_slope():
    """E2: context 9 tracks at +0.030 turn a carrier, is restarted onto a station at
    -0.025, and the first estimate after the new acquisition is discarded (burst
    cut before its last pilot). The second symbol must not unwrap about the stale
    slope."""
    session = eco_session("restart_slope", 146)
    session.configure_context(9, ISDB)
    session.enable()
    tx = session.transmitter(9, ISDB, Channel(offset=5, frequency=0.02, slope=0.030, noise=50))
    tx.position = 0
    t = acquire_all(session, {9: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [9], t, 12, 1100)
    session.idle_until(t)
    session.expect(regs.ctx_phase(9))
    session.write(regs.ctx_config(9), regs.config_word(True, ISDB, 16384, restart=True))
    tx.slope = -0.025
    tx.channel.offset = -7
    t = acquire_all(session, {9: None}, session.host_free + 200, rounds=16)
    symbol, t = session.burst_when_clear(9, t, keep=300)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [9], t, 24, 1100)
    session.idle_until(t)
    final_reads(session, [9])
    slope = arith.wrap(session.block.contexts[9].ctx_phase >> 16, 16) / 2 ** 19
    assert abs(slope + 0.025) < 0.002, f"restart_slope: context 9 tracks a slope of {slope:.4f}"
    return session.finish(t + 500), session


def false_word():
    """E4 while the frame is known, on frames of 240 symbols: the TMCC content holds
    form w0 at frame positions 17 to 32 in every frame, as repeating parameters
    would. Context 5 finds its frame from the true word at position 16, and the
    false word then matches at count 32, which must wait for a confirmation by the
    other form (CTX_STATE[5]) and move nothing. Count 32 is also the one at which
    the count plus STD_FRAME reaches 272, whose low eight bits are the right count
    16, so the right-count test must use all nine bits of that sum."""
    session = Session("false_word", 149, reg_phase_ps=11900)
    session.frame = [8, 240]
    setup(session, standards=(ISDB,))
    tmcc_contexts(session, {5: (236, 0, 3)})
    tx = session.transmitters[5]
    content = [int(b) for b in session.rng.integers(0, 2, 223)]
    form = [(SYNC_WORDS[0] >> (15 - i)) & 1 for i in range(16)]
    for frame_index in range(3):
        word = SYNC_WORDS[(tx.first_word + frame_index) % 2]
        bits = [0] + [(word >> (15 - i)) & 1 for i in range(16)]
        tx.frame_bits[frame_index] = bits + form + content[:207]
    context = session.block.contexts[5]
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    while not context.frame_known:
        symbol, t = session.burst_when_clear(5, t)
        t += 1100
    t = to_position(session, 5, 34, t)
    session.idle_until(t)
    session.expect(regs.ctx_state(5))
    assert context.candidate is not None, "false_word: the false word leaves no candidate"
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, 4, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


RUNS.update({
    "false_word": false_word,
    "lost_start": lost_start,
    "gap_in_burst": gap_in_burst,
    "start_one_cell_late": start_one_cell_late,
    "back_to_back": back_to_back,
    "lost_burst": lost_burst,
    "restart_slope": restart_slope,
})

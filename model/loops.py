"""Bit-exact pilot estimator, line fit and loop update."""

from dataclasses import dataclass
from fractions import Fraction

from arith import COS_TABLE, wrap


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_up(value):
    return int((Fraction(value) + Fraction(1, 2)) // 1)


@dataclass
class FitConstants:
    m1: int
    m2: int
    m3: int
    m4: int
    e: int

    @property
    def fit_a(self):
        return (self.m2 << 16) | self.m1

    @property
    def fit_b(self):
        return (self.e << 28) | (self.m4 << 16) | self.m3


def fit_constants(carriers, partners, first):
    """Host-side constants for a pilot set, carriers in list order."""
    n = len(carriers)
    xs = [k - first for k in carriers]
    mean = Fraction(sum(xs), n)
    spread = sum((Fraction(x) - mean) ** 2 for x in xs)
    exponent = 0
    for e in range(16):
        m1 = round_half_up(Fraction(2 ** (e + 20)) / spread)
        m2 = round_half_up(mean * 2 ** (e + 12) / spread)
        if m1 < 65536 and m2 < 65536:
            exponent = e
    e = exponent
    m1 = round_half_up(Fraction(2 ** (e + 20)) / spread)
    m2 = round_half_up(mean * 2 ** (e + 12) / spread)
    m3 = round_half_up((Fraction(1, n) + mean * mean / spread) * 2 ** 14)
    m4 = round_half_up(Fraction(2 ** 11, partners)) if partners else 0
    assert m3 < 65536 and m4 < 4096
    return FitConstants(m1, m2, m3, m4, e)


@dataclass
class Estimate:
    a: int
    b: int
    m: int
    m_valid: bool
    errors: list
    coherence: int = 0
    incoherent: bool = False


# Steps between fit pilots up to this many carriers are unwrapped about zero
SHORT_STEP = 12

# A symbol is incoherent when its coherence sum stays below this much per pilot
# with a partner, that is below a mean cosine of about one half
COHERENCE_SHARE = 64


def unwrap_reference(gap, previous_gap, previous_step):
    """Expected unwrapped step of a long gap: the step before, scaled by the gap ratio."""
    if gap <= SHORT_STEP or not previous_gap:
        return 0
    if gap == previous_gap:
        return previous_step
    if gap == 2 * previous_gap:
        return wrap(2 * previous_step, 22)
    return 0


def estimate(pilots, phases, first, fit_a, fit_b, history, sigma_prev, guard=0):
    """Fit of one symbol.

    pilots are the list words' fields in list order, phases the CORDIC phases of
    their cells, history the previous symbol's errors or None when unusable, and
    guard the loops' guard term g, against which the coherence sum is taken.
    """
    m1 = fit_a & 0xFFFF
    m2 = (fit_a >> 16) & 0xFFFF
    m3 = fit_b & 0xFFFF
    m4 = (fit_b >> 16) & 0xFFF
    e = (fit_b >> 28) & 0xF

    errors = []
    count = 0
    sum_u = 0
    sum_xu = 0
    count_h = 0
    sum_h = 0
    coherence = 0
    u = 0
    previous_error = None
    previous_carrier = None
    previous_gap = 0
    previous_step = 0
    for i, (pilot, phase) in enumerate(zip(pilots, phases)):
        # TMCC entries keep their phase in the history and stay out of the fit
        if pilot.tmcc:
            errors.append(wrap(phase, 16))
            continue

        error = wrap(phase - pilot.reference, 16)
        if previous_error is None:
            u = error
            previous_gap = 0
            previous_step = 0
        else:
            gap = pilot.carrier - previous_carrier
            reference = unwrap_reference(gap, previous_gap, previous_step)
            step = wrap(reference + wrap(error - previous_error - reference, 16), 22)
            u = wrap(u + step, 22)
            previous_gap = gap
            previous_step = step
        previous_error = error
        previous_carrier = pilot.carrier
        errors.append(error)
        x = wrap(pilot.carrier - first, 10)
        count += 1
        sum_u = wrap(sum_u + u, 28)
        sum_xu = wrap(sum_xu + x * u, 38)

        if history is not None and not pilot.no_partner:
            previous = history[i] if i < len(history) else 0
            h = wrap(error - previous - ((pilot.shift * sigma_prev) >> 3), 16)
            count_h += 1
            sum_h = wrap(sum_h + h, 22)
            coherence += COS_TABLE[((h - guard) & 0xFFFF) >> 10]

    t = sum_xu >> 8
    b = wrap(((t * m1) >> (e + 4)) - ((sum_u * m2) >> (e + 4)), 24)
    a = wrap(((sum_u * m3) >> 14) - ((t * m2) >> (e + 4)), 16)
    m = wrap((sum_h * m4) >> 11, 16)
    m_valid = history is not None and count_h > 0
    incoherent = m_valid and coherence < COHERENCE_SHARE * count_h
    return Estimate(a, b, m, m_valid, errors, coherence, incoherent)


def step_coherence(pilots, errors, slope):
    """Sum of cos64 of each step between neighbouring fit pilots less the step that the
    slope (2^-16 turn a carrier) gives over their gap, and the number of steps."""
    total = 0
    count = 0
    previous = None
    for pilot, error in zip(pilots, errors):
        if pilot.tmcc:
            continue
        if previous is not None:
            gap = pilot.carrier - previous[0]
            step = wrap(error - previous[1] - ((gap * (slope << 3)) >> 3), 16)
            total += COS_TABLE[(step & 0xFFFF) >> 10]
            count += 1
        previous = (pilot.carrier, error)
    return total, count


def guard_term(offset, guard):
    return wrap(offset * guard, 16)


def predicted_advance(state, offset, guard):
    """Phase advance from the previous symbol that the loops predict, 2^-16 turn."""
    g = wrap(offset * guard, 16)
    return wrap((state.f + (g << 8)) >> 8, 16)


def tmcc_decision(pilots, errors, history, advance):
    """Differential decision of the TMCC entries: (valid, bit)."""
    if history is None:
        return False, 0
    total = 0
    count = 0
    for i, pilot in enumerate(pilots):
        if not pilot.tmcc:
            continue
        previous = history[i] if i < len(history) else 0
        delta = wrap(errors[i] - previous - advance, 16)
        total = wrap(total + COS_TABLE[(delta & 0xFFFF) >> 10], 12)
        count += 1
    return count > 0, int(total < 0)


@dataclass
class LoopState:
    p: int = 0
    s: int = 0
    primed: bool = False
    f: int = 0
    d: int = 0
    hold: int = 0
    count: int = 0
    wf: int = 0
    wd: int = 0
    pf: int = 0
    pd: int = 0


@dataclass
class Update:
    theta: int
    sigma: int
    state: LoopState
    rotation_phase: int = 0
    rotation_slope: int = 0
    corr_freq: int = 0
    corr_drift: int = 0
    ctx_phase: int = 0
    coast: bool = False


def gain_shifts(gains, count):
    if count < (gains >> 24) & 0xFF:
        return gains & 0xF, (gains >> 4) & 0xF, (gains >> 8) & 0xF
    return (gains >> 12) & 0xF, (gains >> 16) & 0xF, (gains >> 20) & 0xF


def coasts(state, est, gains):
    """An incoherent symbol holds the loops once they run on the tracking gains."""
    return est.incoherent and state.count >= (gains >> 24) & 0xFF


def loop_update(state, est, offset, guard, gains, delay):
    """One symbol's update; returns the outputs and the state to write back."""
    big_l = delay if delay else 1
    gp, gf, gd = gain_shifts(gains, state.count)
    coast = coasts(state, est, gains)

    # guard term
    g = wrap(offset * guard, 16)

    # phase and slope
    if not state.primed:
        theta = wrap(est.a << 8, 24)
        sigma = wrap(est.b << 8, 32)
        eps_s = 0
    else:
        eps_p = wrap((est.a << 8) - state.p, 24)
        eps_s = wrap((est.b << 8) - state.s, 32)
        if coast:
            eps_p = eps_s = 0
        theta = wrap(state.p + (eps_p >> gp), 24)
        sigma = wrap(state.s + (eps_s >> gp), 32)

    # frequency
    f1 = state.f
    if state.primed and est.m_valid and not coast:
        mu = wrap(est.m - g, 16)
        f1 = state.f + (((mu << 8) - state.f) >> gf)
        assert -(1 << 23) <= f1 < (1 << 23)

    # drift
    d1 = sat(state.d + (eps_s >> gd), 24) if state.primed else state.d

    # landing
    hold1 = state.hold - 1 if state.hold > 0 else 0
    if state.hold == 1:
        f2 = sat(f1 - state.pf, 24)
        d2 = sat(d1 - state.pd, 24)
    else:
        f2, d2 = f1, d1

    # sending
    if hold1 == 0 and not coast:
        wf = sat(state.wf + f2, 24)
        wd = sat(state.wd + d2, 24)
        pf = wf - state.wf
        pd = wd - state.wd
        hold = big_l - 1
        if hold == 0:
            f3, d3 = f2 - pf, d2 - pd
        else:
            f3, d3 = f2, d2
    else:
        wf, wd, pf, pd, hold = state.wf, state.wd, state.pf, state.pd, hold1
        f3, d3 = f2, d2

    # prediction
    new = LoopState(
        p=wrap(theta + f3 + (g << 8), 24),
        s=wrap(sigma + d3, 32),
        primed=True,
        f=f3,
        d=d3,
        hold=hold,
        count=min(state.count + 1, 255),
        wf=wf,
        wd=wd,
        pf=pf,
        pd=pd,
    )
    update = Update(theta, sigma, new, coast=coast)
    update.rotation_phase = (theta >> 8) & 0xFFFF
    update.rotation_slope = (sigma >> 8) & 0xFFFFFF
    update.corr_freq = wf & 0xFFFFFF
    update.corr_drift = wd & 0xFFFFFF
    update.ctx_phase = ((sat(sigma >> 13, 16) & 0xFFFF) << 16) | update.rotation_phase
    return update

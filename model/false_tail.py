#!/usr/bin/env python3
"""Tail of the correlation power on a symbol without references, and the thresholds
that follow from it.

On such a symbol each lane's sum is that of n phasors drawn uniformly from the 64
entries of the cosine and sine tables, so its power is exceeded with a probability
that we compute two ways: a saddlepoint density integrated over the tail, and Monte
Carlo with exponential tilting, which reaches the far tail with a few thousand draws
per decade. Plain Monte Carlo checks both where it has enough hits.
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402

POINTS = np.array([arith.COS_TABLE, arith.SIN_TABLE], dtype=float).T

# Release 1.3's DRM+ rule: power >> 2 above CTX_THRESHOLD 1,500,000
RELEASE_13_POWER = 4 * 1_500_000 + 4


def cumulants(lam):
    """K, gradient and Hessian of the log moment generating function of one phasor,
    for tilts lam of shape (..., 2)."""
    exponent = lam @ POINTS.T
    top = exponent.max(axis=-1, keepdims=True)
    weights = np.exp(exponent - top)
    total = weights.sum(axis=-1, keepdims=True)
    p = weights / total
    k = np.log(total[..., 0] / len(POINTS)) + top[..., 0]
    mean = p @ POINTS
    second = np.einsum("...j,ja,jb->...ab", p, POINTS, POINTS)
    hessian = second - mean[..., :, None] * mean[..., None, :]
    return k, mean, hessian


def saddlepoint_density(points, n):
    """Saddlepoint density of the sum of n phasors at points of shape (m, 2)."""
    target = points / n
    lam = target / (127.0 ** 2 / 2)
    for _ in range(400):
        k, mean, hessian = cumulants(lam)
        step = np.linalg.solve(hessian, (target - mean)[..., None])[..., 0]
        # a full Newton step overshoots near the edge of the tables' polygon
        length = np.linalg.norm(step, axis=-1, keepdims=True)
        step *= np.minimum(1.0, 0.01 / np.maximum(length, 1e-300))
        lam = lam + step
        if np.max(length) < 1e-13:
            break
    k, mean, hessian = cumulants(lam)
    determinant = np.linalg.det(n * hessian)
    return np.exp(n * k - np.sum(lam * points, axis=-1)) / (2 * math.pi * np.sqrt(determinant))


def tail_saddlepoint(threshold, n, angles=17, radii=600):
    """P(power > threshold) for one trial. The tables have 64-fold symmetry, so the
    density is integrated over 1/64 turn and multiplied."""
    r_low = math.sqrt(threshold)
    r_high = n * 126.5
    if r_low >= r_high:
        return 0.0
    rho = np.linspace(r_low, r_high, radii)
    theta = np.linspace(0.0, 2 * math.pi / 64, angles)
    grid_r, grid_t = np.meshgrid(rho, theta, indexing="ij")
    points = np.stack([grid_r * np.cos(grid_t), grid_r * np.sin(grid_t)], axis=-1).reshape(-1, 2)
    density = saddlepoint_density(points, n).reshape(grid_r.shape) * grid_r
    inner = np.trapezoid(density, theta, axis=1)
    return float(64 * np.trapezoid(inner, rho))


def tail_tilted(threshold, n, draws=200_000, seed=1, directions=64):
    """P(power > threshold) by Monte Carlo with a mixture of tilted draws, one tilt per
    direction, each centred on the threshold's radius. Returns the estimate and its
    standard error."""
    rng = np.random.default_rng(seed)
    radius = math.sqrt(threshold) / n
    size = 0.0
    for _ in range(80):
        k, mean, hessian = cumulants(np.array([size, 0.0]))
        size += (radius - mean[0]) / hessian[0, 0]
    angles = 2 * math.pi * (np.arange(directions) + 0.25) / directions
    tilts = size * np.stack([np.cos(angles), np.sin(angles)], axis=-1)
    k_tilts, _, _ = cumulants(tilts)
    probabilities = np.exp(tilts @ POINTS.T - k_tilts[:, None]) / len(POINTS)
    cumulative = np.cumsum(probabilities, axis=1)

    estimates = []
    for start in range(0, draws, 20_000):
        count = min(20_000, draws - start)
        direction = rng.integers(0, directions, count)
        uniform = rng.random((count, n))
        index = np.minimum((uniform[:, :, None] > cumulative[direction][:, None, :]).sum(axis=2), 63)
        total = POINTS[index].sum(axis=1)
        mixture = np.exp(total @ tilts.T - n * k_tilts[None, :]).mean(axis=1)
        hit = (total ** 2).sum(axis=1) > threshold
        estimates.append(np.where(hit, 1.0 / mixture, 0.0))
    values = np.concatenate(estimates)
    return float(values.mean()), float(values.std() / math.sqrt(len(values)))


def tail_plain(threshold, n, draws=2_000_000, seed=2):
    """P(power > threshold) by plain Monte Carlo, with its standard error."""
    rng = np.random.default_rng(seed)
    hits = 0
    for start in range(0, draws, 200_000):
        count = min(200_000, draws - start)
        total = POINTS[rng.integers(0, 64, (count, n))].sum(axis=1)
        hits += int(((total ** 2).sum(axis=1) > threshold).sum())
    p = hits / draws
    return p, math.sqrt(max(p, 1.0 / draws) / draws)


def step_pass(steps):
    """Probability that a step sum of random steps reaches 64 per step, exactly, from
    the distribution of the sum of uniformly chosen cosine table entries."""
    size = 127 * steps
    distribution = np.zeros(2 * size + 1)
    distribution[size] = 1.0
    for _ in range(steps):
        distribution = sum(np.roll(distribution, value) for value in arith.COS_TABLE) / 64
    values = np.arange(-size, size + 1)
    return float(distribution[values >= 64 * steps].sum())


def per_search(p_trial, trials):
    return -math.expm1(trials * math.log1p(-p_trial))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copies", type=int, default=len(arith.COPY_SLOPES))
    parser.add_argument("--draws", type=int, default=200_000, help="tilted draws a threshold")
    args = parser.parse_args()
    drm = 23
    isdb = 36

    print(f"{'power':>12} {'saddlepoint':>12} {'tilted':>12} {'error':>9} {'plain':>12}")
    for power in (1_500_000, 2_500_000, 3_500_000, 5_200_004, 6_000_004, 7_000_000):
        saddle = tail_saddlepoint(power, drm)
        tilted, error = tail_tilted(power, drm, draws=args.draws)
        plain = tail_plain(power, drm)[0] if power <= 3_500_000 else float("nan")
        print(f"{power:>12,} {saddle:>12.3e} {tilted:>12.3e} {error / tilted:>9.1%} {plain:>12.3e}")

    trials = 64 * args.copies
    steps = 25
    random_pass = step_pass(steps)
    print(f"step sum of {steps} random steps reaches 64 a step: {random_pass:.3e}")
    for name, n, old, new in (("DRM+", drm, 1_500_000, 1_300_000), ("ISDB-Tsb", isdb, 2_000_000, 2_150_000)):
        release = per_search(tail_saddlepoint(4 * old + 4, n), 64)
        candidate = per_search(tail_saddlepoint(4 * new + 4, n), trials)
        print(f"{name}: release 1.3 at {old:,}, 64 trials: {release:.3e} a search; "
              f"{new:,}, {trials} trials: {candidate:.3e} a search")
        if n == drm:
            frame_start = candidate * (63 / 64 * random_pass + 1 / 64 / 4)
            print(f"  false frame start after the step sum: {frame_start:.3e} a search, "
                  f"{39 * frame_start:.3e} for 39 searches")
    for register in range(1_100_000, 1_600_001, 100_000):
        candidate = per_search(tail_saddlepoint(4 * register + 4, drm), trials)
        print(f"  DRM+ CTX_THRESHOLD {register:>9,}: {candidate:.3e} a search")


if __name__ == "__main__":
    main()

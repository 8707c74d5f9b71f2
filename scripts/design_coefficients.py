#!/usr/bin/env python3
# Farrow subfilter coefficient design

import argparse
import math
import sys
from pathlib import Path

import numpy as np

COEFF_FRAC = 14
D_SHIFT = 12
DIGIT_BITS = 24
TAPS_RANGE = (6, 7, 8, 9, 10)

PASS_EDGE = 0.2
ALIAS_WEIGHT = 10.0
STOP_WEIGHT = 0.3
STOP_LIMIT = 32
CHECK_LIMIT = 64
GRID_STEP = 1.0 / 512
CHECK_STEP = 1.0 / 2048
MAX_DIGITS = 3
DC_WEIGHT = 1.0e4

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
MU_BITS = 18
SUM_LIMIT = 1 << 22


def piece_moments(omega):
    # Moments of the quadratic pieces
    omega = np.asarray(omega, dtype=float)
    m0 = np.empty_like(omega)
    m1 = np.empty_like(omega)
    m2 = np.empty_like(omega)

    # Use the Taylor series near zero, where the closed forms cancel.
    small = np.abs(omega) < 1.0
    w = omega[small]
    s0 = np.zeros_like(w)
    s1 = np.zeros_like(w)
    s2 = np.zeros_like(w)
    for n in range(14):
        sign = (-1) ** n
        s0 += sign * w ** (2 * n) / math.factorial(2 * n) * 2 * 0.5 ** (2 * n + 1) / (2 * n + 1)
        s1 += sign * w ** (2 * n + 1) / math.factorial(2 * n + 1) * 2 * 0.5 ** (2 * n + 3) / (2 * n + 3)
        s2 += sign * w ** (2 * n) / math.factorial(2 * n) * 2 * 0.5 ** (2 * n + 3) / (2 * n + 3)
    m0[small] = s0
    m1[small] = s1
    m2[small] = s2

    w = omega[~small]
    sin_half = np.sin(w / 2)
    cos_half = np.cos(w / 2)
    m0[~small] = 2 * sin_half / w
    m1[~small] = 2 * (sin_half / w**2 - cos_half / (2 * w))
    m2[~small] = 2 * (0.25 * sin_half / w + cos_half / w**2 - 2 * sin_half / w**3)
    return m0, m1, m2


def free_coefficients(taps):
    # Designed coefficients (k, j)
    half = (taps + 1) // 2
    pairs = []
    for k in range(3):
        for j in range(half):
            if k == 1 and taps % 2 == 1 and j == half - 1:
                continue
            pairs.append((k, j))
    return pairs


def response_basis(taps, freqs):
    # Zero-phase response basis
    omega = 2 * np.pi * np.asarray(freqs, dtype=float)
    m0, m1, m2 = piece_moments(omega)
    columns = []
    for k, j in free_coefficients(taps):
        centre = j + 0.5 - taps / 2
        count = 1 if (taps % 2 == 1 and j == (taps - 1) // 2) else 2
        if k == 0:
            columns.append(count * np.cos(omega * centre) * m0)
        elif k == 1:
            columns.append(count * np.sin(omega * centre) * m1)
        else:
            columns.append(count * np.cos(omega * centre) * m2)
    return np.array(columns).T


def alias_bands(limit, step):
    # Bands folding onto the passband
    return np.concatenate(
        [np.arange(m - PASS_EDGE, m + PASS_EDGE + 1e-12, step) for m in range(1, limit + 1)]
    )


def stopband(limit, step):
    return np.arange(1.0 - PASS_EDGE, limit + PASS_EDGE + 1e-12, step)


class Fit:
    def __init__(self, taps):
        self.taps = taps
        self.pass_freqs = np.arange(0.0, PASS_EDGE + 1e-12, GRID_STEP)
        self.pass_basis = response_basis(taps, self.pass_freqs)
        self.alias_basis = response_basis(taps, alias_bands(STOP_LIMIT, GRID_STEP))
        self.stop_basis = response_basis(taps, stopband(STOP_LIMIT, GRID_STEP))
        self.dc_row = response_basis(taps, np.array([0.0]))[0]
        self.quad = (
            self.pass_basis.T @ self.pass_basis
            + ALIAS_WEIGHT * self.alias_basis.T @ self.alias_basis
            + STOP_WEIGHT * self.stop_basis.T @ self.stop_basis
        )
        self.linear = self.pass_basis.T @ np.ones(len(self.pass_freqs))

    def solve(self, fixed):
        # Refit the coefficients not yet fixed
        size = len(self.dc_row)
        free = [i for i in range(size) if i not in fixed]
        fixed_index = list(fixed)
        fixed_values = np.array([fixed[i] for i in fixed_index], dtype=float)
        quad = self.quad + DC_WEIGHT * np.outer(self.dc_row, self.dc_row)
        linear = self.linear + DC_WEIGHT * self.dc_row
        result = np.zeros(size)
        if fixed_index:
            result[fixed_index] = fixed_values
        if free:
            right = linear[free]
            if fixed_index:
                right = right - quad[np.ix_(free, fixed_index)] @ fixed_values
            result[free] = np.linalg.lstsq(quad[np.ix_(free, free)], right, rcond=None)[0]
        return result

    def cost(self, values):
        # Weighted error without its constant
        quad = self.quad + DC_WEIGHT * np.outer(self.dc_row, self.dc_row)
        linear = self.linear + DC_WEIGHT * self.dc_row
        return values @ quad @ values - 2 * linear @ values


def naf_digits(value):
    # Non-adjacent form, lowest digit first
    digits = []
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value >>= 1
    return digits


def naf_weight(value):
    return sum(1 for digit in naf_digits(value) if digit != 0)


def representable_values(limit):
    # Values within the digit bound
    values = [v for v in range(0, limit + 1) if naf_weight(v) <= MAX_DIGITS]
    positive = np.array(values, dtype=np.int64)
    return np.unique(np.concatenate([-positive, positive]))


def quantize(fit, allowed):
    scale = float(1 << COEFF_FRAC)
    continuous = fit.solve({})
    order = np.argsort(-np.abs(continuous), kind="stable")

    # Fix the largest coefficients first
    fixed = {}
    for index in order:
        current = fit.solve(fixed)
        target = current[index] * scale
        position = np.searchsorted(allowed, target)
        candidates = allowed[max(position - 1, 0) : position + 1]
        best = min(candidates, key=lambda c: abs(c - target))
        fixed[int(index)] = best / scale

    # Polish by coordinate descent
    integers = np.array([int(round(fixed[i] * scale)) for i in range(len(fixed))], dtype=np.int64)
    best_cost = fit.cost(integers / scale)
    for _ in range(50):
        improved = False
        for index in range(len(integers)):
            position = np.searchsorted(allowed, integers[index])
            for candidate in allowed[max(position - 3, 0) : position + 4]:
                if candidate == integers[index]:
                    continue
                trial = integers.copy()
                trial[index] = candidate
                trial_cost = fit.cost(trial / scale)
                if trial_cost < best_cost - 1e-15:
                    integers = trial
                    best_cost = trial_cost
                    improved = True
        if not improved:
            break
    return continuous, integers


def full_table(taps, integers):
    # Expand by symmetry
    table = np.zeros((3, taps), dtype=np.int64)
    for (k, j), value in zip(free_coefficients(taps), integers):
        table[k][j] = value
        table[k][taps - 1 - j] = value if k != 1 else -value
    return table


def measure(taps, values):
    pass_freqs = np.arange(0.0, PASS_EDGE + 1e-12, CHECK_STEP)
    passband = response_basis(taps, pass_freqs) @ values
    alias = response_basis(taps, alias_bands(CHECK_LIMIT, CHECK_STEP)) @ values
    stop = response_basis(taps, stopband(CHECK_LIMIT, CHECK_STEP)) @ values
    ripple = 20 * math.log10(1 + np.max(np.abs(passband - 1)))
    alias_attenuation = -20 * math.log10(np.max(np.abs(alias)))
    stop_attenuation = -20 * math.log10(np.max(np.abs(stop)))
    dc = response_basis(taps, np.array([0.0]))[0] @ values
    return ripple, alias_attenuation, stop_attenuation, dc


def contributions(table, samples, mu):
    # Contributions through the truncation chain
    x = np.asarray(samples, dtype=np.int64)[:, None]
    mu = np.asarray(mu, dtype=np.int64)[None, :]
    mu2 = (mu * mu) >> 18
    v0 = 4 * x
    v1 = (x * mu) >> 16
    v2 = (x * mu2) >> 16
    taps = table.shape[1]
    exact = np.empty((taps,) + (x * mu).shape, dtype=np.int64)
    bound_high = np.empty((taps, mu.shape[1]), dtype=np.int64)
    bound_low = np.empty((taps, mu.shape[1]), dtype=np.int64)
    for j in range(taps):
        c0, c1, c2 = (int(table[k][j]) for k in range(3))
        exact[j] = (c0 * v0 + c1 * v1 + c2 * v2) >> D_SHIFT

        # Bound every x in range: the sum before the floors is linear in x, and each floor
        # moves a term by less than its coefficient.
        linear = x * ((c0 << 18) + c1 * mu + c2 * mu2)
        high = -((-linear.max(axis=0)) >> 16) + max(0, -c1) + max(0, -c2)
        low = (linear.min(axis=0) >> 16) - max(0, c1) - max(0, c2)
        bound_high[j] = high >> D_SHIFT
        bound_low[j] = low >> D_SHIFT
    return exact, bound_high, bound_low


def bin_sum_check(table):
    # At R = 2^31 every bin takes, for each j, one sample at mu = m - 2^17 and one at mu = m.
    offset = np.arange(1 << (MU_BITS - 1), dtype=np.int64)
    mu_first = offset - (1 << (MU_BITS - 1))
    mu_second = offset
    extremes = [SAMPLE_MIN, SAMPLE_MAX]
    exact_a, high_a, low_a = contributions(table, extremes, mu_first)
    exact_b, high_b, low_b = contributions(table, extremes, mu_second)

    # Worst sign at full scale
    exact_high = exact_a.max(axis=1).sum(axis=0) + exact_b.max(axis=1).sum(axis=0)
    exact_low = exact_a.min(axis=1).sum(axis=0) + exact_b.min(axis=1).sum(axis=0)
    full_scale = int(max(exact_high.max(), -exact_low.min()))

    # Bound for any 16-bit input
    bound_high = high_a.sum(axis=0) + high_b.sum(axis=0)
    bound_low = low_a.sum(axis=0) + low_b.sum(axis=0)
    any_input = int(max(bound_high.max(), -bound_low.min()))

    # A bin holds at most two samples for each j when R >= 2^31, whatever the rate.
    every_mu = np.arange(-(1 << (MU_BITS - 1)), 1 << (MU_BITS - 1), dtype=np.int64)
    _, high_all, low_all = contributions(table, extremes, every_mu)
    per_tap = np.maximum(high_all.max(axis=1), -low_all.min(axis=1))
    any_rate = int(2 * per_tap.sum())
    return full_scale, any_input, any_rate


def digit_masks(value):
    plus = 0
    minus = 0
    for position, digit in enumerate(naf_digits(int(value))):
        if digit > 0:
            plus |= 1 << position
        elif digit < 0:
            minus |= 1 << position
    if max(plus, minus) >= 1 << DIGIT_BITS:
        raise ValueError(f"coefficient {value} needs more than {DIGIT_BITS} digit positions")
    return plus, minus


def write_package(path, tables):
    lines = [
        "// Coefficient package, generated by scripts/design_coefficients.py, do not edit by hand",
        "",
        "package rsmp_coeff_pkg;",
        "",
        f"  localparam int COEFF_FRAC = {COEFF_FRAC};",
        f"  localparam int D_SHIFT = {D_SHIFT};",
        "",
    ]

    for name, select in (("coeff_plus", 0), ("coeff_minus", 1)):
        lines.append(f"  function automatic logic [{DIGIT_BITS - 1}:0] {name}(input int taps, input int k, input int j);")
        lines.append(f"    logic [{DIGIT_BITS - 1}:0] digits;")
        lines.append("    digits = '0;")
        lines.append("    case (taps * 100 + k * 10 + j)")
        for taps, table in tables.items():
            for k in range(3):
                for j in range((taps + 1) // 2):
                    mask = digit_masks(table[k][j])[select]
                    if mask == 0:
                        continue
                    lines.append(
                        f"      {taps * 100 + k * 10 + j}: digits = {DIGIT_BITS}'h{mask:06x};"
                    )
        lines.append("      default: digits = '0;")
        lines.append("    endcase")
        lines.append("    return digits;")
        lines.append("  endfunction")
        lines.append("")

    lines += [
        "  function automatic int coeff_value(input int taps, input int k, input int j);",
        "    int mirror;",
        "    int value;",
        "    mirror = (2 * j >= taps) ? taps - 1 - j : j;",
        "    value = int'(coeff_plus(taps, k, mirror)) - int'(coeff_minus(taps, k, mirror));",
        "    if (mirror != j && k == 1) begin",
        "      value = -value;",
        "    end",
        "    return value;",
        "  endfunction",
        "",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def print_coefficients(tables):
    # Print C[k][j] for j below ceil(TAPS/2) as the package holds them, as a table for the documents
    columns = (max(tables) + 1) // 2
    widths = [4, 1] + [6] * columns
    rule = "  ".join("=" * width for width in widths)
    print("coefficients C[k][j], j below ceil(TAPS/2)")
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(["TAPS", "k"] + [f"j = {j}" for j in range(columns)], widths)).rstrip())
    print(rule)
    for taps, table in tables.items():
        for k in range(3):
            cells = [str(taps), str(k)] + [str(int(table[k][j])) for j in range((taps + 1) // 2)]
            print("  ".join(f"{text:<{width}}" for text, width in zip(cells, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Design the Farrow subfilter coefficients.")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "rtl" / "rsmp_coeff_pkg.sv"))
    parser.add_argument("--scale", type=float, default=1.0, help="scale the quantized set before the range check")
    args = parser.parse_args()

    allowed = representable_values(1 << 18)
    tables = {}
    failed = False
    print(
        f"passband 0 to {PASS_EDGE}, alias bands m +- {PASS_EDGE} and stopband {1 - PASS_EDGE} to {CHECK_LIMIT},"
        f" at most {MAX_DIGITS} digits"
    )
    print("taps  ripple_dB  alias_dB  quant_alias_dB  quant_stop_dB  dc_error  max_digits  sum_full_scale  sum_any_input  sum_any_rate")
    for taps in TAPS_RANGE:
        fit = Fit(taps)
        continuous, integers = quantize(fit, allowed)
        integers = np.round(integers * args.scale).astype(np.int64)
        _, continuous_alias, _, _ = measure(taps, continuous)
        ripple, alias, stop, dc = measure(taps, integers / float(1 << COEFF_FRAC))
        table = full_table(taps, integers)
        digits = max(naf_weight(int(v)) for v in integers)
        full_scale, any_input, any_rate = bin_sum_check(table)
        tables[taps] = table
        print(
            f"{taps:4d}  {ripple:9.4f}  {continuous_alias:8.1f}  {alias:14.1f}  {stop:13.1f}  {dc - 1:+8.1e}"
            f"  {digits:10d}  {full_scale:14d}  {any_input:13d}  {any_rate:12d}",
            flush=True,
        )
        if any_input >= SUM_LIMIT:
            print(f"FAIL: TAPS {taps} bin sum bound {any_input} reaches 2^22 at R = 0x80000000")
            failed = True

    if failed:
        print("coefficient package not written")
        return 1

    write_package(args.output, tables)
    print(f"wrote {args.output}")
    print_coefficients(tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Least-squares fit matrix M and skew weights, as software programs them."""

import sys
from fractions import Fraction
from math import gcd

LANES = 8
FRACTION_BITS = 24
ONE = 1 << FRACTION_BITS
WINDOWS = tuple(1 << e for e in range(9))


def quantize_weight(weight):
    return max(-128, min(127, round(weight * 16)))


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i][column] != 0)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column and rows[i][column] != 0:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def diffuse(values):
    """Round a column set so that its running sum stays within half an LSB."""
    result = []
    total = Fraction(0)
    for value in values:
        total += value
        result.append(round(total) - sum(result))
    return result


def exact_fit(length, weights, lanes):
    """Return the exact M (3 x 16 fractions) for phase = delay + drift (i - N + 1) + skew w_k."""
    lanes = list(lanes)
    lane_weights = [Fraction(weights[k], 16) for k in lanes]
    parameters = [0]
    if length > 1:
        parameters.append(1)
    if len(set(lane_weights)) > 1:
        parameters.append(2)

    def regressor(weight, index):
        full = (Fraction(1), Fraction(index - (length - 1)), weight)
        return [full[p] for p in parameters]

    size = len(parameters)
    normal = [[Fraction(0)] * size for _ in range(size)]
    for weight in lane_weights:
        for index in range(length):
            x = regressor(weight, index)
            for a in range(size):
                for b in range(size):
                    normal[a][b] += x[a] * x[b]

    # S0_k enters as (1, -(N - 1), w_k) and S1_k as (0, 1, 0)
    exact = [[Fraction(0)] * 16 for _ in range(3)]
    for k, weight in zip(lanes, lane_weights):
        full0 = (Fraction(1), Fraction(-(length - 1)), weight)
        full1 = (Fraction(0), Fraction(1), Fraction(0))
        column0 = solve(normal, [full0[p] for p in parameters])
        column1 = solve(normal, [full1[p] for p in parameters])
        for position, p in enumerate(parameters):
            exact[p][k] = column0[position]
            exact[p][8 + k] = column1[position]
    return exact


def fit_matrix(length, weights, lanes=range(LANES)):
    """Return (M, weights) as integers: M with 24 fraction bits, weights with 4.

    The rows are rounded so that a phase common to every lane and block gives
    exactly delay = phase, drift = 0 and skew = 0. Phases grow without bound,
    so any error there would grow with them. Integers can meet this only at N
    a power of two, where N and N (N - 1) / 2 share no odd factor, so other
    lengths are refused.
    """
    if length not in WINDOWS:
        raise ValueError("window length %d is not one of %s"
                         % (length, ", ".join(str(n) for n in WINDOWS)))
    lanes = list(lanes)
    quantized = [quantize_weight(w) for w in weights]
    exact = exact_fit(length, quantized, lanes)
    pair_sum = length * (length - 1) // 2
    matrix = [[0] * 16 for _ in range(3)]

    for row in range(3):
        column0 = diffuse([exact[row][k] * ONE for k in lanes])
        column1 = diffuse([exact[row][8 + k] * ONE for k in lanes])
        target = ONE if row == 0 else 0

        # fix the constant response, first its residue with one S1 step
        response = length * sum(column0) + pair_sum * sum(column1)
        error = target - response
        if error % length and pair_sum % length:
            for step in (1, -1):
                if (error - step * pair_sum) % length == 0:
                    column1[-1] += step
                    error -= step * pair_sum
                    break
        share, rest = divmod(round(Fraction(error, length)), len(lanes))
        if share or rest:
            for position in range(len(lanes)):
                column0[position] += share + (1 if position < rest else 0)

        for position, k in enumerate(lanes):
            matrix[row][k] = column0[position]
            matrix[row][8 + k] = column1[position]
    return matrix, quantized


def constant_response(matrix, length, row):
    pair_sum = length * (length - 1) // 2
    return sum(length * matrix[row][k] + pair_sum * matrix[row][8 + k] for k in range(LANES))


def main(arguments):
    if len(arguments) != 1 + LANES:
        sys.stderr.write("usage: fit_matrix.py N W0 .. W7   (weights in units of skew)\n")
        return 2
    length = int(arguments[0])
    if length not in WINDOWS:
        sys.stderr.write("fit_matrix.py: N must be one of %s\n" % ", ".join(str(n) for n in WINDOWS))
        return 2
    matrix, weights = fit_matrix(length, [float(a) for a in arguments[1:]])
    print("WINDOW     0x0003 0x%08x" % length)
    for row in range(3):
        for column in range(16):
            print("M%d_%-7d 0x%04x 0x%08x" % (row, column, 0x20 + 16 * row + column,
                                          matrix[row][column] & 0xffffffff))
    for k in range(LANES):
        print("WEIGHT%d    0x%04x 0x%08x" % (k, 0x50 + k, weights[k] & 0xff))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

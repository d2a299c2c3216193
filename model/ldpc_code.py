#!/usr/bin/env python3
"""(1057,813) projective-geometry code"""

import argparse
import os
import sys

import numpy as np

N = 1057
DEGREE = 33
RANK = 244
FIELD_DEGREE = 15
POLYNOMIAL = (1 << 15) | (1 << 1) | 1
SUBFIELD_ORDER = 32

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPOSITORY, "rtl", "ldpc_code_pkg.sv")


def polynomial_is_primitive(polynomial, degree):
    order = (1 << degree) - 1

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a >> degree:
                a ^= polynomial
        return product

    def power(exponent):
        result, base = 1, 2
        while exponent:
            if exponent & 1:
                result = multiply(result, base)
            base = multiply(base, base)
            exponent >>= 1
        return result

    # factor the group order
    primes, rest, p = [], order, 2
    while p * p <= rest:
        if rest % p == 0:
            primes.append(p)
            while rest % p == 0:
                rest //= p
        p += 1
    if rest > 1:
        primes.append(rest)

    # x must have full order, which also makes the polynomial irreducible
    if power(order) != 1:
        return False
    return all(power(order // q) != 1 for q in primes)


def field_tables(polynomial=POLYNOMIAL, degree=FIELD_DEGREE):
    order = (1 << degree) - 1
    exp = [0] * order
    log = [-1] * (order + 1)
    value = 1
    for i in range(order):
        exp[i] = value
        log[value] = i
        value <<= 1
        if value >> degree:
            value ^= polynomial
    return exp, log


def singer_difference_set(polynomial=POLYNOMIAL, degree=FIELD_DEGREE):
    exp, log = field_tables(polynomial, degree)
    order = (1 << degree) - 1
    points = order // (SUBFIELD_ORDER - 1)

    # elements of GF(32) are the powers alpha^(1057 k)
    subfield = [0] + [exp[points * k] for k in range(SUBFIELD_ORDER - 1)]

    # collect the points of the line spanned by 1 and alpha
    line = set()
    for a in subfield:
        for b in subfield:
            element = a ^ (exp[(log[b] + 1) % order] if b else 0)
            if element:
                line.add(log[element] % points)
    return sorted(line)


def check_difference_set(diffset, n=N):
    size = len(diffset)
    differences = {(a - b) % n for a in diffset for b in diffset if a != b}
    if len(set(diffset)) != size:
        raise ValueError("difference set has repeated elements")
    if 0 in differences or len(differences) != size * (size - 1):
        raise ValueError("differences are not distinct")
    if size * (size - 1) != n - 1:
        raise ValueError("difference set is not perfect for n = %d" % n)


def check_rows(diffset, n=N):
    first = 0
    for d in diffset:
        first |= 1 << d
    mask = (1 << n) - 1
    return [((first << j) | (first >> (n - j))) & mask for j in range(n)]


def row_echelon(rows):
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                break
            row ^= pivots[top]
    return pivots


def gf2_rank(rows):
    return len(row_echelon(rows))


def null_space(rows, n=N):
    pivots = row_echelon(rows)

    # reduce to reduced row echelon form
    for top in sorted(pivots):
        row = pivots[top]
        for other in list(pivots):
            if other != top and (pivots[other] >> top) & 1:
                pivots[other] ^= row

    # one basis vector per free column
    basis = []
    for free in range(n):
        if free in pivots:
            continue
        vector = 1 << free
        for top, row in pivots.items():
            if (row >> free) & 1:
                vector |= 1 << top
        basis.append(vector)
    return basis


def bits_to_array(value, n=N):
    return np.array([(value >> i) & 1 for i in range(n)], dtype=np.uint8)


class Code:
    def __init__(self, diffset=None):
        if diffset is None:
            if not polynomial_is_primitive(POLYNOMIAL, FIELD_DEGREE):
                raise ValueError("field polynomial is not primitive")
            diffset = singer_difference_set()
        self.diffset = sorted(diffset)
        check_difference_set(self.diffset)
        offsets = np.array(self.diffset, dtype=np.int64)
        nodes = np.arange(N, dtype=np.int64)[:, None]
        self.variables_of_check = (nodes + offsets) % N
        self.checks_of_variable = (nodes - offsets) % N
        self._generator = None

    def rows(self):
        return check_rows(self.diffset)

    def generator(self):
        if self._generator is None:
            basis = null_space(self.rows())
            self._generator = np.array([bits_to_array(v) for v in basis], dtype=np.uint8)
        return self._generator

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        return np.bitwise_xor.reduce(bits[self.variables_of_check], axis=1)

    def encode(self, rng):
        generator = self.generator()
        message = rng.integers(0, 2, size=generator.shape[0], dtype=np.int64)
        return ((message @ generator) & 1).astype(np.uint8)


def write_package(diffset, path=PACKAGE_PATH):
    values = ", ".join(str(d) for d in diffset)
    lines = [
        "// LDPC code constants",
        "// Generated by model/ldpc_code.py, do not edit.",
        "",
        "package ldpc_code_pkg;",
        "",
        "  localparam int N = %d;" % N,
        "  localparam int DEGREE = %d;" % DEGREE,
        "  localparam int DIFFSET [DEGREE] = '{%s};" % values,
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Build and check the (1057,813) code.")
    parser.add_argument("--sv", action="store_true", help="write rtl/ldpc_code_pkg.sv")
    args = parser.parse_args()

    primitive = polynomial_is_primitive(POLYNOMIAL, FIELD_DEGREE)
    print("x^15 + x + 1 primitive: %s" % primitive)
    if not primitive:
        return 1

    code = Code()
    print("difference set (%d elements): %s" % (len(code.diffset), code.diffset))
    print("differences: %d distinct, nonzero" % (DEGREE * (DEGREE - 1)))

    rank = gf2_rank(code.rows())
    print("rank of H: %d" % rank)
    if rank != RANK:
        print("error: expected rank %d" % RANK)
        return 1

    generator = code.generator()
    print("generator: %d x %d" % generator.shape)
    if generator.shape[0] != N - RANK:
        print("error: expected %d information bits" % (N - RANK))
        return 1

    if args.sv:
        write_package(code.diffset)
        print("wrote %s" % os.path.relpath(PACKAGE_PATH, REPOSITORY))
    return 0


if __name__ == "__main__":
    sys.exit(main())

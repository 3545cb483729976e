#!/usr/bin/env python3
"""Encoded random codewords, full and shortened, satisfy every parity check of each code."""

from checks import Checks

import numpy as np

import ldpc_model
from ldpc_codes import CODES

# circulant count and sum of shifts per block row, as a guard against edits of the typed tables
FINGERPRINTS = {
    "long": ([33, 34, 34, 34, 34], [5742, 5878, 6293, 6032, 5759]),
    "medium": ([26, 27, 26, 26, 26], [2159, 2334, 1860, 2199, 2186]),
    "short": ([15, 16, 16, 16, 16], [266, 287, 433, 441, 339]),
}

# block row 2 of the medium code, typed from the standard's section, where a transcription had columns 23 to 30 wrong
MEDIUM_ROW_2 = "63 11 112 114 61 123 72 55 114 20 53 114 42 33 4 66 163 50 46 17 175 - - - 92 - 41 138 - 34 47 - -"


def main():
    checks = Checks()
    generator = np.random.default_rng(11)

    for name, code in CODES.items():
        counts = [sum(shift is not None for shift in row) for row in code.base]
        sums = [sum(shift for shift in row if shift is not None) for row in code.base]
        checks.check((counts, sums) == FINGERPRINTS[name], f"{name}: base matrix fingerprint {counts} {sums}")

        if name == "medium":
            typed = [None if entry == "-" else int(entry) for entry in MEDIUM_ROW_2.split()]
            checks.check(list(code.base[2]) == typed, "medium: block row 2 as in the standard")

        # information columns: degree 4, and in the medium and short codes degree 5 for the first ten
        degrees = code.column_degrees()
        info_degrees = [5 if name != "long" and column < 10 else 4 for column in range(code.info_columns)]
        checks.check(list(degrees) == info_degrees + [2, 2, 2, 2, 1], f"{name}: column degrees {degrees}")

        for k_prime in (code.k, code.k - 1, code.k // 2 + 7, 1):
            for _ in range(3):
                info = generator.integers(0, 2, size=code.k, dtype=np.uint8)
                info[k_prime:] = 0
                codeword = ldpc_model.encode(code, info)
                systematic = np.array_equal(codeword[:code.k], info)
                syndrome = code.syndrome(codeword)
                checks.check(systematic and not syndrome.any(),
                             f"{name}: K' {k_prime} codeword is systematic, {int(syndrome.sum())} failing checks")

        info = generator.integers(0, 2, size=(4, code.k), dtype=np.uint8)
        batch = ldpc_model.encode(code, info)
        checks.check(all(np.array_equal(batch[index], ldpc_model.encode(code, info[index])) for index in range(4)),
                     f"{name}: batch encoding equals single encoding")

    # the short code once more against a dense parity-check matrix
    code = CODES["short"]
    matrix = code.check_matrix().astype(np.int64)
    checks.check(matrix.sum() == 79 * code.z, "short: dense matrix has 79 circulants")
    for _ in range(3):
        info = generator.integers(0, 2, size=code.k, dtype=np.uint8)
        codeword = ldpc_model.encode(code, info).astype(np.int64)
        checks.check(not (matrix @ codeword % 2).any(), "short: H c = 0 with the dense matrix")

    checks.finish()


if __name__ == "__main__":
    main()

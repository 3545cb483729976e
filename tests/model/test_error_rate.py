#!/usr/bin/env python3
"""Frame errors and fail flags of the fixed-point decoder against the same schedule without saturation or clip."""

from checks import Checks

import time

import numpy as np

import ldpc_model
from ldpc_codes import CODES

# Fixed-point frame errors may exceed the unsaturated count by 5 frames or by the unsaturated count, whichever is
# more. Fixed-point fail flags may exceed the unsaturated count by 5 frames plus a tenth of that count.
ERROR_MARGIN = 5
FAIL_MARGIN = 5

# code, Eb/N0 in dB, frames, also decode with the flat limit of 6
POINTS = (
    ("short", 3.0, 1000, False),
    ("short", 3.5, 1000, True),
    ("medium", 3.5, 500, False),
    ("medium", 4.0, 500, True),
)


def counts(result, info):
    return int(np.any(result["bits"] != info, axis=1).sum()), int(result["fail"].sum())


def main():
    checks = Checks()
    print(f"LLR scale {ldpc_model.LLR_SCALE} per natural LLR unit, beta {ldpc_model.BETA}, "
          f"at most {ldpc_model.MAX_ITERATIONS} iterations, full K, limit {ldpc_model.R_LIMIT}")

    for index, (name, ebn0, frames, with_flat) in enumerate(POINTS):
        start = time.perf_counter()
        code = CODES[name]
        info, codewords = ldpc_model.random_codeword(code, seed=500 + index, frames=frames)
        llrs = ldpc_model.channel_llrs(code, codewords, code.k, ebn0_db=ebn0, seed=600 + index)

        fixed = ldpc_model.decode_batch(code, llrs, code.k)
        wide = ldpc_model.decode_unsaturated(code, llrs, code.k)
        fixed_errors, fixed_fails = counts(fixed, info)
        wide_errors, wide_fails = counts(wide, info)
        allowed_errors = wide_errors + max(ERROR_MARGIN, wide_errors)
        allowed_fails = wide_fails + FAIL_MARGIN + wide_fails // 10

        print(f"{name} {ebn0} dB, {frames} frames: frame errors fixed {fixed_errors}, unsaturated {wide_errors}; "
              f"fail flags fixed {fixed_fails}, unsaturated {wide_fails}; "
              f"mean iterations fixed {fixed['iterations'].mean():.2f}, unsaturated {wide['iterations'].mean():.2f}; "
              f"{time.perf_counter() - start:.1f} s")
        checks.check(fixed_errors <= allowed_errors,
                     f"{name} {ebn0} dB: fixed-point frame errors {fixed_errors} within {allowed_errors}")
        checks.check(fixed_fails <= allowed_fails,
                     f"{name} {ebn0} dB: fixed-point fail flags {fixed_fails} within {allowed_fails}")

        # The flat limit of 6 misses the fail-flag margin by far because strong wrong parity LLRs are never
        # overturned. The check documents that weakness of the option.
        if with_flat:
            flat = ldpc_model.decode_batch(code, llrs, code.k, r_limit=6)
            flat_errors, flat_fails = counts(flat, info)
            print(f"{name} {ebn0} dB, flat limit 6: frame errors {flat_errors}, fail flags {flat_fails}, "
                  f"mean iterations {flat['iterations'].mean():.2f}")
            checks.check(flat_fails > allowed_fails,
                         f"{name} {ebn0} dB: flat limit 6 raises {flat_fails} fail flags, beyond {allowed_fails} "
                         f"(known weakness of that option)")

    checks.finish()


if __name__ == "__main__":
    main()

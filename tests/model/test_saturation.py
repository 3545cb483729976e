#!/usr/bin/env python3
"""A saturated posterior loses the check message subtracted from it; the message limit keeps correct bits correct."""

from checks import Checks

import numpy as np

import ldpc_model
from ldpc_codes import CODES


def main():
    checks = Checks()

    for name, code in CODES.items():
        for weak in (0, code.n - 1):
            # all-zero codeword, every LLR +31 but one at -1
            llrs = np.full(code.n, 31, dtype=np.int64)
            llrs[weak] = -1
            label = f"{name}, -1 at stream position {weak}"

            unclipped = ldpc_model.decode(code, llrs, code.k, beta=1, r_limit=None, trace=True)
            wrong = [int(step["hard"].sum()) for step in unclipped["trace"]]
            lowest = [int(step["natural"].min()) for step in unclipped["trace"]]
            print(f"{label}, no clip: wrong bits per iteration {wrong}, lowest posterior {lowest}, "
                  f"fail {int(unclipped['fail'])}")
            checks.check(wrong[0] == 0 and len(wrong) > 1 and wrong[1] > 0,
                         f"{label}: without the clip iteration 2 drives {wrong[1] if len(wrong) > 1 else 0} "
                         f"correct bits negative")

            for r_limit in ("column", 6):
                clipped = ldpc_model.decode(code, llrs, code.k, beta=1, r_limit=r_limit, trace=True)
                wrong = [int(step["hard"].sum()) for step in clipped["trace"]]
                lowest = [int(step["natural"].min()) for step in clipped["trace"]]
                print(f"{label}, limit {r_limit}: wrong bits per iteration {wrong}, lowest posterior {lowest}")
                checks.check(not any(wrong) and min(lowest) >= 1 and clipped["iterations"] == 2
                             and not clipped["fail"] and not clipped["bits"].any(),
                             f"{label}: with limit {r_limit} no bit goes wrong, lowest posterior {min(lowest)}, "
                             f"stop after {clipped['iterations']} iterations")

    checks.finish()


if __name__ == "__main__":
    main()

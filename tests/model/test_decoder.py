#!/usr/bin/env python3
"""Decoder behaviour, and the vectorized model against a row-by-row reference written from the algorithm."""

from checks import Checks

import numpy as np

import ldpc_model
import schedule_gen
from ldpc_codes import CODES


def saturate(value):
    return max(-31, min(31, value))


def column_limits(code, r_limit):
    """Message limit of every block column: floor(30 / degree), one flat value, or 31 (no effect) for no clip."""
    if r_limit == "column":
        return [30 // sum(row[column] is not None for row in code.base) for column in range(code.columns)]
    return [31 if r_limit is None else r_limit] * code.columns


def reference_decode(code, llrs, k_prime, max_iter=8, beta=1, r_limit="column", rows_per_slice=None):
    """One check row at a time in natural indexing, with the running minima as sequential compares."""
    schedule = schedule_gen.build_schedule(code.name, rows_per_slice)
    limits = column_limits(code, r_limit)
    lanes = schedule.code_lanes
    zc = schedule.zc
    z = code.z
    stream = [max(-31, int(value)) for value in llrs]
    posterior = stream[:k_prime] + [31] * (code.k - k_prime) + stream[k_prime:]
    records = {}
    signs = {}
    history = []
    iterations = max_iter
    met = False

    for iteration in range(1, max_iter + 1):
        layer_unsatisfied = []
        layer_changed = []
        for number, layer in enumerate(schedule.layers):
            unsatisfied = 0
            changed = 0
            for k in range(lanes):
                row = layer.chunk + zc * k
                variables = [edge.column * z + (row + edge.shift) % z for edge in layer.edges]
                edge_limits = [limits[edge.column] for edge in layer.edges]

                # reads
                low, second, index, product, parity = 31, 31, 0, 0, 0
                q_values = []
                reads = []
                for slot, variable in enumerate(variables):
                    if iteration == 1:
                        r_old = 0
                    else:
                        old_low, old_second, old_index, old_product = records[number, k]
                        chosen = old_second if slot == old_index else old_low
                        magnitude = min(max(chosen - beta, 0), edge_limits[slot])
                        r_old = -magnitude if old_product ^ signs[number, k][slot] else magnitude
                    read = posterior[variable]
                    q = saturate(read - r_old)
                    if abs(q) < low:
                        second, low, index = low, abs(q), slot
                    elif abs(q) < second:
                        second = abs(q)
                    product ^= int(q < 0)
                    parity ^= int(read < 0)
                    q_values.append(q)
                    reads.append(read)
                records[number, k] = (low, second, index, product)
                signs[number, k] = [int(q < 0) for q in q_values]
                unsatisfied += parity

                # writes
                for slot, variable in enumerate(variables):
                    chosen = second if slot == index else low
                    magnitude = min(max(chosen - beta, 0), edge_limits[slot])
                    r_new = -magnitude if product ^ int(q_values[slot] < 0) else magnitude
                    new = saturate(q_values[slot] + r_new)
                    changed += int((new < 0) != (reads[slot] < 0))
                    posterior[variable] = new
            layer_unsatisfied.append(unsatisfied)
            layer_changed.append(changed)

        snapshot = np.array([[records[number, k] for k in range(lanes)] for number in range(len(schedule.layers))])
        history.append((list(posterior), layer_unsatisfied, layer_changed, snapshot))
        if sum(layer_unsatisfied) == 0 and sum(layer_changed) == 0:
            iterations = iteration
            met = True
            break

    bits = [int(value < 0) for value in posterior[:k_prime]]
    return {"bits": bits, "iterations": iterations, "fail": not met, "history": history}


def image_of(code, natural, rows_per_slice=None):
    """Posterior memory image (columns x Zc x P) of natural-order posteriors."""
    schedule = schedule_gen.build_schedule(code.name, rows_per_slice)
    image = np.zeros((code.columns, schedule.zc, schedule.lanes), dtype=np.int64)
    for variable_index, value in enumerate(natural):
        column, variable = divmod(variable_index, code.z)
        image[column, variable % schedule.zc, variable // schedule.zc] = value
    return image


def compare_with_reference(checks, code, llrs, k_prime, label, **options):
    model = ldpc_model.decode(code, llrs, k_prime, trace=True, **options)
    reference = reference_decode(code, llrs, k_prime, **options)
    same = (list(model["bits"]) == reference["bits"] and model["iterations"] == reference["iterations"]
            and model["fail"] == reference["fail"] and len(model["trace"]) == len(reference["history"]))
    for step, (natural, unsatisfied, changed, records) in zip(model["trace"], reference["history"]):
        rows_per_slice = options.get("rows_per_slice")
        same = same and np.array_equal(step["posterior"], image_of(code, natural, rows_per_slice))
        same = same and step["unsatisfied"] == unsatisfied and step["changed"] == changed
        for field, name in enumerate(("min1", "min2", "idx", "sgn")):
            same = same and np.array_equal(step["records"][name], records[:, :, field])
    checks.check(same, f"{label}: model posteriors, flags and records equal the row-by-row reference over "
                       f"{model['iterations']} iterations "
                       f"(fail {int(model['fail'])})")


def main():
    checks = Checks()
    generator = np.random.default_rng(21)

    # noiseless codewords stop after one iteration
    for name, code in CODES.items():
        for k_prime, magnitude in ((code.k, 31), (code.k // 2 + 3, 5), (1, 12)):
            info, codeword = ldpc_model.random_codeword(code, k_prime, seed=int(generator.integers(1 << 30)))
            llrs = np.where(ldpc_model.stream_bits(code, codeword, k_prime) == 0, magnitude, -magnitude)
            result = ldpc_model.decode(code, llrs, k_prime)
            checks.check(np.array_equal(result["bits"], info[:k_prime]) and result["iterations"] == 1
                         and not result["fail"],
                         f"{name}: noiseless K' {k_prime} |LLR| {magnitude} decodes in {result['iterations']} "
                         f"iteration, fail {int(result['fail'])}")

    # a few strong wrong LLRs take more than one iteration
    for name, code in CODES.items():
        info, codeword = ldpc_model.random_codeword(code, seed=3)
        llrs = np.where(ldpc_model.stream_bits(code, codeword, code.k) == 0, 12, -12)
        flipped = generator.choice(code.k, size=6, replace=False)
        llrs[flipped] *= -1
        result = ldpc_model.decode(code, llrs, code.k)
        checks.check(np.array_equal(result["bits"], info) and result["iterations"] > 1 and not result["fail"],
                     f"{name}: 6 flipped LLRs of magnitude 12 corrected in {result['iterations']} iterations, "
                     f"fail {int(result['fail'])}")

    # the messages of a column of degree d add up to at most d x floor(30 / d), 28 for column 24 of degree 4
    code = CODES["medium"]
    info, codeword = ldpc_model.random_codeword(code, seed=3)
    for magnitude, correctable in ((28, True), (29, False)):
        llrs = np.where(ldpc_model.stream_bits(code, codeword, code.k) == 0, 20, -20)
        position = 24 * code.z + 5
        llrs[position] = -magnitude if codeword[position] == 0 else magnitude
        result = ldpc_model.decode(code, llrs, code.k)
        checks.check((result["bits"][position] == info[position]) == correctable,
                     f"medium: wrong LLR of magnitude {magnitude} in column 24 (degree 4, limit 7) "
                     f"{'corrected' if correctable else 'stays wrong, as the limit implies'}")

    # A flat limit of 6 never overturns a wrong LLR of 12 in the last parity column (degree 1). The information bits
    # still decode but the syndrome never clears, so the codeword ends with fail = 1. The column limit of 30 fixes it.
    for name, code in CODES.items():
        info, codeword = ldpc_model.random_codeword(code, seed=5)
        llrs = np.where(ldpc_model.stream_bits(code, codeword, code.k) == 0, 20, -20)
        position = code.n - 1
        llrs[position] = -12 if codeword[position] == 0 else 12
        column = ldpc_model.decode(code, llrs, code.k)
        flat = ldpc_model.decode(code, llrs, code.k, r_limit=6)
        checks.check(np.array_equal(column["bits"], info) and not column["fail"],
                     f"{name}: wrong LLR of 12 in the degree-1 parity column corrected with the column limit "
                     f"in {column['iterations']} iterations, fail {int(column['fail'])}")
        checks.check(np.array_equal(flat["bits"], info) and flat["fail"] and flat["iterations"] == 8,
                     f"{name}: with a flat limit of 6 the same codeword decodes its information bits and still "
                     f"ends with fail {int(flat['fail'])} after {flat['iterations']} iterations (known weakness)")

    # -32 is taken as -31
    code = CODES["short"]
    info, codeword = ldpc_model.random_codeword(code, seed=4)
    llrs = ldpc_model.channel_llrs(code, codeword, code.k, ebn0_db=2.5, seed=4)
    llrs[np.flatnonzero(llrs < 0)[::5]] = -31
    llrs[llrs == -31] = -32
    clamped = np.maximum(llrs, -31)
    first = ldpc_model.decode(code, llrs, code.k, trace=True)
    second = ldpc_model.decode(code, clamped, code.k, trace=True)
    checks.check((llrs == -32).any() and np.array_equal(first["bits"], second["bits"])
                 and all(np.array_equal(a["posterior"], b["posterior"])
                         for a, b in zip(first["trace"], second["trace"])),
                 f"short: {int((llrs == -32).sum())} LLRs of -32 decode exactly as -31")

    # masked lanes of the short code stay 0
    checks.check(all(not step["posterior"][:, :, 56:].any() for step in first["trace"]),
                 "short: lanes 56..59 hold 0 in every iteration")

    # iteration limit register
    for limit, expected in ((1, 1), (3, 3), (0, 8), (9, 8)):
        info, codeword = ldpc_model.random_codeword(code, seed=6)
        llrs = ldpc_model.channel_llrs(code, codeword, code.k, ebn0_db=1.0, seed=6)
        result = ldpc_model.decode(code, llrs, code.k, max_iter=limit)
        checks.check(result["iterations"] == expected and result["fail"],
                     f"short: max_iter {limit} runs {result['iterations']} iterations on a hopeless frame")

    # batch equals single decoding
    for name, ebn0 in (("short", 3.0), ("medium", 3.5)):
        code = CODES[name]
        info, codewords = ldpc_model.random_codeword(code, seed=8, frames=12)
        llrs = ldpc_model.channel_llrs(code, codewords, code.k, ebn0_db=ebn0, seed=9)
        batch = ldpc_model.decode_batch(code, llrs, code.k)
        same = True
        for frame in range(12):
            single = ldpc_model.decode(code, llrs[frame], code.k)
            same = same and np.array_equal(single["bits"], batch["bits"][frame])
            same = same and single["iterations"] == batch["iterations"][frame]
            same = same and single["fail"] == batch["fail"][frame]
        checks.check(same, f"{name}: decode_batch equals decode on 12 frames "
                           f"(iterations {sorted(batch['iterations'].tolist())})")

    # bit accuracy against the reference
    code = CODES["short"]
    cases = [
        (3.0, 1, "column", code.k, None),
        (3.5, 1, "column", 600, None),
        (2.5, 0, "column", code.k, None),
        (2.8, 3, "column", code.k, None),
        (3.0, 1, 6, code.k, None),
        (3.2, 2, None, code.k, None),
        (3.0, 1, "column", code.k, 9),
        (3.0, 1, "column", 700, 5),
    ]
    for index, (ebn0, beta, r_limit, k_prime, rows) in enumerate(cases):
        info, codeword = ldpc_model.random_codeword(code, k_prime, seed=100 + index)
        llrs = ldpc_model.channel_llrs(code, codeword, k_prime, ebn0_db=ebn0, seed=200 + index)
        compare_with_reference(checks, code, llrs, k_prime,
                               f"short {ebn0} dB beta {beta} limit {r_limit} K' {k_prime} "
                               f"rows per slice {rows or ldpc_model.ROWS_PER_SLICE}",
                               beta=beta, r_limit=r_limit, rows_per_slice=rows)

    code = CODES["medium"]
    info, codeword = ldpc_model.random_codeword(code, 4000, seed=31)
    llrs = ldpc_model.channel_llrs(code, codeword, 4000, ebn0_db=3.3, seed=32)
    compare_with_reference(checks, code, llrs, 4000, "medium 3.3 dB K' 4000", max_iter=4)

    code = CODES["long"]
    info, codeword = ldpc_model.random_codeword(code, seed=41)
    llrs = ldpc_model.channel_llrs(code, codeword, code.k, ebn0_db=3.6, seed=42)
    compare_with_reference(checks, code, llrs, code.k, "long 3.6 dB", max_iter=2)

    checks.finish()


if __name__ == "__main__":
    main()

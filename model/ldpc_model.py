#!/usr/bin/env python3
"""Bit-accurate reference model of the Tobago-LDPC decoder, with its encoder and a test channel."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule_gen  # noqa: E402
from ldpc_codes import BLOCK_ROWS, CODES, get_code  # noqa: E402

SLICES = schedule_gen.SLICES
ROWS_PER_SLICE = schedule_gen.ROWS_PER_SLICE
LANES = SLICES * ROWS_PER_SLICE

LLR_MAX = 31
R_LIMIT = "column"
BETA = 1
MAX_ITERATIONS = 8

# channel LLR units per natural LLR unit (see channel_llrs)
LLR_SCALE = 1.5

# stands in for a known bit in the unsaturated decoder
UNSATURATED_KNOWN = 1.0e6


class Layout:
    """Posterior memory map and per-layer gather indices of one code at one slice size."""

    def __init__(self, code, rows_per_slice):
        self.code = get_code(code)
        self.schedule = schedule_gen.build_schedule(self.code.name, rows_per_slice)
        self.lanes = self.schedule.lanes
        self.code_lanes = self.schedule.code_lanes
        self.zc = self.schedule.zc
        self.size = self.code.columns * self.zc * self.lanes

        # natural variable n = j*Z + v sits in word v mod Zc, lane v div Zc of column j
        variable = np.arange(self.code.z)
        offset = (variable % self.zc) * self.lanes + variable // self.zc
        self.natural = (np.arange(self.code.columns)[:, None] * self.zc * self.lanes + offset[None, :]).reshape(-1)

        # row k of a layer reads lane (k + rho) mod lanes of its word
        self.gather = []
        rows = np.arange(self.code_lanes)
        for layer in self.schedule.layers:
            index = np.empty((len(layer.edges), self.code_lanes), dtype=np.int64)
            for slot, edge in enumerate(layer.edges):
                base = (edge.column * self.zc + edge.word) * self.lanes
                index[slot] = base + (rows + edge.rotation) % self.code_lanes
            self.gather.append(index)

        # message limit of every edge, as the scheduler ROM gives it
        column_limits = schedule_gen.message_limits(self.code)
        self.limits = [np.array([column_limits[edge.column] for edge in layer.edges]) for layer in self.schedule.layers]

    def edge_limits(self, r_limit, dtype):
        """Per-layer limits shaped (1, edges, 1) for "column" or a flat integer; None for no clip."""
        if r_limit is None:
            return None
        if isinstance(r_limit, str):
            if r_limit != "column":
                raise ValueError('r_limit must be "column", an integer or None')
            return [limits.astype(dtype)[None, :, None] for limits in self.limits]
        if not 0 <= int(r_limit) <= LLR_MAX:
            raise ValueError(f"a flat r_limit must be 0..{LLR_MAX}")
        return [np.full((1, len(limits), 1), int(r_limit), dtype=dtype) for limits in self.limits]


_layouts = {}


def layout(code, rows_per_slice=None):
    """Cached Layout for a code; rows_per_slice defaults to the module's ROWS_PER_SLICE at call time."""
    rows = ROWS_PER_SLICE if rows_per_slice is None else rows_per_slice
    key = (get_code(code).name, rows)
    if key not in _layouts:
        _layouts[key] = Layout(code, rows)
    return _layouts[key]


# encoder


def _check_parity_structure(code):
    for row in range(BLOCK_ROWS):
        parity = code.base[row][code.info_columns:]
        if parity[row] is None or any(shift is not None for shift in parity[row + 1:]):
            raise ValueError(f"parity part of the {code.name} code is not block lower triangular")


def encode(code, info_bits):
    """Systematic codeword (N bits, uint8) for K information bits.

    info_bits has length K, or shape (frames, K) for a batch. A shortened codeword carries zeros in the information
    positions K' to K - 1; a shorter vector is padded with zeros. The parity part of every upstream base matrix is
    block lower triangular with a circulant on its diagonal, so the parity blocks follow by back substitution.
    """
    code = get_code(code)
    _check_parity_structure(code)
    info = np.asarray(info_bits, dtype=np.uint8)
    single = info.ndim == 1
    info = np.atleast_2d(info)
    if info.shape[1] > code.k:
        raise ValueError("more information bits than K")
    frames = info.shape[0]
    bits = np.zeros((frames, code.columns, code.z), dtype=np.uint8)
    bits.reshape(frames, -1)[:, :info.shape[1]] = info & 1

    for row in range(BLOCK_ROWS):
        accumulated = np.zeros((frames, code.z), dtype=np.uint8)
        for column, shift in enumerate(code.base[row][:code.info_columns + row]):
            if shift is not None:
                accumulated ^= np.roll(bits[:, column], -shift, axis=1)
        diagonal = code.base[row][code.info_columns + row]
        bits[:, code.info_columns + row] = np.roll(accumulated, diagonal, axis=1)

    codeword = bits.reshape(frames, code.n)
    return codeword[0] if single else codeword


# channel


def stream_bits(code, codeword, k_prime):
    """Transmitted bits in stream order: information bits 0..K'-1, then the N - K parity bits."""
    code = get_code(code)
    codeword = np.asarray(codeword)
    return np.concatenate([codeword[..., :k_prime], codeword[..., code.k:]], axis=-1)


def random_codeword(code, k_prime=None, seed=None, frames=None):
    """(info bits of length K with zeros from K' on, codeword) for random information; batched when frames is set."""
    code = get_code(code)
    k_prime = code.k if k_prime is None else k_prime
    generator = np.random.default_rng(seed)
    shape = (code.k,) if frames is None else (frames, code.k)
    info = generator.integers(0, 2, size=shape, dtype=np.uint8)
    info[..., k_prime:] = 0
    return info, encode(code, info)


def noise_sigma(code, k_prime, ebn0_db):
    """Noise standard deviation for BPSK at unit symbol energy, from Eb/N0 in dB at the transmitted rate."""
    code = get_code(code)
    rate = k_prime / (k_prime + code.n - code.k)
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def channel_llrs(code, codeword, k_prime, ebn0_db=None, sigma=None, scale=LLR_SCALE, seed=None):
    """Stream-order channel LLRs of a codeword sent with BPSK over AWGN.

    Bit 0 is sent as +1. Give either ebn0_db (at the transmitted rate K' / (K' + N - K)) or sigma. The natural LLR
    2y / sigma^2 is multiplied by scale, rounded and clipped to -31..31, so one LLR unit is 1/scale of a natural unit.
    With scale None the natural LLRs are returned as floats. codeword may be a batch (frames, N).
    """
    code = get_code(code)
    if sigma is None:
        if ebn0_db is None:
            raise ValueError("give ebn0_db or sigma")
        sigma = noise_sigma(code, k_prime, ebn0_db)
    bits = stream_bits(code, codeword, k_prime)
    generator = np.random.default_rng(seed)
    received = 1.0 - 2.0 * bits + sigma * generator.standard_normal(bits.shape)
    natural = 2.0 * received / sigma ** 2
    if scale is None:
        return natural
    return np.clip(np.rint(natural * scale), -LLR_MAX, LLR_MAX).astype(np.int64)


# decoder


def _posterior_init(lay, llrs, k_prime, known):
    code = lay.code
    frames = llrs.shape[0]
    natural = np.empty((frames, code.n), dtype=llrs.dtype)
    natural[:, :k_prime] = llrs[:, :k_prime]
    natural[:, k_prime:code.k] = known
    natural[:, code.k:] = llrs[:, k_prime:]
    posterior = np.zeros((frames, lay.size), dtype=llrs.dtype)
    posterior[:, lay.natural] = natural
    return posterior


def _check_stream(code, llrs, k_prime):
    if not 1 <= k_prime <= code.k:
        raise ValueError(f"k_prime must be 1..{code.k}")
    llrs = np.asarray(llrs)
    single = llrs.ndim == 1
    llrs = np.atleast_2d(llrs)
    if llrs.shape[1] != k_prime + code.n - code.k:
        raise ValueError(f"expected {k_prime + code.n - code.k} LLRs, got {llrs.shape[1]}")
    return llrs, single


def _run(lay, posterior, k_prime, max_iter, beta, r_limit, saturate, trace):
    """Layered min-sum over a batch of posteriors; returns bits, iterations and fail per frame."""
    code = lay.code
    frames = posterior.shape[0]
    count = len(lay.gather)
    lanes = lay.code_lanes
    big = LLR_MAX if saturate else np.inf
    dtype = posterior.dtype
    limits = lay.edge_limits(r_limit, dtype)

    min1 = [np.zeros((frames, lanes), dtype=dtype) for _ in range(count)]
    min2 = [np.zeros((frames, lanes), dtype=dtype) for _ in range(count)]
    where = [np.zeros((frames, lanes), dtype=np.int64) for _ in range(count)]
    product = [np.zeros((frames, lanes), dtype=bool) for _ in range(count)]
    signs = [np.zeros((frames, index.shape[0], lanes), dtype=bool) for index in lay.gather]
    slots = [np.arange(index.shape[0])[None, :, None] for index in lay.gather]

    bits = np.zeros((frames, k_prime), dtype=np.uint8)
    iterations = np.full(frames, max_iter, dtype=np.int64)
    fail = np.ones(frames, dtype=bool)
    active = np.arange(frames)

    def check_message(layer, low, second, index, sign_product, edge_signs):
        magnitude = np.where(slots[layer] == index[:, None, :], second[:, None, :], low[:, None, :]) - beta
        magnitude = np.maximum(magnitude, 0)
        if limits is not None:
            magnitude = np.minimum(magnitude, limits[layer])
        return np.where(sign_product[:, None, :] ^ edge_signs, -magnitude, magnitude)

    for iteration in range(1, max_iter + 1):
        unsatisfied = np.zeros(len(active), dtype=np.int64)
        changed = np.zeros(len(active), dtype=np.int64)
        if trace is not None:
            layer_unsatisfied = []
            layer_changed = []

        for layer, gather in enumerate(lay.gather):
            read = posterior[:, gather]
            if iteration == 1:
                q = read.copy()
            else:
                q = read - check_message(layer, min1[layer], min2[layer], where[layer], product[layer], signs[layer])
            if saturate:
                np.clip(q, -LLR_MAX, LLR_MAX, out=q)
            q_sign = q < 0
            q_magnitude = np.abs(q)

            # running minima in slot order; argmin keeps the first of equal values as the strict compare does
            low = np.minimum(q_magnitude.min(axis=1), big)
            index = q_magnitude.argmin(axis=1)
            masked = q_magnitude.copy()
            np.put_along_axis(masked, index[:, None, :], big, axis=1)
            second = np.minimum(masked.min(axis=1), big)
            sign_product = np.bitwise_xor.reduce(q_sign, axis=1)

            read_hard = read < 0
            parity = np.bitwise_xor.reduce(read_hard, axis=1)
            new = q + check_message(layer, low, second, index, sign_product, q_sign)
            if saturate:
                np.clip(new, -LLR_MAX, LLR_MAX, out=new)
            flips = ((new < 0) != read_hard).sum(axis=(1, 2))
            posterior[:, gather] = new

            min1[layer], min2[layer], where[layer], product[layer], signs[layer] = (
                low, second, index, sign_product, q_sign)
            rows_failing = parity.sum(axis=1)
            unsatisfied += rows_failing
            changed += flips
            if trace is not None:
                layer_unsatisfied.append(int(rows_failing[0]))
                layer_changed.append(int(flips[0]))

        stop = (unsatisfied == 0) & (changed == 0)
        if trace is not None:
            trace.append({
                "iteration": iteration,
                "posterior": posterior[0].reshape(code.columns, lay.zc, lay.lanes).copy(),
                "natural": posterior[0, lay.natural].copy(),
                "hard": (posterior[0, lay.natural] < 0).astype(np.uint8),
                "unsatisfied": layer_unsatisfied,
                "changed": layer_changed,
                "stop": bool(stop[0]),
                "records": {
                    "min1": np.array([value[0] for value in min1]),
                    "min2": np.array([value[0] for value in min2]),
                    "idx": np.array([value[0] for value in where]),
                    "sgn": np.array([value[0] for value in product]).astype(np.uint8),
                },
            })

        if iteration == max_iter:
            stop = np.ones_like(stop)
        done = np.flatnonzero(stop)
        if len(done):
            finished = active[done]
            bits[finished] = (posterior[done][:, lay.natural[:k_prime]] < 0).astype(np.uint8)
            iterations[finished] = iteration
            fail[finished] = ~((unsatisfied[done] == 0) & (changed[done] == 0))
        keep = np.flatnonzero(~stop)
        if not len(keep):
            break
        if len(keep) < len(active):
            active = active[keep]
            posterior = posterior[keep]
            for state in (min1, min2, where, product, signs):
                for layer in range(count):
                    state[layer] = state[layer][keep]

    return bits, iterations, fail


def _decode_fixed(code, llrs, k_prime, max_iter, beta, r_limit, rows_per_slice, trace):
    code = get_code(code)
    llrs, _ = _check_stream(code, llrs, k_prime)
    if not np.issubdtype(llrs.dtype, np.integer):
        raise ValueError("channel LLRs must be integers")
    if llrs.min() < -LLR_MAX - 1 or llrs.max() > LLR_MAX:
        raise ValueError("channel LLRs must be 6-bit two's complement (-32..31)")
    if not 0 <= beta <= 3:
        raise ValueError("beta must be 0..3")
    if not 1 <= max_iter <= MAX_ITERATIONS:
        max_iter = MAX_ITERATIONS
    lay = layout(code, rows_per_slice)
    values = np.maximum(llrs.astype(np.int32), -LLR_MAX)
    posterior = _posterior_init(lay, values, k_prime, LLR_MAX)
    return _run(lay, posterior, k_prime, max_iter, beta, r_limit, True, trace)


def decode_batch(code, llrs, k_prime, max_iter=MAX_ITERATIONS, beta=BETA, r_limit=R_LIMIT, rows_per_slice=None):
    """Fixed-point decoding of a batch of codewords of one code and one K'.

    llrs has shape (frames, K' + N - K) in stream order; the other arguments are those of decode(). Returns a dict
    with bits (frames, K') uint8, iterations (frames,) and fail (frames,) bool. Every frame gives the same result as
    decode() on it alone.
    """
    bits, iterations, fail = _decode_fixed(code, llrs, k_prime, max_iter, beta, r_limit, rows_per_slice, None)
    return {"bits": bits, "iterations": iterations, "fail": fail}


def decode(code, llrs, k_prime, max_iter=MAX_ITERATIONS, beta=BETA, r_limit=R_LIMIT, rows_per_slice=None,
           trace=False):
    """Decode one codeword exactly as the hardware does.

    code        "long", "medium", "short" or a Code.
    llrs        K' information LLRs then N - K parity LLRs (integers -32..31, positive for bit 0; -32 acts as -31).
    k_prime     information bits sent, 1..K; positions K'..K-1 are loaded as +31.
    max_iter    iteration limit 1..8; other values act as 8, as in the CONTROL register.
    beta        min-sum offset 0..3.
    r_limit     clip of the check-to-variable magnitude: "column" for floor(30 / degree of the edge's block column)
                as in the hardware, an integer for one limit on every edge, or None for no clip.
    rows_per_slice  slice size (module ROWS_PER_SLICE when None); P = 4 x rows_per_slice lanes.
    trace       when true, the result also holds "trace", one dict per iteration after its last write:
                posterior   memory image, columns x Zc x P words (unused lanes 0)
                natural     posteriors of all N bits in natural order
                hard        their hard decisions
                unsatisfied per layer, rows whose parity as read was odd
                changed     per layer, hard decisions changed by its writes
                stop        the iteration met the stop condition
                records     min1, min2, idx and sgn per layer and row (arrays layers x lanes)

    Returns a dict: bits (K' information hard decisions, uint8), iterations (1..max_iter), fail (True when the
    limit was reached without meeting the stop condition), and trace when asked for.
    """
    if np.ndim(llrs) != 1:
        raise ValueError("decode takes one codeword; use decode_batch for several")
    records = [] if trace else None
    bits, iterations, fail = _decode_fixed(code, llrs, k_prime, max_iter, beta, r_limit, rows_per_slice, records)
    result = {"bits": bits[0], "iterations": int(iterations[0]), "fail": bool(fail[0])}
    if trace:
        result["trace"] = records
    return result


def decode_unsaturated(code, llrs, k_prime, max_iter=MAX_ITERATIONS, beta=BETA, rows_per_slice=None):
    """Same schedule and stop rule in floating point, with no saturation and no clip of the check messages.

    llrs may be one codeword or a batch (frames, K' + N - K), integers or floats, in the units of the fixed-point
    decoder so that beta means the same. Shortened positions are loaded as known bits. Returns the dict of
    decode_batch (arrays even for one codeword).
    """
    code = get_code(code)
    llrs, _ = _check_stream(code, llrs, k_prime)
    lay = layout(code, rows_per_slice)
    posterior = _posterior_init(lay, llrs.astype(np.float64), k_prime, UNSATURATED_KNOWN)
    bits, iterations, fail = _run(lay, posterior, k_prime, max_iter, float(beta), None, False, None)
    return {"bits": bits, "iterations": iterations, "fail": fail}


# self test


def selftest(rows_per_slice=None):
    failures = 0
    for name, code in CODES.items():
        info, codeword = random_codeword(code, seed=1)
        syndrome_ok = not code.syndrome(codeword).any()
        llrs = np.where(stream_bits(code, codeword, code.k) == 0, 20, -20)
        llrs[np.arange(10) * (code.k // 10)] *= -1
        start = time.perf_counter()
        result = decode(code, llrs, code.k, rows_per_slice=rows_per_slice)
        elapsed = time.perf_counter() - start
        correct = np.array_equal(result["bits"], info)
        ok = syndrome_ok and correct and not result["fail"]
        failures += not ok
        print(f"{name}: encoder {'ok' if syndrome_ok else 'FAILED'}, decoded {'ok' if correct else 'WRONG'} "
              f"in {result['iterations']} iterations, fail {int(result['fail'])}, {elapsed * 1000:.0f} ms")
    print(f"{len(CODES) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Tobago-LDPC reference model")
    parser.add_argument("--selftest", action="store_true", help="encode and decode one codeword of each code")
    parser.add_argument("--rows-per-slice", type=int, help=f"slice size (default {ROWS_PER_SLICE})")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.rows_per_slice)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Arithmetic of one check-node slice, layer by layer, as the specification's Arithmetic section gives it."""

from dataclasses import dataclass, field

ROWS = 15
LLR_MAX = 31
MAG_MAX = 31
LIMITS = (30, 15, 10, 7, 6)


def saturate(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def message_magnitude(minimum, beta, limit):
    return min(max(minimum - beta, 0), limit)


@dataclass
class Record:
    min1: int = MAG_MAX
    min2: int = MAG_MAX
    idx: int = 0
    sgn: int = 0


@dataclass
class LayerResult:
    writes: list
    unsat: bool
    changed: bool
    records: list
    q_signs: list
    clipped_reads: int = 0
    clipped_writes: int = 0


@dataclass
class SliceMemories:
    """Record memory by layer index and sign memory by edge index, as the slice keeps them."""

    records: dict = field(default_factory=dict)
    signs: dict = field(default_factory=dict)


def record_minimum(record, slot):
    return record.min2 if slot == record.idx else record.min1


def old_message(record, sign, slot, beta, limit):
    magnitude = message_magnitude(record_minimum(record, slot), beta, limit)
    return -magnitude if (record.sgn ^ sign) else magnitude


def run_layer(memories, layer, edges, limits, posteriors, mask, beta, first_iteration):
    """One layer: edges[j] is the sign address of slot j, limits[j] its message limit and posteriors[j] the 15 lane
    values read at slot j."""
    degree = len(edges)
    q_values = [[0] * ROWS for _ in range(degree)]
    records = []
    parity = [0] * ROWS
    clipped_reads = 0
    clipped_writes = 0

    for lane in range(ROWS):
        running = Record()
        for slot in range(degree):
            read = posteriors[slot][lane]
            if first_iteration:
                old = 0
            else:
                record = memories.records[layer][lane]
                old = old_message(record, memories.signs[edges[slot]][lane], slot, beta, limits[slot])
                clipped_reads += int(mask[lane] and record_minimum(record, slot) - beta > limits[slot])
            q = saturate(read - old)
            magnitude = abs(q)
            if magnitude < running.min1:
                running.min2 = running.min1
                running.min1 = magnitude
                running.idx = slot
            elif magnitude < running.min2:
                running.min2 = magnitude
            running.sgn ^= int(q < 0)
            parity[lane] ^= int(read < 0)
            q_values[slot][lane] = q
        records.append(running)

    writes = []
    changed = False
    for slot in range(degree):
        word = []
        for lane in range(ROWS):
            if not mask[lane]:
                word.append(0)
                continue
            q = q_values[slot][lane]
            new = saturate(q + old_message(records[lane], int(q < 0), slot, beta, limits[slot]))
            word.append(new)
            clipped_writes += int(record_minimum(records[lane], slot) - beta > limits[slot])
            if (new < 0) != (posteriors[slot][lane] < 0):
                changed = True
        writes.append(word)

    unsat = any(parity[lane] and mask[lane] for lane in range(ROWS))
    q_signs = [[int(q < 0) for q in row] for row in q_values]
    return LayerResult(writes, unsat, changed, records, q_signs, clipped_reads, clipped_writes)


def commit_layer(memories, layer, edges, result):
    memories.records[layer] = result.records
    for slot, edge in enumerate(edges):
        memories.signs[edge] = result.q_signs[slot]


def selftest():
    memories = SliceMemories()
    mask = [1] * ROWS
    edges = [0, 1, 2]
    first = run_layer(memories, 0, edges, [6, 6, 6], [[5] * ROWS, [-3] * ROWS, [20] * ROWS], mask, 1, True)
    record = first.records[0]
    assert (record.min1, record.min2, record.idx, record.sgn) == (3, 5, 1, 1)
    assert [write[0] for write in first.writes] == [3, 1, 18]
    assert first.unsat and first.changed
    commit_layer(memories, 0, edges, first)

    # second iteration: R_old is 6 on every edge, so Q = 31, -31, -29 and min1 = 29 at edge 2
    second = run_layer(memories, 0, edges, [6, 6, 6], [[31] * ROWS, [-31] * ROWS, [-31] * ROWS], mask, 1, False)
    record = second.records[0]
    assert (record.min1, record.min2, record.idx, record.sgn) == (29, 31, 2, 0)
    assert [write[0] for write in second.writes] == [31, -31, -31]

    # limits 7, 30 and 15: R_old = -7 (clipped), 11, -8, then R_new = 6, -6, -15 (clipped)
    memories = SliceMemories()
    limits = [7, 30, 15]
    first = run_layer(memories, 0, edges, limits, [[12] * ROWS, [-9] * ROWS, [20] * ROWS], mask, 1, True)
    commit_layer(memories, 0, edges, first)
    second = run_layer(memories, 0, edges, limits, [[10] * ROWS, [-12] * ROWS, [-15] * ROWS], mask, 1, False)
    record = second.records[0]
    assert (record.min1, record.min2, record.idx, record.sgn) == (7, 17, 2, 0)
    assert [write[0] for write in second.writes] == [23, -29, -22]
    assert second.clipped_reads == ROWS and second.clipped_writes == ROWS
    assert saturate(-32) == -LLR_MAX and message_magnitude(1, 3, 30) == 0 and message_magnitude(31, 0, 7) == 7


if __name__ == "__main__":
    selftest()
    print("slice golden self-test passed")

import io
import random

import pytest

from tropicbird_model import (
    BLOCK_TOKENS,
    CHANNELS,
    FULL_MASK,
    LOCAL_BLOCKS,
    MASK_WORDS,
    PARTITIONS,
    FlowTiming,
    IndexerModel,
    estimate_for_query,
    estimate_query_cycles,
    local_index,
    newest_blocks,
    newest_highest_workload,
    pack_vector,
    packed_newest_queries,
    packed_queries,
    packed_sweep,
    packed_workload,
    partition_of,
    protected_local,
    drop_timing,
    global_block,
    release_1_3_timing,
    run_commands,
    scan_sequence,
)

QUERY_CYCLES_GOAL = 4499


def random_vector(generator, low=-128, high=127):
    return [generator.randint(low, high) for _ in range(CHANNELS)]


def level_key(level, channel=0):
    key = [0] * CHANNELS
    key[channel] = level
    return key


def fill_blocks(model, levels, channel=0):
    """Every token of block b holds levels[b] in one channel, so the block scores exactly that."""
    for block, level in levels.items():
        for offset in range(BLOCK_TOKENS):
            model.append(block * BLOCK_TOKENS + offset, level_key(level, channel))


def unit_query(channel=0):
    query = [0] * CHANNELS
    query[channel] = 32
    return query


def brute_force(model, length, query, allowed):
    ranked = sorted(((model.block_score(b, query, length), b) for b in allowed), key=lambda e: (-e[0], e[1]))
    return ranked[:32]


def partition_counts(estimate):
    return [len(estimate.scored[p]) + estimate.pruned[p] + len(estimate.abandoned[p]) for p in range(PARTITIONS)]


# mask register

def test_base_has_no_mask():
    model = IndexerModel()
    model.write_mask_word(3, 0, 0)
    assert model.read_mask_word(3, 0) == 0
    assert model.block_allowed(3)


def test_mask_resets_to_every_block_allowed():
    model = IndexerModel(masking=True)
    assert all(model.read_mask_word(p, w) == 0xFFFFFFFF for p in range(PARTITIONS) for w in range(MASK_WORDS))
    model.write_mask_word(5, 2, 0x1234_5678)
    model.reset_clk()
    assert model.read_mask_word(5, 2) == 0xFFFFFFFF
    assert model.mask_active == [FULL_MASK] * PARTITIONS


def test_mask_word_layout():
    model = IndexerModel(masking=True)
    model.write_mask_word(2, 3, ~(1 << 5))
    model.query(0, [0] * CHANNELS)
    # word 3 bit 5 is local block 101, global block 8 x 101 + 2
    assert local_index(810) == 32 * 3 + 5 and partition_of(810) == 2
    assert not model.block_allowed(810)
    assert model.block_allowed(802) and model.block_allowed(811)


@pytest.mark.parametrize("seed", range(4))
def test_full_mask_gives_the_base_result(seed):
    generator = random.Random(seed)
    written = generator.randint(1, 40 * BLOCK_TOKENS)
    keys = [random_vector(generator) for _ in range(written)]
    base = IndexerModel()
    drop = IndexerModel(masking=True)
    for position, key in enumerate(keys):
        base.append(position, key)
        drop.append(position, key)
    query = random_vector(generator)
    assert drop.query(written, query).words == base.query(written, query).words


# masked blocks

@pytest.mark.parametrize("seed", range(6))
def test_masked_blocks_never_in_result(seed):
    generator = random.Random(20 + seed)
    blocks = 96
    levels = {b: generator.randint(-100, 100) for b in range(blocks)}
    allowed = set(generator.sample(range(blocks), generator.randint(10, 60)))
    for block in range(blocks):
        if block not in allowed:
            levels[block] = 127
    model = IndexerModel(masking=True)
    fill_blocks(model, levels)
    model.load_mask(allowed)

    length = blocks * BLOCK_TOKENS
    result = model.query(length, unit_query())
    assert all(block in allowed for _, block in result.entries)
    assert result.entries == brute_force(model, length, unit_query(), sorted(allowed))
    assert len(result.words) == min(32, len(allowed))

    estimate = estimate_for_query(model, length, unit_query())
    touched = [b for p in range(PARTITIONS) for b in estimate.scored[p] + estimate.abandoned[p]]
    assert set(touched) <= allowed


def test_masked_blocks_need_no_keys():
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: 10 + b for b in range(40, 48)})
    model.load_mask(range(40, 48))
    result = model.query(48 * BLOCK_TOKENS, unit_query())
    assert [block for _, block in result.entries] == list(range(47, 39, -1))


def test_masking_does_not_stop_appends():
    model = IndexerModel(masking=True)
    model.load_mask([])
    fill_blocks(model, {0: 3, 1: 9})
    model.load_mask([0, 1])
    result = model.query(2 * BLOCK_TOKENS, unit_query())
    assert [block for _, block in result.entries] == [1, 0]


def test_query_with_no_allowed_block_gives_no_word():
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: b for b in range(16)})
    model.load_mask([])
    result = model.query(16 * BLOCK_TOKENS, unit_query())
    assert result.words == []
    estimate = estimate_for_query(model, 16 * BLOCK_TOKENS, unit_query())
    assert estimate.scored == [[]] * PARTITIONS


# mask changes

def test_mask_change_between_two_queries():
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: b - 50 for b in range(100)})
    length = 100 * BLOCK_TOKENS
    first_sequence = range(0, 60)
    second_sequence = range(60, 100)

    model.load_mask(first_sequence)
    first = model.query(length, unit_query())
    model.load_mask(second_sequence)

    # the running copy changes only when the next query starts
    assert model.block_allowed(10) and not model.block_allowed(70)
    assert model.read_mask_word(0, 1) == 0
    second = model.query(length, unit_query())
    assert not model.block_allowed(10) and model.block_allowed(70)

    assert [b for _, b in first.entries] == list(range(59, 27, -1))
    assert [b for _, b in second.entries] == list(range(99, 67, -1))


def test_reset_during_a_mask_load_leaves_the_reset_value():
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: b for b in range(64)})
    for partition in range(4):
        model.write_mask_word(partition, 0, 0)
    model.reset_clk()
    for partition in range(4, PARTITIONS):
        model.write_mask_word(partition, 0, 0)
    result = model.query(64 * BLOCK_TOKENS, unit_query())
    assert sorted(partition_of(b) for _, b in result.entries) == [p for p in range(4) for _ in range(8)]


# newest blocks

@pytest.mark.parametrize("blocks, newest", [(0, []), (1, [0]), (3, [0, 1, 2]), (4, [0, 1, 2, 3]), (2048, [2044, 2045, 2046, 2047])])
def test_newest_blocks_of_a_context(blocks, newest):
    assert newest_blocks(blocks) == newest


def test_newest_four_sit_in_four_partitions():
    for blocks in range(4, 2049):
        assert len({partition_of(b) for b in newest_blocks(blocks)}) == 4


def test_newest_four_scored_below_the_threshold():
    bounds, scores, spans = packed_workload(4, poor_newest=True)
    first, end = spans[1]
    protected = newest_blocks(end)
    estimate = estimate_query_cycles(bounds[:end], scores[:end], drop_timing(), range(first, end), protected)
    scored = {b for p in range(PARTITIONS) for b in estimate.scored[p]}
    threshold = sorted((scores[b] for b in range(first, end)), reverse=True)[31]
    for block in protected:
        assert bounds[block] < threshold
        assert block in scored
    assert estimate.cycles <= QUERY_CYCLES_GOAL


def test_newest_blocks_in_two_partitions():
    # the sequence owns blocks 0 to 799 and, after a move, 1,000 and 1,001
    own = list(range(800)) + [1000, 1001]
    generator = random.Random(3)
    levels = {b: generator.randint(20, 120) for b in range(1002)}
    levels[1000] = -120
    levels[1001] = -110
    levels[998] = 127
    levels[999] = 127

    model = IndexerModel(masking=True)
    fill_blocks(model, levels)
    model.load_mask(own)
    length = 1002 * BLOCK_TOKENS
    result = model.query(length, unit_query())
    assert result.protected == [1000, 1001]
    assert {partition_of(b) for b in result.protected} == {0, 1}
    assert {998, 999}.isdisjoint(b for _, b in result.entries)
    assert {1000, 1001}.isdisjoint(b for _, b in result.entries)

    estimate = estimate_for_query(model, length, unit_query())
    assert 1000 in estimate.scored[0] and 1001 in estimate.scored[1]
    assert all(998 not in s and 999 not in s for s in estimate.scored)
    assert partition_counts(estimate) == [sum(1 for b in own if partition_of(b) == p) for p in range(PARTITIONS)]


def test_protected_block_ranks_first_for_time():
    worst_by_bound = 0
    for seed in range(6):
        first = packed_queries(4, FlowTiming(), poor_newest=True, seed=seed)
        by_bound = packed_queries(4, FlowTiming(protected_first=False), poor_newest=True, seed=seed)
        assert max(q.estimate.cycles for q in first) <= max(q.estimate.cycles for q in by_bound)
        worst_by_bound = max(worst_by_bound, max(q.estimate.cycles for q in by_bound))
    assert worst_by_bound >= 34 * 128 + 150 + 25


# fewer than 32 blocks allowed

def test_fewer_than_32_allowed_in_the_slice():
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: (b * 37) % 101 - 50 for b in range(200)})
    allowed = list(range(3, 200, 9))
    model.load_mask(allowed)
    length = 200 * BLOCK_TOKENS
    result = model.query(length, unit_query())
    assert len(allowed) == 22
    assert len(result.words) == 22
    assert sorted(b for _, b in result.entries) == allowed

    # no heap fills, so no threshold exists and every allowed block is scored
    estimate = estimate_for_query(model, length, unit_query())
    assert sorted(b for s in estimate.scored for b in s) == allowed
    assert sum(estimate.pruned) == 0 and estimate.abandoned == [[]] * PARTITIONS


def test_fewer_than_32_allowed_in_a_partition():
    bounds, scores, _ = packed_workload(1)
    allowed = [b for b in range(2048) if partition_of(b) != 5 or local_index(b) < 20]
    estimate = estimate_query_cycles(bounds, scores, FlowTiming(), allowed)
    assert len(estimate.scored[5]) + estimate.pruned[5] + len(estimate.abandoned[5]) == 20
    assert estimate.cycles <= QUERY_CYCLES_GOAL


# packed 128K-token context

SWEEP_SEEDS = range(12)


def sweep_seeds(sequences):
    # with eight or more sequences every allowed block is scored, whatever the seed
    return SWEEP_SEEDS if sequences <= 4 else range(3)


@pytest.mark.parametrize("sequences", [1, 2, 4, 8])
def test_mask_alone_keeps_the_base_floor(sequences):
    assert max(packed_sweep(sequences, sweep_seeds(sequences), protect=False)) <= 33 * 128 + 150 + 4


@pytest.mark.parametrize("sequences", [2, 4])
def test_protected_blocks_cost_at_most_one_block(sequences):
    for seed in SWEEP_SEEDS:
        for query in packed_queries(sequences, seed=seed):
            assert max(len(s) for s in query.estimate.scored) <= 34
            assert query.estimate.cycles <= 34 * 128 + 150 + 4
            assert partition_counts(query.estimate) == [query.allowed_blocks // PARTITIONS] * PARTITIONS


GOAL_SEEDS = range(20)


@pytest.mark.parametrize("sequences", [1, 2, 4, 8, 16])
def test_packed_queries_meet_the_goal(sequences):
    seeds = GOAL_SEEDS if sequences <= 4 else range(3)
    assert max(packed_sweep(sequences, seeds)) <= QUERY_CYCLES_GOAL


def test_plan_before_review_missed_the_goal():
    # the protected block picked on its scan and the selector's start not counted
    assert max(packed_sweep(1, GOAL_SEEDS, timing=FlowTiming())) == 4503


def test_eight_sequences_take_at_most_32_blocks():
    for query in packed_queries(8):
        assert partition_counts(query.estimate) == [32] * PARTITIONS
        # the selector's start, 32 blocks, the rest of the overhead and the merge's look-ahead
        assert query.estimate.cycles <= 69 + 32 * 128 + 81 + 1


def test_scan_that_reads_masked_blocks_misses_the_goal():
    slow = packed_queries(4, drop_timing(scan_skips_masked=False))
    assert max(q.estimate.cycles for q in slow) > QUERY_CYCLES_GOAL
    # the last sequence waits for the scan to pass three quarters of the table
    assert slow[3].estimate.cycles >= slow[0].estimate.cycles + 2 * LOCAL_BLOCKS


def test_prune_disable_scores_every_allowed_block():
    for query in packed_queries(4, drop_timing(prune_disable=True)):
        assert [len(s) for s in query.estimate.scored] == [64] * PARTITIONS


# command file

def test_command_file_with_mask_words():
    lines = [f"A {t} {pack_vector([1 + t // 64] * 32):064x}" for t in range(128)]
    lines += ["M 1 0 00000000", f"Q 128 {pack_vector([32] * 32):064x}"]
    out = io.StringIO()
    run_commands(lines, out, masking=True)
    assert out.getvalue().split() == ["Q", "128", "1", "00200000"]


# result length without the base's count


def allowed_tail(length, count):
    blocks = -(-length // BLOCK_TOKENS)
    return list(range(blocks - count, blocks))


@pytest.mark.parametrize("count", [0, 1, 3, 10, 31, 32, 33])
def test_result_length_follows_the_allowed_blocks(count):
    length = 131_072
    allowed = allowed_tail(length, count)
    generator = random.Random(count)
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: generator.randint(-120, 120) for b in allowed})
    model.load_mask(allowed)
    result = model.query(length, unit_query())
    assert len(result.words) == min(32, count)
    assert result.entries == brute_force(model, length, unit_query(), allowed)


def test_result_of_a_packed_sequence_of_ten_blocks():
    allowed = list(range(1024, 1034))
    model = IndexerModel(masking=True)
    fill_blocks(model, {b: b % 7 - 3 for b in allowed})
    model.load_mask(allowed)
    result = model.query(66_176, unit_query())
    assert sorted(b for _, b in result.entries) == allowed
    assert sorted(result.protected) == [1030, 1031, 1032, 1033]


def test_three_allowed_blocks_in_one_partition():
    allowed = [3, 11, 2043]
    model = IndexerModel(masking=True)
    fill_blocks(model, {3: 5, 11: 9, 2043: 1})
    model.load_mask(allowed)
    result = model.query(131_072, unit_query())
    assert [b for _, b in result.entries] == [11, 3, 2043]
    assert result.protected == []


# protected blocks picked at the start


@pytest.mark.parametrize("sequences", [1, 2, 4])
def test_no_block_scored_twice(sequences):
    for seed in range(4):
        for query in packed_queries(sequences, seed=seed, poor_newest=True):
            for partition, scored in enumerate(query.estimate.scored):
                done = scored + query.estimate.abandoned[partition]
                assert len(done) == len(set(done))
            for block in newest_blocks(query.end):
                assert block in query.estimate.scored[partition_of(block)]


def test_protected_block_is_scored_first():
    bounds, scores, spans = packed_workload(4, poor_newest=True)
    first, end = spans[2]
    protected = newest_blocks(end)
    estimate = estimate_query_cycles(bounds[:end], scores[:end], drop_timing(), range(first, end), protected)
    for block in protected:
        assert estimate.scored[partition_of(block)][0] == block


@pytest.mark.parametrize("locals_allowed", [[0], [255], [0, 255]])
def test_scan_ends_at_the_last_local_block(locals_allowed):
    allowed = [global_block(p, i) for p in range(PARTITIONS) for i in locals_allowed]
    blocks = PARTITIONS * LOCAL_BLOCKS
    bounds = [b % 97 for b in range(blocks)]
    protected = newest_blocks(blocks)
    estimate = estimate_query_cycles(bounds, bounds, drop_timing(), allowed, protected)
    for partition in range(PARTITIONS):
        own = sorted(b for b in allowed if partition_of(b) == partition)
        assert sorted(estimate.scored[partition]) == own


# newest blocks of a short context


@pytest.mark.parametrize("length", [1, 64, 65, 129, 192, 193, 256, 64_017, 131_072])
def test_protected_rule_in_hardware_arithmetic(length):
    blocks = -(-length // BLOCK_TOKENS)
    expected = {partition_of(b): local_index(b) for b in newest_blocks(blocks)}
    found = {p: protected_local(p, length) for p in range(PARTITIONS)}
    assert {p: i for p, i in found.items() if i is not None} == expected


def test_unsigned_subtraction_would_protect_nothing():
    # nb - 4 in 12 bits is 4,095 for nb = 3, above every block
    assert (3 - 4) & 0xFFF == 4095
    assert [protected_local(p, 130) for p in range(3)] == [0, 0, 0]


def test_masked_newest_block_is_not_protected():
    mask = FULL_MASK & ~(1 << 124)
    assert protected_local(7, 64_000, mask) is None
    assert protected_local(7, 64_000) == 124


# start count and the loaded flag


def test_reset_clears_the_loaded_flag_and_the_start_count():
    model = IndexerModel(masking=True)
    model.load_mask(range(512, 1024))
    model.write_mask_loaded(1)
    model.query(0, unit_query())
    assert model.started == 1 and model.read_mask_loaded() == 1
    model.reset_clk()
    assert model.started == 0 and model.read_mask_loaded() == 0
    # a load of the changed words only leaves the flag clear, so the master sees the loss
    for partition in range(PARTITIONS):
        model.write_mask_word(partition, 2, 0)
    assert model.read_mask_loaded() == 0


def test_base_has_no_loaded_flag():
    model = IndexerModel()
    model.write_mask_loaded(1)
    assert model.read_mask_loaded() == 0


# scan orders

@pytest.mark.parametrize("order", ["index", "bitrev", "ends"])
def test_scan_skips_masked_and_protected_blocks_at_no_cost(order):
    # sequence 2 of four: local blocks 128 to 191 of a 192-block partition context
    bounds, scores = newest_highest_workload()
    first, end = 1024, 1536
    protected = newest_blocks(end)
    timing = drop_timing(scan_order=order)
    estimate = estimate_query_cycles(bounds[:end], scores[:end], timing, range(first, end), protected)
    for partition in range(PARTITIONS):
        own = {local_index(b) for b in range(first, end) if partition_of(b) == partition and b not in protected}
        expected = [local for local in scan_sequence(order, 192) if local in own]
        reads = estimate.reads[partition]
        assert [local_index(block) for _, block in reads] == expected
        assert [cycle for cycle, _ in reads] == [4 + 4 * k for k in range(len(expected))]


@pytest.mark.parametrize("sequences, index_cycles", [(2, 4631), (4, 4375), (8, 4247)])
def test_packed_newest_highest(sequences, index_cycles):
    index = packed_newest_queries(sequences, drop_timing())
    bitrev = packed_newest_queries(sequences, release_1_3_timing(drop=True))
    assert max(q.estimate.cycles for q in index) == index_cycles
    assert max(q.estimate.cycles for q in bitrev) == 4247
    for query in bitrev:
        assert [len(s) for s in query.estimate.scored] == [32] * PARTITIONS

import itertools
import pathlib
import random
import time

import pytest

from model import cases
from model.dtfe_model import (
    CHILD_BYTE, ERROR_SEGMENT, FRAMES, KIND_CONTIGUOUS, KIND_INDEXED, KIND_STRUCT, KIND_SUBARRAY,
    KIND_VECTOR, ORDER_C, ORDER_FORTRAN, STATUS_FORMAT, STATUS_FULL, STATUS_OK, STATUS_RANGE,
    Beats, Descriptor, Engine, Run, Segment, Strided, Walker, beats, carry, decode_dimension,
    decode_member, decode_node, decode_slot, dimension, dimension_entries, directory_word,
    displacement_entries, expand, flatten, fold, from_u48, member, merge_adjacent, node,
    packed_size, pieces, run_segments, run_start_word, run_word, segment_word, slot_entries,
    to_u48)

LANE_RANGE = range(2, 8)
CASES = cases.load_cases(pathlib.Path(__file__).parent / "cases" / "types.json")


# JSON CASES
@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_case_flattening(case):
    status, blocks = flatten(case["entries"])
    assert status == case["status"]
    if "blocks" in case:
        assert merge_adjacent(blocks) == [tuple(block) for block in case["blocks"]]
    if "packed_size" in case:
        assert packed_size(blocks) == case["packed_size"]


@pytest.mark.parametrize("lanes", LANE_RANGE)
@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_case_folding(case, lanes):
    status, runs = fold(case["entries"], lanes)
    assert status == case["status"]
    if "runs" in case:
        assert [tuple(run) for run in runs] == [tuple(run) for run in case["runs"]]
    if status != STATUS_OK:
        assert runs == []


# ENTRY LAYOUTS
def test_node_fields_sit_at_their_package_positions():
    entry = node(KIND_VECTOR, count=0x123456, block_length=0xABCDEF, stride=-2,
                 child=0x1A5, list=0x0F3, extent=0xFEDCBA, dense=True)
    assert entry & 0x7 == KIND_VECTOR
    assert entry >> 3 & 1 == 1
    assert entry >> 6 & 0x1FF == 0x1A5
    assert entry >> 15 & 0x1FF == 0x0F3
    assert entry >> 24 & 0xFFFFFF == 0x123456
    assert entry >> 48 & 0xFFFFFF == 0xABCDEF
    assert entry >> 72 & 0xFFFFFFFF == 0xFFFFFFFE
    assert entry >> 104 == 0xFEDCBA
    assert decode_node(entry).stride == -2


def test_member_slot_and_displacement_layouts():
    assert member(0x1FF, 7, -1) == 0x1FF | 7 << 16 | 0xFFFFFFFF << 40
    assert decode_member(member(3, 5, -12)).displacement == -12
    entry = slot_entries([(-4, 3), (9, 0xFFFFFF)])[0]
    assert entry & 0xFFFFFFFFFFFFFFFF == 0xFFFFFFFC | 3 << 32
    assert decode_slot(entry, 1).length == 0xFFFFFF
    assert displacement_entries([1, 2, 3, 4, 5]) == [1 | 2 << 32 | 3 << 64 | 4 << 96, 5]


def test_builders_refuse_values_outside_their_fields():
    with pytest.raises(ValueError):
        node(KIND_CONTIGUOUS, count=1 << 24)
    with pytest.raises(ValueError):
        member(1, 1, 1 << 31)


def test_cache_words_sit_at_their_package_positions():
    run = Run(-16, 0x123, -8, 0xABCDEF, 77)
    assert run_word(run) == to_u48(-16) | 0x123 << 48 | 0xFFFFFFF8 << 72 | 0xABCDEF << 104
    assert run_start_word(0xA5, 0x123456) == 0xA5123456
    assert directory_word(0x7F8, 2048) == 0x7F8 | 2048 << 11


def test_48_bit_conversion():
    assert to_u48(-1) == (1 << 48) - 1
    assert from_u48(to_u48(-(1 << 47))) == -(1 << 47)
    assert segment_word(Segment(-8, 4, 12, True, False)) == to_u48(-8) | 4 << 48 | 12 << 72


# DESCRIPTOR BEATS
def test_beats_carry_two_entries_each_after_the_header():
    entries = [11, 22, 33]
    stream = beats(entries)
    assert isinstance(stream, Beats)
    assert stream == [3, 11 | 22 << 128, 33]


@pytest.mark.parametrize("header", [0, 513, 1 | 1 << 10, 1 | 1 << 255])
def test_bad_header_is_format(header):
    entries = [node(KIND_CONTIGUOUS, count=1, extent=1)]
    stream = Beats([header] + beats(entries)[1:])
    assert Engine().commit(stream) == (STATUS_FORMAT, 0)


def test_beat_count_must_match_entry_count():
    entries = [node(KIND_CONTIGUOUS, count=1, extent=1)] * 3
    assert Engine().commit(beats(entries, entry_count=5))[0] == STATUS_FORMAT
    assert Engine().commit(beats(entries, entry_count=1))[0] == STATUS_FORMAT
    assert Engine().commit(beats(entries, entry_count=4)) == (STATUS_OK, 0)


def test_too_many_entries_is_format():
    entries = [node(KIND_CONTIGUOUS, count=1, extent=1)] * 513
    assert flatten(entries)[0] == STATUS_FORMAT
    assert flatten([])[0] == STATUS_FORMAT


# RANGE LIMITS
def test_column_reaches_beyond_4_gib_without_wrapping():
    case = next(case for case in CASES if case["name"].startswith("column_of"))
    status, blocks = flatten(case["entries"])
    assert status == STATUS_OK
    assert len(blocks) == 65536
    assert blocks[-1] == (65535 * 65536 * 8, 8)
    assert all(later[0] - earlier[0] == 524288 for earlier, later in zip(blocks, blocks[1:]))


def test_difference_of_2_to_the_31_starts_a_new_piece():
    assert len(pieces([(0, 8), (1 << 31, 8)])) == 2
    assert len(pieces([(0, 8), ((1 << 31) - 1, 8)])) == 1
    assert len(pieces([(0, 8), (-(1 << 31), 8)])) == 1


def test_byte_stride_is_checked_even_for_one_block():
    entries = [node(KIND_VECTOR, count=1, block_length=1, stride=(1 << 31) - 1, child=1),
               node(KIND_CONTIGUOUS, count=16, extent=1 << 17, dense=True)]
    assert flatten(entries)[0] == STATUS_RANGE


# DEPTH AND EMPTY CHILDREN
def test_sixteen_frames_commit_and_seventeen_are_format():
    assert flatten(cases.chain(FRAMES)) == (STATUS_OK, [(0, 1)])
    assert flatten(cases.chain(FRAMES + 1))[0] == STATUS_FORMAT


def test_cycle_in_the_tree_is_format():
    entries = [node(KIND_CONTIGUOUS, count=1, child=1, extent=1),
               node(KIND_CONTIGUOUS, count=1, child=1, extent=1)]
    assert flatten(entries)[0] == STATUS_FORMAT


def test_nested_vectors_over_an_empty_child_finish_at_once():
    start = time.monotonic()
    for lanes in LANE_RANGE:
        assert fold(cases.nested_empty(), lanes) == (STATUS_OK, [])
    assert time.monotonic() - start < 1.0


def test_empty_member_does_not_hide_the_next_member():
    entries = [node(KIND_STRUCT, count=2, list=1, extent=8),
               member(3, 4, 0),
               member(0, 2, 6),
               node(KIND_STRUCT, count=0, extent=1)]
    assert flatten(entries) == (STATUS_OK, [(6, 2)])


def test_empty_child_skips_the_rest_of_its_frame_without_reading_it():
    # the slot after the empty instance carries a spare bit and is never read
    entries = [node(KIND_INDEXED, count=2, list=1, child=2, extent=4, per_block=True),
               slot_entries([(0, 1), (2, 1)])[0] | 1 << 127,
               node(KIND_CONTIGUOUS, count=0, extent=1)]
    assert flatten(entries) == (STATUS_OK, [])


def zero_length_vectors(members):
    entries = [node(KIND_STRUCT, count=members, list=1, extent=1)]
    entries += [member(1 + members + number, 1, 0) for number in range(members)]
    entries += [node(KIND_VECTOR, count=(1 << 24) - 1, block_length=0, stride=1, extent=1)
                for _ in range(members)]
    return entries


def test_step_limit_ends_a_walk_of_many_zero_length_groups():
    # at two lanes each vector issues 2^23 groups of nothing, so 128 of them reach 2^30 steps
    assert fold(zero_length_vectors(127), 2) == (STATUS_OK, [])
    assert fold(zero_length_vectors(128), 2) == (STATUS_RANGE, [])
    assert fold(zero_length_vectors(128), 6) == (STATUS_OK, [])


# THROUGHPUT TYPES
@pytest.mark.parametrize("lanes", LANE_RANGE)
def test_6000_block_vector_folds_to_one_run(lanes):
    assert fold(cases.strided_vector(6000), lanes) == (STATUS_OK, [(0, 8, 16, 6000, 0)])


@pytest.mark.parametrize("lanes", LANE_RANGE)
def test_irregular_indexed_type_gives_one_run_a_block(lanes):
    entries = cases.irregular_indexed(1000)
    assert len(entries) <= 512
    status, runs = fold(entries, lanes)
    assert status == STATUS_OK
    assert len(runs) == 1000
    assert expand(runs) == flatten(entries)[1]


@pytest.mark.parametrize("lanes", LANE_RANGE)
def test_irregular_displacements_give_1000_runs(lanes):
    entries = cases.irregular_displacements(2040)
    assert len(entries) <= 512
    status, runs = fold(entries, lanes)
    assert status == STATUS_OK
    assert len(runs) >= 1000


# PIECES
def test_piece_takes_blocks_at_the_first_difference():
    assert pieces([(0, 4), (10, 4), (20, 4), (25, 4), (40, 4)]) == [
        Strided(0, 4, 10, 3), Strided(25, 4, 15, 2)]


def test_piece_stops_at_a_different_length():
    assert pieces([(0, 4), (10, 4), (20, 2), (30, 2)]) == [
        Strided(0, 4, 10, 2), Strided(20, 2, 10, 2)]


def test_piece_of_adjacent_blocks_becomes_one_block():
    assert pieces([(0, 4), (4, 4), (8, 4), (0, 0)]) == [Strided(0, 12, 0, 1)]


def test_zero_length_blocks_leave_the_group_first():
    assert pieces([(0, 4), (7, 0), (10, 4)]) == [Strided(0, 4, 10, 2)]


# CARRIED RUN
def test_empty_carried_run_takes_the_piece():
    assert carry(None, Strided(5, 3, 0, 1)) == (Strided(5, 3, 0, 1), None)


def test_adjacent_single_blocks_merge():
    assert carry(Strided(0, 4, 0, 1), Strided(4, 2, 0, 1)) == (Strided(0, 6, 0, 1), None)


def test_merge_wins_over_a_new_stride():
    assert carry(Strided(0, 4, 0, 1), Strided(4, 4, 0, 1)) == (Strided(0, 8, 0, 1), None)


def test_single_block_starts_a_stride_with_a_piece():
    assert carry(Strided(0, 4, 0, 1), Strided(10, 4, 10, 3)) == (Strided(0, 4, 10, 4), None)
    run = Strided(0, 4, 0, 1)
    piece = Strided(10, 4, 12, 3)
    assert carry(run, piece) == (piece, run)


def test_single_block_starts_a_negative_stride():
    assert carry(Strided(100, 4, 0, 1), Strided(40, 4, 0, 1)) == (Strided(100, 4, -60, 2), None)


def test_single_block_does_not_fold_beyond_a_32_bit_stride():
    run = Strided(0, 8, 0, 1)
    piece = Strided(1 << 32, 8, 0, 1)
    assert carry(run, piece) == (piece, run)


def test_strided_run_grows_at_the_expected_base():
    assert carry(Strided(0, 4, 10, 2), Strided(20, 4, 0, 1)) == (Strided(0, 4, 10, 3), None)
    assert carry(Strided(0, 4, 10, 2), Strided(20, 4, 10, 3)) == (Strided(0, 4, 10, 5), None)


def test_strided_run_is_written_out_on_a_mismatch():
    run = Strided(0, 4, 10, 2)
    for piece in (Strided(21, 4, 0, 1), Strided(20, 5, 0, 1), Strided(20, 4, 11, 2),
                  Strided(8, 4, 0, 1)):
        assert carry(run, piece) == (piece, run)


def test_folding_follows_the_lane_groups():
    # at two lanes 16 and 40 share a group and fold with the wrong stride
    entries = [node(KIND_INDEXED, count=5, block_length=4, list=1, child=0, extent=64)]
    entries += displacement_entries([0, 8, 16, 40, 48])
    assert fold(entries, 2)[1] == [(0, 4, 8, 2, 0), (16, 4, 24, 2, 8), (48, 4, 0, 1, 16)]
    assert fold(entries, 3)[1] == [(0, 4, 8, 3, 0), (40, 4, 8, 2, 12)]
    assert fold(entries, 4)[1] == [(0, 4, 8, 3, 0), (40, 4, 8, 2, 12)]


# FOLD AGAINST FLATTEN
def random_node(rng, entries, depth):
    if depth == 0 or rng.random() < 0.25:
        return rng.choice([0, dense_leaf(entries, 4), dense_leaf(entries, 8)])
    index = len(entries)
    entries.append(None)
    kind = rng.choice([KIND_CONTIGUOUS, KIND_VECTOR, KIND_INDEXED, KIND_STRUCT])
    count = rng.randrange(0, 5)
    fields = dict(count=count, extent=rng.randrange(0, 40))
    if kind == KIND_STRUCT:
        children = [random_node(rng, entries, depth - 1) for _ in range(count)]
        fields["list"] = len(entries)
        entries += [member(child, rng.randrange(0, 4), 4 * rng.randrange(-2, 10))
                    for child in children]
    else:
        fields["child"] = random_node(rng, entries, depth - 1)
    if kind == KIND_VECTOR:
        fields.update(block_length=rng.randrange(0, 4), stride=rng.randrange(-4, 7))
    if kind == KIND_INDEXED:
        fields["list"] = len(entries)
        fields["per_block"] = rng.random() < 0.5
        displacements = [rng.randrange(-8, 24) for _ in range(count)]
        if fields["per_block"]:
            entries += slot_entries([(value, rng.randrange(0, 4)) for value in displacements])
        else:
            fields["block_length"] = rng.randrange(0, 4)
            entries += displacement_entries(displacements)
    entries[index] = node(kind, **fields)
    mark_dense_when_it_is(entries, index)
    return index


def dense_leaf(entries, size):
    entries.append(node(KIND_CONTIGUOUS, count=size, extent=size, dense=True))
    return len(entries) - 1


def mark_dense_when_it_is(entries, index):
    trial = [entries[index]] + entries[1:]
    status, blocks = flatten(trial)
    merged = merge_adjacent(blocks)
    if status == STATUS_OK and len(merged) == 1 and merged[0][0] == 0:
        entry = decode_node(entries[index])
        fields = dict(count=entry.count, block_length=entry.block_length, stride=entry.stride,
                      child=entry.child, list=entry.list, per_block=entry.per_block)
        entries[index] = node(entry.kind, extent=merged[0][1], dense=True, **fields)


def random_type(rng):
    entries = [None]
    root = random_node(rng, entries, 4)
    if root == 0 or entries[root] is None:
        entries[0] = node(KIND_CONTIGUOUS, count=rng.randrange(1, 4), child=root, extent=3)
    else:
        entries[0] = entries[root]
    return entries


def test_folded_runs_expand_to_the_flattening():
    rng = random.Random(20261223)
    checked = 0
    for _ in range(600):
        entries = random_type(rng)
        status, blocks = flatten(entries)
        for lanes in LANE_RANGE:
            fold_status, runs = fold(entries, lanes)
            assert fold_status == status
            assert merge_adjacent(expand(runs)) == merge_adjacent(blocks)
            position = 0
            for run in runs:
                assert run.position == position
                assert run.count > 1 or run.stride == 0
                assert run.count == 1 or run.stride != run.length
                position += run.count * run.length
        checked += len(blocks) > 1
    assert checked > 100


# IOV CACHE
def commit_checked(engine, entries):
    status, handle = engine.commit(entries)
    assert status == STATUS_OK
    return handle


def assert_reads_back(engine, handle, entries):
    runs = fold(entries, engine.lanes)[1]
    for number, run in enumerate(runs):
        assert engine.request(handle, number) == run_segments(run)
    assert engine.request(handle, len(runs)) == [ERROR_SEGMENT]


def test_segments_of_one_run():
    engine = Engine(6)
    entries = next(case for case in CASES if case["name"] == "vector_doubles")["entries"]
    handle = commit_checked(engine, entries)
    assert engine.request(handle, 0) == [
        Segment(0, 16, 0, False, False),
        Segment(40, 16, 16, False, False),
        Segment(80, 16, 32, True, False)]
    assert engine.request(handle + 1, 0) == [ERROR_SEGMENT]


def test_long_lived_type_does_not_block_the_cache():
    engine = Engine(6)
    kept_entries = cases.irregular_indexed(4)
    kept = commit_checked(engine, kept_entries)
    passed = 0
    for round_number in range(30):
        entries = cases.irregular_indexed(100, seed=round_number)
        handle = commit_checked(engine, entries)
        assert_reads_back(engine, handle, entries)
        engine.invalidate(handle)
        passed += 100
    assert passed > 2048
    assert engine.free_chunks() == 255
    assert_reads_back(engine, kept, kept_entries)


def test_reused_middle_handle_keeps_every_valid_type():
    engine = Engine(6)
    types = {}
    for name, size in (("X", 20), ("Y", 30), ("Z", 40)):
        types[name] = cases.irregular_indexed(size, seed=size)
    handles = {name: commit_checked(engine, entries) for name, entries in types.items()}
    assert list(handles.values()) == [0, 1, 2]
    engine.invalidate(handles["Y"])
    types["W"] = cases.irregular_indexed(25, seed=25)
    handles["W"] = commit_checked(engine, types["W"])
    assert handles["W"] == 1
    engine.invalidate(handles["X"])
    types["V"] = cases.irregular_indexed(600, seed=600)
    handles["V"] = commit_checked(engine, types["V"])
    for name in ("Z", "W", "V"):
        assert engine.valid(handles[name])
        assert_reads_back(engine, handles[name], types[name])
        assert engine.read_back(handles[name]) == fold(types[name], 6)[1]
    assert handles["V"] == handles["X"]


def test_reused_handle_serves_its_new_runs():
    engine = Engine(6)
    for _ in range(3):
        commit_checked(engine, cases.irregular_indexed(2))
    old = cases.irregular_indexed(10, seed=3)
    assert commit_checked(engine, old) == 3
    old_first_chunk = engine.first_chunk(3)
    assert commit_checked(engine, cases.irregular_indexed(2)) == 4
    assert engine.request(3, 5) != [ERROR_SEGMENT]
    engine.invalidate(3)
    assert engine.request(3, 2) == [ERROR_SEGMENT]

    # the old runs stay in the banks with owner 3, so only the new directory entry finds the new run
    new = cases.irregular_indexed(4, seed=4)
    assert commit_checked(engine, new) == 3
    assert engine.first_chunk(3) != old_first_chunk
    assert engine.banks[old_first_chunk * 8 + 2][1] == 3
    assert engine.banks[old_first_chunk * 8 + 5][1] == 3
    assert engine.request(3, 2) == run_segments(fold(new, 6)[1][2])
    assert engine.request(3, 2) != run_segments(fold(old, 6)[1][2])
    assert engine.request(3, 5) == [ERROR_SEGMENT]


def test_full_when_no_span_holds_the_runs():
    engine = Engine(6)
    for number in range(8):
        commit_checked(engine, cases.irregular_indexed(256, seed=number))
    assert engine.free_chunks() == 0
    assert engine.commit(cases.irregular_indexed(1)) == (STATUS_FULL, 0)
    assert engine.commit([node(KIND_STRUCT, count=0)]) == (STATUS_OK, 8)
    engine.invalidate(3)
    assert engine.free_chunks() == 32
    assert engine.commit(cases.irregular_indexed(257)) == (STATUS_FULL, 0)
    assert engine.commit(cases.irregular_indexed(256, seed=9)) == (STATUS_OK, 3)
    assert engine.first_chunk(3) == 96


def test_largest_span_is_taken_first():
    engine = Engine(6)
    handles = [commit_checked(engine, cases.irregular_indexed(64, seed=n)) for n in range(4)]
    engine.invalidate(handles[1])
    engine.invalidate(handles[2])
    engine.invalidate(handles[0])
    assert commit_checked(engine, cases.irregular_indexed(8)) == 0
    assert engine.first_chunk(0) == 32


def test_full_when_no_handle_is_free():
    engine = Engine(6)
    empty = [node(KIND_STRUCT, count=0)]
    for handle in range(256):
        assert engine.commit(empty) == (STATUS_OK, handle)
    assert engine.commit(empty) == (STATUS_FULL, 0)
    engine.invalidate(17)
    assert engine.commit(empty) == (STATUS_OK, 17)


def test_walk_error_wins_over_full():
    # the spare bit sits in the last slot, so the span runs out long before the error
    engine = Engine(6)
    for number in range(8):
        commit_checked(engine, cases.irregular_indexed(256, seed=number))
    late_error = cases.irregular_indexed(300)
    late_error[-1] |= 1 << 127
    assert engine.commit(late_error) == (STATUS_FORMAT, 0)
    assert engine.commit(cases.irregular_indexed(300)) == (STATUS_FULL, 0)


def test_failed_commit_writes_nothing():
    engine = Engine(6)
    commit_checked(engine, cases.irregular_indexed(5))
    assert engine.commit(cases.chain(FRAMES + 1)) == (STATUS_FORMAT, 0)
    assert engine.valid_handles() == 1
    assert engine.free_chunks() == 255
    assert not engine.valid(1)


# REGISTERS
def test_registers_follow_commits_and_invalidations():
    engine = Engine(5)
    assert engine.read_register(0x000) == 0x44544645
    assert engine.read_register(0x004) == 5 | 4 << 4 | 4 << 8 | 256 << 16
    assert engine.read_register(0x104) == 256 << 9
    commit_checked(engine, cases.irregular_indexed(20))
    assert engine.commit(cases.chain(FRAMES + 1))[0] == STATUS_FORMAT
    assert engine.commit(cases.nested_empty() + cases.irregular_indexed(1)[1:]) == (STATUS_OK, 1)
    assert engine.read_register(0x104) == 2 | 253 << 9
    assert engine.read_register(0x108) == STATUS_FORMAT | 1 << 8 | 2 << 16
    engine.invalidate(0)
    engine.invalidate(0)
    assert engine.read_register(0x104) == 1 | 256 << 9
    assert engine.read_register(0x100) == 0


def test_failed_commit_count_saturates_and_completions_wrap():
    engine = Engine(6)
    for _ in range(300):
        engine.commit([node(7)])
    assert engine.errors_register() >> 8 & 0xFF == 255
    engine.completed_commits = 0xFFFF
    engine.commit([node(KIND_STRUCT, count=0)])
    assert engine.errors_register() >> 16 == 0


def test_core_reset_clears_handles_and_chunks():
    engine = Engine(6)
    commit_checked(engine, cases.irregular_indexed(50))
    engine.reset()
    assert engine.valid_handles() == 0
    assert engine.free_chunks() == 256
    assert engine.request(0, 0) == [ERROR_SEGMENT]


# FINAL REVISION: SUBARRAY SEMANTICS
# The expected blocks enumerate the selected elements of MPI's subarray constructor directly:
# element (i_0 .. i_n-1) of the full array sits at the sum of i_k times the sizes of the
# dimensions that run faster than k, and the selected elements come in array order.
FINAL_CASES = cases.final_revision_types()
FINAL_BY_NAME = {case.name: case for case in FINAL_CASES}
BASE_DESCRIPTORS_WITH_A_4 = ("struct_naming_child_4", "indexed_list_4_9_17_30",
                             "slots_from_displacement_4")
ELEMENTS = {"double": (8, [(0, 8)]), "byte": (1, [(0, 1)]), "padded_struct": (8, [(0, 4), (4, 1)])}
SHAPES = [((10,), (3,), (4,)),
          ((5, 6), (3, 2), (1, 3)),
          ((6, 5), (6, 1), (0, 4)),
          ((4, 4), (4, 4), (0, 0)),
          ((2, 3, 4), (2, 2, 3), (0, 1, 1)),
          ((3, 2, 5), (1, 2, 2), (2, 0, 3)),
          ((4, 3, 2), (2, 3, 1), (1, 0, 1))]


def faster_dimensions(dimension_number, count, order):
    if order == ORDER_C:
        return range(dimension_number + 1, count)
    return range(dimension_number)


def selected_offsets(sizes, subsizes, starts, order):
    count = len(sizes)
    slowest_first = list(range(count)) if order == ORDER_C else list(reversed(range(count)))
    ranges = [range(starts[k], starts[k] + subsizes[k]) for k in slowest_first]
    for index in itertools.product(*ranges):
        position = dict(zip(slowest_first, index))
        offset = 0
        for k in range(count):
            span = 1
            for faster in faster_dimensions(k, count, order):
                span *= sizes[faster]
            offset += position[k] * span
        yield offset


def mpi_blocks(sizes, subsizes, starts, order, element, base=0):
    extent, element_blocks = ELEMENTS[element]
    return [(base + offset * extent + displacement, length)
            for offset in selected_offsets(sizes, subsizes, starts, order)
            for displacement, length in element_blocks]


def subarray_type(sizes, subsizes, starts, order, element):
    if element == "double":
        return cases.subarray_entries(0, sizes, subsizes, starts, order)
    if element == "byte":
        return cases.subarray_entries(0, sizes, subsizes, starts, order, element=[],
                                      element_extent=1)
    return cases.subarray_entries(0, sizes, subsizes, starts, order,
                                  element=cases.padded_struct(1))


def test_dimension_entry_layout():
    entry = dimension(0xABCDEF, 0x123456, 0x0F0F0F)
    assert entry == 0xABCDEF | 0x123456 << 24 | 0x0F0F0F << 48
    assert decode_dimension(entry | 1 << 72).spare == 1
    assert decode_node(node(KIND_SUBARRAY, order=ORDER_FORTRAN)).spare == 1


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        fold([node(KIND_STRUCT)], 2, "draft")
    with pytest.raises(ValueError):
        Engine(2, revision="draft")


@pytest.mark.parametrize("element", sorted(ELEMENTS))
@pytest.mark.parametrize("order", [ORDER_C, ORDER_FORTRAN], ids=["c", "fortran"])
@pytest.mark.parametrize("shape", SHAPES, ids=["x".join(map(str, shape[0])) for shape in SHAPES])
def test_subarray_selects_the_mpi_elements(shape, order, element):
    entries = subarray_type(*shape, order, element)
    expected = merge_adjacent(mpi_blocks(*shape, order, element))
    status, blocks = flatten(entries, "final")
    assert status == STATUS_OK
    assert merge_adjacent(blocks) == expected
    for lanes in LANE_RANGE:
        fold_status, runs = fold(entries, lanes, "final")
        assert fold_status == STATUS_OK
        assert merge_adjacent(expand(runs)) == expected


def test_hand_worked_subarrays():
    ints = [node(KIND_CONTIGUOUS, count=4, extent=4, dense=True)]
    worked = [
        # 3 x 4 ints, rows 1 and 2, columns 1 and 2
        (cases.subarray_entries(0, (3, 4), (2, 2), (1, 1), ORDER_C, ints, 4),
         [(20, 8), (36, 8)]),
        (cases.subarray_entries(0, (3, 4), (2, 2), (1, 1), ORDER_FORTRAN, ints, 4),
         [(16, 8), (28, 8)]),
        (cases.subarray_entries(0, (10,), (3,), (4,)), [(32, 24)]),
        (cases.subarray_entries(0, (2, 3, 4), (2, 2, 2), (0, 1, 2), ORDER_C, [], 1),
         [(6, 2), (10, 2), (18, 2), (22, 2)]),
        (cases.subarray_entries(0, (2, 3, 4), (1, 2, 2), (1, 1, 1), ORDER_FORTRAN, [], 1),
         [(9, 1), (11, 1), (15, 1), (17, 1)]),
    ]
    for entries, blocks in worked:
        assert flatten(entries, "final") == (STATUS_OK, blocks)


# FINAL REVISION: NESTING
@pytest.mark.parametrize("order", [ORDER_C, ORDER_FORTRAN], ids=["c", "fortran"])
def test_vector_of_subarrays_steps_by_whole_arrays(order):
    entries = FINAL_BY_NAME["vector_of_{}_subarrays".format("c" if order == ORDER_C
                                                             else "fortran")].entries
    expected = [block for instance in range(3)
                for block in mpi_blocks((3, 4), (2, 3), (1, 0), order, "double",
                                        base=instance * 2 * 96)]
    assert merge_adjacent(flatten(entries, "final")[1]) == merge_adjacent(expected)


def test_struct_of_subarrays():
    entries = FINAL_BY_NAME["struct_of_subarrays"].entries
    assert flatten(entries, "final") == (STATUS_OK, [(64, 16), (96, 16), (160, 16), (192, 16),
                                                     (0, 4), (409, 2), (421, 2)])


def test_subarray_of_padded_structs_walks_each_element():
    entries = FINAL_BY_NAME["subarray_c_of_structs"].entries
    assert flatten(entries, "final") == (STATUS_OK, [(40, 4), (44, 1), (48, 4), (52, 1),
                                                     (72, 4), (76, 1), (80, 4), (84, 1)])


def test_dense_subarray_child_goes_to_the_lanes_whole():
    entries = FINAL_BY_NAME["vector_of_dense_subarrays"].entries
    walker = Walker(Descriptor(entries, "final"), 2)
    assert list(walker.groups()) == [[(0, 32), (32, 32)]]
    assert walker.decodes == 0


@pytest.mark.parametrize("lanes", LANE_RANGE)
def test_resized_subarray_keeps_its_extent(lanes):
    entries = FINAL_BY_NAME["subarray_resized"].entries
    assert flatten(entries, "final") == (STATUS_OK, [(0, 16), (32, 16), (16, 16), (48, 16)])
    assert fold(entries, lanes, "final") == (STATUS_OK, [(0, 16, 32, 2, 0), (16, 16, 32, 2, 32)])


# FINAL REVISION: LARGE ARRAYS AND WIDE ROWS
def test_large_root_arrays_commit():
    engine = Engine(2, revision="final")
    square = FINAL_BY_NAME["subarray_2048_square_corner"].entries
    cube = FINAL_BY_NAME["subarray_1024_cube_last_plane"].entries
    assert engine.commit(square) == (STATUS_OK, 0)
    assert engine.read_back(0) == [((1000 * 2048 + 1000) * 8, 128, 2048 * 8, 16, 0)]
    assert engine.commit(cube) == (STATUS_OK, 1)
    assert engine.read_back(1) == [(1023 * 1024 * 1024 * 8, 64, 1024 * 8, 4, 0)]
    assert 1023 * 1024 * 1024 * 8 > 1 << 32


@pytest.mark.parametrize("lanes", LANE_RANGE)
def test_wide_matrix_rows_fold_to_one_run_within_the_bound(lanes):
    entries = FINAL_BY_NAME["subarray_2100_by_900_rows"].entries
    assert fold(entries, lanes, "final") == (STATUS_OK, [(0, 800, 7200, 2100, 0)])

    # no pushes below the root, so the bound is G + 24*PS + 40
    walker = Walker(Descriptor(entries, "final"), lanes)
    groups = sum(1 for _ in walker.groups())
    assert walker.decodes == 1
    bound = groups + 24 * walker.decodes + 40
    vector = [node(KIND_VECTOR, count=2100, block_length=100, stride=900, child=1),
              cases.double_node()]
    base_walker = Walker(Descriptor(vector), lanes)
    base_groups = sum(1 for _ in base_walker.groups())
    assert groups == base_groups == -(-2100 // lanes)
    assert bound == base_groups + 40 + 24
    assert bound <= 1114


def test_three_dimensions_take_two_frames():
    assert flatten(FINAL_BY_NAME["subarray_3_at_frame_15"].entries, "final")[0] == STATUS_OK
    assert flatten(FINAL_BY_NAME["subarray_3_at_frame_16"].entries, "final")[0] == STATUS_FORMAT
    assert flatten(FINAL_BY_NAME["subarray_2_at_frame_16"].entries, "final")[0] == STATUS_OK
    assert flatten(FINAL_BY_NAME["subarray_2_at_frame_17"].entries, "final")[0] == STATUS_FORMAT


class PlaneCounter(Walker):
    def __init__(self, descriptor, lanes):
        super().__init__(descriptor, lanes)
        self.planes = []

    def plane(self, rows, base, depth, number):
        self.planes.append((number, depth))
        yield from super().plane(rows, base, depth, number)


def test_walker_reports_decodes_and_planes():
    walker = PlaneCounter(Descriptor(FINAL_BY_NAME["subarray_c_3"].entries, "final"), 2)
    list(walker.groups())
    assert walker.decodes == 1
    assert walker.planes == [(0, 2), (1, 2)]
    nested = ([node(KIND_VECTOR, count=3, block_length=1, stride=1, child=1, extent=3 * 192)]
              + cases.subarray_entries(1, (2, 3, 4), (2, 2, 3), (0, 1, 1)))
    walker = PlaneCounter(Descriptor(nested, "final"), 2)
    list(walker.groups())
    assert walker.decodes == 3
    assert walker.planes == [(0, 3), (1, 3)] * 3


def test_empty_subarray_is_marked_and_skipped():
    entries = FINAL_BY_NAME["struct_of_empty_subarrays"].entries
    walker = Walker(Descriptor(entries, "final"), 2)
    assert list(walker.groups()) == [[(200, 4)]]
    assert walker.empty == {3}
    assert walker.decodes == 1
    assert fold(FINAL_BY_NAME["subarray_of_no_rows"].entries, 2, "final") == (STATUS_OK, [])


def test_subarrays_fill_the_512_entries_without_expansion_entries():
    entries = FINAL_BY_NAME["struct_of_127_subarrays_in_512_entries"].entries
    assert len(entries) == 512
    expected = []
    for number in range(127):
        order = number % 2
        start = number % 3
        expected += mpi_blocks((3, 4), (1, 2), (start, start), order, "double", base=8 * number)
    status, blocks = flatten(entries, "final")
    assert status == STATUS_OK
    assert merge_adjacent(blocks) == merge_adjacent(expected)
    assert Engine(2, revision="final").commit(beats(entries))[0] == STATUS_OK


# FINAL REVISION: STATUS OF EVERY BENCH CASE
@pytest.mark.parametrize("case", FINAL_CASES, ids=[case.name for case in FINAL_CASES])
def test_final_case_status(case):
    assert len(case.name) <= 40
    assert flatten(case.entries, "final")[0] == case.status
    for lanes in LANE_RANGE:
        assert fold(case.entries, lanes, "final")[0] == case.status


@pytest.mark.parametrize("case", FINAL_CASES, ids=[case.name for case in FINAL_CASES])
def test_base_revision_rejects_the_final_cases(case):
    if case.name in BASE_DESCRIPTORS_WITH_A_4:
        assert fold(case.entries, 2) == fold(case.entries, 2, "final")
        return
    assert flatten(case.entries) == (STATUS_FORMAT, [])
    assert Engine(2).commit(beats(case.entries)) == (STATUS_FORMAT, 0)


def test_final_case_names_are_new():
    names = [case.name for case in FINAL_CASES]
    assert len(set(names)) == len(names)
    assert not set(names) & {case["name"] for case in CASES}


# FINAL REVISION: BASE DESCRIPTORS (F1)
def test_entries_with_a_4_in_bits_2_to_0_are_never_nodes():
    struct_case = FINAL_BY_NAME["struct_naming_child_4"].entries
    indexed_case = FINAL_BY_NAME["indexed_list_4_9_17_30"].entries
    slot_case = FINAL_BY_NAME["slots_from_displacement_4"].entries
    for entries in (struct_case, indexed_case, slot_case):
        assert entries[1] & 0x7 == KIND_SUBARRAY
    assert flatten(struct_case, "final") == (STATUS_OK, [(0, 8), (8, 4), (16, 8)])
    assert flatten(indexed_case, "final") == (STATUS_OK, [(32, 8), (72, 8), (136, 8), (240, 8)])
    assert flatten(slot_case, "final") == (STATUS_OK, [(32, 16), (96, 8)])
    dimensions = FINAL_BY_NAME["subarray_dimensions_read_as_kind_4"].entries
    assert dimensions[2] & 0x7 == KIND_SUBARRAY and dimensions[3] & 0x7 == KIND_SUBARRAY
    assert flatten(dimensions, "final") == (STATUS_OK, [(128, 32), (160, 32), (192, 32), (224, 32)])


@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_base_cases_give_the_same_runs_in_the_final_revision(case):
    for lanes in LANE_RANGE:
        assert fold(case["entries"], lanes, "final") == fold(case["entries"], lanes)


def test_random_base_types_give_the_same_runs_in_the_final_revision():
    rng = random.Random(20261224)
    for _ in range(300):
        entries = random_type(rng)
        for lanes in (2, 6):
            assert fold(entries, lanes, "final") == fold(entries, lanes)
        engine = Engine(2, revision="final")
        assert engine.commit(entries)[0] == fold(entries, 2)[0]

import json
import random
from collections import namedtuple

from .dtfe_model import (CHILD_BYTE, KIND_CONTIGUOUS, KIND_INDEXED, KIND_STRUCT,
                         KIND_SUBARRAY, KIND_VECTOR, ORDER_C, ORDER_FORTRAN, STATUS_FORMAT,
                         STATUS_FULL, STATUS_OK, STATUS_RANGE, dimension_entries,
                         displacement_entries, member, node, slot_entries)

KIND_NAMES = {"contiguous": KIND_CONTIGUOUS,
              "vector": KIND_VECTOR,
              "indexed": KIND_INDEXED,
              "struct": KIND_STRUCT}
STATUS_NAMES = {"OK": STATUS_OK,
                "FORMAT": STATUS_FORMAT,
                "RANGE": STATUS_RANGE,
                "FULL": STATUS_FULL}


# JSON CASES
def item_entries(item):
    if "node" in item:
        fields = dict(item["node"])
        kind = fields.pop("kind")
        entries = [node(KIND_NAMES.get(kind, kind), **fields)]
    elif "member" in item:
        entries = [member(*item["member"])]
    elif "displacements" in item:
        entries = displacement_entries(item["displacements"])
    else:
        entries = slot_entries(item["slots"])
    for bit in item.get("set_bits", []):
        entries[0] |= 1 << bit
    return entries


def case_entries(case):
    return [entry for item in case["entries"] for entry in item_entries(item)]


def load_cases(path):
    with open(path) as handle:
        cases = json.load(handle)
    for case in cases:
        case["entries"] = case_entries(case)
        case["status"] = STATUS_NAMES[case["status"]]
    return cases


# GENERATED TYPES
def double_node():
    return node(KIND_CONTIGUOUS, count=8, extent=8, dense=True)


def strided_vector(count, stride=2):
    return [node(KIND_VECTOR, count=count, block_length=1, stride=stride, child=1,
                 extent=count * stride * 8),
            double_node()]


def chain(depth):
    entries = [node(KIND_CONTIGUOUS, count=1, child=level + 1, extent=1)
               for level in range(depth - 1)]
    return entries + [node(KIND_CONTIGUOUS, count=1, child=0, extent=1)]


def nested_empty():
    largest = (1 << 24) - 1
    return [node(KIND_VECTOR, count=largest, block_length=1, stride=1, child=1, extent=1),
            node(KIND_VECTOR, count=largest, block_length=1, stride=1, child=2, extent=1),
            node(KIND_CONTIGUOUS, count=0, child=0, extent=1)]


def irregular_slots(count, seed):
    generator = random.Random(seed)
    slots = []
    displacement = 0
    length = 0
    for _ in range(count):
        length = generator.choice([size for size in range(1, 6) if size != length])
        slots.append((displacement, length))
        displacement += length + generator.randrange(1, 40)
    return slots


def irregular_indexed(count, seed=1):
    slots = irregular_slots(count, seed)
    extent = slots[-1][0] + slots[-1][1]
    return [node(KIND_INDEXED, count=count, list=1, child=0, extent=extent, per_block=True)] \
        + slot_entries(slots)


def irregular_displacements(count, seed=1, block_length=4):
    generator = random.Random(seed)
    displacements = []
    displacement = 0
    for _ in range(count):
        displacements.append(displacement)
        displacement += block_length + generator.randrange(1, 40)
    return [node(KIND_INDEXED, count=count, block_length=block_length, list=1, child=0,
                 extent=displacement)] + displacement_entries(displacements)


# FINAL REVISION TYPES
# Every type below is for the final revision only. The base vectors never include them, and in
# the base every one that holds a subarray ends with FORMAT.
FinalCase = namedtuple("FinalCase", "name entries status")
LARGEST = (1 << 24) - 1


def int_node():
    return node(KIND_CONTIGUOUS, count=4, extent=4, dense=True)


def padded_struct(first):
    return [node(KIND_STRUCT, count=2, list=first + 1, extent=8),
            member(first + 3, 1, 0),
            member(CHILD_BYTE, 1, 4),
            int_node()]


def product(values):
    result = 1
    for value in values:
        result *= value
    return result


# A subarray at entry first, its element entries next and its dimension entries last. The
# element entries name their own children from first + 1 on.
def subarray_entries(first, sizes, subsizes, starts, order=ORDER_C, element=None,
                     element_extent=8, extent=None, dense=False):
    if element is None:
        element = [double_node()]
    child = first + 1 if element else CHILD_BYTE
    if extent is None:
        extent = product(sizes) * element_extent
    return ([node(KIND_SUBARRAY, count=len(sizes), child=child,
                  list=first + 1 + len(element), extent=extent, order=order, dense=dense)]
            + element + dimension_entries(sizes, subsizes, starts))


def subarray_of_structs(sizes, subsizes, starts, order):
    return subarray_entries(0, sizes, subsizes, starts, order, element=padded_struct(1))


def vector_of_subarrays(order):
    return ([node(KIND_VECTOR, count=3, block_length=1, stride=2, child=1, extent=6 * 96)]
            + subarray_entries(1, (3, 4), (2, 3), (1, 0), order))


def struct_of_subarrays():
    return ([node(KIND_STRUCT, count=3, list=1, extent=512),
             member(4, 2, 16),
             member(CHILD_BYTE, 4, 0),
             member(8, 1, 400)]
            + subarray_entries(4, (4, 3), (2, 2), (2, 1), ORDER_FORTRAN)
            + subarray_entries(8, (2, 3, 4), (2, 1, 2), (0, 2, 1), ORDER_C, element=[],
                               element_extent=1))


# The usual scatter idiom: two instances of a 2 x 2 corner of a 4 x 4 double array, whose
# extent field is resized to 16 bytes so that the second corner starts at byte 16.
def resized_subarray():
    return ([node(KIND_CONTIGUOUS, count=2, child=1, extent=32)]
            + subarray_entries(1, (4, 4), (2, 2), (0, 0), extent=16))


# The array's own extent (2^25 and 2^33 bytes) does not fit the field, which the host writes
# as its low 24 bits. A root's extent is never read.
def large_square_corner():
    return subarray_entries(0, (2048, 2048), (16, 16), (1000, 1000), extent=0)


def large_cube_plane():
    return subarray_entries(0, (1024, 1024, 1024), (1, 4, 8), (1023, 0, 0), extent=0)


def subarray_under_a_chain(levels, sizes, subsizes, starts):
    element_extent = 8
    extent = product(sizes) * element_extent
    entries = [node(KIND_CONTIGUOUS, count=1, child=level + 1, extent=extent)
               for level in range(levels)]
    return entries + subarray_entries(levels, sizes, subsizes, starts)


def rows_of_a_wide_matrix():
    return subarray_entries(0, (2100, 900), (2100, 100), (0, 0), extent=0)


def struct_naming_child_4():
    return [node(KIND_STRUCT, count=3, list=1, extent=24),
            member(4, 1, 0),
            member(CHILD_BYTE, 4, 8),
            member(4, 1, 16),
            double_node()]


def indexed_list_from_4():
    return [node(KIND_INDEXED, count=4, block_length=1, list=1, child=2, extent=248),
            displacement_entries([4, 9, 17, 30])[0],
            double_node()]


def slots_from_4():
    return [node(KIND_INDEXED, count=2, list=1, child=2, extent=104, per_block=True),
            slot_entries([(4, 2), (12, 1)])[0],
            double_node()]


def with_bits(entries, index, *positions):
    entries = list(entries)
    for position in positions:
        entries[index] |= 1 << position
    return entries


def bad_dimensions(sizes, subsizes, starts):
    return subarray_entries(0, sizes, subsizes, starts, extent=1)


# 512 entries, of which 127 are subarray nodes, so that no room is left for entries of an
# expansion.
def struct_of_many_subarrays(members=127):
    double = 1 + members
    first = double + 1
    entries = [node(KIND_STRUCT, count=members, list=1, extent=members * 8)]
    entries += [member(first + 3 * number, 1, 8 * number) for number in range(members)]
    entries.append(double_node())
    for number in range(members):
        entries += [node(KIND_SUBARRAY, count=2, child=double, list=first + 3 * number + 1,
                         extent=8, order=number % 2)]
        entries += dimension_entries((3, 4), (1, 2), (number % 3, number % 3))
    return entries + [0] * (512 - len(entries))


def final_revision_types():
    three = ((2, 3, 4), (2, 2, 3), (0, 1, 1))
    byte_cube = subarray_entries(0, *three, element=[], element_extent=1)
    return [
        # orders and dimensions
        FinalCase("subarray_c_1", subarray_entries(0, (10,), (3,), (4,)), STATUS_OK),
        FinalCase("subarray_fortran_1",
                  subarray_entries(0, (10,), (3,), (4,), ORDER_FORTRAN), STATUS_OK),
        FinalCase("subarray_c_2", subarray_entries(0, (5, 6), (3, 2), (1, 3)), STATUS_OK),
        FinalCase("subarray_fortran_2",
                  subarray_entries(0, (5, 6), (3, 2), (1, 3), ORDER_FORTRAN), STATUS_OK),
        FinalCase("subarray_c_3", subarray_entries(0, *three), STATUS_OK),
        FinalCase("subarray_fortran_3",
                  subarray_entries(0, *three, order=ORDER_FORTRAN), STATUS_OK),
        FinalCase("subarray_c_3_of_bytes", byte_cube, STATUS_OK),
        FinalCase("subarray_whole_array", subarray_entries(0, (3, 4), (3, 4), (0, 0)),
                  STATUS_OK),
        # nesting
        FinalCase("subarray_c_of_structs",
                  subarray_of_structs((3, 4), (2, 2), (1, 1), ORDER_C), STATUS_OK),
        FinalCase("subarray_fortran_3_of_structs",
                  subarray_of_structs((3, 2, 2), (2, 1, 2), (1, 1, 0), ORDER_FORTRAN),
                  STATUS_OK),
        FinalCase("vector_of_c_subarrays", vector_of_subarrays(ORDER_C), STATUS_OK),
        FinalCase("vector_of_fortran_subarrays", vector_of_subarrays(ORDER_FORTRAN), STATUS_OK),
        FinalCase("struct_of_subarrays", struct_of_subarrays(), STATUS_OK),
        FinalCase("vector_of_dense_subarrays",
                  [node(KIND_VECTOR, count=2, block_length=1, stride=1, child=1, extent=64)]
                  + subarray_entries(1, (4,), (4,), (0,), dense=True), STATUS_OK),
        FinalCase("subarray_resized", resized_subarray(), STATUS_OK),
        # large arrays and the rows of one frame
        FinalCase("subarray_2048_square_corner", large_square_corner(), STATUS_OK),
        FinalCase("subarray_1024_cube_last_plane", large_cube_plane(), STATUS_OK),
        FinalCase("subarray_2100_by_900_rows", rows_of_a_wide_matrix(), STATUS_OK),
        # depth: three dimensions take two frames, one or two take one
        FinalCase("subarray_3_at_frame_15",
                  subarray_under_a_chain(14, (2, 3, 4), (2, 2, 2), (0, 1, 1)), STATUS_OK),
        FinalCase("subarray_3_at_frame_16",
                  subarray_under_a_chain(15, (2, 3, 4), (2, 2, 2), (0, 1, 1)), STATUS_FORMAT),
        FinalCase("subarray_2_at_frame_16",
                  subarray_under_a_chain(15, (3, 4), (2, 2), (1, 1)), STATUS_OK),
        FinalCase("subarray_2_at_frame_17",
                  subarray_under_a_chain(16, (3, 4), (2, 2), (1, 1)), STATUS_FORMAT),
        # empty instances
        FinalCase("subarray_of_no_rows", subarray_entries(0, (4, 4), (0, 2), (1, 1)), STATUS_OK),
        FinalCase("struct_of_127_subarrays_in_512_entries", struct_of_many_subarrays(),
                  STATUS_OK),
        FinalCase("struct_of_empty_subarrays",
                  [node(KIND_STRUCT, count=2, list=1, extent=256),
                   member(3, 3, 0),
                   member(CHILD_BYTE, 4, 200)]
                  + subarray_entries(3, (4, 4), (2, 0), (1, 1)), STATUS_OK),
        # base descriptors with a 4 in bits 2:0 of entries that are not nodes
        FinalCase("struct_naming_child_4", struct_naming_child_4(), STATUS_OK),
        FinalCase("indexed_list_4_9_17_30", indexed_list_from_4(), STATUS_OK),
        FinalCase("slots_from_displacement_4", slots_from_4(), STATUS_OK),
        FinalCase("subarray_dimensions_read_as_kind_4",
                  subarray_entries(0, (12, 4), (4, 4), (4, 0)), STATUS_OK),
        # FORMAT
        FinalCase("subarray_of_0_dimensions",
                  [node(KIND_SUBARRAY, count=0, child=1, list=2, extent=8), double_node()],
                  STATUS_FORMAT),
        FinalCase("subarray_of_4_dimensions",
                  [node(KIND_SUBARRAY, count=4, child=1, list=2, extent=128), double_node()]
                  + dimension_entries((2, 2, 2, 2), (1, 1, 1, 1), (0, 0, 0, 0)),
                  STATUS_FORMAT),
        FinalCase("subarray_subsize_over_size", bad_dimensions((4, 4), (2, 5), (0, 0)),
                  STATUS_FORMAT),
        FinalCase("subarray_start_past_size", bad_dimensions((4, 4), (2, 2), (3, 0)),
                  STATUS_FORMAT),
        FinalCase("subarray_empty_start_past_size", bad_dimensions((4, 4), (0, 2), (5, 0)),
                  STATUS_FORMAT),
        FinalCase("subarray_per_block_bit",
                  with_bits(subarray_entries(0, (4,), (2,), (1,)), 0, 4), STATUS_FORMAT),
        FinalCase("subarray_dimension_bit_72",
                  with_bits(subarray_entries(0, (4, 4), (2, 2), (1, 1)), 3, 72), STATUS_FORMAT),
        FinalCase("subarray_dimension_bit_127",
                  with_bits(subarray_entries(0, (4, 4), (2, 2), (1, 1)), 2, 127), STATUS_FORMAT),
        FinalCase("subarray_dimensions_past_the_entries",
                  subarray_entries(0, (4, 4), (2, 2), (1, 1))[:3], STATUS_FORMAT),
        FinalCase("subarray_child_past_the_entries",
                  [node(KIND_SUBARRAY, count=1, child=5, list=1, extent=8)]
                  + dimension_entries((4,), (2,), (1,)), STATUS_FORMAT),
        FinalCase("order_bit_on_a_vector",
                  [node(KIND_VECTOR, count=2, block_length=1, stride=2, child=1, extent=32,
                        order=ORDER_FORTRAN), double_node()], STATUS_FORMAT),
        FinalCase("kind_5_in_the_final_revision",
                  [node(KIND_CONTIGUOUS, count=2, child=1, extent=2), node(5, count=1, extent=1)],
                  STATUS_FORMAT),
        # RANGE
        FinalCase("subarray_start_offset_beyond_48_bits",
                  subarray_entries(0, (LARGEST, LARGEST), (1, 1), (LARGEST - 1, 0), extent=0),
                  STATUS_RANGE),
        FinalCase("subarray_row_step_beyond_48_bits",
                  subarray_entries(0, (2, LARGEST), (1, 1), (0, 0),
                                   element=[node(KIND_CONTIGUOUS, count=LARGEST, extent=LARGEST,
                                                 dense=True)], extent=0),
                  STATUS_RANGE),
        FinalCase("subarray_plane_step_beyond_48_bits",
                  subarray_entries(0, (2, LARGEST, LARGEST), (1, 1, 1), (0, 0, 0), element=[],
                                   extent=0),
                  STATUS_RANGE),
        FinalCase("subarray_rows_of_2_to_the_24",
                  subarray_entries(0, (2, 1 << 21), (1, 1 << 21), (0, 0), extent=0),
                  STATUS_RANGE),
    ]

import json
import random

from .dtfe_model import (KIND_CONTIGUOUS, KIND_INDEXED, KIND_STRUCT, KIND_VECTOR,
                         STATUS_FORMAT, STATUS_FULL, STATUS_OK, STATUS_RANGE,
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

from collections import namedtuple

# SIZES
FRAMES = 16
ENTRIES = 512
RUNS = 2048
CHUNKS = 256
CHUNK_RUNS = 8
HANDLES = 256
PORTS = 4
LENGTH_LIMIT = 1 << 24
PACKED_LIMIT = 1 << 24
STEP_LIMIT = 1 << 30
DIMENSIONS = 3

# REVISIONS
REVISIONS = ("base", "final")

# NODE KINDS
KIND_CONTIGUOUS = 0
KIND_VECTOR = 1
KIND_INDEXED = 2
KIND_STRUCT = 3
KIND_SUBARRAY = 4
CHILD_BYTE = 0
ORDER_C = 0
ORDER_FORTRAN = 1

# COMMIT STATUS
STATUS_OK = 0
STATUS_FORMAT = 1
STATUS_RANGE = 2
STATUS_FULL = 3

# APB REGISTERS
ADDRESS_ID = 0x000
ADDRESS_CONFIG = 0x004
ADDRESS_INVALIDATE = 0x100
ADDRESS_STATUS = 0x104
ADDRESS_ERRORS = 0x108
ID_VALUE = 0x44544645


# BIT FIELDS
def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def to_u48(value):
    return value & ((1 << 48) - 1)


def from_u48(value):
    return signed(value, 48)


def field(value, width, is_signed=False):
    if is_signed:
        if not fits_signed(value, width):
            raise ValueError(f"{value} does not fit a signed {width}-bit field")
        return value & ((1 << width) - 1)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit a {width}-bit field")
    return value


# ENTRY BUILDERS
def node(kind, count=0, block_length=0, stride=0, child=0, list=0, extent=0,
         dense=False, per_block=False, order=ORDER_C):
    return (field(kind, 3)
            | int(dense) << 3
            | int(per_block) << 4
            | field(order, 1) << 5
            | field(child, 9) << 6
            | field(list, 9) << 15
            | field(count, 24) << 24
            | field(block_length, 24) << 48
            | field(stride, 32, is_signed=True) << 72
            | field(extent, 24) << 104)


def member(child, block_length, displacement):
    return (field(child, 9)
            | field(block_length, 24) << 16
            | field(displacement, 32, is_signed=True) << 40)


def dimension(size, subsize, start):
    return field(size, 24) | field(subsize, 24) << 24 | field(start, 24) << 48


def dimension_entries(sizes, subsizes, starts):
    return [dimension(*fields) for fields in zip(sizes, subsizes, starts)]


def displacement_entries(displacements):
    entries = []
    for first in range(0, len(displacements), 4):
        entry = 0
        for lane, displacement in enumerate(displacements[first:first + 4]):
            entry |= field(displacement, 32, is_signed=True) << (32 * lane)
        entries.append(entry)
    return entries


def slot_entries(slots):
    entries = []
    for first in range(0, len(slots), 2):
        entry = 0
        for half, (displacement, length) in enumerate(slots[first:first + 2]):
            slot = field(displacement, 32, is_signed=True) | field(length, 24) << 32
            entry |= slot << (64 * half)
        entries.append(entry)
    return entries


# ENTRY DECODING
Node = namedtuple("Node", "kind dense per_block spare child list count block_length stride extent")
Member = namedtuple("Member", "child block_length displacement spare")
Slot = namedtuple("Slot", "displacement length spare")
Dimension = namedtuple("Dimension", "size subsize start spare")


def decode_node(entry):
    return Node(kind=bits(entry, 0, 3),
                dense=bool(bits(entry, 3, 1)),
                per_block=bool(bits(entry, 4, 1)),
                spare=bits(entry, 5, 1),
                child=bits(entry, 6, 9),
                list=bits(entry, 15, 9),
                count=bits(entry, 24, 24),
                block_length=bits(entry, 48, 24),
                stride=signed(bits(entry, 72, 32), 32),
                extent=bits(entry, 104, 24))


def decode_member(entry):
    return Member(child=bits(entry, 0, 9),
                  block_length=bits(entry, 16, 24),
                  displacement=signed(bits(entry, 40, 32), 32),
                  spare=bits(entry, 9, 7) | bits(entry, 72, 56))


def decode_slot(entry, half):
    slot = bits(entry, 64 * half, 64)
    return Slot(displacement=signed(bits(slot, 0, 32), 32),
                length=bits(slot, 32, 24),
                spare=bits(slot, 56, 8))


def decode_dimension(entry):
    return Dimension(size=bits(entry, 0, 24),
                     subsize=bits(entry, 24, 24),
                     start=bits(entry, 48, 24),
                     spare=bits(entry, 72, 56))


def decode_displacement(entry, lane):
    return signed(bits(entry, 32 * lane, 32), 32)


# DESCRIPTOR BEATS
class Beats(list):
    pass


def beats(entries, entry_count=None):
    if entry_count is None:
        entry_count = len(entries)
    stream = Beats([entry_count])
    for first in range(0, len(entries), 2):
        pair = list(entries[first:first + 2]) + [0]
        stream.append(pair[0] | pair[1] << 128)
    return stream


class CommitError(Exception):
    def __init__(self, status):
        super().__init__(status)
        self.status = status


def header_entry_count(header):
    count = bits(header, 0, 10)
    if header >> 10 or not 1 <= count <= ENTRIES:
        raise CommitError(STATUS_FORMAT)
    return count


def entries_from_beats(stream):
    count = header_entry_count(stream[0])
    if len(stream) - 1 != (count + 1) // 2:
        raise CommitError(STATUS_FORMAT)
    entries = []
    for beat in stream[1:]:
        entries += [bits(beat, 0, 128), bits(beat, 128, 128)]
    return entries[:count]


def entries_of(items):
    if isinstance(items, Beats):
        return entries_from_beats(items)
    if not 1 <= len(items) <= ENTRIES:
        raise CommitError(STATUS_FORMAT)
    return list(items)


# ENTRY CHECKS
def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    return revision


# Bit 5 is the order flag of a subarray and a spare bit on every other kind.
def check_node(entry, revision="base"):
    last_kind = KIND_SUBARRAY if revision == "final" else KIND_STRUCT
    if entry.kind > last_kind:
        raise CommitError(STATUS_FORMAT)
    if entry.spare and entry.kind != KIND_SUBARRAY:
        raise CommitError(STATUS_FORMAT)
    if entry.per_block and entry.kind != KIND_INDEXED:
        raise CommitError(STATUS_FORMAT)


def check_dimension(entry):
    if entry.spare or entry.subsize > entry.size or entry.start + entry.subsize > entry.size:
        raise CommitError(STATUS_FORMAT)


def check_step(step):
    if not fits_signed(step, 48):
        raise CommitError(STATUS_RANGE)


def check_base(base):
    if not fits_signed(base, 48):
        raise CommitError(STATUS_RANGE)


def check_depth(depth):
    if depth > FRAMES:
        raise CommitError(STATUS_FORMAT)


class Descriptor:
    def __init__(self, entries, revision="base"):
        self.entries = entries
        self.revision = check_revision(revision)

    def entry(self, index):
        if index >= len(self.entries):
            raise CommitError(STATUS_FORMAT)
        return self.entries[index]

    def node(self, index):
        entry = decode_node(self.entry(index))
        check_node(entry, self.revision)
        return entry

    def child(self, index):
        if index == CHILD_BYTE:
            return 1, True
        entry = self.node(index)
        return entry.extent, entry.dense

    def member(self, parent, number):
        entry = decode_member(self.entry(parent.list + number))
        if entry.spare:
            raise CommitError(STATUS_FORMAT)
        return entry

    def element(self, parent, number):
        if parent.per_block:
            slot = decode_slot(self.entry(parent.list + number // 2), number % 2)
            if slot.spare:
                raise CommitError(STATUS_FORMAT)
            return slot.displacement, slot.length
        entry = self.entry(parent.list + number // 4)
        return decode_displacement(entry, number % 4), parent.block_length

    def dimensions(self, parent):
        if not 1 <= parent.count <= DIMENSIONS:
            raise CommitError(STATUS_FORMAT)
        entries = [decode_dimension(self.entry(parent.list + number))
                   for number in range(parent.count)]
        for entry in entries:
            check_dimension(entry)
        return entries


# SUBARRAY DECODE
# The rows frame is a vector over the element with the innermost dimension as its block, so
# that rows of a dense element reach the lanes whole. A third dimension adds planes, pushed
# by an outer frame at a byte step.
Shape = namedtuple("Shape", "rows offset planes plane_step empty")


def subarray_shape(entry, dimensions, extent):
    outermost_first = dimensions if entry.spare == ORDER_C else dimensions[::-1]
    inner = outermost_first[-1]
    middle = outermost_first[-2] if len(dimensions) >= 2 else None
    outer = outermost_first[-3] if len(dimensions) == 3 else None

    offset = 0
    span = extent
    for dimension_entry in reversed(outermost_first):
        offset += dimension_entry.start * span
        span *= dimension_entry.size
    check_step(offset)

    check_step(inner.size * extent)
    plane_step = 0
    if outer is not None:
        plane_step = middle.size * inner.size * extent
        check_step(plane_step)

    rows = Node(kind=KIND_VECTOR, dense=False, per_block=False, spare=0,
                child=entry.child, list=0,
                count=middle.subsize if middle is not None else 1,
                block_length=inner.subsize,
                stride=inner.size,
                extent=entry.extent)
    return Shape(rows=rows,
                 offset=offset,
                 planes=outer.subsize if outer is not None else None,
                 plane_step=plane_step,
                 empty=any(dimension_entry.subsize == 0 for dimension_entry in dimensions))


# WALKER
class Walker:
    def __init__(self, descriptor, lanes):
        self.descriptor = descriptor
        self.lanes = lanes
        self.empty = set()
        self.packed = 0
        self.steps = 0
        self.decodes = 0

    def groups(self):
        root = self.descriptor.node(0)
        if root.dense:
            yield self.issue([(0, root.extent)])
            return
        yield from self.frame(0, 0, 1)

    def step(self, count=1):
        self.steps += count
        if self.steps >= STEP_LIMIT:
            raise CommitError(STATUS_RANGE)

    def issue(self, group):
        self.step()
        self.packed += sum(length for _, length in group)
        return group

    def lane_groups(self, blocks):
        group = []
        for block in blocks:
            group.append(block)
            if len(group) == self.lanes:
                yield self.issue(group)
                group = []
        if group:
            yield self.issue(group)

    def push(self, index, base, depth):
        check_depth(depth)
        check_base(base)
        self.step()
        before = self.packed
        yield from self.frame(index, base, depth)
        self.step()
        if self.packed == before:
            self.empty.add(index)

    def instances(self, child, bases, depth):
        bases = iter(bases)
        while child not in self.empty:
            base = next(bases, None)
            if base is None:
                return
            yield from self.push(child, base, depth + 1)

    def frame(self, index, base, depth):
        entry = self.descriptor.node(index)
        walk = {KIND_CONTIGUOUS: self.contiguous,
                KIND_VECTOR: self.vector,
                KIND_INDEXED: self.indexed,
                KIND_STRUCT: self.struct,
                KIND_SUBARRAY: self.subarray}[entry.kind]
        yield from walk(entry, base, depth)

    def contiguous(self, entry, base, depth):
        extent, dense = self.descriptor.child(entry.child)
        if dense:
            yield self.issue([(base, entry.count * extent)])
            return
        bases = (base + number * extent for number in range(entry.count))
        yield from self.instances(entry.child, bases, depth)

    def vector(self, entry, base, depth):
        extent, dense = self.descriptor.child(entry.child)
        step = entry.stride * extent
        check_base(step)
        if dense:
            length = entry.block_length * extent
            if length:
                blocks = ((base + number * step, length) for number in range(entry.count))
                yield from self.lane_groups(blocks)
            else:
                self.step(-(-entry.count // self.lanes))
            return
        bases = (base + number * step + element * extent
                 for number in range(entry.count)
                 for element in range(entry.block_length))
        yield from self.instances(entry.child, bases, depth)

    def indexed(self, entry, base, depth):
        extent, dense = self.descriptor.child(entry.child)
        elements = (self.descriptor.element(entry, number) for number in range(entry.count))
        if dense:
            blocks = ((base + displacement * extent, length * extent)
                      for displacement, length in elements)
            yield from self.lane_groups(blocks)
            return
        bases = (base + (displacement + element) * extent
                 for displacement, length in elements
                 for element in range(length))
        yield from self.instances(entry.child, bases, depth)

    def struct(self, entry, base, depth):
        for number in range(entry.count):
            part = self.descriptor.member(entry, number)
            extent, dense = self.descriptor.child(part.child)
            start = base + part.displacement
            if dense:
                yield self.issue([(start, part.block_length * extent)])
                continue
            bases = (start + element * extent for element in range(part.block_length))
            yield from self.instances(part.child, bases, depth)

    # Every check of the decode comes before the empty test, so a subarray with a subsize of 0
    # still ends the commit on a bad dimension, offset or step.
    def subarray(self, entry, base, depth):
        self.decodes += 1
        extent, _ = self.descriptor.child(entry.child)
        shape = subarray_shape(entry, self.descriptor.dimensions(entry), extent)
        start = base + shape.offset
        check_base(start)
        if shape.empty:
            return
        if shape.planes is None:
            yield from self.rows(shape.rows, start, depth)
            return
        for number in range(shape.planes):
            yield from self.plane(shape.rows, start + number * shape.plane_step, depth + 1,
                                  number)

    def plane(self, rows, base, depth, number):
        check_depth(depth)
        check_base(base)
        self.step()
        yield from self.rows(rows, base, depth)
        self.step()

    def rows(self, entry, base, depth):
        yield from self.vector(entry, base, depth)


# LANES AND PACKED SIZE
def lane_blocks(group):
    blocks = [(offset, length) for offset, length in group if length]
    for offset, length in blocks:
        if length >= LENGTH_LIMIT:
            raise CommitError(STATUS_RANGE)
        check_base(offset)
    return blocks


def checked_groups(entries, lanes, revision="base"):
    walker = Walker(Descriptor(entries_of(entries), revision), lanes)
    packed = 0
    for group in walker.groups():
        blocks = lane_blocks(group)
        packed += sum(length for _, length in blocks)
        if packed >= PACKED_LIMIT:
            raise CommitError(STATUS_RANGE)
        yield blocks


def flatten(entries, revision="base"):
    try:
        blocks = [block for group in checked_groups(entries, 1, revision) for block in group]
    except CommitError as error:
        return error.status, []
    return STATUS_OK, blocks


# PIECES
Strided = namedtuple("Strided", "base length stride count")
Run = namedtuple("Run", "base length stride count position")


def take_piece(blocks, start):
    base, length = blocks[start]
    stride = 0
    count = 1
    previous = base
    for offset, size in blocks[start + 1:]:
        difference = offset - previous
        if size != length:
            break
        if count == 1 and not fits_signed(difference, 32):
            break
        if count > 1 and difference != stride:
            break
        stride = difference
        count += 1
        previous = offset
    return Strided(base, length, stride, count)


def contract(piece):
    if piece.count >= 2 and piece.stride == piece.length:
        return Strided(piece.base, piece.count * piece.length, 0, 1)
    return piece


def pieces(blocks):
    blocks = [block for block in blocks if block[1]]
    result = []
    start = 0
    while start < len(blocks):
        piece = take_piece(blocks, start)
        result.append(contract(piece))
        start += piece.count
    return result


# CARRIED RUN
def rule_merge(run, piece):
    if run.count == 1 and piece.count == 1 and piece.base == run.base + run.length:
        return Strided(run.base, run.length + piece.length, 0, 1)
    return None


def rule_start_stride(run, piece):
    difference = piece.base - run.base
    if run.count != 1 or piece.length != run.length or not fits_signed(difference, 32):
        return None
    if piece.count == 1 or piece.stride == difference:
        return Strided(run.base, run.length, difference, 1 + piece.count)
    return None


def rule_extend(run, piece):
    expected = run.base + run.count * run.stride
    if run.count < 2 or piece.length != run.length or piece.base != expected:
        return None
    if piece.count == 1 or piece.stride == run.stride:
        return Strided(run.base, run.length, run.stride, run.count + piece.count)
    return None


CARRIED_RUN_RULES = (rule_merge, rule_start_stride, rule_extend)


def carry(run, piece):
    if run is None:
        return piece, None
    for rule in CARRIED_RUN_RULES:
        grown = rule(run, piece)
        if grown is not None:
            return grown, None
    return piece, run


# FOLDING
def run_stream(entries, lanes, revision="base"):
    carried = None
    position = 0
    for blocks in checked_groups(entries, lanes, revision):
        for piece in pieces(blocks):
            carried, written = carry(carried, piece)
            if written is not None:
                yield Run(*written, position)
                position += written.count * written.length
    if carried is not None:
        yield Run(*carried, position)


def fold(entries, lanes, revision="base"):
    try:
        runs = list(run_stream(entries, lanes, revision))
    except CommitError as error:
        return error.status, []
    return STATUS_OK, runs


def expand(runs):
    return [(run.base + number * run.stride, run.length)
            for run in map(Run._make, runs)
            for number in range(run.count)]


def merge_adjacent(blocks):
    merged = []
    for offset, length in blocks:
        if merged and merged[-1][0] + merged[-1][1] == offset:
            merged[-1] = (merged[-1][0], merged[-1][1] + length)
        else:
            merged.append((offset, length))
    return merged


def packed_size(blocks):
    return sum(length for _, length in blocks)


# WORDS
Segment = namedtuple("Segment", "address length position last error")
ERROR_SEGMENT = Segment(0, 0, 0, True, True)


def run_word(run):
    return (to_u48(run.base)
            | run.length << 48
            | (run.stride & 0xFFFFFFFF) << 72
            | run.count << 104)


def run_start_word(owner, position):
    return owner << 24 | position


def directory_word(first_run, run_count):
    return first_run | run_count << 11


def segment_word(segment):
    return to_u48(segment.address) | segment.length << 48 | segment.position << 72


def run_segments(run):
    return [Segment(run.base + number * run.stride,
                    run.length,
                    run.position + number * run.length,
                    number == run.count - 1,
                    False)
            for number in range(run.count)]


# IOV CACHE
def largest_free_span(allocated):
    best_start, best_length = 0, 0
    start = None
    for chunk, used in enumerate(list(allocated) + [True]):
        if not used and start is None:
            start = chunk
        if used and start is not None:
            if chunk - start > best_length:
                best_start, best_length = start, chunk - start
            start = None
    return best_start, best_length


def chunks_for(run_count):
    return (run_count + CHUNK_RUNS - 1) // CHUNK_RUNS


class Engine:
    def __init__(self, lanes=6, revision="base"):
        self.lanes = lanes
        self.revision = check_revision(revision)
        self.reset()

    def reset(self):
        self.handle_valid = [False] * HANDLES
        self.directory = [(0, 0)] * HANDLES
        self.allocated = [False] * CHUNKS
        self.banks = [None] * RUNS
        self.completed_commits = 0
        self.failed_commits = 0
        self.last_failed_status = STATUS_OK

    # COMMIT
    def lowest_free_handle(self):
        if all(self.handle_valid):
            return None
        return self.handle_valid.index(False)

    def placement_status(self, runs):
        span = largest_free_span(self.allocated)[1]
        if self.lowest_free_handle() is None or len(runs) > span * CHUNK_RUNS:
            return STATUS_FULL
        return STATUS_OK

    def commit(self, entries_or_beats):
        status, runs = fold(entries_or_beats, self.lanes, self.revision)
        if status == STATUS_OK:
            status = self.placement_status(runs)
        self.count_completion(status)
        if status != STATUS_OK:
            return status, 0
        handle = self.lowest_free_handle()
        self.install(handle, largest_free_span(self.allocated)[0] * CHUNK_RUNS, runs)
        return STATUS_OK, handle

    def install(self, handle, first_run, runs):
        for chunk in range(chunks_for(len(runs))):
            self.allocated[first_run // CHUNK_RUNS + chunk] = True
        for number, run in enumerate(runs):
            self.banks[first_run + number] = (run, handle)
        self.directory[handle] = (first_run, len(runs))
        self.handle_valid[handle] = True

    def count_completion(self, status):
        if status == STATUS_OK:
            self.completed_commits = (self.completed_commits + 1) & 0xFFFF
        else:
            self.failed_commits = min(self.failed_commits + 1, 0xFF)
            self.last_failed_status = status

    # INVALIDATION
    def invalidate(self, handle):
        if not self.handle_valid[handle]:
            return
        self.handle_valid[handle] = False
        first_run, run_count = self.directory[handle]
        for chunk in range(chunks_for(run_count)):
            self.allocated[first_run // CHUNK_RUNS + chunk] = False

    # DMA PORTS
    def request(self, handle, run):
        first_run, run_count = self.directory[handle]
        if not self.handle_valid[handle] or run >= run_count:
            return [ERROR_SEGMENT]
        stored, owner = self.banks[first_run + run]
        if owner != handle:
            return [ERROR_SEGMENT]
        return run_segments(stored)

    def read_back(self, handle):
        first_run, run_count = self.directory[handle]
        if not self.handle_valid[handle]:
            return []
        return [self.banks[first_run + run][0] for run in range(run_count)]

    # STATE
    def valid(self, handle):
        return self.handle_valid[handle]

    def valid_handles(self):
        return sum(self.handle_valid)

    def free_chunks(self):
        return self.allocated.count(False)

    def first_chunk(self, handle):
        return self.directory[handle][0] // CHUNK_RUNS

    # APB REGISTERS
    def config_register(self):
        return self.lanes | PORTS << 4 | (FRAMES // 4) << 8 | HANDLES << 16

    def status_register(self):
        return self.valid_handles() | self.free_chunks() << 9

    def errors_register(self):
        return self.last_failed_status | self.failed_commits << 8 | self.completed_commits << 16

    def read_register(self, address):
        registers = {ADDRESS_ID: lambda: ID_VALUE,
                     ADDRESS_CONFIG: self.config_register,
                     ADDRESS_INVALIDATE: lambda: 0,
                     ADDRESS_STATUS: self.status_register,
                     ADDRESS_ERRORS: self.errors_register}
        return registers[address]()

"""Cycle model of the Moreton-MFU lane array and its schedule.

The model runs the lane operations of stage A (composite and column streams) and stage B on the
lane array cycle by cycle: SRAM port 0 of every macro takes one access per cycle, write-backs
included, a lane holds up to four accumulations of one stream, and the values are computed with
the arithmetic of mfu_model so that the schedule is checked against the reference algorithm.

    python3 model/cycle_model.py            # figures for 6 to 10 lanes
    python3 model/cycle_model.py --check    # also checks random trees bit-exactly
"""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mfu_model  # noqa: E402
import robots  # noqa: E402

ONE14 = mfu_model.ONE14
ONE18 = mfu_model.ONE18
ONE22 = mfu_model.ONE22

CREDITS = 4
FILE_WORDS = 8
TERM_LATENCY = 4
RESULT_LATENCY = 9
READ_LATENCY = 4
RECIPROCAL_LATENCY = 10

STREAM_COMPOSITE = 0
STREAM_COLUMN = 1
STREAM_B = 2
STREAM_NAMES = ("composite", "column", "stage B")

# sources
IMMEDIATE = "immediate"
CONSTANT = "constant"
CAPTURED = "captured"
FILE = "file"
TRANSFORM = "transform"
INERTIA = "inertia"
COLUMN = "column"

MACRO_NAMES = ("T0", "T1", "I0", "I1", "E0", "E1", "O0", "O1")

SYMMETRIC = mfu_model.SYMMETRIC
MASS = mfu_model.MASS
FIRST_MOMENT = mfu_model.FIRST_MOMENT
INERTIA_WORD = mfu_model.INERTIA

SCRATCH_U = 176
SCRATCH_W = 179


class Command:
    def __init__(self, kind="term", lanes=(), clear=False, last=False, subtract=False,
                 a=(IMMEDIATE, 0), b=(IMMEDIATE, 0), immediate=0, shift=14,
                 write_word=False, write_file=False, slot=0, relative=False, address=0):
        self.kind = kind
        self.lanes = tuple(lanes)
        self.clear = clear
        self.last = last
        self.subtract = subtract
        self.a = a
        self.b = b
        self.immediate = immediate
        self.shift = shift
        self.write_word = write_word
        self.write_file = write_file
        self.slot = slot
        self.relative = relative
        self.address = address


def copy_term(lanes, source, *, slot=None, address=None, relative=False, subtract=False):
    """One-term operation that moves a 24-bit value into a file slot or word."""
    return Command(lanes=lanes, clear=True, last=True, subtract=subtract, a=source,
                   b=(CONSTANT, ONE22), shift=14,
                   write_word=address is not None, write_file=slot is not None,
                   slot=slot or 0, relative=relative, address=address or 0)


class Lane:
    def __init__(self):
        self.owner = None
        self.count = 0
        self.results = collections.deque()
        self.accumulator = 0
        self.destination = None
        self.files = [[0] * FILE_WORDS for _ in range(2)]
        self.bases = [0, 0]
        self.offsets = [0, 0]
        self.issue_offsets = [0, 0]
        self.pending = [[0] * FILE_WORDS for _ in range(2)]
        self.word_writes = 0


class Array:
    """Lane array, fetch path and macros."""

    def __init__(self, lanes):
        self.lane_count = lanes
        self.lanes = [Lane() for _ in range(lanes)]
        self.memory = [[0] * 256 for _ in range(8)]
        self.events = collections.defaultdict(list)
        self.cycle = 0
        self.streams = []
        self.input_buffer = 0
        self.column_buffer = [0, 0, 0]
        self.port_use = collections.Counter()
        self.port_writes = collections.Counter()
        self.flags = {0: mfu_model.Flags(), 1: mfu_model.Flags()}
        self.lane_busy = 0

    def macro_of(self, stream, source, address):
        kind = source
        if kind == TRANSFORM:
            return self.input_buffer, address
        if kind == INERTIA:
            return 2 + self.input_buffer, address
        if kind == COLUMN:
            return 4 + 2 * self.column_buffer[stream] + (address >> 8), address & 255
        return None, None

    def stage_of(self, stream):
        return 1 if stream == STREAM_B else 0

    def idle(self, stream, words_only=False):
        for lane in self.lanes:
            if lane.owner == stream and lane.count > 0:
                if not words_only or lane.word_writes > 0:
                    return False
        return True

    # write-backs leave in lane order, one per macro and cycle
    def retire(self, taken):
        for index, lane in enumerate(self.lanes):
            if not lane.results or lane.results[0]["ready"] > self.cycle:
                continue
            result = lane.results[0]
            if result["word"]:
                macro, address = self.macro_of(result["stream"], COLUMN, result["address"])
                if macro in taken:
                    continue
                taken.add(macro)
                self.memory[macro][address] = result["value"]
                self.port_use[macro] += 1
                self.port_writes[macro] += 1
            stage = self.stage_of(result["stream"])
            if result["file"]:
                self.events[self.cycle + 1].append(("file", index, stage, result["slot"], result["value"]))
            lane.results.popleft()
            lane.count -= 1
            if result["word"]:
                lane.word_writes -= 1
            if result["file"]:
                lane.pending[stage][result["slot"]] -= 1

    @staticmethod
    def physical(lane, stage, slot):
        return (slot + lane.issue_offsets[stage]) % FILE_WORDS

    def operand(self, stream, source, command):
        kind, address = source
        if kind in (IMMEDIATE, CONSTANT):
            return address
        if kind == CAPTURED:
            return self.streams[stream].captured[address][1]
        macro, offset = self.macro_of(stream, kind, address)
        return mfu_model.signed(self.memory[macro][offset], 24)

    def try_accept(self, stream, command, taken, reserved):
        stage = self.stage_of(stream)
        macros = set()
        addresses = {}
        for source in (command.a, command.b):
            if source[0] in (TRANSFORM, INERTIA, COLUMN):
                macro, offset = self.macro_of(stream, source[0], source[1])
                assert addresses.setdefault(macro, offset) == offset, "two words of one macro"
                macros.add(macro)
        if command.kind == "write":
            macro, _ = self.macro_of(stream, COLUMN, command.address)
            macros.add(macro)
        if macros & taken:
            return "port"
        immediates = set()
        for source in (command.a, command.b):
            if source[0] == CAPTURED:
                captured = self.streams[stream].captured.get(source[1])
                if captured is None or captured[0] >= self.cycle:
                    return "capture"
                immediates.add(captured[1])
            elif source[0] == IMMEDIATE:
                immediates.add(source[1])
        assert len(immediates) <= 1, "two immediates"

        if command.kind == "term":
            for index in command.lanes:
                lane = self.lanes[index]
                if command.clear:
                    if lane.count and lane.owner != stream:
                        return "owner"
                    if lane.count >= CREDITS:
                        return "credit"
                    if stream != STREAM_B and index in reserved:
                        return "reserved"
                else:
                    assert lane.owner == stream and lane.count > 0, (stream, index)
                if command.b[0] == FILE and lane.pending[stage][self.physical(lane, stage, command.b[1])]:
                    return "file"
        taken |= macros
        for macro in macros:
            self.port_use[macro] += 1
        if command.kind == "write":
            self.port_writes[macro] += 1

        if command.kind == "read":
            value = self.operand(stream, command.a, command)
            self.events[self.cycle + READ_LATENCY].append(("read", stream, value))
        elif command.kind == "write":
            macro, offset = self.macro_of(stream, COLUMN, command.address)
            self.memory[macro][offset] = command.immediate
        elif command.kind == "base":
            for index in command.lanes:
                lane = self.lanes[index]
                if command.relative:
                    lane.issue_offsets[stage] = (lane.issue_offsets[stage] + command.slot) % FILE_WORDS
                else:
                    lane.issue_offsets[stage] = command.slot
                self.events[self.cycle + TERM_LATENCY].append(("base", index, stage, command))
        else:
            a = self.operand(stream, command.a, command)
            b = None if command.b[0] == FILE else self.operand(stream, command.b, command)
            if command.a[0] in (TRANSFORM, INERTIA, COLUMN):
                self.streams[stream].captured[command.a] = (self.cycle + READ_LATENCY, a)
            for index in command.lanes:
                lane = self.lanes[index]
                if command.clear:
                    lane.owner = stream
                    lane.count += 1
                    if command.write_file:
                        slot = self.physical(lane, stage, command.slot)
                        lane.pending[stage][slot] += 1
                        assert lane.pending[stage][slot] == 1
                    if command.write_word:
                        lane.word_writes += 1
                self.events[self.cycle + TERM_LATENCY].append(("term", index, stream, command, a, b))
        return True

    def apply(self, event):
        kind = event[0]
        if kind == "file":
            _, index, stage, slot, value = event
            self.lanes[index].files[stage][slot] = value
        elif kind == "base":
            _, index, stage, command = event
            lane = self.lanes[index]
            if command.relative:
                lane.offsets[stage] = (lane.offsets[stage] + command.slot) % FILE_WORDS
            else:
                lane.bases[stage] = command.address
                lane.offsets[stage] = command.slot
        elif kind == "read":
            _, stream, value = event
            self.streams[stream].read_data = value
        elif kind == "term":
            _, index, stream, command, a, b = event
            lane = self.lanes[index]
            stage = self.stage_of(stream)
            if command.b[0] == FILE:
                b = lane.files[stage][(command.b[1] + lane.offsets[stage]) % FILE_WORDS]
            value = mfu_model.term(a, b)
            if command.subtract:
                value = -value
            self.lane_busy += 1
            if command.clear:
                lane.accumulator = 0
                address = command.address
                if command.relative:
                    address = (address + lane.bases[stage]) & 511
                slot = (command.slot + lane.offsets[stage]) % FILE_WORDS
                lane.destination = dict(stream=stream, shift=command.shift, word=command.write_word,
                                        file=command.write_file, slot=slot, address=address)
            lane.accumulator = mfu_model.signed(lane.accumulator + value, 40)
            if command.last:
                buffer = self.column_buffer[stream]
                result = dict(lane.destination)
                result["value"] = mfu_model.write_back(lane.accumulator, result["shift"], self.flags[buffer])
                result["ready"] = self.cycle + RESULT_LATENCY - TERM_LATENCY
                lane.results.append(result)

    def step(self):
        for event in self.events.pop(self.cycle, []):
            self.apply(event)
        taken = set()
        self.retire(taken)
        reserved = set()
        for stream in sorted(self.streams, key=lambda s: s.priority):
            stream.advance(self, taken, reserved)
        self.cycle += 1


class Stream:
    def __init__(self, number, priority):
        self.number = number
        self.priority = priority
        self.program = None
        self.item = None
        self.read_data = None
        self.captured = {}
        self.delay_until = 0
        self.done_cycle = None
        self.commands = 0
        self.stalls = collections.Counter()

    def start(self, program):
        self.captured = {}
        self.program = program
        self.item = None
        self.done_cycle = None
        self.fetch(None)

    def fetch(self, value):
        try:
            self.item = self.program.send(value)
        except StopIteration:
            self.item = None
            self.program = None

    def advance(self, array, taken, reserved):
        while self.program is not None:
            item = self.item
            if not isinstance(item, Command) and item[0] not in ("delay",):
                self.stalls[item[0]] += 1
            if isinstance(item, Command):
                outcome = array.try_accept(self.number, item, taken, reserved)
                self.stalls[outcome if outcome is not True else "issue"] += 1
                if outcome is True:
                    self.commands += 1
                    self.fetch(None)
                elif item.kind == "term" and item.clear and self.number == STREAM_B:
                    reserved.update(item.lanes)
                return
            kind = item[0]
            if kind == "idle":
                if not array.idle(self.number, words_only=False) or self.pending_terms(array):
                    return
                self.fetch(None)
            elif kind == "word_idle":
                if not array.idle(self.number, words_only=True) or self.pending_terms(array):
                    return
                self.fetch(None)
            elif kind == "until":
                if not item[1]():
                    return
                self.fetch(None)
            elif kind == "delay":
                self.delay_until = array.cycle + item[1]
                self.item = ("wait", )
            elif kind == "wait":
                if array.cycle < self.delay_until:
                    return
                self.fetch(None)
            elif kind == "read":
                if self.read_data is None:
                    return
                value = self.read_data
                self.read_data = None
                self.fetch(value)
            else:
                raise ValueError(kind)

    def pending_terms(self, array):
        for cycle, events in array.events.items():
            for event in events:
                if event[0] == "term" and event[2] == self.number:
                    return True
        return False


def composite_source(carried, joint):
    return COLUMN if carried[joint] else INERTIA


def one(value):
    return (CONSTANT, value)


def composite_program(model, progress, lanes):
    """Stage A composite stream: leaves to root, on three lanes."""
    n = model.count
    children = [0] * (n + 1)
    for i in range(1, n + 1):
        children[model.parent(i)] += 1
    carried = [False] * (n + 1)
    for lane in lanes:
        yield Command(kind="base", lanes=(lane,), address=lane - lanes[0])

    rotate = 0
    for i in range(n, 0, -1):
        p = model.parent(i)
        if children[i] == 0:
            for word in range(10):
                lane = lanes[rotate % 3]
                rotate += 1
                yield copy_term((lane,), (INERTIA, 10 * (i - 1) + word), address=10 * (i - 1) + word)
        if p == 0:
            yield ("word_idle",)
            progress[0] = i
            continue
        transform = 12 * (i - 1)
        child = composite_source(carried, i)
        parent = composite_source(carried, p)

        def own(word):
            return (child, 10 * (i - 1) + word)

        def parent_word(word):
            return (parent, 10 * (p - 1) + word)

        def E(row, column):
            return (CAPTURED, (TRANSFORM, transform + 3 * row + column))

        def r(a):
            return (CAPTURED, (TRANSFORM, transform + 9 + a))

        # E column a and r[a] into lane a
        for d in range(3):
            for a in range(3):
                yield copy_term((lanes[a],), (TRANSFORM, transform + 3 * d + a), slot=d)
        for a in range(3):
            yield copy_term((lanes[a],), (TRANSFORM, transform + 9 + a), slot=3)
        yield ("word_idle",)
        progress[0] = i + 1

        # u, w, T
        everyone = tuple(lanes)
        for b in range(3):
            yield Command(lanes=everyone, clear=b == 0, last=b == 2, a=own(FIRST_MOMENT + b),
                          b=(FILE, b), write_word=True, write_file=True, slot=7, relative=True,
                          address=SCRATCH_U)
        yield Command(lanes=everyone, clear=True, last=True, a=own(MASS), b=(FILE, 3),
                      write_word=True, relative=True, address=SCRATCH_W)
        for c in range(3):
            for d in range(3):
                yield Command(lanes=everyone, clear=d == 0, last=d == 2,
                              a=own(INERTIA_WORD + SYMMETRIC[c][d]), b=(FILE, d),
                              write_file=True, slot=4 + c)
        yield ("word_idle",)

        # h and m of the parent
        for a in range(3):
            yield Command(lanes=(lanes[a],), clear=True, a=parent_word(FIRST_MOMENT + a),
                          b=one(ONE22), write_word=True, address=10 * (p - 1) + FIRST_MOMENT + a)
        for b in range(3):
            yield Command(lanes=everyone, a=own(FIRST_MOMENT + b), b=(FILE, b))
        yield Command(lanes=everyone, last=True, a=own(MASS), b=(FILE, 3))
        yield Command(lanes=(lanes[0],), clear=True, a=parent_word(MASS), b=one(ONE22),
                      write_word=True, address=10 * (p - 1) + MASS)
        yield Command(lanes=(lanes[0],), last=True, a=own(MASS), b=one(ONE22))

        # diagonal of J, one lane per axis
        for y in range(3):
            word = INERTIA_WORD + SYMMETRIC[y][y]
            yield Command(lanes=(lanes[y],), clear=True, a=parent_word(word), b=one(ONE22),
                          write_word=True, address=10 * (p - 1) + word)
        for c in range(3):
            others = tuple(lanes[y] for y in range(3) if y != c)
            for source in ((COLUMN, SCRATCH_U + c), (COLUMN, SCRATCH_U + c), (COLUMN, SCRATCH_W + c)):
                yield Command(lanes=others, a=source, b=r(c))
        for y in range(3):
            for c in range(3):
                yield Command(lanes=(lanes[y],), last=c == 2, a=E(c, y), b=(FILE, 4 + c))

        # off-diagonal of J, row x in lanes y > x
        for x in range(2):
            row = tuple(lanes[y] for y in range(x + 1, 3))
            for y in range(x + 1, 3):
                word = INERTIA_WORD + SYMMETRIC[x][y]
                yield Command(lanes=(lanes[y],), clear=True, a=parent_word(word), b=one(ONE22),
                              write_word=True, address=10 * (p - 1) + word)
            for c in range(3):
                yield Command(lanes=row, a=E(c, x), b=(FILE, 4 + c))
            yield Command(lanes=row, subtract=True, a=(COLUMN, SCRATCH_U + x), b=(FILE, 3))
            yield Command(lanes=row, subtract=True, a=r(x), b=(FILE, 7))
            yield Command(lanes=row, subtract=True, last=True, a=(COLUMN, SCRATCH_W + x), b=(FILE, 3))

        carried[p] = True
    yield ("word_idle",)
    progress[0] = 1


def column_program(model, progress, lanes):
    """Stage A column stream: tau copy, then the force walks, a batch of columns per lane group."""
    n = model.count
    children = [0] * (n + 1)
    for i in range(1, n + 1):
        children[model.parent(i)] += 1

    for i in range(1, n + 1):
        lane = lanes[(i - 1) % len(lanes)]
        yield copy_term((lane,), (INERTIA, 160 + i - 1), address=160 + i - 1)

    def source(i, word):
        return (COLUMN if children[i] else INERTIA, 10 * (i - 1) + word)

    # once the composite pass is over, its three lanes join the column lanes
    columns = list(range(n, 0, -1))
    first = 0
    while first < n:
        yield ("idle",)
        batch_lanes = lanes if progress[0] != 1 else [0, 1, 2] + list(lanes)
        batch = columns[first:first + len(batch_lanes)]
        first += len(batch)
        lane_of = {i: batch_lanes[k] for k, i in enumerate(batch)}
        for i in batch:
            yield Command(kind="base", lanes=(lane_of[i],), address=256 + i * (i - 1) // 2 - 1)
        force_slots = [0, 1, 2]
        moment_slots = [3, 4, 5]
        active = []
        for j in range(max(batch), 0, -1):
            if j in batch:
                yield ("until", lambda j=j: progress[0] <= j + 1)
                lane = (lane_of[j],)
                J = INERTIA_WORD
                yield copy_term(lane, source(j, FIRST_MOMENT + 1), slot=force_slots[0], subtract=True)
                yield copy_term(lane, source(j, FIRST_MOMENT), slot=force_slots[1])
                yield copy_term(lane, (IMMEDIATE, 0), slot=force_slots[2])
                yield copy_term(lane, source(j, J + 4), slot=moment_slots[0])
                yield copy_term(lane, source(j, J + 5), slot=moment_slots[1])
                yield copy_term(lane, source(j, J + 2), slot=moment_slots[2],
                                address=256 + j * (j - 1) // 2 + j - 1)
                active.append(j)
            walking = tuple(lane_of[i] for i in active if j in [i] + model.ancestors(i))
            p = model.parent(j)
            if p == 0 or not walking:
                continue
            transform = 12 * (j - 1)

            def E(row, column):
                return (TRANSFORM, transform + 3 * row + column)

            def captured(source):
                return (CAPTURED, source)

            def r(a):
                return (TRANSFORM, transform + 9 + a)

            new_force = [6, 7, 0]
            new_moment = [1, 2, 3]
            for a in range(3):
                for b in range(3):
                    yield Command(lanes=walking, clear=b == 0, last=b == 2, a=E(b, a),
                                  b=(FILE, force_slots[b]), write_file=True, slot=new_force[a])
            # r[1], r[2], r[0] are read once and reused five commands later
            cross = {0: [(r(1), 2, False), (r(2), 1, True)],
                     1: [(captured(r(2)), 0, False), (r(0), 2, True)],
                     2: [(captured(r(1)), 0, True), (captured(r(0)), 1, False)]}
            for a in range(3):
                for b in range(3):
                    yield Command(lanes=walking, clear=b == 0, a=captured(E(b, a)),
                                  b=(FILE, moment_slots[b]), write_file=True, slot=new_moment[a],
                                  write_word=a == 2, relative=True, address=p)
                for k, (radius, force, minus) in enumerate(cross[a]):
                    yield Command(lanes=walking, last=k == 1, subtract=minus, a=radius,
                                  b=(FILE, new_force[force]))
            # the new force and moment sit six slots on, so every walking lane turns its file
            yield Command(kind="base", lanes=walking, relative=True, slot=6)
        for i in batch:
            if i not in active:
                raise AssertionError("column never started")
    yield ("idle",)


def mass(i, j):
    return 256 + i * (i - 1) // 2 + j - 1


def stage_b_program(model, lanes, free):
    """Stage B: LTDL with the forward substitution merged into it, then the backward pass.

    The row of the next pivot is updated alone in the first lane, so that the next pivot's read and
    reciprocal overlap the updates of the rows above it in the other lanes.
    """
    n = model.count
    first_lane = lanes[0]
    other_lanes = lanes[1:] or lanes
    for k in range(n, 0, -1):
        yield ("until", lambda: free(first_lane))
        yield Command(kind="read", a=(COLUMN, mass(k, k)))
        pivot = yield ("read",)
        pivot = mfu_model.signed(pivot, 24)
        yield ("delay", RECIPROCAL_LATENCY)
        mu, position = mfu_model.reciprocal(pivot)
        yield Command(kind="write", address=392 + k - 1,
                      immediate=mfu_model.reciprocal_word(mu, position))
        yield ("until", lambda: all(free(lane) for lane in lanes))

        # z[k] captures y[k] for the forward updates
        yield Command(lanes=(other_lanes[0],), clear=True, last=True, a=(COLUMN, 160 + k - 1),
                      b=(IMMEDIATE, mu), shift=position - 1 if position >= 1 else 31,
                      write_word=True, address=160 + k - 1)
        ancestors = model.ancestors(k)
        shift = position - 4 if position >= 4 else 31
        batches = []
        if ancestors:
            batches.append(([ancestors[0]], [first_lane]))
        rest = ancestors[1:]
        for first in range(0, len(rest), len(other_lanes)):
            batch = rest[first:first + len(other_lanes)]
            batches.append((batch, other_lanes[:len(batch)]))
        # the multipliers of up to eight batches first, one file slot per batch
        issued = set()
        for group in range(0, len(batches), 8):
            yield from pivot_batches(model, k, mu, shift, batches[group:group + 8], issued)

    for i in range(1, n + 1):
        yield ("idle",)
        ancestors = model.ancestors(i)
        yield Command(lanes=(first_lane,), clear=True, last=not ancestors, a=(COLUMN, 160 + i - 1),
                      b=one(ONE18), shift=10, write_word=True, address=160 + i - 1)
        for m, j in enumerate(ancestors):
            yield Command(lanes=(first_lane,), last=m == len(ancestors) - 1, subtract=True,
                          a=(COLUMN, mass(i, j)), b=(COLUMN, 160 + j - 1))
    yield ("idle",)

    # status word and accelerations leave through the result buffer
    for i in range(1, n + 1):
        yield Command(kind="read", a=(COLUMN, 160 + i - 1))
        yield ("read",)


def pivot_batches(model, k, mu, shift, batches, issued):
    for number, (batch, batch_lanes) in enumerate(batches):
            for i, lane in zip(batch, batch_lanes):
                yield Command(lanes=(lane,), clear=True, last=True, a=(COLUMN, mass(k, i)),
                              b=(IMMEDIATE, mu), shift=shift, write_file=True, slot=number,
                              write_word=True, address=mass(k, i))
                issued.add(i)
    for number, (batch, batch_lanes) in enumerate(batches):
            lane_of = dict(zip(batch, batch_lanes))
            slot = number
            columns = sorted({j for i in batch for j in [i] + model.ancestors(i)}, reverse=True)
            for j in columns:
                group = tuple(lane_of[i] for i in batch if j == i or j in model.ancestors(i))
                for i in batch:
                    if j == i or j in model.ancestors(i):
                        yield Command(lanes=(lane_of[i],), clear=True, a=(COLUMN, mass(i, j)),
                                      b=one(ONE18), shift=10, write_word=True, address=mass(i, j))
                broadcast = (CAPTURED, (COLUMN, mass(k, j))) if j in issued else (COLUMN, mass(k, j))
                yield Command(lanes=group, last=True, subtract=True, a=broadcast, b=(FILE, slot), shift=10)
            for i in batch:
                yield Command(lanes=(lane_of[i],), clear=True, a=(COLUMN, 160 + i - 1),
                              b=one(ONE18), shift=10, write_word=True, address=160 + i - 1)
            yield Command(lanes=tuple(batch_lanes), last=True, subtract=True,
                          a=(CAPTURED, (COLUMN, 160 + k - 1)), b=(FILE, slot), shift=10)


def load(array, model, buffer):
    """Transform and inertia buffer contents as the loader leaves them."""
    for i in range(1, model.count + 1):
        joint = model.joint(i)
        words = [value for row in joint.E for value in row] + list(joint.r)
        for word, value in enumerate(words):
            array.memory[buffer][12 * (i - 1) + word] = value
        words = [joint.m] + list(joint.h) + list(joint.J)
        for word, value in enumerate(words):
            array.memory[2 + buffer][10 * (i - 1) + word] = value
        array.memory[2 + buffer][160 + i - 1] = joint.tau


def column_image(array, buffer):
    image = {}
    for address in range(512):
        macro = 4 + 2 * buffer + (address >> 8)
        image[address] = array.memory[macro][address & 255]
    return image


def run(models, lanes, b_lanes=2, limit=200000):
    """Runs the models back to back; the cycles at which each result frame ends, and more."""
    array = Array(lanes)
    streams = [Stream(STREAM_COMPOSITE, 1), Stream(STREAM_COLUMN, 2), Stream(STREAM_B, 0)]
    array.streams = streams
    composite_lanes = [0, 1, 2]
    column_lanes = list(range(3, lanes - b_lanes))
    stage_b_lanes = list(range(lanes - 1, lanes - 1 - b_lanes, -1))

    finished_b = []
    images = []
    a_index = 0
    b_index = 0
    a_busy = False
    b_busy = False
    column_full = [None, None]
    progress = [0]
    a_started = None
    a_spans = []

    while len(finished_b) < len(models):
        if array.cycle > limit:
            raise RuntimeError("cycle model did not finish")

        # stage A takes the next input buffer once its column buffer is free
        if not a_busy and a_index < len(models) and column_full[a_index % 2] is None:
            model = models[a_index]
            array.input_buffer = a_index % 2
            load(array, model, a_index % 2)
            for stream in (STREAM_COMPOSITE, STREAM_COLUMN):
                array.column_buffer[stream] = a_index % 2
            array.flags[a_index % 2] = mfu_model.Flags()
            progress[0] = model.count + 2
            streams[STREAM_COMPOSITE].start(composite_program(model, progress, composite_lanes))
            streams[STREAM_COLUMN].start(column_program(model, progress, column_lanes))
            a_busy = True
            a_started = array.cycle
        if a_busy and streams[STREAM_COMPOSITE].program is None and streams[STREAM_COLUMN].program is None:
            column_full[a_index % 2] = a_index
            a_spans.append(array.cycle - a_started)
            a_index += 1
            a_busy = False

        if not b_busy and b_index < len(models) and column_full[b_index % 2] == b_index:
            array.column_buffer[STREAM_B] = b_index % 2
            streams[STREAM_B].start(stage_b_program(models[b_index], stage_b_lanes,
                                                    lambda lane: array.lanes[lane].count == 0))
            b_busy = True
            b_started = array.cycle
        if b_busy and streams[STREAM_B].program is None:
            images.append(column_image(array, b_index % 2))
            finished_b.append((array.cycle + 2, array.cycle - b_started))
            column_full[b_index % 2] = None
            b_index += 1
            b_busy = False

        array.step()

    return dict(ends=[end for end, _ in finished_b], b_spans=[span for _, span in finished_b],
                a_spans=a_spans, images=images, array=array)


def expected_image(model):
    solution = mfu_model.solve(model)
    return mfu_model.column_image(model, solution), solution


def compare(model, image):
    expected, _ = expected_image(model)
    wrong = []
    for address, value in expected.items():
        if image[address] & 0xFFFFFFFF != value & 0xFFFFFFFF:
            wrong.append((address, image[address] & 0xFFFFFFFF, value & 0xFFFFFFFF))
    return wrong


def benchmark(lanes, count=12, b_lanes=2):
    rng = random.Random(1)
    robot = robots.serial_arm()
    models = [robots.random_model(rng, robot, tag=k) for k in range(count)]
    result = run(models, lanes, b_lanes=b_lanes)
    ends = result["ends"]
    steady = ends[2:]
    interval = (steady[-1] - steady[0]) / (len(steady) - 1)
    for model, image in zip(models, result["images"]):
        wrong = compare(model, image)
        if wrong:
            raise AssertionError(f"{len(wrong)} words differ, first {wrong[:3]}")
    return interval, result


def check_trees(lanes, b_lanes, seeds=6):
    rng = random.Random(7)
    models = []
    for count in (1, 2, 5, 12, 15, 16):
        for branched in (False, True):
            for _ in range(seeds // 6 + 1):
                robot = robots.random_robot(rng, count, branched)
                models.append(robots.random_model(rng, robot, tag=len(models)))
    models += [robots.random_model(rng, robot()) for robot in robots.BENCHMARKS]
    result = run(models, lanes, b_lanes=b_lanes)
    bad = 0
    for model, image in zip(models, result["images"]):
        if compare(model, image):
            bad += 1
    return len(models), bad


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="*", default=[6, 7, 8, 9, 10])
    parser.add_argument("--b-lanes", type=int, default=None,
                        help="stage B lanes; the package's rule (3 from 8 lanes, else 2) by default")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    print("lanes  budget  cycles  stage A  stage B  T port  I port  E0  E1  lane use")
    failed = False
    for lanes in arguments.lanes:
        b_lanes = arguments.b_lanes or (3 if lanes >= 8 else 2)
        interval, result = benchmark(lanes, b_lanes=b_lanes)
        array = result["array"]
        budget = 200 + 9600 / lanes
        cycles = array.cycle
        use = {name: array.port_use[k] / cycles for k, name in enumerate(MACRO_NAMES)}
        lane_use = array.lane_busy / (cycles * lanes)
        a_span = sum(result["a_spans"][2:]) / len(result["a_spans"][2:])
        b_span = sum(result["b_spans"][2:]) / len(result["b_spans"][2:])
        print(f"{lanes:5d}  {budget:6.0f}  {interval:6.0f}  {a_span:7.0f}  {b_span:7.0f}"
              f"  {use['T0'] + use['T1']:6.2f}  {use['I0'] + use['I1']:6.2f}"
              f"  {use['E0'] + use['O0']:4.2f}  {use['E1'] + use['O1']:4.2f}  {lane_use:8.2f}")
        if interval > budget:
            failed = True
        if arguments.verbose:
            for stream in array.streams:
                print("      ", STREAM_NAMES[stream.number], dict(stream.stalls))
        if arguments.check:
            total, bad = check_trees(lanes, b_lanes)
            print(f"       random and benchmark trees: {total - bad} of {total} column images exact")
            if bad:
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

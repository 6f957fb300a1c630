"""Bit-exact model of the Moreton-MFU arithmetic, algorithm and frames."""

import dataclasses

VALUE_BITS = 24
WORD_BITS = 32
ACCUMULATOR_BITS = 40
PRODUCT_SHIFT = 8
DROPPED_COLUMNS = 4
TERM_OFFSET = 152
MAX_SHIFT = 16
MAX_JOINTS = 16

VALUE_MIN = -(1 << (VALUE_BITS - 1))
VALUE_MAX = (1 << (VALUE_BITS - 1)) - 1

ONE14 = 1 << 14
ONE18 = 1 << 18
ONE22 = 1 << 22

# fraction bits of the stored formats
TRANSFORM_FRACTION = 22
INERTIA_FRACTION = 14
FACTOR_FRACTION = 18
ACCELERATION_FRACTION = 15

# status word
STATUS_COUNT = 1 << 8
STATUS_PARENT = 1 << 9
STATUS_LENGTH = 1 << 10
STATUS_PIVOT = 1 << 11
STATUS_SATURATION = 1 << 12
FRAME_ERRORS = STATUS_COUNT | STATUS_PARENT | STATUS_LENGTH

BEATS_PER_JOINT = 12
WORD_MASK = (1 << WORD_BITS) - 1

# composite word order: m, h[0..2], then J as xx yy zz xy xz yz
MASS = 0
FIRST_MOMENT = 1
INERTIA = 4
SYMMETRIC = ((0, 3, 4), (3, 1, 5), (4, 5, 2))
OFF_DIAGONAL = ((0, 1, 3), (0, 2, 4), (1, 2, 5))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_value(value):
    if not VALUE_MIN <= value <= VALUE_MAX:
        raise ValueError(f"operand {value} is outside 24 bits")


def dropped(a, b):
    total = 0
    for i in range(DROPPED_COLUMNS):
        if (a >> i) & 1:
            total += (b & ((1 << (DROPPED_COLUMNS - i)) - 1)) << i
    return total


def term(a, b):
    check_value(a)
    check_value(b)
    return (a * b - dropped(a, b) + TERM_OFFSET) >> PRODUCT_SHIFT


class Flags:
    def __init__(self):
        self.saturation = False
        self.pivot = False

    def status(self):
        bits = 0
        if self.pivot:
            bits |= STATUS_PIVOT
        if self.saturation:
            bits |= STATUS_SATURATION
        return bits


def write_back(accumulator, shift, flags):
    accumulator = signed(accumulator, ACCUMULATOR_BITS)

    # a reciprocal shift beyond the window writes the clamp value of the sign
    if shift < 0 or shift > MAX_SHIFT:
        flags.saturation = True
        return VALUE_MAX if accumulator >= 0 else VALUE_MIN

    if shift == 0:
        value = accumulator
    else:
        value = (accumulator + (1 << (shift - 1))) >> shift

    if value > VALUE_MAX:
        flags.saturation = True
        return VALUE_MAX
    if value < VALUE_MIN:
        flags.saturation = True
        return VALUE_MIN
    return value


def operation(flags, shift, add=(), subtract=()):
    accumulator = 0
    for a, b in add:
        accumulator += term(a, b)
    for a, b in subtract:
        accumulator -= term(a, b)
    return write_back(accumulator, shift, flags)


def reciprocal(pivot):
    if pivot <= 0:
        return 0, 4
    position = pivot.bit_length() - 1
    return (1 << (22 + position)) // pivot, position


def reciprocal_word(mu, position):
    return (position << 24) | mu


@dataclasses.dataclass
class Joint:
    parent: int
    E: list
    r: list
    m: int
    h: list
    J: list
    tau: int


@dataclasses.dataclass
class Model:
    joints: list
    tag: int = 0

    @property
    def count(self):
        return len(self.joints)

    def parent(self, i):
        return self.joints[i - 1].parent

    def joint(self, i):
        return self.joints[i - 1]

    def ancestors(self, i):
        chain = []
        j = self.parent(i)
        while j > 0:
            chain.append(j)
            j = self.parent(j)
        return chain


@dataclasses.dataclass
class Solution:
    composite: dict
    mass: dict
    factor: dict
    reciprocal: dict
    y: dict
    z: dict
    x: dict
    flags: Flags


def composite_step(child, joint, parent_words, flags):
    E = joint.E
    r = joint.r
    m = child[MASS]
    h = child[FIRST_MOMENT:FIRST_MOMENT + 3]
    J = child[INERTIA:INERTIA + 6]

    # intermediates of one step
    u = [operation(flags, 14, add=[(E[b][a], h[b]) for b in range(3)]) for a in range(3)]
    w = [operation(flags, 14, add=[(m, r[a])]) for a in range(3)]
    T = [[operation(flags, 14, add=[(J[SYMMETRIC[a][c]], E[c][b]) for c in range(3)])
          for b in range(3)]
         for a in range(3)]

    result = list(parent_words)
    result[MASS] = operation(flags, 14, add=[(parent_words[MASS], ONE22), (m, ONE22)])

    for a in range(3):
        terms = [(parent_words[FIRST_MOMENT + a], ONE22)]
        terms += [(E[b][a], h[b]) for b in range(3)]
        terms += [(m, r[a])]
        result[FIRST_MOMENT + a] = operation(flags, 14, add=terms)

    for a in range(3):
        index = INERTIA + SYMMETRIC[a][a]
        terms = [(parent_words[index], ONE22)]
        terms += [(E[c][a], T[c][a]) for c in range(3)]
        for c in range(3):
            if c != a:
                terms += [(r[c], u[c]), (r[c], u[c]), (r[c], w[c])]
        result[index] = operation(flags, 14, add=terms)

    for a, b, entry in OFF_DIAGONAL:
        index = INERTIA + entry
        terms = [(parent_words[index], ONE22)]
        terms += [(E[c][a], T[c][b]) for c in range(3)]
        subtract = [(u[a], r[b]), (r[a], u[b]), (w[a], r[b])]
        result[index] = operation(flags, 14, add=terms, subtract=subtract)

    return result


def negate(value, flags):
    if -value > VALUE_MAX:
        flags.saturation = True
        return VALUE_MAX
    return -value


def solve(model):
    n = model.count
    flags = Flags()

    # composite inertias, leaves to root
    composite = {}
    for i in range(1, n + 1):
        joint = model.joint(i)
        composite[i] = [joint.m] + list(joint.h) + list(joint.J)
    for i in range(n, 0, -1):
        p = model.parent(i)
        if p > 0:
            composite[p] = composite_step(composite[i], model.joint(i), composite[p], flags)

    # mass-matrix columns
    H = {}
    for i in range(1, n + 1):
        words = composite[i]
        force_n = [words[INERTIA + 4], words[INERTIA + 5], words[INERTIA + 2]]
        force_f = [negate(words[FIRST_MOMENT + 1], flags), words[FIRST_MOMENT], 0]
        H[i, i] = words[INERTIA + 2]
        j = i
        while model.parent(j) > 0:
            p = model.parent(j)
            E = model.joint(j).E
            r = model.joint(j).r
            moved_f = [operation(flags, 14, add=[(E[b][a], force_f[b]) for b in range(3)])
                       for a in range(3)]
            moved_n = []
            for a in range(3):
                terms = [(E[b][a], force_n[b]) for b in range(3)]
                terms += [(r[(a + 1) % 3], moved_f[(a + 2) % 3])]
                subtract = [(r[(a + 2) % 3], moved_f[(a + 1) % 3])]
                moved_n.append(operation(flags, 14, add=terms, subtract=subtract))
            H[i, p] = moved_n[2]
            force_f = moved_f
            force_n = moved_n
            j = p
    mass = dict(H)

    # tree-sparse LTDL in Featherstone's order
    recip = {}
    for k in range(n, 0, -1):
        if H[k, k] <= 0:
            flags.pivot = True
        mu, position = reciprocal(H[k, k])
        recip[k] = (mu, position)
        for i in model.ancestors(k):
            a = operation(flags, position - 4, add=[(H[k, i], mu)])
            j = i
            while j > 0:
                H[i, j] = operation(flags, 10, add=[(H[i, j], ONE18)], subtract=[(a, H[k, j])])
                j = model.parent(j)
            H[k, i] = a

    # forward scatter, scaling, backward gather
    y = {i: model.joint(i).tau for i in range(1, n + 1)}
    for i in range(n, 0, -1):
        for j in model.ancestors(i):
            y[j] = operation(flags, 10, add=[(y[j], ONE18)], subtract=[(H[i, j], y[i])])
    forward = dict(y)
    z = {}
    for i in range(1, n + 1):
        mu, position = recip[i]
        z[i] = operation(flags, position - 1, add=[(y[i], mu)])
    x = {}
    for i in range(1, n + 1):
        subtract = [(H[i, j], x[j]) for j in model.ancestors(i)]
        x[i] = operation(flags, 10, add=[(z[i], ONE18)], subtract=subtract)

    return Solution(composite, mass, H, recip, forward, z, x, flags)


def value_of(word):
    return signed(word, VALUE_BITS)


def word_of(value):
    return value & WORD_MASK


def encode(model, filler=None):
    """Model-in beats (data, last) of one frame. filler(bits) fills ignored bits."""

    def value_word(value):
        word = value & ((1 << VALUE_BITS) - 1)
        if filler is None:
            return word_of(value)
        return word | (filler(8) << VALUE_BITS)

    header = (model.count & 31) | ((model.tag & 0xFFFF) << 16)
    high = filler(32) if filler else 0
    beats = [header | (high << 32)]
    for joint in model.joints:
        words = [joint.parent & 31, value_word(joint.tau)]
        words += [value_word(joint.E[a][b]) for a in range(3) for b in range(3)]
        words += [value_word(value) for value in joint.r]
        words += [value_word(joint.m)]
        words += [value_word(value) for value in joint.h]
        words += [value_word(value) for value in joint.J]
        for k in range(0, len(words), 2):
            beats.append(words[k] | (words[k + 1] << 32))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def decode(count, tag, payload):
    joints = []
    for i in range(count):
        words = []
        for data in payload[BEATS_PER_JOINT * i:BEATS_PER_JOINT * (i + 1)]:
            words += [data & WORD_MASK, (data >> 32) & WORD_MASK]
        values = [value_of(word) for word in words]
        E = [values[2:5], values[5:8], values[8:11]]
        joints.append(Joint(parent=words[0] & 31, E=E, r=values[11:14], m=values[14],
                            h=values[15:18], J=values[18:24], tau=values[1]))
    return Model(joints, tag)


@dataclasses.dataclass
class Frame:
    count: int
    tag: int
    errors: int
    model: Model = None


def parse(beats):
    """Split a stream of (data, last) beats into frames by the loader's rules."""
    frames = []
    index = 0
    for data, last in beats:
        if index == 0:
            header = data & WORD_MASK
            count = header & 31
            tag = (header >> 16) & 0xFFFF
            errors = 0
            payload = []
            receiving = 1 <= count <= MAX_JOINTS
            if not receiving:
                errors |= STATUS_COUNT
        elif receiving:
            payload.append(data)
            if (index - 1) % BEATS_PER_JOINT == 0:
                joint = (index - 1) // BEATS_PER_JOINT + 1
                if (data & 31) >= joint:
                    errors |= STATUS_PARENT

        if receiving and index == BEATS_PER_JOINT * count and not last:
            errors |= STATUS_LENGTH
            receiving = False

        if last:
            if receiving and index < BEATS_PER_JOINT * count:
                errors |= STATUS_LENGTH
            model = None
            if not errors:
                model = decode(count, tag, payload)
            frames.append(Frame(count, tag, errors, model))
            index = 0
        else:
            index += 1
    return frames


def respond(frame):
    status = frame.count | frame.errors | (frame.tag << 16)
    if frame.errors:
        return [status]
    solution = solve(frame.model)
    status |= solution.flags.status()
    return [status] + [word_of(solution.x[i]) for i in range(1, frame.model.count + 1)]


def run(beats):
    """Result beats (data, last) for a whole model-in stream of (data, last) beats."""
    results = []
    for frame in parse(beats):
        words = respond(frame)
        results += [(word, index == len(words) - 1) for index, word in enumerate(words)]
    return results


# memory maps, word addresses as the specification gives them

TRANSFORM_WORDS = 256
INERTIA_WORDS = 256
COLUMN_WORDS = 512
INERTIA_TAU = 160

COLUMN_REGIONS = (
    ("composite", 0, 159),
    ("tau", 160, 175),
    ("scratch A", 176, 255),
    ("mass matrix", 256, 391),
    ("reciprocal", 392, 407),
    ("scratch B", 408, 511),
)

# u, w, T, then f, n, f', n' of one walk step
SCRATCH_A_WORDS = 3 + 3 + 9 + 3 + 3 + 3 + 3


def transform_address(i, word):
    return 12 * (i - 1) + word


def inertia_address(i, word):
    return 10 * (i - 1) + word


def inertia_tau_address(i):
    return INERTIA_TAU + i - 1


def composite_address(i, word):
    return 10 * (i - 1) + word


def vector_address(i):
    return 160 + i - 1


def mass_address(i, j):
    return 256 + i * (i - 1) // 2 + j - 1


def reciprocal_address(i):
    return 392 + i - 1


def column_image(model, solution):
    """Column-buffer words after the result frame has been sent."""
    image = {}
    for i in range(1, model.count + 1):
        for word in range(10):
            image[composite_address(i, word)] = word_of(solution.composite[i][word])
        image[vector_address(i)] = word_of(solution.x[i])
        image[reciprocal_address(i)] = reciprocal_word(*solution.reciprocal[i])
    for (i, j), value in solution.factor.items():
        image[mass_address(i, j)] = word_of(value)
    return image


def column_quantities(joints):
    quantities = []
    for i in range(1, joints + 1):
        quantities += [("composite", f"composite {i} word {word}", composite_address(i, word))
                       for word in range(10)]
        quantities.append(("tau", f"tau {i}", vector_address(i)))
        quantities += [("mass matrix", f"H {i} {j}", mass_address(i, j)) for j in range(1, i + 1)]
        quantities.append(("reciprocal", f"reciprocal {i}", reciprocal_address(i)))
    quantities += [("scratch A", f"scratch A {k}", COLUMN_REGIONS[2][1] + k)
                   for k in range(SCRATCH_A_WORDS)]
    return quantities


def check_memory_map(joints=MAX_JOINTS):
    """Problems with the buffer maps at the given joint count, and the words used."""
    problems = []

    # regions in order, inside the buffer, without gaps or overlap
    start = 0
    for name, first, last in COLUMN_REGIONS:
        if first != start or last < first:
            problems.append(f"column region {name} starts at {first}, expected {start}")
        start = last + 1
    if start != COLUMN_WORDS:
        problems.append(f"column regions end at {start}, buffer has {COLUMN_WORDS}")

    # every quantity in its own region and its own word
    bounds = {name: (first, last) for name, first, last in COLUMN_REGIONS}
    owner = {}
    for region, name, address in column_quantities(joints):
        first, last = bounds[region]
        if not first <= address <= last:
            problems.append(f"{name} at {address} is outside {region} ({first} to {last})")
        if address in owner:
            problems.append(f"{name} and {owner[address]} share word {address}")
        owner[address] = name

    transform = {}
    for i in range(1, joints + 1):
        for word in range(12):
            transform.setdefault(transform_address(i, word), []).append(i)
    if len(transform) != 12 * joints or max(transform) >= TRANSFORM_WORDS:
        problems.append("transform buffer overlaps or overflows")

    inertia = {}
    for i in range(1, joints + 1):
        for word in range(10):
            inertia.setdefault(inertia_address(i, word), []).append(i)
        inertia.setdefault(inertia_tau_address(i), []).append(i)
    if len(inertia) != 11 * joints or max(inertia) >= INERTIA_WORDS:
        problems.append("inertia buffer overlaps or overflows")

    used = {"transform": len(transform), "inertia": len(inertia), "column": len(owner)}
    return problems, used

"""Benchmark and random robots, and their models in the block's fixed-point formats."""

import dataclasses
import math

import mfu_model


def rotation_x(angle):
    c = math.cos(angle)
    s = math.sin(angle)
    return [[1.0, 0.0, 0.0], [0.0, c, -s], [0.0, s, c]]


def rotation_z(angle):
    c = math.cos(angle)
    s = math.sin(angle)
    return [[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]]


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def transpose(a):
    return [[a[j][i] for j in range(3)] for i in range(3)]


def dot(u, v):
    return sum(p * q for p, q in zip(u, v))


def scale(vector, factor):
    return [value * factor for value in vector]


def add(u, v):
    return [p + q for p, q in zip(u, v)]


@dataclasses.dataclass
class Link:
    """A revolute joint and the body that it moves, both in the joint's frame."""
    parent: int
    fixed: list
    offset: list
    mass: float
    centre: list
    inertia: list
    extent: list


@dataclasses.dataclass
class Robot:
    name: str
    links: list

    @property
    def parents(self):
        return [link.parent for link in self.links]


def rod(mass, extent, radius, centre_offset=(0.0, 0.0, 0.0)):
    """Centre and inertia about the centre of a solid rod from the origin to extent."""
    length = math.sqrt(dot(extent, extent))
    direction = scale(extent, 1.0 / length)
    axial = mass * radius * radius / 2.0
    transverse = mass * (3.0 * radius * radius + length * length) / 12.0
    inertia = [[axial * direction[i] * direction[j]
                + transverse * ((1.0 if i == j else 0.0) - direction[i] * direction[j])
                for j in range(3)]
               for i in range(3)]
    centre = add(scale(extent, 0.5), list(centre_offset))
    return centre, inertia


def link(parent, twist, offset, mass, extent, radius, centre_offset=(0.0, 0.0, 0.0), heading=0.0):
    centre, inertia = rod(mass, extent, radius, centre_offset)
    fixed = multiply(rotation_z(heading), rotation_x(twist))
    return Link(parent, fixed, list(offset), mass, centre, inertia, list(extent))


def chain(first, parent, offset, twists, lengths, masses, radii):
    links = []
    for k, (twist, length, mass, radius) in enumerate(zip(twists, lengths, masses, radii)):
        links.append(link(parent, twist, offset, mass, [length, 0.0, 0.0], radius, (0.0, 0.01, 0.0)))
        parent = first + k
        offset = [length, 0.0, 0.0]
    return links


QUARTER = math.pi / 2


def serial_arm():
    twists = [0.0] + [QUARTER * (-1) ** k for k in range(1, 12)]
    lengths = [0.4, 0.4, 0.35, 0.35, 0.3, 0.25, 0.2, 0.2, 0.15, 0.12, 0.1, 0.1]
    masses = [4.0, 3.5, 3.0, 2.5, 2.0, 1.6, 1.2, 0.9, 0.7, 0.5, 0.4, 0.3]
    radii = [0.05, 0.05, 0.045, 0.045, 0.04, 0.04, 0.035, 0.03, 0.03, 0.025, 0.02, 0.02]
    return Robot("serial chain, 12 joints",
                 chain(1, 0, [0.0, 0.0, 0.2], twists, lengths, masses, radii))


def torso():
    return [
        link(0, 0.0, [0.0, 0.0, 0.3], 4.0, [0.0, 0.0, 0.25], 0.1, (0.03, 0.0, 0.0)),
        link(1, -QUARTER, [0.0, 0.0, 0.25], 4.0, [0.3, 0.0, 0.0], 0.1),
    ]


def arms(lengths, masses, radii):
    twists = [QUARTER] + [QUARTER * (-1) ** k for k in range(1, len(lengths))]
    links = torso()
    for side in (1.0, -1.0):
        first = len(links) + 1
        shoulder = [0.3, 0.2 * side, 0.0]
        links += chain(first, 2, shoulder, twists, lengths, masses, radii)
    return links


def branched_tree():
    return Robot("branched tree, 12 joints",
                 arms([0.3, 0.25, 0.2, 0.15, 0.1], [2.5, 2.0, 1.2, 0.6, 0.3],
                      [0.045, 0.04, 0.035, 0.03, 0.02]))


def two_arm_tree():
    return Robot("branched tree, 16 joints",
                 arms([0.3, 0.3, 0.25, 0.2, 0.15, 0.1, 0.1], [2.5, 2.0, 1.6, 1.0, 0.6, 0.4, 0.3],
                      [0.045, 0.04, 0.04, 0.035, 0.03, 0.025, 0.02]))


def single_link():
    return Robot("single joint", [link(0, 0.0, [0.0, 0.0, 0.1], 2.0, [0.3, 0.0, 0.0], 0.04)])


BENCHMARKS = (serial_arm, branched_tree, single_link, two_arm_tree)


def random_robot(rng, count, branched):
    """Arm-like links on a chain or on a random tree with at least one branch point."""
    while True:
        parents = [0]
        for i in range(2, count + 1):
            if branched and rng.random() < 0.4:
                parents.append(rng.randrange(0, i))
            else:
                parents.append(i - 1)
        children = [parents.count(i) for i in range(count + 1)]
        if not branched or count < 3 or max(children) > 1:
            break

    links = []
    for i in range(1, count + 1):
        parent = parents[i - 1]
        if parent == 0:
            offset = [rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2), rng.uniform(0.0, 0.3)]
        else:
            offset = add(links[parent - 1].extent, [0.0, rng.uniform(-0.05, 0.05), 0.0])
        twist = rng.choice([0.0, QUARTER, -QUARTER, rng.uniform(-math.pi, math.pi)])
        heading = rng.choice([0.0, rng.uniform(-math.pi, math.pi)])
        length = rng.uniform(0.1, 0.4)
        extent = [length, 0.0, rng.uniform(-0.05, 0.1)]
        links.append(link(parent, twist, offset, rng.uniform(0.3, 4.0), extent,
                          rng.uniform(0.02, 0.05), (0.0, rng.uniform(-0.02, 0.02), 0.0), heading))
    kind = "tree" if branched else "chain"
    return Robot(f"random {kind}, {count} joints", links)


def quantize(value, fraction):
    integer = math.floor(value * (1 << fraction) + 0.5)
    if not mfu_model.VALUE_MIN <= integer <= mfu_model.VALUE_MAX:
        raise ValueError(f"{value} does not fit 24 bits with {fraction} fraction bits")
    return integer


def joint_values(link, angle):
    """E, r, m, h and J (xx yy zz xy xz yz) of one joint in real units."""
    E = multiply(transpose(rotation_z(angle)), transpose(link.fixed))
    c = link.centre
    m = link.mass
    square = dot(c, c)
    J = [[link.inertia[a][b] + m * ((square if a == b else 0.0) - c[a] * c[b]) for b in range(3)]
         for a in range(3)]
    h = scale(c, m)
    return E, list(link.offset), m, h, [J[0][0], J[1][1], J[2][2], J[0][1], J[0][2], J[1][2]]


def fixed_point(robot, angles, tag=0):
    """The robot's model at the given angles, with tau zero."""
    joints = []
    for link, angle in zip(robot.links, angles):
        E, r, m, h, J = joint_values(link, angle)
        joints.append(mfu_model.Joint(
            parent=link.parent,
            E=[[quantize(value, 22) for value in row] for row in E],
            r=[quantize(value, 22) for value in r],
            m=quantize(m, 14),
            h=[quantize(value, 14) for value in h],
            J=[quantize(value, 14) for value in J],
            tau=0))
    return mfu_model.Model(joints, tag)


ACCELERATION_SCALE = 8


def set_torques(model, accelerations):
    """Sets tau to H qdd, with H from the block's own mass matrix and qdd in units of 2^-8."""
    mass = mfu_model.solve(model).mass
    for i in range(1, model.count + 1):
        total = 0
        for j in range(1, model.count + 1):
            if (i, j) in mass:
                total += mass[i, j] * accelerations[j - 1]
            elif (j, i) in mass:
                total += mass[j, i] * accelerations[j - 1]
        tau = (total + (1 << (ACCELERATION_SCALE - 1))) >> ACCELERATION_SCALE
        model.joints[i - 1].tau = max(mfu_model.VALUE_MIN, min(mfu_model.VALUE_MAX, tau))
    return model


def random_model(rng, robot, tag=0, acceleration=20.0):
    angles = [rng.uniform(-math.pi, math.pi) for _ in robot.links]
    model = fixed_point(robot, angles, tag)
    limit = int(acceleration * (1 << ACCELERATION_SCALE))
    accelerations = [rng.randint(-limit, limit) for _ in robot.links]
    return set_torques(model, accelerations)

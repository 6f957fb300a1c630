"""Double-precision reference by 6x6 spatial algebra, and the accuracy of the fixed-point model."""

import argparse
import math
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import mfu_model
import robots

PIVOT_MIN = 2.0 ** -10
PIVOT_MAX = 32.0


def skew(v):
    return np.array([[0.0, -v[2], v[1]], [v[2], 0.0, -v[0]], [-v[1], v[0], 0.0]])


def symmetric(J):
    xx, yy, zz, xy, xz, yz = J
    return np.array([[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]])


def spatial_transform(E, r):
    E = np.asarray(E, dtype=float)
    X = np.zeros((6, 6))
    X[:3, :3] = E
    X[3:, 3:] = E
    X[3:, :3] = -E @ skew(r)
    return X


def spatial_inertia(m, h, J):
    I = np.zeros((6, 6))
    I[:3, :3] = symmetric(J)
    I[:3, 3:] = skew(h)
    I[3:, :3] = skew(h).T
    I[3:, 3:] = m * np.eye(3)
    return I


MOTION_SUBSPACE = np.array([0.0, 0.0, 1.0, 0.0, 0.0, 0.0])


def mass_matrix(parents, values):
    """CRBA with 6x6 matrices. values holds (E, r, m, h, J) per joint, joint i at i - 1."""
    n = len(parents)
    X = [spatial_transform(E, r) for E, r, _, _, _ in values]
    composite = [spatial_inertia(m, h, J) for _, _, m, h, J in values]
    for i in range(n, 0, -1):
        p = parents[i - 1]
        if p > 0:
            composite[p - 1] = composite[p - 1] + X[i - 1].T @ composite[i - 1] @ X[i - 1]

    H = np.zeros((n, n))
    for i in range(1, n + 1):
        force = composite[i - 1] @ MOTION_SUBSPACE
        H[i - 1, i - 1] = MOTION_SUBSPACE @ force
        j = i
        while parents[j - 1] > 0:
            force = X[j - 1].T @ force
            j = parents[j - 1]
            H[i - 1, j - 1] = MOTION_SUBSPACE @ force
            H[j - 1, i - 1] = H[i - 1, j - 1]
    return H


def ten_parameter_mass_matrix(parents, values):
    """The specification's formulas, in double precision and without rounding."""
    n = len(parents)
    composite = [(m, np.array(h, dtype=float), symmetric(J)) for _, _, m, h, J in values]
    for i in range(n, 0, -1):
        p = parents[i - 1]
        if p == 0:
            continue
        E = np.asarray(values[i - 1][0], dtype=float)
        r = np.asarray(values[i - 1][1], dtype=float)
        m, h, J = composite[i - 1]
        u = E.T @ h
        w = m * r
        T = J @ E
        moved_h = E.T @ h + m * r
        moved_J = E.T @ T + (2.0 * (r @ u) + (r @ w)) * np.eye(3)
        moved_J -= np.outer(u, r) + np.outer(r, u) + np.outer(w, r)
        parent_m, parent_h, parent_J = composite[p - 1]
        composite[p - 1] = (parent_m + m, parent_h + moved_h, parent_J + moved_J)

    H = np.zeros((n, n))
    for i in range(1, n + 1):
        _, h, J = composite[i - 1]
        torque = J[:, 2].copy()
        force = np.array([-h[1], h[0], 0.0])
        H[i - 1, i - 1] = J[2, 2]
        j = i
        while parents[j - 1] > 0:
            E = np.asarray(values[j - 1][0], dtype=float)
            r = np.asarray(values[j - 1][1], dtype=float)
            force = E.T @ force
            torque = E.T @ torque + np.cross(r, force)
            j = parents[j - 1]
            H[i - 1, j - 1] = torque[2]
            H[j - 1, i - 1] = torque[2]
    return H


def factorize(parents, H):
    """Unit lower L and D of the tree-sparse LTDL factorization, joint i at i - 1."""
    H = H.copy()
    n = len(parents)
    for k in range(n, 0, -1):
        i = parents[k - 1]
        while i > 0:
            a = H[k - 1, i - 1] / H[k - 1, k - 1]
            j = i
            while j > 0:
                H[i - 1, j - 1] -= a * H[k - 1, j - 1]
                j = parents[j - 1]
            H[k - 1, i - 1] = a
            i = parents[i - 1]
    return np.tril(H, -1) + np.eye(n), np.diag(H).copy()


def real_values(model):
    values = []
    for joint in model.joints:
        values.append((np.array(joint.E, dtype=float) / 2.0 ** 22,
                       np.array(joint.r, dtype=float) / 2.0 ** 22,
                       joint.m / 2.0 ** 14,
                       np.array(joint.h, dtype=float) / 2.0 ** 14,
                       np.array(joint.J, dtype=float) / 2.0 ** 14))
    return values


def torques(model):
    return np.array([joint.tau for joint in model.joints], dtype=float) / 2.0 ** 14


def accelerations(model):
    parents = [joint.parent for joint in model.joints]
    H = mass_matrix(parents, real_values(model))
    return np.linalg.solve(H, torques(model)), H


def measure(robot, configurations, seed, acceleration):
    rng = random.Random(seed)
    n = len(robot.links)
    errors = []
    input_errors = []
    rounded_errors = []
    largest = 0.0
    largest_factor = 0.0
    largest_scaled = 0.0
    pivot_low = math.inf
    pivot_high = 0.0
    positions = set()
    flagged = 0
    overrange = 0
    formula = 0.0
    limit = int(acceleration * (1 << robots.ACCELERATION_SCALE))
    for _ in range(configurations):
        angles = [rng.uniform(-math.pi, math.pi) for _ in robot.links]
        model = robots.fixed_point(robot, angles)
        target = np.array([rng.randint(-limit, limit) for _ in robot.links]) / 2.0 ** robots.ACCELERATION_SCALE
        H = mass_matrix(robot.parents, real_values(model))
        demand = H @ target
        if np.max(np.abs(demand)) >= 512.0:
            overrange += 1
            continue
        for joint, value in zip(model.joints, demand):
            joint.tau = robots.quantize(value, 14)
        tau = torques(model)
        reference = np.linalg.solve(H, tau)
        L, D = factorize(robot.parents, H)
        largest = max(largest, np.max(np.abs(reference)))
        largest_factor = max(largest_factor, np.max(np.abs(L - np.eye(n))))
        largest_scaled = max(largest_scaled, np.max(np.abs(L @ reference)))
        pivot_low = min(pivot_low, np.min(D))
        pivot_high = max(pivot_high, np.max(D))

        exact = [robots.joint_values(link, angle) for link, angle in zip(robot.links, angles)]
        exact_H = mass_matrix(robot.parents, exact)
        formula = max(formula, np.max(np.abs(ten_parameter_mass_matrix(robot.parents, exact) - exact_H))
                      / np.max(np.abs(exact_H)))

        solution = mfu_model.solve(model)
        if solution.flags.status():
            flagged += 1
            continue
        positions |= {position for _, position in solution.reciprocal.values()}
        fixed = np.array([solution.x[i] for i in range(1, n + 1)]) / 2.0 ** mfu_model.ACCELERATION_FRACTION
        errors.append(fixed - reference)
        input_errors.append(fixed - np.linalg.solve(exact_H, tau))

        # H alone rounded to its format and solved exactly
        rounded = np.floor(H * 2.0 ** 14 + 0.5) / 2.0 ** 14
        rounded_errors.append(np.linalg.solve(rounded, tau) - reference)

    def rms(values):
        return math.sqrt(np.mean(values ** 2)) if len(values) else math.nan

    errors = np.array(errors).reshape(-1, n)
    input_errors = np.array(input_errors).reshape(-1, n)
    rounded_errors = np.array(rounded_errors).reshape(-1, n)
    return {
        "robot": robot.name,
        "configurations": configurations,
        "flagged": flagged,
        "overrange": overrange,
        "largest": largest,
        "max": np.max(np.abs(errors)) if len(errors) else math.nan,
        "rms": rms(errors),
        "input max": np.max(np.abs(input_errors)) if len(errors) else math.nan,
        "input rms": rms(input_errors),
        "rounded max": np.max(np.abs(rounded_errors)) if len(errors) else math.nan,
        "joint max": np.max(np.abs(errors), axis=0) if len(errors) else [],
        "largest factor": largest_factor,
        "largest scaled": largest_scaled,
        "pivot low": pivot_low,
        "pivot high": pivot_high,
        "positions": (min(positions), max(positions)) if positions else (None, None),
        "formula": formula,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--configurations", type=int, default=300)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--acceleration", type=float, default=4.0)
    arguments = parser.parse_args()

    failures = []
    rows = []
    for index, build in enumerate(robots.BENCHMARKS):
        result = measure(build(), arguments.configurations, arguments.seed + index,
                         arguments.acceleration)
        rows.append(result)
        if not PIVOT_MIN <= result["pivot low"] or not result["pivot high"] < PIVOT_MAX:
            failures.append(f"{result['robot']}: pivots {result['pivot low']:.3g} to "
                            f"{result['pivot high']:.3g} kg m2 leave the specification's range")
        if result["flagged"]:
            failures.append(f"{result['robot']}: {result['flagged']} of "
                            f"{result['configurations']} models flagged")
        if result["formula"] > 1e-12:
            failures.append(f"{result['robot']}: ten-parameter H differs by {result['formula']:.3g}")

    print(f"accelerations up to {arguments.acceleration} rad/s2, {arguments.configurations} "
          f"configurations, seed {arguments.seed}")
    print("robot | tau beyond 512 N m | flagged | max abs qdd | max error | RMS error | exact inputs max, RMS | "
          "H rounded only, max | max abs L | max abs z | pivots (kg m2) | p | formula difference")
    for row in rows:
        print(f"{row['robot']} | {row['overrange']} | {row['flagged']} | {row['largest']:.1f} | {row['max']:.3g} | "
              f"{row['rms']:.3g} | {row['input max']:.3g}, {row['input rms']:.3g} | "
              f"{row['rounded max']:.3g} | {row['largest factor']:.1f} | {row['largest scaled']:.0f} | "
              f"{row['pivot low']:.3g} to {row['pivot high']:.3g} | "
              f"{row['positions'][0]} to {row['positions'][1]} | {row['formula']:.2g}")
    for row in rows:
        print(f"{row['robot']}: max error by joint " + " ".join(f"{value:.3g}" for value in row["joint max"]))
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

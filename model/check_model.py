"""Checks the model against hand-computed values, its memory map, and tests/cases against a fresh run."""

import glob
import os
import shutil
import sys
import tempfile

import make_vectors
import mfu_model
from mfu_model import ONE22, VALUE_MAX, VALUE_MIN, reciprocal, term


def expect(name, actual, wanted):
    if actual != wanted:
        return [f"{name}: model gives {actual}, expected {wanted}"]
    return []


def written(accumulator, shift):
    flags = mfu_model.Flags()
    value = mfu_model.write_back(accumulator, shift, flags)
    return value, flags.saturation


# worked by hand from the specification's definitions
KNOWN_VALUES = (
    ("term(ONE22, 5)", lambda: term(ONE22, 5), 5 << 14),
    ("term(3, 5)", lambda: term(3, 5), 0),
    ("term(8, 15)", lambda: term(8, 15), 1),
    ("term(-1, -1)", lambda: term(-1, -1), 0),
    ("term(1000, -3)", lambda: term(1000, -3), -12),
    ("term(2^23 - 1, 2^23 - 1)", lambda: term(VALUE_MAX, VALUE_MAX), (1 << 38) - (1 << 16)),
    ("term(-2^23, -2^23)", lambda: term(VALUE_MIN, VALUE_MIN), 1 << 38),
    ("write-back of 2^40 - 1, shift 1", lambda: written((1 << 40) - 1, 1), (0, False)),
    ("write-back of 3, shift 1", lambda: written(3, 1), (2, False)),
    ("write-back of -3, shift 1", lambda: written(-3, 1), (-1, False)),
    ("write-back of 5, shift 2", lambda: written(5, 2), (1, False)),
    ("write-back of 2^23, shift 0", lambda: written(1 << 23, 0), (VALUE_MAX, True)),
    ("write-back of -2^37 - 1, shift 14", lambda: written(-(1 << 37) - 1, 14), (VALUE_MIN, False)),
    ("write-back of -2^37 - 2^13 - 1, shift 14", lambda: written(-(1 << 37) - (1 << 13) - 1, 14),
     (VALUE_MIN, True)),
    ("write-back of 0, shift 17", lambda: written(0, 17), (VALUE_MAX, True)),
    ("write-back of -5, shift -1", lambda: written(-5, -1), (VALUE_MIN, True)),
    ("reciprocal of 1.0", lambda: reciprocal(1 << 14), (1 << 22, 14)),
    ("reciprocal of 3", lambda: reciprocal(3), (2796202, 1)),
    ("reciprocal of 0", lambda: reciprocal(0), (0, 4)),
    ("reciprocal of -5", lambda: reciprocal(-5), (0, 4)),
)


def check_known_values():
    problems = []
    for name, compute, wanted in KNOWN_VALUES:
        problems += expect(name, compute(), wanted)

    # round to nearest without the dropped columns gives 0 here, and must be rejected
    if not expect("term(8, 15)", term(8, 15), 0):
        problems.append("a wrong value of term(8, 15) was accepted")
    return problems


def compare_cases(generated, committed):
    problems = []
    names = {os.path.basename(path) for path in glob.glob(os.path.join(generated, "*.hex"))}
    names |= {os.path.basename(path) for path in glob.glob(os.path.join(committed, "*.hex"))}
    for name in sorted(names):
        fresh = os.path.join(generated, name)
        kept = os.path.join(committed, name)
        if not os.path.exists(fresh):
            problems.append(f"{name}: not made by model/make_vectors.py")
            continue
        if not os.path.exists(kept):
            problems.append(f"{name}: missing from {committed}")
            continue
        with open(fresh) as handle:
            fresh_lines = handle.read().splitlines()
        with open(kept) as handle:
            kept_lines = handle.read().splitlines()
        if fresh_lines != kept_lines:
            line = next((k for k, (a, b) in enumerate(zip(fresh_lines, kept_lines)) if a != b),
                        min(len(fresh_lines), len(kept_lines)))
            problems.append(f"{name}: differs from a fresh run at line {line + 1}")
    return problems


def replay_cases(directory):
    problems = []
    models = sorted(glob.glob(os.path.join(directory, "*.model.hex")))
    if not models:
        problems.append(f"no cases in {directory}")
    for path in models:
        beats = make_vectors.read_hex(path, make_vectors.MODEL_LAST, make_vectors.MODEL_END)
        results = make_vectors.read_hex(path.replace(".model.hex", ".result.hex"),
                                        make_vectors.RESULT_LAST, make_vectors.RESULT_END)
        if mfu_model.run(beats) != results:
            problems.append(f"{os.path.basename(path)}: results differ from the model")
    return problems


def main():
    failures = []

    failures += check_known_values()

    problems, used = mfu_model.check_memory_map(mfu_model.MAX_JOINTS)
    failures += problems
    print(f"memory map at 16 joints: words used {used}")
    if not mfu_model.check_memory_map(mfu_model.MAX_JOINTS + 1)[0]:
        failures.append("the memory-map check accepts 17 joints")

    with tempfile.TemporaryDirectory() as directory:
        fresh = os.path.join(directory, "fresh")
        altered = os.path.join(directory, "altered")
        os.makedirs(fresh)
        make_vectors.generate(fresh)
        failures += compare_cases(fresh, make_vectors.CASES_DIRECTORY)

        # one changed result beat must be seen by both comparisons
        shutil.copytree(fresh, altered)
        path = os.path.join(altered, "workload.result.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines[2] = f"{int(lines[2], 16) ^ 1:09x}"
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        if not compare_cases(fresh, altered) or not replay_cases(altered):
            failures.append("a changed result beat was not detected")

    failures += replay_cases(make_vectors.CASES_DIRECTORY)

    for failure in failures:
        print("FAIL", failure)
    print("model check", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run-time Liberty copies and the hand-off views' final form.

derate: a copy of a kit library with every cell_rise and cell_fall table scaled by one
factor, so that a timing session can carry the SDC's OCV derate as its min or max
library (write_timing_model sets derates aside while it builds a view).

views: the late view as its session wrote it, and the early view from the early
session's delay arcs with the late session's check and clock-tree arcs; both get the
clock pins' max_transition from the slews file.
"""
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)|(min|max)_clock_tree_path")


def derate(source, target, factor, suffix):
    scaled = 0
    in_table = False
    in_values = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if re.match(r"^\s*library\s*\(", line):
                line = re.sub(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', rf'library ("\1_{suffix}")', line)
            elif DELAY_TABLE.match(line):
                in_table = True
            elif in_table and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                parts = line.split('"')
                for index in range(1, len(parts), 2):
                    parts[index] = NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.10f}", parts[index])
                line = '"'.join(parts)
                if line.rstrip().endswith(");"):
                    in_values = False
                    in_table = False
                    scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f"view_liberty: no delay table in {source}")
    print(f"view_liberty: {scaled} delay tables of {source} scaled by {factor}")


def timing_groups(text):
    """(pin, related pin, timing type, start, end) of each timing() group, in order."""
    groups = []
    pin = None
    for match in re.finditer(r'pin\("([^"]+)"\)|timing\(\)\s*\{', text):
        if match.group(1):
            pin = match.group(1)
            continue
        start = match.start()
        depth = 0
        index = match.end() - 1
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[start:index + 1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        groups.append((pin, related.group(1) if related else None, kind.group(1) if kind else "combinational",
                       start, index + 1))
    return groups


def clock_transitions(slews):
    """largest slew per clock port in the slews file, from its set_input_transition lines"""
    found = {}
    for line in Path(slews).read_text().splitlines():
        match = re.match(r"set_input_transition .*? ([0-9.eE+-]+) \[get_ports \{(\S+)\}\]\s*;?\s*# clock", line)
        if match:
            found[match.group(2)] = max(found.get(match.group(2), 0.0), float(match.group(1)))
    if not found:
        sys.exit(f"view_liberty: no clock port in {slews}")
    return found


def limit_clock_pins(text, transitions):
    for clock, value in transitions.items():
        pattern = re.compile(rf'(pin\("{re.escape(clock)}"\)\s*\{{\s*direction\s*:\s*input;)')
        text, count = pattern.subn(rf"\1\n      max_transition : {value:.4f};", text)
        if count != 1:
            sys.exit(f"view_liberty: clock pin {clock} found {count} times")
    return text


def views(late_session, early_session, slews, late, early):
    late_text = Path(late_session).read_text()
    early_text = Path(early_session).read_text()
    late_groups = timing_groups(late_text)
    early_groups = timing_groups(early_text)
    if [group[:3] for group in late_groups] != [group[:3] for group in early_groups]:
        sys.exit("view_liberty: the two sessions wrote different arcs")
    pieces = []
    position = 0
    taken = 0
    for late_group, early_group in zip(late_groups, early_groups):
        pieces.append(early_text[position:early_group[3]])
        if CHECK_TYPES.fullmatch(early_group[2]):
            pieces.append(late_text[late_group[3]:late_group[4]])
            taken += 1
        else:
            pieces.append(early_text[early_group[3]:early_group[4]])
        position = early_group[4]
    pieces.append(early_text[position:])
    transitions = clock_transitions(slews)
    Path(late).write_text(limit_clock_pins(late_text, transitions))
    Path(early).write_text(limit_clock_pins("".join(pieces), transitions))
    print(f"view_liberty: {len(late_groups)} arcs, {taken} check and clock-tree arcs of the early view from the late session; "
          + ", ".join(f"{clock} max_transition {value:.4f} ns" for clock, value in sorted(transitions.items())))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scale = commands.add_parser("derate")
    scale.add_argument("source")
    scale.add_argument("target")
    scale.add_argument("factor", type=float)
    scale.add_argument("suffix")
    final = commands.add_parser("views")
    final.add_argument("--late-session", required=True)
    final.add_argument("--early-session", required=True)
    final.add_argument("--slews", required=True)
    final.add_argument("--late", required=True)
    final.add_argument("--early", required=True)
    args = parser.parse_args()
    if args.command == "derate":
        derate(args.source, args.target, args.factor, args.suffix)
    else:
        views(args.late_session, args.early_session, args.slews, args.late, args.early)


if __name__ == "__main__":
    main()

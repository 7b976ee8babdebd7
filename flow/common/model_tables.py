# ============================================================================
# model_tables.py : late and early Liberty models of a block
# ============================================================================
"""Rewrite write_timing_model's Liberty with the measured checks and arrivals.

The late model keeps the model's clocked output arcs, shifted to the latest
arrival at each output, and the early model shifts them to the earliest.
Both take every input check as a table over the input slew. Inputs get a
slew limit where one is given.
"""

import argparse
import re
import sys


def read_measurements(path):
    slews = None
    load = None
    checks = {}
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slews":
                slews = [float(value) for value in fields[1:]]
            elif fields[0] == "load":
                load = float(fields[1])
            elif fields[0] == "check":
                port, clock, kind, edge = fields[1:5]
                checks[(port, clock, kind, edge)] = [float(value) for value in fields[5:]]
            elif fields[0] == "arrival":
                port, edge, early, late = fields[1:5]
                arrivals[(port, edge)] = (float(early), float(late))
            else:
                sys.exit(f"model_tables: {path}:{number}: unknown line {fields[0]!r}")
    if slews is None or load is None:
        sys.exit(f"model_tables: {path} has no slews or load line")
    for key, values in checks.items():
        if len(values) != len(slews):
            sys.exit(f"model_tables: {key} has {len(values)} values for {len(slews)} slews")
    return slews, load, checks, arrivals


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if x <= index[position + 1] or position == len(index) - 2:
            x0, x1 = index[position], index[position + 1]
            y0, y1 = values[position], values[position + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def rewrite(lines, slews, load, checks, arrivals, side, library, max_transition):
    kind_of = {"setup_rising": "setup", "hold_rising": "hold"}
    edge_of = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
    template = "check_slew"
    index_text = ", ".join(f"{slew:g}" for slew in slews)

    out = []
    used_checks = set()
    used_arrivals = set()
    shifts = []
    limited = 0
    pin = None
    direction = None
    related = None
    timing_type = None
    group = None
    group_index = None
    position = 0
    while position < len(lines):
        line = lines[position]
        position += 1

        match = re.match(r"^(\s*)library \((\S+)\) \{$", line)
        if match:
            out.append(f"{match.group(1)}library ({library}) {{")
            continue

        match = re.match(r"^(\s*)lu_table_template\(template_1\) \{$", line)
        if match:
            indent = match.group(1)
            out.append(f"{indent}lu_table_template({template}) {{")
            out.append(f"{indent}  variable_1 : constrained_pin_transition;")
            out.append(f'{indent}  index_1("{index_text}");')
            out.append(f"{indent}}}")
            out.append(line)
            continue

        match = re.match(r'^\s*(pin|bus)\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            direction = None
            out.append(line)
            continue

        match = re.match(r"^(\s*)direction : (\w+);$", line)
        if match and pin is not None:
            direction = match.group(2)
            out.append(line)
            if direction == "input" and max_transition is not None and pin not in ("VDD", "VSS"):
                out.append(f"{match.group(1)}max_transition : {max_transition:g};")
                limited += 1
            continue

        match = re.match(r'^\s*related_pin : "([^"]+)";$', line)
        if match:
            related = match.group(1)
            out.append(line)
            continue

        match = re.match(r"^\s*timing_type : (\w+);$", line)
        if match:
            timing_type = match.group(1)
            out.append(line)
            continue

        # Input checks, scalar in the model
        match = re.match(r"^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{$", line)
        if match and pin is not None and timing_type in kind_of:
            indent = match.group(1)
            key = (pin, related, kind_of[timing_type], edge_of[match.group(2)])
            if key not in checks:
                sys.exit(f"model_tables: no measured check for {key}")
            used_checks.add(key)
            while not re.match(r"^\s*\}$", lines[position]):
                position += 1
            position += 1
            values = ", ".join(f"{value:.5f}" for value in checks[key])
            out.append(f"{indent}{match.group(2)}({template}) {{")
            out.append(f'{indent}  index_1("{index_text}");')
            out.append(f'{indent}  values("{values}");')
            out.append(f"{indent}}}")
            continue

        # Clocked output arcs
        match = re.match(r"^(\s*)(cell_rise|cell_fall)\((\w+)\) \{$", line)
        if match and pin is not None and timing_type == "rising_edge":
            edge = edge_of[match.group(2)]
            key = (pin, edge)
            if key not in arrivals:
                sys.exit(f"model_tables: no measured arrival for {key}")
            used_arrivals.add(key)
            index_line = lines[position]
            values_line = lines[position + 1]
            index_match = re.match(r'^(\s*)index_1\("([^"]*)"\);$', index_line)
            values_match = re.match(r'^(\s*)values\("([^"]*)"\);$', values_line)
            if not index_match or not values_match:
                sys.exit(f"model_tables: unexpected table of {pin} {match.group(2)}")
            index = numbers(index_match.group(2))
            values = numbers(values_match.group(2))
            early, late = arrivals[key]
            target = late if side == "late" else early
            shift = target - interpolate(index, values, load)
            shifts.append((pin, edge, shift))
            out.append(line)
            out.append(index_line)
            shifted = ",".join(f"{value + shift:.5f}" for value in values)
            out.append(f'{values_match.group(1)}values("{shifted}");')
            position += 2
            continue

        out.append(line)

    missing = set(checks) - used_checks
    if missing:
        sys.exit(f"model_tables: {len(missing)} measured checks have no arc in the model, e.g. {sorted(missing)[0]}")
    return out, limited, shifts, len(used_checks), len(used_arrivals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--measured", required=True, help="checks and arrivals from view_checks.tcl")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--library", required=True, help="library name of the late model")
    parser.add_argument("--max-transition", type=float)
    parser.add_argument("--inputs", type=int, help="input pins that must take the slew limit")
    args = parser.parse_args()

    slews, load, checks, arrivals = read_measurements(args.measured)
    with open(args.model) as file:
        lines = file.read().split("\n")

    for side, path, library in (("late", args.late, args.library), ("early", args.early, args.library + "_early")):
        out, limited, shifts, check_count, arrival_count = rewrite(
            lines, slews, load, checks, arrivals, side, library, args.max_transition)
        if args.inputs is not None and limited != args.inputs:
            sys.exit(f"model_tables: {limited} input pins took a slew limit, the block has {args.inputs}")
        with open(path, "w") as file:
            file.write("\n".join(out))
        low = min(shifts, key=lambda item: item[2])
        high = max(shifts, key=lambda item: item[2])
        print(f"model_tables: {side} {path}: {check_count} checks over {len(slews)} slews, "
              f"{arrival_count} output arcs shifted {low[2]:.1f} ({low[0]} {low[1]}) to {high[2]:.1f} ps "
              f"({high[0]} {high[1]}), {limited} inputs limited")


if __name__ == "__main__":
    main()

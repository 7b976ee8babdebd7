#!/usr/bin/env python3
# ============================================================================
# budgets.py : the slice port budgets as a budgeting SDC
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# Port groups in the order of the slice's port edge
GROUPS = [
    ("ld_", "Map and query writes"),
    ("req_", "Distance requests"),
    ("ret_", "Distance returns"),
    ("rst_n", "Registered core reset"),
    ("scan_", "Scan"),
]


def fail(message):
    sys.exit(f"budgets: {message}")


def load_config(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    for extra in [included] if isinstance(included, str) else included:
        inner = load_config(extra)
        for key, value in inner.items():
            if key == "timing":
                for name, entries in value.items():
                    config.setdefault("timing", {}).setdefault(name, [])
                    if isinstance(entries, list):
                        config["timing"][name] = entries + config["timing"][name]
                    else:
                        config["timing"].setdefault(name, entries)
            else:
                config.setdefault(key, value)
    return config


def names(entry):
    value = entry.get("name", ["*"])
    return [value] if isinstance(value, str) else value


def matching(entries, port, mode, key):
    return [entry[key] for entry in entries
            if key in entry and ("modes" not in entry or mode in entry["modes"])
            and any(fnmatch.fnmatchcase(port, pattern) for pattern in names(entry))]


def binding(entries, port, mode, key):
    # For each key, the first entry that matches the port and mode binds
    found = matching(entries, port, mode, key)
    return found[0] if found else None


def window(entries, port, mode, key):
    # A named entry after "*" can only tighten a budget window, so the
    # window is the widest of the entries that match
    found = matching(entries, port, mode, key)
    if not found:
        return None
    return [min(low for low, high in found), max(high for low, high in found)]


def lef_pins(path):
    text = Path(path).read_text()
    pins, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        pins[name] = direction.group(1).lower() if direction else "input"
    if not pins:
        fail(f"no pins in {path}")
    return pins, supplies


def read_use(path):
    rows = []
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if len(lines) < 2:
        fail(f"{path} holds no budget use")
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    return rows


def group_of(port):
    for prefix, title in GROUPS:
        if port.startswith(prefix):
            return prefix
    return port


def port_list(ports):
    # Ports in braces, several to a line
    lines, line = [], []
    for port in ports:
        line.append(port)
        if sum(len(name) + 1 for name in line) > 90:
            lines.append(" ".join(line))
            line = []
    if line:
        lines.append(" ".join(line))
    return "[get_ports {" + " \\\n    ".join(lines) + "}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the slice")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--use", required=True, help="budget use measured at the top")
    parser.add_argument("--slice-sdc", required=True, help="the slice's resolved SDC of the mode")
    parser.add_argument("--lef", required=True, help="the slice abstract")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    config = load_config(options.config)
    ports, supplies = lef_pins(options.lef)
    timing = config.get("timing", {})
    port_entries = timing.get("port", [])
    clock_entries = timing.get("clock", [])
    if not port_entries or not clock_entries:
        fail(f"{options.config} gives no [[timing.port]] or [[timing.clock]]")
    period = binding(clock_entries, "clk", options.mode, "period_ns")
    uncertainty = binding(clock_entries, "clk", options.mode, "uncertainty_ns")
    if period is None or uncertainty is None:
        fail(f"no clock period or uncertainty for clk in {options.mode}")

    sdc = Path(options.slice_sdc).read_text()
    reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc)
    if not reference:
        fail(f"{options.slice_sdc} names no reference register")
    cases = [line for line in sdc.splitlines() if line.startswith("set_case_analysis ")]
    clock_ports = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", sdc, re.M)

    # Budgets of every port from the configuration
    budgets = {}
    for port, direction in sorted(ports.items()):
        if port in clock_ports:
            continue
        limits = window(port_entries, port, options.mode, "input_ns" if direction == "input" else "output_ns")
        if limits is None:
            fail(f"no {direction} budget for {port} in {options.mode}")
        budgets[port] = (direction, round(limits[0] * 1000, 1), round(limits[1] * 1000, 1))
    driver = binding(port_entries, "*", options.mode, "driver")
    load = binding(port_entries, "*", options.mode, "load_ff")

    # Use of each group's budget at the top, over all four slices
    use = collections.defaultdict(lambda: {"max": None, "max_at": "", "min": None, "min_at": "", "untimed": 0, "pins": 0})
    for row in read_use(options.use):
        if row["pin"] in supplies:
            continue
        if row["pin"] not in budgets:
            fail(f"{options.use}: {row['pin']} is no budgeted slice port")
        direction = row["direction"]
        entry = use[(group_of(row["pin"]), direction)]
        entry["pins"] += 1
        where = f"{row['slice']}/{row['pin']}"
        if row["max"] == "-" and row["min"] == "-":
            entry["untimed"] += 1
        if row["max"] != "-" and (entry["max"] is None or float(row["max"]) > entry["max"]):
            entry["max"], entry["max_at"] = float(row["max"]), where
        if row["min"] != "-":
            value = float(row["min"])
            if entry["min"] is None or (value < entry["min"] if direction == "input" else value > entry["min"]):
                entry["min"], entry["min_at"] = value, where

    # ------------------------------------------------------------------------
    # SDC
    # ------------------------------------------------------------------------
    name = Path(options.out).name
    reference_pin = reference.group(1)
    clock = "[get_clocks {clk}]"
    lines = [
        f"# {'=' * 76}",
        f"# {name} : fm_slice port budgets, {options.mode} mode",
        f"# {'=' * 76}",
        f"# Generated by flow/handoff/budgets.py from {options.config} and the top's",
        "# timing on its final database. Times in ps and loads in fF. Each budget",
        "# counts from the mean clock arrival at the slice's registers, which the",
        f"# clock pin of {reference_pin}",
        "# stands for at SS, TT and FF.",
        "",
        f"create_clock -name clk -period {period * 1000:.1f} [get_ports {{clk}}]",
        f"set_clock_uncertainty -setup {uncertainty[1] * 1000:.1f} {clock}",
        f"set_clock_uncertainty -hold {uncertainty[0] * 1000:.1f} {clock}",
        f"set_propagated_clock {clock}",
        *cases,
    ]
    inputs = sorted(port for port, value in budgets.items() if value[0] == "input")
    outputs = sorted(port for port, value in budgets.items() if value[0] == "output")
    if driver:
        lines.append(f"set_driving_cell -lib_cell {driver} -pin {{Y}} {port_list(inputs + clock_ports)}")
    if load is not None:
        lines.append(f"set_load -pin_load {load:.1f} {port_list(outputs)}")

    table = []
    for prefix, title in GROUPS:
        for direction in ("input", "output"):
            members = sorted(port for port, value in budgets.items() if group_of(port) == prefix and value[0] == direction)
            if not members:
                continue
            windows = {budgets[port][1:] for port in members}
            if len(windows) != 1:
                fail(f"{prefix} {direction}s have several budgets {windows}")
            low, high = windows.pop()
            entry = use[(prefix, direction)]
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append("")
            if entry["max"] is None:
                lines.append(f"# {title}, {direction}s: no timed path at the top in this mode")
            elif direction == "input":
                lines.append(f"# {title}, inputs: the top's latest arrival {entry['max']:.1f} ps ({entry['max_at']}),")
                lines.append(f"# earliest {entry['min']:.1f} ps ({entry['min_at']})")
            else:
                lines.append(f"# {title}, outputs: the top needs at most {entry['max']:.1f} ps before the next edge")
                lines.append(f"# ({entry['max_at']}) and holds at most {entry['min']:.1f} ps after it ({entry['min_at']})")
            for side, value in (("-max", high), ("-min", low)):
                lines.append(f"{command} -clock {clock} -reference_pin [get_pins {{{reference_pin}}}] {side} {value:.1f} \\\n    {port_list(members)}")
            within = entry["max"] is None or (entry["max"] <= high and (
                entry["min"] >= low if direction == "input" else entry["min"] <= -low))
            if not within:
                lines.append(f"# The top's use lies outside this budget.")
                print(f"budgets: {title.lower()}, {direction}s: the top's use {entry['max']:.1f} and "
                      f"{entry['min']:.1f} ps lies outside {low:.0f} to {high:.0f} ps")
            table.append((title, direction, len(members), low, high, entry, within))
    Path(options.out).write_text("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Table for the integration notes
    # ------------------------------------------------------------------------
    rows = [f"# Generated by flow/handoff/budgets.py: fm_slice port budgets and their use at the top, {options.mode} mode, ps",
            f"{'Group':26} {'Dir':6} {'Pins':>5} {'Budget':>13} {'Top, latest':>12} {'Top, hold':>10} {'Within':>6}  Worst pins"]
    for title, direction, count, low, high, entry, within in table:
        late = "-" if entry["max"] is None else f"{entry['max']:.1f}"
        early = "-" if entry["min"] is None else f"{entry['min']:.1f}"
        rows.append(f"{title:26} {direction:6} {count:5d} {low:6.0f} to {high:4.0f} {late:>12} {early:>10} "
                    f"{'yes' if within else 'no':>6}  "
                    f"{entry['max_at'] or '-'}; {entry['min_at'] or '-'}")
    Path(options.table).write_text("\n".join(rows) + "\n")
    print("\n".join(rows[1:]))
    print(f"budgets: {name} written, {len(budgets)} ports in {len(table)} groups")


if __name__ == "__main__":
    main()

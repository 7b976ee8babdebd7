#!/usr/bin/env python3
# ============================================================================
# compare_timing.py : judge a read-back timing session
# ============================================================================

import argparse
import re
import sys

TIMING = re.compile(r"^timing (\S+) (\S+) (setup|hold) wns (\S+) tns (\S+) failing (\d+)$")
CLASS = re.compile(r"^class (\S+) (\S+) (setup|hold) (\S+) (\S+)$")
CHECKS = re.compile(r"^checks (\S+) (.*)$")

failures = 0


def report(passed, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_timing(path):
    timing, classes = {}, {}
    checks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report(False, "input", f"{path}: {error.strerror}")
        return timing, classes
    for line in lines:
        match = TIMING.match(line)
        if match:
            mode, corner, check, wns, tns, failing = match.groups()
            timing[(mode, corner, check)] = (float(wns), float(tns), int(failing))
        match = CLASS.match(line)
        if match:
            mode, corner, check, name, slack = match.groups()
            classes[(mode, corner, check, name)] = None if slack == "none" else float(slack)
        match = CHECKS.match(line)
        if match:
            checks[match.group(1)] = match.group(2)
    if not timing:
        report(False, "input", f"{path} holds no timing lines")
    classes["checks"] = checks
    return timing, classes


# Worst slack of the endpoints inside a slice, across a boundary and at the
# top, from the summary of flow/flat/flat_timing.py
def read_flat(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report(False, "flat timing", f"{path}: {error.strerror}")
        return {}
    flat = {}
    header = None
    for line in lines:
        words = line.split()
        if words[:3] == ["mode", "corner", "setup"] and "inside" in words:
            header = line
            continue
        if header and len(words) == 8 and words[1] in ("SS", "FF"):
            # - is a session without results, none a class without endpoints
            keys = [(check, part) for check in ("setup", "hold") for part in ("inside", "crossing", "top")]
            for key, word in zip(keys, words[2:]):
                if word != "-":
                    flat[(words[0], words[1].lower(), *key)] = None if word == "none" else float(word)
        elif header and not words:
            if flat:
                break
    if not flat:
        report(False, "flat timing", f"{path} holds no table of slack by path class")
    return flat


# Where each class is timed apart from flat timing. The top with the slice
# models gives its own paths and those across a slice boundary; the paths
# inside a slice are not in that timing, and the slice's own read-back
# gives them.
SOURCE = {
    "top": "with the slice models",
    "crossing": "with the slice models",
    "inside": "in the slice's own timing",
}
ELSEWHERE = {
    "inside": "not in the top's timing with the slice models; compared in the slice's own read-back",
    "port": "the slice's port paths are timed against its budgets and have no counterpart in flat timing",
}


def compare_class(classes, flat, mode, corner, check, name, margin):
    label = f"{mode} {corner} {check} {name} against flat timing"
    if name not in SOURCE:
        print(f"note: {mode} {corner} {check} {name}: {ELSEWHERE[name]}", flush=True)
        return
    key = (mode, corner, check, name)
    if key not in classes:
        report(False, label, "no figure in the read-back")
        return
    if key not in flat:
        report(False, label, "no figure in flat timing")
        return
    model, reference = classes[key], flat[key]
    if model is None or reference is None:
        report(model is None and reference is None, label,
               f"{SOURCE[name]} {'none' if model is None else f'{model:.1f} ps'}, "
               f"flat {'none' if reference is None else f'{reference:.1f} ps'}")
        return
    report(abs(model - reference) <= margin, label,
           f"{SOURCE[name]} {model:.1f} ps, flat {reference:.1f} ps, difference {model - reference:+.1f} ps, "
           f"allowed {margin:.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="timing lines of the read-back session")
    parser.add_argument("--reference", required=True, help="timing lines of the session that wrote the SDC")
    parser.add_argument("--flat", help="summary of the flat timing across both levels")
    parser.add_argument("--setup-margin", type=float, default=20.0)
    parser.add_argument("--hold-margin", type=float, default=5.0)
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--checks-only", action="store_true", help="compare the constraint checks alone")
    options = parser.parse_args()

    result, classes = read_timing(options.result)
    reference, reference_classes = read_timing(options.reference)
    if not result or not reference:
        return finish()

    # The same constraint checks as the flow's SDC gave
    got, want = classes["checks"], reference_classes["checks"]
    for mode in sorted(want):
        report(got.get(mode) == want[mode], f"{mode} constraint checks against the flow's SDC",
               f"{got.get(mode, 'none')}" + ("" if got.get(mode) == want[mode] else f"; flow's SDC {want[mode]}"))
    if not want:
        report(False, "constraint checks", f"{options.reference} records none")
    if options.checks_only:
        return finish()

    # The written SDC times as the flow's SDC did
    for key in sorted(reference):
        if key not in result:
            report(False, f"{' '.join(key)}", "not timed in the read-back")
            continue
        got, want = result[key], reference[key]
        same = (abs(got[0] - want[0]) <= options.tolerance and abs(got[1] - want[1]) <= options.tolerance
                and got[2:] == want[2:])
        report(same, f"{' '.join(key)} against the flow's SDC",
               f"WNS {got[0]:.1f} ps, TNS {got[1]:.1f} ps, {got[2]} failing endpoints; "
               f"flow's SDC {want[0]:.1f}, {want[1]:.1f}, {want[2]}")

    # Each class of paths against the same class in flat timing, setup at
    # SS and hold at FF in every mode
    if options.flat:
        flat = read_flat(options.flat)
        given = sorted({key[3] for key in classes if key != "checks"})
        if not given:
            report(False, "classes", f"{options.result} holds no slack by path class")
        for mode in sorted({key[0] for key in result}):
            for corner, check, margin in (("ss", "setup", options.setup_margin), ("ff", "hold", options.hold_margin)):
                for name in given:
                    compare_class(classes, flat, mode, corner, check, name, margin)
                for name in sorted(set(ELSEWHERE) - set(given) - {"port"}):
                    print(f"note: {mode} {corner} {check} {name}: {ELSEWHERE[name]}", flush=True)
    return finish()


def finish():
    print("COMPARE PASS" if not failures else f"COMPARE FAIL ({failures})", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

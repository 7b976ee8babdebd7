#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing sessions of both levels, and summary
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
CHECKS = ("setup", "hold")
RESULT = re.compile(r"^flat: result (\S+) (\S+) (setup|hold) (.*)$")
VERDICT = re.compile(r"^flat: verdict (\S+) (\S+) (PASS|FAIL)$")


def pairs(values, what):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            sys.exit(f"flat_timing: {what} must be KEY=FILE, not {value}")
        found[key] = path
    return found


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of flamenco_fm over its fm_slice copies in sta.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--slice-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--slices", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--omit-spef", action="append", default=[], metavar="INSTANCE",
                        help="leave out the slice parasitics of one copy (negative test)")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="added setup uncertainty in ps (negative test)")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="added hold uncertainty in ps (negative test)")
    parser.add_argument("--keep-gate-case", action="store_true",
                        help="keep the case analysis on the clock gates' test enable (negative test)")
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--lib-dir", default="build/common/lib")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default="build/flat")
    return parser.parse_args()


def session_environment(options, mode, corner, sdc, out):
    top_spefs = pairs(options.top_spef, "--top-spef")
    slice_spefs = pairs(options.slice_spef, "--slice-spef")
    # A corner without a file is passed as a missing file, so that the
    # session reports it.
    top_spef = top_spefs.get(corner, f"no-top-spef-for-{corner}")
    slice_spef = slice_spefs.get(corner, f"no-slice-spef-for-{corner}")
    copies = []
    for instance in options.slices:
        if instance not in options.omit_spef:
            copies += [instance, slice_spef]
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP_NETLIST": options.top_netlist,
        "FLAT_SLICE_NETLIST": options.slice_netlist,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_SLICE_SPEFS": " ".join(copies),
        "FLAT_SDC": sdc,
        "FLAT_REPORT": str(out / f"{mode}_{corner}.rpt"),
        "FLAT_LIB_DIR": options.lib_dir,
        "FLAT_SLICES": " ".join(options.slices),
        "FLAT_MAX_UNANNOTATED": str(options.max_unannotated),
        "FLAT_SETUP_MARGIN": str(options.setup_margin),
        "FLAT_HOLD_MARGIN": str(options.hold_margin),
        "FLAT_KEEP_GATE_CASE": "1" if options.keep_gate_case else "0",
    })
    return environment


def judge(session):
    log = session["log"].read_text(errors="replace").splitlines()
    results = {}
    verdict = None
    failures = []
    for line in log:
        match = RESULT.match(line)
        if match:
            fields = match.group(4).split()
            results[match.group(3)] = dict(zip(fields[0::2], fields[1::2]))
        match = VERDICT.match(line)
        if match:
            verdict = match.group(3)
        if line.startswith("flat: FAIL "):
            failures.append(line[len("flat: FAIL "):])
        if line.startswith("Error"):
            failures.append(f"sta: {line}")
    if verdict is None:
        failures.append(f"sta stopped without a verdict (exit {session['status']}), log {session['log']}")
        failures += [f"  {line}" for line in log[-5:]]
    elif session["status"] != 0 and not failures:
        failures.append(f"sta exited with {session['status']}, log {session['log']}")
    if verdict == "PASS" and sorted(results) != sorted(CHECKS):
        failures.append(f"no timing results in log {session['log']}")
    session["results"] = results
    session["failures"] = failures
    session["passed"] = verdict == "PASS" and session["status"] == 0 and not failures


def run(options):
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("flat_timing: PLATFORM_DIR is not set")
    modes = pairs(options.sdc, "--sdc")
    if not modes:
        sys.exit("flat_timing: no --sdc given")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    waiting = []
    for mode, sdc in modes.items():
        for corner in options.corners:
            waiting.append({"mode": mode, "corner": corner, "sdc": sdc, "log": out / f"{mode}_{corner}.log"})
    sessions = list(waiting)

    # Sessions run in parallel up to --jobs, each on one thread. wait4 gives
    # each session's own peak memory.
    running = {}
    while waiting or running:
        while waiting and len(running) < max(1, options.jobs):
            session = waiting.pop(0)
            (out / f"{session['mode']}_{session['corner']}.rpt").unlink(missing_ok=True)
            environment = session_environment(options, session["mode"], session["corner"], session["sdc"], out)
            with open(session["log"], "w") as log:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                           stdout=log, stderr=subprocess.STDOUT, env=environment)
            session["started"] = time.monotonic()
            running[process.pid] = session
            print(f"flat: {session['mode']} {session['corner']} started, log {session['log']}", flush=True)
        pid, status, usage = os.wait4(-1, 0)
        session = running.pop(pid, None)
        if session is None:
            continue
        session["status"] = os.waitstatus_to_exitcode(status)
        session["seconds"] = time.monotonic() - session["started"]
        session["peak_gb"] = usage.ru_maxrss / 1024 / 1024
        judge(session)
        print(f"flat: {session['mode']} {session['corner']} ended after {session['seconds']:.0f} s", flush=True)
    return sessions, out


def value(session, check, key):
    return session["results"].get(check, {}).get(key, "-")


def summarize(options, sessions, out):
    header = ("mode", "corner", "setup WNS", "setup TNS", "setup viol", "hold WNS", "hold TNS", "hold viol",
              "time (s)", "peak (GB)", "verdict")
    rows = []
    for session in sessions:
        rows.append((session["mode"], session["corner"],
                     value(session, "setup", "wns"), value(session, "setup", "tns"), value(session, "setup", "violations"),
                     value(session, "hold", "wns"), value(session, "hold", "tns"), value(session, "hold", "violations"),
                     f"{session['seconds']:.0f}", f"{session['peak_gb']:.1f}",
                     "PASS" if session["passed"] else "FAIL"))
    class_header = ("mode", "corner", "setup inside", "setup crossing", "setup top", "hold inside", "hold crossing", "hold top")
    class_rows = []
    for session in sessions:
        class_rows.append((session["mode"], session["corner"],
                           *[value(session, check, key) for check in CHECKS for key in ("inside", "crossing", "top")]))

    def table(head, body):
        widths = [max(len(str(row[column])) for row in [head, *body]) for column in range(len(head))]
        return ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [head, *body]]

    passed = all(session["passed"] for session in sessions)
    lines = [
        "# Generated by flow/flat/flat_timing.py",
        "Flat timing of flamenco_fm over its four fm_slice copies, slack in ps",
        "",
        f"Top netlist      {options.top_netlist}",
        f"Slice netlist    {options.slice_netlist}",
        f"Top parasitics   {' '.join(options.top_spef)}",
        f"Slice parasitics {' '.join(options.slice_spef)}",
    ]
    if options.omit_spef or options.setup_margin or options.hold_margin or options.keep_gate_case:
        lines.append(f"Negative test    slice parasitics left out for {' '.join(options.omit_spef) or 'none'}, "
                     f"uncertainty raised by {options.setup_margin:g} ps setup and {options.hold_margin:g} ps hold, "
                     f"clock gate test enable case {'kept' if options.keep_gate_case else 'released'}")
    lines += ["", *table(header, rows), "",
              "Worst slack of the endpoints whose worst path stays inside one slice copy,",
              "crosses a slice boundary, or stays at the top:", "",
              *table(class_header, class_rows), ""]
    for session in sessions:
        for failure in session["failures"]:
            lines.append(f"FAIL {session['mode']} {session['corner']}: {failure}")
    lines.append(f"FLAT TIMING {'PASS' if passed else 'FAIL'}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")

    for session in sessions:
        word = "PASS" if session["passed"] else "FAIL"
        report = out / f"{session['mode']}_{session['corner']}.rpt"
        where = f", report {report}" if report.exists() else f", log {session['log']}"
        print(f"flat: {session['mode']} {session['corner']} setup {value(session, 'setup', 'wns')} ps "
              f"({value(session, 'setup', 'violations')} violating) hold {value(session, 'hold', 'wns')} ps "
              f"({value(session, 'hold', 'violations')} violating) in {session['seconds']:.0f} s, "
              f"{session['peak_gb']:.1f} GB: {word}{where}")
        for failure in session["failures"]:
            print(f"FAIL {session['mode']} {session['corner']}: {failure}")
    print(f"FLAT TIMING {'PASS' if passed else 'FAIL'}, summary {out}/summary.txt")
    return passed


def main():
    options = arguments()
    sessions, out = run(options)
    sys.exit(0 if summarize(options, sessions, out) else 1)


if __name__ == "__main__":
    main()

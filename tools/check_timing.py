#!/usr/bin/env python3
# ============================================================================
# check_timing.py
# Fmax and hold slack of every clock from nextpnr
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

REPORT_SECTIONS = {"critical_paths", "detailed_net_timings", "fmax", "utilization"}

# Lines of nextpnr's closing timing summary, one pattern per kind
LOG_PATTERNS = {
    "fmax":      re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': "
                            r"(?P<achieved>[\d.]+) MHz \((?P<verdict>PASS|FAIL) at "
                            r"(?P<target>[\d.]+) MHz\)$"),
    "delay":     re.compile(r"^Info: Max delay .+: [-\d.]+ ns$"),
    "histogram": re.compile(r"^Info: (Slack histogram:|\s+legend: .*|\s+\+ represents .*|"
                            r"\[\s*-?\d+,\s*-?\d+\) \|[*+ ]*)$"),
    "hold":      re.compile(r"^(Info|Warning|ERROR): .*Hold/min time violation.*$"),
    "critical":  re.compile(r"^Info: Critical path report for .*$"),
    "detail":    re.compile(r"^(Info|Warning|ERROR):\s{2,}\S.*$"),
    "blank":     re.compile(r"^(Info:)?\s*$"),
}
HOLD_COUNT = re.compile(r"(?P<count>\d+) Hold/min time violations")

# The ECP5 fabric flip-flop and the I/O registers are characterised with
# zero hold time, so the hold slack of a same-edge path is its minimum
# arrival, taken from the detailed report.
HOLD_TIME_NS = 0.0


def final_summary(log_lines):
    """Lines of the last timing summary in the log, up to the closing count."""
    starts = [index for index, line in enumerate(log_lines)
              if LOG_PATTERNS["fmax"].match(line)]
    if not starts:
        return []
    first = starts[-1]
    while first > 0 and LOG_PATTERNS["fmax"].match(log_lines[first - 1]):
        first -= 1
    summary = []
    for line in log_lines[first:]:
        if re.match(r"^\d+ warnings?, \d+ errors?$", line) \
                or line.startswith("Info: Program finished"):
            break
        summary.append(line)
    return summary


def parse_log(text):
    lines = text.splitlines()
    summary = final_summary(lines)
    faults = []
    if not summary:
        faults.append("log: no timing summary found")
    clocks = {}
    for line in summary:
        kind = next((name for name, pattern in LOG_PATTERNS.items() if pattern.match(line)), None)
        if kind is None:
            faults.append(f"log: unparsed line in the timing summary: {line!r}")
        elif kind == "fmax":
            match = LOG_PATTERNS["fmax"].match(line)
            clocks[match["clock"]] = (float(match["achieved"]), float(match["target"]))
    hold_violations = sum(int(match["count"]) for match in HOLD_COUNT.finditer(text))
    return clocks, hold_violations, faults


def hold_slack(report):
    """Worst minimum arrival per capturing clock, for same-clock endpoints."""
    worst = defaultdict(lambda: None)
    for net in report.get("detailed_net_timings", []):
        launch = net.get("event", "")
        for endpoint in net.get("endpoints", []):
            capture = endpoint.get("event", "")
            if capture != launch or not capture:
                continue
            minimum = endpoint["delay"][0] - HOLD_TIME_NS
            clock = capture.split(" ", 1)[-1]
            if worst[clock] is None or minimum < worst[clock]:
                worst[clock] = minimum
    return dict(worst)


def io_register_notes(report):
    """Critical paths that nextpnr ends at an I/O register on the wrong edge.

    nextpnr times every I/O register on the rising edge, also when the
    configuration inverts its clock. Such a path is held to half a cycle
    here, which is stricter than its real requirement, so the figure stands
    and only a note is printed.
    """
    notes = []
    for path in report.get("critical_paths", []):
        launch, capture = path.get("from", ""), path.get("to", "")
        steps = path.get("path") or [{}]
        end = steps[-1].get("to", {})
        if launch.startswith("negedge ") and capture == "posedge " + launch.split(" ", 1)[1] \
                and end.get("cell", "").endswith("$IOL") \
                and end.get("port", "").startswith(("TXDATA", "TSDATA")):
            notes.append(f"{launch.split(' ', 1)[1]}: critical path ends at I/O register "
                         f"{end['cell']}.{end['port']}, which nextpnr times on the rising "
                         f"edge whatever its configuration")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--unconstrained", type=float,
                        help="the --freq figure given to clocks left unconstrained")
    parser.add_argument("--hold-report", action="store_true",
                        help="require detailed net timings for the hold figures")
    parser.add_argument("--title", default="timing")
    args = parser.parse_args()

    faults = []
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log, errors="replace") as handle:
        log_clocks, hold_violations, log_faults = parse_log(handle.read())
    faults += log_faults

    unknown = set(report) - REPORT_SECTIONS
    if unknown:
        faults.append(f"report: unparsed sections {sorted(unknown)}")
    if "fmax" not in report:
        faults.append("report: no fmax section")
    if args.hold_report and "detailed_net_timings" not in report:
        faults.append("report: no detailed_net_timings section (run with --detailed-timing-report)")

    holds = hold_slack(report)
    rows = []
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved, target = figures["achieved"], figures["constraint"]
        margin = 100.0 * (achieved / target - 1.0)
        hold = holds.get(clock)
        verdict = "PASS"
        if args.unconstrained is not None and abs(target - args.unconstrained) < 1e-6:
            verdict = "FAIL"
            faults.append(f"{clock}: no frequency constraint")
        if achieved < target:
            verdict = "FAIL"
            faults.append(f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz")
        if hold is not None and hold < 0:
            verdict = "FAIL"
            faults.append(f"{clock}: hold slack {hold:.3f} ns")
        if args.hold_report and hold is None:
            faults.append(f"{clock}: no same-clock endpoint for a hold figure")
        if clock in log_clocks and abs(log_clocks[clock][0] - achieved) > 0.01:
            faults.append(f"{clock}: report and log disagree on Fmax")
        rows.append((clock, target, achieved, margin, hold, verdict))
    missing = set(log_clocks) - set(report.get("fmax", {}))
    if missing:
        faults.append(f"log clocks missing from the report: {sorted(missing)}")
    if hold_violations:
        faults.append(f"nextpnr reports {hold_violations} hold/min time violations")

    print(f"{args.title}")
    print()
    print(f"| {'Clock':<48} | {'Target MHz':>10} | {'Fmax MHz':>9} | {'Margin':>7} "
          f"| {'Hold ns':>8} | Result |")
    print(f"|{'-' * 50}|{'-' * 12}|{'-' * 11}|{'-' * 9}|{'-' * 10}|--------|")
    for clock, target, achieved, margin, hold, verdict in rows:
        hold_text = "n/a" if hold is None else f"{hold:.3f}"
        print(f"| {clock:<48} | {target:>10.2f} | {achieved:>9.2f} | {margin:>6.1f}% "
              f"| {hold_text:>8} | {verdict:<6} |")
    print()
    print(f"Hold/min violations reported by nextpnr: {hold_violations}")
    for note in io_register_notes(report):
        print(f"check_timing: note: {note}")
    for fault in faults:
        print(f"check_timing: {fault}")
    if not rows:
        faults.append("no clock in the report")
        print("check_timing: no clock in the report")
    print(f"check_timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

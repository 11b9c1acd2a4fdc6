#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Packed design against the resources of the device
# ============================================================================

import argparse
import re
import sys

# nextpnr --pack-only reports a device over its capacity and still exits 0,
# so the packed counts are read back from its log.
LINE = re.compile(r"^Info:\s+(?P<resource>\w+):\s+(?P<used>\d+)/\s*(?P<available>\d+)\s+"
                  r"(?P<share>\d+)%$")


def parse(text):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if "Device utilisation:" in line]
    if not starts:
        return None
    figures = {}
    for line in lines[starts[-1] + 1:]:
        match = LINE.match(line)
        if not match:
            break
        figures[match["resource"]] = (int(match["used"]), int(match["available"]))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log")
    parser.add_argument("--limit", type=float, default=100.0,
                        help="largest share of any resource, in percent")
    parser.add_argument("--resource", action="append", default=[],
                        help="hold only this resource to the limit (repeatable)")
    args = parser.parse_args()

    with open(args.log, errors="replace") as handle:
        figures = parse(handle.read())
    if not figures:
        print("check_utilization: no device utilisation table in the log")
        print("check_utilization: FAIL")
        return 1
    missing = [resource for resource in args.resource if resource not in figures]
    if missing:
        print(f"check_utilization: no figure for {', '.join(missing)} in the log")
        print("check_utilization: FAIL")
        return 1

    faults = []
    print(f"| {'Resource':<16} | {'Used':>8} | {'Available':>9} | {'Share':>6} |")
    print(f"|{'-' * 18}|{'-' * 10}|{'-' * 11}|{'-' * 8}|")
    for resource, (used, available) in figures.items():
        share = 100.0 * used / available if available else (0.0 if not used else float("inf"))
        if used:
            print(f"| {resource:<16} | {used:>8,} | {available:>9,} | {share:>5.1f}% |")
        if share > args.limit and (not args.resource or resource in args.resource):
            faults.append(f"{resource}: {used:,} used of {available:,} ({share:.1f}%)")
    for fault in faults:
        print(f"check_utilization: {fault}")
    print(f"check_utilization: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

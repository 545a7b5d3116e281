#!/usr/bin/env python3
"""Gate ahead of detailed routing: no global-route overflow, timing nearly met.

Reads the global route's log (its final congestion report) and the timing
figures that flow/scripts/bank_post_grt.tcl writes. A missing file, report or
figure fails the gate, as does a line that cannot be read.
"""

import argparse
import re
import sys

# Slack that detailed routing and extraction can still recover, in ps.
# Setup came out 20 to 45 ps better after detailed routing than at global
# route; hold moves little.
SETUP_FLOOR_PS = -25.0
HOLD_FLOOR_PS = -5.0
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def overflow(log_path):
    lines = open(log_path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit(f"route_gate: {log_path} has no final congestion report")
    for line in lines[starts[-1]:]:
        if line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                sys.exit(f"route_gate: cannot read the congestion total: {line!r}")
            return int(match.group(3))
    sys.exit(f"route_gate: the final congestion report in {log_path} has no Total row")


def timing(report_path):
    figures = {}
    for line in open(report_path).read().splitlines():
        fields = line.split()
        try:
            name, value = fields
            if name not in FIGURES:
                raise ValueError(name)
            figures[name] = float(value)
        except ValueError:
            sys.exit(f"route_gate: cannot read {report_path} line {line!r}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"route_gate: {report_path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global route stage")
    parser.add_argument("timing", help="timing figures after global route")
    args = parser.parse_args()

    try:
        total = overflow(args.log)
        figures = timing(args.timing)
    except OSError as error:
        sys.exit(f"route_gate: {error}")

    failures = []
    if total:
        failures.append(f"global route overflow {total}")
    if figures["setup_wns_ps"] < SETUP_FLOOR_PS:
        failures.append(f"setup WNS {figures['setup_wns_ps']} ps below {SETUP_FLOOR_PS}")
    if figures["hold_wns_ps"] < HOLD_FLOOR_PS:
        failures.append(f"hold WNS {figures['hold_wns_ps']} ps below {HOLD_FLOOR_PS}")
    summary = ", ".join(f"{name} {value}" for name, value in figures.items())
    print(f"route_gate: overflow {total}, {summary}")
    if failures:
        sys.exit("route_gate: " + "; ".join(failures))


if __name__ == "__main__":
    main()

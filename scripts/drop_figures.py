#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_figures.py   Power and IR drop of sign-off runs side by side
# ----------------------------------------------------------------------
"""Print sign-off's power and static drop per rail of each run beside the
others, against the drop limit, and fail where a run's power or drop
check did not pass or a rail's drop exceeds the limit."""

import argparse
import json
import re
import sys
import tomllib

RAILS = ["VDD", "VSS"]
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "macro_power_mw"]


def read_run(path):
    report = json.load(open(path))
    failures = []
    for check in ("power", "ir"):
        status = report["checks"].get(check, {}).get("status")
        if status != "pass":
            failures.append(f"{path}: {check} is {status}")
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if not match:
            continue
        numbers = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item["text"])
        if not numbers:
            raise SystemExit(f"{path}: unread drop item {item['name']}: {item['text']}")
        drops[match.group(1)] = (float(numbers.group(1)), float(numbers.group(2)), numbers.group(3))
    for rail in RAILS:
        if rail not in drops:
            failures.append(f"{path}: no drop for {rail}")
    return report["figures"], drops, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME=report.json")
    options = parser.parse_args()

    limit = tomllib.load(open(options.limits, "rb"))["limits"]["ir_drop_pct"]
    runs = []
    failures = []
    for entry in options.run:
        name, path = entry.split("=", 1)
        figures, drops, problems = read_run(path)
        runs.append((name, figures, drops))
        failures += problems
        for rail, (percent, millivolts, place) in drops.items():
            if percent > limit:
                failures.append(f"{name}: {rail} drops {percent:.4f}%, over the limit of {limit}%")

    names = [name for name, _, _ in runs]
    rows = []
    for figure in POWER_FIGURES:
        rows.append([figure] + [f"{figures.get(figure, float('nan')):.3f}" for _, figures, _ in runs] + [""])
    for rail in RAILS:
        rows.append([f"{rail} drop (%)"] + [f"{drops[rail][0]:.4f}" if rail in drops else "-"
                                            for _, _, drops in runs] + [f"{limit}"])
        rows.append([f"{rail} drop (mV)"] + [f"{drops[rail][1]:.1f}" if rail in drops else "-"
                                             for _, _, drops in runs] + [""])
        rows.append([f"{rail} worst at"] + [drops[rail][2] if rail in drops else "-"
                                            for _, _, drops in runs] + [""])
    headers = ["Figure"] + names + ["Limit"]
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width
                                                             in zip(row[1:], widths[1:])]).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print(f"PASS: every rail of every run within {limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

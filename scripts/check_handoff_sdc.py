#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff_sdc.py   Hand-off SDC against the project SDC, bare timer
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Both constraint sets give the port budgets against a reference register at
# the clock's mean midway latency, picked at both corners for the hand-off and
# at the session's one corner for the project. The timer applies the late
# latency of the reference at setup and the early one at hold, and these
# differ between two such registers by half the difference of their early to
# late spread. Every port of a clock then moves by one offset, inputs and
# outputs in opposite senses (2.37 ps at setup in eco2's shift mode, release
# 1.4). The offset is measured per clock and removed before the ports are
# compared.
TOLERANCE_PS = 2.0

# The hand-off's references lie within 0.3 ps of the mean midway latency on
# release 1.4, and registers that close to it span up to 4.05 ps in late or
# early latency. A larger offset means a reference away from the mean.
OFFSET_BOUND_PS = 5.0

SIDES = (("setup", "max", "CELL_LIBS"), ("hold", "min", "FAST_CELL_LIBS"))
MESSAGE = re.compile(r"^\s*\[?(warning|error)\b", re.IGNORECASE)
RESULT = re.compile(r"^worst (max|min) (\S+)$", re.MULTILINE)
PORT = re.compile(r"^port (\S+) (\S+)$", re.MULTILINE)
PORT_DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]"
                        r".*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")


def gap(first, second):
    # unconstrained ports read INF in both sessions
    return 0.0 if first == second else abs(first - second)


def port_clocks(sdc):
    ports, references, problems = {}, {}, []
    with open(sdc) as handle:
        for line in handle:
            if not re.match(r"set_(input|output)_delay ", line):
                continue
            found = PORT_DELAY.match(line.strip())
            if found is None:
                problems.append(f"unparsed port delay: {line.strip()[:80]}")
                continue
            direction, clock, reference, port = found.groups()
            ports.setdefault(port, set()).add((direction, clock))
            references.setdefault(clock, set()).add(reference)
    if not ports:
        problems.append(f"no port delay in {sdc}")
    # a port on two clocks or in both directions takes no offset
    return {port: next(iter(keys)) for port, keys in ports.items() if len(keys) == 1}, \
        references, problems


def offset_sense(side_name, direction):
    # a later reference delays the inputs and the outputs' required time
    return 1.0 if (side_name == "setup") == (direction == "input") else -1.0


def run_session(netlist, spef, sdc, side, library_list, log_path):
    environment = dict(os.environ)
    environment["SLACK_LIBS"] = os.environ[library_list] + " " + os.environ["MACRO_LIBS"]
    environment["SLACK_NETLIST"] = netlist
    environment["SLACK_SPEF"] = spef
    environment["SLACK_SDC"] = sdc
    environment["SLACK_SIDE"] = side
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_slack.tcl")
    process = subprocess.run(
        ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
        env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        log.write(process.stdout)
    messages = [line for line in process.stdout.splitlines() if MESSAGE.match(line)]
    found = RESULT.search(process.stdout)
    if process.returncode != 0 and not messages:
        messages.append(f"timer exited with {process.returncode}")
    if found is None and not messages:
        messages.append("no worst slack in the report")
    ports = {name: float(slack) for name, slack in PORT.findall(process.stdout)}
    return (float(found.group(2)) if found else None), ports, messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True,
                        metavar=("NAME", "HANDOFF_SDC", "PROJECT_SDC"))
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--offset-bound", type=float, default=OFFSET_BOUND_PS)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.log_dir, exist_ok=True)

    sessions = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode, handoff_sdc, project_sdc in arguments.mode:
            for side_name, side, library_list in SIDES:
                for source, sdc in (("handoff", handoff_sdc), ("project", project_sdc)):
                    log_path = os.path.join(arguments.log_dir, f"{mode}_{side_name}_{source}.log")
                    sessions[mode, side_name, source] = pool.submit(
                        run_session, arguments.netlist, arguments.spef, sdc, side, library_list,
                        log_path)

    failures = 0
    print(f"{'mode':<6} {'check':<6} {'hand-off':>9} {'project':>9} {'difference':>11}"
          f" {'ports':>6}  {'worst residual'}")
    for mode, handoff_sdc, _ in arguments.mode:
        clocks, references, problems = port_clocks(handoff_sdc)
        for problem in problems[:5]:
            print(f"FAIL  {mode}: {problem}")
        failures += len(problems) > 0
        for side_name, _, _ in SIDES:
            handoff, handoff_ports, handoff_messages = sessions[mode, side_name, "handoff"].result()
            project, project_ports, project_messages = sessions[mode, side_name, "project"].result()
            for source, messages in (("hand-off", handoff_messages), ("project", project_messages)):
                for message in messages[:5]:
                    print(f"FAIL  {mode} {side_name} {source}: {message}")
                failures += len(messages) > 0
            if handoff is None or project is None or not project_ports:
                failures += 1
                continue
            if handoff_ports.keys() != project_ports.keys():
                print(f"FAIL  {mode} {side_name}: the two sessions report different ports")
                failures += 1
                continue

            # common offset of each clock
            shifts = {}
            for name, (direction, clock) in clocks.items():
                if name in project_ports and math.isfinite(project_ports[name]) \
                        and math.isfinite(handoff_ports[name]):
                    shifts.setdefault(clock, []).append(
                        offset_sense(side_name, direction) * (project_ports[name] - handoff_ports[name]))
            # A median of three ports or more is held by the ports that agree, so one
            # port's own error stays in its residual.
            offsets = {clock: statistics.median(values) for clock, values in shifts.items()
                       if len(values) >= 3}

            # residual of each port
            residuals = []
            for name in project_ports:
                first, second = handoff_ports[name], project_ports[name]
                if name in clocks and clocks[name][1] in offsets:
                    direction, clock = clocks[name]
                    second -= offset_sense(side_name, direction) * offsets[clock]
                residuals.append((gap(first, second), name))
            residuals.sort(reverse=True)
            worst_port = residuals[0]

            # a worst path at a port moves with its clock's offset
            difference = handoff - project
            worst_apart = min(abs(difference - sign * offset)
                              for offset in [0.0, *offsets.values()] for sign in (1, -1))
            bounded = all(abs(offset) <= arguments.offset_bound for offset in offsets.values())
            passed = worst_apart <= arguments.tolerance and worst_port[0] <= arguments.tolerance \
                and bounded
            failures += not passed
            print(f"{mode:<6} {side_name:<6} {handoff:>9.2f} {project:>9.2f} {difference:>+11.2f}"
                  f" {len(project_ports):>6} {worst_port[0]:>8.3f} {worst_port[1]:<18}"
                  f"  {'PASS' if passed else 'FAIL'}")
            for clock, offset in sorted(offsets.items()):
                print(f"       {clock:<9} offset {offset:+6.2f} ps over {len(shifts[clock]):>3} ports,"
                      f" reference {' '.join(sorted(references.get(clock, ())))}"
                      f"{'' if abs(offset) <= arguments.offset_bound else '  over the bound'}")
            apart = [name for residual, name in residuals if residual > arguments.tolerance]
            for name in apart[:10]:
                print(f"      {name}: hand-off {handoff_ports[name]:.2f}, project {project_ports[name]:.2f}")
            if len(apart) > 10:
                print(f"      and {len(apart) - 10} more ports")

    if failures:
        print(f"check_handoff_sdc: {failures} failures (tolerance {arguments.tolerance} ps,"
              f" offset bound {arguments.offset_bound} ps)")
        return 1
    print(f"check_handoff_sdc: every mode within {arguments.tolerance} ps after offsets of at most"
          f" {arguments.offset_bound} ps, no warning or error")
    return 0


if __name__ == "__main__":
    sys.exit(main())

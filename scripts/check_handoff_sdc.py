#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff_sdc.py   Hand-off SDC against the project SDC, bare timer
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# The project's constraints pick their reference registers in the session,
# at its one corner, while the hand-off names those picked at both corners.
# Port slacks may differ by the latencies of the two registers, which was
# about 1 ps up to release 1.3 and 2.4 ps in eco2's shift mode at 0.909 ns.
TOLERANCE_PS = 3.0

SIDES = (("setup", "max", "CELL_LIBS"), ("hold", "min", "FAST_CELL_LIBS"))
MESSAGE = re.compile(r"^\s*\[?(warning|error)\b", re.IGNORECASE)
RESULT = re.compile(r"^worst (max|min) (\S+)$", re.MULTILINE)
PORT = re.compile(r"^port (\S+) (\S+)$", re.MULTILINE)


def gap(first, second):
    # unconstrained ports read INF in both sessions
    return 0.0 if first == second else abs(first - second)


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
          f" {'ports':>6}  {'worst port difference'}")
    for mode, _, _ in arguments.mode:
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
            port_differences = sorted(
                ((gap(handoff_ports[name], project_ports[name]), name) for name in project_ports),
                reverse=True)
            worst_port = port_differences[0]
            difference = handoff - project
            passed = abs(difference) <= arguments.tolerance and worst_port[0] <= arguments.tolerance
            failures += not passed
            print(f"{mode:<6} {side_name:<6} {handoff:>9.2f} {project:>9.2f} {difference:>+11.2f}"
                  f" {len(project_ports):>6} {worst_port[0]:>7.2f} {worst_port[1]:<18}"
                  f"  {'PASS' if passed else 'FAIL'}")
            apart = [name for port_difference, name in port_differences
                     if port_difference > arguments.tolerance]
            for name in apart[:10]:
                print(f"      {name}: hand-off {handoff_ports[name]:.2f}, project {project_ports[name]:.2f}")
            if len(apart) > 10:
                print(f"      and {len(apart) - 10} more ports")

    if failures:
        print(f"check_handoff_sdc: {failures} failures (tolerance {arguments.tolerance} ps)")
        return 1
    print(f"check_handoff_sdc: every mode within {arguments.tolerance} ps, no warning or error")
    return 0


if __name__ == "__main__":
    sys.exit(main())

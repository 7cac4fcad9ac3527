#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py   Sign-off power by unit, SRAM and workload phase
# ----------------------------------------------------------------------
"""Sum sign-off's per-instance power of the final layout by unit and write
the tables of the power record as reStructuredText, with each SRAM's
enable counts and the workload's phases from the monitored bench run."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SRAM_NAME = re.compile(r"^(g_pair\[\d+\]\.u_pair\.g_bank\[\d+\]\.u_bank|g_lane\[\d+\]\.u_lane\.u_table)\.u_sram$")
ANONYMOUS = re.compile(r"^_\d+_$")

# unit rows in the order of the data flow
UNIT_RULES = [
    (re.compile(r"^u_ingest\."), "ingest"),
    (re.compile(r"^g_pair\[(\d+)\]\."), "pair {}"),
    (re.compile(r"^u_scheduler\."), "scheduler"),
    (re.compile(r"^g_lane\[(\d+)\]\."), "lane {}"),
    (re.compile(r"^u_combine\."), "combine"),
    (re.compile(r"^u_fit\."), "fit"),
    (re.compile(r"^u_ring_node\."), "ring node"),
    (re.compile(r"^u_(core|ring)_reset_(sync|root)\."), "reset synchronizers"),
]

# cells that the layout adds, by the names that the flow gives them
ADDED_RULES = [
    (re.compile(r"^clk(buf|load|inv)"), "clock tree buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$"), "repair buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^spare_.*_g\d+$"), "spare gates"),
    (re.compile(r"^spare_.*_f\d+$"), "spare flops"),
    (re.compile(r"^spare_.*_tie$"), "spare ties"),
    (re.compile(r"^(decap|DECAP|FILLER|TAP_|PHY_EDGE)"), "decap, fill and taps"),
]

PASS_THROUGH = {"hold buffers", "repair buffers", "port buffers"}


def classify(name):
    for pattern, label in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return "unit", label.format(*match.groups())
    for pattern, label in ADDED_RULES:
        if pattern.match(name):
            return "added", label
    if ANONYMOUS.match(name):
        return "anonymous", None
    return "other", "other"


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = {
                "cell": fields["cell"],
                "internal": float(fields["internal_w"]) * 1e3,
                "switching": float(fields["switching_w"]) * 1e3,
                "leakage": float(fields["leakage_w"]) * 1e3,
                "total": float(fields["total_w"]) * 1e3,
            }
    return rows


def read_netlist(path):
    """Instances with their pin nets, and the top's output ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    outputs = set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            for width, name in re.findall(r"output\s+(\[\d+:\d+\])?\s*" + token, statement):
                outputs.add(name.lstrip("\\"))
            continue
        if not statement or statement.startswith(("module", "endmodule", "wire", "input", "inout", "assign")):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = []
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            for net in re.findall(r"\\\S+|[^{},\s]+", value):
                net = net.lstrip("\\")
                if not re.match(r"\d+'[bh]", net):
                    pins.append((pin, net))
        instances[name.lstrip("\\")] = (master, pins)
    return instances, outputs


def read_signoff_activity(path):
    """Share of the run in which each SRAM's ce_in and we_in are high, from
    the activity that sign-off's power check annotated."""
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.+\.u_sram)\.(ce_in|we_in)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name, pin, density, probability = match.groups()
            duty[(name.replace("\\", ""), pin)] = float(probability)
    return duty


def read_activity(path):
    srams = {}
    phases = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SRAM":
            scope = words[1]
            name = re.sub(r"^.*?\.dut\.", "", scope)
            name = re.sub(r"\.u_activity$", ".u_sram", name)
            values = dict(zip(words[2::2], (int(word) for word in words[3::2])))
            srams[name] = values
        elif words[0] == "PHASE":
            phases.update(zip(words[1::2], (int(word) for word in words[2::2])))
    return srams, phases


# ----------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------

def attribute(instances, outputs, kinds):
    """Share of each unnamed cell and added buffer among the units whose
    named cells its output reaches first, weighted by sink pins."""
    sinks = defaultdict(list)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            else:
                sinks[net].append(name)

    shares = {}
    state = {}
    for start in instances:
        kind, label = kinds.get(start, ("other", "other"))
        if kind != "anonymous" and label not in PASS_THROUGH:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            state[name] = "open"
            master, pins = instances[name]
            waiting = []
            for pin, net in pins:
                if pin not in OUTPUT_PINS:
                    continue
                for sink in sinks.get(net, []):
                    sink_kind, sink_label = kinds.get(sink, ("other", "other"))
                    if (sink_kind == "anonymous" or sink_label in PASS_THROUGH) and state.get(sink) is None:
                        waiting.append(sink)
            if waiting:
                stack.extend(waiting)
                continue
            share = defaultdict(float)
            count = 0
            for pin, net in pins:
                if pin not in OUTPUT_PINS:
                    continue
                if re.sub(r"\[\d+\]$", "", net) in outputs:
                    share["output ports"] += 1
                    count += 1
                for sink in sinks.get(net, []):
                    sink_kind, sink_label = kinds.get(sink, ("other", "other"))
                    if sink_kind == "anonymous" or sink_label in PASS_THROUGH:
                        if shares.get(sink):
                            for unit, part in shares[sink].items():
                                share[unit] += part
                            count += 1
                    else:
                        share[sink_label] += 1
                        count += 1
            if count:
                shares[name] = {unit: part / count for unit, part in share.items()}
            else:
                shares[name] = {}
            state[name] = "done"
            stack.pop()
    return shares


def buffer_sources(instances, kinds):
    """The cell behind each added buffer, through other added buffers."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = name
    sources = {}
    for name, (kind, label) in kinds.items():
        if label not in PASS_THROUGH:
            continue
        current = name
        while True:
            inputs = [net for pin, net in instances[current][1] if pin not in OUTPUT_PINS]
            driver = drivers.get(inputs[0]) if len(inputs) == 1 else None
            if driver is None:
                sources[name] = "port " + re.sub(r"\[\d+\]$", "", inputs[0]) if len(inputs) == 1 else current
                break
            if kinds[driver][1] not in PASS_THROUGH:
                sources[name] = "unnamed logic" if kinds[driver][0] == "anonymous" else \
                    re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", driver))
                break
            current = driver
    return sources


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def table(headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for value, width, align in zip(row, widths, aligns):
            parts.append(value.rjust(width) if align == "r" else value.ljust(width))
        return "  ".join(parts).rstrip()

    body = [line(row) for row in cells[1:]]
    return "\n".join([rule, line(headers), rule] + body + [rule])


def unit_order(label):
    order = ["ingest"] + [f"pair {index}" for index in range(8)] + ["scheduler"] + \
            [f"lane {index}" for index in range(6)] + ["combine", "fit", "ring node", "reset synchronizers"]
    if label in order:
        return (0, order.index(label))
    return (1, label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--signoff-activity", required=True)
    parser.add_argument("--limits", default="signoff/elster_prach.limits.toml")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    report = json.load(open(options.report))
    figures = report["figures"]
    status = report["checks"].get("power", {}).get("status")
    if status != "pass":
        raise SystemExit(f"sign-off's power check is {status}, not pass, in {options.report}")
    power = read_instances(options.instances)
    instances, outputs = read_netlist(options.netlist)
    sram_activity, phases = read_activity(options.activity)
    signoff_duty = read_signoff_activity(options.signoff_activity)
    macro_mw = tomllib.load(open(options.limits, "rb")).get("power", {}).get("macro_mw", {})

    missing = [name for name in power if name not in instances and power[name]["total"] > 0]
    if missing:
        raise SystemExit(f"{len(missing)} powered instances are not in the netlist, such as {missing[0]}")

    kinds = {name: classify(name) for name in instances}
    shares = attribute(instances, outputs, kinds)

    # rows: named cells, attributed cells, SRAMs
    rows = defaultdict(lambda: defaultdict(float))
    named = defaultdict(int)
    counted = defaultdict(float)
    fed = defaultdict(lambda: defaultdict(float))
    for name, values in power.items():
        kind, label = kinds.get(name, classify(name))
        total = values["total"]
        if SRAM_NAME.match(name):
            rows[label]["sram"] += total + macro_mw.get(values["cell"], 0.0)
        elif kind == "anonymous":
            share = shares.get(name, {})
            if not share:
                rows["unreached"]["attributed"] += total
                counted["unreached"] += 1
            for unit, part in share.items():
                rows[unit]["attributed"] += total * part
                counted[unit] += part
        else:
            rows[label]["named"] += total
            named[label] += 1
            if label in PASS_THROUGH:
                for unit, part in shares.get(name, {}).items():
                    fed[label][unit] += total * part

    # A remainder above 1 uW means that the table and the figure are not
    # from the same run.
    power_mw = figures["power_mw"]
    listed = sum(sum(row.values()) for row in rows.values())
    remainder = power_mw - listed
    if abs(remainder) > 0.001:
        raise SystemExit(f"units sum to {listed:.6f} mW, sign-off gives {power_mw:.6f} mW")

    unit_rows = []
    for label in sorted(rows, key=unit_order):
        row = rows[label]
        total = sum(row.values())
        unit_rows.append([label, f"{named[label]}", f"{counted[label]:.0f}", f"{row['named']:.3f}",
                          f"{row['attributed']:.3f}", f"{row['sram']:.3f}", f"{total:.3f}",
                          f"{100 * total / power_mw:.1f}"])
    unit_rows.append(["remainder", "", "", "", "", "", f"{remainder:.1e}", ""])
    unit_rows.append(["Total", f"{sum(named.values())}", f"{sum(counted.values()):.0f}",
                      f"{sum(row['named'] for row in rows.values()):.3f}",
                      f"{sum(row['attributed'] for row in rows.values()):.3f}",
                      f"{sum(row['sram'] for row in rows.values()):.3f}", f"{power_mw:.3f}", "100.0"])

    out = [".. Generated by make power-breakdown (scripts/power_breakdown.py); do not edit.", ""]
    out.append("Sign-off figures")
    out.append("")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
             "workload_energy_nj", "bench_occasion_cycles"]
    out.append(table(["Figure", "Value"], [[name, f"{figures[name]:.3f}"] for name in names if name in figures],
                     "lr"))
    out += ["", "Units", ""]
    out.append(table(["Unit", "Named", "Unnamed", "Named (mW)", "Unnamed (mW)", "SRAM (mW)", "Total (mW)",
                      "Share (%)"], unit_rows, "lrrrrrrr"))

    out += ["", "Buffers by the unit they feed", ""]
    fed_rows = []
    for label in sorted(fed):
        for unit in sorted(fed[label], key=unit_order):
            if fed[label][unit] >= 0.0005:
                fed_rows.append([label, unit, f"{fed[label][unit]:.3f}"])
    out.append(table(["Buffers", "Unit fed", "Power (mW)"], fed_rows, "llr"))

    edges = phases.get("edges", 0)
    sources = buffer_sources(instances, kinds)
    by_source = defaultdict(lambda: [0, 0.0])
    for name, source in sources.items():
        if name in power:
            key = (kinds[name][1], source)
            by_source[key][0] += 1
            by_source[key][1] += power[name]["total"]
    out += ["", "Buffers by the cell that drives them", ""]
    source_rows = [[label, source, f"{count}", f"{total:.3f}"]
                   for (label, source), (count, total) in sorted(by_source.items(), key=lambda item: -item[1][1])
                   if total >= 0.01]
    out.append(table(["Buffers", "Driven from", "Cells", "Power (mW)"], source_rows, "llrr"))

    out += ["", "SRAMs", ""]
    sram_rows = []
    disagree = []
    sram_names = sorted((name for name in power if SRAM_NAME.match(name)),
                        key=lambda name: (not name.startswith("g_pair"),
                                          [int(number) for number in re.findall(r"\d+", name)]))
    for name in sram_names:
        values = power[name]
        activity = sram_activity.get(name)
        if activity is None:
            raise SystemExit(f"no activity count for {name}")
        cycles = activity["cycles"]
        reads = activity["reads"]
        writes = activity["writes"]
        either = 100 * (reads + writes) / cycles
        written = 100 * writes / cycles
        signoff_ce = 100 * signoff_duty.get((name, "ce_in"), float("nan"))
        signoff_we = 100 * signoff_duty.get((name, "we_in"), float("nan"))

        # The netlist run of sign-off must see the same enables, within
        # one cycle of the whole run.
        if not (abs(signoff_ce - either) <= 100 / cycles and abs(signoff_we - written) <= 100 / cycles):
            disagree.append(f"{name}: ce {either:.4f}% against {signoff_ce:.4f}%, "
                            f"we {written:.4f}% against {signoff_we:.4f}%")
        added = macro_mw.get(values["cell"], 0.0)
        sram_rows.append([name, values["cell"], f"{values['internal']:.3f}", f"{values['switching']:.3f}",
                          f"{values['leakage']:.3f}", f"{added:.2f}", f"{values['total'] + added:.3f}",
                          f"{reads}", f"{writes}", f"{100 * reads / cycles:.2f}", f"{written:.2f}",
                          f"{either:.2f}", f"{signoff_ce:.2f}"])
    if disagree:
        raise SystemExit("SRAM enables differ from sign-off's activity:\n  " + "\n  ".join(disagree))
    sram_total = sum(power[name]["total"] + macro_mw.get(power[name]["cell"], 0.0) for name in sram_names)
    sram_rows.append(["Total", "", f"{sum(power[name]['internal'] for name in sram_names):.3f}",
                      f"{sum(power[name]['switching'] for name in sram_names):.3f}",
                      f"{sum(power[name]['leakage'] for name in sram_names):.3f}",
                      f"{sum(macro_mw.get(power[name]['cell'], 0.0) for name in sram_names):.2f}",
                      f"{sram_total:.3f}", "", "", "", "", "", ""])
    out.append(table(["Instance", "Master", "Internal", "Switching", "Leakage", "Added", "Total (mW)",
                      "Reads", "Writes", "Read (%)", "Write (%)", "Either (%)", "Sign-off ce (%)"],
                     sram_rows, "llrrrrrrrrrrr"))
    out.append("")
    out.append(f"SRAM total {sram_total:.3f} mW, sign-off macro_power_mw {figures.get('macro_power_mw', 0):.3f} mW")

    out += ["", "Phases", ""]
    boundaries = [
        ("reset", 1, phases["reset_end"] - 1),
        ("ring loads", phases["reset_end"], phases["first_sample"] - 1),
        ("ingest", phases["first_sample"], phases["last_sample"]),
        ("candidates and first layout", phases["last_sample"] + 1, phases["first_tick"] - 1),
        ("rounds", phases["first_tick"], phases["last_tick"]),
        ("drain", phases["last_tick"] + 1, phases["last_result"]),
        ("idle", phases["last_result"] + 1, edges),
    ]
    phase_rows = []
    for label, first, last in boundaries:
        length = last - first + 1
        phase_rows.append([label, f"{first}", f"{last}", f"{length}", f"{100 * length / edges:.2f}"])
    phase_rows.append(["Total", "1", f"{edges}", f"{edges}", "100.00"])
    out.append(table(["Phase", "First edge", "Last edge", "Cycles", "Share (%)"], phase_rows, "lrrrr"))
    out += ["", "Counts", ""]
    out.append(table(["Count", "Value"], [[key, f"{value}"] for key, value in phases.items()], "lr"))

    text = "\n".join(out) + "\n"
    open(options.output, "w").write(text)
    sys.stdout.write(text)
    print(f"power_mw {power_mw:.6f}, listed {listed:.6f}, remainder {remainder:.1e} mW")


if __name__ == "__main__":
    main()

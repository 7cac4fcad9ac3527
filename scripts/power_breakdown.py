#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py   Sign-off power by unit, SRAM and workload phase
# ----------------------------------------------------------------------
"""Sum sign-off's per-instance power of the final layout by unit and write
the tables of the power record as reStructuredText, with each SRAM's
enable and clock counts and the workload's phases from the monitored
bench run."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SRAM_NAME = re.compile(r"^(g_pair\[\d+\]\.u_pair\.g_bank\[\d+\]\.u_bank|g_lane\[\d+\]\.u_lane\.u_table)\.u_sram$")
SRAM_GATE = re.compile(r"^(g_pair\[\d+\]\.u_pair\.g_bank\[\d+\]\.u_bank|g_lane\[\d+\]\.u_lane\.u_table)\.u_clock_gate\.u_icg$")
SRAM_LEAF = re.compile(r"^clkbuf_sram_\d+$")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# Both SRAM views charge this energy on their clock pin at each edge, rise
# and fall, so 2.690 mW at 1 GHz for an SRAM clocked on every cycle.
SRAM_EDGE_PJ = 1.345

# Largest difference between an SRAM's internal power and its clock
# edges' energy, as a share of the power of one clocked on every cycle
SRAM_EDGE_TOLERANCE = 0.001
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
    """Share of the run in which each SRAM's ce_in and we_in are high, and
    the transition density of its clk pin and of the clk port, from the
    activity that sign-off's power check annotated."""
    duty = {}
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.+\.u_sram)\.(ce_in|we_in|clk)\)" \{(\S+) (\S+)\}')
    port = re.compile(r'^set "::so::activity\(clk\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name, pin, transitions, probability = match.groups()
            key = (name.replace("\\", ""), pin)
            duty[key] = float(probability)
            density[key] = float(transitions)
            continue
        match = port.match(line)
        if match:
            density["clk"] = float(match.group(1))
    return duty, density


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
            values = dict(zip(words[2::2], (float(word) if "." in word else int(word) for word in words[3::2])))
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


def sram_clocking(sram_names, power, sram_activity, signoff_density, instances, figures, gates):
    """Clocked and access shares of each SRAM, with its internal power
    against the energy of the edges that reach it, its gate and its leaf
    buffer. Fails where the shares or the power disagree."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = name
    workload_ns = figures["workload_ns"]
    full_mw = 2 * SRAM_EDGE_PJ
    port_density = signoff_density.get("clk", float("nan"))
    rows = []
    unclocked = []
    disagree = []
    off_power = []
    for name in sram_names:
        activity = sram_activity[name]
        if "clocked" not in activity:
            raise SystemExit(f"no clocked count for {name} in the monitor's log")
        cycles = activity["cycles"]
        access = activity["reads"] + activity["writes"]
        clocked = activity["clocked"]
        if clocked != access or activity["clocked_idle"] != 0:
            unclocked.append(f"{name}: clocked on {clocked} edges, {activity['clocked_idle']} of them idle, "
                             f"accessed on {access}")

        # The layout's gate passes the edges that the RTL's does, or every
        # edge where the gates are held open.
        edges = clocked if gates == "gated" else cycles
        signoff_clocked = 100 * signoff_density.get((name, "clk"), float("nan")) / port_density
        if not abs(signoff_clocked - 100 * edges / cycles) <= 100 / cycles:
            disagree.append(f"{name}: clk {signoff_clocked:.4f}% against {100 * edges / cycles:.4f}%")

        internal = power[name]["internal"]
        from_edges = 2 * SRAM_EDGE_PJ * edges / workload_ns
        from_signoff = SRAM_EDGE_PJ * signoff_density.get((name, "clk"), float("nan")) * 1e-9
        if not (abs(internal - from_edges) <= SRAM_EDGE_TOLERANCE * full_mw
                and abs(internal - from_signoff) <= SRAM_EDGE_TOLERANCE * full_mw):
            off_power.append(f"{name}: internal {internal:.4f} mW, {from_edges:.4f} mW from {edges} edges, "
                             f"{from_signoff:.4f} mW from sign-off's clk activity")

        wrapper = name[:-len(".u_sram")]
        gate = power.get(wrapper + ".u_clock_gate.u_icg")
        clock_net = dict(instances[name][1]).get("clk")
        leaf = drivers.get(clock_net, "")
        leaf_mw = power[leaf]["total"] if SRAM_LEAF.match(leaf) and leaf in power else float("nan")
        rows.append([name, f"{clocked}", f"{access}", f"{100 * clocked / cycles:.2f}", f"{100 * access / cycles:.2f}",
                     f"{signoff_clocked:.2f}", f"{internal:.3f}", f"{from_edges:.3f}",
                     f"{gate['total']:.4f}" if gate else "-", leaf or "-", f"{leaf_mw:.4f}"])
    failures = []
    if unclocked:
        failures.append("SRAM clock edges differ from accesses in the monitored run:\n  " + "\n  ".join(unclocked))
    if disagree:
        failures.append("SRAM clock activity in sign-off's run differs from the "
                        + ("monitored run" if gates == "gated" else "full clock") + ":\n  " + "\n  ".join(disagree))
    if off_power:
        failures.append(f"SRAM internal power does not follow the clock edges at {SRAM_EDGE_PJ} pJ an edge:\n  "
                        + "\n  ".join(off_power))
    if failures:
        raise SystemExit("\n".join(failures))
    return table(["Instance", "Clocked", "Accessed", "Clocked (%)", "Access (%)", "Sign-off clk (%)",
                  "Internal (mW)", "From edges (mW)", "Gate (mW)", "Leaf buffer", "Leaf (mW)"],
                 rows, "lrrrrrrrrlr")


def clock_cells(power, instances):
    """The SRAM clock gates, the other clock gates and the SRAM leaf
    buffers, summed by class."""
    groups = {"SRAM clock gates": [], "other clock gates": [], "SRAM leaf buffers": []}
    for name, values in power.items():
        if SRAM_GATE.match(name):
            groups["SRAM clock gates"].append(values)
        elif CLOCK_GATE_MASTER.match(values["cell"]):
            groups["other clock gates"].append(values)
        elif SRAM_LEAF.match(name):
            groups["SRAM leaf buffers"].append(values)
    rows = []
    for label, members in groups.items():
        rows.append([label, f"{len(members)}"] + [f"{sum(value[key] for value in members):.4f}"
                                                  for key in ("internal", "switching", "leakage", "total")])
    return table(["Cells", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows, "lrrrrr")


def power_parts(power, kinds, shares, macro_mw, power_mw):
    """Disjoint parts of the total: each SRAM group's clock edges, pins,
    leakage and added power, the clock cells, the added buffers and each
    unit's logic. Fails unless they sum to sign-off's total."""
    parts = defaultdict(lambda: {"mw": 0.0, "members": defaultdict(float)})

    def add(label, name, value):
        parts[label]["mw"] += value
        parts[label]["members"][name] += value

    for name, values in power.items():
        kind, label = kinds.get(name, classify(name))
        if SRAM_NAME.match(name):
            group = "table" if ".u_table." in name else "bank"
            add(f"{group} SRAM clock edges", name, values["internal"])
            add(f"{group} SRAM pin switching", name, values["switching"])
            add(f"{group} SRAM leakage", name, values["leakage"])
            if macro_mw.get(values["cell"], 0.0):
                add(f"{group} SRAM added power", name, macro_mw[values["cell"]])
        elif SRAM_GATE.match(name):
            add("SRAM clock gates", name, values["total"])
        elif CLOCK_GATE_MASTER.match(values["cell"]):
            add("other clock gates", name, values["total"])
        elif SRAM_LEAF.match(name):
            add("SRAM leaf buffers", name, values["total"])
        elif kind == "anonymous":
            share = shares.get(name, {})
            if not share:
                add("unreached logic", name, values["total"])
            for unit, part in share.items():
                add(f"{unit} logic" if unit_order(unit)[0] == 0 else f"logic to {unit}", name, values["total"] * part)
        elif kind == "unit":
            add(f"{label} logic", name, values["total"])
        else:
            add(label, name, values["total"])
    listed = sum(part["mw"] for part in parts.values())
    if abs(power_mw - listed) > 0.001:
        raise SystemExit(f"parts sum to {listed:.6f} mW, sign-off gives {power_mw:.6f} mW")
    return parts


def pointer(label, part, sram_activity, by_source, gates):
    """What the data show would take a part down next."""
    if label.endswith("SRAM clock edges"):
        group = label.split()[0]
        members = [sram_activity[name] for name in part["members"]]
        reads = sum(member["reads"] for member in members)
        writes = sum(member["writes"] for member in members)
        edges = sum(member["clocked"] if gates == "gated" else member["cycles"] for member in members)
        idle = edges - reads - writes
        largest = max((reads, "reads"), (writes, "writes"), (idle, "idle"))
        if largest[1] == "idle":
            return (f"{idle:,} of the {edges:,} edges at the {group}s' clock pins carry no access "
                    f"({100 * idle / edges:.1f}%), so gating them takes it down next.")
        return (f"{largest[0]:,} of the {edges:,} edges at the {group}s' clock pins are {largest[1]} "
                f"({100 * largest[0] / edges:.1f}%) and every edge costs {SRAM_EDGE_PJ} pJ, so fewer "
                f"{group} {largest[1]} take it down next.")
    if label.endswith("SRAM leakage") or label.endswith("SRAM added power"):
        each = part["mw"] / len(part["members"])
        return f"Each of the {len(part['members'])} SRAMs takes {each:.3f} mW whatever it does, so only fewer SRAMs take it down."
    if label in PASS_THROUGH:
        sources = [(total, source) for (kind, source), (count, total) in by_source.items() if kind == label]
        if sources:
            total, source = max(sources)
            return f"{total:.3f} mW of it buffers {source}, so that signal's wiring takes it down next."
    top = sorted(part["members"].items(), key=lambda item: -item[1])[:3]
    return "Its largest cells are " + ", ".join(f"{name} ({value:.3f} mW)" for name, value in top) + "."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--signoff-activity", required=True)
    parser.add_argument("--limits", default="signoff/elster_prach.limits.toml")
    parser.add_argument("--gates", choices=["gated", "open"], default="gated",
                        help="open: the layout holds every SRAM clock gate open")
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
    signoff_duty, signoff_density = read_signoff_activity(options.signoff_activity)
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

    out += ["", "SRAM clocking", ""]
    out.append(sram_clocking(sram_names, power, sram_activity, signoff_density, instances, figures, options.gates))

    out += ["", "Clock gates and SRAM leaf buffers", ""]
    out.append(clock_cells(power, instances))

    out += ["", "Parts", ""]
    parts = power_parts(power, kinds, shares, macro_mw, power_mw)
    part_rows = [[label, f"{part['mw']:.3f}", f"{100 * part['mw'] / power_mw:.1f}"]
                 for label, part in sorted(parts.items(), key=lambda item: -item[1]["mw"])]
    out.append(table(["Part", "Power (mW)", "Share (%)"], part_rows, "lrr"))
    largest = max(parts, key=lambda label: parts[label]["mw"])
    out += ["", f"Largest part: {largest}, {parts[largest]['mw']:.3f} mW "
                f"({100 * parts[largest]['mw'] / power_mw:.1f}%). "
                + pointer(largest, parts[largest], sram_activity, by_source, options.gates)]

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

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_count.py   Cells, wire and chain hops that layout added
# ----------------------------------------------------------------------

import argparse
import os
import re
from collections import Counter

STAGES = ["8_scan_stitch", "9_place_global", "10_place_detail", "11_cts",
          "12_route_global", "13_route_detail", "14_final"]
FINAL = STAGES[-1]

# Placement repairs electrically only. Setup repair runs after the clock
# tree and on the global routes.
SETUP_STAGES = ("11_cts", "12_route_global")

KINDS = [
    ("fill",         re.compile(r"^FILLER")),
    ("tap",          re.compile(r"^(TAP|PHY)")),
    ("decap",        re.compile(r"^decap_")),
    ("spare",        re.compile(r"^spare_")),
    ("hold",         re.compile(r"^hold(\d+|_merged_\d+)$")),
    ("lockup",       re.compile(r"^lockup_")),
    ("clock delay",  re.compile(r"^clkdelay_")),
    ("rebuffer",     re.compile(r"^rebuffer\d+$")),
    ("load_slew",    re.compile(r"^load_slew\d+$")),
    ("port buffer",  re.compile(r"^(input|output)\d+$")),
    ("clock tree",   re.compile(r"^(clkbuf_|clksram_)")),
    ("clock trim",   re.compile(r"^clktrim_")),
    ("tie copy",     re.compile(r"^[ug_].*_\d+$")),
    ("synthesized",  re.compile(r"^(_\d+_$|u_|g_)")),
]
LEFT_OUT = ("fill", "tap", "decap", "spare")
HOLD_KINDS = ("hold", "lockup", "clock delay")
REPAIR_KINDS = ("rebuffer", "load_slew")
NUMBERED = re.compile(r"^(hold|rebuffer|load_slew|input|output)(\d+)$")
TIE_COPY = re.compile(r"_(\d+)$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
LATCH_MASTER = re.compile(r"^DLL")
READ_SOURCE = re.compile(r"^g_pair\[\d+\]\.u_pair\.bank_rdata\[")
READ_CAPTURE = re.compile(r"^g_lane\[\d+\]\.u_lane\.input_p[iq]\[")

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
COUNTED = ("COMPONENTS", "PINS", "NETS")


def fail(message):
    raise SystemExit(f"cell_count: {message}")


def plain(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def kind_of(name, master):
    for kind, pattern in KINDS:
        if pattern.match(name):
            if kind == "tie copy" and not master.startswith("TIE"):
                continue
            return kind
    fail(f"instance {name} ({master}) matches no cell class")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.inputs = set()
        self.outputs = set()
        self.clocked = False

    @property
    def area(self):
        return self.size[0] * self.size[1]


def read_lef(paths):
    masters = {}
    layers = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        master = pin = layer = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    if key == "MACRO":
                        master = masters.setdefault(words[1], Master(words[1]))
                    elif key == "LAYER" and len(words) >= 2:
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1] == "ROUTING":
                        layers.add(layer)
                    elif key == "END" and len(words) >= 2 and words[1] == layer:
                        layer = None
                    continue
                if pin is None:
                    if key == "CLASS":
                        master.kind = words[1]
                    elif key == "SIZE" and len(words) >= 4:
                        master.size = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "END" and len(words) >= 2 and words[1] == master.name:
                        master = None
                    continue
                if key == "DIRECTION":
                    if words[1] == "INPUT":
                        master.inputs.add(pin)
                    elif words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif key == "USE" and words[1] == "CLOCK":
                    master.clocked = True
                elif key == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    if not layers:
        fail("no routing layer in the LEF files, so the tech LEF is missing")
    return masters, layers


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.components = {}
        self.nets = {}
        self.ports = {}


def statements(handle, path, section, counter):
    """Yields the statements of one section, up to its END line."""
    text = []
    for line in handle:
        counter[0] += 1
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            if stripped.split()[1] != section:
                fail(f"{path}:{counter[0]}: {stripped} inside {section}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield counter[0], " ".join(text)
            text = []
    fail(f"{path}: ends inside {section}, so the file is cut short")


def read_def(path, layers=None):
    """Components of every stage, and nets and ports of the final one."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    layout = Layout(path)
    found = {}
    counter = [0]
    ended = False
    with open(path) as handle:
        for line in handle:
            counter[0] += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if key in DEF_STATEMENTS:
                if key == "UNITS":
                    layout.scale = float(words[3])
                continue
            if key not in DEF_SECTIONS:
                fail(f"{path}:{counter[0]}: unread DEF section {key}")
            if key == "BEGINEXT":
                for _ in statements(handle, path, "ENDEXT", counter):
                    pass
                continue
            declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
            seen = 0
            for number, text in statements(handle, path, key, counter):
                if not text.startswith("- "):
                    if key in COUNTED:
                        fail(f"{path}:{number}: unread {key} statement: {text[:80]}")
                    continue
                seen += 1
                if key == "COMPONENTS":
                    words = text.split()
                    if len(words) < 4:
                        fail(f"{path}:{number}: unread component: {text}")
                    layout.components[words[1]] = words[2]
                elif key == "NETS" and layers is not None:
                    read_net(layout, layers, number, text)
                elif key == "PINS" and layers is not None:
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    if not direction:
                        fail(f"{path}:{number}: pin without direction: {text[:80]}")
                    layout.ports[text.split()[1]] = direction.group(1)
            if key in COUNTED and seen != declared:
                fail(f"{path}: {seen} {key} read, {declared} declared")
            found[key] = seen
    if not ended:
        fail(f"{path}: no END DESIGN, so the file is cut short")
    if layout.scale is None or "COMPONENTS" not in found:
        fail(f"{path}: no UNITS or no COMPONENTS section")
    if layers is not None and "NETS" not in found:
        fail(f"{path}: no NETS section")
    return layout


class Net:
    def __init__(self, name, use, pins, length):
        self.name = name
        self.use = use
        self.pins = pins
        self.length = length


def read_net(layout, layers, number, text):
    words = text.rstrip(";").split()
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if close - index < 3:
            fail(f"{layout.path}:{number}: unread connection in net {name}")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    use = "SIGNAL"
    length = 0
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "USE":
                use = words[index + 2]
            index += 2
            if routing:
                index, added = read_wires(layout, layers, number, name, words, index)
                length += added
            continue
        if not routing:
            index += 1
            continue
        fail(f"{layout.path}:{number}: unread routing in net {name} at {word}")
    layout.nets[name] = Net(name, use, pins, length)


def read_wires(layout, layers, number, name, words, index):
    """Sums the wire between the points of each path, up to the next '+'."""
    length = 0
    while index < len(words) and words[index] != "+":
        layer = words[index]
        if layer not in layers:
            fail(f"{layout.path}:{number}: net {name} routed on unknown layer {layer}")
        index += 1
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                close = words.index(")", index)
                if word == "VIRTUAL":
                    last = (int(words[index + 2]), int(words[index + 3]))
                index = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                index += 1
        if index < len(words) and words[index] == "NEW":
            index += 1
    return index, length / layout.scale


# ----------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain file {path}")
    chains = {}
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                lengths[int(words[1])] = (words[2], int(words[3]), int(words[4]))
                chains.setdefault(int(words[1]), [])
            elif words[0] == "flop" and len(words) == 5:
                chain, position = int(words[1]), int(words[2])
                if chain not in chains or position != len(chains[chain]):
                    fail(f"{path}:{number}: flop out of order")
                chains[chain].append((words[4], int(words[3])))
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    for chain, (_, length, _) in lengths.items():
        if len(chains[chain]) != length:
            fail(f"{path}: chain {chain} lists {len(chains[chain])} flops, header says {length}")
    if not chains:
        fail(f"{path}: no chain")
    return chains, lengths


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Graph:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        for net in layout.nets.values():
            for pin in net.pins:
                self.pin_net[pin] = net.name

    def master(self, instance):
        return self.masters[self.layout.components[instance]]

    def driver(self, net):
        for instance, pin in self.layout.nets[net].pins:
            if instance == "PIN":
                if self.layout.ports.get(pin) == "INPUT":
                    return instance, pin
            elif pin in self.master(instance).outputs:
                return instance, pin
        return None

    def loads(self, net):
        for instance, pin in self.layout.nets[net].pins:
            if instance == "PIN":
                if self.layout.ports.get(pin) == "OUTPUT":
                    yield instance, pin
            elif pin in self.master(instance).inputs:
                yield instance, pin

    def outputs(self, instance):
        for pin in sorted(self.master(instance).outputs):
            net = self.pin_net.get((instance, pin))
            if net:
                yield net

    def inputs(self, instance):
        for pin in sorted(self.master(instance).inputs):
            net = self.pin_net.get((instance, pin))
            if net:
                yield net

    def sequential(self, instance):
        master = self.master(instance)
        return master.clocked or master.kind == "BLOCK"


def cone(graph, starts, forward):
    """Nets reached through combinational cells from the start nets."""
    seen = set(starts)
    queue = list(starts)
    while queue:
        net = queue.pop()
        if forward:
            cells = [instance for instance, _ in graph.loads(net) if instance != "PIN"]
        else:
            driver = graph.driver(net)
            cells = [driver[0]] if driver and driver[0] != "PIN" else []
        for instance in cells:
            if graph.sequential(instance):
                continue
            for following in (graph.outputs(instance) if forward else graph.inputs(instance)):
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
    return seen


def read_network(graph):
    starts = [net for name in graph.layout.components if READ_SOURCE.match(plain(name))
              for net in graph.outputs(name)]
    ends = [graph.pin_net[(name, "D")] for name in graph.layout.components
            if READ_CAPTURE.match(plain(name)) and (name, "D") in graph.pin_net]
    if not starts or not ends:
        fail("no bank read register or no lane input register in the final DEF")
    return cone(graph, starts, True) & cone(graph, ends, False)


def tree_sinks(graph, kinds, buffer):
    """Sinks of the net that a tree of repair buffers serves."""
    net = next(graph.inputs(buffer))
    while True:
        driver = graph.driver(net)
        if driver is None or driver[0] == "PIN" or kinds[driver[0]] not in REPAIR_KINDS:
            break
        net = next(graph.inputs(driver[0]))
    sinks = 0
    queue = [net]
    while queue:
        for instance, pin in graph.loads(queue.pop()):
            if instance != "PIN" and kinds[instance] in REPAIR_KINDS:
                queue.extend(graph.outputs(instance))
            else:
                sinks += 1
    return net, sinks


def scan_loads(graph, net, inversions):
    loads = []
    for instance, pin in graph.loads(net):
        if instance == "PIN":
            if pin.startswith("scan_out"):
                loads.append((instance, pin, inversions))
            continue
        master = graph.master(instance)
        if master.name.startswith("SDF") and pin == "SI":
            loads.append((instance, pin, inversions))
        elif BUFFER_MASTER.match(master.name) or LATCH_MASTER.match(master.name) and pin == "D":
            step = 1 if INVERTER_MASTER.match(master.name) else 0
            for following in graph.outputs(instance):
                loads.extend(scan_loads(graph, following, inversions + step))
    return loads


def scan_nets(graph, flop):
    """Nets from the SI pin back through buffers to a flop or a port."""
    nets = []
    net = graph.pin_net.get((flop, "SI"))
    while net:
        nets.append(net)
        driver = graph.driver(net)
        if driver is None or driver[0] == "PIN":
            break
        name = graph.master(driver[0]).name
        if LATCH_MASTER.match(name):
            net = graph.pin_net.get((driver[0], "D"))
        elif BUFFER_MASTER.match(name):
            net = next(graph.inputs(driver[0]), None)
        else:
            break
    return nets


def check_chains(graph, chains, path):
    port_nets = {pin: net.name for net in graph.layout.nets.values()
                 for instance, pin in net.pins if instance == "PIN"}
    for chain, flops in sorted(chains.items()):
        net = port_nets.get(f"scan_in[{chain}]")
        if net is None:
            fail(f"no scan_in[{chain}] in the final DEF for chain {chain} of {path}")
        traced = []
        inversions = 0
        while True:
            loads = scan_loads(graph, net, inversions)
            if len(loads) != 1:
                fail(f"chain {chain} splits or stops in the final DEF after {len(traced)} flops")
            instance, pin, inversions = loads[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {pin} in the final DEF")
                break
            traced.append((plain(instance), inversions))
            net = graph.pin_net.get((instance, "QN"))
            inversions += 1
        if traced != flops:
            for position, (listed, found) in enumerate(zip(flops, traced)):
                if listed != found:
                    fail(f"chain {chain} position {position}: {path} lists {listed[0]} "
                         f"({listed[1]} inversions), the final DEF {found[0]} ({found[1]})")
            fail(f"chain {chain}: {path} lists {len(flops)} flops, the final DEF {len(traced)}")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def ruled(lines, title):
    lines += ["", "-" * 70, title, "-" * 70, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fanout", type=int, default=32)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    masters, layers = read_lef(options.lef)
    # the final stage's own chain file, or the last one written before it
    chain_name = "14_final_chains.txt"
    if not os.path.exists(os.path.join(options.pnr, chain_name)):
        chain_name = "scan_chains.txt"
    chain_path = os.path.join(options.pnr, chain_name)
    chains, headers = read_chains(chain_path)
    stages = {}
    for stage in STAGES:
        path = os.path.join(options.pnr, stage + ".def")
        stages[stage] = read_def(path, layers if stage == FINAL else None)
    final = stages[FINAL]

    # cell classes
    kinds = {}
    for name, master in final.components.items():
        if master not in masters or masters[master].size is None:
            fail(f"instance {name}: master {master} has no SIZE in the LEF files")
        kinds[name] = kind_of(name, master)
    first = {}
    for stage in STAGES:
        for name in stages[stage].components:
            first.setdefault(name, stage)

    def area(name, layout=final):
        return masters[layout.components[name]].area

    def block(name):
        return masters[final.components[name]].kind == "BLOCK"

    graph = Graph(final, masters)
    check_chains(graph, chains, chain_path)

    lines = [f"cell count of {os.path.abspath(options.pnr)}",
             f"stage DEFs: {', '.join(STAGES)}; chain file {chain_name}",
             "areas in um2 from the LEF SIZE; lengths in um from the final DEF's routes"]

    # standard cells
    ruled(lines, "1. Standard cells")
    lines.append("Standard cells leave out spares, decap, taps, fill and the SRAM macros.\n")
    total = Counter()
    total_area = Counter()
    macros = 0
    for name, kind in kinds.items():
        if block(name):
            macros += 1
            continue
        total[kind] += 1
        total_area[kind] += area(name)
    counted = [kind for kind, _ in KINDS if kind not in LEFT_OUT]
    lines.append(f"{'class':<20} {'cells':>8} {'area':>11}")
    for kind in counted:
        lines.append(f"{kind:<20} {total[kind]:>8} {total_area[kind]:>11.2f}")
    cells = sum(total[kind] for kind in counted)
    cell_area = sum(total_area[kind] for kind in counted)
    lines.append(f"{'standard cells':<20} {cells:>8} {cell_area:>11.2f}")
    baseline = stages[STAGES[0]]
    synthesized = [name for name, master in baseline.components.items()
                   if kind_of(name, master) == "synthesized" and masters[master].kind != "BLOCK"]
    for name in synthesized:
        if baseline.components[name] not in masters or masters[baseline.components[name]].size is None:
            fail(f"instance {name}: master {baseline.components[name]} has no SIZE in the LEF files")
    lines.append("")
    lines.append(f"synthesized cells at {STAGES[0]}: {len(synthesized)} cells, "
                 f"{sum(area(name, baseline) for name in synthesized):.2f} um2; "
                 f"at {FINAL}: {total['synthesized']} cells, {total_area['synthesized']:.2f} um2 "
                 f"(cells resized and buffers removed by repair)")
    left = Counter(kinds[name] for name in kinds if kinds[name] in LEFT_OUT)
    lines.append("left out: " + ", ".join(f"{kind} {left[kind]}" for kind in LEFT_OUT)
                 + f", SRAM macros {macros}")

    # hold cells
    ruled(lines, "2. Hold cells")
    hold = [name for name in kinds if kinds[name] in HOLD_KINDS]
    by_master = Counter(final.components[name] for name in hold if kinds[name] == "hold")
    lines.append("Hold buffers by master\n")
    lines.append(f"{'master':<24} {'cells':>8} {'area':>11}")
    for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{master:<24} {count:>8} {count * masters[master].area:>11.2f}")
    lines.append("")
    lines.append(f"{'class':<24} {'cells':>8} {'area':>11}")
    for kind in HOLD_KINDS:
        members = [name for name in hold if kinds[name] == kind]
        lines.append(f"{kind:<24} {len(members):>8} {sum(map(area, members)):>11.2f}")
    hold_area = sum(map(area, hold))
    lines.append(f"{'hold cells':<24} {len(hold):>8} {hold_area:>11.2f}")
    lines.append("")
    lines.append("Hold cells by the stage that added them\n")
    for stage in STAGES[1:]:
        members = [name for name in hold if first[name] == stage]
        lines.append(f"{stage:<24} {len(members):>8} {sum(map(area, members)):>11.2f}")

    # repair buffers
    ruled(lines, "3. Repair buffers")
    repair = [name for name in kinds if kinds[name] in REPAIR_KINDS]
    lines.append("Repair buffers by the first stage DEF that holds them\n")
    lines.append(f"{'stage':<20} {'prefix':<12} {'cells':>8} {'area':>11}")
    for stage in STAGES[1:]:
        for kind in REPAIR_KINDS:
            members = [name for name in repair if first[name] == stage and kinds[name] == kind]
            lines.append(f"{stage:<20} {kind:<12} {len(members):>8} {sum(map(area, members)):>11.2f}")
    repair_area = sum(map(area, repair))
    lines.append(f"{'all':<20} {'':<12} {len(repair):>8} {repair_area:>11.2f}")

    # Each inserted instance takes the next number of one counter, and an
    # electrical repair keeps every buffer that it adds, so its buffers
    # carry an unbroken run of numbers. Within one round of repairs (up to
    # the next hold buffer), buffers after the first break came from setup
    # repair, which tries and takes back buffers.
    setup = set()
    for stage in SETUP_STAGES:
        numbers = {}
        for name in kinds:
            if first[name] != stage:
                continue
            match = NUMBERED.match(name) or (kinds[name] == "tie copy" and TIE_COPY.search(name))
            if match:
                numbers[int(match.groups()[-1])] = name
        expected = None
        broken = False
        for number in sorted(numbers):
            kind = kinds[numbers[number]]
            if kind == "hold":
                expected = None
                broken = False
                continue
            if kind in REPAIR_KINDS:
                if broken or (expected is not None and number != expected):
                    broken = True
                    setup.add(numbers[number])
                expected = number + 1
            elif expected is not None:
                expected = number + 1

    network = read_network(graph)
    classes = {}
    trees = {}
    for name in repair:
        output = next(graph.outputs(name), None)
        root, sinks = tree_sinks(graph, kinds, name)
        trees[name] = (root, sinks)
        if output in network:
            classes[name] = "read network"
        elif sinks >= options.fanout:
            classes[name] = "high fanout"
        elif name in setup:
            classes[name] = "setup"
        else:
            classes[name] = "slew and capacitance"
    lines.append("")
    lines.append("Repair buffers by net class, each buffer in the first class that fits\n")
    lines.append(f"{'class':<22} {'cells':>8} {'area':>11}  rule")
    rules = {
        "read network": "output net between a bank read register and a lane input register",
        "high fanout": f"its buffer tree serves a net of {options.fanout} sinks or more",
        "setup": "added by setup repair (numbering, see below)",
        "slew and capacitance": "the rest of electrical repair",
    }
    for label, rule in rules.items():
        members = [name for name in repair if classes[name] == label]
        lines.append(f"{label:<22} {len(members):>8} {sum(map(area, members)):>11.2f}  {rule}")
    lines.append("")
    roots = Counter()
    for name, (root, sinks) in trees.items():
        if classes[name] == "high fanout":
            roots[(plain(root), sinks)] += 1
    lines.append("High-fanout trees, largest first\n")
    lines.append(f"{'net':<44} {'sinks':>7} {'buffers':>8}")
    for (root, sinks), count in sorted(roots.items(), key=lambda item: -item[0][1])[:12]:
        lines.append(f"{root:<44} {sinks:>7} {count:>8}")
    lines.append(f"({len(roots)} trees in all)")
    lines.append("")
    lines.append(f"setup repair buffers by numbering: {len(setup)} "
                 f"({', '.join(f'{stage} {sum(1 for name in setup if first[name] == stage)}' for stage in SETUP_STAGES)})")
    lines.append(f"hold cells and repair buffers: {len(hold) + len(repair)} cells, "
                 f"{hold_area + repair_area:.2f} um2 "
                 f"({100.0 * (hold_area + repair_area) / cell_area:.1f}% of standard-cell area)")

    # wire
    ruled(lines, "4. Routed wire")
    scan_flops = [name for name, master in final.components.items() if master.startswith("SDF")]
    scan = set()
    for flop in scan_flops:
        scan.update(scan_nets(graph, flop))
    scan_only = {net for net in scan if all(
        instance == "PIN" or (graph.master(instance).name.startswith("SDF") and pin == "SI")
        or BUFFER_MASTER.match(graph.master(instance).name) and kinds[instance] in ("hold", "port buffer")
        for instance, pin in graph.loads(net))}
    unrouted = [net for net in final.nets.values() if net.length == 0 and len(net.pins) > 1]
    groups = [
        ("signal nets", [net for net in final.nets.values() if net.use == "SIGNAL"]),
        ("clock nets", [net for net in final.nets.values() if net.use == "CLOCK"]),
        ("scan nets", [final.nets[net] for net in scan]),
        ("scan-only nets", [final.nets[net] for net in scan_only]),
    ]
    lines.append("Scan nets reach a scan flop's SI pin, with the buffers before it. Most start at a")
    lines.append("flop's QN and carry its function too; scan-only nets load nothing but SI pins and")
    lines.append("hold or port buffers.\n")
    lines.append(f"{'nets':<18} {'count':>8} {'length um':>12}")
    for label, members in groups:
        lines.append(f"{label:<18} {len(members):>8} {sum(net.length for net in members):>12.1f}")
    lines.append(f"\nnets of two or more pins without routes: {len(unrouted)}")

    # chain hops
    ruled(lines, "5. Chain hops across clock leaves")
    lines.append("A hop joins two neighbouring flops of a chain, through any hold buffers between")
    lines.append("them. It crosses when the two CLK pins hang on different nets.\n")
    lines.append(f"{'chain':>5} {'clock':<9} {'flops':>6} {'hops':>6} {'across':>7}")
    hops = across = 0
    for chain, flops in sorted(chains.items()):
        leaves = []
        for flop, _ in flops:
            name = next((component for component in (flop, escape(flop)) if component in final.components), None)
            if name is None or (name, "CLK") not in graph.pin_net:
                fail(f"chain {chain}: no CLK net for {flop} in the final DEF")
            leaves.append(graph.pin_net[(name, "CLK")])
        crossed = sum(1 for launch, capture in zip(leaves, leaves[1:]) if launch != capture)
        hops += len(leaves) - 1
        across += crossed
        lines.append(f"{chain:>5} {headers[chain][0]:<9} {len(flops):>6} {len(leaves) - 1:>6} {crossed:>7}")
    lines.append(f"{'all':>5} {'':<9} {sum(map(len, chains.values())):>6} {hops:>6} {across:>7}")
    lines.append("")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cell count: {cells} standard cells, {len(hold)} hold cells, {len(repair)} repair buffers, "
          f"report in {options.report}")


if __name__ == "__main__":
    main()

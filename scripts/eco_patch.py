#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py   Netlist edits of a late change on the routed database
# ----------------------------------------------------------------------
"""Find where a mapped change cone attaches to the start netlist, and write
the database edits that insert it.

The attach points are given by function, not by name: synthesis renames
gates and nets, so each input of the cone is the net whose value under
random simulation of the start netlist equals a reference function of the
named registers. The cone's outputs then take over the named sinks.
"""

import argparse
import gzip
import json
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), expression)
    if expression.strip() in ("1", "0"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda v: constant
    code = compile(expression, "<liberty>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    assigns = []
    ports = {"input": [], "output": []}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            bus = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = bus.group(5).lstrip("\\")
            if bus.group(2):
                high, low = int(bus.group(3)), int(bus.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[words[0]].append("%s[%d]" % (name, bit))
            else:
                ports[words[0]].append(name)
            continue
        if words[0] in ("wire", "inout", "module"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            assigns.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("unparsed netlist statement: %s" % statement[:120])
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, assigns, ports


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Simulation:
    def __init__(self, instances, assigns, ports, library, seed):
        self.instances = instances
        self.library = library
        self.random = random.Random(seed)
        self.drivers = {}
        self.sinks = {}
        self.functions = {}
        for name, (cell, connections) in instances.items():
            info = library.get(cell)
            for pin, net in connections.items():
                if info and pin in info["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.assigns = assigns
        self.ports = ports
        self.values = {}

    def combinational(self, name):
        info = self.library.get(self.instances[name][0])
        return info is not None and not info["sequential"] and all(info["outputs"].values())

    def free(self, net, value):
        self.values[net] = value & MASK

    def run(self, free_values):
        """Evaluate every net driven by combinational cells. Nets that no
        combinational cell drives take free_values, or a random word."""
        values = {}
        pending = {}
        order = []
        for name, (cell, connections) in self.instances.items():
            if not self.combinational(name):
                info = self.library.get(cell)
                for pin, net in connections.items():
                    if info is None or pin in info["outputs"] or pin not in info["inputs"]:
                        if net not in values and net in self.drivers and self.drivers[net][0] == name:
                            values[net] = free_values.get(net, self.random.getrandbits(WIDTH))
        for net in self.ports["input"]:
            values[net] = free_values.get(net, self.random.getrandbits(WIDTH))
        values["1'b0"] = 0
        values["1'b1"] = MASK
        compiled = {}
        for name, (cell, connections) in self.instances.items():
            if self.combinational(name):
                info = self.library[cell]
                inputs = [connections[pin] for pin in info["inputs"] if pin in connections]
                pending[name] = inputs
                if cell not in compiled:
                    compiled[cell] = {pin: compile_function(text, info["inputs"])
                                      for pin, text in info["outputs"].items()}
        # topological order by repeated sweeps of a ready list
        waiting = {}
        ready = []
        for name, inputs in pending.items():
            missing = [net for net in inputs if net not in values]
            if missing:
                for net in missing:
                    waiting.setdefault(net, []).append(name)
                pending[name] = set(missing)
            else:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell, connections = self.instances[name]
            info = self.library[cell]
            inputs = {pin: values.get(connections.get(pin), 0) for pin in info["inputs"]}
            for pin, function in compiled[cell].items():
                net = connections.get(pin)
                if net is None:
                    continue
                values[net] = function(inputs)
                for sink in waiting.pop(net, []):
                    pending[sink].discard(net)
                    if not pending[sink]:
                        ready.append(sink)
        for target, source in self.assigns:
            if source in values:
                values[target] = values[source]
        self.values = values
        return values


# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

def register_output(instances, name):
    """Net and polarity of a register's output, by the register's name."""
    cell, connections = instances[name]
    if "Q" in connections:
        return connections["Q"], False
    return connections["QN"], True


def find_register(instances, pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise SystemExit("register %s matches %d instances" % (pattern, len(found)))
    return found[0]


# The layout cursor's registers that the change's second part reads and
# whose next states it takes over; the lane register has the width of the
# layout's six lanes.
ECO1_CURSOR = {"next_used": r"u_scheduler\.plan_next_used\$.*",
               "cur_valid": r"u_scheduler\.plan_cur_valid\$.*"}
ECO1_LANE_BITS = 3


def eco1_points(instances):
    """Priority first: a second find-first in front of the next-index register,
    and the layout cursor's hand-over in the round's last lane."""
    points = {"registers": {}}
    for index in range(32):
        points["registers"]["valid%d" % index] = find_register(instances, r"u_scheduler\.entry_valid\[%d\]\$.*" % index)
        points["registers"]["started%d" % index] = find_register(instances, r"u_scheduler\.entry_started\[%d\]\$.*" % index)
        points["registers"]["priority%d" % index] = find_register(instances, r"u_scheduler\.entry_priority\[%d\]\$.*" % index)
    for key, pattern in ECO1_CURSOR.items():
        points["registers"][key] = find_register(instances, pattern)
    for bit in range(ECO1_LANE_BITS):
        points["registers"]["lane%d" % bit] = find_register(instances, r"u_scheduler\.plan_lane\[%d\]\$.*" % bit)
    if any(re.fullmatch(r"u_scheduler\.plan_lane\[%d\]\$.*" % ECO1_LANE_BITS, name) for name in instances):
        raise SystemExit("u_scheduler.plan_lane is wider than %d bits" % ECO1_LANE_BITS)
    return points


def eco1_stimulus(rand):
    """Mostly started entries, so that the first eligible one falls anywhere."""
    words = {}
    for index in range(32):
        words["started%d" % index] = rand.getrandbits(WIDTH) | rand.getrandbits(WIDTH)
    return words


def eco1_targets(state):
    """The find-first over entry_valid & ~entry_started, as the base computes it."""
    targets = {"index_base[%d]" % bit: 0 for bit in range(5)}
    for lane in range(WIDTH):
        first = 0
        for index in range(32):
            if (state["valid%d" % index] >> lane) & 1 and not (state["started%d" % index] >> lane) & 1:
                first = index
                break
        for bit in range(5):
            targets["index_base[%d]" % bit] |= ((first >> bit) & 1) << lane
    return targets


def eco2_points(instances):
    """Rounding and saturation: the cone that ends at the truncation register."""
    points = {"registers": {}}
    for index in range(36):
        points["registers"]["half%d" % index] = find_register(instances, r"u_combine\.half\[%d\]\$.*" % index)
    for index in range(5):
        points["registers"]["window%d" % index] = find_register(instances, r"u_combine\.window_q\[%d\]\$.*" % index)
    for index in range(12):
        points["registers"]["truncated%d" % index] = find_register(instances, r"u_combine\.truncated\[%d\]\$.*" % index)
    return points


def eco2_stimulus(rand):
    """Dumps of every width, so that the window's range test sees both outcomes."""
    words = {"half%d" % index: 0 for index in range(36)}
    windows = {"window%d" % index: 0 for index in range(5)}
    for lane in range(WIDTH):
        width = rand.randint(1, 36)
        value = rand.getrandbits(width)
        if value >> (width - 1):
            value |= ((1 << 36) - 1) ^ ((1 << width) - 1)
        for index in range(36):
            words["half%d" % index] |= ((value >> index) & 1) << lane
        window = rand.randint(0, 31)
        for index in range(5):
            windows["window%d" % index] |= ((window >> index) & 1) << lane
    words.update(windows)
    return words


def eco2_targets(state):
    outside = 0
    for lane in range(WIDTH):
        half = 0
        for index in range(36):
            half |= ((state["half%d" % index] >> lane) & 1) << index
        if half >> 35:
            half -= 1 << 36
        window = 0
        for index in range(5):
            window |= ((state["window%d" % index] >> lane) & 1) << index
        above = half >> (window + 11)
        if above not in (0, -1):
            outside |= 1 << lane
    return {"outside": outside}


CHANGES = {
    "eco1": (eco1_points, eco1_stimulus, eco1_targets),
    "eco2": (eco2_points, eco2_stimulus, eco2_targets),
}


def match_nets(simulation, targets):
    """Nets equal to each target or to its complement, over every draw."""
    by_value = {}
    for net, value in simulation.values.items():
        by_value.setdefault(value, []).append(net)
    found = {}
    for name, value in targets.items():
        if value in (0, MASK):
            raise SystemExit("target %s is constant over the draw" % name)
        plain = sorted(by_value.get(value, []))
        inverted = sorted(by_value.get(value ^ MASK, []))
        found[name] = {"plain": plain, "inverted": inverted}
    return found


# ----------------------------------------------------------------------
# Attach points
# ----------------------------------------------------------------------

def frontier(simulation, library, nets):
    """Of several nets with one function, those whose sinks leave the set."""
    outside = []
    for net in nets:
        for sink, pin in simulation.sinks.get(net, []):
            cell, connections = simulation.instances[sink]
            outputs = [connections[out] for out in library.get(cell, {"outputs": {}})["outputs"] if out in connections]
            if not any(output in nets for output in outputs):
                outside.append((sink, pin))
    return outside


def inverter_input(simulation, library, net):
    """The input net of the inverter that drives net, if one does."""
    driver = simulation.drivers.get(net)
    if driver is None:
        return None
    cell, connections = simulation.instances[driver[0]]
    info = library.get(cell)
    if info is None or info["sequential"] or len(info["inputs"]) != 1:
        return None
    function = info["outputs"].get(driver[1]) or ""
    if re.fullmatch(r"\(?\s*!\s*%s\s*\)?" % info["inputs"][0], function.strip()):
        return connections.get(info["inputs"][0])
    return None


def eco1_attach(simulation, library, instances, points, matches):
    inputs = {}
    outputs = {}
    for index in range(32):
        for key, port in (("valid", "valid_n"), ("started", "started_n"), ("priority", "priority_n")):
            net, inverted = register_output(instances, points["registers"]["%s%d" % (key, index)])
            if not inverted:
                raise SystemExit("%s%d has a true output; the cone takes QN" % (key, index))
            inputs["%s[%d]" % (port, index)] = net
    # The cursor's next states come in from its registers' data pins, which
    # then take the cone's outputs; its state comes from their QN outputs.
    # The valid register's next state is taken inverted: from the input of
    # the inverter that drives the pin, or else through an added one.
    for key in ECO1_CURSOR:
        register = points["registers"][key]
        data = instances[register][1]["D"]
        if key == "cur_valid":
            complement = inverter_input(simulation, library, data)
            if complement:
                inputs["%s_base_n" % key] = complement
            else:
                INVERTED_INPUTS["%s_base_n" % key] = data
        else:
            inputs["%s_base" % key] = data
        outputs["%s_d" % key] = [(register, "D")]
        net, inverted = register_output(instances, register)
        if not inverted:
            raise SystemExit("%s has a true output; the cone takes QN" % key)
        inputs["%s_n" % key] = net
    for bit in range(ECO1_LANE_BITS):
        net, inverted = register_output(instances, points["registers"]["lane%d" % bit])
        if not inverted:
            raise SystemExit("lane%d has a true output; the cone takes QN" % bit)
        inputs["lane_n[%d]" % bit] = net
    for bit in range(5):
        found = matches["index_base[%d]" % bit]
        # Where both polarities are there, one must hang behind the other, so
        # that it follows once the first one's sinks are rewired.
        def behind(nets):
            outputs = set()
            for net in nets:
                for sink, pin in simulation.sinks.get(net, []):
                    cell, connections = simulation.instances[sink]
                    outputs.update(connections[out] for out in library.get(cell, {"outputs": {}})["outputs"]
                                   if out in connections)
            return outputs

        polarity = "plain" if found["plain"] else "inverted"
        if found["plain"] and found["inverted"]:
            if set(found["inverted"]) <= behind(found["plain"]):
                polarity = "plain"
            elif set(found["plain"]) <= behind(found["inverted"]):
                polarity = "inverted"
            else:
                raise SystemExit("index_base[%d]: nets %s and inverted %s, neither behind the other"
                                 % (bit, found["plain"], found["inverted"]))
        if not found["plain"] and not found["inverted"]:
            raise SystemExit("index_base[%d]: no net carries it" % bit)

        # A bit that the base carries inverted takes an inverter on the way
        # in, and its sinks get the cone's bit through another.
        sinks = frontier(simulation, library, set(found[polarity]))
        last = [net for net in found[polarity]
                if any(sink in sinks for sink in simulation.sinks.get(net, []))]
        if polarity == "plain":
            inputs["index_base[%d]" % bit] = last[0]
            outputs["index[%d]" % bit] = sinks
        else:
            INVERTED_INPUTS["index_base[%d]" % bit] = last[0]
            INVERTED_OUTPUTS["index[%d]" % bit] = sinks
    return inputs, outputs


def eco2_attach(simulation, library, instances, points, matches):
    inputs = {}
    outputs = {}
    for index in range(12):
        register = points["registers"]["truncated%d" % index]
        inputs["shifted[%d]" % index] = instances[register][1]["D"]
        outputs["truncated_d[%d]" % index] = [(register, "D")]
    # The cone takes the range test inverted. Where synthesis carries it
    # only true, an inverter takes it in.
    if matches["outside"]["inverted"]:
        inputs["outside_n"] = matches["outside"]["inverted"][0]
    elif matches["outside"]["plain"]:
        INVERTED_INPUTS["outside_n"] = matches["outside"]["plain"][0]
    else:
        raise SystemExit("no net carries the range test")
    for index in range(36):
        net, inverted = register_output(instances, points["registers"]["half%d" % index])
        if not inverted:
            raise SystemExit("half%d has a true output; the cone takes QN" % index)
        inputs["half_n[%d]" % index] = net
    for index in range(5):
        net, inverted = register_output(instances, points["registers"]["window%d" % index])
        if not inverted:
            raise SystemExit("window%d has a true output; the cone takes QN" % index)
        inputs["window_n[%d]" % index] = net
    return inputs, outputs


ATTACH = {"eco1": eco1_attach, "eco2": eco2_attach}


# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

def cone_cells(cone, library, used_outputs):
    """Cells of the mapped cone that some used output needs."""
    instances, assigns, ports = cone
    alias = dict(assigns)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin in library[cell]["outputs"]:
            if pin in connections:
                drivers[connections[pin]] = name
    needed = set()
    stack = [alias.get(port, port) for port in used_outputs]
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in needed:
            continue
        needed.add(name)
        cell, connections = instances[name]
        stack.extend(alias.get(connections[pin], connections[pin]) for pin in library[cell]["inputs"] if pin in connections)
    return needed, alias


def merge_cones(paths):
    """The mapped cones as one netlist. Ports keep their names, and the
    cells and inner nets of every cone but the first take the cone's file
    name as a prefix."""
    instances, assigns, ports = {}, [], {"input": [], "output": []}
    for number, path in enumerate(paths):
        cone_instances, cone_assigns, cone_ports = read_netlist(path)
        own = set(cone_ports["input"]) | set(cone_ports["output"])
        clash = own & (set(ports["input"]) | set(ports["output"]))
        if clash:
            raise SystemExit("%s: ports %s are in another cone too" % (path, " ".join(sorted(clash))))
        prefix = "" if number == 0 else re.sub(r"\.v$", "", path.split("/")[-1]) + "_"

        def rename(net):
            return net if net in own or net in ("1'b0", "1'b1") else prefix + net

        for name, (cell, connections) in cone_instances.items():
            instances[prefix + name] = (cell, {pin: rename(net) for pin, net in connections.items()})
        assigns.extend((rename(target), rename(source)) for target, source in cone_assigns)
        for direction in ports:
            ports[direction].extend(cone_ports[direction])
    return instances, assigns, ports


# cone ports that meet the base through an inverter, filled by the attach
INVERTED_INPUTS = {}
INVERTED_OUTPUTS = {}
INVERTER = "INVx2_ASAP7_75t_L"


def write_edits(change, cone, library, inputs, outputs, handle):
    instances, assigns, ports = cone
    needed, alias = cone_cells(cone, library, list(outputs) + list(INVERTED_OUTPUTS))
    prefix = change + "_"
    nets = {}

    def net_of(name):
        name = alias.get(name, name)
        if name in inputs:
            return ("old", inputs[name])
        if name in ("1'b0", "1'b1"):
            raise SystemExit("the cone ties a pin to a constant: %s" % name)
        return ("new", prefix + re.sub(r"[\[\]]", "_", name).strip("_"))

    handle.write("# Edits of the change %s, written by scripts/eco_patch.py\n" % change)
    handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
    created = set()
    touched = set()
    for name in sorted(needed):
        cell, connections = instances[name]
        instance = prefix + re.sub(r"[^A-Za-z0-9_]", "", name)
        handle.write("eco_instance %s %s\n" % (instance, cell))
        for pin, net in sorted(connections.items()):
            kind, real = net_of(net)
            if kind == "new" and real not in created:
                handle.write("eco_net %s\n" % real)
                created.add(real)
            if kind == "old":
                touched.add(real)
            handle.write("eco_connect %s %s {%s}\n" % (instance, pin, real))
    for port, sinks in sorted(outputs.items()):
        kind, real = net_of(port)
        if kind == "old":
            raise SystemExit("cone output %s is an existing net" % port)
        for sink, pin in sinks:
            handle.write("eco_rewire {%s} %s {%s}\n" % (sink, pin, real))

    inverters = 0
    for port, old_net in sorted(INVERTED_INPUTS.items()):
        kind, real = net_of(port)
        if kind == "old":
            raise SystemExit("inverted cone input %s is an existing net" % port)
        instance = prefix + "invert_" + re.sub(r"[^A-Za-z0-9_]", "", port)
        if real not in created:
            handle.write("eco_net %s\n" % real)
            created.add(real)
        handle.write("eco_instance %s %s\n" % (instance, INVERTER))
        handle.write("eco_connect %s A {%s}\n" % (instance, old_net))
        handle.write("eco_connect %s Y {%s}\n" % (instance, real))
        touched.add(old_net)
        inverters += 1
    for port, sinks in sorted(INVERTED_OUTPUTS.items()):
        kind, real = net_of(port)
        if kind == "old":
            raise SystemExit("cone output %s is an existing net" % port)
        instance = prefix + "invert_" + re.sub(r"[^A-Za-z0-9_]", "", port)
        inverted = real + "_n"
        handle.write("eco_net %s\n" % inverted)
        handle.write("eco_instance %s %s\n" % (instance, INVERTER))
        handle.write("eco_connect %s A {%s}\n" % (instance, real))
        handle.write("eco_connect %s Y {%s}\n" % (instance, inverted))
        for sink, pin in sinks:
            handle.write("eco_rewire {%s} %s {%s}\n" % (sink, pin, inverted))
        inverters += 1

    handle.write("set eco_cells %d\n" % (len(needed) + inverters))
    handle.write("set eco_touched_nets {%s}\n" % " ".join("{%s}" % net for net in sorted(touched)))
    rewired = sum(len(sinks) for sinks in outputs.values()) + sum(len(sinks) for sinks in INVERTED_OUTPUTS.values())
    return len(needed) + inverters, len(touched), rewired


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, choices=sorted(CHANGES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cone", nargs="+",
                        help="mapped cone netlists, cone.v first; with them the edits are written")
    parser.add_argument("--edits", help="Tcl file of the database edits")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances, assigns, ports = read_netlist(arguments.netlist)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    points_of, stimulus_of, targets_of = CHANGES[arguments.change]
    points = points_of(instances)

    simulation = Simulation(instances, assigns, ports, library, arguments.seed)
    rand = random.Random(arguments.seed)
    free = {}
    state = {}
    forced = stimulus_of(rand)
    for key, register in points["registers"].items():
        net, inverted = register_output(instances, register)
        value = forced.get(key, rand.getrandbits(WIDTH))
        state[key] = value
        free[net] = value ^ MASK if inverted else value
    simulation.run(free)
    matches = match_nets(simulation, targets_of(state))
    inputs, outputs = ATTACH[arguments.change](simulation, library, instances, points, matches)

    result = {"change": arguments.change, "black_boxes": unknown, "matches": matches,
              "inputs": inputs, "outputs": outputs,
              "inverted_inputs": INVERTED_INPUTS, "inverted_outputs": INVERTED_OUTPUTS}
    if arguments.cone:
        cone = merge_cones(arguments.cone)
        with open(arguments.edits, "w") as handle:
            cells, touched, sinks = write_edits(arguments.change, cone, library, inputs, outputs, handle)
        result.update(cells=cells, touched_nets=touched, rewired_pins=sinks)
        print("%s: %d cone cells, %d existing nets touched, %d pins rewired" % (arguments.change, cells, touched, sinks))
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()

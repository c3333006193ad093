# ============================================================================
# spare_patch.py : netlist patch mapped onto free spare cells
# ============================================================================
import argparse
import math
import re
import sys

from checkout_path import shown
from spare_cells import scan_path

# Input pins of each spare function in the patch's order, and its output
PINS = {
    "nand2": (["A", "B"], "Y"),
    "nor2":  (["A", "B"], "Y"),
    "xor2":  (["A", "B"], "X"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "o21ai": (["A1", "A2", "B1"], "Y"),
    "mux2":  (["A0", "A1", "S"], "X"),
    "inv":   (["A"], "Y"),
    "buf":   (["A"], "X"),
    "delay": (["A"], "X"),
    "flop":  (["D"], "Q"),
    "diode": (["A"], None),
}


def fail(message):
    sys.exit(f"spare_patch: {message}")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# DEF
# ============================================================================
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.places = {}
        self.masters = {}
        self.nets = {}
        self.order = []
        self.pin_net = {}
        self.read_components()
        self.read_nets()

    def section(self, keyword):
        start = next((i for i, line in enumerate(self.lines) if line.startswith(keyword + " ")), None)
        end = next((i for i, line in enumerate(self.lines) if line.startswith("END " + keyword)), None)
        if start is None or end is None:
            fail(f"no {keyword} section in the DEF")
        return start, end

    def read_components(self):
        start, end = self.section("COMPONENTS")
        pattern = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
        for line in self.lines[start + 1:end]:
            match = pattern.match(line)
            if match:
                self.masters[match.group(1)] = match.group(2)
                self.places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    # A net is kept as its connections and the text of its routing, so that
    # an unchanged net is written back exactly as read.
    def read_nets(self):
        self.nets_start, self.nets_end = self.section("NETS")
        index = self.nets_start + 1
        while index < self.nets_end:
            line = self.lines[index]
            if not line.startswith("    - "):
                fail(f"unread line {index + 1} in NETS: {line[:60]}")
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
            text = self.lines[first:index + 1]
            index += 1
            name = line.split()[1]
            header = []
            for part in text:
                header.append(part)
                if "+ " in part:
                    break
            joined = " ".join(header)
            joined = joined[:joined.index("+ ")] if "+ " in joined else joined.rstrip(" ;")
            pins = re.findall(r"\( (\S+) (\S+) \)", joined)
            self.nets[name] = {"pins": pins, "text": text, "changed": False}
            self.order.append(name)
            for pin in pins:
                self.pin_net[pin] = name

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    # A net that lost a pin is routed anew, since its old wire still reaches
    # that pin. A net that only gained pins keeps its wire and is extended.
    def move_pin(self, instance, pin, target):
        source = self.pin_net.get((instance, pin))
        if source is not None:
            self.nets[source]["pins"].remove((instance, pin))
            self.nets[source]["changed"] = True
            self.nets[source]["lost"] = True
        if target not in self.nets:
            self.nets[target] = {"pins": [], "text": None, "changed": True, "lost": True}
            self.order.append(target)
        self.nets[target]["pins"].append((instance, pin))
        self.nets[target]["changed"] = True
        self.pin_net[(instance, pin)] = target

    def extended(self, name):
        net = self.nets[name]
        return net["changed"] and not net.get("lost") and net["text"] is not None

    def position(self, net):
        points = [self.places[instance] for instance, _ in self.nets.get(net, {"pins": []})["pins"]
                  if instance in self.places]
        return points

    # A rerouted net loses its wiring here and an extended net keeps it; the
    # layout's routing step gives both their new wiring.
    def write(self, path):
        out = self.lines[:self.nets_start]
        written = [name for name in self.order if self.nets[name]["pins"] or not self.nets[name]["changed"]]
        out.append(f"NETS {len(written)} ;")
        for name in written:
            net = self.nets[name]
            if not net["changed"]:
                out.extend(net["text"])
                continue
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in net["pins"])
            if self.extended(name):
                original = "\n".join(net["text"])
                rest = original[original.index("+ ", len(name) + 6):]
                out.append(f"    - {name} {pins}")
                out.extend(("      " + rest).split("\n"))
                continue
            use = "SIGNAL"
            if net["text"] is not None:
                match = re.search(r"\+ USE (\w+)", "\n".join(net["text"]))
                use = match.group(1) if match else use
            out.append(f"    - {name} {pins} + USE {use} ;")
        out.extend(self.lines[self.nets_end:])
        with open(path, "w") as handle:
            handle.write("\n".join(out))


# ============================================================================
# Spares
# ============================================================================
def read_spares(path, layout):
    spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            cluster, zone, x, y, instance, master, function = fields
            if instance not in layout.places:
                fail(f"{path}:{number}: spare {instance} is not placed in the DEF")
            spares.append({"cluster": cluster, "zone": zone, "instance": instance,
                           "master": master, "function": function, "free": True, "used": False,
                           "buffers": []})
    gates = {spare["cluster"]: spare for spare in spares if spare["function"] == "gate"}
    for spare in spares:
        spare["free"] = is_free(spare, layout, gates)
    return spares, gates


# A spare is free while every input is on its cluster's tie-low net and its
# output is open. A flop's Q may carry the scan path, through the buffers
# that hold repair put there, and its cluster gate's enable, because using
# the flop adds loads to Q and leaves that path as it is. A flop also needs
# its clock on the GCLK of its cluster's clock gate, which the mapping ties
# on. A free gate has its enable on its flop's Q.
def is_free(spare, layout, gates):
    if spare["function"] == "gate":
        return layout.net_of(spare["instance"], "GATE") == spare["cluster"] + "_flop_q"
    if spare["function"] not in PINS:
        return False
    if spare["function"] == "flop":
        gate = gates.get(spare["cluster"])
        clock = layout.net_of(spare["instance"], "CLK")
        if gate is None or clock is None or clock != layout.net_of(gate["instance"], "GCLK"):
            return False
    inputs, output = PINS[spare["function"]]
    if spare["function"] == "diode":
        return layout.net_of(spare["instance"], "A") is None
    low = spare["cluster"] + "_low"
    for pin in inputs:
        if layout.net_of(spare["instance"], pin) != low:
            return False
    if output is None:
        return True
    net = layout.net_of(spare["instance"], output)
    if net is None:
        return True
    driver = (spare["instance"], output)
    if spare["function"] != "flop":
        return all(pin == driver for pin in layout.nets[net]["pins"])
    own_gate = (gates[spare["cluster"]]["instance"], "GATE")
    path = scan_path(net, driver,
                     lambda name: [pin for pin in layout.nets[name]["pins"] if pin != own_gate] if name in layout.nets else [],
                     layout.masters.get, lambda instance: layout.net_of(instance, "X"))
    if path is None:
        return False
    spare["buffers"] = [unescape(instance) for instance in path]
    return True


# ============================================================================
# Patch
# ============================================================================
def read_patch(path):
    cells = []
    connects = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "connect":
                if len(fields) != 4:
                    fail(f"{path}:{number}: connect takes REGISTER PIN NET")
                connects.append({"register": fields[1], "pin": fields[2], "net": fields[3], "line": number})
                continue
            if len(fields) < 2 or fields[1] not in PINS or fields[1] == "diode":
                fail(f"{path}:{number}: unknown function in '{line}'")
            function = fields[1]
            inputs = fields[2:]
            if len(inputs) != len(PINS[function][0]):
                fail(f"{path}:{number}: {function} takes {len(PINS[function][0])} inputs, found {len(inputs)}")
            cells.append({"net": fields[0], "function": function, "inputs": inputs, "line": number})
    names = [cell["net"] for cell in cells]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail(f"patch nets driven twice: {', '.join(repeated)}")
    return cells, connects


def register_instance(layout, register):
    name = escape(register)
    found = [instance for instance in layout.masters
             if (instance == name or instance.startswith(name + "$")) and layout.net_of(instance, "Q")]
    if len(found) != 1:
        fail(f"register {register} matches {len(found)} instances")
    return found[0]


def clock_gate_instance(layout, gate):
    name = escape(gate)
    found = [instance for instance in layout.masters
             if (instance == name or instance.startswith(name + ".")) and layout.net_of(instance, "GATE")]
    if len(found) != 1:
        fail(f"clock gate {gate} matches {len(found)} instances with a GATE pin")
    return found[0]


# ============================================================================
# Mapping
# ============================================================================
def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--rerouted-nets", required=True)
    parser.add_argument("--extended-nets", required=True)
    parser.add_argument("--net-prefix", required=True, help="start of the names of new nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--excluded", help="spares left out by earlier routing rounds, one a line")
    arguments = parser.parse_args()

    layout = Layout(arguments.layout)
    spares, gates = read_spares(arguments.spares, layout)

    # Spares left out by earlier routing rounds take no patch cell
    excluded = []
    if arguments.excluded:
        with open(arguments.excluded) as handle:
            excluded = [line.strip() for line in handle if line.strip()]
    known = {spare["instance"] for spare in spares}
    for name in excluded:
        if name not in known:
            fail(f"{arguments.excluded}: {name} is not a spare")
    for spare in spares:
        if spare["instance"] in excluded:
            spare["free"] = False
    # A flop whose gate is shut in cannot be clocked, nor one whose cluster's
    # tie-high is, since a used flop's gate is tied on from it
    shut_ties = {spare["cluster"] for spare in spares if spare["function"] == "tiehi" and spare["instance"] in excluded}
    for spare in spares:
        gate = gates.get(spare["cluster"])
        if spare["function"] == "flop" and (gate is not None and gate["instance"] in excluded
                                            or spare["cluster"] in shut_ties):
            spare["free"] = False
    free_before = {spare["function"]: 0 for spare in spares if spare["function"] in PINS or spare["function"] == "gate"}
    for spare in spares:
        if spare["free"]:
            free_before[spare["function"]] += 1
    cells, connects = read_patch(arguments.patch)
    patch_nets = {cell["net"] for cell in cells}

    # References to the kept netlist
    def resolve(reference):
        kind, _, name = reference.partition(":")
        if kind == "q":
            net = layout.net_of(register_instance(layout, name), "Q")
        elif kind == "d":
            net = layout.net_of(register_instance(layout, name), "D")
        elif kind == "gate":
            net = layout.net_of(clock_gate_instance(layout, name), "GATE")
        else:
            return None
        if net is None:
            fail(f"{reference} is on no net")
        return net

    existing = {}
    for cell in cells:
        for reference in cell["inputs"]:
            if ":" in reference:
                existing[reference] = resolve(reference)
            elif reference not in patch_nets and reference not in ("low", "high"):
                fail(f"line {cell['line']}: {reference} is neither a patch net nor a reference")
    for connect in connects:
        if connect["net"] not in patch_nets:
            fail(f"line {connect['line']}: {connect['net']} is not a patch net")
        connect["instance"] = register_instance(layout, connect["register"])
        if layout.net_of(connect["instance"], connect["pin"]) is None:
            fail(f"line {connect['line']}: {connect['register']} has no connected pin {connect['pin']}")

    # Estimated places: a patch net sits at the centroid of what it joins,
    # repeated so that estimates reach through the patch.
    fixed = {name: [] for name in patch_nets}
    for connect in connects:
        fixed[connect["net"]].append(layout.places[connect["instance"]])
    where = {}

    def anchor(cell):
        points = []
        for reference in cell["inputs"] + [cell["net"]]:
            if reference in existing:
                spot = centroid(layout.position(existing[reference]))
            else:
                spot = net_place(reference)
            if spot is not None:
                points.append(spot)
        return centroid(points)

    def net_place(name):
        if name not in patch_nets:
            return None
        points = list(fixed[name])
        for cell in cells:
            if (cell["net"] == name or name in cell["inputs"]) and cell["net"] in where:
                points.append(where[cell["net"]])
        return centroid(points)

    for _ in range(4):
        for cell in cells:
            spot = anchor(cell)
            if spot is not None:
                where[cell["net"]] = spot

    # Nearest free spare, in patch order
    chosen = {}
    for cell in cells:
        spot = where.get(cell["net"])
        if spot is None:
            fail(f"line {cell['line']}: {cell['net']} has no place to map from")
        free = [spare for spare in spares if spare["free"] and spare["function"] == cell["function"]]
        if not free:
            fail(f"line {cell['line']}: no free {cell['function']} spare left for {cell['net']}")
        spare = min(free, key=lambda candidate: (distance(layout.places[candidate["instance"]], spot),
                                                 candidate["instance"]))
        spare["free"] = False
        spare["used"] = True
        chosen[cell["net"]] = (spare, distance(layout.places[spare["instance"]], spot))
        where[cell["net"]] = layout.places[spare["instance"]]
        for later in cells:
            if later["net"] not in chosen:
                spot_later = anchor(later)
                if spot_later is not None:
                    where[later["net"]] = spot_later

    # Net names: a flop's patch net is its existing Q net
    names = {}
    for cell in cells:
        spare = chosen[cell["net"]][0]
        if cell["function"] == "flop":
            names[cell["net"]] = layout.net_of(spare["instance"], "Q") or (spare["cluster"] + "_flop_q")
        else:
            names[cell["net"]] = arguments.net_prefix + cell["net"]

    def net_name(reference, spare):
        if reference in existing:
            return existing[reference]
        if reference == "low":
            return spare["cluster"] + "_low"
        if reference == "high":
            return spare["cluster"] + "_high"
        return names[reference]

    # Ties cut, inputs and outputs joined
    for cell in cells:
        spare = chosen[cell["net"]][0]
        inputs, output = PINS[cell["function"]]
        for pin, reference in zip(inputs, cell["inputs"]):
            layout.move_pin(spare["instance"], pin, net_name(reference, spare))
        if cell["function"] != "flop":
            layout.move_pin(spare["instance"], output, names[cell["net"]])
    for connect in connects:
        layout.move_pin(connect["instance"], connect["pin"], names[connect["net"]])

    # A used flop's clock gate goes from the flop's Q to its cluster's tie-high
    tied_on = []
    for cell in cells:
        spare = chosen[cell["net"]][0]
        if cell["function"] != "flop":
            continue
        gate = gates[spare["cluster"]]
        high = spare["cluster"] + "_high"
        if layout.net_of(gate["instance"], "GATE") != high:
            layout.move_pin(gate["instance"], "GATE", high)
            gate["used"] = True
            gate["free"] = False
            tied_on.append((gate["instance"], spare["instance"], high))

    layout.write(arguments.out_def)
    changed = [name for name in layout.order if layout.nets[name]["changed"] and layout.nets[name]["pins"]]
    extended = [name for name in changed if layout.extended(name)]
    rerouted = [name for name in changed if not layout.extended(name)]
    for path, group in [(arguments.rerouted_nets, rerouted), (arguments.extended_nets, extended)]:
        with open(path, "w") as handle:
            handle.write("".join(unescape(name) + "\n" for name in group))

    # Report
    functions = sorted({spare["function"] for spare in spares if spare["function"] in PINS or spare["function"] == "gate"})
    clusters = sorted({spare["cluster"] for spare in spares})
    lines = ["# generated by scripts/spare_patch.py", f"patch {shown(arguments.patch)}", f"start {shown(arguments.layout)}", ""]
    lines.append(f"cells {len(cells)}")
    for function in sorted({cell["function"] for cell in cells}):
        lines.append(f"  {function:<6} {sum(cell['function'] == function for cell in cells):3d}")
    lines.append(f"nets changed {len(changed)}: {len(rerouted)} routed anew, {len(extended)} extended")
    lines.append("")
    lines.append("free spares before mapping")
    lines.extend(f"  {function:<6} {count:3d}" for function, count in sorted(free_before.items()))
    buffered = [spare for spare in spares if spare["buffers"]]
    lines.append(f"spares left out by the routing rounds {len(excluded)}")
    lines.extend(f"  {name}" for name in excluded)
    lines.append(f"clock gates tied on {len(tied_on)}")
    lines.extend(f"  {gate:<22} {flop:<22} GATE on {high}" for gate, flop, high in tied_on)
    lines.append(f"free flops whose scan output passes a buffer {len(buffered)}")
    lines.extend(f"  {spare['instance']:<22} {' '.join(spare['buffers'])}" for spare in buffered)
    lines.append("")
    lines.append(f"{'patch net':<16} {'function':<8} {'spare':<22} {'um from centroid':>16}")
    for cell in cells:
        spare, gap = chosen[cell["net"]]
        lines.append(f"{cell['net']:<16} {cell['function']:<8} {spare['instance']:<22} {gap / 1000:16.1f}")
    lines.append("")
    lines.append("spares used and left per cluster (used/left)")
    lines.append(f"{'cluster':<10} {'zone':<10} " + " ".join(f"{function:>7}" for function in functions))
    for cluster in clusters:
        members = [spare for spare in spares if spare["cluster"] == cluster]
        used_any = any(spare["used"] for spare in members)
        cells_text = []
        for function in functions:
            group = [spare for spare in members if spare["function"] == function]
            used = sum(spare["used"] for spare in group)
            left = sum(spare["free"] for spare in group)
            cells_text.append(f"{used}/{left}" if group else "-")
        mark = " *" if used_any else ""
        lines.append(f"{cluster:<10} {members[0]['zone']:<10} " + " ".join(f"{text:>7}" for text in cells_text) + mark)
    lines.append("")
    lines.append("nets routed anew")
    lines.extend(f"  {unescape(name)}" for name in rerouted)
    lines.append("nets extended")
    lines.extend(f"  {unescape(name)}" for name in extended)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_patch: {len(cells)} cells on spares, {len(changed)} nets changed, report {arguments.report}")


if __name__ == "__main__":
    main()

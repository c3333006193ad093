#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare clusters counted by cluster and function
# ============================================================================
"""Count the spare cells of a layout by cluster and function.

Reads the DEF's components and nets. Every cluster must hold the set that
flow/spare_cells.tcl places, on the approved list, with the ties and clock
that an unused spare has. A spare whose output drives a net, or whose inputs
left the tie net, counts as used. A spare flop counts as used when its D left
the tie net or its Q drives anything but the scan path. The cluster's clock
gate is free while its enable is on the tie-low net and it clocks only the
cluster's flop, and it must be tied high exactly when that flop is used.

Every placed logic cell must also lie within the reach of its nearest
cluster, measured from the cell's centre to the centroid of the cluster's
cells as a Manhattan distance.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from checkout_path import shown

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}

# Signal wire that a drive-1 spare output drives to 58 fF at the 0.9 ns
# transition aim, less two pin loads, at 0.19 fF/um (specification section
# 15). The placement script spaces its rows by the same figure.
REACH_UM = 250.0
REACH_BINS_UM = 50.0
REACH_WORST_LISTED = 10
REACH_FAILS_LISTED = 20

# LEF classes that are not logic: macros, taps, fill and antenna diodes
NOT_LOGIC = {"BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP", "PAD", "COVER"}

# Cells that hold repair puts on a scan path, input A and output X
PATH_BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")

# Cells that repair and the tree builder put on a clock or scan_en net, with
# their output pin and whether they invert
DRIVER_CELLS = [(re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$"), "X", False),
                (re.compile(r"^sg13g2_inv_\d+$"), "Y", True)]


def source_port(net, members, master_of, pins_of, depth=0):
    """Port that drives a net through buffers and inverters, and its polarity."""
    for instance, pin in members(net):
        if instance == "PIN":
            return pin, True
    if depth >= 64:
        return None, True
    for instance, pin in members(net):
        master = master_of(instance) or ""
        for pattern, output, inverts in DRIVER_CELLS:
            if pin == output and pattern.match(master):
                behind = pins_of(instance).get("A")
                if behind is None:
                    return None, True
                port, polarity = source_port(behind, members, master_of, pins_of, depth + 1)
                return port, polarity != inverts
    return None, True


def scan_path(net, driver, members, master_of, output_net, depth=0):
    """Buffers between a scan output and the one scan input that its net reaches.

    Returns None when the net, or a net behind one of its buffers, has any
    other load, so that a flop whose Q is such a net is in functional use.
    """
    buffers = []
    ends = 0
    for instance, pin in members(net):
        if (instance, pin) == driver:
            continue
        if pin == "SCD" or (instance == "PIN" and pin.startswith("scan_out")):
            ends += 1
            continue
        if pin != "A" or not PATH_BUFFER.match(master_of(instance) or "") or depth >= 16:
            return None
        behind = output_net(instance)
        further = None if behind is None else scan_path(behind, (instance, "X"), members, master_of,
                                                        output_net, depth + 1)
        if further is None:
            return None
        buffers += [instance] + further
        ends += 1
    return buffers if ends == 1 else None


def judge_gate(name, connections, flops, tie_high, components, pins, members):
    """Whether a cluster's clock gate is used, and what is wrong with it.

    The gate is free while GATE is on its flop's own Q and GCLK clocks only
    the cluster's flop. It must be tied high exactly when that flop is used.
    """
    failures = []
    member_list = lambda net: members.get(net, [])
    master_of = lambda cell: components.get(cell, (None,))[0]
    for pin, port in [("CLK", "clk"), ("SCE", "scan_en")]:
        source, polarity = (None, True) if pin not in connections else source_port(
            connections[pin], member_list, master_of, lambda cell: pins.get(cell, {}))
        if source != port or not polarity:
            failures.append(f"{name}: {pin} is not driven from {port} through buffers")

    clock_net = connections.get("GCLK")
    own = {(flop, "CLK") for flop, _, _, _ in flops}
    extra = [f"{instance}/{pin}" for instance, pin in member_list(clock_net)
             if (instance, pin) != (name, "GCLK") and (instance, pin) not in own]
    if clock_net is None:
        failures.append(f"{name}: GCLK unconnected")
    if extra:
        failures.append(f"{name}: GCLK also clocks {' '.join(extra)}")
    for flop, flop_clock, _, _ in flops:
        if clock_net is None or flop_clock != clock_net:
            failures.append(f"{flop}: clock {flop_clock} is not the GCLK of {name}")

    gate_net = connections.get("GATE")
    tied_on = gate_net is not None and any(pin == "L_HI" and master_of(instance) == tie_high
                                           for instance, pin in member_list(gate_net))
    flop_used = any(is_used for _, _, is_used, _ in flops)
    own_q = {q_net for _, _, _, q_net in flops if q_net is not None}
    held = gate_net in own_q
    if not held and not tied_on:
        failures.append(f"{name}: GATE on {gate_net}, neither its flop's Q nor a tie-high")
    elif tied_on and not flop_used:
        failures.append(f"{name}: GATE tied on while the cluster's flop is unused")
    elif flop_used and not tied_on:
        failures.append(f"{name}: GATE not tied on while the cluster's flop is used")
    return not held or bool(extra), failures


def cluster_set(tcl_path):
    """Function, master and count of each cluster, as the placement script has them."""
    text = Path(tcl_path).read_text()
    block = re.search(r"set spare_masters \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"spare_cells: no spare_masters table in {tcl_path}")
    table = {}
    for line in block.group(1).strip().splitlines():
        function, master, count = line.split()
        table[function] = (master, int(count))
    return table


def read_def(def_path):
    text = Path(def_path).read_text()
    components = {}
    orients = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"spare_cells: no COMPONENTS in {def_path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(1)), int(place.group(2))) if place else None
        components[name] = (match.group(2), location)
        if place:
            orients[name] = place.group(3)

    pins = defaultdict(dict)
    members = defaultdict(list)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"spare_cells: no NETS in {def_path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        head = match.group(2).split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[inst.replace("\\", "")][pin] = net
            members[net].append((inst.replace("\\", ""), pin))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    return components, pins, members, int(units.group(1)) if units else 1000, orients, rows


def read_masters(lef_paths):
    """Width, height and class of every macro in the LEF files."""
    masters = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\n\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    return masters


def centre(location, orient, size, dbu):
    """Centre of a placed cell in um."""
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return location[0] / dbu + width / 2, location[1] / dbu + height / 2


def core_box(rows, dbu):
    """Core area in um as the rows span it."""
    heights = sorted({y for _, y, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _ in rows) / dbu, heights[0] / dbu,
            max(x + length for x, _, length in rows) / dbu, (heights[-1] + pitch) / dbu)


def planned_reach(tcl_path):
    match = re.search(r"^set spare_reach\s+([\d.]+)", Path(tcl_path).read_text(), re.M)
    return float(match.group(1)) if match else None


def reach_check(components, orients, masters, centres, dbu):
    """Distance of every placed logic cell to its nearest cluster.

    Returns the distances with their cell and cluster, and the failures.
    """
    failures = []
    distances = []
    unknown = set()
    for name, (master, location) in components.items():
        if SPARE_NAME.match(name):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if kind in NOT_LOGIC:
            continue
        if location is None:
            failures.append(f"reach: {name} is not placed")
            continue
        x, y = centre(location, orients.get(name, "N"), (width, height), dbu)
        distance, cluster = min((abs(x - cluster_x) + abs(y - cluster_y), label)
                                for label, (cluster_x, cluster_y) in centres.items())
        distances.append((distance, name, cluster, x, y))
    failures += [f"reach: master {master} is in no LEF, so its cells cannot be judged" for master in sorted(unknown)]
    if not distances:
        failures.append("reach: no placed logic cell found")
    beyond = sorted((entry for entry in distances if entry[0] > REACH_UM), reverse=True)
    if beyond:
        failures.append(f"reach: {len(beyond)} logic cells lie beyond the {REACH_UM:g} um reach of their nearest "
                        f"cluster, the {min(len(beyond), REACH_FAILS_LISTED)} farthest below")
    failures += [f"reach: {name} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um from {cluster}, "
                 f"beyond the {REACH_UM:g} um reach" for distance, name, cluster, x, y in beyond[:REACH_FAILS_LISTED]]
    return distances, failures


def farthest_point(box, centres, step_um=10.0):
    """Point of the core farthest from every cluster, on a grid that holds the core's edges."""
    lx, ly, ux, uy = box
    columns = max(1, math.ceil((ux - lx) / step_um))
    rows = max(1, math.ceil((uy - ly) / step_um))
    best = None
    for i in range(columns + 1):
        x = lx + (ux - lx) * i / columns
        for j in range(rows + 1):
            y = ly + (uy - ly) * j / rows
            distance = min(abs(x - cluster_x) + abs(y - cluster_y) for cluster_x, cluster_y in centres.values())
            if best is None or distance > best[0]:
                best = (distance, x, y)
    return best


def reach_text(distances):
    """Reach section of the report: worst cells, percentiles and a histogram."""
    text = f"\nreach of the nearest cluster, cell centre to cluster centre, Manhattan, limit {REACH_UM:g} um\n"
    if not distances:
        return text + "logic cells            0\n"
    ordered = sorted(distances)
    worst = ordered[-1]
    beyond = sum(1 for distance, *_ in ordered if distance > REACH_UM)
    text += f"logic cells     {len(ordered):8d}\n"
    text += f"worst           {worst[0]:8.1f} um  {worst[1]} at ({worst[3]:.1f}, {worst[4]:.1f}), nearest {worst[2]}\n"
    text += f"beyond reach    {beyond:8d}\n"
    percentiles = [(share, ordered[min(len(ordered) - 1, math.ceil(share / 100 * len(ordered)) - 1)][0])
                   for share in (50, 90, 99, 99.9)]
    text += "percentiles    " + "  ".join(f"{share:g}% {value:.1f}" for share, value in percentiles) + "\n"
    text += "distance_um        cells\n"
    bins = defaultdict(int)
    for distance, *_ in ordered:
        bins[int(distance // REACH_BINS_UM)] += 1
    for index in range(max(bins) + 1):
        low = index * REACH_BINS_UM
        text += f"  {low:5.0f} to {low + REACH_BINS_UM:5.0f}  {bins[index]:8d}\n"
    text += f"worst {min(REACH_WORST_LISTED, len(ordered))} cells\n"
    for distance, name, cluster, x, y in reversed(ordered[-REACH_WORST_LISTED:]):
        text += f"  {distance:6.1f}  {cluster:<10} ({x:7.1f}, {y:6.1f})  {name}\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--placement", default="flow/spare_cells.tcl")
    parser.add_argument("--approved", required=True, help="approved cell list, one master a line")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--all-free", action="store_true", help="fail on any used spare")
    parser.add_argument("--farthest", action="store_true",
                        help="print the core point farthest from every cluster in DEF units, and stop")
    args = parser.parse_args()
    require_free = args.all_free

    expected = cluster_set(args.placement)
    approved = {line.split()[0] for line in Path(args.approved).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    components, pins, members, dbu, orients, rows = read_def(args.def_path)
    masters = read_masters(args.lef)
    sizes = {name: width * height for name, (width, height, _) in masters.items()}

    clusters = defaultdict(lambda: defaultdict(list))
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)].append((name, master, location))

    failures = []
    lines = []
    used_total = 0
    buffered = []
    spare_count = 0
    spare_area = 0.0
    functions = list(expected)
    centres = {}
    lines.append("cluster  x_um    y_um    " + " ".join(f"{function:>6s}" for function in functions) + "   used")

    if not clusters:
        failures.append("no spare cells in the layout")
    for index in range(max(clusters) + 1 if clusters else 0):
        cells = clusters.get(index)
        label = f"spare_c{index:02d}"
        if cells is None:
            failures.append(f"{label}: cluster missing")
            continue
        low_net = f"{label}_low"
        high_net = f"{label}_high"
        counts = {}
        used = []
        points = []
        flops = []
        # The gate comes last, since it is judged by its cluster's flop
        for function in sorted(functions, key=lambda function: function == "gate"):
            master, count = expected[function]
            present = cells.get(function, [])
            free = 0
            for name, placed_master, location in present:
                spare_count += 1
                spare_area += sizes.get(placed_master, 0.0)
                if location and placed_master in masters:
                    points.append(centre(location, orients.get(name, "N"), masters[placed_master][:2], dbu))
                elif location:
                    failures.append(f"{name}: master {placed_master} is in no LEF, so its centre is unknown")
                if placed_master != master:
                    failures.append(f"{name}: master {placed_master}, placement gives {master}")
                if placed_master not in approved:
                    failures.append(f"{name}: {placed_master} is not on the approved list")
                if location is None:
                    failures.append(f"{name}: not placed")
                connections = pins.get(name, {})
                if function == "tielo":
                    is_used = connections.get("L_LO") != low_net
                elif function == "tiehi":
                    is_used = connections.get("L_HI") != high_net
                elif function == "diode":
                    is_used = bool(connections)
                elif function == "gate":
                    is_used, faults = judge_gate(name, connections, flops, expected["tiehi"][0],
                                                 components, pins, members)
                    failures += faults
                elif function == "flop":
                    if "CLK" not in connections or "RESET_B" not in connections:
                        failures.append(f"{name}: clock or reset pin unconnected")
                    if "SCD" not in connections or "SCE" not in connections:
                        failures.append(f"{name}: not in a scan chain")
                    q_net = connections.get("Q")
                    # The cluster gate's enable hangs on Q while the flop is free
                    own_gate = (f"{label}_gate_0", "GATE")
                    path = [] if q_net is None else scan_path(
                        q_net, (name, "Q"), lambda net: [member for member in members.get(net, []) if member != own_gate],
                        lambda cell: components.get(cell, (None,))[0], lambda cell: pins.get(cell, {}).get("X"))
                    is_used = connections.get("D") != low_net or path is None
                    if path:
                        buffered.append(f"{name} ({' '.join(path)})")
                    flops.append((name, connections.get("CLK"), is_used, q_net))
                else:
                    inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS}
                    outputs = [pin for pin in connections if pin in OUTPUT_PINS]
                    is_used = bool(outputs) or any(net != low_net for net in inputs.values())
                    if not is_used and not inputs:
                        failures.append(f"{name}: inputs not tied")
                if is_used:
                    used.append(name)
                else:
                    free += 1
            if len(present) != count:
                failures.append(f"{label}: {len(present)} {function}, the cluster set has {count}")
            counts[function] = f"{free}/{len(present)}"
        counts = [counts[function] for function in functions]
        used_total += len(used)
        if require_free:
            failures += [f"{name}: used, and every spare of this layout must stay free" for name in used]
        x = sum(point[0] for point in points) / len(points) if points else 0.0
        y = sum(point[1] for point in points) / len(points) if points else 0.0
        if points:
            centres[label] = (x, y)
        lines.append(f"{label}  {x:7.1f} {y:7.1f} " + " ".join(f"{count:>6s}" for count in counts)
                     + f"   {len(used)}" + (f" ({' '.join(used)})" if used else ""))

    if args.farthest:
        if not centres or not rows:
            sys.exit(f"spare_cells: no clusters or no rows in {args.def_path}")
        distance, x, y = farthest_point(core_box(rows, dbu), centres)
        print(f"{round(x * dbu)} {round(y * dbu)}")
        print(f"spare_cells: ({x:.2f}, {y:.2f}) um lies {distance:.1f} um from the nearest cluster", file=sys.stderr)
        return 0

    planned = planned_reach(args.placement)
    if planned != REACH_UM:
        failures.append(f"reach: {args.placement} spaces its rows for {planned} um, the check measures {REACH_UM:g} um")
    distances, reach_failures = reach_check(components, orients, masters, centres, dbu) if centres else ([], [])
    failures += reach_failures
    if not centres:
        failures.append("reach: no cluster has a placed cell to measure from")

    cell_count = sum(1 for name, (master, _) in components.items()
                     if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"))
    cell_area = sum(sizes.get(master, 0.0) for master, _ in components.values()
                    if not master.startswith("RM_") and not master.startswith("sg13g2_fill")
                    and not master.startswith("sg13g2_decap"))

    with open(args.report, "w") as report:
        report.write(f"# generated by scripts/spare_cells.py from {shown(args.def_path)}\n")
        report.write("# free/placed spares of each function; used spares are named; x_um and y_um give\n")
        report.write("# the centre of the cluster's cells\n")
        report.write("\n".join(lines) + "\n\n")
        report.write(f"clusters        {len(clusters):8d}\n")
        report.write(f"spare cells     {spare_count:8d}  {100.0 * spare_count / max(cell_count, 1):5.2f}% "
                     f"of {cell_count} cells (fill aside)\n")
        if sizes:
            report.write(f"spare area      {spare_area:8.1f}  {100.0 * spare_area / max(cell_area, 1.0):5.2f}% "
                         f"of {cell_area:.1f} um2 of standard cells (fill aside)\n")
        report.write(f"spares used     {used_total:8d}\n")
        report.write(f"flops buffered  {len(buffered):8d}" + "".join(f"\n  {entry}" for entry in buffered) + "\n")
        report.write(reach_text(distances))
        for failure in failures:
            report.write(f"FAIL  {failure}\n")
        report.write("spares: FAIL\n" if failures else "spares: PASS\n")
    print(Path(args.report).read_text(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

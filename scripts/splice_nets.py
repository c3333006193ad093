# ============================================================================
# splice_nets.py : changed nets' wiring spliced into the patched DEF
# ============================================================================
import argparse
import re
import sys

from checkout_path import shown


def fail(message):
    sys.exit(f"splice_nets: {message}")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_names(path):
    with open(path) as handle:
        return [escape(line.strip()) for line in handle if line.strip()]


# ============================================================================
# DEF
# ============================================================================
def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    def bounds(keyword):
        start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END " + keyword)), None)
        if start is None or end is None:
            fail(f"no {keyword} section in {path}")
        return start, end

    def entries(keyword):
        start, end = bounds(keyword)
        found = {}
        order = []
        index = start + 1
        while index < end:
            if not lines[index].startswith("    - "):
                fail(f"{path}:{index + 1}: unread line in {keyword}")
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = lines[first].split()[1]
            found[name] = lines[first:index + 1]
            order.append(name)
            index += 1
        return found, order, start, end

    components = bounds("COMPONENTS")
    nets, order, nets_start, nets_end = entries("NETS")
    special, _, _, _ = entries("SPECIALNETS")
    return {"lines": lines, "components": lines[components[0]:components[1] + 1],
            "nets": nets, "order": order, "nets_start": nets_start, "nets_end": nets_end,
            "special": special}


def connections(text):
    joined = " ".join(text)
    head = joined[:joined.index(" + ")] if " + " in joined else joined
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


# One wiring element a line, without the keyword that starts its path
def wiring(text):
    elements = []
    for line in text:
        item = line.strip().rstrip(";").strip()
        for keyword in ("+ ROUTED ", "NEW "):
            if item.startswith(keyword):
                elements.append(item[len(keyword):].strip())
    return elements


# The metal or cut layers that an element draws on
def layers(element, vias):
    layer = element.split()[0]
    via = re.search(r"\)\s+(\S+)$", element)
    if via and not via.group(1).startswith("("):
        name = via.group(1)
        if name not in vias:
            fail(f"via {name} of '{element}' is not in the via table")
        return vias[name]
    return {layer}


def via_layers(path):
    table = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^VIA\s+(\S+)", line, re.IGNORECASE)
            if match:
                current = match.group(1)
                table[current] = set()
                continue
            if current and re.match(r"^END ", line):
                current = None
                continue
            match = re.match(r"^\s+LAYER (\S+)", line)
            if current and match:
                table[current].add(match.group(1))
    return table


# Vias that a DEF defines by a rule or by rectangles
def def_vias(lines):
    table = {}
    start = next((i for i, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if start is None:
        return table
    current = None
    for line in lines[start + 1:]:
        if line.startswith("END VIAS"):
            break
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            table[current] = set()
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if current and match:
            table[current] |= set(match.groups())
        for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line):
            table[current].add(layer)
    return table


# Wiring on the given layers as geometry: vias by name and place, and
# segments merged along their line, so that a segment split by a new branch
# reads the same.
def geometry(elements, layer_set, vias):
    points = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    found = set()
    lines = {}
    for element in elements:
        if not layers(element, vias) & layer_set:
            continue
        layer = element.split()[0]
        via = re.search(r"\)\s+(\S+)$", element)
        coordinates = points.findall(element)
        if via and not via.group(1).startswith("("):
            found.add(("via", via.group(1), coordinates[0]))
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", element)
        if rect:
            x, y = (int(value) for value in coordinates[0])
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            found.add(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        if len(coordinates) != 2:
            fail(f"unread wiring element '{element}'")
        x1, y1 = coordinates[0]
        x2, y2 = coordinates[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if y1 == y2:
            lines.setdefault((layer, "y", y1), []).append(sorted((x1, x2)))
        elif x1 == x2:
            lines.setdefault((layer, "x", x1), []).append(sorted((y1, y2)))
        else:
            fail(f"diagonal wiring element '{element}'")
    for key, spans in lines.items():
        spans.sort()
        merged = [spans[0]]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            found.add(("line",) + key + (low, high))
    return found


# ============================================================================
# Router violations
# ============================================================================
def violations(path, changed):
    found = []
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"(?=violation type:)", text):
        if not block.strip():
            continue
        kind = re.search(r"violation type: (.*)", block)
        sources = re.search(r"srcs: (.*)", block)
        if not kind or not sources:
            fail(f"unread violation in {path}: {block[:80]}")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        found.append((kind.group(1).strip(), nets, block.strip()))
    on_changed = [item for item in found if any(net in changed for net in item[1])]
    return found, on_changed


# ============================================================================
# Splice
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True, help="the routing session's input, with the held nets")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--rerouted-nets", required=True)
    parser.add_argument("--extended-nets", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held-layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    patched = read_def(arguments.patched)
    scratch = read_def(arguments.scratch)
    routed = read_def(arguments.routed)
    rerouted = read_names(arguments.rerouted_nets)
    extended = read_names(arguments.extended_nets)
    changed = set(rerouted) | set(extended)
    held = set(arguments.held_layers.split())
    vias = via_layers(arguments.tech_lef)
    vias.update(def_vias(routed["lines"]))
    faults = []

    # The scratch session must leave every cell as it was
    if patched["components"] != routed["components"]:
        fail("the scratch session changed the COMPONENTS section")

    # The new wiring was routed against the held nets as the scratch session
    # holds them, so each must leave the router exactly as it went in, and
    # no other net may gain wiring there.
    moved = sorted(name for name, text in scratch["special"].items() if routed["special"].get(name) != text)
    for name in moved[:10]:
        faults.append(f"held net {name} differs between the scratch and the routed DEF")
    if len(moved) > 10:
        faults.append(f"{len(moved) - 10} more held nets differ between the scratch and the routed DEF")
    added = sorted(name for name in routed["special"] if name not in scratch["special"])
    if added:
        faults.append(f"{len(added)} special nets appear in the routed DEF only, first {added[0]}")
    strays = sorted(name for name, text in routed["nets"].items() if name not in changed and wiring(text))
    if strays:
        faults.append(f"{len(strays)} nets outside the patch were routed, first {strays[0]}")

    rows = []
    for name in rerouted + extended:
        if name not in patched["nets"] or name not in routed["nets"]:
            fail(f"changed net {name} is missing from the patched or the routed DEF")
        before, after = patched["nets"][name], routed["nets"][name]
        if connections(before) != connections(after):
            faults.append(f"{name}: connections differ between the patched and the routed DEF")
        old, new = wiring(before), wiring(after)
        if not new:
            faults.append(f"{name}: no wiring after routing")
        lost = [element for element in old if element not in new]
        gained = [element for element in new if element not in old]
        held_before, held_after = geometry(old, held, vias), geometry(new, held, vias)
        if held_before != held_after:
            change = sorted(held_before ^ held_after)[0]
            faults.append(f"{name}: wiring on held layers changed ({len(held_before - held_after)} shapes gone, "
                          f"{len(held_after - held_before)} new, first {change})")
        used = set()
        for element in gained:
            used |= layers(element, vias)
        rows.append((name, "extended" if name in extended else "anew", len(lost), len(gained), sorted(used)))

    found, on_changed = violations(arguments.drc, changed)
    for kind, nets, _ in on_changed:
        faults.append(f"router violation {kind} on {', '.join(nets)}")

    # Changed nets take the routed text, every other net the patched text
    out = patched["lines"][:patched["nets_start"] + 1]
    for name in patched["order"]:
        out.extend(routed["nets"][name] if name in changed else patched["nets"][name])
    out.extend(patched["lines"][patched["nets_end"]:])
    if not faults:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(out))

    lines = ["# generated by scripts/splice_nets.py", f"patched {shown(arguments.patched)}",
             f"scratch {shown(arguments.scratch)}", f"routed {shown(arguments.routed)}", ""]
    lines.append(f"nets spliced {len(rows)}: {len(rerouted)} routed anew, {len(extended)} extended")
    lines.append(f"held layers {' '.join(sorted(held))}")
    lines.append(f"held nets {len(scratch['special'])}, moved {len(moved)}")
    lines.append(f"router violations {len(found)}, on changed nets {len(on_changed)}, "
                 f"between held wiring and blockages {len(found) - len(on_changed)}")
    lines.append("")
    lines.append(f"{'net':<40} {'kind':<9} {'removed':>7} {'added':>6}  layers added")
    for name, kind, lost, gained, used in rows:
        lines.append(f"{name.replace(chr(92), ''):<40} {kind:<9} {lost:7d} {gained:6d}  {' '.join(used)}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("splice: " + ("FAIL" if faults else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : two abstracts of one block compared
# ============================================================================
"""Compare a block's abstract with a reference abstract.

Size, class and every pin (direction, use, antenna figures and shapes)
must be equal, in any order, and so must the obstructions on the held
layers. Obstructions on the other layers are counted, not judged.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def shapes_by_layer(body):
    layers = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer:
            layers[layer].append(" ".join(words))
    return {name: sorted(rects) for name, rects in layers.items()}


def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef_compare: no MACRO in {path}")
    body = macro.group(2)
    head = {key: value for key, value in re.findall(r"^  (CLASS|SIZE|ORIGIN|SYMMETRY) (.*?) ;", body, re.M)}
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        attributes = sorted(line.strip() for line in pin_body.splitlines()
                            if line.strip() and not line.strip().startswith(("RECT", "POLYGON", "LAYER", "PORT", "END")))
        pins[name] = (attributes, shapes_by_layer(pin_body))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    return macro.group(1), head, pins, shapes_by_layer(obstruction.group(1)) if obstruction else {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--held", nargs="+", required=True, help="layers whose obstructions must be equal")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    name, head, pins, obstructions = read_abstract(args.lef)
    reference_name, reference_head, reference_pins, reference_obstructions = read_abstract(args.reference)

    lines = []
    failed = 0

    def judge(item, passed, detail):
        nonlocal failed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {item:16s} {detail}")
        failed += not passed

    judge("macro", name == reference_name, f"{name} against {reference_name}")
    judge("size", head == reference_head, " ".join(f"{key} {value}" for key, value in sorted(head.items())))
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    changed = sorted(pin for pin in set(pins) & set(reference_pins) if pins[pin] != reference_pins[pin])
    judge("pins", not (missing or extra or changed),
          f"{len(pins)} pins against {len(reference_pins)}"
          + (f", missing {' '.join(missing[:4])}" if missing else "")
          + (f", extra {' '.join(extra[:4])}" if extra else "")
          + (f", changed {' '.join(changed[:4])}" if changed else ""))
    for layer in args.held:
        ours = obstructions.get(layer, [])
        theirs = reference_obstructions.get(layer, [])
        judge(f"obstruction {layer}", ours == theirs, f"{len(ours)} shapes against {len(theirs)}")
    for layer in sorted(set(obstructions) | set(reference_obstructions)):
        if layer in args.held:
            continue
        ours = obstructions.get(layer, [])
        theirs = reference_obstructions.get(layer, [])
        lines.append(f"NOTE  obstruction {layer}: {len(ours)} shapes against {len(theirs)}, "
                     f"{'equal' if ours == theirs else 'differ'}, not judged")

    text = "\n".join([f"abstract   {args.lef}", f"reference  {args.reference}", ""] + lines
                     + ["", "LEF COMPARE FAIL" if failed else "LEF COMPARE PASS"]) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

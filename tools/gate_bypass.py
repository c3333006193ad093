#!/usr/bin/env python3
# ============================================================================
# gate_bypass.py : tied-on spare clock gates taken out for eqcheck
# ============================================================================
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.DOTALL)
SPARE_GATE = re.compile(r"^spare_c\d+_gate_\d+$")


def fail(message):
    sys.exit(f"gate_bypass: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--tie-high-cell", default="sg13g2_tiehi")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match.group(1), match.group(2).strip(), pins))

    high = {pins.get("L_HI") for cell, _, pins in instances if cell == arguments.tie_high_cell}

    # A spare gate whose GATE is on a tie-high output passes CLK on every
    # edge once its latch has opened, so its flops take CLK itself
    bypass = {}
    for cell, name, pins in instances:
        if cell != arguments.gate_cell or not SPARE_GATE.match(name):
            continue
        if pins.get("GATE") in high:
            bypass[pins["GCLK"]] = (name, pins["CLK"])

    moved = {}
    for clock_net, (gate, source) in bypass.items():
        pattern = re.compile(r"\.CLK\(\s*" + re.escape(clock_net) + r"\s*\)")
        text, count = pattern.subn(f".CLK({source})", text)
        if count == 0:
            fail(f"{gate} is tied on but clocks no flop")
        moved[gate] = (count, source)

    with open(arguments.out, "w") as handle:
        handle.write(text)
    for gate, (count, source) in sorted(moved.items()):
        print(f"gate_bypass: {gate} tied on, {count} flop clock pin moved to {source}")
    print(f"gate_bypass: {len(moved)} tied-on spare gates taken out")


if __name__ == "__main__":
    main()

# ============================================================================
# endpoint_classes.py : setup endpoints and slow nets sorted into classes
# ============================================================================
"""Reads the lines that endpoint_slack.tcl wrote for each mode and prints a
table of classes (count below the margin, worst slack, worst endpoint) and
the nets above the transition limit. A line that no class takes fails."""
import argparse
import re
import sys

PORTS_SCAN = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)")

# First match wins; each rule is (class, test on endpoint and startpoint)
CLASSES = [
    ("SRAM read", lambda end, start: re.search(r"u_sram/[AB]_DOUT", start)),
    ("scan ports in func", lambda end, start: PORTS_SCAN.match(start) or PORTS_SCAN.match(end)),
    ("port paths", lambda end, start: "/" not in start or "/" not in end),
    ("operand crossbar and coefficient broadcast",
     lambda end, start: re.search(r"u_mac_array\.g_slice\[\d+\]\.(g_lane\[\d+\]\.operand|coefficient)", end)),
    ("lane accumulate and multiply",
     lambda end, start: re.search(r"u_lane\.(accumulator|product|booth)", end)),
    ("lane result", lambda end, start: re.search(r"u_lane\.result", end)),
    ("result return", lambda end, start: start.startswith("u_mac_array.") and not end.startswith("u_mac_array.")),
    ("sequencer broadcast", lambda end, start: start.startswith("u_frame_sequencer.")),
    ("butterfly sums", lambda end, start: re.search(r"u_butterfly\.", end)),
    ("butterfly to transform register", lambda end, start: re.search(r"u_butterfly\.", start)),
    ("other register paths", lambda end, start: "/" in start and "/" in end),
]


def read(path):
    setups, slews, header = [], [], ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                header = line[1:].strip()
            elif fields[0] == "setup" and len(fields) == 5:
                setups.append((float(fields[1]), fields[2], fields[3]))
            elif fields[0] == "slew" and len(fields) == 5:
                slews.append((float(fields[1]), fields[2], fields[3], int(fields[4])))
            else:
                sys.exit(f"endpoint_classes: {path}:{number}: unread line")
    if not header:
        sys.exit(f"endpoint_classes: {path}: no header line, so the run did not finish")
    return header, setups, slews


def classify(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", required=True, help="NAME=FILE")
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()

    status = 0
    for item in arguments.mode:
        mode, path = item.split("=", 1)
        header, setups, slews = read(path)
        print(f"mode {mode}: {header}; endpoints below {arguments.margin:.3f} ns")
        table = {}
        for slack, end, start in setups:
            if slack >= arguments.margin:
                continue
            name = classify(end, start)
            if name is None:
                print(f"  unclassified endpoint {end} from {start}")
                status = 1
                continue
            table.setdefault(name, []).append((slack, end, start))
        print(f"  {'class':44s} {'count':>6s} {'below 0':>8s} {'worst ns':>9s}  worst endpoint")
        for name, _ in CLASSES:
            rows = sorted(table.get(name, []))
            if not rows:
                print(f"  {name:44s} {0:6d} {0:8d} {'-':>9s}")
                continue
            negative = sum(1 for row in rows if row[0] < 0)
            print(f"  {name:44s} {len(rows):6d} {negative:8d} {rows[0][0]:9.3f}  {rows[0][1]} <- {rows[0][2]}")
        print(f"  total {sum(len(rows) for rows in table.values())}")
        print(f"  nets above 1.0 ns: {len(slews)}")
        for slew, net, cell, loads in sorted(slews, reverse=True)[:10]:
            print(f"    {slew:6.3f} ns  {net}  driven by {cell}, {loads} loads")
    sys.exit(status)


if __name__ == "__main__":
    main()

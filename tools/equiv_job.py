# ============================================================================
# equiv_job.py : eqcheck job and netlist copy for one proof
# ============================================================================
import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


# ============================================================================
# Netlist copy
# ============================================================================
# An output that the reference lacks is taken out of the top's port list and
# declared as a plain wire, so that its drivers stay in the netlist.
def remove_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        fail(f"no module {top} in the netlist")
    end = text.index(");", header.end())
    ports = text[header.end():end]

    name = re.escape(port)
    ports, count = re.subn(r"\s*,\s*" + name + r"(?=\s*$)", "", ports)
    if count == 0:
        ports, count = re.subn(r"(?<![\w$])" + name + r"\s*,\s*", "", ports, count=1)
    if count != 1:
        fail(f"port {port} is not in the port list of {top}")
    text = text[:header.end()] + ports + text[end:]

    output = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + name + r"\s*;)", re.MULTILINE)
    wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?" + name + r"\s*;", re.MULTILINE)
    if len(output.findall(text)) != 1:
        fail(f"port {port} has no single output declaration")
    if wire.search(text):
        return output.sub("", text)
    return output.sub(r"\1wire\2", text)


def copy_netlist(source, target, top, ports):
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = remove_port(text, top, port)
    with open(target, "w") as handle:
        handle.write(text)


# ============================================================================
# Job file
# ============================================================================
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments, folder, reference, netlist, hints):
    boxes = reference + ".boxes"
    constants = ", ".join(held.replace("=", ": ") for held in arguments.hold)
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
    ]
    if hints:
        lines.append(f"hints: {quoted([hints])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--memory", type=int, default=8)
    arguments = parser.parse_args()

    for held in arguments.hold:
        if not re.fullmatch(r"\w+=[01]", held):
            fail(f"hold {held} is not NAME=0 or NAME=1")

    # eqcheck refuses a path through a symbolic link and inputs that lie in
    # its working folder, so the run folder is resolved and every input is
    # copied into a folder below it.
    folder = os.path.realpath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    for part in ["reference", "netlist"]:
        os.makedirs(os.path.join(folder, part))

    reference = os.path.join("reference", os.path.basename(arguments.reference))
    shutil.copyfile(arguments.reference, os.path.join(folder, reference))
    shutil.copyfile(arguments.reference + ".boxes", os.path.join(folder, reference + ".boxes"))

    netlist = os.path.join("netlist", os.path.basename(arguments.netlist))
    copy_netlist(arguments.netlist, os.path.join(folder, netlist), arguments.top, arguments.remove_port)

    hints = None
    if arguments.hints:
        hints = os.path.join("netlist", "stages")
        shutil.copytree(arguments.hints, os.path.join(folder, hints))

    write_job(arguments, folder, reference, netlist, hints)


if __name__ == "__main__":
    main()

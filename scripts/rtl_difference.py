#!/usr/bin/env python3
# ============================================================================
# rtl_difference.py : proves two RTL versions equal outside listed bits
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
FLOP_VALUES = ("ARST_VALUE", "SRST_VALUE")
FLOP_FLAGS = ("CLK_POLARITY", "ARST_POLARITY", "ALOAD_POLARITY", "EN_POLARITY", "SRST_POLARITY")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="RTL files of the reference")
    parser.add_argument("--revised", nargs="+", required=True, help="RTL files of the revision")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of cells kept as black boxes")
    parser.add_argument("--excluded", nargs="*", default=[], help="register bits whose next state may differ")
    parser.add_argument("--new", nargs="*", default=[], help="registers that only the revision has")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def run_yosys(script, log, timeout):
    with open(script + ".log.txt", "w") as output:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=output, stderr=subprocess.STDOUT,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode


# ============================================================================
# Elaboration
# ============================================================================
# Both versions are read the same way. The kit cells (clock gates and SRAM
# macros) stay black boxes, and their pins become ports of the top, so that
# their inputs are compared and their outputs are shared.
def elaborate(side, files, arguments):
    script = os.path.join(arguments.work, side + ".ys")
    netlist = os.path.join(arguments.work, side + ".json")
    lines = [f"read_liberty -lib {liberty}" for liberty in arguments.liberty]
    lines += [
        f"read_slang --top {arguments.top} " + " ".join(files),
        f"hierarchy -top {arguments.top}",
        "proc",
        "flatten",
        "memory",
        "chformal -remove",
        "setundef -zero",
        "opt_clean",
        f"tee -q -o {os.path.join(arguments.work, side + '_ports.txt')} select -list o:*",
        "expose -evert t:sg13g2_* t:RM_IHPSG13_*",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    status = run_yosys(script, os.path.join(arguments.work, side + ".log"), arguments.timeout)
    if status != 0 or not os.path.exists(netlist):
        sys.exit(f"FAIL  elaboration of the {side} RTL, see {script}.log.txt")
    with open(os.path.join(arguments.work, side + "_ports.txt")) as handle:
        outputs = {line.strip().split("/", 1)[1] for line in handle if "/" in line}
    with open(netlist) as handle:
        return json.load(handle)["modules"][arguments.top], outputs


# ============================================================================
# Registers cut into ports
# ============================================================================
# Every flop bit becomes an input (its present state, shared by both
# versions when the name matches) and outputs for each of its input pins.
# Equal pin functions and equal parameters give an equal next state.
def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return names


def cut_registers(module, side):
    names = bit_names(module)
    registers = {}
    problems = []
    for cell_name, cell in list(module["cells"].items()):
        kind = cell["type"]
        unknown_flop = kind.startswith("$") and "ff" in kind and kind not in FLOP_TYPES
        if "latch" in kind or kind == "$sr" or unknown_flop:
            problems.append(f"{side}: {cell_name} is a {kind}, which the proof does not cut")
            continue
        if kind not in FLOP_TYPES:
            continue
        del module["cells"][cell_name]
        variable = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        width = int(cell["parameters"]["WIDTH"], 2)
        for index in range(width):
            state = cell["connections"]["Q"][index]
            own = f"{variable}[{index}]" if width > 1 else variable
            aliases = names.get(state, [])
            name = own if own in aliases else (sorted(aliases)[0] if aliases else f"{cell_name}[{index}]")
            settings = {}
            for parameter in FLOP_FLAGS:
                if parameter in cell["parameters"]:
                    settings[parameter] = cell["parameters"][parameter]
            for parameter in FLOP_VALUES:
                if parameter in cell["parameters"]:
                    value = cell["parameters"][parameter]
                    settings[parameter] = value[len(value) - 1 - index] if len(value) == width else value
            registers[name] = {"type": kind, "settings": settings}
            module["ports"][name] = {"direction": "input", "bits": [state]}
            for pin, bits in cell["connections"].items():
                if pin == "Q":
                    continue
                bit = bits[index] if len(bits) == width else bits[0]
                module["ports"][f"{name}.{pin}"] = {"direction": "output", "bits": [bit]}
    return registers, problems


# ============================================================================
# Miter
# ============================================================================
def escaped(name):
    return "\\" + name + " "


def write_miter(reference, revised, compared, excluded, path):
    lines = ["module miter ("]
    inputs = sorted(set(reference["inputs"]) | set(revised["inputs"]))
    declarations = []
    for name in inputs:
        width = reference["inputs"].get(name, revised["inputs"].get(name))
        declarations.append(f"  input [{width - 1}:0] {escaped('in.' + name)}")
    declarations.append(f"  output [{max(len(compared), 1) - 1}:0] differences")
    for number in range(len(excluded)):
        declarations.append(f"  output excluded_{number}")
    declarations.append("  output trigger")
    lines.append(",\n".join(declarations))
    lines.append(");")

    for side, ports in (("reference", reference), ("revised", revised)):
        for name, width in sorted(ports["outputs"].items()):
            lines.append(f"  wire [{width - 1}:0] {escaped(side + '.' + name)};")
    for side, ports in (("reference", reference), ("revised", revised)):
        connections = [f"    .{escaped(name)}({escaped('in.' + name)})" for name in sorted(ports["inputs"])]
        connections += [f"    .{escaped(name)}({escaped(side + '.' + name)})" for name in sorted(ports["outputs"])]
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")

    for number, (name, bit) in enumerate(compared):
        lines.append(f"  assign differences[{number}] = {escaped('reference.' + name)}[{bit}] != "
                     f"{escaped('revised.' + name)}[{bit}];")
    if not compared:
        lines.append("  assign differences = 1'b1;")
    lines.append("  assign trigger = |differences;")
    for number, name in enumerate(excluded):
        lines.append(f"  assign excluded_{number} = {escaped('reference.' + name)} != {escaped('revised.' + name)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_widths(module):
    inputs = {}
    outputs = {}
    for name, port in module["ports"].items():
        (inputs if port["direction"] == "input" else outputs)[name] = len(port["bits"])
    return {"inputs": inputs, "outputs": outputs}


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    report = []
    failed = []

    # Elaborate and cut
    modules = {}
    registers = {}
    for side, files in (("reference", arguments.reference), ("revised", arguments.revised)):
        module, top_outputs = elaborate(side, files, arguments)
        if side == "reference":
            primary_outputs = top_outputs
        registers[side], problems = cut_registers(module, side)
        failed += problems
        modules[side] = module

    # Pair registers by name
    reference_names = set(registers["reference"])
    revised_names = set(registers["revised"])
    removed = sorted(reference_names - revised_names)
    added = sorted(revised_names - reference_names)
    new_bits = sorted(name for name in added if re.sub(r"\[\d+\]$", "", name) in arguments.new)
    for name in removed:
        failed.append(f"register {name} is missing from the revision")
    for name in added:
        if name not in new_bits:
            failed.append(f"register {name} is new in the revision and not listed as new")
    for name in sorted(reference_names & revised_names):
        if registers["reference"][name] != registers["revised"][name]:
            failed.append(f"register {name} changes type or reset value: {registers['reference'][name]} "
                          f"against {registers['revised'][name]}")
    for name in arguments.excluded:
        if name not in reference_names or name not in revised_names:
            failed.append(f"excluded bit {name} is not a register bit of both versions")

    # Compare every common output bit but the excluded next states and the
    # new registers' pins
    widths = {side: port_widths(modules[side]) for side in modules}
    excluded_pins = {f"{name}.D" for name in arguments.excluded}
    compared = []
    for name, width in sorted(widths["reference"]["outputs"].items()):
        if name not in widths["revised"]["outputs"]:
            owner = name.rsplit(".", 1)[0]
            if owner not in removed:
                failed.append(f"output {name} is missing from the revision")
            continue
        if widths["revised"]["outputs"][name] != width:
            failed.append(f"output {name} changes width")
            continue
        if name not in excluded_pins:
            compared += [(name, bit) for bit in range(width)]
    for name in sorted(widths["revised"]["outputs"]):
        if name not in widths["reference"]["outputs"] and name.rsplit(".", 1)[0] not in new_bits:
            failed.append(f"output {name} is new in the revision")

    # Rename the modules and write the miter
    for side in modules:
        combined = {"modules": {side: modules[side]}}
        with open(os.path.join(arguments.work, side + "_cut.json"), "w") as handle:
            json.dump(combined, handle)
    excluded = [f"{name}.D" for name in arguments.excluded if f"{name}.D" in widths["revised"]["outputs"]]
    write_miter(widths["reference"], widths["revised"], compared, excluded, os.path.join(arguments.work, "miter.v"))

    # One proof over the whole miter. Structural merging removes the shared
    # logic first; a counterexample then names a differing bit.
    script = os.path.join(arguments.work, "proof.ys")
    proof_log = os.path.join(arguments.work, "proof.log")
    with open(script, "w") as handle:
        handle.write("\n".join([
            f"read_json {os.path.join(arguments.work, 'reference_cut.json')}",
            f"read_json {os.path.join(arguments.work, 'revised_cut.json')}",
            f"read_verilog {os.path.join(arguments.work, 'miter.v')}",
            "hierarchy -top miter",
            "flatten",
            "opt -fast -full",
            "opt_clean -purge",
            "stat",
            "log PROOF whole",
            f"sat -prove trigger 0 -show differences -set-def-inputs -timeout {arguments.timeout}",
        ] + [f"log PROOF excluded_{number}\nsat -prove excluded_{number} 0 -set-def-inputs -timeout {arguments.timeout}"
             for number in range(len(excluded))]) + "\n")
    status = run_yosys(script, proof_log, arguments.timeout + 60)
    with open(proof_log) as handle:
        sections = re.split(r"^PROOF ", handle.read(), flags=re.MULTILINE)
    results = {section.split(None, 1)[0]: section for section in sections[1:]}
    text = results.get("whole", "")
    proved = status == 0 and "SUCCESS!" in text and "TIMEOUT" not in text
    differing = []
    if not proved:
        if "TIMEOUT" in text or "SUCCESS!" not in text and "FAIL!" not in text:
            failed.append(f"the proof did not decide (exit {status}), see {proof_log}")
        else:
            failed.append("the proof found a difference")
            differing = counterexample_bits(text, compared)

    # Each excluded bit must really differ, so that no exclusion is idle
    intended = []
    for number, name in enumerate(excluded):
        section = results.get(f"excluded_{number}", "")
        if status == 0 and "FAIL!" in section and "TIMEOUT" not in section:
            intended.append(name)
        elif "SUCCESS!" in section:
            failed.append(f"excluded bit {name} does not differ, so its exclusion is not needed")
        else:
            failed.append(f"the proof that {name} differs did not decide")
    for name in arguments.excluded:
        if f"{name}.D" not in excluded:
            failed.append(f"excluded bit {name} has no next state in the revision")

    # Report
    ports_compared = sum(1 for name, bit in compared if name in primary_outputs)
    registers_compared = sum(1 for name, bit in compared if name.rsplit(".", 1)[0] in registers["reference"])
    cells_compared = len(compared) - ports_compared - registers_compared
    report.append("rtl difference: revision against reference, present state and inputs shared")
    report.append(f"  reference files     {len(arguments.reference)}")
    report.append(f"  revised files       {len(arguments.revised)}")
    report.append(f"  register bits       {len(reference_names & revised_names)} paired by name")
    report.append(f"  compared bits       {len(compared)}")
    report.append(f"    output ports      {ports_compared}")
    report.append(f"    register pins     {registers_compared} (data, clock, reset and load of each bit)")
    report.append(f"    kit cell inputs   {cells_compared} (clock gates and SRAM macros)")
    for name in arguments.excluded:
        state = "differs" if f"{name}.D" in intended else "not shown to differ"
        report.append(f"  excluded next state {name}, {state}")
    for name in new_bits:
        report.append(f"  new register        {name}")
    for message in failed:
        report.append(f"FAIL  {message}")
    for name in differing:
        report.append(f"FAIL  differs: {name}")
    report.append("RTL DIFFERENCE " + ("PASS" if not failed else "FAIL"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if not failed else 1)


# The counterexample prints the difference vector, most significant bit
# first, which names the compared bits that differ under it.
def counterexample_bits(text, compared):
    match = re.search(r"\\differences\s+\S+\s+\S+\s+([01]+)", text)
    if not match:
        return ["(no difference vector in the counterexample)"]
    value = match.group(1)[::-1]
    return [f"{compared[number][0]}[{compared[number][1]}]" for number, bit in enumerate(value)
            if bit == "1" and number < len(compared)]


if __name__ == "__main__":
    main()

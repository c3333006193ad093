#!/usr/bin/env python3
# ============================================================================
# c0_proof.py : stepping C0 proved against B0 at the ports
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_proof as base  # noqa: E402

RELATIONS = ("pair", "ports", "same")
PIN_FUNCTIONS = {"CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM", "DLY", "DOUT"}

ARGUMENT = """\
Method
  B0 and C0 are elaborated alike: the proof model of the clock gate, gated
  registers turned into enabled registers on clk, SRAM macros and the cut
  modules taken out with their pins as ports. Every register that both
  versions hold under one name outside the changed SRAM wrappers is one
  register: C0's copy is cut and reads B0's present state, and an assertion
  holds its next state equal to B0's. The registers of the changed wrappers
  keep their own state in both versions. They are related only through the
  macro pins, which the macro map states, and through the lemmas.

Macro pins
  Every B0 macro port reads through a model whose read data changes only on
  an edge with the port's enable and read enable high, to a free word (the
  written bits on a write-through). C0's read data is taken from those
  models as the map says, so the argument holds for any array content. The
  pins are compared only where the macro looks at them: the memory enable
  in every cycle, the write and read enables and the address while the port
  is enabled, data and mask while it writes. Clock and delay pins are
  compared in every cycle and every BIST enable must be low.

Start
  The reset input is held for its minimum length from any power-up state,
  and every assertion is checked from the cycle after. The shared registers
  leave the reset window with one value in both versions, as an equivalence
  check maps registers without reset. The wrapper registers start from
  whatever the reset window leaves in them, and later resets are free
  inputs like any other.

Why it is sound
  Suppose that up to cycle t the shared registers agree, and that C0's
  arrays hold B0's words as the map places them. Then the macro pins
  correspond in cycle t (proved), so C0's macros make exactly the accesses
  that B0's make, on the same words: a pair writes both of its lines' words
  at once, and the single-port buffer serves B0's write port and read port,
  which are never enabled together. The arrays therefore still correspond
  in cycle t+1, and C0's read data is B0's as the map places it. The shared
  registers' next states agree (proved), so by induction the output ports
  agree in every cycle. The read data is a free word on every read, so the
  proof covers every array content, the one that power-up leaves included.

Simulation
  The same miter is also simulated from reset under a stimulus that starts
  the sequencer, with random data on every other input. Every assertion is
  checked in every cycle, and in the last cycle every mapped B0 port must
  have read, and written data other than zero, so the run reaches the
  memories' use in frames. A failed assertion there is a counterexample
  from reset like a solver's. It finds the faults that first show after the
  256-cycle clear pass, deeper than the solver's bounded search reaches.
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="RTL files of B0")
    parser.add_argument("--revised", nargs="+", required=True, help="RTL files of C0")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the SRAM macros")
    parser.add_argument("--cut", action="append", default=[], help="module taken out at its pins")
    parser.add_argument("--macro-map", required=True)
    parser.add_argument("--lemmas", help="invariants over both versions, which let induction close")
    parser.add_argument("--correspondence", help="registers new in the revision, each with the reference register it equals")
    parser.add_argument("--names", default="B0,C0", metavar="REFERENCE,REVISED", help="steppings named in the report")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="input held in every cycle")
    parser.add_argument("--reset", required=True, metavar="PORT=VALUE", help="reset input and its active level")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--engine", action="append", default=[], metavar="TASK:MODE:ENGINE", help="sby task")
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="wall limit of each sby task, seconds")
    parser.add_argument("--simulate", type=int, default=0, metavar="CYCLES", help="also simulate the miter from reset")
    parser.add_argument("--stimulus", help="miter inputs held to an expression of the cycle in the simulation")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_table(path, fields):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                rows.append((f"{path}:{number}", line.split(None, fields - 1)))
    return rows


def port_of(text):
    cell, prefix = text.rsplit(".", 1)
    return cell, prefix


# ============================================================================
# Simulation of the miter
# ============================================================================
# Inputs without a stimulus take a xorshift word, rotated and offset for
# each input, so that data inputs differ from one another.
def write_bench(path, declarations, stimulus, seed):
    inputs = []
    for line in declarations:
        match = re.match(r"\s*input (?:\[(\d+):0\] )?\\(\S+) ", line + " ")
        inputs.append((match.group(2), int(match.group(1)) + 1 if match.group(1) else 1))
    lines = ["module bench (input clk);",
             "  reg [31:0] cycle = 0;",
             f"  reg [63:0] noise = 64'd{seed & (2 ** 64 - 1) or 1};",
             "  wire [63:0] shift_left = noise ^ (noise << 13);",
             "  wire [63:0] shift_right = shift_left ^ (shift_left >> 7);",
             "  always @(posedge clk) begin",
             "    cycle <= cycle + 1'b1;",
             "    noise <= shift_right ^ (shift_right << 17);",
             "  end"]
    connections = []
    for index, (name, width) in enumerate(inputs):
        if name == "clk":
            connections.append(f"    .{base.escaped('clk')}(clk)")
            continue
        signal = base.escaped("stimulus." + name)
        if name in stimulus:
            lines.append(f"  wire [{width - 1}:0] {signal} = {stimulus[name]};")
        else:
            words = []
            for part in range((width + 63) // 64):
                rotation = (7 * index + 13 * part) % 63 + 1
                offset = (0x9E3779B97F4A7C15 * (index * 8 + part + 1)) & (2 ** 64 - 1)
                words.append(f"({{noise[{63 - rotation}:0], noise[63:{64 - rotation}]}} ^ 64'h{offset:016x})")
            full = base.escaped("noise." + name)
            lines.append(f"  wire [{64 * len(words) - 1}:0] {full} = {{{', '.join(reversed(words))}}};")
            lines.append(f"  wire [{width - 1}:0] {signal} = {full}[{width - 1}:0];")
        connections.append(f"    .{base.escaped(name)}({signal})")
    lines += ["  miter u_miter (", ",\n".join(connections), "  );", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The simulator counts half cycles and stops at the first failed assertion
def read_simulation(log, used, status, seconds):
    if not os.path.exists(log):
        return "NO LOG", [], seconds
    text = open(log, errors="replace").read()
    failure = re.search(r"^Failed assertion \S*?([a-z_]+__\w+) at", text, re.M)
    if failure:
        steps = re.findall(r"^Simulating cycle (\d+)\.", text[:failure.start()], re.M)
        label_text = failure.group(1)
        detail = [f"fails {used.get(label_text, label_text)} ({label_text})"]
        if steps:
            detail.append(f"first failing cycle {int(steps[-1]) // 2} from reset")
        detail.append(f"trace {os.path.join(os.path.dirname(log), 'simulation.fst')}")
        return "FAIL", detail, seconds
    if status == 0 and "End of script" in text:
        return "PASS", [], seconds
    return "NO VERDICT", [], seconds


def simulate(arguments, cycles):
    work = os.path.abspath(arguments.work)
    script = os.path.join(work, "simulation.ys")
    with open(script, "w") as handle:
        handle.write("\n".join([
            f"read_json {os.path.join(work, 'b0_cut.json')}",
            f"read_json {os.path.join(work, 'c0_cut.json')}",
            f"read_verilog -formal -sv -DSIMULATION {os.path.abspath(arguments.sram_model)} "
            f"{os.path.join(work, 'miter.sv')} {os.path.join(work, 'bench.sv')}",
            "hierarchy -top bench",
            "flatten",
            "prep -top bench",
            "chformal -lower",
            f"sim -clock clk -n {cycles} -zinit -assert -fst {os.path.join(work, 'simulation.fst')}", ""]))
    log = os.path.join(work, "simulation.log")
    return subprocess.Popen(["yosys", "-l", log, "-s", script], stdout=open(log + ".out", "w"),
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"),
                            start_new_session=True), time.time()


# ============================================================================
# Proof
# ============================================================================
# An outer time limit ends this script with SIGTERM: the solver and
# simulator runs, each in its own session, go with it
SESSIONS = []


def stop_sessions(signal_number, frame):
    for process in SESSIONS:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    sys.exit(128 + signal_number)


# The sides keep the keys b0 and c0 for the reference and the revision, and
# the report names them as --names says
def main(argument=ARGUMENT):
    signal.signal(signal.SIGTERM, stop_sessions)
    arguments = parse_arguments()
    reference_name, revised_name = arguments.names.split(",")
    shown = {"b0": reference_name, "c0": revised_name}
    os.makedirs(arguments.work, exist_ok=True)
    failed = []
    started = time.time()

    # Elaborate both versions at once
    runs = {side: base.elaborate(side, files, arguments)
            for side, files in (("b0", arguments.reference), ("c0", arguments.revised))}
    sides = {}
    for side, (process, netlist) in runs.items():
        if process.wait(timeout=arguments.timeout) != 0 or not os.path.exists(netlist):
            raise SystemExit(f"FAIL  elaboration of {side}, see {os.path.join(arguments.work, side + '.log')}")
        with open(netlist) as handle:
            sides[side] = base.Side(json.load(handle)["modules"][arguments.top])
    b0, c0 = sides["b0"], sides["c0"]
    top_inputs = dict(b0.inputs)
    top_outputs = dict(b0.outputs)
    if set(c0.inputs) != set(top_inputs) or set(c0.outputs) != set(top_outputs):
        failed.append("the two versions have different ports")
    for name, bits in top_inputs.items():
        if name in c0.inputs and len(c0.inputs[name]) != len(bits):
            failed.append(f"input {name} has different widths")
    for name, bits in top_outputs.items():
        if name in c0.outputs and len(c0.outputs[name]) != len(bits):
            failed.append(f"output {name} has different widths")

    # Macro map
    mapping = []
    for place, fields in read_table(arguments.macro_map, 3):
        if len(fields) != 3 or fields[1] not in RELATIONS:
            failed.append(f"{place} cannot be read")
            continue
        theirs = fields[2].split()
        if (fields[1] == "same" and len(theirs) != 1) or (fields[1] != "same" and len(theirs) < 2):
            failed.append(f"{place}: {fields[1]} takes {'one' if fields[1] == 'same' else 'two or more'} {reference_name} port{'' if fields[1] == 'same' else 's'}")
            continue
        mapping.append((port_of(fields[0]), fields[1], [port_of(text) for text in theirs]))

    # Registers of the wrappers that the map changes stay apart
    wrappers = set()
    for (cell, _), relation, theirs in mapping:
        if relation != "same":
            wrappers.add(cell.rsplit(".", 1)[0])
            wrappers.update(other.rsplit(".", 1)[0] for other, _ in theirs)

    def in_wrapper(name):
        return any(name.startswith(scope + ".") for scope in wrappers)

    # Registers new in the revision, each equal to one reference register
    copies = {}
    for place, fields in (read_table(arguments.correspondence, 2) if arguments.correspondence else []):
        if len(fields) != 2 or fields[0] in copies:
            failed.append(f"{place} cannot be read, or names its register twice")
            continue
        copy, original = fields
        if copy not in c0.registers or copy in b0.registers:
            failed.append(f"{place}: {copy} is not a register of {revised_name} alone")
        elif original not in b0.registers:
            failed.append(f"{place}: {original} is not a register of {reference_name}")
        elif (b0.register(original)["type"] != c0.register(copy)["type"]
              or b0.register(original)["parameters"] != c0.register(copy)["parameters"]):
            failed.append(f"{place}: {copy} differs from {original} in type, width or reset value")
        else:
            copies[copy] = original

    shared, apart = [], {"b0": [], "c0": []}
    for name in sorted(set(b0.registers) | set(c0.registers)):
        if in_wrapper(name):
            for side_name, side in sides.items():
                if name in side.registers:
                    apart[side_name].append(name)
            continue
        if name in copies:
            continue
        if name not in c0.registers or name not in b0.registers:
            failed.append(f"register {name} is only in {shown['b0' if name in b0.registers else 'c0']}, outside the mapped wrappers")
            continue
        ours, theirs = b0.register(name), c0.register(name)
        if ours["type"] != theirs["type"] or ours["parameters"] != theirs["parameters"]:
            failed.append(f"register {name} changes type, width or reset value")
            continue
        shared.append(name)
    for name in shared:
        b0.expose_register(name)
        c0.cut_register(name)
    for copy, original in copies.items():
        b0.expose_register(original)
        c0.cut_register(copy)

    # Lemmas over full names in both versions
    lemma_checks = []
    lemma_ports = {"b0": {}, "c0": {}}
    for place, fields in (read_table(arguments.lemmas, 2) if arguments.lemmas else []):
        if len(fields) != 2:
            failed.append(f"{place} cannot be read")
            continue

        def lemma_signal(match, place=place):
            side_name, name = match.group(1), match.group(2)
            side = sides[side_name]
            bits = base.find_signal(side.module, name)
            if bits is None and name in side.registers:
                bits = side.module["cells"][side.registers[name]]["connections"]["Q"]
            if bits is None:
                failed.append(f"lemma at {place}: {side_name} has no signal {name}")
                return "1'b0"
            lemma_ports[side_name][name] = bits
            return base.escaped(f"{side_name}.lemma.{name}")

        pattern = re.compile(r"\b(b0|c0)\.([A-Za-z_][\w.\[\]]*[\w\]])")
        lemma_checks.append((fields[0], pattern.sub(lemma_signal, fields[1]), fields[1]))
    for side_name, ports in lemma_ports.items():
        for name, bits in ports.items():
            sides[side_name].add_port(f"lemma.{name}", "output", bits)

    # Macros and cut modules
    everted = {"b0": {}, "c0": {}}
    cut = {}
    for side_name, side in sides.items():
        for name, kind in list(side.cells.items()):
            if kind.startswith(base.MACRO_PREFIX):
                everted[side_name][name] = side.evert(name)
            elif kind in arguments.cut:
                cut[name] = side.evert(name)
            else:
                failed.append(f"{shown[side_name]}: cell {name} of type {kind} is neither a macro nor a cut module")
        remaining = [name for name, cell in side.module["cells"].items() if not cell["type"].startswith("$")]
        if remaining:
            failed.append(f"{shown[side_name]}: cells left unexplained: {', '.join(remaining)}")

    # Every macro port appears in the map exactly once
    ports = {side_name: {} for side_name in sides}
    for side_name, cells in everted.items():
        for cell, (kind, pins) in cells.items():
            for pin, (direction, width) in pins.items():
                prefix, function = pin.split("_", 1)
                if function.startswith("BIST_"):
                    function = "BIST"
                elif function not in PIN_FUNCTIONS:
                    failed.append(f"{shown[side_name]}: macro pin {cell}.{pin} has no rule")
                ports[side_name].setdefault((cell, prefix), {})[pin.split("_", 1)[1]] = (direction, width)
    named = {"b0": [], "c0": []}
    for ours, _, theirs in mapping:
        named["c0"].append(ours)
        named["b0"] += theirs
    for side_name in sides:
        for port in named[side_name]:
            if port not in ports[side_name]:
                failed.append(f"macro map names {shown[side_name]} port {'.'.join(port)}, which {shown[side_name]} does not have")
        for port in ports[side_name]:
            count = named[side_name].count(port)
            if count != 1:
                failed.append(f"{shown[side_name]} macro port {'.'.join(port)} appears {count} times in the macro map")

    # Write both modules
    for side_name, side in sides.items():
        with open(os.path.join(arguments.work, side_name + "_cut.json"), "w") as handle:
            json.dump({"modules": {side_name: side.module}}, handle)

    # ==========================================================================
    # Miter
    # ==========================================================================
    holds = dict(item.split("=", 1) for item in arguments.hold)
    reset_port, reset_level = arguments.reset.split("=", 1)
    used = {}
    declarations = [f"  input {base.escaped('clk')}"]
    for name, bits in sorted(top_inputs.items()):
        if name != "clk":
            declarations.append(f"  input [{len(bits) - 1}:0] {base.escaped('in.' + name)}")
    wires = []
    connections = {"b0": [], "c0": []}
    for side_name, side in sides.items():
        outputs = {n: p["bits"] for n, p in side.module["ports"].items() if p["direction"] == "output"}
        for name, bits in sorted(outputs.items()):
            wires.append(f"  wire [{len(bits) - 1}:0] {base.escaped(side_name + '.' + name)};")
            connections[side_name].append(f"    .{base.escaped(name)}({base.escaped(side_name + '.' + name)})")

    def drive(side_name, name, signal):
        connections[side_name].append(f"    .{base.escaped(name)}({signal})")

    def pin(side_name, port, function):
        return base.escaped(f"{side_name}.{port[0]}.{port[1]}_{function}")

    def has(side_name, port, function):
        return function in ports[side_name].get(port, {})

    def tied_low(side_name, port, function):
        bits = sides[side_name].module["ports"].get(f"{port[0]}.{port[1]}_{function}", {}).get("bits", ["0"])
        return all(bit == "0" for bit in bits)

    for side_name in sides:
        for name in sorted(top_inputs):
            drive(side_name, name, base.escaped("clk") if name == "clk" else base.escaped("in." + name))
    for name in shared:
        drive("c0", f"{name}.Q", base.escaped(f"b0.{name}.Q"))
    for copy, original in copies.items():
        drive("c0", f"{copy}.Q", base.escaped(f"b0.{original}.Q"))

    cycle_bits = max(arguments.reset_cycles.bit_length(), 1) + 1
    body = [f"  reg [{cycle_bits - 1}:0] cycle = 0;",
            f"  always @(posedge {base.escaped('clk')}) if (cycle != {arguments.reset_cycles}) cycle <= cycle + 1'b1;",
            f"  wire checking = cycle == {arguments.reset_cycles};"]

    def check(kind, name, expression, guard=None):
        text = f"{base.label(kind, name, used)}: assert ({expression});"
        body.append(f"  always @* if (checking && ({guard})) {text}" if guard else f"  always @* if (checking) {text}")

    # Read data models of every B0 port
    model = {}
    for port in sorted(ports["b0"]):
        if not has("b0", port, "DOUT"):
            continue
        width = ports["b0"][port]["DOUT"][1]
        name = f"{port[0]}.{port[1]}"
        free_word = base.escaped(f"free.{name}")
        read = base.escaped(f"model.{name}")
        model[port] = read
        declarations.append(f"  input [{width - 1}:0] {free_word}")
        body.append(f"  wire [{width - 1}:0] {read};")
        body.append(f"  sram_port #(.WIDTH({width})) {base.escaped('u_model.' + name)} (")
        body.append(f"    .clk({base.escaped('clk')}), .memory_enable({pin('b0', port, 'MEN')}), "
                    f".write_enable({pin('b0', port, 'WEN')}),")
        body.append(f"    .read_enable({pin('b0', port, 'REN')}), .write_data({pin('b0', port, 'DIN')}), "
                    f".bit_mask({pin('b0', port, 'BM')}),")
        body.append(f"    .free_word({free_word}), .read_data({read}));")
        drive("b0", f"{port[0]}.{port[1]}_DOUT", read)

    # BIST off everywhere
    for side_name in sides:
        for port in sorted(ports[side_name]):
            if has(side_name, port, "BIST_EN"):
                check("bist_off", f"{side_name}.{port[0]}.{port[1]}", f"{pin(side_name, port, 'BIST_EN')} == 1'b0")

    # Pins of one port against another's, as the macro samples them
    def compare(kind, ours, theirs, skip=(), guard_port=None):
        side_a, port_a = ours
        side_b, port_b = theirs
        guard_port = guard_port or theirs
        enabled = pin(guard_port[0], guard_port[1], "MEN")
        writing = f"{enabled} & {pin(guard_port[0], guard_port[1], 'WEN')}"
        name = f"{port_a[0]}.{port_a[1]}"
        for function, guard in (("CLK", None), ("DLY", None), ("WEN", enabled), ("REN", enabled),
                                ("ADDR", enabled), ("DIN", writing), ("BM", writing)):
            if function in skip or not has(side_a, port_a, function):
                continue
            check(kind, f"{name}.{function}", f"{pin(side_a, port_a, function)} == {pin(side_b, port_b, function)}", guard)

    map_lines = []
    for ours, relation, theirs in mapping:
        c0_port = ("c0", ours)
        name = f"{ours[0]}.{ours[1]}"
        if relation == "same":
            check("pin", f"{name}.MEN", f"{pin('c0', ours, 'MEN')} == {pin('b0', theirs[0], 'MEN')}")
            compare("pin", c0_port, ("b0", theirs[0]))
            if has("c0", ours, "DOUT"):
                drive("c0", f"{ours[0]}.{ours[1]}_DOUT", model[theirs[0]])
        elif relation == "pair":
            first = theirs[0]
            for other in theirs[1:]:
                check("lines", f"{other[0]}.{other[1]}.MEN", f"{pin('b0', other, 'MEN')} == {pin('b0', first, 'MEN')}")
                for function in ("CLK", "DLY", "WEN", "REN", "ADDR"):
                    guard = None if function in ("CLK", "DLY") else pin("b0", first, "MEN")
                    check("lines", f"{other[0]}.{other[1]}.{function}",
                          f"{pin('b0', other, function)} == {pin('b0', first, function)}", guard)
            check("pin", f"{name}.MEN", f"{pin('c0', ours, 'MEN')} == {pin('b0', first, 'MEN')}")
            compare("pin", c0_port, ("b0", first), skip=("DIN", "BM"))

            # Data and mask, one check for each half
            writing = f"{pin('b0', first, 'MEN')} & {pin('b0', first, 'WEN')}"
            for function in ("DIN", "BM"):
                low = 0
                for half, port in enumerate(theirs):
                    width = ports["b0"][port][function][1]
                    check("pin", f"{name}.{function}.half{half}",
                          f"{pin('c0', ours, function)}[{low + width - 1}:{low}] == {pin('b0', port, function)}", writing)
                    low += width
                if low != ports["c0"][ours][function][1]:
                    failed.append(f"{name}.{function} is not as wide as its {reference_name} ports together")
            drive("c0", f"{ours[0]}.{ours[1]}_DOUT", "{" + ", ".join(model[port] for port in reversed(theirs)) + "}")
        else:
            enables = [pin("b0", port, "MEN") for port in theirs]
            for index, port in enumerate(theirs):
                for other in theirs[index + 1:]:
                    check("apart", f"{port[0]}.{port[1]}+{other[1]}",
                          f"!({pin('b0', port, 'MEN')} & {pin('b0', other, 'MEN')})")
                if port != theirs[-1]:
                    check("no_read", f"{port[0]}.{port[1]}", f"{pin('b0', port, 'REN')} == 1'b0", pin("b0", port, "MEN"))
            check("pin", f"{name}.MEN", f"{pin('c0', ours, 'MEN')} == ({' | '.join(enables)})")
            for port in theirs:
                kind = f"pin_{port[1].lower()}"
                for function in ("CLK", "DLY"):
                    check(kind, f"{name}.{function}", f"{pin('c0', ours, function)} == {pin('b0', port, function)}")
                enabled = pin("b0", port, "MEN")
                writing = f"{enabled} & {pin('b0', port, 'WEN')}"
                for function, guard in (("WEN", enabled), ("REN", enabled), ("ADDR", enabled),
                                        ("DIN", writing), ("BM", writing)):
                    check(kind, f"{name}.{function}", f"{pin('c0', ours, function)} == {pin('b0', port, function)}", guard)
            drive("c0", f"{ours[0]}.{ours[1]}_DOUT", model[theirs[-1]])
        map_lines.append((name, relation, [f"{port[0]}.{port[1]}" for port in theirs]))

    # Cut modules: same inputs, shared outputs
    for cell_name, (kind, pins) in sorted(cut.items()):
        for pin_name, (direction, width) in sorted(pins.items()):
            port = f"{cell_name}.{pin_name}"
            if direction == "output":
                declarations.append(f"  input [{width - 1}:0] {base.escaped('free.' + port)}")
                for side_name in sides:
                    drive(side_name, port, base.escaped("free." + port))
            else:
                check("crossing", port, f"{base.escaped('b0.' + port)} == {base.escaped('c0.' + port)}")

    # Inputs held, and reset at the start
    body.append(f"  always @* if (!checking) assume ({base.escaped('in.' + reset_port)} == 1'b{reset_level});")
    for port, value in sorted(holds.items()):
        if port not in top_inputs:
            failed.append(f"held input {port} is not a port")
        body.append(f"  always @* assume ({base.escaped('in.' + port)} == {value});")

    # Output ports in every cycle
    for name in sorted(top_outputs):
        check("port", name, f"{base.escaped('b0.' + name)} == {base.escaped('c0.' + name)}")

    # Next state of every shared register, and of every copy against its
    # original
    for name, original in [(name, name) for name in shared] + list(copies.items()):
        cell = b0.register(original)
        ours = lambda pin_name: base.escaped(f"b0.{original}.{pin_name}")
        theirs = lambda pin_name: base.escaped(f"c0.{name}.{pin_name}")
        if cell["type"] == "$aldff":
            active = "" if cell["parameters"]["ALOAD_POLARITY"].endswith("1") else "!"
            check("next", name, f"{ours('ALOAD')} == {theirs('ALOAD')} && ({active}{ours('ALOAD')} ? "
                                f"{ours('AD')} == {theirs('AD')} : {ours('D')} == {theirs('D')})")
        else:
            check("next", name, f"{ours('D')} == {theirs('D')}")

    # Lemmas
    for name, expression, text in lemma_checks:
        check("lemma", name, expression)
        used[list(used)[-1]] = f"lemma {name}: {text}"

    # Every input of both versions must be driven
    for side_name, side in sides.items():
        driven = {re.match(r"\s*\.\\(\S+) ", text).group(1) for text in connections[side_name]}
        for name, port in side.module["ports"].items():
            if port["direction"] == "input" and name not in driven:
                failed.append(f"{shown[side_name]}: input {name} is not driven in the miter")

    # Simulation only: every mapped B0 port must have been used before the end
    if arguments.simulate:
        last = arguments.simulate - 2
        body.append("`ifdef SIMULATION")
        body.append("  reg [31:0] simulated = 0;")
        body.append(f"  always @(posedge {base.escaped('clk')}) simulated <= simulated + 1'b1;")
        for ours, relation, theirs in mapping:
            for port in theirs:
                events = []
                if not tied_low("b0", port, "REN"):
                    events.append(("read", f"{pin('b0', port, 'MEN')} & {pin('b0', port, 'REN')}"))
                if relation != "same" and not tied_low("b0", port, "WEN"):
                    events.append(("write", f"{pin('b0', port, 'MEN')} & {pin('b0', port, 'WEN')} & "
                                            f"|{pin('b0', port, 'DIN')}"))
                for event, expression in events:
                    flag = base.escaped(f"reach.{port[0]}.{port[1]}.{event}")
                    body.append(f"  reg {flag} = 1'b0;")
                    body.append(f"  always @(posedge {base.escaped('clk')}) if (checking && ({expression})) {flag} <= 1'b1;")
                    text = f"{base.label('reach', f'{port[0]}.{port[1]}.{event}', used)}: assert ({flag});"
                    body.append(f"  always @* if (simulated == {last}) {text}")
                    used[list(used)[-1]] = f"simulation reaches a {'read' if event == 'read' else 'write of nonzero data'} on {reference_name} port {port[0]}.{port[1]}"
        body.append("`endif")

    lines = ["module miter (", ",\n".join(declarations), ");"] + wires
    for side_name in sides:
        lines.append(f"  {side_name} u_{side_name} (")
        lines.append(",\n".join(connections[side_name]))
        lines.append("  );")
    lines += body + ["endmodule"]
    with open(os.path.join(arguments.work, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.work, "labels.txt"), "w") as handle:
        handle.write("".join(f"{text} {name}\n" for text, name in used.items()))

    # ==========================================================================
    # Solver runs, one sby task for each engine, side by side
    # ==========================================================================
    engines = {}
    for item in arguments.engine:
        task, mode, engine = item.split(":", 2)
        engines[task] = (mode, engine)
    sby = os.path.join(arguments.work, f"{revised_name.lower()}_proof.sby")
    with open(sby, "w") as handle:
        handle.write("\n".join(
            ["[tasks]"] + list(engines) + [""]
            + ["[options]"] + [f"{task}: mode {mode}" for task, (mode, _) in engines.items()]
            + [f"depth {arguments.depth}", f"timeout {arguments.timeout}", ""]
            + ["[engines]"] + [f"{task}: {engine}" for task, (_, engine) in engines.items()] + [""]
            + ["[script]",
               "read_json b0_cut.json",
               "read_json c0_cut.json",
               "read_verilog -formal -sv sram_port.sv miter.sv",
               "hierarchy -top miter",
               "flatten",
               "prep -top miter",
               "opt -full",
               "stat", "",
               "[files]",
               os.path.join(arguments.work, "b0_cut.json"),
               os.path.join(arguments.work, "c0_cut.json"),
               os.path.abspath(arguments.sram_model),
               os.path.join(arguments.work, "miter.sv"), ""]))

    # Simulation from reset beside the solver runs
    stimulus = {}
    if arguments.stimulus:
        for place, fields in read_table(arguments.stimulus, 2):
            if len(fields) != 2 or fields[0] in holds or fields[0] == reset_port:
                failed.append(f"{place} cannot be read, or sets a held or reset input")
                continue
            stimulus["in." + fields[0] if "." not in fields[0] else fields[0]] = fields[1]
    for port, value in holds.items():
        stimulus["in." + port] = value
    stimulus["in." + reset_port] = f"cycle < {arguments.reset_cycles} ? 1'b{reset_level} : 1'b{1 - int(reset_level)}"
    for name in stimulus:
        if not any(line.endswith(base.escaped(name)) for line in declarations):
            failed.append(f"stimulus names {name}, which is not an input of the miter")
    simulation = None
    if arguments.simulate and not failed:
        write_bench(os.path.join(arguments.work, "bench.sv"), declarations, stimulus, arguments.seed)
        simulation = simulate(arguments, arguments.simulate)
        SESSIONS.append(simulation[0])

    results = {}
    simulated = None
    if not failed:
        runs = {}
        for task in engines:
            log = open(os.path.join(arguments.work, f"{task}.out"), "w")
            runs[task] = (subprocess.Popen(["sby", "-f", "-d", os.path.join(arguments.work, task), sby, task],
                                           stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                           env=dict(os.environ, TMPDIR="/tmp")), time.time())
            SESSIONS.append(runs[task][0])

        # The simulation runs beside them and is waited for first, so that its
        # own time is measured
        if simulation:
            process, simulation_started = simulation
            try:
                simulation_status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                simulation_status = "killed after the time-out"
            simulated = read_simulation(os.path.join(arguments.work, "simulation.log"), used, simulation_status,
                                        time.time() - simulation_started)

        for task, (process, task_started) in runs.items():
            try:
                status = process.wait(timeout=max(arguments.timeout + 300 - (time.time() - task_started), 1))
            except subprocess.TimeoutExpired:
                process.kill()
                status = "killed after the time-out"
            verdict, detail, seconds = base.read_verdict(os.path.join(arguments.work, f"{task}.out"), used)
            results[task] = (verdict, status, seconds if seconds is not None else time.time() - task_started, detail)

    if simulated:
        results["simulation"] = (simulated[0], simulation_status, simulated[2], simulated[1])
        engines["simulation"] = ("sim", f"{arguments.simulate} cycles")

    # A counterexample under any engine fails; otherwise a prove task must pass
    proved = [task for task, result in results.items() if result[0] == "PASS" and engines[task][0] == "prove"]
    refuted = [task for task, result in results.items() if result[0] == "FAIL"]
    for task in refuted:
        counterexample = any(line.startswith("trace ") for line in results[task][3])
        failed.append(f"{task}: {'counterexample' if counterexample else 'failed without a trace'}")
        failed += [f"{task}: {line}" for line in results[task][3]]
    if results and not refuted and not proved:
        failed.append("no engine decided the proof")
    if simulated and simulated[0] not in ("PASS", "FAIL"):
        failed.append("the simulation gave no verdict")

    # ==========================================================================
    # Report
    # ==========================================================================
    report = [f"{revised_name} proof: {arguments.top} of stepping {revised_name} against {reference_name} at every output port", ""]
    report += argument.splitlines() + [""]
    report.append(f"Macro map ({revised_name} port <- {reference_name} ports, lower half first)")
    for name, relation, theirs in map_lines:
        report.append(f"  {name:<44} {relation:<6} {' '.join(theirs)}")
    report.append("")
    if copies:
        report.append(f"Register correspondence ({revised_name} register = {reference_name} register)")
        for copy, original in copies.items():
            report.append(f"  {copy:<44} = {original}")
        report.append("")
    report.append("Run")
    report.append(f"  reset               {reset_port} = {reset_level} in cycles 0 to {arguments.reset_cycles - 1}, "
                  f"assertions checked from cycle {arguments.reset_cycles}, inputs free from then on")
    report.append(f"  held inputs         {', '.join(f'{p} = {v}' for p, v in sorted(holds.items())) or 'none'}")
    report.append(f"  cut modules         {', '.join(arguments.cut) or 'none'}")
    report.append(f"  macro ports         {reference_name} {len(ports['b0'])}, {revised_name} {len(ports['c0'])}, read data from free words")
    report.append(f"  shared registers    {len(shared)} ({sum(len(b0.register(n)['connections']['Q']) for n in shared)} bits)")
    report.append(f"  wrapper registers   {reference_name} {len(apart['b0'])}, {revised_name} {len(apart['c0'])}, kept apart")
    if arguments.correspondence:
        report.append(f"  copied registers    {len(copies)}, each cut and read from its original")
    if arguments.simulate:
        report.append(f"  simulation          {arguments.simulate} cycles from reset, stimulus {arguments.stimulus or 'none'}, "
                      f"seed {arguments.seed}, other inputs random")
    report.append(f"  lemmas              {len(lemma_checks)}")
    report.append(f"  assertions          {len(used)}")
    report.append(f"  total time          {time.time() - started:.0f} s")
    report.append("")
    report.append(f"{'task':<12} {'mode':<6} {'engine':<16} {'depth':>5} {'verdict':<12} {'seconds':>7}")
    for task, (mode, engine) in engines.items():
        verdict, status, seconds, detail = results.get(task, ("NOT RUN", None, 0, []))
        shown = verdict if verdict in ("PASS", "FAIL") else f"{verdict} (exit {status})"
        note = "; ".join(line for line in detail if line.startswith("induction closed")) if verdict == "PASS" else ""
        depth = arguments.simulate if mode == "sim" else arguments.depth
        report.append(f"{task:<12} {mode:<6} {engine:<16} {depth:>5} {shown:<12} {seconds:>7.0f}  {note}".rstrip())
    report.append("")
    for message in failed:
        report.append(f"FAIL  {message}")
    report.append(f"{revised_name} PROOF " + ("PASS" if not failed else "FAIL"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if not failed else 1)


if __name__ == "__main__":
    main()

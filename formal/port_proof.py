#!/usr/bin/env python3
# ============================================================================
# port_proof.py : sequential proof of two RTL versions at the top's ports
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

FLOP_TYPES = {"$dff", "$aldff"}
MACRO_PREFIX = "RM_IHPSG13_"
# Macro pins compared only while the port's enables look at them
MACRO_ADDRESS_PINS = {"ADDR"}
MACRO_WRITE_PINS = {"DIN", "BM"}

ARGUMENT = """\
Method
  Both versions are elaborated alike: the proof model of the clock gate, gated
  registers turned into enabled registers on clk, SRAM macros and the cut
  modules taken out with their pins as ports. In the miter every register
  that both versions hold under one name, and that is not conditional, is
  one register: the revision's copy is cut and reads the reference's present
  state, and an assertion holds its next state (data, and the asynchronous
  load and its value) equal to the reference's. Conditional registers and
  registers new in the revision keep their own state. A conditional
  register is asserted equal to the reference's whenever its condition, a
  signal of the reference, is high. Lemmas relate new registers to the
  reference's state so that induction closes, and are proved like every
  other assertion.

Start
  The reset input is held for its minimum length from any power-up state,
  and every assertion is checked from the cycle after. As an equivalence
  check maps registers without reset, the shared registers leave the reset
  window with one value in both versions. New and conditional registers
  start from whatever the reset window leaves in them, and later resets
  in mid-operation are free inputs like any other.

Why it is sound
  Take the two versions side by side, each with its own state, under one
  input sequence. Suppose that in cycle t every shared register holds the
  same value in both and every conditional register agrees while its
  condition holds. The miter's state in cycle t is then reachable and
  equals that pair of states in every register that anything reads, so its
  assertions, proved for every reachable state, say that the next states of
  the shared registers agree, so they agree in cycle t+1 too. By induction
  this holds in every cycle, and with it the assertions on the output ports,
  the macro pins and the signals into the cut modules. Both versions see the
  same read data because their macro pins agree whenever the macro looks at
  them, and the read data is a free word, so the proof covers every content
  of the arrays. The cut modules are the same RTL in both versions and get
  the same inputs in every cycle, so their outputs, free in the miter, agree
  too.
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="RTL files of the reference")
    parser.add_argument("--revised", nargs="+", required=True, help="RTL files of the revision")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the SRAM macros")
    parser.add_argument("--cut", action="append", default=[], help="module taken out at its pins")
    parser.add_argument("--conditions", required=True, help="conditional registers and their conditions")
    parser.add_argument("--lemmas", help="invariants proved with the ports, which let induction close")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="input held in every cycle")
    parser.add_argument("--reset", required=True, metavar="PORT=VALUE", help="reset input and its active level")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--engine", action="append", required=True, metavar="TASK:ENGINE", help="sby engine")
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# ============================================================================
# Elaboration
# ============================================================================
def elaborate(side, files, arguments):
    script = os.path.join(arguments.work, side + ".ys")
    netlist = os.path.join(arguments.work, side + ".json")
    lines = [f"read_liberty -lib {liberty}" for liberty in arguments.liberty]
    lines += [
        f"read_slang --top {arguments.top} "
        + " ".join(f"--blackboxed-module {module}" for module in arguments.cut) + " " + " ".join(files),
        f"hierarchy -top {arguments.top}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$scopeinfo",
        "opt_clean",
        "formalff -declockgate",
        "opt_clean -purge",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr",
        f"select -assert-none t:$*ff* w:clk %co1:+[CLK] %d",
        "dffunmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return subprocess.Popen(["yosys", "-q", "-l", os.path.join(arguments.work, side + ".log"), "-s", script],
                            stdout=open(script + ".out", "w"), stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp")), netlist


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def find_signal(module, name):
    net = module["netnames"].get(name)
    return net["bits"] if net else None


# ============================================================================
# Registers and cut modules
# ============================================================================
class Side:
    def __init__(self, module):
        self.module = module
        self.inputs = {n: p["bits"] for n, p in module["ports"].items() if p["direction"] == "input"}
        self.outputs = {n: p["bits"] for n, p in module["ports"].items() if p["direction"] == "output"}
        self.registers = {}
        self.cells = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in FLOP_TYPES:
                register = name[len("$driver$"):] if name.startswith("$driver$") else name
                self.registers[register] = name
            elif kind.startswith("$") and ("ff" in kind or "latch" in kind):
                raise SystemExit(f"FAIL  {name} is a {kind}, which the proof does not take")
            elif not kind.startswith("$"):
                self.cells[name] = kind

    def add_port(self, name, direction, bits):
        self.module["ports"][name] = {"direction": direction, "bits": bits}

    def register(self, name):
        return self.module["cells"][self.registers[name]]

    # Q stays in place; every other pin but CLK becomes an output
    def expose_register(self, name):
        cell = self.register(name)
        self.add_port(f"{name}.Q", "output", cell["connections"]["Q"])
        for pin, bits in cell["connections"].items():
            if pin not in ("Q", "CLK"):
                self.add_port(f"{name}.{pin}", "output", bits)

    # The register goes, Q becomes an input and every other pin an output
    def cut_register(self, name):
        cell = self.register(name)
        del self.module["cells"][self.registers[name]]
        self.add_port(f"{name}.Q", "input", cell["connections"]["Q"])
        for pin, bits in cell["connections"].items():
            if pin not in ("Q", "CLK"):
                self.add_port(f"{name}.{pin}", "output", bits)

    # A cell's pins become ports of the other direction
    def evert(self, name):
        cell = self.module["cells"].pop(name)
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            self.add_port(f"{name}.{pin}", "output" if direction == "input" else "input", bits)
            pins[pin] = (direction, len(bits))
        return cell["type"], pins


def read_conditions(path):
    conditions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"FAIL  {path}:{number} cannot be read: {line}")
            conditions.append((fields[0], fields[1]))
    return conditions


# One lemma a line: instance pattern, an optional index range such as
# i=0..7, and a Verilog expression over reference.NAME and revised.NAME,
# signals of that instance. {i} in the expression takes every index.
SIGNAL = re.compile(r"\b(reference|revised)\.([A-Za-z_]\w*(?:\[\d+\](?=\.))?(?:\.[A-Za-z_]\w*(?:\[\d+\](?=\.))?)*)")


def read_lemmas(path):
    lemmas = []
    if not path:
        return lemmas
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            pattern, rest = line.split(None, 1)
            indices = [None]
            expansion = re.match(r"(\w+)=(\d+)\.\.(\d+)\s+(.*)", rest)
            if expansion:
                name, first, last, rest = expansion.groups()
                indices = [(name, index) for index in range(int(first), int(last) + 1)]
            lemmas.append((f"{path}:{number}", pattern, indices, rest))
    return lemmas


# Only * is a wildcard, so that brackets in names match as written
def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# ============================================================================
# Miter
# ============================================================================
def escaped(name):
    return "\\" + name + " "


def label(kind, name, used):
    text = kind + "__" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    base, number = text, 1
    while text in used:
        number += 1
        text = f"{base}_{number}"
    used[text] = name
    return text


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    failed = []
    started = time.time()

    # Elaborate both versions at once
    runs = {side: elaborate(side, files, arguments)
            for side, files in (("reference", arguments.reference), ("revised", arguments.revised))}
    sides = {}
    for side, (process, netlist) in runs.items():
        if process.wait(timeout=arguments.timeout) != 0 or not os.path.exists(netlist):
            raise SystemExit(f"FAIL  elaboration of the {side} RTL, see {os.path.join(arguments.work, side + '.log')}")
        with open(netlist) as handle:
            sides[side] = Side(json.load(handle)["modules"][arguments.top])
    reference, revised = sides["reference"], sides["revised"]
    top_inputs = dict(reference.inputs)
    top_outputs = dict(reference.outputs)
    if set(revised.inputs) != set(top_inputs) or set(revised.outputs) != set(top_outputs):
        failed.append("the two versions have different ports")

    # Pair registers by name and sort them into kinds
    conditions = read_conditions(arguments.conditions)
    shared, conditional, new, dropped = [], [], [], []
    used_conditions = set()
    for name in sorted(set(reference.registers) | set(revised.registers)):
        if name not in revised.registers:
            dropped.append(name)
            continue
        if name not in reference.registers:
            new.append(name)
            continue
        ours, theirs = reference.register(name), revised.register(name)
        if (ours["type"] != theirs["type"] or ours["parameters"] != theirs["parameters"]):
            failed.append(f"register {name} changes type, width or reset value")
            continue
        match = [(pattern, condition) for pattern, condition in conditions if matches(pattern, name)]
        if match:
            pattern, condition = match[0]
            used_conditions.add(pattern)
            conditional.append((name, condition))
        else:
            shared.append(name)
    for pattern, _ in conditions:
        if pattern not in used_conditions:
            failed.append(f"conditional register {pattern} matches no register of both versions")

    for name in shared:
        reference.expose_register(name)
        revised.cut_register(name)
    condition_ports = {}
    for name, condition in conditional:
        reference.expose_register(name)
        revised.expose_register(name)
        if condition != "1":
            scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
            signal = scope + condition
            bits = find_signal(reference.module, signal)
            if bits is None or len(bits) != 1:
                failed.append(f"condition {signal} of {name} is not a one-bit signal of the reference")
                continue
            condition_ports[signal] = bits
    for signal, bits in condition_ports.items():
        reference.add_port(f"condition.{signal}", "output", bits)

    # Lemmas, expanded over every matching instance
    instances = sorted({name.rsplit(".", 1)[0] for name in set(reference.registers) | set(revised.registers)
                        if "." in name})
    lemma_checks = []
    lemma_ports = {"reference": {}, "revised": {}}
    for place, pattern, indices, expression in read_lemmas(arguments.lemmas):
        scopes = [scope for scope in instances if matches(pattern, scope)]
        if not scopes:
            failed.append(f"lemma at {place} matches no instance")
        for scope in scopes:
            for index in indices:
                text = expression if index is None else expression.replace("{" + index[0] + "}", str(index[1]))

                def signal(match):
                    side_name, name = match.group(1), f"{scope}.{match.group(2)}"
                    side = sides[side_name]
                    bits = find_signal(side.module, name)
                    if bits is None and name in side.registers:
                        bits = side.module["cells"][side.registers[name]]["connections"]["Q"]
                    if bits is None:
                        message = f"lemma at {place}: {side_name} has no signal {name}"
                        if message not in failed:
                            failed.append(message)
                        return "1'b0"
                    lemma_ports[side_name][name] = bits
                    return escaped(f"{side_name}.lemma.{name}")

                lemma_checks.append((f"{scope} {text}", SIGNAL.sub(signal, text)))
    for side_name, ports in lemma_ports.items():
        for name, bits in ports.items():
            sides[side_name].add_port(f"lemma.{name}", "output", bits)

    # Macros and cut modules
    everted = {}
    for side in sides.values():
        for name, kind in list(side.cells.items()):
            if kind.startswith(MACRO_PREFIX) or kind in arguments.cut:
                everted[name] = side.evert(name)
            else:
                failed.append(f"cell {name} of type {kind} is neither a macro nor a cut module")
    for side_name, side in sides.items():
        remaining = [name for name, cell in side.module["cells"].items() if not cell["type"].startswith("$")]
        if remaining:
            failed.append(f"{side_name}: cells left unexplained: {', '.join(remaining)}")

    # Write both modules
    for side_name, side in sides.items():
        with open(os.path.join(arguments.work, side_name + "_cut.json"), "w") as handle:
            json.dump({"modules": {side_name: side.module}}, handle)

    # Miter
    holds = dict(item.split("=", 1) for item in arguments.hold)
    reset_port, reset_level = arguments.reset.split("=", 1)
    used = {}
    lines = []
    declarations = [f"  input {escaped('clk')}"]
    free = []
    for name, bits in sorted(top_inputs.items()):
        if name != "clk":
            declarations.append(f"  input [{len(bits) - 1}:0] {escaped('in.' + name)}")
    wires = []
    connections = {"reference": [], "revised": []}
    for side_name, side in sides.items():
        outputs = {n: p["bits"] for n, p in side.module["ports"].items() if p["direction"] == "output"}
        for name, bits in sorted(outputs.items()):
            wires.append(f"  wire [{len(bits) - 1}:0] {escaped(side_name + '.' + name)};")
            connections[side_name].append(f"    .{escaped(name)}({escaped(side_name + '.' + name)})")

    def drive(side_name, name, signal):
        connections[side_name].append(f"    .{escaped(name)}({signal})")

    for side_name in sides:
        for name in sorted(top_inputs):
            drive(side_name, name, escaped("clk") if name == "clk" else escaped("in." + name))
    for name in shared:
        drive("revised", f"{name}.Q", escaped(f"reference.{name}.Q"))

    # Every assertion is checked from the end of the reset window on
    cycle_bits = max(arguments.reset_cycles.bit_length(), 1) + 1
    body = [f"  reg [{cycle_bits - 1}:0] cycle = 0;",
            f"  always @(posedge {escaped('clk')}) if (cycle != {arguments.reset_cycles}) cycle <= cycle + 1'b1;",
            f"  wire checking = cycle == {arguments.reset_cycles};"]
    macros = []
    for cell_name, (kind, pins) in sorted(everted.items()):
        if kind.startswith(MACRO_PREFIX):
            macros.append(cell_name)
            for prefix in sorted({pin.split("_", 1)[0] for pin in pins}):
                bist = escaped(f"reference.{cell_name}.{prefix}_BIST_EN")
                body.append(f"  always @* if (checking) {label('bist_off', cell_name + '.' + prefix, used)}: assert ({bist} == 1'b0);")
                if f"{prefix}_DOUT" not in pins:
                    continue
                width = pins[f"{prefix}_DOUT"][1]
                read = f"{cell_name}.{prefix}_DOUT"
                free_word = f"free.{cell_name}.{prefix}"
                declarations.append(f"  input [{width - 1}:0] {escaped(free_word)}")
                body.append(f"  wire [{width - 1}:0] {escaped('model.' + read)};")
                ref = lambda pin: escaped(f"reference.{cell_name}.{prefix}_{pin}")
                body.append(f"  sram_port #(.WIDTH({width})) {escaped('u_model.' + cell_name + '.' + prefix)} (")
                body.append(f"    .clk({escaped('clk')}), .memory_enable({ref('MEN')}), .write_enable({ref('WEN')}),")
                body.append(f"    .read_enable({ref('REN')}), .write_data({ref('DIN')}), .bit_mask({ref('BM')}),")
                body.append(f"    .free_word({escaped(free_word)}), .read_data({escaped('model.' + read)}));")
                for side_name in sides:
                    drive(side_name, read, escaped("model." + read))
            for pin, (direction, width) in sorted(pins.items()):
                if direction != "input":
                    continue
                prefix, function = pin.split("_", 1)
                ours = escaped(f"reference.{cell_name}.{pin}")
                theirs = escaped(f"revised.{cell_name}.{pin}")
                if function in MACRO_ADDRESS_PINS:
                    guard = escaped(f"reference.{cell_name}.{prefix}_MEN")
                elif function in MACRO_WRITE_PINS:
                    guard = (f"{escaped(f'reference.{cell_name}.{prefix}_MEN')} & "
                             f"{escaped(f'reference.{cell_name}.{prefix}_WEN')}")
                else:
                    guard = None
                text = f"{label('pin', cell_name + '.' + pin, used)}: assert ({ours} == {theirs});"
                body.append(f"  always @* if (checking && {guard}) {text}" if guard else f"  always @* if (checking) {text}")
        else:
            for pin, (direction, width) in sorted(pins.items()):
                port = f"{cell_name}.{pin}"
                if direction == "output":
                    declarations.append(f"  input [{width - 1}:0] {escaped('free.' + port)}")
                    for side_name in sides:
                        drive(side_name, port, escaped("free." + port))
                else:
                    body.append(f"  always @* if (checking) {label('crossing', port, used)}: assert "
                                f"({escaped('reference.' + port)} == {escaped('revised.' + port)});")

    # Inputs held and reset at the start
    body.append(f"  always @* if (!checking) "
                f"assume ({escaped('in.' + reset_port)} == 1'b{reset_level});")
    for port, value in sorted(holds.items()):
        if port not in top_inputs:
            failed.append(f"held input {port} is not a port")
        body.append(f"  always @* assume ({escaped('in.' + port)} == {value});")

    # Output ports in every cycle
    for name in sorted(top_outputs):
        body.append(f"  always @* if (checking) {label('port', name, used)}: assert "
                    f"({escaped('reference.' + name)} == {escaped('revised.' + name)});")

    # Next state of every shared register
    for name in shared:
        cell = reference.register(name)
        ours = lambda pin: escaped(f"reference.{name}.{pin}")
        theirs = lambda pin: escaped(f"revised.{name}.{pin}")
        if cell["type"] == "$aldff":
            active = "" if cell["parameters"]["ALOAD_POLARITY"].endswith("1") else "!"
            body.append(f"  always @* if (checking) {label('next', name, used)}: assert ({ours('ALOAD')} == {theirs('ALOAD')} && "
                        f"({active}{ours('ALOAD')} ? {ours('AD')} == {theirs('AD')} : {ours('D')} == {theirs('D')}));")
        else:
            body.append(f"  always @* if (checking) {label('next', name, used)}: assert ({ours('D')} == {theirs('D')});")

    # Lemmas
    for text, expression in lemma_checks:
        body.append(f"  always @* if (checking) {label('lemma', text.split()[0], used)}: assert ({expression});")
        used[list(used)[-1]] = text

    # Conditional registers while their condition holds
    for name, condition in conditional:
        scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
        guard = "1'b1" if condition == "1" else escaped(f"reference.condition.{scope}{condition}")
        body.append(f"  always @* if (checking && {guard}) {label('held', name, used)}: assert "
                    f"({escaped(f'reference.{name}.Q')} == {escaped(f'revised.{name}.Q')});")

    # Every input of both versions must be driven
    for side_name, side in sides.items():
        driven = {re.match(r"\s*\.\\(\S+) ", text).group(1) for text in connections[side_name]}
        for name, port in side.module["ports"].items():
            if port["direction"] == "input" and name not in driven:
                failed.append(f"{side_name}: input {name} is not driven in the miter")

    lines.append("module miter (")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines += wires
    for side_name in sides:
        lines.append(f"  {side_name} u_{side_name} (")
        lines.append(",\n".join(connections[side_name]))
        lines.append("  );")
    lines += body
    lines.append("endmodule")
    with open(os.path.join(arguments.work, "miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.work, "labels.txt"), "w") as handle:
        handle.write("".join(f"{text} {name}\n" for text, name in used.items()))

    # Proof, one sby task for each engine, run side by side
    engines = dict(item.split(":", 1) for item in arguments.engine)
    sby = os.path.join(arguments.work, "port_proof.sby")
    with open(sby, "w") as handle:
        handle.write("\n".join(
            ["[tasks]"] + list(engines) + [""]
            + ["[options]", "mode prove", f"depth {arguments.depth}", f"timeout {arguments.timeout}", ""]
            + ["[engines]"] + [f"{task}: {engine}" for task, engine in engines.items()] + [""]
            + ["[script]",
               "read_json reference_cut.json",
               "read_json revised_cut.json",
               "read_verilog -formal -sv sram_port.sv miter.sv",
               "hierarchy -top miter",
               "flatten",
               "prep -top miter",
               "opt -full",
               "stat", "",
               "[files]",
               os.path.join(arguments.work, "reference_cut.json"),
               os.path.join(arguments.work, "revised_cut.json"),
               os.path.abspath(arguments.sram_model),
               os.path.join(arguments.work, "miter.sv"), ""]))
    results = {}
    if not failed:
        runs = {}
        for task in engines:
            log = open(os.path.join(arguments.work, f"{task}.out"), "w")
            runs[task] = (subprocess.Popen(["sby", "-f", "-d", os.path.join(arguments.work, task), sby, task],
                                           stdout=log, stderr=subprocess.STDOUT,
                                           env=dict(os.environ, TMPDIR="/tmp")), time.time())
        for task, (process, task_started) in runs.items():
            try:
                status = process.wait(timeout=max(arguments.timeout + 300 - (time.time() - task_started), 1))
            except subprocess.TimeoutExpired:
                process.kill()
                status = "killed after the time-out"
            verdict, detail, seconds = read_verdict(os.path.join(arguments.work, f"{task}.out"), used)
            results[task] = (verdict, status, seconds if seconds is not None else time.time() - task_started, detail)

    # A counterexample under any engine fails; otherwise one engine must prove
    proved = [task for task, result in results.items() if result[0] == "PASS"]
    refuted = [task for task, result in results.items() if result[0] == "FAIL"]
    for task in refuted:
        failed.append(f"{task}: counterexample")
        failed += [f"{task}: {line}" for line in results[task][3]]
    if results and not refuted and not proved:
        failed.append("no engine decided the proof")

    # Report
    report = [f"port proof: {arguments.top}, revision against reference at every output port", ""]
    report += ARGUMENT.splitlines() + [""]
    report.append("Run")
    report.append(f"  reset               {reset_port} = {reset_level} in cycles 0 to {arguments.reset_cycles - 1}, "
                  f"assertions checked from cycle {arguments.reset_cycles}, inputs free from then on")
    report.append(f"  held inputs         {', '.join(f'{p} = {v}' for p, v in sorted(holds.items())) or 'none'}")
    report.append(f"  cut modules         {', '.join(arguments.cut) or 'none'}")
    report.append(f"  macros              {len(macros)}, arrays abstracted")
    report.append(f"  shared registers    {len(shared)} ({sum(len(reference.register(n)['connections']['Q']) for n in shared)} bits)")
    report.append(f"  conditional         {len(conditional)}")
    report.append(f"  lemmas              {len(lemma_checks)}")
    report.append(f"  new in revision     {len(new)}")
    report.append(f"  only in reference   {len(dropped)}")
    report.append(f"  assertions          {len(used)}")
    report.append(f"  total time          {time.time() - started:.0f} s")
    report.append("")
    report.append(f"{'task':<12} {'engine':<16} {'depth':>5} {'verdict':<12} {'seconds':>7}")
    for task, engine in engines.items():
        verdict, status, seconds, _ = results.get(task, ("NOT RUN", None, 0, []))
        shown = verdict if verdict in ("PASS", "FAIL") else f"{verdict} (exit {status})"
        note = "; ".join(line for line in _ if line.startswith("induction closed")) if verdict == "PASS" else ""
        report.append(f"{task:<12} {engine:<16} {arguments.depth:>5} {shown:<12} {seconds:>7.0f}  {note}".rstrip())
    report.append("")
    for name, condition in conditional:
        report.append(f"conditional  {name}  while {condition}")
    for name in new:
        report.append(f"new          {name}")
    for name in dropped:
        report.append(f"dropped      {name}")
    report.append("")
    for message in failed:
        report.append(f"FAIL  {message}")
    report.append("PORT PROOF " + ("PASS" if not failed else "FAIL"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if not failed else 1)


DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
FAILED = re.compile(r"(?:failed assertion|Assert failed in) \S*?([a-z_]+__\w+)")
STEP = re.compile(r"Checking assertions in step (\d+)\.\.|failed assertion .* step (\d+)$", re.M)
TRACE = re.compile(r"summary: counterexample trace(?: \[\w+\])?: (\S+)")


def read_verdict(log, used):
    if not os.path.exists(log):
        return "NO LOG", [], None
    text = open(log, errors="replace").read()
    elapsed = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    seconds = int(elapsed[-1]) if elapsed else None
    done = DONE.findall(text)
    if not done:
        return "NO VERDICT", [], seconds
    detail = [f"fails {used.get(match, match)} ({match})" for match in dict.fromkeys(FAILED.findall(text))]
    if detail:
        steps = [int(first or second) for first, second in STEP.findall(text.split("BMC failed")[0])]
        if steps:
            detail.append(f"first failing cycle {max(steps)} of the trace")
        detail += [f"trace {path}" for path in TRACE.findall(text)]
    if "successful proof by k-induction" in text:
        closed = re.findall(r"Trying induction in step (\d+)", text)
        detail.append(f"induction closed at step {closed[-1]}, counted down from the depth" if closed else "proved by k-induction")
    return done[-1][0], list(dict.fromkeys(detail)), seconds


if __name__ == "__main__":
    main()

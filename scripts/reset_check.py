#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent
NETLIST_SCRIPT = ROOT / "scripts/reset_check.ys"

SRAM_DATA_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
CLOCK_GATE = "sg13g2_slgcp_1"
RESET_DOMAINS = {"rst_n": "clk", "presetn": "pclk"}
HELD_PORTS = {"test_mode": 0, "scan_en": 0}
STDCELL_LIB = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIB = "libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
REDUCE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
          "$logic_not", "$logic_and", "$logic_or"}
SELECT = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux"}
EVALUATED = BITWISE | REDUCE | SELECT | {"$eq", "$ne"}
COMBINATIONAL = EVALUATED | {
    "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$gt", "$ge",
    "$eqx", "$nex", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$alu", "$lcu", "$macc", "$macc_v2", "$fa", "$lut", "$sop", "$tribuf"}

# Clock pin of each storage type; $sr and $ff have none
STORAGE = {
    "$dff": "CLK", "$dffe": "CLK", "$sdff": "CLK", "$sdffe": "CLK", "$sdffce": "CLK",
    "$adff": "CLK", "$adffe": "CLK", "$aldff": "CLK", "$aldffe": "CLK",
    "$dffsr": "CLK", "$dffsre": "CLK", "$dlatch": "EN", "$adlatch": "EN",
    "$dlatchsr": "EN", "$sr": None, "$ff": None}


class CheckError(Exception):
    pass


def number(value):
    return value if isinstance(value, int) else int(value, 2)


def constant_bit(text, index):
    return text[len(text) - 1 - index] if index < len(text) else "0"


def flops(count):
    return f"{count} flip-flop" if count == 1 else f"{count} flip-flops"


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# NETLIST

def build_netlist(root, design_name, out):
    design_path = root / design_name
    try:
        design = json.loads(design_path.read_text())
        top = design["top"]
        files = design["files"]
        defines = design.get("defines", {})
        platform = design["platform"]
        macros = design["macros"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{design_path} could not be read ({error})")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    libraries = [pathlib.Path(pdk, platform, STDCELL_LIB)]
    libraries += [pathlib.Path(pdk, platform, MACRO_LIB.format(macro)) for macro in macros]
    for path in libraries + [root / name for name in files] + [NETLIST_SCRIPT]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    stem = pathlib.Path(design_name).stem
    netlist = out / f"{stem}.json"
    log = out / f"{stem}.log"
    if netlist.exists():
        netlist.unlink()
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands.append(" ".join(["read_slang"] + [f"-D{name}={value}" for name, value in defines.items()]
                             + files + ["--top", top]))
    commands += [f"hierarchy -check -top {top}", f"script {NETLIST_SCRIPT}", f"write_json {netlist}"]
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)], cwd=root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys did not run ({error})")
    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace") if log.is_file() else result.stdout
        lines = [line for line in text.splitlines() if re.search(r"error", line, re.I)]
        raise CheckError(f"yosys failed on {design_name}, log in {log}: {' '.join(lines[:3])}")

    try:
        return Netlist(json.loads(netlist.read_text())["modules"][top], macros)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{netlist} could not be read ({error})")


class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.macros = set(macros)
        self.inputs = {}
        self.input_bits = {}
        self.drivers = {}
        self.names = {}

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
                for index, bit in enumerate(port["bits"]):
                    self.input_bits[bit] = (name, index)

        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)

        for name, net in module["netnames"].items():
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int) and bit not in self.names:
                        self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        if not self.cells or not self.inputs:
            raise CheckError("the netlist has no cells or no inputs")

    def cell_name(self, name):
        source = self.cells[name].get("attributes", {}).get("src")
        return f"{name} at {source}" if name.startswith("$") and source else name

    def register_name(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        for bit in self.cells[name]["connections"]["Q"]:
            if bit in self.names:
                return re.sub(r"\[\d+\]$", "", self.names[bit])
        return name


# CELL MODELS

def extended(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    return bits + [bits[-1] if signed and bits else "0"] * (width - len(bits))


def is_signed(cell):
    parameters = cell["parameters"]
    names = ["A_SIGNED", "B_SIGNED"] if "B" in cell["connections"] else ["A_SIGNED"]
    return all(number(parameters.get(name, 0)) for name in names)


def fanin(cell, port, index):
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE:
        return [extended(connections[operand], index + 1, is_signed(cell))[index]
                for operand in ("A", "B") if operand in connections]
    if kind == "$mux":
        return [connections["A"][index], connections["B"][index], connections["S"][0]]
    if kind == "$bwmux":
        return [connections["A"][index], connections["B"][index], connections["S"][index]]
    if kind == "$pmux":
        width = len(connections["A"])
        return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
    if kind == "$bmux":
        width = len(connections["Y"])
        return connections["A"][index::width] + connections["S"]
    if kind == "$demux":
        return [connections["A"][index % len(connections["A"])]] + connections["S"]
    return [bit for name, direction in cell["port_directions"].items() if direction == "input"
            for bit in connections[name]]


# Control bit, active level and value of one bit, highest priority first
def asynchronous_controls(cell, index):
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]
    if kind in ("$adff", "$adffe", "$adlatch"):
        value = constant_bit(parameters["ARST_VALUE"], index)
        return [(connections["ARST"][0], number(parameters["ARST_POLARITY"]), value)]
    if kind in ("$aldff", "$aldffe"):
        return [(connections["ALOAD"][0], number(parameters["ALOAD_POLARITY"]), connections["AD"][index])]
    if kind in ("$dffsr", "$dffsre", "$dlatchsr", "$sr"):
        return [(connections["CLR"][index], number(parameters["CLR_POLARITY"]), "0"),
                (connections["SET"][index], number(parameters["SET_POLARITY"]), "1")]
    return []


def both(a, b):
    return 0 if 0 in (a, b) else 1 if (a, b) == (1, 1) else None


def either(a, b):
    return 1 if 1 in (a, b) else 0 if (a, b) == (0, 0) else None


def inverse(a):
    return None if a is None else 1 - a


def any_set(values):
    return 1 if 1 in values else 0 if all(value == 0 for value in values) else None


def all_set(values):
    return 0 if 0 in values else 1 if all(value == 1 for value in values) else None


def parity(values):
    return None if None in values else sum(values) % 2


def merged(candidates):
    return [column[0] if column[0] is not None and len(set(column)) == 1 else None
            for column in zip(*candidates)]


def fits(code, select):
    return all(value is None or value == (code >> place) & 1 for place, value in enumerate(select))


def evaluate(cell, value):
    kind = cell["type"]
    connections = cell["connections"]
    width = len(connections["Y"])

    def operand(name, size=None):
        bits = connections[name]
        if size is not None:
            bits = extended(bits, size, is_signed(cell))
        return [value(bit) for bit in bits]

    def flag(result):
        return [result] + [0] * (width - 1)

    # Bitwise
    if kind in ("$not", "$pos", "$buf"):
        a = operand("A", width)
        return [inverse(x) for x in a] if kind == "$not" else a
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a, b = operand("A", width), operand("B", width)
        if kind == "$and":
            return [both(x, y) for x, y in zip(a, b)]
        if kind == "$or":
            return [either(x, y) for x, y in zip(a, b)]
        result = [parity([x, y]) for x, y in zip(a, b)]
        return result if kind == "$xor" else [inverse(x) for x in result]

    # Reductions and logic
    if kind in ("$reduce_or", "$reduce_bool"):
        return flag(any_set(operand("A")))
    if kind == "$reduce_and":
        return flag(all_set(operand("A")))
    if kind == "$reduce_xor":
        return flag(parity(operand("A")))
    if kind == "$reduce_xnor":
        return flag(inverse(parity(operand("A"))))
    if kind == "$logic_not":
        return flag(inverse(any_set(operand("A"))))
    if kind == "$logic_and":
        return flag(both(any_set(operand("A")), any_set(operand("B"))))
    if kind == "$logic_or":
        return flag(either(any_set(operand("A")), any_set(operand("B"))))
    if kind in ("$eq", "$ne"):
        size = max(len(connections["A"]), len(connections["B"]))
        pairs = list(zip(operand("A", size), operand("B", size)))
        if any(None not in pair and pair[0] != pair[1] for pair in pairs):
            equal = 0
        elif all(None not in pair for pair in pairs):
            equal = 1
        else:
            equal = None
        return flag(equal if kind == "$eq" else inverse(equal))

    # Selection
    if kind == "$mux":
        select = value(connections["S"][0])
        a, b = operand("A"), operand("B")
        return a if select == 0 else b if select == 1 else merged([a, b])
    if kind == "$bwmux":
        a, b, select = operand("A"), operand("B"), operand("S")
        return [x if s == 0 else y if s == 1 else merged([[x], [y]])[0] for x, y, s in zip(a, b, select)]
    if kind == "$pmux":
        a, b, select = operand("A"), operand("B"), operand("S")
        cases = [b[place * width:(place + 1) * width] for place in range(len(select))]
        chosen = select.count(1)
        open_cases = [case for case, s in zip(cases, select) if s is None]
        if chosen > 1 or (chosen == 1 and open_cases) or len(open_cases) > 1:
            return [None] * width
        if chosen == 1:
            return cases[select.index(1)]
        return merged([a] + open_cases)
    if kind == "$bmux":
        a, select = operand("A"), operand("S")
        return merged([a[code * width:(code + 1) * width] for code in range(2 ** len(select))
                       if fits(code, select)])
    if kind == "$demux":
        a, select = operand("A"), operand("S")
        zero = [0] * len(a)
        result = []
        for code in range(2 ** len(select)):
            if select.count(None) == 0:
                result += a if fits(code, select) else zero
            else:
                result += merged([a, zero]) if fits(code, select) else zero
        return result
    raise CheckError(f"no model for {kind}")


# RESET NETWORK
# Everything that drives an asynchronous control or load value, through
# combinational cells and through the asynchronous side of storage cells.

def reset_network(net):
    cells = set()
    unknown = set()
    stack = []
    for name, cell in net.cells.items():
        if cell["type"] in STORAGE:
            for index in range(len(cell["connections"]["Q"])):
                for control, _, loaded in asynchronous_controls(cell, index):
                    stack += [control, loaded]
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit not in net.drivers:
            continue
        name, port, index = net.drivers[bit]
        cell = net.cells[name]
        kind = cell["type"]
        if kind in STORAGE:
            cells.add(name)
            for control, _, loaded in asynchronous_controls(cell, index):
                stack += [control, loaded]
        elif kind in EVALUATED:
            cells.add(name)
            stack += fanin(cell, port, index)
        else:
            unknown.add((net.cell_name(name), kind))
    return cells, unknown


def settle(net, cells, assignment):
    values = {}
    for port, level in assignment.items():
        for bit in net.inputs[port]:
            values[bit] = level

    def value(bit):
        if isinstance(bit, int):
            return values.get(bit)
        return {"0": 0, "1": 1}.get(bit)

    order = sorted(cells)
    changed = True
    while changed:
        changed = False
        for name in order:
            cell = net.cells[name]
            if cell["type"] in STORAGE:
                outputs = zip(cell["connections"]["Q"], storage_levels(cell, value))
            else:
                outputs = zip(cell["connections"]["Y"], evaluate(cell, value))
            for bit, level in outputs:
                if level is None or not isinstance(bit, int):
                    continue
                if bit not in values:
                    values[bit] = level
                    changed = True
                elif values[bit] != level:
                    raise CheckError(f"the reset network does not settle at {net.names.get(bit, name)}")
    return value


def storage_levels(cell, value):
    levels = []
    for index in range(len(cell["connections"]["Q"])):
        level = None
        for control, active, loaded in asynchronous_controls(cell, index):
            state = value(control)
            if state == active:
                level = value(loaded)
                break
            if state is None:
                break
        levels.append(level)
    return levels


def is_reset(cell, index, value):
    return any(value(control) == active for control, active, _ in asynchronous_controls(cell, index))


def may_reset(cell, index, value):
    return any(value(control) != 1 - active for control, active, _ in asynchronous_controls(cell, index))


# CHECK 1: SRAM INPUTS
# An asynchronous control is allowed only when it comes, in functional mode,
# from a register without asynchronous controls on the same clock, so that it
# changes only just after a clock edge.

def clocked_reset(net, cell, index, value, domains):
    clock_pin = STORAGE[cell["type"]]
    if not clock_pin:
        return False
    own = domain_of(net, cell["connections"][clock_pin][0], domains)
    for control, _, _ in asynchronous_controls(cell, index):
        bit = control
        seen = set()
        while True:
            if not isinstance(bit, int) or bit in seen or bit not in net.drivers:
                return False
            seen.add(bit)
            name, port, place = net.drivers[bit]
            source = net.cells[name]
            kind = source["type"]
            if kind in STORAGE:
                source_clock = STORAGE[kind]
                if asynchronous_controls(source, place) or not source_clock:
                    return False
                if domain_of(net, source["connections"][source_clock][0], domains) != own:
                    return False
                break
            if kind in ("$pos", "$buf", "$not"):
                bit = source["connections"]["A"][place]
            elif kind == "$mux" and value(source["connections"]["S"][0]) is not None:
                side = "B" if value(source["connections"]["S"][0]) else "A"
                bit = source["connections"][side][place]
            else:
                return False
    return True


def domain_of(net, bit, domains):
    if bit not in domains:
        domains[bit] = clock_domain(net, bit)
    return domains[bit]


def sram_inputs(net):
    srams = [name for name, cell in net.cells.items() if cell["type"] in net.macros]
    if not srams:
        raise CheckError("no SRAM macro in the netlist")
    cells, _ = reset_network(net)
    value = settle(net, cells, {})

    reached = defaultdict(set)
    cone_bits = defaultdict(set)
    unknown = set()
    for sram in srams:
        for pin in SRAM_DATA_PINS:
            if pin not in net.cells[sram]["connections"]:
                raise CheckError(f"{sram} has no pin {pin}")
            label = f"{pattern(sram)}.{pin}"
            stack = list(net.cells[sram]["connections"][pin])
            seen = set()
            while stack:
                bit = stack.pop()
                if not isinstance(bit, int) or bit in seen:
                    continue
                seen.add(bit)
                if bit not in net.drivers:
                    continue
                name, port, index = net.drivers[bit]
                cell = net.cells[name]
                kind = cell["type"]
                if kind in STORAGE:
                    reached[name].add(label)
                    cone_bits[name].add(index)
                elif kind in COMBINATIONAL:
                    stack += fanin(cell, port, index)
                elif kind not in net.macros and kind != CLOCK_GATE:
                    unknown.add((net.cell_name(name), kind, label))

    functional = settle(net, cells, dict(HELD_PORTS))
    domains = {}
    offenders = defaultdict(lambda: [0, set()])
    for name, indices in cone_bits.items():
        cell = net.cells[name]
        count = sum(1 for index in indices
                    if may_reset(cell, index, value) and not clocked_reset(net, cell, index, functional, domains))
        if count:
            entry = offenders[pattern(net.register_name(name))]
            entry[0] += count
            entry[1] |= reached[name]

    lines = [f"unknown cell {name} ({kind}) in the cone of {label}" for name, kind, label in sorted(unknown)]
    for name, (count, labels) in sorted(offenders.items()):
        pins = defaultdict(list)
        for label in sorted(labels):
            sram, pin = label.rsplit(".", 1)
            pins[sram].append(pin)
        reaches = "; ".join(f"{sram} {' '.join(names)}" for sram, names in sorted(pins.items()))
        lines.append(f"asynchronous reset or set on {name} ({flops(count)}), reaches {reaches}")
    total = sum(len(indices) for indices in cone_bits.values())
    summary = f"{len(srams)} SRAMs, {flops(total)} in the cones of their inputs"
    if not total:
        lines.append("no flip-flop in the cones of the SRAM inputs")
    return lines, summary


# CHECK 2: RESET DOMAINS

def clock_domain(net, bit):
    seen = set()
    while isinstance(bit, int) and bit not in seen:
        seen.add(bit)
        if bit in net.input_bits:
            return net.input_bits[bit][0]
        if bit not in net.drivers:
            return "undriven"
        name, port, index = net.drivers[bit]
        cell = net.cells[name]
        if cell["type"] == CLOCK_GATE and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] in ("$pos", "$buf", "$not") and index < len(cell["connections"]["A"]):
            bit = cell["connections"]["A"][index]
        else:
            return f"{cell['type']} {name}"
    return "constant" if not isinstance(bit, int) else "loop"


def reset_domains(net, design):
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    clocks = [entry["port"] for entry in design["clocks"]]
    if sorted(resets) != sorted(RESET_DOMAINS) or sorted(clocks) != sorted(set(RESET_DOMAINS.values())):
        raise CheckError(f"the design's resets {resets} and clocks {clocks} are not those of this check")
    for port in list(RESET_DOMAINS) + list(HELD_PORTS):
        if port not in net.inputs:
            raise CheckError(f"no input port {port}")

    cells, unknown = reset_network(net)
    lines = [f"unknown cell {name} ({kind}) on a reset net" for name, kind in sorted(unknown)]
    domains = {}
    counts = []
    for port, own in RESET_DOMAINS.items():
        assignment = {other: 1 for other in RESET_DOMAINS}
        assignment.update(HELD_PORTS)
        assignment[port] = 0
        value = settle(net, cells, assignment)

        offenders = defaultdict(int)
        own_count = 0
        for name, cell in net.cells.items():
            if cell["type"] not in STORAGE:
                continue
            for index in range(len(cell["connections"]["Q"])):
                if not is_reset(cell, index, value):
                    continue
                clock_pin = STORAGE[cell["type"]]
                clock = cell["connections"][clock_pin][0] if clock_pin else None
                if clock not in domains:
                    domains[clock] = clock_domain(net, clock) if clock is not None else "no clock"
                if domains[clock] == own:
                    own_count += 1
                else:
                    offenders[(pattern(net.register_name(name)), domains[clock])] += 1
        for (name, domain), count in sorted(offenders.items()):
            lines.append(f"{name} ({flops(count)}, domain {domain}) is reset by {port} alone")
        if not own_count:
            lines.append(f"{port} alone resets no flip-flop of {own}")
        counts.append(f"{port} alone resets {flops(own_count)} of {own}")
    return lines, ", ".join(counts)


# MAIN

def report(check, design_name, lines, summary):
    for line in lines:
        print(f"  {line}")
    verdict = "FAIL" if lines else "PASS"
    print(f"reset-check {design_name} {check}: {verdict} ({summary})")
    return not lines


def main():
    parser = argparse.ArgumentParser(description="Asynchronous reset checks of the RTL netlist.")
    parser.add_argument("designs", nargs="*", default=["design.json", "design_ch8.json"])
    parser.add_argument("--root", default=str(ROOT), help="tree whose RTL is read")
    parser.add_argument("--out", default=str(ROOT / "build/reset_check"), help="folder for netlists and logs")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    passed = True
    for design_name in arguments.designs:
        try:
            net = build_netlist(root, design_name, out)
        except CheckError as error:
            for check in ("sram-inputs", "reset-domains"):
                passed &= report(check, design_name, [str(error)], "netlist not built")
            continue

        try:
            lines, summary = sram_inputs(net)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            lines, summary = [f"{type(error).__name__}: {error}"], "not completed"
        passed &= report("sram-inputs", design_name, lines, summary)

        try:
            design = json.loads((root / design_name).read_text())
            lines, summary = reset_domains(net, design)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            lines, summary = [f"{type(error).__name__}: {error}"], "not completed"
        passed &= report("reset-domains", design_name, lines, summary)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------------
# register_census.py
# Register census and reset audit of the RTL
# ----------------------------------------------------------------------------

#   python3 scripts/register_census.py --out DIR [--classes FILE] [--netlist FILE ...]

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import threading

ROOT = pathlib.Path(__file__).resolve().parent.parent

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
UNSUPPORTED = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
               "$dlatchsr", "$sr", "$ff", "$mem_v2", "$memrd_v2", "$memwr_v2", "$meminit_v2"}

# The logic is evaluated in functional mode for the minimum reset length,
# with every other input and every flop unknown at the start. A second run
# out of reset, on the data inputs alone, tells a reset value from a
# constant.
RESET_CYCLES = 3
RESET_INSTANCE = "u_reset_sync"
TIES = {"rst_n": 0, "scan_en": 0, "scan_mode": 0}
FREE_TIES = {"scan_en": 0, "scan_mode": 0}


# ============================================================================
# Yosys run
# ============================================================================
def run_yosys(out, platform):
    design = json.loads((ROOT / "design.json").read_text())
    libraries = [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in design.get("macros", [])]
    libraries += sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_LVT_SS_*.lib"))
    for library in libraries:
        if not library.exists():
            sys.exit(f"missing cell view {library}")

    # Same frontend options as the flow's synthesis. Arrays are kept as
    # registers, so that every stored bit shows up as a flop cell.
    options = ["-D", "SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions",
               "--no-implicit-memories", "--top", design["top"]]
    options += [f"-I{ROOT / path}" for path in design.get("inc") or []]
    options += [str(ROOT / path) for path in design["files"]]
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append("read_slang " + " ".join(options))
    (out / "sources.ys").write_text("\n".join(lines) + "\n")

    command = ["yosys", "-q", "-l", "register_census.log", "-s", str(ROOT / "scripts" / "register_census.ys")]
    result = subprocess.run(command, cwd=out)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {out / 'register_census.log'}")
    return design["top"]


# ============================================================================
# Netlist view
# ============================================================================
class Design:
    def __init__(self, data, top, declared):
        self.declared = declared
        self.modules = data["modules"]
        self.top = top
        self.user = {name for name, module in self.modules.items()
                     if not module.get("attributes", {}).get("blackbox")}
        self.instances = {}
        self.walk((), top)
        self.drivers = {}
        self.names = {}
        self.ports = {}
        for name in set(self.instances.values()):
            self.index(name)

    def walk(self, path, name):
        self.instances[path] = name
        for cell_name, cell in self.modules[name]["cells"].items():
            if cell["type"] in self.user:
                self.walk(path + (cell_name,), cell["type"])

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        ports = self.modules[cell["type"]]["ports"]
        return {port: ports[port]["direction"] for port in ports}

    def index(self, name):
        module = self.modules[name]
        drivers = {}
        for port, info in module["ports"].items():
            if info["direction"] in ("input", "inout"):
                for position, bit in enumerate(info["bits"]):
                    drivers[bit] = ("port", port, position)
        for cell_name, cell in module["cells"].items():
            for port, direction in self.directions(cell).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            drivers[bit] = ("cell", cell_name, port, position)
        names = collections.defaultdict(list)
        # Bits carry their declared index, for example valid_held[11:2]
        for net, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            offset = info.get("offset", 0)
            size = len(info["bits"])
            for position, bit in enumerate(info["bits"]):
                index = offset + (size - 1 - position if info.get("upto") else position)
                if isinstance(bit, int):
                    names[bit].append((net, index))
        self.drivers[name] = drivers
        self.names[name] = names
        self.ports[name] = set(module["ports"])

    def cell(self, path, cell_name):
        return self.modules[self.instances[path]]["cells"][cell_name]

    # Follows a bit through ports and instance boundaries to the cell that
    # drives it: (path, cell name, port, position), or a top-level port
    def source(self, path, bit):
        while True:
            if isinstance(bit, str):
                return ("constant", bit)
            name = self.instances[path]
            driver = self.drivers[name].get(bit)
            if driver is None:
                return ("undriven", path)
            if driver[0] == "port":
                if not path:
                    return ("input", driver[1])
                parent = path[:-1]
                bit = self.cell(parent, path[-1])["connections"][driver[1]][driver[2]]
                path = parent
                continue
            _, cell_name, port, position = driver
            cell = self.modules[name]["cells"][cell_name]
            if cell["type"] in self.user and not cell["type"].startswith("usrx_clock_gate"):
                if path + (cell_name,) == (RESET_INSTANCE,):
                    return ("cell", path, cell_name, port, position)
                child = self.modules[cell["type"]]["ports"][port]["bits"][position]
                path = path + (cell_name,)
                bit = child
                continue
            return ("cell", path, cell_name, port, position)


def label(path, *names):
    return "/".join(path + names)


# ============================================================================
# Reset evaluation
# ============================================================================
# Three values: 0, 1 and None for unknown.
def extend(bits, width, signed):
    bits = list(bits)
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if (signed and bits) else "0"
    return bits + [fill] * (width - len(bits))


class Evaluator:
    def __init__(self, design, in_reset):
        self.design = design
        self.in_reset = in_reset
        self.ties = TIES if in_reset else FREE_TIES
        self.state = {}
        self.memo = {}

    def value(self, path, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        key = (path, bit)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        source = self.design.source(path, bit)
        if source[0] == "input":
            result = self.ties.get(source[1])
        elif source[0] == "constant":
            result = {"0": 0, "1": 1}.get(source[1])
        elif source[0] != "cell":
            result = None
        else:
            _, where, cell_name, port, position = source
            cell = self.design.cell(where, cell_name)
            if where + (cell_name,) == (RESET_INSTANCE,):
                result = 1 if self.in_reset else None
            elif cell["type"] in FLOPS:
                result = self.state.get((where, cell_name), {}).get(position)
            elif cell["type"].startswith("$"):
                result = self.combinational(where, cell, port, position)
            else:
                result = None
        self.memo[key] = result
        return result

    def word(self, path, cell, port, width=None, signed=False):
        bits = cell["connections"][port]
        if width is not None:
            bits = extend(bits, width, signed)
        return [self.value(path, bit) for bit in bits]

    def combinational(self, path, cell, port, position):
        kind = cell["type"]
        parameters = cell["parameters"]
        width = len(cell["connections"]["Y"])

        def signed(name):
            return int(parameters.get(f"{name}_SIGNED", "0"), 2) == 1

        def operand(name, size=width):
            return self.word(path, cell, name, size, signed(name))

        if kind == "$not":
            value = operand("A")[position]
            return None if value is None else 1 - value
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a = operand("A")[position]
            b = operand("B")[position]
            if kind == "$and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            if kind == "$or":
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$xor" else 1 - (a ^ b)
        if kind == "$mux":
            select = self.value(path, cell["connections"]["S"][0])
            a = self.value(path, cell["connections"]["A"][position])
            b = self.value(path, cell["connections"]["B"][position])
            if select == 1:
                return b
            if select == 0:
                return a
            return a if a == b else None
        if kind == "$pmux":
            selects = self.word(path, cell, "S")
            choices = []
            if 1 not in selects:
                choices.append(self.value(path, cell["connections"]["A"][position]))
            for number, select in enumerate(selects):
                if select != 0:
                    choices.append(self.value(path, cell["connections"]["B"][number * width + position]))
            if selects.count(1) > 1:
                return None
            return choices[0] if choices and all(choice == choices[0] for choice in choices) else None
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$logic_and", "$logic_or"):
            if position > 0:
                return 0
            a = self.word(path, cell, "A")
            if kind == "$reduce_and":
                return 0 if 0 in a else (1 if None not in a else None)
            any_a = 1 if 1 in a else (0 if None not in a else None)
            if kind in ("$reduce_or", "$reduce_bool"):
                return any_a
            if kind == "$logic_not":
                return None if any_a is None else 1 - any_a
            b = self.word(path, cell, "B")
            any_b = 1 if 1 in b else (0 if None not in b else None)
            if kind == "$logic_and":
                return 0 if 0 in (any_a, any_b) else (1 if any_a == any_b == 1 else None)
            return 1 if 1 in (any_a, any_b) else (0 if any_a == any_b == 0 else None)
        if kind in ("$eq", "$ne"):
            if position > 0:
                return 0
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a = operand("A", size)
            b = operand("B", size)
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None in a or None in b:
                return None
            else:
                equal = 1
            return equal if kind == "$eq" else 1 - equal
        return self.arithmetic(path, cell, position, width)

    # Arithmetic is resolved only when every input bit is known
    def arithmetic(self, path, cell, position, width):
        kind = cell["type"]
        parameters = cell["parameters"]
        inputs = {}
        for name in ("A", "B"):
            if name not in cell["connections"]:
                continue
            bits = self.word(path, cell, name)
            if None in bits:
                return None
            number = sum(bit << place for place, bit in enumerate(bits))
            if int(parameters.get(f"{name}_SIGNED", "0"), 2) and bits and bits[-1]:
                number -= 1 << len(bits)
            inputs[name] = number
        a = inputs.get("A", 0)
        b = inputs.get("B", 0)
        operations = {
            "$add": lambda: a + b, "$sub": lambda: a - b, "$mul": lambda: a * b, "$neg": lambda: -a,
            "$lt": lambda: int(a < b), "$le": lambda: int(a <= b), "$gt": lambda: int(a > b),
            "$ge": lambda: int(a >= b), "$shl": lambda: a << b, "$sshl": lambda: a << b,
            "$shr": lambda: (a % (1 << len(cell["connections"]["A"]))) >> b, "$sshr": lambda: a >> b,
        }
        if kind not in operations:
            return None
        return (operations[kind]() >> position) & 1

    def enable(self, path, cell, port, polarity):
        value = self.value(path, cell["connections"][port][0])
        if value is None:
            return None
        return value if polarity else 1 - value

    def next_state(self, flop):
        path, cell_name = flop.path, flop.cell_name
        cell = self.design.cell(path, cell_name)
        kind = cell["type"]
        parameters = cell["parameters"]
        current = self.state.get((path, cell_name), {})
        reset_value = parameters.get("SRST_VALUE", "")[::-1]
        srst = None
        if "SRST" in cell["connections"]:
            srst = self.enable(path, cell, "SRST", int(parameters["SRST_POLARITY"], 2))
        en = 1
        if "EN" in cell["connections"]:
            en = self.enable(path, cell, "EN", int(parameters["EN_POLARITY"], 2))
        clock = 1
        if flop.gate is not None:
            gate_path, gate_cell = flop.gate
            gate = self.design.cell(gate_path, gate_cell)
            enables = [self.value(gate_path, gate["connections"][name][0]) for name in ("enable", "test_enable")]
            clock = 1 if 1 in enables else (0 if enables == [0, 0] else None)

        result = {}
        for position, bit in enumerate(cell["connections"]["D"]):
            held = current.get(position)
            loaded = self.value(path, bit)
            if not self.in_reset:
                result[position] = loaded
                continue
            reset = None
            if srst is not None and reset_value and reset_value[position] in "01":
                reset = int(reset_value[position])
            if kind in ("$sdff", "$sdffe"):
                if srst == 1:
                    loaded, en_here = reset, 1
                else:
                    en_here = en
                    if srst is None and loaded != reset:
                        loaded = None
            elif kind == "$sdffce":
                en_here = en
                if srst == 1:
                    loaded = reset
                elif srst is None and loaded != reset:
                    loaded = None
            else:
                en_here = en
            if en_here == 0:
                loaded = held
            elif en_here is None and loaded != held:
                loaded = None
            if clock == 0:
                loaded = held
            elif clock is None and loaded != held:
                loaded = None
            result[position] = loaded
        return result


# ============================================================================
# Census
# ============================================================================
class Flop:
    def __init__(self, path, cell_name, cell):
        self.path = path
        self.cell_name = cell_name
        self.kind = cell["type"]
        self.width = len(cell["connections"]["Q"])
        self.src = cell.get("attributes", {}).get("src", "")
        self.gate = None
        self.clock = ""
        self.srst = ""
        self.enable = ""


def source_line(src):
    match = re.match(r"(.*?):(\d+)", src.split("|")[0])
    if not match:
        return src
    return f"{pathlib.Path(match.group(1)).name}:{match.group(2)}"


# The variable that the always block assigns comes first, then the alias
# that covers most of the cell
def register_names(design, path, cell):
    name = design.instances[path]
    declared = design.declared.get(name, set())
    netnames = design.modules[name]["netnames"]
    ports = design.ports[name]
    own = set(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    def score(candidate):
        net = candidate[0]
        bits = netnames[net]["bits"]
        covered = sum(1 for item in bits if item in own)
        return (net in declared, covered, covered / len(bits), net not in ports, -len(net))

    return [max(design.names[name].get(bit, [(None, None)]), key=lambda item: score(item) if item[0] else ())
            for bit in cell["connections"]["Q"]]


def census(design):
    flops = []
    registers = collections.OrderedDict()
    for path in sorted(design.instances):
        name = design.instances[path]
        for cell_name, cell in sorted(design.modules[name]["cells"].items()):
            if cell["type"] in UNSUPPORTED:
                sys.exit(f"{label(path, cell_name)}: cell {cell['type']} is not counted by this census")
            if cell["type"] not in FLOPS:
                continue
            flop = Flop(path, cell_name, cell)

            clock = design.source(path, cell["connections"]["CLK"][0])
            if clock[0] == "input":
                flop.clock = clock[1]
            elif clock[0] == "cell" and design.cell(clock[1], clock[2])["type"].startswith("usrx_clock_gate"):
                flop.gate = (clock[1], clock[2])
                flop.clock = label(clock[1], clock[2])
            else:
                flop.clock = "other"

            if "SRST" in cell["connections"]:
                reset = design.source(path, cell["connections"]["SRST"][0])
                if reset[0] == "cell" and reset[1] + (reset[2],) == (RESET_INSTANCE,):
                    flop.srst = reset[3]
                else:
                    flop.srst = "logic"
            if "EN" in cell["connections"]:
                flop.enable = "yes"
            flops.append(flop)

            for position, (net, index) in enumerate(register_names(design, path, cell)):
                key = (path, net or f"({cell_name})")
                register = registers.setdefault(key, {"bits": {}, "flops": set()})
                register["bits"][index if net else position] = (flop, position)
                register["flops"].add(flop)
    return flops, registers


def evaluate(design, flops, in_reset):
    evaluator = Evaluator(design, in_reset)
    known_at = {}
    for cycle in range(1, RESET_CYCLES + 1):
        evaluator.memo = {}
        state = {}
        for flop in flops:
            state[(flop.path, flop.cell_name)] = evaluator.next_state(flop)
        evaluator.state = state
        for flop in flops:
            for position, value in state[(flop.path, flop.cell_name)].items():
                if value is not None:
                    known_at.setdefault((flop.path, flop.cell_name, position), cycle)
    return evaluator.state, known_at


# ============================================================================
# Tables
# ============================================================================
def pattern(text):
    return re.sub(r"\[\d+\]", "[*]", text)


def module_base(name):
    return name.split("$", 1)[0]


def describe(design, registers, state, known_at, constant_at):
    rows = []
    for (path, net), register in registers.items():
        bits = register["bits"]
        flops = sorted(register["flops"], key=lambda flop: flop.cell_name)
        kinds = sorted(set(flop.kind for flop in flops))
        clocks = sorted(set(flop.clock for flop in flops))
        srst = sorted(set(flop.srst or "none" for flop in flops))
        enable = "yes" if any(flop.enable for flop in flops) else "no"
        keys = [(flop.path, flop.cell_name, position) for flop, position in bits.values()]
        constant = [key in constant_at for key in keys]
        cycles = [known_at.get(key) for key in keys]
        reset_bits = [cycle == 1 and not fixed for cycle, fixed in zip(cycles, constant)]
        if all(constant):
            reset = "constant"
        elif all(cycle == 1 for cycle in cycles):
            reset = "yes"
        elif all(cycle is not None for cycle in cycles):
            reset = f"settles cycle {max(cycles)}"
        else:
            reset = "no"
            known = sum(cycle is not None for cycle in cycles)
            if any(reset_bits):
                reset = f"{sum(reset_bits)} of {len(keys)}"
            elif known:
                reset = f"no, {known} of {len(keys)} known"
        value = ""
        if reset == "yes":
            number = 0
            for index, (flop, position) in bits.items():
                number |= state[(flop.path, flop.cell_name)][position] << index
            value = f"{len(bits)}'h{number:x}"
        rows.append({
            "path": "/".join(path) or "(top)",
            "module": module_base(design.instances[path]),
            "register": net,
            "width": len(bits),
            "kind": ",".join(kinds),
            "srst": ",".join(srst),
            "enable": enable,
            "clock": ",".join(clocks),
            "reset": reset,
            "value": value,
            "src": ",".join(sorted(set(source_line(flop.src) for flop in flops))),
        })
    return rows


def group(rows):
    groups = collections.OrderedDict()
    for row in rows:
        key = (row["module"], pattern(row["path"]), pattern(row["register"]), row["width"])
        entry = groups.setdefault(key, dict(row, path=pattern(row["path"]), register=pattern(row["register"]),
                                            count=0, clock=set(), reset=set(), srst=set(), value=set(), src=set()))
        entry["count"] += 1
        entry["clock"].add(pattern(row["clock"]))
        entry["reset"].add(row["reset"])
        entry["srst"].add(row["srst"])
        entry["value"].add(row["value"])
        entry["src"].add(row["src"])
    for entry in groups.values():
        for field in ("clock", "reset", "srst", "value", "src"):
            entry[field] = ",".join(sorted(entry[field]))
        entry["flops"] = entry["width"] * entry["count"]
    return list(groups.values())


def columns(records, fields, headings):
    widths = [max([len(heading)] + [len(str(record[field])) for record in records])
              for field, heading in zip(fields, headings)]
    lines = ["  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip()]
    for record in records:
        lines.append("  ".join(str(record[field]).ljust(width) for field, width in zip(fields, widths)).rstrip())
    return lines


# ============================================================================
# Classes
# ============================================================================
# Each line of the class file:
#   path | register | class | qualified by | observed at | rtl | note
# with * standing for any text in path and register. "observed at" names
# where the register's value is seen without a reset qualifier, if anywhere.
CLASS_FIELDS = ["class", "qualifier", "observed", "line", "note"]


def read_classes(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 7 or fields[2] not in ("control", "data"):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        match = [re.compile("".join(".*" if part == "*" else re.escape(part)
                                    for part in re.split(r"(\*)", field)) + "$") for field in fields[:2]]
        rule = dict(zip(CLASS_FIELDS, fields[2:]))
        rule.update({"path": match[0], "register": match[1], "used": 0, "number": number})
        rules.append(rule)
    return rules


def classify(groups, rules):
    missing = []
    for entry in groups:
        for rule in rules:
            if rule["path"].match(entry["path"]) and rule["register"].match(entry["register"]):
                entry.update({key: rule[key] for key in CLASS_FIELDS})
                rule["used"] += 1
                break
        else:
            missing.append(f"{entry['path']} {entry['register']}")
    unused = [f"line {rule['number']}" for rule in rules if not rule["used"]]
    if missing or unused:
        sys.exit("class file does not match the census:\n  unclassified: " + "\n  unclassified: ".join(missing)
                 + ("\n  unused rules: " + ", ".join(unused) if unused else ""))


# ============================================================================
# Synthesized netlists
# ============================================================================
# A synthesized flop keeps the name of one alias of its register bit, for
# example g_lane[0].ii_rows[52]$_DFF_P_ or, in a flat netlist,
# u_equalizer/g_lane[0].ii_rows[52]$_DFF_P_.
MODULE = re.compile(r"\s*module\s+\\?(\S+?)\s*\(")
INSTANCE = re.compile(r"\s*(\w*(?:DFF|SDF)\w*)\s+\\?(\S+)\s+\(")
FLOP_NAME = re.compile(r"(.*?)(?:\[(\d+)\])?\$_\w+_$")


def read_netlist(path, design):
    paths = {}
    for instance_path, name in design.instances.items():
        paths[name] = instance_path
    found = []
    module_path = None
    for line in path.read_text().splitlines():
        header = MODULE.match(line)
        if header:
            module_path = paths.get(header.group(1))
            if module_path is None and header.group(1) != design.top:
                sys.exit(f"{path}: module {header.group(1)} is not in the census")
            if header.group(1) == design.top:
                module_path = ()
            continue
        instance = INSTANCE.match(line)
        if not instance:
            continue
        parts = instance.group(2).split("/")
        found.append((module_path + tuple(parts[:-1]), parts[-1]))
    return found


# Names of array elements (tag[2][5]) are counted against the array
def compare(design, owners, registers, path):
    aliases = {}
    for (flop_path, cell_name, position), owner in owners.items():
        name = design.instances[flop_path]
        bit = design.cell(flop_path, cell_name)["connections"]["Q"][position]
        for net, index in design.names[name].get(bit, []):
            aliases[(flop_path, net, index)] = owner
    counted = collections.Counter()
    exact = collections.defaultdict(set)
    unmatched = []
    for instance_path, flop_name in read_netlist(path, design):
        match = FLOP_NAME.match(flop_name)
        owner = None
        if match:
            base = match.group(1)
            index = int(match.group(2)) if match.group(2) is not None else 0
            owner = aliases.get((instance_path, base, index))
            if owner is not None:
                exact[owner].add((base, index))
            element = re.fullmatch(r"(.*?)(\[\d+\])+", base)
            if owner is None and element and (instance_path, element.group(1)) in registers:
                owner = (instance_path, element.group(1))
        if owner is None:
            unmatched.append(label(instance_path, flop_name))
        else:
            counted[owner] += 1
    return counted, exact, unmatched


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "register_census")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    parser.add_argument("--classes", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, action="append", default=[])
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    top = run_yosys(out, args.platform.resolve())

    # Before opt_dff every flop is named after the variable it holds, for
    # example $driver$tag[2] for an element of the array tag
    proc_bits = 0
    declared = collections.defaultdict(set)
    for name, module in json.loads((out / "registers_proc.json").read_text())["modules"].items():
        for cell_name, cell in module["cells"].items():
            if cell["type"] in FLOPS:
                proc_bits += len(cell["connections"]["Q"])
                if cell_name.startswith("$driver$"):
                    declared[name].add(re.sub(r"(\[\d+\])+$", "", cell_name[len("$driver$"):]))

    design = Design(json.loads((out / "registers.json").read_text()), top, declared)
    flops, registers = census(design)
    owners = {}
    for (path, net), register in registers.items():
        for flop, position in register["bits"].values():
            owners[(flop.path, flop.cell_name, position)] = (path, net)
    state, known_at = evaluate(design, flops, True)
    _, constant_at = evaluate(design, flops, False)
    rows = describe(design, registers, state, known_at, constant_at)
    groups = group(rows)

    # Every register
    fields = ["path", "module", "register", "width", "kind", "srst", "enable", "clock", "reset", "value", "src"]
    headings = ["path", "module", "register", "width", "cell", "srst", "enable", "clock", "reset", "value", "rtl"]
    (out / "registers.txt").write_text("\n".join(columns(rows, fields, headings)) + "\n")

    # Register groups
    fields = ["module", "path", "register", "width", "count", "flops", "srst", "enable", "clock", "reset", "src"]
    headings = ["module", "path", "register", "width", "count", "flops", "srst", "enable", "clock", "reset", "rtl"]
    lines = columns(groups, fields, headings)

    total = sum(entry["flops"] for entry in groups)
    # Every instance path is walked, so a module used twice is counted twice
    lines += ["", f"flops after opt_dff   {total}",
              f"flops after proc      {proc_bits}",
              f"module instances      {len(design.instances)} of {len(set(design.instances.values()))} modules"]
    for path in args.netlist:
        counted, exact, unmatched = compare(design, owners, registers, path)
        lines += ["", f"{path.name}: {sum(counted.values()) + len(unmatched)} flops, "
                      f"{sum(counted.values())} matched to census registers, {len(unmatched)} unmatched"]
        for key, register in registers.items():
            width = len(register["bits"])
            if counted[key] != width:
                missing = ""
                if counted[key] and len(exact[key]) == counted[key]:
                    names = design.names[design.instances[key[0]]]
                    gone = []
                    for index, (flop, position) in sorted(register["bits"].items()):
                        bit = design.cell(flop.path, flop.cell_name)["connections"]["Q"][position]
                        if not any(alias in exact[key] for alias in names.get(bit, [])):
                            gone.append(str(index))
                    missing = "  missing bits " + ",".join(gone)
                lines.append(f"  {label(*key):<60} census {width:>5}  netlist {counted[key]:>5}{missing}")
        lines += [f"  not in census   {name}" for name in unmatched]
    (out / "register_groups.txt").write_text("\n".join(lines) + "\n")

    if args.classes:
        classify(groups, read_classes(args.classes))
        for entry in groups:
            entry["size"] = f"{entry['width']} x {entry['count']} = {entry['flops']}"
            entry["has_reset"] = "no"
            if entry["reset"] == "yes":
                entry["has_reset"] = "yes, srst" if entry["srst"] == "rst" else "yes, logic"
        fields = ["module", "path", "register", "size", "has_reset", "clock", "class", "qualifier", "observed",
                  "line", "note"]
        headings = ["module", "path", "register", "width x count = flops", "reset", "clock gate", "class",
                    "qualified by", "observed at", "rtl", "note"]
        lines = columns(groups, fields, headings)

        totals = collections.Counter()
        for entry in groups:
            totals[(entry["class"], entry["reset"] == "yes")] += entry["flops"]
        lines += ["", "Flops by class", ""]
        for key in sorted(totals):
            lines.append(f"  {key[0]:<8} {'with reset' if key[1] else 'without reset':<14} {totals[key]:>6}")
        lines.append(f"  {'total':<23} {sum(totals.values()):>6}")

        sections = [
            ("Data registers with reset whose use is qualified", "data", "yes", False),
            ("Data registers with reset that are observed unqualified", "data", "yes", True),
            ("Data registers without reset that are observed unqualified", "data", "no", True),
        ]
        for title, kind, has_reset, observed in sections:
            chosen = [entry for entry in groups if entry["class"] == kind
                      and (entry["reset"] == "yes") == (has_reset == "yes")
                      and bool(entry["observed"]) == observed]
            lines += ["", f"{title}: {sum(entry['flops'] for entry in chosen)} flops", ""]
            lines += [f"  {entry['path']}/{entry['register']}  {entry['flops']}  {entry['observed'] or '-'}  "
                      f"{entry['line']}" for entry in chosen]
        (out / "reset_audit.txt").write_text("\n".join(lines) + "\n")

    print(f"{total} flops in {len(rows)} registers, {len(groups)} groups; tables in {out}")


def run():
    try:
        main()
    except SystemExit as stop:
        status.append(stop.code)


# The reset evaluation recurses through the logic cones, deeper than the
# default stack allows, so it runs in a thread with a larger one.
if __name__ == "__main__":
    status = []
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 0)

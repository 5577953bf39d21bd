# ----------------------------------------------------------------------------
# synth_census.py
# Cells, flops and clock gates per synthesized unit
# ----------------------------------------------------------------------------

#   python3 scripts/synth_census.py REPORTS/synth_stat.txt [--table FILE]

import argparse
import pathlib
import re
import sys

# ============================================================================
# Report grammar
# ============================================================================
PREAMBLE = [
    re.compile(r"Found gzip magic in file `.*', decompressing using zlib\."),
    re.compile(r"\d+\. Printing statistics\."),
]
HEADER = re.compile(r"=== (.+) ===")
RULER = [
    re.compile(r"\+-+(Local )?Count(, excluding| including) submodules\."),
    re.compile(r"\|\s+\+-(Local )?Area(, excluding| including) submodules\."),
    re.compile(r"\|\s+\|"),
]
FIGURE = re.compile(r"(\d+|-)\s+(-|\d+(?:\.\d+)?(?:[eE][+-]?\d+)?)(\s+)(\S.*)")
CHIP_AREA = re.compile(r"Chip area for (top )?module '\\(\S+)': (\d+(?:\.\d+)?)")
SEQUENTIAL = re.compile(r"of which used for sequential elements: (\d+(?:\.\d+)?) \(\d+(?:\.\d+)?%\)")
SUMMARY_ITEMS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
                 "memories", "memory bits", "processes", "cells", "submodules"}


class Module:
    def __init__(self, name):
        self.name = name
        self.cell_types = {}
        self.submodules = []
        self.cells = None
        self.area = None
        self.sequential = None


def fail(path, number, line):
    sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")


def parse(path):
    modules = {}
    totals = {}
    module = None
    section = None
    listing = None

    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue

        header = HEADER.fullmatch(text)
        if header:
            section = header.group(1)
            listing = None
            if section == "design hierarchy":
                module = None
            else:
                module = modules.setdefault(section, Module(section))
            continue

        if section is None:
            if not any(pattern.fullmatch(text) for pattern in PREAMBLE):
                fail(path, number, line)
            continue

        if any(pattern.fullmatch(text) for pattern in RULER):
            continue

        chip = CHIP_AREA.fullmatch(text)
        if chip:
            if chip.group(1):
                totals["area"] = float(chip.group(3))
            elif module is None or chip.group(2) != module.name:
                fail(path, number, line)
            else:
                module.area = float(chip.group(3))
            continue

        sequential = SEQUENTIAL.fullmatch(text)
        if sequential:
            if module is not None:
                module.sequential = float(sequential.group(1))
            else:
                totals["sequential"] = float(sequential.group(1))
            continue

        figure = FIGURE.fullmatch(text)
        if not figure:
            fail(path, number, line)
        count, _, gap, label = figure.groups()
        indented = len(gap) > 1
        single = " " not in label

        # Design hierarchy: a tree of local counts, then the flat summary
        if module is None:
            if not indented and label in SUMMARY_ITEMS:
                listing = label
                if label == "cells":
                    totals["cells"] = int(count)
            elif listing is None and single and count != "-":
                pass
            elif listing in ("cells", "submodules") and indented and single:
                pass
            else:
                fail(path, number, line)
            continue

        if not indented:
            if label not in SUMMARY_ITEMS:
                fail(path, number, line)
            listing = label
            if label == "cells":
                module.cells = int(count)
            continue

        if not single or count == "-":
            fail(path, number, line)
        if listing == "cells":
            module.cell_types[label] = module.cell_types.get(label, 0) + int(count)
        elif listing == "submodules":
            module.submodules.extend([label] * int(count))
        else:
            fail(path, number, line)

    for module in modules.values():
        if module.cells is None:
            module.cells = 0
        if module.area is None or module.sequential is None:
            sys.exit(f"{path}: module {module.name} has no chip area line")
        if sum(module.cell_types.values()) != module.cells:
            sys.exit(f"{path}: module {module.name}: cell types add up to "
                     f"{sum(module.cell_types.values())}, not {module.cells}")
    for key in ("cells", "area"):
        if key not in totals:
            sys.exit(f"{path}: no design total for {key}")
    return modules, totals


# ============================================================================
# Units
# ============================================================================
# Every module is uniquified by its instance path, for example
# usrx_store_group$usrx.u_store.u_coef. Generate scopes carry dots too
# (g_lane[0].u_ii), so the path is cut at the instance names of the parents.
def instance_paths(modules, top):
    paths = {top: []}
    pending = [top]
    while pending:
        parent = pending.pop()
        prefix = ".".join([top] + paths[parent]) + "."
        for child in modules[parent].submodules:
            if child not in modules:
                continue
            instance = child.split("$", 1)[1] if "$" in child else child
            if not instance.startswith(prefix):
                sys.exit(f"submodule {child} of {parent} is not named by its path")
            paths[child] = paths[parent] + [instance[len(prefix):]]
            pending.append(child)
    missing = set(modules) - set(paths)
    if missing:
        sys.exit(f"modules outside the hierarchy of {top}: {sorted(missing)[:5]}")
    return paths


def is_macro(module):
    return any(not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
               for cell in module.cell_types)


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


class Row:
    def __init__(self, label):
        self.label = label
        self.instances = 0
        self.cells = 0
        self.flops = 0
        self.flop_area = 0.0
        self.gates = 0
        self.inverters = 0
        self.area = 0.0

    def add(self, module):
        self.cells += module.cells
        self.flops += sum(count for cell, count in module.cell_types.items() if "DFF" in cell)
        self.flop_area += module.sequential
        self.gates += sum(count for cell, count in module.cell_types.items() if cell.startswith("ICG"))
        self.inverters += sum(count for cell, count in module.cell_types.items() if cell.startswith("INVx1_"))
        self.area += module.area


def tables(modules, paths, top):
    depth_one = {}
    depth_two = {}
    macros = Row("macros")
    for name, path in paths.items():
        module = modules[name]
        if is_macro(module):
            macros.add(module)
            continue
        unit = path[0] if path else "(top)"
        depth_one.setdefault(unit, Row(unit)).add(module)

        # A clock gate wrapper counts with the unit that instantiates it
        clock_gate = name.startswith("usrx_clock_gate")
        if len(path) <= 1 or (len(path) == 2 and clock_gate):
            label = f"{unit} (own)" if path else "(top)"
        else:
            label = f"{unit}/{pattern(path[1])}"
        row = depth_two.setdefault(label, Row(label))
        row.add(module)
        if len(path) == 2 and not clock_gate:
            row.instances += 1
    return depth_one, depth_two, macros


def format_rows(title, rows, show_instances):
    lines = [title, ""]
    heading = f"{'unit':<44} {'inst':>4} {'cells':>8} {'flops':>7} {'flop_um2':>10} {'icg':>5} {'invx1':>7} {'area_um2':>10}"
    if not show_instances:
        heading = heading.replace(f" {'inst':>4}", "")
    lines.append(heading)
    total = Row("total standard cells")
    for row in rows:
        total.cells += row.cells
        total.flops += row.flops
        total.flop_area += row.flop_area
        total.gates += row.gates
        total.inverters += row.inverters
        total.area += row.area
    for row in rows + [total]:
        instances = f" {row.instances or '':>4}" if show_instances else ""
        lines.append(f"{row.label:<44}{instances} {row.cells:>8} {row.flops:>7} {row.flop_area:>10.1f} "
                     f"{row.gates:>5} {row.inverters:>7} {row.area:>10.1f}")
    return lines, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", type=pathlib.Path)
    parser.add_argument("--top", default="usrx")
    parser.add_argument("--table", type=pathlib.Path)
    args = parser.parse_args()

    modules, totals = parse(args.stat)
    if args.top not in modules:
        sys.exit(f"{args.stat}: no module {args.top}")
    paths = instance_paths(modules, args.top)
    depth_one, depth_two, macros = tables(modules, paths, args.top)

    first = sorted(depth_one.values(), key=lambda row: (row.label != "(top)", row.label))
    second = sorted(depth_two.values(), key=lambda row: (row.label != "(top)", row.label.split("/")[0].split(" ")[0],
                                                         "/" in row.label, row.label))
    lines, total_one = format_rows("Depth 1", first, False)
    more, total_two = format_rows("Depth 2", second, True)
    lines += [""] + more

    # Checks against the report's own totals
    expected_cells = totals["cells"] - macros.cells
    expected_area = totals["area"] - macros.area
    checks = [
        ("standard cells, depth 1", total_one.cells, expected_cells),
        ("standard cells, depth 2", total_two.cells, expected_cells),
        ("standard cell area, depth 1", round(total_one.area, 3), round(expected_area, 3)),
        ("standard cell area, depth 2", round(total_two.area, 3), round(expected_area, 3)),
    ]
    if "sequential" in totals:
        checks.append(("flop area", round(total_one.flop_area, 3), round(totals["sequential"], 3)))
    lines += ["", f"macros: {macros.cells} cells, {macros.area:.1f} um2 "
                  f"(report total {totals['cells']} cells, {totals['area']:.1f} um2 with macros)"]
    failed = False
    for label, measured, expected in checks:
        state = "ok" if measured == expected else "MISMATCH"
        failed |= state != "ok"
        lines.append(f"check {label:<28} {measured:>12} against report {expected:>12}  {state}")

    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# power_units.py
# Power by unit and cell class
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The tree builder names its buffers clkbuf_*, its dummy loads clkload* and
# its delay buffers delaybuf_*, and the project's own tree repairs use
# clkbuf_sram_*, clkbuf_tree_* and clkbuf_eco_*.
CLOCK_NAME = re.compile(r"(^|/)(clkbuf_|clkload|delaybuf_)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
HOLD_NAME = re.compile(r"^hold")
FLOP_CELL = re.compile(r"^(DFF|SDF)")


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed power figure: {line.strip()}")
            rows.append((fields[0], fields[1], watts))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def category(name, cell):
    if cell.startswith("fakeram"):
        return f"SRAM {cell}"
    if CLOCK_NAME.search(name) and CLOCK_CELL.match(cell):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if HOLD_NAME.match(name.split("/")[-1]):
        return "hold buffers"
    if "/" in name:
        return name.split("/")[0]
    return "rest"


def cell_class(name, cell):
    if FLOP_CELL.match(cell):
        return "flops"
    if cell.startswith("ICG"):
        return "gates"
    if cell.startswith("fakeram"):
        return "srams"
    if CLOCK_NAME.search(name) and CLOCK_CELL.match(cell):
        return "clock"
    return "logic"


def add(sums, key, watts):
    sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
    for index, value in enumerate(watts):
        sums[key][index] += value


def power_line(label, watts, count):
    total, internal, switching, leakage = (1e3 * value for value in (watts[3], watts[0], watts[1], watts[2]))
    return f"{label:<44} {count:>7} {total:>9.3f} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="instances.tsv of the sign-off power run")
parser.add_argument("--table", help="also write the table to this file")
arguments = parser.parse_args()

rows = read_table(arguments.instances)

# ============================================================================
# Sums
# ============================================================================
by_category = {}
by_level_two = {}
by_class = {}
counts = {}
for name, cell, watts in rows:
    key = category(name, cell)
    add(by_category, key, watts)
    counts[key] = counts.get(key, 0) + 1
    parts = name.split("/")
    if key.startswith("u_"):
        below = parts[1] if len(parts) > 2 else "(own cells)"
        add(by_level_two, (key, below), watts)
        counts[(key, below)] = counts.get((key, below), 0) + 1
    if len(parts) > 1 and not CLOCK_NAME.match(name):
        add(by_class, (parts[0], cell_class(name, cell)), watts)

file_total = sum(watts[3] for _, _, watts in rows)
rows_total = sum(sums[3] for sums in by_category.values())
parts_total = sum(sum(watts[:3]) for _, _, watts in rows)

# ============================================================================
# Table
# ============================================================================
columns = f"{'':<44} {'cells':>7} {'total':>9} {'internal':>9} {'switching':>9} {'leakage':>9}"
lines = ["Power at TT on the workload activity (mW)", "", columns]
units = sorted(key for key in by_category if key.startswith("u_"))
special = sorted(key for key in by_category if key.startswith("SRAM"))
special += [key for key in ("clock tree buffers", "clock gates", "hold buffers") if key in by_category]
for key in special + units + ["rest"]:
    if key in by_category:
        lines.append(power_line(key, by_category[key], counts[key]))
lines.append(power_line("sum of rows", [sum(sums[index] for sums in by_category.values()) for index in range(4)],
                        len(rows)))
lines.append("")
lines.append(f"check: rows {1e3 * rows_total:.6f} mW, file total {1e3 * file_total:.6f} mW, "
             f"difference {1e3 * (rows_total - file_total):.2e} mW")
lines.append(f"check: internal + switching + leakage {1e3 * parts_total:.6f} mW")

lines += ["", "Units by second level, without the rows above (mW)", "", columns]
for unit in units:
    for (owner, below), watts in sorted(by_level_two.items()):
        if owner == unit:
            lines.append(power_line(f"{unit}/{below}", watts, counts[(owner, below)]))

classes = ["flops", "gates", "clock", "srams", "logic"]
lines += ["", "Every cell of each unit by class, total power (mW)", "",
          f"{'':<20} {'flops':>9} {'ICG':>9} {'clock buf':>9} {'SRAM':>9} {'comb':>9} {'all':>9}"]
for unit in sorted({owner for owner, _ in by_class}):
    figures = [by_class.get((unit, name), [0.0] * 4)[3] * 1e3 for name in classes]
    lines.append(f"{unit:<20} " + " ".join(f"{value:>9.3f}" for value in figures) + f" {sum(figures):>9.3f}")

lines += ["", "Patterns",
          f"  clock tree buffers  instance {CLOCK_NAME.pattern} and cell {CLOCK_CELL.pattern}",
          "  clock gates         cell ^ICG",
          f"  hold buffers        last name component {HOLD_NAME.pattern}",
          f"  flops               cell {FLOP_CELL.pattern}",
          "  SRAM macros         cell ^fakeram",
          "  rest                top-level cells outside every unit (fill, decap, tap, port and repair buffers)"]

text = "\n".join(lines)
print(text)
if arguments.table:
    with open(arguments.table, "w") as table:
        table.write(text + "\n")

if abs(rows_total - file_total) > 1e-9 * max(abs(file_total), 1e-12):
    sys.exit("rows do not add up to the file total")

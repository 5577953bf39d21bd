# ----------------------------------------------------------------------------
# stage_usage.py
# Elapsed time and peak memory of each flow stage
# ----------------------------------------------------------------------------

# Reads the "Elapsed time: ... Peak memory: NKB." line that the stock stages
# write at the end of their logs and that the project's own steps write to
# a .time file beside theirs, prints one table row per stage, and fails when
# a stage has no such line or peaks above the bound:
#   python3 scripts/stage_usage.py LOG_FOLDER --bound-gb 38 [--table FILE]

import argparse
import pathlib
import re
import sys

USAGE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. "
                   r"CPU time: user (\S+) sys (\S+) \((\d+)%\)\. Peak memory: (\d+)KB\.")

# Every stage of the stock flow from synthesis to the merged GDS
STOCK_STAGES = [
    "1_1_yosys_canonicalize", "1_2_yosys", "1_synth",
    "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
    "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_1_merge", "6_report",
]


def read_usage(path):
    lines = [line for line in path.read_text(errors="replace").splitlines() if "Peak memory:" in line]
    if not lines:
        return None
    match = USAGE.search(lines[-1])
    if not match:
        raise ValueError(f"{path}: unparsed line: {lines[-1].strip()}")
    hours, minutes, seconds = match.group(1, 2, 3)
    elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return elapsed, int(match.group(6)), int(match.group(7)) / 1e6


def clock(seconds):
    seconds = round(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path)
    parser.add_argument("--bound-gb", type=float, required=True)
    parser.add_argument("--table", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    rows = []
    stages = {}
    for path in sorted(args.logs.glob("*.log")) + sorted(args.logs.glob("*.time")):
        try:
            usage = read_usage(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        if usage:
            stages[path.stem] = usage
    for stage in STOCK_STAGES:
        if stage not in stages:
            failures.append(f"{stage}: no elapsed time and peak memory in {args.logs}")

    total = 0.0
    peak = 0.0
    for stage in sorted(stages):
        elapsed, cpu, memory = stages[stage]
        total += elapsed
        peak = max(peak, memory)
        verdict = "over" if memory > args.bound_gb else ""
        if verdict:
            failures.append(f"{stage}: peak memory {memory:.1f} GB over the bound of {args.bound_gb:g} GB")
        rows.append((stage, clock(elapsed), f"{cpu}%", f"{memory:.1f}", verdict))

    width = max([len("Stage")] + [len(row[0]) for row in rows])
    rule = f"{'=' * width}  ========  ======  ===========  ====="
    table = [rule, f"{'Stage':<{width}}  Elapsed   CPU     Peak (GB)    Bound", rule]
    table += [f"{row[0]:<{width}}  {row[1]:>8}  {row[2]:>6}  {row[3]:>11}  {row[4]}" for row in rows]
    table += [f"{'Sum':<{width}}  {clock(total):>8}  {'':>6}  {peak:>11.1f}", rule]
    text = "\n".join(table) + "\n"
    if args.table:
        args.table.write_text(text)
    print(text, end="")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"stage usage: {len(stages)} stages, peak {peak:.1f} GB, bound {args.bound_gb:g} GB, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

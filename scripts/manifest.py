# ----------------------------------------------------------------------------
# manifest.py
# Generates the manifest of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import tempfile

VIEWS = [
    ("usrx.gds",       "Full layout"),
    ("usrx.lef",       "Abstract"),
    ("usrx_ss.lib",    "Liberty at SS"),
    ("usrx_ff.lib",    "Liberty at FF"),
    ("usrx.v",         "Netlist"),
    ("usrx.spef",      "Parasitics"),
    ("usrx_func.sdc",  "Functional constraints"),
    ("usrx_shift.sdc", "Shift constraints"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def document(output, views, commit, run, rows):
    name = os.path.basename(output)
    title = f"{run}: hand-off views"
    lines = [
        ".. " + "-" * 76,
        f".. {name}",
        f".. Hand-off views of run {run}, sizes and digests",
        ".. " + "-" * 76,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Run {run} built the views of ``{views}`` from commit {commit} with",
        "``make views``. This file is written by ``scripts/manifest.py`` from the",
        "files themselves and is not edited by hand.",
        "",
        "The build is identified in the following table.",
        "",
    ]
    lines += table(["Item", "Value"], [["Run", run], ["Commit", commit], ["Views", views]])
    lines += [
        "",
        "The files, their sizes in bytes and their SHA-256 digests are listed in",
        "the following table.",
        "",
    ]
    lines += table(["File", "View", "Bytes", "SHA-256"], rows, right=(2,))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("views", help="folder of the hand-off views, build/views for make views")
    parser.add_argument("--commit", required=True, help="commit that built the views")
    parser.add_argument("--run", required=True, help="run name, r10 say")
    parser.add_argument("--output", required=True, help="manifest to write, runs/RUN_manifest.rst say")
    options = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        print(f"manifest: commit '{options.commit}' is not a hexadecimal commit id", file=sys.stderr)
        return 1
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", options.run):
        print(f"manifest: run name '{options.run}' has characters other than letters, digits, '.', '_' and '-'",
              file=sys.stderr)
        return 1

    # Every view must be there before anything is written.
    missing = []
    for name, _ in VIEWS:
        path = os.path.join(options.views, name)
        if not os.path.isfile(path):
            missing.append(name)
        elif os.path.getsize(path) == 0:
            missing.append(f"{name} (empty)")
    if missing:
        print(f"manifest: {options.views} lacks {', '.join(missing)}; no manifest written", file=sys.stderr)
        return 1

    rows = []
    for name, view in VIEWS:
        path = os.path.join(options.views, name)
        rows.append([name, view, str(os.path.getsize(path)), digest(path)])

    # Written beside the target and renamed, so that a failed run leaves no
    # half-written manifest.
    text = document(options.output, options.views, options.commit, options.run, rows)
    folder = os.path.dirname(os.path.abspath(options.output))
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".manifest.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(scratch, 0o644)
    os.replace(scratch, options.output)

    for name, view, size, sha in rows:
        print(f"{name:<15} {int(size):>12,d}  {sha}")
    print(f"manifest: {len(rows)} views of run {options.run}, commit {options.commit}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

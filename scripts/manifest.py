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


# ----------------------------------------------------------------------------
# Content digest
# ----------------------------------------------------------------------------

GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
GDS_DATED_LENGTH = 28
GDS_DATES = bytes(24)

# Records shorter than 256 bytes other than BGNLIB, ENDLIB and BGNSTR are
# skipped by one expression, because a Python loop over the 20 million records
# of the full layout takes several seconds. Every other record stops it.
GDS_PLAIN_RECORDS = re.compile(
    b"(?:" + b"|".join(re.escape(bytes([0, length])) + b"[^\\x01\\x04\\x05]" + b".{%d}" % (length - 3)
                       for length in range(4, 256, 2)) + b")*+",
    re.DOTALL)

SPEF_HEADER = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
               b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT",
               b"*L_UNIT"}


def gds_digest(stream, name):
    sha = hashlib.sha256()
    buffer = b""
    base = 0
    position = 0
    ended = False
    while not ended:
        chunk = stream.read(1 << 24)
        if not chunk:
            break
        buffer = buffer[position:] + chunk
        base += position
        position = 0
        hashed = 0
        view = memoryview(buffer)
        if base == 0 and len(buffer) >= 4 and buffer[2:4] != b"\x00\x02":
            raise ValueError(f"{name}: does not start with a GDSII HEADER record")

        while True:
            position = GDS_PLAIN_RECORDS.match(buffer, position).end()
            if position + 4 > len(buffer):
                break
            length = (buffer[position] << 8) | buffer[position + 1]
            record_type = buffer[position + 2]
            data_type = buffer[position + 3]
            if length < 4 or length % 2:
                raise ValueError(f"{name}: record at byte {base + position} has length {length}")
            if position + length > len(buffer):
                break
            if record_type == GDS_ENDLIB:
                position += length
                ended = True
                break
            if record_type in (GDS_BGNLIB, GDS_BGNSTR):
                if data_type != 0x02 or length != GDS_DATED_LENGTH:
                    raise ValueError(f"{name}: record 0x{record_type:02x}{data_type:02x} at byte "
                                     f"{base + position} has length {length}, not {GDS_DATED_LENGTH}")
                sha.update(view[hashed:position + 4])
                sha.update(GDS_DATES)
                hashed = position + length
            position += length

        sha.update(view[hashed:position])

    if not ended:
        raise ValueError(f"{name}: truncated at byte {base + position}, no ENDLIB record")

    # Padding after ENDLIB
    sha.update(buffer[position:])
    for chunk in iter(lambda: stream.read(1 << 20), b""):
        sha.update(chunk)
    return sha.hexdigest()


def spef_digest(stream):
    sha = hashlib.sha256()

    # Header lines
    for line in iter(stream.readline, b""):
        words = line.split(None, 1)
        if words and words[0] == b"*DATE":
            sha.update(b'*DATE ""' + line[len(line.rstrip(b"\r\n")):])
            break
        sha.update(line)
        if words and words[0] not in SPEF_HEADER and not words[0].startswith(b"//"):
            break

    for chunk in iter(lambda: stream.read(1 << 20), b""):
        sha.update(chunk)
    return sha.hexdigest()


def content_digest(path):
    suffix = os.path.splitext(path)[1]
    if suffix not in (".gds", ".spef"):
        return digest(path)
    with open(path, "rb") as stream:
        if suffix == ".gds":
            return gds_digest(stream, path)
        return spef_digest(stream)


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
        "Two of the views record the time at which they were written. The GDS",
        "holds a modification and an access date in its BGNLIB record and in",
        "every BGNSTR record, and the SPEF holds one in its ``*DATE`` header line.",
        "The content digest is the SHA-256 of the file with these dates set to",
        "zero in the GDS and blanked in the SPEF. Nothing else is left out, and",
        "for the other views it equals the SHA-256 of the file. Two builds are",
        "compared by the content digest.",
        "",
        "The files, their sizes in bytes, their SHA-256 digests and their content",
        "digests are listed in the following table.",
        "",
    ]
    lines += table(["File", "View", "Bytes", "SHA-256", "Content SHA-256"], rows, right=(2,))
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
        try:
            content = content_digest(path)
        except ValueError as error:
            print(f"manifest: {error}; no manifest written", file=sys.stderr)
            return 1
        rows.append([name, view, str(os.path.getsize(path)), digest(path), content])

    # Written beside the target and renamed, so that a failed run leaves no
    # half-written manifest.
    text = document(options.output, options.views, options.commit, options.run, rows)
    folder = os.path.dirname(os.path.abspath(options.output))
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".manifest.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(scratch, 0o644)
    os.replace(scratch, options.output)

    for name, view, size, sha, content in rows:
        print(f"{name:<15} {int(size):>12,d}  {sha}  {content}")
    print(f"manifest: {len(rows)} views of run {options.run}, commit {options.commit}, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

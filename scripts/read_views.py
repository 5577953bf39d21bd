# ----------------------------------------------------------------------------
# read_views.py
# GDS view of usrx read back in KLayout
# ----------------------------------------------------------------------------

# scripts/read_views.tcl runs this with the die outline of the routed
# database, in um:
#   $PYTHON_EXE scripts/read_views.py GDS TOP XMIN YMIN XMAX YMAX

import sys

import klayout.db as kdb


def report(verdict, item, text):
    print(f"{verdict:<4} {item:<22} {text}")
    return verdict == "FAIL"


def main(arguments):
    if len(arguments) != 6:
        print("usage: read_views.py GDS TOP XMIN YMIN XMAX YMAX", file=sys.stderr)
        return 2
    path, expected_top = arguments[0], arguments[1]
    outline = [float(value) for value in arguments[2:]]

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report("FAIL", "GDS read", f"{path}: {error}")
        return 1

    # Top cell
    failures = 0
    tops = [cell.name for cell in layout.top_cells()]
    if tops == [expected_top]:
        failures += report("PASS", "GDS top cell", f"{expected_top}, {layout.cells()} cells, "
                           f"database unit {layout.dbu * 1000:g} nm")
    else:
        failures += report("FAIL", "GDS top cell", f"top cells {', '.join(tops) or 'none'}, "
                           f"expected {expected_top} alone")

    # Bounding box against the die
    # One database unit of slack, since the outline comes from a database
    # with a coarser unit than the GDS.
    top = layout.top_cells()[0] if tops else None
    if top is None:
        failures += report("FAIL", "GDS outline", "no top cell")
    else:
        box = top.dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        text = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*found)
        if all(abs(a - b) <= layout.dbu for a, b in zip(found, outline)):
            failures += report("PASS", "GDS outline", f"{text}, the die of the routed database")
        else:
            failures += report("FAIL", "GDS outline",
                               "{}, die ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(text, *outline))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

# =============================================================================
# handoff_gds.py
# Read-back of a hand-off GDS by KLayout
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)),
                      text, re.MULTILINE | re.DOTALL)
    if not found:
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        return None
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (-x, -y, -x + float(size.group(1)), -y + float(size.group(2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("top")
    parser.add_argument("--allow-empty", default="", help="cells known to have no layout, comma separated")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()
    allowed = [name for name in arguments.allow_empty.split(",") if name]

    failures = []
    notes = []

    # Layout
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        print("handoff_check: FAIL gds unreadable: %s" % str(error).splitlines()[0])
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append("top cells %s, expected %s" % (" ".join(tops) or "none", arguments.top))

    # Outline against the abstract
    expected = lef_size(arguments.lef, arguments.top)
    cell = layout.cell(arguments.top)
    if expected is None:
        failures.append("no SIZE of %s in %s" % (arguments.top, arguments.lef))
    elif cell is None or cell.bbox().empty():
        failures.append("cell %s missing or empty" % arguments.top)
    else:
        box = cell.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        worst = max(abs(a - b) for a, b in zip(found, expected))
        text = "bbox (%.3f %.3f %.3f %.3f) um, LEF SIZE %.3f BY %.3f" % (
            found + (expected[2] - expected[0], expected[3] - expected[1]))
        if worst > arguments.tolerance:
            failures.append("%s, off by %.3f um" % (text, worst))
        else:
            notes.append(text)

    # Empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if name not in allowed]
    if unexpected:
        failures.append("%d empty cells: %s" % (len(unexpected), " ".join(unexpected[:10])))
    known = [name for name in empty if name in allowed]
    if known:
        notes.append("empty by design (no layout in the platform): %s" % " ".join(known))
    notes.append("%d cells" % layout.cells())

    for failure in failures:
        print("handoff_gds: %s" % failure)
    if failures:
        print("handoff_check: FAIL %s" % "; ".join(failures))
        return 1
    print("handoff_check: PASS top cell %s, %s" % (arguments.top, "; ".join(notes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

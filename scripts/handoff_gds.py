# Read-back of one level's hand-off GDS with the KLayout module: the top cell, its
# outline and every block instance against the final DEF

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF of a block master placed in the level")
parser.add_argument("--block-gds", action="append", default=[], help="NAME=FILE, the block's own GDS")
args = parser.parse_args()
level = args.level


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {detail}")


def examples(items):
    return f" ({', '.join(str(item) for item in items[:3])})" if items else ""


# DEF orientations as KLayout's quarter turns, each after a mirror at the x axis or not
orientations = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}

# block sizes
sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# die and block placements of the DEF, in nm
units = None
die = None
placements = []
placement = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
with open(args.def_file) as handle:
    in_components = False
    statement = ""
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value * 1000 // units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement = line if line.lstrip().startswith("-") else statement + line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) > 2 and words[2] in sizes:
                found = placement.search(statement)
                if found:
                    x, y, orient = found.groups()
                    placements.append((words[2], int(x) * 1000 // units, int(y) * 1000 // units, orient))
                else:
                    placements.append((words[2], 0, 0, "unplaced"))
            statement = ""

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
top = tops[0] if len(tops) == 1 else None
result("gds top", top is not None and top.name == level, f"top cells {', '.join(cell.name for cell in tops)}")
if top is None:
    raise SystemExit(0)

box = top.dbbox()
outline = [round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)]
result("gds outline", outline == die, f"layout extent {outline} nm, DEF die {die} nm")

# Standard cells come from the kit's GDS; only the SRAMs are black boxes.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_")]
result("gds cells", not empty, f"{layout.cells()} cells, {len(empty)} without layout{examples(empty)}")

# Each block instance must carry the DEF's orientation, and its LEF outline must
# start at the DEF's placement point.
names = {code: name for name, code in orientations.items()}
found = []
misplaced = []
for inst in top.each_inst():
    if inst.cell.name not in sizes:
        continue
    orient = names.get((inst.trans.angle, inst.trans.is_mirror()), "other")
    outline = inst.dcplx_trans * db.DBox(0, 0, *sizes[inst.cell.name])
    found.append((inst.cell.name, orient, round(outline.left * 1000), round(outline.bottom * 1000)))
    placed = inst.dbbox()
    if not inst.cell.is_empty() and max(abs(placed.left - outline.left), abs(placed.bottom - outline.bottom),
                                        abs(placed.right - outline.right), abs(placed.top - outline.top)) > 1e-3:
        misplaced.append(f"{inst.cell.name} layout {placed} against outline {outline}")

counts = {}
for master, x, y, orient in placements:
    counts[(master, orient)] = counts.get((master, orient), 0) + 1
summary = ", ".join(f"{count} {master} {orient}" for (master, orient), count in sorted(counts.items()))
expected = [(master, orient, x, y) for master, x, y, orient in placements]
missing = [f"{master} {orient} at {x} {y} nm" for master, orient, x, y in sorted(set(expected) - set(found))]
extra = [f"{master} {orient} at {x} {y} nm" for master, orient, x, y in sorted(set(found) - set(expected))]
passed = len(expected) > 0 and len(found) == len(expected) and not missing and not extra and not misplaced
result("gds blocks", passed, f"{len(found)} block instances against the DEF's {len(expected)} ({summary}), "
       f"{len(missing)} missing{examples(missing)}, {len(extra)} not in the DEF{examples(extra)}, "
       f"{len(misplaced)} with a layout other than the LEF outline{examples(misplaced)}")

# A merged block must hold its own layout, not the abstract.
for pair in args.block_gds:
    name, file = pair.split("=", 1)
    block = db.Layout()
    block.read(file)
    own = block.cell(name)
    merged = layout.cell(name)
    own_count = own.child_instances() if own else -1
    merged_count = merged.child_instances() if merged else -1
    result(f"gds {name} layout", own_count > 0 and own_count == merged_count,
           f"{merged_count} child instances in the merged cell, {own_count} in {file}")
print("END")

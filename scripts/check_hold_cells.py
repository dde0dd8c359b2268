import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Hold buffers against the standard-cell area of a database.")
parser.add_argument("--db", help="placed or routed database")
parser.add_argument("--def", dest="def_file", help="DEF read with the kit's LEFs, in place of a database")
parser.add_argument("--limit", type=float, default=8.0, help="percent of the standard-cell area")
parser.add_argument("--prefix", action="append", default=None,
                    help="instance name prefix of hold repair (repeatable, default hold)")
args = parser.parse_args()
prefixes = args.prefix or ["hold"]


def fail(message):
    print(f"check_hold_cells FAIL: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
if args.db:
    if not os.path.isfile(args.db):
        fail(f"missing database {args.db}")
    design.readDb(args.db)
    source = args.db
elif args.def_file:
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
    for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
        if not os.path.isfile(os.path.join(kit, lef)):
            fail(f"missing kit file {lef}")
        tech.readLef(os.path.join(kit, lef))
    design.readDef(args.def_file)
    source = args.def_file
else:
    fail("give --db or --def")
block = design.getBlock()
if block is None:
    fail(f"no design in {source}")

# AREAS
# Fill, decap, antenna and tap cells are physical only and stay out of both sums.
physical = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"}
cell_area = 0.0
hold_area = 0.0
hold_count = 0
by_master = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in physical or re.match(r"sg13g2_(fill|decap|antenna)", name):
        continue
    area = block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())
    cell_area += area
    if name.startswith("sg13g2_dlygate") or inst.getName().startswith(tuple(prefixes)):
        hold_area += area
        hold_count += 1
        by_master[name] = by_master.get(name, 0) + 1

if cell_area == 0.0:
    fail(f"no standard cells in {source}")
share = 100.0 * hold_area / cell_area
for name, count in sorted(by_master.items()):
    print(f"{name:24s} {count:6d}")
print(f"hold cells {hold_count}, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area ({share:.2f}%)")

if share >= args.limit:
    fail(f"hold cells take {share:.2f}% of the cell area, limit under {args.limit:g}%")
print(f"check_hold_cells PASS: {share:.2f}% under {args.limit:g}% on {source}")

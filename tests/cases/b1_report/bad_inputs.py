import argparse
from pathlib import Path

import klayout.db as kdb
import odb

parser = argparse.ArgumentParser(description="A database with one cell moved and a GDS with one Activ shape added.")
parser.add_argument("--db", required=True, help="routed database to start from")
parser.add_argument("--gds", required=True, help="its GDS")
parser.add_argument("--out", required=True, help="folder for moved.odb and activ.gds")
args = parser.parse_args()

Path(args.out).mkdir(parents=True, exist_ok=True)

# ONE CELL MOVED
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
cells = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"),
               key=lambda inst: inst.getName())
if not cells:
    raise SystemExit(f"no placed core cells in {args.db}")
cell = cells[0]
x, y = cell.getLocation()
step = block.getRows()[0].getSite().getWidth()
cell.setLocation(x + step, y)
print(f"moved {cell.getName()} by {step} database units")
odb.write_db(db, f"{args.out}/moved.odb")

# ONE ACTIV SHAPE ADDED
# The square goes in the margin outside the core and must touch no Activ, since one inside an existing
# shape would leave the mask as it is.
layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
activ = layout.layer(1, 0)
corner = top.dbbox().p1
square = kdb.DBox(corner.x + 1.0, corner.y + 1.0, corner.x + 2.0, corner.y + 2.0)
if not kdb.Region(top.begin_shapes_rec_touching(activ, square.enlarged(1.0, 1.0))).is_empty():
    raise SystemExit(f"Activ already near {square}")
top.shapes(activ).insert(square)
print(f"added a 1 um Activ square at {square.left:.3f} {square.bottom:.3f} um")
layout.write(f"{args.out}/activ.gds")

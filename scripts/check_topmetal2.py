import argparse
import bisect
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="TopMetal2 shapes of a database or GDS, and the spacing of wide lines.")
parser.add_argument("--db", help="database (run under openroad -python)")
parser.add_argument("--def", dest="def_file", help="DEF read with the kit's LEFs, in place of a database")
parser.add_argument("--gds", help="GDS, TopMetal2 on 134/0")
parser.add_argument("--allow-shapes", action="store_true",
                    help="accept TopMetal2 shapes and judge only their spacing")
args = parser.parse_args()

WIDE = 5.0        # um, a line wider than this
RUN = 50.0        # um, side by side for longer than this
SPACING = 5.0     # um, needs at least this much between them
GDS_LAYER = (134, 0)


def fail(message):
    print(f"check_topmetal2 FAIL: {message}")
    sys.exit(1)


if not (args.db or args.def_file or args.gds):
    fail("give --db, --def or --gds")


# DATABASE SHAPES
def database_boxes():
    from openroad import Design, Tech
    import odb

    tech = Tech()
    design = Design(tech)
    if args.db:
        if not os.path.isfile(args.db):
            fail(f"missing database {args.db}")
        design.readDb(args.db)
    else:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
        for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
            if not os.path.isfile(os.path.join(kit, lef)):
                fail(f"missing kit file {lef}")
            tech.readLef(os.path.join(kit, lef))
        design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        fail("no design in the database")
    layer = block.getTech().findLayer("TopMetal2")
    if layer is None:
        fail("the technology has no TopMetal2 layer")
    scale = 1.0 / block.getDbUnitsPerMicron()
    boxes = []

    def add(box, dx=0, dy=0):
        boxes.append(((box.xMin() + dx) * scale, (box.yMin() + dy) * scale, (box.xMax() + dx) * scale,
                      (box.yMax() + dy) * scale))

    def add_via(shape, via):
        x, y = shape.getViaXY()
        for box in via.getBoxes():
            if box.getTechLayer() == layer:
                add(box, x, y)

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    add_via(sbox, sbox.getTechVia() or sbox.getBlockVia())
                elif sbox.getTechLayer() == layer:
                    add(sbox)
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        add_via(shape.shape, shape.shape.getTechVia() or shape.shape.getVia())
                    elif shape.shape.getTechLayer() == layer:
                        add(shape.shape.getBox())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    add(box)
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer() == layer:
            add(obstruction.getBBox())
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            add(fill.getRect())

    # Macro and cell views: none of the kit's has TopMetal2, and one that does is not measured
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        geometry = [box for box in master.getObstructions() if box.getTechLayer() == layer]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry += [box for box in mpin.getGeometry() if box.getTechLayer() == layer]
        if geometry:
            fail(f"cell {master.getName()} has {len(geometry)} TopMetal2 shapes, which this check does not place")
    return boxes


# GDS SHAPES
def gds_boxes():
    if not os.path.isfile(args.gds):
        fail(f"missing GDS {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        return []
    region = kdb.Region(top.begin_shapes_rec(index))
    return [(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in region.each())]


# WIDE LINE SPACING
# Shapes are merged and cut into slabs along each direction, so that a line keeps its full run
# even where other shapes join it. Facing slabs closer than the spacing with a common run over
# the limit break the rule when either is wider than the limit.
def violations(boxes):
    dbu = 0.001
    wide, run_limit, spacing = (round(value / dbu) for value in (WIDE, RUN, SPACING))
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*(round(value / dbu) for value in box)))
    region.merge()
    found = []
    for mode, horizontal in ((kdb.Polygon.TD_htrapezoids, True), (kdb.Polygon.TD_vtrapezoids, False)):
        slabs = []
        for polygon in region.decompose_trapezoids_to_region(mode).each():
            box = polygon.bbox()
            if horizontal:
                slabs.append((box.bottom, box.top, box.left, box.right))
            else:
                slabs.append((box.left, box.right, box.bottom, box.top))
        slabs.sort()
        starts = [slab[0] for slab in slabs]
        for low, high, first, last in slabs:
            begin = bisect.bisect_left(starts, high)
            end = bisect.bisect_left(starts, high + spacing)
            for other_low, other_high, other_first, other_last in slabs[begin:end]:
                gap = other_low - high
                run = min(last, other_last) - max(first, other_first)
                if gap > 0 and run > run_limit and max(high - low, other_high - other_low) > wide:
                    start = max(first, other_first)
                    where = (start * dbu, high * dbu) if horizontal else (high * dbu, start * dbu)
                    found.append((gap * dbu, run * dbu, where))
    return found


reasons = []
for source, boxes in (("database", database_boxes() if (args.db or args.def_file) else None),
                      ("GDS", gds_boxes() if args.gds else None)):
    if boxes is None:
        continue
    found = violations(boxes)
    print(f"{source}: {len(boxes)} TopMetal2 shapes, {len(found)} wide-line spacings under {SPACING:g} um")
    for gap, run, (x, y) in sorted(found)[:10]:
        print(f"  spacing {gap:.3f} um over a run of {run:.1f} um at ({x:.2f}, {y:.2f})")
    if boxes and not args.allow_shapes:
        reasons.append(f"{len(boxes)} shapes in the {source} on a layer left to the SoC")
    if found:
        reasons.append(f"{len(found)} wide-line spacings in the {source} under {SPACING:g} um")

if reasons:
    fail(", ".join(reasons))
print("check_topmetal2 PASS: " + ("wide lines spaced" if args.allow_shapes else "no TopMetal2 shape"))

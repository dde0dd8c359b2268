import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb
import odb

parser = argparse.ArgumentParser(description="Spare cells, nets and masks that a metal-only ECO changed.")
parser.add_argument("--base", required=True, help="database the ECO started from")
parser.add_argument("--eco", required=True, help="database the ECO wrote")
parser.add_argument("--base-gds", required=True, help="GDS streamed from the base database")
parser.add_argument("--eco-gds", required=True, help="GDS streamed from the ECO database")
parser.add_argument("--report", help="file for the report")
parser.add_argument("--max-reach", type=float, help="limit on the wire reach of a used spare, um (none unless given)")
parser.add_argument("--max-nets", type=int, help="limit on changed nets (none unless given)")
# Signals are routed on Metal1 to Metal5 only, so a change above Metal5 would be in the power grid or the SoC's layer.
parser.add_argument("--fixed-layers", nargs="*", default=["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"],
                    help="metal and via layers that must not change")
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                    help="the kit's KLayout layer properties, for the layer names")
parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
args = parser.parse_args()

LISTED = 20                                 # names shown for each kind of cell change
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

lines = []
failures = []
started = time.monotonic()


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def finish():
    for failure in failures:
        say(f"b1_report FAIL: {failure}")
    if not failures:
        say(f"b1_report PASS: {args.eco} against {args.base}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def stop(failure):
    failures.append(failure)
    finish()


def um(value):
    return value / 1000.0


def shown(names):
    names = sorted(names)
    text = ", ".join(names[:LISTED])
    return text + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


# DATABASES
def load(path):
    if not Path(path).is_file():
        stop(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"no design in {path}")
    if chip.getBlock().getDbUnitsPerMicron() != 1000:
        stop(f"{path} is not at 1000 database units a micron")
    return db, chip.getBlock()


base_db, base = load(args.base)             # a block lives only as long as its database
eco_db, eco = load(args.eco)
say(f"base {args.base}")
say(f"eco  {args.eco}")


def connections(block):
    nets = {}
    for net in block.getNets():
        pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
        pins |= {f"port {bterm.getName()}" for bterm in net.getBTerms()}
        nets[net.getName()] = pins
    return nets


def net_of_pin(nets):
    return {pin: name for name, pins in nets.items() for pin in pins}


base_nets = connections(base)
eco_nets = connections(eco)
base_pin_nets = net_of_pin(base_nets)
eco_pin_nets = net_of_pin(eco_nets)


# Wires are compared as sorted decoded shapes, so that an encoding that differs only in order or
# junction numbering is not reported as a reroute.
def routing(block):
    wires = {}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for net in block.getNets():
        shapes = []
        length = 0
        wire = net.getWire()
        if wire is not None:
            length = wire.getLength()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        name = (shape.getTechVia() or shape.getVia()).getName()
                    else:
                        name = shape.getTechLayer().getName()
                    shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    name = (box.getTechVia() or box.getBlockVia()).getName()
                else:
                    name = box.getTechLayer().getName()
                shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if shapes:
            wires[net.getName()] = (len(shapes), um(length), hash(tuple(sorted(shapes))))
    return wires


base_wires = routing(base)
eco_wires = routing(eco)


# SPARES
# Spare groups carry their own tie cells, also named spare_*. Those are not spares themselves.
def spares(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("spare_") and not master.startswith("sg13g2_tie"):
            found[inst.getName()] = inst
    return found


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def reach(block, inst, pin, net_name):
    net = block.findNet(net_name)
    x, y = center(inst.findITerm(pin).getBBox())
    farthest = 0
    for iterm in net.getITerms():
        if iterm.getInst().getName() == inst.getName() and iterm.getMTerm().getName() == pin:
            continue
        other_x, other_y = center(iterm.getBBox())
        farthest = max(farthest, abs(other_x - x) + abs(other_y - y))
    for bterm in net.getBTerms():
        other_x, other_y = center(bterm.getBBox())
        farthest = max(farthest, abs(other_x - x) + abs(other_y - y))
    return um(farthest)


base_spares = spares(base)
eco_spares = spares(eco)
if not base_spares:
    failures.append(f"no spare cells in {args.base}")

say()
say("SPARES")
used = {}
by_type = {}
widest = 0.0
for name in sorted(eco_spares):
    inst = eco_spares[name]
    master = inst.getMaster().getName()
    pins = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    changed = [pin for pin in pins
               if base_pin_nets.get(f"{name}/{pin}") != eco_pin_nets.get(f"{name}/{pin}")]
    counts = by_type.setdefault(master, [0, 0])
    if not changed and name in base_spares:
        counts[1] += 1
        continue
    counts[0] += 1
    x, y = inst.getLocation()
    say(f"  {name} ({master}) at {um(x):.2f} {um(y):.2f}")
    for pin in changed:
        before = base_pin_nets.get(f"{name}/{pin}", "unconnected")
        after = eco_pin_nets.get(f"{name}/{pin}")
        if after is None:
            say(f"    {pin:8s} {before} to unconnected")
            continue
        distance = reach(eco, inst, pin, after)
        widest = max(widest, distance)
        say(f"    {pin:8s} {before} to {after}, reach {distance:.1f} um")
        if args.max_reach is not None and distance > args.max_reach:
            failures.append(f"spare {name} pin {pin} reaches {distance:.1f} um on {after} "
                            f"(limit {args.max_reach:g} um)")
    used[name] = master
for name in sorted(base_spares.keys() - eco_spares.keys()):
    failures.append(f"spare {name} is missing from {args.eco}")
say(f"  {'type':24s} {'used':>6s} {'unused':>7s}")
for master in sorted(by_type):
    say(f"  {master:24s} {by_type[master][0]:6d} {by_type[master][1]:7d}")
say(f"  spares used: {len(used)} of {len(eco_spares)}, longest reach {widest:.1f} um")

# The revision byte's tie cells stay where they are, and only their loads move between them.
revision = [inst for inst in eco.getInsts()
            if "u_revision" in inst.getName() and inst.getMaster().getName().startswith("sg13g2_tie")]
if revision:
    say()
    say("REVISION TIE CELLS")
    for inst in sorted(revision, key=lambda item: item.getName()):
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        pin = f"{inst.getName()}/{output.getMTerm().getName()}"
        before = base_pin_nets.get(pin)
        after = eco_pin_nets.get(pin)
        loads_before = len(base_nets.get(before, ())) - 1 if before else 0
        loads_after = len(eco_nets.get(after, ())) - 1 if after else 0
        say(f"  {inst.getName():40s} {loads_before:3d} loads, {loads_after:3d} after")

# NETS
say()
say("NETS")
rewired = sorted(name for name in base_nets.keys() | eco_nets.keys()
                 if base_nets.get(name) != eco_nets.get(name))
rerouted = sorted(name for name in base_wires.keys() | eco_wires.keys()
                  if base_wires.get(name, (0, 0.0, None))[2] != eco_wires.get(name, (0, 0.0, None))[2])
for name in rewired:
    before = base_nets.get(name)
    after = eco_nets.get(name)
    if before is None:
        say(f"  {name}: new net")
        before = set()
    elif after is None:
        say(f"  {name}: removed")
        after = set()
    else:
        say(f"  {name}:")
    for pin in sorted(after - before):
        say(f"    joins  {pin} (from {base_pin_nets.get(pin, 'unconnected')})")
    for pin in sorted(before - after):
        say(f"    leaves {pin} (to {eco_pin_nets.get(pin, 'unconnected')})")
say(f"  nets with changed connections: {len(rewired)}")
for name in rerouted:
    shapes_before, length_before, _ = base_wires.get(name, (0, 0.0, None))
    shapes_after, length_after, _ = eco_wires.get(name, (0, 0.0, None))
    say(f"  {name}: {shapes_before} shapes {length_before:.1f} um, {shapes_after} shapes {length_after:.1f} um after")
say(f"  nets with changed routing: {len(rerouted)}")
wire_kept = sorted(set(rewired) - set(rerouted) - {name for name in rewired if not eco_nets.get(name)})
if wire_kept:
    say(f"  connections changed, wire kept: {shown(wire_kept)}")
changed_nets = len(set(rewired) | set(rerouted))
if args.max_nets is not None and changed_nets > args.max_nets:
    failures.append(f"nets changed: {changed_nets} (limit {args.max_nets})")


# INSTANCES
# Fill, tap and decap cells are compared too, since a metal-only change leaves every base layer as it is.
def placements(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts()}


base_cells = placements(base)
eco_cells = placements(eco)
kept = base_cells.keys() & eco_cells.keys()
changes = {
    "added": eco_cells.keys() - base_cells.keys(),
    "removed": base_cells.keys() - eco_cells.keys(),
    "changed master": {name for name in kept if base_cells[name][0] != eco_cells[name][0]},
    "moved": {name for name in kept if base_cells[name][1] != eco_cells[name][1]},
    "re-oriented": {name for name in kept if base_cells[name][2] != eco_cells[name][2]},
}
say()
say("INSTANCES")
say(f"  {len(base_cells)} in base, {len(eco_cells)} in eco")
for label, names in changes.items():
    say(f"  {label:15s} {len(names):6d}")
    if names:
        failures.append(f"instances {label}: {len(names)} ({shown(names)})")
database_time = time.monotonic() - started


# MASKS
def layer_names(path):
    if not Path(path).is_file():
        stop(f"missing layer properties {path}")
    names = {}
    for item in ElementTree.parse(path).getroot().iter("properties"):
        source = (item.findtext("source") or "").split("@")[0]
        name = item.findtext("name")
        if name and "/" in source:
            layer, datatype = source.split("/")
            names[int(layer), int(datatype)] = name
    return names


def read_gds(path):
    if not Path(path).is_file():
        stop(f"missing GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def has_texts(layout, index):
    return any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) is not None for cell in layout.each_cell())


masks_started = time.monotonic()
kit_names = layer_names(args.layer_properties)
base_layout, base_top = read_gds(args.base_gds)
eco_layout, eco_top = read_gds(args.eco_gds)
if base_layout.dbu != eco_layout.dbu or base_top.name != eco_top.name:
    stop(f"{args.eco_gds} has top cell {eco_top.name} at {eco_layout.dbu} um, "
         f"{args.base_gds} has {base_top.name} at {base_layout.dbu} um")
keys = sorted({(info.layer, info.datatype) for layout in (base_layout, eco_layout)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
store = kdb.DeepShapeStore()
store.threads = args.threads
same = kdb.PropertyConstraint.SamePropertiesConstraint

say()
say("MASKS")
say(f"  base {args.base_gds}")
say(f"  eco  {args.eco_gds}")
say(f"  {'layer':24s} {'gds':>7s} {'class':6s} result")
changed_layers = []
for key in keys:
    name = kit_names.get(key, "unnamed")
    group = name.split(".")[0]
    kind = "base" if group not in STACK else "via" if "Via" in group else "metal"
    base_index = base_layout.find_layer(*key)
    eco_index = eco_layout.find_layer(*key)
    regions = []
    labels = []
    for layout, top, index in ((base_layout, base_top, base_index), (eco_layout, eco_top, eco_index)):
        if index is None:
            regions.append(kdb.Region())
            labels.append(kdb.Region())
            continue
        regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        texts = kdb.Texts(top.begin_shapes_rec(index), store) if has_texts(layout, index) else kdb.Texts()
        labels.append(texts.polygons(1, "text"))

    # Labels become small boxes that carry their string, so that a renamed label also differs.
    shape_count = (regions[0] ^ regions[1]).count()
    label_count = labels[0].not_(labels[1], same).count() + labels[1].not_(labels[0], same).count()
    if shape_count or label_count:
        difference = f"{shape_count} shapes and {label_count} labels differ"
        result = f"changed, {difference}"
        changed_layers.append(group)
        if kind == "base" or group in args.fixed_layers:
            failures.append(f"layer {name} ({key[0]}/{key[1]}) changed: {difference}")
    else:
        result = "same"
    say(f"  {name:24s} {key[0]:3d}/{key[1]:<3d} {kind:6s} {result}")

say(f"  metal and via layers changed: {' '.join(group for group in STACK if group in changed_layers) or 'none'}")
say(f"  metal and via layers kept: {' '.join(group for group in STACK if group not in changed_layers) or 'none'}")
masks_time = time.monotonic() - masks_started

say()
say(f"run time: databases {database_time:.0f} s, masks {masks_time:.0f} s")
finish()

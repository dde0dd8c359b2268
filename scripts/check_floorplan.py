import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan settings.")
parser.add_argument("--db", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("overrides", nargs="*", help="settings files read after the main one")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
for path in [args.settings, *args.overrides]:
    design.evalTclString(f"source {{{path}}}")


def setting(name):
    return design.evalTclString(f"set {name}")


def setting_list(name):
    count = int(design.evalTclString(f"llength ${name}"))
    return [design.evalTclString(f"lindex ${name} {index}") for index in range(count)]


def setting_dict(name):
    items = setting_list(name)
    return dict(zip(items[0::2], items[1::2]))


failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def microns(value):
    return block.dbuToMicrons(value)


def box(shape):
    return (microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax()))


die = box(block.getDieArea())
core = box(block.getCoreArea())
core_area = (core[2] - core[0]) * (core[3] - core[1])
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(macros, "no macros in the database")

# UTILIZATION
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif not re.match(r"sg13g2_(fill|decap)", master.getName()):
        cell_area += area
utilization = (cell_area + macro_area) / core_area
target = float(setting("core_utilization_planned"))
growth = float(setting("check_utilization_growth"))
aspect = (core[2] - core[0]) / (core[3] - core[1])
notes.append(f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% planned, core aspect {aspect:.3f}")
check(target - 0.01 <= utilization <= target + growth,
      f"utilization {100 * utilization:.1f}% outside {100 * (target - 0.01):.0f}% to {100 * (target + growth):.0f}%")
for name, size in (("core_width", core[2] - core[0]), ("core_height", core[3] - core[1])):
    check(abs(size - float(setting(name))) < 0.005, f"{name} {size:.2f} um, declared {setting(name)} um")

# MACRO KEEP-OUTS
halo = float(setting("macro_halo"))
rows = [box(row.getBBox()) for row in block.getRows()]
blockages = [(box(blockage.getBBox()), blockage) for blockage in block.getBlockages()]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(inst):
    """North or south, from where the macro's signal pins lie."""
    bounds = box(inst.getBBox())
    middle = (bounds[1] + bounds[3]) / 2
    heights = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            heights.append(microns(y))
    if not heights:
        return None
    return "north" if sum(heights) / len(heights) > middle else "south"


for inst in macros:
    bounds = box(inst.getBBox())
    keepout = (bounds[0] - halo + 0.01, bounds[1] - halo + 0.01, bounds[2] + halo - 0.01, bounds[3] + halo - 0.01)
    check(not any(overlaps(row, keepout) for row in rows), f"{inst.getName()}: rows reach into its {halo} um keep-out")
    side = pin_side(inst)
    if side == "north":
        strip = (bounds[0], bounds[3], bounds[2], bounds[3] + halo + 1.0)
    else:
        strip = (bounds[0], bounds[1] - halo - 1.0, bounds[2], bounds[1])
    check(any(overlaps(shape, strip) and blockage.getMaxDensity() > 0 for shape, blockage in blockages),
          f"{inst.getName()}: no partial blockage along its pin edge")

# MACRO ORIENTATION
lane_pattern = setting("macro_lane_pattern")
bank_patterns = setting_dict("macro_bank_patterns")
row_pins = setting_dict("macro_row_pins")
by_lane = {}
for inst in macros:
    name = inst.getName()
    lane = re.search(lane_pattern, name)
    banks = [bank for bank, pattern in bank_patterns.items() if re.search(pattern, name)]
    if not check(lane and len(banks) == 1, f"{name}: lane or bank not recognized"):
        continue
    by_lane.setdefault(lane.group(1), {})[banks[0]] = inst
    expected = row_pins.get(lane.group(1))
    side = pin_side(inst)
    check(side == expected, f"{name}: pins face {side}, planned {expected}")
for lane, banks in sorted(by_lane.items()):
    if not check({"coef", "stat0", "stat1"} <= set(banks), f"lane {lane}: banks {sorted(banks)}"):
        continue
    rows_y = {round(microns(inst.getBBox().yMin()), 2) for inst in banks.values()}
    check(len(rows_y) == 1, f"lane {lane}: macros not in one row")
    west = sorted(banks.values(), key=lambda inst: inst.getBBox().xMin())
    check([inst.getName() for inst in west] == [banks[b].getName() for b in ("coef", "stat0", "stat1")],
          f"lane {lane}: columns not coefficient, statistics 0, statistics 1 from west to east")
    check(abs(microns(west[0].getBBox().xMin()) - core[0]) < 0.01 and abs(microns(west[-1].getBBox().xMax()) - core[2]) < 0.01,
          f"lane {lane}: row not flush with the west and east core edges")
    high = [microns(banks[b].findITerm("A_DOUT[31]").getAvgXY()[1]) for b in ("stat0", "stat1")]
    low = [microns(banks[b].findITerm("A_DOUT[0]").getAvgXY()[1]) for b in ("stat0", "stat1")]
    check(abs(high[0] - high[1]) < abs(low[0] - low[1]), f"lane {lane}: statistics count bytes do not meet")
check(len(by_lane) == 4, f"macros found in {len(by_lane)} lanes, planned 4")

# PINS
corridors = []
columns = sorted({(round(microns(inst.getBBox().xMin()), 3), round(microns(inst.getBBox().xMax()), 3)) for inst in macros})
for left, right in zip(columns, columns[1:]):
    corridors.append((left[1], right[0]))
row_tops = sorted({microns(inst.getBBox().yMax()) for inst in macros})
row_bottoms = sorted({microns(inst.getBBox().yMin()) for inst in macros})
band_a = (row_tops[0], row_bottoms[1])
if check(len(corridors) == 2, f"{len(corridors)} corridors between the macro columns, planned 2"):
    places = {
        "pins_west_band_a": ("west", band_a),
        "pins_north_west_mouth": ("north", corridors[0]),
        "pins_north_east_mouth": ("north", corridors[1]),
        "pins_south_west_mouth": ("south", corridors[0]),
        "pins_south_east_mouth": ("south", corridors[1]),
        "pins_east_above_r0": ("east", (row_tops[0], row_tops[0] + 50.0)),
    }
    for key, (edge, span) in places.items():
        patterns = setting_list(key)
        for pattern in patterns:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            terms = [bterm for bterm in block.getBTerms() if regex.match(bterm.getName())]
            check(terms, f"{key}: no port matches {pattern}")
            for bterm in terms:
                placed, x, y = bterm.getFirstPinLocation()
                if not check(placed, f"{bterm.getName()}: not placed"):
                    continue
                x, y = microns(x), microns(y)
                side = {0: "west", 1: "east", 2: "south", 3: "north"}
                distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
                found = side[distances.index(min(distances))]
                along = y if edge in ("west", "east") else x
                check(found == edge and span[0] <= along <= span[1],
                      f"{bterm.getName()}: on the {found} edge at {along:.1f} um, planned {edge} within {span[0]:.1f} to {span[1]:.1f}")

# BANDS
# Each lane's logic stays in its band, between the macro rows, where the placement regions put it.
# Ties and buffers are left out: repair places them beside their loads, macro pins in the corridors included.
# Only the lanes and their contexts are held: the shared register and bank-access units start in band B,
# but the bank access returns read data through a register in each band.
bands = {"region_band_a": (row_tops[0], row_bottoms[1]), "region_band_b": (row_tops[2], row_bottoms[3])}
for key, (low_y, high_y) in bands.items():
    patterns = [re.compile(pattern) for pattern in setting_list(key) if "g_lane" in pattern or "g_context" in pattern]
    members = 0
    outside = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster()
        if master.isBlock() or re.match(r"sg13g2_(tie|buf|dlygate)", master.getName()) or not any(pattern.search(name) for pattern in patterns):
            continue
        members += 1
        bounds = box(inst.getBBox())
        if bounds[1] < low_y or bounds[3] > high_y:
            outside.append(name)
    check(members, f"{key}: no instance matches")
    check(not outside, f"{key}: {len(outside)} instances outside the band, such as {outside[:3]}")
    notes.append(f"{key}: {members} instances within {low_y:.1f} to {high_y:.1f} um")

# LAYERS
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
low, high = setting("route_layers").split("-")
check(low in signal_layers and high in signal_layers, f"routing layers {low} to {high} leave Metal1 to Metal5")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                check(layer == setting("grid_top_layer"), f"supply pin {bterm.getName()} on {layer}")
            else:
                check(layer in signal_layers, f"signal pin {bterm.getName()} on {layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None:
                    check(layer.getName() != "TopMetal2", f"supply net {net.getName()} uses TopMetal2")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING":
            if not check(layer.getName() in signal_layers, f"signal net {net.getName()} routed on {layer.getName()}"):
                break

# SCAN CHAINS
scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and not inst.getMaster().isBlock()]



def next_hop(net, depth=0):
    """The scan flop or scan output that a net feeds, directly or through buffers."""
    if net is None or depth > 16:
        return None
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            return iterm.getInst()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    found = next_hop(output.getNet(), depth + 1)
                    if found is not None:
                        return found
    return None


def follow(net):
    """The scan flops of a chain in order, and the port where it ends."""
    chain = []
    hop = next_hop(net)
    while hop is not None and not isinstance(hop, str) and len(chain) <= len(scan_flops):
        chain.append(hop)
        hop = next_hop(hop.findITerm("Q").getNet())
    return chain, hop


expected_chains = int(setting("scan_chains"))
complete = 0
in_chains = 0
for index in range(expected_chains):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if not check(bterm is not None, f"no port scan_in[{index}]"):
        continue
    chain, end = follow(bterm.getNet())
    if end == f"scan_out[{index}]" and chain:
        complete += 1
        in_chains += len(chain)
    notes.append(f"chain {index}: {len(chain)} flops, ends at {end}")
check(complete == expected_chains, f"{complete} complete scan chains, planned {expected_chains}")
check(in_chains == len(scan_flops), f"{in_chains} of {len(scan_flops)} scan flops are on a chain")

# VERDICT
for note in notes:
    print(note)
for failure in failures:
    print("FAIL", failure)
print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures) on {args.db}")
sys.exit(1 if failures else 0)

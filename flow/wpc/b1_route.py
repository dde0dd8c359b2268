import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
flow = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

tech = Tech()
design = Design(tech)


def fail(message):
    print(f"b1_route FAIL: {message}")
    sys.exit(1)


# A Tcl error would otherwise only be printed, so each command is caught and stops the step.
def tcl(command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"TCL ERROR: $message\"}} else {{set message ok}}")
    if result.startswith("TCL ERROR"):
        fail(f"{command}: {result}")


tcl(f"source {flow}/lib.tcl")
tcl("source $flow_dir/views_lib.tcl")
tcl("source $flow_dir/eco_lib.tcl")
design.readDb(f"{build}/eco.odb")
block = design.getBlock()
tcl("source $flow_dir/routing_layers.tcl")
cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
         for inst in block.getInsts()}

# CHANGED NETS
with open(f"{build}/eco_nets.txt") as listing:
    names = [line.strip() for line in listing if line.strip()]
changed = set()
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    changed.add(net.getName())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"b1: {len(changed)} nets changed")

# PIN ACCESS
# Access points are computed while every net is still an ordinary one and kept in the database: the
# router run below takes them from there, since with the held nets special it writes them back
# incomplete and stops (signal 11 in updateDbAccessPoints). Spare outputs had none in B0.
tcl("pin_access")

# HELD NETS
# The router rips up and reroutes wires beside the ones it routes (40 nets and every layer from Metal1 to
# Metal5 on release 1.1's B0 for one changed net). Every net that the change leaves as it was is therefore
# held: its wire is set aside, its shapes stand in as special wires, which the router treats as fixed, and
# the wire goes back unchanged after routing.
held = []
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
item = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in changed or net.isSpecial() or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                odb.dbSBox_create(special, via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.setSpecial()
    held.append((net, wire, special))
print(f"b1: {len(held)} nets held")

# Guides left from A0's routing reach layers that the changed nets may not take (DRT-0155), and the held
# nets need none.
for net in block.getNets():
    net.clearGuides()

# ROUTING
# The changed nets take Metal2 and Metal3 alone, so that no mask above Via2 changes. Antennas are mended by
# jumpers only, since a diode would be a new cell.
tcl(f"set_routing_layers -signal {os.environ.get('FLOW_B1_LAYERS', 'Metal2-Metal3')}")
tcl("global_route -congestion_report_file $build/reports/b1_groute.rpt -allow_congestion")
tcl("detailed_route -no_pin_access -output_drc $build/reports/b1_route.drc.rpt -droute_end_iter 64 -verbose 1")
tcl("if {[check_antennas] > 0} {"
    " repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin $antenna_margin;"
    " detailed_route -no_pin_access -output_drc $build/reports/b1_antenna.drc.rpt -droute_end_iter 64 -verbose 1 }")
tcl("check_antennas -report_file $build/reports/b1_antenna.rpt")

# RELEASE
for net, wire, special in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    wire.attach(net)

# UNCHANGED CELLS
after = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
         for inst in block.getInsts()}
if after != cells:
    differ = sorted(name for name in cells.keys() | after.keys() if cells.get(name) != after.get(name))
    fail(f"{len(differ)} cells added, removed, resized or moved: {', '.join(differ[:10])}")
tcl("save_stage final")

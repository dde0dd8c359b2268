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
# openroad -python takes no thread count from its command line: the router ran on one thread in run 24.
tcl("set_thread_count $threads")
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

# ROUTING
# The block is routed globally and the changed nets in detail, as B0's rounds do; the router may move
# neighbouring wires to make room. Antennas are mended by jumpers only, since a diode would be a new cell.
tcl("route_changed b1")
tcl("check_antennas -report_file $build/reports/b1_routed_antenna.rpt")
tcl("if {[check_antennas] > 0} {"
    " repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin $antenna_margin;"
    " detailed_route -output_drc $build/reports/b1_antenna.drc.rpt -droute_end_iter 64 -verbose 1 }")
tcl("check_antennas -report_file $build/reports/b1_antenna.rpt")

# UNCHANGED CELLS
after = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
         for inst in block.getInsts()}
if after != cells:
    differ = sorted(name for name in cells.keys() | after.keys() if cells.get(name) != after.get(name))
    fail(f"{len(differ)} cells added, removed, resized or moved: {', '.join(differ[:10])}")
tcl("save_stage final")

import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Standard-cell area of a database by the step that placed each cell.")
parser.add_argument("--db", required=True)
args = parser.parse_args()


def fail(message):
    print(f"area_by_class FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(args.db):
    fail(f"missing database {args.db}")
tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
if block is None:
    fail(f"no design in {args.db}")
db = block.getDataBase()


def area(master):
    return block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())


# SCAN SHARE
# A scan flop counts as its plain twin of the same drive under synthesized logic; the difference is scan.
def plain_twin(name):
    twin = db.findMaster(re.sub(r"^sg13g2_sdfrbpq_", "sg13g2_dfrbpq_", name))
    if twin is None:
        fail(f"no plain flop for {name}")
    return area(twin)


# CLOCK NETWORK
# Every cell that drives a clock net, and the builder's dummy loads.
clock_drivers = set()
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            clock_drivers.add(iterm.getInst().getName())

# CLASSES
# Repair names its cells by the step that made them: buffer_ports input and output, repair_design
# fanout, wire, load_slew and max_cap, the macro-output buffers macro_output, repair_timing rebuffer,
# split and clone, hold repair hold.
electrical = re.compile(r"^(input|output|fanout|wire|load_slew|max_cap|macro_output)\d")
setup = re.compile(r"^(rebuffer|split|clone|gate_clone)\d")
classes = ["synthesized logic", "scan", "tie cells", "electrical repair", "setup repair",
           "clock network", "hold cells", "macro input diodes", "antenna diodes", "spare cells"]
totals = {name: [0, 0.0] for name in classes}
physical = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in physical:
        continue
    name = master.getName()
    if name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    leaf = inst.getName().split("/")[-1]
    cell_area = area(master)
    if leaf.startswith("spare_") and not name.startswith("sg13g2_tie"):
        kind = "spare cells"
    elif name == "sg13g2_antennanp" and leaf.startswith("macro_diode_"):
        kind = "macro input diodes"
    elif name == "sg13g2_antennanp":
        kind = "antenna diodes"
    elif name.startswith("sg13g2_tie"):
        kind = "tie cells"
    elif inst.getName() in clock_drivers or leaf.startswith("clkload"):
        kind = "clock network"
    elif leaf.startswith("hold"):
        kind = "hold cells"
    elif setup.match(leaf):
        kind = "setup repair"
    elif electrical.match(leaf):
        kind = "electrical repair"
    elif name.startswith("sg13g2_sdfrbpq_"):
        plain = plain_twin(name)
        totals["scan"][0] += 1
        totals["scan"][1] += cell_area - plain
        cell_area = plain
        kind = "synthesized logic"
    else:
        kind = "synthesized logic"
    totals[kind][0] += 1
    totals[kind][1] += cell_area

total = sum(value[1] for value in totals.values())
print(f"{'class':20s} {'cells':>7s} {'area um2':>11s} {'share':>6s}")
for name in classes:
    count, value = totals[name]
    print(f"{name:20s} {count:7d} {value:11.0f} {100 * value / total:5.1f}%")
print(f"{'total':20s} {'':7s} {total:11.0f}")

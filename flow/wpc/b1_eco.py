import argparse
import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="B1: coefficient freeze and revision 0x02 on spare cells of the routed B0 database.")
parser.add_argument("--db", required=True, help="routed B0 database with its fill")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty that gives the cell functions")
parser.add_argument("--out", required=True, help="database with the changed connections, not yet routed")
parser.add_argument("--nets", required=True, help="list of the changed nets, for the routing step")
parser.add_argument("--report", required=True)
parser.add_argument("--revision", default="0x02", help="revision byte of B1")
args = parser.parse_args()

report_lines = []


def say(line):
    print(line)
    report_lines.append(line)


def fail(message):
    print(f"b1_eco FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


tech = Tech()
design = Design(tech)
if not os.path.isfile(args.db):
    fail(f"missing database {args.db}")
design.readDb(args.db)
block = design.getBlock()
nets = {plain(net.getName()): net for net in block.getNets()}
insts = {plain(inst.getName()): inst for inst in block.getInsts()}

# CELL FUNCTIONS
# Each combinational cell's output function, from the Liberty file, as a Python expression over its pins.
functions = {}
cell = None
pin = None
depth = 0
with open(args.liberty) as liberty:
    for line in liberty:
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and depth == 1:
            cell = found.group(1)
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found and depth == 2:
            pin = found.group(1)
        found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if found and depth == 3 and cell and pin:
            text = found.group(1)
            if not re.search(r"\b(IQ|IQN|int_\w+)\b", text):
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
        depth += line.count("{") - line.count("}")
if "sg13g2_nand2_1" not in functions:
    fail(f"no cell functions read from {args.liberty}")


def is_combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getName() in functions and inst.findITerm("CLK") is None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# NETS BY FUNCTION
# The decodes that the change needs are found by what they compute, not by their names, which synthesis
# chose. Simulation runs over every assignment of the named variables, forward through combinational
# cells only; a net is a candidate only if every source in its cone is a variable or a tie, so a match
# is exact.
def evaluate(variables):
    count = len(variables)
    index = np.arange(1 << count, dtype=np.uint64)
    values = {}
    for position, name in enumerate(variables):
        if name not in nets:
            fail(f"no net {name}")
        bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(bool)
        values[name] = bits
    all_ones = np.ones(1 << count, dtype=bool)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_tie") and master in functions:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    constant = functions[master][iterm.getMTerm().getName()].strip() == "1"
                    values[plain(iterm.getNet().getName())] = all_ones if constant else ~all_ones
    frontier = list(variables)
    while frontier:
        next_frontier = []
        for name in frontier:
            for iterm in nets[name].getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or not is_combinational(inst):
                    continue
                inputs = {}
                for pin_term in inst.getITerms():
                    if pin_term.isInputSignal():
                        net = pin_term.getNet()
                        if net is None or plain(net.getName()) not in values:
                            break
                        inputs[pin_term.getMTerm().getName()] = values[plain(net.getName())]
                else:
                    for out_term in inst.getITerms():
                        if not out_term.isOutputSignal() or out_term.getNet() is None:
                            continue
                        out_name = plain(out_term.getNet().getName())
                        if out_name in values:
                            continue
                        expression = functions[inst.getMaster().getName()][out_term.getMTerm().getName()]
                        values[out_name] = eval(expression, {"__builtins__": {}}, inputs).astype(bool)
                        next_frontier.append(out_name)
        frontier = next_frontier
    return values


def find_net(values, target, label):
    polarities = {}
    for name, value in values.items():
        for inverted, wanted in ((False, target), (True, ~target)):
            if np.array_equal(value, wanted):
                polarities.setdefault(inverted, []).append(name)
    if not polarities:
        fail(f"no net computes {label}")
    # Of each polarity, the net with fewest loads
    best = {}
    for inverted, names in polarities.items():
        best[inverted] = min(names, key=lambda name: (len(nets[name].getITerms()), name))
        say(f"{label}{' inverted' if inverted else ''}: net {best[inverted]}, of {len(names)} matching")
    return best


address = [f"access_addr[{bit}]" for bit in range(12)]
variables = address + ["access_write", "access_start", "enable", "run_busy", "clear_active"]
values = evaluate(variables)
bit = {name: values[name] for name in variables}
word = np.ones_like(bit["access_write"])
for position in range(8):
    word &= bit[f"access_addr[{position}]"] if (0x04 >> position) & 1 else ~bit[f"access_addr[{position}]"]
page = np.ones_like(word)
for position in range(8, 12):
    page &= ~bit[f"access_addr[{position}]"]
idle = ~bit["enable"] & ~bit["run_busy"] & ~bit["clear_active"]
register_write = bit["access_start"] & bit["access_write"] & page

# The accepted STEP write and the STEP read are each built from three decodes of the base
found = {
    "register write": find_net(values, register_write, "register page write"),
    "idle": find_net(values, idle, "idle"),
    "step word": find_net(values, word, "STEP word"),
    "register page": find_net(values, page, "register page"),
}

# SPARES
# A free spare has every input on a tie net. The nearest free one of a type to a point is taken.
spares = {}
for name, inst in insts.items():
    spare = re.match(r"spare_b\d_r\d_c\d+_([a-z0-9]+_\d+)_\d+$", name)
    if not spare or inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    free = True
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SCD", "SCE"):
            net = iterm.getNet()
            source = driver_of(net) if net is not None else None
            if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                free = False
    if free:
        spares.setdefault(spare.group(1), []).append(inst)
say("free spares: " + ", ".join(f"{kind} {len(group)}" for kind, group in sorted(spares.items())))


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def microns(value):
    return block.dbuToMicrons(int(round(value)))


def take_spare(kind, point, purpose):
    if not spares.get(kind):
        fail(f"no free spare {kind} left for {purpose}")
    x, y = point
    spares[kind].sort(key=lambda inst: abs(location(inst)[0] - x) + abs(location(inst)[1] - y))
    inst = spares[kind].pop(0)
    sx, sy = location(inst)
    say(f"{purpose}: {plain(inst.getName())} at {microns(sx):.1f} {microns(sy):.1f}, "
        f"{microns(abs(sx - x) + abs(sy - y)):.0f} um from its target")
    return inst


# CONNECTIONS
changed = set()


# A spare gate is dont_touch against repair, which also refuses new connections: it is lifted for the edit.
def connect(inst, pin_name, net):
    iterm = inst.findITerm(pin_name)
    kept = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    old = iterm.getNet()
    if old is not None:
        changed.add(plain(old.getName()))
        iterm.disconnect()
    iterm.connect(net)
    inst.setDoNotTouch(kept)
    changed.add(plain(net.getName()))


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    return odb.dbNet_create(block, name)


def output_net(inst, name):
    iterm = next(term for term in inst.getITerms() if term.isOutputSignal())
    net = iterm.getNet()
    if net is None:
        net = new_net(name)
        kept = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm.connect(net)
        inst.setDoNotTouch(kept)
    changed.add(plain(net.getName()))
    return net


# A decode of the wanted polarity: the found net, or a spare inverter on it
# A net of the base that a spare far from its driver reads is tapped by a spare buffer beside the driver,
# so that the net itself grows by a stub and its other loads keep their timing. Joined directly, the
# register page write and idle decodes (drive-1 gates) grew by 500 um to the FREEZE decode and read 1.24 ns
# of slew at slow, and a register write path missed setup by 0.448 ns (trial on run 25's first B0).
TAP_REACH_UM = 150.0
taps = {}


def tap(net, near, label):
    source = driver_of(net)
    if source is None:
        return net
    sx, sy = location(source.getInst())
    if microns(abs(sx - near[0]) + abs(sy - near[1])) <= TAP_REACH_UM:
        return net
    name = plain(net.getName())
    if name not in taps:
        buffer = take_spare("buf_8", (sx, sy), f"{label} tapped beside its driver")
        connect(buffer, "A", net)
        taps[name] = output_net(buffer, "b1_tap_" + re.sub(r"\W+", "_", name).strip("_"))
    return taps[name]


def literal(key, inverted, near):
    if inverted in found[key]:
        return tap(nets[found[key][inverted]], near, key + (" inverted" if inverted else ""))
    inverter = take_spare("inv_1", near, f"{key}{' inverted' if inverted else ''}")
    connect(inverter, "A", tap(nets[found[key][not inverted]], near, key + ("" if inverted else " inverted")))
    return output_net(inverter, "b1_" + re.sub(r"\W+", "_", key) + ("_low" if inverted else "_high"))


# UPDATE LANES
# Each lane's update is cut where it enters update_step, so that no update is written or forwarded. In B0,
# update_cor's driver sits 440 to 730 um from the register. The gate stands in the spare group nearest the
# driver, and a spare buffer beside the register takes the gate's output over the long wire. Inverted
# FREEZE reaches the lanes from a spare buffer beside the register, through one spare buffer a band and
# one beside each lane's gate. Every net longer than a group's reach then ends on a buffer's input, whose
# gate area is 3.8 times an AND2 input's: with long nets ending on AND2 inputs, run 24's change left two
# antenna violations and a trial on its B0 one (update_cor, 440 um), which jumpers did not mend.
# update_cor, up to 200 um to the nearest group, enters the group through its XOR2, whose other input
# is on the tie-low net, so that it passes update_cor on with 2.3 times an AND2's gate area. The lanes take
# their spares before the register block does, so that each lane's short nets stay within its group.
gates = []
lane_buffers = []
for lane in range(4):
    flop = insts.get(f"g_lane[{lane}].u_lane/u_update.update_step$_DFF_PN0_")
    if flop is None:
        fail(f"no update_step register in lane {lane}")
    cor = flop.findITerm("D").getNet()
    source = driver_of(cor)
    if source is None:
        fail(f"update_cor of lane {lane} has no driver")
    entry = take_spare("xor2_1", location(source.getInst()), f"lane {lane} update_cor into the group")
    tie = driver_of(entry.findITerm("B").getNet())
    if tie is None or not tie.getInst().getMaster().getName().startswith("sg13g2_tielo"):
        fail(f"the XOR2 {plain(entry.getName())} has B off the tie-low net")
    connect(entry, "A", cor)
    gate = take_spare("and2_1", location(entry), f"lane {lane} update gate")
    connect(gate, "A", output_net(entry, f"b1_lane{lane}_cor"))
    repeater = take_spare("buf_8", location(flop), f"lane {lane} update to its register")
    connect(repeater, "A", output_net(gate, f"b1_lane{lane}_gated"))
    connect(flop, "D", output_net(repeater, f"b1_lane{lane}_update"))
    lane_buffer = take_spare("buf_8", location(gate), f"FREEZE at lane {lane}")
    connect(gate, "B", output_net(lane_buffer, f"b1_freeze_lane{lane}"))
    gates.append(gate)
    lane_buffers.append(lane_buffer)

# FREEZE REGISTER
# The register takes STEP's reset net. Its D holds, or loads access_wdata[16] on the accepted STEP write: a
# register page write, idle, at the STEP word. It stands in the spare group nearest the drivers of those
# three decodes, which sit together in u_regs, so that the decodes join it over short stubs; beside STEP's
# own flops, 350 um away, the decodes grew by 500 um (trial on run 25's first B0).
step_flop = insts.get("u_regs/step_s[0]$_DFFE_PN0P_")
if step_flop is None:
    fail("no STEP register flop u_regs/step_s[0]")
decode_drivers = [location(driver_of(nets[next(iter(found[key].values()))]).getInst())
                  for key in ("register write", "idle", "step word")]
decode_centre = (sum(x for x, y in decode_drivers) / len(decode_drivers),
                 sum(y for x, y in decode_drivers) / len(decode_drivers))
freeze_flop = take_spare("sdfrbpq_1", decode_centre, "FREEZE register")
here = location(freeze_flop)
# The buffer that takes FREEZE to the lanes is the register's neighbour, taken before the taps below.
root = take_spare("buf_8", here, "FREEZE to the lanes")
freeze_net = output_net(freeze_flop, "freeze")
connect(freeze_flop, "RESET_B", tap(step_flop.findITerm("RESET_B").getNet(), here, "STEP's reset"))

write_idle = take_spare("nand2_1", here, "STEP write, not idle")
connect(write_idle, "A", literal("register write", False, here))
connect(write_idle, "B", literal("idle", False, here))
step_write = take_spare("nor2_1", here, "STEP write accepted")
connect(step_write, "A", output_net(write_idle, "b1_write_idle_low"))
connect(step_write, "B", literal("step word", True, here))

hold_mux = take_spare("mux2_1", here, "FREEZE load")
connect(hold_mux, "S", output_net(step_write, "b1_step_write"))
connect(hold_mux, "A0", freeze_net)
connect(hold_mux, "A1", tap(nets["access_wdata[16]"], here, "access_wdata[16]"))
connect(freeze_flop, "D", output_net(hold_mux, "b1_freeze_next"))

freeze_inverter = take_spare("inv_1", here, "FREEZE inverted")
connect(freeze_inverter, "A", freeze_net)
freeze_low = output_net(freeze_inverter, "b1_freeze_low")

# READ DATA
# STEP reads FREEZE in bit 16, which reads 0 at STEP in the base: access_rdata[16] is ORed with
# FREEZE at a read of the STEP word on the register page.
rdata = nets.get("access_rdata[16]")
if rdata is None:
    fail("no net access_rdata[16]")
near_read = location(driver_of(rdata).getInst())
freeze_word = take_spare("nor2_1", near_read, "FREEZE at the STEP word")
connect(freeze_word, "A", freeze_low)
connect(freeze_word, "B", literal("step word", True, near_read))
page_read = take_spare("nor2_1", near_read, "register page read")
connect(page_read, "A", literal("register page", True, near_read))
connect(page_read, "B", tap(nets["access_write"], near_read, "access_write"))
read_term = take_spare("and2_1", near_read, "FREEZE read")
connect(read_term, "A", output_net(freeze_word, "b1_freeze_word"))
connect(read_term, "B", output_net(page_read, "b1_page_read"))

read_merge = take_spare("or2_1", near_read, "read data bit 16")
loads = [term for term in rdata.getITerms() if term.isInputSignal()]
merged = new_net("b1_access_rdata16")
connect(read_merge, "A", rdata)
connect(read_merge, "B", output_net(read_term, "b1_freeze_read"))
for load in loads:
    connect(load.getInst(), load.getMTerm().getName(), merged)
read_merge.setDoNotTouch(False)
read_merge.findITerm("X").connect(merged)
read_merge.setDoNotTouch(True)

# FREEZE TO THE LANES
# The root buffer stands in the register block's band and drives that band's lane buffers; the other band's
# lanes get one repeater at their centre. A repeater for the root's own band found the register block's
# buffers taken by the taps and stood 576 um away, in the other band (trial on run 25's first B0).
connect(root, "A", freeze_low)
root_net = output_net(root, "b1_freeze_lanes")
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) / 2.0
root_band = int(here[1] > middle)
for band in (0, 1):
    members = [lane for lane, buffer in enumerate(lane_buffers) if (location(buffer)[1] > middle) == bool(band)]
    if not members:
        continue
    band_net = root_net
    if band != root_band:
        centre = (sum(location(lane_buffers[lane])[0] for lane in members) / len(members),
                  sum(location(lane_buffers[lane])[1] for lane in members) / len(members))
        lanes = " and ".join(str(lane) for lane in members)
        repeater = take_spare("buf_8", centre, f"FREEZE to lanes {lanes}")
        connect(repeater, "A", root_net)
        band_net = output_net(repeater, f"b1_freeze_band{band}")
    for lane in members:
        connect(lane_buffers[lane], "A", band_net)

# REVISION BYTE
# Each revision bit reads one tie cell of its own. A bit that changes value moves to the nearest free cell
# of the other value among the byte's 16 cells: one that no bit reads once the changing bits have left
# theirs. A cell that no bit reads has no net to hold it near the read logic, and in B0 these stand about
# 1,100 um from it, so moving a bit to its own pair's other cell would lay a wire of that length on a gate.
revision = int(args.revision, 0)
tie_cells = {}
loads = {}
for index in range(8):
    for value, kind in ((1, "high"), (0, "low")):
        inst = insts.get(f"u_regs/u_revision.g_bit[{index}].u_tie_{kind}")
        if inst is None:
            fail(f"no tie-{kind} cell of revision bit {index}")
        tie_cells[(index, value)] = inst
    reading = []
    for value in (1, 0):
        output = next(term for term in tie_cells[(index, value)].getITerms() if term.isOutputSignal())
        net = output.getNet()
        terms = [term for term in net.getITerms() if term.isInputSignal()] if net is not None else []
        if terms:
            reading.append((value, terms))
    if len(reading) != 1:
        fail(f"revision bit {index} reads {len(reading)} of its tie cells, not one")
    loads[index] = reading[0]
moving = [index for index in range(8) if loads[index][0] != (revision >> index) & 1]
in_use = {(index, loads[index][0]) for index in range(8) if index not in moving}
free = [key for key in sorted(tie_cells) if key not in in_use]
for index in moving:
    value = (revision >> index) & 1
    terms = loads[index][1]
    x = sum(location(term.getInst())[0] for term in terms) / len(terms)
    y = sum(location(term.getInst())[1] for term in terms) / len(terms)
    candidates = [key for key in free if key[1] == value]
    if not candidates:
        fail(f"no free tie-{'high' if value else 'low'} cell for revision bit {index}")
    distance = lambda key: abs(location(tie_cells[key])[0] - x) + abs(location(tie_cells[key])[1] - y)
    chosen = min(candidates, key=lambda key: (distance(key), key))
    free.remove(chosen)
    cell = tie_cells[chosen]
    net = output_net(cell, f"b1_revision_bit{index}")
    for term in terms:
        connect(term.getInst(), term.getMTerm().getName(), net)
        say(f"revision bit {index}: {plain(term.getInst().getName())}/{term.getMTerm().getName()} to "
            f"{plain(net.getName())}, the tie cell {plain(cell.getName())}, {microns(distance(chosen)):.0f} um away")

# RESULT
# A net left with its driver alone, such as a tie net whose loads were all spare inputs, is removed, since
# the router needs a guide for every pin of a net. Its driver's output is then open, as a spare's is.
for name in sorted(changed):
    net = block.findNet(name) or nets.get(name)
    if net is not None and len(net.getITerms()) + len(net.getBTerms()) < 2:
        say(f"net {name} has no load left and is removed")
        changed.discard(name)
        for iterm in net.getITerms():
            driver = iterm.getInst()
            kept = driver.isDoNotTouch()
            driver.setDoNotTouch(False)
            iterm.disconnect()
            driver.setDoNotTouch(kept)
        odb.dbNet_destroy(net)
say(f"changed nets: {len(changed)}")
with open(args.nets, "w") as listing:
    for name in sorted(changed):
        net = block.findNet(name) or nets.get(name)
        listing.write((net.getName() if net is not None else name) + "\n")
with open(args.report, "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.writeDb(args.out)

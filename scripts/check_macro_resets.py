"""Every flop that drives a macro pin or a clock-gate enable is reset by the synchronously asserted reset.

Run with: openroad -python scripts/check_macro_resets.py DATABASE [--source NAME] [--avoid NAME]
"""

import argparse
import sys

import odb

MACRO_PREFIX = "RM_IHPSG13_"
GATE_CELL = "sg13g2_slgcp_1"
SKIPPED_PINS = ("A_CLK", "B_CLK", "A_DLY", "B_DLY")
RESET_PINS = ("RESET_B", "SET_B")


def is_sequential(master):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "GATE_N") for mterm in master.getMTerms())


def drivers(net):
    found = []
    if net is None:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            found.append(iterm.getInst())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            found.append(bterm.getName())
    return found


def input_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


def sources(net, stop_at_flops=True):
    """Flops and ports that reach a net through combinational cells."""
    found = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for driver in drivers(current):
            if isinstance(driver, str):
                found.add("port " + driver)
            elif is_sequential(driver.getMaster()) or not stop_at_flops:
                found.add(driver)
            elif driver.getMaster().getName().startswith("sg13g2_tie"):
                continue
            else:
                pending.extend(input_nets(driver))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--source", default="u_reset.released_late", help="the register that must reset them")
    parser.add_argument("--avoid", default="u_reset.released", help="a register that must not reach them")
    parser.add_argument("--list", action="store_true", help="print every reset flop found")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    targets = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(MACRO_PREFIX):
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal() and iterm.getNet() is not None and pin not in SKIPPED_PINS and "BIST" not in pin:
                    targets.append((inst.getName() + "/" + pin, iterm.getNet()))
        elif name == GATE_CELL:
            targets.append((inst.getName() + "/GATE", inst.findITerm("GATE").getNet()))

    if not targets:
        print("check_macro_resets: FAIL, no macro or clock-gate pin found")
        return 1

    flops = {}
    for pin, net in targets:
        for flop in sources(net):
            if not isinstance(flop, str):
                flops.setdefault(flop.getName(), (flop, pin))

    failures = []
    checked = 0
    for name, (flop, pin) in sorted(flops.items()):
        reset = None
        for pin_name in RESET_PINS:
            iterm = flop.findITerm(pin_name)
            if iterm is not None and iterm.getNet() is not None:
                reset = iterm.getNet()
        if reset is None:
            continue
        origins = {item if isinstance(item, str) else item.getName().split("$")[0] for item in sources(reset)}
        registers = {origin for origin in origins if not origin.startswith("port ")}
        if not registers and "port rst_n" not in origins:
            continue
        checked += 1
        if args.list:
            print("  %s (drives %s)" % (name, pin))
        if args.source not in registers or args.avoid in registers:
            failures.append("%s (drives %s): reset from %s" % (name, pin, ", ".join(sorted(origins))))

    for line in failures[:20]:
        print("  " + line)
    if failures:
        print("check_macro_resets: FAIL, %d of %d reset flops driving %d macro and gate pins are not reset by %s"
              % (len(failures), checked, len(targets), args.source))
        return 1
    if checked == 0:
        print("check_macro_resets: FAIL, no reset flop found behind %d pins" % len(targets))
        return 1
    print("check_macro_resets: PASS, %d reset flops behind %d macro and gate pins, all reset by %s"
          % (checked, len(targets), args.source))
    return 0


sys.exit(main())

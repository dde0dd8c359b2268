import argparse
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description="Cells that an ECO added, removed, resized and moved, and its timing before and after.")
parser.add_argument("--start", required=True, help="database the ECO started from")
parser.add_argument("--final", required=True, help="database the ECO wrote")
parser.add_argument("--figures", required=True, help="folder of eco_STAGE_MODE_CORNER.txt from flow/eco.tcl")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--added-pct", type=float, default=3.0, help="limit on added cells, percent of the start's cells")
parser.add_argument("--moved-pct", type=float, default=2.0, help="limit on moved cells, percent of the start's cells")
parser.add_argument("--hold-pct", type=float, default=8.0, help="limit on delay cells, percent of standard-cell area")
parser.add_argument("--report", help="file for the tables")
args = parser.parse_args()

lines = []


def say(text=""):
    print(text)
    lines.append(text)


def finish(failures):
    for failure in failures:
        say(f"eco_report FAIL: {failure}")
    if not failures:
        say(f"eco_report PASS: {args.final} against {args.start}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# CELLS
# Fill is placed afresh by every ECO, so it is left out. Antenna diodes count as added cells.
def cells(path):
    if not Path(path).is_file():
        finish([f"missing database {path}"])
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        area = block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock(), area)
    return found


start = cells(args.start)
final = cells(args.final)
if not start:
    finish([f"no cells in {args.start}"])

added = sorted(final.keys() - start.keys())
removed = sorted(start.keys() - final.keys())
kept = start.keys() & final.keys()
resized = sorted(name for name in kept if start[name][0] != final[name][0])
moved = sorted(name for name in kept if start[name][1:3] != final[name][1:3])
macros = sorted(name for name in kept | set(removed) if start[name][3] and start[name] != final.get(name))

failures = []
limits = {"added": args.added_pct, "moved": args.moved_pct}
say(f"{'cells':10s} {'count':>7s} {'share':>8s} {'limit':>8s}")
say(f"{'start':10s} {len(start):7d}")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    share = 100.0 * len(names) / len(start)
    limit = limits.get(label)
    say(f"{label:10s} {len(names):7d} {share:7.2f}% " + (f"{limit:7.2f}%" if limit is not None else f"{'':8s}"))
    if limit is not None and share > limit:
        failures.append(f"{len(names)} cells {label}, {share:.2f}% of {len(start)} (limit {limit:g}%)")
for name in macros:
    failures.append(f"macro {name} changed: {start[name][:3]} to {final.get(name, ('removed',))[:3]}")
macro_count = sum(1 for name in kept if start[name][3])
if not macro_count:
    failures.append("no macros in the start database")
say(f"macros     {macro_count:7d} kept, {len(macros)} moved, turned or removed")

# HOLD CELLS
# Delay cells against the standard-cell area of the final database, the ECO's cells included.
cell_area = sum(item[4] for item in final.values() if not item[3])
hold_area = sum(item[4] for item in final.values() if not item[3] and item[0].startswith("sg13g2_dlygate"))
hold_share = 100.0 * hold_area / cell_area if cell_area else 100.0
say(f"hold cells {sum(1 for item in final.values() if item[0].startswith('sg13g2_dlygate')):7d} "
    f"{hold_share:7.2f}% {args.hold_pct:7.2f}% of {cell_area:.0f} um2 standard-cell area")
if hold_share > args.hold_pct:
    failures.append(f"delay cells take {hold_share:.2f}% of the standard-cell area (limit {args.hold_pct:g}%)")

# SPARES
# A metal fix after B0 needs the spare cells where A0 placed them, with the same masters.
spares = sorted(name for name in start if name.startswith("spare_") and not start[name][0].startswith("sg13g2_tie"))
spares_changed = [name for name in spares if final.get(name, ("removed",))[:3] != start[name][:3]]
say(f"spares     {len(spares):7d} in the start, {len(spares_changed)} changed or removed")
for name in spares_changed:
    failures.append(f"spare {name} changed: {start[name][:3]} to {final.get(name, ('removed',))[:3]}")

masters = {}
for name in added:
    masters[final[name][0]] = masters.get(final[name][0], 0) + 1
say()
say("added by cell")
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    say(f"  {master:28s} {count:6d}")

# TIMING BEFORE AND AFTER
figures = {}
for stage in ("start", "final"):
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.figures) / f"eco_{stage}_{mode}_{corner}.txt"
            if not path.is_file():
                failures.append(f"missing timing figures {path}")
                continue
            figures[stage, mode, corner] = dict(line.split() for line in path.read_text().splitlines() if line.strip())

rows = [("setup WNS (ns)", "setup_wns_ns", "{:.3f}"), ("hold WNS (ns)", "hold_wns_ns", "{:.3f}"),
        ("hold TNS (ns)", "hold_tns_ns", "{:.3f}"), ("hold violations", "hold_violations", "{:.0f}"),
        ("transition violations", "slew_violations", "{:.0f}"), ("capacitance violations", "capacitance_violations", "{:.0f}")]
say()
say(f"{'mode/corner':14s} {'figure':24s} {'start':>10s} {'final':>10s}")
for mode in args.modes:
    for corner in args.corners:
        for label, key, form in rows:
            values = [figures.get((stage, mode, corner), {}).get(key) for stage in ("start", "final")]
            text = [form.format(float(value)) if value is not None else "missing" for value in values]
            say(f"{mode + '/' + corner:14s} {label:24s} {text[0]:>10s} {text[1]:>10s}")

finish(failures)

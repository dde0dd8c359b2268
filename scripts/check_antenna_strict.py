"""Antenna ratios of a GDS by the kit's antenna deck, with a driver or diode counted only from the metal
that joins it.

The kit's antenna.drc marks a net as protected when any diffusion joins it, even one that only a higher
metal reaches, and sign-off's antenna check sees a macro only through its LEF. This check writes a copy of
the kit's deck at run time, in the work folder, with three changes: no net is taken as protected as a
whole, each layer's ratio counts the diffusion joined up to that layer, and a ratio of 0 stands for a layer
at which more than 0.16 um2 of diffusion joins the gate. It runs the copy on the GDS, macros included.

Every item over the limit of 200 is printed. A cumulative ratio up to 220 may stand against this copy's
count ('signoff help closing', ihp-sg13g2), so such a gate is printed as standing; the check fails on a
gate over that, on an item without a ratio (the deck's other antenna rules), on a deck that differs from
what the substitutions expect, on a KLayout run that fails, and on a report that is missing or unreadable.
"""
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="wpc", help="top cell")
parser.add_argument("--work", required=True, help="folder for the deck, the report and the log")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--stand", type=float, default=220.0,
                    help="highest cumulative ratio over the limit that may stand against this copy's count")
args = parser.parse_args()


def fail(message):
    print(f"check_antenna_strict FAIL: {message}")
    sys.exit(1)


pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
deck_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
kit_deck = os.path.join(deck_dir, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"missing the kit's deck {kit_deck}")
if not os.path.isfile(args.gds):
    fail(f"missing GDS {args.gds}")

# STRICT DECK
# Each substitution must apply as many times as the kit's deck of this release has the pattern.
text = open(kit_deck).read()
substitutions = [
    # the whole-net diode flag is never set
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda m: "0", 1),
    # each layer's evaluation also sees the diffusion joined so far
    (r"\{ var =>", lambda m: '{ "d" => diode, var =>', 1),
    # and counts no area at a layer where more than 0.16 um2 of it joins the gate
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
    # the kit's settings are read from its own folder
    (r"^ *script_dir = .*$", lambda m: f"  script_dir = '{deck_dir}'", 1),
]
for pattern, replace, expected in substitutions:
    text, count = re.subn(pattern, replace, text, flags=re.MULTILINE)
    if count != expected:
        fail(f"the kit's deck has {count} matches of {pattern!r}, expected {expected}")

os.makedirs(args.work, exist_ok=True)
deck = os.path.join(args.work, "strict_antenna.drc")
report = os.path.join(args.work, "strict_antenna.lyrdb")
log = os.path.join(args.work, "strict_antenna.log")
with open(deck, "w") as stream:
    stream.write(text)
if os.path.exists(report):
    os.remove(report)

# RUN
start = time.time()
command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
           "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}.deck",
           "-rd", f"threads={args.threads}"]
with open(log, "w") as stream:
    status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
elapsed = time.time() - start
if status != 0:
    fail(f"klayout exited with {status} after {elapsed:.0f} s (log {log})")
if not os.path.isfile(report):
    fail(f"klayout wrote no report {report}")

# REPORT
database = rdb.ReportDatabase("strict")
try:
    database.load(report)
except Exception as error:  # an unreadable report fails the check
    fail(f"cannot read {report}: {error}")
categories = {category.rdb_id(): category for category in database.each_category()}
if not categories:
    fail(f"{report} lists no rule")

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")


def where(box):
    """The top-level instance whose box holds the item's centre, by its cell's name and origin."""
    centre = box.center()
    probe = kdb.DBox(centre, centre)
    for instance in top.each_overlapping_inst(probe):
        if instance.dbbox().contains(centre):
            origin = instance.dtrans.disp
            return f"in {instance.cell.name} at ({origin.x:.2f}, {origin.y:.2f})"
    return "in the top cell's own shapes"


# One line per gate: the lowest layer at which it breaks the rule, and its worst cumulative ratio.
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
gates = {}
count = 0
for item in database.each_item():
    count += 1
    category = categories.get(item.category_id())
    name = category.name().strip("'") if category else f"category {item.category_id()}"
    box = kdb.DBox()
    figures = {}
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_float() and value.tag_id:
            figures[database.tag_name(value.tag_id)] = value.float()
    rule, _, layer = name.partition("_")
    ratio = figures.get(CUMULATIVE.get(layer, ""))
    key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) if not box.empty() else name
    entry = gates.setdefault(key, {"box": box, "rules": [], "worst": None})
    entry["rules"].append(name)
    if ratio is not None and (entry["worst"] is None or ratio > entry["worst"][0]):
        entry["worst"] = (ratio, layer)

print(f"check_antenna_strict: {args.gds}, {len(categories)} rules run in {elapsed:.0f} s, "
      f"{count} items on {len(gates)} gates")
failing = 0
for entry in gates.values():
    box = entry["box"]
    location = f"({box.center().x:.2f}, {box.center().y:.2f}) {where(box)}" if not box.empty() else "no shape"
    worst = f", cumulative ratio {entry['worst'][0]:.0f} on {entry['worst'][1]}" if entry["worst"] else ", no ratio"
    stands = entry["worst"] is not None and entry["worst"][0] <= args.stand
    failing += 0 if stands else 1
    verdict = f"stands (at most {args.stand:.0f})" if stands else "FAILS"
    print(f"  gate at {location}: {entry['rules'][0]}{worst} ({len(entry['rules'])} rules), {verdict}")
if failing:
    fail(f"{failing} of {len(gates)} gates over the limit in {args.gds} fail (report {report})")
if gates:
    print(f"check_antenna_strict PASS with {len(gates)} gates over 200 and at most {args.stand:.0f}")
    sys.exit(0)
print("check_antenna_strict PASS")

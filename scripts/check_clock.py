import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description="Clock insertion delay, skew and tree slew of a database after the tree.")
parser.add_argument("--db", required=True)
parser.add_argument("--spef", help="parasitics per corner, with {corner} in the path; estimated from placement if absent")
parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                    help="default func=constraints/wpc_func.sdc and shift=constraints/wpc_shift.sdc")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast", "typ"])
parser.add_argument("--max-latency", type=float, default=3.0, help="ns, latest clock arrival at a sink")
parser.add_argument("--max-skew", type=float, default=0.7, help="ns, spread of arrivals over the sinks of a clock")
parser.add_argument("--work", default="build/checks/clock")
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
os.chdir(root)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
modes = dict(item.split("=", 1) for item in (args.mode or ["func=constraints/wpc_func.sdc",
                                                          "shift=constraints/wpc_shift.sdc"]))


def fail(message):
    print(f"check_clock FAIL: {message}")
    sys.exit(1)


kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
# The cells' Liberty that sign-off and the flow time with (flow/wpc/setup.tcl).
cell_libs = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib"
corner_libs = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C"],
    "typ": ["sg13g2_stdcell_typ_1p20V_25C", "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C"],
}
inputs = [Path(args.db), *map(Path, modes.values())]
for corner in args.corners:
    inputs += [cell_libs / f"{corner_libs[corner][0]}.lib",
               kit / "sg13g2_sram/lib" / f"{corner_libs[corner][1]}.lib"]
    if args.spef:
        inputs.append(Path(args.spef.format(corner=corner)))
for path in inputs:
    if not path.is_file():
        fail(f"missing {path}")

# One session per mode and corner, so that no corner's latency leaks into another.
# Clock-path slew limits are taken from the SDC as it is read, through a wrapper on set_max_transition.
SESSION = """
set ::env(FLOW_BLOCK) wpc
set ::env(FLOW_BUILD) {work}
set ::env(FLOW_THREADS) 1
source flow/lib.tcl
set corners {{{corner}}}
define_corners {corner}
read_liberty {cell_lib}
read_liberty {macro_lib}
read_db {db}
set_parasitics

set clock_path_limits {{}}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {{args}} {{
  global clock_path_limits
  if {{[lsearch -exact $args -clock_path] >= 0}} {{
    foreach word $args {{
      if {{[string is double -strict $word]}} {{ lappend clock_path_limits $word }}
    }}
  }}
  sdc_set_max_transition {{*}}$args
}}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
if {{"{spef}" ne ""}} {{
  read_spef {spef}
}} else {{
  estimate_parasitics -placement
}}

# SINKS AND TREE PINS
set tree_pins 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical *] {{
  set clocks [get_property $pin clocks]
  if {{$clocks eq ""}} continue
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {{$slew > $worst_slew}} {{
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }}
  if {{[get_property $pin is_register_clock]}} {{
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {{
      lappend arrivals([get_name $clock]) [list $arrival [get_full_name $pin]]
    }}
  }}
}}

foreach clock [lsort [array names arrivals]] {{
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [format "SINKS %s %d %.4f %.4f %s %s" $clock [llength $sorted] $earliest $latest $earliest_pin $latest_pin]
}}
set limit [expr {{[llength $clock_path_limits] ? [tcl::mathfunc::min {{*}}$clock_path_limits] : "none"}}]
puts [format "SLEW %d %.4f %s %s" $tree_pins $worst_slew $limit $worst_slew_pin]
"""


def session(mode, corner):
    script = work / f"{mode}_{corner}.tcl"
    log = work / f"{mode}_{corner}.log"
    script.write_text(SESSION.format(
        work=work, corner=corner, db=args.db, sdc=modes[mode],
        cell_lib=cell_libs / f"{corner_libs[corner][0]}.lib",
        macro_lib=kit / "sg13g2_sram/lib" / f"{corner_libs[corner][1]}.lib",
        spef=args.spef.format(corner=corner) if args.spef else ""))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    return mode, corner, status, log


with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(lambda pair: session(*pair), [(m, c) for m in modes for c in args.corners]))

# TABLE
problems = []
print(f"{'mode':6s} {'corner':6s} {'clock':8s} {'sinks':>6s} {'earliest':>9s} {'latest':>8s} {'skew':>7s} "
      f"{'tree pins':>9s} {'slew':>7s} {'limit':>6s}")
for mode, corner, status, log in results:
    text = log.read_text()
    sinks = re.findall(r"^SINKS (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    slew = re.search(r"^SLEW (\d+) (\S+) (\S+) ?(\S*)$", text, re.M)
    if status != 0 or not sinks or not slew:
        problems.append(f"{mode} {corner}: session failed, see {log}")
        continue
    tree_pins, worst_slew, limit, slew_pin = slew.groups()
    for clock, count, earliest, latest, earliest_pin, latest_pin in sinks:
        skew = float(latest) - float(earliest)
        print(f"{mode:6s} {corner:6s} {clock:8s} {int(count):6d} {float(earliest):9.3f} {float(latest):8.3f} "
              f"{skew:7.3f} {int(tree_pins):9d} {float(worst_slew):7.3f} {limit:>6s}")
        if float(latest) > args.max_latency:
            problems.append(f"{mode} {corner} {clock}: insertion delay {float(latest):.3f} ns at {latest_pin}, "
                            f"limit {args.max_latency:g}")
        if skew > args.max_skew:
            problems.append(f"{mode} {corner} {clock}: skew {skew:.3f} ns between {earliest_pin} and {latest_pin}, "
                            f"limit {args.max_skew:g}")
    if limit != "none" and float(worst_slew) > float(limit):
        problems.append(f"{mode} {corner}: clock slew {float(worst_slew):.3f} ns at {slew_pin}, SDC limit {limit}")
    if limit == "none":
        print(f"{mode:6s} {corner:6s} the SDC sets no clock-path transition limit")

for problem in problems:
    print(f"  {problem}")
if problems:
    fail(f"{len(problems)} over the limits (insertion {args.max_latency:g} ns, skew {args.max_skew:g} ns)")
parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement"
print(f"check_clock PASS: insertion under {args.max_latency:g} ns, skew under {args.max_skew:g} ns on {args.db}, "
      f"{parasitics}")

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a placed database.")
parser.add_argument("--db", required=True, help="database with stitched chains")
parser.add_argument("--report", help="chain report of the flow (chain N clock C flops L ...)")
parser.add_argument("--chains", type=int, default=9)
parser.add_argument("--break-chain", type=int, metavar="N",
                    help="reconnect one scan input of chain N in the simulated copy, which must then fail")
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
os.chdir(root)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"check_scan FAIL: {message}")
    sys.exit(1)


def run(command, log_name):
    log = work / log_name
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-15:]), end="")
        fail(f"{command[0]} exit {result.returncode}, see {log}")
    return log


if not Path(args.db).is_file():
    fail(f"missing database {args.db}")
kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_models = [kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for path in [liberty, *sram_models]:
    if not path.is_file():
        fail(f"missing kit file {path}")

# NETLIST AND CELL MODELS
netlist = work / "stitched.v"
script = work / "write_netlist.tcl"
script.write_text(f"read_db {{{args.db}}}\nwrite_verilog {{{netlist}}}\n")
run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)], "write_netlist.log")
cells = work / "cells.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"], "cells.log")

text = netlist.read_text()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
instances = {}
spans = {}
drivers = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins)
    spans[name] = match.span(3)
    for pin in ("Q", "X"):
        if pin in pins:
            drivers[pins[pin]] = name

# Cells without a function in the Liberty (fill, decap, antenna) get empty stubs
defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M)) | {"sg13g2_slgcp_1"}
stubs = []
for cell in sorted({cell for cell, _ in instances.values()} - defined):
    if cell.startswith("RM_"):
        continue
    if not re.match(r"sg13g2_(fill|decap|antenna)", cell):
        fail(f"no model for cell {cell}")
    ports = sorted({pin for other, pins in instances.values() if other == cell for pin in pins})
    stubs.append(f"module {cell}({', '.join(ports)});\n" + "".join(f"  input {port};\n" for port in ports)
                 + "endmodule\n")
(work / "stubs.v").write_text("".join(stubs))

# CHAINS
# Each chain is traced back from its scan output through buffers and hold cells to the scan input.
chains = []
for chain in range(args.chains):
    net = f"scan_out[{chain}]"
    flops = []
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no flop or buffer driver after {len(flops)} flops")
        name = drivers[net]
        cell, pins = instances[name]
        if "SCD" in pins:
            flops.append(name)
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        else:
            fail(f"chain {chain}: traced into {cell} {name}")
    else:
        fail(f"chain {chain} does not reach scan_in[{chain}]")
    chains.append(flops[::-1])

lengths = [len(flops) for flops in chains]
clocks = ["clk"] * (args.chains - 1) + ["reg_clk"]
if args.report:
    if not Path(args.report).is_file():
        fail(f"missing chain report {args.report}")
    listed = re.findall(r"^chain (\d+) clock (\S+) flops (\d+)", Path(args.report).read_text(), re.M)
    if len(listed) != args.chains:
        fail(f"{args.report} lists {len(listed)} chains, expected {args.chains}")
    for chain, clock, count in listed:
        lengths[int(chain)] = int(count)
        clocks[int(chain)] = clock

# BROKEN COPY
# The scan input of a flop in the middle of the chain is moved to its predecessor's scan input,
# so one flop drops out of the chain while the expected length stays.
if args.break_chain is not None:
    flops = chains[args.break_chain]
    middle = flops[len(flops) // 2]
    source = instances[flops[len(flops) // 2 - 1]][1]["SCD"]
    start, end = spans[middle]
    body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({source} )", text[start:end])
    text = text[:start] + body + text[end:]
    netlist = work / "broken.v"
    netlist.write_text(text)
    print(f"chain {args.break_chain}: scan input of {middle} moved to {source}")

# SIMULATION
build = work / ("obj_broken" if args.break_chain is not None else "obj")
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "wpc_scan_tb", "-j", str(args.threads), "--Mdir", str(build), "-CFLAGS", "-O1",
     "tests/scan/wpc_scan_tb.sv", "tests/scan/sg13g2_slgcp_1.v", str(cells), str(work / "stubs.v"),
     *map(str, sram_models), str(netlist)], "verilator.log")
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(args.chains)]
plusargs += [f"+reg_clk{chain}" for chain in range(args.chains) if clocks[chain] == "reg_clk"]
log = run([str(build / "Vwpc_scan_tb"), *plusargs], "sim.log")
output = log.read_text()
print("\n".join(line for line in output.splitlines() if line.startswith(("chain", "scan"))))

if "scan PASS" not in output:
    fail(f"see {log}")
print(f"check_scan PASS: {args.chains} chains, {sum(lengths)} flops, on {args.db}")

#!/usr/bin/env python3
"""Scan shift simulation of every chain in a placed or final database."""

import argparse
import glob
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")
HEADER = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\(", re.M)
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (see {log})")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if status != 0:
        fail(f"{command[0]} stopped with status {status} (see {log})")


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                index, clock, length, scan_in, scan_out = fields[1:6]
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": scan_in, "out": scan_out, "flops": []})
            elif chains:
                chains[-1]["flops"].append(fields[0])
    for chain in chains:
        index = chain["index"]
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['in']} to {chain['out']}")
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# Negative run: the two middle flops of one chain exchange their SI nets,
# which drops one stage from the chain
def swap_scan_inputs(netlist, chain):
    middle = chain["length"] // 2
    names = chain["flops"][middle:middle + 2]
    spans = []
    for name in names:
        start = netlist.find(f" {SCAN_FLOP} {verilog_name(name)}")
        if start < 0:
            fail(f"flop {name} of chain {chain['index']} is not in the netlist")
        end = netlist.index(";", start)
        pin = SCAN_INPUT.search(netlist, start, end)
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    print(f"negative run: SI nets of {names[0]} and {names[1]} exchanged in chain {chain['index']}")
    return (netlist[:first_start] + second_net + netlist[first_end:second_start] +
            first_net + netlist[second_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/mcr/3_place.odb")
    parser.add_argument("--chains", default="build/mcr/scan_chains.txt")
    parser.add_argument("--lib-dir", default="build/mcr/tech/lib")
    parser.add_argument("--out", default="build/owncheck/scan_shift")
    parser.add_argument("--swap-chain", type=int, help="exchange two SI nets in this chain")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.odb, args.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    if sorted(chain["index"] for chain in chains) != list(range(16)):
        fail(f"{args.chains} holds chains {[chain['index'] for chain in chains]}, not 0 to 15")

    # Netlist from the database
    netlist_path = os.path.join(args.out, "netlist.v")
    tcl = os.path.join(args.out, "write_netlist.tcl")
    with open(tcl, "w") as script:
        script.write(f"read_db {os.path.abspath(args.odb)}\n")
        script.write(f"write_verilog {os.path.abspath(netlist_path)}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), tcl],
        os.path.join(args.out, "write_netlist.log"), 600)
    with open(netlist_path) as text:
        netlist = text.read()

    # Every listed flop is a scan flop of the netlist
    masters = set()
    connected = set()
    flop_names = set()
    for master, name, pins in INSTANCE.findall(netlist):
        masters.add(master)
        if pins.strip():
            connected.add(master)
        if master == SCAN_FLOP:
            flop_names.add(name.strip().lstrip("\\"))
    # Spare flops have SI and SE tied low and belong to no chain
    spares = {name for name in flop_names if SPARE_FLOP.fullmatch(name)}
    flop_names -= spares
    print(f"{len(flop_names)} scan flops in the netlist, {len(spares)} spare flops left out of the chains")
    listed = [name for chain in chains for name in chain["flops"]]
    unknown = [name for name in listed if name not in flop_names]
    if unknown:
        fail(f"{len(unknown)} listed flops are not {SCAN_FLOP} in the netlist, such as {unknown[:3]}")
    if len(set(listed)) != len(flop_names):
        fail(f"the chains list {len(set(listed))} flops and the netlist has {len(flop_names)}")

    if args.swap_chain is not None:
        netlist = swap_scan_inputs(netlist, chains[args.swap_chain])

    # OpenROAD gives some buffers the name of a net, which Verilator refuses
    wires = set(re.findall(r"^ (?:wire|input|output)(?: \[\d+:\d+\])? (\\\S+ |\S+);", netlist, re.M))
    netlist = HEADER.sub(lambda found: (f" {found.group(1)} {found.group(2).rstrip()}_cell ("
                                        if found.group(2) in wires else found.group(0)), netlist)
    netlist_path = os.path.join(args.out, "netlist_sim.v")
    with open(netlist_path, "w") as text:
        text.write(netlist)

    # Cell models from Liberty, macros as empty modules
    cell_libs = sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_LVT_SS_*.lib")) +
                       glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_SLVT_SS_*.lib")))
    if len(cell_libs) != 10:
        fail(f"found {len(cell_libs)} LVT and SLVT SS Liberty files in {args.lib_dir}, expected 10")
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    macro_libs = []
    for master in sorted(masters):
        if master.startswith("fakeram"):
            path = os.path.join(platform, "lib/NLDM", master + ".lib")
            if not os.path.isfile(path):
                fail(f"no Liberty for macro {master} at {path}")
            macro_libs.append(path)
    cells_path = os.path.join(args.out, "cells.v")
    macros_path = os.path.join(args.out, "macros.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in cell_libs)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells_path}"],
        os.path.join(args.out, "cells.log"), 600)
    reads = " ".join(f"read_liberty -lib {lib};" for lib in macro_libs)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr -blackboxes {macros_path}"],
        os.path.join(args.out, "macros.log"), 600)

    # Physical cells without pins get empty modules, any other gap fails
    modeled = set()
    for path in (cells_path, macros_path, os.path.join(SCRIPTS, "scan_shift_cells.v")):
        with open(path) as text:
            modeled.update(re.findall(r"^module\s+(\w+)", text.read(), re.M))
    missing = sorted(master for master in masters if master not in modeled)
    unmodeled = [master for master in missing if master in connected]
    if unmodeled:
        fail(f"no model for {unmodeled}")
    stubs_path = os.path.join(args.out, "stubs.v")
    with open(stubs_path, "w") as text:
        for master in missing:
            text.write(f"module {master}; endmodule\n")

    # Build and run
    build = os.path.join(args.out, "obj_dir")
    run(["verilator", "--binary", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "0", "--x-initial", "unique",
         "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--Mdir", build, "-o", "scan_shift_sim",
         os.path.join(SCRIPTS, "scan_shift_tb.sv"), os.path.join(SCRIPTS, "scan_shift_cells.v"),
         cells_path, macros_path, stubs_path, netlist_path],
        os.path.join(args.out, "verilator.log"), 3600)
    # Flops and latches start from random values, so no chain passes on its start state
    plusargs = [f"+length{chain['index']}={chain['length']}" for chain in chains]
    sim_log = os.path.join(args.out, "simulation.log")
    with open(sim_log, "w") as out:
        try:
            result = subprocess.run([os.path.join(build, "scan_shift_sim"), "+verilator+seed+7",
                                     "+verilator+rand+reset+2"] + plusargs,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past 1800 s (see {sim_log})")
        out.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in result.stdout.splitlines():
        if line.startswith("chain "):
            print(line)
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"simulation ended with status {result.returncode} and no verdict (see {sim_log})")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("PASS") else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_run.py: build and run the netlist scan shift bench
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Keep compiled bytecode out of the source folder.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_gen as gen

HERE    = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
KIT     = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM    = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]

# The clock gate has no function in the Liberty file, and the kit's own
# model needs the delayed signals of its timing checks, so the project
# model is compiled instead.
CLOCK_GATE = PROJECT / "tb" / "cells" / "sg13g2_slgcp_1.sv"

CHAIN_LINE = re.compile(r"^CHAIN (\d+) phase (\d+) reset_port (\d) (PASS|FAIL) listed (-?\d+) "
                        r"measured (-?\d+) mismatches (-?\d+) first (-?\d+) label (.*)$")


def fail(message):
    print(f"FAIL  {message}")
    print("scan-shift: FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("--level", required=True, choices=["fdc_branch", "gridley_fdc"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="netlist stage (final or placed)")
    parser.add_argument("--partition-stage", default=None,
                        help="partition netlist stage at the top, by default --stage")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", default="1,2", help="random initial states, one run each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per build or run")
    parser.add_argument("--break", dest="broken", choices=["open", "skip"],
                        help="run on a copy with one chain connection broken")
    parser.add_argument("--break-chain", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build)
    level_dir = build / args.level
    partition_dir = build / gen.PARTITION
    partition_stage = args.partition_stage or args.stage
    work = level_dir / ("scan_shift" if not args.broken else f"scan_shift_{args.broken}")
    work.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------------
    # Chains and netlists
    # ------------------------------------------------------------------------

    netlist = level_dir / f"{args.stage}.v"
    sources = []
    try:
        chains = gen.read_chains(level_dir / "scan_chains.txt")
        partition_chains = None
        if args.level != gen.PARTITION:
            partition_chains = gen.read_chains(partition_dir / "scan_chains.txt")
            partition_netlist = partition_dir / f"{partition_stage}.v"
            partition_text = gen.read_netlist(partition_netlist)
            if gen.module_ports(partition_text)[0] != gen.PARTITION:
                raise gen.GenError(f"{partition_netlist} does not hold module {gen.PARTITION}")
            gen.check_ends(partition_text, partition_chains, partition_netlist)
            sources.append(partition_netlist)
        gen.chain_lengths(chains, partition_chains)

        text = gen.read_netlist(netlist)
        module, ports = gen.module_ports(text)
        if module != args.level:
            raise gen.GenError(f"{netlist} holds module {module}, not {args.level}")
        gen.check_ends(text, chains, netlist)
        for entry in chains:
            if "instance" in entry and not re.search(
                    rf"^\s*{gen.PARTITION}\s+{entry['instance']}\s*\(", text, re.M):
                raise gen.GenError(f"chain {entry['chain']}: {netlist} has no "
                                   f"{gen.PARTITION} instance {entry['instance']}")

        if args.broken:
            if not 0 <= args.break_chain < len(chains):
                raise gen.GenError(f"no chain {args.break_chain} to break")
            text, change = gen.break_netlist(text, chains[args.break_chain]["last"], args.broken)
            netlist = work / f"{args.stage}_{args.broken}.v"
            netlist.write_text(text)
            print(f"broken copy {netlist}: {change}")
        sources.insert(0, netlist)
        for source in sources:
            print(f"netlist: {source}")

        gen.write_wrapper(work / "scan_shift_dut.sv", module, ports, chains)
        reset_phases = [1] if args.level == gen.PARTITION else [1, 0]
        gen.write_chain_table(work / "scan_shift_chains.svh", args.level, chains, reset_phases)
    except gen.GenError as error:
        fail(str(error))

    # ------------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------------

    for path in [LIBERTY, CLOCK_GATE] + SRAM:
        if not path.is_file():
            fail(f"model source {path} is missing")
    cells = work / "cells.v"
    code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                f"write_verilog -noattr {cells}"], work / "cells.log", args.timeout)
    if code != 0:
        fail(f"cell models from {LIBERTY.name} (exit {code}, {work / 'cells.log'})")

    # ------------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------------

    files = [cells, CLOCK_GATE] + SRAM + sources + [work / "scan_shift_dut.sv",
                                                     HERE / "scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-O1",
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               f"-I{work}", "--Mdir", str(work / "obj"), "-o", "scan_shift_tb"] + \
              [str(path) for path in files]
    binary = work / "obj" / "scan_shift_tb"
    stamp = work / "build.digest"
    key = digest(files + [work / "scan_shift_chains.svh"], " ".join(command))

    start = time.time()
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"build: up to date ({binary})")
    else:
        stamp.unlink(missing_ok=True)
        code = run(command, work / "build.log", args.timeout)
        if code != 0 or not binary.is_file():
            print("".join(open(work / "build.log").readlines()[-20:]))
            fail(f"Verilator build (exit {code}, {work / 'build.log'})")
        stamp.write_text(key)
        print(f"build: {time.time() - start:.0f} s ({work / 'build.log'})")

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------

    results = {entry["chain"]: [] for entry in chains}
    problems = []
    seeds = [int(seed) for seed in args.seeds.split(",")]
    for seed in seeds:
        log = work / f"run_seed{seed}.log"
        start = time.time()
        code = run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                   log, args.timeout)
        print(f"run seed {seed}: {time.time() - start:.0f} s ({log})")
        lines = open(log).read().splitlines()
        if code != 0:
            problems.append(f"seed {seed}: simulator exit {code}")
        if not any(line.startswith("SCAN_SHIFT DONE") for line in lines):
            problems.append(f"seed {seed}: no completion line")
        phases_seen = set()
        for line in lines:
            match = CHAIN_LINE.match(line)
            if match:
                chain = int(match.group(1))
                phases_seen.add((chain, int(match.group(2))))
                results.setdefault(chain, []).append((seed,) + match.groups()[1:])
            elif line.startswith("CHAIN"):
                problems.append(f"seed {seed}: unparsed line '{line}'")
        for entry in chains:
            for phase in range(len(reset_phases)):
                if (entry["chain"], phase) not in phases_seen:
                    problems.append(f"seed {seed}: chain {entry['chain']} phase {phase} "
                                    f"has no result")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    failed = bool(problems)
    for entry in chains:
        chain = entry["chain"]
        rows = results.get(chain, [])
        parts = f"{entry['flops']}" if entry["length"] == entry["flops"] else \
            f"{entry['flops']} + {entry['length'] - entry['flops']}"
        bad = [row for row in rows
               if row[3] != "PASS" or int(row[4]) != entry["length"] or int(row[5]) != entry["length"]]
        verdict = "PASS" if rows and not bad else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  chain {chain:<2} {entry['group']:<8} {entry['through']:<22} "
              f"listed {entry['length']:>5} ({parts})")
        for seed, phase, reset_port, _, listed, measured, errors, first, _ in bad:
            found = "no lag matches" if measured == "-1" else f"measured {measured}"
            print(f"      seed {seed} phase {phase} (reset ports {reset_port}): {found}, "
                  f"{errors} mismatches from cycle {first}")
    for problem in problems:
        print(f"FAIL  {problem}")
    for chain in sorted(set(results) - {entry["chain"] for entry in chains}):
        print(f"FAIL  chain {chain} reported but not listed")
        failed = True

    print(f"scan-shift {args.level} {netlist}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

"""Scan shift simulation of a gate-level netlist, every chain traced from scan_in to scan_out."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Design, Parser, ScanError, instance_text, kit_cells, trace  # noqa: E402

HERE = Path(__file__).resolve().parent
CHAIN_LINE = re.compile(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches, (pass|FAIL)$")
VERDICT_LINE = re.compile(r"scan shift: (\d+) cycles at [\d.]+ ns, (pass|FAIL)$")
ROUTINE_LINE = re.compile(r"(.*: \$finish called at \d+ \(\w+\)|scan shift: chain \d+ first mismatch .*)$")


def describe(chain):
    return f"length {chain['length']}{', inverted' if chain['inverted'] else ''}"


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ScanError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    files = {
        "cells": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "sram_core": kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    }
    for path in files.values():
        if not path.is_file():
            raise ScanError(f"missing kit model {path}")
    return files


# a copy of each netlist with every scan flop renamed to its delayed wrapper
def simulation_netlists(netlists, design, out):
    wrapped = set(re.findall(r"module scan_delay_(\w+)", (HERE / "scan_cells.v").read_text()))
    used = {cell for module in design.modules.values() for cell, _, _ in module.instances}
    missing = {cell for cell in used & design.scan_flops if cell.removeprefix("sg13g2_") not in wrapped}
    if missing:
        raise ScanError(f"no delayed wrapper for {' '.join(sorted(missing))}")
    pattern = re.compile(r"^(\s*)sg13g2_(" + "|".join(sorted(wrapped)) + r")(\s)", re.M)
    copies = []
    for index, path in enumerate(netlists):
        copy = out / f"netlist_{index}.v"
        copy.write_text(pattern.sub(r"\1scan_delay_\2\3", Path(path).read_text()))
        copies.append(copy)
    return copies


def check(args, out):
    kit = kit_files()
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            raise ScanError(f"missing netlist {path}")
        modules.update(Parser(path).modules())
    if args.top not in modules:
        raise ScanError(f"no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, kit_cells([kit["cells"], kit["sram"]]))
    chains = trace(design, args.top)
    print(f"{args.top}: {design.flop_count(args.top)} scan flops on {len(chains)} chains")

    with open(out / "chains.hex", "w") as hexfile, open(out / "chains.txt", "w") as listing:
        for index, chain in enumerate(chains):
            hexfile.write(f"{chain['length']:08x}\n{int(chain['inverted']):08x}\n")
            listing.write(f"chain {index}: {describe(chain)}\n")
            listing.writelines(f"  {member}\n" for member in chain["members"])
    (out / "dut.vh").write_text(instance_text(modules[args.top]))

    # FUNCTIONAL selects the SRAM model without timing checks
    netlists = simulation_netlists(args.netlist, design, out)
    sources = [HERE / "scan_shift_tb.v", HERE / "scan_cells.v", *netlists, kit["cells"], kit["primitives"],
               kit["sram"], kit["sram_core"]]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(out / "shift.vvp"), "-I", str(out),
               "-s", "scan_shift_tb", *map(str, sources)]
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        sys.stdout.write(compile_log.read_text()[-3000:])
        raise ScanError(f"iverilog failed, see {compile_log}")

    try:
        run = subprocess.run(["vvp", "-n", str(out / "shift.vvp"), f"+chains={out / 'chains.hex'}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation did not finish within {args.timeout} s")
    (out / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise ScanError(f"vvp exited with {run.returncode}")

    results = {}
    verdict = None
    for line in (run.stdout + run.stderr).splitlines():
        line = line.strip()
        if match := CHAIN_LINE.match(line):
            results[int(match.group(1))] = match
        elif match := VERDICT_LINE.match(line):
            verdict = match.group(2)
        elif line and not ROUTINE_LINE.match(line):
            raise ScanError(f"unexpected simulation output: {line}")
        if line.startswith("scan shift: chain"):
            print(line)

    failed = verdict != "pass"
    for index, chain in enumerate(chains):
        match = results.get(index)
        if match is None:
            print(f"chain {index}: {describe(chain)}, no result")
            failed = True
            continue
        length, compared, mismatches = (int(match.group(field)) for field in (2, 3, 4))
        good = match.group(5) == "pass" and length == chain["length"] and mismatches == 0
        print(f"chain {index}: {describe(chain)}, {compared} bits compared, {mismatches} mismatches, "
              f"{'pass' if good else 'FAIL'}")
        failed |= not good
    if verdict is None:
        print("scan shift: the testbench gave no verdict")
    if failed:
        raise ScanError(f"{args.top}: scan shift failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-failure", metavar="PATTERN",
                        help="bad input: pass only if the check fails with a message matching PATTERN")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        check(args, out)
    except ScanError as error:
        message = str(error)
        print(f"scan shift: {message}")
        if args.expect_failure:
            if re.search(args.expect_failure, message):
                print("scan shift: bad input caught as expected")
                return 0
            print(f"scan shift: bad input failed, but not with /{args.expect_failure}/")
        return 1
    if args.expect_failure:
        print("scan shift: bad input passed the check")
        return 1
    print(f"scan shift: {args.top} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import chains

here = os.path.dirname(os.path.abspath(__file__))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
sram_models = os.path.join(kit, "sg13g2_sram", "verilog")
sram_cores = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

levels = {
    "ssp_channel": {"chains": 4, "clock": "core_clk"},
    "ssp_top": {"chains": 20, "clock": "scan_clk"},
}

build_timeout = 900
simulation_timeout = 300


def fail(level, reason):
    print(f"SCAN FAIL {level}: {reason}", flush=True)
    return 1


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def first_errors(log):
    with open(log) as handle:
        return [line.rstrip() for line in handle if "rror" in line][:10]


def cell_models(out):
    """Write functional models of the kit's cells from its Liberty"""
    models = os.path.join(out, "sg13g2_stdcell.v")

    # Drop the inverted state that each flop model keeps for QN, so that
    # Verilator has half the registers to convert
    script = f"read_liberty -ignore_miss_func {liberty}; opt_clean -purge; write_verilog -noattr {models}"
    try:
        status = run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log"), 120)
    except subprocess.TimeoutExpired:
        return None
    return models if status == 0 else None


def build_command(level, sources, out):
    # Convert at -O1 and without the DFG pass, because the top takes more than
    # twice as long to build with the defaults and its simulation well under a
    # second either way. Every register starts at a random value, so that a bit
    # that the pattern never reaches cannot match it.
    return ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-O1", "-fno-dfg",
            "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
            "--x-assign", "fast", "--x-initial", "unique", "--top-module", f"{level}_scan_tb",
            "--Mdir", os.path.join(out, "verilator"), "-o", "shift"] + sources


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("level", choices=sorted(levels))
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then that of its partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()

    # Check the inputs and tools
    for netlist in arguments.netlists:
        if not os.path.isfile(netlist):
            return fail(level, f"netlist {netlist} does not exist")
    if not os.path.isfile(liberty):
        return fail(level, f"the kit's Liberty {liberty} does not exist")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail(level, f"{tool} is not installed")

    # Find the macro models
    used_macros = set()
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            used_macros.update(re.findall(r"\bRM_IHPSG13_\w+", handle.read()))
    macro_models = [os.path.join(sram_models, f"{name}.v") for name in sorted(used_macros)]
    for model in macro_models + [os.path.join(sram_models, name) for name in sram_cores]:
        if not os.path.isfile(model):
            return fail(level, f"the kit has no model {model}")

    # Trace the chains
    table = os.path.join(out, "chains.hex")
    print(f"trace {levels[level]['chains']} chains of {level} in {' and '.join(arguments.netlists)}", flush=True)
    try:
        design = chains.load(arguments.netlists, level, liberty, macro_models)
        print(f"{len(design.instances)} cells")
        faults = chains.check(design, levels[level]["chains"], levels[level]["clock"], table)
    except chains.TraceError as error:
        return fail(level, str(error))
    except (OSError, ValueError, IndexError) as error:
        return fail(level, f"cannot read the netlist ({error})")

    # Write the cell models
    print("write cell models from the kit's Liberty with yosys", flush=True)
    models = cell_models(out)
    if not models:
        return fail(level, f"yosys could not write the cell models (see {out}/cells.log)")

    # Build the testbench with the netlists
    sources = [models, os.path.join(here, "sg13g2_slgcp_1.v")]
    sources += [os.path.join(sram_models, name) for name in sram_cores] + macro_models + arguments.netlists
    sources += [os.path.join(here, "scan_checker.sv"), os.path.join(here, f"{level}_scan_tb.sv")]
    build_log = os.path.join(out, "build.log")
    print(f"build with verilator (log {build_log})", flush=True)
    build_started = time.monotonic()
    try:
        status = run(build_command(level, sources, out), build_log, build_timeout)
    except subprocess.TimeoutExpired:
        return fail(level, f"the build ran past {build_timeout} s")
    if status != 0:
        print("\n".join(first_errors(build_log)))
        return fail(level, f"the netlist does not build (see {build_log})")
    print(f"built in {time.monotonic() - build_started:.0f} s", flush=True)

    # Shift, and pass the testbench's progress on as it runs
    print("simulate", flush=True)
    verdict = None
    command = [os.path.join(out, "verilator", "shift"), f"+chains={table}", "+verilator+rand+reset+2",
               "+verilator+seed+1"]
    simulation_started = time.monotonic()
    with open(os.path.join(out, "shift.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(simulation_timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("SCAN "):
                verdict = line.strip()
            elif not line.startswith("- "):
                print(line.rstrip(), flush=True)
        status = process.wait()
        timer.cancel()
    if time.monotonic() - simulation_started >= simulation_timeout:
        return fail(level, f"the simulation ran past {simulation_timeout} s")
    if verdict is None or status != 0:
        return fail(level, f"the simulation ended with status {status} and no verdict")
    print(f"finished in {time.monotonic() - started:.0f} s")
    if verdict.startswith("SCAN FAIL"):
        print(verdict)
        return 1
    if faults:
        return fail(level, f"the simulation shifts, but the trace found {len(faults)} faults, the first: {faults[0]}")
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())

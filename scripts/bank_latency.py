#!/usr/bin/env python3
# =============================================================================
# bank_latency.py
# Simulated read latency of every buffer bank
# =============================================================================

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_to_verilog  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUM_BANKS = 16
PORTS = ("split", "pack")
SCENARIOS = ("alone", "read_conflict", "write_conflict")

BUFFER_RTL = [
    "rtl/aare_clock_gate.sv",
    "rtl/aare_sram_256x128.sv",
    "rtl/aare_bank_arbiter.sv",
    "rtl/aare_bank_slice.sv",
    "rtl/aare_read_tree.sv",
    "rtl/aare_buffer.sv",
]
SRAM_MODEL = "sim/fakeram_256x128.v"
GATE_MODEL = "sim/ICGx1_ASAP7_75t_L.v"
BENCH = "tests/latency/aare_buffer_latency_tb.sv"


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError("%s failed (%s):\n  %s" % (command[0], log, "\n  ".join(tail)))


# ---- Synthesis --------------------------------------------------------------

def synthesize(rtl, build):
    """Map aare_buffer to ASAP7 cells with Yosys, as a stand-alone netlist."""
    liberty = liberty_to_verilog.default_liberty(["x_ASAP7_75t_L"])
    merged = os.path.join(build, "asap7_lvt_ss.lib")
    with open(merged, "w") as handle:
        handle.write("library (asap7_lvt_ss) {\n")
        for path in liberty:
            text = liberty_to_verilog.read_text(path)
            body = text[text.index("{") + 1:text.rindex("}")]
            handle.write(body if path == liberty[0] else re.sub(r"^.*?(?=\bcell\s*\()", "", body, count=1, flags=re.S))
        handle.write("}\n")

    netlist = os.path.join(build, "aare_buffer_synth.v")
    script = os.path.join(build, "synth_buffer.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -lib %s %s\n" % (os.path.join(ROOT, SRAM_MODEL), os.path.join(ROOT, GATE_MODEL)))
        handle.write("read_slang --top aare_buffer %s\n" % " ".join(rtl))
        handle.write("synth -top aare_buffer -flatten\n")
        handle.write("dfflibmap -liberty %s\n" % merged)
        handle.write("abc -liberty %s\n" % merged)
        handle.write("hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L\n")
        handle.write("opt_clean -purge\n")
        handle.write("stat\n")
        handle.write("write_verilog -noattr -noexpr %s\n" % netlist)
    run(["yosys", "-q", "-l", os.path.join(build, "synth_buffer.log"), "-s", script],
        os.path.join(build, "synth_buffer.out"))
    return netlist


def cell_models(netlist, build):
    with open(netlist) as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, flags=re.M))
    models = os.path.join(build, "cells_%s.v" % os.path.splitext(os.path.basename(netlist))[0])
    missing = liberty_to_verilog.write_models(sorted(names), liberty_to_verilog.default_liberty(names), models)
    if missing:
        raise CheckError("no Liberty model for %s" % " ".join(missing))
    return models


# ---- Simulation -------------------------------------------------------------

def simulate(view, sources, build):
    directory = os.path.join(build, "obj_" + view)
    log = os.path.join(build, "build_%s.log" % view)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-LATCH", "-Wno-MULTIDRIVEN", "--top-module", "aare_buffer_latency_tb", "--Mdir", directory]
    run(command + sources + [os.path.join(ROOT, BENCH)], log)

    log = os.path.join(build, "run_%s.log" % view)
    run([os.path.join(directory, "Vaare_buffer_latency_tb")], log)
    with open(log) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        errors = [line for line in lines if "ERROR" in line or "FAIL" in line][:5]
        raise CheckError("%s bench did not pass (%s):\n  %s" % (view, log, "\n  ".join(errors)))

    measured = collections.defaultdict(lambda: collections.defaultdict(set))
    for line in lines:
        match = re.match(r"LATENCY bank=(\d+) port=(\w+) scenario=(\w+) cycles=(\d+)", line)
        if match:
            bank, port, scenario, cycles = match.groups()
            measured[(int(bank), port)][scenario].add(int(cycles))
    return measured


# ---- Judgement --------------------------------------------------------------

def judge(view, measured, limit):
    problems = []
    table = {}
    for bank in range(NUM_BANKS):
        for port in PORTS:
            scenarios = measured.get((bank, port), {})
            missing = [name for name in SCENARIOS if name not in scenarios]
            if missing:
                problems.append("%s bank %d %s: not measured %s" % (view, bank, port, ",".join(missing)))
                continue
            values = set().union(*scenarios.values())
            if len(values) > 1:
                problems.append("%s bank %d %s: latency depends on conflict %s" % (
                    view, bank, port, dict((name, sorted(v)) for name, v in scenarios.items())))
            table[(bank, port)] = max(values)
    values = set(table.values())
    if len(values) > 1:
        problems.append("%s: banks differ, latencies %s" % (view, sorted(values)))
    over = [key for key, cycles in table.items() if cycles > limit]
    if over:
        problems.append("%s: %d bank ports over %d cycles, worst %d" % (
            view, len(over), limit, max(table[key] for key in over)))
    return table, problems


def main():
    parser = argparse.ArgumentParser(description="Measure the read latency of every buffer bank")
    parser.add_argument("--netlist", help="gate netlist of aare_buffer to measure as well")
    parser.add_argument("--synthesize", action="store_true", help="synthesize aare_buffer with Yosys and measure it")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "bank_latency"))
    parser.add_argument("--csv", default=os.path.join(ROOT, "runs", "bank_latency.csv"))
    parser.add_argument("--limit", type=int, default=5, help="largest latency allowed, in cycles")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="use COPY in place of the buffer file RTL")
    options = parser.parse_args()

    rtl = [os.path.join(ROOT, name) for name in BUFFER_RTL]
    for item in options.replace:
        original, patched = item.split("=", 1)
        if os.path.join(ROOT, original) not in rtl:
            print("FAIL bank_latency: %s is not a buffer file" % original)
            return 1
        rtl[rtl.index(os.path.join(ROOT, original))] = os.path.abspath(patched)

    os.makedirs(options.build, exist_ok=True)
    tables = {}
    problems = []
    try:
        sources = rtl + [os.path.join(ROOT, SRAM_MODEL), os.path.join(ROOT, GATE_MODEL)]
        tables["rtl"], found = judge("rtl", simulate("rtl", sources, options.build), options.limit)
        problems += found

        netlist = options.netlist
        if options.synthesize:
            netlist = synthesize(rtl, options.build)
        if netlist:
            netlist = os.path.abspath(netlist)
            sources = [netlist, cell_models(netlist, options.build), os.path.join(ROOT, SRAM_MODEL)]
            tables["netlist"], found = judge("netlist", simulate("netlist", sources, options.build), options.limit)
            problems += found
            if tables["netlist"] != tables["rtl"]:
                problems.append("netlist latencies differ from RTL")
    except CheckError as error:
        print(str(error))
        print("FAIL bank_latency: could not measure")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(options.csv)), exist_ok=True)
    with open(options.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bank", "port", "cycles", "view"])
        for view, table in tables.items():
            for (bank, port), cycles in sorted(table.items()):
                writer.writerow([bank, port, cycles, view])

    worst = max((max(table.values()) for table in tables.values() if table), default=None)
    views = "+".join(tables)
    for problem in problems:
        print(problem)
    if problems or worst is None:
        print("FAIL bank_latency: worst %s cycles, limit %d (%s, %d problems)" % (worst, options.limit, views, len(problems)))
        return 1
    print("PASS bank_latency: %d cycles on all %d banks, both read ports, alone and in conflict (%s)"
          % (worst, NUM_BANKS, views))
    return 0


if __name__ == "__main__":
    sys.exit(main())

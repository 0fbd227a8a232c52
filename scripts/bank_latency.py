#!/usr/bin/env python3
# =============================================================================
# bank_latency.py
# Simulated read latency of every buffer bank
# =============================================================================

import argparse
import collections
import csv
import glob
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_to_verilog  # noqa: E402

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUM_BANKS = 16
PORTS     = ("split", "pack")

BUFFER_RTL = [
    "rtl/aare_clock_gate.sv",
    "rtl/aare_sram_256x128.sv",
    "rtl/aare_bank_arbiter.sv",
    "rtl/aare_bank_slice.sv",
    "rtl/aare_read_tree.sv",
    "rtl/aare_buffer.sv",
]
SRAM_MODEL  = "sim/fakeram_256x128.v"
GATE_MODEL  = "sim/ICGx1_ASAP7_75t_L.v"
BENCH       = "tests/latency/aare_buffer_latency_tb.sv"
FINAL_BENCH = "tests/latency/aare_amsdu_latency_tb.sv"
FINAL_TOP   = "aare_amsdu_latency_tb"


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (%s)" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError("%s failed (%s):\n  %s" % (command[0], log, "\n  ".join(tail)))


# ---- Final netlist ----------------------------------------------------------

# Registers that the final bench watches, by the flat netlist's register
# names: (probe port, register, bits)
def probe_registers():
    registers = []
    for port, prefix in (("tx", "u_tx_writer.request_"), ("rx", "u_rx_writer.request_"),
                         ("split", "u_splitter.split_request_"), ("pack", "u_aggregator.packer.pack_request_")):
        registers.append((port + "_valid", prefix + "valid", None))
        registers.append((port + "_cell", prefix + "cell", 10))
        registers.append((port + "_beat", prefix + "beat", 2))
        if port in ("tx", "rx"):
            registers.append((port + "_data", prefix + "data", 128))
    for signal in ("issue_valid", "issue_owner", "sram_write"):
        registers.append((signal, ["u_buffer.g_bank[%d].u_slice.%s" % (bank, signal) for bank in range(NUM_BANKS)],
                          NUM_BANKS))
    for port in PORTS:
        registers.append((port + "_read_valid", "u_buffer.u_read_tree.%s_read_valid" % port, None))
        registers.append((port + "_read_data", "u_buffer.u_read_tree.%s_read_data" % port, 128))
    return registers


def netlist_cells(netlist):
    """{instance: cell} of the netlist, and the cell names it uses."""
    with open(netlist) as handle:
        text = handle.read()
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            instances[name] = cell
    return instances


def evaluate(expression, values):
    """Value of a Liberty Boolean function for the given pin values."""
    python = liberty_to_verilog.to_verilog(expression).replace("1'b0", "False").replace("1'b1", "True")
    python = re.sub(r"~", " not ", python)
    python = python.replace("&", " and ").replace("|", " or ").replace("^", " != ")
    return int(eval(python, {"__builtins__": {}}, {name: bool(value) for name, value in values.items()}))


def write_probes(netlist, instances, build):
    """Probe module that shows the watched registers' values."""
    flops = {}
    for name, cell in instances.items():
        if name.startswith("\\") and "$" in name:
            flops.setdefault(name[1:].split("$", 1)[0], []).append((name, cell))
    wanted = set()
    for port, register, bits in probe_registers():
        names = register if isinstance(register, list) else \
            [register] if bits is None else ["%s[%d]" % (register, bit) for bit in range(bits)]
        wanted |= {cell for name in names for _, cell in flops.get(name, [])}
    liberty = liberty_to_verilog.cells_in(liberty_to_verilog.default_liberty(wanted), wanted)

    def value(register):
        found = flops.get(register, [])
        if len(found) != 1:
            raise CheckError("the netlist holds %d flops for register %s" % (len(found), register))
        name, cell = found[0]
        if cell not in liberty:
            raise CheckError("no Liberty for %s of %s" % (cell, register))
        group = liberty[cell]
        flop = next((child for child in group[3] if child[0] == "ff"), None)
        if flop is None:
            raise CheckError("%s of %s is no flop" % (cell, register))
        state = flop[1]
        inputs = [child[1][0] for child in group[3] if child[0] == "pin" and child[2].get("direction") == "input"]
        if "D" not in inputs:
            raise CheckError("%s of %s has no D input" % (cell, register))
        # Whether the state holds D or its inverse, with scan off
        stored = [evaluate(flop[2]["next_state"], dict({pin: 0 for pin in inputs}, D=level)) for level in (0, 1)]
        if stored[0] == stored[1]:
            raise CheckError("%s of %s does not store D with scan off" % (cell, register))
        for child in group[3]:
            if child[0] == "pin" and child[2].get("direction") == "output":
                function = child[2].get("function", "").strip()
                if function in (state[0], state[1]):
                    inverted = stored[1] == 0
                    inverted ^= function == state[1]
                    return "%s%s.dut.%s .%s" % ("~" if inverted else "", FINAL_TOP, name, child[1][0])
        raise CheckError("%s of %s shows no state on an output" % (cell, register))

    lines = ["// Generated by scripts/bank_latency.py from %s; do not edit" % netlist,
             "module aare_latency_probes ("]
    ports = []
    body = []
    for port, register, bits in probe_registers():
        if bits is None:
            ports.append("  output wire %s" % port)
            body.append("  assign %s = %s;" % (port, value(register)))
            continue
        ports.append("  output wire [%d:0] %s" % (bits - 1, port))
        for bit in range(bits):
            name = register[bit] if isinstance(register, list) else "%s[%d]" % (register, bit)
            body.append("  assign %s[%d] = %s;" % (port, bit, value(name)))
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += body
    lines.append("endmodule")
    probes = os.path.join(build, "probes.v")
    with open(probes, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probes


def final_sources(netlist, build):
    instances = netlist_cells(netlist)
    kinds = sorted({cell for cell in instances.values()})
    macros = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
    modelled = set()
    for path in macros:
        with open(path) as handle:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    library = [kind for kind in kinds if kind not in modelled and kind != "aare_amsdu"]
    models = os.path.join(build, "cells_final.v")
    missing = liberty_to_verilog.write_models(library, liberty_to_verilog.default_liberty(library), models)
    if missing:
        raise CheckError("no Liberty model for %s" % " ".join(missing))
    return [netlist, models] + macros + [write_probes(netlist, instances, build)]


def simulate_final(sources, build):
    binary = os.path.join(build, "final.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", FINAL_TOP] + sources + [os.path.join(ROOT, FINAL_BENCH)],
        os.path.join(build, "build_final.log"), timeout=1800)
    log = os.path.join(build, "run_final.log")
    run(["vvp", "-n", binary], log, timeout=3600)
    return read_latencies("final", log, r"LATENCY bank=(\d+) port=(\w+) conflict=(\d+) cycles=(\d+)")


# ---- Simulation -------------------------------------------------------------

def read_latencies(view, log, pattern):
    """{(bank, port): {scenario: cycles}} from a bench log that passed."""
    with open(log) as handle:
        # Verilator's report lines start with a dash, and Icarus names the $finish
        lines = [line for line in handle.read().splitlines()
                 if not line.startswith("- ") and not re.search(r"\$finish called at \d+", line)]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        errors = [line for line in lines if "ERROR" in line or "FAIL" in line][:5]
        raise CheckError("%s bench did not pass (%s):\n  %s" % (view, log, "\n  ".join(errors or lines[-5:])))

    measured = collections.defaultdict(lambda: collections.defaultdict(set))
    for line in lines:
        match = re.match(pattern, line)
        if match:
            bank, port, scenario, cycles = match.groups()
            scenario = {"0": "clean", "1": "conflict"}.get(scenario, scenario)
            measured[(int(bank), port)][scenario].add(int(cycles))
    return measured


def simulate_rtl(sources, build):
    directory = os.path.join(build, "obj_rtl")
    log = os.path.join(build, "build_rtl.log")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-LATCH", "-Wno-MULTIDRIVEN", "--top-module", "aare_buffer_latency_tb", "--Mdir", directory]
    run(command + sources + [os.path.join(ROOT, BENCH)], log, timeout=1800)
    log = os.path.join(build, "run_rtl.log")
    run([os.path.join(directory, "Vaare_buffer_latency_tb")], log, timeout=600)
    return read_latencies("rtl", log, r"LATENCY bank=(\d+) port=(\w+) scenario=(\w+) cycles=(\d+)")


# ---- Judgement --------------------------------------------------------------

# The buffer bench makes every conflict on purpose. The final netlist is
# driven at its ports, so only reads without a conflict are required there.
REQUIRED = {"rtl": ("alone", "read_conflict", "write_conflict"), "final": ("clean",)}


def judge(view, measured, limit):
    problems = []
    table = {}
    for bank in range(NUM_BANKS):
        for port in PORTS:
            scenarios = measured.get((bank, port), {})
            missing = [name for name in REQUIRED[view] if name not in scenarios]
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


# ---- Main -------------------------------------------------------------------

def describe(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    return digest, commit


def main():
    parser = argparse.ArgumentParser(description="Measure the read latency of every buffer bank")
    parser.add_argument("--netlist", help="final netlist of aare_amsdu to measure as well")
    parser.add_argument("--run", default="", help="run that made the netlist, named in the table")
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
        tables["rtl"], found = judge("rtl", simulate_rtl(sources, options.build), options.limit)
        problems += found

        if options.netlist:
            netlist = os.path.abspath(options.netlist)
            if not os.path.isfile(netlist):
                raise CheckError("no netlist at %s" % netlist)
            tables["final"], found = judge("final", simulate_final(final_sources(netlist, options.build),
                                                                   options.build), options.limit)
            problems += found
            if tables["final"] != tables["rtl"]:
                problems.append("final netlist latencies differ from RTL")
    except CheckError as error:
        print(str(error))
        print("FAIL bank_latency: could not measure")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(options.csv)), exist_ok=True)
    with open(options.csv, "w", newline="") as handle:
        handle.write("# Generated by scripts/bank_latency.py; do not edit\n")
        if options.netlist:
            digest, commit = describe(netlist)
            handle.write("# Run %s: final netlist %s (sha256 %s), measured at commit %s\n"
                         % (options.run or "not named", os.path.relpath(netlist, ROOT), digest, commit))
        handle.write("# Cycles from the registered request to the port output register\n")
        writer = csv.writer(handle)
        writer.writerow(["bank", "port", "cycles", "view"])
        for view, table in tables.items():
            for (bank, port), cycles in sorted(table.items()):
                writer.writerow([bank, port, cycles, view])

    worst = max((max(table.values()) for table in tables.values() if table), default=None)
    views = "+".join(tables)
    for problem in problems:
        print(problem)
    if problems or worst is None or "final" not in tables:
        print("FAIL bank_latency: worst %s cycles, limit %d (%s, %d problems%s)" % (
            worst, options.limit, views, len(problems), "" if "final" in tables else ", final netlist not measured"))
        return 1
    print("PASS bank_latency: %d cycles on all %d banks, both read ports (%s)" % (worst, NUM_BANKS, views))
    return 0


if __name__ == "__main__":
    sys.exit(main())

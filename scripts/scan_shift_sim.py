#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Shift simulation through every stitched scan chain
# =============================================================================

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_to_verilog  # noqa: E402

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH  = "tests/scan/scan_shift_tb.sv"
MARGIN = 96


class CheckError(Exception):
    pass


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (%s)" % (command[0], timeout, log))
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if "error" in line.lower()] or lines[-10:]
        raise CheckError("%s failed (%s):\n  %s" % (command[0], log, "\n  ".join(errors[:12])))
    return lines


# ---- Liberty functions ------------------------------------------------------

def evaluate(expression, values):
    """Value of a Liberty Boolean function for the given pin values."""
    verilog = liberty_to_verilog.to_verilog(expression)
    python = verilog.replace("1'b0", "False").replace("1'b1", "True")
    python = re.sub(r"~", " not ", python)
    python = python.replace("&", " and ").replace("|", " or ").replace("^", " != ")
    names = {name: bool(value) for name, value in values.items()}
    return bool(eval(python, {"__builtins__": {}}, names))


class Cell:
    """What the chain trace needs to know of one library cell."""

    def __init__(self, name, group):
        children = group[3]
        pins = {child[1][0]: child[2] for child in children if child[0] == "pin"}
        self.name = name
        self.inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
        self.outputs = {pin: attrs.get("function") for pin, attrs in pins.items()
                        if attrs.get("direction") == "output"}
        self.flop = next((child for child in children if child[0] == "ff"), None)
        self.scan = self.flop is not None and "SI" in self.inputs and "SE" in self.inputs
        self.buffer = None
        self.polarity = None
        if self.flop is None and len(self.inputs) == 1 and len(self.outputs) == 1:
            pin, function = next(iter(self.outputs.items()))
            if function is not None:
                low = evaluate(function, {self.inputs[0]: 0})
                high = evaluate(function, {self.inputs[0]: 1})
                if low != high:
                    self.buffer = (self.inputs[0], pin, int(low))

    def scan_polarity(self):
        """{output pin: 1 if it shows SI inverted} in shift mode."""
        if self.polarity is None:
            self.polarity = self.shift_polarity()
        return self.polarity

    def shift_polarity(self):
        state, inverse = self.flop[1][0], self.flop[1][1]
        result = {}
        for pin, function in self.outputs.items():
            shown = []
            for scan_in in (0, 1):
                values = {name: 0 for name in self.inputs}
                values.update(SE=1, SI=scan_in)
                stored = evaluate(self.flop[2]["next_state"], values)
                if function is None:
                    break
                shown.append(evaluate(function, {state: stored, inverse: not stored}))
            if len(shown) == 2 and shown[0] != shown[1]:
                result[pin] = int(shown[0])
        return result


# ---- Netlist ----------------------------------------------------------------

def cell_types(netlist):
    with open(netlist) as handle:
        text = handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    uses = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", text, flags=re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    types = {}
    for kind, connections in uses:
        if kind in keywords or kind in defined:
            continue
        types.setdefault(kind, False)
        types[kind] = types[kind] or bool(connections.strip())
    return types, defined


def models_for(netlist, macros, build):
    """Write Verilog models of every cell that the netlist instantiates."""
    types, defined = cell_types(netlist)
    macro_names = {}
    for path in macros:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M):
                macro_names[name] = path
    library = sorted(kind for kind in types if kind not in macro_names)
    output = os.path.join(build, "cells.v")
    missing = liberty_to_verilog.write_models(library, liberty_to_verilog.default_liberty(library), output)
    unknown = [kind for kind in missing if types[kind]]
    if unknown:
        raise CheckError("no Liberty or model for %s" % " ".join(unknown))
    with open(output, "a") as handle:
        for kind in missing:
            handle.write("module %s ();\nendmodule\n\n" % kind)
    cells = liberty_to_verilog.cells_in(liberty_to_verilog.default_liberty(library), set(library) - set(missing))
    used_macros = sorted({macro_names[kind] for kind in types if kind in macro_names})
    return output, used_macros, {name: Cell(name, group) for name, group in cells.items()}


def read_netlist(netlist, models, macros, top, build):
    script = os.path.join(build, "read_netlist.ys")
    output = os.path.join(build, "netlist.json")
    with open(script, "w") as handle:
        handle.write("read_verilog -lib %s\n" % " ".join([models] + macros))
        handle.write("read_verilog %s\n" % netlist)
        handle.write("hierarchy %s\n" % ("-top " + top if top else "-auto-top"))
        handle.write("flatten\n")
        handle.write("write_json %s\n" % output)
    run(["yosys", "-q", "-l", os.path.join(build, "read_netlist.log"), "-s", script],
        os.path.join(build, "read_netlist.out"))
    with open(output) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise CheckError("cannot tell the netlist's top from %s" % tops)
    return tops[0], design["modules"][tops[0]]


# ---- Chain trace ------------------------------------------------------------

def trace_chains(module, cells, chains, scan_in_port, scan_out_port):
    """Follow each chain from its scan input; return lengths, polarities and problems."""
    sinks = {}
    for name, instance in module["cells"].items():
        cell = cells.get(instance["type"])
        if cell is None:
            continue
        for pin, bits in instance["connections"].items():
            if pin in cell.inputs and pin in ("SI",) + ((cell.buffer[0],) if cell.buffer else ()):
                for bit in bits:
                    sinks.setdefault(bit, []).append((name, pin))
    ports = module["ports"]
    for index, bit in enumerate(ports[scan_out_port]["bits"]):
        sinks.setdefault(bit, []).append(("<port>", index))

    def next_stage(bit, parity, seen):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        reached = []
        for name, pin in sinks.get(bit, []):
            if name == "<port>":
                reached.append((name, pin, parity))
                continue
            instance = module["cells"][name]
            cell = cells[instance["type"]]
            if pin == "SI" and cell.scan:
                reached.append((name, pin, parity))
            elif cell.buffer and name not in seen:
                seen.add(name)
                output = instance["connections"].get(cell.buffer[1], [])
                for out_bit in output:
                    reached += next_stage(out_bit, parity ^ cell.buffer[2], seen)
        return reached

    results = []
    on_chain = set()
    for chain in range(chains):
        bit = ports[scan_in_port]["bits"][chain]
        parity = 0
        length = 0
        problem = None
        visited = set()
        while True:
            reached = next_stage(bit, parity, set())
            if len(reached) != 1:
                problem = "after %d flops the chain %s" % (
                    length, "reaches no scan input or scan_out" if not reached else
                    "forks to %s" % ", ".join(str(entry[0]) for entry in reached[:4]))
                break
            name, pin, parity = reached[0]
            if name == "<port>":
                end = pin
                break
            if name in visited:
                problem = "loops at %s" % name
                break
            visited.add(name)
            length += 1
            instance = module["cells"][name]
            polarity = cells[instance["type"]].scan_polarity()
            driven = [(pin_name, sense) for pin_name, sense in polarity.items()
                      if instance["connections"].get(pin_name) and next_stage(
                          instance["connections"][pin_name][0], 0, set())]
            if len(driven) != 1:
                problem = "after %d flops %s drives %s" % (
                    length, name, "no further scan input or scan_out" if not driven else "several chain nets")
                break
            pin_name, sense = driven[0]
            bit = instance["connections"][pin_name][0]
            parity ^= sense
        on_chain |= visited
        if problem is None and end != chain:
            problem = "ends on scan_out[%d]" % end
        results.append({"length": length, "parity": parity, "problem": problem})

    scan_flops = [name for name, instance in module["cells"].items()
                  if instance["type"] in cells and cells[instance["type"]].scan]
    stray = [name for name in scan_flops if name not in on_chain]
    return results, scan_flops, stray


# ---- Shift simulation -------------------------------------------------------

def shift(netlist, models, macros, top, chains, cycles, build, seed):
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.join(build, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for word in pattern:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")

    binary = os.path.join(build, "scan_shift.vvp")
    defines = ["-DSCAN_TOP=%s" % top, "-DSCAN_CHAINS=%d" % chains, "-DSCAN_CYCLES=%d" % cycles,
               '-DSCAN_PATTERN="%s"' % pattern_file]
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + defines
        + [netlist, models] + macros + [os.path.join(ROOT, BENCH)], os.path.join(build, "build.log"))
    lines = run(["vvp", "-n", binary], os.path.join(build, "run.log"), timeout=3600)
    if "SHIFT DONE" not in lines:
        raise CheckError("the shift run did not finish (%s)" % os.path.join(build, "run.log"))

    samples = [""] * chains
    for line in lines:
        match = re.match(r"OUT (\d+) ([01xzXZ]+)$", line)
        if match:
            word = match.group(2).lower()[::-1]
            for chain in range(chains):
                samples[chain] += word[chain]
    inputs = ["".join(str(word[chain]) for word in pattern) for chain in range(chains)]
    return inputs, samples


def match_chains(inputs, samples, window):
    """For each scan_out: (source chain, delay, inversion) that it repeats, or None."""
    inverted = [text.translate(str.maketrans("01", "10")) for text in inputs]
    found = []
    for chain, sample in enumerate(samples):
        hits = []
        for delay in range(1, len(sample) - window + 1):
            tail = sample[delay:]
            for source in range(len(inputs)):
                if tail == inputs[source][:len(tail)]:
                    hits.append((source, delay, 0))
                elif tail == inverted[source][:len(tail)]:
                    hits.append((source, delay, 1))
            if hits:
                break
        found.append(hits[0] if len(hits) == 1 else None)
    return found


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("netlist", help="stitched gate netlist")
    parser.add_argument("--top", help="top module (default: the netlist's own top)")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--macro-model", action="append",
                        help="Verilog model of a macro (default: the fakeram models in sim/)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    netlist = os.path.abspath(options.netlist)
    macros = options.macro_model or sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
    try:
        if not os.path.isfile(netlist):
            raise CheckError("no netlist at %s" % netlist)
        models, used_macros, cells = models_for(netlist, macros, options.build)
        top, module = read_netlist(netlist, models, used_macros, options.top, options.build)
        for port in ("scan_in", "scan_out"):
            if len(module["ports"].get(port, {}).get("bits", [])) != options.chains:
                raise CheckError("%s is not %d bits wide" % (port, options.chains))
        traced, scan_flops, stray = trace_chains(module, cells, options.chains, "scan_in", "scan_out")

        longest = max([entry["length"] for entry in traced] + [len(scan_flops) // options.chains])
        cycles = longest + MARGIN
        inputs, samples = shift(netlist, models, used_macros, top, options.chains, cycles, options.build,
                                options.seed)
        shifted = match_chains(inputs, samples, MARGIN // 2)
    except CheckError as error:
        print(str(error))
        print("FAIL scan_shift_sim: could not run")
        return 1

    problems = []
    print("chain  traced  inverts  shifted  inverts  source")
    for chain in range(options.chains):
        entry = traced[chain]
        result = shifted[chain]
        print("%5d  %6d  %7d  %7s  %7s  %6s" % (
            chain, entry["length"], entry["parity"], result[1] if result else "-",
            result[2] if result else "-", result[0] if result else "-"))
        if entry["problem"]:
            problems.append("chain %d: %s" % (chain, entry["problem"]))
        if result is None:
            problems.append("chain %d: scan_out[%d] repeats no scan input" % (chain, chain))
        elif result[0] != chain:
            problems.append("chain %d: scan_out[%d] repeats scan_in[%d]" % (chain, chain, result[0]))
        elif (result[1], result[2]) != (entry["length"], entry["parity"]) and not entry["problem"]:
            problems.append("chain %d: shifted %d flops (inverting %d), netlist has %d (inverting %d)" % (
                chain, result[1], result[2], entry["length"], entry["parity"]))
    if stray:
        problems.append("%d scan flops on no chain, e.g. %s" % (len(stray), stray[0]))
    lengths = [entry["length"] for entry in traced]
    if max(lengths) - min(lengths) > 1:
        problems.append("chains unbalanced, %d to %d flops" % (min(lengths), max(lengths)))

    for problem in problems:
        print(problem)
    if problems:
        print("FAIL scan_shift_sim: %d problems in %d chains, %d scan flops" % (
            len(problems), options.chains, len(scan_flops)))
        return 1
    print("PASS scan_shift_sim: %d chains of %d to %d flops, %d scan flops, pattern shifted through each"
          % (options.chains, min(lengths), max(lengths), len(scan_flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

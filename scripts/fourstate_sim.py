#!/usr/bin/env python3
# =============================================================================
# fourstate_sim.py
# Icarus check for unknown control outputs after reset
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH  = "tests/fourstate/aare_amsdu_x_tb.sv"
MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/ICGx1_ASAP7_75t_L.v"]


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


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for original, patched in replacements.items():
        target = os.path.join(ROOT, original)
        if target not in files:
            raise CheckError("%s is not a design file" % original)
        files[files.index(target)] = os.path.abspath(patched)
    return design["top"], files


# ---- Elaboration ------------------------------------------------------------

def yosys_elaborate(top, files, build):
    """Write the RTL out as plain Verilog processes, for a simulator that cannot read it."""
    output = os.path.join(build, "%s_elaborated.v" % top)
    script = os.path.join(build, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -lib %s\n" % " ".join(os.path.join(ROOT, model) for model in MODELS))
        handle.write("read_slang --top %s %s\n" % (top, " ".join(files)))
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("demuxmap\n")
        handle.write("opt_clean\n")
        handle.write("write_verilog -noattr %s\n" % output)
    run(["yosys", "-q", "-l", os.path.join(build, "elaborate.log"), "-s", script], os.path.join(build, "elaborate.out"))
    return [output]


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top after reset")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL")
    parser.add_argument("--elaborate", choices=["icarus", "yosys"], default="icarus",
                        help="icarus reads the RTL itself; yosys writes it out as Verilog first")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "fourstate"))
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    try:
        replacements = dict(item.split("=", 1) for item in options.replace)
        top, files = design_files(replacements)
        if options.elaborate == "yosys":
            files = yosys_elaborate(top, files, options.build)
        binary = os.path.join(options.build, "aare_amsdu_x_tb.vvp")
        sources = files + [os.path.join(ROOT, model) for model in MODELS] + [os.path.join(ROOT, BENCH)]
        run(["iverilog", "-g2012", "-o", binary, "-s", "aare_amsdu_x_tb"] + sources,
            os.path.join(options.build, "build.log"))
        lines = run(["vvp", "-n", binary], os.path.join(options.build, "run.log"), timeout=1800)
    except CheckError as error:
        print(str(error))
        print("FAIL fourstate_sim: could not build or run (%s)" % options.elaborate)
        return 1

    for line in lines:
        if line.startswith("UNKNOWN") or line.startswith("SUMMARY") or line.startswith("FOURSTATE FAIL"):
            print(line)
    summary = {}
    for line in lines:
        if line.startswith("SUMMARY"):
            summary = dict(re.findall(r"(\w+)=(-?\d+)", line))
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    if not summary or not verdicts:
        print("FAIL fourstate_sim: the bench gave no verdict (%s)" % os.path.join(options.build, "run.log"))
        return 1
    if verdicts[-1] != "FOURSTATE PASS":
        print("FAIL fourstate_sim: control outputs unknown in %s of %s cycles after reset (%s)"
              % (summary["unknown_cycles"], summary["cycles"], options.elaborate))
        return 1
    print("PASS fourstate_sim: no unknown control output in %s cycles after reset, sweep ended at cycle %s (%s)"
          % (summary["cycles"], summary["sweep_end"], options.elaborate))
    return 0


if __name__ == "__main__":
    sys.exit(main())

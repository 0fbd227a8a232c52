#!/usr/bin/env python3
# =============================================================================
# unit_benches.py
# Verilator runs of the unit benches
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate_sim import ROOT, CheckError, design_files, run  # noqa: E402

MODELS  = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/ICGx1_ASAP7_75t_L.v"]
# Run name, top, bench file and bank count (None for a bench without one).
# Held splitter frees exist only at 12 banks, so the manager bench runs at
# both sizes.
BENCHES = {
    "aare_buffer_manager_tb":    ("aare_buffer_manager_tb", "tests/units/aare_buffer_manager_tb.sv", 16),
    "aare_buffer_manager_tb_12": ("aare_buffer_manager_tb", "tests/units/aare_buffer_manager_tb.sv", 12),
    "aare_agg_packer_tb":        ("aare_agg_packer_tb",     "tests/units/aare_agg_packer_tb.sv",     None),
}


def simulate(name, files, build, jobs):
    top, bench, banks = BENCHES[name]
    directory = os.path.join(build, name)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-LATCH", "-Wno-MULTIDRIVEN", "--top-module", top, "--Mdir", directory, "-o", top]
    if banks is not None:
        command.append("-GNUM_BANKS=%d" % banks)
    sources = [os.path.join(ROOT, model) for model in MODELS] + files + [os.path.join(ROOT, bench)]
    run(command + sources, os.path.join(build, name + "_build.log"), timeout=1800)
    return run([os.path.join(directory, top), "+period_ns=0.941"], os.path.join(build, name + "_run.log"), timeout=300)


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit benches on the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL")
    parser.add_argument("--bench", action="append", choices=sorted(BENCHES), help="run only this bench")
    parser.add_argument("--jobs", type=int, default=1, help="Verilator build jobs")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "units"))
    options = parser.parse_args()

    os.makedirs(options.build, exist_ok=True)
    status = 0
    for name in options.bench or sorted(BENCHES):
        try:
            replacements = dict(item.split("=", 1) for item in options.replace)
            files = design_files(replacements)[1]
            lines = simulate(name, files, options.build, options.jobs)
        except CheckError as error:
            print(str(error))
            print("FAIL unit_benches: %s could not be built or run" % name)
            status = 1
            continue

        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        for line in failures[:10]:
            print(line)
        verdicts = [line for line in lines if line.startswith("BENCH")]
        if failures or not verdicts or verdicts[-1] != "BENCH PASS":
            print("FAIL unit_benches: %s, %d failure lines (%s)" % (name, len(failures),
                                                                    os.path.join(options.build, name + "_run.log")))
            status = 1
            continue
        summary = [line for line in lines if not line.startswith(("BENCH", "FIGURE", "-"))]
        print("PASS unit_benches: %s%s" % (name, (", " + summary[-1]) if summary else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())

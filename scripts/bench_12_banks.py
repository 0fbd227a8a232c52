#!/usr/bin/env python3
# =============================================================================
# bench_12_banks.py
# Bench rate runs at 12 banks
# =============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate_sim import ROOT, CheckError, design_files  # noqa: E402
from unit_benches import MODELS  # noqa: E402

KEY   = "bench12_rates"
BANKS = 12
TOP   = "rtl/aare_amsdu.sv"
RUNS  = ["workload", "stress", "alone"]

# The specification's rates at 12 banks. Frames under four beats have no
# target, so the short step is printed and not judged.
FIGURES = [
    ("rate_all_min_pct",                "workload", 80.0),
    ("rate_130byte_min_pct",            "workload", 80.0),
    ("rate_60byte_min_pct",             "stress",   80.0),
    ("rate_96byte_min_pct",             "stress",   80.0),
    ("rate_128byte_min_pct",            "stress",   80.0),
    ("rate_1subframe_min_pct",          "stress",   80.0),
    ("rate_short_min_pct",              "stress",   None),
    ("rate_alone_min_pct",              "alone",    100.0),
    ("rate_alone_5beat_pct",            "alone",    100.0),
    ("rate_alone_sec_rx_5beat_pct",     "alone",    100.0),
    ("rate_alone_sec_tx_1subframe_pct", "alone",    100.0),
    ("rate_alone_host_tx_short_pct",    "alone",    100.0),
    ("rate_alone_sec_rx_short_pct",     "alone",    100.0),
]

FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")


# ---- Build ------------------------------------------------------------------

def execute(command, log, timeout):
    # Verilator leaves its C++ build to make, so a time-out ends the whole
    # process group and not Verilator alone.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build(design, folder, timeout):
    # The bench may not override the design's parameters, so the bank count
    # goes into a copy of the top with its default changed.
    with open(os.path.join(ROOT, TOP)) as handle:
        text, count = re.subn(r"(parameter\s+int\s+NUM_BANKS\s*=\s*)16\b", r"\g<1>%d" % BANKS, handle.read())
    if count != 1:
        raise CheckError("%s: %d defaults of NUM_BANKS = 16 found, expected one" % (TOP, count))
    copy = os.path.join(folder, os.path.basename(TOP))
    with open(copy, "w") as handle:
        handle.write(text)

    bench = design["bench"]
    files = design_files({TOP: copy})[1]
    command = ["verilator", "--binary", "--timing", "-j", "1", "--timescale", bench["timescale"], "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-GNUM_BANKS=%d" % BANKS, "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += ["-I" + os.path.join(ROOT, path) for path in bench["inc"]]
    command += [os.path.join(ROOT, path) for path in MODELS + bench["files"]]
    log = os.path.join(folder, "build.log")
    status = execute(command + files, log, timeout)
    if status is None:
        raise CheckError("verilator timed out after %d s (%s)" % (timeout, log))
    if status != 0:
        raise CheckError("verilator failed with status %d (%s)" % (status, log))
    return os.path.join(folder, "obj", "bench")


def plusargs(design, run):
    for entry in design["bench"]["plusargs"]:
        if "+test=%s" % run in entry.split():
            return entry.split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
    raise CheckError("design.json has no bench run +test=%s" % run)


# ---- Judgement --------------------------------------------------------------

def read_log(log, status, faults):
    """Figures of one run's log, with a fault for each way the run failed."""
    run = os.path.splitext(os.path.basename(log))[0]
    try:
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
    except OSError:
        faults.append("%s: no log %s" % (run, log))
        return {}

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            faults.append("%s: unreadable line '%s'" % (run, line))
            continue
        figures[match[1]] = float(match[2])

    verdicts = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    for line in failures[:5]:
        faults.append("%s: %s" % (run, line))
    if status is None:
        faults.append("%s: timed out" % run)
    elif status != 0:
        faults.append("%s: ended with status %d" % (run, status))
    elif not failures and (not verdicts or verdicts[-1] != "BENCH PASS"):
        faults.append("%s: no BENCH PASS line at the end" % run)
    return figures


def judge(figures, faults):
    width = max(len(name) for name, run, goal in FIGURES)
    print("%-*s %-9s %6s %9s  %s" % (width, "Figure", "Run", "Goal", "Measured", "Result"))
    for name, run, goal in FIGURES:
        value = figures.get(run, {}).get(name)
        if value is None:
            faults.append("%s: figure %s missing" % (run, name))
            result = "missing"
        elif goal is None:
            result = "no target"
        elif value < goal:
            faults.append("%s %.2f%% below %.0f%%" % (name, value, goal))
            result = "FAIL"
        else:
            result = "pass"
        print("%-*s %-9s %6s %9s  %s" % (width, name, run, "-" if goal is None else "%.0f" % goal,
                                         "-" if value is None else "%.2f" % value, result))


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the bench at %d banks and hold its rate runs to the specification"
                                     % BANKS)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "bench12"))
    parser.add_argument("--logs", metavar="FOLDER",
                        help="judge the logs RUN.log in FOLDER again, without building or running")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds for the Verilator build")
    parser.add_argument("--run-timeout", type=int, default=900, help="seconds for each run")
    options = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    faults = []
    figures = {}
    if options.logs:
        for run in RUNS:
            figures[run] = read_log(os.path.join(options.logs, run + ".log"), 0, faults)
    else:
        os.makedirs(options.build, exist_ok=True)
        try:
            start = time.monotonic()
            program = build(design, options.build, options.build_timeout)
            print("build at NUM_BANKS = %d: %.0f s" % (BANKS, time.monotonic() - start))
            for run in RUNS:
                arguments = plusargs(design, run)
                log = os.path.join(options.build, run + ".log")
                start = time.monotonic()
                status = execute([program] + arguments, log, options.run_timeout)
                print("run %s: %.1f s (%s)" % (" ".join(arguments), time.monotonic() - start, log))
                figures[run] = read_log(log, status, faults)
        except CheckError as error:
            print(str(error))
            print("FAIL %s: the bench could not be built or run" % KEY)
            return 1

    judge(figures, faults)
    for fault in faults:
        print("  " + fault)
    if faults:
        print("FAIL %s at %d banks: %d %s" % (KEY, BANKS, len(faults), "fault" if len(faults) == 1 else "faults"))
        return 1
    print("PASS %s: every rate at %d banks meets the specification's" % (KEY, BANKS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

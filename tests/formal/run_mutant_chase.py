#!/usr/bin/env python3
# ============================================================================
# run_mutant_chase.py
# Chase reset mutant equivalence proof runner
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FORMAL_DIR = Path(__file__).resolve().parent
ROOT       = FORMAL_DIR.parent.parent
RTL_FILE   = ROOT / "rtl" / "aare_rx_split.sv"
BUILD_DIR  = ROOT / "build" / "formal"
MUTANT     = BUILD_DIR / "aare_rx_split_mutant.sv"
SBY_FILE   = FORMAL_DIR / "mutant_chase_reset.sby"

RESET_ASSIGN = re.compile(r"^(\s*)(\w+)(\s*)<=\s*(\d+)'([dhb])([0-9a-fA-F_]+);(.*)$")
RADIX        = {"d": 10, "h": 16, "b": 2}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ---- Mutant copy --------------------------------------------------------------
# The mutant copy is built from the checked-out RTL on every run, so that no
# mutated source is kept in the repository. The register must have exactly
# one constant assignment inside an 'if (reset)' branch.

def build_mutant(register, bit):
    lines = RTL_FILE.read_text().splitlines(keepends=True)

    in_reset = False
    matches  = []
    for number, line in enumerate(lines):
        if re.search(r"\bif \(reset\) begin", line):
            in_reset = True
            continue
        if in_reset and re.search(r"\bend\b", line):
            in_reset = False
        match = RESET_ASSIGN.match(line.rstrip("\n"))
        if in_reset and match and match.group(2) == register:
            matches.append((number, match))

    if len(matches) != 1:
        fail(f"{register}: {len(matches)} reset assignments in {RTL_FILE.name}, expected exactly one")

    number, match = matches[0]
    width = int(match.group(4))
    value = int(match.group(6).replace("_", ""), RADIX[match.group(5)])
    if not 0 <= bit < width:
        fail(f"{register}: bit {bit} is outside its {width}-bit reset value")

    mutated = value ^ (1 << bit)
    indent, name, gap, tail = match.group(1), match.group(2), match.group(3), match.group(7)
    lines[number] = f"{indent}{name}{gap}<= {width}'d{mutated};{tail}\n"

    header = [i for i, line in enumerate(lines) if line.startswith("module aare_rx_split ")]
    if len(header) != 1:
        fail(f"module header of aare_rx_split not found in {RTL_FILE.name}")
    lines[header[0]] = lines[header[0]].replace("module aare_rx_split ", "module aare_rx_split_mutant ", 1)

    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    MUTANT.write_text("".join(lines))
    print(f"mutant: {RTL_FILE.relative_to(ROOT)}:{number + 1}: {register} reset {width}'d{value} -> {width}'d{mutated} (bit {bit} inverted)")


# ---- Proof ------------------------------------------------------------------------

def run_proof(work):
    if shutil.which("sby") is None:
        fail("sby not found")

    start  = time.monotonic()
    result = subprocess.run(["sby", "-f", str(SBY_FILE), "-d", str(work)],
                            cwd=FORMAL_DIR, capture_output=True, text=True)
    seconds = time.monotonic() - start
    (BUILD_DIR / f"{work.name}.log").write_text(result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if " summary: " in line or " DONE " in line:
            print(line.split("] ", 1)[-1])

    status_file = work / "status"
    status      = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    print(f"result: {status} after {seconds:.0f} s (sby exit code {result.returncode})")
    return status == "PASS" and result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", default="chase_cells_left")
    parser.add_argument("--bit", type=int, default=7)
    args = parser.parse_args()

    build_mutant(args.register, args.bit)

    work = BUILD_DIR / f"mutant_{args.register}_bit{args.bit}"
    if not run_proof(work):
        fail("equivalence of the mutant is not proved")
    print("PASS: mutant proved equivalent at every output")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# run_mutant_proofs.py
# Reset constant mutant equivalence proof runner
# =============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FORMAL_DIR = Path(__file__).resolve().parent
ROOT       = FORMAL_DIR.parent.parent
BUILD_DIR  = ROOT / "build" / "formal"

# ---- Proofs -----------------------------------------------------------------
# name: module, register, inverted bit of its reset value, SBY file
PROOFS = {
    "chase": ("aare_rx_split",   "chase_cells_left", 7, "mutant_chase_reset.sby"),
    "close": ("aare_agg_walker", "close_valid",      0, "mutant_walker_close.sby"),
}

RESET_ASSIGN = re.compile(r"^(\s*)(\w+)(\s*)<=\s*(\d+)'([dhb])([0-9a-fA-F_]+);(.*)$")
RADIX        = {"d": 10, "h": 16, "b": 2}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ---- Mutant copy ------------------------------------------------------------
# The mutant copy is built from the checked-out RTL on every run, so that no
# mutated source is kept in the repository. The register must have exactly
# one constant assignment inside an 'if (reset)' branch.

def build_mutant(module, register, bit):
    rtl_file = ROOT / "rtl" / f"{module}.sv"
    lines    = rtl_file.read_text().splitlines(keepends=True)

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
        fail(f"{register}: {len(matches)} reset assignments in {rtl_file.name}, expected exactly one")

    number, match = matches[0]
    width = int(match.group(4))
    value = int(match.group(6).replace("_", ""), RADIX[match.group(5)])
    if not 0 <= bit < width:
        fail(f"{register}: bit {bit} is outside its {width}-bit reset value")

    mutated = value ^ (1 << bit)
    indent, name, gap, tail = match.group(1), match.group(2), match.group(3), match.group(7)
    lines[number] = f"{indent}{name}{gap}<= {width}'d{mutated};{tail}\n"

    header = [i for i, line in enumerate(lines) if line.startswith(f"module {module} ")]
    if len(header) != 1:
        fail(f"module header of {module} not found in {rtl_file.name}")
    lines[header[0]] = lines[header[0]].replace(f"module {module} ", f"module {module}_mutant ", 1)

    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    (BUILD_DIR / f"{module}_mutant.sv").write_text("".join(lines))
    print(f"mutant: {rtl_file.relative_to(ROOT)}:{number + 1}: {register} reset {width}'d{value} -> {width}'d{mutated} (bit {bit} inverted)")


# ---- Proof ------------------------------------------------------------------

def run_proof(sby_file, work):
    if shutil.which("sby") is None:
        fail("sby not found")

    start  = time.monotonic()
    result = subprocess.run(["sby", "-f", str(FORMAL_DIR / sby_file), "-d", str(work)],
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
    parser.add_argument("proofs", nargs="*", default=list(PROOFS), help=", ".join(PROOFS))
    parser.add_argument("--register", help="another register of the proof's module, to see the proof fail")
    parser.add_argument("--bit", type=int)
    args = parser.parse_args()

    unknown = [name for name in args.proofs if name not in PROOFS]
    if unknown:
        fail(f"unknown proof: {', '.join(unknown)}")

    failed = []
    for name in args.proofs:
        module, register, bit, sby_file = PROOFS[name]
        register = args.register or register
        bit      = bit if args.bit is None else args.bit
        print(f"---- {name} ----")
        build_mutant(module, register, bit)
        if run_proof(sby_file, BUILD_DIR / f"mutant_{register}_bit{bit}"):
            print(f"PASS: {name} mutant proved equivalent at every output")
        else:
            print(f"FAIL: {name} mutant not proved equivalent")
            failed.append(name)

    if failed:
        fail(f"equivalence not proved: {', '.join(failed)}")


if __name__ == "__main__":
    main()

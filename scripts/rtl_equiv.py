#!/usr/bin/env python3
# =============================================================================
# rtl_equiv.py
# Equivalence of the RTL with that of an earlier commit
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tarfile
import io

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/ICGx1_ASAP7_75t_L.v"]


class CheckError(Exception):
    pass


# ---- Sources ----------------------------------------------------------------

def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["top"], design["files"]


def extract_commit(commit, files, folder):
    """Write the named files of a commit into folder, from git itself."""
    archive = subprocess.run(["git", "archive", commit] + files, cwd=ROOT, capture_output=True)
    if archive.returncode != 0:
        raise CheckError("git archive %s failed: %s" % (commit, archive.stderr.decode().strip()))
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    return [os.path.join(folder, name) for name in files]


# ---- Yosys ------------------------------------------------------------------

def elaborate(handle, top, files, banks, name):
    models = " ".join(os.path.join(ROOT, model) for model in MODELS)
    handle.write("read_verilog -lib %s\n" % models)
    handle.write("read_slang --top %s -G NUM_BANKS=%d %s\n" % (top, banks, " ".join(files)))
    handle.write("proc\nflatten\nmemory\nopt_clean\n")
    handle.write("rename %s %s\n" % (top, name))
    handle.write("design -stash %s\n" % name)


def main():
    parser = argparse.ArgumentParser(description="Prove the RTL equal to the RTL of an earlier commit")
    parser.add_argument("commit", help="commit whose RTL is the reference")
    parser.add_argument("--banks", type=int, default=16, help="NUM_BANKS of both elaborations")
    parser.add_argument("--build", default="build/rtl_equiv")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    build = os.path.join(ROOT, options.build)
    os.makedirs(build, exist_ok=True)
    top, files = design_files()
    try:
        reference = extract_commit(options.commit, files, os.path.join(build, "reference"))
        current   = [os.path.join(ROOT, name) for name in files]

        script = os.path.join(build, "equiv.ys")
        with open(script, "w") as handle:
            elaborate(handle, top, reference, options.banks, "gold")
            elaborate(handle, top, current, options.banks, "gate")
            handle.write("design -copy-from gold -as gold gold\n")
            handle.write("design -copy-from gate -as gate gate\n")
            handle.write("equiv_make gold gate equiv\n")
            handle.write("hierarchy -top equiv\n")
            handle.write("equiv_simple\nequiv_status\n")

        log = os.path.join(build, "equiv.log")
        try:
            result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=ROOT,
                                    stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("yosys timed out after %d s (%s)" % (options.timeout, log))
        with open(log) as handle:
            text = handle.read()
        if result.returncode != 0:
            raise CheckError("yosys failed (%s): %s" % (log, text.strip().splitlines()[-1]))

        # The last status decides, and it must name its counts
        counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if not counts:
            raise CheckError("no equiv_status count in %s" % log)
        proven, unproven = (int(value) for value in counts[-1])
        if unproven or not proven or "Equivalence successfully proven!" not in text:
            raise CheckError("%d of %d compare points unproven against %s at %d banks (%s)"
                             % (unproven, proven + unproven, options.commit, options.banks, log))
    except CheckError as error:
        print("rtl_equiv: FAIL: %s" % error)
        return 1

    print("rtl_equiv: PASS: RTL equal to commit %s at %d banks, %d compare points proven"
          % (options.commit, options.banks, proven))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# run.py : equivalence conditions over every testbench run
# ============================================================================

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = "tests/equivalence/equivalence_tb.sv"


def fail(text):
    print("EQUIV FAIL %s" % text)
    sys.exit(1)


def build(rtl, build_dir, jobs):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    sources = sorted(glob.glob(os.path.join(rtl, "*.v")))
    if not sources:
        fail("no RTL in %s" % rtl)
    command = ["verilator", "--binary", "--timing", "-I" + rtl, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "-j", str(jobs), "--build-jobs", str(jobs),
               "--top-module", "equivalence_tb", "--Mdir", build_dir, "-o", "equivalence_tb"]
    command += sources + [os.path.join(rtl, "sim", "fakeram_256x64.v"), "tb/dde_tb.sv", HARNESS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        fail("build failed")
    return os.path.join(build_dir, "equivalence_tb")


def run(binary, plusargs, start):
    # The mutant check starts every register at all ones, the bench check at zeros.
    command = [binary, "+verilator+rand+reset+%d" % start] + plusargs.split() + ["+period_ns=1.25"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines()
    bench = next((line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")), "no verdict")
    misses = [line for line in lines if line.startswith("EQUIV FAIL time")][:3]
    notes = [line for line in lines if line.startswith("EQUIV NOTE")]
    verdict = next((line for line in lines if line in ("EQUIV PASS",) or line.startswith("EQUIV FAIL ")
                    and "misses" in line), "EQUIV FAIL no verdict")
    return plusargs, start, bench, verdict, misses + notes


def main():
    parser = argparse.ArgumentParser(description="Equivalence conditions of surviving mutants")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder to build")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "equivalence"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    binary = build(os.path.abspath(options.rtl), os.path.abspath(options.build_dir), options.jobs)
    with open(os.path.join(ROOT, "designs", "top.json")) as stream:
        runs = json.load(stream)["bench"]["plusargs"]

    jobs = [(plusargs, start) for plusargs in runs for start in (0, 1)]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, *job), jobs))

    failed = 0
    for plusargs, start, bench, verdict, reported in results:
        print("%-40s start %d  %-12s %s" % (plusargs, start, bench.split(":")[0][:12], verdict))
        for line in reported:
            print("    " + line)
        if verdict != "EQUIV PASS":
            failed += 1
    print("EQUIV %s: %d of %d runs hold every condition" % ("PASS" if failed == 0 else "FAIL",
                                                           len(results) - failed, len(results)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

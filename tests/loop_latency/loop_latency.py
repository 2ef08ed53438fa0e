#!/usr/bin/env python3
# ============================================================================
# loop_latency.py : registration loop latency on the workload
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = "tests/loop_latency/loop_latency_tb.sv"

FRAME = re.compile(r"^LOOP stack (\d+) frame (\d+) cycles (\d+)$")
MISSED = re.compile(r"^LOOP stack (\d+) frame (\d+) unmeasured$")
SUMMARY = re.compile(r"^LOOP summary frames (\d+) unmeasured (\d+) worst (-?\d+)$")


def fail(text):
    print("LOOP FAIL %s" % text)
    sys.exit(1)


def build(build_dir, jobs):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v")))
    if not sources:
        fail("no RTL in rtl/")
    command = ["verilator", "--binary", "--timing", "-Irtl", "-Wno-fatal",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "--top-module", "loop_latency_tb", "--Mdir", build_dir, "-o", "loop_latency_tb"]
    command += [os.path.relpath(path, ROOT) for path in sources]
    command += ["rtl/sim/fakeram_256x64.v", "tb/dde_tb.sv", HARNESS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        fail("build failed")
    return os.path.join(build_dir, "loop_latency_tb")


def main():
    parser = argparse.ArgumentParser(description="Registration loop latency of lane 0")
    parser.add_argument("--limit", type=int, default=30, help="cycles allowed per frame")
    parser.add_argument("--case", default="workload", help="case folder in tests/cases")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "loop_latency"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    binary = build(os.path.abspath(options.build_dir), options.jobs)
    command = [binary, "+case=%s" % options.case, "+period_ns=1.25"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = result.stdout.splitlines()

    # Parse
    frames = []
    missed = []
    summary = None
    verdict = None
    for line in output:
        if line.startswith("LOOP "):
            match = FRAME.match(line)
            if match:
                frames.append(tuple(int(value) for value in match.groups()))
            elif MISSED.match(line):
                missed.append(line)
            elif SUMMARY.match(line):
                summary = [int(value) for value in SUMMARY.match(line).groups()]
            else:
                fail("cannot read line: %s" % line)
        elif line.startswith("BENCH "):
            verdict = line

    # Report
    print("stack  frame  cycles")
    for stack, frame, cycles in frames:
        print("%5d  %5d  %6d%s" % (stack, frame, cycles, "  over limit" if cycles > options.limit else ""))
    for line in missed:
        print(line)
    print("bench: %s" % verdict)

    if summary is None:
        fail("the run ended without a summary (return code %d)" % result.returncode)
    if summary[0] != len(frames) or summary[1] != len(missed):
        fail("summary %s does not match the frame lines" % summary)
    if not frames:
        fail("no frame was measured")
    if missed:
        fail("%d frames without a shift read" % len(missed))
    worst = max(frames, key=lambda row: row[2])
    print("LOOP worst %d cycles at stack %d frame %d, %d frames, limit %d"
          % (worst[2], worst[0], worst[1], len(frames), options.limit))
    if worst[2] > options.limit:
        fail("%d frames exceed %d cycles" % (sum(1 for row in frames if row[2] > options.limit), options.limit))
    if verdict != "BENCH PASS":
        fail("the workload run did not pass, so the latencies are not accepted")
    print("LOOP PASS")


if __name__ == "__main__":
    main()

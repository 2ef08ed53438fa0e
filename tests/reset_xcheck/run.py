#!/usr/bin/env python3
# ============================================================================
# run.py : four-state reset simulation of dde_top in Icarus
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT           = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS        = os.path.join(ROOT, "tests", "reset_xcheck", "reset_xcheck_tb.sv")

CORE_RESET_MIN = 8
APB_RESET_MIN  = 2
READS_EXPECTED = 3

HEADER         = re.compile(r"^XCHECK reset core (\d+) clk apb (\d+) pclk settle core (\d+) clk apb (\d+) pclk$")
WINDOW         = re.compile(r"^XCHECK window opens at ([0-9.]+) ns$")
UNKNOWN        = re.compile(r"^XCHECK unknown (\w+) cycle (\d+) time ([0-9.]+) value ([0-9a-fxzXZ]+)$")
WRITE          = re.compile(r"^XCHECK write (0x[0-9a-f]+) data (0x[0-9a-fxzXZ]+) error ([01xz])$")
READ           = re.compile(r"^XCHECK read (0x[0-9a-f]+) data (0x[0-9a-fxzXZ]+) error ([01xz]) expect (0x[0-9a-f]+)$")
ERROR          = re.compile(r"^XCHECK error (.+)$")
KNOWN          = re.compile(r"^XCHECK known cand_valid (\d+) apb_pready (\d+) apb_pslverr (\d+)$")
CROSSING       = re.compile(r"^XCHECK crossing request_sync (\d+) core_half (\d+)$")
END            = re.compile(r"^XCHECK end core_cycles (\d+) apb_cycles (\d+) unknown (\d+) errors (\d+)$")
VCD_OPEN       = re.compile(r"^VCD info: dumpfile snapshot\.vcd opened for output\.$")


def fail(text):
    print("XCHECK FAIL %s" % text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def build(rtl_dir, out_dir):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.v")))
    model = os.path.join(rtl_dir, "sim", "fakeram_256x64.v")
    if not sources:
        fail("no RTL in %s" % rtl_dir)
    for path in (model, HARNESS):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # The RTL carries no timescale and no delays, so only the harness has one.
    binary = os.path.join(out_dir, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-I", rtl_dir,
               "-s", "reset_xcheck_tb", "-o", binary] + sources + [model, HARNESS]
    result = subprocess.run(command, capture_output=True, text=True)
    messages = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or messages:
        print(messages[-4000:])
        fail("iverilog %s" % ("failed" if result.returncode else "gave warnings"))
    return binary


# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

def simulate(binary, out_dir, core_reset, apb_reset, snapshot):
    command = ["vvp", "-n", binary, "+core_reset=%d" % core_reset, "+apb_reset=%d" % apb_reset]
    if snapshot:
        command.append("+snapshot")
    try:
        result = subprocess.run(command, cwd=out_dir, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail("vvp ran past 120 s with rst_n %d and presetn %d cycles" % (core_reset, apb_reset))
    with open(os.path.join(out_dir, "sim_%d_%d.log" % (core_reset, apb_reset)), "w") as log:
        log.write(result.stdout + result.stderr)

    run = {"status": result.returncode, "header": None, "window": None, "unknown": [],
           "writes": [], "reads": [], "errors": [], "known": None, "crossing": None,
           "end": None, "unread": []}
    for line in (result.stdout + result.stderr).splitlines():
        line = line.strip()
        if not line:
            continue
        if HEADER.match(line):
            run["header"] = [int(value) for value in HEADER.match(line).groups()]
        elif WINDOW.match(line):
            run["window"] = float(WINDOW.match(line).group(1))
        elif UNKNOWN.match(line):
            run["unknown"].append(UNKNOWN.match(line).groups())
        elif WRITE.match(line):
            run["writes"].append(WRITE.match(line).groups())
        elif READ.match(line):
            run["reads"].append(READ.match(line).groups())
        elif ERROR.match(line):
            run["errors"].append(ERROR.match(line).group(1))
        elif KNOWN.match(line):
            run["known"] = [int(value) for value in KNOWN.match(line).groups()]
        elif CROSSING.match(line):
            run["crossing"] = [int(value) for value in CROSSING.match(line).groups()]
        elif END.match(line):
            run["end"] = [int(value) for value in END.match(line).groups()]
        elif VCD_OPEN.match(line) and snapshot:
            pass
        else:
            run["unread"].append(line)
    return run


def problems(run, core_reset, apb_reset):
    found = []
    if run["unread"]:
        found.append("cannot read line: %s" % run["unread"][0])
    if run["status"] != 0:
        found.append("vvp returned %d" % run["status"])
    if run["end"] is None:
        found.append("the simulation did not reach its end marker")
        return found
    if run["header"] is None or run["header"][:2] != [core_reset, apb_reset]:
        found.append("reset lengths %s differ from the %d and %d requested"
                     % (run["header"], core_reset, apb_reset))
    if run["window"] is None or run["known"] is None or run["crossing"] is None:
        found.append("the window or settling figures are missing")
    core_cycles, apb_cycles, unknown, errors = run["end"]
    if core_cycles == 0 or apb_cycles == 0:
        found.append("nothing was checked (%d clk, %d pclk cycles)" % (core_cycles, apb_cycles))
    if unknown:
        first = run["unknown"][0] if run["unknown"] else ("?", "?", "?", "?")
        found.append("%d unknown values, first %s in checked cycle %s at %s ns"
                     % (unknown, first[0], first[1], first[2]))
    if errors != len(run["errors"]) + sum(1 for row in run["writes"] if row[2] != "0") \
            + sum(1 for row in run["reads"] if row[2] != "0" or row[1] != row[3]):
        found.append("error count %d does not match the access lines" % errors)
    for text in run["errors"]:
        found.append(text)
    for address, data, error, expected in run["reads"]:
        if error != "0" or data != expected:
            found.append("read of %s gave %s error %s, expected %s" % (address, data, error, expected))
    if len(run["reads"]) != READS_EXPECTED:
        found.append("%d reads completed, %d expected" % (len(run["reads"]), READS_EXPECTED))
    return found


def describe(run):
    cand_valid, pready, pslverr = run["known"]
    request, core_half = run["crossing"]
    return ("cand_valid known after clk edge %d, apb_pready after pclk edge %d, apb_pslverr after "
            "pclk edge %d, request synchronizer margin %d clk"
            % (cand_valid, pready, pslverr, core_half - request - 1))


# ----------------------------------------------------------------------------
# Registers still unknown
# ----------------------------------------------------------------------------

# Lists every register that holds X or Z at the end of the run. These are
# expected to be datapath registers without reset, so the list is for review
# and does not decide the verdict.
def unknown_registers(vcd_path, list_path):
    if not os.path.isfile(vcd_path):
        return None
    scope = []
    names = {}
    values = {}
    with open(vcd_path) as vcd:
        lines = iter(vcd)
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and fields[1] == "reg":
                names.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
            elif fields[0] == "$dumpvars":
                break
        for line in lines:
            line = line.strip()
            if not line or line[0] in "#$":
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            values[code] = value.lower()
    unknown = sorted(name for code, value in values.items()
                     if ("x" in value or "z" in value) for name in names.get(code, []))
    with open(list_path, "w") as listing:
        listing.write("\n".join(unknown) + "\n")
    return len(unknown)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of dde_top")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--no-short", action="store_true", help="skip the shortened resets")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    vcd_path = os.path.join(out_dir, "snapshot.vcd")
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    binary = build(os.path.abspath(options.rtl), out_dir)

    # Resets at their minimum lengths
    run = simulate(binary, out_dir, CORE_RESET_MIN, APB_RESET_MIN, True)
    for name, cycle, time, value in run["unknown"]:
        print("unknown %s in checked cycle %s at %s ns, value %s" % (name, cycle, time, value.lstrip("0") or "0"))
    for row in run["writes"]:
        print("write %s data %s error %s" % row)
    for row in run["reads"]:
        print("read  %s data %s error %s expect %s" % row)
    found = problems(run, CORE_RESET_MIN, APB_RESET_MIN)
    if not found:
        print(describe(run))
        count = unknown_registers(vcd_path, os.path.join(out_dir, "unknown_registers.txt"))
        if count is not None:
            print("%d registers without a known value at the end, listed in %s"
                  % (count, os.path.join(out_dir, "unknown_registers.txt")))

    # Each reset one cycle short, for information only
    if not options.no_short:
        for core_reset, apb_reset in ((CORE_RESET_MIN - 1, APB_RESET_MIN),
                                      (CORE_RESET_MIN, APB_RESET_MIN - 1)):
            short = simulate(binary, out_dir, core_reset, apb_reset, False)
            short_found = problems(short, core_reset, apb_reset)
            if short_found:
                outcome = "; ".join(short_found)
            else:
                outcome = "no unknown output, " + describe(short)
            print("short reset (rst_n %d clk, presetn %d pclk): %s" % (core_reset, apb_reset, outcome))

    if found:
        for text in found[1:]:
            print("  %s" % text)
        fail(found[0])
    core_cycles, apb_cycles = run["end"][:2]
    print("XCHECK PASS %d clk and %d pclk cycles checked from %.3f ns, no unknown control output"
          % (core_cycles, apb_cycles, run["window"]))


if __name__ == "__main__":
    main()

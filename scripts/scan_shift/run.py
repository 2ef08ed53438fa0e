#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation of the gate-level netlists
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT       = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE       = os.path.join(ROOT, "scripts", "scan_shift")
BENCH      = os.path.join(HERE, "scan_shift_tb.sv")
CELLS      = os.path.join(HERE, "cells.v")
SRAM_MODEL = os.path.join(ROOT, "rtl", "sim", "fakeram_256x64.v")
WRITER     = os.path.join(HERE, "write_netlist.tcl")

LANE       = "dde_lane"
TOP        = "dde_top"
SRAM       = "fakeram_256x64"
APB_PORT   = 9
PATTERN    = 64
MARGIN     = 256

# Functional views of every flavour that the flow places, typical corner
LIBERTY    = ["asap7sc7p5t_AO_%s_TT_nldm_211120.lib.gz",
              "asap7sc7p5t_INVBUF_%s_TT_nldm_220122.lib.gz",
              "asap7sc7p5t_OA_%s_TT_nldm_211120.lib.gz",
              "asap7sc7p5t_SIMPLE_%s_TT_nldm_211120.lib.gz",
              "asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib"]
VT_NAMES   = ["LVT", "RVT", "SLVT"]

CHAIN_LINE = re.compile(r"^chain (\d+)\s+clock (\S+)\s+flops\s+(\d+)\s+first (\S+)\s+last (\S+)$")
MODULE     = re.compile(r"^module\s+(\S+)\s*\(", re.M)
PORT       = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN        = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign"}
PASS_CELL  = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INV_CELL   = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP  = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SPARE      = re.compile(r"^\\?spare_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
RESET_SYNC = re.compile(r"reset_sync\.stage\d")
DONE       = re.compile(r"^SCAN done core (\d+) apb (\d+)$")
TRACE_LINE = re.compile(r"^([CP]) ([0-9a-f]+) ([0-9a-f]+)$")


class CheckError(Exception):
    pass


def plain(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, name):
        if not os.path.isfile(path):
            raise CheckError("missing netlist %s" % path)
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.name = name
        modules = MODULE.findall(self.text)
        if modules != [name]:
            raise CheckError("%s holds modules %s, expected %s alone" % (path, modules, name))

        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, port in PORT.findall(self.text):
            bits = [port] if msb == "" else ["%s[%d]" % (port, bit) for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # instance name -> (master, {pin: net or [nets, msb first]}, {pin: raw text}, span)
        self.instances = {}
        self.masters = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            name = plain(match.group(2))
            nets = {}
            raw = {}
            for pin in PIN.finditer(match.group(3)):
                value = pin.group(2).strip()
                raw[pin.group(1)] = value
                if value.startswith("{"):
                    nets[pin.group(1)] = [plain(part) for part in value[1:-1].split(",")]
                else:
                    nets[pin.group(1)] = plain(value)
            self.instances[name] = (master, nets, raw, match.span())
            self.masters.setdefault(master, []).append(name)
            if master == LANE:
                for bit, net in enumerate(reversed(nets.get("scan_out", []))):
                    self.drivers[net] = ("lane", name, bit)
            for pin in ("Y", "QN"):
                if isinstance(nets.get(pin), str):
                    self.drivers[nets[pin]] = ("cell", name, pin)
        for left, right in ASSIGN.findall(self.text):
            self.drivers[plain(left)] = ("assign", plain(right), None)
        if not self.instances:
            raise CheckError("%s: no instance parsed" % path)

    def net(self, instance, pin):
        if instance not in self.instances:
            raise CheckError("%s: no instance %s" % (self.name, instance))
        nets = self.instances[instance][1]
        if pin not in nets:
            raise CheckError("%s: %s has no pin %s" % (self.name, instance, pin))
        return nets[pin]

    # Follows a net back through buffers and inverters. The result is
    # (kind, where, inversions) with kind port, flop or lane.
    def trace(self, net):
        inversions = 0
        for _ in range(10000):
            if net in self.inputs:
                return ("port", net, inversions)
            if net not in self.drivers:
                raise CheckError("%s: net %s has no driver" % (self.name, net))
            kind, source, pin = self.drivers[net]
            if kind == "assign":
                net = source
                continue
            if kind == "lane":
                return ("lane", (source, pin), inversions)
            master, nets = self.instances[source][:2]
            if pin == "QN" and SCAN_FLOP.match(master):
                return ("flop", source, inversions)
            if PASS_CELL.match(master) or INV_CELL.match(master):
                inversions += 1 if INV_CELL.match(master) else 0
                net = nets["A"]
                continue
            raise CheckError("%s: net %s is driven by %s (%s)" % (self.name, net, source, master))
        raise CheckError("%s: loop behind net %s" % (self.name, net))

    def port_index(self, port):
        match = re.match(r"^\w+\[(\d+)\]$", port)
        if not match:
            raise CheckError("%s: %s is not a bus bit" % (self.name, port))
        return int(match.group(1))

    # Chain index -> (scan_in bit, scan_out bit, inversions on the port paths)
    def chain_ends(self, chains):
        ends = {}
        sources = {}
        for port in sorted(self.outputs):
            if port.startswith("scan_out["):
                kind, where, inversions = self.trace(port)
                sources[where if kind == "flop" else port] = (port, inversions)
        for index, chain in sorted(chains.items()):
            kind, port_in, inversions_in = self.trace(self.net(chain["first"], "SI"))
            if kind != "port" or not port_in.startswith("scan_in["):
                raise CheckError("%s chain %d: first flop takes SI from %s %s" % (self.name, index, kind, port_in))
            if chain["last"] not in sources:
                raise CheckError("%s chain %d: no scan_out is driven by %s" % (self.name, index, chain["last"]))
            port_out, inversions_out = sources[chain["last"]]
            ends[index] = (self.port_index(port_in), self.port_index(port_out), inversions_in + inversions_out)
        return ends

    def with_scan_input(self, flop, net_text):
        master, nets, raw, (start, end) = self.instances[flop]
        statement = self.text[start:end]
        edited = statement.replace(".SI(%s)" % raw["SI"], ".SI(%s)" % net_text, 1)
        if edited == statement:
            raise CheckError("%s: cannot edit SI of %s" % (self.name, flop))
        return self.text[:start] + edited + self.text[end:]

    def successor(self, flop):
        for name in self.instances_matching(SCAN_FLOP):
            if SPARE.match(name):
                continue
            kind, where, _ = self.trace(self.net(name, "SI"))
            if kind == "flop" and where == flop:
                return name
        raise CheckError("%s: no flop follows %s" % (self.name, flop))

    def instances_matching(self, pattern):
        for master, names in self.masters.items():
            if pattern.match(master):
                yield from names

    def count(self, pattern):
        return sum(len(names) for master, names in self.masters.items() if pattern.match(master))


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("missing chain listing %s" % path)
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line))
            chains[int(match.group(1))] = {"clock": match.group(2), "flops": int(match.group(3)),
                                           "first": match.group(4).replace("\\", ""),
                                           "last": match.group(5).replace("\\", "")}
    if not chains:
        raise CheckError("%s lists no chain" % path)
    return chains


# Netlists of an earlier stage are written from its databases, into the
# output folder only.
def write_netlists(flow, stage, out_dir, timeout):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    folder = os.path.join(out_dir, "netlists")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for level in ("lane", "top"):
        database = os.path.join(flow, level, stage + ".odb")
        if not os.path.isfile(database):
            raise CheckError("missing database %s" % database)
        netlist = os.path.join(folder, "%s_%s.v" % (level, stage))
        log_path = os.path.join(folder, "%s_%s.log" % (level, stage))
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", WRITER],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                        env=dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist))
            except subprocess.TimeoutExpired:
                raise CheckError("openroad timed out on %s" % database)
        if result.returncode != 0 or not os.path.isfile(netlist):
            raise CheckError("openroad wrote no netlist from %s (log %s)" % (database, log_path))
        paths.append(netlist)
    return paths


# ----------------------------------------------------------------------------
# Chain plan at the top ports
# ----------------------------------------------------------------------------

def plan_chains(lane, top, lane_chains, top_chains):
    plan = {}

    def add(port, entry):
        if port in plan:
            raise CheckError("scan_in[%d] starts two chains" % port)
        plan[port] = entry

    for index, (port_in, port_out, inversions) in top.chain_ends(top_chains).items():
        if port_in != port_out:
            raise CheckError("top chain %d runs from scan_in[%d] to scan_out[%d]" % (index, port_in, port_out))
        chain = top_chains[index]
        add(port_in, {"where": "top chain %d" % index, "clock": chain["clock"],
                      "flops": chain["flops"], "inversions": inversions})

    lane_ends = lane.chain_ends(lane_chains)
    instances = sorted(top.masters.get(LANE, []))
    if not instances:
        raise CheckError("top netlist has no %s instance" % LANE)
    for instance in instances:
        inputs = list(reversed(top.net(instance, "scan_in")))
        for index, (lane_in, lane_out, inversions) in sorted(lane_ends.items()):
            kind, port_in, inversions_in = top.trace(inputs[lane_in])
            if kind != "port" or not port_in.startswith("scan_in["):
                raise CheckError("%s scan_in[%d] comes from %s %s" % (instance, lane_in, kind, port_in))
            port_out = None
            for port in sorted(top.outputs):
                if not port.startswith("scan_out["):
                    continue
                kind, where, inversions_out = top.trace(port)
                if kind == "lane" and where == (instance, lane_out):
                    port_out = port
                    break
            if port_out is None:
                raise CheckError("no top scan_out is driven by %s scan_out[%d]" % (instance, lane_out))
            bit_in, bit_out = top.port_index(port_in), top.port_index(port_out)
            if bit_in != bit_out:
                raise CheckError("%s chain %d runs from scan_in[%d] to scan_out[%d]" % (instance, index, bit_in, bit_out))
            chain = lane_chains[index]
            add(bit_in, {"where": "%s chain %d" % (instance, index), "clock": chain["clock"],
                         "flops": chain["flops"], "inversions": inversions + inversions_in + inversions_out})

    ports = sorted(top.port_index(port) for port in top.inputs if port.startswith("scan_in["))
    if sorted(plan) != ports:
        raise CheckError("chains cover scan_in bits %s of %s" % (sorted(plan), ports))
    return plan


# Every scan flop of a level must sit in one of its listed chains, and only
# the reset synchronizers and the spare flops may stay out of them.
def census(netlist, chains):
    spares = [name for name in netlist.instances_matching(SCAN_FLOP) if SPARE.match(name)]
    scan = netlist.count(SCAN_FLOP) - len(spares)
    listed = sum(chain["flops"] for chain in chains.values())
    plain_flops = list(netlist.instances_matching(PLAIN_FLOP))
    strays = [name for name in plain_flops if not RESET_SYNC.search(name)]
    line = "%s scan flops %d, listed in chains %d, reset synchronizer flops %d, spare flops %d, clock gates %d" % (
        netlist.name, scan, listed, len(plain_flops) - len(strays), len(spares), netlist.count(CLOCK_GATE))
    if scan != listed:
        raise CheckError(line)
    if strays:
        raise CheckError("%s: %d flops are neither scan flops nor reset synchronizers, first %s" % (
            netlist.name, len(strays), strays[0]))
    return line


# ----------------------------------------------------------------------------
# Models and build
# ----------------------------------------------------------------------------

def run_tool(command, log_path, timeout, cwd=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["/usr/bin/time", "-v"] + command, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log_path))
    with open(log_path) as log:
        text = log.read()
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    usage = (time.time() - start, int(memory.group(1)) // 1024 if memory else 0)
    if result.returncode != 0:
        raise CheckError("%s failed with status %d (log %s)" % (command[0], result.returncode, log_path))
    return usage


def write_models(out_dir, timeout):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    commands = []
    for vt in VT_NAMES:
        for pattern in LIBERTY:
            path = os.path.join(platform, pattern % vt)
            if not os.path.isfile(path):
                raise CheckError("missing Liberty file %s" % path)
            commands.append("read_liberty -ignore_miss_func %s" % path)
    models = os.path.join(out_dir, "cell_models.v")
    commands.append("write_verilog -noattr %s" % models)
    log_path = os.path.join(out_dir, "models.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=log,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("yosys timed out writing cell models")
    if result.returncode != 0:
        raise CheckError("yosys failed on the Liberty files (log %s)" % log_path)
    with open(models) as handle:
        names = set(MODULE.findall(handle.read()))
    with open(CELLS) as handle:
        names |= set(MODULE.findall(handle.read()))
    return models, names


# Cells with no model are allowed only where no instance connects a pin,
# as with taps, fill and decap. Each gets an empty module.
def write_stubs(out_dir, netlists, modelled):
    stubs = []
    for netlist in netlists:
        for master, names in sorted(netlist.masters.items()):
            if master in modelled or master in (LANE, SRAM) or master in stubs:
                continue
            connected = [name for name in names if netlist.instances[name][1]]
            if connected:
                raise CheckError("no model for %s (%d instances, %s connected)" % (master, len(names), connected[0]))
            stubs.append(master)
    path = os.path.join(out_dir, "physical_stubs.v")
    with open(path, "w") as handle:
        for master in stubs:
            handle.write("module %s;\nendmodule\n" % master)
    return path, stubs


def build(out_dir, sources, threads, timeout):
    for tool in ("verilator", "make", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError("%s is not installed" % tool)
    for path in (BENCH, CELLS, SRAM_MODEL):
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)
    object_dir = os.path.join(out_dir, "obj")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--threads", "1", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Mdir", object_dir, "-o", "scan_shift_sim", BENCH] + sources
    return run_tool(command, os.path.join(out_dir, "build.log"), timeout)


# ----------------------------------------------------------------------------
# Simulation and comparison
# ----------------------------------------------------------------------------

def simulate(out_dir, cycles, timeout):
    trace = os.path.join(out_dir, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    log_path = os.path.join(out_dir, "sim.log")
    usage = run_tool([os.path.join(out_dir, "obj", "scan_shift_sim"), "+cycles=%d" % cycles],
                     log_path, timeout, cwd=out_dir)
    with open(log_path) as log:
        done = [DONE.match(line.strip()) for line in log]
    done = [match for match in done if match]
    if not done or min(int(done[0].group(1)), int(done[0].group(2))) < cycles:
        raise CheckError("simulation ended early (log %s)" % log_path)
    if not os.path.isfile(trace):
        raise CheckError("simulation wrote no trace")
    streams = {"C": ([], []), "P": ([], [])}
    with open(trace) as handle:
        for number, line in enumerate(handle, 1):
            match = TRACE_LINE.match(line.strip())
            if not match:
                raise CheckError("trace.txt:%d: unparsed line: %s" % (number, line.strip()))
            streams[match.group(1)][0].append(int(match.group(2), 16))
            streams[match.group(1)][1].append(int(match.group(3), 16))
    return streams, usage


# Finds the delay and polarity at which scan_out repeats scan_in, every bit.
def compare(inputs, outputs, expected_length, expected_inverted):
    sent = "".join(inputs)
    seen = "".join(outputs)
    flipped = sent.translate(str.maketrans("01", "10"))
    found = []
    for inverted, reference in ((False, sent), (True, flipped)):
        position = seen.find(reference[:PATTERN])
        while position >= 0:
            if seen[position:] == reference[:len(seen) - position]:
                found.append((position, inverted))
            position = seen.find(reference[:PATTERN], position + 1)
    polarity = {False: "true", True: "inverted"}
    if len(found) != 1:
        reference = flipped if expected_inverted else sent
        tail = seen[expected_length:]
        wrong = sum(1 for a, b in zip(tail, reference) if a != b)
        return False, "no single delay repeats scan_in (%d found), at length %d %s %d of %d bits differ" % (
            len(found), expected_length, polarity[expected_inverted], wrong, len(tail))
    length, inverted = found[0]
    compared = len(seen) - length
    text = "length %d %s, %d bits compared" % (length, polarity[inverted], compared)
    if length != expected_length:
        return False, "%s, listed %d flops" % (text, expected_length)
    if inverted != expected_inverted:
        return False, "%s, expected %s" % (text, polarity[expected_inverted])
    if compared < expected_length:
        return False, "%s, fewer than the chain's flops" % text
    return True, "%s, %d bits compared" % (polarity[inverted], compared)


def check(lane_path, top_path, lane_listing, top_listing, out_dir, threads, timeouts):
    os.makedirs(out_dir, exist_ok=True)
    lane_chains = read_chains(lane_listing)
    top_chains = read_chains(top_listing)
    lane = Netlist(lane_path, LANE)
    top = Netlist(top_path, TOP)
    print(census(lane, lane_chains))
    print(census(top, top_chains))
    plan = plan_chains(lane, top, lane_chains, top_chains)

    models, modelled = write_models(out_dir, timeouts[0])
    stubs, stubbed = write_stubs(out_dir, (lane, top), modelled)
    if stubbed:
        print("physical cells without function: %s" % " ".join(stubbed))

    sources = [top_path, lane_path, models, CELLS, SRAM_MODEL, stubs]
    build_time, build_memory = build(out_dir, sources, threads, timeouts[0])
    print("build %.0f s, %d MB" % (build_time, build_memory))

    cycles = 2 * max(entry["flops"] for entry in plan.values()) + MARGIN
    streams, (sim_time, sim_memory) = simulate(out_dir, cycles, timeouts[1])
    print("simulation %d cycles, %.1f s, %d MB" % (cycles, sim_time, sim_memory))

    failures = 0
    for port, entry in sorted(plan.items()):
        domain, bit = ("P", 0) if port == APB_PORT else ("C", port)
        clock = {"C": "clk", "P": "pclk"}[domain]
        if entry["clock"] != clock:
            raise CheckError("chain %d is clocked by %s, but the testbench shifts scan_in[%d] on %s" % (
                port, entry["clock"], port, clock))
        inputs = [str((word >> bit) & 1) for word in streams[domain][0]]
        outputs = [str((word >> bit) & 1) for word in streams[domain][1]]
        # Each QN output inverts, and so does every inverter on the port paths.
        inverted = (entry["flops"] + entry["inversions"]) % 2 == 1
        passed, text = compare(inputs, outputs, entry["flops"], inverted)
        where = "%s, clock %s" % (entry["where"], entry["clock"])
        if passed:
            print("PASS chain %d length %d  %s, %s" % (port, entry["flops"], where, text))
        else:
            failures += 1
            print("FAIL chain %d  %s, %s" % (port, where, text))
    return failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Two faults in copies of the netlists. In the lane, the second flop of the
# last chain takes SI from the chain's input, so the chain loses one flop in
# every lane. At the top, the second flop of the last chain takes SI from its
# own QN, which breaks that chain. Only those chains may fail.
def selftest(lane_path, top_path, lane_listing, top_listing, out_dir, threads, timeouts):
    os.makedirs(out_dir, exist_ok=True)
    lane_chains = read_chains(lane_listing)
    top_chains = read_chains(top_listing)
    lane = Netlist(lane_path, LANE)
    top = Netlist(top_path, TOP)
    plan = plan_chains(lane, top, lane_chains, top_chains)

    short_chain = max(lane_chains)
    first = lane_chains[short_chain]["first"]
    second = lane.successor(first)
    bad_lane = os.path.join(out_dir, "bad_lane.v")
    with open(bad_lane, "w") as handle:
        handle.write(lane.with_scan_input(second, lane.instances[first][2]["SI"]))

    broken_chain = max(top_chains)
    second = top.successor(top_chains[broken_chain]["first"])
    bad_top = os.path.join(out_dir, "bad_top.v")
    with open(bad_top, "w") as handle:
        handle.write(top.with_scan_input(second, top.instances[second][2]["QN"]))

    faulty = ["top chain %d" % broken_chain] + ["%s chain %d" % (name, short_chain) for name in top.masters[LANE]]
    expected = sorted(port for port, entry in plan.items() if entry["where"] in faulty)
    print("SELFTEST faults: lane chain %d one flop short, top chain %d broken, expect FAIL on chains %s"
          % (short_chain, broken_chain, expected))

    log_path = os.path.join(out_dir, "check.log")
    command = [sys.executable, os.path.abspath(__file__), "--lane", bad_lane, "--top", bad_top,
               "--lane-chains", lane_listing, "--top-chains", top_listing, "--out", out_dir,
               "--threads", str(threads), "--build-timeout", str(timeouts[0]), "--sim-timeout", str(timeouts[1])]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    failed = sorted(int(match.group(1)) for match in (re.match(r"^FAIL chain (\d+) ", line) for line in lines) if match)
    passed = sorted(int(match.group(1)) for match in (re.match(r"^PASS chain (\d+) ", line) for line in lines) if match)
    for line in lines:
        if line.startswith(("PASS", "FAIL")):
            print("  " + line)
    if result.returncode == 0:
        print("SELFTEST FAIL the check passed the bad netlists")
        return 1
    if failed != expected or sorted(failed + passed) != sorted(plan):
        print("SELFTEST FAIL failing chains %s, expected %s" % (failed, expected))
        return 1
    print("SELFTEST PASS the check failed chains %s and passed the others" % failed)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--stage", help="write the netlists from FLOW/LEVEL/STAGE.odb, for example 3_place")
    parser.add_argument("--lane", help="lane netlist (default FLOW/lane/6_final.v)")
    parser.add_argument("--top", help="top netlist (default FLOW/top/6_final.v)")
    parser.add_argument("--lane-chains", help="default FLOW/lane/scan_chains.txt")
    parser.add_argument("--top-chains", help="default FLOW/top/scan_chains.txt")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--sim-timeout", type=int, default=600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    lane_path = os.path.abspath(args.lane or os.path.join(args.flow, "lane", "6_final.v"))
    top_path = os.path.abspath(args.top or os.path.join(args.flow, "top", "6_final.v"))
    lane_listing = os.path.abspath(args.lane_chains or os.path.join(args.flow, "lane", "scan_chains.txt"))
    top_listing = os.path.abspath(args.top_chains or os.path.join(args.flow, "top", "scan_chains.txt"))
    out_dir = os.path.abspath(args.out)
    timeouts = (args.build_timeout, args.sim_timeout)
    try:
        if args.stage:
            lane_path, top_path = write_netlists(os.path.abspath(args.flow), args.stage, out_dir, args.sim_timeout)
        if args.selftest:
            return selftest(lane_path, top_path, lane_listing, top_listing,
                            os.path.join(out_dir, "selftest"), args.threads, timeouts)
        failures = check(lane_path, top_path, lane_listing, top_listing, out_dir, args.threads, timeouts)
    except CheckError as error:
        print("FAIL scan shift: %s" % error)
        return 1
    print("SCAN SHIFT %s" % ("PASS" if failures == 0 else "FAIL, %d chains" % failures))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

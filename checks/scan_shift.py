#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PARTITIONS = ("conv_cluster", "conv_tail")

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Chains expected per level, and the ports the bench holds
LEVELS = {
    "conv_cluster": {"chains": 4,  "clocks": ["clk"],         "high": ["rst_n", "scan_en"]},
    "conv_tail":    {"chains": 4,  "clocks": ["clk"],         "high": ["rst_n", "scan_en"]},
    "conv_top":     {"chains": 24, "clocks": ["clk", "hclk"], "high": ["rst_n", "hresetn", "scan_en", "scan_mode"]},
}

# Revision B is the top's module in the ECO's netlist
LEVELS["conv_top_revb"] = dict(LEVELS["conv_top"], module="conv_top", netlist="eco/conv_top_revb.v")

MARGIN_CYCLES = 64
SPARE_FLOP = re.compile(r"spare_flop_\d+$")


class ScanError(Exception):
    pass


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            if master in modules:
                block = modules[master]
                for pin, bits in pins.items():
                    inner = block.bits(pin)
                    for bit, inner_bit in zip(bits, inner):
                        if block.directions.get(pin) == "input":
                            self.loads.setdefault(self.find(bit), []).append((index, inner_bit))
                        else:
                            self.outputs[(index, inner_bit)] = self.find(bit)
                continue
            for pin, bits in pins.items():
                if bits and pin in ("A", "SI"):
                    self.loads.setdefault(self.find(bits[0]), []).append((index, pin))
        self.ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, index, pin):
        bits = self.module.instances[index][2].get(pin)
        return self.find(bits[0]) if bits else None


def next_stop(view, net):
    """Follow buffers and inverters from a net to the next scan input or port."""
    stops = []
    seen = set()
    frontier = [(view.find(net), 0)]
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for bit in view.ports.get(current, []):
            if bit.startswith("scan_out["):
                stops.append(("port", bit, parity))
        for index, pin in view.loads.get(current, []):
            master = view.module.instances[index][0]
            if pin == "SI" and master.startswith("SDF"):
                stops.append(("flop", index, parity))
            elif pin == "A" and re.match(r"(BUF|HB)", master):
                frontier.append((view.net_of(index, "Y"), parity))
            elif pin == "A" and re.match(r"(INV|CKINV)", master):
                frontier.append((view.net_of(index, "Y"), parity ^ 1))
            elif pin.startswith("scan_in["):
                stops.append(("block", (index, pin), parity))
    return stops


def trace(modules, views, module_name, start_bit, prefix=""):
    view = views[module_name]
    module = modules[module_name]
    flops = []
    parity = 0
    net = start_bit
    while True:
        stops = next_stop(view, net)
        if len(stops) != 1:
            described = ", ".join(str(stop[:2]) for stop in stops) or "nothing"
            raise ScanError(f"{prefix}{start_bit} in {module_name}: chain reaches {described} after {len(flops)} flops")
        kind, where, step_parity = stops[0]
        parity ^= step_parity
        if kind == "port":
            return flops, parity, where
        if kind == "flop":
            master, name, _ = module.instances[where]
            flops.append(prefix + name)
            parity ^= 1
            net = view.net_of(where, "QN")
            if net is None:
                raise ScanError(f"{prefix}{name} has no QN net")
            continue
        index, inner_bit = where
        master, name, _ = module.instances[index]
        inner_flops, inner_parity, inner_port = trace(modules, views, master, inner_bit, f"{prefix}{name}/")
        flops.extend(inner_flops)
        parity ^= inner_parity
        net = view.outputs.get((index, inner_port))
        if net is None:
            raise ScanError(f"{prefix}{name}/{inner_port} drives nothing")


def count_scan_flops(modules, module_name):
    total = 0
    for master, name, pins in modules[module_name].instances:
        if master in modules:
            total += count_scan_flops(modules, master)
        elif master.startswith("SDF"):
            total += 1
    return total


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's behavioural models use UDP tables, which Verilator cannot read,
# so the cells come from the slow Liberty. Clock gates have no function
# there and get a latch-and-gate model written here.
def write_cell_models(work, masters, memories):
    lib_dir = os.path.join(PLATFORM, "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        libraries += [
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    commands = [f"read_liberty -ignore_miss_func {os.path.join(lib_dir, name)}" for name in libraries]
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ScanError(f"cell models not written: {result.stderr.strip()[-400:]}")

    with open(models) as handle:
        known = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    for memory in memories:
        with open(memory) as handle:
            known.update(re.findall(r"^module\s+(\S+)", handle.read(), flags=re.M))
    extra = []
    for master, connected in sorted(masters.items()):
        if master in known:
            continue
        if master.startswith("ICG"):
            extra.append(
                f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK)\n"
                "      enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
        elif not connected:
            extra.append(f"module {master};\nendmodule\n")
        else:
            raise ScanError(f"no model for cell {master}")
    gates = os.path.join(work, "gates.v")
    with open(gates, "w") as handle:
        handle.write("\n".join(extra))
    return [models, gates]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_bench(work, level, chains, cycles):
    setting = LEVELS[level]
    clocks = setting["clocks"]
    top_module = setting.get("module", level)
    lines = [
        "module scan_bench;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        "  logic              clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] pattern [0:CYCLES];",
        "  integer            trace_file;",
        "",
        f"  {top_module} dut (",
    ]
    connections = [f"    .{clock} (clock)" for clock in clocks]
    connections += [f"    .{port} (1'b1)" for port in setting["high"]]
    connections += ["    .scan_in (scan_in)", "    .scan_out (scan_out)"]
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    trace_file = $fopen(\"shift.out\", \"w\");",
        "    scan_in = pattern[0];",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #2.5 clock = 1'b1;",
        "      #2.5 clock = 1'b0;",
        "      $fwrite(trace_file, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle + 1];",
        "    end",
        "    $fclose(trace_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_bench.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(work, sources, threads, seed):
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_bench", "-j", str(threads), "--Mdir", build, "-o", "scan_bench",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        raise ScanError(f"simulation build failed, see {work}/build.log")
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_bench"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{seed}"], stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        raise ScanError(f"simulation stopped with {result.returncode}, see {work}/run.log")
    with open(os.path.join(work, "shift.out")) as handle:
        return [line.strip() for line in handle if line.strip()]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a netlist in place of build/LEVEL/final.v")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    started = time.time()

    level = options.level
    top_name = LEVELS[level].get("module", level)
    paths = {name: os.path.join(options.build, name, "final.v") for name in LEVELS}
    paths[top_name] = os.path.join(options.build, LEVELS[level].get("netlist", f"{level}/final.v"))
    for override in options.netlist:
        name, path = override.split("=", 1)
        paths[name] = path
    wanted = [top_name] + (list(PARTITIONS) if top_name == "conv_top" else [])
    for name in wanted:
        if not os.path.isfile(paths[name]):
            fail(f"{level}: netlist {paths[name]} is missing")

    work = os.path.abspath(os.path.join(options.work, level))
    os.makedirs(work, exist_ok=True)

    # Chains from the netlist
    try:
        modules = netlist.read([paths[name] for name in wanted])
    except netlist.NetlistError as error:
        fail(f"{level}: {error}")
    for name in wanted:
        if name not in modules:
            fail(f"{level}: module {name} not found in {paths[name]}")
    views = {name: Connectivity(modules[name], modules) for name in wanted}

    chain_count = LEVELS[level]["chains"]
    top = modules[top_name]
    if top.ranges.get("scan_in") != (chain_count - 1, 0) or top.ranges.get("scan_out") != (chain_count - 1, 0):
        fail(f"{level}: scan ports are not [{chain_count - 1}:0]")

    chains = []
    problems = []
    on_chains = 0
    chained = set()
    for bit in range(chain_count):
        try:
            flops, parity, port = trace(modules, views, top_name, f"scan_in[{bit}]")
        except ScanError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        if port != f"scan_out[{bit}]":
            problems.append(f"chain {bit} leaves at {port}")
        if not flops:
            problems.append(f"chain {bit} holds no flop")
        on_chains += len(flops)
        chained.update(flops)
        chains.append((len(flops), parity))
    total_flops = count_scan_flops(modules, top_name)
    if on_chains != total_flops:
        problems.append(f"{total_flops - on_chains} of {total_flops} scan flops are on no chain")

    # Spare flops must shift like any other, so that a change that wires one
    # as a register leaves it testable
    spares = [name for master, name, _ in top.instances if master.startswith("SDF") and SPARE_FLOP.match(name)]
    loose = [name for name in spares if name not in chained]
    if loose:
        problems.append(f"spare flops on no chain: {', '.join(loose)}")

    # Shift a random pattern through all chains at once
    lengths = [chain[0] for chain in chains if chain]
    cycles = (max(lengths) if lengths else 0) + MARGIN_CYCLES
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles + 1)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[bit]) for bit in reversed(range(chain_count))) + "\n")

    masters = {}
    for name in wanted:
        for master, _, pins in modules[name].instances:
            if master not in modules:
                masters[master] = masters.get(master, False) or bool(pins)
    observed = []
    try:
        memories = [os.path.abspath(os.path.join("macros", name)) for name in
                    ("fakeram_256x128.v", "fakeregfile_128x64.v")]
        sources = write_cell_models(work, masters, memories) + memories + [os.path.abspath(paths[name]) for name in wanted]
        sources.append(write_bench(work, level, chain_count, cycles))
        observed = simulate(work, sources, options.threads, options.seed)
    except ScanError as error:
        problems.append(str(error))

    # Compare each chain's output with its input, delayed and inverted
    lines = [f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  result"]
    for bit, chain in enumerate(chains):
        if chain is None:
            lines.append(f"{bit:>5}  {'-':>6}  {'-':>10}  not traced")
            continue
        length, parity = chain
        verdict = "pass"
        if len(observed) < cycles:
            verdict = "not simulated"
        else:
            for cycle in range(length - 1, cycles):
                seen = observed[cycle][chain_count - 1 - bit]
                expected = str(pattern[cycle - length + 1][bit] ^ parity)
                if seen != expected:
                    verdict = f"wrong bit {seen} at cycle {cycle}"
                    break
        if verdict != "pass":
            problems.append(f"chain {bit}: {verdict}")
        lines.append(f"{bit:>5}  {length:>6}  {'odd' if parity else 'even':>10}  {verdict}")

    lines.append(f"scan flops {total_flops}, on chains {on_chains}, spare flops {len(spares)}, "
                 f"on chains {len(spares) - len(loose)}, cycles {cycles}, {time.time() - started:.0f} s")
    lines += [f"problem: {problem}" for problem in problems]
    lines.append(f"scan {level}: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(os.path.dirname(work), f"{level}.txt"), "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift simulation of the gate-level netlist through every chain."""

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

import netlist as netlist_reader
from scan_chains import ChainError, Tracer, shift_delay

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
CLOCK_PORTS = {"clk", "ahb_clk"}


def fail(message):
    print(f"scan-sim: {message}")
    print("SCAN-SIM FAIL")
    sys.exit(1)


def read(path):
    try:
        return netlist_reader.Netlist(path, netlist_reader.kit_models())
    except (OSError, netlist_reader.NetlistError) as error:
        fail(str(error))


# Netlist structure
def trace_chains(design):
    tracer = Tracer(design)
    owner = {}
    chains = {}
    problems = []
    for chain in range(CHAINS):
        try:
            elements, inverted = tracer.trace(chain, owner=owner)
        except ChainError as error:
            problems.append(str(error))
            continue
        phases = []
        domains = set()
        try:
            for element in elements:
                port, phase = tracer.capture(element)
                if port not in CLOCK_PORTS:
                    raise ChainError(f"{element} is clocked from {port}, which is not a clock port")
                phases.append(phase)
                if tracer.kind(element) == "scan_flop":
                    domains.add(port)
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        chains[chain] = {
            "elements": elements,
            "inverted": inverted,
            "flops": sum(1 for element in elements if tracer.kind(element) == "scan_flop"),
            "latches": sum(1 for element in elements if tracer.kind(element) == "latch"),
            "domains": sorted(domains),
            "delay": shift_delay(phases),
        }

    scan_flops = tracer.cells_of("scan_flop")
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, for example {', '.join(unchained[:3])}")
        for ring in tracer.loops(unchained):
            problems.append(f"{len(ring)} elements form a closed loop that no scan_in reaches, from {ring[0]}")
    plain = tracer.cells_of("flop")
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, for example {', '.join(plain[:3])}")

    # Scan enable of every scan flop and clock gate
    stray = []
    for name in scan_flops + tracer.cells_of("clock_gate"):
        if "SCE" not in design.directions[design.cells[name].type]:
            continue
        net = design.net(name, "SCE")
        port, inverted = tracer.source(net, through_gates=False) if net is not None else (None, True)
        if port != "scan_en" or inverted is not False:
            stray.append(name)
    if stray:
        problems.append(f"{len(stray)} SCE pins do not follow scan_en, for example {', '.join(stray[:3])}")
    return chains, problems, len(scan_flops)


# Bad inputs
def instance_span(text, name):
    for pattern in (r"\\" + re.escape(name) + r"\s+\(", r"\s" + re.escape(name) + r"\s*\("):
        match = re.search(pattern, text)
        if match:
            end = text.index(");", match.end())
            return match.start(), end
    raise KeyError(name)


def scan_data_text(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if not match:
        raise KeyError(f"{name} has no SCD connection")
    return match.start(1), match.end(1)


def write_fault(source, target, fault, chains):
    """A copy of the netlist with one chain cut, or with the scan inputs of
    two flops in different chains swapped."""
    text = open(source).read()
    if fault == "cut":
        victim = chains[3]["elements"][len(chains[3]["elements"]) // 2]
        start, end = scan_data_text(text, victim)
        print(f"scan-sim: fault: scan input of {victim} (chain 3) tied low")
        text = text[:start] + "1'b0" + text[end:]
    else:
        first = chains[2]["elements"][len(chains[2]["elements"]) // 2]
        second = chains[5]["elements"][len(chains[5]["elements"]) // 3]
        first_span = scan_data_text(text, first)
        second_span = scan_data_text(text, second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        print(f"scan-sim: fault: scan inputs of {first} (chain 2) and {second} (chain 5) swapped")
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:start] + net + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


# Simulation
def run(command, log, timeout, what):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{what} timed out after {timeout} s (log {log})")
        except OSError as error:
            fail(f"{what} could not start: {error}")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} exited with {result.returncode} (log {log})")
    print(f"scan-sim: {what} took {time.time() - started:.0f} s")


def simulate(simulator, netlist_path, build, cycles, patterns, jobs, timeout):
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [
        os.path.join(HERE, "scan_tb.sv"),
        os.path.join(HERE, "sram_blackbox.sv"),
        os.path.join(models, "primitives.v"),
        os.path.join(models, "sky130_fd_sc_hd.v"),
        netlist_path,
    ]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    pattern_file = os.path.join(build, "patterns.hex")
    out_file = os.path.join(build, "scan_out.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:02x}\n")
    if os.path.exists(out_file):
        os.remove(out_file)

    plusargs = [f"+patterns={pattern_file}", f"+out={out_file}", f"+cycles={cycles}"]
    # The kit's models need FUNCTIONAL, and UNIT_DELAY gives every flop a
    # clock-to-output delay of 1 ns so that no edge races its own data.
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            fail("verilator is not on PATH")
        objects = os.path.join(build, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        build_command = [
            "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_tb",
            "-Mdir", objects, "-o", "scan_tb", *defines,
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
            "-CFLAGS", "-O1", *sources,
        ]
        run_command = [os.path.join(objects, "scan_tb"), *plusargs]
    else:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} is not on PATH")
        image = os.path.join(build, "scan_tb.vvp")
        build_command = ["iverilog", "-g2012", *defines, "-s", "scan_tb", "-o", image, *sources]
        run_command = ["vvp", "-n", image, *plusargs]
    run(build_command, os.path.join(build, f"{simulator}.log"), timeout, f"{simulator} build")
    run(run_command, os.path.join(build, "simulation.log"), timeout, "shift simulation")

    if not os.path.isfile(out_file):
        fail(f"the simulation wrote no {out_file}")
    lines = open(out_file).read().split()
    if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        fail(f"{out_file} holds {len(lines)} lines, expected {cycles} samples and an end line")
    samples = []
    for line in lines[:-1]:
        if not re.fullmatch(r"[01xXzZ]{8}", line):
            fail(f"cannot read the sample {line!r}")
        samples.append(line[::-1])
    return [[sample[chain] for sample in samples] for chain in range(CHAINS)]


def delays_seen(sent, received, inverted, tail):
    """Every delay at which the output repeats the input for the rest of the run."""
    found = []
    for delay in range(0, len(sent) - tail + 1):
        if all(received[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, len(sent))):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/ophelia/6_final.v")
    parser.add_argument("--build", default="build/scan/shift")
    parser.add_argument("--fault", choices=["cut", "swap"], help="run on a copy with a cut chain or two swapped hops")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} does not exist")
    os.makedirs(arguments.build, exist_ok=True)
    netlist_path = arguments.netlist
    design = read(netlist_path)

    if arguments.fault:
        chains, problems, _ = trace_chains(design)
        if problems or len(chains) < CHAINS:
            fail("the netlist must be good before a fault is put in: " + "; ".join(problems))
        netlist_path = os.path.join(arguments.build, f"fault_{arguments.fault}.v")
        try:
            write_fault(arguments.netlist, netlist_path, arguments.fault, chains)
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot put the fault in: {error}")
        design = read(netlist_path)

    # Chains in the netlist
    chains, problems, scan_flop_count = trace_chains(design)
    for problem in problems:
        print(f"scan-sim: {problem}")
    lengths = [chains[chain]["flops"] for chain in chains]
    print(f"scan-sim: {scan_flop_count} scan flops, {len(chains)} of {CHAINS} chains traced"
          + (f", {min(lengths)} to {max(lengths)} flops" if lengths else ""))

    # Shift a pattern of its own through every chain, long enough to come
    # out again and be compared for 256 clocks. A chain that could not be
    # traced may have taken on part of another, so it gets twice the time.
    tail = 256
    longest = max([chains[chain]["delay"] for chain in chains] + [scan_flop_count // CHAINS + 1])
    cycles = (longest if not problems else 2 * longest) + tail
    generator = random.Random(arguments.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    simulation_netlist = os.path.join(arguments.build, "netlist.v")
    try:
        renamed = netlist_reader.rename_clashes(design, netlist_path, simulation_netlist)
    except (OSError, netlist_reader.NetlistError) as error:
        fail(str(error))
    if renamed:
        print(f"scan-sim: note: the netlist is not legal Verilog, since {renamed} cells share their name with a net; "
              f"the simulated copy renames them")
    received = simulate(arguments.simulator, simulation_netlist, arguments.build, cycles, patterns, arguments.jobs, arguments.timeout)

    passed = 0
    for chain in range(CHAINS):
        if chain not in chains:
            # Look for the pattern on every output, to show where the chain went
            places = []
            for output in range(CHAINS):
                for inverted in (0, 1):
                    places += [(output, delay) for delay in delays_seen(patterns[chain], received[output], inverted, tail)]
            where = ", ".join(f"scan_out[{output}] after {delay} clocks" for output, delay in places[:3])
            print(f"chain {chain}: not traced, its pattern leaves {where or 'no scan_out'}: FAIL")
            continue
        info = chains[chain]
        seen = delays_seen(patterns[chain], received[chain], info["inverted"], tail)
        good = seen == [info["delay"]]
        passed += good
        latch_text = f"{info['latches']} lockup latch{'' if info['latches'] == 1 else 'es'}"
        seen_text = ", ".join(str(delay) for delay in seen[:4]) if seen else "never"
        print(f"chain {chain}: {info['flops']} flops, {latch_text}, {' and '.join(info['domains'])}, "
              f"expected after {info['delay']} clocks, seen after {seen_text}: {'pass' if good else 'FAIL'}")

    if passed == CHAINS and not problems:
        print("SCAN-SIM PASS")
        return 0
    print("SCAN-SIM FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

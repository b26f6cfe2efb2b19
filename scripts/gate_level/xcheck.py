#!/usr/bin/env python3
"""Four-state simulation of the gate-level netlist after reset, in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist as netlist_reader
from scan_chains import Tracer

HERE = os.path.dirname(os.path.abspath(__file__))
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def fail(message):
    print(f"xcheck: {message}")
    print("XCHECK FAIL")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def output_flop(design, port):
    """The flop behind an output port, through buffers and inverters."""
    tracer = Tracer(design)
    net = design.port_net(port)
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            break
        cell_name = driver[0]
        kind = tracer.kind(cell_name)
        if kind in ("buffer", "inverter"):
            net = design.net(cell_name, "A")
            continue
        if kind in ("scan_flop", "flop"):
            return cell_name
        break
    raise netlist_reader.NetlistError(f"{port} does not come from a flop")


def remove_reset(source, target, design, port):
    """A copy of the netlist in which the flop that drives port has its
    asynchronous reset or set tied off."""
    flop = output_flop(design, port)
    pins = design.cells[flop].pins
    pin = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
    if pin is None:
        raise netlist_reader.NetlistError(f"{flop}, which drives {port}, has no reset")
    text = open(source).read()
    match = re.search(r"(?<=\s)" + re.escape(escaped(flop).rstrip()) + r"\s*\(", text)
    if not match:
        raise netlist_reader.NetlistError(f"cannot find {flop} in {source}")
    end = text.index(");", match.end())
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, match.end(), end)
    if not connection:
        raise netlist_reader.NetlistError(f"{flop} has no {pin} connection")
    print(f"xcheck: fault: {pin} of {flop}, which drives {port}, tied high")
    with open(target, "w") as handle:
        handle.write(text[:connection.start(1)] + "1'b1" + text[connection.end(1):])


def sram_copy(source, target):
    """The kit's SRAM model with its memory declared before first use.

    The model reads mem in a $display above the line that declares it,
    which Icarus rejects. The copy moves that one line up to the module's
    first register."""
    text = open(source).read()
    declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.MULTILINE)
    first_register = re.search(r"^\s*reg\s", text, re.MULTILINE)
    if not declaration or not first_register or first_register.start() >= declaration.start():
        raise netlist_reader.NetlistError(f"{source} no longer has the layout that the copy expects")
    text = text[:declaration.start()] + text[declaration.end():]
    text = text[:first_register.start()] + declaration.group() + text[first_register.start():]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/ophelia/6_final.v")
    parser.add_argument("--build", default="build/scan/xcheck")
    parser.add_argument("--fault", choices=["reset"], help="run on a copy in which ahb_readyout's flop has no reset")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--id", default="4F520102", help="the ID register's value in hex, which names the revision")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[0-9A-Fa-f]{8}", arguments.id):
        fail(f"--id {arguments.id} is not eight hex digits")

    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    models = os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sram_model = os.path.join(root, f"sky130A/libs.ref/sky130_sram_macros/verilog/{SRAM}.v")
    for path in (arguments.netlist, os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"), sram_model):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    os.makedirs(arguments.build, exist_ok=True)

    try:
        design = netlist_reader.Netlist(arguments.netlist, netlist_reader.kit_models())
        netlist_path = arguments.netlist
        if arguments.fault:
            netlist_path = os.path.join(arguments.build, "fault_reset.v")
            remove_reset(arguments.netlist, netlist_path, design, "ahb_readyout")
            design = netlist_reader.Netlist(netlist_path, netlist_reader.kit_models())
        simulation_netlist = os.path.join(arguments.build, "netlist.v")
        renamed = netlist_reader.rename_clashes(design, netlist_path, simulation_netlist)
        sram_path = os.path.join(arguments.build, f"{SRAM}.v")
        sram_copy(sram_model, sram_path)
    except (OSError, netlist_reader.NetlistError) as error:
        fail(str(error))
    if renamed:
        print(f"xcheck: note: the netlist is not legal Verilog, since {renamed} cells share their name with a net; "
              f"the simulated copy renames them")

    # The kit's SRAM model prints every access unless told otherwise
    macros = sorted(name for name, cell in design.cells.items() if cell.type == SRAM)
    if not macros:
        fail(f"the netlist has no {SRAM}")
    with open(os.path.join(arguments.build, "xcheck_sram.vh"), "w") as handle:
        for name in macros:
            handle.write(f"defparam dut.{escaped(name)}.VERBOSE = 0;\n")

    image = os.path.join(arguments.build, "xcheck.vvp")
    command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", arguments.build,
        "-s", "xcheck_tb", f"-Pxcheck_tb.ID_VALUE=32'h{arguments.id}", "-o", image,
        os.path.join(HERE, "xcheck_tb.sv"),
        os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
        sram_path, simulation_netlist,
    ]
    for step, what in ((command, "iverilog"), (["vvp", "-n", image], "simulation")):
        log = os.path.join(arguments.build, f"{what}.log")
        started = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(step, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                fail(f"{what} timed out after {arguments.timeout} s (log {log})")
        if result.returncode != 0:
            print("\n".join(open(log).read().splitlines()[-15:]))
            fail(f"{what} exited with {result.returncode} (log {log})")
        print(f"xcheck: {what} took {time.time() - started:.0f} s")

    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("xcheck:"):
            print(line)
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if verdicts != ["XCHECK PASS"]:
        fail(f"the bench ended without a pass (log {log})")
    print("XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

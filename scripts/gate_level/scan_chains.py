"""Scan chains as the gate-level netlist wires them."""

import math


def pin_set(netlist, cell_type):
    return netlist.directions[cell_type]


def kind_of(netlist, cell_type):
    pins = pin_set(netlist, cell_type)
    names = set(pins)
    if names == {"A", "X"}:
        return "buffer"
    if names == {"A", "Y"}:
        return "inverter"
    if "GCLK" in names:
        return "clock_gate"
    if {"SCD", "SCE", "Q"} <= names and names & {"CLK", "CLK_N"}:
        return "scan_flop"
    if {"D", "Q"} <= names and names & {"GATE", "GATE_N"}:
        return "latch"
    if {"D", "Q"} <= names and names & {"CLK", "CLK_N"}:
        return "flop"
    return "other"


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {}
        for cell in netlist.cells.values():
            if cell.type not in self.kinds:
                self.kinds[cell.type] = kind_of(netlist, cell.type)

    def kind(self, cell_name):
        return self.kinds[self.netlist.cells[cell_name].type]

    def cells_of(self, kind):
        return [cell.name for cell in self.netlist.cells.values() if self.kinds[cell.type] == kind]

    # Clock and enable sources
    def source(self, net, through_gates):
        """The input port behind a net, through buffers, inverters and,
        for clocks, clock gates. Returns (port, inverted) or (None, reason)."""
        inverted = False
        for _ in range(256):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, f"net {net[0]} has no driver"
            cell_name, pin, index = driver
            if cell_name == "<port>":
                return pin if index is None else f"{pin}[{index}]", inverted
            kind = self.kind(cell_name)
            if kind == "buffer":
                net = self.netlist.net(cell_name, "A")
            elif kind == "inverter":
                net = self.netlist.net(cell_name, "A")
                inverted = not inverted
            elif kind == "clock_gate" and through_gates:
                net = self.netlist.net(cell_name, "CLK")
            else:
                return None, f"net {net[0]} comes from {cell_name} ({self.netlist.cells[cell_name].type})"
            if net is None:
                return None, f"{cell_name} has an open input"
        return None, "buffer loop"

    def capture(self, cell_name):
        """Clock port and the phase in which the element takes its data:
        'rise' or 'fall' for a flop, 'low' or 'high' for a transparent latch."""
        cell = self.netlist.cells[cell_name]
        kind = self.kinds[cell.type]
        pins = pin_set(self.netlist, cell.type)
        if kind == "scan_flop":
            pin = "CLK" if "CLK" in pins else "CLK_N"
            active_high = pin == "CLK"
        else:
            pin = "GATE" if "GATE" in pins else "GATE_N"
            active_high = pin == "GATE"
        net = self.netlist.net(cell_name, pin)
        if net is None:
            raise ChainError(f"{cell_name} has no clock")
        port, inverted = self.source(net, through_gates=True)
        if port is None:
            raise ChainError(f"{cell_name}: clock {inverted}")
        active_high ^= inverted
        if kind == "scan_flop":
            return port, "rise" if active_high else "fall"
        return port, "high" if active_high else "low"

    # Chain hops
    def successors(self, net):
        """Chain elements reached from a net through buffers and inverters,
        as (cell or '<port>', pin or port name, index, inverted)."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell_name, pin, index in self.netlist.loads.get(net, []):
                if cell_name == "<port>":
                    found.append((cell_name, pin, index, inverted))
                    continue
                kind = self.kind(cell_name)
                if kind == "scan_flop" and pin == "SCD":
                    found.append((cell_name, pin, index, inverted))
                elif kind == "latch" and pin == "D":
                    found.append((cell_name, pin, index, inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.netlist.net(cell_name, "X" if kind == "buffer" else "Y")
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter")))
        return [item for item in found if not (item[0] == "<port>" and item[1] != "scan_out")]

    def trace(self, chain, out_prefix="scan_out", in_prefix="scan_in", owner=None):
        """Follow one chain from its input port. owner maps each element
        already placed in a chain to that chain, so merged chains are seen."""
        owner = {} if owner is None else owner
        elements = []
        net = self.netlist.port_net(in_prefix, chain)
        inverted = False
        while True:
            nexts = []
            for output, output_inverted in self.outputs(elements[-1] if elements else None, net):
                for item in self.successors(output):
                    nexts.append((item[0], item[1], item[2], item[3] ^ output_inverted))
            if not nexts:
                where = elements[-1] if elements else f"{in_prefix}[{chain}]"
                raise ChainError(f"chain {chain} is broken after {where}: it reaches no scan input and no {out_prefix}")
            if len(nexts) > 1:
                where = elements[-1] if elements else f"{in_prefix}[{chain}]"
                targets = ", ".join(f"{n[1]}[{n[2]}]" if n[0] == "<port>" else f"{n[0]}.{n[1]}" for n in nexts[:4])
                raise ChainError(f"chain {chain} forks after {where} into {targets}")
            cell_name, pin, index, hop_inverted = nexts[0]
            inverted ^= hop_inverted
            if cell_name == "<port>":
                if index != chain:
                    raise ChainError(f"chain {chain} ends on {out_prefix}[{index}]")
                return elements, inverted
            if cell_name in owner:
                if owner[cell_name] == chain:
                    raise ChainError(f"chain {chain} loops back to {cell_name} after {len(elements)} elements")
                raise ChainError(f"chain {chain} merges into chain {owner[cell_name]} at {cell_name}")
            owner[cell_name] = chain
            elements.append(cell_name)
            net = None
            if len(elements) > 200000:
                raise ChainError(f"chain {chain} has no end")

    def loops(self, cells):
        """Closed rings among cells that no scan_in reaches."""
        rings = []
        done = set()
        for start in cells:
            path = []
            position = {}
            cell_name = start
            while cell_name is not None and cell_name not in done and cell_name not in position:
                position[cell_name] = len(path)
                path.append(cell_name)
                nexts = [item for output, _ in self.outputs(cell_name, None) for item in self.successors(output)]
                cell_name = nexts[0][0] if len(nexts) == 1 and nexts[0][0] != "<port>" else None
            if cell_name in position:
                rings.append(path[position[cell_name]:])
            done.update(path)
        return rings

    def outputs(self, cell_name, net):
        if cell_name is None:
            return [(net, False)]
        found = []
        for pin, inverted in (("Q", False), ("Q_N", True)):
            if pin in self.netlist.cells[cell_name].pins:
                output = self.netlist.net(cell_name, pin)
                if output is not None:
                    found.append((output, inverted))
        return found


def shift_delay(phases):
    """Shift clocks from scan_in to scan_out for a chain whose elements take
    data in the given phases.

    Time runs in half periods, with rising edges at even numbers. The bench
    changes scan_in a quarter period after a rising edge (0.5) and samples
    scan_out just before the next rising edge (1.95)."""
    time = 0.5
    for phase in phases:
        if phase == "rise":
            time = math.floor(time / 2) * 2 + 2
        elif phase == "fall":
            time = math.floor((time - 1) / 2) * 2 + 3
        elif phase == "low":
            if math.floor(time) % 2 == 0:
                time = math.floor(time) + 1
        elif phase == "high":
            if math.floor(time) % 2 == 1:
                time = math.floor(time) + 1
        else:
            raise ValueError(phase)
    return math.ceil((time - 1.95) / 2)

#!/usr/bin/env python3
"""Check one revision's hand-off views against its database."""

import argparse
import hashlib
import json
import os
import re
import shutil
import statistics
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT", "I": "INPUT", "O": "OUTPUT", "B": "INOUT"}
SUPPLIES = ("POWER", "GROUND")
SIGNOFF_PARTS = ("timing", "ir", "drc", "lvs")
PROJECT_REPORTS = {
    "utilization": r"\b(PASS|FAIL)\b",
    "cell_count": r"\b(PASS|FAIL)\b",
    "clock_skew": r"\b(PASS|FAIL)\b",
    "clock_sinks": None,
    "scan_sim": r"^SCAN-SIM (PASS|FAIL)$",
    "xcheck": r"^XCHECK (PASS|FAIL)$",
}
FAULTS = ("lef-pin", "gds-size", "liberty-clock", "liberty-corner", "spef-net", "sdc-period", "netlist-port", "missing")


class Problems:
    def __init__(self):
        self.found = []

    def check(self, view, good, text):
        print(f"{view}: {text}: {'ok' if good else 'FAIL'}")
        if not good:
            self.found.append(f"{view}: {text}")
        return good


def guarded(problems, path, check, *arguments):
    # A view that cannot be parsed fails like any other fault.
    try:
        return check(problems, path, *arguments)
    except (OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
        problems.check(os.path.basename(path), False, f"cannot be read ({type(error).__name__}: {error})")
        return None


def plain(name):
    return name.replace("\\", "")


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Database
def read_database(openroad, database, scratch):
    facts_path = os.path.join(scratch, "database.txt")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    environment = dict(os.environ, CHECK_DB=database, CHECK_FACTS=facts_path)
    log_path = os.path.join(scratch, "database.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "database.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"check_views: cannot read {database}: {error}")
    if result.returncode != 0 or not os.path.exists(facts_path):
        sys.exit(f"check_views: cannot read {database} (log {log_path})")
    facts = {"ports": {}, "nets": {}, "masters": {}}
    for line in open(facts_path):
        kind, _, rest = line.rstrip("\n").partition(" ")
        if kind == "design":
            facts["design"] = rest
        elif kind == "die":
            facts["die"] = tuple(float(value) for value in rest.split())
        elif kind == "port":
            name, direction, signal = rest.split()
            facts["ports"][name] = (direction, signal)
        elif kind == "net":
            terms, name = rest.split(" ", 1)
            facts["nets"][plain(name)] = int(terms)
        elif kind == "master":
            name, count = rest.split()
            facts["masters"][name] = int(count)
    return facts


def signal_ports(facts):
    return {name: direction for name, (direction, signal) in facts["ports"].items() if signal not in SUPPLIES}


def compare_pins(problems, view, found, expected):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    problems.check(view, not missing, f"{len(expected)} ports of the database present" +
                   (f", missing {listed(missing)}" if missing else ""))
    problems.check(view, not extra, "no port that the database lacks" + (f", extra {listed(extra)}" if extra else ""))
    turned = {name for name in set(found) & set(expected) if found[name] != expected[name]}
    problems.check(view, not turned, "directions as in the database" +
                   (f", differ on {listed(f'{name} {found[name]}' for name in turned)}" if turned else ""))


# LEF
def check_lef(problems, path, facts, design):
    view = os.path.basename(path)
    size, pins, macro, pin, in_pin = None, {}, None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE" and not in_pin:
            size = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin, in_pin = words[1], True
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif in_pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif in_pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif in_pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            in_pin = False
    problems.check(view, macro == design, f"macro {macro}")
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    problems.check(view, size is not None and abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
                   f"SIZE {size[0]:.3f} x {size[1]:.3f} um against the die's {width:.3f} x {height:.3f} um"
                   if size else "no SIZE")
    compare_pins(problems, view, {name: pin["direction"] for name, pin in pins.items()},
                 {name: direction for name, (direction, signal) in facts["ports"].items()})
    wrong_use = [name for name, (direction, signal) in facts["ports"].items()
                 if name in pins and (signal in SUPPLIES) != (pins[name]["use"] in SUPPLIES)]
    problems.check(view, not wrong_use, "supply pins marked USE POWER or GROUND" +
                   (f", not {listed(wrong_use)}" if wrong_use else ""))


# GDS
def check_gds(problems, path, facts, design):
    import klayout.db as kdb
    view = os.path.basename(path)
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not problems.check(view, len(tops) == 1 and tops[0].name == design,
                          f"top cell {', '.join(cell.name for cell in tops) or 'none'}"):
        return
    box = tops[0].dbbox()
    die = facts["die"]
    tolerance = layout.dbu / 2
    good = all(abs(found - wanted) < tolerance for found, wanted in zip((box.left, box.bottom, box.right, box.top), die))
    text = (f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um against the die's "
            f"({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
    if not good:
        outside = []
        for index in layout.layer_indexes():
            layer_box = tops[0].dbbox(index)
            if not layer_box.empty() and (layer_box.left < die[0] - tolerance or layer_box.bottom < die[1] - tolerance or
                                          layer_box.right > die[2] + tolerance or layer_box.top > die[3] + tolerance):
                outside.append(f"{layout.get_info(index)} from ({layer_box.left:.3f}, {layer_box.bottom:.3f}) "
                               f"to ({layer_box.right:.3f}, {layer_box.top:.3f})")
        if outside:
            text += f", outside it on {', '.join(outside)}"
    problems.check(view, good, text)

    masters = facts["masters"]
    count = sum(1 for instance in tops[0].each_inst() if instance.cell.name in masters)
    total = sum(masters.values())
    problems.check(view, count == total, f"{count} instances of the database's masters against its {total}")


# Verilog
def read_verilog_module(path, design):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\s*\(", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[start.end():end], flags=re.S)
    ports, statements = {}, body.split(";")
    for statement in statements[1:]:
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = " ".join(words[1:])
        declaration = re.sub(r"^(wire|reg)\s+", "", declaration)
        found = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", declaration)
        names = (found.group(3) if found else declaration).split(",")
        for name in (name.strip() for name in names):
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[words[0]]
            else:
                ports[name] = DIRECTIONS[words[0]]
    return ports, statements


def check_netlist(problems, path, facts, design, supplies, instances):
    view = os.path.basename(path)
    module = read_verilog_module(path, design)
    if not problems.check(view, module is not None, f"module {design}"):
        return
    ports, statements = module
    expected = {name: direction for name, (direction, signal) in facts["ports"].items()
                if supplies or signal not in SUPPLIES}
    compare_pins(problems, view, ports, expected)
    if instances:
        masters = facts["masters"]
        count = sum(1 for statement in statements if statement.split()[:1] and statement.split()[0] in masters)
        total = sum(masters.values())
        problems.check(view, count == total, f"{count} instances against the database's {total}")


# Liberty
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    # A simple attribute ends at a semicolon or at the end of its line, since
    # write_timing_model leaves the semicolon off the cell's area.
    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ("\n", ";"):
                continue
            if token == "}":
                return node
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    values.append(tokens[position].strip('"'))
                    position += 1
                node["attributes"][token] = " ".join(values)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                child = {"name": token, "arguments": arguments, "attributes": {}, "groups": []}
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child.update(group())
                node["groups"].append(child)
        return node

    return group()


def children(node, name):
    return [child for child in node["groups"] if child["name"] == name]


def corner_conditions(corner):
    found = re.match(r"^[a-z]+_(n?)(\d+)C_(\d+)v(\d+)$", corner)
    if not found:
        sys.exit(f"check_views: cannot read a temperature and a supply from the corner name {corner}")
    temperature = -float(found.group(2)) if found.group(1) else float(found.group(2))
    return temperature, float(f"{found.group(3)}.{found.group(4)}")


def check_liberty(problems, path, facts, design, corner, clocks):
    view = os.path.basename(path)
    root = parse_liberty(open(path).read())
    libraries = children(root, "library")
    if not problems.check(view, len(libraries) == 1, "one library"):
        return None
    library = libraries[0]
    name = library["arguments"][0] if library["arguments"] else ""
    wanted = os.path.splitext(view)[0]
    problems.check(view, name == wanted, f"library {name}")
    temperature, voltage = corner_conditions(corner)
    found_temperature = float(library["attributes"].get("nom_temperature", "nan"))
    found_voltage = float(library["attributes"].get("nom_voltage", "nan"))
    problems.check(view, abs(found_temperature - temperature) < 0.01 and abs(found_voltage - voltage) < 0.001,
                   f"nom_temperature {found_temperature:g} C and nom_voltage {found_voltage:g} V for {corner}")
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [design]]
    if not problems.check(view, len(cells) == 1, f"cell {design}"):
        return None
    cell = cells[0]
    die = facts["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    found_area = float(cell["attributes"].get("area", "nan"))
    problems.check(view, abs(found_area - area) < 1.0, f"area {found_area:,.0f} um2 against the die's {area:,.0f}")

    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            pins[pin["arguments"][0]] = pin
    compare_pins(problems, view, {name: DIRECTIONS.get(pin["attributes"].get("direction"), "none")
                                  for name, pin in pins.items()}, signal_ports(facts))
    supplies = {name for name, (direction, signal) in facts["ports"].items() if signal in SUPPLIES}
    pg_pins = {pin["arguments"][0] for pin in children(cell, "pg_pin")}
    problems.check(view, pg_pins == supplies, f"pg_pins {listed(pg_pins) or 'none'} for the supply ports")

    clock_pins = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    problems.check(view, clock_pins == set(clocks), f"clock pins {listed(clock_pins) or 'none'}, as the SDC's clocks")
    related = {}
    for pin in pins.values():
        for timing in children(pin, "timing"):
            if timing["attributes"].get("timing_type", "").startswith(("setup", "hold")):
                clock = timing["attributes"].get("related_pin")
                related[clock] = related.get(clock, 0) + 1
    for clock in sorted(clocks):
        problems.check(view, related.get(clock, 0) > 0, f"{related.get(clock, 0)} setup and hold arcs on {clock}")

    # Clock to output, to tell the corners apart
    delays = []
    for pin in pins.values():
        for timing in children(pin, "timing"):
            if timing["attributes"].get("timing_type") != "rising_edge":
                continue
            for table in children(timing, "cell_rise"):
                values = [float(value) for entry in children(table, "values") for argument in entry["arguments"]
                          for value in argument.split(",") if value.strip()]
                if values:
                    delays.append(max(values))
    if not problems.check(view, bool(delays), f"{len(delays)} clock-to-output arcs"):
        return None
    return statistics.median(delays)


# SPEF
def check_spef(problems, path, facts, design):
    view = os.path.basename(path)
    names, ports, nets, total = {}, {}, set(), 0.0
    header_design, section = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                nets.add(plain(names.get(words[1], words[1])))
                total += float(words[2])
            elif section == "nets":
                continue
            elif line.startswith("*DESIGN "):
                header_design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif re.match(r"\*[A-Z]", line):
                section = None
            elif section == "names" and len(line.split()) == 2:
                number, name = line.split()
                names[number] = name
            elif section == "ports" and len(line.split()) >= 2:
                words = line.split()
                ports[plain(names.get(words[0], words[0]))] = DIRECTIONS.get(words[1], words[1])
    problems.check(view, header_design == design, f"*DESIGN {header_design}")
    compare_pins(problems, view, ports, signal_ports(facts))
    expected = {name for name, terms in facts["nets"].items() if terms >= 2}
    missing = expected - nets
    unknown = nets - set(facts["nets"])
    problems.check(view, not missing, f"{len(nets)} nets cover the database's {len(expected)} connected nets" +
                   (f", missing {listed(missing)}" if missing else ""))
    problems.check(view, not unknown, "no net that the database lacks" + (f", extra {listed(unknown)}" if unknown else ""))
    return total


# SDC
def check_sdc(problems, path, facts, mode, clocks):
    view = os.path.basename(path)
    found = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words[:1] != ["create_clock"]:
            continue
        name = words[words.index("-name") + 1] if "-name" in words else None
        period = float(words[words.index("-period") + 1]) if "-period" in words else None
        source = re.search(r"\[get_ports\s+\{?([^\s\]}]+)", line)
        found[name] = (period, source.group(1) if source else None)
    for name, period in sorted(clocks.items()):
        got = found.get(name)
        problems.check(view, got is not None and abs(got[0] - period) < 1e-6,
                       f"{mode} clock {name} at {got[0] if got else 'no'} ns, {period:g} specified")
        if got:
            direction = facts["ports"].get(got[1], ("none",))[0]
            problems.check(view, direction == "INPUT", f"{name} from the input port {got[1]}")
    extra = set(found) - set(clocks)
    problems.check(view, not extra, "no other clock" + (f", found {listed(extra)}" if extra else ""))


# Reports
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_reports(problems, stem, design, database, gds):
    view = os.path.basename(stem) + "_signoff.json"
    if problems.check(view, os.path.isfile(stem + "_signoff.json"), "present"):
        report = json.load(open(stem + "_signoff.json"))
        print(f"{view}: verdict {report.get('verdict')}")
        problems.check(view, report.get("top") == design, f"top {report.get('top')}")
        hashes = set(report.get("inputs", {}).values())
        problems.check(view, sha256(database) in hashes, "run on this database")
        if os.path.isfile(gds):
            problems.check(view, sha256(gds) in hashes, "run on this GDS")
    for part in SIGNOFF_PARTS:
        folder = os.path.join(stem + "_signoff", part)
        count = sum(len(files) for _, _, files in os.walk(folder))
        problems.check(os.path.basename(stem) + "_signoff", count > 0, f"{count} {part} reports")
    for name, verdict in PROJECT_REPORTS.items():
        path = f"{stem}_{name}.rpt"
        view = os.path.basename(path)
        if not problems.check(view, os.path.isfile(path) and os.path.getsize(path) > 0, "present"):
            continue
        if verdict:
            lines = [line.strip() for line in open(path) if re.search(verdict, line.strip())]
            problems.check(view, bool(lines), f"{len(lines)} verdict lines")


# Faults
def plant(fault, views, stem, scratch, corners):
    copy = os.path.join(scratch, f"fault_{fault}")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))
    base = os.path.basename(stem)

    def replace(name, change):
        target = os.path.join(copy, name)
        text = open(os.path.join(views, name)).read()
        changed = change(text)
        if changed == text:
            sys.exit(f"check_views: the fault {fault} changed nothing in {name}")
        os.remove(target)
        open(target, "w").write(changed)
        print(f"check_views: fault {fault} planted in {target}")

    if fault == "lef-pin":
        replace(f"{base}.lef", lambda text: re.sub(r"  PIN hit_data\[5\]\n.*?  END hit_data\[5\]\n", "", text, flags=re.S))
    elif fault == "gds-size":
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(os.path.join(views, f"{base}.gds"))
        top = layout.top_cells()[0]
        box = top.bbox()
        # A boundary 10 um wider, as from a DEF of another outline
        top.shapes(layout.layer(235, 4)).insert(kdb.Box(box.left, box.bottom, box.right + 10000, box.top))
        target = os.path.join(copy, f"{base}.gds")
        os.remove(target)
        layout.write(target)
        print(f"check_views: fault {fault} planted in {target}")
    elif fault == "liberty-clock":
        replace(f"{base}_{corners[0]}.lib",
                lambda text: re.sub(r'(pin\("clk"\) \{\s*direction : input;\s*)clock : true;\s*', r"\1", text))
    elif fault == "liberty-corner":
        target = os.path.join(copy, f"{base}_{corners[-1]}.lib")
        os.remove(target)
        text = open(os.path.join(views, f"{base}_{corners[0]}.lib")).read()
        open(target, "w").write(text.replace(f"{base}_{corners[0]}", f"{base}_{corners[-1]}"))
        print(f"check_views: fault {fault}: {corners[0]} model written as {target}")
    elif fault == "spef-net":
        def drop(text):
            start = text.index("*D_NET", text.index("*D_NET") + 1)
            return text[:start] + text[text.index("*END", start) + len("*END\n"):]
        replace(f"{base}_{corners[0]}.spef", drop)
    elif fault == "sdc-period":
        replace(f"{base}_func.sdc", lambda text: text.replace("-period 13.333", "-period 15.0"))
    elif fault == "netlist-port":
        replace(f"{base}.v", lambda text: re.sub(r"^ input rst_n;\n", "", text, count=1, flags=re.M))
    elif fault == "missing":
        os.remove(os.path.join(copy, f"{base}_shift.sdc"))
        print(f"check_views: fault {fault}: {base}_shift.sdc removed from {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--db", required=True, help="the revision's final database")
    parser.add_argument("--views", required=True, help="the revision's hand-off folder")
    parser.add_argument("--corner", action="append", required=True, help="a corner, slowest first")
    parser.add_argument("--clock", action="append", required=True, help="MODE:CLOCK=PERIOD_NS")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--views-only", action="store_true", help="leave the reports out")
    parser.add_argument("--fault", choices=FAULTS, help="check a copy of the views with this fault planted")
    arguments = parser.parse_args()

    modes = {}
    for entry in arguments.clock:
        found = re.match(r"^(\w+):(\w+)=([0-9.]+)$", entry)
        if not found:
            sys.exit(f"check_views: --clock {entry} is not MODE:CLOCK=PERIOD_NS")
        modes.setdefault(found.group(1), {})[found.group(2)] = float(found.group(3))
    main_clocks = modes[next(iter(modes))]

    os.makedirs(arguments.scratch, exist_ok=True)
    stem = os.path.join(arguments.views, f"{arguments.design}_{arguments.revision}")
    views = arguments.views
    if arguments.fault:
        views = plant(arguments.fault, arguments.views, stem, arguments.scratch, arguments.corner)
        stem = os.path.join(views, os.path.basename(stem))

    problems = Problems()
    expected = [".gds", ".lef", ".v", ".pg.v", "_synth.v"] + [f"_{corner}.lib" for corner in arguments.corner] + \
        [f"_{corner}.spef" for corner in arguments.corner] + [f"_{mode}.sdc" for mode in modes]
    present = {}
    for suffix in expected:
        path = stem + suffix
        present[suffix] = problems.check(os.path.basename(path), os.path.isfile(path) and os.path.getsize(path) > 0,
                                         "present")

    facts = read_database(arguments.openroad, arguments.db, arguments.scratch)
    print(f"database {arguments.db}: {facts.get('design')}, die {facts['die'][2] - facts['die'][0]:.3f} x "
          f"{facts['die'][3] - facts['die'][1]:.3f} um, {len(facts['ports'])} ports, {len(facts['nets'])} nets")
    problems.check("database", facts.get("design") == arguments.design, f"design {facts.get('design')}")

    if present[".lef"]:
        guarded(problems, stem + ".lef", check_lef, facts, arguments.design)
    if present[".gds"]:
        guarded(problems, stem + ".gds", check_gds, facts, arguments.design)
    for suffix, supplies, instances in ((".v", False, True), (".pg.v", True, True), ("_synth.v", False, False)):
        if present[suffix]:
            guarded(problems, stem + suffix, check_netlist, facts, arguments.design, supplies, instances)

    delays = {}
    for corner in arguments.corner:
        if present[f"_{corner}.lib"]:
            delays[corner] = guarded(problems, f"{stem}_{corner}.lib", check_liberty, facts, arguments.design, corner,
                                     main_clocks)
    if len(delays) == len(arguments.corner) and None not in delays.values():
        order = [delays[corner] for corner in arguments.corner]
        problems.check("liberty", all(slower > faster for slower, faster in zip(order, order[1:])),
                       "median clock to output " + ", ".join(f"{delays[corner]:.3f} ns at {corner}"
                                                              for corner in arguments.corner) + ", slowest first")

    capacitance = {}
    for corner in arguments.corner:
        if present[f"_{corner}.spef"]:
            capacitance[corner] = guarded(problems, f"{stem}_{corner}.spef", check_spef, facts, arguments.design)
    if len(capacitance) == len(arguments.corner) and None not in capacitance.values():
        order = [capacitance[corner] for corner in arguments.corner]
        problems.check("spef", all(larger > smaller for larger, smaller in zip(order, order[1:])),
                       "total net capacitance " + ", ".join(f"{capacitance[corner]:.1f} at {corner}"
                                                            for corner in arguments.corner) + ", largest first")

    for mode, clocks in modes.items():
        if present[f"_{mode}.sdc"]:
            guarded(problems, f"{stem}_{mode}.sdc", check_sdc, facts, mode, clocks)

    if not arguments.views_only:
        guarded(problems, stem, check_reports, arguments.design, arguments.db, stem + ".gds")

    if problems.found:
        print(f"{len(problems.found)} problems in the {arguments.revision} hand-off:")
        for problem in problems.found:
            print(f"  {problem}")
        print("HANDOFF-CHECK FAIL")
        return 1
    print("HANDOFF-CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from integration_table import ROWS as VIEW_TABLE_ROWS  # noqa: E402

NAME = "integration_figures.py"
MISSING = []
OUTPUT = []


def stop(message):
    print(f"{NAME}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def missing(figure):
    MISSING.append(figure)


def emit(label, text):
    OUTPUT.append(f"[{label}] {text}")


def heading(title):
    OUTPUT.append("")
    OUTPUT.append(title)
    OUTPUT.append("-" * len(title))


def rounded(value, digits):
    step = Decimal(1).scaleb(-digits)
    return str(Decimal(repr(float(value))).quantize(step, rounding=ROUND_HALF_UP))


def time_text(picoseconds):
    """Times as the notes write them: ps below 1 ns, ns above."""
    if picoseconds >= 999.5:
        return f"{float(rounded(picoseconds / 1000, 3)):g} ns"
    return f"{float(rounded(picoseconds, 1)):g} ps"


def short(value):
    return f"{float(rounded(value, 3)):g}"


def number(value):
    return f"{int(value):,}"


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def bus_text(names):
    """Port bits as the notes list them, for example ref_data[127:0]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    parts = []
    for base in sorted(buses):
        bits = buses[base]
        if bits is None:
            parts.append(f"``{base}``")
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            parts.append(f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``")
        else:
            parts.append(", ".join(f"``{base}[{bit}]``" for bit in sorted(bits, reverse=True)))
    return ", ".join(parts)


# SIGN-OFF REPORT

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        stop(f"cannot read the sign-off report {path}: {error}")
    if "checks" not in report or "figures" not in report:
        stop(f"{path} has no checks or figures: not a sign-off report")
    return report


def check_items(report, check):
    entry = report["checks"].get(check)
    if entry is None:
        missing(f"sign-off report: no '{check}' section")
        return None
    return {item["name"]: item for item in entry.get("items", [])}


def report_figure(report, name):
    if name not in report["figures"]:
        missing(f"sign-off report: no figure {name}")
        return None
    return report["figures"][name]


# LEF

def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None, "origin": None}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "FOREIGN" and len(words) >= 4:
            lef["origin"] = (float(words[2]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                lef["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if lef["size"] is None or not lef["pins"]:
        stop(f"{path} has no macro SIZE or no PIN")
    return lef


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0) < 1e-6:
        sides.append("west")
    if abs(x1 - width) < 1e-6:
        sides.append("east")
    if abs(y0) < 1e-6:
        sides.append("south")
    if abs(y1 - height) < 1e-6:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


PIN_GROUPS = [
    ("reference tap", lambda name: name.startswith("ref_")),
    ("monitor capture", lambda name: name.startswith("mon_")),
    ("clocks and resets", lambda name: name in {"clk", "mgmt_clk", "rst_n", "mgmt_rst_n"}),
    ("packet port", lambda name: name.startswith("pkt_")),
    ("scan", lambda name: name.startswith("scan_")),
]


def outline_and_pins(lef, database):
    heading("Outline and pins")
    width, height = lef["size"]
    emit("Outline and pins, first paragraph: LEF outline", f"{rounded(width, 2)} x {rounded(height, 2)} um")
    die = database.get("die")
    core = database.get("core")
    if die is None or core is None:
        missing("database: die or core area")
    else:
        if lef["origin"] != (0.0, 0.0) or die[0] != 0 or die[1] != 0:
            emit("Outline and pins, first paragraph: origin", f"LEF origin {lef['origin']}, die from ({die[0]}, {die[1]})")
        else:
            emit("Outline and pins, first paragraph: origin", "at the die's south-west corner (LEF origin 0 0, die from 0, 0)")
        if abs(die[2] - width) > 1e-3 or abs(die[3] - height) > 1e-3:
            emit("Outline and pins, first paragraph: LEF outline", f"differs from the database's die {die[2]} x {die[3]} um")
        insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        if max(insets) - min(insets) < 1e-3:
            emit("Outline and pins, first paragraph: core inset", f"{rounded(insets[0], 2)} um inside the outline on every side")
        else:
            emit("Outline and pins, first paragraph: core inset",
                 "west {} south {} east {} north {} um".format(*(rounded(inset, 3) for inset in insets)))

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sizes = {}
    for name, pin in signals.items():
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            axis = "west and east" if edge in ("west", "east") else "north and south"
            sizes.setdefault(axis, set()).add((rounded(box[2] - box[0], 3), rounded(box[3] - box[1], 3), layer))
    for axis in ("west and east", "north and south"):
        if axis not in sizes:
            missing(f"LEF: no pin on the {axis} edges")
            continue
        text = ", ".join(f"{w} x {h} um on {layer}" for w, h, layer in sorted(sizes[axis]))
        emit("Outline and pins, first paragraph: pin size", f"{axis} pins {text}")

    grouped = set()
    for label, member in PIN_GROUPS:
        names = sorted(name for name in signals if member(name))
        grouped.update(names)
        if not names:
            missing(f"LEF: no pin of the {label} group")
            continue
        edges = set()
        layers = set()
        low, high = None, None
        for name in names:
            for layer, box in signals[name]["shapes"]:
                edge = edge_of(box, width, height)
                edges.add(edge)
                layers.add(layer)
                start, end = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
                low = start if low is None else min(low, start)
                high = end if high is None else max(high, end)
        if len(edges) != 1 or None in edges or len(layers) != 1:
            missing(f"LEF: the {label} pins lie on edges {sorted(map(str, edges))} and layers {sorted(layers)}, not one")
            continue
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        emit(f"Outline and pins, span table: {bus_text(names)}",
             f"{len(names)} pins, {edge}, {layers.pop()}, {axis} {rounded(low, 2)} to {rounded(high, 2)}")
    stray = sorted(set(signals) - grouped)
    if stray:
        missing(f"LEF: pins in no group of the span table: {', '.join(stray)}")

    full = [layer for layer, boxes in lef["obstructions"].items()
            if any(abs(box[0]) < 1e-6 and abs(box[1]) < 1e-6 and abs(box[2] - width) < 1e-6
                   and abs(box[3] - height) < 1e-6 for box in boxes)]
    metals = sorted((int(layer[1:]) for layer in full if re.fullmatch(r"M\d+", layer)))
    if not metals:
        missing("LEF: no metal obstruction over the whole outline")
    elif metals == list(range(1, metals[-1] + 1)):
        emit("Outline and pins, after the span table: obstruction", f"M1 to M{metals[-1]} over the whole outline")
    else:
        emit("Outline and pins, after the span table: obstruction",
             "over the whole outline on " + ", ".join(f"M{metal}" for metal in metals))
    return signals


# POWER

def supply_straps(lef):
    heading("Power")
    width, height = lef["size"]
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None or not pin["shapes"]:
            missing(f"LEF: no {net} pin shapes")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        widths = sorted({short(box[2] - box[0]) for box in boxes})
        starts = [box[0] for box in boxes]
        pitches = sorted({short(b - a) for a, b in zip(starts, starts[1:])})
        bottoms = sorted({short(box[1]) for box in boxes})
        tops = sorted({short(box[3]) for box in boxes})
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        emit(f"Power, first paragraph: {net} straps",
             f"{len(boxes)} {'vertical' if vertical else 'not all vertical'} on {', '.join(layers)}, "
             f"{'/'.join(widths)} um wide at a pitch of {'/'.join(pitches) if pitches else '-'} um, "
             f"y = {'/'.join(bottoms)} to {'/'.join(tops)} um, first at x = {short(starts[0])} um")


def ir_drop(report, database):
    items = check_items(report, "ir")
    if items is None:
        return
    entry = report["checks"]["ir"]
    feeds = " ".join(entry.get("notes", []))
    shares = {}
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if item is None:
            missing(f"sign-off report: no ir item drop/{net}")
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if not match:
            missing(f"sign-off report: ir item drop/{net} unparsed: {item['text']}")
            continue
        percent, limit, millivolts, where, x, y = match.groups()
        master = database.get("instances", {}).get(where)
        if master is None:
            missing(f"database: instance {where} at the worst {net} drop")
            continue
        feed = re.search(rf"{net} over its (\d+) pin shapes on (\w+)", feeds)
        if not feed:
            missing(f"sign-off report: ir note on how {net} is fed")
            continue
        emit(f"Power, drop table: {net}",
             f"{rounded(percent, 2)}% ({rounded(millivolts, 1)} mV), worst point {where} ({master}), "
             f"({rounded(x, 2)}, {rounded(y, 2)}) um; status {item['status']}")
        emit(f"Power, sentence before the drop table: {net} feed",
             f"ideal supply at all {feed.group(1)} of its {feed.group(2)} pin shapes")
        shares[net] = (float(limit) - float(percent), limit)
    if len(shares) == 2:
        emit("Power, sentence after the drop table: share left to the top",
             f"{rounded(shares['VDD'][0], 2)}% on VDD and {rounded(shares['VSS'][0], 2)}% on VSS "
             f"(limit {shares['VDD'][1]}% per rail)")


def power(report):
    items = check_items(report, "power")
    value = report_figure(report, "power_mw")
    if items is None or value is None:
        return
    total = items.get("total")
    if total is None:
        missing("sign-off report: no power item total")
        return
    match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total["text"])
    if not match:
        missing(f"sign-off report: power item total unparsed: {total['text']}")
        return
    estimate = any("estimate" in note for note in report["checks"]["power"].get("notes", []))
    emit("Power, last paragraph, and Estimates, second bullet: power",
         f"{rounded(value, 1)} mW on {match.group(1)} ({match.group(2)}, {match.group(3)})"
         f"{', marked an estimate by the report' if estimate else ''}")


# CONSTRAINTS

def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def ports_in(command):
    return [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command) for name in group.split()]


def sdc_facts(path):
    facts = {"periods": {}, "uncertainty": {}, "delays": [], "max_delays": [], "false_hold": [],
             "case": {}, "derates": [], "drivers": {}, "loads": {}}
    for command in read_sdc(path):
        words = command.split()
        verb = words[0]
        if verb == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            facts["periods"][name] = float(re.search(r"-period ([\d.]+)", command).group(1))
        elif verb == "set_clock_uncertainty":
            kind = "setup" if "-setup" in words else "hold" if "-hold" in words else "both"
            facts["uncertainty"][(words[-1], kind)] = float(words[2])
        elif verb in ("set_input_delay", "set_output_delay"):
            kind = "max" if "-max" in words else "min" if "-min" in words else "both"
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
            for port in ports_in(command):
                facts["delays"].append({"port": port, "direction": verb.split("_")[1], "kind": kind,
                                        "value": float(words[1]),
                                        "clock": re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command).group(1),
                                        "reference": reference.group(1) if reference else None})
        elif verb == "set_max_delay":
            source = re.search(r"-from \[get_clocks \{([^}]*)\}\]", command)
            target = re.search(r"-to \[get_clocks \{([^}]*)\}\]", command)
            facts["max_delays"].append({"from_clock": source.group(1) if source else None,
                                        "to_clock": target.group(1) if target else None,
                                        "ports": ports_in(command), "value": float(words[-1])})
        elif verb == "set_false_path" and "-hold" in words:
            facts["false_hold"].append(command)
        elif verb == "set_case_analysis":
            for port in ports_in(command):
                facts["case"][port] = words[1]
        elif verb == "set_timing_derate":
            cells = re.search(r"\[get_lib_cells \{([^}]*)\}\]", command)
            kind = "early" if "-early" in words else "late"
            value = float([word for word in words[1:] if re.fullmatch(r"[\d.]+", word)][0])
            facts["derates"].append((cells.group(1) if cells else None, kind, value))
        elif verb == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", command).group(1)
            for port in ports_in(command):
                facts["drivers"][port] = cell
        elif verb == "set_load":
            for port in ports_in(command):
                facts["loads"][port] = float(re.match(r"set_load\s+(?:-\S+\s+)*([\d.]+)", command).group(1))
    return facts


BUDGET_ROWS = [
    ("reference tap", lambda name: name.startswith("ref_"), False),
    ("monitor capture", lambda name: name.startswith("mon_"), False),
    ("packet port", lambda name: name.startswith("pkt_"), False),
]


def constraints(views, signals, report):
    heading("Clocks and constraints")
    facts = {}
    for mode in ("func", "shift"):
        path = Path(views) / f"wacke_dpd_{mode}.sdc"
        if not path.exists():
            missing(f"views: {path.name}")
            continue
        facts[mode] = sdc_facts(path)
    if len(facts) != 2:
        return facts

    clocks = sorted(facts["func"]["periods"])
    if clocks != ["clk", "mgmt_clk"]:
        missing(f"constraints: clocks {clocks}, not clk and mgmt_clk")
        return facts
    for clock in clocks:
        emit(f"Clocks and constraints, period table: {clock}",
             f"func {time_text(facts['func']['periods'][clock])}, shift {time_text(facts['shift']['periods'][clock])}")
    for mode in ("func", "shift"):
        value = facts[mode]["case"].get("scan_en")
        if value is None:
            missing(f"constraints: no case analysis on scan_en in {mode}")
        else:
            emit("Clocks and constraints, first paragraph: scan_en", f"held at {value} in {mode}")

    uncertainty = {(key[1], value) for mode in facts.values() for key, value in mode["uncertainty"].items()}
    kinds = {kind for kind, _ in uncertainty}
    if kinds != {"setup", "hold"} or len(uncertainty) != 2:
        missing(f"constraints: one setup and one hold uncertainty in both modes, found {sorted(uncertainty)}")
    else:
        values = dict(uncertainty)
        emit("Clocks and constraints, after the period table: uncertainty",
             f"setup {time_text(values['setup'])} and hold {time_text(values['hold'])} in both modes")
    derates = {derate for mode in facts.values() for derate in mode["derates"]}
    design = sorted((kind, value) for cells, kind, value in derates if cells is None)
    cells = sorted((cells, kind, value) for cells, kind, value in derates if cells is not None)
    if not design:
        missing("constraints: no design derate")
    else:
        emit("Clocks and constraints, after the period table: derates",
             "cells and nets " + ", ".join(f"{kind} {value:g} ({rounded(abs(value - 1) * 100, 0)}%)" for kind, value in design)
             + "; " + "; ".join(f"{name} {kind} {value:g} ({rounded(abs(value - 1) * 100, 0)}%)" for name, kind, value in cells))

    clock_arrivals(report)

    budgets = list(BUDGET_ROWS)
    scan_clocks = {}
    for delay in facts["func"]["delays"]:
        if delay["port"].startswith("scan_") and delay["kind"] == "max":
            scan_clocks.setdefault(delay["clock"], set()).add(delay["port"])
    for clock in sorted(scan_clocks):
        budgets.append((f"scan on {clock}", lambda name, ports=scan_clocks[clock]: name in ports, True))
    for label, member, share in budgets:
        names = sorted(name for name in signals if member(name))
        cells = []
        for mode in ("func", "shift"):
            found = {(delay["clock"], delay["value"]) for delay in facts[mode]["delays"]
                     if member(delay["port"]) and delay["kind"] == "max"}
            unbudgeted = sorted(set(names) - {delay["port"] for delay in facts[mode]["delays"]
                                              if member(delay["port"]) and delay["kind"] == "max"})
            if len(found) != 1 or unbudgeted:
                missing(f"constraints: {label} budget in {mode} is {sorted(found)}"
                        + (f", none on {', '.join(unbudgeted)}" if unbudgeted else ""))
                break
            clock, value = found.pop()
            text = time_text(value)
            if share:
                text += f" ({rounded(100 * value / facts[mode]['periods'][clock], 0)}%)"
            cells.append((clock, text))
        if len(cells) == 2:
            emit(f"Clocks and constraints, budget table: {bus_text(names)}",
                 f"{cells[0][0]}, func {cells[0][1]}, shift {cells[1][1]}")

    for mode in ("func", "shift"):
        minimums = {delay["value"] for delay in facts[mode]["delays"] if delay["kind"] == "min"}
        references = {}
        for delay in facts[mode]["delays"]:
            if delay["reference"]:
                references.setdefault(delay["clock"], set()).add(delay["reference"])
        if not minimums or not references:
            missing(f"constraints: no minimum delay or reference pin in {mode}")
            continue
        emit("Clocks and constraints, before the budget table: minimum and reference",
             f"{mode}: minimum delays {', '.join(time_text(value) for value in sorted(minimums))}; reference pins "
             + "; ".join(f"{clock} {', '.join(sorted(pins))}" for clock, pins in sorted(references.items())))

    inputs = sorted(name for name, pin in signals.items() if pin["direction"] == "INPUT")
    outputs = sorted(name for name, pin in signals.items() if pin["direction"] == "OUTPUT")
    for mode in ("func", "shift"):
        drivers = {facts[mode]["drivers"].get(name) for name in inputs}
        loads = {facts[mode]["loads"].get(name) for name in outputs}
        if None in drivers or len(drivers) != 1 or None in loads or len(loads) != 1:
            missing(f"constraints: one driver on every input and one load on every output in {mode}, "
                    f"found {sorted(map(str, drivers))} and {sorted(map(str, loads))}")
            continue
        emit("Clocks and constraints, driver and load bullets",
             f"{mode}: every input ({len(inputs)}) driven by {drivers.pop()}, every output ({len(outputs)}) "
             f"drives {loads.pop():g} fF")

    resets = []
    for mode in ("func", "shift"):
        period = facts[mode]["periods"]["clk"]
        between = {(delay["from_clock"], delay["to_clock"]): delay["value"] for delay in facts[mode]["max_delays"]
                   if delay["from_clock"]}
        holds = [command for command in facts[mode]["false_hold"] if "get_clocks" in command]
        if set(between) != {("clk", "mgmt_clk"), ("mgmt_clk", "clk")}:
            missing(f"constraints: bounds between the clocks in {mode}: {sorted(between)}")
            continue
        values = set(between.values())
        text = ", ".join(time_text(value) for value in sorted(values))
        same = len(values) == 1 and abs(values.pop() - period) < 0.01
        emit("Clocks and constraints, last paragraph: between the clocks",
             f"{mode}: bounded to {text} both ways ({'one' if same else 'not one'} clk period of "
             f"{time_text(period)}), {len(holds)} hold exceptions between the clocks")
        for reset in ("rst_n", "mgmt_rst_n"):
            bound = [delay["value"] for delay in facts[mode]["max_delays"] if reset in delay["ports"]]
            own = {delay["clock"] for delay in facts[mode]["delays"] if delay["port"] == reset}
            if len(bound) != 1 or len(own) != 1:
                missing(f"constraints: bound or clock of {reset} in {mode}")
                continue
            clock = own.pop()
            same = abs(bound[0] - facts[mode]["periods"][clock]) < 0.01
            cut = any(reset in command for command in facts[mode]["false_hold"])
            resets.append(f"{mode}: {reset} bounded to {time_text(bound[0])} "
                          f"({'one' if same else 'not one'} {clock} period), hold cut: {'yes' if cut else 'no'}")

    heading("Resets")
    for text in resets:
        emit("Resets, first paragraph: bound of each reset", text)
    return facts


def clock_arrivals(report):
    for clock in ("clk", "mgmt_clk"):
        cells = []
        for corner in ("SS", "FF"):
            values = {}
            for mode in ("func", "shift"):
                value = report_figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if value is not None:
                    values[mode] = value * 1000
            if len(values) != 2:
                continue
            text = f"{rounded(values['func'], 1)} ps at {corner}"
            if rounded(values["func"], 1) != rounded(values["shift"], 1):
                text += f" (shift {rounded(values['shift'], 1)} ps)"
            cells.append(text)
        if len(cells) == 2:
            emit(f"Clocks and constraints, before the budget table: mean arrival of {clock}", " and ".join(cells))


# SCAN

def scan_chains(database):
    heading("Scan")
    chains = database.get("chains", [])
    for index, text in database.get("broken", []):
        missing(f"database: scan chain {index} {text}")
    if not chains:
        missing("database: no scan chain")
        return
    total = 0
    for chain in chains:
        total += chain["flops"]
        emit(f"Scan, chain table: chain {chain['index']}",
             f"{chain['clock']}, {number(chain['flops'])} flops, "
             f"{'inverted' if chain['inverted'] else 'true'} at scan_out, "
             f"first {chain['first']}, last {chain['last']}")
    flops, scan_flops, loose, examples = database["flops"]
    emit("Scan, after the chain table: total", f"{number(total)} flops on {len(chains)} chains, "
         f"{number(flops)} flops in the block, {number(loose)} on no chain"
         + (f" (for example {examples})" if loose else ""))
    masters = sorted({master for chain in chains for master in chain["masters"]})
    emit("Scan, after the chain table: scan flop cells", ", ".join(masters))
    crossing = [chain["index"] for chain in chains if "," in chain["clock"]]
    emit("Scan, first paragraph: chains across the clocks", ", ".join(crossing) if crossing else "none")


# TIMING VIEWS

def read_liberty(path):
    pins = {}
    templates = {}
    stack = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
            if group.group(1) == "pin":
                pins.setdefault(stack[-1][1], {})
        else:
            index = re.match(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", text)
            attribute = re.match(r"(\w+)\s*:\s*([^;]+);", text)
            if index and stack and stack[-1][0] == "lu_table_template":
                templates.setdefault(stack[-1][1], {})[index.group(1)] = [float(value) for value in index.group(2).split(",")]
            elif attribute and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]][attribute.group(1)] = attribute.group(2).strip().strip('"')
        for _ in range(text.count("}")):
            if stack:
                stack.pop()
    return pins, templates


def liberty_ranges(views):
    ranges = {}
    capacitance = {}
    for corner in ("ss", "ff"):
        for side in ("early", "late"):
            path = Path(views) / f"wacke_dpd_{corner}_{side}.lib"
            if not path.exists():
                missing(f"views: {path.name}")
                continue
            pins, templates = read_liberty(path)
            clocks = [pin for pin in pins.values() if pin.get("clock") == "true"]
            others = [pin for pin in pins.values() if pin.get("direction") == "input" and pin.get("clock") != "true"]
            outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
            constraint = templates.get("constraint", {})
            delay = templates.get("delay", {})
            if not clocks or not others or not outputs or "index_1" not in constraint or "index_2" not in delay:
                missing(f"views: {path.name} lacks clock, input or output pins or its templates")
                continue
            found = {
                "slew at the clocks": (constraint["index_1"][0], {pin.get("max_transition") for pin in clocks}, "ps"),
                "slew at every other input": (constraint["index_2"][0], {pin.get("max_transition") for pin in others}, "ps"),
                "load on every output": (delay["index_2"][0], {pin.get("max_capacitance") for pin in outputs}, "fF"),
            }
            for name, (low, highs, unit) in found.items():
                if None in highs or len(highs) != 1:
                    missing(f"views: {path.name} has {name} limits {sorted(map(str, highs))}")
                    continue
                ranges.setdefault(name, set()).add((low, float(highs.pop()), unit))
            if "clk" not in pins or "capacitance" not in pins["clk"]:
                missing(f"views: {path.name} has no capacitance on clk")
            else:
                capacitance[path.name] = float(pins["clk"]["capacitance"])
    for name, values in ranges.items():
        text = "; ".join(f"{low:g} to {high:g} {unit}" for low, high, unit in sorted(values))
        emit(f"Timing views, condition table: {name}", text + ("" if len(values) == 1 else " (differs between files)"))
    if len(capacitance) == 4:
        emit("Timing views, paragraph after the view table: pin capacitance of clk",
             f"{rounded(min(capacitance.values()), 1)} to {rounded(max(capacitance.values()), 1)} fF ("
             + ", ".join(f"{name} {value:.2f}" for name, value in sorted(capacitance.items())) + ")")


CONDITION = re.compile(r"^(ss|ff)\s+(func|shift)\s+(none|ocv)\s+(\S+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+|-)\s+(.*)$")
OTHER = re.compile(r"^(ss|ff)\s+(func|shift)\s+-\s+(\S+)\s+(no path in the block|measured in func)$")
SUMMARY = re.compile(r"^(ss|ff)\s+(\S+)\s+(\w+)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)$")
LOWEST = {"output_min", "slew_min", "insertion_min"}


def read_view_timing(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read the view-timing summary: {error}")
    nominal = re.search(r"clock slew ([\d.]+) ps, input slew ([\d.]+) ps, load ([\d.]+) fF", lines[0] if lines else "")
    if not nominal:
        stop(f"{path}: no nominal point in its first line")
    rows, summary = [], {}
    part = "conditions"
    for line in lines[1:]:
        if not line.strip() or line.startswith("corner "):
            continue
        if line.startswith("at the nominal point"):
            part = "summary"
            continue
        if part == "conditions":
            match = CONDITION.match(line)
            if match:
                corner, mode, derate, group, figure, count, margin, _, rest = match.groups()
                fields = [field.strip() for field in rest.split(",")]
                rows.append({"corner": corner, "mode": mode, "derate": derate, "group": group, "figure": figure,
                             "margin": float(margin), "port": fields[0], "register": fields[-1]})
            elif not OTHER.match(line):
                stop(f"{path}: unparsed line: {line}")
        else:
            match = SUMMARY.match(line)
            if not match:
                stop(f"{path}: unparsed line in the nominal summary: {line}")
            corner, group, figure, *values = match.groups()
            summary[(corner, group, figure)] = [None if value == "-" else float(value) for value in values]
    if not rows or not summary:
        stop(f"{path}: no condition rows or no nominal summary")
    return [float(value) for value in nominal.groups()], rows, summary


def view_timing(timing, log, macros):
    nominal, rows, summary = timing
    emit("Timing views, measurement paragraph: nominal point",
         f"{nominal[0]:g} ps at the clock pin, {nominal[1]:g} ps at the data pin, {nominal[2]:g} fF")

    # Pessimism at the nominal point, view against the block in func
    categories = [
        ("setup and hold requirements", ("setup", "hold")),
        ("clock insertion", ("insertion_min", "insertion_max")),
        ("latest clock-to-output", ("output_max",)),
        ("earliest clock-to-output", ("output_min",)),
    ]
    for corner in ("ss", "ff"):
        parts = []
        for name, figures in categories:
            margins = []
            for (row_corner, _, figure), (view, func, _, _) in summary.items():
                if row_corner == corner and figure in figures and view is not None and func is not None:
                    margins.append(func - view if figure in LOWEST else view - func)
            if not margins:
                missing(f"view timing: no {name} at {corner} in the nominal summary")
                continue
            parts.append(f"{rounded(min(margins), 1)} to {rounded(max(margins), 1)} ps on the {name}")
        emit(f"Timing views, paragraph before the view table: pessimism at {corner.upper()}", ", ".join(parts))

    runs = {(row["corner"], row["mode"], row["derate"]) for row in rows}
    expected = {(corner, mode, derate) for corner in ("ss", "ff") for mode in ("func", "shift")
                for derate in ("none", "ocv")}
    if runs != expected:
        missing(f"view timing: condition rows for {sorted(expected - runs)}")
    smallest = min(rows, key=lambda row: row["margin"])
    optimistic = [row for row in rows if row["margin"] < 0]
    emit("Timing views, paragraph before the view table: smallest margin",
         f"{rounded(smallest['margin'], 1)} ps over {len(rows)} rows (every corner, mode and derate), "
         f"{len(optimistic)} rows with a view optimistic against the block")
    if log:
        try:
            text = Path(log).read_text(errors="replace")
        except OSError as error:
            stop(f"cannot read the view-timing log: {error}")
        failures = len(re.findall(r"^view_compare: FAIL", text, re.MULTILINE))
        if "view_compare: every view bounds the block" not in text:
            missing(f"view timing: no passing verdict of view_compare in {log}")
        else:
            emit("Timing views, paragraph before the view table: verdict",
                 "view_compare: every view bounds the block"
                 + (f" (the log also holds {failures} view_compare FAIL lines, for example of make view-timing-bad)"
                    if failures else ""))
    else:
        emit("Timing views, paragraph before the view table: verdict",
             "taken from the table margins only (no --view-timing-log given)")

    heading("Timing views, view table (SS view, SS block, FF view, FF block, ps)")
    for label, group, figures in VIEW_TABLE_ROWS:
        for name, figure in figures:
            values = []
            for corner in ("ss", "ff"):
                entry = summary.get((corner, group, figure))
                if entry is None or entry[0] is None or entry[1] is None:
                    missing(f"view timing: no {corner} {group} {figure} in the nominal summary")
                    break
                values.extend(f"{value:.1f}" for value in entry[:2])
            if len(values) == 4:
                emit(f"Timing views, view table: {label} / {name}", " | ".join(values))

    heading("Estimates")
    at_macro = sorted({(row["group"], row["figure"], row["register"]) for row in rows
                       if row["register"].rsplit("/", 1)[0] in macros})
    ports = [entry for entry in at_macro if not entry[1].startswith("insertion")]
    insertions = [entry for entry in at_macro if entry[1].startswith("insertion")]
    emit("Estimates, last paragraph: port paths at a macro at the nominal point",
         ", ".join(f"{group} {figure} ({register})" for group, figure, register in ports) if ports else "none")
    emit("Estimates, last paragraph: insertions ending at a macro",
         ", ".join(f"{group} {figure} ({register})" for group, figure, register in insertions) if insertions else "none")


# DATABASE

def query_database(odb, instances, openroad):
    environment = dict(os.environ, INTEGRATION_ODB=str(odb), INTEGRATION_INSTANCES=" ".join(instances))
    script = Path(__file__).resolve().with_suffix(".tcl")
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                                env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"the database query did not run: {error}")
    database = {"instances": {}, "chains": [], "broken": [], "macros": set()}
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] != "figure":
            continue
        kind = fields[1]
        if kind in ("die", "core"):
            database[kind] = [float(value) for value in fields[2:6]]
        elif kind == "macro":
            database["macros"].add(fields[2])
        elif kind == "instance" and fields[3] != "-":
            database["instances"][fields[2]] = fields[3]
        elif kind == "chain":
            index, clock, flops, inversion, first, last, masters = fields[2:9]
            database["chains"].append({"index": index, "clock": clock, "flops": int(flops),
                                       "inverted": inversion == "1", "first": unescape(first),
                                       "last": unescape(last), "masters": masters.split(",")})
        elif kind == "chain_broken":
            database["broken"].append((fields[2], fields[3]))
        elif kind == "flops":
            database["flops"] = (int(fields[2]), int(fields[3]), int(fields[4]), unescape(fields[5]))
        elif kind == "error":
            missing(f"database: {fields[2]}")
        elif kind == "end":
            ended = True
    if result.returncode != 0 or not ended:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        stop(f"the database query of {odb} failed (exit {result.returncode}):\n{tail}")
    return database


def same_database(report, odb):
    named = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not named:
        stop("the sign-off report names no database among its inputs, so the database cannot be matched to it")
    digest = hashlib.sha256()
    with open(odb, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    matches = [name for name in named if report["inputs"][name] == digest.hexdigest()]
    if not matches:
        stop(f"{odb} is not the database that the sign-off report read ({', '.join(named)})")
    return matches[0], [name for name in named if name not in matches]


def main():
    parser = argparse.ArgumentParser(
        description="Print the figures that doc/integration.rst quotes, measured from one build.")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--view-timing", required=True, help="view_timing.txt of make view-timing")
    parser.add_argument("--view-timing-log", help="log of make view-timing, for its verdict line")
    parser.add_argument("--odb", required=True, help="the signed-off 6_final.odb")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    for path in (arguments.views, arguments.view_timing, arguments.odb):
        if not Path(path).exists():
            stop(f"{path} does not exist")
    matched, others = same_database(report, arguments.odb)
    lef_path = Path(arguments.views) / "wacke_dpd.lef"
    if not lef_path.exists():
        stop(f"views: {lef_path} does not exist")
    lef = read_lef(lef_path)
    timing = read_view_timing(arguments.view_timing)

    worst = []
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.search(r" mV at (\S+) \(", item["text"])
        if match:
            worst.append(match.group(1))
    database = query_database(arguments.odb, worst, arguments.openroad)

    OUTPUT.append(f"Generated by scripts/integration_figures.py from:")
    OUTPUT.append(f"  sign-off report {arguments.report} (verdict {report.get('verdict')}, "
                  f"signoff {report.get('version')})")
    OUTPUT.append(f"  database        {arguments.odb} (the report's input {matched})")
    if others:
        OUTPUT.append(f"                  (the report read other databases too: {', '.join(others)})")
    OUTPUT.append(f"  views           {arguments.views}")
    OUTPUT.append(f"  view timing     {arguments.view_timing}")
    OUTPUT.append("Each line names the section of the integration notes and the sentence or table it belongs to.")

    signals = outline_and_pins(lef, database)
    supply_straps(lef)
    ir_drop(report, database)
    power(report)
    constraints(arguments.views, signals, report)
    scan_chains(database)
    heading("Timing views")
    liberty_ranges(arguments.views)
    view_timing(timing, arguments.view_timing_log, database["macros"])

    print("\n".join(OUTPUT))
    if MISSING:
        for figure in MISSING:
            print(f"{NAME}: FAIL: {figure}")
            print(f"{NAME}: FAIL: {figure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# Endpoints whose estimated hold slack is within twice the flow's margin,
# where the repair target decides.
NEAR = 50.0
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


# LAYOUT
def read_def(path):
    nets = {}
    pin_net = {}
    scale = None
    inside = False
    current = None
    layer = None
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                current = plain(words[1])
                nets[current] = {"length": collections.Counter(), "vias": 0}
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    pin_net[plain(pin) if inst == "PIN" else plain(inst) + "/" + pin] = current
                continue
            if current is None:
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[1:]
            if words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[1]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                if "RECT" in words:
                    points = points[:1]
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    nets[current]["length"][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                    previous = point
                if re.search(r"\)\s+VIA\w*", line) and "RECT" not in words:
                    nets[current]["vias"] += 1
            elif words[0] == "(":
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    pin_net[plain(pin) if inst == "PIN" else plain(inst) + "/" + pin] = current
    return nets, pin_net


# PARASITICS
def read_spef(path):
    names = {}
    cap_unit = res_unit = 1.0
    totals = {}
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                current = plain(names.get(words[1], words[1]))
                totals[current] = [float(words[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    totals[current][1] += float(words[3]) * res_unit
            elif line.startswith("*") and current is None and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key] = value
    return totals


def read_wires(path):
    wires = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (plain(row["driver"]), plain(row["sink"]))
            wires[key] = (row, (float(row["rise_min"]) + float(row["fall_min"])) / 2)
    return wires


def read_hold(path):
    with open(path) as stream:
        return {plain(row["endpoint"]): (row["cell"], float(row["slack"])) for row in csv.DictReader(stream, delimiter="\t")}


def quantile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    if not values:
        return ["0", "-", "-", "-", "-", "-"]
    return [str(len(values))] + ["%.3f" % value for value in
                                 (min(values), quantile(values, 0.01), statistics.median(values), quantile(values, 0.99), max(values))]


# NET CLASSES
def clock_class(sinks):
    cells = [(sink.rsplit("/", 1)[-1], cell) for sink, cell in sinks]
    if any(("DF" in cell and pin == "CLK") or (cell.startswith("fakeram") and pin == "clk") for pin, cell in cells):
        return "clock leaf"
    return "clock trunk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--estimates", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--fit", help="write per-layer least-squares values to this file")
    parser.add_argument("--hold", help="write the hold slack gap table to this file")
    parser.add_argument("--links", help="scan inputs with their leaves, from scripts/hold_cells.tcl")
    parser.add_argument("--setup", help="write the setup slack gap table to this file")
    parser.add_argument("--slews", help="write the slew ratio by fanout table to this file")
    arguments = parser.parse_args()

    if arguments.slews:
        slew_ratios(arguments.dir, arguments.estimates, arguments.corners, arguments.slews)

    if arguments.hold:
        if arguments.links:
            read_links(arguments.links)
        hold_gaps(arguments.dir, arguments.estimates, arguments.corners, arguments.hold)
    if arguments.setup:
        hold_gaps(arguments.dir, arguments.estimates, arguments.corners, arguments.setup, "setup")

    nets, pin_net = read_def(arguments.layout)
    print("layout: %d nets" % len(nets), file=sys.stderr)
    extracted = read_spef(arguments.extracted)
    estimated = {label: read_spef("%s/%s.spef" % (arguments.dir, label)) for label in arguments.estimates}

    wires = {}
    for corner in arguments.corners:
        wires[(corner, "extracted")] = read_wires("%s/wires_%s_extracted.tsv" % (arguments.dir, corner))
        for label in arguments.estimates:
            wires[(corner, label)] = read_wires("%s/wires_%s_%s.tsv" % (arguments.dir, corner, label))

    # Net of each driver, and its class and main layer.
    first = wires[(arguments.corners[0], "extracted")]
    sinks = collections.defaultdict(list)
    clocked = {}
    for (driver, sink), (row, delay) in first.items():
        sinks[driver].append((sink, row["sink_cell"]))
        clocked[driver] = clocked.get(driver, False) or row["clock"] == "1"
    net_class = {}
    net_layer = {}
    missing = 0
    for driver in sinks:
        net = pin_net.get(driver)
        if net is None or net not in nets:
            missing += 1
            continue
        length = sum(nets[net]["length"].values())
        if clocked[driver]:
            net_class[driver] = clock_class(sinks[driver])
        else:
            net_class[driver] = "signal short" if length < 20 else "signal long"
        layers = nets[net]["length"]
        net_layer[driver] = max(layers, key=layers.get) if layers else "none"
    print("drivers without a routed net: %d" % missing, file=sys.stderr)

    classes = ["clock trunk", "clock leaf", "signal short", "signal long"]
    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["quantity", "estimate", "corner", "group", "count", "min", "p1", "median", "p99", "max"])

    # Wire capacitance and resistance ratio, estimate over extracted.
    for label in arguments.estimates:
        for quantity, index in (("C ratio", 0), ("R ratio", 1)):
            groups = collections.defaultdict(list)
            for driver, group in net_class.items():
                net = pin_net[driver]
                if net not in extracted or net not in estimated[label]:
                    continue
                reference = extracted[net][index]
                if reference <= 0:
                    continue
                ratio = estimated[label][net][index] / reference
                groups[group].append(ratio)
                if group.startswith("signal"):
                    groups["signal on " + net_layer[driver]].append(ratio)
            for group in classes + ["signal on " + layer for layer in LAYERS]:
                writer.writerow([quantity, label, "-", group] + summary(groups[group]))

    # Wire delay from driver to sink, estimate minus extracted, early.
    for corner in arguments.corners:
        reference = wires[(corner, "extracted")]
        for label in arguments.estimates:
            groups = collections.defaultdict(list)
            for key, (row, delay) in wires[(corner, label)].items():
                if key not in reference or key[0] not in net_class:
                    continue
                difference = delay - reference[key][1]
                group = net_class[key[0]]
                groups[group].append(difference)
                if group.startswith("signal"):
                    groups["signal on " + net_layer[key[0]]].append(difference)
            for group in classes + ["signal on " + layer for layer in LAYERS]:
                writer.writerow(["delay difference ps", label, corner, group] + summary(groups[group]))

    # Per-layer values by least squares on the extracted signal nets:
    # C = sum(c_layer * length_layer), R = sum(r_layer * length_layer) + r_via * vias.
    if arguments.fit:
        import numpy
        rows = []
        caps = []
        resistances = []
        for driver, group in net_class.items():
            net = pin_net[driver]
            if net not in extracted or not group.startswith("signal"):
                continue
            layers = nets[net]["length"]
            rows.append([layers.get(layer, 0.0) for layer in LAYERS[1:]] + [nets[net]["vias"]])
            caps.append(extracted[net][0])
            resistances.append(extracted[net][1])
        matrix = numpy.array(rows)
        cap_fit = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(caps), rcond=None)[0]
        res_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
        lengths = matrix[:, :-1].sum(axis=0)
        with open(arguments.fit, "w") as stream:
            stream.write("layer\tlength_um\tcap_fF_per_um\tres_ohm_per_um\n")
            for index, layer in enumerate(LAYERS[1:]):
                stream.write("%s\t%.0f\t%.5f\t%.5f\n" % (layer, lengths[index], cap_fit[index], res_fit[index]))
            stream.write("via\t%d\t-\t%.3f\n" % (matrix[:, -1].sum(), res_fit[-1]))


SAME_LEAF = set()


def read_links(path):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:5] != ["capture", "cells", "launch", "capture_leaf", "launch_leaf"]:
        sys.exit("%s: not a scan input table" % path)
    for row in rows[1:]:
        if len(row) != 5:
            sys.exit("%s: unparsed line %s" % (path, row))
        if row[3] == row[4]:
            SAME_LEAF.add(plain(row[0]) + "/SI")


def endpoint_class(endpoint, cell):
    if plain(endpoint) in SAME_LEAF:
        return "scan link, one leaf"
    if cell == "port":
        return "output port"
    if cell.startswith("fakeram"):
        return "SRAM input"
    pin = endpoint.rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan input SI"
    if pin == "D":
        return "flop D"
    return "other"


# Hold slack gap per endpoint, estimate minus extracted.
def hold_gaps(directory, estimates, corners, path, check="hold"):
    groups = ["scan link, one leaf", "scan input SI", "flop D", "SRAM input", "output port", "other", "all"]
    with open(path, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["estimate", "corner", "class", "endpoints", "worst extracted ps", "worst estimate ps",
                         "gap median ps", "gap p99.9 ps", "gap worst ps", "worst gap endpoint", "its extracted slack ps",
                         "near endpoints", "near gap worst ps", "near worst endpoint"])
        for corner in corners:
            reference = read_hold("%s/%s_%s_extracted.tsv" % (directory, check, corner))
            for label in estimates:
                estimate = read_hold("%s/%s_%s_%s.tsv" % (directory, check, corner, label.replace(".spef", "")))
                gaps = collections.defaultdict(list)
                for endpoint, (cell, slack) in reference.items():
                    if endpoint not in estimate:
                        continue
                    group = endpoint_class(endpoint, cell)
                    entry = (estimate[endpoint][1] - slack, endpoint, slack, estimate[endpoint][1])
                    gaps[group].append(entry)
                    gaps["all"].append(entry)
                missing = len(set(reference) ^ set(estimate))
                for group in groups:
                    entries = gaps[group]
                    if not entries:
                        continue
                    values = [entry[0] for entry in entries]
                    worst = max(entries)
                    near = [entry for entry in entries if entry[3] <= NEAR]
                    near_worst = max(near) if near else (math.nan, "-")
                    writer.writerow([label, corner, group, len(entries), "%.2f" % min(entry[2] for entry in entries),
                                     "%.2f" % min(entry[3] for entry in entries), "%.2f" % statistics.median(values),
                                     "%.2f" % quantile(values, 0.999), "%.2f" % worst[0], worst[1], "%.2f" % worst[2],
                                     len(near), "%.2f" % near_worst[0], near_worst[1]])
                if missing:
                    print("%s %s: %d endpoints in one table only" % (label, corner, missing), file=sys.stderr)


def read_slews(path):
    with open(path) as stream:
        return {plain(row["driver"]): (int(row["sinks"]), float(row["slew"]))
                for row in csv.DictReader(stream, delimiter="\t")}


# Extracted slew over estimated slew, worst sink of each driver, by fanout in
# steps of four sinks.
def slew_ratios(directory, estimates, corners, path):
    with open(path, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["estimate", "corner", "sinks", "drivers", "ratio mean", "ratio p90", "ratio worst",
                         "worst extracted slew ps", "its driver", "its estimated slew ps"])
        for corner in corners:
            reference = read_slews("%s/slews_%s_extracted.tsv" % (directory, corner))
            for label in estimates:
                estimate = read_slews("%s/slews_%s_%s.tsv" % (directory, corner, label.replace(".spef", "")))
                bins = collections.defaultdict(list)
                for driver, (sinks, slew) in reference.items():
                    if driver not in estimate or estimate[driver][1] <= 0.0:
                        continue
                    low = min(sinks // 4 * 4, 80)
                    bins[low].append((slew / estimate[driver][1], slew, driver, estimate[driver][1]))
                for low in sorted(bins):
                    entries = bins[low]
                    ratios = [entry[0] for entry in entries]
                    worst = max(entries, key=lambda entry: entry[1])
                    writer.writerow([label, corner, "%d-%d" % (low, low + 3) if low < 80 else "80+", len(entries),
                                     "%.2f" % statistics.mean(ratios), "%.2f" % quantile(ratios, 0.9),
                                     "%.2f" % max(ratios), "%.1f" % worst[1], worst[2], "%.1f" % worst[3]])
                missing = len(set(reference) ^ set(estimate))
                if missing:
                    print("%s %s: %d drivers in one table only" % (label, corner, missing), file=sys.stderr)


if __name__ == "__main__":
    main()

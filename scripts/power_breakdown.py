#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("clk", "mgmt_clk")
MACRO_ESTIMATE_MW = 3.0  # per SRAM, added by the sign-off settings on top of the Liberty figure
QUIET_FRACTION = 0.05


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire ", "input ", "output ", "inout ")):
            continue
        if chunk.startswith("assign "):
            left, right = chunk[len("assign "):].split("=", 1)
            aliases[clean(left)] = clean(right)
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"unparsed netlist statement: {chunk[:120]}")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        nets = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                nets[pin] = [clean(bit) for bit in net[1:-1].split(",") if bit.strip()]
            elif net:
                nets[pin] = [clean(net)]
        instances[name] = (cell, nets)
    if not instances:
        fail(f"no instances in {path}")
    return instances, aliases


def connectivity(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, bits in nets.items():
            for net in bits:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(instances, loads):
    network = {}
    sinks = {}
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"clock port {port} drives nothing in the netlist")
        stack = [(port, None, None)]
        while stack:
            net, driver, gate = stack.pop()
            for name, pin in loads.get(net, ()):
                cell, nets = instances[name]
                if is_buffer(cell) and pin == "A":
                    network[name] = port
                    stack.extend((out, name, gate) for out in nets.get("Y", ()))
                elif is_gate(cell) and pin == "CLK":
                    network[name] = port
                    stack.extend((out, name, name) for out in nets.get("GCLK", ()))
                else:
                    sinks[(name, pin)] = (port, driver, gate)
    return network, sinks


# POWER AND ACTIVITY
def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                          float(row["switching_w"]), float(row["leakage_w"]))
            except (KeyError, ValueError):
                fail(f"unparsed line in {path}: {row}")
    if not power:
        fail(f"no instances in {path}")
    return power


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity line: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def pin_activity(activity, instance, pin):
    return activity.get(instance.replace("/", ".") + "." + pin)


def read_clock_groups(path):
    groups = collections.defaultdict(set)
    periods = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("GROUP "):
                groups[fields[1]].add(fields[2])
            elif line.startswith("CLOCK "):
                periods[fields[1]] = float(fields[2])
    if "sequential" not in groups or set(CLOCK_PORTS) - set(periods):
        fail(f"{path} lacks the sequential group or a clock period")
    return groups, periods


# NAMES
def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of_name(name):
    first = name.split("/", 1)[0]
    if first.startswith("u_"):
        first = re.sub(r"_gate$", "", first)
        if first == "u_array":
            return "u_array lanes" if name.startswith("u_array/g_lane[") else "u_array tree"
        return first
    if re.fullmatch(r"_\d+_", first):
        return "top-level glue"
    return None


def assign_units(instances, drivers, loads):
    units = {}

    def resolve(start):
        path = [start]
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
                stack.pop()
                continue
            cell, nets = instances[name]
            followers = [load for pin, bits in nets.items() if pin in OUTPUT_PINS
                         for net in bits for load, _ in loads.get(net, ())]
            pending = [load for load in followers if load not in units and load not in path]
            if pending:
                path.extend(pending)
                stack.extend(pending)
                continue
            votes = collections.Counter(units[load] for load in followers if load in units)
            units[name] = votes.most_common(1)[0][0] if votes else "top-level glue"
            stack.pop()

    for name in instances:
        if name not in units:
            resolve(name)
    return units


# TABLES
def milliwatt(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run the inputs come from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    activity = read_activity(arguments.activity)
    groups, periods = read_clock_groups(arguments.clocks)
    with open(arguments.report) as handle:
        figures = json.load(handle)["figures"]
    instances, aliases = read_netlist(arguments.netlist)
    drivers, loads = connectivity(instances)
    network, sinks = trace_clocks(instances, loads)
    units = assign_units(instances, drivers, loads)

    missing = [name for name in instances if name not in power]
    extra = [name for name in power if name not in instances and sum(power[name][1:]) > 0.0]
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} missing, {len(extra)} extra, e.g. {(missing + extra)[:3]}")

    # CLASSES
    classes = collections.OrderedDict((key, [0.0, 0.0, 0.0, 0]) for key in (
        "clock network", "registers", "combinational logic", "hold buffers",
        "macros (Liberty)", "macros (sign-off estimate)"))
    category = {}
    power = {name: entry for name, entry in power.items() if name in instances}
    for name, (cell, internal, switching, leakage) in power.items():
        base = name.rsplit("/", 1)[-1]
        if name in network:
            key = "clock network"
        elif is_register(cell):
            key = "registers"
        elif cell.startswith("fakeram"):
            key = "macros (Liberty)"
        elif base.startswith("hold"):
            key = "hold buffers"
        else:
            key = "combinational logic"
        category[name] = key
        entry = classes[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    macro_count = classes["macros (Liberty)"][3]
    classes["macros (sign-off estimate)"] = [MACRO_ESTIMATE_MW * 1e-3 * macro_count, 0.0, 0.0, macro_count]
    total = [sum(entry[index] for entry in classes.values()) for index in range(3)]
    if abs(sum(total) * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"class total {sum(total) * 1e3:.3f} mW differs from power_mw {figures['power_mw']:.3f}")

    registers = {name for name in power if category[name] == "registers"}
    sequential = groups["sequential"] - {name for name in groups["sequential"] if power[name][0].startswith("fakeram")}
    if registers != sequential:
        fail(f"registers differ from the sequential group of the clock report: {sorted(registers ^ sequential)[:3]}")
    clock_group = groups["clock"] - sequential
    traced_only = sorted(set(network) - clock_group)
    reported_only = sorted(clock_group - set(network))

    # CLOCK SHARES
    sink_count = collections.Counter(driver for (name, pin), (port, driver, gate) in sinks.items() if driver)
    register_clock = {}
    for (name, pin), (port, driver, gate) in sinks.items():
        if name in registers and pin == "CLK":
            share = sum(power[driver][1:]) / sink_count[driver] if driver else 0.0
            register_clock[name] = (port, driver, gate, share)
    unclocked = sorted(registers - set(register_clock))
    if unclocked:
        fail(f"{len(unclocked)} registers not reached from a clock port, e.g. {unclocked[:3]}")

    # UNITS
    unit_rows = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage) in power.items():
        unit_rows[units[name]][category[name]] += internal + switching + leakage
    for name, (cell, nets) in instances.items():
        if cell.startswith("fakeram"):
            unit_rows[units[name]]["macros (sign-off estimate)"] += MACRO_ESTIMATE_MW * 1e-3

    # REGISTER GROUPS
    register_groups = collections.defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "share": 0.0,
                                                        "fanout": 0.0, "members": [],
                                                        "toggles": [], "clocked": [], "gates": set(), "port": set()})
    for name in registers:
        port, driver, gate, share = register_clock[name]
        frequency = 1.0 / periods[port]
        entry = register_groups[register_group(name)]
        entry["count"] += 1
        entry["internal"] += power[name][1]
        entry["switching"] += power[name][2]
        entry["members"].append(name)
        entry["share"] += share
        output = pin_activity(activity, name, "QN") or pin_activity(activity, name, "Q")
        clock = pin_activity(activity, name, "CLK")
        if output is None or clock is None:
            fail(f"no activity for the pins of {name}")
        entry["toggles"].append(output[0] / frequency)
        entry["clocked"].append(clock[0] / 2 / frequency)
        entry["gates"].add(gate or "none")
        entry["port"].add(port)
    ranked = sorted(register_groups.items(), key=lambda item: -(item[1]["internal"] + item[1]["share"]))

    folded = collections.defaultdict(lambda: {"count": 0, "internal": 0.0, "share": 0.0, "toggles": [], "clocked": []})
    for group, entry in register_groups.items():
        target = folded[re.sub(r"g_lane\[\d+\]", "g_lane[*]", group)]
        for key in ("count", "internal", "share"):
            target[key] += entry[key]
        target["toggles"] += entry["toggles"]
        target["clocked"] += entry["clocked"]
    folded_ranked = sorted(folded.items(), key=lambda item: -(item[1]["internal"] + item[1]["share"]))

    # BUFFER TREES
    def root_of(name):
        seen = set()
        while True:
            cell, nets = instances[name]
            net = nets.get("A", [None])[0]
            net = aliases.get(net, net)
            source = drivers.get(net)
            if source is None:
                return net or "unconnected"
            upstream = source[0]
            upstream_cell = instances[upstream][0]
            if not is_buffer(upstream_cell) or upstream in network or upstream in seen:
                return net
            seen.add(name)
            name = upstream

    trees = collections.defaultdict(lambda: [0.0, 0, 0.0])
    for name, (cell, nets) in instances.items():
        if category[name] in ("combinational logic", "hold buffers") and is_buffer(cell):
            root = root_of(name)
            entry = trees[(root, category[name])]
            entry[0] += sum(power[name][1:])
            entry[1] += 1
    for (root, kind), entry in trees.items():
        source = drivers.get(root)
        rate = None
        if source:
            rate = pin_activity(activity, source[0], source[1])
        elif root in activity:
            rate = activity[root]
        entry[2] = rate[0] * periods["clk"] if rate else float("nan")
    for group, entry in register_groups.items():
        for name in entry["members"]:
            for pin in ("Q", "QN"):
                for net in instances[name][1].get(pin, ()):
                    entry["fanout"] += sum(trees[(net, kind)][0] for kind in ("combinational logic", "hold buffers")
                                           if (net, kind) in trees)

    def root_label(root):
        source = drivers.get(root)
        if source and source[0] in registers:
            return re.sub(r"g_lane\[\d+\]", "g_lane[*]", register_group(source[0])) + " (register)"
        return re.sub(r"\[\d+\]$", "[*]", root)

    bus_trees = collections.defaultdict(lambda: [0.0, 0, 0])
    for (root, kind), entry in trees.items():
        bus = root_label(root)
        target = bus_trees[(bus, kind)]
        target[0] += entry[0]
        target[1] += entry[1]
        target[2] += 1

    # GATING CANDIDATES
    flops = {re.sub(r"\$_.*$", "", name): name for name in registers}

    def enable_duty(term):
        kind, _, rest = term.partition(":")
        name, _, scale = rest.partition("*")
        if kind == "reg" and name in flops:
            rate = pin_activity(activity, flops[name], "QN")
            duty = 1.0 - rate[1] if rate else None
        elif kind == "net" and aliases.get(name, name) in drivers:
            source = drivers[aliases.get(name, name)]
            rate = pin_activity(activity, *source)
            duty = rate[1] if rate else None
        elif kind == "fixed":
            duty = float(name)
        elif kind == "port" and name in activity:
            duty = activity[name][1]
        else:
            duty = None
        if duty is None:
            fail(f"no activity for enable term {term}")
        return duty * float(scale or 1.0)

    candidates = []
    with open(arguments.candidates) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[5] not in ("clock", "clock and data"):
                fail(f"unparsed candidate line: {line.strip()}")
            pattern, enable, terms, source, note, scope = fields
            members = [entry for group, entry in register_groups.items() if re.fullmatch(pattern, group)]
            if not members:
                fail(f"candidate {pattern} matches no register group")
            on = min(1.0, sum(enable_duty(term) for term in terms.split()))
            count = sum(entry["count"] for entry in members)
            clocked = sum(entry["internal"] + entry["share"] for entry in members)
            data = sum(entry["switching"] + entry["fanout"] for entry in members)
            gated = clocked + data if scope == "clock and data" else clocked
            toggles = sum(sum(entry["toggles"]) for entry in members) / count
            candidates.append((pattern, count, gated, toggles, on, gated * (1 - on), enable, source, note, scope))

    # REPORT
    out = []
    out.append("Workload power breakdown\n========================\n")
    out.append(
        f"This file is generated by scripts/power_breakdown.py from the sign-off power run of {arguments.run}. "
        "The power figures are the timer's per-instance internal, switching and leakage power at TT "
        "with the toggle rates of the sustained testbench workload annotated on every pin. "
        f"The run reports {figures['power_mw']:.2f} mW in total. The script reads the run's instance power table "
        f"({os.path.basename(arguments.instances)}), clock report ({os.path.basename(arguments.clocks)}), "
        f"activity annotation ({os.path.basename(arguments.activity)}) and figures "
        f"({os.path.basename(arguments.report)}), the database's netlist ({os.path.basename(arguments.netlist)}) "
        f"and the candidate list ({os.path.basename(arguments.candidates)}).\n")
    out.append(
        "The clock network is found by tracing the clk and mgmt_clk ports through buffers, inverters "
        "and clock gates (from CLK to GCLK) in the netlist. "
        f"The trace finds {len(network)} instances against {len(clock_group)} clock-network instances named by the "
        f"sign-off clock report ({len(traced_only)} traced only, {len(reported_only)} reported only). "
        "Hold buffers are the instances named hold. "
        f"The macro estimate is the {MACRO_ESTIMATE_MW:.0f} mW per SRAM that the sign-off settings add to the Liberty figure.\n")

    out.append("By class\n--------\n")
    rows = []
    for key, (internal, switching, leakage, count) in classes.items():
        rows.append([key, str(count), milliwatt(internal), milliwatt(switching), milliwatt(leakage),
                     milliwatt(internal + switching + leakage)])
    rows.append(["total", str(sum(entry[3] for entry in classes.values()) - macro_count),
                 milliwatt(total[0]), milliwatt(total[1]), milliwatt(total[2]), milliwatt(sum(total))])
    out.append(table("Power by class (mW)", ["class", "instances", "internal", "switching", "leakage", "total"], rows))
    out.append(
        f"The sign-off report gives clock {figures['clock_power_mw']:.2f} mW, sequential "
        f"{figures['sequential_power_mw']:.2f} mW, combinational {figures['combinational_power_mw']:.2f} mW and "
        f"macro {figures['macro_power_mw']:.2f} mW. Its combinational figure contains the hold buffers.\n")

    out.append("By unit\n-------\n")
    out.append(
        "A unit is the first level of the instance path (the lanes and the rest of u_array are split). "
        "Cells inserted by the flow at the top level (clock-tree, repair and hold buffers) are counted in the unit "
        "that most of their loads belong to. A top-level clock gate is counted in the unit it clocks.\n")
    columns = list(classes)
    rows = []
    for unit, entry in sorted(unit_rows.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [milliwatt(entry[key]) for key in columns] + [milliwatt(sum(entry.values()))])
    out.append(table("Power by unit (mW)", ["unit"] + columns + ["total"], rows))

    out.append("Register groups\n---------------\n")
    out.append(
        "A group is an RTL register, with the bit index and the synthesis suffix removed. "
        "Clock share is the power of the clock-network cell that drives each flop, including the switching "
        "power of its net, divided among that cell's sinks. Toggle rates are Q transitions per cycle of the "
        "flop's clock, and clocked is the fraction of cycles in which the flop's clock pin sees an edge. "
        "The gate is the nearest clock gate upstream of the flop.\n")
    rows = []
    for group, entry in ranked[:40]:
        toggles = entry["toggles"]
        rows.append([group, str(entry["count"]), milliwatt(entry["internal"]), milliwatt(entry["share"]),
                     milliwatt(entry["internal"] + entry["share"]),
                     f"{sum(toggles) / len(toggles):.4f}", f"{max(toggles):.4f}",
                     f"{sum(entry['clocked']) / len(entry['clocked']):.3f}",
                     ", ".join(sorted(entry["gates"]))])
    out.append(table("Top 40 register groups by internal power plus clock share (mW)",
                     ["group", "flops", "internal", "clock share", "sum", "mean toggles", "max toggles", "clocked",
                      "clock gate"], rows))

    out.append("The lanes are identical, so the same registers folded over the 12 lanes rank as follows.\n")
    rows = []
    for group, entry in folded_ranked[:20]:
        toggles = entry["toggles"]
        rows.append([group, str(entry["count"]), milliwatt(entry["internal"] + entry["share"]),
                     f"{sum(toggles) / len(toggles):.4f}", f"{max(toggles):.4f}",
                     f"{sum(entry['clocked']) / len(entry['clocked']):.3f}"])
    out.append(table("Top 20 register groups over the lanes (mW)",
                     ["group", "flops", "internal plus clock share", "mean toggles", "max toggles", "clocked"], rows))

    quiet = [(group, entry) for group, entry in ranked
             if sum(entry["toggles"]) / len(entry["toggles"]) < QUIET_FRACTION
             and sum(entry["clocked"]) / len(entry["clocked"]) > 0.9]
    leaf_share = sum(entry["share"] for entry in register_groups.values())
    out.append(
        f"The clock shares of the registers add up to {milliwatt(leaf_share)} mW of the "
        f"{milliwatt(sum(classes['clock network'][:3]))} mW clock network. The rest is in the upper levels of the "
        "trees, the clock gates and the macro clock branches.\n")
    quiet_power = sum(entry["internal"] + entry["share"] for group, entry in quiet)
    all_power = sum(entry["internal"] + entry["share"] for group, entry in ranked)
    out.append(
        f"Of {milliwatt(all_power)} mW of register internal power and clock share, {milliwatt(quiet_power)} mW is in "
        f"{len(quiet)} groups whose Q toggles in fewer than {QUIET_FRACTION:.0%} of cycles while their clock "
        "runs in more than 90% of cycles.\n")

    out.append("Clock-gating candidates\n-----------------------\n")
    out.append(
        "Every candidate below is clocked in nearly every cycle and already has a load, write or valid condition "
        "in the RTL that is low for most of the workload. Most are quiet registers. The capture registers and "
        "the lane and tree registers toggle often, but their values are used only in the cycles named by the "
        "enable. The power in scope is the flops' internal power and clock share. Where the flops also toggle in "
        "the cycles the enable would block (scope clock and data), it adds their switching power and the buffer "
        "and hold-buffer trees on their outputs. The saving is that power times the fraction of cycles the "
        "enable is low, and it assumes that the leaf clock buffers move behind the new gate. The cost of the new gates "
        "is not subtracted (the run's 18 ICGx1 cells draw 0.033 mW together). Nor is the combinational logic "
        "that stops toggling behind the gated flops counted.\n")
    out.append(
        "The duty of an enable is taken from the workload activity of the flop that drives it or of the named "
        "net or port. Where the enable itself does not survive synthesis, a flop or port that bounds it is used "
        "and the note says so, so the saving is a lower bound there. A new gate on a register behind the pass "
        "enable must be placed behind the existing gate, or must take the pass enable into its enable, because "
        "the pass enable must still freeze these flops in the following cycle.\n")
    rows = []
    for pattern, count, gated, toggles, on, saving, enable, source, note, scope in candidates:
        rows.append([f"``{pattern}``", str(count), milliwatt(gated), f"{toggles:.4f}", enable, source,
                     f"{on:.4f}", milliwatt(saving), scope, note])
    rows.append(["total", str(sum(row[1] for row in candidates)), milliwatt(sum(row[2] for row in candidates)), "",
                 "", "", "", milliwatt(sum(row[5] for row in candidates)), "", ""])
    out.append(table("Clock-gating candidates (mW)",
                     ["registers", "flops", "power in scope", "mean toggles", "enable", "RTL", "enable duty",
                      "saving", "scope", "note"], rows))

    out.append(
        "The macro Liberty charges its clock-pin energy on every clock edge, whether or not the macro is "
        "enabled, and that energy is nearly all of the macros' Liberty power. A clock gate in each SRAM wrapper, "
        "enabled by the wrapper's ce input (dpd_sram.sv:4,13), would charge it only in enabled cycles. The saving "
        "below is the macro's Liberty internal power times the fraction of cycles in which ce_in is low, so it "
        "also removes the small pin energies of the other inputs. Whether a real SRAM draws this power when "
        "disabled depends on the macro, and the sign-off estimate of 3 mW per SRAM is not changed.\n")
    rows = []
    macro_saving = 0.0
    for name, (cell, nets) in sorted(instances.items()):
        if not cell.startswith("fakeram"):
            continue
        enable = pin_activity(activity, name, "ce_in")
        clock = pin_activity(activity, name, "clk")
        if enable is None or clock is None:
            fail(f"no activity for the clock or ce_in pin of {name}")
        saving = power[name][1] * (1.0 - enable[1])
        macro_saving += saving
        rows.append([name, milliwatt(power[name][1]), f"{clock[0] * periods['clk'] / 2:.3f}", f"{enable[1]:.4f}",
                     milliwatt(saving)])
    rows.append(["total", milliwatt(sum(power[name][1] for name in power if category[name] == "macros (Liberty)")),
                 "", "", milliwatt(macro_saving)])
    out.append(table("SRAM clock gating (mW)", ["macro", "Liberty internal", "clock rises per cycle", "ce_in duty",
                                                "saving"], rows))
    register_saving = sum(row[5] for row in candidates)
    out.append(
        f"Together the register candidates save {milliwatt(register_saving)} mW and the SRAM clock gates "
        f"{milliwatt(macro_saving)} mW of the {figures['power_mw']:.2f} mW.\n")

    out.append("Combinational logic\n-------------------\n")
    out.append(
        "Combinational cells (hold buffers apart) are grouped by their place in the hierarchy, with the lanes "
        "folded. The cells that the flow inserted at the top level are counted together, and the buffer trees "
        "below show what they drive.\n")
    blocks = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage) in power.items():
        if category[name] != "combinational logic":
            continue
        block = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name.rsplit("/", 1)[0]) if unit_of_name(name) else None
        if block is None or block == name:
            block = "top level (repair buffers and glue)"
        blocks[block][0] += internal + switching + leakage
        blocks[block][1] += switching
        blocks[block][2] += 1
    rows = [[block, str(count), milliwatt(switching), milliwatt(watts)]
            for block, (watts, switching, count) in sorted(blocks.items(), key=lambda item: -item[1][0])[:12]]
    out.append(table("Largest combinational blocks (mW)", ["block", "cells", "switching", "total"], rows))

    out.append("Buffer trees\n------------\n")
    out.append(
        "Buffers and inverters outside the clock network are grouped by the net at the root of their tree "
        "(the first driver that is not a buffer, or a port). The bits of a bus or of a register group are folded. The rate is the "
        "root's toggles per clk cycle.\n")
    rows = []
    for (bus, kind), (watts, count, bits) in sorted(bus_trees.items(), key=lambda item: -item[1][0])[:15]:
        rows.append([bus, kind, str(bits), str(count), milliwatt(watts)])
    out.append(table("Largest buffer trees by root bus (mW)", ["root", "class", "bits", "buffers", "power"], rows))
    rows = []
    for (root, kind), (watts, count, rate) in sorted(trees.items(), key=lambda item: -item[1][0])[:10]:
        rows.append([f"{root} ({root_label(root)})" if root_label(root) != root else root, kind, str(count),
                     f"{rate:.3f}", milliwatt(watts)])
    out.append(table("Largest buffer trees by root net (mW)", ["root", "class", "buffers", "rate", "power"], rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()

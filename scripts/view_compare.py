"""Compares the timing views, as the top's timer reads them, with the routed
block at every measured condition, and fails on any figure where a view is
optimistic."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

HIGHEST = {"setup", "hold", "output_max", "slew_max", "insertion_max"}
LOWEST = {"output_min", "slew_min", "insertion_min"}
FIGURES = ["setup", "hold", "output_max", "output_min", "slew_max", "slew_min",
           "insertion_min", "insertion_max"]

REGISTERS = {}

# Rounding of the written tables and of the timer's interpolation.
TOLERANCE_PS = 0.002

# Groups that must have a path in the block in every mode. The functional
# inputs reach no register in shift, where every flop takes its scan input.
SHIFT_WITHOUT_PATHS = {"ref_data", "ref_valid", "mon_data", "mon_valid", "pkt_in_data",
                       "pkt_in_valid", "pkt_out_ready"}


def fail(message):
    print(f"view_compare: FAIL: {message}")
    sys.exit(1)


def read_rows(path, source):
    path = Path(path)
    if not path.exists():
        fail(f"{path} is missing: run its session first")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# {source} "):
        fail(f"{path} is not a {source} measurement")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 10:
            fail(f"{path}: cannot read '{line}'")
        group, port, clock, check, transition, clock_slew, input_slew, load, value, register = fields
        if check.startswith("register_"):
            REGISTERS[(source, group, check[len("register_"):])] = register
            continue
        if check not in HIGHEST | LOWEST:
            continue
        key = (port, clock, check, transition, clock_slew, input_slew, load)
        rows[key] = (group, float(value), register)
    if not rows:
        fail(f"{path} holds no figure")
    return rows


def read_nominal(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "nominal":
            return [float(value) for value in fields[1:4]]
    fail(f"{path} has no nominal line")


def same(text, value):
    return text != "-" and abs(float(text) - value) < 1e-6


def compare(block, model, nominal):
    """Per group and figure: the smallest margin of the view over the block
    with its port and condition, the largest margin at the nominal point,
    and the number of compared figures. A negative margin is optimistic."""
    results = defaultdict(lambda: {"worst": None, "nominal": None, "count": 0})
    missing = []
    for key, (group, value, register) in block.items():
        port, clock, check, transition, clock_slew, input_slew, load = key
        if key not in model:
            missing.append(f"{port} {check} {transition} on {clock} at {clock_slew}/{input_slew}/{load}")
            continue
        view = model[key][1]
        margin = view - value if check in HIGHEST else value - view
        entry = results[(group, check)]
        entry["count"] += 1
        if entry["worst"] is None or margin < entry["worst"][0]:
            entry["worst"] = (margin, port, transition, f"{clock_slew}/{input_slew}/{load}", view, value, register)
        at_nominal = same(clock_slew, nominal[0]) and (
            same(input_slew, nominal[1]) or same(load, nominal[2]) or (input_slew == "-" and load == "-"))
        if at_nominal and (entry["nominal"] is None or margin > entry["nominal"][0]):
            entry["nominal"] = (margin, port, transition)
        if at_nominal:
            bound = max if check in HIGHEST else min
            entry["view"] = bound(entry.get("view", view), view)
            entry["block"] = bound(entry.get("block", value), value)
    return results, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--conditions", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--derates", default="none ocv")
    arguments = parser.parse_args()

    nominal = read_nominal(arguments.conditions)
    folder = Path(arguments.dir)
    lines = []
    failures = []
    heading = (f"{'corner':6} {'mode':5} {'derate':6} {'ports':17} {'figure':13} {'count':>6} "
               f"{'margin':>8} {'nominal':>8}  worst port, transition, clock slew/input slew/load, view, block, register")
    lines.append("margins in ps of the view over the block (negative: optimistic); "
                 f"nominal: the largest margin at clock slew {nominal[0]} ps, input slew {nominal[1]} ps, "
                 f"load {nominal[2]} fF")
    lines.append(heading)
    summary = defaultdict(dict)
    for corner in arguments.corners.split():
        models = {derate: read_rows(folder / f"model_{corner}_{derate}.tsv", "model")
                  for derate in arguments.derates.split()}
        for mode in arguments.modes.split():
            block = read_rows(folder / f"block_{corner}_{mode}.tsv", "block")
            groups = {row[0] for row in block.values()}
            for derate, model in models.items():
                results, missing = compare(block, model, nominal)
                for entry in missing[:20]:
                    failures.append(f"{corner} {mode} {derate}: the view has no arc for {entry}")
                if len(missing) > 20:
                    failures.append(f"{corner} {mode} {derate}: {len(missing) - 20} more figures without an arc")
                for (group, check) in sorted(results, key=lambda item: (item[0], FIGURES.index(item[1]))):
                    entry = results[(group, check)]
                    margin, port, transition, condition, view, value, register = entry["worst"]
                    at_nominal = f"{entry['nominal'][0]:8.1f}" if entry["nominal"] else f"{'-':>8}"
                    if register == "-":
                        register = REGISTERS.get(("block", group, check), "-")
                    lines.append(f"{corner:6} {mode:5} {derate:6} {group:17} {check:13} {entry['count']:6d} "
                                 f"{margin:8.1f} {at_nominal}  {port}, {transition}, {condition}, "
                                 f"{view:.1f}, {value:.1f}, {register}")
                    if "view" in entry:
                        summary[(corner, group, check)].setdefault("view_" + derate, entry["view"])
                        summary[(corner, group, check)]["block_" + mode] = entry["block"]
                    worst = summary[(corner, group, check)].get("margin")
                    summary[(corner, group, check)]["margin"] = margin if worst is None else min(worst, margin)
                    if margin < -TOLERANCE_PS:
                        failures.append(f"{corner} {mode} {derate}: {group} {check} optimistic by "
                                        f"{-margin:.3f} ps at {port} {transition} {condition}")
            for group in sorted({row[0] for rows in models.values() for row in rows.values()} - groups):
                if mode == "shift" and group in SHIFT_WITHOUT_PATHS:
                    lines.append(f"{corner:6} {mode:5} {'-':6} {group:17} no path in the block")
                elif group.startswith("scan_en") and mode == "shift":
                    lines.append(f"{corner:6} {mode:5} {'-':6} {group:17} measured in func")
                else:
                    failures.append(f"{corner} {mode}: the block has no path for {group}")
    # At the nominal point: the view read with no derate, the block in each
    # mode, and the smallest margin over every condition, mode and derate.
    lines.append("")
    lines.append(f"at the nominal point, worst port of each group; margin: smallest over every condition, mode and derate")
    lines.append(f"{'corner':6} {'ports':17} {'figure':13} {'view':>8} {'func':>8} {'shift':>8} {'margin':>8}")
    for (corner, group, check), entry in summary.items():
        cells = [f"{entry[key]:8.1f}" if key in entry else f"{'-':>8}"
                 for key in ("view_none", "block_func", "block_shift", "margin")]
        lines.append(f"{corner:6} {group:17} {check:13} {' '.join(cells)}")
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"view_compare: table written to {arguments.table}")
    if failures:
        for failure in failures:
            print(f"view_compare: FAIL: {failure}")
        sys.exit(1)
    print("view_compare: every view bounds the block")


if __name__ == "__main__":
    main()

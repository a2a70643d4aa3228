"""Writes the early and late Liberty views of one corner from the block's
measured port figures (scripts/view_measure.tcl, both modes).

The files it writes are generated: wacke_dpd_CORNER_early.lib and
wacke_dpd_CORNER_late.lib.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Figures whose late bound is the highest value, and the rest the lowest.
HIGHEST = {"setup", "hold", "output_max", "slew_max", "insertion_max"}
LOWEST = {"output_min", "slew_min", "insertion_min"}

# Clock-to-output and output slew are not monotone inside every grid cell.
# On the release database make view-timing found, at the middle of a cell
# (clock slew 7.5 ps, load 9 fF), a shortest clock-to-output 1.5 ps (0.6%)
# and an output slew 5.5 ps (9%) below all four corners, on pkt_out_valid at
# SS. The output tables therefore take a further 1% on delay and 15% on
# slew, the late ones up and the early ones down. Setup and hold showed no
# such dip and take none.
DELAY_MARGIN = 0.01
SLEW_MARGIN = 0.15

# Header attributes taken over from the kit's Liberty of the corner, so that
# the top reads slews and delays at the same thresholds.
HEADER_KEYS = [
    "nom_process", "nom_temperature", "nom_voltage",
    "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
    "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library",
]


def fail(message):
    print(f"view_liberty: FAIL: {message}")
    sys.exit(1)


def read_conditions(path):
    conditions = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, *values = line.split()
        conditions[key] = [float(value) for value in values]
    for key in ("clock_slew_ps", "input_slew_ps", "output_load_ff"):
        if key not in conditions:
            fail(f"{path} has no line {key}")
    return conditions


def read_figures(paths):
    """Figures of every mode, keyed by port, clock, check, transition and
    condition, each the bound over the modes."""
    figures = {}
    directions = {}
    capacitance = defaultdict(dict)
    area = None
    library = None
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("# block"):
            fail(f"{path} is not a block measurement")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 10:
                fail(f"{path}: cannot read '{line}'")
            group, port, clock, check, transition, clock_slew, input_slew, load, value, _ = fields
            if check == "direction":
                directions[port] = value
                continue
            if check.startswith("capacitance_"):
                capacitance[port][check] = float(value)
                continue
            if check == "area":
                area = float(value)
                continue
            if check == "library":
                library = value
                continue
            if check.startswith("register_"):
                continue
            if check not in HIGHEST | LOWEST:
                fail(f"{path}: unknown figure '{check}'")
            second = input_slew if load == "-" else load
            key = (port, clock, check, transition, float(clock_slew), float(second) if second != "-" else None)
            value = float(value)
            if key in figures:
                value = max(figures[key], value) if check in HIGHEST else min(figures[key], value)
            figures[key] = value
    if not directions or area is None or library is None:
        fail("no block measurement of func holds the port list, area and library")
    return figures, directions, capacitance, area, library


def envelope(table, highest):
    """Each point takes the highest (or lowest) figure over the grid points
    around it, so that linear interpolation inside any cell of the grid
    stays beyond every corner of that cell."""
    rows = len(table)
    columns = len(table[0])
    result = []
    for row in range(rows):
        values = []
        for column in range(columns):
            around = [table[r][c]
                      for r in range(max(row - 1, 0), min(row + 2, rows))
                      for c in range(max(column - 1, 0), min(column + 2, columns))]
            values.append(max(around) if highest else min(around))
        result.append(values)
    return result


def header(library_path):
    opener = gzip.open if library_path.endswith(".gz") else open
    with opener(library_path, "rt") as channel:
        text = channel.read(200000)
    attributes = {}
    for key in HEADER_KEYS:
        match = re.search(rf"^\s*{key}\s*:\s*([^;]+);", text, re.M)
        if not match:
            fail(f"{library_path} has no {key}")
        attributes[key] = match.group(1).strip()
    voltages = re.findall(r"^\s*(voltage_map\s*\([^)]*\));", text, re.M)
    return attributes, voltages


def format_values(values):
    return ", ".join(f"{value:.3f}" for value in values)


class Writer:
    def __init__(self, conditions, figures, kind):
        self.clock_slews = conditions["clock_slew_ps"]
        self.input_slews = conditions["input_slew_ps"]
        self.loads = conditions["output_load_ff"]
        self.figures = figures
        self.kind = kind
        self.lines = []

    def put(self, text=""):
        self.lines.append(text)

    def grid(self, port, clock, check, transition, seconds):
        table = []
        for clock_slew in self.clock_slews:
            row = []
            for second in seconds:
                key = (port, clock, check, transition, clock_slew, second)
                if key not in self.figures:
                    return None
                row.append(self.figures[key])
            table.append(row)
        return table

    def table(self, port, clock, check, transition, seconds):
        """The bounding table of one arc, or None where the block has no
        path for that arc. A missing transition takes the other one's."""
        table = self.grid(port, clock, check, transition, seconds)
        other = self.grid(port, clock, check, "fall" if transition == "rise" else "rise", seconds)
        if table is None and other is None:
            return None
        if table is None:
            table = other
        table = envelope(table, check in HIGHEST)
        margin = {"slew_max": 1 + SLEW_MARGIN, "slew_min": 1 - SLEW_MARGIN,
                  "output_max": 1 + DELAY_MARGIN, "output_min": 1 - DELAY_MARGIN}.get(check, 1)
        table = [[value * margin for value in row] for row in table]
        return table

    def group(self, name, template, table, indent):
        pad = " " * indent
        self.put(f"{pad}{name}({template}) {{")
        for row_index, row in enumerate(table):
            start = 'values("' if row_index == 0 else '       "'
            end = '");' if row_index == len(table) - 1 else '", \\'
            self.put(f"{pad}  {start}{format_values(row)}{end}")
        self.put(f"{pad}}}")


def write_library(path, design, corner, kind, conditions, figures, directions,
                  capacitance, area, library_path):
    attributes, voltages = header(library_path)
    writer = Writer(conditions, figures, kind)
    put = writer.put
    clocks = ["clk", "mgmt_clk"]
    input_slew_limit = max(conditions["input_slew_ps"])
    clock_slew_limit = max(conditions["clock_slew_ps"])
    load_limit = max(conditions["output_load_ff"])

    put(f"/* Generated by scripts/view_liberty.py from the routed block's measured")
    put(f"   port figures: the {kind} view of corner {corner}. */")
    put(f"library ({design}_{corner}_{kind}) {{")
    put('  delay_model : table_lookup;')
    put('  time_unit : "1ps";')
    put('  voltage_unit : "1V";')
    put('  current_unit : "1mA";')
    put('  pulling_resistance_unit : "1kohm";')
    put('  leakage_power_unit : "1pW";')
    put('  capacitive_load_unit (1, ff);')
    for key in HEADER_KEYS:
        put(f"  {key} : {attributes[key]};")
    for voltage in voltages:
        put(f"  {voltage};")
    put()
    put("  lu_table_template (constraint) {")
    put("    variable_1 : related_pin_transition;")
    put("    variable_2 : constrained_pin_transition;")
    put(f'    index_1 ("{format_values(conditions["clock_slew_ps"])}");')
    put(f'    index_2 ("{format_values(conditions["input_slew_ps"])}");')
    put("  }")
    put("  lu_table_template (delay) {")
    put("    variable_1 : input_net_transition;")
    put("    variable_2 : total_output_net_capacitance;")
    put(f'    index_1 ("{format_values(conditions["clock_slew_ps"])}");')
    put(f'    index_2 ("{format_values(conditions["output_load_ff"])}");')
    put("  }")

    # Buses, from the bit names of the ports.
    buses = defaultdict(list)
    singles = []
    for port in directions:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(port)
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            fail(f"bus {bus} has bits {sorted(bits)}")
        put(f"  type (bus_{bus}) {{")
        put("    base_type : array;")
        put("    data_type : bit;")
        put(f"    bit_width : {len(bits)};")
        put(f"    bit_from : {len(bits) - 1};")
        put("    bit_to : 0;")
        put("    downto : true;")
        put("  }")
    put()
    put(f"  cell ({design}) {{")
    put(f"    area : {area:.4f};")
    put("    is_macro_cell : true;")
    put('    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }')
    put('    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }')

    def write_pin(port, indent):
        pad = " " * indent
        direction = directions[port]
        put(f'{pad}pin ("{port}") {{')
        put(f"{pad}  direction : {direction};")
        if direction == "input":
            side = "capacitance_max" if kind == "late" else "capacitance_min"
            if side not in capacitance[port]:
                fail(f"no capacitance for input {port}")
            put(f"{pad}  capacitance : {capacitance[port][side]:.4f};")
            if port in clocks:
                put(f"{pad}  clock : true;")
                put(f"{pad}  max_transition : {clock_slew_limit:.1f};")
                for check, timing_type in (("insertion_min", "min_clock_tree_path"),
                                           ("insertion_max", "max_clock_tree_path")):
                    values = [value for key, value in figures.items()
                              if key[0] == port and key[2] == check]
                    if len(values) != len(conditions["clock_slew_ps"]):
                        fail(f"{port}: {check} at {len(values)} clock slews")
                    bound = min(values) if check == "insertion_min" else max(values)
                    put(f"{pad}  timing () {{")
                    put(f"{pad}    timing_type : {timing_type};")
                    put(f"{pad}    timing_sense : positive_unate;")
                    for table in ("cell_rise", "cell_fall"):
                        put(f'{pad}    {table} (scalar) {{ values ("{bound:.3f}"); }}')
                    put(f"{pad}  }}")
            else:
                put(f"{pad}  max_transition : {input_slew_limit:.1f};")
                for clock in clocks:
                    for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                        tables = [writer.table(port, clock, check, transition, conditions["input_slew_ps"])
                                  for transition in ("rise", "fall")]
                        if tables[0] is None:
                            continue
                        put(f"{pad}  timing () {{")
                        put(f'{pad}    related_pin : "{clock}";')
                        put(f"{pad}    timing_type : {timing_type};")
                        writer.group("rise_constraint", "constraint", tables[0], indent + 4)
                        writer.group("fall_constraint", "constraint", tables[1], indent + 4)
                        put(f"{pad}  }}")
        else:
            put(f"{pad}  capacitance : 0;")
            put(f"{pad}  max_capacitance : {load_limit:.1f};")
            delay, slew = ("output_max", "slew_max") if kind == "late" else ("output_min", "slew_min")
            for clock in clocks:
                delays = [writer.table(port, clock, delay, transition, conditions["output_load_ff"])
                          for transition in ("rise", "fall")]
                if delays[0] is None:
                    continue
                slews = [writer.table(port, clock, slew, transition, conditions["output_load_ff"])
                         for transition in ("rise", "fall")]
                if slews[0] is None:
                    fail(f"{port}: a delay on {clock} and no slew")
                put(f"{pad}  timing () {{")
                put(f'{pad}    related_pin : "{clock}";')
                put(f"{pad}    timing_type : rising_edge;")
                put(f"{pad}    timing_sense : non_unate;")
                writer.group("cell_rise", "delay", delays[0], indent + 4)
                writer.group("rise_transition", "delay", slews[0], indent + 4)
                writer.group("cell_fall", "delay", delays[1], indent + 4)
                writer.group("fall_transition", "delay", slews[1], indent + 4)
                put(f"{pad}  }}")
        put(f"{pad}}}")

    for port in sorted(singles):
        if port in ("VDD", "VSS"):
            continue
        write_pin(port, 4)
    for bus, bits in sorted(buses.items()):
        direction = directions[f"{bus}[0]"]
        put(f'    bus ("{bus}") {{')
        put(f"      bus_type : bus_{bus};")
        put(f"      direction : {direction};")
        for bit in sorted(bits, reverse=True):
            write_pin(f"{bus}[{bit}]", 6)
        put("    }")
    put("  }")
    put("}")
    Path(path).write_text("\n".join(writer.lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="wacke_dpd")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--conditions", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("measurements", nargs="+")
    arguments = parser.parse_args()

    conditions = read_conditions(arguments.conditions)
    figures, directions, capacitance, area, library = read_figures(arguments.measurements)
    for kind in ("early", "late"):
        path = Path(arguments.out_dir) / f"{arguments.design}_{arguments.corner}_{kind}.lib"
        write_library(path, arguments.design, arguments.corner, kind, conditions, figures,
                      directions, capacitance, area, library)
        print(f"view_liberty: {path} written")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the view-against-block table of doc/integration.rst (section Timing
views) from the nominal-point summary of make view-timing
(build/view_timing/view_timing.txt, or its excerpt in runs/view_timing.txt).

The table lies between the two comment lines '.. view table begin' and
'.. view table end' of the document, and is replaced whole. Every row needs
its figure at SS and FF; a missing or unparsed row stops the script.
"""
import argparse
import re
import sys

ROWS = [
    ("``ref_data``", "ref_data", [("setup", "setup"), ("hold", "hold")]),
    ("``ref_valid``", "ref_valid", [("setup", "setup"), ("hold", "hold")]),
    ("``ref_ready``", "ref_ready", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``mon_data``", "mon_data", [("setup", "setup"), ("hold", "hold")]),
    ("``mon_valid``", "mon_valid", [("setup", "setup"), ("hold", "hold")]),
    ("``mon_ready``", "mon_ready", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``pkt_in_data``", "pkt_in_data", [("setup", "setup"), ("hold", "hold")]),
    ("``pkt_in_valid``", "pkt_in_valid", [("setup", "setup"), ("hold", "hold")]),
    ("``pkt_out_ready``", "pkt_out_ready", [("setup", "setup"), ("hold", "hold")]),
    ("``pkt_out_data``", "pkt_out_data", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``pkt_out_valid``", "pkt_out_valid", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``pkt_in_ready``", "pkt_in_ready", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``scan_in[6:0]``", "scan_in/clk", [("setup", "setup"), ("hold", "hold")]),
    ("``scan_in[7]``", "scan_in/mgmt_clk", [("setup", "setup"), ("hold", "hold")]),
    ("``scan_out[6:0]``", "scan_out/clk", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``scan_out[7]``", "scan_out/mgmt_clk", [("clock to output, late", "output_max"), ("clock to output, early", "output_min")]),
    ("``scan_en`` on ``clk``", "scan_en/clk", [("setup", "setup"), ("hold", "hold")]),
    ("``scan_en`` on ``mgmt_clk``", "scan_en/mgmt_clk", [("setup", "setup"), ("hold", "hold")]),
    ("``clk``", "clk", [("insertion, earliest", "insertion_min"), ("insertion, latest", "insertion_max")]),
    ("``mgmt_clk``", "mgmt_clk", [("insertion, earliest", "insertion_min"), ("insertion, latest", "insertion_max")]),
]
LINE = re.compile(r"^(ss|ff)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s+(-?[0-9.]+)\s*$")


def read_summary(path):
    figures = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("at the nominal point"):
                inside = True
                continue
            if not inside or line.startswith("corner "):
                continue
            if not line.strip():
                if figures:
                    break
                continue
            match = LINE.match(line)
            if not match:
                if figures:
                    break
                sys.exit("integration_table.py: unparsed line in the summary: %s" % line.rstrip())
            corner, ports, figure, view, block = match.groups()[:5]
            figures[(corner, ports, figure)] = (view, block)
    if not figures:
        sys.exit("integration_table.py: no nominal-point summary in %s" % path)
    return figures


def table(figures):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - ports", "     - figure (ps)", "     - SS view", "     - SS block", "     - FF view", "     - FF block"]
    for label, ports, rows in ROWS:
        for index, (name, figure) in enumerate(rows):
            values = []
            for corner in ("ss", "ff"):
                key = (corner, ports, figure)
                if key not in figures:
                    sys.exit("integration_table.py: no %s %s %s in the summary" % key)
                values.extend(figures[key])
            lines.append("   * - %s" % label if index == 0 else "   * -")
            lines.append("     - %s" % name)
            lines.extend("     - %s" % value for value in values)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    figures = read_summary(arguments.summary)
    with open(arguments.doc) as stream:
        text = stream.read().split("\n")
    try:
        begin = text.index(".. view table begin")
        end = text.index(".. view table end")
    except ValueError:
        sys.exit("integration_table.py: no table markers in %s" % arguments.doc)
    text[begin + 1:end] = [""] + table(figures) + [""]
    with open(arguments.doc, "w") as stream:
        stream.write("\n".join(text))
    print("integration_table.py: %d rows written" % sum(len(rows) for _, _, rows in ROWS))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# test_early_view.py : early view of a small model and of doctored inputs
# ============================================================================
"""Move a two-output model's arcs earlier, then doctor the model and the rows."""

import sys
from pathlib import Path

from view_cases import run_cases

ROOT = Path(__file__).resolve().parents[2]
EARLY = ROOT / "flow" / "mapbank" / "early_view.py"

# Two outputs, both clocked; q1 has its own load of 2.0 fF inside the axis,
# q2 of 0.5 fF below it (extrapolated).
AXIS = '"1.00000,  3.00000,  9.00000"'
TRANSITION = '"10.00000,20.00000,50.00000"'


def output_pin(name, load, rise, fall):
    """An output pin with one clk-to-output arc; rise and fall are the values on AXIS."""
    tables = []
    for table, values in (("cell_rise", rise), ("rise_transition", TRANSITION),
                          ("cell_fall", fall), ("fall_transition", TRANSITION)):
        tables.append(f"""        {table}(template_1) {{
          index_1({AXIS});
          values({values});
        }}
""")
    return f"""    pin("{name}") {{
      direction : output;
      capacitance : {load};
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
{"".join(tables)}      }}
    }}
"""


LIB_TEXT = """library (part_slow) {
  time_unit                      : "1ps";
  cell ("part") {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("90.00000");
        }
        cell_fall(scalar) {
          values("95.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
      }
    }
{q1}{q2}  }
}
"""
LIB = LIB_TEXT.replace("{q1}", output_pin("q1", "2.0000", '"100.00000,110.00000,140.00000"',
                                          '"200.00000,220.00000,280.00000"'))
LIB = LIB.replace("{q2}", output_pin("q2", "0.5000", '"100.00000,110.00000,140.00000"',
                                     '"100.00000,110.00000,140.00000"'))

# q1 at 2.0 fF: rise 105, fall 210. q2 at 0.5 fF: 97.5 both.
ROWS = """# pin edge latest earliest (ps)
q1 rise 105.000 95.000
q1 fall 210.000 180.000
q2 rise 97.500 97.500
q2 fall 97.500 90.000
tied rise INF -INF
tied fall INF -INF
"""


def table(text, pin, name):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(name + "("):]
    block = block[block.index('values("') + 8:]
    values = block[:block.index('")')]
    return [float(v) for v in values.split(",")]


def control(text):
    return [
        ("library renamed", "library (part_slow_early) {" in text),
        ("q1 rise -10", table(text, "q1", "cell_rise") == [90.0, 100.0, 130.0]),
        ("q1 fall -30", table(text, "q1", "cell_fall") == [170.0, 190.0, 250.0]),
        ("q2 rise unmoved", table(text, "q2", "cell_rise") == [100.0, 110.0, 140.0]),
        ("q2 fall -7.5", table(text, "q2", "cell_fall") == [92.5, 102.5, 132.5]),
        ("transitions unmoved", table(text, "q1", "rise_transition") == [10.0, 20.0, 50.0]),
        ("clock tree arcs unmoved", 'values("90.00000")' in text),
    ]


DOCTORED = [
    ("combinational arc",
     LIB.replace("timing_type : rising_edge;", "timing_type : combinational;", 1),
     ROWS, "timing type combinational"),
    ("output without a row",
     LIB, ROWS.replace("q2 fall 97.500 90.000\n", ""), "no arrival row for q2 fall"),
    ("row without an arc",
     LIB, ROWS + "q3 rise 50.0 40.0\n", "outputs without an arc: q3 rise"),
    ("latest not the view's",
     LIB, ROWS.replace("q1 rise 105.000", "q1 rise 108.000"), "the view gives 105.000"),
    ("earliest after latest",
     LIB, ROWS.replace("q2 rise 97.500 97.500", "q2 rise 97.500 99.000"), "after latest"),
    ("unparsed row",
     LIB, ROWS + "q1 rise 105.0\n", "unparsed line"),
    ("second row",
     LIB, ROWS + "q1 rise 105.0 95.0\n", "second row for q1 rise"),
    ("no clk-to-output table",
     LIB.replace("timing_type : rising_edge;", "timing_type : setup_rising;"),
     "tied rise INF -INF\n", "no clk-to-output table"),
    ("unparsed table",
     LIB.replace('values("100.00000,110.00000,140.00000");',
                 'values("100.00000,1l0.00000,140.00000");', 1), ROWS, "unparsed numbers"),
    ("no library group", LIB.replace("library (part_slow) {", "libary (part_slow) {"),
     ROWS, "no library group"),
]


if __name__ == "__main__":
    sys.exit(run_cases("test_early_view", EARLY, LIB, ROWS, control, DOCTORED))

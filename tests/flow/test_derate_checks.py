#!/usr/bin/env python3
# ============================================================================
# test_derate_checks.py : derated input checks on a small model
# ============================================================================
"""Raise a two-input model's checks, then doctor the model and the rows."""

import sys
from pathlib import Path

from view_cases import run_cases

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "mapbank" / "derate_checks.py"


def input_pin(name, hold, setup):
    """An input pin with scalar hold and setup checks; hold and setup are (rise, fall)."""
    groups = []
    for kind, (rise, fall) in (("hold_rising", hold), ("setup_rising", setup)):
        groups.append(f"""      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        rise_constraint(scalar) {{
          values("{rise:.5f}");
        }}
        fall_constraint(scalar) {{
          values("{fall:.5f}");
        }}
      }}
""")
    return f"""    pin("{name}") {{
      direction : input;
      capacitance : 0.9000;
{"".join(groups)}    }}
"""


LIB = f"""library (part_fast) {{
  time_unit                      : "1ps";
  cell ("part") {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("190.00000");
        }}
      }}
    }}
    bus("d") {{
      bus_type : d;
      direction : input;
      capacitance : 0.0000;
{input_pin("d[0]", (140.0, 147.0), (-120.0, -121.0))}    pin("d[2]") {{
      direction : input;
      capacitance : 0.0000;
    }}
{input_pin("d[1]", (30.0, 31.0), (-10.0, -11.0))}    }}
    bus("e") {{
      bus_type : e;
      direction : input;
      capacitance : 0.0000;
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {{
          values("300.00000");
        }}
      }}
    }}
  }}
}}
"""

# pin edge setup_derated hold_derated setup_nominal hold_nominal
ROWS = """# pin edge setup_derated hold_derated setup_nominal hold_nominal (ps)
d[0] rise 500.0 -6.9 510.0 5.0
d[0] fall 500.0 -4.0 510.5 7.0
d[1] rise 80.0 20.0 80.0 20.0
d[1] fall 80.0 20.0 82.0 21.5
d[2] rise INF INF 0.0 0.0
d[2] fall INF INF 0.0 0.0
scan_en rise INF INF INF INF
scan_en fall INF INF INF INF
"""


def check_value(text, pin, kind, edge):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {kind};"):]
    block = block[block.index(f"{edge}_constraint("):]
    block = block[block.index('values("') + 8:]
    return float(block[:block.index('")')])


def control(text):
    return [
        ("d[0] hold rise +11.9", check_value(text, "d[0]", "hold_rising", "rise") == 151.9),
        ("d[0] hold fall +11", check_value(text, "d[0]", "hold_rising", "fall") == 158.0),
        ("d[0] setup rise +10", check_value(text, "d[0]", "setup_rising", "rise") == -110.0),
        ("d[0] setup fall +10.5", check_value(text, "d[0]", "setup_rising", "fall") == -110.5),
        ("d[1] rise unmoved", check_value(text, "d[1]", "hold_rising", "rise") == 30.0),
        ("d[1] fall +1.5 and +2",
         check_value(text, "d[1]", "hold_rising", "fall") == 32.5
         and check_value(text, "d[1]", "setup_rising", "fall") == -9.0),
        ("library name kept", "library (part_fast) {" in text),
        ("output arc unmoved", 'values("300.00000")' in text),
    ]


DOCTORED = [
    ("input without a row",
     LIB, ROWS.replace("d[1] fall 80.0 20.0 82.0 21.5\n", ""), "no hold row for d[1] fall"),
    ("row without a check",
     LIB, ROWS + "d[3] rise 1.0 1.0 1.0 1.0\n", "rows for inputs without a check: d[3] rise"),
    ("loaded pin without a check",
     LIB.replace('pin("d[2]") {\n      direction : input;\n      capacitance : 0.0000;',
                 'pin("d[2]") {\n      direction : input;\n      capacitance : 0.5000;'),
     ROWS, "d[2] rise setup slack is finite on one side only"),
    ("slack finite on one side",
     LIB, ROWS.replace("d[1] rise 80.0 20.0 80.0 20.0", "d[1] rise 80.0 INF 80.0 20.0"),
     "finite on one side only"),
    ("derate that helps",
     LIB, ROWS.replace("d[0] rise 500.0 -6.9", "d[0] rise 500.0 6.9"), "better with derates"),
    ("unparsed row", LIB, ROWS + "d[0] rise 1.0 2.0\n", "unparsed line"),
    ("unparsed slack", LIB, ROWS.replace("-6.9", "-6.9x"), "unparsed slack"),
    ("second row", LIB, ROWS + "d[0] rise 1.0 1.0 1.0 1.0\n", "second row for d[0] rise"),
    ("table that is not scalar",
     LIB.replace("rise_constraint(scalar)", "rise_constraint(template_2)", 1), ROWS,
     "check table is not scalar"),
    ("combinational arc",
     LIB.replace("timing_type : rising_edge;", "timing_type : combinational;"), ROWS,
     "timing type combinational"),
    ("unparsed value",
     LIB.replace('values("140.00000");', 'values("14O.00000");'), ROWS, "unparsed value"),
    ("no hold check", LIB.replace("hold_rising", "setup_rising"), ROWS, "d[0] rise hold"),
]


if __name__ == "__main__":
    sys.exit(run_cases("test_derate_checks", SCRIPT, LIB, ROWS, control, DOCTORED))

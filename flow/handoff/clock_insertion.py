#!/usr/bin/env python3
# ============================================================================
# clock_insertion.py : partition clock insertion at each corner
# ============================================================================
"""Table of the clock insertion that the top's tree balances each partition's
clk pin against, from the views stage."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]


def conditions(path):
    """Nominal voltage and temperature of a view, from its Liberty header."""
    text = path.read_text()[:4000] if path.is_file() else ""
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not (voltage and temperature):
        return None
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with sdm_mapbank_CORNER.insertion")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    rows = []
    for corner, name in CORNERS:
        path = Path(args.views) / f"sdm_mapbank_{corner}.insertion"
        if not path.is_file():
            print(f"CLOCK INSERTION ERROR: {path} is missing")
            return 1
        text = path.read_text().strip()
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value) or value <= 0:
            print(f"CLOCK INSERTION ERROR: {path}: {text!r} is not an insertion delay")
            return 1
        view = Path(args.views) / f"sdm_mapbank_{corner}.lib"
        if conditions(view) is None:
            print(f"CLOCK INSERTION ERROR: {view} is missing or has no nominal voltage and temperature")
            return 1
        rows.append(f"{name:<8}{view.name:<26}{conditions(view):<16}{value:>10.1f}")

    lines = ["# Clock insertion of sdm_mapbank at its clk pin",
             f"# Written by flow/handoff/clock_insertion.py from {args.views}/sdm_mapbank_*.insertion",
             "# (flow/mapbank/views.tcl, one session a corner)", "",
             "The insertion is the mean clock arrival, without derates, at the partition's port registers",
             "(those that face a port), measured from the clk pin on the routed partition with its extracted",
             "parasitics. The top's clock tree delivers clk to each copy's pin this much earlier than to the",
             "registers that face it. The Liberty view's max_clock_tree_path is the latest register instead.", "",
             f"{'corner':<8}{'view':<26}{'conditions':<16}{'ps':>10}", *rows]
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Early copy of a partition's timing view, for the top's min delays.

write_timing_model gives each output one clk-to-output arc, built from the
latest arrival at the pin. The top then times hold on that latest arrival,
which on run probe_view_arc_1 was about 30 ps later than the partition's
earliest path to lkr_entry[0]. The views stage writes, beside each view, the
latest and earliest arrival at every output for each edge (NAME.early), in
the conditions that write_timing_model uses: no derates, no port loads.

This script writes a copy of the view whose clk-to-output tables are moved
earlier by the latest less the earliest arrival of their pin and edge. The
top reads it with read_liberty -min for the same corner.

It stops on:
  - a timing type other than register arcs and clock tree arcs (a path
    from an input to an output would have a delay table of its own);
  - an output arc with no row, or a row for an output with no arc;
  - a row whose latest arrival is not what the view's table gives at the
    pin's own load (the arrivals were not taken as the model's were);
  - an earliest arrival after the latest, or an unparsed table.
"""

import argparse
import math
import re
import sys

TIMING_TYPES = {"rising_edge", "setup_rising", "hold_rising",
                "min_clock_tree_path", "max_clock_tree_path"}
# The view's own rounding is 5 decimals; a model with other conditions
# differs by whole picoseconds.
TOLERANCE_PS = 0.5


class Fail(Exception):
    pass


def read_rows(path):
    """NAME.early: 'PIN rise|fall LATEST EARLIEST' in ps, one line each."""
    rows = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                raise Fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pin, edge, latest, earliest = fields
            try:
                latest, earliest = float(latest), float(earliest)
            except ValueError:
                # An output with no path from a register (a tied pin) has
                # no arrival; it must then have no arc either.
                latest = earliest = None
            if latest is not None and not (math.isfinite(latest) and math.isfinite(earliest)):
                latest = earliest = None
            if (pin, edge) in rows:
                raise Fail(f"{path}:{number}: second row for {pin} {edge}")
            rows[(pin, edge)] = (latest, earliest)
    if not rows:
        raise Fail(f"{path}: no rows")
    return rows


def numbers(text, where):
    try:
        return [float(v) for v in text.replace('"', "").split(",")]
    except ValueError:
        raise Fail(f"{where}: unparsed numbers: {text}")


def interpolate(axis, values, x):
    """Linear in load, extrapolated from the end segments as OpenSTA does."""
    if len(axis) != len(values) or len(axis) < 2:
        raise Fail(f"table of {len(values)} values on an axis of {len(axis)}")
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    x0, x1, y0, y1 = axis[i], axis[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def early_view(lib_path, rows_path, out_path):
    rows = read_rows(rows_path)
    with open(lib_path) as fh:
        lines = fh.read().split("\n")

    pin = capacitance = timing_type = table = axis = None
    used = set()
    moved = 0
    worst_check = 0.0
    renamed = False
    out = []
    for number, line in enumerate(lines, 1):
        where = f"{lib_path}:{number}"
        stripped = line.strip()
        m = re.match(r'library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{$', stripped)
        if m and not renamed:
            line = line.replace(m.group(1), m.group(1) + "_early", 1)
            renamed = True
        m = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', stripped)
        if m:
            pin, capacitance, timing_type, table = m.group(1), None, None, None
        m = re.match(r"capacitance\s*:\s*([-0-9.eE+]+)\s*;$", stripped)
        if m and pin is not None:
            capacitance = float(m.group(1))
        m = re.match(r"timing_type\s*:\s*([a-z_]+)\s*;$", stripped)
        if m:
            timing_type = m.group(1)
            if timing_type not in TIMING_TYPES:
                raise Fail(f"{where}: timing type {timing_type} is not a register "
                           "or clock tree arc")
        m = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", stripped)
        if m:
            table, axis = m.group(1), None
        m = re.match(r"index_1\s*\((.*)\)\s*;$", stripped)
        if m and table:
            axis = numbers(m.group(1), where)
        m = re.match(r'values\s*\((.*)\)\s*;$', stripped)
        if m and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
            if axis is None or capacitance is None:
                raise Fail(f"{where}: {pin} {table} has no load axis or no pin load")
            edge = "rise" if table == "cell_rise" else "fall"
            if (pin, edge) not in rows or rows[(pin, edge)][0] is None:
                raise Fail(f"{where}: no arrival row for {pin} {edge}")
            latest, earliest = rows[(pin, edge)]
            if earliest > latest:
                raise Fail(f"{rows_path}: {pin} {edge} earliest {earliest} after latest {latest}")
            values = numbers(m.group(1), where)
            at_pin = interpolate(axis, values, capacitance)
            worst_check = max(worst_check, abs(at_pin - latest))
            if abs(at_pin - latest) > TOLERANCE_PS:
                raise Fail(f"{where}: {pin} {edge}: the view gives {at_pin:.3f} ps at its "
                           f"own load of {capacitance} fF, the row's latest arrival is {latest:.3f}")
            shift = latest - earliest
            text = ",".join(f"{v - shift:.5f}" for v in values)
            line = line[:line.index("values")] + f'values("{text}");'
            used.add((pin, edge))
            moved += 1
        if stripped == "}" and table:
            table = None
        out.append(line)

    if not renamed:
        raise Fail(f"{lib_path}: no library group")
    unused = sorted(k for k, v in rows.items() if v[0] is not None and k not in used)
    if unused:
        raise Fail(f"{rows_path}: arrival rows for outputs without an arc: "
                   + ", ".join(f"{p} {e}" for p, e in unused[:5]))
    if moved == 0:
        raise Fail(f"{lib_path}: no clk-to-output table")
    with open(out_path, "w") as fh:
        fh.write("\n".join(out))
    shifts = [v[0] - v[1] for k, v in rows.items() if k in used]
    print(f"early_view: {moved} tables moved earlier by {min(shifts):.1f} to "
          f"{max(shifts):.1f} ps; view against rows within {worst_check:.3f} ps; {out_path}")


def command_line(name, doc, function, helps):
    """Run function(lib, rows, out) from --lib, --rows and --out; a Fail or
    an unreadable file ends the script with exit code 1 and no output."""
    parser = argparse.ArgumentParser(description=doc.split("\n")[0])
    for option, text in zip(("--lib", "--rows", "--out"), helps):
        parser.add_argument(option, required=True, help=text)
    args = parser.parse_args()
    try:
        function(args.lib, args.rows, args.out)
    except (Fail, OSError) as error:
        print(f"{name}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    command_line("early_view", __doc__, early_view,
                 ("the view, NAME.lib", "its arrivals, NAME.early", "the early copy to write"))

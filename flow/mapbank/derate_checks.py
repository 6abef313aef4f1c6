#!/usr/bin/env python3
# ============================================================================
# derate_checks.py : input checks of a partition view with derates
# ============================================================================
"""Add the SDC's derates to the setup and hold checks of a partition view.

write_timing_model times the partition without the SDC's derates, so each
input's setup and hold check leaves out the derated clock and data paths
inside the partition. On dsp_cell[41] at the fast corner the derates add
11.9 ps to the hold requirement (probe probe_in41), and flat timing across
both levels missed hold there while the top read the view as met.

The views stage writes each input's setup and hold slack for both edges,
once with the SDC's derates and once without (NAME.checks). Input delays
and slews are the same in both, so the difference is the derates' share of
the check, and it is added to the view's constraint of that pin and edge.

It stops on:
  - a check table that is not scalar, or a check type other than
    setup_rising and hold_rising;
  - a pin with a check and no row, or a row with finite slacks for a pin
    with no check, other than an input that drives nothing (capacitance 0);
  - a row with a finite slack on one side only, or a derate that makes
    slack better;
  - an unparsed line or value.
"""

import math
import re

from early_view import Fail, command_line

CHECK_TYPES = {"setup_rising": 0, "hold_rising": 1}
OTHER_TYPES = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
# Slack is printed to a thousandth of a picosecond.
TOLERANCE_PS = 0.01




def slack(text, where):
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise Fail(f"{where}: unparsed slack {text}")
    # OpenSTA may print an unconstrained slack as a very large number.
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_rows(path):
    """NAME.checks: 'PIN rise|fall SETUP_DERATED HOLD_DERATED SETUP_NOMINAL HOLD_NOMINAL'."""
    rows = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(fields) != 6 or fields[1] not in ("rise", "fall"):
                raise Fail(f"{where}: unparsed line: {line.rstrip()}")
            pin, edge = fields[0], fields[1]
            if (pin, edge) in rows:
                raise Fail(f"{where}: second row for {pin} {edge}")
            rows[(pin, edge)] = (where, [slack(text, where) for text in fields[2:]])
    if not rows:
        raise Fail(f"{path}: no rows")
    return rows


def check_shifts(where, pin, edge, values):
    """Setup and hold shifts of one row, None where the input has no such check."""
    shifts = []
    for name, derated, nominal in (("setup", values[0], values[2]),
                                   ("hold", values[1], values[3])):
        if (derated is None) != (nominal is None):
            raise Fail(f"{where}: {pin} {edge} {name} slack is finite on one side only")
        if derated is None:
            shifts.append(None)
            continue
        if nominal - derated < -TOLERANCE_PS:
            raise Fail(f"{where}: {pin} {edge} {name} slack is better with derates "
                       f"({derated} against {nominal})")
        shifts.append(max(0.0, nominal - derated))
    return shifts


def unloaded_pins(lines, lib_path):
    """Pins with a capacitance of 0: inputs that drive nothing inside."""
    pins = set()
    pin = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        m = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', stripped)
        if m:
            pin = m.group(1)
        elif re.match(r"bus\s*\(", stripped):
            pin = None
        m = re.match(r"capacitance\s*:\s*(\S+)\s*;$", stripped)
        if m and pin is not None:
            try:
                if float(m.group(1)) == 0.0:
                    pins.add(pin)
            except ValueError:
                raise Fail(f"{lib_path}:{number}: unparsed capacitance {m.group(1)}")
    return pins


def derate_checks(lib_path, rows_path, out_path):
    with open(lib_path) as fh:
        lines = fh.read().split("\n")

    # An input that drives nothing has no check in the model, and OpenSTA
    # gives it an infinite slack with derates and 0 without.
    unloaded = unloaded_pins(lines, lib_path)
    rows = {key: check_shifts(where, *key, values)
            for key, (where, values) in read_rows(rows_path).items() if key[0] not in unloaded}

    pin = check = edge = None
    used = set()
    moved = {0: [], 1: []}
    out = []
    for number, line in enumerate(lines, 1):
        where = f"{lib_path}:{number}"
        stripped = line.strip()

        m = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', stripped)
        if m:
            pin, check, edge = m.group(1), None, None
        m = re.match(r"timing_type\s*:\s*([a-z_]+)\s*;$", stripped)
        if m:
            kind = m.group(1)
            if kind not in CHECK_TYPES and kind not in OTHER_TYPES:
                raise Fail(f"{where}: timing type {kind} is not a register or clock tree arc")
            check = CHECK_TYPES.get(kind)
        m = re.match(r"(rise|fall)_constraint\s*\(\s*([A-Za-z0-9_]+)\s*\)", stripped)
        if m and check is not None:
            if m.group(2) != "scalar":
                raise Fail(f"{where}: {pin} {m.group(1)} check table is not scalar")
            edge = m.group(1)
        m = re.match(r'values\s*\(\s*"([^"]*)"\s*\)\s*;$', stripped)
        if m and edge is not None:
            if (pin, edge) not in rows or rows[(pin, edge)][check] is None:
                raise Fail(f"{where}: no {'hold' if check else 'setup'} row for {pin} {edge}")
            try:
                value = float(m.group(1))
            except ValueError:
                raise Fail(f"{where}: unparsed value {m.group(1)}")
            shift = rows[(pin, edge)][check]
            line = line[:line.index("values")] + f'values("{value + shift:.5f}");'
            used.add((pin, edge, check))
            moved[check].append(shift)
            edge = None
        out.append(line)

    unused = sorted((p, e, c) for (p, e), shifts in rows.items()
                    for c in (0, 1) if shifts[c] is not None and (p, e, c) not in used)
    if unused:
        raise Fail(f"{rows_path}: rows for inputs without a check: "
                   + ", ".join(f"{p} {e} {'hold' if c else 'setup'}" for p, e, c in unused[:5]))
    if not moved[0] or not moved[1]:
        raise Fail(f"{lib_path}: no setup or no hold check")
    with open(out_path, "w") as fh:
        fh.write("\n".join(out))
    for check, name in ((0, "setup"), (1, "hold")):
        print(f"derate_checks: {len(moved[check])} {name} checks raised by "
              f"{min(moved[check]):.1f} to {max(moved[check]):.1f} ps")
    print(f"derate_checks: {out_path}")


if __name__ == "__main__":
    command_line("derate_checks", __doc__, derate_checks,
                 ("the model as written, NAME_nominal.lib", "its inputs' slacks, NAME.checks",
                  "the view to write"))

#!/usr/bin/env python3
# ============================================================================
# test_clocked.py : clock arrival check on a three-cell netlist
# ============================================================================
"""Run flow/handoff/clocked.tcl on a flop, a clock gate and a gated flop:
constraints that leave the gate's SE free must pass, and each doctored case
must fail with its own message and leave no report."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "handoff" / "clocked.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEF = PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
LIBS = [PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]

NETLIST = """module gated (clk, enable, scan_enable, d, q);
  input clk, enable, scan_enable, d;
  output q;
  wire launch_qn, gated_clk;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(gated_clk), .D(launch_qn), .QN(q));
endmodule
"""

CLOCK = "create_clock -name clk -period 1000 [get_ports clk]\nset_propagated_clock [get_clocks clk]\n"
PORTS = ("set_input_delay -clock clk 100 [get_ports {enable scan_enable d}]\n"
         "set_output_delay -clock clk 100 [get_ports q]\n")

CASES = [
    # name, SDC text or None for a missing file, expected message or None for a pass
    ("se_free", CLOCK + PORTS + "set_false_path -from [get_ports scan_enable]\n", None),
    ("se_held", CLOCK + PORTS + "set_case_analysis 1 [get_ports scan_enable]\n",
     "1 of 2 registers have no rising clock arrival"),
    ("enable_held", CLOCK + PORTS + "set_case_analysis 1 [get_ports enable]\n",
     "1 of 2 registers have no rising clock arrival"),
    ("no_clock", PORTS.replace("-clock clk ", ""), "creates no clock"),
    ("missing", None, "no SDC"),
]


def run(command, env=None):
    return subprocess.run(command, capture_output=True, text=True, env=env, timeout=300)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        (work / "gated.v").write_text(NETLIST)
        build = work / "build.tcl"
        build.write_text(f"read_lef {TECH_LEF}\nread_lef {CELL_LEF}\n"
                         f"read_verilog {work / 'gated.v'}\nlink_design gated\n"
                         f"write_db {work / 'gated.odb'}\n")
        result = run(["openroad", "-no_init", "-no_splash", "-exit", str(build)])
        if result.returncode or not (work / "gated.odb").is_file():
            print(result.stdout + result.stderr)
            print("FAIL  the three-cell database could not be written")
            return 1

        for name, sdc_text, expected in CASES:
            sdc = work / f"{name}.sdc"
            if sdc_text is not None:
                sdc.write_text(sdc_text)
            report = work / f"{name}.txt"
            env = dict(os.environ, HANDOFF_ODB=str(work / "gated.odb"), HANDOFF_SDC=str(sdc),
                       HANDOFF_OUT=str(report), HANDOFF_BLOCK_LIBS="",
                       SLOW_LIB_FILES=" ".join(str(lib) for lib in LIBS))
            result = run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env)
            output = result.stdout + result.stderr
            if expected is None:
                good = result.returncode == 0 and report.is_file() and "2 registers clocked" in output
            else:
                good = result.returncode != 0 and not report.is_file() and expected in output
            print(f"{'PASS' if good else 'FAIL'}  {name}")
            if not good:
                print(output[-2000:])
                failures += 1
    print(f"{len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

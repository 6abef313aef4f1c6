#!/usr/bin/env python3
# ============================================================================
# test_merge_spef.py : SPEF join on small and doctored inputs
# ============================================================================
"""Join a two-net top with two copies of a two-port partition, then doctor the inputs."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MERGE = ROOT / "flow" / "checks" / "merge_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

TOP = HEADER.format(design="top") + """
*NAME_MAP
*1 data
*2 unused_net
*3 u_part0
*4 u_part1
*5 sink

*PORTS
data I

*D_NET *1 0.003
*CONN
*P data I
*I *3:in I *D part
*I *4:in I *D part
*CAP
1 data 0.001
2 *1:1 0.002
*RES
1 data *1:1 10.0
2 *1:1 *3:in 20.0
3 *1:1 *4:in 30.0
*END

*D_NET *2 0.001
*CONN
*I *3:out O *D part
*I *5:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *2:1 0.001
*RES
1 *3:out *2:1 5.0
2 *2:1 *5:A 5.0
*END
"""

PARTITION = HEADER.format(design="part") + """
*NAME_MAP
*1 in
*2 out
*3 inner\\.net
*4 _001_
*5 _002_

*PORTS
in I
out O
spare I

*D_NET *1 0.004
*CONN
*P in I
*I *4:A I *D INVx1_ASAP7_75t_R
*CAP
1 in 0.001
2 *1:7 0.003
3 *1:7 *3:2 0.0005
*RES
1 in *1:7 40.0
2 *1:7 *4:A 50.0
*END

*D_NET *2 0.002
*CONN
*P out O
*I *5:Y O *D INVx1_ASAP7_75t_R
*CAP
1 *2:3 0.002
*RES
1 *5:Y *2:3 60.0
2 *2:3 out 70.0
*END

*D_NET *3 0.001
*CONN
*I *4:Y O *D INVx1_ASAP7_75t_R
*I *5:A I *D INVx1_ASAP7_75t_R
*CAP
1 *3:2 0.001
*RES
1 *4:Y *3:2 1.0
2 *3:2 *5:A 1.0
*END
"""


# The same top as an estimate writes it: no name map, fF and kohm
TOP_LITERAL = HEADER.format(design="top").replace("1 PF", "1 FF").replace("1 OHM", "1 KOHM") + """
*PORTS
data I

*D_NET data 3
*CONN
*P data I
*I u_part0:in I *D part
*I u_part1:in I *D part
*CAP
1 data 1
2 data:1 2
*RES
1 data data:1 0.01
2 data:1 u_part0:in 0.02
3 data:1 u_part1:in 0.03
*END

*D_NET out0 1
*CONN
*I u_part0:out O *D part
*I sink:A I *D BUFx2_ASAP7_75t_R
*CAP
1 out0:1 1
*RES
1 u_part0:out out0:1 0.005
2 out0:1 sink:A 0.005
*END
"""


def merge(folder, top, partition):
    (folder / "top.spef").write_text(top)
    (folder / "part.spef").write_text(partition)
    out = folder / "flat.spef"
    out.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(MERGE), "--top", str(folder / "top.spef"),
                             "--partition", str(folder / "part.spef"), "--out", str(out), "--jobs", "2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def net_block(text, name):
    match = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END$", text, flags=re.M | re.S)
    return match[0] if match else ""


def good_join(text):
    """Problems in the joined file, empty when it is right."""
    problems = []
    data = net_block(text, "*1")
    if not data.startswith("*D_NET *1 0.011"):
        problems.append("net data does not carry both partition halves' capacitance")
    for expected in ("*3:in *1:10000007 40.0", "*4:in *1:20000007 40.0"):
        if expected not in data:
            problems.append(f"net data lacks the joined resistor '{expected}'")
    if "*D part" in data:
        problems.append("net data still lists a partition pin as a connection")
    out = net_block(text, "*2")
    if "*3:out" not in out or "*4:out" in out:
        problems.append("net *2 is not joined to u_part0's output alone")
    names = re.findall(r"^\*(\d+) (u_part[01]/inner\\\.net)$", text, flags=re.M)
    if len(names) != 2:
        problems.append("the inner net is not named under both instances")
    inner = [number for number, name in names if name.startswith("u_part0")]
    if inner and f"*{inner[0]}:2 0.0005" not in data:
        problems.append("the coupling capacitance lost its other node")
    if "*PORTS\ndata I" not in text or "\nspare I" in text:
        problems.append("the ports are not the top's")
    return problems


def main():
    passed = failed = 0

    def expect_failure(name, code, output, message):
        nonlocal passed, failed
        if code != 0 and message in output:
            passed += 1
            print(f"ok    {name} fails: {message}")
        else:
            failed += 1
            print(f"FAIL  {name} was not caught (exit {code}):\n{output}")

    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)

        code, output, out = merge(folder, TOP, PARTITION)
        problems = [f"exit {code}: {output}"] if code else good_join(out.read_text())
        if problems:
            failed += 1
            print("FAIL  control join:\n  " + "\n  ".join(problems))
        else:
            passed += 1
            print(f"ok    control joins: {output.strip()}")

        code, output, out = merge(folder, TOP_LITERAL, PARTITION)
        data = net_block(out.read_text(), "data") if code == 0 else ""
        problems = [] if code == 0 else [f"exit {code}: {output}"]
        for expected in ("*D_NET data 11", "u_part0:in data:10000007 0.04", "u_part1:in data:20000007 0.04",
                         "data:10000007 3"):
            if expected not in data:
                problems.append(f"net data lacks '{expected}'")
        if problems:
            failed += 1
            print("FAIL  join onto a top without a name map, in fF and kohm:\n  " + "\n  ".join(problems))
        else:
            passed += 1
            print("ok    join onto a top without a name map, in fF and kohm")

        code, output, _ = merge(folder, TOP, PARTITION.replace("2 *1:7 *4:A 50.0", "2 *1:7 *4:A"))
        expect_failure("short resistance line", code, output, "unparsed resistance")

        code, output, _ = merge(folder, TOP.replace("*3:out O *D part", "*3:ghost O *D part"), PARTITION)
        expect_failure("pin that the partition lacks", code, output, "reaches ghost, no port of part")

        code, output, _ = merge(folder, TOP.replace("*I *5:A I *D BUFx2_ASAP7_75t_R",
                                                    "*I *3:in I *D part"), PARTITION)
        expect_failure("partition net on two top nets", code, output, "joins top nets *1 and *2")

        code, output, _ = merge(folder, TOP.replace("*D part", "*D other"), PARTITION)
        expect_failure("no partition instance", code, output, "no instance of part")

        code, output, _ = merge(folder, TOP, PARTITION.replace("*PORTS\n", "*PORTS\nthis is not a port\n"))
        expect_failure("unparsed port line", code, output, "unparsed line in ports")

        (folder / "part.spef").unlink()
        result = subprocess.run([sys.executable, str(MERGE), "--top", str(folder / "top.spef"),
                                 "--partition", str(folder / "part.spef"), "--out", str(folder / "x.spef")],
                                capture_output=True, text=True)
        expect_failure("missing partition file", result.returncode, result.stderr, "can't read")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

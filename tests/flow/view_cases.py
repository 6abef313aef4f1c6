# ============================================================================
# view_cases.py : control and doctored cases for the view scripts
# ============================================================================
"""Run a view script on a control model and on doctored copies of it."""

import subprocess
import sys
import tempfile
from pathlib import Path


def run(script, folder, lib, rows):
    (folder / "in.lib").write_text(lib)
    (folder / "in.rows").write_text(rows)
    out = folder / "out.lib"
    if out.exists():
        out.unlink()
    result = subprocess.run([sys.executable, str(script), "--lib", str(folder / "in.lib"),
                             "--rows", str(folder / "in.rows"), "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def run_cases(title, script, lib, rows, control, doctored):
    """control(text) gives (name, good) pairs on the control's output; each
    doctored case (name, lib, rows, message) must fail with its message and
    write nothing."""
    failures = 0

    def expect(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}" + ("" if ok else f": {detail}"))
        failures += 0 if ok else 1

    with tempfile.TemporaryDirectory() as tmp:
        folder = Path(tmp)

        code, output, out = run(script, folder, lib, rows)
        ok = code == 0 and out.exists()
        detail = output.strip()
        if ok:
            bad = [name for name, good in control(out.read_text()) if not good]
            ok = not bad
            detail = f"wrong: {', '.join(bad)}"
        expect("control", ok, detail)

        for name, doctored_lib, doctored_rows, message in doctored:
            code, output, out = run(script, folder, doctored_lib, doctored_rows)
            ok = code != 0 and message in output and not out.exists()
            expect(f"fails on {name}", ok, f"rc {code}, output: {output.strip()}")

    print(f"{title}: {failures} failure(s)")
    return 1 if failures else 0

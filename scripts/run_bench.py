#!/usr/bin/env python3
"""Run the testbench once for each plusargs entry of a design file (design.json unless a third argument names
another) and judge each run by its last line,
leaving out the simulator's own report lines, which begin with a dash."""

import json
import pathlib
import re
import subprocess
import sys

program, folder = sys.argv[1], pathlib.Path(sys.argv[2])
design = json.load(open(sys.argv[3] if len(sys.argv) > 3 else "design.json"))
period = design["clocks"][0]["period_ns"]
passed = failed = 0
for plusargs in design["bench"]["plusargs"]:
    name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip())
    log = folder / f"{name}.log"
    try:
        result = subprocess.run([program, *plusargs.split(), f"+period_ns={period}"], capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        good = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    except subprocess.TimeoutExpired as timeout:
        partial = timeout.stdout or b""
        text = (partial.decode(errors="replace") if isinstance(partial, bytes) else partial) + "\ntime-out after 120 s\n"
        good = False
    log.write_text(text)
    figures = " ".join(line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE "))
    print(f"{'PASS' if good else 'FAIL'}  {plusargs:<22} {figures}")
    passed += good
    failed += not good
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)

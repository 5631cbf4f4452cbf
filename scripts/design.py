#!/usr/bin/env python3
"""Print one field of a design JSON for make: top, files, bench_files, bench_top, bench_defines or runs."""

import json
import sys

field = sys.argv[1]
design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
bench = design["bench"]
if field == "top":
    print(design["top"])
elif field == "files":
    print(" ".join(design["files"]))
elif field == "bench_files":
    print(" ".join(bench["files"]))
elif field == "bench_top":
    print(bench["top"])
elif field == "bench_defines":
    print(" ".join(f"+define+{define}" for define in bench.get("defines") or []))
elif field == "runs":
    print("\n".join(bench["plusargs"]))
else:
    sys.exit(f"design.py: unknown field {field}")

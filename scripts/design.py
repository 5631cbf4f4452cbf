#!/usr/bin/env python3
"""Print one field of design.json for make: files, bench_files or runs (one plusargs entry a line)."""

import json
import sys

design = json.load(open("design.json"))
field = sys.argv[1]
if field == "files":
    print(" ".join(design["files"]))
elif field == "bench_files":
    print(" ".join(design["bench"]["files"]))
elif field == "bench_top":
    print(design["bench"]["top"])
elif field == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    sys.exit(f"design.py: unknown field {field}")

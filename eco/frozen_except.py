#!/usr/bin/env python3
"""Write the swept cells of an ECO build into the [frozen] except list of its sign-off configuration."""
import argparse
import re
import sys

MARKER = "    # swept cells, written by eco/frozen_except.py from "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("swept")
    args = parser.parse_args()

    with open(args.swept) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    if not names:
        sys.exit(f"{args.swept} lists no cells")

    with open(args.config) as handle:
        text = handle.read()
    block = re.search(r"^except = \[\n(.*?)^\]\n", text, re.S | re.M)
    if block is None:
        sys.exit(f"{args.config} has no except list")
    kept = block.group(1).splitlines(keepends=True)
    cut = next((i for i, line in enumerate(kept) if line.startswith(MARKER)), len(kept))
    kept = kept[:cut]

    lines = [MARKER + args.swept + "\n"]
    row = []
    for name in names:
        quoted = '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '",'
        if row and len("    " + " ".join(row + [quoted])) > 118:
            lines.append("    " + " ".join(row) + "\n")
            row = []
        row.append(quoted)
    lines.append("    " + " ".join(row) + "\n")

    text = text[:block.start(1)] + "".join(kept) + "".join(lines) + text[block.end(1):]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"{args.config}: {len(names)} swept cells in frozen.except")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a stage's input hash to its stamp file, touching the file only when the hash changes."""

import argparse
import hashlib
import pathlib
import sys


def digest_of(paths, values):
    digest = hashlib.sha256()
    for value in values:
        digest.update(b"value\0" + value.encode() + b"\0")
    for name in paths:
        path = pathlib.Path(name)
        if path.is_dir():
            files = sorted(item for item in path.rglob("*") if item.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp: missing input {name}")
        for item in files:
            digest.update(b"file\0" + str(item).encode() + b"\0")
            with open(item, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[])
    arguments = parser.parse_args()
    stamp = pathlib.Path(arguments.stamp)
    text = digest_of(arguments.inputs, arguments.value) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the design file of revision 1 from the patched copy's own, with every path moved into the copy."""

import argparse
import json
from pathlib import Path


def moved(source, path):
    return str(source / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="patched copy of the sources, relative to the project root")
    arguments = parser.parse_args()
    source = Path(arguments.source)
    design = json.loads((source / "design.json").read_text())

    design["files"] = [moved(source, path) for path in design["files"]]
    design["inc"] = [moved(source, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(source, path) for path in bench["files"]]
    bench["inc"] = [moved(source, path) for path in bench["inc"]]
    bench["data"] = [moved(source, path) for path in bench["data"]]
    cases = moved(source, "tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(source, design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()

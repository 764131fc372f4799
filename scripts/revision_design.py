#!/usr/bin/env python3
"""Writes the design file of a metal-only revision: the base design file with the revision's RTL define and the bench's expected revision."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base design file")
    parser.add_argument("--revision", type=int, required=True, help="design revision that status word 0 reads")
    arguments = parser.parse_args()
    if not 0 <= arguments.revision < 64:
        parser.error("the revision field has six bits")
    design = json.loads(Path(arguments.design).read_text())

    defines = dict(design.get("defines") or {})
    defines["EVB_DESIGN_REVISION"] = str(arguments.revision)
    design["defines"] = defines
    bench = design["bench"]
    bench["plusargs"] = [f"{plusargs} +revision={arguments.revision}" for plusargs in bench["plusargs"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Design description of an ECO's patched copy: the tree's design.json with its RTL, bench, model and
specification named under the copy's folder, written to standard output."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON COPY_FOLDER", file=sys.stderr)
        return 2
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Only files of rtl/, model/, tb/ and doc/ move to the copy; the cell and SRAM models stay the tree's
    def moved(path):
        if path.startswith(("rtl/", "model/", "tb/", "doc/")) and not path.startswith("rtl/models/"):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["spec"] = moved(design["spec"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

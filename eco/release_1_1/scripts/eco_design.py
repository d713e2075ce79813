#!/usr/bin/env python3
"""Write the design file of a patched copy of the checkout, with its paths seen from the project's root."""

import json
import sys

tree, output = sys.argv[1], sys.argv[2]
design = json.load(open(f"{tree}/design.json"))


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# The bench reads its cases from the folder that +cases names, tests/cases by default.
bench["plusargs"] = [f"{plusargs} +cases={tree}/tests/cases" for plusargs in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

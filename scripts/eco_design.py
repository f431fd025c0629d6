#!/usr/bin/env python3
"""Rewrite a copied design description so that its files are named from the project's root."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def rooted(name):
    return f"{prefix}/{name}"


design["files"] = [rooted(name) for name in design["files"]]
design["inc"] = [rooted(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(name) for name in bench["files"]]
bench["inc"] = [rooted(name) for name in bench["inc"]]
bench["data"] = [rooted(name) for name in bench["data"]]
if design.get("model"):
    design["model"] = rooted(design["model"])

with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

#!/usr/bin/env python3
"""File list of the testbench build: the RTL, the cell models, then the bench."""
import json

design = json.load(open("design.json"))
print("\n".join(design["files"] + ["models/asap7_cells.sv"] + design["bench"]["files"]))

#!/usr/bin/env python3
"""Print the RTL file list of a design description."""
import json
import sys

with open(sys.argv[1]) as handle:
    print(" ".join(json.load(handle)["files"]))

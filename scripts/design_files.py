#!/usr/bin/env python3
"""Print the RTL files of a design JSON, leaving out bench and macro models."""
import json
import sys

design = json.load(open(sys.argv[1]))
files = [name for name in design["files"] if not name.startswith("tb/")]
print(" ".join(files))

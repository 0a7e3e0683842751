#!/usr/bin/env python3
"""Characterization whose 0 C runs repeat the 100 C ones"""

import json
import sys

source, target = sys.argv[1:3]
data = json.load(open(source))

# Replace every 0 C run by the 100 C run of its cell and data edge
hot = [dict(result, corner="ss0") for result in data["results"] if result["corner"] == "ss"]
data["results"] = [result for result in data["results"] if result["corner"] != "ss0"] + hot
json.dump(data, open(target, "w"))
print(f"flat_temperature: {len(hot)} runs at 0 C replaced by those at 100 C in {target}")

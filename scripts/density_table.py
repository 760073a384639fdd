"""Layer densities and markers by rule from a run of the kit's density rules."""

import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
          "TopMetal2", "LBE"]

run_dir = sys.argv[1]
logs = sorted(glob.glob(os.path.join(run_dir, "*_density.log")))
databases = sorted(glob.glob(os.path.join(run_dir, "*_density.lyrdb")))
if len(logs) != 1 or len(databases) != 1:
    print(f"FAIL density: {run_dir} holds {len(logs)} density logs and {len(databases)} result databases")
    sys.exit(1)

# Density lines, e.g. "Metal1     Density % = 31.82%  [Min = 35.00%,  Max = 60.00%]"
line_pattern = re.compile(r": (\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]")
densities = {}
with open(logs[0], errors="replace") as stream:
    for line in stream:
        match = line_pattern.search(line)
        if match:
            densities[match.group(1)] = (float(match.group(2)), match.group(3).strip())
missing = [layer for layer in LAYERS if layer not in densities]
if missing:
    print(f"FAIL density: no density line for {', '.join(missing)} in {logs[0]}")
    sys.exit(1)

root = ElementTree.parse(databases[0]).getroot()
items = root.find("items")
if items is None:
    print(f"FAIL density: {databases[0]} has no items section")
    sys.exit(1)
markers = collections.Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))

print(f"{'layer':<10} {'density':>8}  window")
for layer in LAYERS:
    density, window = densities[layer]
    print(f"{layer:<10} {density:>7.2f}%  {window}")
print(f"markers: {sum(markers.values())}")
for rule in sorted(markers):
    print(f"  {rule}: {markers[rule]}")

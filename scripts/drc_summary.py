"""Verdict of a run of the kit's DRC decks: markers by rule from its result databases."""

import collections
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree

run_dir, exit_code = sys.argv[1], int(sys.argv[2])
databases = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
logs = sorted(glob.glob(os.path.join(run_dir, "drc_run_*.log")))
if not databases or len(logs) != 1:
    print(f"FAIL merged_drc: {run_dir} holds {len(databases)} result databases and {len(logs)} run logs")
    sys.exit(1)

with open(logs[0], errors="replace") as stream:
    log = stream.read()
ended = "DRC Check Passed" in log or "DRC Check Failed" in log
exceptions = [line for line in log.splitlines() if "exception" in line.lower() or "Traceback" in line]

markers = collections.Counter()
for database in databases:
    root = ElementTree.parse(database).getroot()
    items = root.find("items")
    if items is None:
        print(f"FAIL merged_drc: {database} has no items section")
        sys.exit(1)
    for item in items.findall("item"):
        markers[item.findtext("category", "").strip("'")] += 1

for rule, count in sorted(markers.items()):
    print(f"  {rule}: {count}")
print(f"merged_drc: {len(databases)} result databases, {sum(markers.values())} markers, exit {exit_code}")
if not ended or exceptions:
    print(f"FAIL merged_drc: the run did not end with a verdict ({len(exceptions)} exception lines)")
    sys.exit(1)
if markers or exit_code != 0:
    print("FAIL merged_drc: the kit's rules are broken")
    sys.exit(1)
print("PASS merged_drc: no marker")

"""Content digest of a GDS: the top cell's name and a name-free hash of its shapes and placements.

The GDS writer stamps the time into the file, so two writes of one layout differ in bytes. The
digest takes each cell's shapes, layer by layer, and its child cells' digests with their
placements, as the partition GDS check does.
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_partition_gds import CellHashes  # noqa: E402


def digest(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_digest: {path} has {len(tops)} top cells")
    hashes = CellHashes(layout)
    return tops[0].name, hashes.cell_hash(tops[0].cell_index()), len(hashes.hashes)


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py GDS [EXPECTED]")
    path = sys.argv[1]
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise SystemExit(f"gds_digest: {path} is missing or empty")
    top, value, cells = digest(path)
    print(f"gds_digest: {path} top cell {top}, {cells} cells, digest {value}")
    if len(sys.argv) == 3:
        if f"{top}:{value}" != sys.argv[2]:
            print(f"FAIL {path} differs in content from {sys.argv[2]}")
            return 1
        print(f"PASS {path} equals {sys.argv[2]} in content")
    return 0


if __name__ == "__main__":
    sys.exit(main())

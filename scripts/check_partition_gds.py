"""Partition layout in the merged GDS against the partition's own signed-off GDS.

The comparison hashes each cell from its shapes, layer by layer, and from its child cells'
hashes with their placements, so that cell names, which the merge may change, do not count.
"""

import argparse
import collections
import hashlib
import json
import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off_gds(report_path, cell_name):
    """The GDS that the partition's sign-off run judged, after checking its recorded hash."""
    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("verdict") != "PASS":
        fail(f"the partition's sign-off run {report_path} says {report.get('verdict')}, not PASS")
    matches = [(path, digest) for path, digest in report.get("inputs", {}).items()
               if os.path.basename(path) == f"{cell_name}.gds"]
    if len(matches) != 1:
        fail(f"{report_path} names {len(matches)} inputs {cell_name}.gds, expected 1")
    path, digest = matches[0]
    if not os.path.isfile(path):
        fail(f"{path}, judged by {report_path}, is missing")
    if file_hash(path) != digest:
        fail(f"{path} is not the GDS that {report_path} judged (sha256 differs)")
    print(f"partition_gds: {path} is the GDS of the sign-off run {report_path} ({report['verdict']})")
    return path


class CellHashes:
    """Name-free hashes of the cells of one layout, with the shapes of each layer kept for reports."""

    def __init__(self, layout):
        self.layout = layout
        self.hashes = {}

    def layer_shapes(self, cell, layer_index):
        items = []
        for shape in cell.shapes(layer_index).each():
            if shape.is_text():
                items.append("T" + str(shape.text))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                items.append("P" + str(shape.polygon))
            else:
                items.append("O" + str(shape))
        return sorted(items)

    def layer_digests(self, cell):
        digests = {}
        for layer_index in self.layout.layer_indexes():
            items = self.layer_shapes(cell, layer_index)
            if items:
                info = self.layout.get_info(layer_index)
                digests[(info.layer, info.datatype)] = hashlib.sha256("\n".join(items).encode()).hexdigest()
        return digests

    def placements(self, cell):
        items = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            text = f"{self.cell_hash(array.cell_index)} {array.cplx_trans}"
            if array.is_regular_array():
                text += f" {array.a} {array.b} {array.na} {array.nb}"
            items.append(text)
        return collections.Counter(items)

    def cell_hash(self, cell_index):
        if cell_index not in self.hashes:
            cell = self.layout.cell(cell_index)
            digest = hashlib.sha256()
            for key, value in sorted(self.layer_digests(cell).items()):
                digest.update(f"{key} {value}\n".encode())
            for key, count in sorted(self.placements(cell).items()):
                digest.update(f"{key} x{count}\n".encode())
            self.hashes[cell_index] = digest.hexdigest()
        return self.hashes[cell_index]


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged", help="GDS of the top level with the partition merged in")
    parser.add_argument("--cell", required=True, help="name of the partition's cell")
    parser.add_argument("--count", type=int, required=True, help="placements of the partition in the top cell")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="report.json of the partition's sign-off run")
    source.add_argument("--gds", help="partition GDS to compare with, without a sign-off report")
    arguments = parser.parse_args()

    reference_path = signed_off_gds(arguments.report, arguments.cell) if arguments.report else arguments.gds
    merged = read(arguments.merged)
    reference = read(reference_path)
    if merged.dbu != reference.dbu:
        fail(f"database units differ: {merged.dbu} and {reference.dbu}")

    merged_cell = merged.cell(arguments.cell)
    reference_cell = reference.cell(arguments.cell)
    if merged_cell is None:
        fail(f"{arguments.merged} has no cell {arguments.cell}")
    if reference_cell is None:
        fail(f"{reference_path} has no cell {arguments.cell}")
    if [cell.name for cell in reference.top_cells()] != [arguments.cell]:
        fail(f"{reference_path} has top cells {[cell.name for cell in reference.top_cells()]}")

    top = merged.top_cell()
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == merged_cell.cell_index())
    print(f"partition_gds: {arguments.merged} places {arguments.cell} {placed} times in {top.name}")
    if placed != arguments.count:
        fail(f"{top.name} places {arguments.cell} {placed} times, the floorplan has {arguments.count}")

    merged_hashes = CellHashes(merged)
    reference_hashes = CellHashes(reference)
    merged_digest = merged_hashes.cell_hash(merged_cell.cell_index())
    reference_digest = reference_hashes.cell_hash(reference_cell.cell_index())
    cells = sum(1 for _ in merged_cell.each_child_cell())
    print(f"partition_gds: {arguments.cell} hashes {merged_digest[:16]} merged, {reference_digest[:16]} own "
          f"({len(merged_hashes.hashes)} and {len(reference_hashes.hashes)} cells hashed, {cells} child cells)")

    if merged_digest != reference_digest:
        merged_layers = merged_hashes.layer_digests(merged_cell)
        reference_layers = reference_hashes.layer_digests(reference_cell)
        for key in sorted(set(merged_layers) | set(reference_layers)):
            if merged_layers.get(key) != reference_layers.get(key):
                print(f"  layer {key[0]}/{key[1]} of {arguments.cell} differs")
        difference = merged_hashes.placements(merged_cell)
        difference.subtract(reference_hashes.placements(reference_cell))
        changed = sum(abs(count) for count in difference.values())
        if changed:
            print(f"  {changed} child placements differ")
        fail(f"{arguments.cell} in {arguments.merged} differs from {reference_path}")
    print(f"PASS {arguments.cell} in {arguments.merged} equals {reference_path}")


if __name__ == "__main__":
    main()

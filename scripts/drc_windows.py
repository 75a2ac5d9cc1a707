import argparse
import json
import math
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as kdb
import numpy as np

WINDOW_UM = 10
MARGIN_UM = 0.6  # sign-off writes every shape that touches the window enlarged by this
TAP_UM = 1.0  # the one tap cell that a window file may hold outside that margin
FINISHED = "DECK FINISHED"


class Failure(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def read_die(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        raise Failure(f"{def_path} has no UNITS or no rectangular DIEAREA")
    left, bottom, right, top = (int(value) / int(units.group(1)) for value in area.groups())
    return left, bottom, right, top


class Grid:
    def __init__(self, die):
        self.die = die
        left, bottom, right, top = die
        self.columns = math.ceil((right - left) / WINDOW_UM)
        self.rows = math.ceil((top - bottom) / WINDOW_UM)
        self.xs = np.linspace(left, right, self.columns + 1)
        self.ys = np.linspace(bottom, top, self.rows + 1)

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, cell):
        column, row = cell
        return self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1]


# WINDOW FILES
def shape_boxes(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise Failure("no shapes")
    return np.array(boxes, dtype=np.int64)


def window_cell(path, grid):
    """The grid cell whose window, with its margin, every shape of the file touches."""
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}") from None
    try:
        boxes = shape_boxes(layout)
    except Failure as error:
        raise Failure(f"{path}: {error}") from None
    dbu = layout.dbu

    # Shapes beyond the die
    left, bottom, right, top = (round(value / dbu) for value in grid.die)
    beyond = (boxes[:, 0] < left) | (boxes[:, 1] < bottom) | (boxes[:, 2] > right) | (boxes[:, 3] > top)
    if beyond.any():
        first = boxes[beyond][0] * dbu
        raise Failure(f"{path}: {plural(int(beyond.sum()), 'shape')} outside the die "
                      f"({grid.die[0]:g} {grid.die[1]:g} {grid.die[2]:g} {grid.die[3]:g}), "
                      f"first at ({first[0]:g} {first[1]:g} {first[2]:g} {first[3]:g})")

    # Shapes touching each zone
    # Zone edges are rounded to the file's grid as sign-off rounds them, and
    # one unit of slack covers the rounding of the window's own edges.
    margin = round(MARGIN_UM / dbu) + 1
    xs, ys = np.rint(grid.xs / dbu).astype(np.int64), np.rint(grid.ys / dbu).astype(np.int64)
    best, held = None, None
    for column in range(grid.columns):
        across = (boxes[:, 0] <= xs[column + 1] + margin) & (boxes[:, 2] >= xs[column] - margin)
        if not across.any():
            continue
        for row in range(grid.rows):
            touching = across & (boxes[:, 1] <= ys[row + 1] + margin) & (boxes[:, 3] >= ys[row] - margin)
            if held is None or touching.sum() > held.sum():
                best, held = (column, row), touching
    others = boxes[~held]
    if len(others):
        extent = (others[:, 2].max() - others[:, 0].min()) * dbu, (others[:, 3].max() - others[:, 1].min()) * dbu
        if max(extent) > TAP_UM:
            raise Failure(f"{path}: no window of the die's grid holds its shapes "
                          f"(the best, column {best[0]} row {best[1]}, leaves out {len(others)} of {len(boxes)} "
                          f"spread over {extent[0]:.3f} x {extent[1]:.3f} um)")
    return best


# MARKERS
def read_markers(path):
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            markers.append((words[0], *map(float, words[1:])))
        except ValueError:
            raise Failure(f"cannot parse line {number} of {path}: {line!r}") from None
    return markers


def check_lyrdb(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{path} cannot be read: {error}") from None
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise Failure(f"{path} is no report on {top}")
    return len(root.findall("items/item"))


def drc_check(folder):
    report_path = folder.parent / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{report_path} cannot be read ({error}), so the run did not end") from None
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise Failure(f"{report_path} holds no drc check")
    errors = [item["text"] for item in check.get("items", []) if item.get("status") == "error"]
    if errors or check.get("status") not in ("pass", "fail"):
        raise Failure(f"drc in {report_path} ended as {check.get('status')}: {'; '.join(errors) or 'no reason given'}")
    if not any(item.get("name") == "deck" and item.get("status") == "pass" for item in check.get("items", [])):
        raise Failure(f"drc in {report_path} has no deck item that passed")
    figures = {}
    for name in ("drc_violations", "drc_stock_markers"):
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"drc in {report_path} gives no figure {name}")
        figures[name] = int(value)
    judged = sorted(item["name"].split("/", 1)[1] for item in check.get("items", [])
                    if item.get("name", "").startswith("rule/") and item.get("status") == "fail")
    windows = None
    for note in check.get("notes", []):
        if found := re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note):
            windows = int(found.group(1)), int(found.group(2))
    return report, figures, judged, windows


# ONE FOLDER
def read_folder(label, folder, grid, failures):
    print(f"{label}: {folder}")
    if not folder.is_dir():
        raise Failure(f"{folder} is not a folder")
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not files:
        raise Failure(f"{folder} holds no window file")

    # Run to its end
    report, figures, judged, noted = drc_check(folder)
    top = report.get("top", "")
    for path in files:
        log = path.with_suffix(".log")
        if not log.is_file() or FINISHED not in log.read_text(errors="replace"):
            raise Failure(f"{path.stem} did not run to its end: {log} lacks '{FINISHED}'")
        check_lyrdb(path.with_suffix(".lyrdb"), top)
    violations = folder / "violations.txt"
    if not violations.is_file():
        raise Failure(f"{violations} is missing, so the deck did not finish every window")
    markers = read_markers(violations)
    if noted and (noted[0] != len(files) or noted[1] != grid.count):
        raise Failure(f"the report notes {noted[0]} of {noted[1]} windows, the folder holds {len(files)} "
                      f"and the DEF's grid has {grid.count}")

    # Window boxes
    cells = {}
    for path in files:
        cell = window_cell(path, grid)
        if cell in cells.values():
            raise Failure(f"{path.stem} lies on the same window as another file")
        cells[path.stem] = cell

    # Markers per window
    if markers:
        marker_boxes = np.array([marker[1:] for marker in markers])
        placed = np.zeros(len(markers), dtype=bool)
    for name, cell in cells.items():
        left, bottom, right, top_edge = grid.box(cell)
        inside = 0
        if markers:
            touching = ((marker_boxes[:, 0] <= right + 1e-6) & (marker_boxes[:, 2] >= left - 1e-6)
                        & (marker_boxes[:, 1] <= top_edge + 1e-6) & (marker_boxes[:, 3] >= bottom - 1e-6))
            placed |= touching
            inside = int(touching.sum())
        print(f"  {name:9} column {cell[0]:2} row {cell[1]:2}  "
              f"({left:8.3f} {bottom:8.3f} {right:8.3f} {top_edge:8.3f})  {inside:6} markers")
    if markers and not placed.all():
        first = markers[int(np.argmin(placed))]
        raise Failure(f"{plural(int((~placed).sum()), 'marker')} of {violations} touching no window drawn, first {' '.join(map(str, first))}")

    # Markers by rule
    rules = {}
    for marker in markers:
        rules[marker[0]] = rules.get(marker[0], 0) + 1
    if len(markers) != figures["drc_violations"] + figures["drc_stock_markers"]:
        raise Failure(f"{violations} holds {len(markers)} markers, the report {figures['drc_violations']} "
                      f"judged and {figures['drc_stock_markers']} not judged")
    judged_count = sum(rules.get(rule, 0) for rule in judged)
    if judged_count != figures["drc_violations"]:
        raise Failure(f"the report's failed rules ({', '.join(judged) or 'none'}) hold {judged_count} markers, "
                      f"its figure drc_violations is {figures['drc_violations']}")
    print(f"  windows: {len(cells)} of {grid.count}")
    print(f"  markers: {len(markers)} in {len(rules)} rules, {figures['drc_violations']} in rules that are judged")
    for rule in sorted(rules):
        print(f"    {rule:16} {rules[rule]:7}  {'JUDGED' if rule in judged else 'not judged (stock)'}")
    seconds = report["checks"]["drc"].get("seconds")
    if seconds is not None:
        print(f"  drc took {seconds:.0f} s")
    if figures["drc_violations"]:
        failures.append(f"{label}: {plural(figures['drc_violations'], 'marker')} in {', '.join(judged)}")
        for marker in markers:
            if marker[0] in judged:
                print(f"  MARKER {' '.join(map(str, marker))}")
    return set(cells.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("folders", nargs="+", metavar="LABEL=FOLDER")
    arguments = parser.parse_args()

    try:
        grid = Grid(read_die(arguments.def_path))
    except (OSError, Failure) as error:
        print(f"FAIL drc windows: {error}")
        return 1
    print(f"die {grid.die[2] - grid.die[0]:g} x {grid.die[3] - grid.die[1]:g} um: {grid.columns} columns x {grid.rows} rows "
          f"= {grid.count} windows of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um")

    # Each folder
    failures, union, drawn = [], set(), {}
    for argument in arguments.folders:
        label, _, folder = argument.rpartition("=")
        label = label or folder
        try:
            drawn[label] = read_folder(label, Path(folder), grid, failures)
            union |= drawn[label]
        except Failure as error:
            failures.append(f"{label}: {error}")

    # Union of the samples
    # Each drawn window is marked by the first folder that drew it, in the
    # order given.
    print()
    others = iter("ABCDEFGHIJKLNOPQRSTUVWXYZ")
    letters = {label: "M" if label == "main" else next(others, "*") for label in drawn}
    print("windows drawn (top row first): " + ", ".join(f"{letter} {label}" for label, letter in letters.items()))
    marks = {}
    for label, cells in drawn.items():
        for cell in cells:
            marks.setdefault(cell, letters[label])
    for row in reversed(range(grid.rows)):
        print(f"  {row:2} " + "".join(marks.get((column, row), ".") for column in range(grid.columns)))
    share = 100 * len(union) / grid.count
    print(f"union: {len(union)} of {grid.count} windows ({share:.1f}%) over {len(drawn)} folders")
    for label, cells in drawn.items():
        print(f"  {label:8} {len(cells):4} windows")

    if failures:
        for failure in failures:
            print(f"FAIL drc windows {failure}")
        return 1
    print(f"PASS drc windows: {len(union)} of {grid.count} windows ({share:.1f}%), no marker in a judged rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_pins import read_macro  # noqa: E402

# KIT NUMBERS
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
LABEL_DATATYPE = 2
DIE_AREA = (235, 0)
TOP_METAL = 7
GRID = 0.001                    # um, a pin may miss its label or the outline by this much


def above_top_metal(layer):
    match = re.match(r"^(M|V)(\d+)$", layer)
    if not match:
        return layer.upper() in ("PAD", "LB")
    level = int(match.group(2))
    return level > TOP_METAL or (match.group(1) == "V" and level == TOP_METAL)


def netlist_ports(path, module):
    # Port bits of one module from its declarations, such as "input [255:0] link_data;".
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    ports = {}
    for statement in body.split(";"):
        declaration = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$",
                               statement, re.S)
        if not declaration:
            continue
        direction, ranged, high, low, names = declaration.groups()
        for name in (part.strip() for part in names.split(",")):
            name = name.lstrip("\\")
            if not name:
                continue
            if ranged:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def gds_labels(path, cell_name):
    # Texts on the label layers of M1 to M7 in the top cell, by name.
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        return None, None, None
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer not in METALS:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append(
                    (METALS[info.layer], text.x * layout.dbu, text.y * layout.dbu))
    outline = None
    die_index = layout.find_layer(*DIE_AREA)
    if die_index is not None and not cell.shapes(die_index).is_empty():
        outline = cell.dbbox_per_layer(die_index)
    return labels, outline, cell.dbbox()


def inside(shape, label):
    layer, x1, y1, x2, y2 = shape
    label_layer, x, y = label
    return layer == label_layer and x1 - GRID <= x <= x2 + GRID and y1 - GRID <= y <= y2 + GRID


def report(results, name, faults, passed):
    if faults:
        listed = "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
        print(f"FAIL {name}: {listed}")
        results.append(False)
    else:
        print(f"PASS {name}: {passed}")
        results.append(True)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_views.py ABSTRACT_LEF GDS NETLIST MACRO")
    lef_path, gds_path, netlist_path, name = sys.argv[1:]
    results = []

    # VIEWS
    try:
        macro = read_macro(lef_path, name)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: cannot read {name} from {lef_path} ({error})")
        sys.exit(1)
    try:
        labels, outline, extent = gds_labels(gds_path, name)
    except (OSError, RuntimeError) as error:
        print(f"FAIL layout: cannot read {gds_path} ({error})")
        sys.exit(1)
    if labels is None:
        print(f"FAIL layout: {gds_path} has no cell {name}")
        sys.exit(1)
    try:
        ports = netlist_ports(netlist_path, name)
    except OSError as error:
        print(f"FAIL netlist: cannot read {netlist_path} ({error})")
        sys.exit(1)
    if not ports:
        print(f"FAIL netlist: {netlist_path} has no module {name} with ports")
        sys.exit(1)
    signals = {pin for pin, data in macro.pins.items() if data["use"] not in ("POWER", "GROUND")}
    supplies = {pin for pin, data in macro.pins.items() if data["use"] in ("POWER", "GROUND")}

    # ABSTRACT AGAINST NETLIST
    faults = [f"{pin} is in the abstract only" for pin in sorted(signals - set(ports))]
    faults += [f"{pin} is in the netlist only" for pin in sorted(set(ports) - signals)]
    for pin in sorted(signals & set(ports)):
        direction = (macro.pins[pin]["direction"] or "").lower()
        if direction != ports[pin]:
            faults.append(f"{pin} is {direction or 'without direction'} in the abstract, {ports[pin]} in the netlist")
    report(results, "abstract and netlist ports", faults, f"the same {len(signals)} signal pins and directions")

    # ABSTRACT AGAINST LAYOUT LABELS
    faults = [f"{pin} has no label in the layout" for pin in sorted((signals | supplies) - set(labels))]
    faults += [f"label {text} names no pin of the abstract" for text in sorted(set(labels) - signals - supplies)]
    shapes = 0
    for pin in sorted((signals | supplies) & set(labels)):
        pin_shapes = macro.pins[pin]["shapes"]
        if not pin_shapes:
            faults.append(f"{pin} has no shape in the abstract")
        for shape in pin_shapes:
            shapes += 1
            if not any(inside(shape, label) for label in labels[pin]):
                layer, x1, y1, x2, y2 = shape
                nearest = min(labels[pin], key=lambda label: abs(label[1] - x1) + abs(label[2] - y1))
                faults.append(f"{pin} on {layer} at ({x1:.3f}, {y1:.3f}) holds no label of its name, the nearest"
                              f" is on {nearest[0]} at ({nearest[1]:.3f}, {nearest[2]:.3f})")
        for label in labels[pin]:
            if not any(inside(shape, label) for shape in pin_shapes):
                faults.append(f"label {pin} on {label[0]} at ({label[1]:.3f}, {label[2]:.3f}) lies on no pin shape")
    report(results, "abstract pins and layout labels", faults,
           f"{shapes} pin shapes of {len(signals)} signals and {len(supplies)} supplies each hold their label")

    # OUTLINE
    faults = []
    box = outline if outline is not None else extent
    if macro.size is None:
        faults.append("the abstract has no size")
    elif abs(box.left) > GRID or abs(box.bottom) > GRID or abs(box.width() - macro.size[0]) > GRID \
            or abs(box.height() - macro.size[1]) > GRID:
        faults.append(f"the abstract is {macro.size[0]:.3f} x {macro.size[1]:.3f} um and the layout"
                      f" {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")
    report(results, "outline", faults,
           "abstract and layout are both " + (f"{macro.size[0]:.3f} x {macro.size[1]:.3f} um" if macro.size else ""))

    # LAYERS OF THE ABSTRACT
    used = {}
    for pin, data in macro.pins.items():
        for shape in data["shapes"]:
            used.setdefault(shape[0], []).append(f"pin {pin}")
    for shape in macro.obstructions:
        used.setdefault(shape[0], []).append("obstruction")
    faults = [f"{len(owners)} shapes on {layer}, such as {owners[0]}" for layer, owners in sorted(used.items())
              if above_top_metal(layer)]
    report(results, f"abstract layers up to M{TOP_METAL}", faults, "shapes on " + ", ".join(sorted(used)))

    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()

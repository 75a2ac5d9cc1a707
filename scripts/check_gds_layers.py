import re
import sys

import klayout.db as kdb

TOP_METAL = 7


def read_layer_names(properties_path):
    # Each entry of the kit's layer properties reads "<name>80 / 0 M8 drawing</name>".
    names = {}
    with open(properties_path) as handle:
        for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", handle.read()):
            names[(int(number), int(datatype))] = name
    return names


def above_top_metal(name):
    match = re.match(r"(M|V)(\d+)\b", name)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_METAL or (match.group(1) == "V" and level == TOP_METAL)


def main():
    gds_path, properties_path = sys.argv[1], sys.argv[2]
    names = read_layer_names(properties_path)
    forbidden_numbers = {number for (number, _datatype), name in names.items() if above_top_metal(name)}
    known_numbers = {number for number, _datatype in names}
    if not forbidden_numbers:
        print(f"FAIL layers above M{TOP_METAL}: {properties_path} names none of them")
        sys.exit(1)

    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"FAIL layers above M{TOP_METAL}: cannot read {gds_path} ({error})")
        sys.exit(1)
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL layers above M{TOP_METAL}: {gds_path} has no top cell")
        sys.exit(1)

    # SHAPES PER LAYER, THROUGH THE WHOLE HIERARCHY
    forbidden = []
    unknown = []
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if all(top.begin_shapes_rec(index).at_end() for top in tops):
            continue
        name = names.get((info.layer, info.datatype), f"layer {info.layer}")
        used.append(name)
        if info.layer in known_numbers and info.layer not in forbidden_numbers:
            continue
        shapes = 0
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        entry = f"{name} ({info.layer}/{info.datatype}): {shapes} shape{'' if shapes == 1 else 's'}"
        if info.layer in forbidden_numbers:
            forbidden.append(entry)
        else:
            unknown.append(entry)

    # VERDICT
    top_names = ", ".join(top.name for top in tops) if len(tops) <= 3 else f"{len(tops)} top cells"
    stack = ", ".join(sorted({names[key].split()[0] for key in names if above_top_metal(names[key])}))
    numbers = ", ".join(str(number) for number in sorted(forbidden_numbers))
    if forbidden:
        print(f"FAIL layers above M{TOP_METAL}: {'; '.join(forbidden)} in {top_names}")
    else:
        print(f"PASS layers above M{TOP_METAL}: no shape on {stack} (GDS {numbers}) in {top_names}")
    if unknown:
        print(f"FAIL layers the kit names: {'; '.join(unknown)}")
    else:
        print(f"PASS layers the kit names: all {len(used)} layers with shapes")
    sys.exit(1 if forbidden or unknown else 0)


if __name__ == "__main__":
    main()

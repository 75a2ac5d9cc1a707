import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.symmetry = []
        self.pins = {}                  # name: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}
        self.obstructions = []          # (layer, x1, y1, x2, y2)


def read_macro(path, name):
    # Statements end with ";", and PIN, PORT, OBS and MACRO blocks with END.
    # Only the parts that the checks and the pin table need are kept.
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.split()
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            if tokens[index + 1] == name:
                macro = Macro(name)
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name and pin is None:
            return macro
        if token == "SIZE":
            macro.size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 5
        elif token == "SYMMETRY":
            end = tokens.index(";", index)
            macro.symmetry = tokens[index + 1:end]
            index = end + 1
        elif token == "PIN" and pin is None and not in_obstruction:
            pin = unescape(tokens[index + 1])
            macro.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
        elif token == "DIRECTION" and pin is not None:
            macro.pins[pin]["direction"] = tokens[index + 1]
            index += 3
        elif token == "USE" and pin is not None:
            macro.pins[pin]["use"] = tokens[index + 1]
            index += 3
        elif token == "OBS":
            in_obstruction = True
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index = tokens.index(";", index) + 1
        elif token == "RECT":
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[end - 4:end]]
            shape = (layer, min(values[0], values[2]), min(values[1], values[3]),
                     max(values[0], values[2]), max(values[1], values[3]))
            if in_obstruction:
                macro.obstructions.append(shape)
            elif pin is not None:
                macro.pins[pin]["shapes"].append(shape)
            index = end + 1
        elif token in ("POLYGON", "PATH"):
            # Any other shape kind is kept by its layer alone, as a box around its points.
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[index + 1:end] if re.match(r"^-?[\d.]+$", value)]
            xs, ys = values[0::2], values[1::2]
            shape = (layer, min(xs), min(ys), max(xs), max(ys))
            if in_obstruction:
                macro.obstructions.append(shape)
            elif pin is not None:
                macro.pins[pin]["shapes"].append(shape)
            index = end + 1
        elif token == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if pin is not None and unescape(following) == pin:
                pin = None
                index += 2
            elif in_obstruction and pin is None:
                in_obstruction = False
                index += 1
            else:
                index += 1
        else:
            index += 1
    raise ValueError(f"{path} has no complete MACRO {name}")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def bus_and_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_edge(shape, size):
    # The edge that a pin shape touches. A shape that touches none is inside.
    _layer, x1, y1, x2, y2 = shape
    width, height = size
    slack = 1e-6
    if x1 <= slack:
        return "west"
    if x2 >= width - slack:
        return "east"
    if y1 <= slack:
        return "south"
    if y2 >= height - slack:
        return "north"
    return "inside"

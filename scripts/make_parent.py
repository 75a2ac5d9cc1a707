import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_pins import bus_and_bit, read_macro  # noqa: E402

INSTANCES = ["u_port0", "u_port1"]
FLOP = "DFFHQNx1_ASAP7_75t_L"
DRIVER = "BUFx4_ASAP7_75t_L"
CLOCKS = {"link": "rx_clk"}       # every other interface runs on clk


def interfaces_of(limits_path, macro):
    # The functional port budgets of the specification, one entry a pattern
    # and direction that the abstract has pins for.
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    found = []
    for entry in limits.get("timing", {}).get("port", []):
        pattern = entry["name"]
        if pattern == "*" or "func" not in entry.get("modes", ["func"]):
            continue
        for key, direction in (("input_ns", "INPUT"), ("output_ns", "OUTPUT")):
            if key not in entry:
                continue
            pins = sorted(pin for pin, data in macro.pins.items()
                          if fnmatch.fnmatchcase(pin, pattern) and data["direction"] == direction)
            if pins:
                name = pattern.rstrip("*_")
                found.append({"name": name, "pattern": pattern, "direction": "in" if direction == "INPUT" else "out",
                              "budget": round(1000 * entry[key][1]), "pins": pins,
                              "clock": CLOCKS.get(name, "clk")})
    return found


def clock_periods(limits_path):
    # {clock: period in ps} of the functional clocks, from the grade's limits.
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if "func" in entry.get("modes", []) and entry["name"] in ("clk", "rx_clk"):
            periods[entry["name"]] = round(1000 * entry["period_ns"])
    if sorted(periods) != ["clk", "rx_clk"]:
        sys.exit(f"make_parent: {limits_path} gives no functional period for " + " and ".join(
            clock for clock in ("clk", "rx_clk") if clock not in periods))
    return periods


def buses(pins, macro):
    # {bus: (width or None, direction)} in the abstract's order.
    found = {}
    for pin in pins:
        bus, bit = bus_and_bit(pin)
        width, direction = found.get(bus, (None, macro.pins[pin]["direction"]))
        if bit is not None:
            width = max(width or 0, bit + 1)
        found[bus] = (width, direction)
    return found


def identifier(text):
    return text.replace("[", "_").replace("]", "")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_parent.py ABSTRACT_LEF LIMITS MACRO OUTPUT_FOLDER")
    lef_path, limits_path, name, folder = sys.argv[1:]
    macro = read_macro(lef_path, name)
    signals = [pin for pin, data in macro.pins.items() if data["use"] not in ("POWER", "GROUND")]
    interfaces = interfaces_of(limits_path, macro)
    if not interfaces:
        sys.exit(f"make_parent: no port budget of {limits_path} matches a pin of {lef_path}")
    on_interface = {pin: interface for interface in interfaces for pin in interface["pins"]}
    all_buses = buses(signals, macro)
    outside = {bus: data for bus, data in all_buses.items()
               if not any(pin in on_interface for pin in signals if bus_and_bit(pin)[0] == bus)}

    # PARENT NETLIST
    # Two copies of the block. Every interface pin of each copy meets a
    # register outside it: a launch flop and the budget's driving cell ahead
    # of an input, a capture flop behind an output. The other pins (clocks,
    # resets, test and scan) come from the parent's ports.
    lines = [f"module {name}_pair ("]
    port_names = []
    declarations = []
    for bus, (width, direction) in outside.items():
        vector = f"[{width - 1}:0] " if width else ""
        if bus in ("rst_n", "rx_rst_n", "scan_en", "test_mode"):
            port_names.append(bus)
            declarations.append(f"  {direction.lower()} {vector}{bus};")
        elif bus in ("clk", "rx_clk"):
            # A port of its own for each copy's clock pin, so that it can take
            # the driving cell of the block's constraints alone. The flops
            # outside take the clock from a port of their own.
            port_names.append(bus)
            declarations.append(f"  input {bus};")
            for instance in INSTANCES:
                port_names.append(f"{instance}_{bus}")
                declarations.append(f"  input {instance}_{bus};")
        else:
            for instance in INSTANCES:
                port_names.append(f"{instance}_{bus}")
                declarations.append(f"  {direction.lower()} {vector}{instance}_{bus};")
    lines.append(",\n".join(f"  {port}" for port in port_names))
    lines.append(");")
    lines += declarations
    body = []
    for instance in INSTANCES:
        for bus, (width, _direction) in all_buses.items():
            if bus in outside:
                continue
            vector = f"[{width - 1}:0] " if width else ""
            lines.append(f"  wire {vector}{instance}_{bus};")
        for pin, interface in on_interface.items():
            stem = f"{instance}_{identifier(pin)}"
            net = f"{instance}_{pin}"
            if interface["direction"] == "in":
                lines.append(f"  wire {stem}_launch;")
                body.append(f"  {FLOP} launch_{stem} (.CLK({interface['clock']}), .D({stem}_launch),"
                            f" .QN({stem}_launch));")
                body.append(f"  {DRIVER} drive_{stem} (.A({stem}_launch), .Y({net}));")
            else:
                lines.append(f"  wire {stem}_capture;")
                body.append(f"  {FLOP} capture_{stem} (.CLK({interface['clock']}), .D({net}),"
                            f" .QN({stem}_capture));")
        connections = []
        for bus in all_buses:
            source = bus if bus in ("rst_n", "rx_rst_n", "scan_en", "test_mode") else f"{instance}_{bus}"
            connections.append(f"    .{bus}({source})")
        body.append(f"  {name} {instance} (\n" + ",\n".join(connections) + "\n  );")
    lines += body
    lines.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{name}_pair.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # INTERFACES FOR THE TIMING SESSIONS
    # The file keeps its date while its text stays the same, so that a change
    # of the parent alone does not run the flat timing again.
    text = "set interfaces {\n"
    for interface in interfaces:
        text += f"    {interface['name']} {interface['pattern']} {interface['direction']} {interface['budget']}\n"
    text += "}\nset interface_clocks {\n"
    for interface in interfaces:
        text += f"    {interface['name']} {interface['clock']}\n"
    text += f"}}\nset parent_instances {{{' '.join(INSTANCES)}}}\n"
    text += "set clock_periods {\n"
    for clock, period in clock_periods(limits_path).items():
        text += f"    {clock} {period}\n"
    text += "}\n"
    path = os.path.join(folder, "interfaces.tcl")
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    print(f"make_parent: {name}_pair with {len(INSTANCES)} copies of {name}, "
          f"{sum(len(interface['pins']) for interface in interfaces)} interface pins a copy in "
          + ", ".join(f"{interface['name']} {interface['direction']} ({len(interface['pins'])}, "
                      f"{interface['budget']} ps)" for interface in interfaces))


if __name__ == "__main__":
    main()

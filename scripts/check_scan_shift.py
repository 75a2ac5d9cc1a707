import re
import sys

CHAIN_COUNT = 8
CLOCK_PORTS = ("clk", "rx_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SPARE_PREFIX = "spare_"  # spare registers stay off the chains until a change uses them
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield next(group for group in match.groups() if group is not None)


def net_name(items):
    if len(items) > 1 and items[1] == "[":
        return items[0] + "[" + "".join(items[2:items.index("]")]) + "]"
    return items[0]


# A flat netlist as written by the router: cell instances with named pin
# connections, and assigns that join a port to a net.
def read_netlist(path):
    with open(path) as handle:
        items = list(tokens(handle.read()))
    statements = [[]]
    for item in items:
        if item == ";":
            statements.append([])
        else:
            statements[-1].append(item)

    instances = {}
    aliases = {}
    for statement in statements:
        if len(statement) < 3 or statement[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if statement[0] == "assign":
            equals = statement.index("=")
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
        elif statement[2] == "(":
            pins = {}
            for index, item in enumerate(statement):
                if item == "." and index + 3 < len(statement) and statement[index + 3] != ")":
                    close = statement.index(")", index + 3)
                    pins[statement[index + 1]] = net_name(statement[index + 3:close])
            instances[statement[1]] = (statement[0], pins)
    return instances, aliases


def kind(master):
    for pattern, name in (("INV", "inverter"), ("BUF|HB", "buffer"), ("SDF", "scan"), ("ICG", "gate")):
        if re.match(rf"({pattern})\w*_ASAP7_75t_\w+$", master):
            return name
    return "other"


def main():
    netlist, include = sys.argv[1], sys.argv[2]
    instances, aliases = read_netlist(netlist)

    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    def resolve(net):
        for _ in range(16):
            if net not in aliases:
                break
            net = aliases[net]
        return net

    # CLOCK OF A FLOP
    def clock_port(net):
        for _ in range(64):
            net = resolve(net)
            if net in CLOCK_PORTS:
                return net
            master, pins = instances[driver[net]] if net in driver else ("", {})
            if kind(master) in ("buffer", "inverter"):
                net = pins["A"]
            elif kind(master) == "gate":
                net = pins["CLK"]
            else:
                return "no clock"
        return "no clock"

    # CHAINS
    # Each chain is traced back from its scan output through the SI pins,
    # across buffers and inverters. Every scan flop inverts, and so does
    # every inverter on the way.
    scan_flops = {name for name, (master, _pins) in instances.items()
                  if kind(master) == "scan" and not name.startswith(SPARE_PREFIX)}
    spares = sum(1 for name, (master, _pins) in instances.items()
                 if kind(master) == "scan" and name.startswith(SPARE_PREFIX))
    on_chain = set()
    lengths = []
    inverts = []
    failures = 0
    for chain in range(CHAIN_COUNT):
        net = resolve(f"scan_out[{chain}]")
        length = 0
        inversions = 0
        clocks = set()
        while not net.startswith("scan_in[") and net in driver:
            name = driver[net]
            master, pins = instances[name]
            if kind(master) == "scan" and name not in on_chain:
                on_chain.add(name)
                clocks.add(clock_port(pins.get("CLK", "")))
                length += 1
                inversions += 1
                net = resolve(pins.get("SI", ""))
            elif kind(master) in ("buffer", "inverter"):
                inversions += kind(master) == "inverter"
                net = resolve(pins.get("A", ""))
            else:
                net = f"{master} {name}"
                break
        lengths.append(length)
        inverts.append(inversions % 2)
        clock = "/".join(sorted(clocks)) or "no clock"
        if net == f"scan_in[{chain}]" and len(clocks) == 1:
            polarity = "inverting" if inversions % 2 else "true"
            print(f"PASS trace chain {chain}: {length} flops on {clock}, {polarity}, from {net}")
        else:
            print(f"FAIL trace chain {chain}: {length} flops on {clock}, traced back to {net}, not scan_in[{chain}]")
            failures += 1

    verdict = "PASS" if len(on_chain) == len(scan_flops) else "FAIL"
    print(f"{verdict} trace scan flops on chains: {len(on_chain)} of {len(scan_flops)}, {spares} spare registers left out")
    failures += verdict == "FAIL"

    # LENGTHS FOR THE TESTBENCH
    with open(include, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{CHAIN_COUNT}] = '{{{', '.join(map(str, inverts))}}};\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

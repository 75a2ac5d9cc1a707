import re
import sys

LINE = re.compile(r"^interface (\S+) (in|out) ports (\d+) setup (\S+) clock (\S+) at (\S+) hold (\S+) clock (\S+) at (\S+)$")


def read_results(path):
    corner = None
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("corner "):
                corner = line.split()[1]
                continue
            if not line.startswith("interface "):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read '{line}'")
            name, direction, ports, setup, setup_clock, _, hold, hold_clock, _ = match.groups()
            found[(name, direction)] = {"ports": int(ports), "setup": float(setup), "hold": float(hold),
                                        "clock": {"setup": setup_clock, "hold": hold_clock}}
    if corner is None or not found:
        raise ValueError(f"{path} holds no corner or no interface")
    return corner, found


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("usage: compare_interface_timing.py TOLERANCE_PS FLAT PARENT [FLAT PARENT ...]")
    tolerance = float(sys.argv[1])
    failures = 0
    rows = []
    for flat_path, parent_path in zip(sys.argv[2::2], sys.argv[3::2]):
        try:
            flat_corner, flat = read_results(flat_path)
            parent_corner, parent = read_results(parent_path)
        except (OSError, ValueError) as error:
            print(f"FAIL results: {error}")
            failures += 1
            continue
        if flat_corner != parent_corner:
            print(f"FAIL results: {flat_path} is at {flat_corner} and {parent_path} at {parent_corner}")
            failures += 1
            continue
        for key in sorted(set(flat) | set(parent)):
            name, direction = key
            if key not in flat or key not in parent:
                print(f"FAIL {name} {direction} {flat_corner}: timed only in the "
                      f"{'flat run' if key in flat else 'parent'}")
                failures += 1
                continue
            for check in ("setup", "hold"):
                flat_slack = flat[key][check]
                parent_slack = parent[key][check]
                difference = parent_slack - flat_slack
                rows.append((name, direction, flat_corner, check, flat_slack, parent_slack, difference))
                label = f"{name} {direction} {check} {flat_corner}"
                figures = f"parent {parent_slack:+.1f} ps, flat {flat_slack:+.1f} ps, difference {difference:+.1f} ps"
                if flat[key]["clock"][check] != parent[key]["clock"][check]:
                    print(f"FAIL {label}: clocked by {parent[key]['clock'][check]} in the parent and by"
                          f" {flat[key]['clock'][check]} flat")
                    failures += 1
                elif parent_slack < 0:
                    print(f"FAIL {label}: misses its budget, {figures}")
                    failures += 1
                elif abs(difference) > tolerance:
                    print(f"FAIL {label}: {figures}, over the {tolerance:g} ps allowed")
                    failures += 1
                else:
                    print(f"PASS {label}: {figures}")

    # TABLE
    print()
    print(f"{'interface':<10} {'dir':<4} {'corner':<7} {'check':<6} {'flat':>8} {'parent':>8} {'diff':>7}")
    for name, direction, corner, check, flat_slack, parent_slack, difference in rows:
        print(f"{name:<10} {direction:<4} {corner:<7} {check:<6} {flat_slack:>8.1f} {parent_slack:>8.1f} {difference:>+7.1f}")
    sys.exit(1 if failures or not rows else 0)


if __name__ == "__main__":
    main()

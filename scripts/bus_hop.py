import sys
from pathlib import Path

# The port times of check-views count from the edge at the clk pin of each copy, so the slacks of a hop hold
# with the clk pins of both copies in phase. The lower copy's pin may then be late by up to the hold slack, or
# early by up to the setup slack.


def read_times(path):
    times = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("setup", "hold", "max", "min"):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        port, check, edge, clock, value = fields
        times[(port, check, edge, clock)] = float(value)
    if not times:
        sys.exit(f"{path}: no times")
    return times


def hop(times, source):
    outputs = sorted({key[0] for key in times if key[0].startswith("bus_out_")})
    if not outputs:
        sys.exit(f"{source}: no bus_out times")
    setup = []
    hold = []
    for output in outputs:
        twin = output.replace("bus_out_", "bus_in_", 1)
        for edge in ("rise", "fall"):
            keys = {
                "max": (output, "max", edge, "clk"),
                "min": (output, "min", edge, "clk"),
                "setup": (twin, "setup", edge, "clk"),
                "hold": (twin, "hold", edge, "clk"),
            }
            missing = [" ".join(key) for key in keys.values() if key not in times]
            if missing:
                sys.exit(f"{source}: no time for {', '.join(missing)}")
            setup.append((times[keys["setup"]] - times[keys["max"]], output, edge))
            hold.append((times[keys["min"]] - times[keys["hold"]], output, edge))
    return len(outputs), min(setup), min(hold)


# python3 scripts/bus_hop.py ROLE FOLDER..., ROLE model or block, a check-views folder for each corner: each
# bus_out pin of the upper copy straight into its bus_in twin of the lower one, both at that corner
def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("model", "block"):
        sys.exit("usage: bus_hop.py model|block FOLDER...")
    role = sys.argv[1]
    failed = False
    for folder in map(Path, sys.argv[2:]):
        source = folder / f"ports_{role}.txt"
        pairs, setup, hold = hop(read_times(source), source)
        print(f"bus_hop {folder.name} ({role}): {pairs} pairs, setup slack {setup[0]:.1f} ps ({setup[1]} {setup[2]}), "
              f"hold slack {hold[0]:.1f} ps ({hold[1]} {hold[2]})")
        if setup[0] < 0 or hold[0] < 0:
            print(f"FAIL bus_hop {folder.name}: the hop misses with both clk pins in phase")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

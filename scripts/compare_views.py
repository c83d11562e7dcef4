import re
import sys
from pathlib import Path

# In func the resets have no input delay. Their bound is a set_max_delay from the port to the synchronizers,
# which the flat block times as it stands and the model holds as setup arcs that a level above times only
# against an input delay of its own. They are listed and left out of the comparison.
UNMATCHED = {
    "func": {
        ("rst_n", "setup", "rise", "clk"),
        ("presetn", "setup", "rise", "pclk"),
    },
    "shift": set(),
}


def read_times(path):
    times = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("setup", "hold", "max", "min"):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        times[tuple(fields[:4])] = float(fields[4])
    if not times:
        sys.exit(f"{path}: no times")
    return times


def group_name(key):
    port, check, edge, clock = key
    bus = re.sub(r"\[\d+\]$", "", port)
    return f"{bus} {check} {clock}"


# python3 scripts/compare_views.py LIMIT_PS MODE FOLDER..., a folder for each corner of the mode, named after it
def main():
    if len(sys.argv) < 4 or sys.argv[2] not in UNMATCHED:
        sys.exit(f"usage: compare_views.py LIMIT_PS {'|'.join(UNMATCHED)} FOLDER...")
    limit = float(sys.argv[1])
    mode = sys.argv[2]
    unmatched = UNMATCHED[mode]
    failed = False
    for folder in map(Path, sys.argv[3:]):
        view = f"{mode} {folder.name}"
        model = read_times(folder / "ports_model.txt")
        block = read_times(folder / "ports_block.txt")
        faults = []
        for key in sorted(unmatched):
            if key not in block or key in model:
                faults.append(f"{' '.join(key)} is no longer the listed reset bound")
        for key in sorted((set(model) ^ set(block)) - unmatched):
            side = "model" if key in model else "block"
            faults.append(f"{' '.join(key)} is timed in the {side} alone")

        worst = {}
        for key in sorted(set(model) & set(block)):
            difference = model[key] - block[key]
            group = group_name(key)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, key[0], key[2])
            if abs(difference) > limit:
                faults.append(f"{' '.join(key)}: model {model[key]:.2f} ps, block {block[key]:.2f} ps")

        if not worst:
            faults.append("no port is timed in both sessions")

        print(f"{view}: model minus block, worst of each group, ps")
        for group, (difference, port, edge) in sorted(worst.items()):
            print(f"  {view:8s} {group:28s} {difference:8.2f}  {port} {edge}")
        for line in faults:
            print(f"FAIL views {view}: {line}")
        if faults:
            failed = True
        else:
            group, (difference, port, edge) = max(worst.items(), key=lambda item: abs(item[1][0]))
            print(f"PASS views {view}: {len(worst)} groups, {len(model)} times, worst {abs(difference):.2f} ps "
                  f"({port} {group.split()[1]} {edge})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

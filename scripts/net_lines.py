"""ImageMagick draw commands for the wires of some nets of a routed DEF, at the scale of flow/picture.tcl.

python3 net_lines.py DEF NETS_FILE WIDTH_PX > draw.txt
NETS_FILE holds one net name a line. Exits 1 if a net is not in the DEF or has no wire.
"""
import re
import sys


def main():
    def_path, nets_path, width = sys.argv[1], sys.argv[2], float(sys.argv[3])
    wanted = {line.strip() for line in open(nets_path) if line.strip()}
    die = None
    lines = {}
    current = None
    in_nets = False
    for line in open(def_path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current:
                    lines[current] = []
            if current:
                for segment in re.findall(r"(?:ROUTED|NEW) \w+ (\([^;]*?)(?= NEW| ;|$)", stripped):
                    points = []
                    last = [None, None]
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = [x, y]
                        points.append((x, y))
                    for start, end in zip(points, points[1:]):
                        lines[current].append((start, end))
    if die is None:
        sys.exit("net_lines: no DIEAREA")
    missing = sorted(name for name in wanted if not lines.get(name))
    if missing:
        sys.exit(f"net_lines: no wire for {', '.join(missing)}")
    scale = width / (die[2] - die[0])
    for name in sorted(lines):
        for (x0, y0), (x1, y1) in lines[name]:
            print(f"line {(x0 - die[0]) * scale:.0f},{(die[3] - y0) * scale:.0f} "
                  f"{(x1 - die[0]) * scale:.0f},{(die[3] - y1) * scale:.0f}")


main()

"""Nets whose wiring differs between two routed DEF files of one block, against the nets that a fix changed.

python3 compare_nets.py BEFORE.def AFTER.def NETS_FILE
NETS_FILE holds one net name a line. Prints each changed net with the layers of its changed wires, and exits 1
if a net changed that the file does not list, or a listed net did not change.
"""
import re
import sys


def nets(path):
    found = {}
    name = None
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name:
                found[name] = "".join(lines)
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            if name:
                found[name] = "".join(lines)
            name = line.split()[1]
            lines = []
        lines.append(line)
    if not inside:
        sys.exit(f"compare_nets: no NETS section in {path}")
    return found


def segments(text):
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)", text or ""))


def main():
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    listed = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in changed:
        old, new = segments(before.get(name)), segments(after.get(name))
        layers = sorted({layer for layer, _ in old ^ new})
        print(f"{name}: {len(new - old)} pieces added, {len(old - new)} removed, on {' '.join(layers) or 'no wire'}")
    unlisted = [name for name in changed if name not in listed]
    unchanged = sorted(listed - set(changed))
    print(f"compare_nets: {len(changed)} nets changed, {len(listed)} listed")
    if unlisted or unchanged:
        print(f"FAIL nets: changed and not listed: {', '.join(unlisted) or 'none'}; listed and unchanged: "
              f"{', '.join(unchanged) or 'none'}")
        sys.exit(1)
    print("PASS nets: the listed nets and no other changed")


main()

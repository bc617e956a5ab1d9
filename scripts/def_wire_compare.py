"""Routed wire length of two DEFs of one block, net by net.

Sums each net's routed segments (Manhattan length between the points of its ROUTED and NEW paths, vias as
points) and prints the totals, the nets that only one layout has, the shared nets whose length changed, and the
longest new nets by length class. Used to read where an ECO's wire length went:

    python3 scripts/def_wire_compare.py BEFORE.def AFTER.def
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PATH = re.compile(r"(?:ROUTED|NEW)\s+\S+\s+(.*)")


def net_lengths(path):
    lengths = {}
    units = None
    in_nets = False
    name = None
    total = 0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
                continue
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                total = 0
            if name is None:
                continue
            for path_match in PATH.finditer(text):
                previous = None
                for x, y in POINT.findall(path_match.group(1)):
                    if previous is None:
                        point = (int(x), int(y))
                    else:
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
            if text.endswith(";"):
                lengths[name] = total
                name = None
    if units is None or not lengths:
        sys.exit(f"{path}: no units or no routed nets")
    return {net: length / units for net, length in lengths.items()}


before = net_lengths(sys.argv[1])
after = net_lengths(sys.argv[2])
shared = set(before) & set(after)
removed = set(before) - set(after)
added = set(after) - set(before)
changed = [after[net] - before[net] for net in shared if abs(after[net] - before[net]) > 0.01]

print(f"total: {sum(before.values()):,.0f} um before, {sum(after.values()):,.0f} um after")
print(f"nets only before: {len(removed)}, {sum(before[net] for net in removed):,.0f} um")
print(f"nets only after: {len(added)}, {sum(after[net] for net in added):,.0f} um")
print(f"shared nets: {len(shared)}, {len(changed)} changed, {sum(changed):+,.0f} um in all "
      f"({sum(d for d in changed if d > 0):+,.0f} grown, {sum(d for d in changed if d < 0):+,.0f} shrunk)")
for low, high in ((0, 30), (30, 100), (100, float("inf"))):
    group = [after[net] for net in added if low < after[net] <= high or (low == 0 and after[net] == 0)]
    print(f"nets only after, {low} to {high} um: {len(group)}, {sum(group):,.0f} um")
for length, net in sorted(((after[net], net) for net in added), reverse=True)[:5]:
    print(f"  {length:.1f} um {net}")

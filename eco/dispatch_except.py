#!/usr/bin/env python3
"""Write the [frozen] table of release 1.4's sign-off configuration from the dispatch ECO's lists.

The netlist step lists every removed cell with its group (dispatch, scan), and the placement step every new
cell; the new registers among them are the clock sinks that the ECO adds. The table replaces the lines between the
configuration's FROZEN BEGIN and FROZEN END markers, and the configuration says which command wrote it.
"""

import argparse
import sys
import textwrap

GROUPS = [
    ("dispatch", "Cells that the ECO removes: the gates of the old commit, hold and launch logic that nothing reads "
                 "any more"),
    ("scan", "Scan path buffers and inverters behind the removed registers"),
]


def names_block(names):
    quoted = ", ".join(f'"{name}"' for name in names)
    return textwrap.fill(quoted, width=116, initial_indent="    ", subsequent_indent="    ", break_long_words=False,
                         break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="the netlist step's list of removed cells")
    parser.add_argument("--cells", required=True, help="the placement step's list of new cells")
    parser.add_argument("--start", required=True, help="release 1.3's final DEF")
    parser.add_argument("--config", required=True)
    # Names are written as sign-off prints them, without the escapes of the database's names
    args = parser.parse_args()

    removed = {group: [] for group, _ in GROUPS}
    with open(args.removed) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in removed:
                sys.exit(f"{args.removed}:{number}: not a group and a cell name: {line.rstrip()}")
            removed[fields[0]].append(fields[1].replace("\\", ""))
    with open(args.cells) as lines:
        new_cells = [line.strip().replace("\\", "") for line in lines if line.strip()]
    sinks = sorted(name for name in new_cells if not name.startswith("eco3_"))
    if not sinks or not removed["dispatch"]:
        sys.exit("no new register or no removed dispatch cell in the lists")

    table = [
        "# [frozen] written by make dispatch-except (eco/dispatch_except.py) from the ECO's netlist and placement lists",
        "# Release 1.3's final layout, of which the ECO keeps ports, pins, outline, the places of every cell that it does",
        "# not remove, the clock tree and the grid's layers",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'layers = ["M8", "M9", "V7", "V8"]',
        'reason = "a functional ECO on release 1.3\'s routed block: only dispatch\'s commit, hold and launch logic '
        'changes, and only M8, M9, V7 and V8 carry the grid alone"',
        "except = [",
    ]
    blocks = []
    for group, reason in GROUPS:
        if removed[group]:
            blocks.append(textwrap.fill(reason, width=116, initial_indent="    # ", subsequent_indent="    # ")
                          + "\n" + names_block(sorted(set(removed[group]))))
    blocks.append("    # Clock sinks that the ECO adds: the round-robin pick's held link and its number, each on the nearest\n"
                  "    # ungated core_clk leaf\n"
                  + names_block(sinks))
    table.append(",\n".join(blocks))
    table.append("]")

    with open(args.config) as config:
        text = config.read()
    begin = text.find("# FROZEN BEGIN\n")
    end = text.find("# FROZEN END\n")
    if begin < 0 or end < begin:
        sys.exit(f"{args.config}: no FROZEN BEGIN and FROZEN END markers")
    text = text[:begin] + "# FROZEN BEGIN\n" + "\n".join(table) + "\n" + text[end:]
    with open(args.config, "w") as config:
        config.write(text)
    counts = ", ".join(f"{len(set(removed[group]))} {group}" for group, _ in GROUPS)
    print(f"{args.config}: except lists {counts} removed cells and {len(sinks)} added clock sinks")


if __name__ == "__main__":
    main()

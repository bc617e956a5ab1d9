# GDS of the hand-off: the manifest of its black boxes, and its read-back against the LEF abstract

import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def placements(layout, name):
    cell = layout.cell(name)
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def write_manifest(gds, manifest, kit):
    layout = load(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{gds}: {len(tops)} top cells")
    box = tops[0].dbbox()

    # A cell counts as a black box only where no GDS of the kit holds its layout either.
    drawn = set()
    for path in kit:
        library = load(path)
        drawn.update(cell.name for cell in library.each_cell() if not cell.is_empty())
    boxes = empty_cells(layout)
    lines = [
        f"GDS {gds.split('/')[-1]}: top cell {tops[0].name}, {box.width():.3f} x {box.height():.3f} um,"
        f" {layout.cells()} cells",
        "",
        "Black boxes: cells that the GDS names and places but that hold no layout, because the kit has none for them.",
        "Chip integration must fill them with the memories' own layout.",
        "",
        f"{'cell':<24} {'placed':>6}  kit layout",
    ]
    for name in boxes:
        lines.append(f"{name:<24} {placements(layout, name):>6}  {'present' if name in drawn else 'none'}")
    with open(manifest, "w") as out:
        out.write("\n".join(lines) + "\n")
    for name in boxes:
        if name in drawn:
            sys.exit(f"{name} is empty in {gds} but drawn in the kit")


def check(gds, lef, manifest, result):
    faults = []
    layout = load(gds)
    tops = layout.top_cells()
    with open(lef) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        faults.append(f"no MACRO or SIZE in {lef}")
    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells")
    figure = "no figure"
    if tops and macro and size:
        top = tops[0]
        box = top.dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        figure = (f"top cell {top.name}, box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um,"
                  f" LEF {macro.group(1)} SIZE {width:g} BY {height:g}")
        if top.name != macro.group(1):
            faults.append(f"top cell {top.name} is not the LEF's {macro.group(1)}")
        # the GDS grid is 0.25 nm
        if abs(box.left) > 1e-4 or abs(box.bottom) > 1e-4 or abs(box.width() - width) > 1e-4 \
                or abs(box.height() - height) > 1e-4:
            faults.append(f"box {box.width():g} x {box.height():g} is not the LEF's SIZE {width:g} x {height:g}")

    # every empty cell is named in the manifest
    listed = set()
    with open(manifest) as file:
        for line in file:
            match = re.match(r"^(\S+)\s+\d+\s+(none|present)$", line.strip())
            if match:
                listed.add(match.group(1))
    unlisted = [name for name in empty_cells(layout) if name not in listed]
    if unlisted:
        faults.append("empty cells not in the manifest: " + " ".join(unlisted))
    figure += f"; black boxes {' '.join(sorted(listed)) or 'none'}"

    verdict = "FAIL" if faults else "PASS"
    with open(result, "w") as out:
        out.write(f"gds: {verdict} {figure}\n")
        for fault in faults:
            out.write(f"gds:   {fault}\n")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "manifest" and len(sys.argv) >= 5:
        write_manifest(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif command == "check" and len(sys.argv) == 6:
        check(*sys.argv[2:])
    else:
        sys.exit("usage: handoff_gds.py manifest GDS MANIFEST KIT_GDS... | check GDS LEF MANIFEST RESULT")

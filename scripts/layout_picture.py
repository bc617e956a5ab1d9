# Picture of the routed block with its standard cells coloured by unit, for the README

import argparse
import collections
import os

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PolyCollection
from matplotlib.patches import Patch, Rectangle
from PIL import Image

from layout_data import Layout

UNITS = {
    "apb": ("APB side, crossings, registers", "#8e44ad"),
    "queues": ("Queues and fetch", "#1f5fbf"),
    "array": ("Array buffer", "#e67e22"),
    "dispatch": ("Dispatch", "#d62728"),
    "slots": ("Slot ring and batch contexts", "#2ca02c"),
    "gather": ("Gather", "#17becf"),
    "writer": ("Writer", "#e377c2"),
    "bist": ("BIST", "#bcbd22"),
    "clock": ("Clock tree (buffers and gates)", "#000000"),
    "other": ("Tie cells", "#999999"),
}

# Hierarchical prefixes that the netlist keeps in register, macro and clock gate names
PREFIXES = [
    ("u_core.u_wq.", "queues"), ("u_core.u_fetch.", "queues"), ("u_core.u_array_buf.", "array"),
    ("u_core.u_dispatch.", "dispatch"), ("u_core.u_slot_ring.", "slots"), ("u_core.u_batch_ctx.", "slots"),
    ("u_core.u_gather.", "gather"), ("u_core.u_writer.", "writer"), ("u_bist.", "bist"),
    ("u_apb.", "apb"), ("g_queue[", "apb"), ("u_bridge.", "apb"), ("u_core_regs.", "apb"),
    ("u_core_reset_sync.", "apb"), ("u_core_reset_apb_sync.", "apb"), ("u_apb_reset_sync.", "apb"),
    ("u_apb_reset_core_sync.", "apb"), ("u_core_up_sync.", "apb"), ("core_crossing_active", "apb"),
]
CLOCK_BUFFERS = ("clkbuf_", "clkload", "sram_clock")
MARK_COLOUR = "#ff0000"
SECOND_MARK_COLOUR = "#1f4fff"
NOT_DRAWN = ("DECAP", "FILLER", "TAPCELL")

SRAM_LABELS = {
    "u_core.u_gather.u_bytes_ram.u_macro": "bytes",
    "u_core.u_gather.u_fault_ram.u_macro": "fault",
}


def named_unit(name):
    if name.startswith(CLOCK_BUFFERS):
        return "clock"
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def units_of(layout):
    """Unit of each drawn cell. Synthesis left names only on registers, macros and clock gates, so every other
    cell takes the unit that most of the cells on its output nets have, repeated until nothing changes, and then,
    for cells that drive only ports, the unit of most of its drivers."""
    master = {component.name: component.master for component in layout.components}
    unit = {name: named_unit(name) for name in master if not master[name].startswith(NOT_DRAWN)}
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    output_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for index, net in enumerate(layout.nets):
        for instance, pin in net:
            if instance == "PIN" or instance not in unit:
                continue
            if pin in layout.masters[master[instance]].outputs:
                drivers[index].append(instance)
                output_nets[instance].append(index)
            else:
                sinks[index].append(instance)
                input_nets[instance].append(index)

    def vote(names):
        count = collections.Counter(unit[name] for name in names if unit[name])
        return count.most_common(1)[0][0] if count else None

    for neighbours in (lambda name: [sink for net in output_nets[name] for sink in sinks[net]],
                       lambda name: [driver for net in input_nets[name] for driver in drivers[net]]):
        changed = True
        while changed:
            changed = False
            for name in unit:
                if unit[name] is None:
                    unit[name] = vote(neighbours(name))
                    changed = changed or unit[name] is not None

    for name in unit:
        if unit[name] is None:
            unit[name] = "other"
        elif master[name].startswith("ICG"):
            unit[name] = "clock"
    return unit


def pin_groups(layout):
    groups = collections.defaultdict(list)
    for pin in layout.pins:
        name = pin.name
        if name.startswith(("eng_dsp", "eng_sts")):
            group = f"engine {name[7]} links"
        elif name.startswith(("axi_ar", "axi_r")):
            group = "AXI read"
        elif name.startswith(("axi_aw", "axi_w", "axi_b")):
            group = "AXI write"
        elif name.startswith(("apb_", "pclk", "presetn")):
            group = "APB, pclk"
        elif name.startswith("scan_in") or name.startswith("scan_out"):
            group = "scan chains"
        else:
            group = "core clock, reset, test"
        groups[group].append(pin)
    return groups


def draw(layout, unit, image_path, caption, marked=(), marked_label="", second=(), second_label=""):
    die_width, die_height = layout.die[2], layout.die[3]
    figure = plt.figure(figsize=(14, 7.6), dpi=100)
    axes = figure.add_axes([0.01, 0.04, 0.74, 0.95])
    axes.set_xlim(-14, die_width + 6)
    axes.set_ylim(-10, die_height + 10)
    axes.set_aspect("equal")
    axes.axis("off")
    axes.add_patch(Rectangle((0, 0), die_width, die_height, facecolor="#f4f4f4", edgecolor="black", linewidth=1))

    boxes = collections.defaultdict(list)
    for component in layout.components:
        if component.name not in unit or layout.masters[component.master].block:
            continue
        x, y, width, height = component.x, component.y, component.width, component.height
        boxes[unit[component.name]].append([(x, y), (x + width, y), (x + width, y + height), (x, y + height)])
    for key in UNITS:
        if key == "clock":
            continue
        axes.add_collection(PolyCollection(boxes[key], facecolors=UNITS[key][1], edgecolors="none",
                                           antialiased=False))
    # Clock cells on top, grown by 0.25 um on each side, so that their clusters stand out
    clock = [[(x1 - 0.25, y1 - 0.25), (x2 + 0.25, y1 - 0.25), (x2 + 0.25, y2 + 0.25), (x1 - 0.25, y2 + 0.25)]
             for (x1, y1), _, (x2, y2), _ in boxes["clock"]]
    axes.add_collection(PolyCollection(clock, facecolors="black", edgecolors="none", antialiased=False))

    # Marked cells on top of everything, grown by 0.4 um on each side
    marked_boxes = [[(c.x - 0.4, c.y - 0.4), (c.x + c.width + 0.4, c.y - 0.4),
                     (c.x + c.width + 0.4, c.y + c.height + 0.4), (c.x - 0.4, c.y + c.height + 0.4)]
                    for c in layout.components if c.name in marked]
    axes.add_collection(PolyCollection(marked_boxes, facecolors=MARK_COLOUR, edgecolors="none", antialiased=False))
    second_boxes = [[(c.x - 0.4, c.y - 0.4), (c.x + c.width + 0.4, c.y - 0.4),
                     (c.x + c.width + 0.4, c.y + c.height + 0.4), (c.x - 0.4, c.y + c.height + 0.4)]
                    for c in layout.components if c.name in second]
    axes.add_collection(PolyCollection(second_boxes, facecolors=SECOND_MARK_COLOUR, edgecolors="none",
                                       antialiased=False))

    for component in layout.components:
        if not layout.masters[component.master].block:
            continue
        box = Rectangle((component.x, component.y), component.width, component.height, facecolor="white",
                        edgecolor=UNITS[unit[component.name]][1], linewidth=1.5, hatch="//")
        axes.add_patch(box)
        label = SRAM_LABELS.get(component.name)
        if label is None:
            label = "bank " + component.name.split("[")[1].split("]")[0]
        axes.text(component.x + component.width / 2, component.y + component.height / 2, label, rotation=90,
                  ha="center", va="center", fontsize=10, fontweight="bold",
                  bbox=dict(facecolor="white", edgecolor="none", pad=1.5))

    for x1, y1, x2, y2 in layout.hard_blockages:
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, facecolor="white", edgecolor="black", hatch="xx",
                                 linewidth=1.2))
        axes.text((x1 + x2) / 2, (y1 + y2) / 2, f"keep-out\n{x2 - x1:.0f} x {y2 - y1:.0f} um", ha="center",
                  va="center", fontsize=9, bbox=dict(facecolor="white", edgecolor="none", pad=1.5))

    for group, pins in sorted(pin_groups(layout).items()):
        xs = [pin.x for pin in pins]
        ys = [pin.y for pin in pins]
        if min(ys) >= die_height - 1:
            axes.add_patch(Rectangle((min(xs), die_height + 0.6), max(xs) - min(xs), 1.6, color="#404040"))
            axes.text((min(xs) + max(xs)) / 2, die_height + 3, f"{group} ({len(pins)})", ha="center", va="bottom",
                      fontsize=10)
        elif max(ys) <= 1:
            axes.add_patch(Rectangle((min(xs), -2.2), max(xs) - min(xs), 1.6, color="#404040"))
            axes.text((min(xs) + max(xs)) / 2, -3, f"{group} ({len(pins)})", ha="center", va="top", fontsize=10)
        elif max(xs) <= 1:
            axes.add_patch(Rectangle((-2.2, min(ys)), 1.6, max(ys) - min(ys), color="#404040"))
            axes.text(-3, (min(ys) + max(ys)) / 2, f"{group} ({len(pins)})", ha="right", va="center",
                      rotation=90, fontsize=10)
        else:
            raise ValueError(f"pins of {group} lie on no single west, north or south edge")
    axes.text(die_width / 2, die_height + 8.5, "North: engine links", ha="center", fontsize=11, fontweight="bold")
    axes.text(die_width / 2, -9.5, "South: AXI", ha="center", fontsize=11, fontweight="bold")
    axes.text(-12.5, die_height / 2, "West: APB, clocks, test", ha="center", va="center", rotation=90,
              fontsize=11, fontweight="bold")

    counts = collections.Counter(unit[component.name] for component in layout.components
                                 if component.name in unit and not layout.masters[component.master].block)
    handles = [Patch(facecolor=color, label=f"{label} ({counts[key]:,})") for key, (label, color) in UNITS.items()]
    macros = sum(layout.masters[component.master].block for component in layout.components)
    if marked:
        handles.append(Patch(facecolor=MARK_COLOUR, label=f"{marked_label} ({len(marked_boxes):,})"))
    if second:
        handles.append(Patch(facecolor=SECOND_MARK_COLOUR, label=f"{second_label} ({len(second_boxes):,})"))
    handles.append(Patch(facecolor="white", edgecolor="black", hatch="//", label=f"SRAM ({macros})"))
    handles.append(Patch(facecolor="white", edgecolor="black", hatch="xx", label="keep-out"))
    handles.append(Patch(facecolor="#404040", label="pins, by group (count)"))
    figure.legend(handles=handles, loc="upper left", bbox_to_anchor=(0.76, 0.95), fontsize=10, frameon=False,
                  title="Standard cells by unit (count)", title_fontsize=11, alignment="left")
    figure.text(0.765, 0.30, "Fill, decap and tap cells are not drawn.\nA cell without a hierarchical name takes the\n"
                "unit of most of the cells it drives, or of its\ndrivers if it drives only ports. Repair, hold\n"
                "and port buffers count with their unit.", fontsize=9, va="top")
    figure.text(0.01, 0.01, caption, fontsize=9, color="#333333")

    figure.savefig(image_path + ".tmp.png", dpi=100)
    plt.close(figure)
    # A palette of 64 colours keeps the file small
    Image.open(image_path + ".tmp.png").convert("RGB").quantize(64).save(image_path, optimize=True)
    os.remove(image_path + ".tmp.png")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--mark", help="file of instance names, one a line, drawn on top in red")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--second-mark", help="file of instance names drawn on top of the first in blue")
    parser.add_argument("--second-mark-label", default="second marked cells")
    parser.add_argument("--target", help="the make target named in the caption")
    arguments = parser.parse_args()

    marked = set()
    if arguments.mark:
        with open(arguments.mark) as names:
            marked = {line.strip() for line in names if line.strip()}
    second = set()
    if arguments.second_mark:
        with open(arguments.second_mark) as names:
            second = {line.strip() for line in names if line.strip()}
        marked -= second

    layout = Layout(arguments.def_path, arguments.lef, with_nets=True)
    unit = units_of(layout)
    macros = sum(layout.masters[component.master].block for component in layout.components)
    target = arguments.target or ("make eco-picture" if arguments.mark else "make picture")
    caption = (f"Drawn by scripts/layout_picture.py ({target}) from {os.path.basename(arguments.def_path)}: "
               f"{layout.die[2]:.2f} x {layout.die[3]:.2f} um, {len(unit) - macros:,} standard cells and "
               f"{macros} SRAMs")
    if arguments.mark:
        found = sum(component.name in marked for component in layout.components)
        if found == 0:
            raise SystemExit(f"none of the {len(marked)} names in {arguments.mark} is a cell of {arguments.def_path}")
        caption += f", {found:,} of them marked"
        print(f"marked: {found} of {len(marked)} names")
    if arguments.second_mark:
        found = sum(component.name in second for component in layout.components)
        if found == 0:
            raise SystemExit(f"none of the {len(second)} names in {arguments.second_mark} is a cell of {arguments.def_path}")
        caption += f", {found:,} in blue"
        print(f"second marked: {found} of {len(second)} names")
    draw(layout, unit, arguments.image, caption, marked, arguments.mark_label, second, arguments.second_mark_label)
    for key, count in sorted(collections.Counter(unit.values()).items()):
        print(f"{UNITS[key][0]}: {count}")


if __name__ == "__main__":
    main()

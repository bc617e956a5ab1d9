# Maps of the static drop on each rail, from the node voltages that sign-off's ir check writes

import argparse
import csv
import os
import re

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.colors import Normalize
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

from layout_data import Layout, bumps, plain

CLOCK_BUFFERS = ("clkbuf_", "sram_clock")
BIN_UM = 1.08
WINDOW_UM = 10.0
CLUSTER_BUFFERS = 12


class Rail:
    def __init__(self, net, directory):
        self.net = net
        log_path = os.path.join(directory, f"{net}.log")
        with open(log_path) as log:
            supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read(), re.MULTILINE)
        if supply is None:
            raise ValueError(f"{log_path}: no supply voltage")
        self.supply = float(supply.group(1))

        names, xs, ys, volts = [], [], [], []
        voltage_path = os.path.join(directory, f"{net}.voltage.csv")
        with open(voltage_path) as table:
            rows = csv.reader(table)
            if next(rows) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise ValueError(f"{voltage_path}: unexpected header")
            for row in rows:
                if len(row) != 6:
                    raise ValueError(f"{voltage_path}: unparsed line {row}")
                names.append(plain(row[0]))
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
        if not names:
            raise ValueError(f"{voltage_path}: no node")
        self.names = np.array(names)
        self.x = np.array(xs)
        self.y = np.array(ys)
        self.drop_mv = np.abs(np.array(volts) - self.supply) * 1000
        self.index = {name: position for position, name in enumerate(names)}


def window(x, y, centre_x, centre_y, half):
    return (np.abs(x - centre_x) <= half) & (np.abs(y - centre_y) <= half)


def window_sums(x, y, weights, width, height):
    """Sums of the weights over every 10 um window on a 1 um grid, indexed by the window's lower left corner."""
    sums, _, _ = np.histogram2d(x, y, bins=(int(np.ceil(width)), int(np.ceil(height))),
                                range=((0, np.ceil(width)), (0, np.ceil(height))), weights=weights)
    total = np.pad(sums.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    size = int(WINDOW_UM)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


def separate(scores, count, least):
    """Up to count windows of the highest score, at least least, no two overlapping."""
    chosen = []
    for flat in np.argsort(scores, axis=None)[::-1]:
        column, row = np.unravel_index(flat, scores.shape)
        if scores[column, row] < least or len(chosen) == count:
            break
        if all(abs(column - other[0]) >= WINDOW_UM or abs(row - other[1]) >= WINDOW_UM for other in chosen):
            chosen.append((column, row))
    return [(column + WINDOW_UM / 2, row + WINDOW_UM / 2) for column, row in chosen]


def distance_to(boxes, x, y):
    return min(np.hypot(max(x1 - x, x - x2, 0), max(y1 - y, y - y2, 0)) for x1, y1, x2, y2 in boxes)


def describe(rail, layout, percent_of, macros):
    width, height = layout.die[2], layout.die[3]
    cells = ~np.isin(rail.names, [macro.name for macro in macros])
    drop = rail.drop_mv
    median = np.median(drop[cells])
    worst = int(np.argmax(drop))
    lines = [f"{rail.net}: held at {rail.supply:.2f} V at its bump pins, {len(rail.names)} nodes",
             f"{rail.net}: worst node {drop[worst]:.2f} mV ({100 * drop[worst] / 1000 / percent_of:.2f}% of "
             f"{percent_of:.2f} V) at {rail.names[worst]} ({rail.x[worst]:.1f}, {rail.y[worst]:.1f}) um",
             f"{rail.net}: cell nodes median {median:.2f} mV, mean {drop[cells].mean():.2f} mV, 99th percentile "
             f"{np.percentile(drop[cells], 99):.2f} mV"]
    missing = [macro.name for macro in macros if macro.name not in rail.index]
    if missing:
        raise ValueError(f"{rail.net}: no node for the SRAMs {missing}")
    for macro in macros:
        lines.append(f"{rail.net}: SRAM {macro.name} node {drop[rail.index[macro.name]]:.2f} mV")

    half = WINDOW_UM / 2
    sums = window_sums(rail.x[cells], rail.y[cells], drop[cells], width, height)
    counts = window_sums(rail.x[cells], rail.y[cells], None, width, height)
    means = np.where(counts >= 50, sums / np.maximum(counts, 1), 0)
    for centre_x, centre_y in separate(means, 5, 0):
        inside = cells & window(rail.x, rail.y, centre_x, centre_y, half)
        lines.append(f"{rail.net}: hot window at ({centre_x:.0f}, {centre_y:.0f}): mean {drop[inside].mean():.2f} "
                     f"mV, max {drop[inside].max():.2f} mV, {drop[inside].mean() / median:.1f} times the median")

    for x1, y1, x2, y2 in layout.hard_blockages:
        distance = np.hypot(np.maximum(np.maximum(x1 - rail.x, rail.x - x2), 0),
                            np.maximum(np.maximum(y1 - rail.y, rail.y - y2), 0))
        near = cells & (distance > 0) & (distance <= WINDOW_UM)
        beyond = cells & (distance > WINDOW_UM) & (distance <= 3 * WINDOW_UM)
        lines.append(f"{rail.net}: keep-out, cells within {WINDOW_UM:.0f} um: mean {drop[near].mean():.2f} mV, max "
                     f"{drop[near].max():.2f} mV; {WINDOW_UM:.0f} to {3 * WINDOW_UM:.0f} um: mean "
                     f"{drop[beyond].mean():.2f} mV")

    clock = np.array([(c.x + c.width / 2, c.y + c.height / 2) for c in layout.components
                      if c.name.startswith(CLOCK_BUFFERS)])
    buffers = window_sums(clock[:, 0], clock[:, 1], None, width, height)
    sram_boxes = [(macro.x, macro.y, macro.x + macro.width, macro.y + macro.height) for macro in macros]
    for centre_x, centre_y in separate(buffers, 100, CLUSTER_BUFFERS):
        count = int(np.sum(window(clock[:, 0], clock[:, 1], centre_x, centre_y, half)))
        inside = cells & window(rail.x, rail.y, centre_x, centre_y, half)
        around = cells & window(rail.x, rail.y, centre_x, centre_y, 3 * half) & ~inside
        lines.append(f"{rail.net}: {count} clock buffers in the window at ({centre_x:.0f}, {centre_y:.0f}), "
                     f"{distance_to(sram_boxes, centre_x, centre_y):.0f} um from an SRAM: mean "
                     f"{drop[inside].mean():.2f} mV, max {drop[inside].max():.2f} mV, ring to {3 * WINDOW_UM:.0f} um "
                     f"{drop[around].mean():.2f} mV")
    for name in rail.names[np.char.startswith(rail.names.astype(str), "sram_clock")]:
        position = rail.index[name]
        inside = cells & window(rail.x, rail.y, rail.x[position], rail.y[position], half)
        lines.append(f"{rail.net}: {name} at ({rail.x[position]:.1f}, {rail.y[position]:.1f}): "
                     f"{drop[position]:.2f} mV, window mean {drop[inside].mean():.2f} mV")
    return median, worst, lines


def draw(rail, layout, macros, bump_list, scale_mv, percent_of, median, worst, image_path, caption):
    die_width, die_height = layout.die[2], layout.die[3]
    columns = int(np.ceil(die_width / BIN_UM))
    rows = int(np.ceil(die_height / BIN_UM))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((rail.x / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip((rail.y / BIN_UM).astype(int), 0, rows - 1)
    order = np.argsort(rail.drop_mv)
    grid[row[order], column[order]] = rail.drop_mv[order]

    # Bins that a wide cell leaves without a node take the worst of their neighbours
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + down:rows + 1 + down, 1 + across:columns + 1 + across]
                           for down in (-1, 0, 1) for across in (-1, 0, 1)])
    empty = np.isnan(grid) & ~np.all(np.isnan(neighbours), axis=0)
    grid[empty] = np.nanmax(neighbours[:, empty], axis=0)

    figure = plt.figure(figsize=(14, 8.2), dpi=100)
    axes = figure.add_axes([0.04, 0.08, 0.70, 0.88])
    norm = Normalize(vmin=0, vmax=scale_mv)
    colours = plt.get_cmap("inferno_r")
    image = axes.imshow(np.ma.masked_invalid(grid), origin="lower", extent=(0, columns * BIN_UM, 0, rows * BIN_UM),
                        cmap=colours, norm=norm, interpolation="nearest")
    axes.set_xlim(-2, die_width + 2)
    axes.set_ylim(-2, die_height + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.add_patch(Rectangle((0, 0), die_width, die_height, fill=False, edgecolor="black", linewidth=1))

    for macro in macros:
        drop = rail.drop_mv[rail.index[macro.name]]
        axes.add_patch(Rectangle((macro.x, macro.y), macro.width, macro.height, facecolor=colours(norm(drop)),
                                 edgecolor="#1f5fbf", linewidth=1.5))
        label = macro.name.split(".")[2] if "gather" in macro.name else "bank " + macro.name.split("[")[1][0]
        label = label.replace("u_", "").replace("_ram", "")
        axes.text(macro.x + macro.width / 2, macro.y + macro.height / 2, f"{label}\n{drop:.1f} mV", ha="center",
                  va="center", fontsize=8, rotation=90, bbox=dict(facecolor="white", edgecolor="none", pad=1))

    for x1, y1, x2, y2 in layout.hard_blockages:
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, facecolor="white", edgecolor="black", hatch="xx"))
        axes.text((x1 + x2) / 2, (y1 + y2) / 2, "keep-out", ha="center", va="center", fontsize=8,
                  bbox=dict(facecolor="white", edgecolor="none", pad=1))

    for net, x, y in bump_list:
        own = net == rail.net
        axes.add_patch(Rectangle((x - 8, y - 8), 16, 16, fill=False, edgecolor="#00a000" if own else "#606060",
                                 linewidth=2 if own else 1, linestyle="-" if own else "--"))
        axes.text(x, y + 8.6, net, ha="center", va="bottom", fontsize=7, color="#00a000" if own else "#606060")

    clock = np.array([(c.x + c.width / 2, c.y + c.height / 2) for c in layout.components
                      if c.name.startswith(CLOCK_BUFFERS)])
    axes.plot(clock[:, 0], clock[:, 1], linestyle="none", marker="o", markersize=2.2, markerfacecolor="#00c8ff",
              markeredgecolor="black", markeredgewidth=0.3)

    axes.plot(rail.x[worst], rail.y[worst], marker="*", markersize=18, markerfacecolor="cyan",
              markeredgecolor="black")
    worst_text = (f"worst {rail.drop_mv[worst]:.2f} mV\n{100 * rail.drop_mv[worst] / 1000 / percent_of:.2f}% of "
                  f"{percent_of:.2f} V\n({rail.x[worst]:.1f}, {rail.y[worst]:.1f}) um")
    axes.annotate(worst_text, (rail.x[worst], rail.y[worst]), xytext=(-95, -10), textcoords="offset points",
                  fontsize=9, ha="right", va="center", arrowprops=dict(arrowstyle="->"),
                  bbox=dict(facecolor="white", edgecolor="black", pad=2))

    bar_axes = figure.add_axes([0.83, 0.50, 0.02, 0.44])
    bar = figure.colorbar(image, cax=bar_axes)
    bar.set_label(f"{rail.net} drop (mV)")
    percent_axes = bar_axes.secondary_yaxis("left", functions=(lambda mv: 100 * mv / 1000 / percent_of,
                                                               lambda pct: pct * percent_of * 1000 / 100))
    percent_axes.set_ylabel(f"% of {percent_of:.2f} V")

    handles = [Patch(facecolor="none", edgecolor="#00a000", linewidth=2, label=f"{rail.net} bump pad"),
               Patch(facecolor="none", edgecolor="#606060", linestyle="--", label="bump pad of the other rail"),
               Line2D([], [], linestyle="none", marker="o", markersize=4, markerfacecolor="#00c8ff",
                      markeredgecolor="black", label="clock buffer"),
               Line2D([], [], linestyle="none", marker="*", markersize=12, markerfacecolor="cyan",
                      markeredgecolor="black", label="worst node"),
               Patch(facecolor="white", edgecolor="#1f5fbf", linewidth=1.5, label="SRAM (its node's drop)")]
    figure.legend(handles=handles, loc="upper left", bbox_to_anchor=(0.765, 0.45), fontsize=9, frameon=False)
    figure.text(0.775, 0.24, f"Die median {median:.2f} mV over the cells' nodes.\nEach pixel is the worst node "
                f"in {BIN_UM} x {BIN_UM} um.", fontsize=9, va="top")
    figure.text(0.01, 0.01, caption, fontsize=9, color="#333333")

    figure.savefig(image_path, dpi=100)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--percent-of", type=float, required=True, help="supply for the percent scale, V")
    parser.add_argument("--images", required=True, help="folder for ir_vdd.png and ir_vss.png")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path, arguments.lef)
    macros = [component for component in layout.components if layout.masters[component.master].block]
    bump_list = bumps(layout.die[2], layout.die[3])
    rails = [Rail(net, arguments.ir) for net in ("VDD", "VSS")]
    scale_mv = np.ceil(max(rail.drop_mv.max() for rail in rails))
    for rail in rails:
        median, worst, lines = describe(rail, layout, arguments.percent_of, macros)
        print("\n".join(lines))
        caption = (f"Static drop on {rail.net} at the virus load, from sign-off's ir/{rail.net}.voltage.csv, with VDD "
                   f"held at {rails[0].supply:.2f} V at its bumps (sign-off's own percentages are of that supply).\n"
                   f"Drawn by scripts/ir_map.py (make ir-map) on {os.path.basename(arguments.def_path)}, "
                   f"with the colour scale shared by both rails.")
        draw(rail, layout, macros, bump_list, scale_mv, arguments.percent_of, median, worst,
             os.path.join(arguments.images, f"ir_{rail.net.lower()}.png"), caption)


if __name__ == "__main__":
    main()

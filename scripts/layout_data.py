# Reading of the routed block's DEF and the cells' LEF for the pictures

import os
import re
import subprocess
from collections import namedtuple

Master = namedtuple("Master", "width height outputs block")
Component = namedtuple("Component", "name master x y width height")
Pin = namedtuple("Pin", "name x y")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    name = words[1]
                    masters[name] = Master(0.0, 0.0, set(), False)
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name] = masters[name]._replace(width=float(words[1]), height=float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name] = masters[name]._replace(block=True)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name].outputs.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Die, placed instances, ports, placement blockages and, if asked, the connections of each signal net."""

    def __init__(self, def_path, lef_paths, with_nets=False):
        self.masters = read_lef(lef_paths)
        self.components = []
        self.pins = []
        self.hard_blockages = []
        self.nets = []
        self._connections_open = False
        declared = {}
        section = None
        statement = ""
        with open(def_path) as text:
            for line in text:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.um = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) / self.um for word in re.findall(r"-?\d+", line)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "NETS" and not with_nets:
                        break
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    self._net_line(line)
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self._component(statement)
                elif section == "PINS":
                    self._pin(statement)
                elif section == "BLOCKAGES":
                    self._blockage(statement)
                statement = ""
        if len(self.components) != declared.get("COMPONENTS"):
            raise ValueError(f"{def_path}: read {len(self.components)} components of {declared.get('COMPONENTS')}")
        if with_nets and len(self.nets) != declared.get("NETS"):
            raise ValueError(f"{def_path}: read {len(self.nets)} nets of {declared.get('NETS')}")
        if not self.pins:
            raise ValueError(f"{def_path}: no signal pins")

    def _component(self, statement):
        words = statement.split()
        name = plain(words[1])
        master = words[2]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            raise ValueError(f"unplaced component {name}")
        if master not in self.masters:
            raise ValueError(f"no LEF gives the cell {master} of {name}")
        size = self.masters[master]
        width, height = size.width, size.height
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.components.append(Component(name, master, int(place.group(2)) / self.um, int(place.group(3)) / self.um,
                                          width, height))

    def _pin(self, statement):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement or place is None:
            return
        self.pins.append(Pin(words[1], int(place.group(2)) / self.um, int(place.group(3)) / self.um))

    def _blockage(self, statement):
        if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
            return
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
        self.hard_blockages.append(tuple(int(number) / self.um for corner in corners[:2] for number in corner))

    # A net's connections stand on its first lines, before the first '+'. Ports appear as ( PIN name ).
    def _net_line(self, line):
        text = line.strip()
        if text.startswith("- "):
            self.nets.append([])
            self._connections_open = True
            text = text[2:].split(None, 1)[1] if " " in text[2:] else ""
        if not self.nets or not self._connections_open:
            return
        cut = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=None)
        if cut is not None:
            text = text[:cut]
            self._connections_open = False
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            self.nets[-1].append((plain(instance), pin))


def bumps(width, height):
    """The bump list of flow/bumps.tcl for the die, as (net, x, y)."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "bumps.tcl")
    output = subprocess.run(["tclsh", script, str(width), str(height)], check=True, capture_output=True,
                            text=True).stdout
    found = []
    for line in output.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        net, x, y = line.split()
        found.append((net, float(x), float(y)))
    if not found:
        raise ValueError("flow/bumps.tcl gave no bump")
    return found

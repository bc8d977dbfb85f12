#!/usr/bin/env python3
"""Floorplan check of a Mudskipper-CPR layout DEF."""

import argparse
import collections
import math
import re
import sys

DELAY_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TABLE_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SITE = "CoreSite"
BAND_GAP = 5.0
PIN_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
TOP_LAYER = "Metal5"
CORE_CHAINS = 15
KEEPOUT_LANE_CELLS = 100
KEEPOUT_REGS_CELLS = 60
KEEPOUT_REACH = 60.0
CLOCK_WINDOW = 20.0
FLOORPLAN_TOLERANCE = 1.0
PLACED_BAND = (61.0, 70.0)
ENABLE_FANOUT = 16
PORT_REACH = 40.0
PORT_GATES = 2
TOLERANCE = 0.001

Master = collections.namedtuple("Master", "width height kind pins")
Component = collections.namedtuple("Component", "name master x y orient")
Pin = collections.namedtuple("Pin", "name net direction layer x y box")


class Checker:
    def __init__(self):
        self.faults = 0

    def expect(self, condition, message):
        if not condition:
            self.faults += 1
            print(f"  FAIL {message}")
        return condition


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = Master(0.0, 0.0, "", {})
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif macro and pin is None and words[0] == "CLASS":
                    masters[macro] = masters[macro]._replace(kind=words[1])
                elif macro and pin is None and words[0] == "SIZE":
                    masters[macro] = masters[macro]._replace(width=float(words[1]), height=float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro].pins[pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters, sites


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    body = []
    with open(path) as deffile:
        for line in deffile:
            line = line.strip()
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)][:4]
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    scale = design["units"]
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            continue
        place = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[position + 1] == "(":
                place = (float(words[position + 2]) / scale, float(words[position + 3]) / scale, words[position + 5])
        if section == "COMPONENTS":
            x, y, orient = place if place else (None, None, "")
            design["components"][words[1]] = Component(words[1], words[2], x, y, orient)
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            x, y, _ = place if place else (None, None, "")
            box = None
            if place and layer:
                corners = re.search(r"LAYER \S+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                low_x, low_y, high_x, high_y = (float(value) / scale for value in corners.groups())
                box = (x + low_x, y + low_y, x + high_x, y + high_y)
            design["pins"][words[1]] = Pin(words[1], net, direction, layer, x, y, box)
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "COMPONENT" not in words:
            corners = [float(value) / scale for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in pair]
            partial = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else None
            design["blockages"].append((corners[0], corners[1], corners[2], corners[3], partial, "SOFT" in words))
        elif section == "NETS":
            connections = []
            position = 2
            while position + 3 < len(words) and words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            design["nets"][words[1]] = connections
            for position, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["wire_layers"].add(words[position + 1])


def plain(name):
    return name.replace("\\", "")


def upper_error_byte(name):
    match = re.search(r"\.u_centroid\.pending_error\[(\d+)\]", plain(name))
    return match is not None and int(match.group(1)) >= 8


def lane_of(name):
    match = re.search(r"lane[^0-9.]{0,3}(\d+)", plain(name))
    return int(match.group(1)) if match else -1


def base_and_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", plain(name))
    if match:
        return match.group(1), int(match.group(2))
    return plain(name), 0


class Layout:
    """Placed design with its connectivity."""

    def __init__(self, design, masters, sites):
        self.components = design["components"]
        self.pins = {plain(name): pin for name, pin in design["pins"].items()}
        self.masters = masters
        self.design = design
        units = design["units"]
        self.die = [value / units for value in design["die"]]
        site_width, self.row_height = sites[SITE]
        rows = design["rows"]
        self.core = (min(row[0] for row in rows) / units,
                     min(row[1] for row in rows) / units,
                     max(row[0] / units + row[2] * site_width for row in rows),
                     max(row[1] for row in rows) / units + self.row_height)
        self.srams = [component for component in self.components.values() if masters[component.master].kind == "BLOCK"]
        self.lanes = sum(1 for sram in self.srams if sram.master == DELAY_SRAM)
        self.strip = (self.core[3] - self.core[1]) / max(self.lanes, 1)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                key = (owner, plain(pin)) if owner == "PIN" else (owner, pin)
                self.net_of[key] = net
                if owner == "PIN":
                    direction = self.pins[plain(pin)].direction
                    is_driver = direction == "INPUT"
                else:
                    direction = masters[self.components[owner].master].pins.get(pin)
                    is_driver = direction == "OUTPUT"
                if is_driver:
                    self.drivers[net] = key
                elif direction in ("INPUT", "OUTPUT"):
                    self.loads[net].append(key)

    def strip_of(self, lane):
        return self.core[1] + lane * self.strip, self.core[1] + (lane + 1) * self.strip

    def repeater(self, owner):
        """Output pin and inversion of a buffer or inverter, else None."""
        if owner == "PIN":
            return None
        master = self.components[owner].master
        if re.match(r"sg13g2_buf_\d+$", master):
            return "X", 0
        if re.match(r"sg13g2_inv_\d+$", master):
            return "Y", 1
        return None

    def forward(self, net):
        """Loads of a net seen through buffers and inverters, with their inversion, and the nets passed."""
        found = []
        passed = []
        pending = [(net, 0)]
        while pending:
            current, inversion = pending.pop()
            passed.append(current)
            for owner, pin in self.loads.get(current, []):
                stage = self.repeater(owner)
                after = self.net_of.get((owner, stage[0])) if stage else None
                if after:
                    pending.append((after, inversion ^ stage[1]))
                else:
                    found.append((owner, pin, inversion))
        return found, passed

    def clock_port(self, owner):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((owner, pin))
            if net not in self.drivers:
                return None
            owner, output = self.drivers[net]
            if owner == "PIN":
                return output
            pins = self.masters[self.components[owner].master].pins
            pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if pin is None:
                return None
        return None


def check_utilization(layout, settings, stage, checker):
    print("check_floorplan: utilization")
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in layout.components.values():
        if not re.match(r"sg13g2_(fill|decap)", component.master):
            master = layout.masters[component.master]
            area += master.width * master.height
    utilization = 100.0 * area / core_area
    target = float(settings.get("OUTLINE_UTILIZATION", "nan"))
    print(f"  {utilization:.2f}% of the core holds cells and SRAMs (outline target {target:.0f}%)")
    if stage == "floorplan":
        checker.expect(abs(utilization - target) <= FLOORPLAN_TOLERANCE,
                       f"utilization {utilization:.2f}% is not within {FLOORPLAN_TOLERANCE} of {target:.0f}%")
    else:
        checker.expect(PLACED_BAND[0] <= utilization <= PLACED_BAND[1],
                       f"utilization {utilization:.2f}% is outside {PLACED_BAND[0]:.0f} to {PLACED_BAND[1]:.0f}%")


def check_srams(layout, checker):
    print("check_floorplan: SRAM places, spacing and orientation")
    core = layout.core
    lanes = layout.lanes
    by_lane = collections.defaultdict(dict)
    for sram in layout.srams:
        lane = lane_of(sram.name)
        if checker.expect(0 <= lane < lanes and sram.master not in by_lane[lane],
                          f"SRAM {sram.name} has no lane of its own"):
            by_lane[lane][sram.master] = sram
    for lane in range(lanes):
        for name in (DELAY_SRAM, TABLE_SRAM):
            sram = by_lane[lane].get(name)
            if not checker.expect(sram is not None and sram.x is not None, f"lane {lane} lacks a placed {name}"):
                continue
            master = layout.masters[name]
            if name == DELAY_SRAM:
                checker.expect(abs(sram.x - core[0]) < TOLERANCE,
                               f"lane {lane} {name} at x {sram.x:.3f} is not flush with the west core edge")
            else:
                checker.expect(abs(sram.x + master.width - core[2]) < TOLERANCE,
                               f"lane {lane} {name} ends at x {sram.x + master.width:.3f}, not at the east core edge")
            facing = "FS" if lane % 2 == 1 else "N"
            checker.expect(sram.orient == facing,
                           f"lane {lane} {name} is placed {sram.orient}; its pins face its lane only as {facing}")
            if lane % 2 == 1:
                lower = by_lane[lane - 1].get(name)
                if lower is not None:
                    gap = sram.y - (lower.y + master.height)
                    checker.expect(abs(gap - BAND_GAP) < 0.0051,
                                   f"lanes {lane - 1} and {lane}: {name} rows are {gap:.3f} um apart, not {BAND_GAP}")
                    print(f"  band of lanes {lane - 1} and {lane}, {name}: rows {gap:.3f} um apart")
    boxes = []
    for sram in layout.srams:
        if sram.x is None:
            continue
        master = layout.masters[sram.master]
        box = (sram.x, sram.y, sram.x + master.width, sram.y + master.height, sram.name)
        checker.expect(core[0] - TOLERANCE <= box[0] and box[2] <= core[2] + TOLERANCE
                       and core[1] - TOLERANCE <= box[1] and box[3] <= core[3] + TOLERANCE,
                       f"SRAM {sram.name} leaves the core")
        for other in boxes:
            overlap = (min(box[2], other[2]) - max(box[0], other[0]) > TOLERANCE
                       and min(box[3], other[3]) - max(box[1], other[1]) > TOLERANCE)
            checker.expect(not overlap, f"SRAMs {box[4]} and {other[4]} overlap")
        boxes.append(box)
    print(f"  {len(layout.srams)} SRAMs in {lanes} lanes")
    return by_lane


def check_pins(layout, by_lane, checker):
    print("check_floorplan: pin sides, strips and layers")
    die_left, die_bottom, die_right, _ = layout.die
    widths = collections.Counter(base_and_bit(name)[0] for name in layout.pins)
    boundary = layout.strip_of(1)[1]
    for name, pin in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        base, bit = base_and_bit(name)
        if not checker.expect(pin.box is not None, f"pin {name} is not placed"):
            continue
        checker.expect(pin.layer in PIN_LAYERS, f"pin {name} is on {pin.layer}, outside Metal2 to Metal5")
        if base.startswith(("sym_", "freq_", "dem_")):
            lane = bit // (widths[base] // layout.lanes)
            east = base.startswith("dem_")
            bottom, top = layout.strip_of(lane)
            checker.expect(abs(pin.box[2] - die_right) < TOLERANCE if east else abs(pin.box[0] - die_left) < TOLERANCE,
                           f"pin {name} is not on the {'east' if east else 'west'} edge")
            checker.expect(bottom <= pin.y <= top, f"pin {name} at y {pin.y:.2f} lies outside lane {lane}'s strip")
            for sram in by_lane[lane].values():
                checker.expect(not (sram.y <= pin.y <= sram.y + layout.masters[sram.master].height),
                               f"pin {name} faces lane {lane}'s SRAM row instead of its cells")
        elif base.startswith(("ahb_", "scan_")) or base == "clk_fabric":
            checker.expect(abs(pin.box[1] - die_bottom) < TOLERANCE, f"pin {name} is not on the south edge")
        elif base in ("clk_core", "rst_core_n"):
            checker.expect(abs(pin.box[0] - die_left) < TOLERANCE, f"pin {name} is not on the west edge")
            checker.expect(abs(pin.y - boundary) <= CLOCK_WINDOW,
                           f"pin {name} is {pin.y - boundary:.2f} um from the boundary of lanes 1 and 2")
        else:
            checker.expect(False, f"pin {name} has no side rule")
    print(f"  {len(layout.pins)} pins")


def check_settings(layout, settings, checker):
    print("check_floorplan: flow settings and routing layer limit")
    expected = {
        "MAX_ROUTING_LAYER": TOP_LAYER,
        "OUTLINE_UTILIZATION": "61",
        "SRAM_BAND_GAP": f"{BAND_GAP:g}",
        "SCAN_CORE_CHAINS": str(CORE_CHAINS),
        "KEEPOUT_LANE_CELLS": str(KEEPOUT_LANE_CELLS),
        "KEEPOUT_REGS_CELLS": str(KEEPOUT_REGS_CELLS),
    }
    for name, value in expected.items():
        checker.expect(settings.get(name) == value, f"flow setting {name} is {settings.get(name)}, not {value}")
    above = sorted(layer for layer in layout.design["wire_layers"] if layer.startswith("Top"))
    checker.expect(not above, f"signal wires on {above}")
    print(f"  MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, "
          f"signal wires on {sorted(layout.design['wire_layers']) or 'no layer yet'}")


def end_keepout(layout, settings, box):
    """SRAM whose inner end the box keeps free, from beyond its pin edge to its far edge, else None."""
    size = float(settings.get("SRAM_END_KEEPOUT", "nan"))
    halo = float(settings.get("MACRO_PLACE_HALO", "nan").split()[0])
    middle = (layout.die[0] + layout.die[2]) / 2
    for sram in layout.srams:
        master = layout.masters[sram.master]
        right = sram.x + master.width
        inner_x = right + halo if (sram.x + right) / 2 < middle else sram.x - halo - size
        bottom = sram.y if sram.orient == "FS" else sram.y - size
        wanted = (inner_x, bottom, inner_x + size, bottom + master.height + size)
        if all(abs(value - goal) < 0.01 for value, goal in zip(box[:4], wanted)):
            return sram
    return None


def check_keepouts(layout, settings, stage, checker):
    print("check_floorplan: keep-outs")
    blockages = layout.design["blockages"]
    ends = [box for box in blockages if box[4] is None and not box[5] and end_keepout(layout, settings, box)]
    kept = {end_keepout(layout, settings, box).name for box in ends}
    checker.expect(len(ends) == len(layout.srams) == len(kept),
                   f"{len(ends)} SRAM end keep-outs for {len(layout.srams)} SRAMs")
    print(f"  {len(ends)} SRAM end keep-outs")
    blockages = [box for box in blockages if box not in ends]
    if stage == "floorplan":
        checker.expect(not blockages, "keep-outs exist before global placement")
        print(f"  {len(blockages)} other placement blockages; keep-outs are made after global placement")
        return
    hard = [box for box in blockages if box[4] is None and not box[5]]
    cells = [layout.masters[component.master] for component in layout.components.values()
             if layout.masters[component.master].kind != "BLOCK"]
    mean_area = sum(master.width * master.height for master in cells) / len(cells)
    unused = list(hard)
    groups = [(f"lane {lane} held error", KEEPOUT_LANE_CELLS,
               lambda name, lane=lane: upper_error_byte(name) and lane_of(name) == lane)
              for lane in range(layout.lanes)]
    groups.append(("register block", KEEPOUT_REGS_CELLS, lambda name: plain(name).startswith("u_regs.")))
    for label, count, member in groups:
        members = [component for component in layout.components.values() if member(component.name)]
        if not checker.expect(members, f"{label} has no instances") or not checker.expect(unused, f"{label} has no keep-out"):
            continue
        centre_x = sum(component.x + layout.masters[component.master].width / 2 for component in members) / len(members)
        centre_y = sum(component.y + layout.masters[component.master].height / 2 for component in members) / len(members)

        def reach(box):
            return math.hypot((box[0] + box[2]) / 2 - centre_x, (box[1] + box[3]) / 2 - centre_y)

        nearest = min(unused, key=reach)
        unused.remove(nearest)
        area = (nearest[2] - nearest[0]) * (nearest[3] - nearest[1])
        checker.expect(reach(nearest) <= KEEPOUT_REACH, f"{label} keep-out is {reach(nearest):.1f} um from its register")
        checker.expect(area >= 0.9 * count * mean_area,
                       f"{label} keep-out of {area:.0f} um2 holds fewer than {count} cells of {mean_area:.1f} um2")
        print(f"  {label}: {nearest[2] - nearest[0]:.2f} x {nearest[3] - nearest[1]:.2f} um, "
              f"{area / mean_area:.0f} mean cells, {reach(nearest):.1f} um from the register centre")
    intruders = 0
    for component in layout.components.values():
        master = layout.masters[component.master]
        if master.kind == "BLOCK" or component.x is None:
            continue
        for box in hard + ends:
            if (component.x < box[2] - TOLERANCE and component.x + master.width > box[0] + TOLERANCE
                    and component.y < box[3] - TOLERANCE and component.y + master.height > box[1] + TOLERANCE):
                intruders += 1
    checker.expect(intruders == 0, f"{intruders} cells lie in keep-outs")


def port_registers(layout, name):
    """Registers that a lane port reaches through at most PORT_GATES cells."""
    pin = layout.pins[name]
    found = set()
    pending = [(pin.net, 0)]
    while pending:
        net, gates = pending.pop()
        if pin.direction == "INPUT":
            cells = [owner for owner, _ in layout.loads.get(net, []) if owner != "PIN"]
        else:
            cells = [layout.drivers[net][0]] if net in layout.drivers and layout.drivers[net][0] != "PIN" else []
        for owner in cells:
            pins = layout.masters[layout.components[owner].master].pins
            if "CLK" in pins:
                found.add(owner)
            elif gates < PORT_GATES and layout.masters[layout.components[owner].master].kind != "BLOCK":
                wanted = "OUTPUT" if pin.direction == "INPUT" else "INPUT"
                for cell_pin, direction in pins.items():
                    following = layout.net_of.get((owner, cell_pin))
                    if direction == wanted and following:
                        pending.append((following, gates + 1))
    return found


def check_port_registers(layout, checker):
    print("check_floorplan: lane port registers at their pins")
    worst = 0.0
    count = 0
    for name, pin in sorted(layout.pins.items()):
        if not base_and_bit(name)[0].startswith(("sym_", "freq_", "dem_")) or pin.box is None:
            continue
        registers = port_registers(layout, name)
        if not checker.expect(registers, f"port {name} reaches no register within {PORT_GATES} cells"):
            continue
        pin_x = (pin.box[0] + pin.box[2]) / 2
        pin_y = (pin.box[1] + pin.box[3]) / 2
        nearest = None
        for owner in registers:
            component = layout.components[owner]
            master = layout.masters[component.master]
            reach = math.hypot(component.x + master.width / 2 - pin_x, component.y + master.height / 2 - pin_y)
            nearest = reach if nearest is None else min(nearest, reach)
        checker.expect(nearest <= PORT_REACH, f"port {name}: its nearest register is {nearest:.1f} um away")
        worst = max(worst, nearest)
        count += 1
    print(f"  {count} ports, each with a register within {worst:.1f} um of its pin")


def check_scan(layout, stage, checker):
    print("check_floorplan: scan flops and chains")
    masters = layout.masters
    scan_flops = {name for name, component in layout.components.items() if "SCD" in masters[component.master].pins}
    plain_flops = [name for name, component in layout.components.items()
                   if re.match(r"sg13g2_\w*df", component.master) and name not in scan_flops]
    checker.expect(scan_flops, "no scan flops")
    checker.expect(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:1]}")
    enable = layout.pins.get("scan_en")
    reached, passed = layout.forward(enable.net) if enable and enable.net else ([], [])
    enabled = {owner for owner, pin, inversion in reached if pin == "SCE" and not inversion}
    checker.expect(enabled == scan_flops, f"{len(scan_flops - enabled)} scan enables are not reached from scan_en")
    print(f"  {len(scan_flops)} scan flops, {len(enabled)} enabled from scan_en over {len(passed)} nets")
    if stage == "floorplan":
        stitched = [name for name in scan_flops if layout.net_of.get((name, "SCD"))]
        checker.expect(not stitched, "scan chains are stitched before global placement")
        print("  chains are stitched after global placement; none expected yet")
        return
    fanout = max(len(layout.loads.get(net, [])) for net in passed)
    checker.expect(len(passed) > 1 and fanout <= ENABLE_FANOUT,
                   f"scan_en reaches its flops without a buffer tree (largest fanout {fanout})")
    print(f"  scan_en tree: {len(passed) - 1} buffers and inverters, largest fanout {fanout}")
    seen = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        port = layout.pins.get(f"scan_in[{chain}]")
        net = port.net if port else None
        members = []
        ended = False
        while net and len(members) <= len(scan_flops):
            targets, _ = layout.forward(net)
            ends = [pin for owner, pin, inversion in targets if owner == "PIN" and pin.startswith("scan_out")]
            data = [owner for owner, pin, inversion in targets if pin == "SCD" and not inversion]
            if ends:
                ended = checker.expect(ends == [f"scan_out[{chain}]"], f"chain {chain} ends at {ends}")
                break
            if not checker.expect(len(data) == 1, f"chain {chain} branches or stops after {len(members)} flops"):
                break
            members.append(data[0])
            net = layout.net_of.get((data[0], "Q"))
        checker.expect(ended, f"chain {chain} does not reach scan_out[{chain}]")
        clock = "clk_core" if chain < CORE_CHAINS else "clk_fabric"
        clocks = collections.Counter(layout.clock_port(flop) for flop in members)
        checker.expect(set(clocks) == {clock}, f"chain {chain} is clocked by {dict(clocks)}, not {clock} alone")
        if members:
            checker.expect("first_stage" not in members[-1], f"chain {chain} ends on a synchronizer's first stage")
        checker.expect(not seen.intersection(members), f"chain {chain} shares flops with another chain")
        seen.update(members)
        if chain < CORE_CHAINS:
            lengths.append(len(members))
        print(f"  chain {chain:2d}: {len(members):5d} flops on {clock}, last {plain(members[-1]) if members else '-'}")
    checker.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    checker.expect(max(lengths) - min(lengths) <= 1, f"clk_core chains hold {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("floorplan", "place"), required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    checker = Checker()
    settings = read_settings(arguments.config)
    masters, sites = read_lef(arguments.lef)
    print(f"check_floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    complete = (design["components"] and design["pins"] and design["nets"] and design["rows"]
                and SITE in sites and all(component.master in masters for component in design["components"].values()))
    if not checker.expect(complete, "DEF or LEF lacks components, pins, nets, rows, the site or a master"):
        return 1
    layout = Layout(design, masters, sites)
    core = layout.core
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"{layout.lanes} lane strips of {layout.strip:.2f} um")

    check_utilization(layout, settings, arguments.stage, checker)
    by_lane = check_srams(layout, checker)
    check_pins(layout, by_lane, checker)
    check_settings(layout, settings, checker)
    check_port_registers(layout, checker)
    check_keepouts(layout, settings, arguments.stage, checker)
    check_scan(layout, arguments.stage, checker)

    if checker.faults:
        print(f"check_floorplan: FAILED with {checker.faults} faults in {arguments.def_file}")
        return 1
    print(f"check_floorplan: passed at {arguments.stage} for {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# targets of the floorplan and scan sections
START_UTILIZATION = 58.0
UTILIZATION_SLACK = 1.0
PARTITION_ASPECT = 2.0
ASPECT_SLACK = 0.02
CHANNEL_MAX_UM = 12.0
CHAINS = {"rxc_lane": 4, "rxc_top": 2}
CHAIN_SPREAD = 0.10
TOP_LAYER = {"rxc_lane": "M6", "rxc_top": "M7"}
BAND_LAYER = "M6"
BAND_SHARE = 1.0 / 3.0
CLOCK_CENTRE_SHARE = 0.10
TOP_MEMORIES = {"fakeram_32x46": 12, "fakeram7_64x256": 2, "fakeram_256x64": 1}
PARTITION_MASTER = "rxc_lane"
PARTITIONS = 4
LANE_PORT = re.compile(r"^(lane_data|lane_valid|lane_rclk|lane_rst_n)(\d*)(\[\d+\])?$")
CLOCK_PORT = re.compile(r"^(core_clk|lane_rclk\d*|scan_clk)$")
SCAN_CLOCK = "scan_clk"
BROADCAST_FANOUT = 64
PLAIN_ORIENTS = {"R0", "MX", "MY", "R180"}
SETTINGS = [
    "CORE_UTILIZATION", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
    "MACRO_PLACEMENT_TCL", "IO_CONSTRAINTS", "PDN_TCL", "FOOTPRINT_TCL",
]


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, check, message):
        self.failures.append(f"FAIL {check}: {message}")

    def note(self, check, message):
        print(f"  {check}: {message}")


# settings of the flow

def read_make_settings(config, report):
    # the design's own settings, without the platform defaults that Tcl stages never read
    if not config.is_file():
        report.fail("settings", f"missing {config}")
        return None
    program = "\n".join([
        f"include {config}",
        "$(foreach v,$(CHECK_VARS),$(info CHECK $(v)=$($(v))))",
        "all: ; @:",
        "",
    ])
    command = ["make", "-s", "--no-print-directory", "-f", "-",
               "FLOW_HOME=" + os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
               f"DESIGN_CONFIG={config}", "CHECK_VARS=" + " ".join(SETTINGS), "all"]
    result = subprocess.run(command, input=program, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        report.fail("settings", f"make cannot read {config}: {result.stderr.strip()[-300:]}")
        return None
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("CHECK "):
            name, _, value = line[6:].partition("=")
            if value.strip():
                values[name] = value.strip()
    return values


class StageFiles:
    def __init__(self, flow_dir, level, settings):
        paths = sorted((flow_dir / level).glob("*.tcl")) + sorted((flow_dir / "common").glob("*.tcl"))
        for name in ("MACRO_PLACEMENT_TCL", "IO_CONSTRAINTS", "PDN_TCL", "FOOTPRINT_TCL"):
            value = settings.get(name, "")
            if value and Path(value).is_file() and Path(value) not in paths:
                paths.append(Path(value))
        self.lines = []
        for path in paths:
            text = path.read_text().replace("\\\n", " ")
            self.lines += [line.strip() for line in text.splitlines()
                           if line.strip() and not line.lstrip().startswith("#")]
        self.values = {}
        for line in self.lines:
            found = re.match(r"^set\s+(\w+)\s+\{?([-+0-9.eE]+)\}?$", line)
            if found:
                self.values.setdefault(found.group(1), set()).add(float(found.group(2)))

    def resolve(self, token):
        value = number(token)
        if value is not None:
            return value
        found = re.match(r"^\$\{?(\w+)\}?$", token or "")
        if found and len(self.values.get(found.group(1), ())) == 1:
            return next(iter(self.values[found.group(1)]))
        return None

    def options(self, command, flag):
        found = []
        for line in self.lines:
            if line.split()[0] != command:
                continue
            match = re.search(r"\s" + flag + r"\s+(\{[^}]*\}|\S+)", line)
            if match:
                found.append(match.group(1).strip("{}"))
        return found

    def number_option(self, command, flag):
        values = {self.resolve(token) for token in self.options(command, flag)}
        if not values:
            return None, f"no {command} {flag} in the stage files"
        if None in values or len(values) > 1:
            return None, f"{command} {flag} is not one plain value in the stage files"
        return values.pop(), None

    def stated_macros(self):
        placed = {}
        for line in self.lines:
            if line.split()[0] not in ("place_macro", "place_inst"):
                continue
            name = re.search(r"-(?:macro_name|name)\s+\{?([^\s}]+)\}?", line)
            orient = re.search(r"-orient(?:ation)?\s+(\w+)", line)
            if name and orient and "$" not in name.group(1) + orient.group(1):
                placed[name.group(1)] = orient.group(1)
        return placed


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# database dump, run inside openroad

def dump_database(path, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no design in {path}")
    block = chip.getBlock()
    tech = db.getTech()

    def box(b):
        return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]

    layers = {}
    for layer in tech.getLayers():
        layers[layer.getName()] = {
            "level": layer.getRoutingLevel(),
            "direction": layer.getDirection(),
        }
    data = {
        "dbu": block.getDbUnitsPerMicron(),
        "grid": tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1,
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "max_routing_level": block.getMaxRoutingLayer(),
        "layers": layers,
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "masters": {},
        "insts": [],
        "bterms": [],
        "obstructions": [],
        "special": [],
        "tracks": {},
    }

    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in data["masters"]:
            data["masters"][name] = {
                "type": master.getType(),
                "block": master.isBlock(),
                "area": master.getWidth() * master.getHeight(),
                "pins": {m.getName(): m.getIoType() for m in master.getMTerms()
                         if m.getSigType() not in ("POWER", "GROUND")},
            }
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                pins[iterm.getMTerm().getName()] = net.getName()
        halo = inst.getHalo()
        entry = {
            "name": inst.getName(),
            "master": name,
            "status": inst.getPlacementStatus(),
            "orient": inst.getOrient(),
            "box": box(inst.getBBox()),
            "origin": list(inst.getOrigin()),
            "halo": box(halo) if halo is not None else None,
            "physical": inst.isPhysicalOnly(),
            "pins": pins,
        }
        if master.isBlock():
            entry["pin_boxes"] = []
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin_box = iterm.getBBox()
                entry["pin_boxes"].append([iterm.getMTerm().getName()] + box(pin_box))
            entry["logic"] = logic_centroid(inst)
        data["insts"].append(entry)

    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                shapes.append([pin_box.getTechLayer().getName()] + box(pin_box))
        net = bterm.getNet()
        data["bterms"].append({
            "name": bterm.getName(),
            "io": bterm.getIoType(),
            "sig": bterm.getSigType(),
            "net": net.getName() if net is not None else None,
            "shapes": shapes,
        })

    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layer = shape.getTechLayer()
        data["obstructions"].append([layer.getName() if layer else None] + box(shape))

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        data["special"].append([net.getName(), layer.getName()] + box(shape))
                else:
                    data["special"].append([net.getName(), shape.getTechLayer().getName()]
                                           + box(shape))

    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        data["tracks"][layer.getName()] = {"x": list(grid.getGridX()), "y": list(grid.getGridY())}

    Path(out).write_text(json.dumps(data))


def logic_centroid(inst):
    # placed cells that drive the memory's inputs or load its outputs; partition
    # pins and ports count only when no such cell exists
    cells = []
    others = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        # clock and other broadcast nets say nothing about where the logic is
        if iterm.getMTerm().getName() == "clk" or net.getITermCount() > BROADCAST_FANOUT:
            continue
        wanted = "OUTPUT" if iterm.getIoType() == "INPUT" else "INPUT"
        for other in net.getITerms():
            if other.getInst() == inst or other.getIoType() != wanted:
                continue
            if other.getInst().getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            if other.getInst().getMaster().isBlock():
                found, x, y = other.getAvgXY()
                if found:
                    others.append((x, y))
                continue
            other_box = other.getInst().getBBox()
            cells.append(((other_box.xMin() + other_box.xMax()) / 2,
                          (other_box.yMin() + other_box.yMax()) / 2))
        for bterm in net.getBTerms():
            pin_box = bterm.getBBox()
            if bterm.getIoType() == iterm.getIoType() and pin_box.xMax() > pin_box.xMin():
                others.append(((pin_box.xMin() + pin_box.xMax()) / 2,
                               (pin_box.yMin() + pin_box.yMax()) / 2))
    points = cells or others
    if not points:
        return None
    return [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]


def load_database(odb_path, work, report):
    if not odb_path.is_file():
        report.fail("database", f"missing {odb_path}")
        return None
    work.mkdir(parents=True, exist_ok=True)
    out = work / (odb_path.stem + ".json")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               str(Path(__file__).resolve()), "--dump", str(odb_path.resolve()), str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        report.fail("database", f"openroad cannot read {odb_path}: {result.stderr.strip()[-300:]}")
        return None
    return json.loads(out.read_text())


# geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def width(b):
    return b[2] - b[0]


def height(b):
    return b[3] - b[1]


def area(b):
    return width(b) * height(b)


def nearest_edge(shape, die):
    distances = {
        "south": shape[1] - die[1],
        "north": die[3] - shape[3],
        "west": shape[0] - die[0],
        "east": die[2] - shape[2],
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def block_insts(data):
    return [i for i in data["insts"] if data["masters"][i["master"]]["block"]]


def memories(data):
    return [i for i in block_insts(data) if i["master"] != PARTITION_MASTER]


def partitions(data):
    return [i for i in block_insts(data) if i["master"] == PARTITION_MASTER]


def is_placed(inst):
    return inst["status"] in ("PLACED", "FIRM", "LOCKED", "COVER")


# checks

def cell_utilization(data):
    core = data["core"]
    macro_area = sum(area(i["box"]) for i in block_insts(data))
    cell_area = sum(data["masters"][i["master"]]["area"] for i in data["insts"]
                    if not data["masters"][i["master"]]["block"] and not i["physical"])
    free_area = area(core) - macro_area
    return (100 * cell_area / free_area if free_area > 0 else None), free_area


def stated_utilization(settings, stages):
    start, problem = stages.number_option("initialize_floorplan", "-utilization")
    if start is None and "utilization" in stages.values:
        start = stages.resolve("$utilization")
        problem = "the stage files set utilization to more than one value"
    if start is None and "CORE_UTILIZATION" in settings:
        start = number(settings["CORE_UTILIZATION"])
        problem = f"CORE_UTILIZATION '{settings['CORE_UTILIZATION']}' is not a number"
    if start is not None and start <= 1:
        start *= 100
    return start, problem


def check_utilization(level, data, floorplan, settings, stages, report):
    check = "utilization"
    dbu = data["dbu"]
    placed, free_area = cell_utilization(data)
    if placed is None:
        report.fail(check, "core area is empty")
        return
    report.note(check, f"placed {placed:.1f}% of {free_area / dbu / dbu:.0f} um2 of core "
                       "outside macros")

    if level == "rxc_lane":
        start, problem = stated_utilization(settings, stages)
        if start is None:
            report.fail(check, f"no starting utilization: {problem}")
        elif abs(start - START_UTILIZATION) > UTILIZATION_SLACK:
            report.fail(check, f"starting utilization {start:g}% is not within "
                               f"{UTILIZATION_SLACK:g} point of {START_UTILIZATION:g}%")
        else:
            report.note(check, f"starting utilization {start:g}% in the flow")
        if floorplan is None:
            report.note(check, "no floorplan database to measure the starting utilization")
        else:
            measured, _ = cell_utilization(floorplan)
            if measured is None or abs(measured - START_UTILIZATION) > UTILIZATION_SLACK:
                report.fail(check, f"the floorplan database starts at {measured or 0:.1f}%, not "
                                   f"within {UTILIZATION_SLACK:g} point of {START_UTILIZATION:g}%")
            else:
                report.note(check, f"floorplan database starts at {measured:.1f}%")
        die = data["die"]
        if height(die) <= 0:
            report.fail(check, "die has no area")
            return
        aspect = width(die) / height(die)
        if abs(aspect - PARTITION_ASPECT) > ASPECT_SLACK * PARTITION_ASPECT:
            report.fail(check, f"die is {width(die) / dbu:g} by {height(die) / dbu:g} um, "
                               f"aspect {aspect:.3f} against {PARTITION_ASPECT:g}")
        else:
            report.note(check, f"die {width(die) / dbu:g} by {height(die) / dbu:g} um")
    else:
        lanes = sorted(partitions(data), key=lambda i: i["box"][0])
        if len(lanes) != PARTITIONS:
            report.fail(check, f"{len(lanes)} partitions placed, {PARTITIONS} expected")
            return
        for west, east in zip(lanes, lanes[1:]):
            channel = (east["box"][0] - west["box"][2]) / dbu
            if channel > CHANNEL_MAX_UM or channel < 0:
                report.fail(check, f"channel between {west['name']} and {east['name']} "
                                   f"is {channel:g} um, limit {CHANNEL_MAX_UM:g}")
        channels = [(e["box"][0] - w["box"][2]) / dbu for w, e in zip(lanes, lanes[1:])]
        report.note(check, "channels " + ", ".join(f"{c:g}" for c in channels) + " um")


def check_keepouts(level, data, settings, stages, report):
    check = "keepouts"
    dbu = data["dbu"]
    halos = []
    for axis in ("x", "y"):
        value, _ = stages.number_option("tapcell", f"-halo_width_{axis}")
        if value is None:
            value = number(settings.get(f"MACRO_ROWS_HALO_{axis.upper()}"))
        halos.append(value)
    rows_x, rows_y = halos
    cells = [i for i in data["insts"]
             if not data["masters"][i["master"]]["block"] and is_placed(i)]
    present = memories(data)
    if not present:
        report.note(check, "no memories")
        return
    for memory in present:
        halo = memory["halo"]
        hx = max(rows_x or 0, (halo[0] if halo else 0) / dbu)
        hy = max(rows_y or 0, (halo[1] if halo else 0) / dbu)
        if hx <= 0 or hy <= 0:
            report.fail(check, f"{memory['name']} has no halo in the flow settings or database")
            continue
        b = memory["box"]
        keepout = [b[0] - hx * dbu, b[1] - hy * dbu, b[2] + hx * dbu, b[3] + hy * dbu]
        inside = [c["name"] for c in cells if overlaps(c["box"], keepout)]
        rows = [r for r in data["rows"] if overlaps(r, keepout)]
        if inside:
            report.fail(check, f"{len(inside)} cells inside the {hx:g} by {hy:g} um halo of "
                               f"{memory['name']}, first {inside[0]}")
        if rows:
            report.fail(check, f"{len(rows)} rows run into the halo of {memory['name']}")
    report.note(check, f"{len(present)} memories, halo {rows_x or 0:g} by {rows_y or 0:g} um")


def check_pins(level, data, report):
    check = "pins"
    dbu = data["dbu"]
    die = data["die"]
    lanes = {int(i["name"][-1]): i for i in partitions(data) if re.search(r"\d$", i["name"])}
    signals = [b for b in data["bterms"] if b["sig"] not in ("POWER", "GROUND")]
    if not signals:
        report.fail(check, "no signal pins")
        return
    for bterm in signals:
        name = bterm["name"]
        if not bterm["shapes"]:
            report.fail(check, f"{name} is not placed")
            continue
        shape = bterm["shapes"][0][1:]
        edge, distance = nearest_edge(shape, die)
        lane = LANE_PORT.match(name)
        wanted = "south" if lane else "north"
        if distance > 0 or edge != wanted:
            report.fail(check, f"{name} is on the {edge} edge, wanted {wanted}")
            continue
        if lane and level == "rxc_top":
            index = int(lane.group(2)) if lane.group(2) else None
            under = lanes.get(index)
            centre = (shape[0] + shape[2]) / 2
            if under is None or not under["box"][0] <= centre <= under["box"][2]:
                report.fail(check, f"{name} is not under u_lane{index}")
        if name == "core_clk":
            offset = abs((shape[0] + shape[2]) / 2 - (die[0] + die[2]) / 2)
            if offset > CLOCK_CENTRE_SHARE * width(die):
                report.fail(check, f"core_clk is {offset / dbu:g} um from the north centre")
    if not any(b["name"] == "core_clk" for b in signals):
        report.fail(check, "no core_clk pin")
    report.note(check, f"{len(signals)} signal pins")


def pin_edge(memory):
    b = memory["box"]
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for _, x0, y0, x1, y1 in memory["pin_boxes"]:
        edge, _ = nearest_edge([x0, y0, x1, y1], b)
        counts[edge] += 1
    return max(counts, key=counts.get)


def check_orientation(level, data, stages, report):
    check = "orientation"
    grid = data["grid"]
    stated = stages.stated_macros()
    present = memories(data)
    if level == "rxc_top":
        counts = {}
        for memory in present:
            counts[memory["master"]] = counts.get(memory["master"], 0) + 1
        for master, wanted in TOP_MEMORIES.items():
            if counts.get(master, 0) != wanted:
                report.fail(check, f"{counts.get(master, 0)} of {master}, {wanted} expected")
        for lane in partitions(data):
            if not is_placed(lane):
                report.fail(check, f"{lane['name']} is not placed")
            elif lane["orient"] not in ("R0", "MY"):
                report.fail(check, f"{lane['name']} is {lane['orient']}, its south pins "
                                   "would leave the south")
    for memory in present:
        name = memory["name"]
        if not is_placed(memory):
            report.fail(check, f"{name} is not placed")
            continue
        x, y = memory["origin"]
        if x % grid or y % grid:
            report.fail(check, f"{name} at ({x}, {y}) is off the manufacturing grid")
        allowed = PLAIN_ORIENTS
        if name in stated:
            allowed = {stated[name]}
        if memory["orient"] not in allowed:
            report.fail(check, f"{name} is {memory['orient']}, allowed "
                               + " ".join(sorted(allowed)))
            continue
        if not memory["pin_boxes"] or memory["logic"] is None:
            report.fail(check, f"{name} has no connected signal pins")
            continue
        # logic above or below a memory with side pins is as near to either side
        edge = pin_edge(memory)
        b = memory["box"]
        lx, ly = memory["logic"]
        away = {"west": lx > b[2], "east": lx < b[0], "south": ly > b[3], "north": ly < b[1]}[edge]
        if away:
            report.fail(check, f"{name} has its pins on the {edge} edge, its logic lies "
                               f"beyond the opposite edge at ({lx / data['dbu']:.1f}, "
                               f"{ly / data['dbu']:.1f}) um")
    report.note(check, f"{len(present)} memories, {len(stated)} stated in the flow")


# scan chains

class Netlist:
    def __init__(self, data):
        self.masters = data["masters"]
        self.insts = {i["name"]: i for i in data["insts"]}
        self.loads = {}
        self.drivers = {}
        self.port_out = {}
        for inst in data["insts"]:
            pins = self.masters[inst["master"]]["pins"]
            for pin, net in inst["pins"].items():
                io = pins.get(pin)
                if io == "OUTPUT":
                    self.drivers[net] = (inst["name"], pin)
                elif io == "INPUT":
                    self.loads.setdefault(net, []).append((inst["name"], pin))
        self.clock_cache = {}
        self.port_net = {}
        for bterm in data["bterms"]:
            if bterm["net"] is None:
                continue
            self.port_net[bterm["name"]] = bterm["net"]
            if bterm["io"] == "INPUT":
                self.drivers[bterm["net"]] = (None, bterm["name"])
            else:
                self.port_out.setdefault(bterm["net"], []).append(bterm["name"])

    def pins(self, name):
        return self.masters[self.insts[name]["master"]]["pins"]

    def is_block(self, name):
        return self.masters[self.insts[name]["master"]]["block"]

    def is_scan_flop(self, name):
        pins = self.pins(name)
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def is_flop(self, name):
        pins = self.pins(name)
        return "CLK" in pins and "GCLK" not in pins and ("D" in pins or "SI" in pins)

    def is_gate(self, name):
        return "GCLK" in self.pins(name)

    def is_repeater(self, name):
        pins = self.pins(name)
        inputs = [p for p, io in pins.items() if io == "INPUT"]
        outputs = [p for p, io in pins.items() if io == "OUTPUT"]
        master = self.insts[name]["master"]
        return (len(inputs) == 1 and len(outputs) == 1 and not self.is_block(name)
                and re.match(r"^(BUF|INV|HB|CKINV)", master) is not None)

    def outputs(self, name):
        inst = self.insts[name]
        return [net for pin, net in inst["pins"].items() if self.pins(name).get(pin) == "OUTPUT"]

    def scan_targets(self, net):
        targets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_out.get(current, []):
                if port.startswith("scan_out"):
                    targets.append(("port", port))
            for inst, pin in self.loads.get(current, []):
                if self.is_block(inst):
                    if pin.startswith("scan_in"):
                        targets.append(("block", inst, pin))
                elif pin == "SI" and self.is_scan_flop(inst):
                    targets.append(("flop", inst))
                elif self.is_repeater(inst):
                    stack.extend(self.outputs(inst))
        return targets

    def clock_ports(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        if depth > 64:
            return set()
        found = self.trace_clock(net, depth)
        self.clock_cache[net] = found
        return found

    def trace_clock(self, net, depth):
        driver = self.drivers.get(net)
        if driver is None:
            return set()
        inst, pin = driver
        if inst is None:
            return {pin} if CLOCK_PORT.match(pin) else set()
        if self.is_block(inst):
            return set()
        if self.is_gate(inst):
            source = self.insts[inst]["pins"].get("CLK")
            return self.clock_ports(source, depth + 1) if source else set()
        if self.is_flop(inst):
            return set()
        found = set()
        for input_pin, source in self.insts[inst]["pins"].items():
            if self.pins(inst).get(input_pin) == "INPUT":
                found |= self.clock_ports(source, depth + 1)
        return found

    def domain(self, flop):
        clock = self.insts[flop]["pins"].get("CLK")
        ports = self.clock_ports(clock) if clock else set()
        functional = sorted(p for p in ports if p != SCAN_CLOCK)
        return "+".join(functional) if functional else "none"

    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] is None:
                return driver
            inst = driver[0]
            if self.is_repeater(inst):
                inputs = [n for p, n in self.insts[inst]["pins"].items()
                          if self.pins(inst).get(p) == "INPUT"]
                if not inputs:
                    return driver
                net = inputs[0]
                continue
            return driver
        return None

    def first_stage(self, flop):
        pins = self.insts[flop]["pins"]
        data_net = pins.get("D")
        driver = self.source(data_net) if data_net else None
        if driver is None:
            return False
        inst, pin = driver
        if inst is not None and not self.is_block(inst) and self.is_flop(inst):
            return self.domain(inst) != self.domain(flop)
        if inst is not None and re.match(r"^TIE", self.insts[inst]["master"]):
            return any(p in pins for p in ("RESETN", "SETN"))
        return False


def trace_chain(netlist, port):
    net = netlist.port_net.get(port)
    chain = []
    if net is None:
        return chain, None
    while True:
        targets = netlist.scan_targets(net)
        if len(targets) != 1:
            return chain, ("fork", len(targets)) if targets else None
        target = targets[0]
        if target[0] != "flop":
            return chain, target
        flop = target[1]
        if flop in chain:
            return chain, ("loop", flop)
        chain.append(flop)
        outputs = netlist.outputs(flop)
        if not outputs:
            return chain, None
        net = None
        for candidate in outputs:
            if netlist.scan_targets(candidate):
                net = candidate
        if net is None:
            return chain, None


def check_scan(level, data, report):
    check = "scan"
    netlist = Netlist(data)
    scan_in = sorted((b["name"] for b in data["bterms"] if b["name"].startswith("scan_in")),
                     key=lambda n: int(re.sub(r"\D", "", n) or 0))
    own = []
    for port in scan_in:
        chain, end = trace_chain(netlist, port)
        index = int(re.sub(r"\D", "", port) or 0)
        if end is not None and end[0] == "block":
            if chain:
                report.fail(check, f"{port} passes {len(chain)} top flops before {end[1]}")
            continue
        if not chain:
            report.fail(check, f"{port} reaches no scan flop")
            continue
        if end is None or end[0] != "port":
            report.fail(check, f"chain from {port} ends without reaching scan_out ({end})")
            continue
        if re.sub(r"\D", "", end[1]) != str(index):
            report.fail(check, f"chain from {port} ends at {end[1]}")
        domains = sorted({netlist.domain(flop) for flop in chain})
        if len(domains) != 1 or domains[0] == "none" or "+" in domains[0]:
            report.fail(check, f"chain from {port} spans clock domains {', '.join(domains)}")
        if netlist.first_stage(chain[-1]):
            report.fail(check, f"chain from {port} ends on synchronizer stage {chain[-1]}")
        own.append((port, len(chain), domains[0]))

    if level == "rxc_top":
        check_partition_chains(data, netlist, report)
    wanted = CHAINS[level]
    if len(own) != wanted:
        report.fail(check, f"{len(own)} chains of its own, {wanted} expected")
    # each clock domain has its own flop count, so chains balance within a domain
    for domain in sorted({domain for _, _, domain in own}):
        lengths = [length for _, length, other in own if other == domain]
        if max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
            report.fail(check, f"chain lengths on {domain} " + ", ".join(map(str, lengths))
                               + f" differ by more than {CHAIN_SPREAD:.0%}")
    if level == "rxc_lane" and len(own) == wanted:
        for port, _, domain in own:
            lane_chain = port.endswith("[0]")
            if lane_chain != domain.startswith("lane_rclk"):
                report.fail(check, f"chain from {port} is on {domain}")
    if level == "rxc_top":
        for port, _, domain in own:
            if domain != "core_clk":
                report.fail(check, f"chain from {port} is on {domain}")
    report.note(check, "chains " + ", ".join(f"{p} {n} flops on {d}" for p, n, d in own))


def check_partition_chains(data, netlist, report):
    check = "scan"
    for lane in partitions(data):
        index = re.search(r"(\d+)$", lane["name"])
        if index is None:
            report.fail(check, f"partition {lane['name']} has no lane number")
            continue
        lane_index = int(index.group(1))
        for chain in range(CHAINS["rxc_lane"]):
            bit = CHAINS["rxc_lane"] * lane_index + chain
            port_net = netlist.port_net.get(f"scan_in[{bit}]")
            targets = netlist.scan_targets(port_net) if port_net else []
            if targets != [("block", lane["name"], f"scan_in[{chain}]")]:
                report.fail(check, f"scan_in[{bit}] does not reach {lane['name']} chain {chain}")
            scan_out = lane["pins"].get(f"scan_out[{chain}]")
            targets = netlist.scan_targets(scan_out) if scan_out else []
            if targets != [("port", f"scan_out[{bit}]")]:
                report.fail(check, f"{lane['name']} chain {chain} does not reach scan_out[{bit}]")


# routing layers

def check_layers(level, data, settings, stages, report):
    check = "layers"
    target = TOP_LAYER[level]
    layers = data["layers"]
    target_level = layers[target]["level"]
    found = []
    for value in stages.options("set_routing_layers", "-signal"):
        found.append(("set_routing_layers -signal", value.split("-")[-1]))
    if "MAX_ROUTING_LAYER" in settings:
        found.append(("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"]))
    stored = data["max_routing_level"]
    if stored > 0:
        names = [name for name, layer in layers.items() if layer["level"] == stored]
        found.append(("database", names[0] if names else str(stored)))
    if not found:
        report.fail(check, "no top routing layer in the flow settings or the database")
    for source, value in found:
        if value != target:
            report.fail(check, f"{source} routes up to {value}, wanted {target}")
    # the top's supply mesh runs above M7 by design, so only signal pins count
    for bterm in data["bterms"]:
        if bterm["sig"] in ("POWER", "GROUND"):
            continue
        for shape in bterm["shapes"]:
            if layers[shape[0]]["level"] > target_level:
                report.fail(check, f"pin {bterm['name']} is on {shape[0]}")
                break
    if level == "rxc_lane":
        high = sorted({s[1] for s in data["special"] if layers[s[1]]["level"] > target_level})
        if high:
            report.fail(check, "supply wires on " + " ".join(high))
        for net in ("VDD", "VSS"):
            supply = [b for b in data["bterms"] if b["name"] == net]
            if not supply or not any(s[0] == target for s in supply[0]["shapes"]):
                report.fail(check, f"supply pin {net} is not on {target}")
        check_bands(data, report)
    report.note(check, "up to " + ", ".join(f"{v} ({s})" for s, v in found))


def check_bands(data, report):
    check = "layers"
    dbu = data["dbu"]
    layer = data["layers"][BAND_LAYER]
    tracks = data["tracks"].get(BAND_LAYER)
    if not tracks:
        report.fail(check, f"no {BAND_LAYER} tracks")
        return
    horizontal = layer["direction"] == "HORIZONTAL"
    positions = tracks["y"] if horizontal else tracks["x"]
    die = data["die"]
    span = (die[0], die[2]) if horizontal else (die[1], die[3])

    def across(shape):
        low, high = (shape[0], shape[2]) if horizontal else (shape[1], shape[3])
        return low <= span[0] and high >= span[1]

    def crosswise(shape):
        return (shape[1], shape[3]) if horizontal else (shape[0], shape[2])

    reserved = [crosswise(o[1:]) for o in data["obstructions"]
                if o[0] == BAND_LAYER and across(o[1:])]
    straps = [crosswise(s[2:]) for s in data["special"] if s[1] == BAND_LAYER]
    free = [p for p in positions
            if any(low <= p <= high for low, high in reserved)
            and not any(low <= p <= high for low, high in straps)]
    share = len(free) / len(positions)
    bands = []
    for position in sorted(free):
        if bands and position - bands[-1][1] <= 1.5 * (positions[1] - positions[0]):
            bands[-1][1] = position
        else:
            bands.append([position, position])
    if share < BAND_SHARE - len(bands) / len(positions):
        report.fail(check, f"{len(free)} of {len(positions)} {BAND_LAYER} tracks "
                           f"({share:.1%}) are kept free for the top")
    # bands cut by the die edge are left out of the pitch
    pitch = positions[1] - positions[0]
    inner = [b for b in bands if b[0] > positions[0] and b[1] < positions[-1]]
    centres = [(b[0] + b[1]) / 2 for b in inner]
    steps = [b - a for a, b in zip(centres, centres[1:])]
    if len(inner) < 2 or max(steps) - min(steps) > 2 * pitch:
        report.fail(check, f"{len(bands)} free {BAND_LAYER} bands, not at a regular pitch")
    else:
        report.note(check, f"{len(bands)} {BAND_LAYER} bands every {steps[0] / dbu:g} um, "
                           f"{share:.1%} of tracks free")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("odb", type=Path)
    parser.add_argument("--flow", type=Path, default=ROOT / "flow")
    parser.add_argument("--work", type=Path, default=None)
    parser.add_argument("--floorplan", type=Path, default=None,
                        help="database before placement, by default 2_floorplan.odb beside ODB")
    args = parser.parse_args()
    work = args.work or ROOT / "build" / "checks" / args.level

    report = Report()
    flow = args.flow.resolve()
    settings = read_make_settings(flow / args.level / "config.mk", report)
    data = load_database(args.odb, work, report)
    floorplan = None
    if args.level == "rxc_lane":
        path = args.floorplan or args.odb.parent / "2_floorplan.odb"
        if args.floorplan or (path.is_file() and path.resolve() != args.odb.resolve()):
            floorplan = load_database(path, work, report)
        elif path.is_file():
            floorplan = data
    if settings is not None and data is not None:
        stages = StageFiles(flow, args.level, settings)
        print(f"{args.level} {args.odb}")
        check_utilization(args.level, data, floorplan, settings, stages, report)
        check_keepouts(args.level, data, settings, stages, report)
        check_pins(args.level, data, report)
        check_orientation(args.level, data, stages, report)
        check_scan(args.level, data, report)
        check_layers(args.level, data, settings, stages, report)
    for line in report.failures:
        print(line)
    print("CHECK FAIL" if report.failures else "CHECK PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [KIT / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
SRAM_LEFS = [KIT / f"{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x28", "fakeram7_128x64", "fakeram7_64x256")]

# TARGETS
UTILIZATION_PCT = 56.0
UTILIZATION_SLACK_PCT = 2.0          # outline rounding to whole rows and placement repair
WAY_SELECT_UM = 80.0
BANK_MARGIN_UM = 5.0
BANK_CHANNEL_UM = 10.0
PLACE_TOLERANCE_UM = 0.5
CHAINS_PER_LEVEL = 8
CHAIN_SPREAD = 1.10
SLVT_PCT = 32.0
TOP_LAYER = {"fmc_bank": "M6", "fmc_top": "M7"}
SUPPLY_LAYER = {"fmc_bank": "M6", "fmc_top": "M9"}
SOUTH_PORTS = ("host_", "clk")
WEST_PORTS = ("walk_", "sd_", "apb_", "scan_", "test_mode", "rst_n")
BANK_INTERFACES = {
    "request": ("req_",),
    "response": ("rsp_",),
    "remote queue": ("rr_",),
    "fill": ("fill_",),
    "shootdown": ("sd_done",),
    "bist": ("bist_",),
    "test": ("scan_", "test_mode"),
    "clock and reset": ("clk", "rst_n"),
}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

results = []
pending = {}                         # item: (row key, reason)


def report(name, passed, detail):
    if name in pending:
        key, reason = pending.pop(name)
        if not passed:
            results.append("open")
            print(f"OPEN {name}: {detail} [open: {reason}]")
            return
        detail += f"; nothing fails under the pending row {key}: remove the row"
        passed = False
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path, level):
    prefix = f"check_targets/{level}/"
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                rows[words[0][len(prefix):]] = (words[0], words[1].strip() if len(words) > 1 else "")
    return rows


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    return int(found[1]) if found else 99


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                x1, y1, x2, y2 = map(float, words[1:5])
                pin["rects"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = None
    return masters


# DEF
def read_def(path):
    text = Path(path).read_text(errors="replace")
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"unit": unit, "die": die, "rows": [], "components": {}, "pins": {}, "nets": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match[2]), int(match[3]), int(match[4]), int(match[6])
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [part.strip() for part in found[1].split(";") if part.strip()] if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place[1] if place else "UNPLACED",
            "origin": (int(place[2]) / unit, int(place[3]) / unit) if place else None,
            "orient": place[4] if place else "N",
        }

    for statement in section("PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: [^()]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place:
                    box = pin_box(place, (int(x1), int(y1), int(x2), int(y2)))
                    shapes.append((layer, *(value / unit for value in box)))
        design["pins"][name] = {"use": use[1] if use else "SIGNAL", "direction": direction[1] if direction else "", "shapes": shapes}

    for statement in section("NETS"):
        words = statement.split()
        body = statement.split(" + ")[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", body)
    return design


def pin_box(place, rect):
    x, y, orient = int(place[1]), int(place[2]), place[3]
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
              "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a), "FW": lambda a, b: (-b, -a), "FE": lambda a, b: (b, a)}[orient]
    points = [turned(a, b) for a, b in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points), x + max(p[0] for p in points), y + max(p[1] for p in points))


def place_point(component, master, point):
    width, height = master["size"]
    x, y = point
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[component["orient"]]
    return component["origin"][0] + local[0], component["origin"][1] + local[1]


def box_of(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def pin_centres(component, master, pattern):
    found = []
    for name, pin in master["pins"].items():
        if re.fullmatch(pattern, name) and pin["rects"]:
            _, x1, y1, x2, y2 = pin["rects"][0]
            found.append(place_point(component, master, ((x1 + x2) / 2, (y1 + y2) / 2)))
    return found


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# FLOORPLAN
def check_utilization(design, masters, settings):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_SLACK_PCT,
           f"cells, taps and macros fill {utilization:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
           f"(target {UTILIZATION_PCT:g} +- {UTILIZATION_SLACK_PCT:g})")
    target = settings.get("utilization_target_pct")
    report("settings/utilization", target == UTILIZATION_PCT, f"the flow aims at {target}%")


def macros_of(design, masters, master_name):
    found = [(name, component) for name, component in design["components"].items() if component["master"] == master_name]
    return sorted(found, key=lambda item: box_of(item[1], masters[master_name])[0])


def check_macros_legal(design, masters):
    die = design["die"]
    boxes = [(name, box_of(component, masters[component["master"]])) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "BLOCK"]
    outside = [plain(name) for name, box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report("macros/inside", not outside, f"{len(boxes)} macros, outside the die: {outside or 'none'}")
    crossing = [f"{plain(a)} and {plain(b)}" for index, (a, first) in enumerate(boxes) for b, second in boxes[index + 1:] if overlaps(first, second)]
    report("macros/overlap", not crossing, f"overlapping: {crossing or 'none'}")
    unfixed = [plain(name) for name, component in design["components"].items()
               if masters[component["master"]]["class"] == "BLOCK" and component["status"] not in ("FIXED", "COVER")]
    report("macros/fixed", not unfixed, f"not fixed: {unfixed or 'none'}")


def check_keepouts(design, masters, settings):
    halo = settings.get("macro_halo_um")
    if not isinstance(halo, (int, float)) or halo <= 0:
        report("keepouts", False, f"the flow gives no macro halo ({halo})")
        return
    zones = [(name, box_of(component, masters[component["master"]])) for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "BLOCK"]
    zones = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in zones]
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["origin"] is None:
            continue
        box = box_of(component, master)
        if any(overlaps(box, zone) for _, zone in zones):
            intruders.append(plain(name))
    report("keepouts", not intruders, f"{len(intruders)} cells inside the {halo:g} um macro halos" + (f", e.g. {intruders[:3]}" if intruders else ""))


def check_bank_macros(design, masters, settings):
    data = macros_of(design, masters, "fakeram_256x128")
    tags = macros_of(design, masters, "fakeram7_64x28")
    report("macros/count", len(data) == 4 and len(tags) == 4, f"{len(data)} data SRAMs and {len(tags)} tag SRAMs (4 and 4)")
    if len(data) != 4 or len(tags) != 4:
        return
    die = design["die"]
    data_master, tag_master = masters["fakeram_256x128"], masters["fakeram7_64x28"]
    data_boxes = [box_of(component, data_master) for _, component in data]

    north = [abs(box[3] - die[3]) for box in data_boxes]
    report("data/north", max(north) <= PLACE_TOLERANCE_UM, f"data SRAM tops lie {max(north):.3f} um at most from the north edge")

    orientations = [ORIENTATIONS[component["orient"]] for _, component in data]
    report("data/orientation", all(orientation in ("MX", "R180") for orientation in orientations),
           f"west to east {orientations} (MX or R180, so address and control face south)")

    sides, south = [], []
    for (_, component), box in zip(data, data_boxes):
        pins = pin_centres(component, data_master, r".*")
        sides.append("east" if mean(x for x, _ in pins) > (box[0] + box[2]) / 2 else "west")
        address = pin_centres(component, data_master, r"addr_in\[\d+\]|ce_in|we_in")
        south.append(mean(y for _, y in address) < (box[1] + box[3]) / 2)
    report("data/channels", sides == ["east", "west", "east", "west"], f"pin edges west to east {sides} (D0 and D1, D2 and D3 face each other)")
    report("data/address_south", all(south), "address and control at the south end of every data SRAM" if all(south) else "an SRAM has address and control at its north end")
    gap = data_boxes[2][0] - data_boxes[1][2]
    halo = settings.get("macro_halo_um") or 0.0
    report("data/back_to_back", 0 <= gap <= 2 * halo + PLACE_TOLERANCE_UM, f"D1 and D2 stand {gap:.3f} um apart (no cell row between them)")

    mouths = ((data_boxes[0][2] + data_boxes[1][0]) / 2, (data_boxes[2][2] + data_boxes[3][0]) / 2)
    tag_boxes = [box_of(component, tag_master) for _, component in tags]
    band = all(box[3] <= min(data_box[1] for data_box in data_boxes) + PLACE_TOLERANCE_UM for box in tag_boxes)
    between = all(mouths[0] <= (box[0] + box[2]) / 2 <= mouths[1] for box in tag_boxes)
    report("tags/south_band", band and between,
           f"tag SRAMs {'in' if band else 'not all in'} the south band, {'between' if between else 'not all between'} the channel mouths at x {mouths[0]:.1f} and {mouths[1]:.1f} um")

    compare = [point for _, component in tags for point in pin_centres(component, tag_master, r"rd_out\[\d+\]")]
    centre = (mean(x for x, _ in compare), mean(y for _, y in compare))
    longest = max(abs(x - centre[0]) + abs(y - centre[1]) for _, component in data for x, y in pin_centres(component, data_master, r"addr_in\[\d+\]"))
    report("tags/way_select", longest <= WAY_SELECT_UM, f"{longest:.1f} um from the tag read pins' centre to the farthest data address pin (at most {WAY_SELECT_UM:g})")


def check_top_macros(design, masters):
    die = design["die"]
    banks = macros_of(design, masters, "fmc_bank")
    report("banks/count", len(banks) == 4, f"{len(banks)} bank partitions (4)")
    if len(banks) != 4:
        return None
    names = [plain(name) for name, _ in banks]
    report("banks/order", names == [f"u_bank{index}" for index in range(4)], f"west to east {names}")
    boxes = [box_of(component, masters["fmc_bank"]) for _, component in banks]
    north = [die[3] - box[3] for box in boxes]
    west, east = boxes[0][0] - die[0], die[2] - boxes[3][2]
    margins_good = all(abs(value - BANK_MARGIN_UM) <= PLACE_TOLERANCE_UM for value in (*north, west, east))
    report("banks/margins", margins_good, f"north {min(north):.2f} to {max(north):.2f}, west {west:.2f}, east {east:.2f} um (each {BANK_MARGIN_UM:g})")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report("banks/channels", all(0 <= value <= BANK_CHANNEL_UM + 1e-6 for value in channels), f"channels {[round(value, 2) for value in channels]} um (at most {BANK_CHANNEL_UM:g})")
    orientations = [ORIENTATIONS[component["orient"]] for _, component in banks]
    report("banks/orientation", all(orientation in ("R0", "MY") for orientation in orientations), f"{orientations} (R0 or MY keep the pins south)")

    strip_top = min(box[1] for box in boxes)
    srams = [(name, component) for master in ("fakeram7_128x64", "fakeram7_64x256") for name, component in macros_of(design, masters, master)]
    above = [plain(name) for name, component in srams if box_of(component, masters[component["master"]])[3] > strip_top + PLACE_TOLERANCE_UM]
    report("strip/srams", not above and len(srams) == 5, f"{len(srams)} SRAMs, above the {strip_top:.1f} um strip: {above or 'none'}")

    width = die[2] - die[0]
    tlb = macros_of(design, masters, "fakeram7_128x64")
    if tlb:
        centre = mean((box_of(component, masters["fakeram7_128x64"])[0] + box_of(component, masters["fakeram7_128x64"])[2]) / 2 for _, component in tlb)
        report("strip/tlb_centre", abs(centre - (die[0] + width / 2)) <= width / 6, f"TLB SRAMs centred at x {centre:.1f} um on a {width:.1f} um die (middle third)")
    buffer = macros_of(design, masters, "fakeram7_64x256")
    if buffer:
        box = box_of(buffer[0][1], masters["fakeram7_64x256"])
        centre = (box[0] + box[2]) / 2
        report("strip/write_buffer_middle", die[0] + width / 3 <= centre <= die[0] + 2 * width / 3,
               f"write-data SRAM centred at x {centre:.1f} um (middle third)")
    return strip_top


def check_threshold_mix(design, masters):
    cells = [component["master"] for component in design["components"].values() if masters[component["master"]]["class"] != "BLOCK"]
    fast = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = 100.0 * fast / max(1, len(cells))
    report("cells/slvt", share <= SLVT_PCT, f"{fast} of {len(cells)} cells are SLVT, {share:.1f}% (at most {SLVT_PCT:g}%)")


# PINS AND LAYERS
def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]}


def edge_of(design, shape):
    die = design["die"]
    _, x1, y1, x2, y2 = shape
    distances = {"south": y1 - die[1], "north": die[3] - y2, "west": x1 - die[0], "east": die[2] - x2}
    side = min(distances, key=distances.get)
    return side if distances[side] <= PLACE_TOLERANCE_UM else "inside"


def check_bank_pins(design):
    pins = signal_pins(design)
    off = [name for name, pin in pins.items() if edge_of(design, pin["shapes"][0]) != "south"]
    report("pins/south", not off and bool(pins), f"{len(pins)} signal pins, off the south edge: {off[:5] or 'none'}")
    spans, groups = {}, {}
    for name, pin in pins.items():
        group = next((label for label, prefixes in BANK_INTERFACES.items() if name.startswith(prefixes)), "other")
        groups[name] = group
        x = (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
        low, high = spans.get(group, (x, x))
        spans[group] = (min(low, x), max(high, x))
    mixed = sorted({f"{groups[name]} inside {group}" for group, (low, high) in spans.items() for name, pin in pins.items()
                    if groups[name] != group and low < (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 < high})
    order = sorted(spans, key=lambda group: spans[group][0])
    report("pins/interfaces", not mixed and "other" not in spans, f"west to east {order}; interleaved: {mixed or 'none'}")


def check_top_pins(design, strip_top):
    pins = signal_pins(design)
    wrong = []
    for name, pin in pins.items():
        side = edge_of(design, pin["shapes"][0])
        wanted = "south" if name.startswith(SOUTH_PORTS) else "east" if name.startswith("rf_") else "west" if name.startswith(WEST_PORTS) else None
        if wanted is None or side != wanted:
            wrong.append(f"{name} ({side})")
    report("pins/sides", not wrong and bool(pins), f"{len(pins)} signal pins, misplaced: {wrong[:5] or 'none'}")
    if strip_top is not None:
        high = [name for name, pin in pins.items() if edge_of(design, pin["shapes"][0]) in ("east", "west") and pin["shapes"][0][4] > strip_top + PLACE_TOLERANCE_UM]
        report("pins/strip_height", not high, f"east and west pins above the {strip_top:.1f} um strip: {high[:5] or 'none'}")


def check_layers(design, settings, level):
    top, supply = TOP_LAYER[level], SUPPLY_LAYER[level]
    pins = signal_pins(design)
    high = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"] if layer_number(shape[0]) > layer_number(top)})
    report("layers/pins", not high, f"signal pins on {sorted({shape[0] for pin in pins.values() for shape in pin['shapes']})} (at most {top})")
    for key in ("signal_layers", "clock_layers"):
        layers = settings.get(key) or []
        good = len(layers) == 2 and layer_number(layers[1]) <= layer_number(top)
        report(f"settings/{key}", good, f"the flow routes on {layers} (at most {top})")
    supplies = sorted({shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]})
    report("layers/supply_pins", supplies in ([], [supply]) and settings.get("power_pin_layer") == supply,
           f"supply pins on {supplies or 'no layer yet'}, the flow names {settings.get('power_pin_layer')} ({supply})")


# SCAN CHAINS
class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.loads, self.driver, self.nets_of = {}, {}, {}
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                self.nets_of[(instance, pin)] = net
                if instance == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = masters[design["components"][instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def kind(self, instance):
        name = self.master(instance)
        pins = self.masters[name]["pins"]
        if "SI" in pins and "SE" in pins:
            return "scan"
        if name.startswith(("BUF", "INV", "HB")) and "A" in pins and "Y" in pins:
            return "buffer"
        if name.startswith("ICG"):
            return "gate"
        if name.startswith(("DLL", "DHL")):
            return "latch"
        if name.startswith(("DFF", "ASYNC")):
            return "flop"
        return "logic"

    def output(self, instance):
        for pin, facts in self.masters[self.master(instance)]["pins"].items():
            if facts["direction"] == "OUTPUT" and (instance, pin) in self.nets_of:
                return self.nets_of[(instance, pin)]
        return None

    def clock_root(self, instance):
        net, seen = self.nets_of.get((instance, "CLK")), set()
        while net and net not in seen:
            seen.add(net)
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                return pin
            if source is None:
                return None
            entry = "A" if self.kind(source) == "buffer" else "CLK"
            net = self.nets_of.get((source, entry))
        return None

    def next_link(self, net):
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    found.append(("port", pin))
                elif pin == "SI" and self.kind(instance) == "scan":
                    found.append(("flop", instance))
                elif pin == "D" and self.kind(instance) == "latch":
                    found.append(("latch", instance))
                elif self.kind(instance) == "buffer" and pin == "A":
                    waiting.append(self.output(instance))
        return found

    def trace(self, port):
        net = next((net for net, terminals in self.design["nets"].items() if ("PIN", port) in terminals), None)
        elements = []
        for _ in range(100000):
            links = [link for link in self.next_link(net) if link[0] != "port" or link[1].startswith("scan_out")] if net else []
            if len(links) != 1:
                return elements, None, f"{len(links)} ways on from {plain(elements[-1][1]) if elements else port}"
            kind, name = links[0]
            if kind == "port":
                return elements, name, ""
            elements.append((kind, name))
            net = self.output(name)
        return elements, None, "no end"


def check_chains(design, masters, settings, level, bank_lengths=None):
    netlist = Netlist(design, masters)
    scan_flops = {name for name in design["components"] if netlist.kind(name) == "scan"}
    plain_flops = [plain(name) for name in design["components"] if netlist.kind(name) == "flop"]
    report("scan/full", not plain_flops and bool(scan_flops), f"{len(scan_flops)} scan flops, {len(plain_flops)} flops outside scan" + (f", e.g. {plain_flops[:3]}" if plain_flops else ""))

    lengths, chained, faults = [], set(), []
    for index in range(CHAINS_PER_LEVEL):
        elements, end, problem = netlist.trace(f"scan_in[{index}]")
        flops = [name for kind, name in elements if kind == "flop"]
        chained |= set(flops)
        lengths.append(len(flops))
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} from scan_in[{index}] ends at {end or problem}")
            continue
        if flops and "first_stage" in plain(flops[-1]):
            faults.append(f"chain {index} ends on the synchroniser stage {plain(flops[-1])}")
        previous, latched = None, False
        for kind, name in elements:
            if kind == "latch":
                latched = True
                continue
            domain = netlist.clock_root(name)
            if previous is not None and domain != previous and not latched:
                faults.append(f"chain {index} passes from {previous} to {domain} at {plain(name)} with no lockup latch")
            previous, latched = domain, False
    report("scan/chains", not faults, f"{CHAINS_PER_LEVEL} chains traced scan_in[k] to scan_out[k]; faults: {faults[:4] or 'none'}")
    loose = scan_flops - chained
    report("scan/stitched", not loose, f"{len(loose)} scan flops on no chain" + (f", e.g. {[plain(name) for name in sorted(loose)[:3]]}" if loose else ""))
    report("settings/scan_chains", settings.get("scan_chains") == CHAINS_PER_LEVEL, f"the flow stitches {settings.get('scan_chains')} chains ({CHAINS_PER_LEVEL})")
    if min(lengths) > 0:
        spread = max(lengths) / min(lengths)
        report("scan/balance", spread <= CHAIN_SPREAD, f"{level} chains {min(lengths)} to {max(lengths)} flops, longest/shortest {spread:.3f} (at most {CHAIN_SPREAD:.2f})")
    else:
        report("scan/balance", False, f"a chain holds no flop: {lengths}")
    if bank_lengths is not None:
        every = lengths + 4 * bank_lengths
        spread = max(every) / max(1, min(every))
        report("scan/levels", min(every) > 0 and spread <= CHAIN_SPREAD,
               f"all {len(every)} chains {min(every)} to {max(every)} flops, longest/shortest {spread:.3f} (at most {CHAIN_SPREAD:.2f})")
    return lengths


def bank_chain_lengths(path):
    masters = read_lef(CELL_LEFS + SRAM_LEFS)
    design = read_def(path)
    netlist = Netlist(design, masters)
    lengths = []
    for index in range(CHAINS_PER_LEVEL):
        elements, _, _ = netlist.trace(f"scan_in[{index}]")
        lengths.append(sum(1 for kind, _ in elements if kind == "flop"))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="the flow's settings (default build/LEVEL/settings.json)")
    parser.add_argument("--bank-def", default="build/fmc_bank/place.def", help="the placed bank, for the balance of chains across levels")
    parser.add_argument("--bank-lef", default="build/fmc_bank/abstract/fmc_bank.lef")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row each (key check_targets/LEVEL/ITEM)")
    arguments = parser.parse_args()
    level = arguments.level
    pending.update(read_pending(Path(arguments.pending), level))
    def_file = Path(arguments.def_file or f"build/{level}/place.def")
    settings_file = Path(arguments.settings or f"build/{level}/settings.json")

    lefs = CELL_LEFS + SRAM_LEFS + ([Path(arguments.bank_lef)] if level == "fmc_top" else [])
    missing = [str(path) for path in [def_file, settings_file, *lefs] if not path.is_file()]
    if missing:
        report("inputs", False, f"cannot run without {missing}")
    else:
        masters = read_lef(lefs)
        design = read_def(def_file)
        settings = json.loads(settings_file.read_text())
        unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        report("inputs", not unknown and settings.get("level") == level,
               f"{def_file} ({len(design['components'])} instances), {settings_file} for {settings.get('level')}; masters without LEF: {unknown or 'none'}")
        if not unknown:
            die = design["die"]
            print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
            check_macros_legal(design, masters)
            check_keepouts(design, masters, settings)
            check_layers(design, settings, level)
            check_threshold_mix(design, masters)
            if level == "fmc_bank":
                check_utilization(design, masters, settings)
                check_bank_macros(design, masters, settings)
                check_bank_pins(design)
                check_chains(design, masters, settings, level)
            else:
                strip_top = check_top_macros(design, masters)
                check_top_pins(design, strip_top)
                bank_def = Path(arguments.bank_def)
                if bank_def.is_file():
                    check_chains(design, masters, settings, level, bank_chain_lengths(bank_def))
                else:
                    check_chains(design, masters, settings, level)
                    report("scan/levels", False, f"cannot balance chains across levels without {bank_def}")

    for name in sorted(pending):
        report(name, True, "the check did not run")
    failed, opened = results.count(False), results.count("open")
    if opened:
        print(f"{opened} open, listed in {arguments.pending}")
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py: cluster top DEF against its floorplan rules
# ============================================================================

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

PIPES              = 4
CHANNEL_LIMIT_UM   = 12.0
SIGNAL_TOP_LAYER   = 7
POWER_LAYERS       = ("M8", "M9")
PARTITION_ORIENT   = "N"                     # R0, as the partition was drawn
PLACED_STATUSES    = ("FIXED", "PLACED")
DETAIL_LINES       = 6

# lane bus bits a partition, as the floorplan's lane_pin maps them
LANE_BUSES         = {"lane_descriptor": 256, "lane_key": 256, "lane_valid": 2, "lane_ready": 2}
LANE_BUFFER_PREFIX = "lane_buffer"
PARTITION_ROW_PREFIX = "partition_row"
STRIP_FILL         = ("TAPCELL", "FILLER", "DECAP")

# A buffer stands centred on its pin's column unless a tap is in the way,
# which moves it east by less than the tap's and the buffer's widths together
# (0.108 + 0.324 um).
LANE_BUFFER_REACH_UM = 0.432

REQUIRED_SETTINGS = ("top_module", "partition_module", "partition_count", "partition_prefix",
                     "partition_grid", "least_channel", "core_margin", "band_height",
                     "partition_halo", "band_clearance", "strip_rows", "strip_buffer_rows",
                     "lane_input_buffer", "lane_output_buffer",
                     "west_pins", "signal_layers", "clock_layers")

faults = []
unjudged = []


class InputError(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def report(rule, passed, figure, details=()):
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {figure}")
    if not passed:
        faults.append(rule)
        details = list(details)
        for text in details[:DETAIL_LINES]:
            print(f"       {text}")
        if len(details) > DETAIL_LINES:
            print(f"       and {len(details) - DETAIL_LINES} more")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in REQUIRED_SETTINGS if name not in settings]
    if missing:
        raise InputError(f"{path} sets no {', '.join(missing)}")
    for name in REQUIRED_SETTINGS:
        value = settings[name]
        if "$" in value or "[" in value:
            raise InputError(f"{path}: {name} is not a plain value ({value})")
        settings[name] = value.strip("{}\"")
    return settings


# macro sizes from every LEF, pin boxes of the partition alone
def read_lefs(lef_dirs, module):
    sizes = {}
    pins = {}
    for lef_dir in lef_dirs:
        paths = glob.glob(os.path.join(lef_dir, "*.lef"))
        if not paths:
            raise InputError(f"no LEF in {lef_dir}")
        for path in paths:
            name = pin = layer = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, pin = words[1], None
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: unreadable size of {name}: {line.strip()}")
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name == module and words[0] == "PIN" and len(words) >= 2:
                    pin, layer = words[1], None
                    pins[pin] = {"box": None, "layers": set()}
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    match = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                    if not match or layer is None:
                        raise InputError(f"{path}: unreadable shape of pin {pin}: {line.strip()}")
                    box = [float(value) for value in match.groups()]
                    old = pins[pin]["box"] or box
                    pins[pin]["box"] = [min(old[0], box[0]), min(old[1], box[1]),
                                        max(old[2], box[2]), max(old[3], box[3])]
                    pins[pin]["layers"].add(layer)
    return sizes, pins


def clean(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def via_top_layer(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return int(match.group(2))
    raise InputError(f"via {name} is neither in the DEF's VIAS nor a kit via")


def read_def(path):
    design = {"units": None, "die": None, "name": None, "rows": [], "partition_rows": [], "components": {},
              "pins": {}, "vias": {}, "wire_layers": {}, "via_layers": {}, "wired_nets": 0,
              "connections": {}, "declared": {}, "sections": set()}
    section = None
    statement = []
    net_wired = False
    net = None
    pending = ""
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    row_line = re.compile(r"ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)")

    def connect(text):
        # the net's (instance pin) and (PIN port) pairs, before its first option
        if text.count("(") != text.count(")"):
            raise InputError(f"unreadable connections of net {net}: {text.strip()}")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        if len(pairs) != text.count("("):
            raise InputError(f"unreadable connections of net {net}: {text.strip()}")
        design["connections"][net] += [(clean(inst), clean(pin)) for inst, pin in pairs]

    for line in open(path):
        words = line.split()
        if not words:
            continue

        # sections and header
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and len(words) >= 2:
                section = words[0]
                design["sections"].add(section)
                design["declared"][section] = int(words[1])
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for pair in re.findall(point, line) for value in pair]
            elif words[0] == "ROW":
                match = row_line.match(line.strip())
                if not match:
                    raise InputError(f"unreadable row: {line.strip()}")
                name, x, y, orient, count, rows, step, _ = match.groups()
                if int(rows) != 1:
                    raise InputError(f"row of {rows} rows: {line.strip()}")
                entry = {"name": name, "x": int(x), "y": int(y), "orient": orient,
                         "count": int(count), "step": int(step)}
                # rows that the final stage adds under the partitions
                if name.startswith(PARTITION_ROW_PREFIX):
                    design["partition_rows"].append(entry)
                else:
                    design["rows"].append(entry)
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue

        # signal wiring, line by line, because a routed top has millions of segments
        if section == "NETS":
            text = line
            if words[0] == "-":
                net_wired = False
                net = clean(words[1])
                if net in design["connections"]:
                    raise InputError(f"net {net} appears twice")
                design["connections"][net] = []
                pending = ""
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is not None and pending is not None:
                option = re.search(r"[+;]", text)
                pending += text[:option.start()] if option else text
                if option:
                    connect(pending)
                    pending = None
            for layer in re.findall(r"(?:^|\s)(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", line):
                design["wire_layers"][layer] = design["wire_layers"].get(layer, 0) + 1
                if not net_wired:
                    design["wired_nets"] += 1
                    net_wired = True
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                if via not in ("ROUTED", "NEW", "FIXED", "COVER", "MASK", "RECT", "VIRTUAL"):
                    design["via_layers"][via] = design["via_layers"].get(via, 0) + 1
            if line.rstrip().endswith(";"):
                design.setdefault("nets", 0)
                design["nets"] += 1
            continue
        if section == "SPECIALNETS":
            continue

        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []

        if section == "VIAS":
            name = text.split()[1]
            layers = re.findall(r"\bM(\d+)\b", text)
            if not layers:
                raise InputError(f"via {name} names no metal layer")
            design["vias"][name] = max(int(layer) for layer in layers)

        elif section == "COMPONENTS":
            parts = text.split()
            match = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
            status, x, y, orient = match.groups() if match else ("UNPLACED", None, None, None)
            design["components"][clean(parts[1])] = {
                "master": parts[2], "status": status,
                "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}

        elif section == "PINS":
            name = clean(text.split()[1])
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*" + point, text)
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s*" + point + r"\s*" + point, text)
            design["pins"][name] = {
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
                "layers": sorted({shape[0] for shape in shapes}),
                "reach": max((abs(int(value)) for shape in shapes for value in shape[1:]), default=0),
            }

    # what the checks need
    if design["units"] is None or design["name"] is None:
        raise InputError(f"{path} has no UNITS or DESIGN line")
    if design["die"] is None or not design["die"]:
        raise InputError(f"{path} has no DIEAREA")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in design["sections"]:
            raise InputError(f"{path} has no {name} section")
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    if pending:
        raise InputError(f"{path}: net {net} ends without options or a semicolon")
    if len(design["components"]) != design["declared"]["COMPONENTS"]:
        raise InputError(f"read {len(design['components'])} components of {design['declared']['COMPONENTS']}")
    if len(design["pins"]) != design["declared"]["PINS"]:
        raise InputError(f"read {len(design['pins'])} pins of {design['declared']['PINS']}")
    if design.get("nets", 0) != design["declared"]["NETS"] or len(design["connections"]) != design["declared"]["NETS"]:
        raise InputError(f"read {design.get('nets', 0)} nets of {design['declared']['NETS']}")
    if not design["rows"]:
        raise InputError(f"{path} has no rows, so its core is unknown")
    return design


# west and east edges of a partition LEF box as the partition is placed
def placed_x(part, box):
    width, height = part["lef_width"], part["lef_height"]
    x1, y1, x2, y2 = box
    low, high = {
        "N": (x1, x2), "FS": (x1, x2), "S": (width - x2, width - x1), "FN": (width - x2, width - x1),
        "E": (y1, y2), "FE": (y1, y2), "W": (height - y2, height - y1), "FW": (height - y2, height - y1),
    }[part["orient"]]
    return part["x"] + low, part["x"] + high


# partition and pin of a lane port bit, None for other ports
def lane_pin(name, prefix):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in LANE_BUSES:
        return None
    width = LANE_BUSES[match.group(1)]
    bit = int(match.group(2))
    return f"{prefix}{bit // width}", f"{match.group(1)}[{bit % width}]"


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check(design, settings, sizes, partition_pins):
    units = design["units"]
    um = lambda value: value / units

    # design and die
    report("design", design["name"] == settings["top_module"],
           f"DEF of {design['name']}, flow top {settings['top_module']}")
    die = design["die"]
    if len(die) != 4:
        report("die", False, f"DIEAREA has {len(die) // 2} points, a rectangle has 2")
        return
    llx, lly, urx, ury = die

    # The flow removes the rows beside the partitions, so the rows give the
    # core: the strip's lowest row is its south edge, the band's top row its
    # north edge.
    margin = round(float(settings["core_margin"]) * units)
    heights = sorted({row["y"] for row in design["rows"]})
    if len(heights) < 2:
        raise InputError("fewer than two rows, so the row height is unknown")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(row["x"] for row in design["rows"]),
            heights[0],
            max(row["x"] + row["count"] * row["step"] for row in design["rows"]),
            heights[-1] + pitch]
    south_margin = core[1] - lly
    north_margin = ury - core[3]
    report("die", urx > llx and ury > lly and south_margin == margin and north_margin == margin,
           f"rectangle {um(urx - llx):.3f} x {um(ury - lly):.3f} um, core ({um(core[0]):.3f}, {um(core[1]):.3f}) "
           f"to ({um(core[2]):.3f}, {um(core[3]):.3f}) um, south and north margins {um(south_margin):.3f} and "
           f"{um(north_margin):.3f} um against core_margin {um(margin):.3f} um")

    # partitions
    module = settings["partition_module"]
    count = int(settings["partition_count"])
    prefix = settings["partition_prefix"]
    if module not in sizes:
        raise InputError(f"no LEF size for {module}")
    width, height = (round(value * units) for value in sizes[module])
    instances = {name: comp for name, comp in design["components"].items() if comp["master"] == module}
    expected = [f"{prefix}{index}" for index in range(count)]
    strangers = sorted(set(instances) - set(expected))
    missing = [name for name in expected if name not in instances]
    report("partitions", not strangers and not missing,
           f"{len(instances)} instances of {module} ({um(width):.3f} x {um(height):.3f} um), {count} expected",
           [f"{name} missing" for name in missing] + [f"{name} is not {prefix}0 to {prefix}{count - 1}" for name in strangers])
    row = [dict(instances[name], name=name) for name in expected if name in instances]
    if not row:
        return
    for part in row:
        turned = part["orient"] in ("E", "W", "FE", "FW")
        part["width"], part["height"] = (height, width) if turned else (width, height)
        part["lef_width"], part["lef_height"] = width, height

    # placement status and legality
    grid = round(float(settings["partition_grid"]) * units)
    faults_here = []
    for part in row:
        if part["status"] not in PLACED_STATUSES or part["x"] is None:
            faults_here.append(f"{part['name']} is {part['status']}")
            continue
        box = (part["x"], part["y"], part["x"] + part["width"], part["y"] + part["height"])
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults_here.append(f"{part['name']} at ({um(box[0]):.3f}, {um(box[1]):.3f}) to "
                               f"({um(box[2]):.3f}, {um(box[3]):.3f}) um leaves the core")
        if grid and part["x"] % grid:
            faults_here.append(f"{part['name']} origin x = {um(part['x']):.3f} um is off the {um(grid):.3f} um grid")
    statuses = sorted({part["status"] for part in row})
    report("partition legality", not faults_here,
           f"{'/'.join(statuses)}, inside the core, origins on the {um(grid):.3f} um grid"
           if not faults_here else counted(len(faults_here), "fault"), faults_here)
    placed = [part for part in row if part["x"] is not None]
    if len(placed) != len(row):
        return

    # orientation
    turned = [f"{part['name']} is {part['orient']}" for part in row if part["orient"] != PARTITION_ORIENT]
    report("orientation", not turned,
           f"all {len(row)} {PARTITION_ORIENT} (R0)" if not turned
           else f"{PARTITION_ORIENT} (R0) expected for every partition", turned)
    if any(part["orient"] not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW") for part in row):
        raise InputError(f"unknown orientation in {' '.join(part['orient'] for part in row)}")

    # order west to east
    order = [part["name"] for part in sorted(row, key=lambda part: part["x"])]
    report("order", order == [part["name"] for part in row],
           f"west to east {' '.join(name[len(prefix):] for name in order)}")

    # south edge: the core's south edge plus the strip
    strip = int(settings["strip_rows"]) * pitch
    row_y = core[1] + strip
    lifted = [f"{part['name']} at y = {um(part['y']):.3f} um" for part in row if part["y"] != row_y]
    report("south edge", not lifted,
           f"{len(row) - len(lifted)} of {len(row)} at y = {um(row_y):.3f} um, the south core edge "
           f"{um(core[1]):.3f} um plus the strip's {settings['strip_rows']} rows of {um(pitch):.3f} um", lifted)

    # strip rows and what stands on them
    partition_floor = min(part["y"] for part in row)
    strip_rows = sorted((r for r in design["rows"] if r["y"] < partition_floor), key=lambda r: r["y"])
    buffer_rows = int(settings["strip_buffer_rows"])
    halo = round(float(settings["partition_halo"]) * units)
    wrong = []
    wanted = [core[1] + index * pitch for index in range(buffer_rows)]
    if [r["y"] for r in strip_rows] != wanted:
        found = " ".join(f"{um(strip_row['y']):.3f}" for strip_row in strip_rows[:16]) or "none"
        wrong.append(f"rows at y = {found} um, {buffer_rows} rows from {um(core[1]):.3f} um expected")
    if strip_rows and partition_floor - (strip_rows[-1]["y"] + pitch) < halo:
        wrong.append(f"top strip row ends {um(partition_floor - strip_rows[-1]['y'] - pitch):.3f} um below the "
                     f"partitions, inside their {um(halo):.3f} um halo")
    buffer_cells = (settings["lane_input_buffer"], settings["lane_output_buffer"])
    strangers = collections.Counter()
    for name, comp in design["components"].items():
        if comp["y"] is None or comp["master"] == module or not core[1] <= comp["y"] < partition_floor:
            continue
        if comp["master"].startswith(STRIP_FILL):
            continue
        if name.startswith(LANE_BUFFER_PREFIX) and comp["master"] in buffer_cells:
            continue
        strangers[comp["master"]] += 1
        if sum(strangers.values()) <= DETAIL_LINES:
            wrong.append(f"{name} ({comp['master']}) at ({um(comp['x']):.3f}, {um(comp['y']):.3f}) um in the strip")
    if sum(strangers.values()) > DETAIL_LINES:
        wrong.append(f"{sum(strangers.values())} cells in the strip besides lane buffers, taps and fill: "
                     + ", ".join(f"{master} {number}" for master, number in strangers.most_common(4)))
    report("strip", not wrong,
           f"{len(strip_rows)} rows from y = {um(core[1]):.3f} um, {um(partition_floor - core[1] - len(strip_rows) * pitch):.3f} um "
           f"clear below the partitions (halo {um(halo):.3f}), only lane buffers, taps and fill on them"
           if not wrong else counted(len(wrong), "fault"), wrong)

    # channels
    least = float(settings["least_channel"])
    ordered = sorted(row, key=lambda part: part["x"])
    channels = [um(east["x"] - (west["x"] + west["width"])) for west, east in zip(ordered, ordered[1:])]
    wrong = [f"{west['name']} to {east['name']}: {channel:.3f} um"
             for west, east, channel in zip(ordered, ordered[1:], channels)
             if not least <= channel < CHANNEL_LIMIT_UM]
    report("channels", not wrong,
           f"{' '.join(f'{channel:.3f}' for channel in channels)} um (at least {least}, under {CHANNEL_LIMIT_UM})", wrong)

    # band north of the row, its rows from the clearance above the partitions
    band_bottom = max(part["y"] + part["height"] for part in row)
    band = um(core[3] - band_bottom)
    band_height = float(settings["band_height"])
    clearance = round(float(settings["band_clearance"]) * units)
    band_rows = [r["y"] for r in design["rows"] if r["y"] >= partition_floor]
    floor = min(band_rows) if band_rows else None
    floor_right = floor is not None and band_bottom + clearance <= floor < band_bottom + clearance + pitch
    report("band", band >= band_height - 0.0005 and floor_right,
           f"{band:.3f} um north of the row (at least {band_height}), rows from "
           + (f"{um(floor - band_bottom):.3f} um above it" if floor is not None else "nowhere")
           + f" (band_clearance {settings['band_clearance']})")

    # Rows under the partitions and their halos, added by the final stage,
    # lie under one partition each, between the strip and the band, and hold
    # no cell.
    wrong = []
    for extra in design["partition_rows"]:
        x2 = extra["x"] + extra["count"] * extra["step"]
        under = any(part["x"] <= extra["x"] and x2 <= part["x"] + part["width"] for part in row)
        between = strip_rows and floor is not None and strip_rows[-1]["y"] < extra["y"] < floor
        if not under or not between:
            wrong.append(f"{extra['name']} at ({um(extra['x']):.3f}, {um(extra['y']):.3f}) um lies beside the "
                         "partitions or outside the gap between the strip and the band")
    occupied = [name for name, comp in design["components"].items()
                if comp["master"] != settings["partition_module"] and comp["y"] is not None
                and strip_rows and floor is not None and strip_rows[-1]["y"] < comp["y"] < floor]
    wrong += [f"{name} stands between the strip and the band" for name in sorted(occupied)[:20]]
    report("partition rows", not wrong,
           f"{len(design['partition_rows'])} rows under the partitions, none holding a cell", wrong)

    check_pins(design, settings, core, row, band_bottom, partition_pins)
    check_lane_buffers(design, settings, sizes, strip_rows)
    check_layers(design, settings)


def check_pins(design, settings, core, row, band_bottom, partition_pins):
    units = design["units"]
    um = lambda value: value / units
    llx, lly, urx, ury = design["die"]
    west_patterns = settings["west_pins"].split()
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def bus(prefix):
        bits = {}
        for name in signals:
            match = re.match(r"(" + prefix + r"\w*)\[(\d+)\]$", name)
            if match:
                bits.setdefault(match.group(1), []).append((int(match.group(2)), name))
            elif name.startswith(prefix):
                bits.setdefault(name, []).append((0, name))
        return bits

    unplaced = [name for name, pin in signals.items() if pin["at"] is None]
    report("pins placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)} signal pins placed", unplaced)
    signals = {name: pin for name, pin in signals.items() if pin["at"] is not None}

    # pipe pins: north edge, pipe p in quarter p
    quarter = (core[2] - core[0]) / PIPES
    wrong = []
    total = 0
    for base, bits in sorted(bus("pipe_").items()):
        share = max(1, len(bits) // PIPES)
        for bit, name in bits:
            total += 1
            x, y = signals[name]["at"]
            pipe = bit // share
            if abs(y - ury) > signals[name]["reach"]:
                wrong.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) um is not on the north edge")
            low = core[0] + pipe * quarter
            if not low <= x <= low + quarter:
                wrong.append(f"{name} of pipe {pipe} at x = {um(x):.3f} um is outside "
                             f"{um(low):.3f} to {um(low + quarter):.3f} um")
    report("pipe pins", total and not wrong,
           f"{total} on the north edge, pipe p in quarter p of {um(quarter):.3f} um" if not wrong
           else f"{counted(len(wrong), 'fault')} in {total} pins", wrong or ["no pipe_ pins"])

    # lane pins: south edge, under the partition pin of the lane and on its layer
    wrong = []
    total = 0
    parts = {part["name"]: part for part in row}
    for name, pin in sorted(signals.items()):
        if not name.startswith("lane_"):
            continue
        total += 1
        x, y = pin["at"]
        if abs(y - lly) > pin["reach"]:
            wrong.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) um is not on the south edge")
        target = lane_pin(name, settings["partition_prefix"])
        if target is None or target[0] not in parts:
            wrong.append(f"{name} is no bit of a lane bus of {' '.join(LANE_BUSES)} with a partition")
            continue
        part = parts[target[0]]
        shape = partition_pins.get(target[1])
        if shape is None or shape["box"] is None:
            wrong.append(f"{name}: {settings['partition_module']} has no pin {target[1]} with a shape")
            continue
        low, high = placed_x(part, [round(value * units) for value in shape["box"]])
        if not low <= x <= high:
            wrong.append(f"{name} at x = {um(x):.3f} um is not under {part['name']}/{target[1]}, "
                         f"{um(low):.3f} to {um(high):.3f} um")
        if pin["layers"] != sorted(shape["layers"]):
            wrong.append(f"{name} on {' '.join(pin['layers'])}, {part['name']}/{target[1]} on {' '.join(sorted(shape['layers']))}")
    report("lane pins", total and not wrong,
           f"{total} on the south edge, each under its partition pin and on its layer" if not wrong
           else f"{counted(len(wrong), 'fault')} in {total} pins", wrong or ["no lane_ pins"])

    # clocks, resets, register port and test: west edge, beside the band
    wrong = []
    west = [name for name in signals if any(fnmatch.fnmatchcase(name, pattern) for pattern in west_patterns)]
    for name in sorted(west):
        x, y = signals[name]["at"]
        if abs(x - llx) > signals[name]["reach"]:
            wrong.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) um is not on the west edge")
        elif not band_bottom <= y <= core[3]:
            wrong.append(f"{name} at y = {um(y):.3f} um is outside the band, {um(band_bottom):.3f} to {um(core[3]):.3f} um")
    named = [pattern for pattern in west_patterns
             if not any(fnmatch.fnmatchcase(name, pattern) for name in signals)]
    wrong += [f"no pin matches {pattern}" for pattern in named]
    span = [signals[name]["at"][1] for name in west]
    report("west pins", west and not wrong,
           f"{len(west)} ({' '.join(west_patterns)}) on the west edge, y = {um(min(span)):.3f} to {um(max(span)):.3f} um"
           if west and not wrong else f"{counted(len(wrong), 'fault')} in {len(west)} pins", wrong or ["no west pins"])

    # every signal pin has a side
    sided = set(west) | {name for name in signals if name.startswith(("pipe_", "lane_"))}
    stray = sorted(set(signals) - sided)
    report("pin sides", not stray, f"{len(signals) - len(stray)} of {len(signals)} signal pins under a side rule", stray)

    # pin layers
    census = {}
    high = []
    for name, pin in signals.items():
        if not pin["layers"]:
            high.append(f"{name} has no layer")
        for layer in pin["layers"]:
            census[layer] = census.get(layer, 0) + 1
            if layer in POWER_LAYERS:
                high.append(f"{name} on {layer}")
    report("pin layers", not high,
           f"no signal pin on {' or '.join(POWER_LAYERS)} "
           f"({', '.join(f'{layer} {number}' for layer, number in sorted(census.items()))})"
           if not high else f"{counted(len(high), 'signal pin')} on {' or '.join(POWER_LAYERS)} or without a layer", high)


def check_lane_buffers(design, settings, sizes, strip_rows):
    units = design["units"]
    um = lambda value: value / units
    prefix = settings["partition_prefix"]
    components = design["components"]
    cells = {"INPUT": (settings["lane_input_buffer"], "A", "Y"),
             "OUTPUT": (settings["lane_output_buffer"], "Y", "A")}
    for cell, *_ in cells.values():
        if cell not in sizes:
            raise InputError(f"no LEF size for {cell}")

    # nets by the cell pins and ports on them
    net_of = {}
    for net, pins in design["connections"].items():
        for pin in pins:
            net_of[pin] = net

    wrong = []
    buffers = {}
    ports = collections.defaultdict(list)
    lanes = sorted(name for name, pin in design["pins"].items()
                   if name.startswith("lane_") and pin["use"] not in ("POWER", "GROUND"))
    for port in lanes:
        target = lane_pin(port, prefix)
        direction = design["pins"][port]["direction"]
        if target is None or direction not in cells:
            wrong.append(f"{port} ({direction}) has no lane buffer rule")
            continue
        if design["pins"][port]["at"] is None:
            wrong.append(f"{port} is not placed")
            continue
        ports[target[0]].append(port)
        cell, outer, inner = cells[direction]
        net = net_of.get(("PIN", port))
        others = [pin for pin in design["connections"].get(net, []) if pin != ("PIN", port)]
        buffer = others[0][0] if len(others) == 1 else None
        if buffer is None or others[0][1] != outer or not buffer.startswith(LANE_BUFFER_PREFIX) \
                or components.get(buffer, {}).get("master") != cell:
            found = " ".join(f"{inst}/{pin}" for inst, pin in others[:3]) or "nothing"
            wrong.append(f"{port} meets {found}, not one {cell} {LANE_BUFFER_PREFIX}*/{outer}")
            continue
        inside = [pin for pin in design["connections"].get(net_of.get((buffer, inner)), []) if pin != (buffer, inner)]
        if inside != [target]:
            found = " ".join(f"{inst}/{pin}" for inst, pin in inside[:3]) or "nothing"
            wrong.append(f"{port}: {buffer}/{inner} reaches {found}, not {target[0]}/{target[1]} alone")
            continue
        if buffer in buffers:
            wrong.append(f"{buffer} serves {buffers[buffer]} and {port}")
            continue
        buffers[buffer] = port
    spare = sorted(name for name, comp in components.items()
                   if name.startswith(LANE_BUFFER_PREFIX) and name not in buffers)
    wrong += [f"{name} ({components[name]['master']}) serves no lane port" for name in spare[:DETAIL_LINES]]
    if len(spare) > DETAIL_LINES:
        wrong.append(f"{len(spare)} lane buffers serve no lane port")

    # placement: fixed on a strip row, centred on the port pin's column
    rows = {r["y"]: (index, r) for index, r in enumerate(strip_rows)}
    offsets = []
    turn_of = {}
    for buffer, port in sorted(buffers.items(), key=lambda item: item[1]):
        comp = components[buffer]
        if comp["status"] != "FIXED" or comp["x"] is None:
            wrong.append(f"{buffer} of {port} is {comp['status']}, not FIXED")
            continue
        where = f"{buffer} of {port} at ({um(comp['x']):.3f}, {um(comp['y']):.3f}) um"
        if comp["y"] not in rows:
            wrong.append(f"{where} is on no strip row")
            continue
        index, strip_row = rows[comp["y"]]
        turn_of[port] = index
        width = round(sizes[comp["master"]][0] * units)
        if comp["orient"] != strip_row["orient"]:
            wrong.append(f"{where} is {comp['orient']} on a row of {strip_row['orient']}")
        if (comp["x"] - strip_row["x"]) % strip_row["step"] \
                or not strip_row["x"] <= comp["x"] <= strip_row["x"] + strip_row["count"] * strip_row["step"] - width:
            wrong.append(f"{where} is off the sites of its row")
        offset = abs(comp["x"] + width / 2 - design["pins"][port]["at"][0])
        offsets.append(offset)
        if um(offset) > LANE_BUFFER_REACH_UM:
            wrong.append(f"{where} stands {um(offset):.3f} um from its pin at x = "
                         f"{um(design['pins'][port]['at'][0]):.3f} um (limit {LANE_BUFFER_REACH_UM})")

    # A partition's buffers take the strip rows in turn, in the order of its
    # pins. A port without its buffer keeps its turn, so one fault stays one.
    buffer_rows = int(settings["strip_buffer_rows"])
    served = {port: buffer for buffer, port in buffers.items()}
    for part, names in sorted(ports.items()):
        names.sort(key=lambda port: (design["pins"][port]["at"][0], port))
        by_row = collections.defaultdict(list)
        for position, port in enumerate(names):
            if port not in turn_of:
                continue
            by_row[turn_of[port]].append(port)
            if turn_of[port] != position % buffer_rows:
                wrong.append(f"{port}, pin {position} of {part} west to east, has its buffer on strip row "
                             f"{turn_of[port]}, not {position % buffer_rows}")
        for index, row_ports in sorted(by_row.items()):
            for west, east in zip(row_ports, row_ports[1:]):
                west_x, east_x = components[served[west]]["x"], components[served[east]]["x"]
                if east_x <= west_x:
                    wrong.append(f"{served[east]} of {east} at x = {um(east_x):.3f} um is not east of "
                                 f"{served[west]} of {west} at {um(west_x):.3f} um on strip row {index}")

    cells_used = collections.Counter(components[buffer]["master"] for buffer in buffers)
    worst = um(max(offsets)) if offsets else 0.0
    report("lane buffers", lanes and not wrong,
           f"{len(buffers)} of {len(lanes)} lane ports each through its own FIXED lane buffer to its partition pin "
           f"({', '.join(f'{cell} {number}' for cell, number in sorted(cells_used.items()))}), on {len(strip_rows)} "
           f"strip rows in turn in pin order, worst {worst:.3f} um from the pin (limit {LANE_BUFFER_REACH_UM})"
           if lanes and not wrong else f"{counted(len(wrong), 'fault')} in {len(lanes)} lane ports",
           wrong or ["no lane_ pins"])


def check_layers(design, settings):
    # the flow's own layer ranges
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report("flow layers", layer_number(signal_top) == SIGNAL_TOP_LAYER and 0 < layer_number(clock_top) <= SIGNAL_TOP_LAYER,
           f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, M{SIGNAL_TOP_LAYER} the top")

    # wires in a routed DEF
    if not design["wired_nets"]:
        unjudged.append("routing layers")
        print("---- routing layers: not judged: unrouted (no wires in NETS)")
        return
    high = [f"{number} segments on {layer}" for layer, number in sorted(design["wire_layers"].items())
            if layer_number(layer) > SIGNAL_TOP_LAYER or not layer_number(layer)]
    high += [f"{number} vias {via} reaching M{via_top_layer(via, design['vias'])}"
             for via, number in sorted(design["via_layers"].items())
             if via_top_layer(via, design["vias"]) > SIGNAL_TOP_LAYER]
    used = sorted(design["wire_layers"], key=layer_number)
    report("routing layers", not high,
           f"{design['wired_nets']} routed nets on {' '.join(used)}, none above M{SIGNAL_TOP_LAYER}"
           if not high else f"signal wiring above M{SIGNAL_TOP_LAYER}", high)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Hold the cluster top's placed or final DEF and the flow's settings to the "
                    "top's floorplan rules in the specification (section 9).")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", action="append", required=True,
                        help="folder holding the partition's LEF, then the kit's cell LEFs (repeat)")
    args = parser.parse_args()
    try:
        settings = read_settings(args.config)
        sizes, partition_pins = read_lefs(args.lef_dir, settings["partition_module"])
        design = read_def(args.def_file)
        check(design, settings, sizes, partition_pins)
    except (OSError, InputError, ValueError, IndexError, AttributeError, KeyError, TypeError) as error:
        report("input", False, f"could not read the design: {error}")
    if faults:
        print(f"check_top_floorplan: FAIL ({counted(len(faults), 'fault')})")
        return 1
    note = f" ({len(unjudged)} rule not judged: {', '.join(unjudged)})" if unjudged else ""
    print(f"check_top_floorplan: PASS{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

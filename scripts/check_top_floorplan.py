#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py: cluster top DEF against its floorplan rules
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

LANES              = 2
PIPES              = 4
CHANNEL_LIMIT_UM   = 12.0
SIGNAL_TOP_LAYER   = 7
POWER_LAYERS       = ("M8", "M9")
PARTITION_ORIENT   = "N"                     # R0, as the partition was drawn
PLACED_STATUSES    = ("FIXED", "PLACED")
DETAIL_LINES       = 6

REQUIRED_SETTINGS = ("top_module", "partition_module", "partition_count", "partition_prefix",
                     "partition_grid", "least_channel", "core_margin", "band_height",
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


def read_lef_sizes(lef_dir):
    sizes = {}
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        raise InputError(f"no LEF in {lef_dir}")
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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
    design = {"units": None, "die": None, "name": None, "rows": [], "components": {},
              "pins": {}, "vias": {}, "wire_layers": {}, "via_layers": {}, "wired_nets": 0,
              "declared": {}, "sections": set()}
    section = None
    statement = []
    net_wired = False
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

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
                match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line.strip())
                if not match:
                    raise InputError(f"unreadable row: {line.strip()}")
                design["rows"].append([int(value) for value in match.groups()])
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue

        # signal wiring, line by line, because a routed top has millions of segments
        if section == "NETS":
            if words[0] == "-":
                net_wired = False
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
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s*" + point + r"\s*" + point, text)
            design["pins"][name] = {
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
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
    if len(design["components"]) != design["declared"]["COMPONENTS"]:
        raise InputError(f"read {len(design['components'])} components of {design['declared']['COMPONENTS']}")
    if len(design["pins"]) != design["declared"]["PINS"]:
        raise InputError(f"read {len(design['pins'])} pins of {design['declared']['PINS']}")
    if design.get("nets", 0) != design["declared"]["NETS"]:
        raise InputError(f"read {design.get('nets', 0)} nets of {design['declared']['NETS']}")
    if not design["rows"]:
        raise InputError(f"{path} has no rows, so its core is unknown")
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check(design, settings, sizes):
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

    # The flow removes the rows under the partitions, so the rows give the
    # core's west, east and north edges, and the south edge is the margin.
    margin = round(float(settings["core_margin"]) * units)
    heights = sorted({row[1] for row in design["rows"]})
    if len(heights) < 2:
        raise InputError("fewer than two rows, so the row height is unknown")
    core = [min(row[0] for row in design["rows"]),
            lly + margin,
            max(row[0] + row[2] * row[4] for row in design["rows"]),
            heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))]
    north_margin = ury - core[3]
    report("die", urx > llx and ury > lly and north_margin == margin,
           f"rectangle {um(urx - llx):.3f} x {um(ury - lly):.3f} um, core ({um(core[0]):.3f}, {um(core[1]):.3f}) "
           f"to ({um(core[2]):.3f}, {um(core[3]):.3f}) um, north margin {um(north_margin):.3f} um "
           f"against core_margin {um(margin):.3f} um")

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

    # order west to east
    order = [part["name"] for part in sorted(row, key=lambda part: part["x"])]
    report("order", order == [part["name"] for part in row],
           f"west to east {' '.join(name[len(prefix):] for name in order)}")

    # south core edge
    lifted = [f"{part['name']} at y = {um(part['y']):.3f} um" for part in row if part["y"] != core[1]]
    report("south edge", not lifted,
           f"{len(row) - len(lifted)} of {len(row)} flush with the south core edge at y = {um(core[1]):.3f} um", lifted)

    # channels
    least = float(settings["least_channel"])
    ordered = sorted(row, key=lambda part: part["x"])
    channels = [um(east["x"] - (west["x"] + west["width"])) for west, east in zip(ordered, ordered[1:])]
    wrong = [f"{west['name']} to {east['name']}: {channel:.3f} um"
             for west, east, channel in zip(ordered, ordered[1:], channels)
             if not least <= channel < CHANNEL_LIMIT_UM]
    report("channels", not wrong,
           f"{' '.join(f'{channel:.3f}' for channel in channels)} um (at least {least}, under {CHANNEL_LIMIT_UM})", wrong)

    # band north of the row
    band_bottom = max(part["y"] + part["height"] for part in row)
    band = um(core[3] - band_bottom)
    band_height = float(settings["band_height"])
    report("band", band >= band_height - 0.0005,
           f"{band:.3f} um north of the row (at least {band_height})")

    check_pins(design, settings, core, row, band_bottom)
    check_layers(design, settings)


def check_pins(design, settings, core, row, band_bottom):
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

    # lane pins: south edge, below partition l / LANES
    wrong = []
    total = 0
    lanes = LANES * len(row)
    for base, bits in sorted(bus("lane_").items()):
        share = max(1, len(bits) // lanes)
        for bit, name in bits:
            total += 1
            x, y = signals[name]["at"]
            lane = bit // share
            part = row[lane // LANES] if lane // LANES < len(row) else None
            if abs(y - lly) > signals[name]["reach"]:
                wrong.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) um is not on the south edge")
            if part is None:
                wrong.append(f"{name} of lane {lane} has no partition")
                continue
            middle = part["x"] + part["width"] / 2
            low, high = (part["x"], middle) if lane % LANES == 0 else (middle, part["x"] + part["width"])
            if not low <= x <= high:
                wrong.append(f"{name} of lane {lane} at x = {um(x):.3f} um is outside its half of "
                             f"{part['name']}, {um(low):.3f} to {um(high):.3f} um")
    report("lane pins", total and not wrong,
           f"{total} on the south edge, each below its lane's half of its partition" if not wrong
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
    parser.add_argument("--lef-dir", required=True, help="folder holding the partition's LEF")
    args = parser.parse_args()
    try:
        settings = read_settings(args.config)
        sizes = read_lef_sizes(args.lef_dir)
        design = read_def(args.def_file)
        check(design, settings, sizes)
    except (OSError, InputError, ValueError, IndexError, AttributeError) as error:
        report("input", False, f"could not read the design: {error}")
    if faults:
        print(f"check_top_floorplan: FAIL ({counted(len(faults), 'fault')})")
        return 1
    note = f" ({len(unjudged)} rule not judged: {', '.join(unjudged)})" if unjudged else ""
    print(f"check_top_floorplan: PASS{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization is counted as cells, taps and macros over the core. The placed
# design lies about 1.5 points under the routed one, which has its clock tree
# and hold buffers.
UTILIZATION_TARGET    = 63.0
UTILIZATION_TOLERANCE = 3.0
SIGNAL_TOP_LAYER      = 6
CLOCK_OFF_MIDDLE_UM   = 2.0
LANES                 = 2
SCAN_CHAINS           = 4
NORTH_PREFIXES        = ("grant_", "queue_", "egress_", "cfgbus_", "scan_")
LANE_MACRO_ORIENT     = {0: "FN", 1: "N"}     # lane 0 mirrored (MY), lane 1 as drawn (R0)

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def ok(text):
    print("ok   " + text)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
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


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][clean(name)] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][clean(match.group(1))] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][clean(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "reach": max(abs(int(value)) for value in layer.groups()[1:]) if layer else 0,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            pins = [(clean(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            design["nets"][clean(name.group(1))] = pins
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                design["wire_layers"].add(layer)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    design["blockages"].append([int(value) for value in rect.groups()])
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def check(design, settings, sizes):
    units = design["units"]
    llx, lly, urx, ury = design["die"]
    margin = float(settings.get("core_margin", 0)) * units
    core = (llx + margin, lly + margin, urx - margin, ury - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    width = (urx - llx) / units
    height = (ury - lly) / units

    # the flow's own targets
    if abs(float(settings.get("target_utilization", 0)) * 100 - UTILIZATION_TARGET) > 0.1:
        fail(f"the flow sizes the outline for {settings.get('target_utilization')}, not {UTILIZATION_TARGET / 100}")
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        fail(f"the flow stitches {settings.get('scan_chains')} chains, not {SCAN_CHAINS}")

    # outline
    if height > width:
        ok(f"outline {width:.2f} x {height:.2f} um, taller than wide")
    else:
        fail(f"outline {width:.2f} x {height:.2f} um is not taller than wide")

    # utilization: cells, taps and macros over the core
    used = 0.0
    unknown = set()
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
        if master.startswith("fakeregfile"):
            macros[name] = (master, x, y, orient)
    if unknown:
        fail(f"no LEF size for {sorted(unknown)[:5]}")
    utilization = 100.0 * used / core_area
    if abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE:
        ok(f"utilization {utilization:.1f}% (target {UTILIZATION_TARGET}% +/- {UTILIZATION_TOLERANCE})")
    else:
        fail(f"utilization {utilization:.1f}% is outside {UTILIZATION_TARGET}% +/- {UTILIZATION_TOLERANCE}")

    # macro columns, orientation and keep-outs
    pattern = re.compile(settings.get("lane_pattern", r"lane[^0-9]*([0-9]+)"))
    halo_pins = float(settings.get("macro_halo_pins", 0)) * units
    halo = float(settings.get("macro_halo", 0)) * units
    if float(settings.get("hold_room", 0)) <= 0:
        fail("the flow keeps no hold-buffer room at the macro pins")
    if len(macros) != 6 * LANES:
        fail(f"{len(macros)} register-file macros placed, {6 * LANES} expected")
    for name, (master, x, y, orient) in sorted(macros.items()):
        match = pattern.search(name)
        if not match or x is None:
            fail(f"macro {name} is unplaced or belongs to no lane")
            continue
        lane = int(match.group(1))
        mwidth, mheight = (value * units for value in sizes[master])
        if orient != LANE_MACRO_ORIENT.get(lane):
            fail(f"macro {name} of lane {lane} has orientation {orient}, {LANE_MACRO_ORIENT.get(lane)} expected")
        edge_gap = x - core[0] if lane == 0 else core[2] - (x + mwidth)
        if abs(edge_gap) > 0.1 * units:
            fail(f"macro {name} of lane {lane} stands {edge_gap / units:.2f} um off its core edge")
        # halo: no cell inside the box, wider on the pin side
        west = halo if lane == 0 else halo_pins
        east = halo_pins if lane == 0 else halo
        box = (x - west, y - halo, x + mwidth + east, y + mheight + halo)
        intruders = [other for other, (omaster, ox, oy, _) in design["components"].items()
                     if other != name and ox is not None and omaster in sizes
                     and not omaster.startswith("fakeregfile")
                     and ox < box[2] and ox + sizes[omaster][0] * units > box[0]
                     and oy < box[3] and oy + sizes[omaster][1] * units > box[1]]
        if intruders:
            fail(f"{len(intruders)} cells inside the halo of {name}, such as {intruders[0]}")
        # hold-buffer room: blocked up to the clock tree, which lifts it
        pin_side = x + mwidth + halo_pins if lane == 0 else x - halo_pins
        beside = [box for box in design["blockages"]
                  if box[1] <= y + mheight and box[3] >= y
                  and min(abs(box[0] - pin_side), abs(box[2] - pin_side)) < 1.0 * units]
        if design["blockages"] and not beside:
            fail(f"no hold-buffer room kept beside the pins of {name}")
    if macros and not failures:
        ok(f"{len(macros)} macros in lane columns, pins facing the logic, halos clear")

    # pin sides
    misplaced = []
    lane_bits = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        px, py = pin["at"]
        if layer_number(pin["layer"]) > SIGNAL_TOP_LAYER:
            misplaced.append(f"{name} on {pin['layer']}")
        if name.startswith("lane_"):
            if abs(py - lly) > pin["reach"]:
                misplaced.append(f"{name} not on the south edge")
            match = re.match(r"(\w+)\[(\d+)\]$", name)
            if match:
                base, bit = match.group(1), int(match.group(2))
                width_bits = sum(1 for other in design["pins"] if other.startswith(base + "["))
                lane = bit // max(1, width_bits // LANES)
                west_half = px < (llx + urx) / 2
                if west_half != (lane == 0):
                    misplaced.append(f"{name} of lane {lane} in the wrong half")
                lane_bits.setdefault(base, []).append((bit, px))
        elif name.startswith(NORTH_PREFIXES) or name in ("clk_core", "rst_core_n"):
            if abs(py - ury) > pin["reach"]:
                misplaced.append(f"{name} not on the north edge")
            if name == "clk_core" and abs(px - (llx + urx) / 2) > CLOCK_OFF_MIDDLE_UM * units:
                misplaced.append("clk_core not in the middle of the north edge")
    for base, bits in lane_bits.items():
        order = [bit for bit, _ in sorted(bits, key=lambda item: item[1])]
        for lane in range(LANES):
            share = len(order) // LANES
            lane_order = [bit for bit in order if bit // max(1, share) == lane]
            if lane_order != sorted(lane_order):
                misplaced.append(f"{base} of lane {lane} not in bit order")
    if misplaced:
        for text in misplaced[:10]:
            fail("pin " + text)
        if len(misplaced) > 10:
            fail(f"{len(misplaced) - 10} more pin faults")
    else:
        ok(f"{len(design['pins'])} pins on their edges, lane pins in bit order")

    # routing layers
    top = settings.get("signal_layers", "").split("-")[-1]
    if layer_number(top) != SIGNAL_TOP_LAYER:
        fail(f"signal layers end at {top or 'nothing'}, M{SIGNAL_TOP_LAYER} expected")
    high = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > SIGNAL_TOP_LAYER)
    if high:
        fail(f"signal wires on {high}")
    if layer_number(top) == SIGNAL_TOP_LAYER and not high:
        ok(f"signals routed up to {top}")

    # scan chains
    check_chains(design, SCAN_CHAINS)


def check_chains(design, chains):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    def next_flop(net, seen):
        # through buffers and inverters that repair may have put on the way
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SI":
                found.append(inst)
            elif re.match(r"(BUF|HB|INV)", master) and inst not in seen:
                seen.add(inst)
                found += next_flop(drivers.get((inst, "Y")), seen)
        return found

    def reaches(net, end, seen):
        if net == end:
            return True
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if re.match(r"(BUF|HB|INV)", master) and inst not in seen:
                seen.add(inst)
                if reaches(drivers.get((inst, "Y")), end, seen):
                    return True
        return False

    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in components.items() if master.startswith("DFFHQN")]
    on_chain = set()
    lengths = []
    broken = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        complete = False
        while net is not None:
            if length and reaches(net, end, set()):
                complete = True
                break
            following = next_flop(net, set())
            if len(following) != 1 or following[0] in on_chain:
                break
            on_chain.add(following[0])
            length += 1
            net = drivers.get((following[0], "QN"))
        if not complete:
            fail(f"scan chain {chain} is broken after {length} flip-flops")
            broken.append(chain)
        lengths.append(length)
    missing = scan_flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    if plain_flops:
        fail(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[0]}")
    if not broken and not missing and not plain_flops:
        ok(f"{chains} scan chains of {lengths} flip-flops hold every flip-flop")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        check(design, read_settings(args.config), read_lef_sizes(args.lef_dir))
    except (OSError, AttributeError, ValueError) as error:
        fail(f"could not read the design: {error}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]

EDGES = [
    (r"s_pix_", "west"),
    (r"dct_", "east"),
    (r"m_dma_|s_axil_|axil_clk$|axil_rst_n$", "north"),
    (r"clk$|rst_n$|scan_en$|test_mode$|scan_in\[|scan_out\[", "south"),
]

FIRST_STAGE = re.compile(r"(^|[./])stage1($|[^0-9A-Za-z_])")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
CACHE = re.compile(r"^u_lane_(\d+)[./].*u_cache[./]u_ram[./]u_macro$")
STAGING = re.compile(r"^u_stage[./]u_ram_(\d)[./]u_macro$")
FIFO = re.compile(r"^u_fifo[./]u_ram[./]u_macro$")

# Aspect and utilization may drift this far from their targets.
ASPECT_TOLERANCE = 0.05
UTILIZATION_TOLERANCE = 0.02
DIE_LIMIT_UM2 = 7.0e6

# Outline frozen at RTL freeze, in um
FROZEN_DIE = (0.0, 0.0, 2770.56, 1742.58)
FROZEN_CORE = (10.08, 11.34, 2760.48, 1731.24)
OUTLINE_TOLERANCE_UM = 0.005


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<28} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+([^\[\s{][^\s]*)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_overlaid_settings(paths):
    # Later files go over earlier ones, as the flow sources them
    settings = {}
    for path in paths:
        settings.update(read_settings(path))
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                body = []
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            if section:
                body.append(line)
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("- "):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
            design["components"][name] = (words[2], place)
        elif section == "PINS":
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            place = (float(match.group(2)), float(match.group(3))) if match else None
            design["pins"][name] = (layers, place, use.group(1) if use else "SIGNAL")
        elif section == "NETS":
            # A routed DEF gives wiring after the connections, with points in the same brackets
            connections = statement.split(" + ", 1)[0]
            design["nets"][name] = [
                (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)
            ]
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def core_box(design, row_height):
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count, step in design["rows"]:
        boxes.append((x, y, x + count * step, y))
    height = row_height * dbu
    return (
        min(box[0] for box in boxes) / dbu,
        min(box[1] for box in boxes) / dbu,
        max(box[2] for box in boxes) / dbu,
        (max(box[3] for box in boxes) + height) / dbu,
    )


def instance_box(design, sizes, name):
    master, place = design["components"][name]
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def area_of(design, sizes):
    cells = 0.0
    macros = 0.0
    for master, _ in design["components"].values():
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_settings(report, settings, frozen_die, frozen_core, lanes):
    expected = {
        "core_llx": f"{frozen_core[0]:.2f}",
        "core_lly": f"{frozen_core[1]:.2f}",
        "core_width": f"{frozen_core[2] - frozen_core[0]:.2f}",
        "core_height": f"{frozen_core[3] - frozen_core[1]:.2f}",
        "die_width": f"{frozen_die[2]:.2f}",
        "die_height": f"{frozen_die[3]:.2f}",
        "signal_layers": "Metal2-Metal5",
        "scan_chains_core": "16",
        "scan_chains_axil": "1",
        "lane_count": str(lanes),
    }
    for key, value in expected.items():
        report.check(settings.get(key) == value, f"setting {key}", f"{settings.get(key)} (want {value})")
    report.check(float(settings.get("macro_halo", 0)) >= 20.0, "setting macro_halo", f"{settings.get('macro_halo')} um")
    report.check(float(settings.get("macro_channel", 0)) >= 60.0, "setting macro_channel", f"{settings.get('macro_channel')} um")
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    report.check(clock_top in ("Metal5", "TopMetal1"), "setting clock_layers", settings.get("clock_layers"))


def check_outline(report, design, sizes, start, settings, frozen_die, frozen_core):
    llx, lly, urx, ury = core_box(design, float(settings["row_height"]))
    width, height = urx - llx, ury - lly
    aspect = width / height
    report.check(abs(aspect - 1.6) <= 1.6 * ASPECT_TOLERANCE, "core aspect", f"{width:.1f} x {height:.1f} um, {aspect:.3f}")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / design["dbu"] ** 2
    die_um = [value / design["dbu"] for value in die]
    for label, found, frozen in (("frozen die", die_um, frozen_die), ("frozen core", (llx, lly, urx, ury), frozen_core)):
        report.check(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(found, frozen)), label,
                     f"{' '.join(f'{value:.2f}' for value in found)} (want {' '.join(f'{value:.2f}' for value in frozen)})")
    report.check(die_area < DIE_LIMIT_UM2, "die area", f"{die_area / 1e6:.3f} mm2 (limit 7)")
    if start is not None:
        cells, macros = area_of(start, sizes)
        utilization = (cells + macros) / (width * height)
        report.check(abs(utilization - 0.62) <= UTILIZATION_TOLERANCE, "starting utilization",
                     f"{utilization:.3f} ({cells:.0f} + {macros:.0f} um2 over {width * height:.0f})")
    cells, macros = area_of(design, sizes)
    print(f"INFO  placed utilization         {(cells + macros) / (width * height):.3f}")
    return llx, lly, urx, ury


def check_macros(report, design, sizes, core, settings):
    llx, lly, urx, ury = core
    halo = float(settings.get("macro_halo", 20))
    channel = float(settings.get("macro_channel", 60))
    row = float(settings["row_height"])
    macros = {name: instance_box(design, sizes, name) for name, (master, _) in design["components"].items()
              if master.startswith("RM_IHPSG13")}
    lanes = int(settings.get("lane_count", 7))
    north_lanes = int(settings.get("north_lanes", 3))
    report.check(len(macros) == lanes + 3, "macro count", f"{len(macros)} for {lanes} lanes")

    for name, box in macros.items():
        orient = design["components"][name][1][2]
        inside = box[0] >= llx - 0.01 and box[1] >= lly - 0.01 and box[2] <= urx + 0.01 and box[3] <= ury + 0.01
        match = CACHE.match(name)
        if match and int(match.group(1)) < north_lanes:
            report.check(inside and orient == "N" and ury - box[3] < row, f"cache {match.group(1)} north R0",
                         f"{orient} top gap {ury - box[3]:.2f} um")
        elif match:
            report.check(inside and orient == "FS" and box[1] - lly < row, f"cache {match.group(1)} south MX",
                         f"{orient} bottom gap {box[1] - lly:.2f} um")
        elif FIFO.match(name):
            report.check(inside and orient == "N" and ury - box[3] < row and urx - box[2] < 1.0,
                         "FIFO north-east R0", f"{orient} at {box[0]:.1f} {box[1]:.1f}")
        elif not STAGING.match(name):
            report.check(False, "macro name", f"{name} matches no unit")

    staging = {STAGING.match(name).group(1): box for name, box in macros.items() if STAGING.match(name)}
    if len(staging) == 2:
        orients = {STAGING.match(name).group(1): design["components"][name][1][2]
                   for name in macros if STAGING.match(name)}
        upper = max(staging, key=lambda index: staging[index][1])
        lower = min(staging, key=lambda index: staging[index][1])
        gap = staging[upper][1] - staging[lower][3]
        middle = (staging[upper][1] + staging[lower][3]) / 2.0
        facing = orients[upper] == "N" and orients[lower] == "FS"
        east = all(urx - box[2] < 1.0 for box in staging.values())
        centered = abs(middle - (lly + ury) / 2.0) < 0.1 * (ury - lly)
        report.check(facing and east and centered and gap >= channel, "staging east, facing",
                     f"upper {orients[upper]} lower {orients[lower]} channel {gap:.1f} um, centre {middle:.1f} um")
    else:
        report.check(False, "staging east, facing", f"{len(staging)} staging macros")

    names = sorted(macros)
    narrow = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = macros[names[first]], macros[names[second]]
            spacing = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if spacing < channel:
                narrow.append(f"{names[first]}/{names[second]} {spacing:.1f}")
    report.check(not narrow, "macro channels", f"{len(narrow)} under {channel} um {' '.join(narrow[:3])}")

    intruders = []
    dbu = design["dbu"]
    for name, (master, place) in design["components"].items():
        if master.startswith("RM_IHPSG13") or place is None:
            continue
        width, height = sizes[master]
        x, y = place[0] / dbu, place[1] / dbu
        for macro, box in macros.items():
            if x + width > box[0] - halo + 0.01 and x < box[2] + halo - 0.01 and \
               y + height > box[1] - halo + 0.01 and y < box[3] + halo - 0.01:
                intruders.append(f"{name} in {macro}")
    report.check(not intruders, "macro halos", f"{len(intruders)} cells inside a {halo} um halo {' '.join(intruders[:2])}")

    caches = {CACHE.match(name).group(1): box for name, box in macros.items() if CACHE.match(name)}
    north_lanes = int(settings.get("north_lanes", 3))
    middle = (lly + ury) / 2.0
    for lane, box in sorted(caches.items()):
        prefix = re.compile(rf"^u_lane_{lane}[./]")
        places = [place for cell, (master, place) in design["components"].items()
                  if prefix.match(cell) and place and not master.startswith("RM_IHPSG13")]
        if not places:
            report.check(False, f"lane {lane} under its cache", "no cells of the lane")
            continue
        x = sum(place[0] for place in places) / len(places) / dbu
        y = sum(place[1] for place in places) / len(places) / dbu
        north = int(lane) < north_lanes
        row = {other: cache for other, cache in caches.items() if (int(other) < north_lanes) == north}
        nearest = min(row, key=lambda other: abs((row[other][0] + row[other][2]) / 2.0 - x))
        side = y > middle if north else y < middle
        report.check(nearest == lane and side, f"lane {lane} {'under' if north else 'over'} its cache",
                     f"lane centre {x:.1f} {y:.1f} um, nearest cache {nearest}")


def check_pins(report, design, settings):
    die = [value / design["dbu"] for value in design["die"]]
    wrong = []
    supply_layers = set()
    signal_layers = set()
    for name, (layers, place, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            supply_layers.update(layers)
            continue
        signal_layers.update(layers)
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place[0] / design["dbu"], place[1] / design["dbu"]
        edge = {abs(x - die[0]) < 1: "west", abs(x - die[2]) < 1: "east",
                abs(y - die[1]) < 1: "south", abs(y - die[3]) < 1: "north"}.get(True, "inside")
        wanted = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if wanted != edge:
            wrong.append(f"{name} on {edge} (want {wanted})")
    report.check(not wrong, "pin edges", f"{len(wrong)} wrong {' '.join(wrong[:3])}")
    allowed = {"Metal2", "Metal3", "Metal4", "Metal5"}
    report.check(signal_layers <= allowed, "signal pin layers", " ".join(sorted(signal_layers)))
    report.check(supply_layers == {"TopMetal1"}, "supply pin layers", " ".join(sorted(supply_layers)))
    used = supply_layers | signal_layers | design["special_layers"]
    report.check("TopMetal2" not in used, "no TopMetal2", " ".join(sorted(design["special_layers"])))


def trace_clock(design, pins_of, port):
    reached = {}
    stack = [port]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = design["components"][instance][0]
            if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
                if pin == "CLK":
                    reached[instance] = port
                continue
            if master.startswith("RM_IHPSG13"):
                continue
            for other_pin, other_net in pins_of[instance].items():
                if other_pin in ("X", "Y", "GCLK", "Q"):
                    stack.append(other_net)
    return reached


def next_stages(design, pins_of, net, scan_out):
    # Scan inputs and the scan output reached through buffers and inverters
    targets = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin == scan_out:
                    targets.append(("PIN", inverted))
                continue
            master = design["components"][instance][0]
            if pin == "SCD":
                targets.append((instance, inverted))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                if output in pins_of[instance]:
                    stack.append((pins_of[instance][output], inverted != master.startswith("sg13g2_inv")))
    return targets


def check_scan(report, design, settings):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance][pin] = net
    domain = trace_clock(design, pins_of, "clk")
    for instance, clock in trace_clock(design, pins_of, "axil_clk").items():
        domain[instance] = "both" if instance in domain else clock

    flops = {name for name, (master, _) in design["components"].items() if master.startswith("sg13g2_sdf")}
    plain = [name for name, (master, _) in design["components"].items() if master.startswith("sg13g2_df")]
    report.check(not plain, "every flop scanned", f"{len(plain)} without scan {' '.join(plain[:2])}")

    core_count = int(settings.get("scan_chains_core", 16))
    total = core_count + int(settings.get("scan_chains_axil", 1))
    chained = set()
    lengths = defaultdict(list)
    for index in range(total):
        wanted = "clk" if index < core_count else "axil_clk"
        net = f"scan_in[{index}]"
        chain = []
        problem = None
        for _ in range(len(flops) + 1):
            targets = next_stages(design, pins_of, net, f"scan_out[{index}]")
            if len(targets) != 1:
                problem = f"net {net} reaches {len(targets)} scan inputs or outputs"
                break
            instance, inverted = targets[0]
            if inverted:
                problem = f"net {net} reaches {instance} inverted"
                break
            if instance == "PIN":
                break
            chain.append(instance)
            net = pins_of[instance].get("Q")
            if net is None:
                problem = f"{instance} drives nothing"
                break
        else:
            problem = "loop"
        if problem or not chain:
            report.check(False, f"chain {index}", problem or "empty")
            continue
        clocks = {domain.get(instance, "none") for instance in chain}
        ends_first = bool(FIRST_STAGE.search(chain[-1]))
        report.check(clocks == {wanted} and not ends_first, f"chain {index}",
                     f"{len(chain)} flops on {' '.join(sorted(clocks))}, ends on {chain[-1]}")
        chained.update(chain)
        lengths[wanted].append(len(chain))

    # Spare flops are added after stitching and stay off the chains.
    spares = {name for name in flops if SPARE_FLOP.match(name)}
    missing = flops - chained - spares
    report.check(not missing, "every flop chained", f"{len(missing)} left out {' '.join(sorted(missing)[:2])}")
    names = sorted(spares)
    for first in range(0, len(names), 6):
        print(f"INFO  spare flops {' '.join(names[first:first + 6])}")
    on_chains = sorted(spares & chained)
    report.check(not on_chains, "spare flops off the chains",
                 f"{len(spares) - len(on_chains)} of {len(spares)} off"
                 + (f", on chains {' '.join(on_chains[:3])}" if on_chains else ""))
    for clock, values in lengths.items():
        report.check(max(values) - min(values) <= 1, f"chain balance {clock}", f"{min(values)} to {max(values)} flops")


# ----------------------------------------------------------------------------
# Clock trunk on the routed layout
# ----------------------------------------------------------------------------
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal5", "TopMetal1")
# Wire below the trunk layers is allowed only as the way down to a cell pin.
TRUNK_LOW_SHARE = 0.02


def read_routed(path):
    routed = {"dbu": None, "trunk": {}, "straps": [], "clock_pin": None}
    section = None
    text = []

    def finish(statement):
        if section == "NETS" and "NONDEFAULTRULE " + TRUNK_RULE in statement:
            routed["trunk"][statement.split()[1]] = segments(statement)
        elif section == "SPECIALNETS":
            for width, x1, y1, x2, y2 in re.findall(
                    r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
                routed["straps"].append((float(x1), float(width)))
        elif section == "PINS" and statement.split()[1] == "clk":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            routed["clock_pin"] = float(match.group(1)) if match else None

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                routed["dbu"] = float(words[3])
            if words[0] in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                if text:
                    finish(" ".join(text))
                section, text = None, []
                continue
            if section:
                if words[0] == "-" and text:
                    finish(" ".join(text))
                    text = []
                text.append(line.strip())
    return routed


def segments(statement):
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
        layer = part.split()[0]
        x = y = None
        for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            if x is not None:
                found.append((layer, x, y, nx, ny))
            x, y = nx, ny
    return found


def check_trunk(report, routed, settings):
    dbu = routed["dbu"]
    trunk = routed["trunk"]
    report.check(bool(trunk), "trunk nets", f"{len(trunk)} nets with rule {TRUNK_RULE}")
    if not trunk:
        return
    totals = defaultdict(float)
    for net, pieces in trunk.items():
        for layer, x1, y1, x2, y2 in pieces:
            totals[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
    length = sum(totals.values())
    for layer in sorted(totals):
        print(f"INFO  trunk wire {layer:<10}       {totals[layer]:9.1f} um  {100 * totals[layer] / length:5.1f}%")
    low = sum(value for layer, value in totals.items() if layer not in TRUNK_LAYERS)
    report.check(low <= TRUNK_LOW_SHARE * length, "trunk layers",
                 f"{length - low:.0f} of {length:.0f} um on {' and '.join(TRUNK_LAYERS)}, {low:.0f} um below")

    # Every TopMetal1 run of the trunk keeps clear of the TopMetal1 straps.
    straps = routed["straps"]
    strap_half = max((width for _, width in straps), default=0.0) / 2.0
    inside = 0
    for net, pieces in trunk.items():
        for layer, x1, y1, x2, y2 in pieces:
            if layer == "TopMetal1" and x1 == x2 and y1 != y2:
                if any(abs(x1 - centre) < strap_half for centre, _ in straps):
                    inside += 1
    report.check(bool(straps) and inside == 0, "trunk between straps",
                 f"{inside} TopMetal1 runs on a strap, {len(straps)} straps")

    # The trunk leaves the clock pin north on TopMetal1 in the pin's own gap.
    pin_x = routed["clock_pin"]
    centres = sorted(centre for centre, _ in straps)
    if pin_x is None or not centres:
        report.check(False, "clock pin gap", "no clock pin or no straps")
        return
    left = max((centre for centre in centres if centre <= pin_x), default=None)
    right = min((centre for centre in centres if centre > pin_x), default=None)
    if left is None or right is None or pin_x - left < strap_half or right - pin_x < strap_half:
        report.check(False, "clock pin gap", f"pin at {pin_x / dbu:.2f} um is not between two straps")
        return
    vertical = [(abs(y2 - y1), x1) for net in ("clk",) + tuple(n for n in trunk if n.startswith("clknet_0_"))
                for layer, x1, y1, x2, y2 in trunk.get(net, []) if layer == "TopMetal1" and x1 == x2]
    longest = max(vertical, default=(0.0, None))
    in_gap = longest[1] is not None and left + strap_half < longest[1] < right - strap_half
    report.check(in_gap, "trunk in the pin's gap",
                 f"gap {(left + strap_half) / dbu:.2f} to {(right - strap_half) / dbu:.2f} um, "
                 f"longest TopMetal1 run of the root {longest[0] / dbu:.0f} um at x "
                 f"{'none' if longest[1] is None else f'{longest[1] / dbu:.2f}'}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--start", help="DEF of the database that placement starts from")
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a file that goes over the ones before it "
                             "(default flow/config.tcl)")
    parser.add_argument("--routed", help="routed DEF, for the clock trunk")
    parser.add_argument("--lanes", type=int, default=7, help="lanes of the part")
    parser.add_argument("--frozen-die", type=float, nargs=4, default=FROZEN_DIE, metavar=("LLX", "LLY", "URX", "URY"),
                        help="die of the part's frozen outline, um")
    parser.add_argument("--frozen-core", type=float, nargs=4, default=FROZEN_CORE,
                        metavar=("LLX", "LLY", "URX", "URY"), help="core of the part's frozen outline, um")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_overlaid_settings(arguments.settings or ["flow/config.tcl"])
        sizes = read_sizes(LEFS)
        design = read_def(arguments.def_file)
        start = read_def(arguments.start) if arguments.start else None
        check_settings(report, settings, arguments.frozen_die, arguments.frozen_core, arguments.lanes)
        core = check_outline(report, design, sizes, start, settings, arguments.frozen_die, arguments.frozen_core)
        check_macros(report, design, sizes, core, settings)
        check_pins(report, design, settings)
        check_scan(report, design, settings)
        if arguments.routed:
            check_trunk(report, read_routed(arguments.routed), settings)
    except (OSError, KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL  check did not complete: {type(error).__name__} {error}")
        return 1
    if arguments.routed is None:
        print("FAIL  clock trunk not checked: no --routed DEF")
        report.failures += 1
    if arguments.start is None:
        print("FAIL  starting utilization not checked: no --start DEF")
        report.failures += 1
    print(f"{'PASS' if report.failures == 0 else 'FAIL'}  {report.failures} failed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

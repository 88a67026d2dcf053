#!/usr/bin/env python3
"""Tile and top outline"""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LEF_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
MEASURED = os.path.join(ROOT, "flow", "measured_area.mk")

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Utilization targets
TILE_UTILIZATION = 0.58
TOP_UTILIZATION = 0.52

# Tile margins, core to die
TILE_MARGIN_X = 4.8
TILE_MARGIN_Y = 3.78

# Top geometry, on the routing grid of 0.48 um across and 0.42 um up
TOP_MARGIN_X = 9.6
TOP_MARGIN_Y = 7.56
CHANNEL = 15.12
MIDDLE_CHANNEL = 37.8
END_STRIP = 15.12
FEEDER_WIDTH = 40.32
SRAM_GAP = 10.0
MIN_SRAM_GAP = 5.0

# Top TopMetal1 straps, one VDD strap centred in the SRAMs' short VDD! bars
TOP_STRAP_PITCH = 50.16
SRAM_VDD_STRAP = 19.0
SRAM_HALO = 10.08
# The logic column takes the width that 52% gives, the outline fixed at RTL
# freeze. At that width about 1,000 of the top's nets crossed each east-west
# cut before the top was arranged by tile slice (r28, r29, r31); by slice the
# busiest cut carries about 170 (Tracklet processor specification, Floorplan).
LOGIC_MIN_WIDTH = 0.0
SRAM_ORIENT = "R270"

TILE_COUNT = 4
RAW_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
QUEUE_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Column order, north to south
SRAM_COLUMN = ["u_raw0", "u_raw1", "u_trkq", "u_descq", "u_raw2", "u_raw3"]
SRAM_MASTER = {
    "u_raw0": RAW_MACRO, "u_raw1": RAW_MACRO, "u_raw2": RAW_MACRO,
    "u_raw3": RAW_MACRO, "u_trkq": QUEUE_MACRO, "u_descq": QUEUE_MACRO,
}


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def lef_size(master):
    path = os.path.join(SRAM_LEF_DIR, master + ".lef")
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % master, text, re.S)
    if not found:
        sys.exit("outline: no SIZE for %s in %s" % (master, path))
    return float(found.group(1)), float(found.group(2))


def read_measured():
    values = {}
    with open(MEASURED) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            found = re.fullmatch(r"(\w+)\s*=\s*([\d.]+)", line)
            if not found:
                sys.exit("outline: %s:%d unparsed: %s" % (MEASURED, number, line))
            values[found.group(1)] = float(found.group(2))
    for key in ("TILE_CELL_AREA_UM2", "TOP_CELL_AREA_UM2"):
        if key not in values:
            sys.exit("outline: %s lacks %s" % (MEASURED, key))
    return values


def derive():
    """Every size and position, in um, from the measured cell areas."""
    measured = read_measured()
    sram = {name: lef_size(SRAM_MASTER[name]) for name in SRAM_COLUMN}

    # Height from the SRAM column: turned R270, each stands as tall as its LEF width
    column = sum(width for width, _ in sram.values())
    core_height = column + (len(SRAM_COLUMN) - 1) * SRAM_GAP
    tile_height = snap((core_height - (TILE_COUNT - 1) * CHANNEL) / TILE_COUNT
                       - 2 * TILE_MARGIN_Y, ROW_HEIGHT, up=False) + 2 * TILE_MARGIN_Y
    tile_height = round(tile_height, 3)

    # Rows above the first tile and below the last, and a wider middle channel
    # where the clock enters, for the clock tree's buffers
    channels = [CHANNEL] * (TILE_COUNT - 1)
    channels[(TILE_COUNT - 1) // 2] = MIDDLE_CHANNEL
    core_height = round(TILE_COUNT * tile_height + sum(channels) + 2 * END_STRIP, 3)

    # Tile width from its cell area
    tile_core_height = tile_height - 2 * TILE_MARGIN_Y
    tile_core_width = snap(measured["TILE_CELL_AREA_UM2"] / TILE_UTILIZATION / tile_core_height,
                           SITE_WIDTH)
    tile_width = round(tile_core_width + 2 * TILE_MARGIN_X, 3)

    # Top width from its own cell area and the macro footprints
    sram_area = sum(width * height for width, height in sram.values())
    tile_area = TILE_COUNT * tile_width * tile_height
    needed = measured["TOP_CELL_AREA_UM2"] / TOP_UTILIZATION + tile_area + sram_area
    # Logic column against the tiles' east edges, SRAM column against the core's east edge
    logic_x = FEEDER_WIDTH + tile_width
    sram_depth = max(height for _, height in sram.values())
    core_width = snap(max(needed / core_height, logic_x + LOGIC_MIN_WIDTH + SRAM_HALO + sram_depth),
                      SITE_WIDTH)
    sram_x = snap(core_width - sram_depth, SITE_WIDTH, up=False)

    # Tiles north to south, each R0
    tiles = []
    for index in range(TILE_COUNT):
        y = core_height - END_STRIP - (index + 1) * tile_height - sum(channels[:index])
        tiles.append(("u_tile%d" % index, FEEDER_WIDTH, round(y, 3)))

    # SRAMs north to south with even gaps
    gap = (core_height - column) / (len(SRAM_COLUMN) - 1)
    if gap < MIN_SRAM_GAP:
        sys.exit("outline: SRAM gap of %.2f um is below %.1f" % (gap, MIN_SRAM_GAP))
    srams = []
    y = core_height
    for name in SRAM_COLUMN:
        height = sram[name][0]
        y -= height
        srams.append((name, SRAM_MASTER[name], round(sram_x, 3), snap(y, 0.42, up=False)))
        y -= gap

    strap_offset = round((sram_x + SRAM_VDD_STRAP) % TOP_STRAP_PITCH, 3)

    top_core_area = core_width * core_height
    top_free = top_core_area - tile_area - sram_area
    return {
        "tile_width": tile_width,
        "tile_height": tile_height,
        "tile_core": (TILE_MARGIN_X, TILE_MARGIN_Y, round(tile_width - TILE_MARGIN_X, 3),
                      round(tile_height - TILE_MARGIN_Y, 3)),
        "tile_utilization": measured["TILE_CELL_AREA_UM2"] / (tile_core_width * tile_core_height),
        "top_width": round(core_width + 2 * TOP_MARGIN_X, 3),
        "top_height": round(core_height + 2 * TOP_MARGIN_Y, 3),
        "top_core": (TOP_MARGIN_X, TOP_MARGIN_Y, round(core_width + TOP_MARGIN_X, 3),
                     round(core_height + TOP_MARGIN_Y, 3)),
        "top_utilization": measured["TOP_CELL_AREA_UM2"] / top_free,
        "tiles": [(name, round(x + TOP_MARGIN_X, 3), round(y + TOP_MARGIN_Y, 3))
                  for name, x, y in tiles],
        "srams": [(name, master, round(x + TOP_MARGIN_X, 3), round(y + TOP_MARGIN_Y, 3))
                  for name, master, x, y in srams],
        "sram_gap": gap,
        "strap_offset": strap_offset,
        "feeder": (TOP_MARGIN_X, round(TOP_MARGIN_X + FEEDER_WIDTH, 3)),
        "logic": (round(logic_x + TOP_MARGIN_X, 3), round(sram_x - SRAM_HALO + TOP_MARGIN_X, 3)),
        "measured": measured,
    }


def make_fragment(level):
    outline = derive()
    lines = ["# Generated by flow/outline.py from flow/measured_area.mk"]
    if level == "tkl_tile":
        lines += [
            "export DIE_AREA = 0 0 %.3f %.3f" % (outline["tile_width"], outline["tile_height"]),
            "export CORE_AREA = %.3f %.3f %.3f %.3f" % outline["tile_core"],
        ]
    else:
        lines += [
            "export DIE_AREA = 0 0 %.3f %.3f" % (outline["top_width"], outline["top_height"]),
            "export CORE_AREA = %.3f %.3f %.3f %.3f" % outline["top_core"],
            "export TKL_TILE_PLACES = %s" % " ".join(
                "%s:%.3f:%.3f" % tile for tile in outline["tiles"]),
            "export TKL_SRAM_PLACES = %s" % " ".join(
                "%s:%s:%.3f:%.3f" % sram for sram in outline["srams"]),
            "export TKL_TILE_HEIGHT = %.3f" % outline["tile_height"],
            "export TKL_TILE_WIDTH = %.3f" % outline["tile_width"],
            "export TKL_FEEDER_X = %.3f %.3f" % outline["feeder"],
            "export TKL_LOGIC_X = %.3f %.3f" % outline["logic"],
            "export TKL_SRAM_ORIENT = %s" % SRAM_ORIENT,
            "export TKL_STRAP_PITCH = %.2f" % TOP_STRAP_PITCH,
            "export TKL_STRAP_OFFSET = %.3f" % outline["strap_offset"],
        ]
    return "\n".join(lines) + "\n"


MEASURE_TCL = r"""
read_db $::env(TKL_MEASURE_ODB)
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "CELL_AREA_UM2 [format %.1f [expr {$area / $units / $units}]]"
"""


def measure_area(odb):
    if not os.path.exists(odb):
        sys.exit("outline: %s is missing" % odb)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE_TCL)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 script.name], capture_output=True, text=True, timeout=600, check=False,
                                env=dict(os.environ, TKL_MEASURE_ODB=odb))
    finally:
        os.unlink(script.name)
    found = re.search(r"^CELL_AREA_UM2 ([\d.]+)$", result.stdout, re.M)
    if result.returncode or not found:
        sys.exit("outline: measuring %s failed\n%s%s" % (odb, result.stdout[-2000:], result.stderr[-2000:]))
    return float(found.group(1))


def write_measured(tile_odb, top_odb):
    values = read_measured()
    sources = read_sources()
    if tile_odb:
        values["TILE_CELL_AREA_UM2"] = measure_area(tile_odb)
        sources["TILE_CELL_AREA_UM2"] = "measured on " + os.path.relpath(tile_odb, ROOT)
    if top_odb:
        values["TOP_CELL_AREA_UM2"] = measure_area(top_odb)
        sources["TOP_CELL_AREA_UM2"] = "measured on " + os.path.relpath(top_odb, ROOT)
    with open(MEASURED, "w") as handle:
        handle.write("# Generated by flow/outline.py measure: standard-cell area of each placed level\n")
        for key in ("TILE_CELL_AREA_UM2", "TOP_CELL_AREA_UM2"):
            handle.write("# %s\n%s = %.1f\n" % (sources.get(key, "first estimate"), key, values[key]))
    print("outline: wrote %s" % os.path.relpath(MEASURED, ROOT))


def read_sources():
    """The comment above each figure, which says where it came from."""
    sources = {}
    previous = None
    with open(MEASURED) as handle:
        for line in handle:
            found = re.fullmatch(r"(\w+)\s*=.*", line.strip())
            if found and previous:
                sources[found.group(1)] = previous
            previous = line.strip()[1:].strip() if line.startswith("#") else None
    return sources


def report():
    outline = derive()
    print("tile   %.3f x %.3f um, utilization %.1f%%" % (
        outline["tile_width"], outline["tile_height"], 100 * outline["tile_utilization"]))
    print("top    %.3f x %.3f um, utilization %.1f%% of the core less tiles and SRAMs" % (
        outline["top_width"], outline["top_height"], 100 * outline["top_utilization"]))
    for name, x, y in outline["tiles"]:
        print("%-8s R0   at %9.3f %9.3f" % (name, x, y))
    for name, master, x, y in outline["srams"]:
        print("%-8s %-4s at %9.3f %9.3f  %s" % (name, SRAM_ORIENT, x, y, master))
    print("SRAM gap %.2f um, logic column from x = %.3f to %.3f" % ((outline["sram_gap"],) + outline["logic"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("make")
    make.add_argument("level", choices=["tkl_tile", "tkl_top"])
    measure = sub.add_parser("measure")
    measure.add_argument("--tile", help="placed tile database")
    measure.add_argument("--top", help="placed top database")
    sub.add_parser("report")
    args = parser.parse_args()

    if args.command == "make":
        sys.stdout.write(make_fragment(args.level))
    elif args.command == "measure":
        if not args.tile and not args.top:
            sys.exit("outline: name --tile, --top or both")
        write_measured(args.tile, args.top)
    else:
        report()


if __name__ == "__main__":
    main()

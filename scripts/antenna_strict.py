"""Stricter antenna check of a level's GDS, with the wire and gates inside its macros.

The kit's antenna deck counts a net as protected at every metal once a driver
or diode joins it at any metal, so a gate inside a tile or an SRAM, whose net
a driver joins only on a higher metal, passes there; check_antennas in the
flow does not see inside macros at all. This check runs a copy of the kit's
deck, made at run time in the output folder, that keeps the kit's cumulative
ratios and limits but judges protection a layer at a time:
  - each layer's ratio is taken, as in the kit's deck, with the layers up to
    it joined, and beside it a flag of whether a diode or driver area over
    0.16 um2 is joined at that layer;
  - the cumulative ratio after each metal (or via) is held to the limit
    without a diode (Ant.b, Ant.d) where that layer's flag is 0, and to the
    limit with a diode (Ant.e, Ant.f) where it is 1.
A net that a driver joins only on Metal5 is so held to 200 up to Metal4.
The limits are the kit's, read from the report's own rule descriptions, and
every item of every rule fails the check.

Usage: python3 scripts/antenna_strict.py GDS TOPCELL OUTDIR [--threads N]
Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb, OUTDIR/klayout.log and
OUTDIR/summary.txt, and ends with 'ANTENNA PASS' or 'ANTENNA FAIL' (exit 1).
A missing tool or file, a deck that no longer matches the edits, a run that
fails or times out, a missing rule or an item without its ratio all fail.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TIMEOUT_S = 3 * 3600

# (text in the kit's deck, its replacement): each must match exactly once.
# Each layer's evaluation also flags a diode joined at that layer, and each
# cumulative check reads its own layer's flag in place of the net's.
EDITS = [
    ("    { var => eval(layer.to_s) },", "    { 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(#{var}) / area); put('#{ratio_name}_d', area(d) > 0.16 ? 1 : 0)\""),
    ("\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_b_ratio})\"",
     "\"(value('#{step[:add] || ratio}_d') == 0 && value('#{ratio}') >= #{ant_b_ratio})\""),
    ("\"(value('has_diode') == 1 && value('#{ratio}') >= #{ant_e_ratio})\"",
     "\"(value('#{step[:add] || ratio}_d') == 1 && value('#{ratio}') >= #{ant_e_ratio})\""),
    ("\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_d_ratio})\"",
     "\"(value('#{step[:add]}_d') == 0 && value('#{ratio}') >= #{ant_d_ratio})\""),
    ("\"(value('has_diode') == 1 && value('#{ratio}') >= #{ant_f_ratio})\"",
     "\"(value('#{step[:add]}_d') == 1 && value('#{ratio}') >= #{ant_f_ratio})\""),
]

METAL_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_KEYS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print(f"antenna_strict: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


def make_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if re.match(r"^\s*script_dir = ", line)]
    if len(hits) != 1:
        fail(f"the kit's deck sets script_dir on {len(hits)} lines, not one")
    lines[hits[0]] = f"  script_dir = {deck_dir!r}"
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def rule_key(category):
    """The value that holds an item's ratio, or None for rules without one."""
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    keys = METAL_KEYS if rule in "be" else VIA_KEYS
    if layer not in keys:
        fail(f"rule {category} names an unknown layer")
    return keys[layer]


def parse(report):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        if not name.startswith("Ant."):
            continue
        match = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", description)
        if match:
            limits[name] = float(match.group(1))
        elif rule_key(name) is None:
            limits[name] = None
        else:
            fail(f"rule {name}'s description gives no limit: {description!r}")
    needed = PLAIN_RULES + [f"Ant.b_{m}" for m in METAL_KEYS] + [f"Ant.d_{v}" for v in VIA_KEYS]
    missing = [name for name in needed if name not in limits]
    if missing:
        fail(f"the report lacks rules {', '.join(missing)}: the deck did not run to its end")
    items = []
    items_node = root.find("items")
    if items_node is None:
        fail("the report has no items section")
    for item in items_node.findall("item"):
        category = item.findtext("category", "").strip("'")
        if category not in limits:
            fail(f"an item names rule {category!r}, which the report does not describe")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        if polygon is None:
            fail(f"an item of {category} has no shape: {values}")
        key = rule_key(category)
        ratio = None
        if key is not None:
            for value in values:
                match = re.fullmatch(r"\[#" + key + r"\] float: ([-0-9.eE+]+)", value.strip())
                if match:
                    ratio = float(match.group(1))
            if ratio is None:
                fail(f"an item of {category} has no value {key}: {values}")
        items.append((category, ratio, limits[category], polygon))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    # klayout takes a relative report path from the deck's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = make_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, "klayout.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {TIMEOUT_S} s")
    if status != 0:
        fail(f"klayout ended with status {status} (see {log})")
    # klayout may end with status 0 after an error in the deck
    errors = [line.strip() for line in open(log, errors="replace") if re.search(r"\bERROR\b|Error|error:", line)]
    if errors:
        fail(f"klayout's log reports an error: {errors[0]} (see {log})")

    items = parse(report)
    lines = [f"strict antenna check of {args.gds} (top cell {args.top}): {len(items)} items over the kit's limits"]
    for category, ratio, limit, polygon in sorted(items, key=lambda g: (g[0], -(g[1] or 0))):
        figure = f"ratio {ratio:.1f} against {limit:g}" if ratio is not None else "(a rule without a ratio)"
        lines.append(f"  over: {category} {figure} at gate {polygon}")
    verdict = "ANTENNA FAIL" if items else "ANTENNA PASS"
    lines.append(verdict)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if items else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Nets across the top's east-west cuts

import argparse
import hashlib
import math
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_blocks import Pattern  # noqa: E402
from power_loads import PowerError, expression_bits, liberty_cells, port_bits, verilog_modules  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = "ihp-sg13g2"
GROUPS = [("raw_write", "raw write"), ("readout", "readout"), ("tracklets", "tracklets"),
          ("configuration", "configuration"), ("queues", "queues"), ("clock_scan", "clock and scan"),
          ("other", "other")]
COLUMNS = ("east", "west")
CLOCK_GATE_OUTPUT = "GCLK"
REPORT_LIMIT = 12
MAX_ROUNDS = 50


class CutError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CutError(f"{what} not found: {path}")
    return path


# Map

def read_map(path):
    settings = {"places": [], "pins": [], "groups": [], "generic": []}
    numbers = ("die_width", "margin", "feeder", "tile_width", "sram_halo", "limit")
    for number, line in enumerate(need(path, "band map").read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "bands":
                settings["bands"] = values
            elif key in numbers and len(values) == 1:
                settings[key] = float(values[0])
            elif key == "sram_macro" and len(values) == 1:
                settings[key] = values[0]
            elif key == "layers" and values:
                settings[key] = values
            elif key == "generic" and len(values) == 1:
                settings["generic"].append(Pattern(values[0]))
            elif key == "place" and len(values) in (2, 3):
                column = values[2] if len(values) == 3 else "east"
                if column not in COLUMNS:
                    raise ValueError
                settings["places"].append((Pattern(values[0]), (values[1], column), number))
            elif key == "pin" and len(values) == 2 and values[1] in COLUMNS:
                settings["pins"].append((Pattern(values[0]), values[1], number))
            elif key == "group" and len(values) == 2:
                settings["groups"].append((Pattern(values[1]), values[0], number))
            else:
                raise ValueError
        except ValueError:
            raise CutError(f"{path} line {number}: cannot read {line.strip()!r}")
    missing = [key for key in ("bands", "layers", "sram_macro") + numbers if key not in settings]
    if missing:
        raise CutError(f"{path}: no {', '.join(missing)}")
    bands = settings["bands"]
    if len(bands) < 2 or len(set(bands)) != len(bands):
        raise CutError(f"{path}: the bands must be two or more distinct names")
    for pattern, (band, _), number in settings["places"]:
        if band not in bands:
            raise CutError(f"{path} line {number}: band {band} is not among {bands}")
    known = {key for key, _ in GROUPS}
    for pattern, group, number in settings["groups"]:
        if group not in known:
            raise CutError(f"{path} line {number}: group {group} is not among {sorted(known)}")
    return settings


# Tracks

def tech_pitches(kit):
    path = need(kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", "technology LEF")
    pitches, directions, layer = {}, {}, None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "PITCH":
            pitches[layer] = float(words[1])
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1]
    return path, pitches, directions


def sram_depth(kit, macro):
    path = need(kit / "sg13g2_sram" / "lef" / f"{macro}.lef", "SRAM LEF")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(errors="replace"))
    if not match:
        raise CutError(f"{path}: no SIZE")
    # Turned R270, the macro reaches into the core by its LEF height
    return float(match.group(2))


def track_budget(settings, kit):
    lef, pitches, directions = tech_pitches(kit)
    depth = sram_depth(kit, settings["sram_macro"])
    column = (settings["die_width"] - 2 * settings["margin"] - settings["feeder"] - settings["tile_width"]
              - settings["sram_halo"] - depth)
    if column <= 0:
        raise CutError(f"the outline leaves a logic column of {column:.2f} um")
    budget = {"depth": depth}
    for name, width in (("east", column), ("west", settings["feeder"])):
        layers = []
        for layer in settings["layers"]:
            if layer not in pitches:
                raise CutError(f"{lef}: no pitch of {layer}")
            if directions.get(layer) != "VERTICAL":
                raise CutError(f"{lef}: {layer} is {directions.get(layer)}, not vertical")
            layers.append((layer, pitches[layer], math.floor(width / pitches[layer] + 1e-9)))
        tracks = sum(count for _, _, count in layers)
        budget[name] = {"width": width, "layers": layers, "tracks": tracks,
                        "limit": math.floor(settings["limit"] * tracks)}
    return budget


# Netlist

def default_netlist():
    return ROOT / "build" / "tkl_top" / "results" / PLATFORM / "tkl_top" / "base" / "1_2_yosys.v"


def tile_directions(path):
    directions = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+logic\b[^,;]*?(\w+)\s*,?\s*$",
                             need(path, "tile RTL").read_text(), re.M):
        directions[match.group(2)] = match.group(1)
    if not directions:
        raise CutError(f"{path}: no port found")
    return directions


class Design:
    """Pins of every net of the flat top, after its assigns."""

    def __init__(self, module, path, cells, tile_pins):
        self.parent = {}
        for left, right in module["assigns"]:
            left_bits = expression_bits(left, module, path)
            right_bits = expression_bits(right, module, path)
            if len(left_bits) != len(right_bits):
                raise CutError(f"{path}: assign of {len(right_bits)} bits to {len(left_bits)} bits")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.instances = {}
        self.nets = {}
        for cell_type, raw_name, connections in module["instances"]:
            name = raw_name.lstrip("\\")
            if cell_type in cells:
                directions = {pin: data["direction"] for pin, data in cells[cell_type]["pins"].items()}
                clocks = cells[cell_type]["clock_pins"]
            elif cell_type == "tkl_tile":
                directions = tile_pins
                clocks = {"clk"}
            else:
                raise CutError(f"{path}: {name} is a {cell_type}, neither in Liberty nor a tile")
            pins = []
            for pin, expression in connections.items():
                if pin not in directions:
                    raise CutError(f"{path}: {name} ({cell_type}) has no pin {pin}")
                for bit in expression_bits(expression, module, path):
                    if bit.startswith("const:"):
                        continue
                    entry = (name, pin, directions[pin], pin in clocks)
                    self.nets.setdefault(self.find(bit), []).append(entry)
                    pins.append((self.find(bit), directions[pin]))
            self.instances[name] = {"type": cell_type, "pins": pins,
                                    "macro": cell_type not in cells or cells[cell_type]["macro"]}
        for port, direction in module["directions"].items():
            for bit in port_bits(module, port):
                name = f"port:{bit}"
                root = self.find(bit)
                self.nets.setdefault(root, []).append(
                    (name, "", "output" if direction == "input" else "input", False))
                self.instances[name] = {"type": "port", "pins": [(root, "output" if direction == "input"
                                                                  else "input")], "macro": True}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def read_cells(kit, macros):
    paths = [need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")]
    paths += [need(kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib", "SRAM Liberty") for macro in macros]
    cells = {}
    for index, path in enumerate(paths):
        for name, cell in liberty_cells(path).items():
            clock_pins = set()
            if cell["ff_clock"]:
                clock_pins.add(cell["ff_clock"].lstrip("!").strip("() "))
            if "CLK" in cell["pins"]:
                clock_pins.add("CLK")
            if "A_CLK" in cell["pins"]:
                clock_pins.add("A_CLK")
            cells[name] = {"pins": cell["pins"], "clock_pins": clock_pins, "macro": index > 0}
    return cells


# Bands and groups

def first_match(rules, name):
    for pattern, value, _ in rules:
        if pattern.matches(name):
            return value
    return None


def pin_column(settings, column, name, label):
    if label:
        side = first_match(settings["pins"], f"{name}/{label}")
        if side is not None:
            return side
    return column[name]


def assign_bands(design, settings):
    bands = settings["bands"]
    position = {}
    column = {}
    group = {}
    generic = []
    unassigned = []
    for name, instance in design.instances.items():
        place = first_match(settings["places"], name)
        if place is not None:
            position[name] = bands.index(place[0])
            column[name] = place[1]
        elif instance["type"] != "port" and not instance["macro"] and \
                any(pattern.matches(name) for pattern in settings["generic"]):
            generic.append(name)
        else:
            unassigned.append(name)

    # Follow each generic cell's output to the named pins it reaches, and
    # place it at the median band of those, weighting every path equally
    loads = {}
    for root, pins in design.nets.items():
        loads[root] = [(name, label) for name, label, direction, _ in pins if direction == "input"]
    candidates = set(generic)
    share = {}
    state = {}
    for start in generic:
        if start in share:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                total = {}
                count = 0
                for root, direction in design.instances[name]["pins"]:
                    if direction != "output":
                        continue
                    for load, label in loads.get(root, []):
                        if load in position:
                            key = (position[load], first_match(settings["groups"], f"{load}/{label}") or "other",
                                   pin_column(settings, column, load, label))
                            total[key] = total.get(key, 0.0) + 1.0
                            count += 1
                        elif load in share and share[load]:
                            for key, value in share[load].items():
                                total[key] = total.get(key, 0.0) + value
                            count += 1
                share[name] = {key: value / count for key, value in total.items()} if count else {}
                state[name] = "done"
                continue
            if state.get(name) is not None:
                continue
            state[name] = "open"
            stack.append((name, True))
            for root, direction in design.instances[name]["pins"]:
                if direction != "output":
                    continue
                for load, _ in loads.get(root, []):
                    if load in candidates and state.get(load) is None:
                        stack.append((load, False))

    # Place each generic cell, or take its drivers' band when it reaches no named pin
    drivers = {}
    for root, pins in design.nets.items():
        drivers[root] = [(name, label) for name, label, direction, _ in pins if direction == "output"]
    backward = 0
    for name in generic:
        weights = share.get(name) or {}
        if not weights:
            for root, direction in design.instances[name]["pins"]:
                if direction == "input":
                    for driver, label in drivers.get(root, []):
                        if driver in position:
                            key = (position[driver], first_match(settings["groups"], driver) or "other",
                                   pin_column(settings, column, driver, label))
                            weights[key] = weights.get(key, 0.0) + 1.0
            backward += bool(weights)
        if not weights:
            unassigned.append(name)
            continue
        by_band = {}
        by_column = {}
        for (band, _, side), value in weights.items():
            by_band[band] = by_band.get(band, 0.0) + value
            by_column[side] = by_column.get(side, 0.0) + value
        half, running = sum(by_band.values()) / 2, 0.0
        for band in sorted(by_band):
            running += by_band[band]
            if running >= half - 1e-12:
                break
        position[name] = band
        column[name] = max(COLUMNS, key=lambda side: by_column.get(side, 0.0))
        in_band = {}
        for (place, kind, _), value in weights.items():
            if place == band:
                in_band[kind] = in_band.get(kind, 0.0) + value
        group[name] = max(sorted(in_band), key=lambda key: in_band[key])
    if unassigned:
        return position, column, group, generic, backward, unassigned, 0

    # Move each generic cell to the band that minimizes the span of its nets,
    # as a placer would, until no cell moves
    nets_of = {name: sorted({root for root, _ in design.instances[name]["pins"]}) for name in generic}
    moved = set()
    for _ in range(MAX_ROUNDS):
        changes = 0
        for name in generic:
            ends = []
            for root in nets_of[name]:
                others = [position[other] for other, _, _, _ in design.nets[root] if other != name]
                if others:
                    ends += [min(others), max(others)]
            if not ends:
                continue
            ends.sort()
            low, high = ends[(len(ends) - 1) // 2], ends[len(ends) // 2]
            best = min(max(position[name], low), high)
            if best != position[name]:
                position[name] = best
                moved.add(name)
                changes += 1
        if not changes:
            break
    else:
        raise CutError(f"generic cells still moved after {MAX_ROUNDS} rounds")
    return position, column, group, generic, backward, unassigned, len(moved)


def net_group(design, pins, position, group, settings, clock_gates):
    for name, label, direction, is_clock in pins:
        if direction == "input" and is_clock:
            return "clock_scan"
        if direction == "output" and name in clock_gates and label == CLOCK_GATE_OUTPUT:
            return "clock_scan"
    for name, label, direction, _ in pins:
        if direction == "output":
            if name in group:
                return group[name]
            return first_match(settings["groups"], f"{name}/{label}" if label else name) or "other"
    return "other"


# Bad input

def bad_map(settings, path):
    """Drop the place of u_slice2, which must leave its cells without a band."""
    kept = [entry for entry in settings["places"] if entry[0].text != "u_slice2"]
    if len(kept) != len(settings["places"]) - 1:
        raise CutError(f"{path}: no place line for u_slice2 to drop")
    say("  bad input: the place of u_slice2 dropped from the map")
    return dict(settings, places=kept)


def main():
    parser = argparse.ArgumentParser(
        description="Count the nets of the flat tkl_top netlist that cross each east-west cut between "
                    "adjacent bands, by group, against 60%% of the vertical tracks of the logic column or "
                    "of the west feeder strip.",
        epilog="Exit status: 0 when every cut is within its limit, 1 when a cut is above it, 2 when an "
               "instance has no band or a file or report cannot be read.")
    parser.add_argument("--netlist", type=Path, default=default_netlist(), help="flat synthesized tkl_top")
    parser.add_argument("--map", type=Path, default=ROOT / "scripts" / "top_bands.map")
    parser.add_argument("--detail", type=int, default=8, metavar="N",
                        help="list the N largest drivers across each cut, 0 for none")
    parser.add_argument("--bad-input", action="store_true",
                        help="drop one block's place from the map, which must fail")
    args = parser.parse_args()
    started = time.monotonic()
    try:
        return run(args, started)
    except (CutError, PowerError) as error:
        say(f"CUT ERROR: {error}")
        say("CUT FAIL")
        return 2


def run(args, started):
    say("cut-nets: nets across the east-west cuts of tkl_top" + (", bad input" if args.bad_input else ""))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CutError("PDK_ROOT is not set")
    kit = Path(pdk) / PLATFORM / "libs.ref"
    settings = read_map(args.map)
    if args.bad_input:
        settings = bad_map(settings, args.map)
    say(f"  map {args.map}: bands {', '.join(settings['bands'])} (north to south)")

    # Derive the track limits from the outline
    budget = track_budget(settings, kit)
    say(f"  logic column (east) {budget['east']['width']:.2f} um = {settings['die_width']:.2f} die - 2 x "
        f"{settings['margin']:.2f} margin - {settings['feeder']:.2f} feeder - {settings['tile_width']:.2f} tile - "
        f"{settings['sram_halo']:.2f} halo - {budget['depth']:.2f} SRAM depth")
    say(f"  feeder strip (west) {budget['west']['width']:.2f} um")
    for side in COLUMNS:
        say(f"  {side} vertical tracks: " + ", ".join(f"{layer} {count} at {pitch:.2f} um" for layer, pitch, count
                                                      in budget[side]["layers"])
            + f", {budget[side]['tracks']} in all; limit {100 * settings['limit']:.0f}% = "
              f"{budget[side]['limit']} nets a cut")

    # Read the netlist
    netlist = need(args.netlist, "top netlist")
    content = netlist.read_bytes()
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(netlist.stat().st_mtime))
    say(f"  netlist {netlist.resolve()} ({stamp} UTC, sha256 {hashlib.sha256(content).hexdigest()[:12]})")
    modules = verilog_modules(netlist)
    if "tkl_top" not in modules:
        raise CutError(f"{netlist}: no module tkl_top")
    extra = sorted(set(modules) - {"tkl_top"})
    if extra:
        raise CutError(f"{netlist}: modules {extra} besides tkl_top; a flat netlist with the tile as a black box "
                       "is expected")
    top = modules["tkl_top"]
    macros = sorted({cell_type for cell_type, _, _ in top["instances"] if cell_type.startswith("RM_IHPSG13_")})
    cells = read_cells(kit, macros)
    design = Design(top, netlist, cells, tile_directions(ROOT / "rtl" / "tkl_tile.sv"))
    cell_count = sum(1 for instance in design.instances.values() if instance["type"] != "port")
    say(f"  {cell_count} instances, {len(design.nets)} nets, macros: {', '.join(macros + ['tkl_tile'])}")

    # Place every instance in a band
    position, column, group, generic, backward, unassigned, moved = assign_bands(design, settings)
    if unassigned:
        kinds = (("port bits", lambda name: name.startswith("port:")),
                 ("named instances", lambda name: not name.startswith("port:") and name not in generic),
                 ("generic cells that reach and are reached by no placed pin", lambda name: name in generic))
        for label, test in kinds:
            names = sorted(name for name in unassigned if test(name))
            if names:
                say(f"  {len(names)} {label} without a band, the first: " + ", ".join(names[:REPORT_LIMIT]))
        raise CutError(f"{len(unassigned)} instances or port bits have no band in {args.map}")
    named = cell_count - len(generic)
    say(f"  bands: {named} instances by name, {len(generic)} generic cells by the pins they drive "
        f"({backward} of them by their drivers, since they reach no named pin), {moved} of these then moved "
        f"to shorten their nets")
    for side in COLUMNS:
        counts = [0] * len(settings["bands"])
        for name, band in position.items():
            if not name.startswith("port:") and column[name] == side:
                counts[band] += 1
        say(f"  {side} instances a band: " + ", ".join(f"{band} {count}" for band, count
                                                       in zip(settings["bands"], counts)))

    # Count the nets across each cut
    # A cut is crossed in each column whose own pins lie on both sides of it, and
    # in the west strip when only a west pin on one side and an east pin on the
    # other do, since the strip carries the broadcasts to and from the north end.
    clock_gates = {name for name, instance in design.instances.items()
                   if instance["type"] in cells and CLOCK_GATE_OUTPUT in cells[instance["type"]]["pins"]}
    cuts = len(settings["bands"]) - 1
    rows = [(cut, side) for cut in range(cuts) for side in COLUMNS]
    table = {row: {key: 0 for key, _ in GROUPS} for row in rows}
    sources = {row: {} for row in rows}
    single = 0
    spanning = {side: 0 for side in COLUMNS}
    mixed = 0
    for root, pins in design.nets.items():
        bands = {position[name] for name, _, _, _ in pins}
        if len(pins) < 2 or len(bands) < 2:
            single += 1
            continue
        reach = {side: set() for side in COLUMNS}
        for name, label, _, _ in pins:
            reach[pin_column(settings, column, name, label)].add(position[name])
        mixed += all(reach.values())
        kind = net_group(design, pins, position, group, settings, clock_gates)
        driver = next((name for name, _, direction, _ in pins if direction == "output"), "undriven")
        source = f"{settings['bands'][position[driver]]} generic" if driver in group else \
            re.sub(r"\[\d+\]", "[]", re.split(r"[.$]", driver)[0])
        used = set()
        for cut in range(min(bands), max(bands)):
            sides = [side for side in COLUMNS if reach[side] and min(reach[side]) <= cut < max(reach[side])]
            for side in sides or ["west"]:
                used.add(side)
                table[(cut, side)][kind] += 1
                sources[(cut, side)][(kind, source)] = sources[(cut, side)].get((kind, source), 0) + 1
        for side in used:
            spanning[side] += 1
    say(f"  {len(design.nets) - single} nets span two or more bands, {single} stay in one; "
        f"{mixed} have pins in both columns, and {spanning['east']} cross a cut in the logic column and "
        f"{spanning['west']} in the west strip")

    # Print the table
    say("")
    say(f"Nets across each east-west cut, {args.netlist}")
    width = max(len(f"{a} | {b}") for a, b in zip(settings["bands"], settings["bands"][1:]))
    header = f"{'cut (north | south)':{width}s} {'column':6s} " \
             + " ".join(f"{label:>9.9s}" for _, label in GROUPS) + f" {'total':>6s} {'limit':>6s}  verdict"
    say(header)
    over = []
    for cut, side in rows:
        name = f"{settings['bands'][cut]} | {settings['bands'][cut + 1]}"
        total = sum(table[(cut, side)].values())
        limit = budget[side]["limit"]
        verdict = "PASS" if total <= limit else "FAIL"
        if verdict == "FAIL":
            over.append(f"{name} {side}")
        say(f"{name:{width}s} {side:6s} " + " ".join(f"{table[(cut, side)][key]:9d}" for key, _ in GROUPS)
            + f" {total:6d} {limit:6d}  {verdict}")
    say(f"Groups: {', '.join(label for _, label in GROUPS)} (abbreviated in the header)")
    if args.detail:
        labels = dict(GROUPS)
        say("")
        say(f"Largest drivers across each cut (group, driving block or band of generic cells)")
        for cut, side in rows:
            heavy = sorted(sources[(cut, side)].items(), key=lambda item: -item[1])[:args.detail]
            say(f"  {settings['bands'][cut]} | {settings['bands'][cut + 1]} {side}: "
                + ", ".join(f"{labels[kind]} {source} {count}" for (kind, source), count in heavy))
    say(f"cut-nets: {time.monotonic() - started:.0f} s")
    if over:
        say(f"CUT FAIL: {len(over)} of {len(rows)} cuts above their limit ({', '.join(over)})")
        return 1
    say("CUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

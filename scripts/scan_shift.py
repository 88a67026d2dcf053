#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import random
import re
import shutil
import sys
import time
from pathlib import Path

from power_loads import (PowerError, Netlist, cell_roles, file_digest, liberty_cells, make_cell_models, need,
                         port_bits, run_tool, say, verilog_modules)

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = "ihp-sg13g2"
LEVELS = {
    "tile": {"module": "tkl_tile", "chains": 4, "clocks": {index: "clk" for index in range(4)}},
    "top": {"module": "tkl_top", "chains": 8, "clocks": {**{index: "clk" for index in range(7)}, 7: "pclk"}},
}
TILE_COUNT = 4
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
COMPARE_BITS = 512
SEED = 2026
SHIFT_PERIOD_NS = 40


class ScanError(Exception):
    pass


def default_netlist(level):
    folder = ROOT / "build" / level / "results" / PLATFORM / level / "base"
    names = ("6_final.v", "6_final.odb", "3_place.odb")
    for name in names:
        if (folder / name).is_file():
            return folder / name
    raise ScanError(f"no netlist of {level} in {folder} ({', '.join(names)})")


# Netlists

def netlist_text(source, work, level):
    """Copy a Verilog netlist, or write one from an OpenROAD database."""
    if not source.is_file():
        raise ScanError(f"netlist of {level} not found: {source}")
    target = work / "netlists" / f"{level}.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".odb":
        script = work / "netlists" / f"{level}_write.tcl"
        script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
        target.unlink(missing_ok=True)
        run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                 work / "netlists" / f"{level}_write.log", ROOT, 900, f"{level} netlist from {source.name}")
        need(target, f"netlist written from {source}")
    else:
        shutil.copyfile(source, target)
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(source.stat().st_mtime))
    digest = hashlib.sha256(source.read_bytes()).hexdigest()[:12]
    say(f"  {level}: {source} ({stamp} UTC, sha256 {digest}) -> {target}")
    return target


class Design:
    """One level of the netlist with the loads of every net."""

    def __init__(self, path, module_name, cells, submodules):
        modules = verilog_modules(path)
        if module_name not in modules:
            raise ScanError(f"{path}: no module {module_name}")
        self.path = path
        self.module = modules[module_name]
        self.cells = cells
        self.submodules = submodules
        self.net = Netlist(self.module, path, cells, submodules)
        self.types = {name: cell_type for cell_type, name, _ in self.net.pins}
        self.loads = {}
        for cell_type, name, pins in self.net.pins:
            for pin, bits in pins.items():
                if self.direction(cell_type, pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.net.find(bit), []).append((name, cell_type, pin, index))
        for port, direction in self.module["directions"].items():
            if direction == "output":
                for bit in port_bits(self.module, port):
                    self.loads.setdefault(self.net.find(bit), []).append(("port", None, bit, 0))

    def direction(self, cell_type, pin):
        if cell_type in self.cells:
            return self.cells[cell_type]["pins"][pin]["direction"]
        return self.submodules[cell_type]["directions"].get(pin)

    def pin_bit(self, name, pin, bit=None):
        """Net bit on an instance pin, bit given as a port bit such as scan_out[2]."""
        bits = self.net.cell_pins[name].get(pin)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        cell_type = self.types[name]
        names = port_bits(self.submodules[cell_type], pin)
        return dict(zip(names, bits)).get(bit)


def cell_kinds(cells):
    """Scan flops, pass-through cells and their polarity, from Liberty."""
    flops, latches, buffers = cell_roles(cells)
    scan_flops = {}
    for name in flops:
        pins = cells[name]["pins"]
        if "SCD" in pins and "SCE" in pins:
            outputs = {pin: pin.endswith("_N") for pin, data in pins.items() if data["direction"] == "output"}
            scan_flops[name] = {"clock": flops[name], "outputs": outputs}
    passes = {}
    for name, (input_pin, output_pin) in buffers.items():
        function = (cells[name]["pins"][output_pin]["function"] or "").replace(" ", "")
        passes[name] = (input_pin, {output_pin: function.startswith("!") or function.endswith("'")})
    for name in latches:
        pins = cells[name]["pins"]
        if "D" in pins and "Q" in pins:
            outputs = {pin: pin.endswith("_N") for pin, data in pins.items() if data["direction"] == "output"}
            passes[name] = ("D", outputs)
    return scan_flops, passes


# Chain trace

def scan_sinks(design, starts, passes, scan_flops, tiles):
    """Scan inputs reached from nets through buffers, inverters and latches."""
    found = []
    stack = [(bit, inverted, ()) for bit, inverted in starts]
    visited = set()
    while stack:
        bit, inverted, through = stack.pop()
        root = design.net.find(bit)
        if root in visited:
            continue
        visited.add(root)
        for name, cell_type, pin, index in design.loads.get(root, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted, through))
            elif cell_type in scan_flops and pin == "SCD":
                found.append(("flop", name, inverted, through))
            elif cell_type in tiles and pin == "scan_in":
                bits = port_bits(design.submodules[cell_type], pin)
                found.append(("tile", (name, bits[index]), inverted, through))
            elif cell_type in passes and pin == passes[cell_type][0]:
                for output, inverting in passes[cell_type][1].items():
                    out_bit = design.pin_bit(name, output)
                    if out_bit is not None:
                        stack.append((out_bit, inverted ^ inverting, through + (cell_type,)))
    return found


def clock_root(design, bit, passes, tile_roots=None):
    """Port or cell at the root of a clock pin, through buffers and clock gates."""
    for _ in range(10000):
        source = design.net.source_of(bit)
        if source[0] == "port":
            return source[1]
        if source[0] != "cell":
            return f"{source[0]} {source[1]}"
        _, name, cell_type, pin = source
        if cell_type in CLOCK_GATES:
            bit = design.pin_bit(name, CLOCK_GATES[cell_type])
        elif cell_type in passes and pin in passes[cell_type][1] and passes[cell_type][0] != "D":
            bit = design.pin_bit(name, passes[cell_type][0])
        else:
            return f"{cell_type} {name}"
        if bit is None:
            return f"open pin of {name}"
    return "a loop"


def trace_chain(design, index, scan_flops, passes, tile_chains):
    """Follow one chain from scan_in[index] to a scan_out port."""
    result = {"index": index, "length": 0, "inverted": False, "flops": [], "tiles": [], "domains": {},
              "error": None, "end": None, "through": set(), "traced": False}
    starts = [(f"scan_in[{index}]", False)]
    where = f"scan_in[{index}]"
    seen = set()
    tiles = {cell_type for cell_type in design.submodules}
    while True:
        sinks = scan_sinks(design, starts, passes, scan_flops, tiles)
        if not sinks:
            result["error"] = f"breaks after {where}: its net reaches no scan input, tile chain or scan_out"
            return result
        if len(sinks) > 1:
            names = ", ".join(f"{kind} {target if isinstance(target, str) else '.'.join(target)}"
                              for kind, target, _, _ in sinks[:4])
            result["error"] = f"forks after {where} into {len(sinks)} scan inputs ({names})"
            return result
        kind, target, inverted, through = sinks[0]
        result["through"].update(through)
        if kind == "port":
            result["end"] = target
            result["inverted"] = inverted
            if target != f"scan_out[{index}]":
                result["error"] = f"ends at {target}, not at scan_out[{index}]"
            elif result["length"] == 0:
                result["error"] = "holds no flop"
            else:
                result["traced"] = True
            return result
        if kind == "flop":
            if target in seen:
                result["error"] = f"loops back to {target}"
                return result
            seen.add(target)
            cell_type = design.types[target]
            domain = clock_root(design, design.pin_bit(target, scan_flops[cell_type]["clock"]), passes)
            result["domains"][domain] = result["domains"].get(domain, 0) + 1
            result["flops"].append(target)
            result["length"] += 1
            starts = [(design.pin_bit(target, pin), inverted ^ inverting)
                      for pin, inverting in scan_flops[cell_type]["outputs"].items()
                      if design.pin_bit(target, pin) is not None]
            where = f"{target} ({cell_type})"
            continue
        name, port_bit = target
        chain = int(re.fullmatch(r"scan_in\[(\d+)\]", port_bit).group(1))
        key = (name, chain)
        if key in seen:
            result["error"] = f"enters {name} chain {chain} twice"
            return result
        seen.add(key)
        inner = tile_chains.get(chain)
        if inner is None or not inner["traced"]:
            result["error"] = f"enters {name} chain {chain}, which does not trace in the tile"
            return result
        domain = clock_root(design, design.pin_bit(name, "clk"), passes)
        result["domains"][domain] = result["domains"].get(domain, 0) + inner["length"]
        result["tiles"].append(key)
        result["length"] += inner["length"]
        bit = design.pin_bit(name, "scan_out", f"scan_out[{chain}]")
        if bit is None:
            result["error"] = f"{name} leaves scan_out[{chain}] open"
            return result
        starts = [(bit, inverted ^ inner["inverted"])]
        where = f"{name} chain {chain}"


def trace_level(level, design, scan_flops, passes, tile_chains):
    spec = LEVELS[level]
    chains = {}
    failures = []
    for index in range(spec["chains"]):
        chain = trace_chain(design, index, scan_flops, passes, tile_chains)
        chains[index] = chain
        domains = ", ".join(f"{count} on {domain}" for domain, count in chain["domains"].items()) or "no flop"
        tiles = f", {len(chain['tiles'])} tile chains" if chain["tiles"] else ""
        extra = f", through {', '.join(sorted(chain['through']))}" if chain["through"] else ""
        extra += ", inverting" if chain["inverted"] else ""
        if chain["error"]:
            say(f"  chain {index}: {chain['error']} ({chain['length']} flops traced)")
            failures.append(f"{level} chain {index} {chain['error']}")
            continue
        say(f"  chain {index}: scan_in[{index}] to {chain['end']}, {chain['length']} flops "
            f"({domains}{tiles}{extra})")
        wanted = spec["clocks"][index]
        strays = {domain: count for domain, count in chain["domains"].items() if domain != wanted}
        if strays:
            failures.append(f"{level} chain {index} mixes clocks: "
                            + ", ".join(f"{count} flops on {domain}" for domain, count in strays.items())
                            + f", only {wanted} expected")

    # Count the scan flops that no chain reaches
    total = sum(1 for cell_type, _, _ in design.net.pins if cell_type in scan_flops)
    on_chains = {name for chain in chains.values() for name in chain["flops"]}
    say(f"  {len(on_chains)} of {total} scan flops of {LEVELS[level]['module']} itself on the traced chains")
    if len(on_chains) != total:
        failures.append(f"{level}: {total - len(on_chains)} scan flops are on no traced chain")
    if level == "top":
        used = {key for chain in chains.values() for key in chain["tiles"]}
        instances = [name for cell_type, name, _ in design.net.pins if cell_type == "tkl_tile"]
        if len(instances) != TILE_COUNT:
            failures.append(f"top holds {len(instances)} tkl_tile instances, {TILE_COUNT} expected")
        missing = [f"{name} chain {chain}" for name in sorted(instances) for chain in range(4)
                   if (name, chain) not in used]
        say(f"  {len(used)} of {len(instances) * 4} tile chains on the top's chains")
        if missing:
            failures.append("top: " + ", ".join(missing[:6]) + " on no top chain")
    return chains, failures


# Simulation

def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(path, "w") as pattern:
        for row in rows:
            pattern.write("".join(str(value) for value in reversed(row)) + "\n")
    return rows


def build_simulation(level, work, sources, bench, threads):
    sim = work / f"sim_{level}"
    sim.mkdir(parents=True, exist_ok=True)
    binary = sim / "obj" / "Vtkl_scan_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "tkl_scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-Mdir", sim / "obj", "-o", "Vtkl_scan_tb"]
    if level == "tile":
        command.append("-DSCAN_TILE")
    command += [bench] + list(sources)
    stamp = sim / "build.stamp"
    digest = file_digest([bench] + list(sources), " ".join(str(part) for part in command))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        say(f"  {level}: {binary} is up to date")
        return binary
    stamp.unlink(missing_ok=True)
    if (sim / "obj").exists():
        shutil.rmtree(sim / "obj")
    seconds = run_tool(command, sim / "build.log", ROOT, 5400, f"{level} Verilator build")
    say(f"  {level}: built in {seconds:.0f} s")
    need(binary, "Verilator binary")
    stamp.write_text(digest)
    return binary


def simulate(level, binary, work, cycles, chains):
    sim = work / f"sim_{level}"
    pattern = sim / "pattern.txt"
    rows = write_pattern(pattern, chains, cycles, SEED + chains)
    result = sim / "scan_out.txt"
    result.unlink(missing_ok=True)
    seconds, code = run_tool([binary, f"+pattern={pattern}", f"+result={result}", f"+cycles={cycles}"],
                             sim / "run.log", ROOT, 3600, f"{level} shift of {cycles} cycles", check=False)
    lines = (sim / "run.log").read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("%Error") or "SCAN_TB ERROR" in line]
    if code != 0 or errors or not any(line.startswith("SCAN_TB done") for line in lines):
        detail = errors[0] if errors else f"exit code {code}"
        raise ScanError(f"{level} simulation failed: {detail}, see {sim / 'run.log'}")
    outputs = []
    for number, line in enumerate(need(result, "scan_out record").read_text().splitlines(), 1):
        if not re.fullmatch(r"[01xz]{%d}" % chains, line):
            raise ScanError(f"{result} line {number}: cannot read {line!r}")
        outputs.append(list(reversed(line)))
    if len(outputs) != cycles:
        raise ScanError(f"{result}: {len(outputs)} cycles recorded, {cycles} expected")
    say(f"  {level}: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns in {seconds:.1f} s")
    return rows, outputs


def diagnose(rows, outputs, index, length, chains):
    """Name the fault that best explains a chain's output."""
    cycles = len(rows)
    seen = [outputs[cycle][index] for cycle in range(length - 1, cycles)]
    if all(value == seen[0] for value in seen):
        return f"scan_out[{index}] stays at {seen[0]}"
    if all(value == str(1 - rows[cycle - length + 1][index]) for value, cycle in zip(seen, range(length - 1, cycles))):
        return "the data arrive inverted"
    for source in range(chains):
        for shift in range(1, cycles - 64):
            window = range(max(shift - 1, length - 1), cycles)
            if all(outputs[cycle][index] == str(rows[cycle - shift + 1][source]) for cycle in window):
                if source == index:
                    return f"the data arrive after {shift} shifts, not {length}"
                return f"scan_out[{index}] carries the data of scan_in[{source}] after {shift} shifts"
    return "the data match no shift of any chain input"


def compare(level, rows, outputs, chains):
    failures = []
    count = len(rows[0])
    for index, chain in chains.items():
        if not chain["traced"]:
            say(f"  chain {index}: not compared, since it does not trace")
            continue
        length = chain["length"]
        mismatches = [cycle for cycle in range(length - 1, len(rows))
                      if outputs[cycle][index] != str(rows[cycle - length + 1][index])]
        compared = len(rows) - length + 1
        if mismatches:
            reason = diagnose(rows, outputs, index, length, count)
            say(f"  chain {index}: {len(mismatches)} of {compared} bits differ, the first in cycle {mismatches[0]}; "
                f"{reason}")
            failures.append(f"{level} chain {index}: {len(mismatches)} of {compared} bits differ ({reason})")
        else:
            say(f"  chain {index}: {compared} of {compared} bits match after {length} shifts")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pseudo-random pattern through every scan chain of the tile and the top and "
                    "compare it at scan_out, with chain lengths traced from the netlists.",
        epilog="A netlist may be Verilog or an OpenROAD database, from which the script writes Verilog. "
               "Exit status: 0 when every chain traces and shifts, 1 otherwise.")
    parser.add_argument("--tile", type=Path, default=None,
                        help="tile netlist or database, default: the flow's 6_final.v, 6_final.odb or 3_place.odb")
    parser.add_argument("--top", type=Path, default=None, help="top netlist or database, same default")
    parser.add_argument("--level", choices=("tile", "top", "both"), default="both")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--threads", type=int, default=2, choices=range(1, 5), metavar="1..4")
    args = parser.parse_args()
    started = time.monotonic()
    failures = []
    try:
        failures = run(args)
    except (ScanError, PowerError) as error:
        failures.append(str(error))
    for failure in failures:
        say(f"FAIL: {failure}")
    say(f"scan shift: {time.monotonic() - started:.0f} s")
    say("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


def run(args):
    say("scan shift: every chain of tkl_tile and tkl_top")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ScanError("PDK_ROOT is not set")
    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not on PATH")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")
    bench = need(ROOT / "tb" / "tkl_scan_tb.sv", "scan testbench")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    levels = ["tile", "top"] if args.level == "both" else [args.level]
    if "top" in levels and "tile" not in levels:
        levels = ["tile", "top"]

    # Read the netlists
    say("netlists")
    given = {"tile": args.tile, "top": args.top}
    sources = {level: given[level] or default_netlist(LEVELS[level]["module"]) for level in levels}
    paths = {level: netlist_text(sources[level].absolute(), args.work, level) for level in levels}
    cells = liberty_cells(liberty)
    scan_flops, passes = cell_kinds(cells)
    say(f"  {len(scan_flops)} scan flop types in Liberty: {', '.join(sorted(scan_flops))}")

    # Trace every chain
    failures = []
    designs = {}
    chains = {}
    tile_module = None
    for level in levels:
        say(f"chains of {LEVELS[level]['module']} ({sources[level]})")
        level_cells = dict(cells)
        submodules = {}
        if level == "top":
            for path in sorted((kit / "sg13g2_sram" / "lib").glob("RM_IHPSG13_1P_*_typ_1p20V_25C.lib")):
                name = path.name.replace("_typ_1p20V_25C.lib", "")
                if re.search(rf"^\s*{name}\s", paths[level].read_text(errors="replace"), re.M):
                    level_cells.update(liberty_cells(path))
            submodules = {"tkl_tile": tile_module}
        designs[level] = Design(paths[level], LEVELS[level]["module"], level_cells, submodules)
        if level == "tile":
            tile_module = designs[level].module
        chains[level], found = trace_level(level, designs[level], scan_flops, passes, chains.get("tile", {}))
        failures += found

    # Shift every traced chain of each level at once
    for level in levels:
        traced = {index: chain for index, chain in chains[level].items() if chain["traced"]}
        if not traced:
            say(f"simulation of {level}: skipped, since no chain traces")
            continue
        say(f"simulation of {level}")
        cycles = max(chain["length"] for chain in traced.values()) + COMPARE_BITS
        used = set()
        for path in paths.values():
            used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", path.read_text(errors="replace"), re.M))
        models, _ = make_cell_models(args.work, liberty, used)
        sources_list = [paths["tile"]] + models
        if level == "top":
            sources_list = [paths["top"]] + sources_list
            sram = kit / "sg13g2_sram" / "verilog"
            sources_list.append(need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model"))
            for name in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", paths["top"].read_text(errors="replace"),
                                              re.M))):
                sources_list.append(need(sram / f"{name}.v", "SRAM model"))
        binary = build_simulation(level, args.work, sources_list, bench, args.threads)
        rows, outputs = simulate(level, binary, args.work, cycles, LEVELS[level]["chains"])
        failures += compare(level, rows, outputs, chains[level])
    return failures


if __name__ == "__main__":
    sys.exit(main())

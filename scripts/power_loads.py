#!/usr/bin/env python3
# Standard-cell power at three loads

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(1, str(Path(__file__).resolve().parents[1] / "model"))
import power_blocks  # noqa: E402
import tkl_model  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LOADS = [("full", "workload"), ("occupancy", "occupancy"), ("idle", "idle")]
RATIO_LIMITS = {"idle": 0.15, "occupancy": 0.45}
GATED_LIMIT = 0.90
ANNOTATION_LIMIT = 0.90
CLOCK_GATE = ("sg13g2_slgcp_1", "GCLK")
OWN_MODEL_CELLS = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_dlhq_1", "sg13g2_dlhr_1",
                   "sg13g2_dlhrq_1", "sg13g2_dllr_1", "sg13g2_dllrq_1", "sg13g2_sdfbbp_1"]
OP_SAMPLE = 0x01
OP_END = 0x09
TILE_COUNT = 4

# Operand stillness windows: from bin QUIET_FIRST_BIN to bin QUIET_LAST_BIN of
# the middle event, where no result unit runs, and from TAIL_CYCLES after the
# last bin 29 to the end, where no unit runs. The position divider works in
# every bin with a cluster, so only the tail judges it.
QUIET_FIRST_BIN = 5
QUIET_LAST_BIN = 28
TAIL_CYCLES = 100
BIN_ACTIVE_OPERANDS = {"position-divider"}
LOGIC_BLOCKS = [(level, key) for level, key, _ in power_blocks.BLOCKS if key != "physical"]

# A synthesized netlist holds no clock tree, so its spines may be empty
TREE_BLOCKS = [("tile", "clock_tree"), ("top", "clock_tree")]


class PowerError(Exception):
    pass


# Lines for the summary file, from the run's header and its results on
summary = {"path": None, "lines": [], "keep": False}


def say(text, keep=False):
    print(text, flush=True)
    if keep or summary["keep"]:
        summary["lines"].append(text)


def write_summary(last_line):
    if summary["path"] is None:
        return
    if last_line:
        summary["lines"].append(last_line)
    summary["path"].write_text("\n".join(summary["lines"]) + "\n")


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"{what} not found: {path}")
    return path


def run_tool(command, log, cwd, timeout, label, check=True):
    say(f"  {label}: {' '.join(str(part) for part in command)}")
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise PowerError(f"{label}: cannot start {command[0]} ({error})")
        except subprocess.TimeoutExpired:
            raise PowerError(f"{label}: timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if check and result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise PowerError(f"{label}: exit code {result.returncode}, see {log}\n    " + "\n    ".join(tail))
    return seconds if check else (seconds, result.returncode)


# Liberty

def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    for match in re.finditer(r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;{}\n]*);', text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "ff_clock": None, "latch": False}
            elif len(stack) >= 2 and stack[-2][0] == "cell":
                cell = cells[stack[-2][1]]
                if kind in ("pin", "bus"):
                    cell["pins"][name] = {"direction": None, "function": None}
                elif kind == "latch":
                    cell["latch"] = True
                elif kind == "ff":
                    cell["ff_clock"] = ""
        elif match.group(0) == "}":
            if not stack:
                raise PowerError(f"{path}: unbalanced braces")
            stack.pop()
        elif len(stack) >= 2 and stack[-2][0] == "cell":
            key, value = match.group(3), match.group(4).strip().strip('"')
            kind, name = stack[-1]
            cell = cells[stack[-2][1]]
            if kind in ("pin", "bus") and key in ("direction", "function"):
                cell["pins"][name][key] = value
            elif kind == "ff" and key == "clocked_on":
                cell["ff_clock"] = value
    if stack:
        raise PowerError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise PowerError(f"{path}: no cell found")
    return cells


def cell_roles(cells):
    flops, latches, buffers = {}, set(), {}
    for name, cell in cells.items():
        if cell["ff_clock"] is not None:
            clock = cell["ff_clock"].lstrip("!").strip("() ")
            if clock not in cell["pins"]:
                raise PowerError(f"Liberty cell {name}: clock pin {cell['ff_clock']} not found")
            flops[name] = clock
        if cell["latch"]:
            latches.add(name)
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and cell["ff_clock"] is None and not cell["latch"]:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                buffers[name] = (inputs[0], outputs[0])
    return flops, latches, buffers


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def verilog_modules(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise PowerError(f"{path}: unexpected '{tokens[position]}' outside a module")
        module, position = parse_module(tokens, position + 1, path)
        modules[module["name"]] = module
    return modules


def parse_module(tokens, position, path):
    def fail(text):
        raise PowerError(f"{path}: module {module['name']}: {text} near token {position}")

    module = {"name": tokens[position], "ports": [], "directions": {}, "ranges": {},
              "instances": [], "assigns": []}
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            position += 1
            if tokens[position] not in (",", ")"):
                module["ports"].append(tokens[position])
        position += 1
    if tokens[position] != ";":
        fail("no ';' after the port list")
    position += 1
    while True:
        word = tokens[position]
        if word == "endmodule":
            return module, position + 1
        end = position
        while tokens[end] != ";":
            end += 1
        statement = tokens[position:end]
        position = end + 1
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            rest = statement[1:]
            if rest and rest[0] in ("wire", "reg", "logic", "signed"):
                rest = rest[1:]
            declared = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                bounds = "".join(rest[1:close]).split(":")
                declared = (int(bounds[0]), int(bounds[1]))
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                if declared:
                    module["ranges"][name] = declared
                elif name not in module["ranges"]:
                    module["ranges"][name] = None
                if word in ("input", "output", "inout"):
                    module["directions"][name] = word
        elif word == "assign":
            equal = statement.index("=")
            module["assigns"].append((statement[1:equal], statement[equal + 1:]))
        else:
            cell_type, rest = statement[0], statement[1:]
            if rest and rest[0] == "#":
                depth, index = 0, 1
                while True:
                    depth += {"(": 1, ")": -1}.get(rest[index], 0)
                    index += 1
                    if depth == 0:
                        break
                rest = rest[index:]
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
                fail(f"cannot read the statement starting '{' '.join(statement[:4])}'")
            connections = {}
            body = rest[2:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"instance {rest[0]} has a connection that is not by name")
                pin = body[index + 1]
                depth, close = 1, index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[close], 0)
                    close += 1
                connections[pin] = body[index + 3:close - 1]
                index = close
            module["instances"].append((cell_type, rest[0], connections))


def expression_bits(tokens, module, path):
    bits = []
    index = 0

    def fail(text):
        raise PowerError(f"{path}: module {module['name']}: {text} in '{' '.join(tokens)}'")

    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width_text, value_text = token.split("'")
            base = value_text[0].lower() if value_text[0] not in "sS" else value_text[1].lower()
            digits = value_text.lstrip("sS")[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if any(digit in "xXzZ?" for digit in digits):
                bits += ["const:x"] * width
            else:
                value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
                bits += [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        if token[0].isdigit():
            fail(f"unsized number {token}")
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            select = "".join(tokens[index + 1:close]).split(":")
            index = close + 1
            high = int(select[0])
            low = int(select[-1])
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            continue
        if name not in module["ranges"]:
            fail(f"undeclared net {name}")
        declared = module["ranges"][name]
        if declared is None:
            bits.append(name)
        else:
            high, low = declared
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def port_bits(module, port):
    declared = module["ranges"].get(port)
    if declared is None:
        return [port]
    high, low = declared
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    """Drivers and loads of one module, with nets joined through assigns."""

    def __init__(self, module, path, cells, submodules):
        self.module = module
        self.parent = {}
        for left, right in module["assigns"]:
            left_bits = expression_bits(left, module, path)
            right_bits = expression_bits(right, module, path)
            if len(left_bits) != len(right_bits):
                raise PowerError(f"{path}: assign of {len(right_bits)} bits to {len(left_bits)} bits")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.driver = {}
        self.pins = []
        for cell_type, name, connections in module["instances"]:
            pin_bits = {}
            for pin, expression in connections.items():
                bits = expression_bits(expression, module, path)
                pin_bits[pin] = bits
                if cell_type in cells:
                    data = cells[cell_type]["pins"].get(pin)
                    if data is None:
                        raise PowerError(f"{path}: {name} ({cell_type}) has no pin {pin} in Liberty")
                    if data["direction"] == "output":
                        for bit in bits:
                            self.drive(bit, ("cell", name, cell_type, pin))
                elif cell_type in submodules:
                    sub = submodules[cell_type]
                    if sub["directions"].get(pin) == "output":
                        for bit, sub_bit in zip(bits, port_bits(sub, pin)):
                            self.drive(bit, ("sub", name, cell_type, sub_bit))
                else:
                    raise PowerError(f"{path}: cell {cell_type} of {name} is neither in Liberty nor a known module")
            self.pins.append((cell_type, name, pin_bits))
        self.cell_pins = {name: pins for _, name, pins in self.pins}
        for port, direction in module["directions"].items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.drive(bit, ("port", bit))
        for bit in list(self.parent):
            if bit.startswith("const:"):
                self.drive(bit, ("const", bit[6:]))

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
            if ra.startswith("const:"):
                ra, rb = rb, ra
            self.parent[ra] = rb

    def drive(self, bit, source):
        root = self.find(bit)
        if bit.startswith("const:"):
            source = ("const", bit[6:])
        if root.startswith("const:") and source[0] != "const":
            raise PowerError(f"{self.module['name']}: {bit} is tied to {root} and driven by {source[1]}")
        previous = self.driver.get(root)
        if previous and previous != source:
            raise PowerError(f"{self.module['name']}: net {bit} has two drivers ({previous[1]}, {source[1]})")
        self.driver[root] = source

    def source_of(self, bit):
        if bit.startswith("const:"):
            return ("const", bit[6:])
        return self.driver.get(self.find(bit), ("none", bit))


def trace_clock(netlist, bit, buffers):
    """Follow a clock net back through buffers and inverters only."""
    seen = set()
    while True:
        source = netlist.source_of(bit)
        if source[0] != "cell":
            return source
        _, name, cell_type, pin = source
        if (cell_type, pin) == CLOCK_GATE:
            return ("gate", name)
        if cell_type not in buffers or name in seen:
            return ("logic", name, cell_type)
        seen.add(name)
        bit = netlist.cell_pins[name][buffers[cell_type][0]][0]


def gating(tile_path, top_path, cells, macro_cells):
    flops, latches, buffers = cell_roles(cells)
    cells = {**cells, **macro_cells}
    tile_modules = verilog_modules(tile_path)
    top_modules = verilog_modules(top_path)
    if "tkl_tile" not in tile_modules:
        raise PowerError(f"{tile_path}: no module tkl_tile")
    if "tkl_top" not in top_modules:
        raise PowerError(f"{top_path}: no module tkl_top")
    tile_module = tile_modules["tkl_tile"]
    top_module = top_modules["tkl_top"]
    tile = Netlist(tile_module, tile_path, cells, {})
    top = Netlist(top_module, top_path, cells, {"tkl_tile": tile_module})
    results = {}
    for label, netlist in (("tile", tile), ("top", top)):
        counts = {"flops": 0, "gated": 0, "ports": {}, "ungated": {}, "latches": 0, "constant_gates": 0,
                  "names": set()}
        for cell_type, name, pins in netlist.pins:
            if cell_type in latches:
                counts["latches"] += 1
            if (cell_type, "GCLK") == CLOCK_GATE:
                enable = [netlist.source_of(pins[pin][0]) for pin in ("GATE", "SCE") if pin in pins]
                if enable and enable[0] == ("const", "1"):
                    counts["constant_gates"] += 1
            if cell_type not in flops:
                continue
            counts["flops"] += 1
            counts["names"].add(name.lstrip("\\"))
            source = trace_clock(netlist, pins[flops[cell_type]][0], buffers)
            if source[0] == "gate":
                counts["gated"] += 1
                continue
            if source[0] == "port":
                counts["ports"][source[1]] = counts["ports"].get(source[1], 0) + 1
            group = re.sub(r"[.\[].*$", "", name.lstrip("\\")) if "." in name else "(own level)"
            cause = f"{group} from {'port ' + source[1] if source[0] == 'port' else source[-1]}"
            counts["ungated"][cause] = counts["ungated"].get(cause, 0) + 1
        results[label] = counts

    # Resolve each tile's clock ports in the top
    tile_instances = [(name, pins) for cell_type, name, pins in top.pins if cell_type == "tkl_tile"]
    if len(tile_instances) != TILE_COUNT:
        raise PowerError(f"{top_path}: {len(tile_instances)} tkl_tile instances, {TILE_COUNT} expected")
    macro_flops = results["top"]["flops"] + TILE_COUNT * results["tile"]["flops"]
    macro_gated = results["top"]["gated"] + TILE_COUNT * results["tile"]["gated"]
    instances = {}
    for name, pins in tile_instances:
        gated_through_port = 0
        for port_bit, count in results["tile"]["ports"].items():
            port = port_bit.split("[")[0]
            bits = dict(zip(port_bits(tile_module, port), pins.get(port, [])))
            if port_bit not in bits:
                raise PowerError(f"{top_path}: {name} leaves tile port {port_bit} open")
            source = trace_clock(top, bits[port_bit], buffers)
            instances.setdefault(name, []).append((port_bit, count, source))
            if source[0] == "gate":
                gated_through_port += count
        macro_gated += gated_through_port
    results["instances"] = instances
    results["macro"] = {"flops": macro_flops, "gated": macro_gated}
    return results


# Inputs

def port_header(path, module_name, port):
    """Read a port's width from the declarations, without parsing the whole netlist."""
    in_module = False
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = line.split()[1].split("(")[0] == module_name
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if in_module and match and match.group(4) == port:
                return 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
    raise PowerError(f"{path}: module {module_name} declares no port {port}")


def default_netlist(level):
    folder = ROOT / "build" / level / "results" / "ihp-sg13g2" / level / "base"
    for name in ("1_synth.v", "1_2_yosys.v"):
        if (folder / name).is_file():
            return folder / name
    raise PowerError(f"no synthesized netlist of {level} in {folder} (1_synth.v or 1_2_yosys.v)")


def read_stimulus(path):
    first_sample = end = None
    with open(need(path, "stimulus")) as stimulus:
        for number, line in enumerate(stimulus, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{32}", text):
                raise PowerError(f"{path} line {number}: not a 128-bit record: {text!r}")
            record = int(text, 16)
            cycle, opcode = record >> 96, (record >> 88) & 0xFF
            if opcode == OP_SAMPLE and first_sample is None:
                first_sample = cycle
            if opcode == OP_END:
                end = cycle
    if first_sample is None or end is None or end <= first_sample:
        raise PowerError(f"{path}: no SAMPLE record before the END record")
    return first_sample, end


def sample_digits(path):
    with open(need(path, "samples")) as samples:
        for line in samples:
            text = line.strip()
            if text and not text.startswith("//"):
                return len(text)
    raise PowerError(f"{path}: no sample line")


def load_facts(cases):
    """Events, hits, tracklets and port activity of one bench run, from its case files."""
    with open(need(cases / "samples.hex", "samples")) as samples:
        lines = [int(text, 16) for text in (line.strip() for line in samples) if text and not text.startswith("//")]
    registers = dict(tkl_model.RESET_VALUES)
    pedestals = {}
    facts = {"starts": [], "bin29": [], "l1a": [], "ready": [], "apb": 0, "samples": 0, "sample_cycles": [],
             "pad_bins": 0, "hits": 0, "end": None}
    with open(need(cases / "stimulus.hex", "stimulus")) as stimulus:
        for text in (line.strip() for line in stimulus):
            if not text or text.startswith("//"):
                continue
            record = int(text, 16)
            cycle, opcode, payload = record >> 96, (record >> 88) & 0xFF, record & ((1 << 88) - 1)
            if opcode == tkl_model.OP_APB_WRITE:
                address, data = (payload >> 32) & 0xFFF, payload & 0xFFFFFFFF
                facts["apb"] += 1
                if address >= tkl_model.REG_PED:
                    pedestals[(address - tkl_model.REG_PED) // 4] = tkl_model.to_signed(data & tkl_model.PED_MASK, 11)
                elif address in tkl_model.MASKS:
                    registers[address] = data & tkl_model.MASKS[address]
            elif opcode == tkl_model.OP_APB_READ:
                facts["apb"] += 1
            elif opcode == tkl_model.OP_SAMPLE:
                facts["samples"] += 1
                facts["sample_cycles"].append(cycle)
                if payload >> 32 & 1:
                    facts["starts"].append(cycle)
                if payload >> 33 & 1:
                    facts["bin29"].append(cycle)
                if facts["starts"]:
                    if (payload & 0xFFFFFFFF) >= len(lines):
                        raise PowerError(f"{cases / 'stimulus.hex'}: sample line {payload & 0xFFFFFFFF} is missing")
                    word = lines[payload & 0xFFFFFFFF]
                    for pad in range(tkl_model.PADS):
                        value = tkl_model.corrected((word >> (10 * pad)) & 0x3FF, pedestals.get(pad, 0))
                        facts["pad_bins"] += 1
                        facts["hits"] += tkl_model.hit_value(value, registers[tkl_model.REG_HIT]) > 0
            elif opcode == tkl_model.OP_L1A:
                facts["l1a"].append(cycle)
            elif opcode in (tkl_model.OP_TRK_READY, tkl_model.OP_RAW_READY):
                name = "trk_ready" if opcode == tkl_model.OP_TRK_READY else "raw_ready"
                facts["ready"].append((name, cycle, payload & 1))
            elif opcode == OP_END:
                facts["end"] = cycle
    if facts["end"] is None or len(facts["bin29"]) != len(facts["starts"]):
        raise PowerError(f"{cases}: no END record, or events without their bin 29")
    facts["hit_threshold"] = registers[tkl_model.REG_HIT]

    # Count the tracklets of each event from the expected stream
    counts, count = [], 0
    with open(need(cases / "trk_expected.hex", "expected tracklets")) as expected:
        for text in (line.strip() for line in expected):
            if not text or text.startswith("//"):
                continue
            word = int(text, 16) & 0xFFFFFFFF
            if word >> 31:
                counts.append(count)
                count = 0
            else:
                count += 1
    if len(counts) != len(facts["starts"]) or count:
        raise PowerError(f"{cases}: {len(counts)} trailers for {len(facts['starts'])} events")
    facts["tracklets"] = counts
    return facts


def describe_load(facts, window_cycles):
    starts = facts["starts"]
    periods = sorted({later - earlier for earlier, later in zip(starts, starts[1:])})
    ready = ", ".join(f"{name} {value} from cycle {cycle}" for name, cycle, value in facts["ready"]) or "never driven"
    if starts:
        delays = sorted({l1a - max(end for end in facts["bin29"] if end <= l1a) for l1a in facts["l1a"]
                         if any(end <= l1a for end in facts["bin29"])})
        tracklets = sorted(set(facts["tracklets"]))
        say(f"  {'':9s} {len(starts)} events every {'/'.join(map(str, periods)) or '--'} cycles, "
            f"hits in {facts['hits']} of {facts['pad_bins']} pad-bins ({100 * facts['hits'] / facts['pad_bins']:.1f}%, "
            f"threshold {facts['hit_threshold']}), {'/'.join(map(str, tracklets))} tracklets an event", keep=True)
        say(f"  {'':9s} {len(facts['l1a'])} level-1 accepts, {'/'.join(map(str, delays))} cycles after bin 29; "
            f"{ready}; {facts['apb']} APB accesses; window {window_cycles} cycles", keep=True)
    else:
        say(f"  {'':9s} no event, {facts['samples']} strobes without a start, "
            f"{len(facts['l1a'])} level-1 accepts", keep=True)
        say(f"  {'':9s} {ready}; {facts['apb']} APB accesses; window {window_cycles} cycles", keep=True)


def source_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              timeout=30)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerError(f"git: {error}")
    if head.returncode != 0:
        return "unknown (no git checkout)"
    return head.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def file_digest(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


# Simulation

CLOCK_GATE_MODELS = """\
// Clock gate, latch and set-type flip-flop cells for the power simulation
// Written by scripts/power_loads.py. Latches update through non-blocking
// assignments so that a flip-flop clocked on the opening edge takes the old
// value, as the silicon does.

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;
  always @(CLK or GATE) if (!CLK) enable_latched <= GATE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always @(CLK or GATE or SCE) if (!CLK) enable_latched <= GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_dlhq_1 (D, GATE, Q);
  input D, GATE;
  output reg Q;
  always @(D or GATE) if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (D, GATE, RESET_B, Q);
  input D, GATE, RESET_B;
  output reg Q;
  always @(D or GATE or RESET_B) if (!RESET_B) Q <= 1'b0; else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (D, GATE, RESET_B, Q, Q_N);
  input D, GATE, RESET_B;
  output reg Q;
  output Q_N;
  always @(D or GATE or RESET_B) if (!RESET_B) Q <= 1'b0; else if (GATE) Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D, GATE_N, RESET_B;
  output reg Q;
  always @(D or GATE_N or RESET_B) if (!RESET_B) Q <= 1'b0; else if (!GATE_N) Q <= D;
endmodule

module sg13g2_dllr_1 (D, GATE_N, RESET_B, Q, Q_N);
  input D, GATE_N, RESET_B;
  output reg Q;
  output Q_N;
  always @(D or GATE_N or RESET_B) if (!RESET_B) Q <= 1'b0; else if (!GATE_N) Q <= D;
  assign Q_N = ~Q;
endmodule

// A set input that is low from time 0 gives the simulator no edge, and a
// flip-flop behind a closed clock gate would then leave reset at 0. The
// settle pulse at 1 ps applies a set or clear that is already active.
module sg13g2_sdfbbp_1 (CLK, D, Q, Q_N, RESET_B, SCD, SCE, SET_B);
  input CLK, D, RESET_B, SCD, SCE, SET_B;
  output Q, Q_N;
  reg state = 1'b0;
  reg settle = 1'b0;
  initial begin
    #0.001 settle = 1'b1;
    #0.001 settle = 1'b0;
  end
  always @(posedge CLK or negedge RESET_B or negedge SET_B or posedge settle)
    if (!SET_B) state <= 1'b1;
    else if (!RESET_B) state <= 1'b0;
    else if (!settle) state <= SCE ? SCD : D;
  assign Q = state;
  assign Q_N = !RESET_B && !SET_B ? 1'b0 : ~state;
endmodule
"""

TRACE_MAIN = """\
// Simulation loop with a SAIF trace of the design
// Written by scripts/power_loads.py. The bench writes no file, so the trace is
// opened here. +stop_ps ends the run at that time, which gives the activity of
// the part of the run ahead of the power window.

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vtkl_tb.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string{"+"} + name;
    return match.size() > prefix.size() ? match.substr(prefix.size()) : std::string{};
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::string saif = plusarg(context.get(), "saif=");
    const std::string scope = plusarg(context.get(), "scope=");
    const std::string stop = plusarg(context.get(), "stop_ps=");
    if (saif.empty() || scope.empty()) {
        std::fprintf(stderr, "POWER_TRACE error: +saif=FILE and +scope=PATH are required\\n");
        return 2;
    }
    const uint64_t stop_ps = stop.empty() ? 0 : std::strtoull(stop.c_str(), nullptr, 10);

    const std::unique_ptr<Vtkl_tb> top{new Vtkl_tb{context.get(), ""}};
    const std::unique_ptr<VerilatedSaifC> trace{new VerilatedSaifC};
    trace->dumpvars(99, scope);
    top->trace(trace.get(), 99);
    trace->open(saif.c_str());

    bool stopped = false;
    while (!context->gotFinish()) {
        top->eval();
        trace->dump(context->time());
        if (stop_ps && context->time() >= stop_ps) {
            stopped = true;
            break;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    trace->close();
    if (!stopped) top->final();
    std::fflush(stdout);
    std::printf("POWER_TRACE %s %llu\\n", stopped ? "stopped" : (context->gotFinish() ? "finished" : "starved"),
                static_cast<unsigned long long>(context->time()));
    return 0;
}
"""


def make_cell_models(work, liberty, used_cells):
    # Take the cells from Liberty, not from the kit's Verilog, whose flip-flop
    # primitives never load D under Verilator 5.046.
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    generated = models / "sg13g2_liberty_cells.v"
    own = models / "sg13g2_own_cells.v"
    own.write_text(CLOCK_GATE_MODELS)
    script = models / "liberty_cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty}\n"
                      f"delete {' '.join(OWN_MODEL_CELLS)}\n"
                      f"write_verilog -noattr {generated}\n")
    log = models / "liberty_cells.log"
    seconds = run_tool(["yosys", "-q", "-l", log, "-s", script], models / "yosys_stdout.log", models, 600,
                       "cell models from Liberty")
    ignored = set(re.findall(r"Ignoring cell (\S+) with missing function", log.read_text()))
    unexpected = ignored - set(OWN_MODEL_CELLS)
    if unexpected:
        raise PowerError(f"Yosys could not model {sorted(unexpected)}, which have no own model")
    header = "// Standard cells from the typical Liberty, for the power simulation\n" \
             "// Written by scripts/power_loads.py through Yosys read_liberty.\n"
    generated.write_text(header + generated.read_text())
    defined = set(re.findall(r"^module\s+(\w+)", generated.read_text() + own.read_text(), re.M))
    missing = sorted(cell for cell in used_cells if cell.startswith("sg13g2_") and cell not in defined)
    if missing:
        raise PowerError(f"no simulation model for {missing}")
    return [generated, own], seconds


def build_simulation(work, sources, bench, sram_core, threads):
    sim = work / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    main = sim / "trace_main.cpp"
    main.write_text(TRACE_MAIN)
    control = sim / "trace.vlt"

    # Make the bench's variables public, because Verilator 5.046 stops with an
    # internal error in V3Localize otherwise. The bench itself stays traced: a
    # tracing_off on its file drops the whole dut scope, and the trace is cut
    # down to the dut at run time instead.
    control.write_text("`verilator_config\n"
                       "// Trace controls for the power simulation, written by scripts/power_loads.py\n"
                       f'tracing_off -file "{sram_core}"\n'
                       'public_flat_rd -module "tkl_tb" -var "*"\n')
    binary = sim / "obj" / "Vtkl_tb"
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-max-width", "4096", "-j", str(threads), "--top-module", "tkl_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wwarn-WIDTHEXPAND", "-Wwarn-WIDTHTRUNC",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-Mdir", sim / "obj", "-o", "Vtkl_tb", control, main, bench] + list(sources)
    stamp = sim / "build.stamp"
    digest = file_digest([control, main, bench] + list(sources), " ".join(str(part) for part in command))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        say(f"  simulation: {binary} is up to date")
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    if (sim / "obj").exists():
        shutil.rmtree(sim / "obj")
    log = sim / "build.log"
    seconds = run_tool(command, log, sim, 3600, "Verilator build")
    width = [line for line in log.read_text(errors="replace").splitlines()
             if line.startswith("%Warning-WIDTH") and str(bench) in line and "Pin" in line]
    if width:
        raise PowerError("the bench and the netlist disagree on a port width:\n    " + "\n    ".join(width[:5]))
    need(binary, "Verilator binary")
    stamp.write_text(digest)
    return binary, seconds


def simulate(binary, folder, run, period_ns, stop_ps, label):
    saif = folder / f"{label}.saif"
    log = folder / f"{label}.log"
    command = [binary, f"+test={run}", f"+period_ns={period_ns}", f"+saif={saif}", "+scope=tkl_tb.dut"]
    if stop_ps:
        command.append(f"+stop_ps={stop_ps}")
    seconds, code = run_tool(command, log, ROOT, 1800, f"{run} {label}", check=False)
    lines = log.read_text(errors="replace").splitlines()
    marks = [line for line in lines if line.startswith("POWER_TRACE")]
    if code == 0 and len(marks) != 1:
        raise PowerError(f"{log}: no POWER_TRACE line")
    state, at = (marks[0].split()[1], int(marks[0].split()[2])) if marks else (f"exit code {code}", -1)
    if code == 0:
        need(saif, "SAIF")
    return {"saif": saif, "log": log, "state": state, "at_ps": at, "lines": lines, "seconds": seconds,
            "code": code}


# SAIF window

SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
SAIF_HEADER = re.compile(r'//.*|\(SAIFILE|\(SAIFVERSION "2\.0"\)|\(DIRECTION "backward"\)|'
                         r'\(PROGRAM_NAME "Verilator"\)|\(DIVIDER / \)')


def saif_records(path):
    """Yield ('net', scope, name, t1, tc) and structure lines of a Verilator SAIF."""
    scope = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            match = SAIF_NET.fullmatch(text)
            if match:
                yield "net", line, tuple(scope), match.group(1), int(match.group(3)), int(match.group(4))
            elif text.startswith("(INSTANCE "):
                scope.append(text[10:])
                yield "line", line
            elif text == ")":
                if scope and scope[-1] == "(NET":
                    scope.pop()
                elif scope:
                    scope.pop()
                yield "line", line
            elif text == "(NET":
                scope.append("(NET")
                yield "line", line
            elif text.startswith("(TIMESCALE"):
                if text != "(TIMESCALE 1ps)":
                    raise PowerError(f"{path} line {number}: timescale {text}, 1ps expected")
                yield "line", line
            elif text.startswith("(DURATION "):
                yield "duration", line, int(text[10:-1])
            elif SAIF_HEADER.fullmatch(text):
                yield "line", line
            else:
                raise PowerError(f"{path} line {number}: cannot read {text[:80]!r}")


def block_of(instance):
    return re.sub(r"\[\d+\]", "[]", instance.split(".")[0]) if "." in instance else "(own)"


def saif_window(before, whole, window, start_ps, end_ps, period_ps, flop_names):
    earlier = {}
    for record in saif_records(before):
        if record[0] == "net":
            earlier[(record[2], record[3])] = (record[4], record[5])
        elif record[0] == "duration" and record[2] != start_ps:
            raise PowerError(f"{before}: duration {record[2]} ps, {start_ps} ps expected")
    duration = end_ps - start_ps
    cycles = duration / period_ps
    activity = {"tile": {}, "top": {}}
    nets = 0
    with open(window, "w") as out:
        for record in saif_records(whole):
            if record[0] == "line":
                out.write(record[1])
            elif record[0] == "duration":
                if record[2] != end_ps:
                    raise PowerError(f"{whole}: duration {record[2]} ps, {end_ps} ps expected")
                out.write(f"(DURATION {duration})\n")
            else:
                _, line, scope, name, high, toggles = record
                key = (scope, name)
                if key not in earlier:
                    raise PowerError(f"{before} lacks {'/'.join(scope)}/{name}")
                high_before, toggles_before = earlier.pop(key)
                high -= high_before
                toggles -= toggles_before
                if high < 0 or toggles < 0 or high > duration:
                    raise PowerError(f"window of {'/'.join(scope)}/{name} is inconsistent")
                if name == "CLK":
                    level = None
                    if len(scope) == 5 and scope[2].startswith("u_tile"):
                        level, instance = "tile", scope[3]
                    elif len(scope) == 4:
                        level, instance = "top", scope[2]
                    if level and instance in flop_names[level]:
                        entry = activity[level].setdefault(block_of(instance), [0, 0.0])
                        entry[0] += 1
                        entry[1] += toggles / 2 / cycles
                indent = line[:len(line) - len(line.lstrip())]
                out.write(f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
    if earlier:
        raise PowerError(f"{whole} lacks {len(earlier)} nets of {before}")
    if nets == 0:
        raise PowerError(f"{whole} holds no net")
    for level, names in flop_names.items():
        found = sum(entry[0] for entry in activity[level].values())
        expected = len(names) * (TILE_COUNT if level == "tile" else 1)
        if found != expected:
            raise PowerError(f"{whole}: clock pins of {found} {level} flip-flops, {expected} expected")
    return nets, activity


# Power analysis

POWER_ROW = re.compile(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%")
INSTANCE_ROW = re.compile(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
POWER_HEADER = re.compile(r"Group\s+Internal\s+Switching\s+Leakage\s+Total|\s*Power\s+Power\s+Power\s+Power \(Watts\)|"
                          r"\s*Internal\s+Switching\s+Leakage\s+Total|-+|(\s+\S+%){3}|\s*")


def power_script(folder, liberty_files, tile_netlist, top_netlist, sdc, saif, unannotated, spefs, instances):
    script = folder / "power.tcl"
    lines = ["# Power of one load, written by scripts/power_loads.py"]
    lines += [f"read_liberty {path}" for path in liberty_files]
    lines += [f"read_verilog {tile_netlist}", f"read_verilog {top_netlist}", "link_design tkl_top"]
    if spefs:
        lines += [f"read_spef {spefs['tkl_top']}"]
        lines += [f"read_spef -path u_tile{index} {spefs['tkl_tile']}" for index in range(TILE_COUNT)]
    lines += [f"source {sdc}",
              'puts "SECTION annotation"',
              f"read_saif -scope tkl_tb/dut {saif}",
              "report_activity_annotation",
              f"report_activity_annotation -report_unannotated > {unannotated}",
              'puts "SECTION power"',
              "report_power -digits 6",
              'puts "SECTION clocks"',
              "report_units",
              "report_net -digits 6 clk",
              "report_net -digits 6 pclk",
              'puts "SECTION tiles"',
              "report_power -digits 6 -instances [get_cells {" + " ".join(f"u_tile{i}" for i in range(TILE_COUNT)) + "}]",
              "set leaves {}",
              "foreach cell [get_cells -hierarchical *] {",
              "  if {![get_property $cell is_hierarchical]} { lappend leaves $cell }",
              "}",
              f"report_power -digits 9 -instances $leaves > {instances}",
              'puts "SECTION end"']
    script.write_text("\n".join(lines) + "\n")
    return script


def parse_power(log):
    section = None
    annotation, groups, tiles, clocks = {}, {}, {}, {}
    net = unit = None
    done = False
    for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        if line.startswith("SECTION "):
            section = line.split()[1]
            done = done or section == "end"
            continue
        if re.match(r"\s*(Error|\[ERROR)", line):
            raise PowerError(f"{log} line {number}: {line.strip()}")
        if section == "annotation":
            match = re.fullmatch(r"(saif|vcd|user|unannotated|constant|clock)\s+(\d+)", line.strip())
            if match:
                annotation[match.group(1)] = int(match.group(2))
            elif not re.fullmatch(r"Annotated \d+ pin activities\.", line.strip()):
                raise PowerError(f"{log} line {number}: cannot read {line!r}")
        elif section == "power":
            match = POWER_ROW.fullmatch(line.strip())
            if match:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
            elif not POWER_HEADER.fullmatch(line):
                raise PowerError(f"{log} line {number}: cannot read {line!r}")
        elif section == "clocks":
            text = line.strip()
            if text.startswith("Net "):
                net = text[4:]
            elif re.fullmatch(r"capacitance 1pF", text):
                unit = 1e-12
            elif text.startswith("Total capacitance:"):
                clocks[net] = float(text.split(":")[1].split("-")[-1]) * (unit or float("nan"))
            elif not re.fullmatch(r"|(time|resistance|voltage|current|power|distance) \S+|"
                                  r"(Pin|Wire) capacitance: \S+|Number of (drivers|loads|pins): \d+|"
                                  r"(Driver|Load|Hierarchical) pins|\S+ (input|output|bidirect)( port)?.*", text):
                raise PowerError(f"{log} line {number}: cannot read {line!r}")
        elif section == "tiles":
            match = INSTANCE_ROW.fullmatch(line)
            if match and re.fullmatch(r"u_tile\d", match.group(5)):
                tiles[match.group(5)] = [float(value) for value in match.groups()[:4]]
            elif not POWER_HEADER.fullmatch(line):
                raise PowerError(f"{log} line {number}: cannot read {line!r}")
    if not done:
        raise PowerError(f"{log}: the power session did not finish")
    if "saif" not in annotation or "unannotated" not in annotation:
        raise PowerError(f"{log}: no annotation counts")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise PowerError(f"{log}: no {group} row in the power report")
    if len(tiles) != TILE_COUNT:
        raise PowerError(f"{log}: {len(tiles)} tile rows, {TILE_COUNT} expected")
    if unit is None or set(clocks) != {"clk", "pclk"}:
        raise PowerError(f"{log}: no capacitance in pF of the nets clk and pclk")
    return annotation, groups, tiles, clocks


def unannotated_kinds(path, limit=6):
    kinds = {}
    lines = need(path, "unannotated pin list").read_text(errors="replace").splitlines()
    for line in lines:
        text = line.strip()
        if not text or text.startswith(("saif", "vcd", "unannotated", "Unannotated", "Annotated")):
            continue
        pin = text.rsplit("/", 1)[-1]
        pin = re.sub(r"\[\d+\]$", "[*]", pin)
        level = "tile" if text.startswith("u_tile") else "top"
        kinds[f"{level} {pin}"] = kinds.get(f"{level} {pin}", 0) + 1
    return sorted(kinds.items(), key=lambda item: -item[1])[:limit]


# Report

def milliwatts(values):
    return [value * 1e3 for value in values]


def print_blocks(results, groups_of, toggles, windows, period_ps, findings, block_cells):
    """Print the power of each block at each load, its ratios and its split, and the operand toggles."""
    loads = [load for load, _ in LOADS if load in results]
    sums = {load: results[load][0][4] for load in loads}
    rows = [((level, key), label + (" (4 tiles)" if level == "tile" and key != "physical" else ""))
            for level, key, label in power_blocks.BLOCKS]
    for key, label in [row for row in rows if row[0][1] in ("physical", "clock_tree") and not block_cells.get(row[0])]:
        say(f"No {label[0].lower() + label[1:]} in the netlist")
        rows.remove((key, label))
        if any(key in sums[load] for load in loads):
            raise PowerError(f"power rows for {label}, which holds no cell")
    rows.append((("macro", "sram"), "SRAM macros (apart from the standard cells)"))
    unknown = {key for load in loads for key in sums[load]} - {key for key, _ in rows}
    if unknown:
        raise PowerError(f"blocks without a row: {sorted(unknown)}")
    say("Power by block, mW (typical corner, so estimates), and the ratios to full load")
    width = max(len(label) for _, label in rows)
    say(f"{'block':{width}s} {'cells':>7s} " + " ".join(f"{load:>9s}" for load in loads)
        + f" {'25%/full':>9s} {'idle/full':>9s}")
    for key, label in rows:
        missing = [load for load in loads if key not in sums[load]]
        if missing:
            raise PowerError(f"no power row of {label} at {', '.join(missing)}")
        values = [1e3 * sums[load][key][3] for load in loads]
        cells = block_cells.get(key, 0) * (TILE_COUNT if key[0] == "tile" else 1)
        full = values[0] if loads and loads[0] == "full" else 0.0
        ratios = []
        for load in ("occupancy", "idle"):
            if load in loads and full > 0:
                ratios.append(f"{100 * values[loads.index(load)] / full:8.1f}%")
            else:
                ratios.append(f"{'--':>9s}")
        say(f"{label:{width}s} {cells if key[0] != 'macro' else '':>7} " + " ".join(f"{value:9.3f}" for value in values)
            + " " + " ".join(ratios))
    failed = False
    for load in loads:
        cells = sum(entry[3] for key, entry in sums[load].items() if key[0] != "macro")
        groups = groups_of[load]
        expected = groups["Total"][3] - groups["Macro"][3]
        macro = sums[load].get(("macro", "sram"), [0.0] * 4)[3]
        if abs(cells - expected) > 1e-3 * max(expected, 1e-12) or abs(macro - groups["Macro"][3]) > 1e-3 * max(macro, 1e-12):
            findings.append(f"{load}: the blocks add to {1e3 * cells:.3f} mW of cells and {1e3 * macro:.3f} mW of "
                            f"SRAM, the report to {1e3 * expected:.3f} and {1e3 * groups['Macro'][3]:.3f} mW")
            failed = True
    say("")
    say("Split of each block, mW: internal, switching and leakage at each load")
    say(f"{'block':{width}s} " + " ".join(f"{load[:4] + ' ' + part:>10s}" for load in loads
                                          for part in ("int", "sw", "leak")))
    for key, label in rows:
        parts = []
        for load in loads:
            entry = sums[load][key]
            parts += [f"{1e3 * value:10.3f}" for value in entry[:3]]
        say(f"{label:{width}s} " + " ".join(parts))
    say("")
    say("Operand registers of the multipliers and dividers: output toggles in each window (all four tiles)")
    labels = [label for label, _ in next(iter(toggles.values())).items()] if toggles else []
    say(f"{'registers':24s} {'bits':>6s} " + " ".join(f"{load + ' toggles':>17s} {'a bit a 1k cycles':>17s}"
                                                     for load in loads))
    for label in labels:
        bits = toggles[loads[0]][label][0]
        parts = []
        for load in loads:
            count, total = toggles[load][label]
            if count != bits:
                raise PowerError(f"operand group {label}: {count} bits in {load}, {bits} in {loads[0]}")
            cycles = (windows[load][1] - windows[load][0]) / period_ps
            rate = 1000 * total / bits / cycles if bits else 0.0
            parts.append(f"{total:17d} {rate:17.2f}")
        if bits == 0:
            findings.append(f"operand group {label}: no net found in the SAIF")
            failed = True
        say(f"{label:24s} {bits:6d} " + " ".join(parts))
    return failed


def print_stillness(stillness, findings):
    """Print the operand toggles of each stillness window and judge the idle units."""
    say("Operand registers while their units are idle: output toggles in each window (all four tiles)")
    failed = False
    for load, _ in LOADS:
        for name, first, last, active, toggles in stillness.get(load, []):
            for label, (bits, count) in toggles.items():
                if bits == 0:
                    raise PowerError(f"operand group {label}: no net found in the SAIF")
                if label in active:
                    verdict = "working"
                else:
                    verdict = "PASS" if count == 0 else "FAIL"
                    if count:
                        findings.append(f"{load}: {label} toggled {count} times from cycle {first} to {last}, "
                                        "where its unit is idle")
                        failed = True
                say(f"  {load:9s} {name:6s} cycles {first:5d} to {last:5d}  {label:24s} {bits:5d} bits "
                    f"{count:7d} toggles  {verdict}")
    if not stillness:
        findings.append("no operand stillness window was measured")
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell power of tkl_top at full load, 25%% occupancy and no event, with activity "
                    "from the testbench on the same netlists, by block, the share of clock-gated flip-flops and "
                    "the toggles of the multiplier and divider operands while their units are idle.",
        epilog="Exit status: 0 when every figure was measured and meets its limit, 1 when a limit is missed "
               "or a bench run fails on the netlist, 2 when a file, tool or report is missing or unreadable, "
               "or an instance or a block of the table is left without its counterpart. The result lines "
               "go to summary.txt in the work folder.")
    parser.add_argument("--tile-netlist", type=Path, help="default: the flow's synthesized tkl_tile netlist")
    parser.add_argument("--top-netlist", type=Path, help="default: the flow's synthesized tkl_top netlist")
    parser.add_argument("--tile-spef", type=Path, help="parasitics of the tile netlist, read into every tile")
    parser.add_argument("--top-spef", type=Path, help="parasitics of the top netlist")
    parser.add_argument("--blocks", type=Path, default=ROOT / "scripts" / "power_blocks.map",
                        help="block of each instance name, for the breakdown")
    parser.add_argument("--lanes", type=int, help="expected LANES, default: the value in rtl/tkl_tile.sv")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), metavar="1..4")
    parser.add_argument("--quiet-bins", default=f"{QUIET_FIRST_BIN}:{QUIET_LAST_BIN}", metavar="FIRST:LAST",
                        help="bins of the middle event in which no result unit may move its operands")
    args = parser.parse_args()
    match = re.fullmatch(r"(\d+):(\d+)", args.quiet_bins)
    if not match or not int(match.group(1)) < int(match.group(2)) < tkl_model.BINS:
        parser.error(f"--quiet-bins {args.quiet_bins}: FIRST:LAST with FIRST < LAST < {tkl_model.BINS} expected")
    quiet_bins = (int(match.group(1)), int(match.group(2)))
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    summary["path"] = args.work / "summary.txt"
    summary["path"].unlink(missing_ok=True)
    started = time.monotonic()
    timings = {}

    say("power: standard-cell power of tkl_top at three loads", keep=True)
    say(f"  started {time.strftime('%Y-%m-%d %H:%M:%S')}, commit {source_commit()}", keep=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise PowerError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cell_liberty = need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")
    bench = need(ROOT / "tb" / "tkl_tb.sv", "testbench")
    sdc = need(ROOT / "flow" / "sdc" / "tkl_top.func.sdc", "top constraints")
    design = json.loads(need(ROOT / "design.json", "design description").read_text())
    clock = next((entry for entry in design["clocks"] if entry["port"] == "clk"), None)
    if clock is None:
        raise PowerError("design.json names no clock clk")
    period_ns = float(clock["period_ns"])
    for tool in ("verilator", "yosys", "sta"):
        if shutil.which(tool) is None:
            raise PowerError(f"{tool} is not on PATH")

    # Check the netlists against each other and the bench
    say("netlists")
    originals = {"tkl_tile": need(args.tile_netlist or default_netlist("tkl_tile"), "tile netlist").resolve(),
               "tkl_top": need(args.top_netlist or default_netlist("tkl_top"), "top netlist").resolve()}

    # Copy the netlists first, since the flow can write new ones during the run
    (args.work / "netlists").mkdir(parents=True, exist_ok=True)
    copies = {}
    for level, path in originals.items():
        content = path.read_bytes()
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(path.stat().st_mtime))
        copies[level] = args.work / "netlists" / f"{level}.v"
        copies[level].write_bytes(content)
        if path.read_bytes() != content:
            raise PowerError(f"{path} changed while it was copied")
        say(f"  {path} ({stamp}, sha256 {hashlib.sha256(content).hexdigest()[:12]}) -> {copies[level]}", keep=True)
    tile_netlist, top_netlist = copies["tkl_tile"], copies["tkl_top"]
    if bool(args.tile_spef) != bool(args.top_spef):
        raise PowerError("--tile-spef and --top-spef go together")
    spefs = {}
    if args.tile_spef:
        spefs = {"tkl_tile": need(args.tile_spef, "tile SPEF").resolve(), "tkl_top": need(args.top_spef, "top SPEF").resolve()}
        for level, path in spefs.items():
            say(f"  {path} read in place for {level}", keep=True)
    blocks_table = power_blocks.read_table(args.blocks)
    say(f"  block table {args.blocks} (sha256 {hashlib.sha256(args.blocks.read_bytes()).hexdigest()[:12]})", keep=True)
    labels = {label for label, _ in blocks_table["operands"]}
    if not labels or not BIN_ACTIVE_OPERANDS <= labels:
        raise PowerError(f"{args.blocks}: operand groups {sorted(labels)}, {sorted(BIN_ACTIVE_OPERANDS)} expected among them")
    smp_bits = port_header(tile_netlist, "tkl_tile", "smp_data")
    adc_bits = port_header(top_netlist, "tkl_top", "adc_data")
    lanes = smp_bits // 10 - 2
    if args.lanes is not None:
        expected_lanes = args.lanes
    else:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", need(ROOT / "rtl" / "tkl_tile.sv", "tile RTL").read_text())
        if not match:
            raise PowerError("rtl/tkl_tile.sv sets no LANES")
        expected_lanes = int(match.group(1))
    say(f"  tile smp_data {smp_bits} bits (LANES {lanes}), top adc_data {adc_bits} bits, expected LANES {expected_lanes}")
    if smp_bits != (expected_lanes + 2) * 10 or adc_bits != TILE_COUNT * expected_lanes * 10:
        raise PowerError(f"the netlists are not at LANES {expected_lanes}")
    top_text = top_netlist.read_text(errors="replace")
    if re.search(r"^module\s+tkl_tile\b", top_text, re.M):
        raise PowerError(f"{top_netlist} defines tkl_tile itself; a black box is expected")
    used_cells = set(re.findall(r"^\s+(\w+)\s+\S+\s*\(", top_text + tile_netlist.read_text(errors="replace"), re.M))
    used_cells -= {"tkl_tile", "module"}
    srams = sorted(cell for cell in used_cells if cell.startswith("RM_IHPSG13_"))
    sram_liberty = [need(kit / "sg13g2_sram" / "lib" / f"{sram}_typ_1p20V_25C.lib", "SRAM Liberty") for sram in srams]
    sram_models = [need(kit / "sg13g2_sram" / "verilog" / f"{sram}.v", "SRAM model") for sram in srams]
    sram_core = need(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model")
    say(f"  SRAM macros: {', '.join(srams) if srams else 'none'}")

    # Read the power window of each load
    bench_text = bench.read_text()
    match = re.search(r"POWER_ON_NS\s*=\s*([\d.]+)", bench_text)
    if not match:
        raise PowerError(f"{bench}: no POWER_ON_NS")
    power_on_ps = round(float(match.group(1)) * 1000)
    period_ps = round(period_ns * 1000)
    if period_ps % 2:
        raise PowerError(f"clock period {period_ns} ns has no whole-picosecond half period")
    edge = period_ps // 2
    while edge <= power_on_ps:
        edge += period_ps
    cycle_zero_ps = edge
    windows = {}
    quiet = {}
    say("loads (bench runs on the netlists, window from the first sample to the END record)", keep=True)
    for load, run in LOADS:
        cases = ROOT / "tests" / "cases" / run
        first, end = read_stimulus(cases / "stimulus.hex")
        digits = sample_digits(cases / "samples.hex")
        if digits * 4 != adc_bits:
            raise PowerError(f"{cases / 'samples.hex'} holds {digits * 4}-bit samples, the netlist takes {adc_bits}")
        windows[load] = (cycle_zero_ps + first * period_ps, cycle_zero_ps + end * period_ps, first, end)
        say(f"  {load:9s} +test={run}: cycles {first} to {end}, "
            f"{windows[load][0] / 1000:.2f} to {windows[load][1] / 1000:.2f} ns", keep=True)
        facts = load_facts(cases)
        if facts["end"] != end:
            raise PowerError(f"{cases}: END record read twice with different cycles")
        describe_load(facts, end - first)

        # Place the operand stillness windows
        if facts["starts"]:
            middle = facts["sample_cycles"].index(facts["starts"][len(facts["starts"]) // 2])
            bins = facts["sample_cycles"][middle:middle + tkl_model.BINS]
            tail = facts["bin29"][-1] + TAIL_CYCLES
            if len(bins) != tkl_model.BINS or tail >= end:
                raise PowerError(f"{cases}: no room for the operand windows")
            quiet[load] = [("bins", bins[quiet_bins[0]], bins[quiet_bins[1]], BIN_ACTIVE_OPERANDS),
                           ("tail", tail, end, set())]
        else:
            quiet[load] = [("window", first, end, set())]

    # Count gated flip-flops in the netlists
    say("clock gating (structure of the netlists)")
    start = time.monotonic()
    macro_cells = {}
    for path in sram_liberty:
        macro_cells.update(liberty_cells(path))
    cell_data = liberty_cells(cell_liberty)
    gates = gating(tile_netlist, top_netlist, cell_data, macro_cells)
    flop_names = {level: gates[level]["names"] for level in ("tile", "top")}
    timings["gating count"] = time.monotonic() - start
    say(f"  {gates['macro']['flops']} flip-flops, {gates['macro']['gated']} behind clock gates")

    # Give every instance its block
    say(f"blocks ({args.blocks})")
    start = time.monotonic()
    _, _, buffers = cell_roles(cell_data)
    all_cells = {**cell_data, **macro_cells}
    tile_module = verilog_modules(tile_netlist)["tkl_tile"]
    top_module = verilog_modules(top_netlist)["tkl_top"]
    tile_blocks, stats = power_blocks.classify("tile", tile_module, tile_netlist, all_cells, buffers, {},
                                               blocks_table, expression_bits, port_bits)
    say("  tile: " + ", ".join(f"{count} {kind}" for kind, count in stats.items()))
    top_blocks, stats = power_blocks.classify("top", top_module, top_netlist, all_cells, buffers,
                                              {"tkl_tile": tile_module}, blocks_table, expression_bits, port_bits)
    say("  top: " + ", ".join(f"{count} {kind}" for kind, count in stats.items()))
    tile_names = {name for name, block in top_blocks.items() if block == "submodule"}
    if len(tile_names) != TILE_COUNT:
        raise PowerError(f"{top_netlist}: {len(tile_names)} tile instances, {TILE_COUNT} expected")
    macro_names = {name.lstrip("\\") for cell_type, name, _ in top_module["instances"] if cell_type in macro_cells}
    block_cells = {}
    for level, blocks in (("tile", tile_blocks), ("top", top_blocks)):
        for name, block in blocks.items():
            if name not in macro_names and block != "submodule":
                block_cells[(level, block)] = block_cells.get((level, block), 0) + 1
    may_be_empty = [] if spefs else TREE_BLOCKS
    empty = [f"{level} {key}" for level, key in LOGIC_BLOCKS
             if not block_cells.get((level, key)) and (level, key) not in may_be_empty]
    if empty:
        raise PowerError(f"{args.blocks}: no cell in block {', '.join(empty)}")
    timings["block names"] = time.monotonic() - start

    # Build the gate-level simulation
    say("simulation")
    models, timings["cell models"] = make_cell_models(args.work, cell_liberty, used_cells)
    sources = [top_netlist, tile_netlist] + models + [sram_core] + sram_models
    binary, timings["Verilator build"] = build_simulation(args.work, sources, bench, sram_core, args.threads)

    # Run each load twice, to its window's start and to its end
    findings = []
    runs = {}
    activity = {}
    stillness = {}
    for load, run in LOADS:
        folder = args.work / load
        folder.mkdir(parents=True, exist_ok=True)
        start_ps, end_ps, _, _ = windows[load]
        before = simulate(binary, folder, run, period_ns, start_ps, "before")
        whole = simulate(binary, folder, run, period_ns, 0, "whole")
        timings[f"{load} simulation"] = before["seconds"] + whole["seconds"]
        failures = [line for line in whole["lines"] if "BENCH FAIL" in line or line.startswith("%Error")]
        bench_lines = [line for line in whole["lines"] if line.startswith("BENCH ")]
        if whole["code"] != 0:
            failures.append(f"simulation exit code {whole['code']}")
        if failures or not bench_lines or bench_lines[-1] != "BENCH PASS":
            line = failures[0] if failures else (bench_lines[-1] if bench_lines else "no BENCH line")
            findings.append(f"{load} (+test={run}) fails on the netlist: {line}")
            say(f"  FINDING: {findings[-1]}")
            continue
        say(f"  {load}: BENCH PASS on the netlist")
        if before["code"] != 0 or before["state"] != "stopped" or before["at_ps"] != start_ps:
            raise PowerError(f"{before['log']}: stopped at {before['at_ps']} ps, {start_ps} ps expected")
        if whole["state"] != "finished" or whole["at_ps"] != end_ps:
            raise PowerError(f"{whole['log']}: ended at {whole['at_ps']} ps ({whole['state']}), "
                             f"the END record falls at {end_ps} ps")
        window = folder / "window.saif"
        nets, activity[load] = saif_window(before["saif"], whole["saif"], window, start_ps, end_ps, period_ps,
                                           flop_names)
        say(f"  {load}: window of {(end_ps - start_ps) / 1000:.1f} ns, {nets} traced bits in {window}")
        runs[load] = window

        # Count the operand toggles between two snapshots of each stillness window
        snapshots = {start_ps: before["saif"], end_ps: whole["saif"]}
        stillness[load] = []
        for name, first, last, active in quiet[load]:
            counts = []
            for cycle in (first, last):
                stop_ps = cycle_zero_ps + cycle * period_ps
                if stop_ps not in snapshots:
                    snapshot = simulate(binary, folder, run, period_ns, stop_ps, f"{name}_{cycle}")
                    timings[f"{load} simulation"] += snapshot["seconds"]
                    if snapshot["code"] != 0 or snapshot["state"] != "stopped" or snapshot["at_ps"] != stop_ps:
                        raise PowerError(f"{snapshot['log']}: stopped at {snapshot['at_ps']} ps, {stop_ps} ps expected")
                    snapshots[stop_ps] = snapshot["saif"]
                counts.append(power_blocks.operand_toggles(snapshots[stop_ps], blocks_table["operands"], tile_names))
            toggles = {label: (counts[1][label][0], counts[1][label][1] - counts[0][label][1]) for label in counts[1]}
            if any(counts[0][label][0] != bits for label, (bits, _) in toggles.items()):
                raise PowerError(f"{load} {name} window: the snapshots hold different operand bits")
            stillness[load].append((name, first, last, active, toggles))
            say(f"  {load}: operand toggles from cycle {first} to {last}: "
                + ", ".join(f"{label} {count}" for label, (_, count) in toggles.items()))

    # Analyse power, one session a load
    say("power analysis (typical corner)")
    liberty_files = [cell_liberty] + sram_liberty

    def analyse(load):
        folder = args.work / load
        unannotated = folder / "unannotated.txt"
        instances = folder / "instances.txt"
        instances.unlink(missing_ok=True)
        script = power_script(folder, liberty_files, tile_netlist, top_netlist, sdc, runs[load], unannotated,
                              spefs, instances)
        log = folder / "power.log"
        seconds = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, ROOT, 3600,
                           f"{load} power")
        parsed = parse_power(log)
        sums = power_blocks.breakdown(power_blocks.parse_instances(instances), tile_blocks, top_blocks,
                                      tile_names, macro_names)
        return load, seconds, parsed + (sums,), unannotated_kinds(unannotated)

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(runs)))) as pool:
        jobs = [pool.submit(analyse, load) for load in runs]
        for job in jobs:
            load, seconds, parsed, kinds = job.result()
            timings[f"{load} power"] = seconds
            results[load] = (parsed, kinds)

    # Print the figures
    say("")
    summary["keep"] = True
    say("RESULTS")
    say("Figures rest on the typical corner (sg13g2_stdcell_typ_1p20V_25C, SRAM typ_1p20V_25C), so they are")
    if spefs:
        say(f"estimates, with the parasitics of {spefs['tkl_tile']} in every tile and {spefs['tkl_top']} at the top.")
    else:
        say("estimates, and the netlists carry no wire load or parasitics.")
    say(f"Netlists: {originals['tkl_tile']}, {originals['tkl_top']} (LANES {lanes})")
    say("")
    failed = False
    say("Standard-cell power, mW (SRAM macros apart)")
    say(f"{'load':10s} {'total':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'clock':>9s}"
        f" {'4 tiles':>9s} {'top own':>9s} {'SRAM':>9s} {'window ns':>10s}")
    standard = {}
    for load, _ in LOADS:
        if load not in results:
            say(f"{load:10s} not measured")
            continue
        (annotation, groups, tiles, _, _), _ = results[load]
        internal, switching, leakage, total = (groups["Total"][i] - groups["Macro"][i] for i in range(4))
        tile_total = sum(row[3] for row in tiles.values())
        standard[load] = total
        row = milliwatts([total, internal, switching, leakage, groups["Clock"][3], tile_total,
                          total - tile_total, groups["Macro"][3]])
        start_ps, end_ps, _, _ = windows[load]
        say(f"{load:10s} " + " ".join(f"{value:9.3f}" for value in row) + f" {(end_ps - start_ps) / 1000:10.1f}")
    say("")
    say("Root clock nets, driven by ports, so their switching power is in no figure above")
    say("(pin capacitance only, one rise and one fall a period at the nominal voltage)")
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", cell_liberty.read_text()).group(1))
    periods = {entry["port"]: float(entry["period_ns"]) * 1e-9 for entry in design["clocks"]}
    root_mw = {}
    for load, _ in LOADS:
        if load in results:
            clocks = results[load][0][3]
            root_mw = {net: 1e3 * clocks[net] * voltage ** 2 / periods[net] for net in clocks}
            break
    for net, power in root_mw.items():
        say(f"  {net:5s} {1e12 * clocks[net]:7.3f} pF  {power:7.3f} mW")
    say("")
    say("Flip-flop clock activity (share of cycles with an edge at the clock pin), by block")
    for load, _ in LOADS:
        if load not in activity:
            continue
        parts = []
        for level in ("tile", "top"):
            blocks = activity[load][level]
            count = sum(entry[0] for entry in blocks.values())
            total = sum(entry[1] for entry in blocks.values())
            heavy = sorted(blocks.items(), key=lambda item: -item[1][1])[:3]
            parts.append(f"{level} {100 * total / max(1, count):4.1f}% ("
                         + ", ".join(f"{block} {100 * entry[1] / entry[0]:.1f}% of {entry[0] // (TILE_COUNT if level == 'tile' else 1)}"
                                     for block, entry in heavy) + ")")
        say(f"  {load:10s} " + "; ".join(parts))
    say("")
    say("Ratios to full load")
    for load, limit in RATIO_LIMITS.items():
        if load in standard and "full" in standard:
            ratio = standard[load] / standard["full"]
            verdict = "PASS" if ratio <= limit else "FAIL"
            failed |= verdict == "FAIL"
            say(f"  {load}/full {100 * ratio:6.1f}%  limit {100 * limit:.0f}%  {verdict}")
        else:
            failed = True
            say(f"  {load}/full not measured  limit {100 * limit:.0f}%  FAIL")
    say("")
    say("Annotated pins")
    for load, _ in LOADS:
        if load not in results:
            continue
        (annotation, _, _, _, _), kinds = results[load]
        share = annotation["saif"] / (annotation["saif"] + annotation["unannotated"])
        verdict = "PASS" if share >= ANNOTATION_LIMIT else "FAIL"
        say(f"  {load:10s} {annotation['saif']} of {annotation['saif'] + annotation['unannotated']} pins "
            f"from the SAIF, {100 * share:.1f}%  limit {100 * ANNOTATION_LIMIT:.0f}%  {verdict}")
        say("    most unannotated: " + (", ".join(f"{kind} {count}" for kind, count in kinds) or "none"))
        if verdict == "FAIL":
            findings.append(f"{load}: only {100 * share:.1f}% of the pins are annotated, so its figures do not count")
    say("")
    say(f"Flip-flops behind clock gates (clock pin driven through buffers or inverters by {CLOCK_GATE[0]} {CLOCK_GATE[1]})")
    tile, top = gates["tile"], gates["top"]
    port_counts = ", ".join(f"{count} from port {port}" for port, count in tile["ports"].items()) or "none from a port"
    say(f"  tile alone      {tile['gated']:6d} of {tile['flops']:6d}  {100 * tile['gated'] / max(1, tile['flops']):5.1f}%"
        f"  ({port_counts})")
    for name, entries in gates["instances"].items():
        for port_bit, count, source in entries:
            state = "gated" if source[0] == "gate" else f"not gated ({' '.join(source[1:])})"
            say(f"    {name}.{port_bit} in the top: {state}, {count} flip-flops")
    port_counts = ", ".join(f"{count} from port {port}" for port, count in top["ports"].items()) or "none from a port"
    say(f"  top own         {top['gated']:6d} of {top['flops']:6d}  {100 * top['gated'] / max(1, top['flops']):5.1f}%"
        f"  ({port_counts})")
    macro = gates["macro"]
    share = macro["gated"] / max(1, macro["flops"])
    verdict = "PASS" if share >= GATED_LIMIT else "FAIL"
    failed |= verdict == "FAIL"
    say(f"  macro           {macro['gated']:6d} of {macro['flops']:6d}  {100 * share:5.1f}%  "
        f"limit {100 * GATED_LIMIT:.0f}%  {verdict}")
    for label, counts in (("tile", tile), ("top", top)):
        worst = sorted(counts["ungated"].items(), key=lambda item: -item[1])[:6]
        if worst:
            say(f"  ungated in the {label}: " + ", ".join(f"{cause} {count}" for cause, count in worst))
        if counts["latches"]:
            say(f"  note: the {label} holds {counts['latches']} latch cells, not counted as flip-flops")
        if counts["constant_gates"]:
            say(f"  note: the {label} holds {counts['constant_gates']} clock gates with an enable tied high")
    say("")
    failed |= print_blocks(results, groups_of={load: results[load][0][1] for load in results},
                           toggles={load: power_blocks.operand_toggles(runs[load], blocks_table["operands"], tile_names)
                                    for load in runs}, windows=windows, period_ps=period_ps, findings=findings,
                           block_cells=block_cells)
    say("")
    failed |= print_stillness(stillness, findings)
    say("")
    say("Run times, s")
    for step, seconds in timings.items():
        say(f"  {step:22s} {seconds:7.1f}")
    say(f"  {'total':22s} {time.monotonic() - started:7.1f}")
    for finding in findings:
        say(f"FINDING: {finding}")
    failed |= bool(findings)
    say("POWER FAIL" if failed else "POWER PASS")
    write_summary(None)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, power_blocks.BlockError, OSError) as error:
        print(f"POWER ERROR: {error}", file=sys.stderr, flush=True)
        write_summary(f"POWER ERROR: {error}")
        sys.exit(2)

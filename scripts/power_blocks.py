#!/usr/bin/env python3
# Power by block

import re
from pathlib import Path

BLOCKS = [("tile", "lanes", "lanes"), ("tile", "position", "position"), ("tile", "fit", "fit"),
          ("tile", "result", "result"), ("tile", "tile_control", "tile control"),
          ("tile", "clock_tree", "tile clock spine and trees above the gates"),
          ("top", "feeders", "feeders"), ("top", "raw_path", "raw path"),
          ("top", "merge_queues", "merge and queues"), ("top", "readout", "readout"), ("top", "apb", "APB"),
          ("top", "clock_tree", "top clock spine and trees above the gates"),
          ("tile", "physical", "tile fill, tap, tie and antenna cells"),
          ("top", "physical", "top fill, tap, tie and antenna cells")]
CLOCK_GATE_OUTPUT = "GCLK"
INSTANCE_ROW = re.compile(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
INSTANCE_HEADER = re.compile(r"\s*Internal\s+Switching\s+Leakage\s+Total|\s*Power\s+Power\s+Power\s+Power \(Watts\)|-+|\s*")


class BlockError(Exception):
    pass


class Pattern:
    """A name prefix with * wildcards and [low:high] index ranges."""

    def __init__(self, text):
        self.text = text
        self.ranges = []
        parts = []
        for token in re.findall(r"\[\d+:\d+\]|\*|[^*\[]+|\[", text):
            if token == "*":
                parts.append(".*?")
            elif re.fullmatch(r"\[\d+:\d+\]", token):
                low, high = (int(value) for value in token[1:-1].split(":"))
                self.ranges.append((low, high))
                parts.append(r"\[(\d+)\]")
            else:
                parts.append(re.escape(token))
        self.regex = re.compile("".join(parts) + r"(?=$|[.\[$/])")

    def matches(self, name):
        match = self.regex.match(name)
        if match is None:
            return False
        return all(low <= int(value) <= high for value, (low, high) in zip(match.groups(), self.ranges))


def first_match(rules, name):
    for pattern, value in rules:
        if pattern.matches(name):
            return value
    return None


# Table

def read_table(path):
    table = {"block": {"tile": [], "top": []}, "generic": {"tile": [], "top": []},
             "clock": {"tile": [], "top": []}, "physical": [], "operands": []}
    known = {(level, key) for level, key, _ in BLOCKS}
    path = Path(path)
    if not path.is_file():
        raise BlockError(f"block table not found: {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "block" and len(values) == 3 and values[0] in ("tile", "top"):
            if (values[0], values[2]) not in known:
                raise BlockError(f"{path} line {number}: no block {values[2]} at the {values[0]} level")
            table["block"][values[0]].append((Pattern(values[1]), values[2]))
        elif key in ("generic", "clock") and len(values) >= 2 and values[0] in ("tile", "top"):
            table[key][values[0]] += values[1:] if key == "clock" else [Pattern(value) for value in values[1:]]
        elif key == "physical" and values:
            table["physical"] += [Pattern(value) for value in values]
        elif key == "operands" and len(values) >= 2:
            table["operands"].append((values[0], [Pattern(value) for value in values[1:]]))
        else:
            raise BlockError(f"{path} line {number}: cannot read {line.strip()!r}")
    for level in ("tile", "top"):
        if not table["block"][level] or not table["clock"][level]:
            raise BlockError(f"{path}: no block or clock lines for the {level}")
    return table


# Classification

def classify(level, module, path, cells, buffers, submodules, table, expression_bits, port_bits):
    """Give every instance of one level its block: by name, by the clock tree from
    the clock ports, or by the named pins its output reaches."""
    parent = {}

    def find(bit):
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    for left, right in module["assigns"]:
        for a, b in zip(expression_bits(left, module, path), expression_bits(right, module, path)):
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb

    # Connect every pin
    pins = {}
    loads = {}
    drivers = {}
    types = {}
    for cell_type, raw_name, connections in module["instances"]:
        name = raw_name.lstrip("\\")
        types[name] = cell_type
        if cell_type in cells:
            directions = {pin: data["direction"] for pin, data in cells[cell_type]["pins"].items()}
        elif cell_type in submodules:
            directions = submodules[cell_type]["directions"]
        else:
            raise BlockError(f"{path}: {name} is a {cell_type}, neither in Liberty nor a known module")
        pins[name] = []
        for pin, expression in connections.items():
            if pin not in directions:
                raise BlockError(f"{path}: {name} ({cell_type}) has no pin {pin}")
            for bit in expression_bits(expression, module, path):
                if bit.startswith("const:"):
                    continue
                root = find(bit)
                pins[name].append((pin, root, directions[pin]))
                if directions[pin] == "output":
                    drivers.setdefault(root, []).append(name)
                else:
                    loads.setdefault(root, []).append((name, pin))
    for port, direction in module["directions"].items():
        for bit in port_bits(module, port):
            if direction == "input":
                drivers.setdefault(find(bit), []).append(f"port:{bit}")
            else:
                loads.setdefault(find(bit), []).append((f"port:{bit}", ""))

    # Name the clock tree above the gates, through buffers and inverters from the clock ports
    block = {}
    clock_roots = []
    for port in table["clock"][level]:
        if port not in module["directions"]:
            raise BlockError(f"{path}: {level} has no clock port {port}")
        clock_roots.append(find(port))
    while clock_roots:
        root = clock_roots.pop()
        for name, pin in loads.get(root, []):
            if name in block or types.get(name) not in buffers or buffers[types[name]][0] != pin:
                continue
            block[name] = "clock_tree"
            clock_roots += [net for out_pin, net, direction in pins[name]
                            if direction == "output" and out_pin == buffers[types[name]][1]]
    stats = {"clock tree": len(block), "named": 0, "physical": 0, "inferred": 0, "by drivers": 0}

    # Name the rest by the table
    generic = []
    unknown = []
    for name, cell_type in types.items():
        if name in block:
            continue
        if cell_type in submodules:
            block[name] = "submodule"
            continue
        found = first_match(table["block"][level], name)
        if found:
            block[name] = found
            stats["named"] += 1
        elif any(pattern.matches(cell_type) for pattern in table["physical"]):
            block[name] = "physical"
            stats["physical"] += 1
        elif any(pattern.matches(name) for pattern in table["generic"][level]):
            generic.append(name)
        else:
            unknown.append(name)
    if unknown:
        raise BlockError(f"{path}: {len(unknown)} {level} instances match no block or generic pattern, "
                         f"the first: {', '.join(sorted(unknown)[:8])}")

    # Follow each generic cell to the named pins that it reaches
    def sink_block(name, pin):
        found = first_match(table["block"][level], f"{name}/{pin}") if pin else None
        if found or block.get(name) not in (None, "submodule"):
            return found or block[name]
        return first_match(table["block"][level], name)

    candidates = set(generic)
    share = {}
    state = {}
    for start in generic:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                total, count = {}, 0
                for _, root, direction in pins[name]:
                    if direction != "output":
                        continue
                    for load, pin in loads.get(root, []):
                        if load in candidates:
                            if share.get(load):
                                for key, value in share[load].items():
                                    total[key] = total.get(key, 0.0) + value
                                count += 1
                            continue
                        found = sink_block(load, pin)
                        if found:
                            total[found] = total.get(found, 0.0) + 1.0
                            count += 1
                share[name] = {key: value / count for key, value in total.items()} if count else {}
                state[name] = "done"
                continue
            if state.get(name):
                continue
            state[name] = "open"
            stack.append((name, True))
            for _, root, direction in pins[name]:
                if direction == "output":
                    stack += [(load, False) for load, _ in loads.get(root, [])
                              if load in candidates and not state.get(load)]
    # Take the drivers' block for cells that drive no named pin, such as clock tree loads
    lost = []
    for name in generic:
        weights = share.get(name)
        if weights:
            block[name] = max(sorted(weights), key=lambda key: weights[key])
            stats["inferred"] += 1
        else:
            lost.append(name)
    while lost:
        left = []
        for name in lost:
            weights = {}
            for _, root, direction in pins[name]:
                if direction != "output":
                    for driver in drivers.get(root, []):
                        found = block.get(driver) or first_match(table["block"][level], driver)
                        if found in (None, "submodule"):
                            # A submodule's output pin by name, such as a tile's
                            # tracklet output that an ECO split without loads
                            # listens to (r115t)
                            pin = next((pin for pin, other, direction in pins.get(driver, [])
                                        if other == root and direction == "output"), None)
                            found = first_match(table["block"][level], f"{driver}/{pin}") if pin else None
                        if found and found != "submodule":
                            weights[found] = weights.get(found, 0.0) + 1.0
            if weights:
                block[name] = max(sorted(weights), key=lambda key: weights[key])
                stats["by drivers"] += 1
            else:
                left.append(name)
        if len(left) == len(lost):
            break
        lost = left
    if lost:
        raise BlockError(f"{path}: {len(lost)} generic {level} cells reach and are reached by no named pin, "
                         f"the first: {', '.join(sorted(lost)[:8])}")
    return block, stats


# Power report

def parse_instances(path):
    power = {}
    text = Path(path).read_text(errors="replace") if Path(path).is_file() else None
    if text is None:
        raise BlockError(f"instance power report not found: {path}")
    for number, line in enumerate(text.splitlines(), 1):
        match = INSTANCE_ROW.fullmatch(line)
        if match:
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                match = None
        if match:
            power[match.group(5).replace("\\", "")] = values
        elif not INSTANCE_HEADER.fullmatch(line):
            raise BlockError(f"{path} line {number}: cannot read {line!r}")
    if not power:
        raise BlockError(f"{path}: no instance row")
    return power


def breakdown(power, tile_blocks, top_blocks, tile_names, macro_names):
    """Sum the instance rows by block, and fail on a row or an instance left over."""
    sums = {}
    seen = set()
    missing = []

    def add(key, values):
        entry = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
        for index in range(4):
            entry[index] += values[index]

    for name, block in top_blocks.items():
        if name in tile_names:
            continue
        if name not in power:
            missing.append(name)
            continue
        seen.add(name)
        add(("macro", "sram") if name in macro_names else ("top", block), power[name])
    for tile in tile_names:
        for name, block in tile_blocks.items():
            path = f"{tile}/{name}"
            if path not in power:
                missing.append(path)
                continue
            seen.add(path)
            add(("tile", block), power[path])
    if missing:
        raise BlockError(f"{len(missing)} instances have no power row, the first: {', '.join(missing[:6])}")
    extra = sorted(set(power) - seen)
    if extra:
        raise BlockError(f"{len(extra)} power rows belong to no instance, the first: {', '.join(extra[:6])}")
    return sums


# Operand toggles

SAIF_NET = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")


def operand_toggles(window, groups, tile_names):
    """Toggles of the operand registers' outputs in a SAIF window, by group."""
    counts = {label: [0, 0] for label, _ in groups}
    scope = []
    with open(window) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scope.append(text[10:])
                continue
            if text == "(NET":
                scope.append("(NET")
                continue
            if text == ")":
                if scope:
                    scope.pop()
                continue
            match = SAIF_NET.fullmatch(line.rstrip("\n"))
            if not match or len(scope) != 4 or scope[2] not in tile_names:
                continue
            name = match.group(1).replace("\\", "")
            for label, patterns in groups:
                if any(pattern.matches(name) for pattern in patterns):
                    counts[label][0] += 1
                    counts[label][1] += int(match.group(2))
                    break
    return counts

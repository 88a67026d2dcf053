#!/usr/bin/env python3
"""Flow check for CI"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FACTS_TCL = os.path.join(ROOT, "scripts", "layout_facts.tcl")
TIMEOUT = 1800
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBS = [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", name + "_slow_1p08V_125C.lib")
             for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
TILE_LIB = os.path.join(ROOT, "build/tkl_tile/views/tkl_tile_slow.lib")
MODES = ("flow", "func", "shift")
GRID_UM = 0.005
EPSILON = 1e-6

# Lines that the constraint files and check_setup may print without a fault
HARMLESS = [
    re.compile(r"^\[INFO "),
    re.compile(r"^read_liberty |^read_sdc |^read_db "),
]


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print("%-5s %-24s %s" % ("ok" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print("%-5s %-24s %s" % ("note", name, detail), flush=True)


def run_facts(odb, sdc=None, libs=None):
    env = dict(os.environ, TKL_FACTS_ODB=odb)
    env.pop("TKL_FACTS_SDC", None)
    if sdc:
        env["TKL_FACTS_SDC"] = sdc
        env["TKL_FACTS_LIBS"] = " ".join(libs)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", FACTS_TCL]
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True,
                                timeout=TIMEOUT, check=False)
    except FileNotFoundError:
        sys.exit("check_flow: openroad is not on PATH")
    except subprocess.TimeoutExpired:
        sys.exit("check_flow: openroad timed out after %d s" % TIMEOUT)
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode or "FACT end" not in lines:
        sys.exit("check_flow: openroad failed on %s\n%s" % (sdc or odb, "\n".join(lines[-40:])))
    return lines


def section(lines, begin, end):
    try:
        first = lines.index("FACT " + begin)
        last = lines.index("FACT " + end)
    except ValueError:
        sys.exit("check_flow: the report lacks its %s section" % begin)
    return lines[first + 1:last]


def complaints(lines):
    return [line for line in lines if line.strip() and not any(p.search(line) for p in HARMLESS)]


def check_constraints(check, level, odb):
    libs = [STDCELL_LIB]
    if level == "tkl_top":
        libs += SRAM_LIBS + [TILE_LIB]
    for lib in libs:
        if not os.path.exists(lib):
            sys.exit("check_flow: %s is missing" % lib)
    for mode in MODES:
        sdc = os.path.join("flow", "sdc", "%s.%s.sdc" % (level, mode))
        if not os.path.exists(os.path.join(ROOT, sdc)):
            sys.exit("check_flow: %s is missing" % sdc)
        lines = run_facts(odb, sdc, libs)
        reading = complaints(section(lines, "sdc_begin", "sdc_end"))
        check.item("sdc reads " + mode, not reading, "%s: %d messages%s" % (
            sdc, len(reading), "; " + " | ".join(reading[:4]) if reading else ""))
        setup = complaints(section(lines, "check_setup_begin", "check_setup_end"))
        unconstrained = [line for line in setup if "unconstrained" in line]
        check.item("constrained " + mode, not unconstrained, " | ".join(unconstrained[:2]) or
                   "no unconstrained endpoint")
        other = [line for line in setup if line not in unconstrained]
        check.item("check_setup " + mode, not other, "%d other findings%s" % (
            len(other), "; " + " | ".join(other[:4]) if other else ""))


def parse_facts(lines):
    facts = {}
    for line in lines:
        if line.startswith("FACT ") and line != "FACT end":
            fields = line.split()[1:]
            facts.setdefault(fields[0], []).append(fields[1:])
    for kind in ("die", "core", "inst"):
        if kind not in facts:
            sys.exit("check_flow: the layout report has no '%s' facts" % kind)
    return facts


def check_macros(check, facts):
    die = [float(v) for v in facts["die"][0]]
    macros = []
    for name, master, kind, orient, status, *box in facts["inst"]:
        if kind == "block":
            macros.append((name, master, status, [float(v) for v in box]))
    if not macros:
        check.note("macros", "none at this level")
        return
    for name, master, status, box in macros:
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        on_grid = all(abs(v / GRID_UM - round(v / GRID_UM)) < 1e-3 for v in box)
        fixed = status in ("FIRM", "LOCKED", "COVER")
        check.item("macro " + name, inside and on_grid and fixed, "%s %s, inside %s, on grid %s" % (
            master, status, inside, on_grid))
    clashes = []
    for index, (name, _, _, a) in enumerate(macros):
        for other, _, _, b in macros[index + 1:]:
            if a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON:
                clashes.append("%s with %s" % (name, other))
    check.item("macro overlaps", not clashes, "%d%s" % (len(clashes), ": " + "; ".join(clashes[:4]) if clashes else ""))


def check_supplies(check, facts):
    pins = facts.get("supply_pin", [])
    loose = [p for p in pins if p[3] == "-" or p[4] != p[2]]
    check.item("supply pins", bool(pins) and not loose, "%d supply pins, %d unconnected or on a wrong net%s" % (
        len(pins), len(loose), ": " + " ".join("%s/%s" % (p[0], p[1]) for p in loose[:6]) if loose else ""))
    wired = {net for net, _, _ in facts.get("supply_wires", [])}
    nets = {p[3] for p in pins if p[3] != "-"}
    bare = sorted(nets - wired)
    check.item("supply grid", bool(nets) and not bare, "nets %s, without grid: %s" % (
        " ".join(sorted(nets)), " ".join(bare) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tkl_tile", "tkl_top"])
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    odb = os.path.abspath(args.odb)
    if not os.path.exists(odb):
        sys.exit("check_flow: %s is missing" % args.odb)

    print("check_flow: %s from %s" % (args.level, args.odb), flush=True)
    check = Check()
    check_constraints(check, args.level, odb)
    facts = parse_facts(run_facts(odb))
    check_macros(check, facts)
    check_supplies(check, facts)

    if check.failures:
        print("check_flow: %s FAILED, %d items" % (args.level, check.failures))
        sys.exit(1)
    print("check_flow: %s passed" % args.level)


if __name__ == "__main__":
    main()

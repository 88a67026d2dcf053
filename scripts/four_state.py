#!/usr/bin/env python3
# Four-state simulation of the control outputs

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = "ihp-sg13g2"
BENCH = ROOT / "tb" / "tkl_four_state_tb.sv"
SRAM_MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
Q_DELAY_NS = 0.1
REPORT_LIMIT = 10

# The bad input drops the reset of the APB slave's busy flag, whose hold
# path keeps an unknown start value and passes it to apb_pready.
BAD_REGISTER = "u_apb.busy"
BAD_RTL_FILE = "tkl_apb_slave.sv"
BAD_RTL_BLOCK = re.compile(
    r"always_ff @\(posedge pclk or negedge rst_n\) begin\n"
    r"    if \(!rst_n\) begin\n"
    r"      busy <= 1'b0;\n"
    r"    end else (if \(forward \|\| fail \|\| succeed\) begin\n"
    r"      busy <= forward;\n"
    r"    end)\n"
    r"  end")


class FourStateError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise FourStateError(f"{what} not found: {path}")
    return path


def run_tool(command, log, label, timeout):
    say(f"  {label}: {' '.join(str(part) for part in command)}")
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise FourStateError(f"{label}: cannot start {command[0]} ({error})")
        except subprocess.TimeoutExpired:
            raise FourStateError(f"{label}: timed out after {timeout} s, see {log}")
    return result.returncode, time.monotonic() - start


def default_netlist(level):
    return ROOT / "build" / level / "results" / PLATFORM / level / "base" / "1_2_yosys.v"


# Models

def cell_models(work, kit):
    """Copy the kit's cell models with a delay on every flip-flop and latch output."""
    source = need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", "standard-cell models")
    text = source.read_text(errors="replace")

    # Delay Q so that a flop behind a clock gate, whose edge comes a delta
    # later in zero-delay simulation, still takes the old value of its D
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                          rf"\1buf #({Q_DELAY_NS}) (\2, \3);", text, flags=re.M)
    if count == 0:
        raise FourStateError(f"{source}: no flip-flop output found to delay")
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    target = models / "sg13g2_stdcell_q_delay.v"
    target.write_text(f"// Written by scripts/four_state.py from {source}: {count} outputs delayed by "
                      f"{Q_DELAY_NS} ns\n" + text)
    say(f"  {target}: {count} flip-flop and latch outputs delayed by {Q_DELAY_NS} ns")
    sram = kit / "sg13g2_sram" / "verilog"
    files = [target, need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", "cell primitives"),
             need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model")]
    files += [need(sram / f"{name}.v", "SRAM model") for name in SRAM_MACROS]
    return files


# Designs

def rtl_design(work, kit, bad):
    """Elaborate the RTL in Yosys without mapping, since Icarus cannot read it."""
    design = json.loads(need(ROOT / "design.json", "design description").read_text())
    files = [need(ROOT / name, "RTL file") for name in design["files"]]
    if bad:
        folder = work / "bad_rtl"
        folder.mkdir(parents=True, exist_ok=True)
        copies = []
        for path in files:
            copy = folder / path.name
            text = path.read_text()
            if path.name == BAD_RTL_FILE:
                text, count = BAD_RTL_BLOCK.subn(r"always_ff @(posedge pclk) begin\n    \1\n  end", text)
                if count != 1:
                    raise FourStateError(f"{path}: the reset of busy was found {count} times, once expected")
                say(f"  bad input: {copy} without the reset of {BAD_REGISTER}")
            copy.write_text(text)
            copies.append(copy)
        files = copies
    libraries = [need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "standard-cell Liberty")]
    libraries += [need(kit / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib", "SRAM Liberty")
                  for name in SRAM_MACROS]
    target = work / "rtl" / "tkl_top_rtl.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    script = work / "rtl" / "elaborate.ys"
    lines = [f"read_liberty -lib {path}" for path in libraries]
    lines += ["read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top tkl_top "
              + " ".join(str(path) for path in files),
              "setattr -unset init",
              "hierarchy -check -top tkl_top",
              "proc",
              "opt_clean",
              "bwmuxmap",
              "bmuxmap",
              "demuxmap",
              f"write_verilog -noattr {target}"]
    script.write_text("\n".join(lines) + "\n")
    target.unlink(missing_ok=True)
    code, seconds = run_tool(["yosys", "-q", "-l", work / "rtl" / "elaborate.log", "-s", script],
                             work / "rtl" / "yosys.log", "RTL elaboration", 900)
    if code != 0:
        tail = (work / "rtl" / "yosys.log").read_text(errors="replace").splitlines()[-10:]
        raise FourStateError("RTL elaboration failed:\n    " + "\n    ".join(tail))
    say(f"  {target} in {seconds:.0f} s")
    return [need(target, "elaborated RTL")]


def netlist_design(work, tile, top, bad):
    folder = work / "netlist"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for level, path in (("tkl_top", top), ("tkl_tile", tile)):
        text = need(path, f"{level} netlist").read_text(errors="replace")
        if not re.search(rf"^module {level}\b", text, re.M):
            raise FourStateError(f"{path}: no module {level}")
        if level == "tkl_top" and bad:
            pattern = re.compile(r"(sg13g2_\w+ \\" + re.escape(BAD_REGISTER) + r"\$_DFF\w*\s*\((?:[^;]*?))"
                                 r"\.RESET_B\([^()]*\)")
            text, count = pattern.subn(r"\1.RESET_B(1'b1)", text)
            if count != 1:
                raise FourStateError(f"{path}: {count} flip-flops of {BAD_REGISTER} with a reset, one expected")
            say(f"  bad input: RESET_B of {BAD_REGISTER} tied high")
        copy = folder / f"{level}.v"
        copy.write_text(text)
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(path.stat().st_mtime))
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        say(f"  {path} ({stamp} UTC, sha256 {digest}) -> {copy}")
        copies.append(copy)
    return copies


# Simulation

def simulate(variant, work, design, models):
    folder = work / variant
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "four_state.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tkl_four_state_tb", "-o", binary]
    if variant == "netlist":
        command.append("-DFOUR_STATE_NETLIST")
    command += [BENCH] + design + models
    code, seconds = run_tool(command, folder / "compile.log", f"{variant} compile", 1800)
    lines = (folder / "compile.log").read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"\berror\b|syntax error|Unknown module", line, re.I)]
    if code != 0 or errors or not binary.is_file():
        raise FourStateError(f"{variant} compile failed: " + (errors[0] if errors else f"exit code {code}"))
    say(f"  compiled in {seconds:.0f} s")
    code, seconds = run_tool(["vvp", "-n", binary], folder / "run.log", f"{variant} run", 3600)
    lines = (folder / "run.log").read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("FOUR_STATE") and re.search(r"APB|event|release|SRAM", line):
            say(f"    {line[11:]}")
    return code, seconds, lines


def judge(variant, code, lines):
    failures = []
    unknown = [line[19:] for line in lines if line.startswith("FOUR_STATE unknown ")]
    for line in unknown[:REPORT_LIMIT]:
        say(f"  unknown: {line}")
    summary = [line for line in lines if re.fullmatch(r"FOUR_STATE \d+ checks .*", line)]
    errors = [line for line in lines if line.startswith("FOUR_STATE error") or re.match(r".*\b(ERROR|Error)\b", line)]
    if summary:
        say(f"  {summary[-1][11:]}")
        match = re.fullmatch(r"FOUR_STATE (\d+) checks of (\d+) outputs to \S+ ns, (\d+) unknown", summary[-1])
        total = int(match.group(3))
    else:
        total = len(unknown)
    high = {}
    for line in lines:
        match = re.fullmatch(r"FOUR_STATE high (\S+) (\d+)", line)
        if match:
            high[match.group(1)] = int(match.group(2))
    if high:
        say("  checks with each output high: " + ", ".join(f"{name} {count}" for name, count in high.items()))
    if total:
        first = unknown[0] if unknown else "see the run log"
        failures.append(f"{variant}: {total} unknown control output values, the first {first}")
    for line in errors[:3]:
        failures.append(f"{variant}: {line}")
    if code != 0:
        failures.append(f"{variant}: vvp exit code {code}")
    if "FOUR_STATE done" not in lines:
        failures.append(f"{variant}: the run did not reach its end")
    for name in ("trk_valid", "raw_valid", "apb_pready", "apb_pslverr"):
        if "FOUR_STATE done" in lines and high.get(name, 0) == 0:
            failures.append(f"{variant}: {name} never rose, so the run did not exercise it")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Check in Icarus that no control output of tkl_top is unknown after reset, with SRAM "
                    "contents unknown, on the RTL and on the synthesized netlists.",
        epilog="Exit status: 0 when every output stays 0 or 1, 1 otherwise.")
    parser.add_argument("--variant", choices=("rtl", "netlist", "both"), default="both")
    parser.add_argument("--tile-netlist", type=Path, default=default_netlist("tkl_tile"))
    parser.add_argument("--top-netlist", type=Path, default=default_netlist("tkl_top"))
    parser.add_argument("--bad-input", action="store_true",
                        help=f"simulate a generated copy without the reset of {BAD_REGISTER}, which must fail")
    parser.add_argument("--work", type=Path, default=None)
    args = parser.parse_args()
    started = time.monotonic()
    work = (args.work or ROOT / "build" / ("four_state_bad" if args.bad_input else "four_state")).resolve()
    failures = []
    try:
        failures = run(args, work)
    except FourStateError as error:
        failures.append(str(error))
    for failure in failures:
        say(f"FAIL: {failure}")
    say(f"four-state: {time.monotonic() - started:.0f} s")
    say("FOUR STATE FAIL" if failures else "FOUR STATE PASS")
    return 1 if failures else 0


def run(args, work):
    say("four-state: control outputs of tkl_top after reset" + (", bad input" if args.bad_input else ""))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise FourStateError("PDK_ROOT is not set")
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            raise FourStateError(f"{tool} is not on PATH")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    need(BENCH, "testbench")
    work.mkdir(parents=True, exist_ok=True)

    say("models")
    models = cell_models(work, kit)
    variants = ["rtl", "netlist"] if args.variant == "both" else [args.variant]
    failures = []
    for variant in variants:
        say(f"{variant}")
        if variant == "rtl":
            design = rtl_design(work, kit, args.bad_input)
        else:
            design = netlist_design(work, args.tile_netlist, args.top_netlist, args.bad_input)
        code, seconds, lines = simulate(variant, work, design, models)
        say(f"  simulated in {seconds:.0f} s")
        found = judge(variant, code, lines)
        say(f"  {variant}: {'FAIL' if found else 'PASS'}")
        failures += found
    return failures


if __name__ == "__main__":
    sys.exit(main())

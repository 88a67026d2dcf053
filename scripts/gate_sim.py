#!/usr/bin/env python3
# Bench runs on the synthesized netlists

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = "ihp-sg13g2"
BENCH_TOP = "tkl_tb"
RUN_TIMEOUT_S = 7200
COMPILE_TIMEOUT_S = 1800

# The bad input ties the D pin of one output register of the tracklet stream
# low in a generated copy of the top's netlist, so every run with tracklets fails.
BAD_REGISTER = "trk_data[0]"

# Flip-flop and SRAM outputs change this long after a clock edge, so that a
# register late in a clock tree never takes the new value of one early in it
Q_DELAY_NS = 0.1


class GateSimError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise GateSimError(f"{what} not found: {path}")
    return path


def default_netlist(level):
    return ROOT / "build" / level / "results" / PLATFORM / level / "base" / "1_2_yosys.v"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def run_tool(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=out,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError as error:
            raise GateSimError(f"cannot start {command[0]} ({error})")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = None
    return code, time.monotonic() - start


# Inputs

def bench_runs():
    design = json.loads(need(ROOT / "design.json", "design description").read_text())
    bench = design.get("bench") or {}
    plusargs = bench.get("plusargs") or []
    if not plusargs:
        raise GateSimError("design.json lists no bench runs")
    if bench.get("top") != BENCH_TOP:
        raise GateSimError(f"design.json names bench top {bench.get('top')!r}, {BENCH_TOP} expected")
    files = [need(ROOT / name, "bench file") for name in bench.get("files", [])]
    runs = []
    for line in plusargs:
        words = line.split()
        test = next((word[6:] for word in words if word.startswith("+test=")), None)
        if test is None:
            raise GateSimError(f"design.json bench run without +test: {line!r}")
        label = test + "".join("_" + word[1:].replace("=", "") for word in words if not word.startswith("+test="))
        runs.append((label, words))
    return files, runs


def kit_models(kit, top_text):
    cells = kit / "sg13g2_stdcell" / "verilog"
    files = [need(cells / "sg13g2_stdcell.v", "standard-cell models"),
             need(cells / "sg13g2_udp.v", "cell primitives")]
    srams = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", top_text, re.M)))
    if not srams:
        raise GateSimError("the top netlist holds no SRAM macro")
    sram = kit / "sg13g2_sram" / "verilog"
    files.append(need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model"))
    files += [need(sram / f"{name}.v", "SRAM model") for name in srams]
    return files, srams


def delayed_models(models, work, delay):
    """Write copies of the kit's flip-flop and SRAM models whose outputs change delay ns after the edge.

    The final netlists clock each register through a tree of buffers, which in a zero-delay run only
    adds delta cycles, so a register late in the tree could see the new value of one early in it. A
    small delay on every flip-flop output and on the SRAM read data puts each change after every
    clock edge of the same time step. Each edit must be found, or the run stops."""
    copies = []
    for path in models:
        text = path.read_text(errors="replace")
        if path.name == "sg13g2_stdcell.v":
            count = 0

            def edit(match):
                nonlocal count
                body = match.group(0)
                if not re.match(r"module sg13g2_s?df", body):
                    return body
                body, edits = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #({delay}) (\1, \2);", body)
                count += edits
                return body

            text = re.sub(r"module sg13g2_\w+ .*?endmodule", edit, text, flags=re.S)
            if count == 0:
                raise GateSimError(f"{path}: no flip-flop output found to delay")
        elif path.name == "RM_IHPSG13_1P_core_behavioral_bm_bist.v":
            text, count = re.subn(r"assign A_DOUT\s*=\s*dr_r;", f"assign #({delay}) A_DOUT = dr_r;", text)
            if count != 1:
                raise GateSimError(f"{path}: {count} read data assignments found, one expected")
        else:
            copies.append(path)
            continue
        copy = work / "models" / path.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(f"// Written by scripts/gate_sim.py from {path}: {count} outputs delayed by {delay} ns\n" + text)
        say(f"  {copy}: {count} outputs delayed by {delay} ns")
        copies.append(copy)
    return copies


def bad_copy(top, work):
    text = top.read_text(errors="replace")
    pattern = re.compile(r"(sg13g2_\w+ \\" + re.escape(BAD_REGISTER) + r"\$_DFF\w*\s*\((?:[^;]*?))\.D\([^()]*\)")
    text, count = pattern.subn(r"\1.D(1'b0)", text)
    if count != 1:
        raise GateSimError(f"{top}: {count} flip-flops named {BAD_REGISTER}, one expected")
    copy = work / "bad_input" / "tkl_top.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    say(f"  bad input: D of {BAD_REGISTER} tied low in {copy}")
    return copy


def icarus_bench(files, work):
    """Write the bench with string indexing in place of getc, which Icarus 13 lacks."""
    copies = []
    for path in files:
        text = path.read_text(errors="replace")
        text, count = re.subn(r"\b(\w+)\.getc\(([^()]+)\)", r"\1[\2]", text)
        if count:
            copy = work / "bench" / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(f"// Written by scripts/gate_sim.py from {path.relative_to(ROOT)}: {count} getc calls "
                            f"as string indexing\n" + text)
            say(f"  {copy}: {count} getc calls as string indexing")
            path = copy
        copies.append(path)
    return copies


# Simulation

def compile_bench(work, sources):
    binary = work / "gate_sim.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", binary] + sources
    say(f"  compile: {' '.join(str(part) for part in command)}")
    log = work / "compile.log"
    code, seconds = run_tool(command, log, COMPILE_TIMEOUT_S)
    if code is None:
        raise GateSimError(f"compile timed out after {COMPILE_TIMEOUT_S} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"\berror\b|syntax error|Unknown module|unresolved", line, re.I)]
    if code != 0 or errors or not binary.is_file():
        raise GateSimError("compile failed: " + (errors[0] if errors else f"exit code {code}") + f", see {log}")
    say(f"  compiled in {seconds:.0f} s")
    return binary, seconds


def simulate(binary, work, label, plusargs, timeout):
    folder = work / "runs"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{label}.log"
    code, seconds = run_tool(["vvp", "-n", binary] + plusargs, log, timeout)
    lines = log.read_text(errors="replace").splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    if code is None:
        verdict, reason = "FAIL", f"timed out after {timeout} s"
    elif code != 0:
        verdict, reason = "FAIL", f"vvp exit code {code}"
    elif not bench:
        verdict, reason = "FAIL", "no BENCH line"
    elif bench[-1] != "BENCH PASS" or len(bench) != 1:
        verdict, reason = "FAIL", bench[0][6:]
    else:
        verdict, reason = "PASS", ""
    finish = next((line for line in reversed(lines) if "$finish called at" in line), "")
    match = re.search(r"at (\d+) \((\d*)(\w+)\)", finish)
    sim_ns = None
    if match:
        scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(3)]
        sim_ns = int(match.group(1)) * int(match.group(2) or 1) * scale
    return {"label": label, "verdict": verdict, "reason": reason, "seconds": seconds, "sim_ns": sim_ns, "log": log}


def main():
    parser = argparse.ArgumentParser(
        description="Run every bench run of design.json in Icarus on the synthesized tkl_top netlist with each "
                    "tile bound to the synthesized tkl_tile netlist, on the kit's cell and SRAM models, "
                    "from an unknown start.",
        epilog="Exit status: 0 when every run passes, 1 when a run fails or times out, 2 when a tool or file "
               "is missing or the compile fails.")
    parser.add_argument("--tile-netlist", type=Path, default=default_netlist("tkl_tile"))
    parser.add_argument("--top-netlist", type=Path, default=default_netlist("tkl_top"))
    parser.add_argument("--runs", nargs="*", help="labels of the runs to take, default: all")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), metavar="1..4")
    parser.add_argument("--timeout", type=float, default=RUN_TIMEOUT_S, help="seconds a run may take")
    parser.add_argument("--bad-input", action="store_true",
                        help=f"simulate a copy of the top netlist with {BAD_REGISTER} stuck low, which must fail")
    parser.add_argument("--q-delay", type=float, default=Q_DELAY_NS,
                        help="ns from a clock edge to a flip-flop or SRAM output change; 0 reads the kit's models "
                             f"in place (default {Q_DELAY_NS})")
    parser.add_argument("--work", type=Path)
    args = parser.parse_args()
    started = time.monotonic()
    work = (args.work or ROOT / "build" / ("gate_sim_bad" if args.bad_input else "gate_sim")).resolve()
    try:
        results = run(args, work)
    except GateSimError as error:
        say(f"GATE SIM ERROR: {error}")
        say(f"gate-sim: {time.monotonic() - started:.0f} s")
        say("GATE SIM FAIL")
        return 2
    failed = [result for result in results if result["verdict"] != "PASS"]
    say(f"gate-sim: {len(results) - len(failed)} of {len(results)} runs pass, {time.monotonic() - started:.0f} s")
    say("GATE SIM FAIL" if failed else "GATE SIM PASS")
    return 1 if failed else 0


def run(args, work):
    say("gate-sim: bench runs on the synthesized netlists" + (", bad input" if args.bad_input else ""))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise GateSimError("PDK_ROOT is not set")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise GateSimError(f"{tool} is not on PATH")
    kit = Path(pdk) / PLATFORM / "libs.ref"
    work.mkdir(parents=True, exist_ok=True)

    # Check the netlists
    say("netlists")
    tile = need(args.tile_netlist, "tile netlist").resolve()
    top = need(args.top_netlist, "top netlist").resolve()
    top_text = top.read_text(errors="replace")
    tile_text = tile.read_text(errors="replace")
    if not re.search(r"^module tkl_top\b", top_text, re.M):
        raise GateSimError(f"{top}: no module tkl_top")
    if re.search(r"^module tkl_tile\b", top_text, re.M):
        raise GateSimError(f"{top} defines tkl_tile itself; the tile's own netlist is expected")
    if not re.search(r"^module tkl_tile\b", tile_text, re.M):
        raise GateSimError(f"{tile}: no module tkl_tile")
    if re.search(r"^\s*(always|initial)\b", top_text + tile_text, re.M):
        raise GateSimError("a netlist holds behavioural code, so it is not a synthesized netlist")
    stamps = {}
    for path in (top, tile):
        stamps[path] = digest(path)
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(path.stat().st_mtime))
        say(f"  {path} ({stamp} UTC, sha256 {stamps[path]})")
    if args.bad_input:
        top = bad_copy(top, work)

    # Collect the bench and the kit's models
    files, runs = bench_runs()
    if args.runs:
        unknown = sorted(set(args.runs) - {label for label, _ in runs})
        if unknown:
            raise GateSimError(f"no bench run {unknown}; the runs are {[label for label, _ in runs]}")
        runs = [entry for entry in runs if entry[0] in args.runs]
    files = icarus_bench(files, work)
    models, srams = kit_models(kit, top_text)
    say(f"  SRAM models: {', '.join(srams)}")
    for path in models:
        say(f"  kit model {path}")
    if args.q_delay > 0:
        models = delayed_models(models, work, args.q_delay)

    # Compile once, then run in parallel
    say("compile")
    binary, _ = compile_bench(work, files + [top, tile] + models)
    for path, stamp in stamps.items():
        if digest(path) != stamp:
            raise GateSimError(f"{path} changed during the compile")
    say(f"runs, {args.jobs} at a time, {args.timeout:.0f} s each at most")
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(simulate, binary, work, label, plusargs, args.timeout) for label, plusargs in runs]
        for job in as_completed(jobs):
            result = job.result()
            results.append(result)
            say(f"  {result['label']} {result['verdict']} after {result['seconds']:.0f} s")

    # Summarize in the order of design.json
    order = [label for label, _ in runs]
    results.sort(key=lambda result: order.index(result["label"]))
    say("")
    say(f"{'run':16s} {'verdict':8s} {'wall s':>7s} {'sim us':>8s}")
    for result in results:
        sim = f"{result['sim_ns'] / 1000:8.1f}" if result["sim_ns"] is not None else f"{'--':>8s}"
        say(f"{result['label']:16s} {result['verdict']:8s} {result['seconds']:7.0f} {sim}"
            + (f"  {result['reason']}, see {result['log']}" if result["reason"] else ""))
    return results


if __name__ == "__main__":
    sys.exit(main())

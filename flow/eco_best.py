#!/usr/bin/env python3
"""Keep the best routed level of the top's ECO rounds.

The rounds do not improve monotonically: in r102 the routed top read
-0.522, -0.237, -0.732, -0.012 and -0.898 ns of worst setup at the start of
rounds 2 to 6, so the level that the last round leaves can be worse than
one that an earlier round left.  Each round's timer measures the level it
reads on sign-off's extraction (flow/eco.tcl writes the figures), and this
script keeps a copy of the best level so far:

    eco_best.py save RESULTS        copy the level that the next round reads
                                    into RESULTS/eco_levels/current
    eco_best.py keep RESULTS ROUND  compare current (its figures written by
                                    the round) with the best so far; keep
                                    the better one as RESULTS/eco_levels/best
                                    (with --ties, current also on a tie)
    eco_best.py restore RESULTS     put the best level back in RESULTS when
                                    the last level measured is not the best

A level ranks by the sum of its negative worst setup and hold slacks plus
10 ps for each pin over a slew or capacitance limit and each port register
outside the port skew bound; a later level replaces the best only when
strictly better.  Slack alone first ranked the level before round 8 of
r106 (-0.018 ns of hold, 14 pins over a limit) above the one before round
7 (-0.021 ns, no pin), which sign-off would fail on 14 more items.  Every missing file or unparsed figure is an error.
"""
import os
import re
import shutil
import sys
import time

# The level's files as the flow's final stage and flow/eco.tcl leave them
LEVEL_FILES = ["6_final.odb", "6_final.v", "6_final.def", "6_final.gds",
               "6_final.sdc", "6_final.spef", "6_1_fill.odb", "6_1_fill.sdc",
               "6_1_merged.gds"]
# What a pin over a limit or a port register outside the bound weighs
PENALTY_NS = 0.01
FIGURES = ("setup", "hold", "tns", "pins", "port_pins", "clock_outside")


def fail(message):
    print(f"eco_best: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(folder):
    path = os.path.join(folder, "figures")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().strip()
    figures = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+)=(-?\d+(?:\.\d+)?)", item)
        if not match or match.group(1) not in FIGURES:
            fail(f"unparsed figure '{item}' in {path}")
        figures[match.group(1)] = float(match.group(2))
    for name in FIGURES:
        if name not in figures:
            fail(f"{path} lacks {name}")
    return figures


def rank(figures):
    setup = min(figures["setup"], 0.0)
    hold = min(figures["hold"], 0.0)
    return round(-(setup + hold) + PENALTY_NS * (figures["pins"] + figures["clock_outside"]), 4)


def describe(figures):
    return (f"setup {figures['setup']:.3f} ns, hold {figures['hold']:.3f} ns, "
            f"{int(figures['pins'])} pins over a limit, "
            f"{int(figures['clock_outside'])} port registers outside the skew bound")


def copy_level(source, target):
    os.makedirs(target, exist_ok=True)
    for name in LEVEL_FILES:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        shutil.copyfile(path, os.path.join(target, name))


def main(argv):
    ties = "--ties" in argv
    argv = [item for item in argv if item != "--ties"]
    if len(argv) < 3 or argv[1] not in ("save", "keep", "restore"):
        fail("usage: eco_best.py save|keep|restore RESULTS [ROUND] [--ties]")
    action, results = argv[1], argv[2]
    levels = os.path.join(results, "eco_levels")
    current = os.path.join(levels, "current")
    best = os.path.join(levels, "best")
    if action == "save":
        if os.path.isdir(current):
            shutil.rmtree(current)
        copy_level(results, current)
        return
    if action == "keep":
        if len(argv) != 4:
            fail("keep needs the round's name")
        figures = read_figures(current)
        with open(os.path.join(current, "round"), "w") as handle:
            handle.write(argv[3] + "\n")
        if os.path.isdir(best):
            kept = read_figures(best)
            with open(os.path.join(best, "round")) as handle:
                kept_round = handle.read().strip()
            if rank(figures) > rank(kept) or (rank(figures) == rank(kept) and not ties):
                print(f"eco_best: level read by round {argv[3]} ({describe(figures)}) "
                      f"is not better than round {kept_round}'s ({describe(kept)})")
                shutil.rmtree(current)
                return
            shutil.rmtree(best)
        os.rename(current, best)
        print(f"eco_best: level read by round {argv[3]} ({describe(figures)}) is the best so far")
        return
    # restore
    if not os.path.isdir(best):
        fail(f"{best} is missing: no level was kept")
    figures = read_figures(best)
    with open(os.path.join(best, "round")) as handle:
        kept_round = handle.read().strip()
    with open(os.path.join(levels, "last")) as handle:
        last_round = handle.read().strip()
    if kept_round == last_round:
        print(f"eco_best: the last level (read by round {last_round}: {describe(figures)}) is the best; it stands")
        return
    copy_level(best, results)
    # One time for the level and the log that the flow's final stage writes,
    # so that make finds the restored level up to date
    now = time.time()
    stamped = [os.path.join(results, name) for name in LEVEL_FILES]
    logs = results.replace("/results/", "/logs/")
    stamped += [os.path.join(logs, name) for name in ("6_report.log", "6_report.json")
                if os.path.isfile(os.path.join(logs, name))]
    for path in stamped:
        os.utime(path, (now, now))
    print(f"eco_best: the level read by round {kept_round} ({describe(figures)}) is put back "
          f"in place of the last one (round {last_round})")


if __name__ == "__main__":
    main(sys.argv)

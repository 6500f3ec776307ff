#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py   Design description of the patched copy
# ----------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shlex
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Bench runs of the release 1.1 change, at the seeds of its review record
CHANGE_RUNS = [
    "+test=join_off_reset +seed=11",
    "+test=join_off_traffic +seed=12",
    "+test=join_off_waiting +seed=13",
]

# Later runs of the change, which need no gate simulation. The ECO
# configuration lists them under [[extra_bench]], so that they reach
# coverage and mutants.
CHANGE_EXTRA_RUNS = [
    "+test=join_off_ring +seed=14",
    "+test=join_off_window +seed=15",
    "+test=join_off_rate +seed=16",
    "+test=join_off_link +seed=17",
]

MOST_RUNS = 12


def words(run):
    return tuple(shlex.split(run))


def main():
    parser = argparse.ArgumentParser(description="Design description of the patched copy, with paths from the repository root")
    parser.add_argument("--tree", default=str(ROOT / "build/eco/tree"))
    parser.add_argument("--config", default=str(ROOT / "signoff/sanok_rcu_eco.toml"))
    parser.add_argument("--out", default=str(ROOT / "build/eco/design.json"))
    parser.add_argument("--release-runs", action="store_true",
                        help="keep the release's own runs, for the release bench on the ECO netlist")
    args = parser.parse_args()

    # The sign-off command reads every path from the repository root, so
    # the copy's paths get the copy's folder in front
    tree = pathlib.Path(os.path.relpath(os.path.abspath(args.tree), ROOT))
    source = ROOT / tree / "design.json"
    if not source.exists():
        sys.exit(f"{source} does not exist; make eco-tree builds the copy")
    design = json.loads(source.read_text())

    def into(value):
        if value is None:
            return None
        if isinstance(value, list):
            return [str(tree / name) for name in value]
        return str(tree / value)

    for key in ("files", "inc", "spec", "model"):
        design[key] = into(design.get(key))
    for key in ("config", "sdc"):
        design["flow"][key] = into(design["flow"].get(key))
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = into(bench.get(key))

    if args.release_runs:
        write(args.out, design, tree)
        return

    # The bench takes at most twelve runs. Release runs that the ECO
    # configuration lists under [[extra_bench]] leave the list, so that
    # the change's runs also reach gate simulation.
    config = tomllib.loads(pathlib.Path(args.config).read_text())
    extra = {words(run) for table in config.get("extra_bench", []) for run in table.get("plusargs", [])}
    change_extra = {words(run) for run in CHANGE_EXTRA_RUNS}
    unknown = sorted(" ".join(run) for run in extra - change_extra - {words(run) for run in bench["plusargs"]})
    if unknown:
        sys.exit(f"{args.config}: extra runs that neither the release bench nor the change holds: {', '.join(unknown)}")
    missing = sorted(" ".join(run) for run in change_extra - extra)
    if missing:
        sys.exit(f"{args.config}: runs of the change missing from [[extra_bench]]: {', '.join(missing)}")
    runs = [run for run in bench["plusargs"] if words(run) not in extra] + CHANGE_RUNS
    if len(runs) > MOST_RUNS:
        sys.exit(f"{len(runs)} bench runs, against at most {MOST_RUNS}: "
                 f"{args.config} must move {len(runs) - MOST_RUNS} more release runs to [[extra_bench]]")
    bench["plusargs"] = runs
    write(args.out, design, tree)


def write(path, design, tree):
    out = pathlib.Path(path)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {len(design['files'])} RTL files from {tree}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_RUNS = ["stalls=+test=stalls +seed=12"]


class MutantError(Exception):
    pass


def parse_list(path):
    mutants = []
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3 or " => " not in fields[2]:
            raise MutantError(f"{path}:{number}: expected NAME FILE[:LINE] OLD => NEW")
        name, target, change = fields
        old, new = (part.strip() for part in change.split(" => ", 1))
        if not old or old == new:
            raise MutantError(f"{path}:{number}: {name} changes nothing")
        if name in names:
            raise MutantError(f"{path}:{number}: {name} listed twice")
        names.add(name)
        file_name, _, line_text = target.partition(":")
        line_number = int(line_text) if line_text else None
        mutants.append({"name": name, "file": file_name, "line": line_number, "old": old, "new": new})
    if not mutants:
        raise MutantError(f"{path}: no mutants")
    return mutants


# The old text must occur exactly once, in the given line or else in the whole file.
def apply_mutant(tree, mutant):
    path = tree / mutant["file"]
    if not path.is_file():
        raise MutantError(f"{mutant['file']} is not a design file")
    lines = path.read_text().splitlines(keepends=True)
    if mutant["line"] is not None:
        index = mutant["line"] - 1
        if index < 0 or index >= len(lines) or lines[index].count(mutant["old"]) != 1:
            raise MutantError(f"'{mutant['old']}' not found once in line {mutant['line']} of {mutant['file']}")
    else:
        hits = [i for i, text in enumerate(lines) if mutant["old"] in text]
        if len(hits) != 1 or lines[hits[0]].count(mutant["old"]) != 1:
            raise MutantError(f"'{mutant['old']}' found {len(hits)} times in {mutant['file']}, expected once")
        index = hits[0]
    lines[index] = lines[index].replace(mutant["old"], mutant["new"])
    path.write_text("".join(lines))


def copy_design(source, tree, files):
    if tree.exists():
        shutil.rmtree(tree)
    for name in files:
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, tree / name)


def build(tree, work, files, args):
    command = [os.environ.get("VERILATOR", "verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-j", str(args.threads), "--top-module", "trc_tb",
               "-Mdir", str(work), "-o", "trc_tb"]
    for flag in args.cflags:
        command += ["-CFLAGS", flag]
    command += [str(tree / name) for name in files] + [str(ROOT / name) for name in args.cells]
    command += ["-f", str(Path(args.bench_list).resolve())]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


# A run passes when its last line that is not one of Verilator's own is BENCH PASS and no line says BENCH FAIL.
def run_bench(work, name, plusargs, period):
    log_path = work / f"{name}.log"
    command = [str(work / "trc_tb")] + shlex.split(plusargs) + [f"+period_ns={period}"]
    with open(log_path, "w") as log:
        subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line), None)
    if failure is None and (not lines or lines[-1] != "BENCH PASS"):
        failure = lines[-1] if lines else "no output"
    return failure


def evaluate(tree, work, files, args, runs, period, stop_at_kill):
    work.mkdir(parents=True, exist_ok=True)
    if not build(tree, work, files, args):
        return "not built", "", "see " + str(work / "build.log")
    for name, plusargs in runs:
        failure = run_bench(work, name, plusargs, period)
        if failure is not None:
            if stop_at_kill:
                return "killed", name, failure
            return "failed", name, failure
    return "passed", "", ""


def main():
    parser = argparse.ArgumentParser(
        description="Apply each mutant of a list to a copy of the design, build the bench with Verilator and run it. "
                    "A list line reads NAME FILE[:LINE] OLD => NEW, and OLD must occur once in that line or file.")
    parser.add_argument("--list", default=str(ROOT / "tests/cases/eco2/stall_cause_mutants.txt"))
    parser.add_argument("--rtl", default=str(ROOT), help="tree that holds the design files to mutate")
    parser.add_argument("--bench-list", default=str(ROOT / "tb/bench.f"),
                        help="model, bench and memory model files, relative to the repository or absolute")
    parser.add_argument("--cells", nargs="*", default=["tb/models/ICGx1_ASAP7_75t_R.v"])
    parser.add_argument("--run", action="append", metavar="NAME=PLUSARGS",
                        help="bench run, repeated (default: %s)" % "; ".join(DEFAULT_RUNS))
    parser.add_argument("--work", default=str(ROOT / "build/mutants"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cflags", action="append", default=[], help="extra C++ flag for the build, repeated")
    parser.add_argument("--only", nargs="*", help="names of the mutants to try")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    runs = [item.split("=", 1) for item in (args.run or DEFAULT_RUNS)]
    work_root = Path(args.work).resolve()
    source = Path(args.rtl).resolve()

    try:
        mutants = parse_list(args.list)
    except MutantError as error:
        print(f"mutant list: {error}")
        return 2
    if args.only:
        unknown = set(args.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            print("not in the list: " + " ".join(sorted(unknown)))
            return 2
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]

    # Every mutant must apply before any is built.
    trees = {}
    problems = 0
    for mutant in mutants:
        tree = work_root / mutant["name"] / "src"
        copy_design(source, tree, files)
        try:
            apply_mutant(tree, mutant)
            trees[mutant["name"]] = tree
        except MutantError as error:
            print(f"{mutant['name']}: does not apply: {error}")
            problems += 1
    if problems:
        return 1

    # Unchanged design
    start = time.time()
    verdict, run, detail = evaluate(source, work_root / "unchanged", files, args, runs, period, False)
    print(f"unchanged design: {verdict} {run} {detail} ({time.time() - start:.0f} s)".rstrip(), flush=True)
    if verdict != "passed":
        return 1

    results = []
    for mutant in mutants:
        start = time.time()
        verdict, run, detail = evaluate(trees[mutant["name"]], work_root / mutant["name"], files, args, runs, period,
                                        True)
        if verdict == "passed":
            verdict = "survived"
        results.append((mutant["name"], verdict, run, detail))
        print(f"{mutant['name']}: {verdict} {run} ({time.time() - start:.0f} s)".rstrip(), flush=True)

    width = max(len(name) for name, *_ in results)
    print()
    print(f"{'mutant':{width}}  {'result':9}  {'run':13}  first failure")
    for name, verdict, run, detail in results:
        print(f"{name:{width}}  {verdict:9}  {run:13}  {detail[:110]}")
    killed = sum(1 for _, verdict, *_ in results if verdict == "killed")
    print(f"{killed} of {len(results)} mutants killed")
    return 0 if killed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

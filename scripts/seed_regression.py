#!/usr/bin/env python3
"""Testbench seed regression"""
import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

FAIL_MARK = re.compile(r"\] ERROR |^ERROR|%Error|%Fatal|Assertion failed|BENCH FAIL")
TRAILER = re.compile(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n|Verilator: )")


# Stop a regression that cannot run, with exit code 2
def stop(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(2)


def seed_list(text):
    seeds = []
    for part in text.replace(" ", ",").split(","):
        if not part:
            continue
        low, _, high = part.partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            stop(f"seeds: cannot read the seed range {text!r}")
        seeds += range(int(low), int(high or low) + 1)
    if not seeds:
        stop(f"seeds: the range {text!r} holds no seed")
    return list(dict.fromkeys(seeds))


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head} with local changes" if changed else head


# Take the defines as a table of names and values or as a list of NAME and NAME=VALUE words
def define_words(defines):
    if not defines:
        return []
    if isinstance(defines, dict):
        return [f"-D{name}={value}" for name, value in defines.items()]
    if isinstance(defines, list) and all(isinstance(word, str) and word for word in defines):
        return [f"-D{word}" for word in defines]
    stop(f"seeds: cannot read the defines {defines!r}")


# Build the testbench once, as the sign-off bench check does, with a pinned simulation thread count
def build(args, root, design, out):
    bench = design["bench"]
    files = [root / f for f in design["files"]] + [root / m["model"] for m in design.get("macros", [])]
    files += [root / f for f in bench["files"]]
    missing = [str(f) for f in files + [pathlib.Path(lib) for lib in args.library] if not f.is_file()]
    if missing:
        stop(f"seeds: missing {', '.join(missing)}")
    inc = [root / d for d in bench.get("inc", [])] + sorted({f.parent for f in files}) + [root]
    defines = [word for table in (design, bench) for word in define_words(table.get("defines"))]
    cmd = args.verilate.split() + ["--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
           "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
           "--threads", str(args.threads), "-j", str(args.jobs), "--top-module", bench["top"], "-o", "bench",
           "--Mdir", str(out / "obj")] + defines
    cmd += [f"-I{d}" for d in dict.fromkeys(inc)]
    for lib in args.library:
        cmd += ["-v", lib]
    cmd += [str(f) for f in files]
    (out / "build.cmd").write_text(" ".join(cmd) + "\n")
    with open(out / "build.log", "w") as log:
        rc = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    binary = out / "obj" / "bench"
    if rc != 0 or not binary.is_file():
        stop(f"seeds: the testbench build failed (exit {rc}), see {args.out}/build.log")
    return binary


# Judge one run's output, giving None for a pass or the first line that shows why not
def verdict(text, rc, seed):
    lines = [l.rstrip() for l in text.splitlines()]
    cut = next((i for i, l in enumerate(lines) if TRAILER.match(l)), len(lines))
    body = [l for l in lines[:cut] if l.strip()]
    marked = next((l for l in lines if FAIL_MARK.search(l)), None)
    if marked:
        return marked.strip()
    if rc < 0:
        return f"killed by {signal.Signals(-rc).name}, last line {body[-1] if body else 'none'!r}"
    if rc != 0:
        return f"exit code {rc}, last line {body[-1] if body else 'none'!r}"
    if not body:
        return "printed nothing"
    if body[-1] != "BENCH PASS":
        return f"ends with {body[-1]!r}, not BENCH PASS"
    # The bench prints the seed it drew with, so a run that ignored +seed would show here
    taken = re.search(r"^\S+: seed (\d+),", text, re.M)
    if not taken or int(taken.group(1)) != seed:
        return f"the bench did not report seed {seed}"
    return None


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def run_name(plusargs):
    return ",".join(w.lstrip("+") for w in plusargs.split())


def run_one(binary, root, logs, plusargs, extra, seed, period, timeout):
    name = run_name(plusargs)
    log = logs / f"{re.sub(r'[=,]', '_', name)}_seed{seed}.log"
    # A bench takes the first match of a plusarg, so the seed goes ahead of the run's own words
    cmd = [str(binary), "+verilator+seed+1", f"+seed={seed}"] + extra.split() + plusargs.split() + [f"+period_ns={period:g}"]
    start = time.monotonic()
    try:
        res = subprocess.run(cmd, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        text = res.stdout.decode(errors="replace")
        first = verdict(text, res.returncode, seed)
    except subprocess.TimeoutExpired as exc:
        text = (exc.stdout or b"").decode(errors="replace")
        first = f"timed out after {timeout:g} s"
    seconds = time.monotonic() - start
    log.write_text(" ".join(cmd) + "\n" + text)
    return dict(run=name, seed=seed, result="fail" if first else "pass", seconds=f"{seconds:.2f}", first=first or "",
                log=log.name)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--root", default=".")
    ap.add_argument("--design", help="the design description, ROOT/design.json by default; its paths are from ROOT")
    ap.add_argument("--out", required=True)
    ap.add_argument("--verilate", required=True, help="the two-state build command")
    ap.add_argument("--library", action="append", default=[], help="cell models, modules taken only where used")
    ap.add_argument("--seeds", default="1-120")
    ap.add_argument("--runs", default="", help="only the runs whose plusargs contain one of these words")
    ap.add_argument("--plusargs", default="", help="words added to every run ahead of its own, such as clock periods")
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--threads", type=int, default=1, help="simulation threads of each run")
    ap.add_argument("--timeout", type=float, default=120.0, help="seconds a run may take")
    args = ap.parse_args()

    root = pathlib.Path(args.root).resolve()
    description = pathlib.Path(args.design) if args.design else root / "design.json"
    if not description.is_file():
        stop(f"seeds: missing {description}")
    design = json.loads(description.read_text())
    seeds = seed_list(args.seeds)
    runs = design["bench"]["plusargs"]
    if args.runs:
        runs = [r for r in runs if any(word in r for word in args.runs.replace(",", " ").split())]
        if not runs:
            stop(f"seeds: no run matches {args.runs!r}")
    period = float(design["clocks"][0]["period_ns"])

    # Keep the jobs within the cores this process may use
    cores = len(os.sched_getaffinity(0))
    if args.jobs * args.threads > cores:
        args.jobs = max(1, cores // args.threads)
        print(f"seeds: {cores} cores available, so {args.jobs} jobs of {args.threads} threads", flush=True)

    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    logs = out / "logs"
    logs.mkdir(parents=True)
    commit = commit_of(root)
    if args.design:
        print(f"seeds: design description {args.design}", flush=True)
    print(f"seeds: building the testbench at commit {commit}", flush=True)
    start = time.monotonic()
    binary = build(args, root, design, out)
    build_seconds = time.monotonic() - start
    print(f"seeds: build took {build_seconds:.0f} s", flush=True)

    # Run every seed of every run, lowest seeds first
    total = len(runs) * len(seeds)
    print(f"seeds: {count(len(runs), 'run')} at {count(len(seeds), 'seed')} ({args.seeds}), {count(total, 'run')} on "
          f"{count(args.jobs, 'job')} of {count(args.threads, 'simulation thread')}, time-out {args.timeout:g} s a run",
          flush=True)
    start = time.monotonic()
    rows = []
    failed = 0
    shown = start
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, binary, root, logs, plusargs, args.plusargs, seed, period, args.timeout)
                for seed in seeds for plusargs in runs]
        for job in concurrent.futures.as_completed(jobs):
            row = job.result()
            rows.append(row)
            now = time.monotonic()
            if row["result"] == "fail":
                failed += 1
                print(f"seeds: FAIL {row['run']} seed {row['seed']}: {row['first']}", flush=True)
            if now - shown >= 10 or len(rows) == total:
                print(f"seeds: {len(rows)} of {total} runs done, {failed} failed, {now - start:.0f} s", flush=True)
                shown = now
    run_seconds = time.monotonic() - start

    # Write every run, then the summary by run
    order = {run_name(p): i for i, p in enumerate(runs)}
    rows.sort(key=lambda r: (order[r["run"]], r["seed"]))
    with open(out / "results.csv", "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=["run", "seed", "result", "seconds", "first", "log"])
        writer.writeheader()
        writer.writerows(rows)
    names = list(order)
    width = max(len(n) for n in names + ["run"])
    summary = ["Seed regression, written by scripts/seed_regression.py",
               f"commit {commit}, seeds {args.seeds}, {count(len(runs), 'run')}, {count(args.jobs, 'job')} of "
               f"{count(args.threads, 'simulation thread')}, time-out {args.timeout:g} s a run",
               f"added plusargs: {args.plusargs or 'none'}",
               *([f"design description: {args.design}"] if args.design else []),
               f"build {build_seconds:.0f} s, {count(total, 'run')} in {run_seconds:.0f} s, "
               f"{sum(float(r['seconds']) for r in rows):.0f} s of run time in all",
               "",
               f"{'run':<{width}}  seeds  passed  failed  failed seeds"]
    for name in names:
        mine = [r for r in rows if r["run"] == name]
        bad = [str(r["seed"]) for r in mine if r["result"] == "fail"]
        summary.append(f"{name:<{width}}  {len(mine):5}  {len(mine) - len(bad):6}  {len(bad):6}  {' '.join(bad)}".rstrip())
    summary += ["", "First error line of each failure:" if failed else "No run failed."]
    summary += [f"{r['run']} seed {r['seed']}: {r['first']}" for r in rows if r["result"] == "fail"]
    summary += ["", f"{count(total, 'run')}, {total - failed} passed, {failed} failed"]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)
    print(f"seeds: summary in {args.out}/summary.txt, every run in {args.out}/results.csv, logs in {args.out}/logs",
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

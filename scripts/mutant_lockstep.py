#!/usr/bin/env python3
"""Mutant lockstep runs"""
import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent.parent


def build(args, out):
    root = pathlib.Path(args.root).resolve()
    design = json.loads(pathlib.Path(args.design or root / "design.json").read_text())
    mutants = pathlib.Path(args.mutants).resolve()
    src = out / "src"
    src.mkdir(parents=True, exist_ok=True)
    rtl = []
    for f in design["files"]:
        path = root / f
        if path.name == "creek_mse.sv":
            text = path.read_text()
            renamed, n = re.subn(r"^module creek_mse\b", "module creek_mse_ref", text, flags=re.M)
            if n != 1:
                sys.exit(f"lockstep: no module creek_mse in {path}")
            (src / "creek_mse_ref.sv").write_text(renamed)
            rtl.append(src / "creek_mse_ref.sv")
        else:
            rtl.append(path)
    text = (mutants / "mutated.v").read_text()
    renamed, n = re.subn(r"^module creek_mse\(", "module creek_mse_mut(", text, flags=re.M)
    if n != 1:
        sys.exit("lockstep: no module creek_mse in mutated.v")
    (src / "creek_mse_mut.v").write_text(renamed)
    models = mutants / "bench0" / "models.sv"
    if not models.is_file():
        sys.exit(f"lockstep: {models} is missing")
    # The models file includes the macro models by the path of the run that wrote it
    text = re.sub(r'`include "[^"]*/(model/macros/[^"/]+)"', lambda m: f'`include "{root / m.group(1)}"',
                  models.read_text())
    models = src / "models.sv"
    models.write_text(text)
    bench = [root / f for f in design["bench"]["files"]]
    inc = [root / d for d in design["bench"].get("inc", [])]
    if args.bench:
        bench = [pathlib.Path(f).resolve() for f in args.bench.split(",")]
        inc = []
    inc += list(dict.fromkeys(f.parent for f in bench + rtl if f.parent != src))
    inc += [root / "model", root / "tb", root / "rtl", root]
    cmd = args.verilate.split() + ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
           "--top-module", args.bench_top or design["bench"]["top"], "-o", "bench", "--Mdir", str(out / "obj"),
           "-j", str(args.jobs), "-O1"]
    cmd += [f"-D{d}" for d in design.get("defines", [])]
    cmd += [f"-I{d}" for d in inc]
    cmd += [str(models)] + [str(f) for f in rtl] + [str(src / "creek_mse_mut.v"),
            str(HERE / "tests" / "mutants" / "creek_mse_lockstep.sv")] + [str(f) for f in bench]
    (out / "build.cmd").write_text(" ".join(cmd) + "\n")
    with open(out / "build.log", "w") as log:
        rc = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    if rc != 0:
        sys.exit(f"lockstep: the build failed, see {out / 'build.log'}")
    return root, design


def run_one(binary, root, out, number, plusargs, start, period, extra):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / "runs" / f"{number}_{name}_start{start}.log"
    cmd = [str(binary), "+verilator+seed+1", f"+verilator+rand+reset+{start}"] + plusargs.split() + extra.split() + [
        f"+period_ns={period:g}", f"+signoff_mutant={number}"]
    try:
        res = subprocess.run(cmd, cwd=root, capture_output=True, text=True, timeout=120)
        text = res.stdout + res.stderr
        rc = res.returncode
    except subprocess.TimeoutExpired as exc:
        text = (exc.stdout or b"").decode(errors="replace") if isinstance(exc.stdout, bytes) else (exc.stdout or "")
        rc = "timeout"
    log.write_text(" ".join(cmd) + "\n" + text)
    lines = text.splitlines()
    summary = [l for l in lines if l.startswith("LOCKSTEP SUMMARY")]
    verdict = "pass" if rc == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in text else "fail"
    if rc == "timeout" or not summary:
        return dict(mutant=number, run=name, start=start, bench="error", ports="", gates="", first="",
                    entry_writes="", note=f"rc {rc}, no summary")
    diffs = [l for l in lines if l.startswith("LOCKSTEP DIFF")]
    gates = " ".join(re.sub(r"LOCKSTEP GATE (\S+) gave (\d+) edges, (\d+) in the reference", r"\1:\2/\3", l)
                     for l in lines if l.startswith("LOCKSTEP GATE"))
    ports = [re.match(r"LOCKSTEP DIFF (\S+)", l).group(1) for l in diffs]
    first = diffs[0][len("LOCKSTEP DIFF "):] if diffs else ""
    probe = next((re.match(r"LOCKSTEP ENTRY WRITES allocator entry 7 at (\d+) edges, close queue entry 4 at (\d+) edges", l)
                  for l in lines if l.startswith("LOCKSTEP ENTRY WRITES")), None)
    writes = f"{probe.group(1)} {probe.group(2)}" if probe else ""
    judged = re.search(r"over (\d+) judged edges(.*)", summary[0])
    note = judged.group(2).strip() if judged else "unparsed summary"
    if judged and int(judged.group(1)) == 0:
        note = "nothing judged"
    return dict(mutant=number, run=name, start=start, bench=verdict, ports=" ".join(ports), gates=gates,
                first=first, entry_writes=writes, note=note)


def entry_note(rows):
    """The reference's edges at which the entry-write mutants' cells would write, where the bench reports them"""
    probed = [r for r in rows if r["entry_writes"]]
    if not probed:
        return ""
    e7 = [int(r["entry_writes"].split()[0]) for r in probed]
    e4 = [int(r["entry_writes"].split()[1]) for r in probed]
    return (f"; entry-write cells active in the reference: allocator entry 7 at {sum(e7)} edges in "
            f"{sum(1 for n in e7 if n)} of {len(probed)} runs, close queue entry 4 at {sum(e4)} edges in "
            f"{sum(1 for n in e4 if n)} runs")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--mutants", required=True)
    ap.add_argument("--root", required=True)
    ap.add_argument("--design", default="", help="the design's description, when it is not design.json of the root")
    ap.add_argument("--plusargs", default="", help="words added to every run, ahead of the sign-off command's own")
    ap.add_argument("--bench", default="", help="files of a directed bench, comma-separated, in place of the design's")
    ap.add_argument("--bench-top", default="", help="top of the directed bench")
    ap.add_argument("--runs", default="", help="plusargs of each run of the directed bench, separated by ';'")
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--starts", default="0,1")
    ap.add_argument("--verilate", default="verilator")
    ap.add_argument("--seeds", default="", help="extra +seed values, each repeating every run")
    ap.add_argument("numbers", nargs="+")
    args = ap.parse_args()
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    (out / "runs").mkdir(parents=True)
    print(f"lockstep: building the testbench with the mutated netlist of {args.mutants}", flush=True)
    root, design = build(args, out)
    # The number that turns no mutant on is the unmutated control
    chosen = re.search(r"chosen = (\d+);", (out / "src" / "creek_mse_mut.v").read_text())
    if not chosen:
        sys.exit("lockstep: mutated.v gives no number for the unmutated netlist")
    control = chosen.group(1)
    if control not in args.numbers:
        args.numbers.insert(0, control)
    binary = out / "obj" / "bench"
    # Each run gets mc_clk's period as the sign-off command gives it
    period = next((c["period_ns"] for c in design.get("clocks", []) if c["port"] == "mc_clk"), 1.0)
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number in args.numbers:
            base = args.runs.split(";") if args.bench else list(design["bench"]["plusargs"])
            runs = base + [f"{p} +seed={seed}" for seed in args.seeds.split(",") if seed for p in base]
            for plusargs in runs:
                for start in args.starts.split(","):
                    jobs.append(pool.submit(run_one, binary, root, out, number, plusargs, start, period,
                                            args.plusargs))
        rows = []
        for j in jobs:
            rows.append(j.result())
            if len(rows) % 12 == 0:
                print(f"lockstep: {len(rows)} of {len(jobs)} runs", flush=True)
    # A difference that the unmutated netlist shows in the same run is not the mutant's
    base = {(r["run"], r["start"]): r for r in rows if r["mutant"] == control}
    for r in rows:
        c = base.get((r["run"], r["start"]))
        r["as_control"] = ""
        if r["mutant"] != control and c and r["ports"] and r["first"] == c["first"] and r["ports"] == c["ports"]:
            r["as_control"], r["ports"] = r["ports"], ""
    with open(out / "lockstep.csv", "w", newline="") as f:
        w = csv.DictWriter(f, fieldnames=["mutant", "run", "start", "bench", "ports", "as_control", "gates", "first",
                                          "entry_writes", "note"])
        w.writeheader()
        w.writerows(rows)
    errors = 0
    for number in args.numbers:
        mine = [r for r in rows if r["mutant"] == number]
        bad = [r for r in mine if r["bench"] == "error" or r["note"]]
        errors += len(bad)
        differ = [r for r in mine if r["ports"]]
        failed = [r for r in mine if r["bench"] == "fail"]
        ports = sorted({p for r in differ for p in r["ports"].split()})
        same = [r for r in mine if r["as_control"]]
        gated = sorted({g.split(":")[0] for r in mine for g in r["gates"].split()})
        print(f"mutant {number}{' (unmutated control)' if number == control else ''}: {len(mine)} runs, {len(failed)} failed by the testbench, "
              f"{len(differ)} with an output difference ({', '.join(ports) or 'none'}), "
              f"{len(same)} with only the control's difference, {len(bad)} not judged, "
              f"gated clock edges differing in {sum(1 for r in mine if r['gates'])} runs ({', '.join(gated) or 'none'})"
              + entry_note(mine))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Mutant proof replay"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

FREE = re.compile(r"free\[(\d+)\](\$tick)?")


def blif_list(text, key):
    match = re.search(r"^\.%s(.*?)(?<!\\)\n" % key, text, re.S | re.M)
    return match.group(1).replace("\\\n", " ").split()


def plain(text):
    return FREE.sub(lambda m: "free_" + m.group(1) + ("_tick" if m.group(2) else ""), text)


# Rerun the sign-off command's own sequential proof of one mutant without its CPU limit
def prove(folder, number):
    script = (f"read_blif proof{number}.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; "
              f"dprove -r -m -j -F 2 -V 0 -A 8 -E 500; write_cex -n cex{number}.txt")
    res = subprocess.run(["yosys-abc", "-c", script], cwd=folder, capture_output=True, text=True)
    (folder / f"replay{number}.log").write_text(script + "\n" + res.stdout + res.stderr)
    verdict = [l for l in res.stdout.splitlines() if "equivalent" in l or "asserted" in l]
    return number, res.returncode, verdict


# Evaluate the counterexample's frames on the reference and the mutant model and list the compared points that differ
def evaluate(folder, number):
    cex = (folder / f"cex{number}.txt").read_text().splitlines()
    length = int(next(l for l in cex if "LENGTH" in l).split(":")[1])
    names = blif_list((folder / f"proof{number}.blif").read_text(), "inputs")
    values = {}
    for line in cex:
        m = re.match(r"pi(\d+)@(\d+)=([01])", line)
        if m:
            values[(names[int(m.group(1))], int(m.group(2)))] = m.group(3)
    if any(l.startswith("lo") and not l.endswith("=0") for l in cex):
        sys.exit(f"replay: counterexample {number} starts from a register that is not zero, which this replay does not take")
    seen = {}
    for which, blif in (("ref", "proof.blif"), ("mut", f"proof{number}.blif")):
        (folder / f"{which}{number}_plain.blif").write_text(plain((folder / blif).read_text()))
        sets = " ".join(f"-set-at {frame + 1} {plain(name)} {value}" for (name, frame), value in values.items())
        script = (f"read_blif {which}{number}_plain.blif; hierarchy -top proof; "
                  f"sat -seq {length} -set-init-zero {sets} -show-outputs")
        res = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
        (folder / f"eval_{which}{number}.log").write_text(res.stdout + res.stderr)
        if res.returncode != 0:
            sys.exit(f"replay: the evaluation of {which} {number} failed, see eval_{which}{number}.log")
        seen[which] = {}
        for line in res.stdout.splitlines():
            m = re.match(r"\s+(\d+)\s+\\(seen\[\d+\])\s+\S+\s+\S+\s+([01])\s*$", line)
            if m:
                seen[which][(int(m.group(1)), m.group(2))] = m.group(3)
    if not seen["ref"] or seen["ref"].keys() != seen["mut"].keys():
        sys.exit(f"replay: no compared point read for {number}")
    differ = sorted(k for k in seen["ref"] if seen["ref"][k] != seen["mut"][k])
    ones = sorted({name for (name, frame), value in values.items() if value == "1"})
    return length, differ, ones


# Name a compared point by the named registers and mutant cells in its cone
def cone(model, bit, depth=8):
    module = model["modules"]["proof"]
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for b in bits:
                    drivers[b] = name
    found, front = set(), [module["ports"]["seen"]["bits"][bit]]
    for _ in range(depth):
        following = []
        for b in front:
            name = drivers.get(b)
            if not name:
                continue
            if name.startswith("$driver$") or name.startswith("$mutant"):
                found.add(name.replace("$driver$", ""))
                if name.startswith("$driver$"):
                    continue
            cell = module["cells"][name]
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    following += [x for x in bits if isinstance(x, int)]
        front = following
    return sorted(found)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--kept", required=True, help="folder of proof models kept by keep_proof_files.sh")
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("numbers", nargs="+")
    args = ap.parse_args()
    folder = pathlib.Path(args.kept).resolve()
    for need in ["proof.blif", "proof.aig", "proof.json"] + [f"proof{n}.blif" for n in args.numbers]:
        if not (folder / need).is_file():
            sys.exit(f"replay: {folder / need} is missing")
    print(f"replay: proving {len(args.numbers)} mutants in {folder} without a CPU limit", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda n: prove(folder, n), args.numbers))
    model = json.loads((folder / "proof.json").read_text())
    failed = 0
    for number, rc, verdict in results:
        print(f"mutant {number}: {' '.join(verdict) or 'no verdict'} (exit {rc})", flush=True)
        if rc != 0 or not verdict:
            failed += 1
            continue
        if "not equivalent" not in " ".join(verdict):
            continue
        length, differ, ones = evaluate(folder, number)
        print(f"mutant {number}: counterexample of {length} frame(s) from all-zero registers, "
              f"{len(ones)} free inputs at 1 ({', '.join(ones) or 'none'})")
        for frame, point in differ:
            print(f"mutant {number}: {point} differs in frame {frame - 1}; its cone holds "
                  f"{', '.join(cone(model, int(point[5:-1])))}")
        if not differ:
            print(f"mutant {number}: no compared point differs in the replay")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# rtl_mutants.py
# Directed RTL mutants that a bench must catch
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys


def read_cases(path, level):
    cases = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" :: ")]
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected six fields, found {len(fields)}")
            if fields[0] == level:
                cases.append(dict(line=number, level=fields[0], file=fields[1], text=fields[2],
                                  mutated=fields[3], instance=fields[4], run=fields[5]))
    return cases


def mutate(case, folder, bench_top):
    source = open(case["file"]).read()
    count = source.count(case["text"])
    if count != 1:
        raise RuntimeError(f"{case['file']}: '{case['text']}' found {count} times, not once")
    source = source.replace(case["text"], case["mutated"])

    # The mutant acts in one instance only, found by its path at run time.
    if case["instance"] != "-":
        path = f"{bench_top}.dut.{case['instance']}"
        selector = ("  bit mutant_here;\n"
                    f"  initial mutant_here = ($sformatf(\"%m\") == \"{path}\");\n")
        source, found = re.subn(r"^\);\n", lambda match: match.group(0) + selector, source,
                                count=1, flags=re.M)
        if found != 1:
            raise RuntimeError(f"{case['file']}: no end of the port list")

    target = os.path.join(folder, case["file"])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as file:
        file.write(source)
    return target


def run_case(case, args):
    folder = os.path.join(args.out, f"case{case['line']}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    target = mutate(case, folder, args.bench_top)
    files = [target if name == case["file"] else name for name in args.files.split()]

    build = [*shlex.split(args.verilator), *shlex.split(args.flags), "--Mdir", os.path.join(folder, "obj"), *files]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return case, "ERROR", "the mutated bench did not build"

    binary = os.path.join(folder, "obj", f"V{args.bench_top}")
    plusargs = ["+" + item for item in case["run"].split(",")] + [f"+period_ns={args.period}"]
    try:
        result = subprocess.run([binary, *plusargs], capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        return case, "KILLED", f"no end within {args.timeout} s"
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(output)

    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    if passed:
        return case, "SURVIVED", "every check of the run passed"
    first = next((line for line in lines if "FAIL" in line or "rror" in line), lines[-1] if lines else "")
    return case, "KILLED", first.strip()[:150]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--flags", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="8")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    cases = read_cases(args.cases, args.level)
    if not cases:
        sys.exit(f"{args.cases}: no case for {args.level}")

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for case, verdict, detail in pool.map(lambda case: run_case(case, args), cases):
            place = f"{case['file']} ({case['instance']})"
            print(f"{verdict:8s} line {case['line']}: {place}, {case['run']}: {detail}")
            failures += verdict != "KILLED"

    print(f"{args.level}: {len(cases) - failures} of {len(cases)} mutants caught")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

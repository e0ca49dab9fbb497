#!/usr/bin/env python3
"""usage: digest_compare.py BASE_DIGESTS ECO_DIGESTS ECO_TREE"""
import os
import re
import sys

TEST_CALL = re.compile(r'^\s*"(\w+)":\s*(run_\w+)\(\);')
TASK_START = re.compile(r'^\s*task automatic (run_\w+)\(\);')
CASE_LOAD = re.compile(r'load_case\(\s*\d+\s*,\s*"(\w+)"\s*\)')
INCLUDE = re.compile(r'^\s*`include\s+"([\w.]+)"')


def read_digests(path):
    runs = {}
    for line in open(path).read().splitlines():
        if not line or line.startswith("#"):
            continue
        run, lane, cycles, digest = line.split()
        runs.setdefault(run, {})[lane] = (cycles, digest)
    return runs


def bench_lines(bench):
    # included files are read in place, from the bench's own folder
    lines = []
    for line in open(bench).read().splitlines():
        include = INCLUDE.match(line)
        if include:
            lines += bench_lines(os.path.join(os.path.dirname(bench), include.group(1)))
        else:
            lines.append(line)
    return lines


def cases_of_tests(bench):
    tasks = {}
    cases = {}
    current = None
    for line in bench_lines(bench):
        call = TEST_CALL.match(line)
        if call:
            tasks[call.group(1)] = call.group(2)
        start = TASK_START.match(line)
        if start:
            current = start.group(1)
            cases[current] = []
        elif current and line.strip() == "endtask":
            current = None
        elif current:
            cases[current] += CASE_LOAD.findall(line)
    return {test: cases[task] for test, task in tasks.items() if task in cases}


def clamped_tones(tree, names):
    sys.path.insert(0, os.path.join(tree, "model"))
    import zfp_cases
    import zfp_model
    counts = {}
    for name, noise, maker, seed in zfp_cases.CASES:
        if name in names:
            channels, codes = maker(seed)
            result = zfp_model.solve_sounding(channels, codes, noise, zfp_model.PIVOT_FLOOR)
            counts[name] = sum(1 for tone in result.tones if tone.clamped)
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = read_digests(sys.argv[1])
    eco = read_digests(sys.argv[2])
    tree = os.path.abspath(sys.argv[3])
    if list(base) != list(eco):
        sys.exit(f"digest_compare: FAIL, the runs differ: {list(base)} against {list(eco)}")

    tests = cases_of_tests(os.path.join(tree, "tb", "zfp_tb.sv"))
    used = {name for run_cases in tests.values() for name in run_cases}
    counts = clamped_tones(tree, used)
    failures = 0
    for run in base:
        # a run may name several tests, separated by commas
        run_cases = []
        for test in run.split("=", 1)[1].split(","):
            if test not in tests:
                sys.exit(f"digest_compare: FAIL, no task found for {test} of {run} in the bench")
            run_cases += tests[test]
        missing = [name for name in run_cases if name not in counts]
        if missing:
            sys.exit(f"digest_compare: FAIL, {run} loads cases the model does not make: {missing}")
        clamps = sum(counts[name] for name in set(run_cases))
        lanes = sorted(lane for lane in base[run] if base[run][lane] != eco[run].get(lane))
        if set(base[run]) != set(eco[run]):
            lanes = sorted(set(base[run]) | set(eco[run]))
        verdict = "equal" if not lanes else "differs on " + " ".join(lanes)
        print(f"{run:36} cases {','.join(run_cases) or '-':22} clamped tones {clamps:4}  {verdict}")
        if lanes and clamps == 0:
            print(f"digest_compare: {run} differs with no pivot below the floor")
            failures += 1
    if failures:
        sys.exit("digest_compare: FAIL")
    print("digest_compare: every run without a clamped pivot has equal digests")


if __name__ == "__main__":
    main()

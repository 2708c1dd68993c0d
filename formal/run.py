#!/usr/bin/env python3
"""Run sby tasks, one process each and JOBS at a time, with a line per task.

An expected FAIL also needs a counterexample trace, so that a time-out or an error never
counts as a fault found. --fault applies a sed script to a copy of a source and hands the
copy to sby as FORMAL_FAULT_COPY. A task may be a shell pattern, as in
run.py --work DIR --jobs 4 --expect PASS formal/coef_partition.sby:sets1_*
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def task_list(sby_file):
    listing = subprocess.run(["sby", "--dumptasks", sby_file], check=True,
                             capture_output=True, text=True)
    return listing.stdout.split()


def read_result(workdir):
    log = workdir / "logfile.txt"
    if not log.is_file():
        return "ERROR", []
    text = log.read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    failed = re.findall(r"failed assertion (\S+)", text)
    return (done[-1] if done else "ERROR"), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--expect", required=True, choices=["PASS", "FAIL"])
    parser.add_argument("--fault", nargs=2, metavar=("SED", "SOURCE"))
    parser.add_argument("runs", nargs="+", metavar="SBY:TASKS")
    args = parser.parse_args()

    # (sby file, task) pairs
    jobs = []
    for run in args.runs:
        sby, _, patterns = run.partition(":")
        known = task_list(sby)
        for pattern in patterns.split(","):
            matched = [t for t in known if fnmatch.fnmatchcase(t, pattern)]
            if not matched:
                sys.exit(f"run.py: no task of {sby} matches {pattern}")
            jobs += [(sby, t) for t in matched if (sby, t) not in jobs]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)

    # faulted copy
    if args.fault:
        sed, source = args.fault
        copy = work / Path(sed).stem / Path(source).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        with open(copy, "w") as handle:
            subprocess.run(["sed", "-f", sed, source], check=True, stdout=handle)
        if copy.read_text() == Path(source).read_text():
            sys.exit(f"run.py: {sed} changes nothing in {source}")
        environment["FORMAL_FAULT_COPY"] = str(copy.resolve())

    # one sby run of one process per task, so that each time is the task's own
    def workdir(job):
        return work / f"{Path(job[0]).stem}_{job[1]}"

    def run_task(job):
        begin = time.monotonic()
        with open(f"{workdir(job)}.log", "w") as log:
            subprocess.run(["sby", "-f", "-j", "1", "-d", str(workdir(job)), job[0], job[1]],
                           stdout=log, stderr=subprocess.STDOUT, env=environment)
        return time.monotonic() - begin

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        walls = list(pool.map(run_task, jobs))
    total = time.monotonic() - start

    wrong = 0
    for job, wall in zip(jobs, walls):
        result, failed = read_result(workdir(job))
        ok = result == args.expect
        if args.expect == "FAIL":
            ok = ok and any(workdir(job).glob("engine_*/trace*.vcd"))
        wrong += not ok
        note = f"  {failed[0]}" if failed and args.expect == "FAIL" else ""
        print(f"{job[1]:36s} {result:8s} {round(wall):5d} s{'' if ok else '  expected ' + args.expect}{note}")

    print(f"{len(jobs)} tasks in {total:.0f} s with {args.jobs} at a time, {wrong} unexpected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()

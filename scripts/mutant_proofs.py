#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys

SUMMARY = re.compile(r"^SBY +[0-9:]+ \[(?P<folder>[^\]]+)\] summary: "
                     r"engine_(?P<engine>\d+) \((?P<name>[^)]*)\) returned (?P<result>.+)$")


def run_task(sby_file, task, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", sby_file, task], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The engines run in the task's own session, so the whole group goes.
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def engine_results(log_path, folder):
    results = []
    with open(log_path) as log:
        for line in log:
            match = SUMMARY.match(line.rstrip("\n"))
            if match and match["folder"] == folder:
                results.append((match["engine"], match["name"], match["result"]))
    return results


# A must-pass task needs exactly one engine that returned PASS, or, for
# k-induction, pass for the basecase and for the induction. A must-fail task
# needs exactly one engine line, and that line FAIL. Anything else is a miss.
def verdict(expect, exit_code, results):
    if not results:
        return False, "no engine summary line in the log"
    if len({(engine, name) for engine, name, _ in results}) != 1:
        return False, "more than one engine: " + "; ".join(r[2] for r in results)
    returned = sorted(result for _, _, result in results)
    text = "engine returned " + " and ".join(returned)
    if expect == "pass":
        passed = returned in (["PASS"], ["pass"], ["pass for basecase", "pass for induction"])
        exit_good = exit_code == 0
    else:
        passed = returned in (["FAIL"], ["fail"])
        exit_good = exit_code != 0
    if passed and not exit_good:
        return False, f"{text}, but sby exited with {exit_code}"
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--task", nargs=4, action="append", required=True,
                        metavar=("EXPECT", "SBY_FILE", "TASK", "LABEL"))
    args = parser.parse_args()

    missed = 0
    for expect, sby_file, task, label in args.task:
        if expect not in ("pass", "fail"):
            sys.exit(f"mutant_proofs.py: unknown expectation {expect}")
        name = os.path.splitext(os.path.basename(sby_file))[0]
        log_path = f"{name}_{task}.log"
        try:
            exit_code = run_task(sby_file, task, log_path, args.timeout)
            if exit_code is None:
                passed, text = False, f"time-out after {args.timeout} s"
            else:
                passed, text = verdict(expect, exit_code, engine_results(log_path, f"{name}_{task}"))
        except OSError as error:
            passed, text = False, str(error)
        title = f"{label}, {task}" + (", must fail" if expect == "fail" else "")
        print(f"{'PASS' if passed else 'FAIL'}  {title}: {text}", flush=True)
        missed += not passed

    count = len(args.task)
    if missed:
        print(f"MUTANT PROOFS FAIL: {missed} of {count} tasks missed")
        sys.exit(1)
    print(f"MUTANT PROOFS PASS: {count} of {count} tasks as expected")


if __name__ == "__main__":
    main()

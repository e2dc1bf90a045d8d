#!/usr/bin/env python3
# ==============================================================================
# mutant_proof.py : verdicts of the line length mutant proof
# ==============================================================================

import argparse
import pathlib
import re
import sys

# Expected verdict of each task, and for a control the text of an assertion
# that must be among the failed ones, so that it fails for its own reason
PHASE_ASSERTION  = "phase_idle || phase_records"
LENGTH_ASSERTION = "gold_line_words == gate_line_words"

EXPECTED = {
    "lemmas_prove":          ("PASS", None),
    "lemmas_pdr":            ("PASS", None),
    "lemmas_any_prove":      ("PASS", None),
    "lemmas_cover":          ("PASS", None),
    "outputs_prove":         ("PASS", None),
    "outputs_assumed_prove": ("PASS", None),
    "outputs_assumed_cover": ("PASS", None),
    # Basecase passes and the induction step fails, which sby reports as UNKNOWN
    "lemmas_weak_prove":     ("UNKNOWN", PHASE_ASSERTION),
    "lemmas_false_prove":    ("FAIL", PHASE_ASSERTION),
    "lemmas_never_prove":    ("FAIL", LENGTH_ASSERTION),
    "lemmas_free_prove":     ("FAIL", LENGTH_ASSERTION),
    "outputs_never_prove":   ("FAIL", LENGTH_ASSERTION),
}

VERDICTS      = {"PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT"}
TIMEOUT_EXITS = {124, 137}


def read_tasks(sby):
    tasks = []
    in_tasks = False
    for line in sby.read_text().splitlines():
        if line.startswith("["):
            in_tasks = line.strip() == "[tasks]"
        elif in_tasks and line.strip() and not line.startswith("#"):
            tasks.append(line.split()[0])
    return tasks


def failed_sources(task_dir, log):
    texts = []
    for file_name, line in re.findall(r"failed assertion \S+ at (\S+?):(\d+)\.", log):
        try:
            lines = (task_dir / "src" / file_name).read_text().splitlines()
            texts.append(lines[int(line) - 1])
        except (OSError, IndexError):
            texts.append("")
    return texts


def judge(task, out):
    task_dir = out / task
    expected, assertion = EXPECTED[task]
    seconds = "-"

    try:
        exit_code, seconds = (out / f"{task}.exit").read_text().split()
        exit_code = int(exit_code)
    except (OSError, ValueError):
        return "none", seconds, "no run record"

    if exit_code in TIMEOUT_EXITS:
        return "TIMEOUT", seconds, f"time limit reached, exit {exit_code}"

    try:
        log = (task_dir / "logfile.txt").read_text()
    except OSError:
        return "none", seconds, "no log"

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done:
        return "none", seconds, "no DONE line in the log"
    verdict, rc = done[-1]
    if verdict not in VERDICTS:
        return verdict, seconds, "verdict not understood"
    if int(rc) != exit_code:
        return verdict, seconds, f"log gives rc={rc}, sby exited {exit_code}"
    if verdict != expected:
        return verdict, seconds, f"expected {expected}"
    try:
        status = (task_dir / "status").read_text().split()[0]
    except (OSError, IndexError):
        return verdict, seconds, "no status file"
    if status != verdict:
        return verdict, seconds, f"status file gives {status}"
    if assertion and not any(assertion in text for text in failed_sources(task_dir, log)):
        return verdict, seconds, f"no failed assertion on '{assertion}'"
    return verdict, seconds, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sby", required=True)
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true", help="print the task names and stop")
    options = parser.parse_args()

    try:
        tasks = read_tasks(pathlib.Path(options.sby))
    except OSError as problem:
        print(f"MUTANT PROOF FAIL: cannot read {options.sby} ({problem})")
        return 1
    if options.list:
        print(" ".join(tasks))
        return 0
    if not options.out:
        parser.error("--out is required")
    out = pathlib.Path(options.out)

    failures = []
    if not tasks:
        failures.append(f"no tasks in {options.sby}")
    for task in sorted(set(EXPECTED) - set(tasks)):
        failures.append(f"{task} not in {options.sby}")

    proofs = 0
    controls = 0
    for task in tasks:
        if task not in EXPECTED:
            print(f"  {task:22s} no expected verdict  FAIL")
            failures.append(f"{task} has no expected verdict")
            continue
        expected, assertion = EXPECTED[task]
        verdict, seconds, problem = judge(task, out)
        print(f"  {task:22s} {verdict:8s} expected {expected:8s} {seconds:>4s} s  "
              + (f"FAIL ({problem})" if problem else "ok"))
        if problem:
            failures.append(f"{task} {verdict} ({problem})")
        elif assertion:
            controls += 1
        else:
            proofs += 1

    if failures:
        print(f"MUTANT PROOF FAIL: {'; '.join(failures)}")
        return 1
    print(f"MUTANT PROOF PASS: {proofs} proof and cover tasks passed, {controls} controls failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())

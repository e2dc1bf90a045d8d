#!/usr/bin/env python3
# ==============================================================================
# unit_tests.py : runs every unit testbench in the simulator
# ==============================================================================

import argparse
import pathlib
import subprocess
import sys

UNIT_ROOT = pathlib.Path("tests/unit")


def testbench_of(file_list):
    """The module under test is the last source of the list, named as its file."""
    sources = [line.split("//")[0].strip() for line in file_list.read_text().splitlines()]
    sources = [source for source in sources if source.endswith((".sv", ".v"))]
    if not sources:
        raise ValueError(f"{file_list}: no source")
    return pathlib.Path(sources[-1]).stem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = [word for word in options.command if word != "--"]
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # A folder's own run.sh is its runner; otherwise each file list is run
    runs = []
    for folder in sorted(path for path in UNIT_ROOT.iterdir() if path.is_dir()):
        if (folder / "run.sh").is_file():
            runs.append((folder.name, ["sh", str(folder / "run.sh")]))
            continue
        for file_list in sorted(folder.glob("*.f")):
            try:
                top = testbench_of(file_list)
            except ValueError as problem:
                runs.append((f"{folder.name}_{file_list.stem}", problem))
                continue
            runs.append((f"{folder.name}_{file_list.stem}", [*command, "-F", str(file_list), "--top", top]))
        if not any(name.startswith(folder.name) for name, _ in runs) and any(folder.glob("tb_*.sv")):
            runs.append((folder.name, ValueError("testbenches without a runner or file list")))

    passed, failed = 0, 0
    for name, run in runs:
        if isinstance(run, Exception):
            print(f"FAIL {name}: {run}")
            failed += 1
            continue
        log = out / f"{name}.log"
        with open(log, "w") as output:
            result = subprocess.run(run, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            print(f"pass {name}")
            passed += 1
        else:
            print(f"FAIL {name} (exit {result.returncode}, {log})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : kit cell models for every Vt, with flop delay
# ==============================================================================

import argparse
import pathlib
import re
import sys

# The kit's models have no delay, so a lockup latch and the flop that feeds it
# change in the same time step and the simulator may order them either way.
# Every flop output here gets 10 ps, as a real clock-to-output delay would.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def delayed(module_text):
    name = re.match(r"\s*module\s+(\w+)", module_text).group(1)
    if re.match(r"(DFF|SDF|ASYNC_DFF)", name):
        return FLOP_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", module_text)
    return module_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    texts = []
    for path in options.models:
        try:
            texts.append(pathlib.Path(path).read_text())
        except OSError as problem:
            print(f"cell models: {path}: {problem.strerror}")
            return 1
    text = "\n".join(texts)
    pieces = re.split(r"(?=^module\s)", text, flags=re.M)
    flops = sum(1 for piece in pieces if piece.startswith("module") and re.match(r"module\s+(DFF|SDF)", piece))
    if not flops:
        print("cell models: no flop model found")
        return 1
    kit = "".join(delayed(piece) if piece.startswith("module") else piece for piece in pieces)
    for vt in ("R", "L", "SL"):
        (out / f"cells_{vt}.v").write_text(kit.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    print(f"cell models: {flops} flop models delayed, written for R, L and SL in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

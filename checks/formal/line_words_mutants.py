#!/usr/bin/env python3
# ==============================================================================
# line_words_mutants.py : mutated interval builder copies for the proof
# ==============================================================================

import argparse
import pathlib
import sys

ORIGINAL = "dnu_interval_builder"

LOAD_BLOCK = """\
    end else if (take && first_record) begin
      line_words  <= cfg_line_words;
      line_length <= config_length;
    end
"""

# Sign-off's mutant 102: only the enable of line_words is stuck at 1
LOAD_EVERY_CYCLE = """\
    end else begin
      line_words  <= cfg_line_words;
      if (take && first_record) begin
        line_length <= config_length;
      end
    end
"""

# Control, which the proof must tell apart from the original
LOAD_NEVER = """\
    end else begin
      if (1'b0) begin
        line_words  <= cfg_line_words;
      end
      if (take && first_record) begin
        line_length <= config_length;
      end
    end
"""

MUTANTS = [
    ("line_words_always", "line length loaded every cycle", LOAD_EVERY_CYCLE),
    ("line_words_never", "line length never loaded", LOAD_NEVER),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)

    source = pathlib.Path(options.rtl) / f"{ORIGINAL}.sv"
    try:
        text = source.read_text()
    except OSError as problem:
        print(f"{source}: cannot read ({problem})")
        return 1

    # The banner names the file, and the copies get banners of their own
    lines = text.splitlines(keepends=True)
    if len(lines) < 2 or not lines[1].startswith(f"// {ORIGINAL}.sv : "):
        print(f"{source}: banner not found")
        return 1
    if text.count(LOAD_BLOCK) != 1:
        print(f"{source}: line length load found {text.count(LOAD_BLOCK)} times, expected once")
        return 1
    if text.count(f"module {ORIGINAL}\n") != 1:
        print(f"{source}: module header not found")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    for suffix, description, block in MUTANTS:
        name = f"{ORIGINAL}_{suffix}"
        lines[1] = f"// {name}.sv : {description}\n"
        mutant = "".join(lines).replace(LOAD_BLOCK, block).replace(f"module {ORIGINAL}\n", f"module {name}\n")
        (out / f"{name}.sv").write_text(mutant)
        print(f"wrote {out / name}.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())

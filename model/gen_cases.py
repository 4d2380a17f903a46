#!/usr/bin/env python3
import pathlib
import sys
import tomllib

import taikodrum_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def case_words(case):
    overrides = dict(case.get("config", {}))
    overrides["RASTER"] = case["raster"]
    config = model.make_config(overrides)
    taps = case.get("taps", 4)
    if not 3 <= taps <= 6:
        raise ValueError(f"taps {taps} outside 3 to 6")

    first, last = case["lines"]
    words = []
    for line in range(first, last + 1):
        words += model.expected_active_line(config, case["pattern"], line, taps)
    return words


def main():
    selected = set(sys.argv[1:])
    with open(CASES / "cases.toml", "rb") as handle:
        cases = tomllib.load(handle)
    unknown = selected - set(cases)
    if unknown:
        sys.exit(f"unknown case {', '.join(sorted(unknown))}")

    for name, case in cases.items():
        if selected and name not in selected:
            continue
        text = "".join(f"{word:05x}\n" for word in case_words(case))
        (CASES / f"{name}.hex").write_text(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import pathlib
import sys
import tomllib

import taikodrum_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def case_config(case, key):
    overrides = dict(case.get(key, {}))
    overrides["RASTER"] = case["raster"]
    return model.make_config(overrides)


def blanking_samples(config, numbers):
    raster = model.raster_of(config)
    samples = []
    for number in numbers:
        kind = model.line_kind(raster, number)
        if kind == "active":
            raise ValueError(f"line {number} is an active line")
        samples += model.line_samples(config, kind)
    return samples


def boundary_words(case):
    """Last lines of a frame in the old configuration, then the first lines of the next frame in the new one."""
    old = case_config(case, "before")
    new = case_config(case, "config")
    tail_first, tail_last = case["tail"]
    head_first, head_last = case["head"]
    old_samples = blanking_samples(old, range(tail_first, tail_last + 1))
    new_samples = blanking_samples(new, range(head_first, head_last + 1))

    # each sample takes its own frame's gain, with its neighbours from the stream across the frame start
    old_codes = model.pre_emphasis(old_samples, old["PE_GAIN"], model.clip10(old["BLANK_LVL"]), new_samples[0])
    new_codes = model.pre_emphasis(new_samples, new["PE_GAIN"], old_samples[-1], model.clip10(new["SYNC_LVL"]))
    return model.dac_words(old_codes) + model.dac_words(new_codes)


def case_words(case):
    config = case_config(case, "config")
    taps = case.get("taps", 4)
    if not 3 <= taps <= 6:
        raise ValueError(f"taps {taps} outside 3 to 6")

    words = []
    if "lines" in case:
        first, last = case["lines"]
        for line in range(first, last + 1):
            words += model.expected_active_line(config, case["pattern"], line, taps)
    if "tail" in case:
        words += boundary_words(case)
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

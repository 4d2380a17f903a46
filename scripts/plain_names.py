#!/usr/bin/env python3
import re
import sys

VERILOG_ESCAPED = re.compile(r"\\(\S+)")
SDF_ESCAPED = re.compile(r"(?:\\.|[A-Za-z0-9_$])*\\.(?:\\.|[A-Za-z0-9_$])*")
PLAIN_WORD = re.compile(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*")


# Icarus cuts an SDF port path at every dot, escaped or not, so escaped names are rewritten
# the same way in the netlist, the SDF and the bench references.
def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("verilog", "sdf"):
        sys.exit("usage: plain_names.py verilog|sdf INPUT OUTPUT")
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # escaped names
    if kind == "verilog":
        names = {match.group(1) for match in VERILOG_ESCAPED.finditer(text)}
    else:
        names = {re.sub(r"\\(.)", r"\1", match.group(0)) for match in SDF_ESCAPED.finditer(text)}

    # name collision check
    taken = set(PLAIN_WORD.findall(VERILOG_ESCAPED.sub(" ", text))) if kind == "verilog" else set()
    seen = {}
    for name in sorted(names):
        new = plain(name)
        if new in seen or (new in taken and new != name):
            sys.exit(f"plain_names: {name} and {seen.get(new, new)} would both become {new}")
        seen[new] = name

    # names rewritten
    if kind == "verilog":
        text = VERILOG_ESCAPED.sub(lambda match: plain(match.group(1)), text)
    else:
        text = SDF_ESCAPED.sub(lambda match: plain(re.sub(r"\\(.)", r"\1", match.group(0))), text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"plain_names: {len(names)} escaped names in {source}")


if __name__ == "__main__":
    main()

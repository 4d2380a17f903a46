#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: flow/openroad.sh THREADS SCRIPT" >&2
    exit 2
fi
threads=$1
script=$2
binary=$(command -v openroad) || { echo "flow/openroad.sh: no openroad on PATH" >&2; exit 1; }

# Address randomization is off and the environment is fixed, because global placement's first
# solve depends on where the heap lies and Tcl copies the environment onto the heap at start.
passed=()
for name in BUILD PDK_ROOT FLOW_HOME CORNERS MODE DB ECO_STEP ECO_INPUT ECO_OUTPUT HOT_SPOTS \
        IR_ECO_INPUT IR_ECO_OUTPUT; do
    if [ -n "${!name+set}" ]; then
        passed+=("$name=${!name}")
    fi
done
exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent "${passed[@]}" \
    setarch "$(uname -m)" -R "$binary" -no_init -threads "$threads" -exit "$script"

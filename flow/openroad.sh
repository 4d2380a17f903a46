#!/usr/bin/env bash
# Runs one OpenROAD stage of the flow so that it repeats exactly: flow/openroad.sh THREADS SCRIPT.
#
# Global placement's first solve depends on where the heap lies. At a fixed thread count, two runs
# of the same stage on the same database differed from the first solver iteration, so that two
# clean builds of one commit gave different layouts, scan chains and sign-off figures. With address
# randomization off (setarch -R) and an environment of fixed content, the stage repeated exactly
# from two checkouts and two build folders. The environment counts because Tcl copies it onto the
# heap at start; make's own variables (MAKEFLAGS holds a new job-server name in every run) differ.
# Only the flow's own variables pass, in a fixed order, with PATH and HOME fixed.
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: flow/openroad.sh THREADS SCRIPT" >&2
    exit 2
fi
threads=$1
script=$2
binary=$(command -v openroad) || { echo "flow/openroad.sh: no openroad on PATH" >&2; exit 1; }

passed=()
for name in BUILD PDK_ROOT FLOW_HOME CORNERS MODE DB ECO_STEP ECO_INPUT ECO_OUTPUT HOT_SPOTS \
        IR_ECO_INPUT IR_ECO_OUTPUT; do
    if [ -n "${!name+set}" ]; then
        passed+=("$name=${!name}")
    fi
done
exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent "${passed[@]}" \
    setarch "$(uname -m)" -R "$binary" -no_init -threads "$threads" -exit "$script"

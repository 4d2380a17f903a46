#!/usr/bin/env bash
set -u
dir=$1
pid=$2
mkdir -p "$dir" || { echo "cannot create $dir"; exit 0; }
# A second make on this folder would read the first one's intermediate databases and build a chip
# from a mix of both, so the folder is claimed by process id. Nothing is printed when it is free.
lock=$dir/.make.pid
if [ -s "$lock" ]; then
    other=$(cat "$lock")
    # live holder check
    if [ "$other" != "$pid" ] && [ -d "/proc/$other" ] \
        && [ "$(cat /proc/$other/comm 2>/dev/null)" = make ] \
        && [ "$(readlink -f /proc/$other/cwd)" = "$(readlink -f .)" ]; then
        echo "make $other is already working in $dir; wait for it to end (MAKE_LOCK=off skips this check)"
        exit 0
    fi
fi
echo "$pid" > "$lock"

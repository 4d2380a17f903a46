#!/usr/bin/env bash
# One make at a time on a build folder. A second make started while the first is still
# writing would read the first one's intermediate databases (the post-route ECO writes
# 6_eco.odb once per round), and build a chip from a mix of both.
# Called by the top-level make at parse time with the folder and the make's own process id.
# Prints nothing when the folder is free (and claims it), or the reason when it is not.
set -u
dir=$1
pid=$2
mkdir -p "$dir" || { echo "cannot create $dir"; exit 0; }
lock=$dir/.make.pid
if [ -s "$lock" ]; then
    other=$(cat "$lock")
    # the holder counts only while it is a live make working in this same checkout
    if [ "$other" != "$pid" ] && [ -d "/proc/$other" ] \
        && [ "$(cat /proc/$other/comm 2>/dev/null)" = make ] \
        && [ "$(readlink -f /proc/$other/cwd)" = "$(readlink -f .)" ]; then
        echo "make $other is already working in $dir; wait for it to end (MAKE_LOCK=off skips this check)"
        exit 0
    fi
fi
echo "$pid" > "$lock"

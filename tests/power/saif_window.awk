# Verilator counts toggles from $dumpvars but times from zero, with every net at 0 before the dump, so
# DURATION and T0 lose the time before the window. start_ps is the time of $dumpvars.

BEGIN {
    if (start_ps == "" || start_ps <= 0) {
        print "saif_window: no start_ps given" > "/dev/stderr"
        failed = 1
        exit 1
    }
}

/^\(TIMESCALE / && $2 != "1ps)" {
    print "saif_window: timescale " $2 " instead of 1ps" > "/dev/stderr"
    failed = 1
    exit 1
}

/^\(DURATION / {
    duration = substr($2, 1, length($2) - 1) - start_ps
    if (duration <= 0) {
        print "saif_window: dump starts at " start_ps " ps, after the end of the run" > "/dev/stderr"
        failed = 1
        exit 1
    }
    print "(DURATION " duration ")"
    next
}

# the bench package follows the testbench as a second top instance, which OpenSTA does not accept
/^ \(INSTANCE / && ++tops > 1 {
    dropping = 1
    next
}

dropping {
    if ($0 ~ /^ \)$/)
        dropping = 0
    next
}

# primitives inside the kit's cells come out unnamed and empty
/\(INSTANCE \$unnamed/ {
    unnamed = 1
    next
}

unnamed {
    unnamed = 0
    if ($0 ~ /^ *\)$/)
        next
}

/\(T0 [0-9]+\) \(T1 [0-9]+\)/ {
    match($0, /\(T0 [0-9]+\)/)
    low = substr($0, RSTART + 4, RLENGTH - 5) - start_ps
    match($0, /\(T1 [0-9]+\)/)
    high = substr($0, RSTART + 4, RLENGTH - 5)
    if (low < 0 || low + high != duration) {
        print "saif_window: " $1 " holds T0 and T1 that do not add up to the window" > "/dev/stderr"
        failed = 1
        exit 1
    }
    sub(/\(T0 [0-9]+\)/, "(T0 " low ")")
    nets++
}

{ print }

END {
    if (!failed && nets == 0) {
        print "saif_window: no net found" > "/dev/stderr"
        exit 1
    }
}

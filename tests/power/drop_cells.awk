# the bench's own cells come first, then the kit's library

FNR == NR {
    if ($1 == "module") {
        split($2, name, "(")
        own[name[1]] = 1
    }
    next
}

$1 == "module" {
    split($2, name, "(")
    module = name[1]
    skip = module in own
    if (skip)
        dropped[module] = 1
}

!skip && /^[ \t]*ihp_(dff|latch)/ {
    sequential[module] = 1
}

!skip

$1 == "endmodule" {
    skip = 0
}

END {
    for (module in own) {
        if (!(module in dropped)) {
            print "drop_cells: " module " is not in the kit's library" > "/dev/stderr"
            failed = 1
        }
    }
    for (module in sequential) {
        print "drop_cells: " module " keeps a sequential primitive of the kit" > "/dev/stderr"
        failed = 1
    }
    if (failed)
        exit 1
}

source constraints/func.sdc

# far below any clock buffer's output slew
set_max_transition -clock_path 0.010 [all_clocks]

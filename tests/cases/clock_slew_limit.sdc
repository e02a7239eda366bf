source constraints/fersmite_vp.sdc

# far below any clock pin slew that the kit's cells reach
set_max_transition 5 -clock_path [all_clocks]

$a set_max_transition 60 -clock_path [all_clocks]

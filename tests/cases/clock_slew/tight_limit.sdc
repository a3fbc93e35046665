# a clock-path slew limit that no built tree meets, for the check's negative case
set_max_transition 0.02 -clock_path [all_clocks]

# Flat timing test constraints with a clock-path slew limit below any buffer's

source tests/cases/checks_flat/func.sdc

# Limit the slew on every clock path
set_max_transition 5 -clock_path [all_clocks]

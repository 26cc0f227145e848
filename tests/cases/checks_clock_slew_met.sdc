# Flat timing test constraints with a clock-path slew limit that every pin meets

source tests/cases/checks_flat/func.sdc

# Limit the slew on every clock path
set_max_transition 200 -clock_path [all_clocks]

# Read after the mode's SDC: a clock-path slew limit of 10 ps, which no clock tree pin of ASAP7 meets
set_max_transition -clock_path 10 [all_clocks]

# Top functional constraints with a clock-path slew limit

source constraints/knifefish_func.sdc

# Clock tree slew
set_max_transition 0.5 \
  -clock_path [all_clocks]

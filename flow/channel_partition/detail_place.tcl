# Channel partition detailed placement

# Repair setup with placement parasitics
# Hold waits for the clock tree, so only setup is repaired here. This sizes up the reset and scan enable trees
# that repair_design built for slew alone.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Placement: legal after setup repair"

# Connect the supplies of buffers added by repair_design and repair_timing
global_connect

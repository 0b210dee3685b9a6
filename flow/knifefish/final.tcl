# Top final database

source $::env(FLOW_LIBRARY)/query.tcl

# Tie the supplies of cells added since the last global connection
# Repair at global routing adds buffers whose supply pins stay open, and global_connect passes over the H-tree's
# buffers, which are kept from edits. Each cell's pins already touch the row rails, so only the nets are missing.
connect_supply_pins

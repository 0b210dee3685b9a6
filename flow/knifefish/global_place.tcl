# Global placement

# Stitch the top's own chains by location, now that the flops are placed
source [file join [file dirname [info script]] scan.tcl]
stitch_top_chains

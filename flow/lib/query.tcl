# Database queries

# Instances whose master has the given name, sorted by name.
proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Snap a position in microns up to a pitch measured from an origin.
proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

# Tie every supply pin left on no net to VDD or VSS. global_connect passes over instances that are kept from edits,
# such as the H-tree's buffers.
proc connect_supply_pins {} {
  set block [ord::get_db_block]
  set nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {[dict exists $nets $type] && [$iterm getNet] eq "NULL"} {
        $iterm connect [dict get $nets $type]
        incr count
      }
    }
  }
  puts "Supplies: $count supply pins tied"
  return $count
}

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

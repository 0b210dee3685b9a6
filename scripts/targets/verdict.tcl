# Check verdicts

set ::target_failures 0

# Print one check's verdict: the figure alone on a pass, the figure against its limit on a failure.
proc judge {name failed figure limit} {
  if {$failed} {
    puts "CHECK FAIL $name: $figure against $limit"
    incr ::target_failures
  } else {
    puts "CHECK PASS $name: $figure"
  }
}

# Fail a check that can't run, and stop.
proc cannot_run {name reason} {
  puts "CHECK FAIL $name: $reason"
  exit 1
}

# Fail unless the input file is there
proc require_file {name path what} {
  if {$path eq "" || ![file isfile $path]} {
    cannot_run $name "no $what at '$path'"
  }
}

# Exit non-zero after any failure
proc finish_targets {} {
  exit [expr {$::target_failures ? 1 : 0}]
}

# Database sizes in microns
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set database build/rdc/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set limit 35
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
if {![string is double -strict $limit]} {
  error "SLVT limit '$limit' is not a number"
}
read_db $database

# cells by flavour
# Fill, decap and tap cells carry no logic and are left out. The finishing stage fills beside
# each cell with that cell's own flavour, so counting them would move the share with the empty
# row space around the few SLVT cells. Macros are not standard cells.
set counts [dict create R 0 L 0 SL 0]
set excluded [dict create macro 0 fill 0 tap 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -- [$master getType] {
    BLOCK {
      dict incr excluded macro
      continue
    }
    CORE_SPACER {
      dict incr excluded fill
      continue
    }
    CORE_WELLTAP {
      dict incr excluded tap
      continue
    }
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "cells: %d LVT, %d SLVT, %d RVT" [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
puts [format "left out: %d fill and decap, %d tap, %d macros" \
  [dict get $excluded fill] [dict get $excluded tap] [dict get $excluded macro]]

# A cell whose flavour can't be read, or a database without cells, fails the check.
if {[llength $unknown] > 0} {
  puts "FAIL SLVT share: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL SLVT share: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%.2f%% of %d cells (at most %s%%) on %s" $share $total $limit $database]
if {$share > $limit} {
  puts "FAIL SLVT share: $detail"
  exit 1
}
puts "PASS SLVT share: $detail"

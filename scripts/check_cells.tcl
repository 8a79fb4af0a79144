# usage: openroad -exit -no_init scripts/check_cells.tcl (DATABASE in the environment)
read_db $::env(DATABASE)
puts "database $::env(DATABASE)"

set flops 0
set gated 0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  incr cells
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [string match "ICG*" [$master getName]]} {
    continue
  }
  incr flops
  set net [$clock_pin getNet]
  if {$net == "NULL"} {
    continue
  }

  # gated when a clock gate drives the flop's clock net, directly or through tree buffers
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$driver_master getName]]} {
      incr gated
      break
    }
    if {![string match "*BUF*" [$driver_master getName]] && ![string match "*INV*" [$driver_master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

if {$flops == 0 || $cells == 0} {
  puts "FAIL no flops or cells found in $::env(DATABASE)"
  exit 1
}

set gated_pct [expr {100.0 * $gated / $flops}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "flops %d gated %d (%.1f%%, at least 92%%)" $flops $gated $gated_pct]
puts [format "cells %d slvt %d (%.1f%%, at most 32%%)" $cells $slvt $slvt_pct]
puts [format "cells against the planned 50,000: %.1f%%" [expr {100.0 * $cells / 50000}]]

set failed 0
if {$gated_pct < 92.0} {
  puts "FAIL fewer than 92% of flops behind a clock gate"
  set failed 1
}
if {$slvt_pct > 32.0} {
  puts "FAIL more than 32% of cells are SLVT"
  set failed 1
}
exit $failed

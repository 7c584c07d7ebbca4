# ============================================================================
# check_slvt.tcl : share of SLVT cells among placed instances
# ============================================================================
# Usage: SLVT_ODB=<database> openroad -exit -no_init check_slvt.tcl

set limit_pct 25.0

if {![info exists ::env(SLVT_ODB)] || ![file exists $::env(SLVT_ODB)]} {
  puts "check_slvt: FAIL no database given or found"
  exit 1
}
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# ============================================================================
# Count by threshold voltage
# ============================================================================

# Cells without a signal pin (tap, filler, decap) are physical only. The
# limit applies to logic cells, and the share with physical cells included
# is printed beside it. Blocks (SRAMs, slices at the top) are left out of
# both figures.
set counts [dict create]
foreach class {logic physical} {
  foreach vt {R L SL other} {
    dict set counts $class $vt 0
  }
}
set blocks 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  set class physical
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set class logic
      break
    }
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set vt other
  }
  dict set counts $class $vt [expr {[dict get $counts $class $vt] + 1}]
}

proc total {counts class} {
  set sum 0
  foreach vt {R L SL other} {
    incr sum [dict get $counts $class $vt]
  }
  return $sum
}

set logic_cells    [total $counts logic]
set physical_cells [total $counts physical]
set logic_slvt     [dict get $counts logic SL]
set all_slvt       [expr {$logic_slvt + [dict get $counts physical SL]}]

if {$logic_cells == 0} {
  puts "check_slvt: FAIL no standard cells in [$block getName]"
  exit 1
}
if {[dict get $counts logic other] > 0} {
  puts "check_slvt: FAIL [dict get $counts logic other] logic cells of no known threshold voltage"
  exit 1
}

# ============================================================================
# Report
# ============================================================================

set name [$block getName]
foreach class {logic physical} {
  puts [format "check_slvt: %s %-8s RVT %7d  LVT %7d  SLVT %7d" $name $class \
    [dict get $counts $class R] [dict get $counts $class L] [dict get $counts $class SL]]
}
puts "check_slvt: $name blocks $blocks (not counted)"

set share     [expr {100.0 * $logic_slvt / $logic_cells}]
set share_all [expr {100.0 * $all_slvt / ($logic_cells + $physical_cells)}]
puts [format "check_slvt: %s with tap, filler and decap cells: SLVT %d of %d, %.2f%%" \
  $name $all_slvt [expr {$logic_cells + $physical_cells}] $share_all]
puts [format "check_slvt: %s logic cells %d SLVT %d share %.2f%% limit %.1f%%" \
  $name $logic_cells $logic_slvt $share $limit_pct]

if {$share > $limit_pct} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"

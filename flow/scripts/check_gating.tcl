# ============================================================================
# check_gating.tcl : share of flops behind clock gates
# ============================================================================
# Usage: GATING_ODB=<database> openroad -exit -no_init check_gating.tcl

set limit_pct 95.0

if {![info exists ::env(GATING_ODB)] || ![file exists $::env(GATING_ODB)]} {
  puts "check_gating: FAIL no database given or found"
  exit 1
}
read_db $::env(GATING_ODB)
set block [ord::get_db_block]

# Clock-pin source and the number of tree cells crossed on the way. Only
# buffers and inverters are crossed, so a clock reaching a pin through any
# other cell counts as ungated.
proc clock_source {iterm} {
  if {$iterm eq "NULL"} { return {none 0} }
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} { return [list none $hops] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} { return [list port $hops] }
      return [list none $hops]
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} { return [list gate $hops] }
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} { return [list logic $hops] }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    if {$input eq ""} { return [list none $hops] }
    set net [$input getNet]
  }
  return [list loop $hops]
}

# ============================================================================
# Flops
# ============================================================================

set flops      0
set gated      0
set through    0
set most_hops  0
set ungated    {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
  incr flops
  lassign [clock_source [$inst findITerm CLK]] source hops
  if {$source eq "gate"} {
    incr gated
    if {$hops > 0} { incr through }
    set most_hops [expr {max($most_hops, $hops)}]
  } else {
    lappend ungated "[$inst getName] ($source)"
  }
}

# ============================================================================
# Macro clock pins
# ============================================================================

# SRAM clock pins are not flops and stay out of the share. The SRAM wrappers
# gate every macro clock, so an SRAM clock pin without a gate fails. Slices
# are clocked ungated at the top and gate their own root.
set sram_pins   0
set sram_gated  0
set sram_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK"} { continue }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [clock_source $iterm] source hops
    puts "check_gating: block clock pin $pin ([$master getName]) $source after $hops tree cells"
    if {[regexp {^fake} [$master getName]]} {
      incr sram_pins
      if {$source eq "gate"} {
        incr sram_gated
      } else {
        lappend sram_faults $pin
      }
    }
  }
}

# ============================================================================
# Report
# ============================================================================

if {$flops == 0} {
  puts "check_gating: FAIL no flops in [$block getName]"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
foreach name $ungated { puts "check_gating: ungated $name" }
puts [format "check_gating: %s gated flops behind tree cells %d, at most %d cells from gate to flop" \
  [$block getName] $through $most_hops]
puts [format "check_gating: %s SRAM clock pins %d gated %d" [$block getName] $sram_pins $sram_gated]
puts [format "check_gating: %s flops %d gated %d share %.2f%% limit %.1f%%" \
  [$block getName] $flops $gated $share $limit_pct]
if {$share < $limit_pct || [llength $sram_faults] > 0} {
  foreach pin $sram_faults { puts "check_gating: SRAM clock pin $pin not behind a gate" }
  puts "check_gating: FAIL"
  exit 1
}
puts "check_gating: PASS"

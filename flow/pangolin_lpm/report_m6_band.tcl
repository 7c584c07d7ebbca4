# ============================================================================
# report_m6_band.tcl : top wiring over the slices' reserved M6 band
# ============================================================================
#
# Usage: BAND_ODB=<routed top database> openroad -exit -no_init report_m6_band.tcl
# The slice's LEF obstructs M6 except the band along its spine edge, so
# every top M6 wire inside a slice outline lies in that band. For each
# slice the report gives the top's M6 and M7 signal wire inside the outline
# and the nets that use the band. Exit status 1 when the database cannot be
# read, has no slice or no routed net.

if {![info exists ::env(BAND_ODB)] || ![file readable $::env(BAND_ODB)]} {
    puts "report_m6_band: FAIL no database given or found"
    exit 1
}
read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set length(M6,[$inst getName]) 0
    set length(M7,[$inst getName]) 0
    set users([$inst getName]) [dict create]
}
if {[llength $slices] == 0} {
    puts "report_m6_band: FAIL no lpm_slice instance"
    exit 1
}

# Length of a wire segment inside a box, along the segment
proc inside {x1 y1 x2 y2 bx1 by1 bx2 by2} {
    set w [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set h [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$w <= 0 || $h <= 0} { return 0 }
    return [expr {max($w, $h)}]
}

set routed 0
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set layer [[$piece cget -layer] getName]
            if {$layer ni {M6 M7}} continue
            foreach slice $slices {
                lassign $slice name bx1 by1 bx2 by2
                set run [inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $bx1 $by1 $bx2 $by2]
                if {$run == 0} continue
                set length($layer,$name) [expr {$length($layer,$name) + $run}]
                if {$layer eq "M6"} { dict set users($name) [$net getName] 1 }
            }
        }
    }
}
if {$routed == 0} {
    puts "report_m6_band: FAIL no routed signal net"
    exit 1
}

foreach slice [lsort -index 0 $slices] {
    set name [lindex $slice 0]
    puts [format "report_m6_band: %-9s M6 %8.1f um on %3d nets, M7 %8.1f um" $name \
        [expr {$length(M6,$name) / double($dbu)}] [dict size $users($name)] \
        [expr {$length(M7,$name) / double($dbu)}]]
}

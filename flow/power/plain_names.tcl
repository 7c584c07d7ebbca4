# ============================================================================
# plain_names.tcl : netlist copy with escaped names made plain
# ============================================================================

# The SAIF reader takes a '/' inside a name for a hierarchy divider, and the
# bracket and dot escapes differ between Verilator and the timer. Every
# escaped identifier therefore becomes a plain one in a run-time copy, which
# both the simulation and the power analysis read.

if {$argc < 2 || $argc > 3} {
  puts stderr "usage: plain_names.tcl NETLIST COPY ?NAME_MAP?"
  exit 1
}
lassign $argv source_file copy_file map_file

set source [open $source_file r]
set copy   [open $copy_file.tmp w]
set plain  [dict create]
set count  0

while {[gets $source line] >= 0} {
  if {[string first "\\" $line] >= 0} {
    # Longest first, so that no name is replaced inside a longer one
    set names [lsort -unique [regexp -all -inline {\\[^ \t]+} $line]]
    set replace {}
    foreach escaped [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $names] {
      set name [regsub -all {[^A-Za-z0-9_]} [string range $escaped 1 end] _]
      if {[regexp {^[0-9]} $name]} {
        set name n$name
      }
      if {[dict exists $plain $name] && [dict get $plain $name] ne $escaped} {
        puts stderr "plain_names: $escaped and [dict get $plain $name] both become $name"
        exit 1
      }
      dict set plain $name $escaped
      lappend replace $escaped $name
    }
    set line [string map $replace $line]
  }
  puts $copy $line
}

close $source
close $copy

# Name map for the parasitics, one escaped name and its plain form a line
if {$map_file ne ""} {
  set map [open $map_file w]
  dict for {name escaped} $plain {
    puts $map "[string range $escaped 1 end] $name"
  }
  close $map
}
file rename -force $copy_file.tmp $copy_file
puts "plain_names: [dict size $plain] escaped names made plain in [file tail $copy_file]"

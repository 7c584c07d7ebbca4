# ============================================================================
# plain_spef.tcl : parasitics copy with the netlist copy's plain names
# ============================================================================

# The netlist copies carry plain names (plain_names.tcl), so the SPEF names
# are changed the same way, in the name map where there is one and in the
# net sections otherwise. A SPEF name matches an escaped netlist name once
# its backslashes are removed, and a pin or node suffix after an unescaped
# colon is kept. Every other name, bus bits of real ports among
# them, is left as it is.

if {$argc != 3} {
  puts stderr "usage: plain_spef.tcl NAME_MAP SPEF COPY"
  exit 1
}
lassign $argv map_file spef_file copy_file

set plain [dict create]
set map [open $map_file r]
while {[gets $map line] >= 0} {
  if {[llength [split $line " "]] != 2} {
    puts stderr "plain_spef: unreadable line in $map_file: $line"
    exit 1
  }
  lassign [split $line " "] escaped name
  dict set plain $escaped $name
}
close $map

set source  [open $spef_file r]
set copy    [open $copy_file.tmp w]
fconfigure $source -buffersize 1000000
fconfigure $copy   -buffersize 1000000
set nets    0
set changed 0

while {[gets $source line] >= 0} {
  # Lines of indices and values only
  if {[regexp {^[-+*0-9:. eE]*$} $line]} {
    puts $copy $line
    continue
  }
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
  set words {}
  foreach word [split $line " "] {
    if {[regexp {^((?:[^:\\]|\\.)+)(:.*)?$} $word -> name suffix]} {
      set key [string map {\\ {}} $name]
      if {[dict exists $plain $key]} {
        set word [dict get $plain $key]$suffix
        incr changed
      }
    }
    lappend words $word
  }
  puts $copy [join $words " "]
}

close $source
close $copy

if {$nets == 0} {
  puts stderr "plain_spef: no D_NET section in $spef_file"
  exit 1
}
file rename -force $copy_file.tmp $copy_file
puts "plain_spef: $changed names made plain over $nets nets in [file tail $copy_file]"

# ============================================================================
# memory_lef.tcl : run-time copy of a memory LEF with legal supply bars
# ============================================================================
# tclsh flow/memory_lef.tcl SOURCE.lef COPY.lef
#
# The memories' M4 supply bars begin 0.024 um from their column of M4 signal
# pins, where the technology asks 0.072 um from metal this wide. No wire can
# then touch most pins without a spacing fault. The copy starts each bar at
# the edge of the macro's own M4 obstruction or 0.072 um past the pins,
# whichever is further in; size, pins and obstructions stay as they are.

lassign $argv source_file copy_file

set input [open $source_file]
set lines [split [read $input] "\n"]
close $input

# ----------------------------------------------------------------------------
# Edge of the M4 obstruction
# ----------------------------------------------------------------------------
set in_obstruction   0
set layer            ""
set obstruction_left ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {!$in_obstruction} {
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  regexp {LAYER\s+(\S+)} $line -> layer
  if {$layer eq "M4" && [regexp {RECT\s+(\S+)} $line -> left]} {
    set obstruction_left $left
  }
}
if {$obstruction_left eq ""} {
  puts stderr "memory_lef: no M4 obstruction in $source_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Edge of the pin column
# ----------------------------------------------------------------------------
set signal    0
set layer     ""
set pin_right ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set signal [expr {$name ni {VDD VSS}}]
  } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
    set signal 0
  }
  regexp {LAYER\s+(\S+)} $line -> layer
  if {$signal && $layer eq "M4" && [regexp {RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> left right]} {
    if {$left < 0.001 && ($pin_right eq "" || $right > $pin_right)} {
      set pin_right $right
    }
  }
}
if {$pin_right eq ""} {
  puts stderr "memory_lef: no M4 signal pin on the west edge of $source_file"
  exit 1
}
set bar_left [expr {max($obstruction_left, $pin_right + 0.072)}]

# ----------------------------------------------------------------------------
# Supply bars
# ----------------------------------------------------------------------------
set supply  0
set changed 0
set output_lines {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
    set supply 1
  } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
    set supply 0
  } elseif {$supply && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$} $line -> head left rest]} {
    if {$left < $bar_left} {
      set line "$head[format %.3f $bar_left]$rest"
      incr changed
    }
  }
  lappend output_lines $line
}
if {$changed == 0} {
  puts stderr "memory_lef: no supply bar short of [format %.3f $bar_left] in $source_file"
  exit 1
}

file mkdir [file dirname $copy_file]
set output [open $copy_file w]
puts -nonewline $output [join $output_lines "\n"]
close $output
puts "memory_lef: $changed supply bars start at [format %.3f $bar_left] in $copy_file"

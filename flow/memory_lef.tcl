# ============================================================================
# memory_lef.tcl : run-time copy of a memory LEF with legal supply bars
# ============================================================================
# tclsh flow/memory_lef.tcl SOURCE.lef COPY.lef
#
# The register file's M4 supply bars begin 0.024 um from its column of M4
# signal pins, where the technology asks 0.072 um from metal this wide. No
# wire can then touch 131 of its 210 pins without a spacing fault. The copy
# starts each bar at the edge of the macro's own M4 obstruction, 0.076 um
# from the pins; size, pins and obstructions stay as they are.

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
    if {$left < $obstruction_left} {
      set line "$head[format %.3f $obstruction_left]$rest"
      incr changed
    }
  }
  lappend output_lines $line
}
if {$changed == 0} {
  puts stderr "memory_lef: no supply bar short of the obstruction in $source_file"
  exit 1
}

file mkdir [file dirname $copy_file]
set output [open $copy_file w]
puts -nonewline $output [join $output_lines "\n"]
close $output
puts "memory_lef: $changed supply bars start at $obstruction_left in $copy_file"

# ============================================================================
# cone.tcl : fan-in cones of the changed registers in the new netlist
# ============================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_physical_libraries
read_verilog $::env(ECO_NETLIST)
link_design  $level

set block [ord::get_db_block]

proc is_leaf {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $changed_registers {
    if {[string match $pattern [register_name [$inst getName]]]} {
      lappend registers $inst
      break
    }
  }
}
if {[llength $registers] == 0} {
  error "eco: no register of the new netlist matches $changed_registers"
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# Walk back from every input of a changed register but its clock, through
# gates, to registers, blocks and ports.
set cone_cells  [dict create]
set net_sources [dict create]
set pending     {}

foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

set visited [dict create]
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name    [$net getName]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1

  set bterms [$net getBTerms]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" && [llength $bterms] > 0} {
    dict set net_sources $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  if {$driver eq ""} {
    error "eco: net $name in a cone has no driver"
  }
  set inst [$driver getInst]
  if {[is_leaf $inst]} {
    set kind [expr {[[$inst getMaster] isBlock] ? "block" : "register"}]
    set leaf_name [expr {$kind eq "register" ? [register_name [$inst getName]] : [$inst getName]}]
    dict set net_sources $name [list $kind $leaf_name [[$driver getMTerm] getName]]
    continue
  }
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------
# register NAME INST MASTER    a changed register, by its name in the RTL
# cell     NAME MASTER         a gate of a cone
# pin      NAME PIN NET        a signal pin of either
# source   NET KIND NAME [PIN] where a net of the cones comes from
set output [open $::env(ECO_CONE) w]
foreach inst $registers {
  puts $output [join [list register [register_name [$inst getName]] [$inst getName] [[$inst getMaster] getName]] "\t"]
}
dict for {name inst} $cone_cells {
  puts $output [join [list cell $name [[$inst getMaster] getName]] "\t"]
}
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      puts $output [join [list pin [register_name [$inst getName]] [[$iterm getMTerm] getName] [[$iterm getNet] getName]] "\t"]
    }
  }
}
dict for {name inst} $cone_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      puts $output [join [list pin $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]] "\t"]
    }
  }
}
dict for {name source} $net_sources {
  puts $output [join [concat source $name $source] "\t"]
}
close $output

puts "eco: [llength $registers] changed registers, [dict size $cone_cells] gates in their cones, [dict size $net_sources] nets from outside"

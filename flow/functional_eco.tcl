# ------------------------------------------------------------------------------
# functional_eco.tcl : metal-only functional change on spare cells
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/spares.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_name $::env(FUNCTIONAL_ECO)
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# queries
# ==============================================================================
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

# The one register whose name matches a pattern.
proc eco_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [eco_plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [eco_plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net before any buffers that repair put in front of a pin's net.
proc eco_unbuffered {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [eco_net [$driver getInst] A]
  }
}

# The logic gate that drives a pin, through buffers.
proc eco_gate {inst pin} {
  set driver [eco_driver [eco_unbuffered [eco_net $inst $pin]]]
  if {$driver eq "NULL"} {
    error "eco: nothing drives [eco_plain [$inst getName]]/$pin"
  }
  return [$driver getInst]
}

# The register whose output reaches a net through buffers and inverters.
proc eco_source_register {net} {
  set net [eco_unbuffered $net]
  set driver [eco_driver $net]
  while {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
    set net [eco_unbuffered [eco_net [$driver getInst] A]]
    set driver [eco_driver $net]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    return {}
  }
  return [eco_plain [[$driver getInst] getName]]
}

# The registers that a pin reaches through logic, within a number of gates.
proc eco_reach {iterm depth} {
  set found {}
  set front [list $iterm]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach sink $front {
      set inst [$sink getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [eco_plain [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend next $load
            }
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

# Whether an instance drives a net through at most a number of gates.
proc eco_fanin_has {net target depth} {
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return 0
  }
  set inst [$driver getInst]
  if {$inst eq $target} {
    return 1
  }
  if {$depth <= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [eco_fanin_has [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The clock net of a register must come from clk through buffers alone.
proc eco_check_clock {net} {
  set root $net
  while {1} {
    set driver [eco_driver $root]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
      error "eco: clock net [$net getName] is driven through $master"
    }
    set root [eco_net [$driver getInst] A]
  }
  set ports {}
  foreach bterm [$root getBTerms] {
    lappend ports [$bterm getName]
  }
  if {$ports ne "clk"} {
    error "eco: clock net [$net getName] starts at '$ports', not at clk"
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# edits
# ==============================================================================
array set ::eco_touched {}
array set ::eco_roles {}
set ::eco_nets {}
set ::eco_spares {}

proc eco_touch {net role} {
  if {$net eq "NULL"} {
    return
  }
  set name [eco_plain [$net getName]]
  if {![info exists ::eco_touched($name)]} {
    set ::eco_touched($name) $net
    set ::eco_roles($name) {}
    lappend ::eco_nets $name
  }
  if {$role ni $::eco_roles($name)} {
    lappend ::eco_roles($name) $role
  }
}

proc eco_connect {inst pin net role} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [string match spare_*_tie [$old getName]]} {
    eco_touch $old "tie net of a spare group, loses [eco_plain [$inst getName]]/$pin"
  } else {
    eco_touch $old "loses [eco_plain [$inst getName]]/$pin ($role)"
  }
  # Spares and their tie nets are kept from repair; that is lifted for the
  # edit alone.
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 2]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $kept 1]
  }
  eco_touch $net $role
}

# The nearest spare of a kind whose output is still open, to a point.
proc eco_free_spare {kind x y} {
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -exact $::eco_used $name] >= 0} {
      continue
    }
    if {![string match ${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq {}} {
    error "eco: no free spare $kind"
  }
  return $best
}
set ::eco_used {}

# Takes the nearest free spare of a kind to the pins of its input nets,
# connects its inputs and gives its output a new net (or the one named).
proc eco_spare {kind role inputs output {output_net {}}} {
  set block [ord::get_db_block]
  set sx 0
  set sy 0
  set n 0
  foreach {pin net} $inputs {
    foreach iterm [$net getITerms] {
      lassign [eco_centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
      incr n
    }
  }
  set inst [eco_free_spare $kind [expr {$sx / max($n, 1)}] [expr {$sy / max($n, 1)}]]
  lappend ::eco_used [$inst getName]
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net "input $pin of $role"
  }
  if {$output_net eq {}} {
    set output_net [odb::dbNet_create $block ${::eco_name}_$role]
  }
  eco_connect $inst $output $output_net "output of $role"
  lappend ::eco_spares [list [$inst getName] [[$inst getMaster] getName] $role]
  return $output_net
}

# ==============================================================================
# scan
# ==============================================================================
# A new flop goes into a chain between two adjacent core flops, A and B, the
# pair nearest to it in any chain but chain 0, whose head is the cfg_clk
# segment and its lockup latch. The new flop takes B's scan input and enable
# and drives B's scan input. Every later flop of that chain stores the
# complement of what it stored before.
proc eco_scan_insert {flop role} {
  set block [ord::get_db_block]
  set in [open $::env(ECO_CHAINS_IN)]
  set lines {}
  while {[gets $in line] >= 0} {
    lappend lines $line
  }
  close $in

  lassign [eco_centre $flop] fx fy
  set best {}
  set best_distance {}
  set previous {}
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line] chain position name clock stored
    if {$chain != 0 && $clock eq "clk" && [llength $previous] > 0 && [lindex $previous 0] == $chain
        && [lindex $previous 3] eq "clk"} {
      set inst [$block findInst $name]
      lassign [eco_centre $inst] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $position $name [lindex $previous 2]]
      }
    }
    set previous [split $line]
  }
  lassign $best chain position name before
  set after [$block findInst $name]
  set clock [eco_net $after CLK]
  eco_connect $flop SI [eco_net $after SI] "$role scan input"
  eco_connect $flop SE [eco_net $after SE] "$role scan enable"
  eco_connect $after SI [eco_net $flop QN] "$role scan output"
  puts "eco: [eco_plain [$flop getName]] joins chain $chain between [eco_plain $before] and [eco_plain $name]"

  set out [open $::env(BUILD_DIR)/scan_chains.txt w]
  foreach line $lines {
    if {[string match #* $line]} {
      puts $out $line
      continue
    }
    lassign [split $line] c p n k s
    if {$c == $chain && $p >= $position} {
      if {$p == $position} {
        puts $out "$c $p [$flop getName] clk $s"
      }
      set line "$c [expr {$p + 1}] $n $k [expr {!$s}]"
    }
    puts $out $line
  }
  close $out
  return [list $chain $before $name]
}

# ==============================================================================
# change
# ==============================================================================
global_route -start_incremental
source $::env(FUNCTIONAL_ECO_SCRIPT)

# ==============================================================================
# routing of the touched nets
# ==============================================================================
# Only the nets whose pins changed lose their wires; everything else, the fill
# included, stays where it is.
foreach {name net} [array get ::eco_touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [array size ::eco_touched] nets routed again, [llength $::eco_spares] spares used"
global_route -end_incremental
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

# ==============================================================================
# outputs
# ==============================================================================
save_stage final
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_def $final_dir/$::env(DESIGN_NAME).def
write_verilog $final_dir/$::env(DESIGN_NAME).v
write_spare_list $::env(BUILD_DIR)/spares_inserted.txt $final_dir/$::env(DESIGN_NAME)_spares.txt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $corners {
  write_spef $final_dir/$::env(DESIGN_NAME)_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $final_dir/$::env(DESIGN_NAME)_$corner.spef
}

# ---------------------------------------------------------------- record
# Each changed net and used spare with its role, and the slack of the worst
# path through each changed net: setup at ss, hold at every corner.
proc eco_slack {net kind corner} {
  set paths [find_timing_paths -through [get_nets [eco_plain [$net getName]]] -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $report_dir/$eco_name.rpt w]
puts $out "# $eco_name: spares used (instance cell role)"
foreach spare $::eco_spares {
  puts $out [format "spare  %-28s %-22s %s" {*}$spare]
}
# A base gate whose output lost every load stays in place with its inputs.
foreach name $::eco_nets {
  set net $::eco_touched($name)
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [eco_driver $net]
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    puts $out "orphan [eco_plain [[$driver getInst] getName]] drives [eco_plain [$net getName]], which has no load left; kept in place"
  }
}
puts $out "# $eco_name: changed nets (net, worst slack in ps through it: setup ss, hold ss, hold ff; roles)"
foreach name [lsort $::eco_nets] {
  set net $::eco_touched($name)
  puts $out [format "net    %-30s %8s %8s %8s  %s" $name [eco_slack $net max ss] [eco_slack $net min ss] \
               [eco_slack $net min ff] [join $::eco_roles($name) {; }]]
}
close $out
puts "eco: setup WNS [format %.1f [worst_slack -max]], hold WNS ss [format %.1f [worst_slack -min -corner ss]],\
  ff [format %.1f [worst_slack -min -corner ff]]"

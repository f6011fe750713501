# ------------------------------------------------------------------------------
# clock_chain_late_capture.tcl : capture bank delayed behind its launch bank
# ------------------------------------------------------------------------------
# The hold path at FF with the least slack between two gated banks is found,
# and hold buffers (HB4xp67) go in front of the capture bank's gate until
# that path lies within CLOCK_CHAIN_WINDOW and the capture bank arrives more
# than CLOCK_CHAIN_SKEW after the launch bank at FF. The gate is then renamed
# clock_bad_gate, and the chain part of the clock structure check must fail on
# the pair into it.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Nearest gate above a register, and whether that gate drives another
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc drives_gate {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc bank_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  set gate [gate_above $inst]
  if {$gate eq "" || [drives_gate $gate]} {
    return ""
  }
  return $gate
}

# Mean arrival of a bank's register clock pins at FF, midway between early and late
proc bank_arrival {gate} {
  if {![dict exists $::bank_members $gate]} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst findITerm CLK] ne "NULL" && [gate_above $inst] eq $gate} {
        lappend pins $pin
      }
    }
    dict set ::bank_members $gate $pins
  }
  set sum 0.0
  set count 0
  foreach pin [dict get $::bank_members $gate] {
    with_output_to_variable text [list report_arrival -scene ff -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival at the bank of [$gate getName]"
  }
  expr {$sum / $count}
}
set bank_members {}

set chosen ""
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set launch [bank_of [get_property $path startpoint]]
  set capture [bank_of [get_property $path endpoint]]
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    set chosen $path
    break
  }
}
if {$chosen eq ""} {
  error "no hold path between two gated banks"
}
set start_pin [get_property $chosen startpoint]
set end_pin [get_property $chosen endpoint]
set gate_name [$capture getName]
puts [format "chain %s into %s, slack %.1f ps, banks at %.1f and %.1f ps" [$launch getName] $gate_name \
  [get_property $chosen slack] [bank_arrival $launch] [bank_arrival $capture]]

# Buffers in front of the capture gate's clock pin, at the gate
set clock_pin [$capture findITerm CLK]
lassign [$capture getLocation] x y
set added 0
while {1} {
  set slack [get_property [lindex [find_timing_paths -path_delay min -corner ff -from $start_pin -to $end_pin] 0] slack]
  set skew [expr {[bank_arrival $capture] - [bank_arrival $launch]}]
  if {$slack < $::env(CLOCK_CHAIN_WINDOW) && $skew > $::env(CLOCK_CHAIN_SKEW) + 5} {
    break
  }
  if {$added == 8} {
    error "the chain does not reach the bound with 8 buffers"
  }
  set buffer_name clock_bad_chain_$added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] $buffer_name]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  set above [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
$capture rename clock_bad_gate
puts [format "hold buffers in front of %s, now clock_bad_gate: %d, slack %.1f ps, capture bank %+.1f ps after the launch bank" \
  $gate_name $added $slack $skew]

# ------------------------------------------------------------------------------
# report_tree_levels.tcl : clock tree levels and mean register clock arrival
# ------------------------------------------------------------------------------
set name report_tree_levels

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  if {[info exists ::report]} {
    puts $::report "\n$verdict $::name: $message"
    close $::report
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set extra_tcl [expr {[info exists ::env(EXTRA_TCL)] ? $::env(EXTRA_TCL) : ""}]
foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE) $::env(SIGNOFF_REPORT) {*}$extra_tcl] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
set corner     $::env(CORNER)
set clock_name clk

# ---------------------------------------------------------------- sign-off figure
set figure [format "clock_arrival_%s_func_%s_ns" $clock_name [string toupper $corner]]
set channel [open $::env(SIGNOFF_REPORT)]
set text [read $channel]
close $channel
if {![regexp "\"$figure\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> signoff_ns]} {
  finish FAIL "not run: no $figure in $::env(SIGNOFF_REPORT)"
}

# ---------------------------------------------------------------- layout, parasitics and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach script $extra_tcl {
  source $script
}

file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]

# ==============================================================================
# names and arrivals
# ==============================================================================
proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

set units {
  ingest          {^u_ingest\.}
  {lane %s}       {^g_lane\[([0-9]+)\]\.}
  rounder         {^u_round\.}
  retirement      {^u_retire\.}
  compare         {^u_compare\.}
  registers       {^u_regs\.}
  {register port} {^u_cfg_port\.}
  spare           {^spare_}
}

proc unit_of {name} {
  foreach {label pattern} $::units {
    if {[regexp $pattern $name match number]} {
      return [format $label $number]
    }
  }
  return top
}

proc unit_rank {unit} {
  set rank 0
  foreach {label pattern} $::units {
    if {[string match [string map {%s *} $label] $unit]} {
      return [list $rank [lindex $unit end]]
    }
    incr rank
  }
  list $rank 0
}

proc by_unit {left right} {
  lassign [unit_rank $left] rank_left number_left
  lassign [unit_rank $right] rank_right number_right
  if {$rank_left != $rank_right} {
    return [expr {$rank_left - $rank_right}]
  }
  if {[string is integer -strict $number_left] && [string is integer -strict $number_right]} {
    return [expr {$number_left - $number_right}]
  }
  string compare $left $right
}

# Early and late arrival of each clock edge at a pin, as {clock edge} ->
# {rise_early rise_late fall_early fall_late}
proc arrivals {pin} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge \
           rise_early rise_late fall_early fall_late]} {
      dict set found [list $clock $edge] [list $rise_early $rise_late $fall_early $fall_late]
    } elseif {[string trim $line] ne ""} {
      finish FAIL "not run: unparsed arrival of [bare $pin]: $line"
    }
  }
  return $found
}

# Early and late time of one pin transition after the clock edges that cause
# it, less the time of the causing edge at the port.
proc edge_times {pin transition {edges {^ v}} {clock_name {}}} {
  if {$clock_name eq ""} {
    set clock_name $::clock_name
  }
  set times [arrivals $pin]
  set index [expr {$transition eq "r" ? 0 : 2}]
  set early {}
  set late {}
  foreach edge $edges {
    set key [list $clock_name $edge]
    if {![dict exists $times $key]} {
      continue
    }
    lassign [lrange [dict get $times $key] $index [expr {$index + 1}]] first last
    if {$first eq "---"} {
      continue
    }
    set offset [dict get $::edge_offsets $clock_name $edge]
    lappend early [expr {$first - $offset}]
    lappend late [expr {$last - $offset}]
  }
  if {[llength $early] == 0} {
    return {}
  }
  set early [tcl::mathfunc::min {*}$early]
  set late [tcl::mathfunc::max {*}$late]
  list [expr {($early + $late) / 2.0}] $early $late
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# ==============================================================================
# clock tree walk
# ==============================================================================
set clock [get_clocks $clock_name]
set root [get_property $clock sources]
if {[llength $root] != 1 || ![get_property $root is_port]} {
  finish FAIL "not run: $clock_name has no single port as its source"
}

proc port_offsets {name port} {
  set times [arrivals $port]
  foreach {edge index} {^ 1 v 3} {
    if {![dict exists $times [list $name $edge]]} {
      finish FAIL "not run: no $edge edge of $name at port [bare $port]"
    }
    dict set ::edge_offsets $name $edge [lindex [dict get $times [list $name $edge]] $index]
  }
}
set edge_offsets {}
port_offsets $clock_name $root

# Registers by the edge that opens them at their clock pin
set register_edges {
  {^(DFFH|SDFH|ASYNC_DFFH|DFFASRH|DHL)} r
  {^(DFFL|SDFL|DLL)}                     f
}

proc register_edge {master} {
  foreach {pattern edge} $::register_edges {
    if {[regexp $pattern $master]} {
      return $edge
    }
  }
  return {}
}

proc kind_of {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::kinds $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set kind macro
    } elseif {$library_cell eq ""} {
      set kind other
    } elseif {[get_property $library_cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $library_cell is_sequential]} {
      set kind register
    } else {
      set kind other
    }
    dict set ::kinds $master $kind
  }
  dict get $::kinds $master
}
set kinds {}

# Tree cells by name, each with its level, master, kind, parent cell, input
# and output pins and their polarity to the port, and the gates on its way
# from the port, itself included.
set tree {}
set sinks {}
set strays {}
set failures {}
set queue [list [list $root 0 0 {} {}]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item driver level polarity parent gates
  set net [get_nets -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [bare $cell]
    set master [get_property $cell ref_name]
    set kind [kind_of $cell]
    set pin_name [get_property $pin lib_pin_name]
    if {$kind eq "register" && [get_property $pin is_register_clock]} {
      set edge [register_edge $master]
      if {$edge eq ""} {
        finish FAIL "not run: no clock edge known for register $cell_name ($master)"
      }
      lappend sinks [dict create pin $pin name [bare $pin] cell $cell_name object $cell master $master \
        kind register level $level parent $parent gates $gates edge $edge]
      continue
    }
    if {$kind eq "macro"} {
      lappend sinks [dict create pin $pin name [bare $pin] cell $cell_name object $cell master $master \
        kind macro level $level parent $parent gates $gates edge r]
      continue
    }
    if {$kind eq "gate" && $pin_name ne "CLK"} {
      lappend strays [list [bare $pin] $master]
      continue
    }
    if {[dict exists $tree $cell_name]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$kind eq "other" || $kind eq "register"} {
      set clocked {}
      foreach output $outputs {
        if {$clock in [get_property $output clocks]} {
          lappend clocked $output
        }
      }
      if {[llength $clocked] == 0} {
        lappend strays [list [bare $pin] $master]
        continue
      }
      foreach output $clocked {
        lappend failures [format "clock net %s is driven by %s (%s), which is no buffer, inverter or clock gate" \
          [bare [get_nets -of_objects $output]] $cell_name $master]
      }
      set outputs $clocked
    }
    set cell_gates $gates
    if {$kind eq "gate"} {
      lappend cell_gates $cell_name
    }
    set output [lindex $outputs 0]
    set cell_polarity [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}]
    if {$kind in {other register}} {
      set cell_polarity [expr {[edge_times $output r ^] eq "" ? 1 - $polarity : $polarity}]
    }
    dict set tree $cell_name [dict create level [expr {$level + 1}] master $master kind $kind parent $parent \
      input_polarity $polarity polarity $cell_polarity gates $cell_gates input $pin output $output cell $cell]
    foreach output $outputs {
      lappend queue [list $output [expr {$level + 1}] $cell_polarity $cell_name $cell_gates]
    }
  }
}

if {[lsearch -exact [lmap sink $sinks {dict get $sink kind}] register] < 0} {
  finish FAIL "no register found below port [bare $root] of $clock_name"
}

# Every register clock pin that the timer clocks from clk must lie in the tree
set walked {}
foreach sink $sinks {
  dict set walked [dict get $sink name] 1
}
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {$clock in [get_property $pin clocks] && ![dict exists $walked [bare $pin]]} {
    lappend unreached [bare $pin]
  }
}
if {[llength $unreached] > 0} {
  lappend failures [format "%d register clock pins on %s lie outside the walked tree, such as %s" \
    [llength $unreached] $clock_name [lindex $unreached 0]]
}

# ==============================================================================
# arrivals
# ==============================================================================
# A tree cell's output is timed for the transition that the rising clock edge
# at the port causes there, and a register for the edge that opens it. Each
# time lies midway between early and late, as sign-off takes it.
dict for {cell_name item} $tree {
  set input_times [edge_times [dict get $item input] [expr {[dict get $item input_polarity] ? "f" : "r"}] ^]
  set output_times [edge_times [dict get $item output] [expr {[dict get $item polarity] ? "f" : "r"}] ^]
  if {$input_times eq "" || $output_times eq ""} {
    finish FAIL "not run: no arrival of $clock_name at $cell_name"
  }
  dict set tree $cell_name input_arrival [lindex $input_times 0]
  dict set tree $cell_name arrival [lindex $output_times 0]
}

proc time_sinks {} {
  set timed {}
  foreach sink $::sinks {
    set times [edge_times [dict get $sink pin] [dict get $sink edge]]
    if {$times eq ""} {
      finish FAIL "not run: no arrival of $::clock_name at [dict get $sink name]"
    }
    lassign $times middle early late
    dict set sink arrival $middle
    dict set sink early $early
    dict set sink late $late
    lappend timed $sink
  }
  return $timed
}
set sinks [time_sinks]
set registers [lmap sink $sinks {expr {[dict get $sink kind] eq "register" ? $sink : [continue]}}]
set macros [lmap sink $sinks {expr {[dict get $sink kind] eq "macro" ? $sink : [continue]}}]

set overall [mean [lmap sink $registers {dict get $sink arrival}]]
set total [llength $registers]

proc summary {values} {
  list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc share {count average} {
  expr {$count * ($average - $::overall) / $::total}
}

# ==============================================================================
# levels
# ==============================================================================
set level_rows {}
dict for {cell_name item} $tree {
  dict lappend level_rows [list [dict get $item level] [dict get $item master]] [dict get $item arrival]
}
set sink_levels {}
foreach sink $registers {
  dict lappend sink_levels [dict get $sink level] [dict get $sink arrival]
}
set depth [tcl::mathfunc::max 0 {*}[lmap key [dict keys $level_rows] {lindex $key 0}]]

set heading [format "Clock tree of %s at %s, database %s, parasitics %s" $clock_name [string toupper $corner] \
  $::env(ODB_IN) $::env(SPEF_IN)]
puts $report $heading
puts $report [string repeat = [string length $heading]]
puts $report "Arrivals in ps, midway between early and late, of the edge that the rising clock edge at port"
puts $report "[bare $root] causes at a tree cell's output, and of the opening edge at a register clock pin."

puts $report "\n1. Tree by level\n"
puts $report [format "%5s  %-24s %6s %9s %9s %9s" level master cells mean min max]
for {set level 1} {$level <= $depth} {incr level} {
  set all {}
  foreach key [lsort -index 1 [dict keys $level_rows]] {
    if {[lindex $key 0] != $level} {
      continue
    }
    set values [dict get $level_rows $key]
    lappend all {*}$values
    lassign [summary $values] count average low high
    puts $report [format "%5d  %-24s %6d %9.1f %9.1f %9.1f" $level [lindex $key 1] $count $average $low $high]
  }
  lassign [summary $all] count average low high
  puts $report [format "%5s  %-24s %6d %9.1f %9.1f %9.1f" "" "all cells" $count $average $low $high]
  if {[dict exists $sink_levels $level]} {
    lassign [summary [dict get $sink_levels $level]] count average low high
    puts $report [format "%5s  %-24s %6d %9.1f %9.1f %9.1f" "" "registers driven" $count $average $low $high]
  }
}

# ==============================================================================
# clock gates
# ==============================================================================
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set below {}
foreach sink $registers {
  foreach gate [dict get $sink gates] {
    dict lappend below $gate $sink
  }
}

set gate_rows {}
dict for {cell_name item} $tree {
  if {[dict get $item kind] ne "gate"} {
    continue
  }
  set flops [expr {[dict exists $below $cell_name] ? [dict get $below $cell_name] : {}}]
  set net [get_nets -of_objects [dict get $item output]]
  set pin_load [get_property $net pin_capacitance]
  set wire_load [get_property $net wire_capacitance]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  set unit_counts {}
  set levels {}
  set delays {}
  set x 0.0
  set y 0.0
  foreach sink $flops {
    dict incr unit_counts [unit_of [dict get $sink cell]]
    lappend levels [expr {[dict get $sink level] - [dict get $item level]}]
    lappend delays [expr {[dict get $sink arrival] - [dict get $item arrival]}]
    lassign [centre [dict get $sink object]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set unit [unit_of $cell_name]
  set distance 0.0
  if {[llength $flops] > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] 0]
    lassign [centre [dict get $item cell]] gate_x gate_y
    set distance [expr {abs($gate_x - $x / [llength $flops]) + abs($gate_y - $y / [llength $flops])}]
  }
  set arrivals [lmap sink $flops {dict get $sink arrival}]
  lappend gate_rows [dict create name $cell_name unit $unit level [dict get $item level] \
    gates_above [expr {[llength [dict get $item gates]] - 1}] input [dict get $item input_arrival] \
    delay [expr {[dict get $item arrival] - [dict get $item input_arrival]}] output [dict get $item arrival] \
    pin_load $pin_load wire_load $wire_load fanout $fanout flops [llength $flops] \
    levels [expr {[llength $levels] ? "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" : "-"}] \
    below [mean $delays] below_max [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0.0}] \
    mean [mean $arrivals] share [share [llength $flops] [mean $arrivals]] distance $distance]
}
set gate_rows [lsort -command {apply {{left right} {
  set order [by_unit [dict get $left unit] [dict get $right unit]]
  if {$order != 0} { return $order }
  if {[dict get $left level] != [dict get $right level]} { return [expr {[dict get $left level] - [dict get $right level]}] }
  string compare [dict get $left name] [dict get $right name]
}}} $gate_rows]

puts $report "\n2. Clock gates\n"
puts $report "Input and output are the arrivals at CLK and GCLK, and load the pin and wire capacitance on GCLK."
puts $report "Levels, mean and max describe the subtree from GCLK to the gate's registers, share is their part"
puts $report "of the overall mean, and span the distance from the gate to their centre.\n"
set columns {-14 unit 5 level 5 above 7 input 6 delay 7 output 7 pin_fF 7 wire_fF 6 fanout 5 regs \
             6 levels 6 mean 6 max 7 arrival 6 share 7 span_um 0 name}
puts $report [join [lmap {width label} $columns {format "%*s" $width $label}] " "]
foreach row $gate_rows {
  puts $report [format "%-14s %5d %5d %7.1f %6.1f %7.1f %7.2f %7.2f %6d %5d %6s %6.1f %6.1f %7.1f %6.2f %7.1f %s" \
    [dict get $row unit] [dict get $row level] [dict get $row gates_above] [dict get $row input] \
    [dict get $row delay] [dict get $row output] [dict get $row pin_load] [dict get $row wire_load] \
    [dict get $row fanout] [dict get $row flops] [dict get $row levels] [dict get $row below] \
    [dict get $row below_max] [dict get $row mean] [dict get $row share] [dict get $row distance] [dict get $row name]]
}

# ==============================================================================
# class paths
# ==============================================================================
# Read before the derates are taken off in the mean arrival below.
set root_arrival [lindex [edge_times $root r ^] 0]

proc driver_arrival {parent} {
  expr {$parent eq "" ? $::root_arrival : [dict get $::tree $parent arrival]}
}

dict for {cell_name item} $tree {
  dict set tree $cell_name cell_delay [expr {[dict get $item arrival] - [dict get $item input_arrival]}]
  dict set tree $cell_name wire_delay [expr {[dict get $item input_arrival] - [driver_arrival [dict get $item parent]]}]
}

set class_labels {free "one gate" "two gates" "three gates"}
proc class_of {sink} {
  lindex $::class_labels [expr {min([llength [dict get $sink gates]], 3)}]
}

# Per {class level}: registers through it, its cells, arrivals and delays
set path_counts {}
set level_cells {}
set level_arrivals {}
set level_cell_delays {}
set level_wires {}
set level_ends {}
set class_sinks {}
foreach sink $registers {
  set class [class_of $sink]
  set chain {}
  for {set cell_name [dict get $sink parent]} {$cell_name ne ""} {set cell_name [dict get $tree $cell_name parent]} {
    if {![dict exists $tree $cell_name]} {
      finish FAIL "not run: $cell_name above [dict get $sink name] is no walked tree cell"
    }
    set chain [linsert $chain 0 $cell_name]
  }
  if {[llength $chain] != [dict get $sink level]} {
    finish FAIL "not run: [dict get $sink name] has [llength $chain] tree cells above it, not [dict get $sink level]"
  }

  # Last wire, for the transition that the rising port edge causes at the pin
  set parent [dict get $sink parent]
  set polarity [expr {$parent eq "" ? 0 : [dict get $tree $parent polarity]}]
  set times [edge_times [dict get $sink pin] [expr {$polarity ? "f" : "r"}] ^]
  if {$times eq ""} {
    finish FAIL "not run: no arrival of $clock_name at [dict get $sink name] from the rising edge"
  }
  set last_wire [expr {[lindex $times 0] - [driver_arrival $parent]}]

  set cell_total 0.0
  set wire_total $last_wire
  set level 0
  foreach cell_name $chain {
    incr level
    set key [list $class $level]
    set item [dict get $tree $cell_name]
    dict incr path_counts $key
    dict set level_cells $key $cell_name [dict get $item master]
    dict lappend level_arrivals $key [dict get $item arrival]
    dict lappend level_cell_delays $key [dict get $item cell_delay]
    dict lappend level_wires $key [dict get $item wire_delay]
    set cell_total [expr {$cell_total + [dict get $item cell_delay]}]
    set wire_total [expr {$wire_total + [dict get $item wire_delay]}]
  }
  dict incr level_ends [list $class $level]
  dict lappend class_sinks $class [list [dict get $sink arrival] $last_wire $cell_total $wire_total $level]
}
set class_order [lmap label $class_labels {expr {[dict exists $class_sinks $label] ? $label : [continue]}}]

set class_depths {}
foreach class $class_order {
  dict set class_depths $class [tcl::mathfunc::max {*}[lmap item [dict get $class_sinks $class] {lindex $item 4}]]
}
set depth_max [tcl::mathfunc::max {*}[dict values $class_depths]]
set deepest [dict keys [dict filter $class_depths value $depth_max]]

# ==============================================================================
# port and crossing registers
# ==============================================================================
# The ports of the issue, retirement and verdict streams; reset, scan and the
# register port are no port registers' ports.
set port_patterns {issue_* ret_* vrd_*}
set scan_pins {SI SE}

set clock_registers {}
foreach sink $registers {
  dict set clock_registers [dict get $sink cell] $sink
}

set port_inputs {}
set port_outputs {}
foreach pattern $port_patterns {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    finish FAIL "not run: no port matches $pattern"
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend port_inputs $port
    } elseif {[get_property $port direction] eq "output"} {
      lappend port_outputs $port
    } else {
      finish FAIL "not run: port [bare $port] is [get_property $port direction], neither input nor output"
    }
  }
}
if {[llength $port_inputs] == 0 || [llength $port_outputs] == 0} {
  finish FAIL "not run: [llength $port_inputs] input and [llength $port_outputs] output ports match $port_patterns"
}

# Registers of clk by side, from the pins that a graph walk ends or starts at.
# Ports, SRAM pins and the other clock's registers are counted and left out,
# and any other pin fails the report.
proc sort_pins {pins side allowed} {
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      dict incr ::left_out "$side: port"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [bare $cell]
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in $::scan_pins} {
      continue
    }
    if {[dict exists $::clock_registers $cell_name]} {
      dict set ::side_registers $side $cell_name 1
    } elseif {[kind_of $cell] eq "macro" && "macro" in $allowed} {
      dict incr ::left_out "$side: SRAM pin"
    } elseif {[dict exists $::cfg_cells $cell_name] && "cfg" in $allowed} {
      dict incr ::left_out "$side: $::cfg_name register"
    } else {
      finish FAIL "$side reaches [bare $pin] ([get_property $cell ref_name]), which is no register of $::clock_name"
    }
  }
}

# cfg_clk registers and their arrival
set cfg_name cfg_clk
set cfg_clock [get_clocks -quiet $cfg_name]
if {$cfg_clock eq ""} {
  finish FAIL "not run: no clock $cfg_name"
}
set cfg_root [get_property $cfg_clock sources]
if {[llength $cfg_root] != 1 || ![get_property $cfg_root is_port]} {
  finish FAIL "not run: $cfg_name has no single port as its source"
}
port_offsets $cfg_name $cfg_root

set cfg_cells {}
set cfg_sinks {}
foreach pin [all_registers -clock_pins] {
  if {$cfg_clock ni [get_property $pin clocks]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set edge [register_edge $master]
  if {$edge eq ""} {
    finish FAIL "not run: no clock edge known for register [bare $cell] ($master)"
  }
  set times [edge_times $pin $edge {^ v} $cfg_name]
  if {$times eq ""} {
    finish FAIL "not run: no arrival of $cfg_name at [bare $pin]"
  }
  dict set cfg_cells [bare $cell] $cell
  lappend cfg_sinks [dict create name [bare $pin] edge $edge arrival [lindex $times 0]]
}
if {[llength $cfg_sinks] == 0} {
  finish FAIL "not run: no register on $cfg_name"
}
set cfg_mean [mean [lmap sink $cfg_sinks {dict get $sink arrival}]]

set side_registers {}
set left_out {}
sort_pins [get_fanout -from $port_inputs -endpoints_only] "input port" {macro}
sort_pins [get_fanin -to $port_outputs -startpoints_only] "output port" {macro}

set cfg_outputs {}
set cfg_data {}
dict for {cell_name cell} $cfg_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend cfg_outputs $pin
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni $scan_pins} {
      lappend cfg_data $pin
    }
  }
}
sort_pins [get_fanout -from $cfg_outputs -endpoints_only] "from $cfg_name" {cfg}
sort_pins [get_fanin -to $cfg_data -startpoints_only] "to $cfg_name" {cfg}

foreach side [list "input port" "output port" "from $cfg_name" "to $cfg_name"] {
  if {![dict exists $side_registers $side]} {
    finish FAIL "not run: no register of $clock_name found on the $side side"
  }
}

# Groups of {offset arrival level gates name side}
proc side_group {sides} {
  set found {}
  foreach side $sides {
    foreach cell_name [dict keys [dict get $::side_registers $side]] {
      dict lappend found $cell_name $side
    }
  }
  lmap {cell_name marks} $found {
    set sink [dict get $::clock_registers $cell_name]
    list [expr {[dict get $sink arrival] - $::overall}] [dict get $sink arrival] [dict get $sink level] \
      [llength [dict get $sink gates]] [dict get $sink name] [expr {[llength $marks] > 1 ? "both" : [lindex [lindex $marks 0] 0]}]
  }
}
set offset_groups [list \
  "input port"        [side_group {"input port"}] \
  "output port"       [side_group {"output port"}] \
  "port registers"    [side_group {"input port" "output port"}] \
  "from $cfg_name"    [side_group [list "from $cfg_name"]] \
  "to $cfg_name"      [side_group [list "to $cfg_name"]] \
  "crossing registers" [side_group [list "from $cfg_name" "to $cfg_name"]]]

proc furthest {items} {
  lrange [lsort -real -decreasing -index 0 [lmap item [lsort -index 4 $items] {
    list [expr {abs([lindex $item 0])}] {*}$item
  }]] 0 4
}

# ==============================================================================
# mean arrival
# ==============================================================================
set early_mean [mean [lmap sink $registers {dict get $sink early}]]
set late_mean [mean [lmap sink $registers {dict get $sink late}]]
set macro_mean [mean [lmap sink $macros {dict get $sink arrival}]]
set edge_counts {}
foreach sink $registers {
  dict incr edge_counts [expr {[dict get $sink edge] eq "r" ? "rising-edge" : "falling-edge or latch"}]
}

# The derates are taken off only after every other figure is read, so that
# the nominal mean shows what they add.
unset_timing_derate
set nominal_mean [mean [lmap sink [time_sinks] {expr {[dict get $sink kind] eq "register" ? [dict get $sink arrival] : [continue]}}]]

set signoff_ps [expr {$signoff_ns * 1000.0}]
set difference [expr {$overall - $signoff_ps}]

puts $report "\n3. Mean register clock arrival\n"
puts $report [format "Registers of %s: %d (%s); SRAM clock pins, left out: %d at %.1f ps." $clock_name $total \
  [join [lmap {label count} $edge_counts {format "%d %s" $count $label}] ", "] [llength $macros] $macro_mean]
puts $report "The mean is taken over every register clock pin on $clock_name other than the SRAMs and the clock gates."
puts $report [format "  %-40s %9.2f ps" "midway between early and late" $overall]
puts $report [format "  %-40s %9.2f ps" "late (max) arrivals" $late_mean]
puts $report [format "  %-40s %9.2f ps" "early (min) arrivals" $early_mean]
puts $report [format "  %-40s %9.2f ps" "without derates" $nominal_mean]
puts $report [format "  %-40s %9.2f ps" "sign-off $figure" $signoff_ps]
puts $report [format "  %-40s %9.2f ps" "difference, this report less sign-off" $difference]

# ---------------------------------------------------------------- decomposition
# Each group holds {arrival level} of its registers
proc group_table {title groups order} {
  puts $::report "\n$title\n"
  puts $::report [format "  %-16s %6s %9s %9s %9s %9s %7s" group count mean min max share levels]
  set sum 0.0
  foreach key $order {
    set items [dict get $groups $key]
    lassign [summary [lmap item $items {lindex $item 0}]] count average low high
    set part [share $count $average]
    set sum [expr {$sum + $part}]
    puts $::report [format "  %-16s %6d %9.1f %9.1f %9.1f %9.2f %7.2f" $key $count $average $low $high $part \
      [mean [lmap item $items {lindex $item 1}]]]
  }
  puts $::report [format "  %-16s %6d %9.1f %9s %9s %9.2f %7.2f" all $::total $::overall "" "" $sum \
    [mean [lmap sink $::registers {dict get $sink level}]]]
}

set branches {}
set unit_groups {}
foreach sink $registers {
  set count [llength [dict get $sink gates]]
  set item [list [dict get $sink arrival] [dict get $sink level]]
  dict lappend branches [lindex {free "one gate" "two gates" "three gates"} [expr {min($count, 3)}]] $item
  dict lappend unit_groups [unit_of [dict get $sink cell]] $item
}
set branch_order [lmap label {free "one gate" "two gates" "three gates"} {
  expr {[dict exists $branches $label] ? $label : [continue]}
}]
puts $report "\n4. Decomposition of the mean\n"
puts $report "Share is count x (group mean - overall mean) / registers, in ps, so the shares add up to zero."
puts $report "Levels is the mean number of tree cells between the clock port and the registers."
group_table "By branch, from the gates on the way" $branches $branch_order
group_table "By unit" $unit_groups [lsort -command by_unit [dict keys $unit_groups]]

set ranked [lsort -real -index 0 [lmap sink $registers {list [dict get $sink arrival] [dict get $sink name] \
  [dict get $sink level] [llength [dict get $sink gates]]}]]
foreach {title items} [list "Earliest registers" [lrange $ranked 0 4] "Latest registers" [lreverse [lrange $ranked end-4 end]]] {
  puts $report "\n$title\n"
  foreach item $items {
    lassign $item arrival pin level gates
    puts $report [format "  %9.1f ps  level %2d  gates %d  %s" $arrival $level $gates $pin]
  }
}

# Lane gates are the ones that feed further gates
set feeding {}
dict for {cell_name item} $tree {
  if {[dict get $item kind] eq "gate"} {
    foreach gate [lrange [dict get $item gates] 0 end-1] {
      dict set feeding $gate 1
    }
  }
}
set lane_gates [lmap row $gate_rows {expr {[dict exists $feeding [dict get $row name]] ? $row : [continue]}}]
puts $report "\nLane gates, which feed further gates\n"
foreach row $lane_gates {
  puts $report [format "  %-8s input %7.1f ps  output %7.1f ps  level %2d  registers %5d at %7.1f ps  %s" \
    [dict get $row unit] [dict get $row input] [dict get $row output] [dict get $row level] [dict get $row flops] \
    [dict get $row mean] [dict get $row name]]
}

if {[llength $strays] > 0} {
  puts $report "\nOther loads of the clock nets\n"
  foreach item $strays {
    puts $report "  [lindex $item 0] ([lindex $item 1])"
  }
}

# ==============================================================================
# arrival by class and level
# ==============================================================================
proc masters_of {cells} {
  set counts {}
  foreach master [dict values $cells] {
    dict incr counts $master
  }
  join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "
}

set table_rows {}
proc table_row {section group level figure value} {
  lappend ::table_rows [join [list $section [string toupper $::corner] $group $level $figure $value] \t]
}

puts $report "\n5. Arrival by class and level\n"
puts $report "Each level of a class gives the mean over the class's registers whose path passes it: the arrival"
puts $report "at the cell output, the cell delay from input to output pin and the wire delay from the driver"
puts $report "output (the port at level 1) to the cell input. Ends counts the registers that the level drives."
puts $report "The register row gives their opening-edge arrival and the wire delay from the leaf cell. The sums"
puts $report "are each register's cell and wire delays along its path, averaged over the class."
foreach class $class_order {
  set items [dict get $class_sinks $class]
  set depth_of_class [dict get $class_depths $class]
  set arrival [mean [lmap item $items {lindex $item 0}]]
  set cell_sum [mean [lmap item $items {lindex $item 2}]]
  set wire_sum [mean [lmap item $items {lindex $item 3}]]
  puts $report [format "\n%s: %d registers, %d levels, arrival %.1f ps, sums of cell delays %.1f ps and wire delays %.1f ps\n" \
    $class [llength $items] $depth_of_class $arrival $cell_sum $wire_sum]
  puts $report [format "  %5s %6s %6s %6s %8s %7s %7s  %s" level cells paths ends arrival cell wire masters]
  for {set level 1} {$level <= $depth_of_class} {incr level} {
    set key [list $class $level]
    if {![dict exists $path_counts $key]} {
      finish FAIL "not run: no path of class $class passes level $level"
    }
    set cells [dict get $level_cells $key]
    set ends [expr {[dict exists $level_ends $key] ? [dict get $level_ends $key] : 0}]
    set level_arrival [mean [dict get $level_arrivals $key]]
    set cell_delay [mean [dict get $level_cell_delays $key]]
    set wire_delay [mean [dict get $level_wires $key]]
    puts $report [format "  %5d %6d %6d %6d %8.1f %7.1f %7.1f  %s" $level [dict size $cells] \
      [dict get $path_counts $key] $ends $level_arrival $cell_delay $wire_delay [masters_of $cells]]
    foreach {figure value} [list cells [dict size $cells] paths [dict get $path_counts $key] ends $ends \
        arrival_ps [format %.2f $level_arrival] cell_ps [format %.2f $cell_delay] wire_ps [format %.2f $wire_delay] \
        masters [masters_of $cells]] {
      table_row levels $class $level $figure $value
    }
  }
  set last_wire [mean [lmap item $items {lindex $item 1}]]
  puts $report [format "  %-12s %13d %6s %8.1f %7s %7.1f" registers [llength $items] "" $arrival "" $last_wire]
  foreach {figure value} [list registers [llength $items] depth $depth_of_class arrival_ps [format %.2f $arrival] \
      last_wire_ps [format %.2f $last_wire] cell_sum_ps [format %.2f $cell_sum] wire_sum_ps [format %.2f $wire_sum]] {
    table_row levels $class all $figure $value
  }
}
puts $report [format "\nDeepest at %d levels: %s." $depth_max [join $deepest ", "]]

# ==============================================================================
# port and crossing registers
# ==============================================================================
puts $report "\n6. Port and crossing registers\n"
puts $report [format "Offsets are a register's arrival less the mean over the registers of %s (%.2f ps)." $clock_name $overall]
puts $report "Input port registers take data through logic alone from the inputs, and output port registers"
puts $report "reach the outputs through logic alone, of the ports [join $port_patterns {, }]. Crossing registers"
puts $report "are the registers of $clock_name that take data from a $cfg_name register or send data to one. Scan"
puts $report "pins are left out.\n"
puts $report [format "  %-20s %6s %8s %8s %8s %8s %7s" group count mean min max arrival levels]
foreach {group items} $offset_groups {
  lassign [summary [lmap item $items {lindex $item 0}]] count average low high
  set arrival [mean [lmap item $items {lindex $item 1}]]
  set levels [mean [lmap item $items {lindex $item 2}]]
  puts $report [format "  %-20s %6d %+8.1f %+8.1f %+8.1f %8.1f %7.2f" $group $count $average $low $high $arrival $levels]
  foreach {figure value} [list count $count mean_offset_ps [format %.2f $average] min_offset_ps [format %.2f $low] \
      max_offset_ps [format %.2f $high] arrival_ps [format %.2f $arrival] levels [format %.2f $levels]] {
    table_row ports $group - $figure $value
  }
}

foreach group {"port registers" "crossing registers"} {
  puts $report "\n[string totitle $group 0 0] furthest from the mean\n"
  foreach item [furthest [dict get $offset_groups $group]] {
    lassign $item distance offset arrival level gates register_name side
    puts $report [format "  %+7.1f ps  at %6.1f ps  level %2d  gates %d  %-6s %s" $offset $arrival $level $gates $side $register_name]
  }
}

if {[dict size $left_out] > 0} {
  puts $report "\nOther pins at the ends of these paths, left out\n"
  dict for {label count} $left_out {
    puts $report [format "  %-32s %6d" $label $count]
  }
}

set cfg_edges {}
foreach sink $cfg_sinks {
  dict incr cfg_edges [expr {[dict get $sink edge] eq "r" ? "rising-edge" : "falling-edge or latch"}]
}
set cfg_arrivals [lmap sink $cfg_sinks {dict get $sink arrival}]
set cfg_difference [expr {$cfg_mean - $overall}]
puts $report "\n$cfg_name against $clock_name\n"
puts $report [format "  %-40s %9s (%s)" "registers on $cfg_name" [llength $cfg_sinks] \
  [join [lmap {label count} $cfg_edges {format "%d %s" $count $label}] ", "]]
puts $report [format "  %-40s %9.2f ps (%.1f to %.1f ps)" "mean arrival of $cfg_name" $cfg_mean \
  [tcl::mathfunc::min {*}$cfg_arrivals] [tcl::mathfunc::max {*}$cfg_arrivals]]
puts $report [format "  %-40s %9.2f ps" "mean arrival of $clock_name" $overall]
puts $report [format "  %-40s %+9.2f ps" "$cfg_name less $clock_name" $cfg_difference]
set cfg_figure [format "clock_arrival_%s_func_%s_ns" $cfg_name [string toupper $corner]]
if {[regexp "\"$cfg_figure\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> cfg_signoff_ns]} {
  set cfg_signoff_ps [expr {$cfg_signoff_ns * 1000.0}]
  puts $report [format "  %-40s %9.2f ps" "sign-off $cfg_figure" $cfg_signoff_ps]
  puts $report [format "  %-40s %+9.2f ps" "$cfg_name, this report less sign-off" [expr {$cfg_mean - $cfg_signoff_ps}]]
  table_row clocks $cfg_name - signoff_mean_arrival_ps [format %.2f $cfg_signoff_ps]
} else {
  puts $report "  sign-off $cfg_figure: not in $::env(SIGNOFF_REPORT)"
}
foreach {group figure value} [list $clock_name registers $total $clock_name mean_arrival_ps [format %.2f $overall] \
    $clock_name signoff_mean_arrival_ps [format %.2f $signoff_ps] \
    $cfg_name registers [llength $cfg_sinks] $cfg_name mean_arrival_ps [format %.2f $cfg_mean] \
    $cfg_name difference_ps [format %.2f $cfg_difference]] {
  table_row clocks $group - $figure $value
}

# ==============================================================================
# tree cells by kind
# ==============================================================================
# The clock stage names its own cells: clkpad_N for padding and split leaves,
# clkbuf_memory_N for the SRAM clock buffers and cfg_clk_delay_N for the
# cfg_clk chain. The tree builder's buffers are told apart by their loads.
set register_parents {}
foreach sink $registers {
  dict set register_parents [dict get $sink parent] 1
}
set macro_parents {}
foreach sink $macros {
  dict set macro_parents [dict get $sink parent] 1
}
set children {}
dict for {cell_name item} $tree {
  dict lappend children [dict get $item parent] $cell_name
}

set kind_labels {
  top      "root and top buffers"
  branch   "buffers behind gates"
  gate     "clock gates"
  leaf     "leaf buffers"
  pad_gate "padding in front of gates"
  pad_leaf "padding in front of leaves"
  split    "split leaves"
  memory   "SRAM clock buffers"
  other    "other drivers"
}

proc tree_kind {cell_name} {
  set item [dict get $::tree $cell_name]
  set loads [expr {[dict exists $::children $cell_name] ? [dict get $::children $cell_name] : {}}]
  set drives_registers [dict exists $::register_parents $cell_name]
  if {[dict get $item kind] eq "gate"} {
    return gate
  }
  if {[dict get $item kind] ni {buffer inverter}} {
    return other
  }
  if {[string match clkbuf_memory_* $cell_name]} {
    if {![dict exists $::macro_parents $cell_name] || $drives_registers || [llength $loads] > 0} {
      error "$cell_name drives other pins than SRAM clock pins"
    }
    return memory
  }
  if {[dict exists $::macro_parents $cell_name]} {
    error "$cell_name ([dict get $item master]) drives an SRAM clock pin but is no SRAM clock buffer"
  }
  if {[string match clkpad_* $cell_name]} {
    if {$drives_registers} {
      return split
    }
    if {[llength $loads] != 1} {
      error "padding buffer $cell_name drives [llength $loads] tree cells and no register"
    }
    set load [lindex $loads 0]
    set load_kind [tree_kind $load]
    switch -- $load_kind {
      gate - pad_gate         { return pad_gate }
      leaf - split - pad_leaf { return pad_leaf }
    }
    error "padding buffer $cell_name lies in front of $load, which is no gate or leaf ($load_kind)"
  }
  if {$drives_registers} {
    return leaf
  }
  if {[llength $loads] == 0} {
    error "$cell_name ([dict get $item master]) drives no register, SRAM or tree cell"
  }
  expr {[llength [dict get $item gates]] == 0 ? "top" : "branch"}
}

set kind_cells {}
foreach {kind label} $kind_labels {
  dict set kind_cells $kind {}
}
dict for {cell_name item} $tree {
  if {[catch {tree_kind $cell_name} kind]} {
    finish FAIL "not run: $kind"
  }
  dict lappend kind_cells $kind $cell_name
}

# The cfg_clk chain lies on the other clock's tree.
set delay_chain {}
foreach cell [get_cells -quiet cfg_clk_delay_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {$cfg_clock ni [get_property $output clocks]} {
    finish FAIL "not run: [bare $cell] does not carry $cfg_name"
  }
  dict set delay_chain [bare $cell] [get_property $cell ref_name]
}

set padding [expr {[llength [dict get $kind_cells pad_gate]] + [llength [dict get $kind_cells pad_leaf]] \
  + [llength [dict get $kind_cells split]]}]
set unpadded [expr {[dict size $tree] - $padding}]

puts $report "\n7. Tree cells by kind\n"
puts $report "Root and top buffers drive only buffers and gates above the first gate. Leaf buffers are the"
puts $report "builder's buffers at register clock pins. Padding lies in front of a gate's CLK pin or of a"
puts $report "leaf, and a split leaf is a padding buffer that took registers off a shared leaf net.\n"
puts $report [format "  %-28s %6s %9s  %s" kind cells arrival masters]
set kind_total 0
foreach {kind label} $kind_labels {
  set cells [dict get $kind_cells $kind]
  incr kind_total [llength $cells]
  set masters {}
  foreach cell_name $cells {
    dict set masters $cell_name [dict get $tree $cell_name master]
  }
  set arrival [mean [lmap cell_name $cells {dict get $tree $cell_name arrival}]]
  puts $report [format "  %-28s %6d %9.1f  %s" $label [llength $cells] $arrival [masters_of $masters]]
  table_row kinds $clock_name $kind cells [llength $cells]
}
if {$kind_total != [dict size $tree]} {
  finish FAIL "not run: $kind_total tree cells by kind, not [dict size $tree]"
}
puts $report [format "  %-28s %6d" "tree cells of $clock_name" [dict size $tree]]
puts $report [format "  %-28s %6d" "without padding" $unpadded]
puts $report [format "  %-28s %6d %9s  %s" "$cfg_name chain" [dict size $delay_chain] "" [masters_of $delay_chain]]
table_row kinds $clock_name all cells [dict size $tree]
table_row kinds $clock_name unpadded cells $unpadded
table_row kinds $cfg_name chain cells [dict size $delay_chain]

# ==============================================================================
# spread of the clock sinks
# ==============================================================================
# Sign-off's clock skew is the spread of the register clock pins alone. The
# SRAM clock pins are tapped above the leaves, so they are shown apart.
if {![regexp {"clock_skew_ns"\s*:\s*([-0-9.eE+]+)} $text -> signoff_skew_ns]} {
  finish FAIL "not run: no clock_skew_ns in $::env(SIGNOFF_REPORT)"
}
set signoff_skew [expr {$signoff_skew_ns * 1000.0}]

# This session and sign-off's timer differ by up to 0.1 ps at a pin, so the
# spread is taken as sign-off's within 0.2 ps.
set skew_tolerance 0.2

proc branch_name {sink} {
  expr {[llength [dict get $sink gates]] ? [lindex [dict get $sink gates] end] : "free"}
}

proc extremes {items} {
  set ranked [lsort -real -index 0 [lmap sink $items {list [dict get $sink arrival] $sink}]]
  list [lindex $ranked 0 1] [lindex $ranked end 1]
}

set port_names {}
foreach side {"input port" "output port"} {
  foreach cell_name [dict keys [dict get $side_registers $side]] {
    dict set port_names $cell_name 1
  }
}
set spread_groups [list \
  "free registers"     [lmap sink $registers {expr {[llength [dict get $sink gates]] == 0 ? $sink : [continue]}}] \
  "behind one gate"    [lmap sink $registers {expr {[llength [dict get $sink gates]] == 1 ? $sink : [continue]}}] \
  "behind two gates"   [lmap sink $registers {expr {[llength [dict get $sink gates]] == 2 ? $sink : [continue]}}] \
  "behind three gates" [lmap sink $registers {expr {[llength [dict get $sink gates]] >= 3 ? $sink : [continue]}}] \
  "port registers"     [lmap sink $registers {expr {[dict exists $port_names [dict get $sink cell]] ? $sink : [continue]}}] \
  "SRAM clock pins"    $macros \
  "registers"          $registers \
  "all sinks"          [concat $registers $macros]]

puts $report "\n8. Spread of the clock sinks\n"
puts $report "Min, max and spread of the arrivals at the clock pins of each group. Registers are sign-off's sinks.\n"
puts $report [format "  %-20s %6s %9s %9s %9s" group count min max spread]
set spreads {}
foreach {group items} $spread_groups {
  if {[llength $items] == 0} {
    if {$group in {"registers" "SRAM clock pins" "port registers" "free registers"}} {
      finish FAIL "not run: no $group on $clock_name"
    }
    continue
  }
  lassign [extremes $items] low high
  set spread [expr {[dict get $high arrival] - [dict get $low arrival]}]
  dict set spreads $group [list $low $high $spread]
  puts $report [format "  %-20s %6d %9.1f %9.1f %9.1f" $group [llength $items] [dict get $low arrival] \
    [dict get $high arrival] $spread]
  foreach {figure value} [list count [llength $items] min_ps [format %.2f [dict get $low arrival]] \
      max_ps [format %.2f [dict get $high arrival]] spread_ps [format %.2f $spread]] {
    table_row spread $group - $figure $value
  }
}

foreach group {registers "all sinks"} {
  puts $report "\nExtreme pair, $group\n"
  foreach end {min max} sink [lrange [dict get $spreads $group] 0 1] {
    puts $report [format "  %-3s %9.1f ps  %-12s depth %2d  branch %-40s %s" $end [dict get $sink arrival] \
      [unit_of [dict get $sink cell]] [dict get $sink level] [branch_name $sink] [dict get $sink name]]
  }
}

set register_spread [lindex [dict get $spreads registers] 2]
set skew_difference [expr {$register_spread - $signoff_skew}]
puts $report [format "\n  %-40s %9.2f ps" "spread of the registers" $register_spread]
puts $report [format "  %-40s %9.2f ps" "sign-off clock_skew_ns" $signoff_skew]
puts $report [format "  %-40s %+9.2f ps" "difference, this report less sign-off" $skew_difference]
table_row spread registers - signoff_skew_ps [format %.2f $signoff_skew]
if {abs($skew_difference) > $skew_tolerance} {
  lappend failures [format "spread of the %s registers %.2f ps differs from sign-off's clock_skew_ns %.2f ps by %+.2f ps" \
    $clock_name $register_spread $signoff_skew $skew_difference]
}

# ==============================================================================
# verdict
# ==============================================================================
set gate_count [llength $gate_rows]
puts [format "  %s at %s: %d levels, %d tree cells, %d clock gates" $clock_name [string toupper $corner] $depth \
  [dict size $tree] $gate_count]
puts [format "  mean clock arrival %.1f ps over %d registers, sign-off %.1f ps, difference %+.1f ps" \
  $overall $total $signoff_ps $difference]
puts [format "  late %.1f ps, early %.1f ps, without derates %.1f ps, SRAM clock pins %.1f ps" \
  $late_mean $early_mean $nominal_mean $macro_mean]
foreach label $branch_order {
  lassign [summary [lmap item [dict get $branches $label] {lindex $item 0}]] count average
  puts [format "  %-10s %5d registers at %6.1f ps, share %+6.2f ps" $label $count $average [share $count $average]]
}
set unit_shares [lmap {unit items} $unit_groups {
  list $unit [share [llength $items] [mean [lmap item $items {lindex $item 0}]]]
}]
set highest [lindex [lsort -real -decreasing -index 1 $unit_shares] 0]
puts [format "  largest unit share %+.2f ps from %s; lane gate inputs at %s ps" [lindex $highest 1] \
  [lindex $highest 0] [join [lmap row $lane_gates {format %.1f [dict get $row input]}] ", "]]
foreach class $class_order {
  set items [dict get $class_sinks $class]
  puts [format "  %-10s %2d levels, cell delays %6.1f ps, wire delays %5.1f ps, leaf to register %4.1f ps" $class \
    [dict get $class_depths $class] [mean [lmap item $items {lindex $item 2}]] \
    [mean [lmap item $items {lindex $item 3}]] [mean [lmap item $items {lindex $item 1}]]]
}
foreach group [list "port registers" "crossing registers"] {
  lassign [summary [lmap item [dict get $offset_groups $group] {lindex $item 0}]] count average low high
  puts [format "  %-18s %4d against the mean: %+6.1f ps, %+6.1f to %+6.1f ps" $group $count $average $low $high]
}
puts [format "  %s mean %.1f ps over %d registers, %+.1f ps against %s" $cfg_name $cfg_mean [llength $cfg_sinks] \
  $cfg_difference $clock_name]
puts [format "  kinds: %s; %d without padding, %s chain %d" \
  [join [lmap {kind label} $kind_labels {format "%s %d" $label [llength [dict get $kind_cells $kind]]}] ", "] \
  $unpadded $cfg_name [dict size $delay_chain]]
foreach {group items} $spread_groups {
  if {[dict exists $spreads $group]} {
    lassign [dict get $spreads $group] low high spread
    puts [format "  spread %-18s %5d sinks %6.1f to %6.1f ps, %5.1f ps" $group [llength $items] \
      [dict get $low arrival] [dict get $high arrival] $spread]
  }
}
foreach end {min max} sink [lrange [dict get $spreads registers] 0 1] {
  puts [format "  %s register %.1f ps, %s, depth %d, branch %s: %s" $end [dict get $sink arrival] \
    [unit_of [dict get $sink cell]] [dict get $sink level] [branch_name $sink] [dict get $sink name]]
}
puts [format "  register spread %.2f ps, sign-off clock_skew_ns %.2f ps, difference %+.2f ps" \
  $register_spread $signoff_skew $skew_difference]
if {[llength $failures] > 0} {
  finish FAIL [join $failures {; }]
}

set table [open [file rootname $::env(REPORT_FILE)].tsv w]
puts $table [join {section corner group level figure value} \t]
puts $table [join $table_rows \n]
close $table
finish PASS [format "%d registers, mean clock arrival %.1f ps at %s, table in %s and %s" $total $overall \
  [string toupper $corner] $::env(REPORT_FILE) [file rootname $::env(REPORT_FILE)].tsv]

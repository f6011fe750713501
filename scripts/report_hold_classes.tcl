# ------------------------------------------------------------------------------
# report_hold_classes.tcl : hold buffers by the paths they repair
# ------------------------------------------------------------------------------
set name report_hold_classes

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set extra_tcl [expr {[info exists ::env(EXTRA_TCL)] ? $::env(EXTRA_TCL) : ""}]
foreach path [list $::env(ODB_IN) $::env(SPEF_IN) $::env(SDC_FILE) {*}$extra_tcl] {
  if {![file exists $path]} {
    finish FAIL "not run: missing $path"
  }
}
if {![info exists ::env(HOLD_SLACK_MARGIN)]} {
  finish FAIL "not run: HOLD_SLACK_MARGIN is not set"
}
set margin $::env(HOLD_SLACK_MARGIN)
set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)
file delete -force $report_file [file rootname $report_file].tsv [file rootname $report_file]_units.tsv \
  [file rootname $report_file]_banks.tsv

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

# The tester shifts with both clocks in phase, so the flow repairs the
# crossings between clk and cfg_clk for hold although the functional
# constraints have no hold check on them. The exceptions are lifted here as in
# the flow.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

foreach script $extra_tcl {
  source $script
}

# ==============================================================================
# hold buffers and chains
# ==============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {[dict size $buffers] == 0} {
  finish FAIL "no hold buffer in $::env(ODB_IN)"
}

proc upstream {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $::buffers [[$driver getInst] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A buffer that another hold buffer drives belongs to that one's chain.
set chains {}
dict for {buffer inst} $buffers {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend failures "$buffer: unknown cell [[$inst getMaster] getName]"
    continue
  }
  set root $buffer
  set steps 0
  while {[set above [upstream [dict get $buffers $root]]] ne "" && [incr steps] <= [dict size $buffers]} {
    set root $above
  }
  dict lappend chains $root $buffer
}

# ==============================================================================
# clock branches
# ==============================================================================
# A register's branch is the nearest clock gate above its clock pin, or free
# where buffers and inverters alone lead up to the clock port.
set branches {}

proc branch_of {net} {
  set visited {}
  set branch ""
  while {$branch eq ""} {
    if {[dict exists $::branches [$net getName]]} {
      set branch [dict get $::branches [$net getName]]
      break
    }
    lappend visited [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      set branch free
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  foreach name $visited {
    dict set ::branches $name $branch
  }
  return $branch
}

# Register kind from the master, and for clocked cells the leaf net and branch
proc register {pin} {
  if {[get_property $pin is_port]} {
    return [list kind port]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list kind macro]
  }
  switch -glob -- $master {
    DLL* - DHL* { set kind latch }
    SDF* - DFF* { set kind flop }
    ICG*        { set kind gate }
    default     { error "[$inst getName] is an unknown cell ($master)" }
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  list kind $kind master $master leaf [[$clock getNet] getName] branch [branch_of [$clock getNet]] \
    pin [[[sta::sta_to_db_pin $pin] getMTerm] getName]
}

# Tree cells from a register's clock pin up to the clock port, nearest first
set clock_paths {}

proc clock_cells {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  set key [$net getName]
  if {[dict exists $::clock_paths $key]} {
    return [dict get $::clock_paths $key]
  }
  set cells {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    lappend cells [$cell getName]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      error "clock path of [$inst getName] ends at [$cell getName]"
    }
  }
  dict set ::clock_paths $key $cells
  return $cells
}

# The last tree cell that both clock paths pass through
proc common_point {launch_pin capture_pin} {
  set launch [lreverse [clock_cells $launch_pin]]
  set capture [lreverse [clock_cells $capture_pin]]
  set common -
  foreach left $launch right $capture {
    if {$left ne $right} {
      break
    }
    set common $left
  }
  return $common
}

# ==============================================================================
# worst path of each chain
# ==============================================================================
proc ps {time} {
  sta::time_sta_ui $time
}

proc bare {object} {
  string map {\\ {}} [get_full_name $object]
}

proc chain_pins {members} {
  lmap buffer $members {get_pins $buffer/Y}
}

# The worst min path of a search, read at once, because the next search
# frees the path ends of this one.
proc worst_hold {args} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set start [get_property $worst startpoint]
  set points [$worst points]
  set figures [dict create start $start end [get_property $worst endpoint] \
    launch_clock [get_name [get_property $worst startpoint_clock]] \
    capture_clock [get_name [get_property $worst endpoint_clock]] \
    slack [ps [$worst slack]] arrival [ps [$worst data_arrival_time]] required [ps [$worst data_required_time]] \
    hold [ps [$worst margin]] crpr [ps [$worst crpr]] capture [ps [$worst target_clk_arrival]] \
    first [ps [[lindex $points 0] arrival]]]

  # The timer's clock skew is the launch clock arrival less the required
  # time's clock terms, so the launch arrival is taken back from it. A port
  # launches at its own arrival, which its input delay ties to a register.
  # A path to an output port has no capture clock pin, and its skew holds the
  # port's reference adjustment, so the launch register's early arrival is read.
  set clock_pins {}
  if {![get_property $start is_port]} {
    set clock_pins [get_pins -of_objects [$start instance] -filter "direction == input && is_clock"]
  }
  if {[get_property $start is_port]} {
    dict set figures launch [dict get $figures first]
  } elseif {[get_property [dict get $figures end] is_port] && [llength $clock_pins] == 1} {
    dict set figures launch [get_property [lindex $clock_pins 0] arrival_min_rise]
  } else {
    dict set figures launch [expr {[ps [$worst clk_skew]] + [dict get $figures required] - [dict get $figures hold]}]
  }

  # Hold buffer delays on the path, each from its input pin's arrival
  set delay 0.0
  set count 0
  set previous ""
  foreach point $points {
    set pin [bare [$point pin]]
    if {$previous ne "" && [regexp {^(hold[^/]*)/Y$} $pin -> buffer] && [dict exists $::buffers $buffer]} {
      set delay [expr {$delay + [ps [$point arrival]] - [ps [$previous arrival]]}]
      incr count
    }
    set previous $point
  }
  dict set figures buffer_delay $delay
  dict set figures buffer_count $count

  set target [$worst target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    dict set figures capture_pin [$target pin]
    dict set figures capture_edge [expr {[$target edge] eq "^" ? "rise" : "fall"}]
  }
  return $figures
}

set paths {}
set missing {}
dict for {root members} $chains {
  set figures [worst_hold -through [chain_pins $members]]
  if {[dict size $figures] == 0} {
    lappend missing $root
  } else {
    dict set paths $root $figures
  }
}

# Scan enable is held low in the functional mode, but the flow repairs its
# tree for hold with scan enable free. Chains with no functional path are
# searched again with it free, and kept apart as shift paths.
set shift_chains {}
if {[llength $missing] > 0} {
  unset_case_analysis [get_ports scan_en]
  foreach root $missing {
    set members [dict get $chains $root]
    set figures [worst_hold -through [chain_pins $members]]
    if {[dict size $figures] == 0} {
      set named [join [lrange $members 0 3] {, }][expr {[llength $members] > 4 ? " and more" : ""}]
      set what [expr {[llength $members] == 1 ? "the buffer" : "their chain of [llength $members] buffers"}]
      lappend failures "$named: no timed hold path through $what"
      continue
    }
    dict set paths $root $figures
    dict set shift_chains $root 1
  }
}

# ==============================================================================
# nominal clock arrivals
# ==============================================================================
# Each chain's worst path is timed again with the derates removed, from its
# startpoint through the chain to its endpoint. Without derates the timer
# still gives early and late delays apart, from the pin capacitance ranges of
# the libraries, so the nominal arrivals are taken midway between early and
# late at the clock pins and the rest of the nominal difference counts as
# spread.
unset_timing_derate

proc clock_window {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    return {}
  }
  list $early $late
}

# The launch clock pin and edge are those whose early arrival lies nearest the
# path's launch time, up to whole periods of the launch clock, and within
# 2 ps of it.
proc launch_window {start launch period} {
  set best {}
  set best_offset 2.0
  foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    foreach edge {rise fall} {
      set window [clock_window $pin $edge]
      if {[llength $window] == 2} {
        set offset [expr {abs(fmod($launch - [lindex $window 0], $period))}]
        set offset [expr {min($offset, abs($offset - $period))}]
        if {$offset < $best_offset} {
          set best $window
          set best_offset $offset
        }
      }
    }
  }
  return $best
}

proc bare_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

set common_arrivals {}
dict for {root figures} $paths {
  set start [dict get $figures start]
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  set nominal [worst_hold $from $start -through [chain_pins [dict get $chains $root]] -to [dict get $figures end]]
  if {[dict size $nominal] == 0} {
    lappend failures "$root: no path without derates from [bare $start] to [bare [dict get $figures end]]"
    dict unset paths $root
    continue
  }
  set clock_difference [expr {[dict get $nominal capture] - [dict get $nominal launch] + [dict get $nominal crpr]}]

  set capture_spread 0.0
  if {[dict exists $nominal capture_pin]} {
    set window [clock_window [dict get $nominal capture_pin] [dict get $nominal capture_edge]]
    if {[llength $window] != 2} {
      lappend failures "$root: no clock arrival at [bare [dict get $nominal capture_pin]]"
      dict unset paths $root
      continue
    }
    set capture_spread [expr {[lindex $window 1] - [lindex $window 0]}]
  }
  set launch_spread 0.0
  if {![get_property $start is_port]} {
    set period [get_property [get_clocks [dict get $nominal launch_clock]] period]
    set window [launch_window $start [dict get $nominal launch] $period]

    # On a path to an output port the launch time also holds the port's
    # reference adjustment, so the register's rising window is taken.
    set clock_pins [get_pins -of_objects [$start instance] -filter "direction == input && is_clock"]
    if {[llength $window] != 2 && [get_property [dict get $figures end] is_port] && [llength $clock_pins] == 1} {
      set window [clock_window [lindex $clock_pins 0] rise]
    }
    if {[llength $window] != 2} {
      set seen {}
      foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend seen [bare $pin] [clock_window $pin rise] [clock_window $pin fall]
        }
      }
      lappend failures "$root: the launch clock of [bare $start] cannot be traced (launch [dict get $nominal launch], clock pins $seen)"
      dict unset paths $root
      continue
    }
    set launch_spread [expr {[lindex $window 1] - [lindex $window 0]}]
  }
  set skew [expr {$clock_difference - [dict get $nominal crpr] - ($capture_spread + $launch_spread) / 2.0}]
  dict set paths $root skew $skew
  dict set paths $root spread [expr {$clock_difference - $skew}]
  dict set paths $root launch_arrival [expr {[dict get $nominal launch] + $launch_spread / 2.0}]
  dict set paths $root capture_arrival [expr {[dict get $nominal capture] - $capture_spread / 2.0}]

  # Common point of the two clock paths, with its nominal arrival
  if {[catch {common_point $start [dict get $figures end]} common]} {
    lappend failures "$root: $common"
    dict unset paths $root
    continue
  }
  set common_arrival -
  if {$common ne "-"} {
    if {![dict exists $common_arrivals $common]} {
      set inst [$block findInst $common]
      set output [get_pins [bare_name $common]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      set window [clock_window $output rise]
      if {[llength $window] != 2} {
        lappend failures "$root: no clock arrival at the common point $common"
        dict unset paths $root
        continue
      }
      dict set common_arrivals $common [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
    }
    set common_arrival [dict get $common_arrivals $common]
  }
  dict set paths $root common $common
  dict set paths $root common_arrival $common_arrival
}

# ==============================================================================
# classes
# ==============================================================================
set rows {
  1  "scan link, one leaf"
  2  "scan link, one branch"
  3  "scan link, across branches"
  4s "gated to gated, one gate"
  4d "gated to gated, two gates"
  5g "free to gated"
  5f "gated to free"
  6  "free to free"
  7  "crossing clk and cfg_clk"
  8m "SRAM pin"
  8p "port"
  8s "scan enable, shift only"
  9  "lockup latch"
}

# The first rule that fits sets the class, in the order shift path, SRAM pin,
# port, lockup latch and crossing, so that a scan link from a port or across
# the crossing is counted there.
proc classify {root figures} {
  set start [register [dict get $figures start]]
  set end [register [dict get $figures end]]
  if {[dict exists $::shift_chains $root]} {
    if {[dict get $start kind] ne "port"} {
      error "shift path starts at [bare [dict get $figures start]], not at a port"
    }
    return 8s
  }
  if {[dict get $start kind] eq "macro" || [dict get $end kind] eq "macro"} {
    return 8m
  }
  if {[dict get $start kind] eq "port" || [dict get $end kind] eq "port"} {
    return 8p
  }
  if {[dict get $start kind] eq "latch" || [dict get $end kind] eq "latch"} {
    if {![string match DLL* [dict get $start master]] && ![string match DLL* [dict get $end master]]} {
      error "latch [dict get $start master] to [dict get $end master] is no lockup latch"
    }
    return 9
  }
  if {[dict get $figures launch_clock] ne [dict get $figures capture_clock]} {
    return 7
  }
  set from [dict get $start branch]
  set to [dict get $end branch]
  if {[dict get $end pin] eq "SI" && [string match SDFH* [dict get $end master]]} {
    if {[dict get $start leaf] eq [dict get $end leaf]} {
      return 1
    }
    return [expr {$from eq $to ? 2 : 3}]
  }
  if {$from ne "free" && $to ne "free"} {
    return [expr {$from eq $to ? "4s" : "4d"}]
  }
  if {$from eq "free" && $to ne "free"} {
    return 5g
  }
  if {$from ne "free" && $to eq "free"} {
    return 5f
  }
  return 6
}

# ==============================================================================
# units
# ==============================================================================
# The unit patterns are those of the clock tree report, with the top's reset
# register named outright, so that any other cell at the top fails.
set units {
  ingest          {^u_ingest\.}
  {lane %s}       {^g_lane\[([0-9]+)\]\.}
  rounder         {^u_round\.}
  retirement      {^u_retire\.}
  compare         {^u_compare\.}
  registers       {^u_regs\.}
  {register port} {^u_cfg_port\.}
  spare           {^spare_}
  top             {^rst_n_q\$}
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {label pattern} $::units {
    if {[regexp $pattern $name match number]} {
      return [format $label $number]
    }
  }
  return ""
}

proc unit_rank {unit} {
  set rank 0
  foreach {label pattern} $::units {
    if {[string match [string map {%s *} $label] $unit]} {
      set number [lindex $unit end]
      return [list $rank [expr {[string is integer -strict $number] ? $number : 0}]]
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
  expr {$number_left - $number_right}
}

# A chain counts to the unit of its capture register, or to the ports where
# its worst path ends at an output.
proc capture_unit {figures} {
  set end [dict get $figures end]
  if {[get_property $end is_port]} {
    return ports
  }
  set inst [sta::sta_to_db_inst [$end instance]]
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    error "capture register [$inst getName] ([[$inst getMaster] getName]) has no unit"
  }
  return $unit
}

# Parts of each chain's worst path: the hold requirement that the data must
# cover, and the launch, data and hold buffer delays that cover it. The
# derated clocks less the nominal skew and spread give the derate.
set parts {skew spread derate uncertainty margin hold need clock_to_output data buffers over}
set chain_rows {}
set totals {}
set unit_buffers {}
foreach {row label} $rows {
  dict set totals $row [dict create chains 0 buffers 0 area 0.0 masters {} values {}]
}
dict for {root figures} $paths {
  if {[catch {classify $root $figures} row]} {
    lappend failures "$root: $row"
    continue
  }
  if {[catch {capture_unit $figures} unit]} {
    lappend failures "$root: $unit"
    continue
  }
  foreach key {launch capture crpr required hold first arrival buffer_delay skew spread slack} {
    set $key [dict get $figures $key]
  }
  set derate [expr {$capture - $launch + $crpr - $skew - $spread}]
  set uncertainty [expr {$required - $capture - $crpr - $hold}]
  set need [expr {$skew + $spread + $derate + $uncertainty + $margin + $hold}]
  set clock_to_output [expr {$first - $launch}]
  set data [expr {$arrival - $first - $buffer_delay}]
  set over [expr {$clock_to_output + $data + $buffer_delay - $need}]
  if {abs($over - ($slack - $margin)) > 0.01} {
    lappend failures "$root: the parts of its path do not add up to its slack"
    continue
  }
  if {[dict get $figures buffer_count] == 0} {
    lappend failures "$root: its worst path passes no hold buffer"
    continue
  }
  if {![get_property [dict get $figures start] is_port] && ($clock_to_output < 0 || $clock_to_output > 500)} {
    lappend failures "$root: clock to output of [format %.1f $clock_to_output] ps from [bare [dict get $figures start]]"
    continue
  }

  set members [dict get $chains $root]
  dict update totals $row class {
    dict incr class chains
    dict incr class buffers [llength $members]
    foreach buffer $members {
      set master [[dict get $buffers $buffer] getMaster]
      dict lappend class masters [$master getName]
      dict set class area [expr {[dict get $class area] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    dict lappend class values [list $skew $spread $derate $uncertainty $margin $hold $need \
      $clock_to_output $data $buffer_delay $over]
  }
  dict incr unit_buffers [list $row $unit] [llength $members]
  set ends [lmap pin [list [dict get $figures start] [dict get $figures end]] {
    if {[get_property $pin is_port]} {
      string cat port
    } else {
      set found [register $pin]
      expr {[dict exists $found branch] ? [dict get $found branch] : [dict get $found kind]}
    }
  }]
  set common_arrival [dict get $figures common_arrival]
  lappend chain_rows [join [list $row $unit [llength $members] [bare [dict get $figures start]] [bare [dict get $figures end]] \
    {*}[lmap value [list $skew $need $clock_to_output $data $buffer_delay $over] {format %.1f $value}] \
    {*}[lmap label $ends {string map {\\ {}} $label}] {*}[lmap value [list [dict get $figures launch_arrival] [dict get $figures capture_arrival] $spread $derate \
      $uncertainty $margin $hold] {format %.1f $value}] \
    [string map {\\ {}} [dict get $figures common]] [expr {$common_arrival eq "-" ? "-" : [format %.1f $common_arrival]}]] \t]
}

set assigned 0
foreach {row label} $rows {
  incr assigned [dict get $totals $row buffers]
}
if {$assigned != [dict size $buffers]} {
  lappend failures "$assigned of [dict size $buffers] hold buffers assigned to a class"
}

# ==============================================================================
# outputs
# ==============================================================================
proc statistic {values index kind} {
  set column [lmap value $values {lindex $value $index}]
  if {[llength $column] == 0} {
    return -
  }
  if {$kind eq "max"} {
    return [format %.1f [tcl::mathfunc::max {*}$column]]
  }
  format %.1f [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]
}

proc count {names} {
  set counts {}
  foreach name [lsort $names] {
    dict incr counts $name
  }
  return $counts
}

# Columns in left are set flush left, the rest flush right.
proc table {rows left} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set cells {}
    set column 0
    foreach cell $row width $widths {
      lappend cells [format [expr {$column in $left ? "%-*s" : "%*s"}] $width $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 1} {
      lappend lines [string repeat - [string length [lindex $lines 0]]]
    }
  }
  join $lines \n
}

# ---------------------------------------------------------------- tables
set counts [list [list Class Paths Chains Buffers "Area (um2)" Masters]]
set all_masters {}
set all_area 0.0
foreach {row label} $rows {
  set class [dict get $totals $row]
  set names [lmap {master number} [count [dict get $class masters]] {format "%s %d" $master $number}]
  lappend counts [list $row $label [dict get $class chains] [dict get $class buffers] [format %.2f [dict get $class area]] \
    [expr {[llength $names] ? [join $names {, }] : "-"}]]
  lappend all_masters {*}[dict get $class masters]
  set all_area [expr {$all_area + [dict get $class area]}]
}
set names [lmap {master number} [count $all_masters] {format "%s %d" $master $number}]
lappend counts [list total "" [dict size $paths] $assigned [format %.2f $all_area] [join $names {, }]]

set heading [list Class Paths Skew Spread Derate Uncertainty Margin Hold Need Clock-Q Data Buffers Over]
foreach kind {mean max} {
  set lines [list $heading]
  foreach {row label} $rows {
    set line [list $row $label]
    for {set index 0} {$index < [llength $parts]} {incr index} {
      lappend line [statistic [dict get $totals $row values] $index $kind]
    }
    lappend lines $line
  }
  dict set figure_tables $kind [table $lines {0 1}]
}

# ---------------------------------------------------------------- buffers by class and unit
set unit_columns [lsort -command by_unit [lsort -unique [lmap key [dict keys $unit_buffers] {lindex $key 1}]]]
set unit_lines [list [list Class Paths {*}$unit_columns total]]
set unit_sums {}
foreach {row label} $rows {
  set line [list $row $label]
  foreach unit $unit_columns {
    set number [expr {[dict exists $unit_buffers [list $row $unit]] ? [dict get $unit_buffers [list $row $unit]] : 0}]
    dict incr unit_sums $unit $number
    lappend line $number
  }
  lappend unit_lines [list {*}$line [dict get $totals $row buffers]]
}
lappend unit_lines [list total "" {*}[lmap unit $unit_columns {dict get $unit_sums $unit}] $assigned]

# ---------------------------------------------------------------- banks
# Registers behind each gate, which name the banks. Spare registers have
# their clock pins tied off.
set bank_rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    lappend failures "[$inst getName] has no clock net"
  } elseif {[catch {branch_of [$clock getNet]} branch]} {
    lappend failures "[$inst getName]: $branch"
  } elseif {$branch ne "free"} {
    lappend bank_rows [string map {\\ {}} "$branch\t[$inst getName]"]
  }
}

# ==============================================================================
# verdict
# ==============================================================================
foreach {row label} $rows {
  set class [dict get $totals $row]
  set values [dict get $class values]
  puts [format "  %-3s %-27s %5d chains %5d buffers %7.2f um2, need %5s (skew %5s, spread %4s, derate %4s, hold %4s),\
    clock-q %5s, data %5s, buffers %5s" \
    $row $label [dict get $class chains] [dict get $class buffers] [dict get $class area] \
    {*}[lmap index {6 0 1 2 5 7 8 9} {statistic $values $index mean}]]
  set shares [lmap unit $unit_columns {
    expr {[dict exists $unit_buffers [list $row $unit]] ? "$unit [dict get $unit_buffers [list $row $unit]]" : [continue]}
  }]
  if {[llength $shares] > 0} {
    puts "      by unit: [join $shares {, }]"
  }
}
if {[llength $failures] > 0} {
  set shown [lrange $failures 0 9]
  if {[llength $failures] > 10} {
    lappend shown "[expr {[llength $failures] - 10}] more"
  }
  finish FAIL [join $shown {; }]
}

file mkdir [file dirname $report_file]
set channel [open [file rootname $report_file].tsv w]
puts $channel [join {class unit buffers start end skew need clock_to_output data buffer_delay over launch_branch \
  capture_branch launch_clock capture_clock spread derate uncertainty margin hold common_point common_arrival} \t]
puts $channel [join $chain_rows \n]
close $channel
set channel [open [file rootname $report_file]_banks.tsv w]
puts $channel [join {branch register} \t]
puts $channel [join $bank_rows \n]
close $channel
set channel [open [file rootname $report_file]_units.tsv w]
puts $channel [join [list class {*}$unit_columns total] \t]
foreach line [lrange $unit_lines 1 end] {
  puts $channel [join [lreplace $line 1 1] \t]
}
close $channel
set channel [open $report_file w]
puts $channel "Hold buffer classes of [$block getName] at [string toupper $corner]"
puts $channel ""
puts $channel "Database $::env(ODB_IN), parasitics $::env(SPEF_IN)"
puts $channel "and constraints $::env(SDC_FILE), with the hold exceptions between clk and cfg_clk lifted."
puts $channel "[dict size $buffers] hold buffers in [dict size $chains] chains. Each chain is counted with the worst hold"
puts $channel "path through it. Times are in ps."
puts $channel ""
puts $channel [table $counts {0 1 5}]
puts $channel ""
puts $channel "Mean over the worst paths of the chains"
puts $channel ""
puts $channel [dict get $figure_tables mean]
puts $channel ""
puts $channel "Maximum over the worst paths of the chains"
puts $channel ""
puts $channel [dict get $figure_tables max]
puts $channel ""
puts $channel "Buffers by class and unit"
puts $channel ""
puts $channel "A chain counts to the unit of the register that captures its worst path, or to the ports where"
puts $channel "that path ends at an output port."
puts $channel ""
puts $channel [table $unit_lines {0 1}]
puts $channel ""
puts $channel "Need is the time that the data must take from the launch clock pin. It is the sum of skew,"
puts $channel "spread, derate, uncertainty, the margin of $margin ps and the hold time. Skew is the nominal capture"
puts $channel "clock arrival less the launch clock arrival, each midway between early and late. Spread is the"
puts $channel "rest of the nominal difference beyond the common point, which the pin capacitance ranges of the"
puts $channel "libraries cause, and derate is what the derates add after the reconvergence credit. Clock-Q is"
puts $channel "the clock to output time of the launch register (zero from a port), Data is the path delay"
puts $channel "without hold buffers and Buffers is the delay of the hold buffers on the path, all three with"
puts $channel "the derates. Over is Clock-Q + Data + Buffers - Need, the slack beyond the margin."
close $channel

finish PASS [format "%d hold buffers in %d chains at %s, each in a class, table in %s" \
  [dict size $buffers] [dict size $chains] [string toupper $corner] $report_file]

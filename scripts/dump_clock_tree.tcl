# ------------------------------------------------------------------------------
# dump_clock_tree.tcl : clock tree cells and sinks as a table
# ------------------------------------------------------------------------------
set name dump_clock_tree

proc finish {verdict message} {
  puts "$verdict $::name: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach setting {ODB_IN TREE_FILE TECH_LEF SC_LEF MACRO_LEF} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    finish FAIL "not run: setting $setting is missing"
  }
}
if {![file exists $::env(ODB_IN)]} {
  finish FAIL "not run: missing $::env(ODB_IN)"
}
set clocks {clk cfg_clk}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# tree walk
# ==============================================================================
proc bare {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Buffers and inverters pass the clock from A to Y, a clock gate from CLK to
# GCLK. A register is any other cell that takes the net on its CLK pin.
proc tree_output {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {$pin eq "CLK" ? "GCLK" : ""}]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [expr {$pin eq "A" ? "Y" : ""}]
  }
  return ""
}

# Cells by name, each with clock, master, level, position, driver and the
# number of gates on its way from the port.
set cells {}
set sinks {}
set strays {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    finish FAIL "not run: no port $clock with a net in $::env(ODB_IN)"
  }
  set queue [list [list [$port getNet] 0 $clock 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level driver gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [bare [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [dict create clock $clock pin $inst_name/$pin master $master kind macro level $level \
          x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] driver $driver]
        continue
      }
      set output [tree_output $inst $pin]
      if {$output eq ""} {
        if {$pin eq "CLK"} {
          lassign [centre $inst] x y
          lappend sinks [dict create clock $clock cell $inst_name master $master kind register level $level \
            x $x y $y driver $driver]
        } else {
          lappend strays "$inst_name/$pin ($master)"
        }
        continue
      }
      if {[dict exists $cells $inst_name]} {
        continue
      }
      lassign [centre $inst] x y
      set below [expr {[string match ICG* $master] ? $gates + 1 : $gates}]
      dict set cells $inst_name [dict create clock $clock master $master level [expr {$level + 1}] \
        x $x y $y driver $driver gates $gates]
      set output_net [[$inst findITerm $output] getNet]
      if {$output_net ne "NULL"} {
        lappend queue [list $output_net [expr {$level + 1}] $inst_name $below]
      }
    }
  }
}
if {[llength $sinks] == 0} {
  finish FAIL "no register or macro clock pin below [join $clocks {, }]"
}

# ==============================================================================
# kinds
# ==============================================================================
# The padding and memory buffers are known by the names that the clock stage
# gives them, every other buffer by its place in the tree. A pad that took
# registers onto a net of its own stays a pad.
set drives_registers {}
foreach sink $sinks {
  if {[dict get $sink kind] eq "register"} {
    dict set drives_registers [dict get $sink driver] 1
  }
}

proc kind_of {inst_name item} {
  set master [dict get $item master]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern kind} {clkpad_* pad clkdelay_* pad clkbuf_memory_* memory cfg_clk_delay_* delay} {
    if {[string match $pattern $inst_name]} {
      return $kind
    }
  }
  set driver [dict get $item driver]
  if {$driver eq [dict get $item clock] || [string match cfg_clk_delay_* $driver]} {
    return root
  }
  if {[dict exists $::drives_registers $inst_name]} {
    return leaf
  }
  expr {[dict get $item gates] == 0 ? "top" : "branch"}
}

# ==============================================================================
# table
# ==============================================================================
# Registers are summed up per driving cell, at their centroid, and take the
# master that most of them have.
set groups {}
foreach sink $sinks {
  if {[dict get $sink kind] ne "register"} {
    continue
  }
  set key [list [dict get $sink clock] [dict get $sink driver]]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create level [dict get $sink level] count 0 x 0.0 y 0.0 masters {}]
  }
  dict with groups $key {
    incr count
    set x [expr {$x + [dict get $sink x]}]
    set y [expr {$y + [dict get $sink y]}]
    dict incr masters [dict get $sink master]
  }
}

set rows {}
foreach clock $clocks {
  set box [[$block findBTerm $clock] getBBox]
  lappend rows [list $clock $clock - port 0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] - 1]
}
dict for {inst_name item} $cells {
  dict with item {
    lappend rows [list $clock $inst_name $master [kind_of $inst_name $item] $level $x $y $driver 1]
  }
}
dict for {key group} $groups {
  lassign $key clock driver
  dict with group {
    set master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    lappend rows [list $clock $driver/registers $master register $level [expr {$x / $count}] \
      [expr {$y / $count}] $driver $count]
  }
}
foreach sink $sinks {
  if {[dict get $sink kind] eq "macro"} {
    dict with sink {
      lappend rows [list $clock $pin $master macro $level $x $y $driver 1]
    }
  }
}
set rows [lsort -integer -index 4 [lsort -dictionary -index 1 $rows]]

file mkdir [file dirname $::env(TREE_FILE)]
set table [open $::env(TREE_FILE) w]
puts $table "# clock trees of [join $clocks {, }] in $::env(ODB_IN), written by make clock-tree-picture"
puts $table [join {clock name master kind level x_um y_um driver count} \t]
foreach clock $clocks {
  foreach row [lsearch -all -inline -exact -index 0 $rows $clock] {
    lassign $row clock inst_name master kind level x y driver count
    puts $table [join [list $clock $inst_name $master $kind $level [format %.3f $x] [format %.3f $y] $driver $count] \t]
  }
}
close $table

# ==============================================================================
# summary
# ==============================================================================
foreach clock $clocks {
  set counts {}
  set levels {}
  foreach row $rows {
    lassign $row row_clock inst_name master kind level x y driver count
    if {$row_clock eq $clock && $kind ne "port"} {
      dict incr counts $kind $count
      lappend levels $level
    }
  }
  puts [format "  %-8s levels %d to %d, %s" $clock [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]]
}
if {[llength $strays] > 0} {
  puts [format "  %d other pins on clock nets, such as %s" [llength $strays] [lindex $strays 0]]
}
finish PASS "[llength $rows] rows in $::env(TREE_FILE)"

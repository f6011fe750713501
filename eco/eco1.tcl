# ------------------------------------------------------------------------------
# eco1.tcl : CTRL.LOG_SKIP_UNVERIFIED on spare cells
# ------------------------------------------------------------------------------
# The patched synthesis changes the next state of these registers alone: the
# new CTRL bit, the log's write strobe, entry count and overflow bit, and bit 3
# of the register read data (build folder, reports/cones.txt). The new logic
# below is that difference, built from spare cell kinds and attached at those
# registers.

# ==============================================================================
# changed registers
# ==============================================================================
set expected {u_regs.ctrl_log_skip_unverified* u_compare.log_write* u_compare.log_entries* u_compare.log_overflow*
              u_regs.read_data?3?*}
set in [open $::env(ECO_CONES)]
set changed {}
while {[gets $in line] >= 0} {
  if {[regexp {^(new|reads|removed|differs)\s+(\S+)} $line -> kind register]} {
    set known 0
    foreach pattern $expected {
      if {[string match $pattern $register]} {
        set known 1
      }
    }
    if {!$known || $kind in {removed differs}} {
      error "eco: the patched synthesis changes $register ($kind), which this change does not cover"
    }
    lappend changed $register
  }
}
close $in
foreach pattern $expected {
  if {[lsearch -glob $changed $pattern] < 0} {
    error "eco: the patched synthesis leaves $pattern unchanged"
  }
}
puts "eco: [llength $changed] registers change"

# ==============================================================================
# base nets, found from named registers
# ==============================================================================
set ctrl_bit0 [eco_register u_regs.ctrl_e4m3_sat*]
set ctrl_bit1 [eco_register u_regs.ctrl_tininess_before*]
set ctrl_bit2 [eco_register u_regs.ctrl_log_enable*]

# ---------------------------------------------------------------- clock
# The ungated leaf net that clocks most of the other CTRL bits (the tree
# builder may give one bit a neighbouring leaf).
set leaves {}
foreach flop [list $ctrl_bit0 $ctrl_bit1 $ctrl_bit2] {
  dict lappend leaves [eco_net $flop CLK] [eco_plain [$flop getName]]
}
set clock_net {}
dict for {net flops} $leaves {
  if {[llength $flops] >= 2} {
    set clock_net $net
  }
}
if {$clock_net eq {}} {
  error "eco: no leaf net clocks two of the CTRL bits"
}
eco_check_clock $clock_net
puts "eco: clock of CTRL bit 3 from [$clock_net getName], which clocks [join [dict get $leaves $clock_net] {, }]"

# ---------------------------------------------------------------- CTRL write
# Bit 1 resets to 0 like the new bit, so its next-state gate gives the write
# strobe, its complement and the reset term: rst_ok & (we ? data : q) as an
# AO33 of {rst_ok, we_n, q} and {rst_ok, we, data}.
set bit1_gate [eco_gate $ctrl_bit1 D]
if {![string match AO33* [[$bit1_gate getMaster] getName]]} {
  error "eco: CTRL bit 1 is not written through an AO33"
}
if {[eco_unbuffered [eco_net $bit1_gate A1]] ne [eco_unbuffered [eco_net $bit1_gate B1]]} {
  error "eco: CTRL bit 1 has no common reset term"
}
if {[eco_source_register [eco_net $bit1_gate A3]] ne [eco_plain [$ctrl_bit1 getName]]} {
  error "eco: CTRL bit 1 does not hold through A3"
}
if {![string match u_regs.access_data\\\[1\\\]* [eco_source_register [eco_net $bit1_gate B3]]]} {
  error "eco: CTRL bit 1 does not load access_data\[1\] through B3"
}
set write_strobe   [eco_unbuffered [eco_net $bit1_gate B2]]
set write_strobe_n [eco_unbuffered [eco_net $bit1_gate A2]]
set reset_sync     [eco_register u_regs.u_reset_sync.q*]
set in_reset       [eco_net $reset_sync QN]
if {[eco_source_register [eco_net $bit1_gate A1]] ne [eco_plain [$reset_sync getName]]} {
  error "eco: CTRL bit 1's reset term is not the synchronized cfg reset"
}
set data3_n [eco_net [eco_register u_regs.access_data\\\[3\\\]*] QN]

# ---------------------------------------------------------------- log enable
# LOG_ENABLE's loads that reach only the log's registers are the log's write
# control; its own hold term and the read multiplexer keep the plain bit.
set enable_n [eco_net $ctrl_bit2 QN]
set enable {}
set loads {}
set log_loads {}
set read_gate {}
foreach iterm [$enable_n getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set enable [eco_net $inst Y]
    foreach load [$enable getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [list $load 1]
      }
    }
    continue
  }
  lappend loads [list $iterm 0]
}
foreach item $loads {
  lassign $item iterm positive
  set reached [eco_reach $iterm 8]
  set log_only 1
  foreach register $reached {
    if {![string match u_compare.log_* $register]} {
      set log_only 0
    }
  }
  if {$log_only && [llength $reached] > 0} {
    lappend log_loads $item
  } elseif {!$positive && [lsearch -glob $reached u_regs.read_data*] >= 0} {
    set read_gate $iterm
  }
}
if {[llength $log_loads] == 0 || $enable eq {} || $read_gate eq {}} {
  error "eco: LOG_ENABLE's loads are not as expected"
}

# ---------------------------------------------------------------- verdict code
set code0_n [eco_net [eco_register u_compare.verdict_code\\\[0\\\]*] QN]
set code1_n [eco_net [eco_register u_compare.verdict_code\\\[1\\\]*] QN]
set code2_n [eco_net [eco_register u_compare.verdict_code\\\[2\\\]*] QN]

# ---------------------------------------------------------------- read data
# LOG_ENABLE enters read_data[2] in an OR clause with the CTRL read select
# (active low); bit 3 takes the same select. read_data[3] loads its register
# value on the same pin of its own gate as bit 2 does.
set read_pin [[$read_gate getMTerm] getName]
set clause [string index $read_pin 0]
set select_n {}
foreach iterm [[$read_gate getInst] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && $pin ne $read_pin && [string index $pin 0] eq $clause} {
    lappend select_n [eco_unbuffered [$iterm getNet]]
  }
}
if {[llength $select_n] != 1} {
  error "eco: no single CTRL read select beside LOG_ENABLE"
}
set select_n [lindex $select_n 0]

set read_bit2 [eco_register u_regs.read_data\\\[2\\\]*]
set read_bit3 [eco_register u_regs.read_data\\\[3\\\]*]
set read_mux2 [eco_gate $read_bit2 D]
set read_mux3 [eco_gate $read_bit3 D]
set value_pin {}
foreach iterm [$read_mux2 getITerms] {
  if {[$iterm isInputSignal] && [eco_fanin_has [$iterm getNet] [$read_gate getInst] 3]} {
    lappend value_pin [[$iterm getMTerm] getName]
  }
}
if {[llength $value_pin] != 1 || [[$read_mux2 getMaster] getName] ne [[$read_mux3 getMaster] getName]} {
  error "eco: read_data\[2\] and read_data\[3\] are not loaded alike"
}
set value3 [eco_net $read_mux3 $value_pin]

# ==============================================================================
# new logic on spares
# ==============================================================================
# ---------------------------------------------------------------- CTRL bit 3
# skip_n is the flop's QN. next = rst_ok & (we ? data3 : skip), built as
# NOR2(in_reset, AO22(we_n, skip_n, we, data3_n)).
set skip_flop [eco_free_spare SDFHx1 {*}[eco_centre $ctrl_bit1]]
lappend ::eco_used [$skip_flop getName]
set skip_n [odb::dbNet_create $block ${eco_name}_skip_n]
eco_connect $skip_flop QN $skip_n "CTRL bit 3 (LOG_SKIP_UNVERIFIED), inverted"
eco_connect $skip_flop CLK $clock_net "clock of CTRL bit 3"
lappend ::eco_spares [list [$skip_flop getName] [[$skip_flop getMaster] getName] "ctrl_skip register"]

set hold_n [eco_spare AO22x1 ctrl_skip_mux_n [list A1 $write_strobe_n A2 $skip_n B1 $write_strobe B2 $data3_n] Y]
eco_spare NOR2x1 ctrl_skip_next [list A $in_reset B $hold_n] Y [odb::dbNet_create $block ${eco_name}_ctrl_skip_next]
eco_connect $skip_flop D [$block findNet ${eco_name}_ctrl_skip_next] "next state of CTRL bit 3"
eco_scan_insert $skip_flop "CTRL bit 3"

# ---------------------------------------------------------------- log write control
# enable_log = LOG_ENABLE & !(skip & code == 3), with code == 3 as
# c1 & c0 & !c2 from the verdict code flops' complements.
set code_11 [eco_spare NOR2x1 verdict_code_11 [list A $code1_n B $code0_n] Y]
set not_3 [eco_spare NAND2x1 verdict_not_unverified [list A $code_11 B $code2_n] Y]
set enable_log [eco_spare OA22x2 log_enable_effective [list A1 $not_3 A2 $skip_n B1 $enable B2 $enable] Y]
set enable_log_n [eco_spare INVx1 log_enable_effective_n [list A $enable_log] Y]
foreach item $log_loads {
  lassign $item iterm positive
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] [expr {$positive ? $enable_log : $enable_log_n}] \
    "log write control"
}

# ---------------------------------------------------------------- read data bit 3
# value3 | (select & skip) = OA22(value3, NOR2(select_n, skip_n), same).
set read_term [eco_spare NOR2x1 ctrl_read_skip [list A $select_n B $skip_n] Y]
set value3_new [eco_spare OA22x2 read_value_3 [list A1 $value3 A2 $read_term B1 $value3 B2 $read_term] Y]
eco_connect $read_mux3 $value_pin $value3_new "register value bit 3"

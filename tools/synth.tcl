# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the fpc block
# ------------------------------------------------------------------------------
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# Cell libraries first, because the first file sets the time unit (ps).
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# The flow bars every clock gate. Synthesis alone may place the one gate cell
# that turns register enables into gated clocks.
set clock_gate $::env(SYNTH_CLOCK_GATE)
set barred {}
foreach pattern $::env(SYNTH_DONT_USE) {
  if {[string match $pattern $clock_gate]} {
    foreach cell [get_lib_cells $pattern] {
      if {[get_name $cell] ne $clock_gate} {
        lappend barred $cell
      }
    }
  } else {
    lappend barred $pattern
  }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------- design rules
# Registers keep their names and polarity, so that the equivalence check and
# the scan swap pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)

# The instantiated clock gates must survive, also those that are always enabled
# in some configuration.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- clock gating
# Enables of banks on clk become gates. The port registers and the cfg_clk
# domain keep the free clock and their multiplexers.
set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS) \
  -except $::env(SYNTH_GATE_EXCEPT)

# ---------------------------------------------------------------- build
synthesize -stages $out/stages

report_results
report_cell_usage -flat
write_netlist -flat $out/$::env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv
write_hints $out/hints

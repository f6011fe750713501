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
set_dont_use $::env(SYNTH_DONT_USE)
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

# ---------------------------------------------------------------- build
synthesize -stages $out/stages

report_results
report_cell_usage -flat
write_netlist -flat $out/$::env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv

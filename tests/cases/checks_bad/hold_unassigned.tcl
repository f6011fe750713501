# ------------------------------------------------------------------------------
# hold_unassigned.tcl : a hold buffer on no timed path
# ------------------------------------------------------------------------------
# Both pins of the buffer stay open, so no path runs through it and the hold
# class report must fail on it.
make_instance hold_unassigned [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]

# ------------------------------------------------------------------------------
# port_register_unclocked.tcl : unclocked register behind an input port
# ------------------------------------------------------------------------------
# The register's D pin joins the net of issue_tvalid and its clock pin stays
# open, so no clock reaches it. The port part of the tree report must fail on
# it as no register of clk.
set port_net [[[[ord::get_db_block] findBTerm issue_tvalid] getNet] getName]

make_instance port_bad_flop DFFHQNx1_ASAP7_75t_R
connect_pin $port_net port_bad_flop/D
puts "port_bad_flop/D on $port_net, clock pin open"

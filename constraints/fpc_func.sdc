# ------------------------------------------------------------------------------
# fpc_func.sdc : sign-off constraints, functional mode
# ------------------------------------------------------------------------------
# Scan enable is held low in functional mode. The layout constraints leave it
# free so that shift paths through the lane clock gates are repaired for hold.
set_case_analysis 0 [get_ports scan_en]

source constraints/fpc_flow.sdc

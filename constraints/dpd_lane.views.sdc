set ::lane_views 1
source [file join [file dirname [info script]] dpd_lane.func.sdc]

# SCAN ARCS
# The views are written with scan_en free, so that scan_in, scan_en and scan_out keep their arcs and the top times
# its chains through the lanes in shift. Each scan_out reaches its port through an AND with scan_en, which
# functional case analysis would leave with no arc at all.
unset_case_analysis [get_ports scan_en]

set ::lane_views 1
source [file join [file dirname [info script]] dpd_lane.func.sdc]

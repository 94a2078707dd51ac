set ::top_views 1
source [file join [file dirname [info script]] dpd_top.func.sdc]

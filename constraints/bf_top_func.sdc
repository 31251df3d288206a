# Brachiumo-BF top, functional mode with both rails on
set ::bf_mode func
source [file join [file dirname [info script]] bf_top.tcl]

# Brachiumo-BF partition, functional mode
set ::bf_mode func
source [file join [file dirname [info script]] bf_part.tcl]

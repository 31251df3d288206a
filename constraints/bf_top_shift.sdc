# Brachiumo-BF top, scan shift
set ::bf_mode shift
source [file join [file dirname [info script]] bf_top.tcl]

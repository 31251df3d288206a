# Brachiumo-BF top, functional mode with VDD_SA off
set ::bf_mode sa_off
source [file join [file dirname [info script]] bf_top.tcl]

source [file join [file dirname [file normalize [info script]]] spares.tcl]
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

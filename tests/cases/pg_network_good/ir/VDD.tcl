set net VDD
source [file join [file dirname [info script]] .. layout.tcl]

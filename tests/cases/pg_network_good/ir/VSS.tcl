set net VSS
source [file join [file dirname [info script]] .. layout.tcl]

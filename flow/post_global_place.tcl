set ::env(PORT_CELLS_STAGE) release
source [file join [file dirname [info script]] place_ports.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

set ::env(PORT_CELLS_STAGE) anchor
source [file join [file dirname [info script]] place_ports.tcl]

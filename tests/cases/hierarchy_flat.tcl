# The hierarchical case linked flat

source [file join [file dirname [info script]] hierarchy.tcl]
variable hierarchy 0

# Before the clock tree

source $::env(PROJECT_FLOW)/padding.tcl
source $::env(PROJECT_FLOW)/htree.tcl

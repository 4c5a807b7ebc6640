# escan package index

package ifneeded escan 0.1 [list source [file join $dir escan.tcl]]

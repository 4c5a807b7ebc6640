# The tool's model

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]

proc model {name} {
    if {![info exists ::escan::model::$name]} {
        error "the tool's model has no $name"
    }
    set ::escan::model::$name
}

test model_design_and_sizes {the model holds the design, its units and the chain count and length} -body {
    ::test::stitch_case small small
    list [model design] [model dbu] [model chains] [model max_length] [model cells]
} -result {small 1000 2 4 8}

test model_cells_and_limits_in_use {the model holds the default cells and Liberty's fanout limit} -body {
    ::test::stitch_case small small
    list [model lockup_cell] [model tie_high_cell] [model tie_high_pin] [model hold_cells] [model max_fanout]
} -result {sg13g2_dllrq_1 sg13g2_tiehi L_HI {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 8}

test model_cells_from_specification {lockup_cell, tie_high_cell and hold_cells of the specification reach the model} -body {
    ::test::case_open small
    set spec [::test::spec_text "[::test::read_file [::test::spec small]]lockup_cell sg13g2_dllr_1\ntie_high_cell sg13g2_tiehi L_HI\nhold_cells sg13g2_dlygate4sd3_1\n"]
    ::test::stitch $spec
    list [model lockup_cell] [model tie_high_cell] [model tie_high_pin] [model hold_cells]
} -result {sg13g2_dllr_1 sg13g2_tiehi L_HI sg13g2_dlygate4sd3_1}

test model_ports_from_specification {the model holds the ports of the specification} -body {
    ::test::stitch_case two_gates two_gates
    list [model scan_in_ports] [model scan_out_ports] [model scan_enable] [model test_mode] [model test_clock]
} -result {scan_in scan_out scan_en test_mode test_clk}

test model_ids_and_clock_nets {each cell's id and clock net agree with the database} -body {
    ::test::stitch_case clocks clocks
    set problems {}
    for {set id 0} {$id < [model cells]} {incr id} {
        set name $::escan::model::cell($id,name)
        if {$::escan::model::id($name) != $id} {
            lappend problems "id($name) is $::escan::model::id($name), not $id"
        }
        if {$::escan::model::cell($id,clock) ne [::test::net_of $name CLK]} {
            lappend problems "$name clock net is $::escan::model::cell($id,clock), not [::test::net_of $name CLK]"
        }
    }
    set problems
} -result {}

test model_gates_and_segments {the model lists the gates that drive scan cells and the segment names} -body {
    ::test::stitch_case merge merge
    list [lsort [model gates]] [model segments]
} -result {{u_cg_p u_cg_q} bridge}

test model_output_trees_and_fanout {each cell's output tree holds its output pin and the fanout counts the functional loads} -body {
    ::test::case_open fanout
    ::test::stitch [::test::spec fanout]
    set problems {}
    foreach name {u_hub l0 r3} loads {8 1 1} {
        if {[::test::model_cell $name fanout] != $loads} {
            lappend problems "$name fanout is [::test::model_cell $name fanout], not $loads"
        }
        lassign [::test::model_cell $name out_xy] x y
        if {[::cost::distance [list $x $y] [::test::model_cell $name tree]] > 0.01} {
            lappend problems "$name output tree does not reach its output pin"
        }
    }
    set problems
} -result {}

test model_chain_elements_match_netlist {each chain's elements in the model, latch names too, are the chain in the netlist} -body {
    ::test::stitch_case two_gates two_gates
    set traced [lindex [::test::traced [::test::spec two_gates]] 0]
    set netlist [lmap element [dict get $traced elements] {lindex $element 1}]
    set model [lmap element $::escan::model::chain(0,elements) {
        expr {[lindex $element 0] eq "latch" ? [lindex $element 1] : $::escan::model::cell([lindex $element 1],name)}
    }]
    expr {$netlist eq $model ? "same" : "netlist $netlist, model $model"}
} -result same

::test::finish

# The flow's chain tracer (flow/scan_chains.tcl), which writes the chain
# lengths of each finished full-size variant

source [file join [file dirname [file normalize [info script]]] .. lib setup.tcl]
source [file join $::test::root flow scan_chains.tcl]

# Put COUNT delay cells in series between a port's net and all its loads
proc ::test::delay_string {port count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master tracer_delay_$k]
        set out [odb::dbNet_create $block tracer_net_$k]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        set net $out
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

test flow_tracer_follows_nine_delay_cells {a scan-in port with nine delay cells before its first flop traces to the same chain} -body {
    ::test::stitch_case flow_like flow_like
    set before [lindex [scan_trace_chain {scan_in[{}]} 0] 0]
    ::test::delay_string {scan_in[0]} 9
    lassign [scan_trace_chain {scan_in[{}]} 0] flops throughs port
    list [expr {$flops eq $before}] [llength [lsearch -all $throughs tracer_delay_*]] $port
} -result {1 9 {scan_out[0]}}

test flow_tracer_fails_on_a_cut_link {a chain cut after its scan-in port gives FLW-0912} -body {
    ::test::stitch_case flow_like flow_like
    set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    catch {scan_trace_chain {scan_in[{}]} 0} message
    string match *FLW-0912* $message
} -result 1

test flow_spec_reads_tool_only_commands {the flow reads a specification that also clones gates and sets the gating order} -body {
    set path [::test::write_file flow_spec.tcl [join {
        "chains 4" "max_length 20" "scan_ports scan_in scan_out" "scan_enable scan_en"
        "test_mode test_mode" "test_clock test_clk" "clone_gates 150 16" "gating_order contiguous"
    } \n]\n]
    set spec [scan_read_spec $path]
    list [dict get $spec chains] [dict get $spec max_length] [dict get $spec enable]
} -result {4 20 scan_en}

::test::finish

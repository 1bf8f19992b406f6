# Worst slack at the unit's port groups in mode func at one corner, either on
# the unit's hand-off timing model or flat on both final netlists with their
# parasitics, so that the model can be held to flat timing

source [file join [file dirname [info script]] .. platform.tcl]

if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

set source $::env(PORT_SOURCE)
set corner $::env(PORT_CORNER)
set out $::env(HANDOFF_OUT)
set slice_out $::env(HANDOFF_SLICE_OUT)
set table $::env(PORT_TABLE)
set sdc $out/dsu_top_func.sdc

# Port names and widths of the unit, from its netlist
set handle [open $out/dsu_top.v]
set text [read $handle]
close $handle
set body [string range $text [string first "module dsu_top" $text] [string first "wire " $text]]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline {(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $body] {
    dict set ports $name [list $direction [expr {$msb eq "" ? 0 : $msb}]]
}

platform_read_libs $corner
if {$source eq "model"} {
    # The model stands in a wrapper with the unit's ports
    read_liberty $out/dsu_top_$corner.lib
    set wrapper [file rootname $table].v
    set handle [open $wrapper w]
    set declarations {}
    set connections {}
    dict for {name info} $ports {
        lassign $info direction msb
        lappend declarations "  $direction [expr {$msb ? "\[$msb:0\] " : ""}]$name;"
        lappend connections ".$name\($name\)"
    }
    puts $handle "module unit_model ([join [dict keys $ports] {, }]);\n[join $declarations \n]\n  dsu_top u_unit ([join $connections {, }]);\nendmodule"
    close $handle
    read_verilog $wrapper
    link_design unit_model
} else {
    read_verilog $slice_out/dsu_slice.v
    read_verilog $out/dsu_top.v
    link_design dsu_top
    read_spef $out/dsu_top_$corner.spef
    foreach instance [lsort [lmap cell [get_cells -filter "ref_name == dsu_slice" *] {get_full_name $cell}]] {
        read_spef -path $instance $slice_out/dsu_slice_$corner.spef
    }
}

# The hand-off constraints. On the model, whose clock pin is the unit's, each
# budget's reference pin becomes its arrival at this corner, late for the
# latest input and the earliest output and early for the others, as the
# timer takes a reference pin. The model already holds the derates of the
# unit's own paths.
set references {}
set handle [open $out/dsu_top_clock_reference.txt]
foreach line [lrange [split [read $handle] \n] 1 end] {
    if {[llength $line] == 7} {
        lassign $line clock row_corner mean arrival early late pin
        dict set references $clock $row_corner [list $early $late]
    }
}
close $handle
if {$source eq "model"} {
    set handle [open $sdc]
    set constraints [read $handle]
    close $handle
    set pattern {(set_(input|output)_delay) -clock (\w+) -reference_pin \[get_pins \{[^\}]*\}\] (-max|-min) (\[expr \{[^\}]*\}\]|\S+)}
    set rewritten ""
    set start 0
    foreach {range command direction clock side value} [regexp -all -indices -inline $pattern $constraints] {
        set words {}
        foreach item [list $command $direction $clock $side $value] {
            lappend words [string range $constraints {*}$item]
        }
        lassign $words command direction clock side value
        lassign [dict get $references $clock $corner] early late
        set arrival [expr {($direction eq "input") == ($side eq "-max") ? $late : $early}]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        append rewritten [string range $constraints $start [expr {[lindex $range 0] - 1}]]
        append rewritten "$command -clock $clock $side \[expr {($value) $sign $arrival}\]"
        set start [expr {[lindex $range 1] + 1}]
    }
    append rewritten [string range $constraints $start end]
    if {[string first "-reference_pin" $rewritten] >= 0} {
        error "a reference pin is left in the model's constraints"
    }
    set model_sdc [file rootname $table].sdc
    set handle [open $model_sdc w]
    puts $handle $rewritten
    close $handle
    read_sdc $model_sdc
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
} else {
    read_sdc $sdc
    foreach macro $::platform_macros {
        set cells [get_lib_cells -quiet */$macro]
        if {[llength $cells]} {
            set_timing_derate -early -cell_delay 0.90 $cells
            set_timing_derate -late -cell_delay 1.10 $cells
        }
    }
}

proc worst {delay args} {
    set least ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return [expr {$least eq "" ? "-" : [format %.1f $least]}]
}

set groups {
    shader_in {req_valid req_data[*] rsp_ready}
    shader_out {req_ready rsp_valid rsp_data[*]}
    l2_in {l2_req_credit l2_rsp_valid l2_rsp_tag[*] l2_rsp_data[*]}
    l2_out {l2_req_valid l2_req_write l2_req_addr[*] l2_req_be[*] l2_req_data[*] l2_req_tag[*] l2_link_up}
    ahb_in {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hrst_n}
    ahb_out {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
    bist_in {bist_start}
    test_out {scan_out[*] bist_done bist_fail[*]}
}
set handle [open $table w]
puts $handle "group corner setup_ps hold_ps"
dict for {group names} $groups {
    set objects [get_ports $names]
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    set line "$group $corner [worst max $side $objects] [worst min $side $objects]"
    puts $handle $line
    puts $line
}
close $handle

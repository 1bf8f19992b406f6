# Scan chains stitched by placement, sourced after global placement

set block [ord::get_db_block]

proc scan_port_bits {prefix} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[scan_centre $inst] $inst]
    }
}
set scan_inputs [scan_port_bits scan_in]
set scan_outputs [scan_port_bits scan_out]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || [llength $scan_outputs] != $chain_count} {
    error "expected as many scan_out as scan_in bits, found $chain_count and [llength $scan_outputs]"
}

# Order
#
# The flops are cut by height into one band per chain, with equal counts.
# Each band is cut into an even number of strips, which the chain walks
# right to left and back, so that both ends of the chain lie near the port
# edge on the right.
set strips_per_chain 8
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set order {}
    for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
        set strip_first [expr {$strip * [llength $band] / $strips_per_chain}]
        set strip_last [expr {($strip + 1) * [llength $band] / $strips_per_chain - 1}]
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer -index 0 $direction [lrange $band $strip_first $strip_last]] {
            lappend order [lindex $entry 2]
        }
    }
    lappend chains $order
}

# Port paths
#
# The RTL passes scan_in straight to scan_out, so each scan_out port is
# driven through buffers from its scan_in port. The port buffers at both
# ends are kept and the buffers between them removed, then the chain is
# strung between the two.
proc scan_port_path {in_bterm out_bterm} {
    set in_net [$in_bterm getNet]
    set net [$out_bterm getNet]
    set path {}
    while {$net ne $in_net} {
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            error "no buffer path from [$in_bterm getName] to [$out_bterm getName]"
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} {
            error "[$out_bterm getName] is driven by [$inst getName], not by a buffer from [$in_bterm getName]"
        }
        set path [linsert $path 0 $inst]
        set net [$input getNet]
    }
    if {![llength $path]} {
        error "[$in_bterm getName] and [$out_bterm getName] share a net"
    }
    return $path
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $slice_build/scan_chains_place.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_bterm [lindex $scan_inputs $chain]
    set out_bterm [lindex $scan_outputs $chain]
    set path [scan_port_path $in_bterm $out_bterm]
    set tail [lindex $path end]
    if {[llength $path] > 1} {
        set head_net [[[lindex $path 0] findITerm Y] getNet]
    } else {
        set head_net [$in_bterm getNet]
    }
    foreach inst [lrange $path 1 end-1] {
        set dropped [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$dropped getITerms]] == 0 && [llength [$dropped getBTerms]] == 0} {
            odb::dbNet_destroy $dropped
        }
    }

    set previous $head_net
    foreach inst [lindex $chains $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [scan_output_net $inst]
    }
    set tail_input [$tail findITerm A]
    set dropped [$tail_input getNet]
    $tail_input disconnect
    $tail_input connect $previous
    if {$dropped ne "NULL" && [llength [$dropped getITerms]] == 0 && [llength [$dropped getBTerms]] == 0} {
        odb::dbNet_destroy $dropped
    }

    set length [llength [lindex $chains $chain]]
    puts "scan chain $chain: [$in_bterm getName] to [$out_bterm getName], $length flops"
    puts $chain_file "chain [$in_bterm getName] [$out_bterm getName] $length"
    foreach inst [lindex $chains $chain] {
        puts $chain_file "  [$inst getName]"
    }
}
close $chain_file
file copy -force $slice_build/scan_chains_place.txt $slice_build/scan_chains.txt
odb::dbBoolProperty_create $block scan_stitched 1

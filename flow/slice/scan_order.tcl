# Scan chains re-ordered by clock leaf, sourced once the tree is built
#
# A shift hop between two leaves sees their skew, and at the fast corner a
# hop from QN straight to SI has only the flop's clock-to-output to cover it.
# Each chain keeps its flops and its ends, and takes its flops leaf by leaf,
# in the order in which the placement walk first met each leaf.

set block [ord::get_db_block]

proc scan_read_chains {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            lappend chains [list [lindex $line 1] [lindex $line 2] {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
        }
    }
    close $handle
    return $chains
}

# The input pin that the chain's last flop feeds on its way to scan_out
proc scan_tail_input {out_name} {
    set net [[[ord::get_db_block] findBTerm $out_name] getNet]
    set load ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "no flop drives $out_name"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list $inst $load]
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
}

# Buffers left with no load after the re-stitch
proc scan_drop_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set chains [scan_read_chains $slice_build/scan_chains_place.txt]
set handle [open $slice_build/scan_chains.txt w]
set hops_before 0
set hops_after 0
foreach chain $chains {
    lassign $chain in_name out_name names
    set flops [lmap name $names {$block findInst $name}]
    if {"NULL" in $flops} {
        error "a flop of the chain from $in_name is missing from the database"
    }
    lassign [scan_tail_input $out_name] last tail
    if {$last ne [lindex $flops end]} {
        error "$out_name is not fed by the last flop of its chain"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]

    set order {}
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend order $leaf $flop
        if {$previous ne "" && $leaf ne $previous} {
            incr hops_before
        }
        set previous $leaf
    }
    set flops [concat {*}[dict values $order]]
    incr hops_after [expr {[dict size $order] - 1}]

    set source $head_net
    set dropped {}
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne $source} {
            $scan_input disconnect
            $scan_input connect $source
            lappend dropped [$old getName]
        }
        set source [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $source} {
        lappend dropped [[$tail getNet] getName]
        $tail disconnect
        $tail connect $source
    }
    foreach name [lsort -unique $dropped] {
        scan_drop_unloaded [$block findNet $name]
    }

    puts $handle "chain $in_name $out_name [llength $flops]"
    foreach flop $flops {
        puts $handle "  [$flop getName]"
    }
}
close $handle
puts "scan hops between clock leaves: $hops_before before, $hops_after after"

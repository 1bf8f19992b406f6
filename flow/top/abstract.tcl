# dsu_top on the slice abstract of the views in use
#
# The database keeps the slice abstract that the top was placed with. A top
# placed and routed on one slice pass's views and finished on the next
# pass's would carry the older abstract into its final layout. The seventh
# slice pass's LEF differs from the sixth's only in its obstructions, which
# start 36 nm higher on every layer (the implants and metal of the slice's
# lowest row follow its cells).
#
# With ABSTRACT_STEP=write the routed database is compared with SLICE_LEF.
# The same abstract hands the database on as it is. An abstract with the
# same outline and pins, whose obstructions each lie inside the old ones
# on the same layers, leaves every routed wire legal: the layout goes out
# as DEF, and ABSTRACT_STEP=read reads it again with the new abstract.
# Anything else stops the stage.

source [file join [file dirname [info script]] setup.tcl]

set input $out/$::env(ABSTRACT_IN).odb
set output $out/$::env(ABSTRACT_OUT).odb
set def_file $out/$::env(ABSTRACT_OUT).def
set counts_file $out/$::env(ABSTRACT_OUT).counts

# Outline, pins and obstructions of the LEF that write_abstract_lef wrote, in
# database units: size {w h}, pins {name {layer x0 y0 x1 y1 ...}},
# obstructions {layer box ...}
proc read_slice_abstract {lef dbu} {
    set handle [open $lef]
    set section ""
    set pin ""
    set layer ""
    set size {}
    set pins {}
    set obstructions {}
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        switch -- $key {
            SIZE {
                set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
            }
            PIN {
                set section pin
                set pin [lindex $words 1]
                dict set pins $pin {}
            }
            OBS {
                set section obs
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
                if {$section eq "pin"} {
                    dict lappend pins $pin [list $layer {*}$box]
                } elseif {$section eq "obs"} {
                    dict lappend obstructions $layer $box
                } else {
                    close $handle
                    error "RECT outside a pin or the obstructions in $lef: $line"
                }
            }
            POLYGON - VIA {
                close $handle
                error "unread geometry in $lef: $line"
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set section ""
                } elseif {$section eq "obs" && [llength $words] == 1} {
                    set section ""
                }
            }
        }
    }
    close $handle
    if {$size eq {} || [dict size $pins] == 0} {
        error "no outline or no pins in $lef"
    }
    return [list $size $pins $obstructions]
}

proc layout_counts {block} {
    set wires 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wires
        }
    }
    return [list insts [llength [$block getInsts]] nets [llength [$block getNets]] wires $wires]
}

# The flow's marks on the database, which DEF does not carry
set flow_marks {clock_tree_built scan_stitched}

if {$::env(ABSTRACT_STEP) eq "write"} {
    file delete $def_file $counts_file
    platform_read_lefs
    read_db $input
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster dsu_slice]
    lassign [read_slice_abstract $::env(SLICE_LEF) [$block getDbUnitsPerMicron]] size pins obstructions

    if {$size ne [list [$master getWidth] [$master getHeight]]} {
        error "slice outline [$master getWidth] x [$master getHeight] in the layout, $size in $::env(SLICE_LEF)"
    }
    set layout_pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set layout_pins [$mterm getName] [lsort $boxes]
    }
    if {[lsort [dict keys $layout_pins]] ne [lsort [dict keys $pins]]} {
        error "the slice's pins in the layout differ from $::env(SLICE_LEF)"
    }
    dict for {name boxes} $pins {
        if {[lsort $boxes] ne [dict get $layout_pins $name]} {
            error "slice pin $name differs between the layout and $::env(SLICE_LEF)"
        }
    }
    set layout_obstructions {}
    foreach box [$master getObstructions] {
        dict lappend layout_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set same 1
    if {[lsort [dict keys $layout_obstructions]] ne [lsort [dict keys $obstructions]]} {
        error "slice obstruction layers [lsort [dict keys $layout_obstructions]] in the layout,\
            [lsort [dict keys $obstructions]] in $::env(SLICE_LEF)"
    }
    dict for {layer boxes} $obstructions {
        set old [dict get $layout_obstructions $layer]
        if {[lsort $boxes] eq [lsort $old]} continue
        set same 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set inside 0
            foreach old_box $old {
                lassign $old_box ox0 oy0 ox1 oy1
                if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
                    set inside 1
                }
            }
            if {!$inside} {
                error "new slice obstruction on $layer ($box) reaches outside the one the top was routed with ($old)"
            }
        }
        puts "slice obstruction on $layer: [lsort $old] in the layout, [lsort $boxes] in the views"
    }
    if {$same} {
        puts "slice abstract: the layout's is the views' own"
        # The copy keeps its source's time cut to whole seconds, which make
        # reads as older than the source: touch gives it the copy's own time
        file copy -force $input $output
        exec touch $output
        exit
    }
    set marks {}
    foreach mark $flow_marks {
        if {[odb::dbBoolProperty_find $block $mark] ne "NULL"} {
            lappend marks $mark
        }
    }
    set handle [open $counts_file w]
    puts $handle [list [layout_counts $block] $marks]
    close $handle
    write_def $def_file
    puts "slice abstract: the layout goes out as DEF to be read with the views' abstract"
} elseif {$::env(ABSTRACT_STEP) eq "read"} {
    if {![file exists $def_file]} {
        # The write step handed the database on unchanged
        if {![file exists $output]} {
            error "neither $def_file nor $output"
        }
        exit
    }
    read_lefs
    read_def $def_file
    set block [ord::get_db_block]
    set handle [open $counts_file]
    lassign [read -nonewline $handle] before marks
    close $handle
    set after [layout_counts $block]
    if {$after ne $before} {
        error "the layout read back from DEF has $after, against $before"
    }
    foreach mark $marks {
        odb::dbBoolProperty_create $block $mark 1
    }
    # DEF carries no global connection rules, and without them the final
    # stage's global_connect left 166,182 supply pins on no net (sign-off's
    # grid check on the sixth top pass): the pdn stage's rules again
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    write_db $output
    file delete $def_file $counts_file
    puts "slice abstract: layout read again with $::env(SLICE_LEF): $after"
} else {
    error "ABSTRACT_STEP must be write or read"
}

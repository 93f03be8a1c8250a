set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(TOP_SCAN_MAX_LENGTH)
set west_length $::env(TOP_SCAN_WEST_LENGTH)

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# SCAN FLOPS BY DOMAIN
set dsp_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "clk_dsp"} {
        lappend dsp_flops [list $inst $x $y]
    } elseif {$source eq "cfg_clk"} {
        lappend cfg_flops [list $inst $x $y]
    } else {
        error "scan_stitch: [$inst getName] is clocked from '$source'"
    }
}

# SLICE CHAIN HEADS
# Chain 4s+c enters slice s at its scan_in[c]. The top flops that share the
# chain are put in front of the slice.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cr_slice"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 8} {
    error "scan_stitch: found [dict size $slices] slices"
}
set west_edge [[[dict get $slices 4] getBBox] xMin]

# CHAIN MEMBERS
# Chain 33 takes every cfg_clk flop. Chain 32 takes the clk_dsp flops of the
# west column nearest the scan pins, up to TOP_SCAN_WEST_LENGTH. Every other
# clk_dsp flop joins a slice chain: the slice of its column and half of the
# die, and then one of that slice's four chains by height.
set members [dict create 33 $cfg_flops 32 {}]
set rest {}
foreach flop [lsort -integer -index 1 $dsp_flops] {
    if {[lindex $flop 1] < $west_edge && [llength [dict get $members 32]] < $west_length} {
        dict lappend members 32 $flop
    } else {
        lappend rest $flop
    }
}
set middle [expr {([[[dict get $slices 0] getBBox] yMin] + [[[dict get $slices 4] getBBox] yMax]) / 2}]
set groups {}
foreach flop $rest {
    set column 0
    for {set index 1} {$index < 4} {incr index} {
        if {[lindex $flop 1] >= [[[dict get $slices $index] getBBox] xMin]} {
            set column $index
        }
    }
    set slice [expr {[lindex $flop 2] >= $middle ? $column : $column + 4}]
    dict lappend groups $slice $flop
}
dict for {slice flops} $groups {
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    for {set c 0} {$c < 4} {incr c} {
        dict set members [expr {4 * $slice + $c}] \
            [lrange $flops [expr {$c * $count / 4}] [expr {($c + 1) * $count / 4 - 1}]]
    }
}

# CHAIN ORDER
# Inside a chain the flops snake through 5 um wide columns from west to east.
proc snake {flops} {
    set column [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $flops {
        set index [expr {[lindex $flop 1] / $column}]
        set rank [expr {$index % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
        lappend keyed [list $index $rank [lindex $flop 0]]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# STITCH
# SDFH has only QN, so every link carries its bit inverted.
for {set chain 0} {$chain < 34} {incr chain} {
    set order [snake [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]]

    # A chain must not end on the first stage of a synchronizer
    if {$chain >= 32 && [llength $order]} {
        set last [expr {[llength $order] - 1}]
        for {set k $last} {$k >= 0 && [regexp {stage1_q} [[lindex $order $k] getName]]} {incr k -1} {}
        if {$k < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $head
    }

    if {$chain < 32} {
        set slice [dict get $slices [expr {$chain / 4}]]
        set slice_in [$slice findITerm "scan_in\[[expr {$chain % 4}]\]"]
        if {![llength $order]} continue
        $slice_in disconnect
        [[lindex $order 0] findITerm SI] connect $head
        for {set k 1} {$k < [llength $order]} {incr k} {
            set net [output_net [lindex $order [expr {$k - 1}]] "scan_chain_${chain}_link_$k"]
            [[lindex $order $k] findITerm SI] connect $net
        }
        $slice_in connect [output_net [lindex $order end] "scan_chain_${chain}_tail"]
        continue
    }

    if {![llength $order]} {
        error "scan_stitch: chain $chain has no flops"
    }
    if {[llength $order] > $max_length} {
        error "scan_stitch: chain $chain holds [llength $order] flops, more than $max_length"
    }
    [[lindex $order 0] findITerm SI] connect $head
    for {set k 1} {$k < [llength $order]} {incr k} {
        set net [output_net [lindex $order [expr {$k - 1}]] "scan_chain_${chain}_link_$k"]
        [[lindex $order $k] findITerm SI] connect $net
    }

    # The RTL ties scan_out low. The tie cell goes once nothing else uses it.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set tail [output_net [lindex $order end] "scan_chain_${chain}_tail"]

    # The port gets a buffer of its own beside the chain's last flop, whose
    # output may also feed logic. The flow buffers the other ports before
    # placement, when this one was still tied (run sarabande_cr-1 left
    # scan_out[32] on logic).
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_buffer"]
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm isInputSignal}] 0]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

# The port buffers join the supply nets
global_connect

foreach chain [lsort -integer [dict keys $members]] {
    puts "scan_stitch: chain $chain has [llength [dict get $members $chain]] top flops"
}

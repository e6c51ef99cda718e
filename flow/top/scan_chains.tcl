source [file join [file dirname [info script]] ../common/scan.tcl]

# The port or clock gate output that clocks a register, found by walking back through buffers,
# inverters and clock gates to a port.
proc scan_clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Chains first to first+count-1 take the scan flops clocked from clock_port. Flops behind one
# clock gate stay together, so that a chain changes branch of the clock tree only where it changes
# gate: run 11 stitched the whole domain by location, and its tree stage found 40,547 shift paths
# failing hold, most of them between neighbours behind different gates (up to -121.6 ps). The gate
# groups follow each other from west to east by their centres, each walked in bands, and that
# order is cut into chains of equal length. Shift runs at a tenth of the functional clock, so the
# wires from the south edge's ports to the chains' ends have time to spare.
proc stitch_domain_chains {clock_port first count in_port out_port} {
    set block [ord::get_db_block]
    set groups {}
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[scan_clock_port $inst] ne $clock_port} continue
        lassign [$inst getLocation] x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        incr total
    }
    if {$total < $count} { utl::error FLW 740 "$total scan flops on $clock_port for $count chains" }

    set centres {}
    dict for {clock flops} $groups {
        set sum 0
        foreach flop $flops { incr sum [lindex $flop 1] }
        lappend centres [list $clock [expr {$sum / [llength $flops]}]]
    }
    set band [expr {10 * [$block getDbUnitsPerMicron]}]
    set direction increasing
    set order {}
    foreach centre [lsort -integer -index 1 $centres] {
        lappend order {*}[scan_serpentine [dict get $groups [lindex $centre 0]] $band $direction]
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }

    for {set k 0} {$k < $count} {incr k} {
        set chain [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]

        # End no chain on a synchronizer's first stage.
        if {[string match *first_stage* [[lindex $chain end] getName]]} {
            set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
        }

        set index [expr {$first + $k}]
        set previous [scan_input_net $block "$in_port\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
        }
        scan_drive_port $block "$out_port\[$index\]" $previous
        utl::info FLW 741 "scan chain $index on $clock_port: [llength $chain] flops"
    }
    utl::info FLW 743 "$clock_port: [dict size $groups] clock branches on chains $first to [expr {$first + $count - 1}]"
    return $total
}

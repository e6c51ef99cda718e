# Inputs that the project's own timing checks read the same way: settings
# from the environment, one corner's Liberty files, and a sign-off SPEF in
# the netlist's spelling. Sourced by flat_timing.tcl and clock_slew.tcl.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# The kit's cell libraries of one corner, all three Vt flavours, and the
# SRAM macros' views, which exist at one corner only.
proc corner_cell_libs {lib_dir corner} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

proc macro_libs {lib_dir} {
    return [lsort [concat [glob -nocomplain $lib_dir/fakeram*.lib] [glob -nocomplain $lib_dir/fakeregfile*.lib]]]
}

# A clock gate held open by case analysis (scan_en in shift mode) would pass no rising edge: the
# condition on its falling-only arc disables the default arc. The copies in $folder drop that
# condition, as sign-off's timing views do.
proc read_cell_libs {libs folder} {
    file mkdir $folder
    suppress_msg 1212
    foreach lib $libs {
        if {[string match *_SEQ_* $lib]} {
            set stream [open $lib]
            set text [read $stream]
            close $stream
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set lib $folder/[file tail $lib]
            set stream [open $lib w]
            puts -nonewline $stream $text
            close $stream
        }
        read_liberty $lib
    }
}

# A level's SDC in one mode, as sign-off reads it: against the built tree, with the mode's case
# analysis, from the project's root (the SDC sources files beside it), and with every real clock
# propagated.
proc read_level_sdc {sdc mode root} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set here [pwd]
    cd $root
    uplevel #0 [list source $sdc]
    cd $here
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}

# Sign-off writes a flat layout's SPEF with the divider |, since its names hold slashes. The netlist
# reader escapes those slashes, so the copy at $copy escapes them too and divides by / again. A
# SPEF with another divider is read as it is.
proc spef_for_netlist {file copy} {
    if {[file exists $copy]} { return $copy }
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    if {$divider ne "|"} {
        close $stream
        return $file
    }
    seek $stream 0
    set text [read $stream]
    close $stream
    set text [string map [list "\\/" "\x01"] $text]
    set text [string map [list / "\\/" "\x01" "\\/"] $text]
    regsub -line {^\*DIVIDER\s+\|\s*$} $text {*DIVIDER /} text
    file mkdir [file dirname $copy]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}

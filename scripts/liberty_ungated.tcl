# ============================================================================
# liberty_ungated.tcl : the kit's SEQ libraries as sign-off times clock gates
# ============================================================================

# The kit's clock gates condition their CLK to GCLK arcs on
# "(ENA) + (!ENA * SE)". With scan_en held at 1 in shift, OpenSTA then passes
# no rising edge through a gate, so every register behind one goes untimed
# and out of the mean arrival that sets the port budgets (on make-signoff-9's
# layouts at FF in shift, flat timing found a clock edge at 1,226 of the
# 3,824 cclk registers that sign-off counts; run record make-signoff).
# Sign-off times those registers, so the project's own timing sessions read
# each SEQ library from a copy without that condition, and a library whose
# clock gates lack it fails. Sourced by scripts/flat_timing.tcl and
# scripts/view_common.tcl.
proc ungated_copy {lib dir} {
    set handle [open $lib rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $lib]} {
        set text [zlib gunzip $text]
    }
    set cell ""
    set gates {}
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            if {[string match ICG* $cell]} {
                dict set gates $cell 0
            }
        }
        if {[dict exists $gates $cell]
            && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
            dict incr gates $cell
            continue
        }
        lappend kept $line
    }
    if {![dict size $gates]} {
        error "[file tail $lib] has no clock gate"
    }
    dict for {gate cut} $gates {
        if {$cut == 0} {
            error "$gate in [file tail $lib] has no arc conditioned on (ENA) + (!ENA * SE)"
        }
    }
    set copy $dir/[file rootname [file tail [regsub {\.gz$} $lib {}]]].ungated.lib
    set handle [open $copy w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    return [list $copy [dict size $gates] [tcl::mathop::+ {*}[dict values $gates]]]
}

# The files given, with each SEQ library replaced by its copy in a folder of
# this process under dir. Read them, then call ungated_done.
proc ungated_libraries {files dir} {
    set ::ungated_dir [file join $dir ungated.[pid]]
    file mkdir $::ungated_dir
    set ::ungated_count {0 0}
    set result {}
    foreach file $files {
        if {[regexp {_SEQ_[A-Z]+VT_} [file tail $file]]} {
            if {[catch {ungated_copy $file $::ungated_dir} found]} {
                file delete -force $::ungated_dir
                error $found
            }
            lassign $found copy gates arcs
            lassign $::ungated_count all_gates all_arcs
            set ::ungated_count [list [expr {$all_gates + $gates}] [expr {$all_arcs + $arcs}]]
            lappend result $copy
        } else {
            lappend result $file
        }
    }
    return $result
}

# Removes the copies once read, and says how many arcs were changed
proc ungated_done {} {
    if {[info exists ::ungated_dir]} {
        file delete -force $::ungated_dir
        lassign $::ungated_count gates arcs
        puts "note: $arcs clock-gate arcs of $gates gates read without their enable condition"
    }
}

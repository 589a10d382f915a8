# With scan_en held high, the condition on the ICG cells' first falling arc makes OpenSTA drop their
# unconditional arc, so the gated registers see no rising clock edge in mode shift and drop out of the
# mean clock arrival. The sign-off command reads the kit's sequential libraries without that condition,
# and so do the project's own timing scripts: a copy without it is written into dir, and its path returned.
proc gate_liberty {lib dir} {
    if {[file extension $lib] ne ".lib" || ![string match *_SEQ_* [file tail $lib]]} { return $lib }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} { return $lib }
    file mkdir $dir
    set copy $dir/[file tail $lib]
    set stream [open $copy.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.[pid] $copy
    return $copy
}

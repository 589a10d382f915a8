# Standard cell Liberty of one corner, for every threshold flavour in vt_list.
proc stdcell_libs {corner} {
    global vt_list
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt $vt_list {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files [glob $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    return $files
}

proc stdcell_lefs {} {
    global vt_list
    set dir $::env(FLOW_HOME)/platforms/asap7/lef
    set files [list $dir/asap7_tech_1x_201209.lef]
    foreach vt $vt_list {
        lappend files $dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
    }
    return $files
}

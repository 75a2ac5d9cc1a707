source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]

# The scan flop has two more pins, so the database cannot swap the master in
# place. A new instance takes over the nets, then the name of the old one.
# The timer drops the SDC exceptions on a replaced flop in this session only,
# and every later stage reads the SDC afresh.
proc replace_with_scan_flop {inst scan_master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set scan_iterm [$scan_flop findITerm $pin_name]
        if {$scan_iterm eq "NULL"} {
            error "$name: [$scan_master getName] has no pin $pin_name"
        }
        $scan_iterm connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and flavor. The
# kit's scan flops have no reset pins, so flops with an asynchronous reset
# (the reset synchronizers) stay as they are and are listed. Any other
# register kind would leave a hole in the chains and stops the stage.
set swapped [dict create]
set kept {}
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> kind flavor]} {
        continue
    }
    if {[dict exists $scan_flop_map $kind]} {
        set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $kind]_$flavor"]
        if {$scan_master eq "NULL"} {
            error "the library has no [dict get $scan_flop_map $kind]_$flavor"
        }
        replace_with_scan_flop $inst $scan_master
        dict incr swapped $master_name
    } elseif {[string match DFFASRHQN* $kind]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $kind]} {
        lappend unknown "[$inst getName] ($master_name)"
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] registers have no scan flop, such as [lrange $unknown 0 4]"
}

global_connect
check_supplies

dict for {master_name count} $swapped {
    puts [format "scan flops from %-24s %6d" $master_name $count]
}
figure scan_flops [tcl::mathop::+ 0 {*}[dict values $swapped]]
figure registers_left_out [llength $kept]
set listing [open [file join $build_dir scan_left_out.txt] w]
foreach name [lsort -dictionary $kept] {
    puts $listing $name
    puts "left out of scan: $name"
}
close $listing

write_stage scan 1

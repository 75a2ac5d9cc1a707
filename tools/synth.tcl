# ARGUMENTS
# Words of the form name=value are settings, and the others are sources.
set options [dict create threads 4 memory_libs {} memory_lefs {} parameter {}]
set sources {}
foreach word $argv {
    if {[regexp {^(out|top|sdc|platform|threads|memory_libs|memory_lefs|parameter)=(.*)$} $word -> name value]} {
        if {$name eq "parameter"} {
            dict lappend options parameter $value
        } else {
            dict set options $name $value
        }
    } else {
        lappend sources $word
    }
}
foreach name {out top sdc platform} {
    if {![dict exists $options $name]} {
        error "synth.tcl needs $name=..."
    }
}
set out_dir [dict get $options out]
source [file join [dict get $options platform] platform.tcl]
set_thread_count [dict get $options threads]

# LIBRARIES
# The slow corner times synthesis with LVT and RVT mixed. SLVT stays out
# until timing needs it, because its share of cells is capped. The memories'
# typical-only views come last so that the cells set the units (ps, fF).
foreach lib $platform_libs(SS) {
    if {![string match *_SLVT_* [file tail $lib]]} {
        read_liberty $lib
    }
}
foreach lib [concat [dict get $options memory_libs] $platform_macro_libs] {
    read_liberty $lib
}

read_lef $platform_tech_lef
read_lef $platform_cell_lef
foreach lef [concat [dict get $options memory_lefs] $platform_macro_lefs] {
    read_lef $lef
}
flow_source $platform_rc

# BARRED CELLS
# DFFHQx4 has no scan twin, and the scan swap after the floorplan owns the
# scan flops. Flops and clock gates are LVT only, to keep the clock tree in
# one flavour.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFF*_ASAP7_75t_R DH*_ASAP7_75t_R DL*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# REGISTERS
# Registers keep the names and polarity of the RTL, and constant or equal
# ones stay, so that equivalence and sign-off pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set read_words [list -top [dict get $options top]]
foreach parameter [dict get $options parameter] {
    lappend read_words -parameter $parameter
}
read_rtl {*}$read_words {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
# The mapping depends on the order in which gates are met, some 500 cells
# either way with any change of the RTL, which the placed-cell goal cannot
# absorb. Four draws are built and the best by the estimate is kept.
file mkdir $out_dir
file delete -force [file join $out_dir stages]
synthesize -effort high -tries 4 -stages [file join $out_dir stages]

# NETLIST AND REPORTS
set top [dict get $options top]
write_netlist [file join $out_dir $top.v]
write_register_record -flat [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_design_area > [file join $out_dir area.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 -format end > [file join $out_dir endpoints.txt]
report_checks -path_count 5 > [file join $out_dir paths.txt]
report_results

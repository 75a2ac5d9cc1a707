source [file join [file dirname [file normalize [info script]]] setup.tcl]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# CORE OUTLINE
# Width snaps to whole sites and height to whole rows, so the ratio and the
# utilization land within a fraction of a percent of their targets.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $platform_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
# The outline is frozen once the RTL is. Before that it follows the area.
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {round(sqrt($core_area / $core_aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {round($core_aspect_ratio * $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $platform_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_tracks

# RECEIVE STRIP
# The receive domain's registers and clock gates are held in a strip along
# the west edge, as wide as their area needs at the strip's density. The
# credit return registers join them, so that they too sit by their pins.
set block [ord::get_db_block]
set receive_cells {}
set receive_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [register_domain $inst] ne "rx_clk"} {
        continue
    }
    if {[is_register $inst] || [string match ICG* [$master getName]]} {
        lappend receive_cells $inst
        set receive_area [expr {$receive_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
if {![llength $receive_cells]} {
    error "no register traces its clock to rx_clk"
}
foreach inst [port_registers credit_*] {
    if {$inst ni $receive_cells} {
        lappend receive_cells $inst
        set master [$inst getMaster]
        set receive_area [expr {$receive_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set strip_width [expr {ceil($receive_area / $receive_strip_density / $core_height / $site_width) * $site_width}]
set region [odb::dbRegion_create $block receive_strip]
odb::dbBox_create $region [to_dbu $core_margin] [to_dbu $core_margin] \
    [to_dbu [expr {$core_margin + $strip_width}]] [to_dbu [expr {$core_margin + $core_height}]]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region receive_domain]
foreach inst $receive_cells {
    $group addInst $inst
}

figure standard_cells $cell_count
figure standard_cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_um [format "%.3f x %.3f" $core_width $core_height]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure core_aspect_ratio [format %.4f [expr {$core_height / $core_width}]]
figure receive_strip_um [format "%.3f wide, %d cells, %.1f um2" $strip_width [llength $receive_cells] $receive_area]
figure floorplan_utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_stage floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# Lower-left corners go on the site grid in x, so cut rows end cleanly, and
# on a multiple of 2.16 um in y, the common multiple of the row height and the
# M4 pitch, so that the memories' M4 pins sit on routing tracks.
proc place_on_grid {inst x y orientation} {
    global core_left core_bottom site_width macro_pitch_y macro_halo
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $macro_pitch_y) * $macro_pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    # An instance halo holds margins (left, bottom, right, top), as in DEF.
    set halo [to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macro %-44s %-16s %3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        $orientation [to_um [$box xMin]] [to_um [$box yMin]]]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# DATA MEMORY COLUMN
# Memory d holds word bits 64d+63:64d and is taken in name order. Every one is
# mirrored so that its pins face east. When the core is too short for four in
# one column, they stand two and two in two columns, row by row from the south.
set data_memories [instances_of $data_memory_master]
if {[llength $data_memories] != 4} {
    error "expected 4 instances of $data_memory_master, found [llength $data_memories]"
}
lassign [master_size [lindex $data_memories 0]] memory_width memory_height
set core_height [expr {$core_top - $core_bottom}]
if {4 * $memory_height + 3 * $memory_gap + 2 * $macro_halo <= $core_height} {
    set column_count 1
} else {
    set column_count 2
}
set memories_per_column [expr {4 / $column_count}]
set column_height [expr {$memories_per_column * $memory_height + ($memories_per_column - 1) * $memory_gap}]
set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2}]
set east_column_left [expr {$core_right - $east_band_width - $memory_width}]
set column_left [expr {$east_column_left - ($column_count - 1) * ($memory_width + $pin_channel)}]

foreach memory $data_memories index {0 1 2 3} {
    set column [expr {$index % $column_count}]
    set level [expr {$index / $column_count}]
    set x [expr {$column_left + $column * ($memory_width + $pin_channel)}]
    set y [expr {$column_bottom + $level * ($memory_height + $memory_gap)}]
    place_on_grid $memory $x $y MY
}

# ROUTE TABLES
# A row in the north half under the tracker and hop choice band, a channel
# east of the receive strip, each with a pin channel on its east side.
set tables [instances_of $route_table_master]
if {[llength $tables] != 3} {
    error "expected 3 instances of $route_table_master, found [llength $tables]"
}
lassign [master_size [lindex $tables 0]] table_width table_height
set table_bottom [expr {$core_top - $north_band_depth - $table_height}]
if {$table_bottom < $core_bottom + $core_height / 2} {
    error "the route tables would reach below the north half"
}
set strip [lindex [[$block findRegion receive_strip] getBoundaries] 0]
set table_left [expr {[to_um [$strip xMax]] + $pin_channel}]
foreach table $tables {
    place_on_grid $table $table_left $table_bottom MY
    set table_left [expr {$table_left + $table_width + $pin_channel}]
}

# SIDEBAND MEMORY
# Just west of the column with its pins facing it across a channel, at the
# column's south end, beside the look-ahead and request logic that read it.
# It is kept out of the middle of the core, where the static drop peaks.
set sideband [instances_of $sideband_memory_master]
if {[llength $sideband] != 1} {
    error "expected 1 instance of $sideband_memory_master, found [llength $sideband]"
}
lassign [master_size $sideband] sideband_width sideband_height
set sideband_left [expr {[to_um [[[lindex $data_memories 0] getBBox] xMin]] - $pin_channel - $sideband_width}]
place_on_grid $sideband $sideband_left $column_bottom MY

check_macros
figure data_memory_columns $column_count
write_stage macros

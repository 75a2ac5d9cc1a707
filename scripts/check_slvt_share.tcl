set share_limit 0.25

read_db $env(CHECK_DB)
set block [ord::get_db_block]

# CELLS BY FLAVOUR
# Fill, decap and tap cells and the macros are left out. Every other
# instance counts, clock and tie cells included.
set counted 0
set left_out 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        puts "FAIL SLVT share: [$inst getName] is a [$master getName], of no known flavour"
        exit 1
    }
    dict incr flavours $flavour
    incr counted
}
if {$counted == 0} {
    puts "FAIL SLVT share: no standard cells in $env(CHECK_DB)"
    exit 1
}

# VERDICT
set share [expr {double([dict get $flavours SL]) / $counted}]
set figure [format "%.2f%% (%d of %d cells, LVT %d, RVT %d, %d fill, tap and macro instances left out)" \
    [expr {100 * $share}] [dict get $flavours SL] $counted [dict get $flavours L] [dict get $flavours R] $left_out]
if {$share > $share_limit} {
    puts "FAIL SLVT share: $figure, above [expr {round(100 * $share_limit)}]%"
    exit 1
}
puts "PASS SLVT share: $figure"

read_db $env(CHECK_DB)
set db [ord::get_db]

# Every third logic cell takes its SLVT twin, a share of about 33%.
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        continue
    }
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [incr index] % 3} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        error "no SLVT twin for [$inst getName] ([$master getName])"
    }
    incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $env(CHECK_OUTPUT)

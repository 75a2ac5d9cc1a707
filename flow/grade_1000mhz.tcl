# 1.0 GHZ GRADE
# Sourced at the end of settings.tcl when the flow builds the 1.0 GHz grade.
# Everything else, the floorplan, pins, grid, spare cells and scan among it,
# is the 900 MHz grade's.

# SLVT CELLS
# Synthesis maps to LVT and RVT as in the 900 MHz grade. From placement on,
# setup repair may change a logic cell on a failing path to its SLVT twin,
# so that SLVT cells stand only where a path needs them. Registers, clock
# gates and clock buffers stay LVT, so the clock tree and the registers'
# timing arcs are those of the 900 MHz grade.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}
lappend register_dont_use DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DH*_ASAP7_75t_SL DL*_ASAP7_75t_SL

# FILL
# SLVT cells sit on their own implant, which the filler placer fills with
# fillers of the same flavour only.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

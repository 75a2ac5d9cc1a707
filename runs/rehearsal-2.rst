rehearsal-2: the metal-only change on release 1.4's layout
==========================================================

Release 1.4 kept the RTL, so its rehearsal sign-off was not required, but
the 900 MHz grade's layout changed (the link delay cells and the M3
reserve of 0.05), so we ran ``make rehearsal-signoff THREADS=8`` in the
release run's clone of c332152, on its routed database.

The change stage stopped before sign-off::

    figure eco_nets_changed             11
    Viol/Layer          M2
    Metal Spacing        1
        Completing 100% with 0 violations.
    figure router_violations            0
    figure eco_cells_changed            0
    metal_eco: net _023652_ was rerouted but did not change
    figure eco_other_nets_rerouted      1
    Error: metal_eco.tcl, 527 the router changed the wires of 1 nets outside the change

The stage took the same six spares as on release 1.3's layout
(runs/rehearsal-1.rst) and routed the 11 changed nets. The router's first
pass left one M2 spacing violation, which it cleared by moving a wire of
net ``_023652_``, a net outside the change. The stage refuses any change to
another net's wires, as the integration notes promise, so it stopped, and
no sign-off of the change ran. On release 1.3's layout the same change
rerouted no other net.

The refusal is the stage working as specified: the switch's masks would
have changed on a net that the change file does not name. A change on
release 1.4's layout therefore needs other spares or a hold on the
neighbouring wires, and neither was tried. The 0.05 M3 reserve is not the
cause shown here, since the violation was on M2.

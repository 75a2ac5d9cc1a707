grade-timing-1: release 1.3's layout timed at 1.0 ns
====================================================

Before the 1.0 GHz grade was built, we timed the 900 MHz grade's routed
layout at the grade's core period, to see which paths the grade must fix
and why (plan, section 1.0 GHz speed grade). The command was::

    make grade-timing GRADE=1000mhz GRADE_TIMING_FROM=<build of 9c67654>/flow

``scripts/grade_timing.tcl`` read release 1.3's routed netlist (``eco.v``)
with the flow's own SPEF of it (``eco.spef``), the kit's SS libraries and
the memories' views, and timed ``func`` with propagated clocks and the
grade's constraints: ``constraints/grade_1000mhz.sdc`` ahead of
``constraints/func.sdc``, so a 1.0 ns core period, the bounds that follow
it, and the port budgets in picoseconds as before. It wrote the setup
slack, the failing endpoints counted by the unit of their instance, and the
40 worst paths, one an endpoint (``runs/grade-timing-1.txt``)::

    clock clk period 1000.0 ps
    setup worst slack -85.6 ps
    setup total negative slack -32.2 ns
    setup failing endpoints 1232

Failing endpoints by unit
-------------------------

========================== ======================= ======= =========
unit                       module                  failing worst
========================== ======================= ======= =========
``u_buffer.u_request``     ``request_control``     628     -71.3 ps
``u_buffer.u_lookahead``   ``lookahead``           204     -72.5 ps
``u_route.u_tracker``      ``congestion_tracker``  185     -55.9 ps
``u_route.u_hop``          ``hop_choice``          64      -59.5 ps
``u_buffer.u_skip``        ``skip_lookup``         30      -62.6 ps
``u_buffer.u_sideband``    sideband memory         22      -85.6 ps
``u_buffer.u_xbar``        ``xbar_output``         21      -20.8 ps
``u_route.u_queue``        ``route_queue``         17      -35.0 ps
``u_route.u_lookup``       ``route_lookup``        9       -42.3 ps
``u_decode``               ``header_decode``       9       -23.7 ps
``u_buffer.g_data[3]``     data memory 3           8       -57.9 ps
``u_buffer.g_data[2]``     data memory 2           8       -56.3 ps
``u_buffer.g_data[1]``     data memory 1           7       -51.6 ps
``u_buffer.g_data[0]``     data memory 0           7       -28.2 ps
``u_buffer.u_credit``      ``credit_return``       6       -22.9 ps
``u_buffer.u_grant``       ``grant_control``       3       -52.9 ps
``u_buffer.u_read``        ``read_control``        2       -34.2 ps
``u_buffer.u_prefetch``    ``prefetch_bank``       2       -4.2 ps
========================== ======================= ======= =========

No failing endpoint is a port.

Worst paths
-----------

A few of the 40, with their timing points::

    -85.6 ps  u_buffer.u_request.scan_sequence[1][1] -> u_buffer.u_sideband.u_sram/rd_addr_in[7] (48)
    -72.5 ps  u_buffer.u_request.scan_sequence[1][1] -> u_buffer.u_lookahead.flight_address[3] (52)
    -71.3 ps  u_buffer.u_write.g_vc[7].last_header[0] -> u_buffer.u_request.recent[3][4] (44)
    -70.6 ps  u_buffer.u_sideband_buffer.left_slot[3] -> u_buffer.u_request.alloc_req_length[5] (54)
    -63.8 ps  u_route.u_hop.route_overflow -> u_buffer.u_request.g_places[1].g_slot[2].u_fields_gate.u_icg/ENA (48)
    -62.6 ps  u_buffer.u_lookahead.flight_address[3] -> u_buffer.u_skip.overflow_fields[17] (42)
    -59.5 ps  u_route.u_lookup.data_out_vc[1] -> u_route.u_hop.stage_cost[2] (50)
    -57.9 ps  u_buffer.u_grant.granted_entry[0][8] -> u_buffer.g_data[3].u_data.u_sram/rd_addr_in[0] (36)

The worst path runs from request control's scan position of VC 1 through
the look-ahead's read choice to the sideband memory's read address. The
others start at the write buffer's slots, the look-ahead's read in flight,
write control's header numbers, hop choice's result registers and grant
control's granted packets, and end in request control's choice and places,
skip lookup's offer, hop choice's first stage and the data memories' read
address. The plan sorts them into classes by cause, with a next step for
each. None of the 40 ends in the congestion tracker, whose 185 failing
endpoints the run counts but does not list.

What the figures are
--------------------

===================================== ============ ============ ==========
timing of release 1.3's layout        WNS          TNS          failing
===================================== ============ ============ ==========
this timer, 1.111 ns                  +25.0 ps     0            0
this timer, 1.0 ns (grade-timing-1)   -85.6 ps     -32.2 ns     1,232
sign-off, 1.111 ns (release-1.3)      +48.1 ps     0            0
===================================== ============ ============ ==========

* The SPEF is the flow's own extraction and the timer the project's, not
  sign-off's. At 1.111 ns the same timing reads 23 ps less than sign-off
  on this layout, so sign-off would likely read the grade's paths some
  20 ps kinder.
* The memories have typical-only views with a 10% derate, so the 52
  endpoints at memory pins (22 at the sideband memory, 30 at the data
  memories) are estimates.
* The layout is the 900 MHz grade's, repaired for 1.111 ns, with no SLVT
  cell. The figures show what the grade's own repair starts from, not what
  it reaches.
* Only setup at SS in ``func`` was timed. Hold, the FF and TT corners and
  ``shift`` were not, since the grade's hold depends on its own tree and
  repair.

Synthesis trial and the VC count
================================

The first synthesis of the whole block ran on the RTL as it stood at 23:20 on
2026-12-19, at the slow corner with LVT and RVT cells and the memories' typical
views. We ran it at the three accepted VC counts to set ``NUM_VCS``.

========= ======== ====== ============ ==============
NUM_VCS   cells    flops  area (um2)   placed (est.)
========= ======== ====== ============ ==============
8         37,954   10,773 9,673.2      45,018
7         36,462   10,301 9,454.8      not placed
6         34,678   9,829  9,214.6      not placed
========= ======== ====== ============ ==============

Macros are 4,192 um2 of the area at every count. Eight VCs came nearest 50,000
placed instances (45,018 in a trial placement of that netlist), so
``NUM_VCS`` stays at 8. Fewer VCs would move the block further from the
planned size and give nothing back in throughput.

The route unit came out at 15,300 cells against 11,000 in the size estimate.
The congestion tracker alone is about 10,000: each of the 180 network
output and class pairs holds a level, a reservation count and their sum, 13
flops with their update logic. Keeping state only for the 45 network ports
(terminal ports are never costed) and counting reservations up and down in
one adder brought it down from 16,800.

Synthesis missed the period by 39 ps by its own layout estimate:

.. code-block:: text

   -39 ps  u_buffer.u_xbar.xbar_data[*]  -> xbar_data        (register to pin)
   -35 ps  u_route.u_tracker.bus_valid[1] -> group[17].pair[2].cost[3]
   -31 ps  u_buffer.u_grant.grant_vc[0]  -> data memory rd_addr_in
   -31 ps  u_route.u_lookup.data_vc[0]   -> u_hop.stage_best

The first is a port path that synthesis counts from the clock source. It is
met after placement, where the budget counts from the mean clock arrival and
the register sits next to its pin. The others were left to placement, which
met them (see the placement trial).

.. ===========================================================================
.. r11_top_eco_second_round.rst : second ECO round with a partial reroute
.. ===========================================================================

=====================================================
R11 Top: second ECO round on R10, partial reroute (not kept)
=====================================================

What was run
============

``make top-eco-timing`` (``flow/ruyigi_ilv/eco_timing.tcl`` and
``eco_route.tcl``) on R10's routed database, then the final stage on its
result. The round extracted R10's route in a session of its own, held every
placed cell FIRM, and repaired with the first round's margins: 13 buffers
and 1 resized cell for slew (23 pins), 5 buffers, 2 resized cells, 1 clone
and 1 pin swap for setup (27 endpoints, -20.7 ps with the estimate; +3.8 ps
at the end of the repair), 16 hold buffers. 38 cells were new, resized or
moved, and 536 nets lost their wires, most of them the nets of one
partition that a new cell reached.

Routing
=======

The router started from those 536 nets: 1,627 violations after iteration
0, 176 after 1, 9 after 3, 3 from iteration 11 on. The three that stayed
were Rect Only markers on M5 of ``clknet_2_0_0_u_cfg/entry_clk`` at
(132.43, 82.76) um, a register-tree net that no repair had touched and
that the router had torn up beside the new wires. A first attempt ran 39
rounds with them; the second pass of ``eco_route.tcl`` took the net's wire
and wide-wire rule off after 20 rounds and routed it again, and the same
three markers came back after 20 more. A first version of the pass failed
because a Tcl list read of the report dropped the escape in the net's name
(``clknet_2_0_0_u_cfg\/entry_clk``, as the database holds it).

Result
======

The flow's final report (its own extraction) read:

======  ==========  ===========  ==========
Corner  WNS (ps)    TNS (ps)     WHS (ps)
======  ======  ==========  ===========
slow    -53.4       -2,600.8     +22.4
fast    +120.3      0            +2.3
======  ==========  ===========  ==========

with 88 slew misses at SS, up to 448.3 ps in the rotator. The worst path
runs ``u_in/beat_phase`` to ``u_rot/rot_llr[343]`` through
``u_rot/place5780``, a BUFx2 with 38 loads whose rerouted net gave 265.8 ps
of delay. The repair had judged the nets that it changed, and the nets it
rerouted, on the global router's estimate, which in the rotator falls far
short of the detailed route.

R11 was not signed off and is not kept: the final stage reads the first
ECO round again (R10). The second round stays as ``make top-eco-timing``,
outside the chain to the final stage.

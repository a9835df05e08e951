.. ===========================================================================
.. r08_top_route_eco.rst : top routed again with hold margin at the partitions
.. ===========================================================================

=================================================
R08 Top routed with partition-input hold margin, ECO, whole sign-off run
=================================================

Cause of the flat hold miss
===========================

Flat timing of R06 (both final netlists, the sign-off's SPEF per copy, FF)
read the hold of ``u_relay_south/west_llr[64]`` to
``u_part0/u_in/in_llr[64]`` as -20.1 ps, against -2.6 ps in the top's own
analysis through the partition's fast view. An sta session of the flat
design and one of the partition alone (its final netlist, FF SPEF and
constraints) gave the capture clock's path:

==========================================  ============  ============
Capture clock, FF                           flat          partition
==========================================  ============  ============
arrival at ``clkbuf_0_clk/A``               163.7 ps      13.7 ps
slew at ``clkbuf_0_clk/A``                  74.8 ps       28.1 ps
``clkbuf_0_clk/A`` to the flip-flop         168.7 ps      163.6 ps
==========================================  ============  ============

The view's arcs assume the edge that the partition saw alone. At the top the
net from ``clock_part_repeater_2`` (which feeds ``u_part0`` and ``u_part1``)
brings the edge to the partition's first clock buffer 24.2 ps after the
repeater's output with 74.8 ps of slew, and the tree from there on is 5.1 ps
slower than alone. 143 endpoints missed hold in flat timing at FF, 138 of
them relay-to-partition inputs (99 into ``u_part0``).

Route stage changes (``flow/ruyigi_ilv/route.tcl``)
===================================================

- The checks at the four partitions' clock pins get a hold uncertainty of
  28 ps (the constraints' 8 ps and 20 ps for the gap above), so that hold
  repair adds delay only where flat timing needs it. A 30 ps hold margin on
  every endpoint had taken 2,728 hold buffers and cost 100 ps of setup (R07).
- Four leaf buffers of the register tree that legalisation had left up to
  30 um from their flip-flops (``clkbuf_3_3_0_clk_regs`` and three others)
  move to their flip-flops' centre; no leaf net is then over 50 ps of clock
  slew at SS (70 ps at TT before, against the limit of 60 ps).
- The ``clk`` port's net loses the trunk rule, whose wide wire broke the M5
  rules at the port (R06: M5.AUX.3 and M5.W.3 in the sign-off's DRC, four
  markers each, and the router's own misses there).

At global route the stage gave setup +28.2 ps at SS and hold -0.4 ps at FF
(one scan-shift endpoint, ``u_relay_south/sp_scale[89]`` SI, which the hold
repair could not move), with 30,373 cells: 2,766 hold buffers in all, 301
more than R07's route stage left, which are the extra margin's.

Detailed route ended after 57 iterations with one violation left: M5
spacing between the trunk net ``clock_part_repeater_2_net`` and
``u_part0``'s edge at (110.6, 99.3) um, the same spot as in R06.

ECO (``flow/ruyigi_ilv/eco.tcl``)
=================================

The ECO extracted the routed database in a session of its own. Before any
change:

=========================  ==========  ==========  ==========
Figure                     SS          FF          TT
=========================  ==========  ==========  ==========
worst setup slack          -67.3 ps    +125.5 ps   +87.9 ps
worst hold slack           +18.2 ps    -6.3 ps     +6.9 ps
=========================  ==========  ==========  ==========

with 110 slew misses over the three corners and the clock pin of ``u_part0``
at 65.4 ps at TT. The worst setup path runs through ``u_in/_2029_``, an
INVx1 whose routed net (29.8 fF) gave 386 ps of slew at SS; the global
router's estimate had kept it within the limit. The worst hold endpoint,
``u_part1/sp_grp[3]``, is judged with the 28 ps above; with the constraints'
8 ps it has +13.7 ps. The clock pins of the partitions arrived 32 ps later
at FF after extraction than the global router's estimate (147.8 ps against
115.6 ps at ``u_part1/clk``).

Repairs: the trunk rule off ``clock_part_repeater_2_net``,
``clock_part_repeater_2`` from BUFx12 to BUFx16f (61.7 ps at TT after),
63 buffers and 7 resized cells for slew with 5% margin, 5 buffers and 3
resized cells for setup (11 endpoints), 33 hold buffers (33 endpoints). With
legalisation 680 cells were new or moved, over the stage's limit of 400 for a
partial reroute, so every signal net was routed again along the guides.

A trial of the partial reroute on the same repairs (limit raised to 5,000, in
a scratch folder) rerouted 1,388 nets: 11,758 violations after the first
round (the full reroute: 28,946), then it stopped in the third round on
``u_rot/rot_llr[228]`` SI without an access point (DRT-1231), a flip-flop
whose net the repairs had not touched. The stage keeps the full reroute for
repairs of this size.

The full reroute gave 28,946 violations after the router's iteration 0,
1,086 after iteration 6 and 366 after iteration 10, most of them in the foot
at x 140 to 160 um, y 0 to 20 um, on M2 to M4 (the report of iteration 10:
end-of-line keep-out 157, shorts 117, spacing 33).

It went on slowly: 258 after iteration 13, 167 after iteration 16, 1,278
after iteration 17 (a round with a wider search), then 243, 208 and 1,595
after iterations 23 to 25, each taking about five minutes. The
reroute was still running when this record was written, so the final stage,
the whole sign-off run and the project's own checks on R08 have not run.
Two lessons for the next route of the top: the slew repair after global
routing does not see the detours of the foot's routed nets (one INVx1 net
went from within the limit to 386 ps), and the foot at x 140 to 160 um,
y 0 to 20 um, is where every reroute converges last; more room there, or
the repair's buffers placed before detailed routing, is the likelier cure
than another ECO.

The sign-off's ``drc`` was run alone on R06's GDS (``signoff run
signoff/ruyigi_ilv.toml --only drc``, 219 of the die's 1,092 windows,
32 minutes): it failed on M5.AUX.3 and M5.W.3, four markers each, all at the
``clk`` port's wide wire at (135.6, 0.2) um, which R08's route stage removes
by taking the trunk rule off that net.

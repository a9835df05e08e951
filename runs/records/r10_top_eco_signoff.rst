.. ===========================================================================
.. r10_top_eco_signoff.rst : ECO with cells held in place, whole sign-off run
.. ===========================================================================

=============================================================
R10 Top: ECO with placed cells held, whole reroute, whole sign-off run
=============================================================

What changed (``flow/ruyigi_ilv/eco.tcl``)
==========================================

R08's ECO had legalised its 101 new cells by moving 579 others, 477 of them
in the bottom rows of the foot where the input ports' hold buffers went,
and its whole reroute had not converged there (208 violations after
iteration 24). This ECO:

- holds every placed cell FIRM from before the incremental global route
  until after legalisation, so that only new and resized cells move;
- adds delay cells in front of each partition input whose hold slack at FF
  is under 21 ps, as long as setup at SS keeps 30 ps (229 cells on 1,612
  inputs), since clock uncertainty on the partitions' clock pins does not
  reach the view's hold checks (see R09);
- routes every signal net again along its guides, as before.

It started from R08's route (setup -67.3 ps at SS, hold -6.3 ps at FF with
its own extraction, 110 slew misses). Repairs: the trunk rule off
``clock_part_repeater_2_net`` and its driver from BUFx12 to BUFx16f,
63 buffers and 7 resized cells for slew, 5 buffers and 3 resized cells for
setup, 33 hold buffers, the 229 delay cells: 330 new cells and 11 resized
or moved, where R08's ECO had 680.

Detailed routing converged in 18 iterations and 78 minutes to no
violation: 30,937 after iteration 0, 1,468 after 3, 61 after 7, 10 after
12, 1 after 16, 0 after 18 (R08's own route: 57 iterations to 1).

Sign-off verdict
================

``signoff run signoff/ruyigi_ilv.toml --record -j 8``: SIGNOFF OPEN,
29 checks passed, open ``slack`` and ``electrical``, both on pending rows.
``drc`` (258 rules, 23.6 minutes), ``routing`` (no rule miss), ``clocks``
(clock-pin slew 36.4 ps at TT), ``lvs``, ``ir``, ``power``, ``levels`` and
``faults`` passed.

======  ======  ==========  ===========  ==========  ===========
Mode    Corner  WNS (ps)    TNS (ps)     WHS (ps)    THS (ps)
======  ======  ==========  ===========  ==========  ===========
func    SS      -31.6       -452.1       +19.5       0
func    TT      +95.3       0            +10.9       0
func    FF      +131.7      0            +1.1        0
shift   SS      +7,484.1    0            +19.5       0
shift   TT      +7,591.3    0            +10.9       0
shift   FF      +7,627.7    0            +1.1        0
======  ======  ==========  ===========  ==========  ===========

- Setup: 38 of 8,789 endpoints miss at SS, worst ``u_in/in_sof`` to
  ``u_rot/rot_llr[394]`` through the start-of-frame broadcast in the
  rotator (a BUFx24 with 120 loads, 141 ps, then a BUFx10 with 41 loads,
  165 ps). The ECO's repair had met setup on R08's route; the whole reroute
  then moved the wires it had been judged on.
- Slew: 8 pins over 320 ps at SS (worst ``u_relay_north/_0646_/Y``,
  343.5 ps), 23 at FF (up to 327.4 ps in the rotator), none at TT.
- Cells 30,703, cell area 4,033.2 um2; wire 527,877 um; power 338.0 mW at
  TT; IR 2.30% VSS, 2.18% VDD.

Own checks on this run
======================

``make checks``: ``latency``, ``xcheck``, ``floorplan_top``, ``slvt`` and
``insertion`` passed; ``flat_timing`` and ``ir_sum`` failed.

- flat_timing: func SS setup -31.62 ps (TNS -452.13 ps), func FF hold
  +0.54 ps, shift FF hold +7.77 ps: flat hold is met across both levels.
- insertion: SS 501.8 ps with a skew of 94.0 ps, FF 342.2 ps with 84.2 ps
  (limits 600 and 100 ps): met. R09 had 107.8 ps at SS; the upsized
  partition repeater and the held placement brought the partitions' clock
  pins within 10.3 ps of each other at SS (19.1 ps in R09).
- ir_sum: VDD 2.571%, VSS 2.747% summed (limit 3%); the top's share, 2.17%
  and 2.30%, is over DR-9's 1.5%.
- slvt: block 15.68%.

A second ECO round that reroutes only the nets it changes follows (R11).

After R11 the final stage was pointed back at this ECO and rebuilt, and the
whole sign-off run (``signoff run signoff/ruyigi_ilv.toml -j 8``, without
``--record``) gave the same figures and SIGNOFF OPEN with 30 checks passed:
``record`` now compares the figures with ``runs/signoff.csv`` and passes.
The worst paths of every mode and corner are in ``r10_top_paths.txt``.

Pictures
========

- ``runs/pictures/ruyigi_ilv_route.png``: R10's routed top (the flow's
  image of ``6_final.odb``, scaled to 720 pixels wide).
- ``runs/pictures/ruyigi_ilv_congestion_r08.png`` and
  ``ruyigi_ilv_congestion_foot_r08.png``: global-route congestion of the
  route stage that R10 starts from (R08's guides), the whole die and the
  spine's foot between the south partitions; the foot's bottom rows, where
  the south-edge ports enter, are the most crowded.
- ``runs/pictures/ruyigi_ilv_ir_VDD.png`` and ``ruyigi_ilv_ir_VSS.png``:
  the sign-off's static drop of R10 (a whole run of the committed state,
  repeated after this record was first written), drawn by
  ``scripts/pictures/ir_map.py`` at 1 um pixels: worst 15.25 mV (2.18%) on
  VDD and 16.10 mV (2.30%) on VSS, at the partitions' supply pins.

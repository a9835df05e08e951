.. ===========================================================================
.. r21_trunk_eco.rst : release 1.1 ECO, router against the clock trunk
.. ===========================================================================

=====================================================================
R21 Release 1.1: the ECO's router against the released clock trunk
=====================================================================

Run on the build folder that R20 left (release 1.0 built and signed off,
the ECO's databases up to its hold stage). Only the ECO's setup stage and
the stages after it ran again.

Why the router did not see the trunk
====================================

R20's sign-off of the ECO reported 1,209 routing violations, most of them
narrow new or rerouted wires 24 nm from the 120 nm M5 (160 nm M6, M7) wires
of the released clock trunk, whose nets carry the non-default rule
``clock_trunk``; the technology's M5 spacing table asks 72 nm beside a wire
wider than 25 nm. The ECO's router reported none, and OpenROAD's
``check_drc`` on the database found none. The checks below used OpenROAD's
detailed-route check (``drt::check_drc``) in scratch sessions; the
committed ``flow/readback/diag_trunk.tcl`` and ``diag_markers.py`` do the
same.

- In a box of 8 x 13 um around one reported pair (``beat_index_high[119]``
  and ``clknet_3_3_0_u_cfg/g_table[0].table_clk`` at 143.7, 124.1 um) of
  R20's second final database, the check found 9 markers. With that one
  trunk net turned into a special net whose special wires copy its three
  wide shapes, it found 30, the reported pair among them. The same shapes as
  special wires of the net left as a plain net changed nothing, nor did a
  check of the same box on a database read from the DEF.
- The database stores the trunk at its true width: the shapes that OpenROAD
  computes from each net's wire paths and rule are 120 nm on M5 and 160 nm
  on M6 and M7, equal to the DEF's. The router's sessions read them
  narrower; it was not traced further in the router's source.
- Die-wide, with every routed net of a non-default rule held as special
  wires (``hold_trunks.tcl``) against as stored:

  =========================================  ==========  ============
  Database                                    as stored   trunk held
  =========================================  ==========  ============
  release 1.0 final (212 nets held)           301         1,624
  R20 setup stage (third run, 210 nets held)  305         3,278
  =========================================  ==========  ============

  Of the ECO's 3,278 markers with the trunk held, 1,809 are not in the
  release's report (1,669 Metal Spacing, 67 end-of-line keep-out, 39 corner
  spacing, 33 end-of-line spacing, 1 short), naming 611 nets. Without the
  hold the ECO has 44 markers that the release does not.
- The held view is stricter than sign-off's: the release passed sign-off's
  routing check (R15, R20) with 1,323 more markers in the held view than as
  stored, mostly parallel runs under 50 nm at 24 nm beside the trunk on M5
  (526 of its 811 Metal Spacing markers) and line ends. A router that sees
  the held trunk therefore routes at least as far from it as sign-off asks,
  and also moves some released wires that sign-off accepted.

What else the ECO had changed on the trunk
==========================================

Comparing the trunk nets' shapes in R20's setup-stage database with the
release's: 204 of the 212 routed nets are unchanged; 5 were routed again by the
ECO (``clknet_0_clk_regs``, ``clknet_2_2_0_clk_regs``,
``clknet_0_u_cfg/g_table[0].table_clk``,
``clknet_3_1__leaf_u_rot/llr_clk``, ``clknet_3_2_0_u_rot/scale_clk``), 2
lost their rule in the clean-up stage, and one, ``clock_part_repeater_3_net``
(the partitions' clock between ``u_part2`` and ``u_part3``), kept every
path and via but had its four short M6 pin stubs widened from the default
width (DEF ``TAPER``) to the rule's 160 nm, which ran them into both
partitions' blockages: sign-off's Short and Rect Only on M6 at their clock
pins. A router session of the ECO rewrote that net; which one was not
traced.

The mend
========

The setup stage (``flow/readback/eco_setup.tcl``) now:

- restores the released wires of the nets in
  ``flow/readback/restore_nets.txt`` (``clock_part_repeater_3_net``) from
  the released top's DEF (``restore_wires.py`` writes them as Tcl data;
  ``rb_restore_wires`` encodes them). On R20's setup-stage database the
  restored net's shapes equal the release's, all 34 paths;
- holds every routed net with a non-default rule as special wires while its
  router runs (``rb_hold_trunks``): a copy of each shape, the global-route
  guides cleared, the net's own wire detached; after the router the copies
  go and the wires are attached again (``rb_release_trunks``);
- buffers the clock-gate enable's long wire with a ``BUFx6f`` beside its
  ``NAND2x2`` driver, in place of R20's ``BUFx4`` halfway along it.

Attempts of the setup stage:

1. The router stopped at once (DRT-0218, guides of a special net): the
   hold now clears the held nets' guides.
2. The router stopped in its third round (DRT-1231, no access point for
   ``u_cfg/g_table[1].entries[73]$_DFF_P_/SE``): the stage now retries as
   the route stage does, and ``flow/readback/setup_pins.txt`` starts with
   that pin, whose net ``net5691`` loses its wires first.
3. Eight rounds: 3,652, 2,316, 2,265, 828, 293, 127, 73, 64 and 62 misses,
   crowded in the rotator's area of the spine (shorts and spacing on M2 to
   M4 among released ``u_rot`` and ``scale_table`` nets). Then the stage's
   own test stopped it: the held net ``u_cfg/entry_clk`` had lost its wire
   in the router. The held nets' wires are now detached during the router's
   session, and the stage runs up to 20 rounds (``RB_SETUP_END_ITER``).
4. Eighteen rounds to 0 misses (3,652 at first, 62 after the eighth, 0 after
   the eighteenth), 70 minutes at 12 threads; no held net had a wire of the
   router's. The corner checks on the extracted route passed: setup +15.7 ps
   at SS, hold +4.5 ps at FF, no slew or capacitance miss
   (``r21_eco_check.txt``). The final database and GDS followed (stages
   6_1 to GDS, 12 minutes). Its final report with the functional
   constraints (``build/readback/eco/reports/final/timing.rpt``) still has
   the clock-gate enable as the worst path at SS, +19.2 ps: the ``NAND2x2``
   now drives 13.7 ps into the ``BUFx6f``, which drives the wire in 27.7 ps,
   and the wire itself takes 54.7 ps (167.7 ps of slew at ``ENA``). Hold at
   FF there is +2.3 ps.

Sign-off of R21's final database
================================

``signoff run signoff/ruyigi_ilv_readback.toml --record -j 11``, 02:37 to
03:30 UTC (excerpt ``r21_signoff.txt``): SIGNOFF FAIL, 27 checks passed,
routing and drc failed, goals open.

- Passed: lock, size, design, structure, coverage, bench, equiv,
  crossings, placement, rtl, gatesim, frozen, grid, parasitics,
  electrical, slack, corners, power, mutants, macros, exceptions, clocks,
  constrained, sdc, ir, lvs, levels. Setup +5.4 ps (worst of every mode
  and corner), hold +4.5 ps, 339.1 mW; R20's -3.8 ps at the clock-gate
  enable is gone.
- Routing: 34 violations, from R20's 1,209 (``violations.txt`` of the
  run's routing folder). Each is between a clock net of the trunk rule,
  which the router held as special wires, and another net: corner spacing
  on M3 (15) and M4 (3), end-of-line spacing and keep-out on M4 (12), and
  metal spacing on M5 and M6 (4, two of them between two trunk nets). The
  router ended at 0 misses: two held nets, both special during its
  session, are not checked against each other, and why it did not count
  the M3 and M4 corner and end-of-line cases beside the held copies was not
  traced. Sign-off's routing check reads the wires back from
  a DEF into a fresh database and holds nets of a non-default rule to the
  LEF's spacing.
- drc: 13 M3 corner-to-corner (M3.S.6) and 6 M4 spacing (M4.S.2) markers
  in the deck's 219 sampled windows, at the routing check's M3 and M4
  places; R20's first final database had none in the same windows.
- Goals: nets rerouted 5,218 against the ECO's goal of 2,900 (R20: 3,735).
  The held trunk made the router move released wires beside it that the
  release had, and sign-off had accepted: the held view is stricter than
  sign-off's (first section). Cells added, removed and resized stayed
  within their goals.

The held view against sign-off's violations: ``diag_trunk.tcl`` with the
trunk held, on R21's final database (171 s at four threads), finds 319
markers, 89 of them not in the release's held report; within 0.1 um of
sign-off's 34 violations it has markers at only 2 (the M5 pair of
``clknet_1_1_0_clk_regs`` and ``rb_branch_net_26710028``, which the
router's last round had not counted either; not traced). The M3 and M4
corner and end-of-line cases beside the held copies, and the pairs of two
held nets, are not seen in the held view, so a router that works in it
cannot repair them.

Also tried, not used: with the non-default rule taken off every net, the
router's check of R21's final database finds 348 markers against the
release's 301, 113 of them not in the release's report; they were not
compared with sign-off's 34.

Own checks on this data
=======================

``make checks-readback``, 03:04 to 03:39 UTC, on the sign-off folder of
the run above: CHECKS PASS.

==============  ======================================================
Check           Result
==============  ======================================================
latency         PASS, 4 far cycles, 4 netlist stages (limit 5)
xcheck          PASS, 0 unknown samples in 1,405 judged cycles
floorplan_top   PASS, utilization 52.88% (53 +- 0.89), channel 8.64 um
slvt            PASS, spine 0.00%, block 15.60% (limit 25%)
insertion       PASS, SS 488.7 ps and 95.9 ps of skew (600, 100)
flat_timing     PASS, setup +3.71 ps at SS, hold +4.51 ps at FF
ir_sum          PASS, VDD 1.617%, VSS 1.591% (limit 3%)
scan            PASS, 20 of 20 top chains, 3,813 flops
==============  ======================================================

CI
==

``.ci/run`` in a fresh clone of commit ``8a77a70`` with an empty HOME
(``env -i PATH=... HOME=$(mktemp -d) bash .ci/run``): passed in 958 s.

A trial of the next step
========================

Not part of the flow. In ``build/readback/trial/n34`` the clean-up stage
(``make readback-trial-clean RB_TRIAL=n34 RB_CLEAN_DROP_RULE=0``, six
threads, 04:07 to 04:36 UTC) routed again, without the hold, the 22 signal
nets named in the 34 violations, on a copy of the setup stage's database:
432 router misses at first, 0 after three rounds. Sign-off's routing check
alone (excerpt ``r21_trial_routing.txt``; ``signoff run --only routing`` of a private copy of the ECO
configuration in the build folder that names the trial's database, 906 s):
the M3 and M4 cases were gone, but 62 metal-spacing violations beside the
trunk on M5 to M7 came back (the router without the hold does not see the
trunk's width), and the Short and Rect Only of ``clock_part_repeater_3_net``
at both partitions' clock pins came back too: a router session without the
hold widens that net's pin stubs again. Both confirm that every router
session of the ECO needs the hold, and that the held view needs the M3 and
M4 cases beside the held copies, which it does not count.

What next
=========

In order: the 34 routing violations (the trial above shows that routing
them again without the hold brings the trunk's misses back; with the hold
the router must also keep the M3 and M4 corner and end-of-line spacing to
the held copies, for instance by routing the 22 nets with those layers'
held shapes widened by the spacing it misses, which has not been tried);
the
goal on nets rerouted, which is the ECO configuration's own limit and is
left as set; the 1.1 package (``make views``) and its Liberty models
against flat timing.

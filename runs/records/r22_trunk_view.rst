.. ===========================================================================
.. r22_trunk_view.rst : release 1.1 ECO, route repaired against the trunk
.. ===========================================================================

==========================================================================
R22 and R23 Release 1.1: the ECO's route repaired against the clock trunk
==========================================================================

Run on the build folder that R21 left (release 1.0 built and signed off,
the ECO's databases up to its setup stage). Only the new trunk stage and
the stages after it ran.

What the router could not see
=============================

R21's sign-off left 34 routing violations, each between a net of the
clock trunk's rule ``clock_trunk`` and another net (``r21_signoff.txt``).
Two views of R21's final database with OpenROAD's detailed-route check
(``drt::check_drc``, die-wide, scratch sessions):

- with the trunk held as special wires (the setup stage's view): markers at
  2 of the 34 places; the M3 and M4 corner-spacing and end-of-line cases
  between a special wire and a routed wire are not reported;
- with the trunk's nets left as plain nets: markers at 30 of the 34 (every
  M3 and M4 case), none of the four on M5 and M6, since the router reads
  every routed wire at its layer's default width.

The router's reader of routed nets (OpenROAD's ``io::Parser::updateNetRouting``,
read in its public source) skips the wire's rule opcode, so a path's width
is always the layer's default; a patch rectangle (``RECT``) of a wire is
read at its own size, and a wire whose first path is of type ``FIXED``
makes the whole net fixed: the router's rip-up never takes it
(``FlexDRWorker::canRipup``), and with a fixed net in the design its
rip-everything rounds (0 to 2 and 17) rip up only nets without wires. The
only round that takes fixed nets too is the 23rd (``NEARDRC``).

The trunk view
==============

``flow/readback/trunk_view.tcl`` gives every routed net of the trunk's rule,
for the router's session only, a wire that starts with one ``FIXED`` patch
for each of its shapes wider than the layer's default (the 120 nm M5 and
160 nm M6 and M7 wires; one patch over an ordinary wire for a net without
such a shape), followed by the net's own paths; its own wire is detached
and attached again afterwards, and the stage stops if the router changed a
session wire. On R21's final database this view reports markers at the 30
M3 and M4 places and at the two M5 places of ``clknet_1_1_0_clk_regs`` and
``rb_branch_net_26710028`` (866 markers die-wide in that check, with the
first attempt's restored trunk below; the router's own check of a routed
database also reports markers that sign-off leaves out).

The two trunk-to-trunk pairs (M5, ``clknet_2_2_0_clk_regs`` and
``clknet_3_1__leaf_u_rot/llr_clk``; M6, ``clknet_0_u_cfg/g_table[0].table_clk``
and ``clknet_0_u_cfg/g_table[2].table_clk``) are between two fixed nets,
which the router does not check against each other. In each, one net had
been routed again by an earlier router session of the ECO.

The trunk stage
===============

``flow/readback/eco_trunk.tcl``, between the setup stage and the corner
checks (``make``'s ``5_4_readback_trunk.odb``), at 12 threads.

First attempt (not kept, commit ``be6605c``): every one of the 212 routed
trunk nets got its released wires back from the released top's DEF (their
pins and cells are the release's, checked net by net), the two nets that
the clean-up stage had taken the rule off got it back, and the router ran
in the trunk view. The seven trunk nets that the ECO had routed again then
lay across 275 pairs of other nets routed since, in the rotator's crowded
area of the spine: the router went 531, 366, 366, 244, 136, 97, 70 misses
in seven rounds, the later ones about 30 minutes each on one thread, and
the session was stopped at 07:05 UTC in its eighth round.

Kept (commit ``6168ebd``): the ECO's trunk stays as it is. The two nets
of ``flow/readback/trunk_reroute.txt`` (``clknet_2_2_0_clk_regs`` and
``clknet_0_u_cfg/g_table[0].table_clk``, one of each trunk-to-trunk pair)
lose their wires and get guides along their old wires (112 and 343: each
shape's box widened to its global-route cells and one more on each side;
their own guides went with the setup stage's hold), and the router routes
them with their rule while the other 208 routed trunk nets are fixed in
the trunk view. A global route of the two nets was tried first and gave
them no guides (the incremental global route did not count them as
changed).

- Router: 339, 45, 25, 8, 8 and 0 misses in six rounds (07:08 to 07:49
  UTC); no session wire of a fixed net changed.
- Corner checks on the route's extraction (``r22_eco_check.txt``): setup
  +15.8 ps at SS, hold +4.5 ps at FF, no slew or capacitance miss, 0
  router misses.
- Final database and GDS (stages 6_1 to GDS, 08:00 to 08:12 UTC). The
  final report with the functional constraints still has the clock-gate
  enable as the worst path at SS, +19.2 ps; hold at FF +2.3 ps.
- Picture: ``runs/pictures/ruyigi_ilv_readback_route.png``.

Sign-off
========

``signoff run signoff/ruyigi_ilv_readback.toml --record -j 11``, 08:14 to
09:31 UTC (excerpt ``r22_signoff.txt``): SIGNOFF OPEN, 27 checks passed;
routing, drc and goals open, each on its pending row.

- Passed as in R21: lock, size, design, structure, coverage, bench, equiv,
  crossings, placement, rtl, gatesim, frozen, grid, parasitics,
  electrical, slack, corners, power, mutants, macros, exceptions, clocks,
  constrained, sdc, ir, lvs, levels. Setup +6.4 ps (R21 +5.4), hold
  +4.5 ps, 339.1 mW.
- Routing: 15 violations (R21: 34). Gone: the M5 spacing of
  ``rb_branch_net_26710028`` to the trunk, all 12 M4 end-of-line cases, 2
  of the 3 M4 corner cases, 3 of the 15 M3 corner cases, and the M5 pair of
  ``clknet_2_2_0_clk_regs`` and ``clknet_3_1__leaf_u_rot/llr_clk``. Left:
  12 M3 corner-spacing places and 1 M4, each at the same coordinates and
  between the same nets as in R21, which the router's rounds in the fixed
  view never counted; and M5 and M6 spacing between
  ``clknet_0_u_cfg/g_table[0].table_clk``, routed again here along guides
  of its old wires, and ``clknet_0_u_cfg/g_table[2].table_clk``: 160 nm
  wires on M6 run in parallel 32 nm apart over 6.2 um (read from the
  trunk stage's database), which the router did not count against the
  fixed net's patch either.
- drc: 11 M3 corner-to-corner markers (M3.S.6) in the deck's sampled
  windows, at the M3 places above; the 6 M4 spacing markers of R21 are
  gone.
- Goals: nets rerouted 5,224 (R21: 5,218) against the goal of 2,900.

So the router's rounds count fewer rules against a fixed net than
OpenROAD's stand-alone check does against the same view (which found all
30 M3 and M4 places on R21's database). With the view's nets ``ROUTED``
instead, a session (commit ``ecc237c``) matched R22's first three rounds
exactly (339, 45, 25 misses) and was stopped in its fourth: nothing showed
that it saw more. R23 (below) also routes again, from scratch, the signal
net of each corner-spacing place, as the trial of R21 (n34) did without
the trunk's view, which cleared every such place.

CI
==

``.ci/run`` in a fresh clone of commit ``6168ebd`` with an empty HOME
(``env -i PATH=... HOME=$(mktemp -d) bash .ci/run``): passed in 1,624 s,
beside the trunk stage's router and the sign-off run.

Own checks
==========

``make checks-readback`` has not run on R22's data (last on R21's, all
passing).

R23: the corner places' signal nets routed again in a routed trunk view
=======================================================================

Same build folder, trunk stage and the stages after it only, at 12 threads.

- The view's nets are ``ROUTED`` (commit ``ecc237c``): the trunk's nets
  have no global-route guides, and the router's repair rounds rip up no net
  without guides; its first three rounds rip up no net with wires, and its
  17th, which would, is not reached (rounds end at 16).
- ``flow/readback/trunk_reroute.txt`` adds the signal net of each of R22's
  13 corner-spacing places, which lose their wires and are routed again
  with their own guides.
- First session (commit ``1d1767c``): 468, 73, 36, 8, 8 and 0 misses in six
  rounds, then the stage stopped on its own test: the router had rewritten
  the session wire of one trunk net, ``clock_part_repeater_3_net``, whose
  released pin stubs are at the default width while the router writes a
  net of the rule at the rule's width. No database was written.
- The stage now reports such a net and keeps its own wire
  (commit ``25658c3``), and ran again with the same inputs and threads.

Results of the second session:

- Router: 468, 73, 36, 8, 8 and 0 misses in six rounds, the same as the
  first session; ``clock_part_repeater_3_net`` rewritten again and its own
  wire kept. Corner checks (``r23_eco_check.txt``): setup +15.6 ps at SS,
  hold +4.5 ps at FF, no slew or capacitance miss, 0 router misses. Final
  database and GDS (10:44 to 10:56 UTC); final report +19.1 ps at SS,
  hold +2.3 ps at FF. Picture: ``runs/pictures/ruyigi_ilv_readback_route.png``.
- Sign-off, ``signoff run signoff/ruyigi_ilv_readback.toml --record -j 14``
  from 10:56 UTC (excerpt ``r23_signoff.txt``): routing passed every rule,
  open, short and inside item; its only failed item was the pending row
  ``ruyigi_ilv_readback:routing``, which named failures that no longer
  occur (the tool asks for such a row's removal). drc likewise: no marker
  that it judges in the deck's 219 sampled windows, its only failed item
  the pending row ``ruyigi_ilv_readback:drc``. Goals open: nets rerouted
  5,229 against 2,900. The other 27 checks passed, setup +6.4 ps and hold
  +4.5 ps, 339.1 mW. Verdict: SIGNOFF FAIL, on the two stale rows alone.

The pending rows of checks that now pass are removed. No sign-off run with
the pending list as it now stands has been made. ``make checks-readback``
and ``make views`` have not run on R23's data.

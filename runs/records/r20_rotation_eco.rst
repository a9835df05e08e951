.. ===========================================================================
.. r20_rotation_eco.rst : release 1.1 ECO with the rotation order
.. ===========================================================================

==========================================================
R20 Release 1.1: rotation order and read-back in one ECO
==========================================================

Rotation order
==============

The rotator turned each beat by its count C_p mod 16. Over N_p = 16a + R
beats of a slot type, rotations 0 to R-1 occur a + 1 times and the others a
times. Codeword c (spine slots 2c and 2c+1) meets lane group g at the two
adjacent rotations g-2c and g-2c-1, which usually fall on the same side of
R, so one codeword could get two input beats of a group more than another,
and a partition (four adjacent rotations) four more. The counters restart
every frame, so the same codewords lose the same groups in every frame.

The fix (``eco/rotation/rtl.patch``) leaves the counters of ``spn_in`` as
they are and reverses the four bits of the count into the rotation in
``spn_rot``: the 16 slot copies of the select register and ``rot_rotation``
load the reversed value. In the order 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13,
3, 11, 7, 15 any first R values meet a group at most once in a slot (R up to
16), an aligned slot pair (R up to 8) and an aligned group of four slots (R
up to 4). The model and the ``mix`` run follow in ``eco/rotation/tb.patch``.

The old ``mix`` run accepted 16 floor(N/16) to 16 ceil(N/16) LLRs of a group
per codeword, two input beats of spread, and passed on the old and on the
fixed RTL alike. The new run sends seven cases of three frames (formats
4/6 from three starts, giving N_0 of 206, 204 and 205, and 2/3, 1/2, 5/6 and
7/9) and holds every codeword and every partition within one input beat
(8 LLRs) of every other, per lane group and slot type. Runs on the patched
copy with Verilator, through ``signoff run --only bench`` of private
configurations that pointed at the two copies:

==========================  ==============================================
Copy                        ``mix``
==========================  ==============================================
read-back patches, new      FAIL: 336 of 448 spreads over the bound (160
bench, old model, no        between codewords, 176 between partitions),
rotation patch              up to 16 LLRs between codewords and 32
                            between partitions (N_0 = 204)
all four patches            PASS: 0 misses, largest spread 8 LLRs
==========================  ==============================================

Lines of the failing run::

    RUN mix case 0: format 4/6, N_0 206, N_1 306, spread 16 LLRs over codewords, 16 over partitions, 40 misses
    RUN mix case 1: format 4/6, N_0 204, N_1 308, spread 16 LLRs over codewords, 32 over partitions, 64 misses
    RUN mix: 336 misses in 448 spreads
    BENCH FAIL cycle 11679: frame 0 group 1 16QAM: dec0 codeword 1 has 192 LLRs, dec0 codeword 0 has 208

With the bench's stop after ten lines lifted in a scratch copy, the case of
the fault report is among the misses (group 9 on 16QAM beats, decoder 2's
codeword 1 at 24 beats against 26)::

    BENCH FAIL cycle 11679: frame 1 group 9 16QAM: dec2 codeword 1 has 192 LLRs, dec0 codeword 0 has 208

On the patched copy in the project's build folder, ``signoff run
signoff/ruyigi_ilv_readback.toml --only lock,design,bench,coverage,mutants``
passed: 12 bench runs, 100% of 313 lines and 86 branches, mutants 30 of 30
and 20 of 20 in control logic. The standard draw put no mutant on the new
lines; 28 mutants of the reversal made by hand in scratch copies (each bit
inverted or stuck, either path left unreversed, bits swapped) were all
caught by ``mix`` and ``workload``. ``mix`` also passes at CT_DEPTH 16 and 32.

Layout of the change
====================

The patched synthesis differs from the frozen one at 84 endpoints: the 16
``st_data`` inputs and the output ``st_data[13]`` of the read-back, and the
64 slot copies and 4 bits of ``rot_rotation`` of the rotation
(``build/readback/cones/cones.rpt``). Each rotation endpoint's new function
is the function of another released register input (bit i of a copy now
takes what bit 3-i took), so ``cone_patch.py`` rewires it to that input's
net instead of copying its cone. The ECO pairs the endpoints that can swap
nets, nearest first; all 68 swapped (2 to 19 um apart in the dry run), so
no released net lost its last load and no released cell was swept for
them. The read-back cones are copied as in R19 (1,257 cells).

The read-back cones read 555 released nets, 512 of them table-register
outputs. R19 hung the new loads on those nets, whose wires then ran down to
the fence, and its corner checks failed on slew (182 misses) and setup at
SS (-55.7 ps). The ECO now gives each such net's new loads to a BUFx4 beside
the driver, so that the released loads keep their net and the long branch
is a new net that the repairs may buffer. The repairs run once more on the
global route's estimate of the new nets before the detailed route.

A dry run of the placement script on the top's global-route database
(``5_1_grt.odb`` of this rebuild, no extraction) went through: 68 swaps,
1,257 cells of the patch, 555 branch buffers, 34 gates swept, 1,812 cells
added in all, 2,603 nets to route (2,410 with changed pins, 193 of the
scan-enable tree).

Hold at the fast corner: R19's clean-up routed released clock nets again
without their wide-wire rule, and one register's hold fell to -7.9 ps. A
new stage after the clean-up (``eco_hold_find.tcl``, ``eco_hold.tcl``)
times the cleaned route's extraction at the fast corner alone and puts a
delay cell in front of every cell input under 3 ps of hold whose setup at
SS keeps 20 ps after three times the cell's delay.

Rebuild of release 1.0
======================

The build folder began empty. The partition's flow and the top's flow to
the final database ran side by side from 09:20 UTC at commit ``1f10050``
(six threads each; the top reads the committed partition views, so it does
not wait for the partition), and the ECO was queued behind the top's final
database. Step times from ``build/logs-session/steps.log`` and the flow logs:

==========================  ===========  ===========  ==================================
Step                        Start (UTC)  End (UTC)    Result
==========================  ===========  ===========  ==================================
partition flow to views     09:20        10:44        views equal to the committed ones
                                                      byte for byte
partition sign-off          10:44        11:08        SIGNOFF PASS, 28 checks, setup
                                                      +2.07 ps, hold +8.64 ps, 79.5 mW
                                                      (R14's figures, ``runs/signoff.csv``
                                                      unchanged)
top synthesis to global     09:20        09:48
route
top detailed route          09:48        12:22        1 violation left, as in R15
                                                      (2 h 29 min, 12 h of CPU)
top ECO (full reroute of    12:23        15:13        0 violations; route check at each
the signal nets), checks,                             corner alone: setup +14.2 ps SS,
final database                                        hold +1.1 ps FF, slew and
                                                      capacitance clean (R15's figures)
1.1 ECO                     15:13        running      see below
==========================  ===========  ===========  ==================================

The top's detailed route alone took 2 h 29 min here, while R15's whole top
flow took 2 h 46 min (``r15_release_steps.log``); the machine also ran CI,
the partition's sign-off and bench runs beside it in the first two hours,
and its later rounds ran alone at about five cores. Why the route took so
much longer on the same inputs was not found.

ECO placement
=============

``make top-eco-readback`` on the rebuilt final database, from 15:13 UTC at
twelve threads. The placement stage's report (``eco.rpt``) and log, in the
session's own multi-corner timing, on the released extraction for the
released nets and the global route's estimate for the new ones:

================================  ============================================
Item                              Result
================================  ============================================
rotation endpoints                68, all swapped in pairs
patch                             1,256 gates and the register
                                  ``st_data[13]``, 34 gates swept
branch buffers                    555
cells added                       1,814 (no released cell resized or moved)
nets to route                     2,605 (2,412 with changed pins, 193 of the
                                  scan-enable tree)
worst slack, whole design         unchanged by the patch: setup +16.3 ps at
                                  SS, hold -1.0 ps at FF (the session's
                                  multi-corner reading of the released
                                  route, +1.1 ps with the corner alone)
new paths into ``st_data``        setup +330.8 ps at SS, hold +41.3 ps at FF
rotation selects                  setup +51.7 ps at SS, hold +12.9 ps at FF
slew and capacitance              0 violations
================================  ============================================

The incremental global route ended with GRT-0115 (finished with
congestion) once, after the first repair; the stage writes no overflow
count for an incremental route, so the congestion was not measured here.
ECO route
=========

One attempt, with the three pins of ``flow/readback/free_pins.txt`` freed
first, 45 minutes at twelve threads (R19: 48 at six). Misses after each
round: 14,326, 2,593, 2,095, 348, 99, 16, 10, 6 (R19: 12,939 to 19). The six
left are ``Rect Only`` on the wide wires of two released clock nets that the
router ripped up, ``clknet_2_3__leaf_u_in/llr_clk`` and
``clknet_3_0_0_u_cfg/g_table[1].table_clk``.

The clean-up stage then routes those nets again without the clock rule, and
also the two entries of ``flow/readback/clean_pins.txt`` from R19: the
scan-enable net of ``u_rot/rot_scale[45]`` and the clock net
``clknet_3_1__leaf_u_rot/llr_clk``, which thus loses its rule too although
it had no miss in this route. That list is kept from R19's placement and is
a weakness of the stage: a clock net on it is routed without its rule
whether or not this placement needs it.

First clean-up, stopped by the end of a session
===============================================

At 16:30 UTC the clean-up's first round (four nets freed, three clock
nets without their rule) had gone from 74 misses after its first pass to 6
after its second. Its session then stopped on two clock nets that the router
had left open (DRT-0206): ``clknet_0_clk_regs``, the root net of the
register tree, and ``clknet_0_u_cfg/g_table[0].table_clk``. A second attempt,
which would have routed the root net again without its rule, was at 112
misses when the session ended. That attempt was not kept.

Clean-up again, with the rule kept on open nets
===============================================

``eco_clean.tcl`` was changed (commit ``425e0b2``) so that a net routed
again only because an earlier attempt left it open keeps its non-default
rule; only the nets named in a miss lose it. The two nets of the stop above
were added to ``flow/readback/clean_pins.txt``. ``make top-eco-readback``
resumed from the clean-up at 17:05 UTC, twelve threads, beside the 1.0
top's sign-off (three jobs).

=======  ===========  ===============================================  =======================
Attempt  End (UTC)    Nets routed again                                Result
=======  ===========  ===============================================  =======================
1        about 18:00  7: the two with misses, without their rule;      0 misses after round
                      the scan-enable net and four clock nets of the   8, then stopped:
                      list, with their rule                            DRT-0206 on
                                                                       ``clknet_3_2_0_u_rot/
                                                                       scale_clk``
2        18:51        8: the same and that net, with its rule          0 misses (430, 136,
                                                                       70, ..., 13, 0)
=======  ===========  ===============================================  =======================

Two clock nets lost their rule in the end, both named in a miss of the
route: ``clknet_2_3__leaf_u_in/llr_clk`` and
``clknet_3_0_0_u_cfg/g_table[1].table_clk``. The register tree's root and
the three other clock nets of the list were routed again with their rule.
The log's note for a net of the list reads "pin net:NAME had no access
point" although the net was left open; the wording of that note is wrong,
the entry is right.

Hold stage
==========

18:52 to 19:15 UTC. The cleaned route's extraction timed at the fast
corner alone: worst hold -1.0 ps, 19 pins under the 3 ps target, 17 of
them ``u_in/beat_llr`` inputs behind ``clknet_2_3__leaf_u_in/llr_clk``,
which lost its rule. Each took an ``HB1xp67_ASAP7_75t_R`` (setup slack at
SS 320 to 778 ps), and the split nets routed to 0 misses in four rounds.

Corner checks: setup missed
===========================

The corner checks on the hold stage's extraction (each corner alone,
19:16 to 19:18 UTC) failed:

==========  ==========  =========  =====  ===========
Corner      Setup (ps)  Hold (ps)  Slew   Capacitance
==========  ==========  =========  =====  ===========
SS          -83.6       +30.1      2      0
FF          +174.2      +3.0       0      0
TT          +126.6      +12.7      0      0
==========  ==========  =========  =====  ===========

Router misses: 0. Six ``st_data`` inputs missed setup at SS (-83.6,
-58.3, -25.5, -25.2, -13.6, -5.3 ps). The worst path runs from
``u_in/beat_llr[8]`` through its branch buffer, the new ``INVx1``
``u_in/rb__2513_`` at y = 13 um, a wire of 16.4 fF up to a chain of four
``BUFx2`` at y = 82 um (71 to 103 ps each), four gates there, and an
``AO221x1`` whose 15.6 fF wire runs back down to y = 15 um: 1,357 ps of
arrival against 1,273 ps required. The placement stage had read the same
endpoints at +330.8 ps, with gate delays of 25 to 45 ps.

Cause: the placement stage estimates the new nets' parasitics from the
placement and then reads the released route's extraction again
(``read_extraction`` after ``estimate_parasitics -placement`` in
``eco_readback.tcl``); the new nets, which the extraction does not name,
are then timed with their pin loads alone, so neither its report nor its
repairs saw their wires. The same blind spot is the likely cause of R19's
setup and slew misses. The two slew misses (340.3 and 326.1 ps against
320 ps) are on released nets of the rotator, ``u_rot/stage[3718]`` and
``u_rot/stage[3526]``, each a ``NOR2x1`` at y = 83 um driving 25 to 26 fF
to a buffer at y = 160 to 178 um; they were routed again around the
ECO's cells and came out longer.

The placement stage was not changed, since that would lay the ECO out
again from the start (about four hours). A stage on the routed database
was added instead (``flow/readback/eco_setup.tcl``, commit ``d0f77ac``):
on the hold stage's extraction, each new combinational cell on a path
under 25 ps at SS takes the stronger size of its own function and
threshold voltage that most lowers those paths' shortfall, while the
design's worst setup and hold may not fall; each released net over its
slew limit gives its loads to a ``BUFx4`` beside its driver; the changed
cells are legalized with every other cell held and their nets routed
again. A dry run on the hold stage's database resized 15 new cells
(``INVx1`` to ``INVx5``, ``BUFx2`` to ``BUFx3`` and ``BUFx4``, three branch
buffers to ``BUFx6f``, ``AO221x1``, ``AO32x1``, ``AO21x1`` and ``OR5x1`` to
their x2 sizes) and read the worst setup at +10.9 ps in that session.

Sign-off of the rebuilt release 1.0 top
=======================================

``signoff run signoff/ruyigi_ilv.toml --record -j 3`` on the rebuilt
1.0 data, 17:06 to 19:21 UTC beside the ECO: SIGNOFF PASS, 31 checks
(frozen, antenna and record not applicable), with R15's figures: setup
+4.49 ps, hold +2.98 ps, 338.33 mW; ``runs/signoff.csv`` unchanged.

Setup stage, first final database
=================================

``make top-eco-readback`` from the setup stage, 19:39 to 20:16 UTC: 15 new
cells resized, 2 slew buffers on the released nets ``u_rot/stage[3718]``
and ``u_rot/stage[3526]`` (the report names them ``rb_slew_0`` and
``rb_slew_1``; ``insert_buffer`` appends a number to the instance
names), 45 nets routed again to 0 router misses. A first attempt stopped
in legalization, because the earlier stages leave every cell FIRM; the
stage now sets its own cells PLACED. Corner checks on the new extraction,
each corner alone:

==========  ==========  =========  =====  ===========
Corner      Setup (ps)  Hold (ps)  Slew   Capacitance
==========  ==========  =========  =====  ===========
SS          +5.6        +30.1      0      0
FF          +174.3      +3.0       0      0
TT          +126.8      +12.7      0      0
==========  ==========  =========  =====  ===========

The worst setup path at SS is no longer new logic: ``dm_cfg`` through
the beat decode into the enable of the clock gate ``u_in/u_gate_noise``,
1.0's worst path. The flow's final report (``reports/final/timing.rpt``)
reads the spine's flip-flops 7.2 ps later on average than 1.0's at SS
(mean 455.3 against 448.1 ps; minimum 433.3 against 426.5), and skew
across both levels 102.8 against 101.4 ps in that report's measure.

Sign-off of the first final database
====================================

``signoff run signoff/ruyigi_ilv_readback.toml --record -j 11`` from
20:16 UTC, on the database above (``build/release/signoff_ruyigi_ilv_readback.log``).
Every check whose pending row said only "no final database yet" passed
except its pending item ("nothing fails under the pending row"), apart
from two:

- ``slack``: setup in mode func at SS -3.8 ps, 1 of 9,247 endpoints,
  ``dm_cfg`` to ``u_in/u_gate_noise/u_icg/ENA``. The same path was 1.0's
  worst at +4.5 ps. The port budget counts from the mean clock arrival of
  the registers, whose reference pin moved from 448.6 to 454.8 ps
  (+6.2 ps), and the enable's wire grew from 22.0 to 23.2 fF; the capture
  clock at the gate is 0.4 ps later.
- ``routing``: 1,209 violations, 11 of 16 items: Metal_Spacing on M5
  (875), M6 (243) and M7 (53), corner spacing (16), end-of-line spacing
  (12), and Rect_Only (6) and Short (4) on M6 of
  ``clock_part_repeater_3_net`` at the clock pins of ``u_part2`` and
  ``u_part3``. They lie in the spine between x = 115 and 150 um,
  y = 0 and 140 um, most between a released clock trunk net and a new
  or rerouted net.

The trunk nets carry the rule ``clock_trunk``: 120 nm wide on M5, 160 nm
on M6 and M7. The technology's M5 spacing table asks 72 nm from a wire
wider than 25 nm. At 136.5, 82.1 um the new net
``rb_branch_net_229783`` runs on M5 24 nm from the 120 nm wire of the
released ``delaynet_10_clk``, whose geometry is the same as in 1.0 (the
DEF that sign-off writes differs only in the taper of two vias). The
ECO's router reported 0 misses, and OpenROAD's ``check_drc`` on the
database in a box of 25 x 35 um there gave 72 markers, 8 of them metal
spacing, against 85 on 1.0's database in the same box, where sign-off
finds none in 1.0 and 506 in the ECO. So the ECO's router, which reads
the released wires from the database, did not keep the trunk's width in
its spacing, and the violations are real in the drawn wires. Why was not
found. ``clock_part_repeater_3_net`` at the top partitions' pins is the
kind of trunk-rule miss that 1.0's own ECO mended by taking the rule off
``clock_part_repeater_2_net``.

The checks drc, levels, goals, faults and record had not ended when this
run was stopped for the next database.

Setup stage with the wire buffer
================================

The stage (commit ``4cf2fbf``) also gives a released path that stays under
its target without a new cell to size a buffer halfway along its longest
wire: ``u_in/u_gate_noise/_3_/Y`` to ``u_in/u_gate_noise/u_icg/ENA``,
67.7 ps of wire at SS, buffered at (125.2, 66.4) um. A first attempt
stopped in legalization because the buffer takes the name of the load's
module; the stage now finds its buffers by pattern. Rerun from 21:00 UTC.
The stage buffered that wire, resized the same 15 cells and added the same
2 slew buffers; 47 nets were routed again, to 0 router misses after six
rounds (571, 16, 15, 6, 6, 0). Corner checks, each corner alone:

==========  ==========  =========  =====  ===========
Corner      Setup (ps)  Hold (ps)  Slew   Capacitance
==========  ==========  =========  =====  ===========
SS          +26.6       +30.1      0      0
FF          +174.3      +3.0       0      0
TT          +126.8      +12.7      0      0
==========  ==========  =========  =====  ===========

Final database and GDS at 21:36 UTC (``make top-eco-readback``); the flow's
final report reads setup +26.6 ps at SS and hold +0.8 ps at FF (its
multi-corner session), 31,265 cells at the top. Picture:
``runs/pictures/ruyigi_ilv_readback_route.png``. The sign-off of this
database started at 21:37 UTC (nine jobs).

CI
==

``.ci/run`` in a fresh clone (``/var/cache/ruyigi-ci``) with an empty
HOME at commit ``4cf2fbf``: 11 steps passed, exit 0 in 2,228 s, beside the
ECO's routing.

Sign-off of the second final database
=====================================

``signoff run signoff/ruyigi_ilv_readback.toml --record -j 9`` from 21:37
UTC on the database with the wire buffer. Setup now passes at every mode
and corner (``slack``: every item but its stale pending row). The check
``parasitics`` failed at SS, TT and FF: one net,
``u_in/u_gate_noise/rb_wire_net_010337``, the output of the new wire
buffer, had no parasitics. The database holds it without wires or guides;
a scan of the database for signal nets with two pins or more and no wire
found that net and no other. The setup stage had made the buffer before
it started the incremental global route, and the buffer's net took the
name of the load's module; the slew buffers' nets, made the same way under
top-level names, were routed. So the timing of that path in this run
counts no wire on the buffer's output. The stage (commit ``b54428e``)
now starts the incremental route before any edit and fails when a signal
net is left without wires; it was run again from 21:54 UTC.

Trial: the trunk routed again inside the ECO's route
====================================================

``make readback-trial-trunk`` (commit ``7d5302f``; script
``flow/readback/trial_trunk.tcl``) on a copy of the first final
database, six threads, from 21:28 UTC: the 138 trunk nets (nets with the
rule ``clock_trunk``) with pins in x 105 to 165 um lose their wires and are
routed again with their rule, and the router mends what then conflicts.
After its first pass the router counted 4,596 misses, where the ECO's own
route of the same database had counted none: routed by the router itself,
the trunk's wide wires meet the narrow wires laid beside them. The trial
was stopped at 21:51 UTC in its first search-and-repair round to free the
cores for the setup stage; whether the router can clear them, and what it
does to the tree's insertion, is not known.

Setup stage, third run: stopped at the corner checks
====================================================

From 21:54 UTC with the incremental global route started before the
edits: the same 15 cells resized, the same wire buffer and 2 slew
buffers; the router began at 1,364 misses (571 in the second run, whose
global route knew fewer nets as changed) and ended at 0 after six rounds
(1,364, 111, 56, 10, 4, 4, 0), at 22:35 UTC; no net was left without
wires. The corner checks failed at SS:

==========  ==========  =========  =====  ===========
Corner      Setup (ps)  Hold (ps)  Slew   Capacitance
==========  ==========  =========  =====  ===========
SS          -9.6        +30.0      0      0
FF          +174.3      +3.0       0      0
TT          +126.4      +12.6      0      0
==========  ==========  =========  =====  ===========

The worst path is the clock gate enable again. With its output net now
routed, the midpoint buffer slows the wire it was meant to speed: from the
``NAND2x2``'s output to the enable the path takes 77.0 ps to the
buffer's output (60 um of wire driven by the ``NAND2x2``, then a
``BUFx4`` with that slow input) and 12.2 ps after it, 89.2 ps against
67.7 ps without the buffer. The second run's +26.6 ps counted the
buffer's output net without wires. A buffer beside the driver, which
drives the whole wire, is the next thing to judge; it was not run. No
final database was made from this run: ``build/readback/signoff`` still
holds the second final database (with its unrouted net), and
``build/readback/eco/results/5_4_readback_setup.odb`` the third run's
route.

A ``make top-eco-readback`` started by the session's driver script at the
same time reran the corner checks' extraction and was stopped by hand.

State at the end of the session
===============================

Release 1.1's ECO is not signed off. At this commit its flow stops at the
corner checks. Open, in the order they need work:

1. Routing: 1,209 violations against the released clock trunk's wide
   wires (and a short at ``u_part2``'s clock pin), unseen by the ECO's
   router. The trunk trial is unfinished.
2. Setup at the clock gate enable ``u_in/u_gate_noise/u_icg/ENA``: 1.0's
   worst path loses about 8 ps to the ECO's later spine tree; the midpoint
   buffer made it worse.
3. Nets rerouted: 3,735 in the first sign-off against the goal of 2,900
   set before the run.
4. The placement stage's timing of new nets without wires (mended after
   the route by the setup stage).
5. The own checks, the 1.1 package and the Liberty comparison on the ECO's
   data.

CI again at ``873a898`` (the setup stage's last form and the pending
rows), fresh clone, empty HOME, machine otherwise idle: 11 steps passed,
exit 0 in 1,030 s.

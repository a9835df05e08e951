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

Where the run stood at the end of the session
=============================================

At 16:30 UTC the clean-up's first round (four nets freed, three clock
nets without their rule) had gone from 74 misses after its first pass to 6
after its second. Its session then stopped on a pin or net that it named
(``clean_pins.txt`` grew from its two seeded entries by two clock nets
that the router had left open, DRT-0206: ``clknet_0_clk_regs``, the root
net of the register tree, and ``clknet_0_u_cfg/g_table[0].table_clk``),
and at 16:50 UTC a second attempt of the round was routing at 112 misses
after its first pass. Routing the register tree's root net again without
its rule is a risk to insertion and skew that the next session must judge
before accepting this clean-up; keeping the rule on the tree's root and
trunk nets, or restoring their released wires, are the alternatives. The hold stage, the corner checks
on the extraction, the final database and the GDS had not run, nor had the
ECO's sign-off, the own checks on its data, the 1.1 package and the Liberty
comparison. The routed database (``5_4_readback_routed.odb``) and every
earlier stage stay in the build folder, keyed by content, so a later
``make top-eco-readback`` starts from the clean-up. The 1.0 top's sign-off
on the rebuilt data was not run in this session.

Not checked here: whether the ripped-up clock nets and the three nets that
lose their rule move the tree's insertion and skew, which the hold stage
and sign-off are to show.

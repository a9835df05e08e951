.. ===========================================================================
.. r19_eco_route_cleanup.rst : read-back ECO routed with a round limit and clean-up
.. ===========================================================================

==============================================
R19 Read-back ECO: route to round 8, clean-up
==============================================

``make signoff`` started at commit ``85d0a4a`` at 23:30 UTC on the build
folder of R18; stopped at 00:33 when the ECO's clean-up session failed
(below), while the top's sign-off of 1.0 was running again beside it (that
run was ended too; R18's passing run of the same data stands). The ECO
stage then went on with ``make top-eco-readback`` at commit ``a7f5d66``.

Placement and route
===================

The patch, the fence and the placement repeat R18's exactly (1,258 cells
added, 34 removed, 2,038 nets rerouted, the same timing lines), in three
minutes. The router started with the nets of the three pins in
``flow/readback/free_pins.txt`` unrouted (``rot_llr[308]``, ``net7965``,
``u_in/_0033_``) and needed one attempt; its misses by round repeat R18's
fourth attempt to the count, so the router is deterministic at six
threads:

.. code-block:: text

   12,939  2,265  1,836  311  48  34  31  31  19     (rounds 0 to 8)

Route 23:34 to 00:22 UTC (48 minutes). The 19 misses left: 18 ``Rect
Only`` and one metal spacing, on the wide wires (non-default rule
``clock_trunk``) of six clock nets and on the new net ``rb_net_2768``:
``clknet_0_clk_regs``, ``clknet_2_2_0_clk_regs``,
``clknet_0_u_cfg/g_table[0].table_clk``,
``clknet_3_0_0_u_cfg/g_table[1].table_clk``,
``clknet_2_3__leaf_u_in/llr_clk``, ``clknet_3_2_0_u_rot/scale_clk``. The
patch changed none of these clock nets' pins; the router ripped them up
while it made room for the new nets.

Clean-up
========

``flow/readback/eco_clean.tcl`` takes the wires off the nets named in the
misses and routes them again in a session of its own.

=========================  ===============================================  ============================
Session                    What happened                                    End
=========================  ===============================================  ============================
round 1, attempt 1         the 7 nets rerouted, clock nets keep their rule  DRT-1231 at
(release run)                                                               ``u_rot/rot_scale[45]/SE``
round 1, attempt 1         same                                             same
(stage of its own)
round 1, attempt 2         and ``net5456`` (that pin's scan enable)         rounds 0 to 2: 504, 95, 72
                                                                            misses, then the router's
                                                                            post-processing stopped on a
                                                                            broken clock net
                                                                            (DRT-0206, ``checkConnectivity``,
                                                                            ``clknet_3_1__leaf_u_rot/llr_clk``,
                                                                            which no session had unrouted)
trial ``clean2``            the 7 nets and ``net5456``; the six clock nets   rounds 0 to 2: 164, 4, 4
                           lose their rule ``clock_trunk``                  misses, then DRT-0206 on
                                                                            the same clock net
trial ``clean3``            as ``clean2``, and
                           ``clknet_3_1__leaf_u_rot/llr_clk`` unrouted      rounds 0 to 4: 149, 3, 2,
                           first (its rule off too)                         3, 0 misses; then the
                                                                            session failed before it
                                                                            wrote the database: its
                                                                            script had been edited
                                                                            while it ran, and OpenROAD
                                                                            reads a script as it goes
=========================  ===============================================  ============================

Both trials were started with ``make readback-trial-clean`` on copies of
the routed database in ``build/readback/trial/``.

Next run (commit ``0295ce5``)
=============================

The clean-up now takes the non-default rule off every net it routes again
(``RB_CLEAN_DROP_RULE``), treats a net that the router leaves open
(DRT-0206) like a pin without access point, and starts from the pin and
the net that stopped R19's sessions (``flow/readback/clean_pins.txt``), so
that its first session is ``clean3``'s. ``make top-eco-readback`` was
started at 01:47 UTC on the routed database of R19.

Clean-up and corner checks at 0295ce5
=====================================

The clean-up's first session repeated ``clean3`` to the count (149, 3, 2,
3, 0 misses) and wrote its database at 02:04: the route has no router
miss. The six clock nets with misses and ``clknet_3_1__leaf_u_rot/llr_clk``
lost the rule ``clock_trunk``. The stage's check of each corner alone on
the new extraction then failed (excerpt in ``r19_eco_check.txt``):

=========  ==========  =========  ==============
Corner     Setup (ps)  Hold (ps)  Slew misses
=========  ==========  =========  ==============
SS         -55.7       +27.4      182
FF         +173.8      -7.9       0
TT         +125.8      +6.3       0
=========  ==========  =========  ==============

- Setup: four new paths into ``st_data`` fail at SS (-55.7, -39.7, -8.9,
  -7.5 ps). The worst runs from ``u_in/beat_llr[8]`` (the registered table
  index) through an inverter and four BUFx2 into the decoder, with
  104.7 ps, 95.5, 71.6, 77.1 and 100.6 ps a stage, and starts 87.6 ps
  later on the clock than ``st_data[0]`` is clocked. The ECO's own timing
  before the route, on placement estimates, read at least +359.6 ps here.
  The released worst path (``u_in/u_gate_noise`` enable) reads +9.2 ps.
- Slew: all 182 misses at SS lie on 46 table-register outputs
  (``u_cfg/g_table[*].entries[*]/QN``, up to 427 ps against 320 ps) and
  their loads: 51 new gates, 43 released gates, 40 released hold buffers
  and two placement buffers. Each of those registers now drives, besides
  its released loads, a wire from the table's rows (y 90 to 180 um) down
  to the fence (y 12 to 88 um). The ECO kept every released net from its
  repairs, so none of these nets could be buffered, and its repair ran on
  placement estimates.
- Hold: ``dm_llr[413]`` to ``u_in/beat_llr[413]`` at FF, -7.9 ps (1.0:
  +1.1 ps in the flow's check, +2.98 ps worst in sign-off): the capturing
  register's clock arrives at 305.8 ps. Its leaf net,
  ``clknet_2_3__leaf_u_in/llr_clk``, is one of the nets that lost the
  wide-wire rule in the clean-up, which is the likely cause; not
  separated from the route's other changes here.

The stage stops there, so no final database, GDS or sign-off of 1.1
exists at this commit.

Fix for the next run
====================

- Buffer the new branch of every released net that gains loads: a buffer
  beside the driver (``insert_buffer -load_pins`` on the new loads only),
  so that the released register and its released loads keep their slew and
  the long wire to the fence has its own driver; or place the first level
  of the table multiplexer beside the table registers, outside the fence,
  and only its narrower outputs in the fence. Judge the slew at global
  route with the router's parasitics, not on placement estimates.
- Keep the clock rule: clean the Rect Only misses of the clock nets by
  routing only those nets again in their own session with the rule kept
  and their released pins' nets freed, rather than taking the rule off.


At the commit of this record the stage has no routed database without
misses, and the ECO's sign-off, its own checks, the package of 1.1 and
the Liberty comparison did not run.

Taking the rule off six clock nets of the released tree changes their
wires to the default width and spacing on the same layers; what that does
to the tree's insertion and skew is for the extraction and sign-off of
the cleaned database to show, and is not known here.

The routed database of this record kept the stage's content stamp
(``build/readback/stamps/eco``) as written by hand after ``flow/readback``
changed only in comments and in targets that the route does not read; the
route itself was not run again for that stamp. The build folder of R19
was lost with the machine, and R20 rebuilt every stage from the checkout.

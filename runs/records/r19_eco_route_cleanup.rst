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

At the commit of this record the stage has no routed database without
misses, and the ECO's sign-off, its own checks, the package of 1.1 and
the Liberty comparison did not run.

Taking the rule off six clock nets of the released tree changes their
wires to the default width and spacing on the same layers; what that does
to the tree's insertion and skew is for the extraction and sign-off of
the cleaned database to show, and is not known here.

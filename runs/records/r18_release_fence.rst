.. ===========================================================================
.. r18_release_fence.rst : release run of release 1.1 with the fenced ECO
.. ===========================================================================

=====================================================
R18 Release run of 1.1: fenced ECO placement, stopped
=====================================================

``make signoff`` at commit ``2d3871d``, on the build folder of R16 and R17,
whose stages of release 1.0 were found in the cache by content. Step times
from ``build/release/steps.log``. The run was stopped by hand at 23:30 UTC
in the ECO's detailed route, whose misses had stayed at 12 for ten rounds
of up to eight minutes each (the router allows 64).

=========================  ===========  ==========================================
Step                       Start (UTC)  Result
=========================  ===========  ==========================================
partition flow             20:57:42     cached, 2 s
partition sign-off         20:57:44     SIGNOFF PASS, 28 checks, R14's figures
                                        (setup +2.07 ps, hold +8.64 ps, 79.5 mW)
top flow                   20:57:44     cached, 2 s
top sign-off               20:57:46     started after the partition's, SIGNOFF
                                        PASS, 31 checks, R15's figures (setup
                                        +4.49 ps, hold +2.98 ps, 338.33 mW);
                                        ``runs/signoff.csv`` unchanged
read-back ECO              20:57:46     patch, fence, placement and repair in
                                        4 minutes; route in four attempts,
                                        stopped in round 16 of the fourth
=========================  ===========  ==========================================

Placement judged at global route
================================

``make readback-judge`` routes globally the nets of a placed database that
have no wires, over the capacity the released wires leave, and counts the
congestion markers (``flow/readback/grt_judge.tcl``,
``congestion_bins.py``). Box: x 110 to 160 um, y 100 to 160 um, the
rotator's area of the spine.

=====================================  ========  =======  ===========================
Placed database                        Overflow  Markers  Markers in the box
=====================================  ========  =======  ===========================
released ``6_final.odb`` (no new net)  0         21       1
R17's ECO placement (no fence)         216       194      194 (62 in x 130-140,
                                                          y 110-120)
fence x 112-159, y 12-88 um            0         10       10 (vertical, y 120-130)
=====================================  ========  =======  ===========================

The released utilization of the spine by 10 um square is about 50% at
y = 90 to 180 um (the rotator and the table registers) and about 30% at
y = 20 to 90 um; the released route's congestion map is red over the first
and orange over the second. The fence lies between the table registers
(y 90 to 180 um) and the status register (y 2 to 6 um) that the new cones
join. The fenced placement's timing: new paths into ``st_data`` at least
+359.6 ps setup at SS and +71.9 ps hold at FF (flow timing on the released
extraction); worst figures of the design unchanged.

ECO report
==========

.. code-block:: text

   fence 112 12 159 88 um holds the 1257 new cells
   fence removed, 0 new cells outside it
   cells added 1258, removed 34, resized 0, moved 0
   nets rerouted 2038: 1845 with changed pins, 193 of the scan-enable tree

One cell more than R17: a buffer of the repair.

Route
=====

Each attempt stopped at a released flip-flop pin (DRT-1231, no access
point) after rounds 1 or 2; the session took only the last pin named, so
attempt 3 stopped at a pin that attempt 2 had already named.

=======  =================================================  ===========================
Attempt  Stop                                               Nets unrouted first
=======  =================================================  ===========================
1        ``u_relay_south/east_llr[116]/D``, round 1         none
2        ``u_in/beat_llr[643]/SI`` and                      ``rot_llr[308]``
         ``u_cfg/g_table[3].entries[25]/SI`` named, the
         second taken
3        ``u_in/beat_llr[643]/SI``, round 2                 and ``net7965``
4        none                                               and ``u_in/_0033_``
=======  =================================================  ===========================

Misses of attempt 4 by round: 12,939, 2,265, 1,836, 311, 48, 34, 31, 31,
19, 12, 12, 12, 12 and 12 through round 16 (R17: 16,434, 5,246, 4,689,
3,134, 2,561, 2,308, 2,175, 2,033). The 12 left are ``Rect Only`` on M5
and M6 at joins of the wide (non-default rule) wires of four clock nets
that the router had ripped up: ``clknet_0_clk_regs``,
``clknet_0_u_cfg/g_table[0].table_clk``,
``clknet_3_0_0_u_cfg/g_table[1].table_clk`` and
``clknet_2_3__leaf_u_in/llr_clk``. None of them was touched by the patch.

A trial beside it (``build/readback/trial/noscan``) placed the same way
without rerouting the scan-enable tree: round 0 gave 10,273 misses and
round 1 2,212, and it stopped at ``u_rot/rot_scale[45]/SE``, then at
``u_relay_south/east_llr[116]/D`` and at the two pins above; it was ended
in its last attempt, since it met the same stops.

Changes for the next run (commit ``85d0a4a``)
=============================================

- The router's rounds end at 8 (``RB_ROUTE_END_ITER``); the nets that
  still have misses lose their wires and are routed again in a session of
  their own (``flow/readback/eco_clean.tcl``), twice at most, the second
  time without their non-default rule, as the released top's ECO did for
  its trunk net.
- The three pins that stopped R18 start with their nets unrouted
  (``flow/readback/free_pins.txt``), and a stop lists every pin the router
  named.

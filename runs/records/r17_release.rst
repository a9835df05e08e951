.. ===========================================================================
.. r17_release.rst : release run of release 1.1
.. ===========================================================================

==========================================
R17 Release run of 1.1: read-back ECO route
==========================================

``make signoff`` at commit ``c6f3eb7`` (the ECO's frozen exceptions were
committed at ``0ba2496`` before its sign-off step), on the build folder of
R16, whose stages of release 1.0 were found in the cache by content. Step
times go to ``build/release/steps.log``.

=========================  ===========  ==========================================
Step                       Start (UTC)  Result at the commit of this record
=========================  ===========  ==========================================
partition flow             18:12:37     cached (R16), 0 s
partition sign-off         18:12:37     SIGNOFF PASS, 28 checks, R14's figures
top flow                   18:12:37     cached (R16), 1 s
top sign-off               18:12:38     SIGNOFF FAIL on ``levels`` alone (see
                                        below); run again at 19:10 after the
                                        partition's run: SIGNOFF PASS, 31 checks,
                                        R15's figures (record unchanged)
read-back ECO              18:12:38     patch and repair in 8 minutes; detailed
                                        route in its third attempt
=========================  ===========  ==========================================

Top sign-off
============

The top's run started beside the partition's and read the partition's
folder while that run had emptied it:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ilv_part: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passed (30). R15 did not meet this because its top flow
ran for hours between the two sign-offs. The release run now starts the
top's sign-off once the partition's has ended. The failed run's figures,
which it wrote to ``runs/signoff.csv`` without the partitions' power, were
taken out again. A second run of the top's sign-off on the same data, started once the
partition's run had passed, gave SIGNOFF PASS with 31 checks and the figures
of R15 (setup +4.49 ps, hold +2.98 ps, 338.33 mW), and its record left
``runs/signoff.csv`` unchanged.

ECO
===

The ECO's report (``build/readback/eco/reports/eco.rpt``):

.. code-block:: text

   1256 gates and 1 registers of the patch, 0 tie cells, 15 endpoints rewired
   34 cells removed
   patched slow: setup 16.3 ps, hold 24.0 ps
   patched fast: setup 176.6 ps, hold -1.0 ps
   cells added 1257, removed 34, resized 0, moved 0
   nets rerouted 2037: 1844 with changed pins, 193 of the scan-enable tree

The worst figures are those of the release, timed in one session with both
corners (the fast hold of -1.0 ps is the corner mix that the released ECO
check notes; each corner alone read +1.1 ps). The new paths into
``st_data`` have at least 359.6 ps of setup slack at SS and 27.6 ps of hold
slack at FF.

The router's attempts:

=======  ==============================================  =========================
Attempt  Rounds                                          End
=======  ==============================================  =========================
1        16,405 and 5,238 violations                     DRT-1231 at
                                                         ``u_cfg/g_table[3].entries[25]/SI``
2        16,433, 5,284                                   DRT-1231 at
                                                         ``u_in/beat_llr[643]/SI``
3        16,434, 5,246, 4,689, 3,134, 2,561, 2,308,      running at the commit of
         2,175, 2,033                                    this record
=======  ==============================================  =========================

The third attempt passed the rounds where the first two stopped, but it
converges slowly, about 6% a round. The router's report after round 5
places the misses in one spot: of 2,151, 947 lie in the 10 um square at
x = 130 to 140 um, y = 110 to 120 um, and all but 59 within 30 um of it, on
M2 to M4 (EOL keep-out 927, shorts 722, spacing 240). That spot is in the
spine above the foot, where the rotator's buses run north, and it is where
the global placer gathered the new cells, at the mean of the 569 registers
they read (the 512 table registers and the header bits). The next placement
of the ECO must spread the cones over a larger area there, at a lower target
density and routability-driven, or hold them in the foot beside the table
registers by a region, and must be judged at global route by the overflow
in that square before the router runs.

Each stop is at a pin of an untouched released flip-flop whose net the
router had to rip up. The fourth attempt is the last that the stage allows.
The ECO's sign-off, the own checks on its data, the 1.1 package and the
reading of its Liberty models had not run at the commit of this record.

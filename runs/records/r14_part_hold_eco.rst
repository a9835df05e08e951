.. ===========================================================================
.. r14_part_hold_eco.rst : partition rebuilt with a hold ECO on its extraction
.. ===========================================================================

=========================================================
R14 Partition rebuilt with a hold ECO, signed off
=========================================================

The build folder was empty at the start of this run, so the partition was
built from its RTL (six threads). Synthesis to detailed routing ran with the
flow of commit ``9e0dfd2`` and reproduced R05's route; the new ECO stage and
everything after it ran with the flow of commit ``dcd65ef``, whose stage
stamps cover the same inputs. The release run of that commit (R15) found
every partition stage in the cache and signed the partition off
(``signoff run signoff/ilv_part.toml --record``, SIGNOFF PASS, 28 checks).

Cause
=====

Flat timing of R12 read -0.18 ps of hold at FF inside ``u_part1`` on
``u_scl/scl_llr[8]`` to ``u_out.dec_llr[15]`` (a scan path, QN to SI). The
partition alone read +0.5 ps, in R03 and R05 alike, although its repair after
global routing holds 15 ps. Timed on the global route's estimate (R14's
``5_1_grt.odb``, fast corner alone) the path has +24.3 ps: the launch through
the clock gate ``u_scl/u_gate_data`` arrives at 167.9 ps there and at 152.5 ps
extracted, the capture at 189.3 ps and 186.6 ps. The estimate makes the
trunk above the clock gates slower than it is routed, so a launch that parts
from the capture high in the tree comes out earlier once extracted, and the
repair's margin is gone. Placement estimates (the flow's clock wire model)
put the same path at -1.6 ps after the tree, with its 76.6 ps leaf net.

Change
======

A stage after detailed routing (``flow/ilv_part/eco.tcl``) extracts the
route in a session of its own, reads the parasitics at the slow and fast
corners, and repairs hold to 8 ps at the fast corner with 3 ps of setup kept
at the slow corner. Placed cells stay in place, only the new cells' nets are
routed again, and the route passes on only when each corner and mode, timed
alone on the new extraction (``flow/ilv_part/eco_check.tcl``), meets setup
and hold with no slew, capacitance or router miss.

=========================  ==========================  ==========================
Figure                     before the ECO (R05 route)  after (R14, eco_check)
=========================  ==========================  ==========================
hold, fast, func           +0.5 ps                     +8.6 ps
hold, typical, func        \-                          +12.5 ps
hold, slow, func           +17.5 ps                    +17.5 ps
setup, slow, func          +2.1 ps                     +2.1 ps
setup, slow, shift         \-                          +4,066.6 ps
hold delay cells           \-                          35, on 70 nets
router violations          0                           0
=========================  ==========================  ==========================

The stage took about six minutes.

Sign-off
========

``build/signoff/ilv_part`` of the release run R15 (row of ``runs/signoff.csv``):

=========================  ==========================
Figure                     R14
=========================  ==========================
setup slack, func, SS      +2.07 ps
hold slack, func, FF       +8.64 ps
hold slack, func, TT       +12.69 ps
setup slack, shift, SS     +4,067.6 ps
clock latency (mean)       257.4 ps SS, 197.4 ps TT, 165.9 ps FF
clock skew                 27.2 ps
placed cells               29,551
utilization                52.88%
router violations, DRC     0, 0
static IR drop             0.45%
power, workload            79.5 mW
mutants                    96.7%, control 100%
line and branch coverage   100%, 100%
verdict                    SIGNOFF PASS
=========================  ==========================

The views were written again (one session a corner, without drivers) and
published to ``views/ilv_part/``: the abstract is unchanged, and the Liberty
figures moved by at most 0.05 ps. The one surviving mutant is the known
equivalent one (the corner turn's fill pointer).

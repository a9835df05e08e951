.. ===========================================================================
.. r05_part_rebuild_signoff.rst : partition rebuilt from the checkout, signed off
.. ===========================================================================

=================================================
R05 Partition rebuilt and signed off
=================================================

The partition was rebuilt from the checkout of commit ``f6d8003`` (``make
part-final part-views``, six threads) on a new build folder, and its whole
sign-off run (``signoff run signoff/ilv_part.toml --record``) ended with
SIGNOFF PASS. The figures are the first row of ``runs/signoff.csv``.

The rebuild does not repeat R03 exactly. It has 758 more cells (29,516
routed), and setup and hold are thinner, but every pin now meets the 320 ps
slew limit at every corner. The repair after global routing keeps a 20%
slew margin, and the pins of R03 that were over the limit at FF and TT were
not seen again, so no ECO was needed.

The figures of the run are listed below (``build/signoff/ilv_part``).

=========================  ===============  ==========================
Figure                     R03              R05
=========================  ===============  ==========================
setup slack, func, SS      +5.0 ps          +2.1 ps
hold slack, func, FF       +0.4 ps          +0.5 ps
setup slack, shift, SS     +7,623 ps        +7,624 ps
clock latency (mean, SS)   257.7 ps         257.4 ps
clock skew                 26.9 ps          27.2 ps
clock slew                 43.9 ps          44.0 ps
routed cells               28,758           29,516
utilization                52.4%            52.9%
slew over the limit        25 pins (FF)     0
router violations, DRC     0, 0             0, 0
static IR drop             0.45%            0.45%
power, workload            79.4 mW          79.5 mW
mutants                    96.7%, 100%      96.7%, 100%
line and branch coverage   100%, 100%       100%, 100%
verdict                    FAIL             PASS
=========================  ===============  ==========================

The one surviving mutant is the known equivalent one (the corner turn's fill
pointer). The views in ``views/ilv_part/`` were written from this partition,
one OpenROAD session a corner, with a typical model added, and the top is
built from them.

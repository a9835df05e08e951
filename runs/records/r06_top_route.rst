.. ===========================================================================
.. r06_top_route.rst : top level placed, clock tree, global and detailed route
.. ===========================================================================

=================================================
R06 Top routed on the partition's final views
=================================================

The top was rebuilt from the views of the signed-off partition (R05). Three
causes kept it from routing, and each was fixed before the run went on.

Clock tree. The partition branch is now a plain chain of BUFx12 repeaters up
the spine's centre line, split between the stacked pairs, and ungated spine
flip-flops that the tree builder left late hang on leaves of their own. The
partition pins came to 222 ps at SS against the top's budget of 235 ps
(433 ps in R04), and the insertion across both levels to 470.1 ps against
600 ps (767.6 ps in R04).

Congestion in the foot. At a placement density of 0.60 the foot's cells
packed into the lower part of their region, and the global router was still
adding extra iterations after 40 minutes. A global route of the placed
database alone gave the following overflow (edges over capacity).

=====================  ============  ============
Placement density      0.60          0.38
=====================  ============  ============
total overflow         19,520        52
M6 overflow            (most)        47
worst slack, SS        +11.6 ps      -53.4 ps
=====================  ============  ============

At 0.38 the cells fill the foot region, and the only setup miss at placement
was the functional-mode path from ``u_part3/scan_out[3]`` to the
``scan_out[15]`` port, which timing repair after global routing closed.

Overflow beside the partitions. With the tree in place 24 to 29 edges stayed
one track over, all in gcells beside the partitions' pins, which the
partitions' blockage leaves with no capacity. Timing weights on critical nets
kept the router iterating (90 iterations without an end), so the stage now
runs five extra iterations without them, allows the remaining overflow, and
leaves the pins' tracks to the detailed router. The platform's antenna
repair, which has no rules or diodes to work with on this platform, left the
stage without routes on such a route, and is skipped.

After repair at global route, the flow's own report gave the figures below
(estimated parasitics, late derate included).

=========================  ==============  ==============
Figure                     Slow (SS)       Fast (FF)
=========================  ==============  ==============
worst setup slack          +8.2 ps         +140.2 ps
worst hold slack           +25.0 ps        +10.0 ps
partition clock pins       198.8-212.2 ps  115.5-128.6 ps
spine flip-flops           414.9-443.3 ps  239.7-265.7 ps
both levels, max           460.0 ps        297.9 ps
both levels, skew          96.1 ps         81.9 ps
=========================  ==============  ==============

Detailed routing was running when this record was written. Its violation
count by iteration fell as below, most of the first ones spacing and
end-of-line rules on M2 and M3 in the foot.

=========  ==========
Iteration  Violations
=========  ==========
0          30,206
1          11,507
2          10,416
3          1,228
4          165
5          114
6          85
=========  ==========

The project's own checks planted as faults in the top's configuration were
run alone (``signoff run signoff/ruyigi_ilv.toml --only faults``): all six
turned a passing check into a failing one (``PASS faults 6 of 6``).

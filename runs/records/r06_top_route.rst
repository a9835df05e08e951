.. ===========================================================================
.. r06_top_route.rst : top level placed, clock tree, global and detailed route
.. ===========================================================================

=================================================
R06 Top routed on the partition's final views, first whole run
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

Detailed routing ended after 57 iterations with 5 violations left (30,206
after the first pass, 1,228 after the fourth, 85 after the seventh), most of
the early ones spacing and end-of-line rules on M2 and M3 in the foot. The
final stage extracted the layout and wrote the GDS with the partition's GDS
as the cell of its four instances. The flow's final report (extracted
parasitics) gives the figures below.

=========================  ==============  ==============
Figure                     Slow (SS)       Fast (FF)
=========================  ==============  ==============
worst setup slack          -37.7 ps        +135.7 ps
setup TNS                  -396.2 ps       0
worst hold slack           +18.7 ps        -2.6 ps
partition clock pins       215.1-234.4 ps  141.1-160.2 ps
spine flip-flops           425.2-467.8 ps  260.6-293.7 ps
both levels, max           482.1 ps        329.5 ps
both levels, skew          102.0 ps        87.8 ps
=========================  ==============  ==============

The partition pins, 1.4 ps apart at the tree, spread to 19.3 ps after
routing, and the skew across both levels (which counts the partition view's
earliest sink, an SRAM) reached 102.0 ps at SS.

The first whole sign-off run of the top (``signoff run
signoff/ruyigi_ilv.toml``) then reported the following misses, each now a row
of ``signoff/pending``. Lock, rebuilt views, size, coverage, bench,
equivalence, design, crossings, RTL, grid, parasitics, placement, mutants,
corners, macros, exceptions, constrained, sdc and LVS passed.

- ``slack``: setup -37.7 ps at SS (42 endpoints, u_in/beat_noise[77] to
  u_rot/rot_scale[97]), hold -2.6 ps at FF (14 endpoints, relay to
  ``u_part0/sp_llr``).
- ``electrical``: 1,062 pins over the 320 ps slew limit at SS, worst
  u_rot/_26085_/A1 at 453 ps. The top's repair after global routing keeps no
  slew margin, unlike the partition's 20%.
- ``gatesim``: on the routed netlist the workload sees no status word from
  cycle 10 on, at every start value, although that netlist's equivalence
  passes; the cause is not yet found. On the synthesized netlist, runs from an
  all-ones start stop on the bank assertion of ``pt_wr.sv`` line 121, which is
  not gated by reset.
- ``clocks``: clock-pin slew 64.5 ps at TT against 60 ps at 14 spine
  flip-flops (worst ``u_cfg/st_data[7]``).
- ``routing``: 8 rule misses on M5, all on clock trunk nets with the wide
  rule: the ``clk`` port's entry at the south edge and the partition branch
  beside ``u_part0``.
- ``power`` and ``ir`` did not run, since they take their activity from the
  failing workload run.
- ``structure``: ``st_data[13]``, zero in both status formats, is now listed
  under ``[[allow]]``.

The project's own checks planted as faults in the top's configuration were
run alone (``signoff run signoff/ruyigi_ilv.toml --only faults``): all six
turned a passing check into a failing one (``PASS faults 6 of 6``). The own
checks on the final data of both levels (flat timing, insertion, summed IR,
scan) were not run in this session.

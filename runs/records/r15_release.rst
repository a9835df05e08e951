.. ===========================================================================
.. r15_release.rst : release run of Ruyigi-ILV at commit dcd65ef
.. ===========================================================================

=========================================================
R15 Release run: both levels signed off, own checks pass
=========================================================

``make signoff`` at commit ``dcd65ef``, six threads for each flow, on a build
folder that began this session empty. The partition's stages were built
earlier in the session (R14) and were found in the cache by content; every
top stage from placement on ran inside the release run (synthesis and the
floorplan came from the same session's build of the same inputs, since the
partition's abstract did not change). Step times are in
``runs/records/r15_release_steps.log``.

=========================  ===================  ===========  ======================
Step                       Start (UTC)          Wall time    Result
=========================  ===================  ===========  ======================
partition flow             02:02:58             1 s          pass (cached, R14)
partition sign-off         02:02:59             about 12 min SIGNOFF PASS, recorded
top flow                   02:02:59             2 h 46 min   pass
top sign-off               04:48:57             39 min       SIGNOFF PASS, recorded
own checks                 05:27:58             20 min       every check PASS
=========================  ===================  ===========  ======================

The partition's sign-off runs beside the top flow and its end is logged when
the top flow ends (04:48:57); its own log ends at about 02:15. The top flow
took 13 minutes from placement to global routing, 70 minutes in detailed
routing, 60 minutes in the ECO (35 delay cells at partition inputs, 30 hold
buffers, 225 new cells, every signal net routed again, 0 router violations)
and 12 minutes in its check and final stage.

Sign-off of both levels
=======================

=============================  ================  ==================
Figure                         ilv_part          ruyigi_ilv
=============================  ================  ==================
verdict                        SIGNOFF PASS (28) SIGNOFF PASS (31)
setup, func, SS / TT / FF      +2.07 / +135.1 /  +4.49 / +146.1 /
                               +179.7 ps         +186.7 ps
hold, func, SS / TT / FF       +16.8 / +12.7 /   +30.0 / +15.8 /
                               +8.6 ps           +3.0 ps
setup, shift, SS / TT / FF     +4,067.6 /        +6,781.6 /
                               +4,171.1 /        +7,080.8 /
                               +4,215.7 ps       +7,239.6 ps
hold, shift, SS / TT / FF      as func           as func
TNS, every mode and corner     0                 0
slew, capacitance misses       0                 0
mean clock arrival SS/TT/FF    257.4 / 197.4 /   417.2 / 318.7 /
                               165.9 ps          262.3 ps
clock skew (own level)         27.2 ps           39.4 ps
static IR drop (worst rail)    0.45%             1.22%
power, workload, TT            79.5 mW           338.3 mW
placed cells                   29,551            29,463 (top level)
utilization                    52.88%            77.6% with partitions
router violations, DRC         0, 0              0, 0
mutants, coverage              96.7%, 100%       100%, 100%
=============================  ================  ==================

The worst paths of each mode and corner are in ``r14_part_paths.txt`` and
``r15_top_paths.txt``. The top's worst setup path at SS runs from ``dm_cfg``
to the clock gate of ``u_in/u_gate_noise`` (+4.5 ps), and its worst hold at
FF from ``u_rot/rot_llr[166]`` to ``u_relay_south/west_llr[166]`` (+3.0 ps).

Own checks
==========

- ``latency`` PASS (4 cycles to the far partition's input register, limit 5)
- ``xcheck`` PASS (no unknown sample in 1,329 judged cycles)
- ``floorplan_top`` PASS (partition utilization 52.88%, channel 8.64 um,
  no origin off the grid, no misordered placement or pin off its track)
- ``slvt`` PASS (partition 19.73%, spine 0%, block 15.79%, limit 25%)
- ``insertion`` PASS (across both levels: SS 486.9 ps with 95.2 ps of
  skew, FF 326.4 ps with 81.2 ps, limits 600 ps and 100 ps)
- ``flat_timing`` PASS (both final netlists with the sign-off SPEF per copy;
  ``r15_flat_paths.txt``): setup +3.72 ps at SS, hold +2.98 ps at FF, every
  mode and corner met; the port budgets count from the top level's
  reference register, whose mean is 417.2 ps at SS, 318.7 ps at TT and
  262.3 ps at FF, equal to the block sign-off's figures
- ``ir_sum`` PASS (VDD 1.213 + 0.404 = 1.617%, VSS 1.144 + 0.447 = 1.591%,
  against 3%, top share within 1.5%)
- ``scan`` PASS (shift simulation through every chain of both final
  netlists): 4 of 4 partition chains of 908 flip-flops, 20 of 20 block
  chains of 908 to 953, every flip-flop in a chain

The run ended ``RELEASE RUN PASS`` at 05:48:18, 3 h 45 min after it began.

Scan enable
===========

The flow's report of the final top database (shift constraints, SS, from
the ``scan_en`` port): worst arrival 1,063.1 ps at
``u_cfg/g_table[0].entries[18]`` (SE), worst slew 222.8 ps, 199 repeaters,
3,833 end pins; the four partitions' ``scan_en`` pins at 520.6 to 602.9 ps,
within the partition's shift budget of 5.5 ns.

Hold delay cells
================

The top's ECO added 35 delay cells at partition inputs (R10: 229, R12: 144)
and 30 further hold buffers; the partition's ECO added 35 delay cells inside
the partition (none before R14).

Release bars
============

``signoff run signoff/NAME.toml --release`` on the same data, each in a
folder of its own (``build/signoff_release``): ``ilv_part`` SIGNOFF PASS (29
checks, its record compared with the row that R15 wrote), ``ruyigi_ilv``
SIGNOFF PASS (32 checks, record compared). ``signoff/pending`` was empty.

.. ===========================================================================
.. r12_top_closure.rst : top rebuilt after the spine's register change
.. ===========================================================================

=============================================================
R12 Top: registered rotation select, new grid, checked ECO
=============================================================

What changed
============

The top was built again from synthesis, on the partition's committed views
(the partition itself was built again from its floorplan for the changed
stamps and gave views identical to the committed ones, byte for byte).

- RTL (design specification, sections 2 and 11): ``spn_in`` registers the
  beat's rotation from the next values of the frame-start flag, slot type and
  counters, and the one-hot halves of each class's noise index. ``spn_rot``
  keeps one copy of the rotation register for each of its 16 output slots.
  R10's failing endpoints at SS were 74 ``u_in/in_sof`` and 64
  ``u_in/beat_phase`` paths into ``u_rot/rot_llr`` (worst -31.6 ps) and 6
  ``u_in/beat_noise`` paths into ``u_rot/rot_scale`` (worst -1.2 ps); R09's
  worst was ``u_in/beat_noise[76]`` to ``u_rot/rot_scale[97]`` (-67.3 ps).
  The nine top bench runs, coverage and the mutants pass on the new RTL, and
  ``scripts/records/rotation_equiv.sh`` proves the input stage, the rotator
  and the header lookup equal to R10's RTL over bounded runs (40, 8 and 8
  half-cycles). It fails on a copy with the slot types' counters swapped and
  a rotator level off by one.
- Grid (``flow/ruyigi_ilv/pdn.tcl``): M7 straps in VDD and VSS pairs, one
  pair across the partitions' centre line, M8 of 2.0 um at a 6.48 um pitch,
  and one more M9 strap per rail between its bump columns.
- Route stage: the drivers of the partitions' inputs are at least INVx2 or
  BUFx3 before global routing (1,191 swapped), repair_design keeps 30% of
  slew margin and a repeater every 200 um, setup keeps 30 ps of margin, and
  the partitions' inputs keep 18 ps of hold slack at FF by delay cells (13
  cells). The hold uncertainty on the partitions' clock pins is gone.
- Constraints: ``scan_en`` is free in ``shift`` at both levels, and the
  flow bounds its tree at 3,330 ps from the port.
- ECO: 20% slew and capacitance margin; the new route is extracted and
  checked, and the stage fails on any miss.

Global and detailed route
=========================

After the tree, setup at SS was -30.4 ps on three scan-output ports; at
global route, before repair, one endpoint missed (-26.6 ps). After the
route stage's repairs:

======================  ===============  =================
Figure                  R08 (before)     R12
======================  ===============  =================
Setup at SS, GRT        +28.2 ps         +23.8 ps
Endpoints under +30 ps  many             1 (clock-gate enable of ``u_in/u_gate_noise``)
Hold at FF, GRT         -0.4 ps          +10.1 ps
Overflow, GRT           29 edges         23 markers, all beside partition pins
Detailed route          57 iterations    52.7 minutes, 1 violation
======================  ===============  =================

The one router violation is the M5 spacing of ``clock_part_repeater_2_net``
at ``u_part0``'s clock pin (110.59, 99.26 um), as in R09: the trunk rule's
width does not fit beside the pin. The extracted route read +24.2 ps of
setup at SS and -7.6 ps of hold at FF before the ECO, with 25 slew misses.

ECO
===

The ECO (``flow/ruyigi_ilv/eco.tcl``) took the trunk rule off that net,
repaired 25 slew misses, hold and setup with 20% of slew margin, and put
144 delay cells in front of partition inputs under 21 ps of hold slack at
FF (494 new cells, 9 resized). It routed every signal net again in 50
minutes to zero violations. Its extraction of the new route read, in the
ECO's own session with three corners loaded:

.. code-block:: text

   after slow: setup 24.3 ps, hold 26.7 ps
   after fast: setup 159.2 ps, hold -3.1 ps
   after: 0 slew, 0 capacitance violations (all corners)
   [ERROR FLW-0966] The ECO's route ends with misses: hold -3.1 ps at fast

The same database and parasitics timed one corner a session give +28.4 ps
setup at SS, +4.1 ps hold at FF and +13.1 ps at TT, with no slew or
capacitance miss: OpenSTA mixes the corners' clock latencies when several
are loaded, which ``signoff help closing`` warns of. The check was
therefore moved out of the ECO's session into ``eco_check.tcl``, one corner
a session, as a make step between the ECO and the final stage. The ECO was
then run again from the committed flow; its result and the database judged
below (a copy of the first ECO's route, streamed by hand through the same
final steps) are compared in the release run.

Sign-off verdict
================

``signoff run`` on a copy of ``signoff/ruyigi_ilv.toml`` that names the
R12 database (``-j 8``): 29 checks pass, among them ``slack``,
``electrical``, ``clocks``, ``drc`` (258 rules, 28.8 minutes), ``routing``,
``lvs``, ``ir``, ``power``, ``equiv``, ``gatesim``, ``bench`` and
``mutants``. It failed ``levels`` (the partition's report still held the
``record`` failure that the new shift-mode figures caused, since recorded,
after which the partition's whole run gave SIGNOFF PASS), ``record`` (the
copy's name has no row) and the fault ``latency_extra_stages`` (the copy
named the synthesized netlist by another path, which the fault's project
copy lacked).

======  ======  ==========  ========  ==========  ========
Mode    Corner  WNS (ps)    TNS (ps)  WHS (ps)    THS (ps)
======  ======  ==========  ========  ==========  ========
func    SS      +19.0       0         +26.9       0
func    TT      +126.9      0         +13.1       0
func    FF      +173.6      0         +4.1        0
shift   SS      +6,855.2    0         +26.9       0
shift   TT      +7,152.9    0         +13.1       0
shift   FF      +7,298.3    0         +4.1        0
======  ======  ==========  ========  ==========  ========

The worst path of each mode, corner and check is in ``r12_top_paths.txt``.
Before and after, at the top's sign-off:

=====================  ===============  ===============
Figure                 R10              R12
=====================  ===============  ===============
Setup at SS (func)     -31.6 ps         +19.0 ps
Hold at FF             +1.1 ps          +4.1 ps
Slew misses            8 (SS), 23 (FF)  0
IR at the partitions   2.18% / 2.30%    1.22% / 1.14%
Power at TT            338.0 mW         338.6 mW
Cells (top level)      30,703           29,784
Scan enable at SS      2,701 ps         955 ps (global route)
=====================  ===============  ===============

Own checks on this data
=======================

``make check-NAME`` with ``TOP_OUT`` and ``CHECK_TOP_ODB`` on the copy's
sign-off folder and database, and the partition's whole run:

- ``latency`` PASS (4 cycles; its netlist part read the top's synthesized
  netlist of the previous synthesis, as the final stage had not yet copied
  the new one), ``xcheck`` PASS, ``floorplan_top`` PASS, ``slvt`` PASS
  (block 15.77%), ``scan`` PASS (20 top chains of 908 to 953, every flop),
  ``insertion`` PASS (486.8 ps and 89.3 ps at SS, 323.8 ps and 76.0 ps at
  FF), ``ir_sum`` PASS (VDD 1.214 + 0.404 = 1.618%, VSS 1.143 + 0.447 =
  1.591%).
- ``flat_timing`` FAIL: func SS setup -14.14 ps and hold +21.15 ps, TT
  +145.11 / +10.82 ps, FF +201.25 / -0.18 ps; shift SS +6,822.04 /
  +21.15 ps, TT +7,121.40 / +10.82 ps, FF +7,266.58 / -0.18 ps. The setup
  misses are input-port paths whose input delay counts from the mean
  arrival over every register of both levels (459.6 ps at SS), where the
  top's own analysis counts from the spine's registers. The hold miss lies
  inside ``u_part1`` (``u_scl/scl_llr[8]`` to ``u_out.dec_llr[15]``), which
  has +0.5 ps in the partition alone.

Not run on this data: the hand-off package (``make views``) and the sheets,
which follow the release run.

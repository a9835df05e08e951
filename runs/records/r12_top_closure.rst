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

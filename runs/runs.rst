.. ===========================================================================
.. runs.rst : table of the runs of Ruyigi-ILV
.. ===========================================================================

===================
Ruyigi-ILV runs
===================

Every run that decided something is listed below with its record. Timing is
at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, with the specification's uncertainty and the 5% derates. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WHS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - R01
     - ilv_part, CT_DEPTH 16
     - placement
     - +85.9
     - 0
     - -12.4
     - \-
     - \-
     - 27,231
     - records/r01_part_place_ct16.rst
   * - R02
     - ilv_part, CT_DEPTH 8
     - placement
     - -2.9
     - -2.9
     - -11.9
     - \-
     - \-
     - 25,282
     - records/r02_part_place_ct8.rst
   * - R03
     - ilv_part, CT_DEPTH 8
     - routed, whole sign-off run
     - +5.0
     - 0
     - +0.4
     - 0
     - 0
     - 28,758
     - records/r03_part_route_signoff.rst
   * - R04
     - ruyigi_ilv
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25,799
     - records/r04_top_cts.rst
   * - R05
     - ilv_part, CT_DEPTH 8
     - rebuilt, routed, whole sign-off run (PASS)
     - +2.1
     - 0
     - +0.5
     - 0
     - 0
     - 29,516
     - records/r05_part_rebuild_signoff.rst
   * - R06
     - ruyigi_ilv
     - routed, GDS, first whole sign-off run (FAIL)
     - -37.7
     - -396.2
     - -2.6
     - 29 (beside partition pins)
     - 5 (router)
     - 29,531
     - records/r06_top_route.rst
   * - R07
     - ruyigi_ilv
     - ECO of the routed top; reroute at 4,728 violations after 6 rounds, not finished; gate-level bench fixed
     - -37.7 before
     - \-
     - -2.6 before
     - \-
     - \-
     - 30,534 after repair
     - records/r07_top_eco.rst
   * - R08
     - ruyigi_ilv
     - routed again (1 router miss); ECO reroute at 208 violations after iteration 24 and 1,595 after iteration 25, not finished
     - +28.2 at global route; -67.3 routed, before ECO
     - \-
     - -0.4 at global route; -6.3 routed, before ECO (28 ps at partition pins)
     - 29 (beside partition pins)
     - 1 (router)
     - 30,373
     - records/r08_top_route_eco.rst
   * - R09
     - ruyigi_ilv
     - R08's route to GDS without ECO, whole sign-off run (FAIL: stale pending rows; open slack, slew, one router miss; drc clean)
     - -67.3
     - -437.6
     - -3.9
     - \-
     - 1 (router), 0 (drc)
     - 30,373
     - records/r09_top_signoff_pre_eco.rst
   * - R10
     - ruyigi_ilv
     - ECO with placed cells held and a whole reroute (0 router violations), GDS, whole sign-off run (OPEN: setup, slew)
     - -31.6
     - -452.1
     - +1.1
     - \-
     - 0 (router), 0 (drc)
     - 30,703
     - records/r10_top_eco_signoff.rst
   * - R11
     - ruyigi_ilv
     - second ECO round on R10 with a partial reroute, final report only (not kept: worse than R10)
     - -53.4 (flow report)
     - -2,600.8 (flow report)
     - +2.3 (flow report)
     - \-
     - 3 (router, Rect Only on M5)
     - 30,738
     - records/r11_top_eco_second_round.rst
   * - R12
     - ilv_part
     - rebuilt from its floorplan for changed stamps (views identical to R05's); whole sign-off run, FAIL on ``record`` only until the shift mode's timing figures were recorded
     - +2.1
     - 0
     - +0.5
     - \-
     - 0 (drc)
     - 29,516
     - records/r12_top_closure.rst
   * - R12
     - ruyigi_ilv
     - rebuilt from synthesis after the spine's register change; routed (1 router miss), ECO (0 router violations), GDS, whole sign-off run through a configuration copy (all design checks pass; FAIL on ``levels``, ``record`` and one fault, artifacts of the copy and the partition's stale report)
     - +19.0 (+23.8 at global route)
     - 0
     - +4.1
     - 23 (beside partition pins)
     - 0 (router), 0 (drc)
     - 29,784
     - records/r12_top_closure.rst
   * - R13
     - both levels
     - release run ``make signoff`` at d02d1db, flow stages reused from the build cache: SIGNOFF PASS at ilv_part and ruyigi_ilv (recorded); own checks FAIL on flat_timing
     - +19.0
     - 0
     - +4.1
     - \-
     - 0 (drc)
     - 29,784
     - records/r13_release_steps.log
   * - R14
     - ilv_part
     - rebuilt from RTL on an empty build folder; hold ECO on the extracted route (35 delay cells, 0 router violations); whole sign-off run inside R15, SIGNOFF PASS (recorded), and ``--release`` SIGNOFF PASS
     - +2.07
     - 0
     - +8.64
     - \-
     - 0 (router), 0 (drc)
     - 29,551
     - records/r14_part_hold_eco.rst
   * - R15
     - both levels
     - release run ``make signoff`` at dcd65ef: top rebuilt from placement on R14's views, routed (1 router miss), ECO (0 router violations), GDS; SIGNOFF PASS at ilv_part and ruyigi_ilv (recorded); every own check PASS; ``signoff run --release`` on the same data SIGNOFF PASS at both levels
     - +4.49 (+7.5 at global route)
     - 0
     - +2.98
     - \-
     - 0 (router), 0 (drc)
     - 29,463
     - records/r15_release.rst
   * - R16
     - both levels
     - release 1.0 rebuilt from an empty build folder at 289ce6d: partition views equal to the committed ones, partition SIGNOFF PASS; top to ``6_final.odb`` with R15's route check; read-back ECO trials at global route and on the released route (router stops, DRT-1231)
     - +2.07 (partition); +14.2 (top, flow check)
     - 0
     - +8.64; +1.1 (top, flow check)
     - \-
     - 0 (router)
     - 29,551; 29,463
     - records/r16_rebuild_readback_trials.rst
   * - R17
     - both levels, release 1.1
     - release run at c6f3eb7: partition SIGNOFF PASS (recorded); top sign-off FAIL on ``levels`` alone (started beside the partition's run), PASS when run again after it; read-back ECO patched (1,257 cells added, 34 removed), detailed route not converged (2,033 violations after round 7, in one 30 um square)
     - +16.3 (ECO, before route)
     - 0
     - -1.0 (ECO session, both corners)
     - \-
     - in progress
     - 30,686 (top, placed)
     - records/r17_release.rst
   * - R18
     - both levels, release 1.1
     - release run at 2d3871d: partition and top SIGNOFF PASS (R14 and R15 figures); ECO cells held by a fence below the rotator's area (global route of the new nets: 0 overflow, R17's placement 216); route in four attempts (DRT-1231 stops), 12 misses (Rect Only on four clock nets' wide wires) from round 9 to 16, stopped by hand
     - +16.3 (ECO, before route)
     - 0
     - -1.0 (ECO session, both corners); new paths +71.9 at FF
     - 0 (ECO's new nets)
     - 12 (router, stopped)
     - 30,687 (top, placed)
     - records/r18_release_fence.rst
   * - R19
     - release 1.1, ECO
     - ECO at 85d0a4a and a7f5d66: placement as R18; route in one attempt with the three known pins' nets unrouted, rounds ending at 8, 48 minutes (12,939 to 19 misses, as R18); clean-up of the 7 nets with misses failed with the clock rule kept (DRT-1231, then DRT-0206 inside the router); clean-up stage at 0295ce5 with the rule off and the open net unrouted first: 0 router misses; corner checks fail (setup -55.7 at SS on new paths, 182 slew misses at SS on table-register outputs, hold -7.9 at FF)
     - -55.7 (flow check, SS)
     - \-
     - -7.9 (flow check, FF)
     - \-
     - 0 (router, after clean-up)
     - 30,687 (top, placed)
     - records/r19_eco_route_cleanup.rst
   * - R20
     - ilv_part, ruyigi_ilv 1.0 rebuilt; release 1.1 ECO
     - rebuild from an empty build folder at 1f10050 (partition and top run side by side, six threads each): partition to views in 84 minutes, views equal to the committed ones byte for byte, sign-off SIGNOFF PASS with R14's figures; rebuilt 1.0 top SIGNOFF PASS with R15's figures; 1.1 ECO (read-back with buffered branches and the rotation order) placed, routed, cleaned, hold and setup stages, GDS; its first sign-off FAIL on setup (-3.8 ps) and routing (1,209 violations against the clock trunk's wide wires) and nets rerouted (3,735 of 2,900)
     - +2.07 (partition sign-off)
     - \-
     - +8.64 (partition sign-off)
     - \-
     - \-
     - 25,750 (partition synthesis)
     - records/r20_rotation_eco.rst
   * - R21
     - ruyigi_ilv release 1.1 ECO
     - setup stage again on R20's hold-stage database, with the clock trunk held at its width during routing, the partitions' clock net's released pin stubs restored and the clock-gate enable buffered beside its driver: 18 router rounds to 0 misses, corner checks pass, final database and GDS; sign-off FAIL on routing (34 violations, from 1,209) and drc (19 markers at the same places), nets rerouted 5,218 of 2,900, 27 checks pass
     - +5.4 (sign-off)
     - \-
     - +4.5 (sign-off)
     - \-
     - 34 (sign-off routing)
     - 31,265 (spine, final)
     - records/r21_trunk_eco.rst
   * - R22
     - ruyigi_ilv release 1.1 ECO
     - trunk stage after R21's setup stage: router with the trunk's nets as fixed plain nets with patches at true width, two trunk nets of R21's trunk-to-trunk pairs routed again (restoring all 212 released trunk nets instead stalled at 70 misses, stopped); 0 router misses in six rounds, corner checks pass, final database and GDS; sign-off OPEN: routing 15 violations (from 34), drc 11 markers, nets rerouted 5,224 of 2,900, 27 checks pass
     - +6.4 (sign-off)
     - \-
     - +4.5 (sign-off)
     - \-
     - 15 (sign-off routing)
     - 31,265 (spine, final)
     - records/r22_trunk_view.rst
   * - R23
     - ruyigi_ilv release 1.1 ECO
     - trunk stage again with the trunk's view nets routed (not fixed, no guides, rounds end at 16) and the signal nets of R22's 13 corner-spacing places routed again from scratch: 0 router misses in six rounds (one trunk net's session wire rewritten, its own wire kept), corner checks pass, final database and GDS; sign-off: routing and drc pass every rule and marker (failed only on their stale pending rows, removed after), nets rerouted 5,229 of 2,900 open, 27 checks pass
     - +6.4 (sign-off)
     - \-
     - +4.5 (sign-off)
     - \-
     - 0 (sign-off routing)
     - 31,265 (spine, final)
     - records/r22_trunk_view.rst

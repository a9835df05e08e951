.. ===========================================================================
.. r16_rebuild_readback_trials.rst : release 1.0 rebuilt, read-back ECO trials
.. ===========================================================================

=====================================================
R16 Release 1.0 rebuilt and trials of the read-back ECO
=====================================================

The build folder began the session empty. ``make part-final part-views
part-report`` and the top's flow up to ``6_final.odb`` ran side by side at
commit ``289ce6d`` (six threads each), with the released RTL, constraints and
flow. The partition's views came out equal to the committed ones byte for
byte, and its sign-off run (``signoff run signoff/ilv_part.toml``) gave
SIGNOFF PASS with the figures of R14 (setup +2.07 ps at SS, hold +8.64 ps at
FF, 79.5 mW). The top's ECO check of the released flow read the same figures
as R15:

.. code-block:: text

   RESULT slow setup_ps 14.2
   RESULT fast hold_ps 1.1
   RESULT typical setup_ps 134.9
   RESULT route router_violations 0

The partition took 60 minutes and the top 3 h 5 min to ``6_final.odb``
(synthesis 14:25, detailed route 15:05 to 16:15, the released ECO's whole
reroute 16:15 to 17:20).

Changed cones
=============

Both syntheses of the spine, flattened, were compared endpoint by endpoint
(``flow/readback/cone_patch.py``). Yosys and ABC restructured 37 cones of
``spn_cfg`` and of the pattern check that reads its format write; 21 of them
compute the same function over 4,096 random values of their leaves and are
kept as released. The 16 that changed are the D pins of ``st_data[15:0]``
(``st_data[14]`` is unchanged) and the output ``st_data[13]``, which was a
tie cell in 1.0. Their new cones hold 1,256 gates and the register
``st_data[13]``; 34 gates of the old cones drive nothing else and are swept.

Trials
======

Each trial ran ``flow/readback/eco_readback.tcl`` on a database of R16.

=====================  ============================  =======================================
Trial                  Start                         Outcome
=====================  ============================  =======================================
global route           ``5_1_grt.odb``               patch, sweep, placement and repair work;
                                                     1,257 cells added, 34 removed, 1,844
                                                     nets with changed pins
route, relaxation      ``5_route.odb`` and its       router stopped in its first round
placement only         extraction                    (DRT-1231 at
                                                     ``u_in/beat_llr[180]/SE``) with 13,614
                                                     violations at 80%
route, padded cells    same                          same stop; a second attempt in the same
                                                     session grew to 21,829 violations
route, global placer   same                          10,911 violations at 90% of the first
                                                     round, then the same stop
release run (first)    ``6_final.odb`` of R16        DRT-1231 at ``u_rot/rot_scale[45]/SE``
                                                     10% into the first round
release run (second)   same, scan-enable nets        first round 16,405 violations, then
                       rerouted, decaps kept         DRT-1231 at
                                                     ``u_relay_south/east_llr[116]/D``
=====================  ============================  =======================================

Three causes were found and each has its fix in the ECO stage:

- The relaxation that places each new cell at the mean of its neighbours
  gathers the 1,257 cells in a blob of a few microns around the mean of the
  table registers. The global placer now spreads them with every released
  cell fixed (target density 0.6), and each new cell keeps a site clear on
  either side.
- The released route has no decaps under it: the release's fill step placed
  1,002 RVT decaps after routing (``FILL_CELLS`` of the platform holds
  them). Kept in place during the ECO's route, they took the access points
  of released pins beside them. The ECO removes fillers and decaps, as the
  released ECO did, and its fill step places them again.
- The router can still stop at an untouched released pin (the released
  top's R08 met the same on a partial reroute). The nets of the scan-enable
  tree (193), whose pins stopped it twice, are routed again, and a stop
  starts a fresh session with that pin's net unrouted, at most four times.
  A second attempt in the same session misrouted (21,829 violations), so
  each attempt is a session of its own.

The release run of 1.1 (R17) followed with these fixes.

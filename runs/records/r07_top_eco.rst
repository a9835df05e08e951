.. ===========================================================================
.. r07_top_eco.rst : ECO of the routed top, gate-level bench fix
.. ===========================================================================

=================================================
R07 ECO of the routed top (R06) and the gate-level bench
=================================================

Gate-level workload of the routed top
=====================================

R06's gate-level runs of the routed netlist saw no status word. A traced
build of the sign-off's own gate simulation (its ``flat.sv`` and
``models.sv``, the bench with a VCD dump) showed the cause: the gate
``u_in/_2063_`` (``dm_valid & rst_n``) kept its time-zero value. Verilator
5.046 had placed it in the settle region only, since both of its inputs are
interface members that only the bench's class writes; flip-flops that read a
port directly still saw it, so reset released but no beat ever entered. The
synthesized netlist has the same gate, and its runs passed by the order that
the compiler happened to give.

The bench now feeds the design from module variables, copied from the
interface one picosecond after the class drives it, at time zero and a
quarter period after each rising edge. The same change turns the design's
assertions off until the end of the first reset: the synthesized netlist's
runs from an all-ones start had stopped at time zero on the write stage's
bank check, before any reset. No RTL changed.

With the new bench, the scratch build of the sign-off's gate simulation
passes ``gaps``, ``workload``, ``faults`` and ``reset`` on both netlists, from
random and all-ones starts, and the RTL runs of ``scripts/sim.sh`` pass. CI
passes at commit ``e7b5ef3`` (7 of 7).

ECO stage
=========

``make top-eco`` (``flow/ruyigi_ilv/eco.tcl``) reads the routed database,
extracts it in a session of its own and repairs against the extracted
parasitics at SS, FF and TT. Its report (``build/ruyigi_ilv/eco/reports/
eco.rpt``) gave, before any change:

=========================  ==========  ==========  ==========
Figure                     SS          FF          TT
=========================  ==========  ==========  ==========
worst setup slack          -37.7 ps    +135.7 ps   +98.2 ps
worst hold slack           +18.7 ps    -2.6 ps     +6.6 ps
=========================  ==========  ==========  ==========

with 1,110 slew misses over the three corners and 19 clock pins over 55 ps
at TT (worst 67.5 ps, the clock pin of ``u_part0``). The flow's figures equal
the sign-off's of R06 (-37.7 ps, -2.6 ps), so the extraction of the stage
matches the sign-off's.

The repairs, in order:

- Clock-pin slew: three leaf drivers from BUFx12 to BUFx16f
  (``clkbuf_3_3_0_clk_regs``, ``clkbuf_3_4_0_clk_regs`` and
  ``clock_part_repeater_2``), which left 16 pins over 55 ps, worst 63.8 ps.
- The trunk rule off ``clk`` and ``clock_part_repeater_2_net``, the two nets
  of R06's M5 rule misses, whose wide wire does not fit at the port and at
  ``u_part0``'s clock pin.
- Slew and capacitance with 20% margin: 501 nets found, 87 cells resized and
  707 buffers inserted.
- Setup with 10 ps margin: 40 endpoints, 3 cells resized and 7 buffers.
- Hold with 10 ps margin: 294 endpoints, 290 hold buffers.

In all 1,003 cells are new and 2,823 resized or moved by legalisation.

Three things were learned on the way, each now written into the stage:

- Extraction in the session that then routes breaks the detailed router: it
  read degenerate segments and pins not reached, and its first round on the
  repaired database ended at 2.26 million violations. On the routed R06
  database with the wires of 98 nets taken off, the first round gave 2,450
  violations without an extraction in the session and over 2 million with
  one. The stage extracts in a session of its own (``eco_extract.tcl``).
- Locking the unchanged cells around legalisation sent every net to the
  global router (a status change marks a cell's nets), which then took over
  25 minutes. The cells are no longer locked.
- Routing only the changed nets gave 60,272 violations after the first
  round, took 15 minutes a round, and stopped in the second on
  ``u_part0/sp_grp[3]`` without an access point (DRT-1231), a net the repairs
  had not touched. Every signal net is now routed again from the guides, as
  the first route was (2 minutes a round there).

State
=====

The reroute from the guides converges slowly: 49,319 violations after the
first round, 23,097, 20,461, 7,151, 5,223 and 4,728 after the sixth, against
30,206, 11,507, 10,416, 1,228, 547 and 295 for R06's first route. The report
after the fifth round (``build/ruyigi_ilv/eco/reports/5_route_drc.rpt-5.rpt``)
puts them in the foot, at x 100 to 160 um and y 0 to 40 um, on M2 to M4
(end-of-line keep-out 1,896, shorts 1,612, spacing 407, end-of-line spacing
387, cut spacing 341). That is the most congested part of the top at global
route (``runs/pictures/ruyigi_ilv_congestion_r06.png``), where the ECO's 707
slew buffers on the rotator's fan-out nets were added. The run was still
going when this record was written; the final stage and the whole sign-off
run after it have not run.

The likelier cure is upstream of the ECO: the slew margin in the repair
after global routing (``route.tcl``), so that the global router places those
buffers' wires, and more room for the foot's cells, followed by a fresh
detailed route. That is not yet tried.

Route stage with margins
========================

The repair after global routing (``route.tcl``) was then given a slew and
capacitance margin of 20% and, in a first try, a hold margin of 30 ps for the
17 ps by which flat timing read the relay-to-partition hold worse than the
top's analysis. Judged at global route (the flow's ``5_clock.rpt``):

=========================  ==============  ==============
Figure                     R06 (no margin) 20% slew, 30 ps hold
=========================  ==============  ==============
slew nets repaired         \-              352 (651 buffers)
hold endpoints repaired    \-              3,216 (2,728 hold buffers)
worst setup slack, SS      +8.2 ps         -70.0 ps
setup TNS, SS              0               -411.0 ps
worst hold slack, FF       +10.0 ps        +13.6 ps
cells                      29,531          32,778
both levels, max, SS       460.0 ps        463.8 ps
=========================  ==============  ==============

The setup repair's own report ended at +32.5 ps before the hold repair, so
the hold buffers cost the setup. The run was stopped before detailed
routing, the hold margin went back to the flow's 10 ps, and the stage was
started again with the slew margin alone. At global route it gave setup
+29.8 ps at SS (TNS 0), hold +10.0 ps at FF (121 hold buffers), 30,072 cells,
29 edges over capacity (the known ones beside the partitions' pins, 19 on
M6), and insertion across both levels of 460.0 ps at SS with 96.1 ps of
skew. Its detailed route had given 30,874 and 11,540 violations after its
first two rounds (R06's first route: 30,206 and 11,507) and had not ended
when this record was written. The ECO run on R06's route was stopped at 3,817 violations after
its tenth round, since its input is superseded by this route.

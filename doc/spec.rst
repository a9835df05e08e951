.. ===========================================================================
.. spec.rst : design specification of Ruyigi-ILV
.. ===========================================================================

===================================
Ruyigi-ILV design specification
===================================

Ruyigi-ILV is the soft-bit reliability equalizer and interleaver of a 1.2T
coherent DSP. It takes 128 six-bit LLRs per cycle from the demappers, scales
each by the reliability class of its lane and slot type, and interleaves them
into four streams of 32 four-bit LLRs, one for each LDPC decoder. The chip has
ten instances of the block. It runs on one clock at 1.094 GHz (914 ps), the
symbol rate of 140 GBd over 128, in ASAP7 at the SS corner (0.63 V, 100 C).

The behaviour at the ports is specified in the *Ruyigi-ILV interface
specification*. This document gives the structure, the floorplan, the clocking
and the budgets.

1 Structure
===========

The block has two levels. The top level ``ruyigi_ilv`` holds the spine and four
instances of the partition ``ilv_part``, which is hardened once and placed four
times. The units are listed in the following table.

=============  =========  ===================================================
Unit           Level      Work
=============  =========  ===================================================
spn_in         spine      input register, beat decode, frame state, rotation
                          counters, slot-pattern check
spn_cfg        spine      configuration decode, FORMAT, TABLE, status stream,
                          lane-map transactions
spn_rot        spine      rotator and header lookup
spn_relay      spine      relay registers beside each stacked pair's pins
pt_in          partition  input register
pt_cls         partition  lane map, class and scale select
pt_scl         partition  32 multipliers, rounding and saturation
pt_wr          partition  word packing, bank and address, SRAM write
pt_rd          partition  read schedule and read capture
pt_ct          partition  corner turn
pt_out         partition  decoder output register
ilv_sram       wrapper    ``fakeram_256x64`` single-port SRAM
ilv_clkgate    wrapper    ``ICGx1_ASAP7_75t_L`` clock gate, test enable on
                          ``scan_en``
=============  =========  ===================================================

Partition P receives the spine's output slots 4P to 4P+3 and drives decoder P.
The instances are ``u_part0`` (south-west, mirrored), ``u_part1`` (south-east),
``u_part2`` (north-west, mirrored) and ``u_part3`` (north-east).

2 Pipeline
==========

The pipeline is listed below. Edge 1 is the clock edge that samples the
demapper ports.

======  =========  =========================================================
Edge    Unit       Registered result
======  =========  =========================================================
1       spn_in     demapper ports and ``rst_n``, noise indices decoded
                   to one-hot, rotation count of the beat
2       spn_rot    rotated beat, 16 class scales on a ``dm_sof`` beat
2       spn_cfg    status word on ``st_*``, lane-map transaction, FORMAT,
                   TABLE
3       spn_relay  partition port signals, beside each pair's pins
4       pt_in      partition input register
5       pt_cls     32 LLRs with their eight-bit scales
6       pt_scl     32 four-bit LLRs
7       pt_wr      SRAM write inputs (the SRAM writes at edge 8)
======  =========  =========================================================

Two results of edge 1 are computed a cycle early, so that the rotator and
the header lookup start from registers. Each class's six-bit noise index is
stored as two one-hot halves of eight bits, and the beat's rotation count
(C_p mod 16, the count of earlier beats of its slot type in the frame) is
registered from the next values of the frame-start flag, the slot type and
the counters. The rotator reverses the count's bits into the rotation and
holds one copy of it for each of its 16 output slots, so that no select
register drives more than the 48 selects of one slot at one level. Neither
change moves a result to another edge.

The input register of the far partition is loaded at edge 4, within the limit
of 5 cycles. The read side of a frame starts at the SRAM edge after the write
of its beat 511: the SRAM reads at that edge, the read capture register loads
one edge later, the corner turn one edge after that, and the output register
once a tile of ``CT_DEPTH`` beats is complete. The frame latency is
therefore 11 + ``CT_DEPTH`` / 2 cycles.

Configuration beats travel through the same stages as data. A lane-map write
leaves the spine as one 64-bit transaction in the pipeline slot of its
configuration beat, so configuration and data reach every partition in the
order in which they arrived. ``rst_n`` is registered at edge 1 and travels
beside the data to the partitions. Every stage qualifies its valid bit with
its own copy of the reset, so a single reset cycle clears the pipeline and the
beat in the first cycle after reset is accepted.

3 Rotation and balance
======================

The demappers deliver 16QAM and 64QAM beats in runs whose lengths follow the
slot durations. With 140 GBd dual-polarization slots of five symbol periods,
a 16QAM slot gives 5 x 128 x 2 x 4 = 5,120 soft bits, or 4 beats of 1,280, and
a 64QAM slot gives 6 beats. The FORMAT register therefore holds a run length
for each slot type, 4 and 6 after reset.

The rotator counts the beats of each slot type with a counter of its own,
which restarts at each frame, and turns the 16 lane groups by that count with
its four bits reversed, from release 1.1 (interface specification, section
2.4). In this order the first 16 counts of a frame take a slot through every
lane group once, every aligned run of 8 counts takes an aligned pair of slots
through every group once, and every aligned run of 4 counts takes a
partition's four slots through every group once. Because the counts run on
modulo 16, the balance holds whatever the run lengths and wherever the frame
starts in them. A rotation that depended on the beat index alone would leave
the mix to the alignment of the runs with the frame, which the demapper does
not control. A rotation by the count itself would step the two slots of a pair
over overlapping groups, and a codeword could then get up to two beats more of
a lane group than the other codeword of its partition.

Codeword 0 of a partition is its slots 0 and 1, and codeword 1 its slots 2 and
3. Each codeword therefore holds 16 lanes of every beat. The mix of lane
groups and slot types is the same within one input beat (8 LLRs) of each lane
group in each slot type, for every codeword and every partition.

4 Memories
==========

Each partition holds eight ``fakeram_256x64`` SRAMs in two groups of four
banks, 32 in the block. A group holds one frame: 512 beats of two 64-bit words
(one for each slot pair) are 1,024 words, or four banks of 256. Word (n, q) is
stored in bank 2q + n[0] at address n[8:1], so a write cycle uses one bank of
each pair and a read cycle, which takes beats 2i and 2i + 1 of one pair, uses
the two banks of that pair. The proof that no bank sees two accesses in one
cycle, and that a frame's reads end before the frame after next is written, is
in section 6.4 of the interface specification. The partition checks both
rules with assertions in every simulation.

The SRAM model has a typical view only. Its timing therefore carries a 10%
derate at every corner, and its inputs need 50 ps of hold.

5 Corner turn
=============

The corner turn receives two words of one pair in each read cycle and emits 32
LLRs per cycle in codeword order. It holds two tiles of ``CT_DEPTH`` beats by
16 lanes, one filling while the other is emitted. A tile fills in
``CT_DEPTH`` / 2 read cycles and is emitted in the same number of output
cycles, so the output runs without a gap. The depth sets the order within a
codeword and the frame latency, as listed below.

==========  ==============  ================  ============================
CT_DEPTH    Tile flip-flops Frame latency     Output mux per LLR bit
==========  ==============  ================  ============================
8           2 x 512         15 cycles         4 to 1
16          2 x 1,024       19 cycles         8 to 1
32          2 x 2,048       27 cycles         16 to 1
==========  ==============  ================  ============================

The depth is chosen after the first placement as the value that brings the
placed partition nearest 25,000 cells, and it is fixed at RTL freeze. The
partition placed at 27,231 cells at a depth of 16 and at 25,282 at 8, so the
depth is 8 (run R02). The decoder teams' order sheet is generated from the
fixed value.

6 Clocks, reset and test
========================

There is one clock, ``clk``, and two modes: ``func`` at 914 ps and ``shift``
at 10 ns. The tree is rooted at the ``clk`` port at the spine foot. Insertion
is budgeted at SS from the clock port, with the port's driving cell and the 5%
late derate included. The budgets are listed below.

===================================  ===========
Section of the tree                  Budget
===================================  ===========
clock port driving cell              25 ps
top, port to each partition pin      235 ps
partition, pin to flip-flops, SRAMs  285 ps
total with 5% derate                 572 ps
limit                                600 ps
===================================  ===========

The spine's registers are balanced to the partitions' leaves, so that the skew
across both levels stays within 100 ps. SRAM clock pins hang on the register
tree, not on a separate macro tree.

Every flip-flop is a scan flip-flop (``SDFH*``, which has no asynchronous
reset), and every clock gate has its test enable on ``scan_en``. Each
partition has four chains and the spine four. Top chains 0 to 15 are
partition P's chains 4P to 4P+3, and chains 16 to 19 are the spine's. No chain
crosses a level. Every clock gate is enabled while its reset is low, so gated
registers see the synchronous reset.

In ``shift`` the clock runs at 10 ns and ``scan_en`` is timed like any other
input, because the tester switches it between shift and capture and its tree
must settle within one shift cycle. The tester takes 2 ns at every port of
the block, ``scan_en`` included. The top's layout flow bounds every path from
the ``scan_en`` port at 3,330 ps with a maximum delay. Its constraints give
that port the functional input delay of 330 ps, so the bound leaves 3,000 ps
for the tree from the port to every SE pin and to the partitions'
``scan_en`` pins. The partition's shift budget for ``scan_en`` is set against
these figures as listed below.

=============================================  ==========
Item                                           Delay
=============================================  ==========
tester, at the block's ``scan_en`` port        2,000 ps
top's tree, as bounded by the top's flow       3,000 ps
latest arrival at a partition's pin            5,000 ps
partition's input delay for ``scan_en``        5,500 ps
margin                                         500 ps
=============================================  ==========

The partition is thus timed against an arrival 500 ps later than the top's
figures allow. In ``func`` ``scan_en`` is held at 0, because it is static in
functional operation. The top's flow still repairs hold on the scan paths,
because its own constraints leave ``scan_en`` free and bound it by the delay
above instead of the clock.

7 Floorplan
===========

7.1 Grid
--------

Every partition dimension and origin lies on a grid of 1.728 um in x and
8.64 um in y. In x, 1.728 um is the least common multiple of the site width
(0.054 um) and the pitches of M2 to M7 (0.036, 0.048 and 0.064 um). In y,
8.64 um is the least common multiple of the row height (0.27 um) and the same
pitches. A partition placed at any origin of the grid therefore keeps its
rows, and its pins on the horizontal layers M4 and M6, on the top's tracks.
Mirroring about the vertical axis leaves every y coordinate as it is.

7.2 Partition
-------------

The partition is sized for 53% utilization of the routed partition, counting
cells, taps and SRAMs over the core. The first estimate is listed below.

======================================  ============
Item                                    Area
======================================  ============
cells, with hold buffers and clock tree 4,400 um2
taps                                    100 um2
eight SRAMs, 16.72 x 42.0 um each       5,618 um2
total                                   10,118 um2
at 53%                                  19,090 um2
======================================  ============

The first cut is 105.408 um wide (61 x 1.728) and 181.44 um tall (21 x 8.64),
or 19,125 um2. The height of 184.68 um first planned is not on the 8.64 um
grid.

At RTL freeze the outline is derived again from the routed partition (run
R05). Its cells, taps and SRAMs cover 52.86% of the core of 103.248 x
179.28 um (18,510 um2), which is 9,784 um2. At 53% they need a core of 18,460
um2. The core keeps 1.08 um clear of each edge, so at the height of 181.44 um
(core 179.28 um) the core must be at least 102.97 um wide, and the die 105.13
um. The next width on the 1.728 um grid is 105.408 um (61 steps), which gives
52.86%, while 60 steps (103.68 um) would give 53.76%. The derived outline is
therefore 105.408 x 181.44 um, the first cut unchanged.

In the partition's own frame the spine side is west and the outer edge east.
The SRAMs stand in two columns of four in the middle, abutted vertically. The
west column is group 0, placed R0 with its pins facing west. The east column
is group 1, placed MY with its pins facing east. A frame is therefore written
into one column and read from the other, and the traffic that crosses the
columns is one write or one read word pair per cycle, in both directions. The
west band holds ``pt_in``, ``pt_cls``, ``pt_scl`` and ``pt_wr``. The east
band holds ``pt_rd``, ``pt_ct`` and ``pt_out``. Signals cross the SRAM columns
on M6, which the SRAMs leave free.

The spine-side pins stand on M4 and M6 along the west edge, in slot order from
south to north, with ``clk`` at mid-height. The decoder pins stand on the east
edge. The partition routes on M1 to M6.

7.3 Top
-------

The top outline is derived in the following table.

=========================================  ===========
Item                                       Size
=========================================  ===========
strip for decoder port buffers, west       5.184 um
partition column, west                     105.408 um
spine                                      50.112 um
partition column, east                     105.408 um
strip, east                                5.184 um
width                                      271.296 um
south margin                               8.64 um
partition row, south                       181.44 um
channel between the stacked pair           8.64 um
partition row, north                       181.44 um
north margin                               8.64 um
height                                     388.8 um
=========================================  ===========

The die is 1.43 times as tall as wide. The stacked pair is 190.08 um apart,
and the channel between them is 8.64 um wide, within the limit of 12 um.

The spine runs south to north between the columns. Its south end (the foot)
holds ``spn_in``, ``spn_rot`` and ``spn_cfg``, and each relay stands beside its
pair's pins. The demapper, status, test, clock and reset ports enter the south
edge within the spine's width on M3, M5 and M7. Each decoder's ports leave the
outer edge beside its partition on M4 and M6. The top routes signals up to M7,
and over the partitions on M7 only.

8 Power
=======

The partition grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over
each SRAM's M4 rails. Its supply pins are on M6. The top grid has M8 and M9
meshes over the whole die, joined to the partitions' M6 pins through M7 and to
the spine's rails through M5 and M6 straps. Supply enters from the chip's
micro-bump array on M9, one bump per rail every 40 um, with VDD and VSS offset
by 20 um. The top's sources are the M9 strap points under each bump.

The static drop limit of 3% is shared out between the levels, 1.5% for the
top up to the partition pins and 1.5% inside the partition, because the drops
add. The partition's own run is fed at the points where the top's M7 vias land
on its M6 pins, so that it counts the drop along its own straps. Each SRAM
counts as 5 mW on top of its Liberty power, and the top's run loads each
partition's supply pins with the partition's own power.

9 Timing
========

The top's port budgets and both clocks' periods and uncertainty are the
specification's (27 ps setup, 8 ps hold). Port delays count from the mean
arrival of ``clk`` at the block's registers: for the block, the registers of
its top level, since the partitions are hardened blocks with their own
reference; flat timing across both levels counts from the same register.
The partition's budgets are
derived from its four placements, and one set covers all of them: its
``sp_*`` inputs come from relay registers beside its pins, and its ``dec_*``
outputs reach the die edge through a short strip. Its ``sp_*`` inputs carry
their hold margin inside the partition, so no placement needs hold buffers in
the spine. Flat timing reads hold inside a placement a little worse than the
partition alone, and the route's extraction reads it worse than the global
route's estimate, so the partition's flow repairs hold once more on its
extracted route, to 8 ps at FF.

The threshold-voltage flavour of each kind of cell is listed below for both
levels.

======================  =================================  ======================
Cells                   Partition                          Top
======================  =================================  ======================
logic and flip-flops    LVT, and SLVT on paths that        LVT
                        need it
clock tree buffers      SLVT (BUFx12, root BUFx24)         LVT (BUFx12, root
                                                           BUFx24)
clock balance buffers   SLVT BUFx4 for gaps under 18 ps,   LVT (BUFx2, BUFx4 and
                        LVT BUFx4 for longer gaps          delay cells)
SRAM clock taps         LVT (BUFx12)                       none
clock gates             LVT (ICGx1)                        LVT (ICGx1)
hold buffers            RVT (delay cells, BUFx2)           RVT (delay cells,
                                                           BUFx2)
port drivers            RVT, in the constraints only       RVT, in the
                                                           constraints only
======================  =================================  ======================

The partition's tree is SLVT for a short insertion delay, because every
partition port carries that delay into the top's timing. Its SRAM clock taps
and the balance buffers of longer gaps are LVT, where a longer delay is the
aim. The top's tree is LVT, as is the rest of the top. Its branch to the
partitions' clock pins fits the top's insertion budget of 235 ps in LVT, and
the spine's registers are delayed to the partitions' leaves in any case, so
the top needs no SLVT. SLVT is held to the specification's share of at most
25% of the cells of each level. The hold buffers are RVT at both levels,
because RVT delay cells give the most delay for their area and leakage and
leave the SLVT share alone. RVT is barred from mapping otherwise.

10 Size
=======

The specification estimates 25,000 placed cells per partition and 15,000 in
the spine, 115,000 in all. The cell counts of each synthesis and placement are
kept in the table of runs, and ``CT_DEPTH`` is set from them. The measured
sizes are listed below.

=================  ===============  ==================================
Level              Placed cells     Largest unit
=================  ===============  ==================================
partition          25,282           ``pt_cls`` 11,221, ``pt_scl`` 9,111
spine              25,799           ``spn_rot`` 17,560
block              126,927          four partitions and the spine
=================  ===============  ==================================

The spine is over its estimate because of the header lookup: 16 parallel
selects of one of 64 eight-bit entries, as a one-hot decode and an AND-OR
tree, are about 8,000 cells before buffering, and the rotator's four levels
of 2:1 selects on 768 bits are about 3,000 more. The planned spine size is
therefore corrected to 26,000 placed cells, and no logic is removed to reach
the estimate.

11 RTL freeze
=============

The RTL is frozen at the state in which the routed runs of both levels were
made (runs R05 and later). ``CT_DEPTH`` is fixed at 8. The partition's RTL
has not changed since. The spine's RTL changed once after freeze, for timing
alone, with the cycle behaviour unchanged (section 2). The routed top's
worst setup paths ran from the frame-start register through the rotation
select into the rotator (R10, -31.6 ps at SS, ``u_in/in_sof`` to
``u_rot/rot_llr[394]`` through a BUFx24 with 120 loads and a BUFx10 with 41)
and from the noise index registers through the header lookup (R09, -67.3 ps
at SS before its ECO, ``u_in/beat_noise[76]`` to ``u_rot/rot_scale[97]``).
Post-route buffering cannot shorten such a broadcast, so the rotation and the
one-hot noise indices are now registered at edge 1.

From the frozen design, ``make sheets`` generates the decoder teams' order
sheet and the pin order sheets into ``doc/sheets/``. The die outline derived
from the partition's outline is 271.296 x 388.8 um (section 7.3).

.. ===========================================================================
.. integration.rst : notes for chip integration of Ruyigi-ILV
.. ===========================================================================

================================
Ruyigi-ILV integration notes
================================

Ruyigi-ILV is delivered as one hard macro, ``ruyigi_ilv``, that contains the
spine and four placements of the hardened partition ``ilv_part``. The chip
places ten instances. These notes give what the chip needs beyond the port
behaviour of the interface specification.

1 Start-up
==========

The block needs the following sequence after power-up.

#. Hold ``rst_n`` low for at least one cycle with ``clk`` running. The
   status outputs are defined from the second cycle after the first reset
   cycle, and the decoder outputs from the fifth.
#. Write the 64 entries of the noise-to-scale table (four configuration
   beats with opcode 3) and the 16 lane-map entries (16 beats with opcode 2).
   Neither is reset, and a frame scaled before they are written carries
   undefined LLRs.
#. Write FORMAT (opcode 1) if the run lengths differ from 4 and 6.
#. From release 1.1, read FORMAT and the 64 table entries back (opcodes 4
   and 5) to confirm what was written. The lane maps are write-only.
#. Start frames. Every configuration beat is answered on ``st_*``, and a
   rejected write is reported there.

A later reset leaves the table and the lane map as they are, so traffic can
resume straight after it. A scan shift does not, so both must be written
again after scan test.

Every configuration beat, a read included, takes the input cycle of a data
beat. With frames back to back, a read inside a frame delays the rest of the
frame by one cycle and every decoder idles for a cycle. The clock runs at the
demapper's beat rate, so sustained traffic leaves no spare cycle, and reads
must use gaps in the stream. The status consumer must pair each word
with its beat by the fixed latency of two cycles, because a beat in a reset
cycle gives no word.

2 Clock
=======

The port budgets of the interface specification count from the mean arrival
of ``clk`` at the block's registers. The demapper's launching registers and
the decoders' capturing registers must be clocked at that arrival, within
30 ps, at every corner. The clock tree inside the block is built to the
insertion budgets of the design specification (572 ps at SS, against a limit
of 600 ps). Across both levels, the release run R15 measured an insertion of
486.9 ps at SS and 326.4 ps at FF from the ``clk`` port, with a skew of
95.2 ps at SS and 81.2 ps at FF (own check ``insertion``, flat, with every
register of both levels), against 600 ps and 100 ps.

The mean arrival of each level at each corner is listed below, from the whole
sign-off run named in each row. The block's figure counts the top's own
registers, which are balanced to the partitions' leaves. The partition's
figure counts from its own ``clk`` pin.

.. include:: sheets/clock_arrival.rst

The late arrival at each partition's ``clk`` pin, from the block's ``clk``
port with its driving cell and the 5% late derate, is listed below. It comes
from the flow's final timing report of the same top database.

.. include:: sheets/clock_pins.rst

Both tables are written by ``make views`` from the sign-off reports and are
not typed by hand. They show the release run R15 (partition layout R14).

3 Test
======

The block has 20 scan chains with a common ``scan_en``. Chains 0 to 15 lie in
the partitions (partition P holds chains 4P to 4P+3) and chains 16 to 19 in
the spine. The flip-flops are ``SDFH`` cells, whose only output is inverted,
so a chain inverts the data shifted through it on every flip-flop. In shift
mode the clock runs at 10 ns, ``scan_en`` is held high and every clock gate is
open. The chain lengths on the final netlists of run R15 (the project's own
check ``scan``, which shifts a pattern through every chain of both final
netlists in simulation) are listed below.

============  ===============  =======================
Chains        Level            Flip-flops per chain
============  ===============  =======================
0 to 15       partitions       908
16 to 19      spine            953
============  ===============  =======================

The shift procedure is: stop the functional clock, set ``scan_en`` high and
wait for it to settle, shift 953 cycles at 10 ns (the longest chain), set
``scan_en`` low and wait again before the capture cycle. ``scan_en`` is timed
in the ``shift`` mode at both levels, held to the 10 ns clock with the 2 ns
budget at the block's port. In R15 it reaches the last scan enable pin 1,063.1 ps after the
port at SS (slew at most 222.8 ps) and the partitions' ``scan_en`` pins
within 603 ps, so one shift cycle is ample for it to settle. The tester must
hold ``scan_en`` stable for one full shift cycle on each side of a capture
cycle; in ``func`` mode it is held low.

4 Hand-off views
================

4.1 Package
-----------

``make views`` writes the package into ``build/views/``. It takes every file
from the final database that each level's sign-off configuration names, or
from that level's last whole sign-off run, and rebuilds nothing, so it runs
after the release run. The views of each level are listed below by kind,
where LEVEL stands for ``ilv_part`` or ``ruyigi_ilv``.

=========  =======================  ==========================================
View       Files                    Source
=========  =======================  ==========================================
GDS        ``LEVEL.gds``            the GDS that sign-off's DRC and LVS read.
                                    The block's GDS contains the partition's
                                    layout as the cell ``ilv_part``, placed
                                    four times.
LEF        ``LEVEL.lef``            abstract written from the final database
Liberty    ``LEVEL_slow.lib``,      timing model of each corner, each written
           ``LEVEL_typical.lib``,   in a session of its own from the final
           ``LEVEL_fast.lib``       database and the flow's extraction, with
                                    constraints without drivers
Netlist    ``LEVEL.v``              sign-off's export of the final database
SPEF       ``LEVEL_slow.spef``,     sign-off's extraction of each corner (SS,
           ``LEVEL_typical.spef``,  TT, FF)
           ``LEVEL_fast.spef``
SDC        ``LEVEL.func.sdc``,      the level's constraints of each mode, with
           ``LEVEL.shift.sdc``      the register nearest the mean clock
                                    arrival written in
List       ``manifest.csv``         size, SHA-256, run and commit of every
                                    file
=========  =======================  ==========================================

The corners are SS (slow, 0.63 V, 100 C), TT (typical) and FF (fast). The
ASAP7 extraction rules have a single corner, so the three SPEF files of a
level are equal. The partition's SRAMs have a typical view only, so every
timing figure through them is an estimate, covered by their 10% derate.

The files of the package are listed below with the run and the commit that
made each of them. The table is written by ``make views`` from the package
itself. The release run names its runs, as in ``make views
VIEWS_PART_RUN=R14 VIEWS_TOP_RUN=R15``, and the commit defaults to the
checkout's, marked ``+changes`` when the checkout holds uncommitted changes;
the rows below name commit ``dcd65ef``, at which the release run R15 made
the data, given on the command line.

.. include:: sheets/views.rst

``make views`` ends with ``make check-package``, which reads the package as
the chip does. It fails when a file is missing or empty, when the list does
not match the files, when the pins of a LEF or a Liberty model differ from
the ports of the level's netlist, when the block's GDS has another top cell
or does not place ``ilv_part`` exactly four times (two mirrored, two
upright), when a GDS or a partition view is not the file that sign-off read,
or when a constraint file still needs the sign-off helper or comes from a
mode file that sign-off did not read. It was seen to fail on a copy of the
package whose block LEF lacks the pin ``dec3_llr[5]``
(``tests/faults/package_lef_pin_dropped.py``).

Read in OpenSTA with the netlist and the slow SPEF of the package, the
``func`` constraint files of R05 and R10 gave the worst setup slack of those
sign-off runs at SS (+2.1 ps for the partition, -31.6 ps for the top). That
reading was not repeated on the R14 and R15 package; ``make check-package``
was.

4.2 Sheets
----------

The decoder teams' order sheet and the pin order sheets are generated from
the frozen design by ``make sheets`` and kept in ``doc/sheets/``, as listed
below. The order sheet is checked against the reference model as it is
written. The pin sheets are read from the top's final database and give the
direction, layer and centre of every pin. ``make sheets`` compares each pin
with the block's LEF from ``make views`` and writes no sheet when they
differ.

=======================  =====================================================
File                     Content
=======================  =====================================================
``decoder_order.csv``    source beat, slot and lane of every LLR of every
                         output beat of each decoder
``pins_demapper.csv``    ports of the south edge, west to east
``pins_dec0.csv``        decoder 0 ports on the west edge, south to north
``pins_dec1.csv``        decoder 1 ports on the east edge
``pins_dec2.csv``        decoder 2 ports on the west edge
``pins_dec3.csv``        decoder 3 ports on the east edge
=======================  =====================================================

5 Power
=======

Each SRAM counts as 5 mW on top of its Liberty power, 160 mW for the block's
32 SRAMs. Supply enters on M9 from the chip's micro-bump array, one bump per
rail every 40 um, with VDD and VSS offset by 20 um. The static drop limit of
3% is shared equally between the top grid and the partitions' grids.

The figures of the release run R15 at TT on the workload are listed below.
Each rests on the SRAMs' typical-only power view and the 5 mW allowance, and
is an estimate.

====================  =============  ==========================================
Figure                Value          Source
====================  =============  ==========================================
block power           338.3 mW       sign-off ``power`` of ``ruyigi_ilv``
partition power       79.5 mW each   sign-off ``power`` of ``ilv_part``
block supply current  about 483 mA   338.3 mW at 0.7 V, each rail
top drop at the       1.213% VDD,    sign-off ``ir`` of ``ruyigi_ilv``
partitions            1.144% VSS
partition drop        0.404% VDD,    sign-off ``ir`` of ``ilv_part``
                      0.447% VSS
summed drop           1.617% VDD,    own check ``ir_sum`` (limit 3%, 1.5% a
                      1.591% VSS     level)
====================  =============  ==========================================

The drop maps of both levels are in ``runs/pictures`` (``*_ir_VDD.png`` and
``*_ir_VSS.png``).

6 Known limitations
===================

- Timing margins are small: block setup +4.49 ps at SS and hold +2.98 ps at
  FF, partition setup +2.07 ps at SS, skew across both levels 95.2 ps at SS
  against 100 ps. A neighbour whose port registers stray from the published
  mean arrival by more than the 30 ps of section 2 eats into them.
- The SRAMs have a typical-only timing and power view; every path and power
  figure through them is an estimate, with a 10% derate at every corner.
- The kit has no LVS deck and no antenna rules: sign-off traced the GDS's
  metal and vias to the cells' pins without extracting devices, and judged
  no antenna rule.
- The kit's extraction rules have one corner, so the three SPEF files of a
  level are equal.

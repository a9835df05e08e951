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

#. Hold ``rst_n`` low for at least one cycle with ``clk`` running. Outputs
   are defined from the fifth cycle after the first reset cycle.
#. Write the 64 entries of the noise-to-scale table (four configuration
   beats with opcode 3) and the 16 lane-map entries (16 beats with opcode 2).
   Neither is reset, and a frame scaled before they are written carries
   undefined LLRs.
#. Write FORMAT (opcode 1) if the run lengths differ from 4 and 6.
#. Start frames. Every configuration beat is answered on ``st_*``, and a
   rejected write is reported there.

A later reset leaves the table and the lane map as they are, so traffic can
resume straight after it.

2 Clock
=======

The port budgets of the interface specification count from the mean arrival
of ``clk`` at the block's registers. The demapper's launching registers and
the decoders' capturing registers must be clocked at that arrival, within the
chip's skew. The clock tree inside the block is built to the insertion budgets
of the design specification (572 ps at SS, against a limit of 600 ps). The
measured mean arrival at each corner is given in the table of runs once the
clock trees are built.

3 Test
======

The block has 20 scan chains with a common ``scan_en``. Chains 0 to 15 lie in
the partitions (partition P holds chains 4P to 4P+3) and chains 16 to 19 in
the spine. The flip-flops are ``SDFH`` cells, whose only output is inverted,
so a chain inverts the data shifted through it on every flip-flop. In shift
mode the clock runs at 10 ns, ``scan_en`` is held high and every clock gate is
open. The lengths of the chains are listed with the hand-off views.

4 Hand-off views
================

``make views`` writes the following views of both levels into
``build/views/``.

=============  ==========================================================
View           Content
=============  ==========================================================
GDS            ``ilv_part.gds``, ``ruyigi_ilv.gds``
LEF            abstracts of the partition and of the block
Liberty        timing models, one a corner: partition slow, typical and
               fast, block slow and fast
Netlist        final Verilog netlists of both levels
SPEF           extracted parasitics of both levels
SDC            constraints by mode (``func``, ``shift``)
=============  ==========================================================

The decoder teams' order sheet and the pin order sheets are generated from
the frozen design by ``make sheets`` and kept in ``doc/sheets/``, as listed
below. The order sheet is checked against the reference model as it is
written, and the pin sheets are read from the top's final database.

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

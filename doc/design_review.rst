.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

==============================
Ruyigi-ILV design review
==============================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown
with a failing case. A second review of the plan added findings R-1 to R-3.
Bench runs are named by their plusargs (``+test=NAME``), and ``top`` and
``partition`` name the bench. Figures in the status column come from the
release run R15, which signed off the partition's layout R14 and the top,
and each names its run.

1 Serious findings
==================

The serious findings are listed below with the fix and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A frame header sent as a configuration beat made back-to-back frames
       take 513 input cycles, so the output idled one cycle per frame
       (127.8 LLRs per cycle).
     - The header rides beside the first beat on ``dm_noise`` and the spine
       looks up the 16 class scales in parallel.
     - top ``workload`` (``FIGURE llr_per_cycle`` of 128), top ``headers``
       (differing headers checked frame by frame)
     - covered: 128 LLRs per cycle and a frame latency of 15 cycles in the
       top bench of sign-off run R15
   * - DR-2
     - A 32-bit configuration bus left partition 3 scaling up to 15 beats of
       the next frame with old classes after a full lane-map write.
     - One 64-bit ``sp_cfg`` transaction per configuration beat, in the same
       pipeline slot as the beat.
     - top ``lanemap_gap``, partition ``lanemap``
     - covered
   * - DR-3
     - The status stream could owe two words in one cycle, with an unbounded
       backlog.
     - One word per configuration beat and per faulty data beat, at a fixed
       latency of two cycles, with a flag for each fault.
     - top ``faults``
     - covered
   * - DR-4
     - ``CT_DEPTH`` moves the codeword order and the frame latency.
     - The order is a parameter of the specification, model and benches.
     - ``scripts/ct_depth.sh`` at depths 8, 16 and 32
     - covered
   * - DR-5
     - Partition origins off the track grid in the north pair.
     - Dimensions and origins on a 1.728 um by 8.64 um grid, stacked pair
       190.08 um apart. The planned height of 184.68 um is itself off the
       grid, so the first cut is 181.44 um.
     - Grid and pin-order check of the four placements
     - covered: own check ``floorplan_top``, seen to fail on an origin half a
       pitch off and on two swapped pins, passes on the final data of R15
   * - DR-6
     - The first outline met 53% only before hold buffers and the clock tree.
     - Sized from the routed estimate, derived again from the first routed
       partition.
     - Utilization check on the routed partition
     - covered: 52.88% routed with the hold ECO's cells (R14, own check
       ``floorplan_top`` in R15), outline derived again at freeze
   * - DR-7
     - Insertion budgets came to 604 ps with the port's driving cell and the
       late derate.
     - 235 ps for the top and 285 ps for the partition, derated SS figures
       from the clock port, 572 ps in all.
     - Insertion and skew check across both levels at every corner
     - covered: own check ``insertion`` on the final data of R15 gives
       486.9 ps at SS and 326.4 ps at FF against 600 ps, and a skew of
       95.2 ps at SS and 81.2 ps at FF against 100 ps

2 Lesser findings
=================

The lesser findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - Finding
     - Fix
   * - DR-8
     - M5 is vertical, so only M6 can cross the SRAM columns east to west.
     - Crossings use M6.
   * - DR-9
     - The drop along the partition's M6 straps between the top's taps was
       counted by neither level.
     - The partition's run is fed at the top's via points on its M6 pins.
   * - DR-10
     - A registered reset that gated the first stage dropped the beat in the
       first cycle after reset.
     - ``rst_n`` is sampled with the other ports. Covered by top ``reset``.
   * - DR-11
     - A synchronous reset never reaches a register behind a closed clock
       gate.
     - Every clock gate is enabled while reset is low. Covered by top
       ``reset``, which resets after a period with ``scan_en`` high and then
       with every enable low.
   * - DR-12
     - Discarding a beat that broke the slot pattern left 511 beats, so the
       next frame start discarded the whole frame.
     - Such a beat is kept and flagged. Covered by top ``pattern``.
   * - DR-13
     - A scale of 64 is a gain of one quarter, not unity.
     - Stated with worked values. Covered by partition ``scaler``.
   * - DR-14
     - The top width did not add up.
     - The outline was derived again (271.296 um by 388.8 um).

3 Second review
===============

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R-1
     - The real stream carries 16QAM and 64QAM beats in runs of 4 and 6, so
       one run length for both types flags good beats, and a rotation by beat
       index gives codewords unequal mixes. A rotation by the count of each
       type alone leaves one codeword of a partition up to two beats of a
       lane group ahead of the other (N_0 = 204).
     - FORMAT holds a run length for each type, 4 and 6 after reset. The
       rotation is the count of each type with its four bits reversed
       (release 1.1), so every codeword and every partition gets each lane
       group in each slot type within one input beat (8 LLRs) of the others.
     - top ``pattern`` (run lengths 1 to 16 and 2:3 ratios), top ``mix``
       (counts of lane groups and slot types, held to that bound between
       codewords and between partitions, with frames of N_p = 204 and 206
       among its cases)
     - fixed in release 1.1 (run R20): on the patched copy ``mix`` passes
       with a largest spread of 8 LLRs. Without the rotation patch it fails
       336 of its 448 spreads, up to 16 LLRs between codewords and 32
       between partitions.
   * - R-2
     - Port delays had no clock reference, so two blocks could both sign off
       while the decoder lost setup.
     - Port delays count from the block's mean register arrival. The
       interface specification states that the neighbours clock their port
       registers at that arrival, and the integration notes give its measured
       value per corner.
     - sign-off ``sdc`` and ``timing`` checks of the port budgets
     - fixed: the integration notes list the mean arrival of each level at
       SS, TT and FF, written by ``make views`` from the sign-off runs of R15
       (block 417.2, 318.7 and 262.3 ps; partition 257.4, 197.4 and
       165.9 ps); flat timing counts the block's ports from the same
       reference and passes (+3.72 ps setup at SS, +2.98 ps hold at FF)
   * - R-3
     - The top's drop run had no current for the four partitions.
     - The top's run loads each partition with its own run's power, and the
       summed-drop check adds both levels.
     - Summed drop check across both levels
     - covered: own check ``ir_sum`` on the final data of R15 gives the
       top's share at the partitions as 1.213% (VDD) and 1.144% (VSS),
       within the 1.5% of DR-9, and sums of 1.617% and 1.591% against 3%

4 Review of the read-back change (release 1.1)
==============================================

The read-back of FORMAT and TABLE (interface specification, sections 3 and
4.3) was reviewed before its RTL patch was written, by a reviewer who had not
written the change and read only the requirements and the change's
specification. The findings are listed below with the fix and the test that
covers each. The status column gives the bench runs of release 1.1 on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RB-1 (serious)
     - A driver told that a read is answered whether a frame is open or not
       reads all 64 entries during back-to-back traffic. Each read takes a
       data beat's input cycle, so the frame spans 576 cycles, every decoder
       idles for 64 cycles, and the demapper, whose sustained traffic leaves
       no spare cycle, falls 64 beats behind and never catches up.
     - The specification states that every configuration beat takes a data
       beat's cycle, and that reads must use gaps in the stream. The
       integration notes repeat it.
     - top ``readback`` (reads inside open frames and between back-to-back
       frames, checked against the model; the workload run unchanged)
     - covered: ``readback`` passes on the patched copy, and ``workload``
       still gives 128 LLRs per cycle and a frame latency of 15 cycles
   * - RB-2
     - A read of FORMAT and a read of TABLE[0] with equal values both give
       0xC053. A consumer that pairs answers with reads by counting words
       mistakes one for the other across a reset cycle, which gives no word.
     - No change to the word, whose 16 bits are all used. The specification
       states that every status word is matched to its beat by the fixed
       two-cycle latency, which tells the two reads apart in every case.
     - top ``readback`` (FORMAT and TABLE[0] read in adjacent cycles, and a
       read in a reset cycle)
     - covered: ``readback`` passes
   * - RB-3
     - After reset and an applied format write of 0x31, the text gave both
       0x31 and 0x53 for the next read. A write rejected in an open frame was
       said to be held by a later read.
     - FORMAT reads 0x53 after reset only until the next applied format
       write. A read holds every applied write, and never a rejected one.
     - top ``readback`` (read after a format write that follows reset, read
       after a rejected write)
     - covered: ``readback`` passes
   * - RB-4
     - A scan shift opens every clock gate and overwrites TABLE, while the
       text said TABLE keeps its value until written.
     - The specification states that a scan shift leaves FORMAT, LANEMAP and
       TABLE undefined, that reset restores FORMAT, and that the others must
       be written again.
     - top ``reset`` (the bench treats TABLE as unknown after a shift, and
       reads it back masked)
     - covered: ``reset`` passes
   * - RB-5
     - A read of a never-written entry after the first reset gives
       {2'b11, index, 8'hxx}. The text did not say which bits a bench may
       skip, nor whether the four-state check counts them.
     - Bits [7:0] of such a word are undefined, and its type, index and
       ``st_valid`` are exact.
     - top ``readback``; own check ``xcheck`` (reads after reset)
     - covered: both pass; ``xcheck`` fails on a copy whose FORMAT has no
       reset (4 unknown samples, first at edge 5)

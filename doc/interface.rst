.. ===========================================================================
.. interface.rst : ports, registers and outcomes of Ruyigi-ILV
.. ===========================================================================

=======================================
Ruyigi-ILV interface specification
=======================================

Ruyigi-ILV runs on one clock, ``clk``, at 1.094 GHz (914 ps). Every port is
sampled or driven on the rising edge of ``clk``. A *cycle* is one clock period.
When a signal is said to be high "in cycle n", it is sampled high at the rising
edge that ends cycle n. All latencies below count such cycles.

The block has one sizing parameter, ``CT_DEPTH`` (8, 16 or 32), which sets the
depth of the corner turn and therefore the order of the LLRs within a codeword
and the frame latency. It is set once, in the package ``ilv_pkg``, and is the
default of the parameter of ``ilv_part``, which the top never overrides. Every
figure that depends on it is given as a formula.

1 Ports
=======

1.1 Top level ``ruyigi_ilv``
----------------------------

The ports of the top level are listed in the following table. Directions are
seen from the block.

================  =====  =====  ==============================================
Port              Dir    Width  Description
================  =====  =====  ==============================================
clk               in     1      clock, 914 ps (functional), 10 ns (scan shift)
rst_n             in     1      synchronous reset, active low
dm_valid          in     1      a beat is present
dm_cfg            in     1      the beat is a configuration beat
dm_sof            in     1      first data beat of a frame
dm_phase          in     1      slot type of a data beat: 0 16QAM, 1 64QAM
dm_noise          in     96     16 six-bit noise indices, read with ``dm_sof``
dm_llr            in     768    128 six-bit LLRs, or a configuration payload
st_valid          out    1      a status word is present
st_data           out    16     status word
decP_valid        out    1      decoder P beat present (P = 0 to 3)
decP_sop          out    1      first beat of a codeword
decP_llr          out    128    32 four-bit LLRs
scan_en           in     1      scan shift enable
scan_in           in     20     scan chain inputs
scan_out          out    20     scan chain outputs
================  =====  =====  ==============================================

LLR i of a data beat (i = 0 to 127) is ``dm_llr[6i+5:6i]``, in two's
complement. It belongs to lane group g = i / 8 and to lane l = i mod 8 of that
group. Noise index c (c = 0 to 15) is ``dm_noise[6c+5:6c]``, unsigned, and is
the noise index of reliability class c for the frame that ``dm_sof`` opens.

Output LLR j of a decoder beat (j = 0 to 31) is ``decP_llr[4j+3:4j]`` in two's
complement, in the range -7 to +7. ``decP_sop``, ``decP_llr`` and ``st_data``
are zero in every cycle in which their valid is low.

1.2 Partition ``ilv_part``
--------------------------

The partition is placed four times. Instance ``u_partP`` receives the spine's
slots 4P to 4P+3 and drives decoder P. Its ports are listed below.

================  =====  =====  ==============================================
Port              Dir    Width  Description
================  =====  =====  ==============================================
clk               in     1      clock
rst_n             in     1      synchronous reset, active low, from the spine
sp_valid          in     1      a data beat of an open frame is present
sp_sof            in     1      first beat of a frame
sp_phase          in     1      slot type of the beat
sp_grp            in     4      lane group carried by the partition's slot 0
sp_llr            in     192    four slots of eight six-bit LLRs
sp_scale          in     128    16 eight-bit class scales, read with ``sp_sof``
sp_cfg_valid      in     1      a lane-map write is present
sp_cfg_addr       in     4      lane group written
sp_cfg_data       in     64     lane-map entry of that group
dec_valid         out    1      as ``decP_valid``
dec_sop           out    1      as ``decP_sop``
dec_llr           out    128    as ``decP_llr``
scan_en           in     1      scan shift enable
scan_in           in     4      scan chain inputs
scan_out          out    4      scan chain outputs
================  =====  =====  ==============================================

LLR l of the partition's slot s (s = 0 to 3, l = 0 to 7) is
``sp_llr[6(8s+l)+5:6(8s+l)]``. Slot s carries lane group
(``sp_grp`` + s) mod 16. The scale of class c is ``sp_scale[8c+7:8c]``.

1.3 Partition timing
--------------------

The spine drives the partition ports from relay registers, three cycles after
the beat's cycle on ``dm_*``. ``rst_n`` reaches the partition through the same
three stages, so a reset cycle at the top is a reset cycle at each partition
three cycles later. The partition's own timing is listed below, counted from
the cycle in which a signal is on its ports.

===========================================  ================================
Event                                        Cycle
===========================================  ================================
lane-map write on ``sp_cfg_*`` in cycle x    acts on every beat from cycle
                                             x + 1
beat 511 of a frame on ``sp_*`` in cycle x   first output beat in cycle
                                             x + 8 + CT_DEPTH / 2
``rst_n`` low in cycle x                     ``dec_valid`` low from cycle
                                             x + 2
===========================================  ================================

The partition ignores ``sp_sof``, ``sp_phase``, ``sp_grp``, ``sp_llr`` and
``sp_scale`` while ``sp_valid`` is low, and a valid beat with ``sp_sof`` low
while no frame is open.

2 Beats and frames
==================

2.1 Data beats
--------------

A beat is a cycle with ``dm_valid`` high. It is a data beat when ``dm_cfg`` is
low and a configuration beat when ``dm_cfg`` is high. Cycles with ``dm_valid``
low are gaps and have no effect, so the stream may pause at any point.

A frame is exactly 512 data beats. ``dm_sof`` on a data beat opens a frame, and
the beat is beat 0 of that frame. The frame is open until its beat 511 has
been received, and then it is complete. Every data beat of an open frame is
passed on to the partitions, and a frame that is cut short is discarded there.
Frames may follow each other with no gap, so the input can carry 128 LLRs in
every cycle.

``dm_noise`` is read only on a data beat with ``dm_sof`` high. On a
configuration beat, ``dm_sof``, ``dm_phase`` and ``dm_noise`` are ignored.

2.2 Slot pattern
----------------

Data beats alternate between runs of 16QAM beats (``dm_phase`` low) and runs of
64QAM beats (``dm_phase`` high). The run lengths are set by the format register
(section 3.2) as LEN0 beats of 16QAM and LEN1 beats of 64QAM. After reset they
are 4 and 6, which is the stream that 140 GBd dual-polarization slots of equal
duration give at 128 soft bits per beat: a 16QAM slot of five symbol periods
fills 4 beats and a 64QAM slot fills 6. The pattern runs on across frame
boundaries, because the slots are not aligned to frames.

The pattern check keeps the phase and the length of the current run, and a
flag that says whether it is anchored. Reset and every applied format write
clear the flag. Every data beat, inside a frame or not, is checked as follows.

#. When the check is not anchored, the beat starts a run of length 1 of its
   own phase and the check becomes anchored. No fault is flagged.
#. When the current run is shorter than the run length of its phase, the beat
   must have the same phase, and it extends the run.
#. When the current run has reached its run length, the beat must have the
   other phase, and it starts a new run of length 1.
#. A beat that breaks rule 2 or 3 is flagged as a pattern fault. It starts a
   run of length 1 of its own phase, so the check re-anchors on it.

A beat with a pattern fault is kept. It is scaled and interleaved like any
other beat of its frame.

2.3 Beat faults
---------------

A data beat has a fault in the following cases. Each faulty beat gives exactly
one status word, with a flag for each fault that applies (section 4).

=============  ==============================================================
Fault          Case and outcome
=============  ==============================================================
early start    ``dm_sof`` while a frame is open. The open frame is discarded,
               and nothing of it reaches a decoder. The beat opens a new frame
               as beat 0.
outside frame  ``dm_sof`` low while no frame is open. The beat is discarded.
pattern        The beat breaks the slot pattern (section 2.2). It is kept.
=============  ==============================================================

Early start and outside frame never occur together. Either can occur together
with a pattern fault.

2.4 Rotation
------------

The spine turns the 16 lane groups of every data beat before passing them to
the partitions. Output slot k (k = 0 to 15) carries input lane group
(k + r) mod 16. The rotation r of a beat of phase p is C_p mod 16 with its
four bits reversed, where C_p is the number of earlier data beats of phase p
in the same frame. The rotations that follow from C_p mod 16 are listed
below.

=============  ====================================================
C_p mod 16     0  1  2  3   4  5  6  7   8  9 10 11  12 13 14 15
r              0  8  4 12   2 10  6 14   1  9  5 13   3 11  7 15
=============  ====================================================

The first beat of each phase in a frame therefore has r = 0. Partition P
receives slots 4P to 4P+3, and ``sp_grp`` is (4P + r) mod 16.

The first R rotations of a phase meet each lane group at most once in a
slot while R is at most 16, in an aligned slot pair (slots 2m and 2m+1) while
R is at most 8, and in an aligned group of four slots (one partition) while R
is at most 4. Each further run of 16, 8 or 4 rotations meets it exactly once
more. Of the N_p beats of phase p in a frame, each lane group is therefore
carried by every slot on floor(N_p / 16) or ceil(N_p / 16) beats, by every
aligned slot pair on floor(N_p / 8) or ceil(N_p / 8) beats, and by every
partition on floor(N_p / 4) or ceil(N_p / 4) beats. This holds for both
phases, whatever the run lengths.

A frame of the reset format (runs of 4 16QAM and 6 64QAM beats) has N_0 of
204 to 206 and N_1 of 306 to 308, because 512 beats are 51 periods of 10
beats and two beats more. A frame that starts on one of the first three beats
of a 16QAM run gets both extra beats as 16QAM (N_0 = 206, N_1 = 306). That is
3 of the 10 possible starts, and it is the usual case after reset or a format
write.

The reversed bit order was introduced in release 1.1. In release 1.0, r is
C_p mod 16, and of the bounds above only the one for a single slot holds.

3 Configuration
===============

3.1 Configuration beats
-----------------------

A configuration beat carries an opcode and a payload in ``dm_llr``. Its
fields are listed below.

==============  ===============================================================
Field           Meaning
==============  ===============================================================
dm_llr[3:0]     opcode: 1 write FORMAT, 2 write LANEMAP, 3 write TABLE,
                4 read FORMAT, 5 read TABLE
dm_llr[7:4]     argument: lane group (opcode 2), table block in [5:4] (opcode 3)
dm_llr[15:8]    format: LEN0 - 1 in [11:8], LEN1 - 1 in [15:12] (opcode 1)
dm_llr[13:8]    table index i (opcode 5)
dm_llr[127:64]  lane-map entry of the group (opcode 2)
dm_llr[191:64]  16 table entries (opcode 3)
==============  ===============================================================

Bits that a given opcode does not name are ignored. A write (opcodes 1 to 3)
is applied only when no frame is open. While a frame is open it is rejected
and has no effect. A read (opcodes 4 and 5) never changes a register or the
state of a frame, and is answered in the same way whether a frame is open or
not. Opcodes 0 and 6 to 15 are unknown and have no effect. Every
configuration beat, applied or not, gives exactly one status word.

Every configuration beat, a read included, takes the input cycle of a data
beat. A read inside an open frame therefore delays the rest of the frame by
one cycle, and with frames back to back every decoder idles for one cycle.
The clock is the demapper's beat rate (140 GBd over 128), so sustained
traffic leaves no spare cycle, and reads must use gaps in the stream. They
are meant for set-up and for such gaps.

The reads were added in release 1.1. In release 1.0, opcodes 4 and 5 are
unknown opcodes like 6 to 15.

3.2 Registers
-------------

The configuration registers are listed below. The lane map and the table have
no reset value, so they must be written before the first frame. A reset leaves
them as they are.

=============  ========  =======  =========================================
Register       Bits      Reset    Content
=============  ========  =======  =========================================
FORMAT         8         0x53     LEN0 - 1 in [3:0], LEN1 - 1 in [7:4]
LANEMAP[g]     64        none     class of lane l of group g: 16QAM in
                                  [8l+3:8l], 64QAM in [8l+7:8l+4]
TABLE[i]       8         none     scale for noise index i (i = 0 to 63)
=============  ========  =======  =========================================

A scale-table write with block b writes TABLE[16b + e] from
``dm_llr[64+8e+7:64+8e]`` for e = 0 to 15. A lane-map write of group g
replaces LANEMAP[g] in every partition.

FORMAT and every TABLE entry can be read back (section 4.3). The lane maps
are held in the partitions and stay write-only in release 1.1. A read of
TABLE[i] that was not written since power-up or since the last scan shift
gives a read-back word whose bits [7:0] are undefined (unknown in
simulation). Its type, index and ``st_valid`` are exact.

3.3 Order of configuration and data
-----------------------------------

Configuration and data act in the order in which they arrive at the ports.

- A scale-table write acts on every frame whose ``dm_sof`` beat comes after
  it, including one in the next cycle.
- A lane-map write acts on every beat that comes after it, including the
  ``dm_sof`` beat of a frame in the next cycle.
- A format write acts on the next data beat, and the pattern check re-anchors
  on that beat.
- The 16 class scales of a frame are looked up once, from its own
  ``dm_noise`` and the table as it stood when its ``dm_sof`` beat arrived,
  and they hold for the whole frame.
- A read returns the register as it stands after every applied write that
  arrived before it, so a read in the cycle after a write returns the
  written value. A rejected write never changes what a read returns.
- After reset, and until the next applied format write, a read of FORMAT
  returns 0x53. A read of TABLE[i] after reset returns the value written
  before the reset.

4 Status stream
===============

Every configuration beat and every data beat with a fault gives one status
word. It appears on ``st_data`` with ``st_valid`` high exactly two cycles after
the beat's cycle. No beat gives more than one word, so at most one word falls
due in any cycle. The status stream has no ready and cannot be stalled.
Bits [15:14] give the type of the word, and a word belongs to the beat two
cycles before it.

4.1 Configuration answer
------------------------

A write (opcodes 1 to 3) and an unknown opcode are answered with a
configuration answer. Its fields are listed below.

==============  =============================================================
Field           Meaning
==============  =============================================================
st_data[15:14]  2'b01, configuration answer
st_data[13:11]  zero
st_data[10]     unknown opcode
st_data[9]      rejected, a frame was open
st_data[8]      applied
st_data[7:4]    argument, ``dm_llr[7:4]`` of the beat
st_data[3:0]    opcode, ``dm_llr[3:0]`` of the beat
==============  =============================================================

A beat with an unknown opcode while a frame is open has both bit 10 and bit 9
set. Bit 8 is set only when the write took effect.

4.2 Data-fault word
-------------------

The fields of a data-fault word are listed below.

==============  =============================================================
Field           Meaning
==============  =============================================================
st_data[15:14]  2'b10, data beat fault
st_data[13]     zero
st_data[12:4]   index of the beat in its frame, zero for a beat outside a frame
                and for an early start, which is beat 0 of its new frame
st_data[3]      zero
st_data[2]      pattern fault
st_data[1]      outside frame
st_data[0]      early start
==============  =============================================================

4.3 Read-back word
------------------

A read (opcodes 4 and 5, release 1.1) is answered with a read-back word.
Its fields are listed below.

==============  =============================================================
Field           Meaning
==============  =============================================================
st_data[15:14]  2'b11, read-back
st_data[13:8]   table index i, ``dm_llr[13:8]`` of the beat (opcode 5), or
                zero (opcode 4)
st_data[7:0]    TABLE[i] (opcode 5) or FORMAT (opcode 4)
==============  =============================================================

The value holds every applied write that arrived before the read (section
3.3). A read in a reset cycle is ignored like any other beat (section 7). The
word is the same whether a frame is open or not, and the bits of ``dm_llr``
that the opcode does not name are ignored. A read of FORMAT and a read of
TABLE[0] with equal values give equal words. The consumer must match every
status word to its beat by the fixed latency of two cycles, not by counting
words, because a beat in a reset cycle gives none.

In release 1.0 the type 2'b11 is unused and ``st_data[13]`` is always zero.

5 Scaling
=========

Each LLR x of lane l in lane group g, on a beat of phase p, belongs to class
c = LANEMAP[g] bits for lane l and phase p. Its scale s is the frame's scale of
class c, TABLE[noise index of class c]. The output is::

    y = sat7( sign(x) * floor((|x| * s + 128) / 256) )

which is x * s / 256 rounded half away from zero and saturated to -7 to +7.
Worked values are listed below.

======  =====  ======  ==========================================
x       s      y       Note
======  =====  ======  ==========================================
4       64     1       a scale of 64 is a gain of one quarter
2       64     1       0.5 rounds away from zero
-2      64     -1      -0.5 rounds away from zero
1       64     0       0.25 rounds to zero
31      255    7       30.9 saturates
-32     255    -7      -31.9 saturates to -7, never -8
-32     56     -7      exactly -7
7       0      0       a scale of zero clears the LLR
13      128    7       6.5 rounds to 7
-13     128    -7      -6.5 rounds to -7
======  =====  ======  ==========================================

6 Interleaver and codeword order
================================

6.1 Codewords
-------------

Each partition turns one frame into two codewords of 8,192 LLRs. Codeword q
(q = 0 or 1) is made of slot pair q, which is the partition's slots 2q and
2q+1. Within a pair, lane λ = 8s + l (λ = 0 to 15) is lane l of slot 2q + s.
So the pair carries 16 lanes on each of the frame's 512 beats.

Codeword position k (k = 0 to 8,191) holds the scaled LLR of beat n and pair
lane λ, with

    t = k / (16 CT_DEPTH)
    λ = (k / CT_DEPTH) mod 16
    n = t CT_DEPTH + (k mod CT_DEPTH)

(integer division). The codeword is therefore read in tiles of CT_DEPTH beats
by 16 lanes, lane by lane. For example, position 16 is lane 2 of beat 0 at a
depth of 8, lane 1 of beat 0 at 16, and lane 0 of beat 16 at 32.

6.2 Output beats
----------------

Decoder output beat m of codeword q (m = 0 to 255) carries positions 32m to
32m + 31, with position 32m + j in ``dec_llr[4j+3:4j]``. A frame gives 512
output beats in consecutive cycles: the 256 beats of codeword 0, then the 256
of codeword 1. ``dec_sop`` is high on beat 0 of each codeword. When frames
arrive back to back, their outputs follow each other with no gap, at 128 LLRs
per cycle over the four decoders.

6.3 Frame latency
-----------------

The first output beat of a frame appears on every ``decP_*`` exactly

    L_F = 11 + CT_DEPTH / 2

cycles after the cycle of the frame's beat 511 on ``dm_*``. L_F is 15, 19 and
27 cycles at a depth of 8, 16 and 32, against the limit of 48. All four
decoders start in the same cycle.

6.4 Banks
---------

Each partition has eight single-port SRAMs of 256 words of 64 bits, in two
groups of four banks. A frame is written into one group while the frame
before it is read from the other, and the groups swap when a frame is
complete. Word (n, q) of beat n, which holds its pair q, is written to bank
2q + n[0] of the group at address n[8:1]. A read cycle takes beats 2i and
2i + 1 of one pair q, from banks 2q and 2q + 1 at address i.

No bank sees two accesses in one cycle, for any input:

- A write cycle uses banks n[0] and 2 + n[0] of the write group, and a read
  cycle banks 2q and 2q + 1 of the other group.
- The reads of frame N start in the cycle after its last write and take
  exactly 512 cycles. Frame N + 1 is written into the other group. The first
  write of frame N + 2 into frame N's group comes at least 512 cycles after
  the first write of frame N + 1, which is at least one cycle after the last
  write of frame N. So frame N's last read comes before frame N + 2's first
  write.
- A gap or an abandoned frame only delays the next complete frame. An
  abandoned frame is rewritten from beat 0 into the same group and does not
  swap the groups. A reset stops all reads and empties both groups.

The partition asserts both rules in simulation.

7 Reset
=======

``rst_n`` is sampled with the demapper ports. A cycle with ``rst_n`` low is a
reset cycle. Its beat, if any, is ignored and gives no status word. The beat
in the first cycle with ``rst_n`` high is accepted as usual. There is one clock
and one reset, so the whole block is reset together.

After a reset cycle:

- no frame is open, and any frame that was open or being read is discarded;
- both SRAM groups are empty, so no output appears until a new frame is
  complete;
- FORMAT is 0x53 and the pattern check is not anchored;
- LANEMAP and TABLE keep their contents, and the class scales of the frame
  that was open are lost with it.

A scan shift opens every clock gate and leaves FORMAT, LANEMAP and TABLE
undefined. Reset restores FORMAT, and LANEMAP and TABLE must be written again
before the next frame.

Outputs that were already under way run on for a fixed time. Status words due
for beats before the first reset cycle still appear. Decoder outputs run on
for four cycles after the first reset cycle and are low from the fifth: with
``rst_n`` low in cycle e, every ``decP_valid`` is low from cycle e + 5 until
a frame completes after the reset. In those four cycles the decoder outputs
carry what they would have carried without the reset, so a codeword can
begin there and be cut short. Every clock gate of a register that has a
reset is enabled while reset is applied, so gated registers see it. The gates
of LANEMAP and TABLE are not, and a configuration beat in a reset cycle writes
nothing.

8 Timing at the ports
=====================

8.1 Block
---------

Input and output delays count from the mean arrival of ``clk`` at the block's
registers. A neighbour meets them when its own port registers are clocked at
that same arrival, within the skew of the chip's balanced clock. The budgets
are listed below.

============  ======================  ===========================
Ports         Budget at SS, 914 ps    Neighbour
============  ======================  ===========================
dm_*, rst_n   input delay 330 ps      demapper
st_*          output delay 500 ps     status consumer
decP_*        output delay 410 ps     LDPC decoder P
============  ======================  ===========================

The neighbours' clock latency must equal the block's mean register arrival
within 30 ps at every corner. The integration notes give the measured arrival
of each corner (section 2).

8.2 Partition
-------------

The partition is hardened once and placed four times, so one set of port
budgets must hold in every placement. Its delays count from the mean arrival
of ``clk`` at the partition's own registers, in the same way as the block's.
The budgets of both modes are listed below, with the driving cell of each
input and the load on each output. Times are at SS.

================  =====  ===========  ===========  ====================
Ports             Mode   Input delay  Output       Driver or load
                         max / min    delay
                                      max / min
================  =====  ===========  ===========  ====================
clk               both                             BUFx4_ASAP7_75t_R
sp_*, rst_n       func   135 / 0 ps                BUFx2_ASAP7_75t_R
scan_en, scan_in  func   450 / 0 ps                BUFx2_ASAP7_75t_R
dec_*             func                460 / 0 ps   5 fF
scan_out          func                530 / 0 ps   5 fF
scan_en           shift  5500 / 0 ps               BUFx2_ASAP7_75t_R
every other port  shift  2000 / 0 ps  2000 / 0 ps  BUFx2_ASAP7_75t_R,
                                                   5 fF
================  =====  ===========  ===========  ====================

The budgets are derived as follows.

- ``sp_*`` and ``rst_n`` are driven by the spine's relay registers, which
  stand beside the partition's pins in every placement. The relay register
  may be clocked up to 30 ps after the partition's mean arrival. Its
  ``SDFHx2`` clock-to-output into 10 fF takes about 95 ps at SS with the 5%
  derate, and the wire to the pin 10 ps, which gives 135 ps. The minimum is
  zero, so the hold margin of every placement is carried inside the
  partition and the spine needs no hold buffers on these paths.
- ``scan_en`` and ``scan_in`` come from the block's ports at the spine foot
  with the block's input budget of 330 ps, and run up to 250 um north in the
  spine (120 ps), which gives 450 ps.
- ``dec_*`` reach the decoder ports through the top's port buffer and the
  5.2 um strip to the die edge, about 50 ps with the derate. Added to the
  block's output budget of 410 ps, this gives 460 ps.
- ``scan_out`` runs back through the spine to the block's ports, which gives
  the block's 410 ps plus the 120 ps run, 530 ps.
- In ``shift`` the scan tester takes 2 ns of the 10 ns period at every port.
  ``scan_en`` reaches the partition through the top's tree as well, and its
  budget of 5,500 ps is derived in the design specification (section 6).
- The inputs are driven by ``BUFx2_ASAP7_75t_R`` and ``clk`` by
  ``BUFx4_ASAP7_75t_R``, both RVT, and every output drives 5 fF. The
  partition's timing models are written without these drivers, because the
  model would otherwise count the clock port's driver into every arc.

The budgets assume a clock insertion window in every placement. The spine's
relay registers for a partition must be clocked within 30 ps of that
partition's mean register arrival, which is the arrival at its ``clk`` pin
plus its own mean insertion. The design specification gives the top 235 ps
to each partition's ``clk`` pin and the partition 285 ps from there, at SS
with the port's driving cell and the 5% late derate. The integration notes
list the measured mean arrival of each level and the arrival at each
partition's ``clk`` pin (section 2).

8.3 Slack at the partition's ports in flat timing
-------------------------------------------------

The budgets are checked against flat timing of both levels with extracted
parasitics, in which each placement sees its own wires and the block's ports
count from the block's reference register as in its sign-off. The worst
slack of the paths through the inputs and through the outputs of each
placement is listed below for both modes, setup at SS and hold at FF, with
the partition pin at which it occurs. The table is written by ``make
record-partition_port_slack`` from the sign-off data of both levels of the
run named in its last column.

.. include:: sheets/partition_port_slack.rst

In ``func`` the block holds ``scan_en`` low, so the partitions' ``scan_en``
inputs are untimed there and are timed in ``shift``. Every slack in the
table is positive; the smallest are the hold slacks of the ``sp_llr``
inputs (5.45 ps in ``u_part1``), which the top's delay cells at the
partition inputs and the partition's own hold margin share.


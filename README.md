# Ruyigi-ILV

Ruyigi-ILV is the soft-bit reliability equalizer and interleaver of a 1.2T
coherent DSP, in ASAP7 at 1.094 GHz (914 ps). It takes 128 six-bit LLRs per
cycle from the demappers, scales each by the reliability class of its lane and
slot type, and interleaves them through 32 single-port SRAMs into four streams
of 32 four-bit LLRs for the LDPC decoders. The top level `ruyigi_ilv` holds the
spine and four placements of the hardened partition `ilv_part`.

<img src="runs/pictures/ruyigi_ilv_route.png" alt="Ruyigi-ILV routed: four partitions around the spine (run R15)" width="320">

*The released top level, routed (run R15): the spine in the middle, the four
placements of `ilv_part` around it, the demapper ports at the foot.*

## Releases

Each release is named by its commit; the repository carries no tags.

### Release 1.1 (in progress)

Release 1.1 is an ECO of the released top with two changes:

- Read-back of FORMAT and of the 64-entry noise-to-scale table on the
  status stream (opcodes 4 and 5, status word type 2'b11, interface
  specification sections 3 and 4.3), `eco/readback/`.
- The rotation order: the rotator turns each beat by its count C_p mod 16
  with the four bits reversed (interface specification section 2.4), so
  that every codeword and every partition gets each lane group in each
  slot type within one input beat (8 LLRs) of every other (design
  specification section 3). With the count itself, codewords could differ
  by two input beats and partitions by four. `eco/rotation/`.

The partition, its views, the floorplan, the ports and every placed cell of
1.0 stay as they are. The locked RTL and benches of 1.0 are unchanged; the
patches in `eco/readback/` and then `eco/rotation/` are applied by make to a
copy in `build/readback/src`, and both changes are laid out in one ECO of
the released top's final database (`make top-eco-readback`).

**Status at the commit of this text: not signed off.** Sign-off of the
ECO's final database R23 (made by the flow of commit `25658c3`;
`runs/records/r22_trunk_view.rst`, excerpt `runs/records/r23_signoff.txt`)
passed routing for the first time: no violation of the technology LEF's
rules, no open, short or wire outside the die, and drc found no marker
it judges in the deck's 219 sampled windows. Its verdict was
FAIL only because `signoff/pending` still held rows for checks that no
longer fail (the tool then asks for the row's removal); those rows are
removed at this commit, and a sign-off run with the pending list as it now
stands has not been made. Still open, on its row: goals, with nets
rerouted 5,229 against the ECO's goal of 2,900.

Setup +6.4 ps and hold +4.5 ps at R23's sign-off, every mode and corner; equiv,
gatesim, lvs, frozen, slack, ir and the rest pass. What was run:

- The patched RTL passes all twelve bench runs of the ECO configuration,
  in R21's sign-off as in R20's: coverage 100% of 313 lines and 86
  branches, mutants 30 of 30 and 20 of 20 in control logic; the workload
  still gives 128 LLRs per cycle and a frame latency of 15 cycles. The
  `mix` run holds every codeword and every partition within 8 LLRs of every
  other per lane group and slot type over seven cases (N_0 of 204, 205 and
  206 among them); without the rotation patch it fails 336 of its 448
  spreads (R20, `runs/records/r20_rotation_eco.rst`).
- The cone comparison finds 84 changed endpoints: the 16 status-word
  inputs and the output `st_data[13]` of the read-back, and the 64 slot
  copies of the rotator's select register and the 4 bits of `rot_rotation`.
  Each rotation endpoint takes the function of another released register
  input, so the ECO swaps their nets (68 swaps, no gate added). The
  read-back cones are copied into the released database as 1,257 cells,
  and the 555 released nets that they read give their new loads to a
  buffer beside the driver.
- R20 placed, routed, cleaned and hold-mended the ECO (1,814 cells placed,
  34 gates swept, 19 hold delay cells) on a rebuilt release 1.0 (both
  levels SIGNOFF PASS with R14's and R15's figures). Its sign-offs failed
  on 1,209 routing violations against the released clock trunk's wide
  wires, and on setup at the clock-gate enable `u_in/u_gate_noise/u_icg/ENA`.
- R21 found why the ECO's router did not see the trunk: its sessions read
  the routed nets of the trunk's rule at the default width. Held as special
  wires that copy their shapes, the trunk is seen (OpenROAD's own check on
  R20's database then finds the reported pairs). The setup stage
  (`flow/readback/eco_setup.tcl`, `hold_trunks.tcl`) now holds the trunk so
  while its router runs, restores the released wires of
  `clock_part_repeater_3_net`, whose pin stubs an earlier router session
  had widened into both partitions (`restore_wires.py`), and drives the
  clock-gate enable's long wire from a `BUFx6f` beside its `NAND2x2`. Its
  router took 18 rounds to 0 misses; the corner checks passed (setup
  +15.7 ps at SS, hold +4.5 ps at FF).
- R22 added a trunk stage after the setup stage
  (`flow/readback/eco_trunk.tcl`, `trunk_view.tcl`): the router runs with
  every routed net of the trunk's rule as a plain net whose wire starts
  with patches at the true width of its 120 nm and 160 nm shapes (the
  router reads a routed path at the default width but a patch at its own
  size), and routes again, with their rule, the two trunk nets of R21's
  trunk-to-trunk pairs (`trunk_reroute.txt`). Restoring all 212 released
  trunk nets instead stalled the router at 70 misses in the rotator's
  crowded area (stopped). The kept stage routed to 0 misses in six rounds;
  corner checks passed (setup +15.8 ps at SS, hold +4.5 ps at FF,
  `runs/records/r22_eco_check.txt`). Sign-off then found 15 of R21's 34
  places left: the router's rounds did not count the M3 and M4 corner
  spacing beside the trunk's nets while they were fixed.
  The trunk stage at this commit is R23's (below).
- The ECO's own checks (`make checks-readback`) last ran on R21's data and
  all passed: latency, xcheck, floorplan_top, slvt, insertion (skew
  95.9 ps at SS against 100), flat_timing (setup +3.71 ps at SS, hold
  +4.51 ps at FF across both levels), ir_sum (1.617% VDD, 1.591% VSS) and
  scan (20 top chains, 3,813 flops). They have not run on R22's data.
- CI (`.ci/run`) passed in a fresh clone with an empty HOME in 27 minutes
  at commit `6168ebd` (the flow of R22; among its steps the ECO
  configuration's lock, design, bench, mutants, coverage and early checks
  on the patched copy); later commits change the trunk stage, documents,
  records and pending rows, none of which CI runs.
- R23 made the trunk's view nets `ROUTED` instead of `FIXED` (they have
  no global-route guides, so the router's repair rounds still do not rip
  them up, and its rounds end at 16, before the first that would) and
  routed again from scratch the signal net of each of R22's 13
  corner-spacing places (`trunk_reroute.txt`), as R21's trial n34 had done
  without the view. Router: 0 misses in six rounds; it rewrote the session
  wire of one trunk net, `clock_part_repeater_3_net`, whose own wire the
  stage keeps (reported in the stage's log). Corner checks passed (setup
  +15.6 ps at SS, hold +4.5 ps at FF, `runs/records/r23_eco_check.txt`);
  final report +19.1 ps at SS, +2.3 ps hold at FF.
- The 1.1 package (`make views`), the ECO's own checks on R23's data and
  the reading of its Liberty models against flat timing have not run.
  What is open, in order: a sign-off run with the current pending list,
  the goal on nets rerouted (the ECO configuration's own goal, left as
  set), then the package and the own checks.
- R19, the read-back ECO alone without the branch buffers, routed clean
  after a clean-up stage but failed its corner checks;
  `runs/records/r19_eco_route_cleanup.rst`.

### Release 1.0

Release 1.0 is commit `3437b76`; later commits up to `289ce6d` change only
the README's wording. Its design, constraints and flow are those of commit
`dcd65ef`, at which the release run R15 (`make signoff`) gave SIGNOFF PASS
at `ilv_part` (28 checks) and at `ruyigi_ilv` (31 checks), both recorded in
`runs/signoff.csv`, with every own check passing (`runs/records/r15_release.rst`).
`signoff run --release` on the same data passed at both levels. With the
build folder empty, release 1.0 was rebuilt from the checkout (R16): the partition's views came out equal to the committed ones
byte for byte, its sign-off gave SIGNOFF PASS with R14's figures, the
top's route check gave R15's figures (setup +14.2 ps at SS, hold +1.1 ps at
FF in the flow's timing, no router violation), and the top's sign-off on
the rebuilt data gave SIGNOFF PASS with 31 checks and R15's figures (R17).
The release run R18 signed off both levels again on the same data, the top's
run after the partition's, with the same figures. R20 rebuilt it again from an
empty build folder: the partition's views equal to the committed ones, and
both levels SIGNOFF PASS with R14's and R15's figures.

## Targets and results

The targets of the specification are listed against the figure measured in
the release run R15 of release 1.0 at commit `dcd65ef` (the partition's
layout is R14, signed off inside R15). The rebuild R16 gave the same
partition figures and the same top route check. Release 1.1 has no
signed-off layout yet, so no row below is a figure of 1.1 except where it
says so.

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 914 ps | 0 ps | partition +2.07 ps; top +4.49 ps (func), +6,781.6 ps (shift) | R15 sign-off | met |
| Hold at FF | 0 ps | partition +8.64 ps; top +2.98 ps | R15 sign-off | met |
| Flat setup and hold across both levels | 0 ps | setup +3.72 ps at SS, hold +2.98 ps at FF, every mode and corner | own check `flat_timing`, R15 | met |
| Throughput | 128 LLRs per cycle | 128; 128 on the 1.1 RTL | bench `workload`, R15; 1.1 bench on the patched copy, R20 | met |
| Frame latency | at most 48 cycles | 15 (CT_DEPTH 8); 15 on the 1.1 RTL | bench `workload`, R15; 1.1 bench | met |
| Latency to the far partition's input register | at most 5 cycles | 4 | own check `latency`, R15 | met |
| Clock insertion | at most 600 ps | both levels 486.9 ps at SS, 326.4 ps at FF | own check `insertion`, R15 | met |
| Skew | at most 100 ps | both levels 95.2 ps at SS, 81.2 ps at FF | own check `insertion`, R15 | met |
| Utilization per partition | 53% | 52.88% routed | R15 (`floorplan_top`) | met |
| Channel between partitions | at most 12 um | 8.64 um | own check `floorplan_top`, R15 | met |
| Outline | 19,126 um2 (partition), 105,480 um2 (block) | 19,125 um2, 105,480 um2 | R15 sign-off | met |
| SLVT share | at most 25% of cells | partition 19.73%, spine 0%, block 15.79% | own check `slvt`, R15 | met |
| Static IR drop | at most 3% per rail, 1.5% for the top (DR-9) | partition 0.40% VDD, 0.45% VSS; top 1.213% VDD, 1.144% VSS at the partitions; sums 1.617% and 1.591% | R15 sign-off, own check `ir_sum` | met |
| Power at TT, workload | none stated | 338.3 mW (each partition 79.5 mW; SRAMs counted at 5 mW each on top of Liberty, an estimate) | R15 sign-off `power` | reported |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | R15 sign-off | met |
| Scan enable at SS | within a 10 ns shift cycle | worst arrival 1,063.1 ps from the port, slew 222.8 ps | R15, flow report `scan_enable.rpt` | met |
| Function, coverage, mutants | sign-off bars | 100% lines and branches; mutants pass at both levels (partition 96.7% with one equivalent survivor); 1.1: 12 runs pass, 100% lines and branches, mutants 30/30 and 20/20 | R15 sign-off; 1.1 `--only design,bench,coverage,mutants` | met |
| ECO size (1.1) | set before R20's run in the ECO configuration: at most 2,100 cells added, 40 removed, 0 resized, 2,900 nets rerouted | R21: nets rerouted 5,218, the other three within their goals (R20: 1,835 added, 34 removed, 0 resized, 3,735 rerouted) | R21 sign-off `goals` | open (nets rerouted) |
| Cells | about 115,000 | 115,474 logic cells across both levels in sign-off; placed 29,463 top and 4 x 29,551 | R15 | reported |

Figures through the SRAMs rest on their typical-only timing views and are
estimates (10% derate at every corner).

## Use

The project needs the tools installed on this machine: the `signoff` command
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of the flow scripts.

| Command | Result |
|---|---|
| `make ci` | the test command: the checks of every change (also `.ci/run`) |
| `make part-place`, `make part-report` | partition synthesized and placed, with reports |
| `make part-final` | partition routed to GDS; its route passes through a hold ECO on its extraction and a check of every corner and mode, each timed alone |
| `make part-views` | partition abstract and one timing model per corner |
| `make part-publish` | copies the partition's views to `views/ilv_part/`, which the top is built from |
| `make top-place`, `make top-final` | top level placed, or routed to GDS, on the partition's views |
| `make top-eco` | ECO of the routed top: repairs against its extraction, routes it again, and passes it on only if every corner, timed alone, is clean |
| `make views VIEWS_PART_RUN=Rnn VIEWS_TOP_RUN=Rnn` | hand-off package of both levels in `build/views/` from the signed-off databases, checked by `make check-package` |
| `make sheets` | decoder order sheet and pin order sheets in `doc/sheets/` |
| `make checks` | the project's own checks across both levels |
| `make signoff` | release run of 1.1: both levels of 1.0 to GDS and signed off, the read-back ECO, its sign-off and the own checks on its data; step times in `build/release/steps.log` |
| `make readback-src`, `make readback-synth` | patched copy of the RTL and benches of 1.1 in `build/readback/src`, and the synthesis of its spine |
| `make top-eco-readback` | ECO of release 1.1 on the released top's final database: placed, routed, cleaned, hold-mended, checked at each corner and written to GDS |
| `make checks-readback` | the project's own checks on the ECO's data |
| `make readback-trial RB_TRIAL=name RB_FENCE='x0 y0 x1 y1'` | the ECO's patch, placement and repair in `build/readback/trial/name`, judged at global route |
| `make readback-judge JUDGE_ODB=path` | global route of a placed database's unrouted nets over what the released wires leave, with congestion markers counted by area |
| `make readback-trial-route`, `make readback-trial-clean` | the ECO's detailed route, or one clean-up session, on a trial's folder |
| `make record-liberty_ports` | the block's Liberty models read in a wrapper and compared with flat timing per port group |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `scripts/sim.sh ruyigi_ilv_tb +test=workload` | one bench run in Verilator |
| `scripts/ct_depth.sh` | both benches at CT_DEPTH 8, 16 and 32 |
| `signoff run signoff/NAME.toml` | sign-off of one level (`ruyigi_ilv_readback` is release 1.1's top) |

`build/` holds every result and is made anew by `make`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches, own models of the two kit cells for simulation outside sign-off |
| `sdc/` | constraints by level and mode |
| `flow/` | flow library: shared scripts and the setup, floorplan, power grid and clock scripts of each level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `eco/` | patches of release 1.1 to the locked RTL and benches (`readback/`, `rotation/`) |
| `scripts/` | simulation, depth sweep, CI and the project's own checks |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | table of runs, run records, pictures |

## Open items and known weaknesses

`signoff/pending` lists what release 1.1 has not yet met. The following are
known besides.

- The ECO's detailed router stops (DRT-1231) or leaves a net open
  (DRT-0206) when it rips up the nets of a few released pins in a session
  that did not route them from the start. The stage lists the pins and
  nets met so far (`flow/readback/free_pins.txt`, `clean_pins.txt`) and
  retries with each new one; the lists hold for this placement only, and a
  changed placement may meet others, each costing an attempt.
- The ECO's router ends its rounds at 8 (`RB_ROUTE_END_ITER`): the misses
  left then are routed again by the clean-up stage, which takes the
  non-default rule off the nets named in a miss (two clock nets of the
  released tree in R20, seven in R19) and reroutes the nets of its list
  with their rule. The hold stage after it mends fast-corner hold misses
  with delay cells, but the tree's insertion and skew on those nets are
  judged only by sign-off. In R20 the rerouted clock nets left the spine's
  register tree about 7 ps later on average at SS.
- The two thinnest paths of 1.0 are not mended at their cause, since the
  RTL is frozen. The top's worst setup path at SS (+4.5 ps in 1.0) runs
  from the `dm_cfg` port through the beat decode and a 117 ps hold buffer
  into the enable of the clock gate `u_in/u_gate_noise`, whose enable sees
  235 ps of slew from a NAND2x2 driving 22 fF over 120 um. The 1.1 ECO's
  spine clock tree runs about 7 ps later, which takes about 8 ps from this
  path; a buffer halfway along the wire made it slower (R20), and a
  `BUFx6f` beside the driver gave +19.2 ps in the ECO's final report and
  +5.4 ps worst at sign-off (R21).
  Sampling `dm_noise` every cycle into a free register and gating its copy
  with the registered start of frame a cycle later would take the port off
  the gate's enable. The partition's worst path (+2.07 ps) is
  `u_in/in_phase` broadcast through fanouts of 45, 26, 61 and 61 into
  `u_cls/cls_scale`, launched 45 ps late behind four delay buffers at the
  root of the register tree. One copy of the register for each group of
  scalers, clocked from a leaf ahead of the delay buffers, would remove
  both causes.
- The ECO's placement stage times its new nets without their wires (it
  reads the released extraction again over the placement's estimate), so
  its repairs do not see the wire load of the new logic; the setup stage on
  the extracted route makes up for it afterwards. Mending the placement
  stage would lay the ECO out again from the start.
- The ECO's router reads the released clock trunk's wires at the default
  width, so its sessions before the setup stage laid new wires too close to
  the trunk (24 nm from 120 nm wires on M5, against 72 nm) without counting
  a miss. The setup stage holds the trunk as special wires while its router
  runs, which repairs most of them (R21: 34 of R20's 1,209 left), but the
  held view is also stricter than sign-off beside the trunk (1,323 more
  markers on the release, which passed), so the router moves released wires
  that sign-off accepted: nets rerouted rose from 3,735 to 5,218. The trunk
  stage after it gives the router the trunk's true width as patches of a
  plain net; with that net fixed, the router's rounds still did not count
  13 corner-spacing places on M3 and M4, nor the spacing between two trunk
  nets (R22), where OpenROAD's stand-alone check on the same view counts
  them. R23 left the trunk's nets routable in the view (no guides, so not
  ripped up) and routed those places' signal nets again from scratch, and
  sign-off's routing check passed; whether the router's rounds now count
  those rules or the new routes merely avoid them was not traced. The
  router rewrote one trunk net's session wire (`clock_part_repeater_3_net`,
  whose released pin stubs are at the default width); the stage keeps the
  net's own wire and reports it, which holds only as long as the router
  does not move such a net: sign-off's routing check would then find other
  wires where the kept wire lies.
- The block's Liberty models carry no on-chip-variation derate. Read in a
  wrapper at the partition level, they gave up to 45 ps more slack at the
  inputs than flat timing with the 5% derates (16 groups and checks, 13
  beyond the record's tolerance of 10 ps). With the derates removed on both
  sides the setup figures agreed within 3.2 ps. The chip must apply the
  derate to the block's arcs itself, or take the flat figures of the
  integration notes.
- Mutants drawn with another seed (`--seed 2`) leave two survivors in the
  top's bench, both `pt_wr.frame_open` of 1.0 held at 1, which the top
  cannot reach because the spine never forwards a beat outside a frame; the
  partition's bench (`+test=abandon`) catches it. The default draw places no
  mutant in the new read-back lines of `spn_cfg`; six faults placed there
  by hand were each caught but one, which is equivalent (a read branch
  ahead of the reset, unreachable because the input stage is reset).

- Margins of 1.0 are thin: top setup +4.49 ps at SS (worst path `dm_cfg` to the
  clock gate of `u_in/u_gate_noise`, which carries a hold buffer of 117 ps
  at the input), top hold +2.98 ps at FF, partition setup +2.07 ps at SS,
  skew across both levels 95.2 ps at SS against 100 ps. The top's global
  route read +7.5 ps at SS, short of the +30 ps the closure plan asked for
  before detailed routing; the ECO on the extraction closed it.
- The top's route stage leaves one router violation (M5 spacing of
  `clock_part_repeater_2_net` at `u_part0`'s clock pin, in R09, R12 and
  R15), caused by the trunk rule on the last segment to a partition's clock
  pin. The ECO takes the rule off that net and routes every signal net
  again (about 50 minutes), which ends with no violation.
- The top's ECO session times three corners at once, where OpenSTA mixes
  the corners' clock latencies (it read R15's route -2.1 ps at FF, the fast
  corner alone +1.1 ps, sign-off +2.98 ps). Its route passes on only after
  each corner is timed alone (`flow/ruyigi_ilv/eco_check.tcl`).
- The partition's hold ECO repairs against the flow's extraction (OpenRCX),
  not sign-off's; the two agreed within 0.1 ps on R14 (+8.6 ps at FF).
- The partition's scan-enable budget in shift (5.5 ns) counts on the top's
  flow bound of 3,330 ps from the port; R15's tree reaches the partitions'
  pins within 603 ps.
- The checks `ir_sum`, `insertion` and `flat_timing` read data that a
  fault's copy of the project does not hold, so their bad inputs in
  `tests/faults/` are run by hand (`make check-NAME` with `PART_OUT` or
  `TOP_OUT` on the tampered copy); the other own checks are planted as
  `[[fault]]` entries of the top's sign-off configuration. The package check
  (`make check-package`), `scripts/records/rotation_equiv.sh`,
  `scripts/records/flat_paths.py`, the flat check's reading of the reference
  line of the constraints and the partition ECO's pass gate were each seen
  to fail on a bad input by hand.
- The equivalence of 1.0's registered rotation select (the select computed
  a cycle early, `scripts/records/rotation_equiv.sh`) to the RTL before it is proved over
  bounded runs (40 half-cycles for the input stage, 8 for the rotator and
  the header lookup), not by induction; the benches and sign-off's own
  equivalence of RTL and netlist cover the rest.
- The pin-order check compares the order and tracks of the partition's pins
  in its four placements, not their connection to the spine's wires, which
  the top's LVS covers.
- The lost reset of the corner turn's fill pointer is an equivalent mutant:
  the two tiles are used symmetrically, and reset clears the emission state.
- The ASAP7 kit has no LVS deck and no antenna rules: sign-off traced the
  GDS's metal and vias to the cells' pins without extracting devices, and
  judged no antenna rule.
- The SRAMs' timing and power views are typical only; every figure through
  them is an estimate.
- The top's flow settings (`flow/ruyigi_ilv/config.mk`, section on
  libraries) say that RVT is barred from mapping and repair, while the top's
  hold repair at the partitions' inputs and the 1.1 ECO's hold stage use RVT
  delay cells (the design specification, section 9, lists the flavours as
  built). The file is a content input of every stage of the released top,
  so its comment is left as it is until the top is laid out again.

# Ruyigi-ILV

Ruyigi-ILV is the soft-bit reliability equalizer and interleaver of a 1.2T
coherent DSP, in ASAP7 at 1.094 GHz (914 ps). It takes 128 six-bit LLRs per
cycle from the demappers, scales each by the reliability class of its lane and
slot type, and interleaves them through 32 single-port SRAMs into four streams
of 32 four-bit LLRs for the LDPC decoders. The top level `ruyigi_ilv` holds the
spine and four placements of the hardened partition `ilv_part`.

![Ruyigi-ILV routed, four partitions around the spine (run R12)](runs/pictures/ruyigi_ilv_route.png)

**Status: both levels SIGNOFF PASS, own check `flat_timing` open.** The release run R13 (`make signoff` at commit `d02d1db`, reusing every flow stage from the build cache; step times in `runs/records/r13_release_steps.log`) gave SIGNOFF PASS at `ilv_part` (28 checks) and at `ruyigi_ilv` (31 checks, record written), and failed only on the project's own checks, where `flat_timing` fails as below. The block is therefore not signed off. The partition `ilv_part` gives SIGNOFF PASS in
its whole run (R05's layout, rebuilt from its floorplan in R12 with
identical views). The top level `ruyigi_ilv` was rebuilt in R12 after the
spine's rotation select and noise indices were registered a cycle early
(design specification, sections 2 and 11). Its whole sign-off run, on the
R12 database through a configuration copy that names that database, passed
every design check: setup, hold, slew, clocks, drc, routing, lvs, ir, power,
equivalence, bench and mutants. It ended FAIL only on `levels` (the
partition's report then held the FAIL of its `record` check, renewed since),
on `record` (the copy's name has no row) and on one planted fault that the
copy could not carry. The project's own check `flat_timing` fails (setup
-14.14 ps at SS on input-port paths, hold -0.18 ps at FF inside a
partition); the other own checks pass. Figures below come from the runs
named in the table (`runs/runs.rst`), R12 at commit `f46d8ca` with the ECO's
check split out afterwards.

## Targets and results

The targets of the specification are listed against the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 914 ps | 0 ps | partition +2.1 ps; top +19.0 ps (func), +6,855 ps (shift) | R05, R12 | met |
| Hold at FF | 0 ps | partition +0.5 ps; top +4.1 ps | R05, R12 | met |
| Flat setup and hold across both levels | 0 ps | setup -14.14 ps at SS (func), hold -0.18 ps at FF (func and shift) | own check `flat_timing` on R12 | open |
| Throughput | 128 LLRs per cycle | 128 | bench `workload` | met |
| Frame latency | at most 48 cycles | 15 (CT_DEPTH 8) | bench `workload` | met |
| Latency to the far partition's input register | at most 5 cycles | 4 | own check `latency` | met |
| Clock insertion | at most 600 ps | both levels 486.8 ps at SS, 323.8 ps at FF | own check `insertion` on R12 | met |
| Skew | at most 100 ps | both levels 89.3 ps at SS, 76.0 ps at FF | own check `insertion` on R12 | met |
| Utilization per partition | 53% | 52.86% routed | R05 | met |
| Channel between partitions | at most 12 um | 8.64 um | own check `floorplan_top` on R12 | met |
| Outline | 19,126 um2 (partition), 105,480 um2 (block) | 19,125 um2, 105,480 um2 | R05, R12 | met |
| SLVT share | at most 25% of cells | partition 19.75%, spine 0%, block 15.77% | own check `slvt` on R12 | met |
| Static IR drop | at most 3% per rail, 1.5% for the top (DR-9) | partition 0.40% VDD, 0.45% VSS; top 1.22% VDD, 1.14% VSS | R05, R12 | met |
| Power at TT, workload | none stated | 338.6 mW (each partition 79.5 mW) | R12 (sign-off `power`) | reported |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | R05, R12 | met |
| Scan enable at SS | within a 10 ns shift cycle | worst arrival 955 ps from the port at global route (R10: 2,701 ps) | R12, flow report | met |
| Function, coverage, mutants | sign-off bars | 100% lines and branches; mutants pass at both levels | R12, CI | met |

## Use

The project needs the tools installed on this machine: the `signoff` command
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of the flow scripts.

| Command | Result |
|---|---|
| `make ci` | the test command: the checks of every change (also `.ci/run`) |
| `make part-place`, `make part-report` | partition synthesized and placed, with reports |
| `make part-views` | partition abstract and one timing model per corner |
| `make part-publish` | copies the partition's views to `views/ilv_part/`, which the top is built from |
| `make top-place`, `make top-final` | top level placed, or routed to GDS, on the partition's views |
| `make top-eco` | ECO of the routed top: repairs against its extraction, routes it again, and passes it on only if every corner, timed alone, is clean |
| `make views VIEWS_PART_RUN=Rnn VIEWS_TOP_RUN=Rnn` | hand-off package of both levels in `build/views/` from the signed-off databases, checked by `make check-package` |
| `make sheets` | decoder order sheet and pin order sheets in `doc/sheets/` |
| `make checks` | the project's own checks across both levels |
| `make signoff` | release run: both levels to GDS, sign-off of each (recorded), own checks; step times in `build/release/steps.log` |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `scripts/sim.sh ruyigi_ilv_tb +test=workload` | one bench run in Verilator |
| `scripts/ct_depth.sh` | both benches at CT_DEPTH 8, 16 and 32 |
| `signoff run signoff/NAME.toml` | sign-off of one level |

`build/` holds every result and is made anew by `make`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches, own models of the two kit cells for simulation outside sign-off |
| `sdc/` | constraints by level and mode |
| `flow/` | flow library: shared scripts and the setup, floorplan, power grid and clock scripts of each level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | simulation, depth sweep, CI and the project's own checks |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | table of runs, run records, pictures |

## Open items

The open items of sign-off stand in `signoff/pending`, each with its figure.
Beyond those, the following are known.

- The whole sign-off run of R12 used a copy of the top's configuration that
  names the R12 database, because the ECO stage was rerun from the
  committed flow at the same time. The release run (`make signoff`) signs
  off the database that the committed flow writes, and records both levels.
- `flat_timing` fails in two places. Input-port paths (`dm_cfg` to the
  clock gate of `u_in/u_gate_noise`, -14.14 ps; `rst_n` to the rotation
  copies, -5.4 ps) read their input delay from the mean arrival over every
  register of both levels (459.6 ps at SS), where the top's own analysis
  counts from the spine's registers and gives +19.0 ps. And hold inside
  `u_part1` (`u_scl/scl_llr[8]` to `u_out.dec_llr[15]`) reads -0.18 ps flat
  at FF against +0.5 ps in the partition alone, as the partition's clock
  pin sees the top's trunk slew. The cure is hold margin inside the
  partition (about 6 ps) and one reference arrival for the port budgets in
  both analyses; either needs the partition and the top to be built again.
- The ECO's own session timed three corners at once and read R12's route
  3.1 ps short of hold at FF, where the fast corner alone reads +4.1 ps
  (OpenSTA mixes the corners' clock latencies). The check now runs one
  corner a session (`flow/ruyigi_ilv/eco_check.tcl`). The ECO's repairs
  still run in the three-corner session, so they may add hold cells that a
  single corner would not ask for (144 delay cells at partition inputs in
  R12, against 13 at global route).
- The route stage left one router violation (M5 spacing of
  `clock_part_repeater_2_net` at `u_part0`'s clock pin, as in R09), which
  makes the ECO route every signal net again (about 50 minutes); the trunk
  rule on the last segment to a partition's clock pin is the cause.
- The partition's scan-enable budget in shift (5.5 ns) counts on the top's
  flow bound of 3,330 ps from the port; R12's tree arrives within 955 ps at
  global route.
- The gate-level runs of R06 failed because Verilator 5.046 did not
  re-evaluate a gate whose inputs only the bench's class wrote through the
  interface; the bench now drives the design from module variables, and
  turns the design's assertions on at the end of the first reset (R07).
- The checks `ir_sum`, `insertion` and `flat_timing` read data that a
  fault's copy of the project does not hold, so their bad inputs in
  `tests/faults/` are run by hand (`make check-NAME` with `PART_OUT` or
  `TOP_OUT` on the tampered copy); the other own checks are planted as
  `[[fault]]` entries of the top's sign-off configuration. The package check
  (`make check-package`) and `scripts/records/rotation_equiv.sh` were each
  seen to fail on a bad input by hand.
- The equivalence of the rotation change to the previous RTL is proved over
  bounded runs (40 half-cycles for the input stage, 8 for the rotator and
  the header lookup), not by induction; the benches and sign-off's own
  equivalence of RTL and netlist cover the rest.
- The pin-order check compares the order and tracks of the partition's pins
  in its four placements, not their connection to the spine's wires, which
  the top's LVS covers.
- The lost reset of the corner turn's fill pointer is an equivalent mutant:
  the two tiles are used symmetrically, and reset clears the emission state.
- A bank-schedule assertion fired at time zero from an all-ones start, before
  any reset; the bench now holds the design's assertions off until the first
  reset has ended, and the RTL is unchanged.

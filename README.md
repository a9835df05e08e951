# Ruyigi-ILV

Ruyigi-ILV is the soft-bit reliability equalizer and interleaver of a 1.2T
coherent DSP, in ASAP7 at 1.094 GHz (914 ps). It takes 128 six-bit LLRs per
cycle from the demappers, scales each by the reliability class of its lane and
slot type, and interleaves them through 32 single-port SRAMs into four streams
of 32 four-bit LLRs for the LDPC decoders. The top level `ruyigi_ilv` holds the
spine and four placements of the hardened partition `ilv_part`.

![Ruyigi-ILV routed, four partitions around the spine (run R10)](runs/pictures/ruyigi_ilv_route.png)

**Status: not signed off.** The RTL is frozen at CT_DEPTH 8 (design
specification, section 11). The partition `ilv_part` signs off: its whole run
gives SIGNOFF PASS (run R05, recorded in `runs/signoff.csv`). The top level
`ruyigi_ilv`, routed with the partition placed four times and repaired by
its ECO (R10), gives SIGNOFF OPEN in its whole sign-off run: 29 checks pass,
among them drc, routing, clocks, hold, lvs, ir, power, levels and faults;
setup at SS (-31.6 ps, 38 endpoints) and slew (8 pins at SS, 23 at FF, up to
343.5 ps) stay open and are listed in `signoff/pending`. Of the project's
own checks on R10, `flat_timing` fails on the same setup paths (hold is met
flat), and `ir_sum` on the top's share of the drop; the others pass. The
figures below come from the runs named in the table (`runs/runs.rst`),
measured at commit `a814cb9` (R10) and earlier for R05.

## Targets and results

The targets of the specification are listed against the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 914 ps | 0 ps | partition +2.1 ps; top -31.6 ps (38 endpoints, TNS -452.1 ps) | R05, R10 | partition met, top open |
| Hold at FF | 0 ps | partition +0.5 ps; top +1.1 ps; flat across both levels +0.54 ps (func), +7.77 ps (shift) | R05, R10; own check `flat_timing` on R10 data | met |
| Throughput | 128 LLRs per cycle | 128 | bench `workload` | met |
| Frame latency | at most 48 cycles | 15 (CT_DEPTH 8) | bench `workload` | met |
| Latency to the far partition's input register | at most 5 cycles | 4 | own check `latency` | met |
| Clock insertion | at most 600 ps | partition 257.4 ps mean; both levels 501.8 ps at SS, 342.2 ps at FF | R05; own check `insertion` on R10 data | met |
| Skew | at most 100 ps | partition 27.2 ps; both levels 94.0 ps at SS, 84.2 ps at FF, counting the partitions' SRAMs | R05; own check `insertion` on R10 data | met |
| Utilization per partition | 53% | 52.86% routed | R05 | met |
| Channel between partitions | at most 12 um | 8.64 um | own check `floorplan_top` (placed) | met |
| SLVT share | at most 25% of cells | partition 19.75%, spine 0%, block 15.68% | own check `slvt` on R05 and R10 final data | met |
| Static IR drop | at most 3% per rail | partition 0.45%; top 2.30% (R10); summed 2.57% VDD, 2.75% VSS | R05, R10, own check `ir_sum` | met in sum; the top's share over DR-9's 1.5% |
| Power at TT, workload | none stated | 338.0 mW (each partition 79.5 mW) | R10 (sign-off `power`) | reported |
| Slew, capacitance, fanout | Liberty limits | partition clean; top 8 pins over 320 ps at SS, 23 at FF | R05, R10 | partition met, top open |
| Partition size | about 25,000 cells placed | 25,282 placed, 29,516 routed | R02, R05 | met |
| Spine size | about 15,000 cells placed | about 26,000 placed (estimate corrected) | R06 | corrected |
| Function, coverage, mutants | sign-off bars | 100% lines and branches; mutants 96.7% and 100% (partition) | R05, CI | met |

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
| `make top-eco` | ECO of the routed top: repairs against its extraction and routes it again (the final stage reads it) |
| `make top-eco-timing` | a second ECO round on the first one's route, rerouting only the nets it changes; outside the chain to the final stage (worse in R11) |
| `make views` | hand-off views of both levels in `build/views/` |
| `make sheets` | decoder order sheet and pin order sheets in `doc/sheets/` |
| `make checks` | the project's own checks across both levels |
| `make signoff` | release run: both levels to GDS, sign-off of each, own checks |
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

- Setup at SS (-31.6 ps, R10) runs through the start-of-frame broadcast
  from `u_in` into the rotator (a BUFx24 with 120 loads, then a BUFx10 with
  41). The ECO met setup against R08's extracted route, and its whole
  reroute then moved the wires it had been judged on. A second round that
  rerouted only the nets it changed made it worse (R11: -53.4 ps in the
  flow's report, 88 slew misses), as those nets came out far longer than
  the global router's estimate in the rotator. A cure is more likely before
  detailed routing: a broadcast tree built for that fan-out, or slew and
  setup margins on the rotator's nets that cover its detours.
- The route stage sets a hold uncertainty of 28 ps on the partitions' clock
  pins ahead of hold repair, for the 17.5 ps gap between flat timing and the
  partition's fast view that R06 showed. That setting does not reach the
  view's hold checks in OpenSTA (R08's routed database read the same worst
  hold with and without it), and R09's and R10's flat timing no longer show
  the gap. The setting stays until the route stage is next run. The ECO
  instead adds delay cells at partition inputs under 21 ps of hold slack at
  FF (229 cells in R10), which the later flat timing suggests is more
  margin than needed.
- The ECO holds every placed cell in place and routes every signal net again
  (R10: 330 new and 11 resized cells, zero router violations after 18
  iterations and 78 minutes). Routing only the changed nets stopped on a pin
  without an access point (R08 trial) or left three Rect Only markers on an
  untouched clock net (R11).
- `flow/ruyigi_ilv/eco_timing.tcl` repeats the set-up and repair commands
  of `eco.tcl` (the tool `duplicates` lists five runs of shared lines). They
  are to share one file when `eco.tcl` is next changed; a change there now
  would run R10's ECO again.
- After detailed routing, setup at SS read 95 ps worse than at global
  route on one net in the foot (`u_in/_2029_`, an INVx1 whose routed net gave
  386 ps of slew, R08); the ECO repairs against the extracted parasitics.
- The gate-level runs of R06 failed because Verilator 5.046 did not
  re-evaluate a gate whose inputs only the bench's class wrote through the
  interface; the bench now drives the design from module variables, and
  turns the design's assertions on at the end of the first reset (R07).
- The top's static drop at the partitions' supply pins, 2.17% (VDD) and
  2.30% (VSS), is over the 1.5% share that the design review gives the top
  (DR-9), while the sums with the partition's own drop are within 3%
  (own check `ir_sum`, on R10's data).
- The project's own checks on the final data of R10 (`make checks`):
  `latency`, `xcheck`, `floorplan_top`, `slvt`, `insertion` and `scan`
  pass; `flat_timing` fails on setup (-31.62 ps at SS, the top's own paths)
  and `ir_sum` on the top's share. The checks `ir_sum`, `insertion` and
  `flat_timing` read data that a fault's copy of the project does not hold,
  so their bad inputs in `tests/faults/` are run by hand (`make check-NAME`
  with `PART_OUT` or `TOP_OUT` on the tampered copy); the other own checks
  are planted as `[[fault]]` entries of the top's sign-off configuration.
- The skew across both levels in the flow's routed report (93.6 ps at SS,
  R10) counts the partition view's earliest sink, an SRAM, against the
  latest spine flip-flop; the partition pins spread from 1.4 ps at the tree
  to 10.9 ps after routing and the ECO.
- Global routing of the top leaves 24 to 29 edges over capacity beside the
  partitions' pins, which the stage allows; the detailed router works on the
  pins' own tracks there.
- The pin-order check compares the order and tracks of the partition's pins
  in its four placements, not their connection to the spine's wires, which
  the top's LVS covers.
- The lost reset of the corner turn's fill pointer is an equivalent mutant:
  the two tiles are used symmetrically, and reset clears the emission state.
- A bank-schedule assertion fired at time zero from an all-ones start, before
  any reset; the bench now holds the design's assertions off until the first
  reset has ended, and the RTL is unchanged.

# Ruyigi-ILV

Ruyigi-ILV is the soft-bit reliability equalizer and interleaver of a 1.2T
coherent DSP, in ASAP7 at 1.094 GHz (914 ps). It takes 128 six-bit LLRs per
cycle from the demappers, scales each by the reliability class of its lane and
slot type, and interleaves them through 32 single-port SRAMs into four streams
of 32 four-bit LLRs for the LDPC decoders. The top level `ruyigi_ilv` holds the
spine and four placements of the hardened partition `ilv_part`.

![Ruyigi-ILV routed, four partitions around the spine (run R06)](runs/pictures/ruyigi_ilv_route.png)

**Status: not signed off.** The RTL is frozen at CT_DEPTH 8 (design
specification, section 11). The partition `ilv_part` signs off: its whole run
gives SIGNOFF PASS (run R05, recorded in `runs/signoff.csv`). The top level
was routed to GDS with the partition placed four times (R06); its whole
sign-off run failed on setup (-37.7 ps), hold (-2.6 ps), slew, clock-pin
slew, the clock trunk's M5 rule misses and DRC at the clk port (drc run
alone later), and its gate-level runs, which now pass (a bench fault, R07).
The top was then routed again (R08) with the slew margin, leaf clock
buffers moved to their flip-flops, the trunk rule off the port's net and a
hold margin at the partitions' inputs for the gap to flat timing; its route
ended with one router miss. Its ECO against extracted parasitics (setup
-67.3 ps before repair) reroutes every signal net and had not converged
(208 violations after the router's iteration 24, 1,595 after iteration 25) when this was written, so no sign-off
run of R08 has reported and the misses stay listed in `signoff/pending`.
The figures below come from commit `8891e3b` (R05, R06) and from the runs
named in the table (`runs/runs.rst`).

## Targets and results

The targets of the specification are listed against the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run or check | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 914 ps | 0 ps | partition +2.1 ps; top -37.7 ps (42 endpoints) | R05, R06 | partition met, top open |
| Hold at FF | 0 ps | partition +0.5 ps; top -2.6 ps (14 endpoints); flat across both levels -20.08 ps (func), -16.38 ps (shift) | R05, R06; own check `flat_timing` on R06 data | partition met alone, top and flat open |
| Throughput | 128 LLRs per cycle | 128 | bench `workload` | met |
| Frame latency | at most 48 cycles | 15 (CT_DEPTH 8) | bench `workload` | met |
| Latency to the far partition's input register | at most 5 cycles | 4 | own check `latency` | met |
| Clock insertion | at most 600 ps | partition 257.4 ps mean; both levels 508.6 ps at SS, 346.5 ps at FF | R05; own check `insertion` on R06 data | met |
| Skew | at most 100 ps | partition 27.2 ps; both levels 108.4 ps at SS, 94.4 ps at FF, counting the partitions' SRAMs | R05; own check `insertion` on R06 data | open at SS |
| Utilization per partition | 53% | 52.86% routed | R05 | met |
| Channel between partitions | at most 12 um | 8.64 um | own check `floorplan_top` (placed) | met |
| SLVT share | at most 25% of cells | partition 19.75%, spine 0%, block 15.80% | own check `slvt` on R05 and R06 final data | met |
| Static IR drop | at most 3% per rail | partition 0.45%; top 2.30% (R06 netlist); summed 2.57% VDD, 2.75% VSS | R05, R07, own check `ir_sum` | met in sum; the top's share over DR-9's 1.5% |
| Power at TT, workload | none stated | 337.5 mW (each partition 79.5 mW) | R07 (sign-off `power` on the R06 netlist) | reported |
| Slew, capacitance, fanout | Liberty limits | partition clean; top 1,062 pins over 320 ps at SS | R05, R06 | partition met, top open |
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

- The top was routed again (R08) with a hold uncertainty of 28 ps at the
  partitions' clock pins in the repair after global routing, for the 17.5 ps
  by which flat timing read the relay-to-partition hold worse than the view
  did (R06). The cause is the partition branch of the clock: the net from
  `clock_part_repeater_2` brings the edge to `u_part0`'s first clock buffer
  with 74.8 ps of slew at FF, while the partition's views assume the sharp
  edge that it saw alone. A repeater beside each partition's clock pin, with
  the spine balanced to it, would remove the gap at its source; that is not
  yet done.
- Detailed routing leaves the trunk rule's wide M5 wire too close to
  `u_part0`'s edge at its clock pin (R06, R08); the ECO takes the rule off
  that net and upsizes its driver.
- The ECO reroutes every signal net after a repair of more than 400 cells
  (R08: 680 new or moved cells). A trial that rerouted only the touched nets
  (1,388 nets) stopped on a flip-flop pin without an access point
  (DRT-1231) that the repairs had not touched.
- After detailed routing, setup at SS read 95 ps worse than at global
  route on one net in the foot (`u_in/_2029_`, an INVx1 whose routed net gave
  386 ps of slew), and the partitions' clock pins arrived 32 ps later at FF
  than estimated (R08); the ECO repairs against the extracted parasitics.
- The gate-level runs of R06 failed because Verilator 5.046 did not
  re-evaluate a gate whose inputs only the bench's class wrote through the
  interface; the bench now drives the design from module variables, and
  turns the design's assertions on at the end of the first reset (R07).
- The top's static drop at the partitions' supply pins, 2.17% (VDD) and
  2.30% (VSS), is over the 1.5% share that the design review gives the top
  (DR-9), while the sums with the partition's own drop are within 3%
  (own check `ir_sum`, on the R06 netlist).
- The project's own checks on the final data of R05 and R06 (run by hand
  with `make check-NAME`): `scan` (20 chains of the top, 4 of the
  partition, all flops), `floorplan_top` (utilization 52.86%, channels
  8.64 um, pin order of the four placements) and `slvt` pass; `insertion`
  fails on skew (108.4 ps at SS), `flat_timing` on setup (-37.66 ps at SS)
  and hold (-20.08 ps at FF, relay to the partitions' input flip-flops, 17.5 ps
  worse than the top's analysis through the partition's fast view, for the
  clock slew at the partition's pin; see above), and `ir_sum` on the top's
  share. They have not been run on R08. The checks `ir_sum`, `insertion` and `flat_timing` read data
  that a fault's copy of the project does not hold, so their bad inputs in
  `tests/faults/` are run by hand (`make check-NAME` with `PART_OUT` or
  `TOP_OUT` on the tampered copy); the other own checks are planted as
  `[[fault]]` entries of the top's sign-off configuration.
- The skew across both levels in the flow's routed report (102.0 ps at SS)
  counts the partition view's earliest sink, an SRAM, against the latest
  spine flip-flop; the partition pins spread from 1.4 ps at the tree to
  19.3 ps after routing.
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

# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![Top level after routing: the four partitions at the corners, the L2 banks and the top's logic in the centre strip](doc/images/tullow_mc.png)

**Status: not signed off.** Both levels reach GDS with no router or DRC marker. The partition passes its whole
sign-off run (SIGNOFF PASS, 27 checks). The top's whole run passes every check but the sustained throughput goal,
which reads 3286 interpolated samples per kilocycle against 4000 (SIGNOFF OPEN, 28 checks pass). Four attempts at the
throughput are recorded in `runs/throughput.rst`, and the miss stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL was frozen at commit `f26a6b4`. An RTL change after it needs a reason from a report, a review or a failing
test, recorded in its commit. The two-way L1 came back after the freeze (commits `4dcb879` to `5b15b15`), because the
throughput goal fails, and it raised the workload figure from 2541 to 3286. The outlines that 54% and 52% give for the
RTL as it stands (utilization over every level's cells and macros) are:

| Level | Core (um) | Core area (um2) | Die (um) | Die area (um2) | Utilization |
|---|---|---|---|---|---|
| `mc_interp` (3:2) | 163.620 x 109.080 | 17,848 | 165.780 x 111.240 | 18,441 | 53.8% |
| `tullow_mc` (2:1) | 469.800 x 234.900 | 110,356 | 471.960 x 237.060 | 111,883 | 52.0% |

The frozen RTL's outlines were 161.244 x 107.460 um (core) for the partition and 465.480 x 232.740 um for the top.

## Targets and results

Sign-off figures come from the whole runs `interp_signoff_3` (commit `24d4c38`) and `top_signoff_5` (commit
`e512279`, the same partition layout), recorded in `runs/pocket_signoff.rst` and `runs/runs.csv`. The testbench gained
a run after them (see below). SRAM timing rests on typical-only views derated by 10%, the top's on the partition's
views, and the drop on assumed memory powers, so these figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 1.111 ns | partition +53.5 ps, top +17.6 ps, flat +6.7 ps | sign-off and flat timing, `e512279` |
| Hold, fast corner | >= 0 | partition +6.4 ps, top +11.6 ps, flat +5.6 ps | sign-off and flat timing, `e512279` |
| Insertion delay, all levels | <= 590 ps | 512.5 ps | flat timing, `e512279` |
| Skew, all levels | <= 100 ps | 90.9 ps | flat timing, `e512279` |
| Prediction port from the clock pin | <= 578 ps | 551.0 ps | flat timing, `e512279` |
| `cmd_ready` from the clock pin | <= 628 ps | 583.6 ps | flat timing, `e512279` |
| Sustained throughput | >= 4000 samples per kilocycle | 3286 (open) | bench `+test=workload`, `e512279` |
| Testbench on RTL | every run passes | 12 of 12 | CI at `3cf02b9` |
| Testbench on netlists | every run passes | 24 of 24 items at each level with the 12-run bench (22 of 22 in the whole runs) | `--only bench,gatesim` at `ab73b69` |
| Coverage | 90% of lines and branches | 100% and 100%, with listed exclusions | `top_signoff_5` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with the `l1_lru` run (29 and 18 in `top_signoff_5`) | CI at `3cf02b9` |
| SLVT cells | 0 at every level | 0 | `make check-vt` |
| Static IR drop | partition 0.75%, top 1.75% | partition 0.37%, top 1.46% VDD and 1.54% VSS | sign-off, `e512279` |
| DRC, LVS, router | clean | clean at both levels | sign-off, `e512279` |
| Channels between hard edges | <= 12 um | every gap passes | `make check-floorplan`, `e512279` |

## Open items

- The sustained throughput is 3286 interpolated samples per kilocycle against 4000. The L2 tag pipeline looks up
  each request 1.93 times and is busy in 87% of the cycles, and 4000 would need 85% of the AXI port
  (`runs/throughput.rst`).
- The `l1_lru` run and the second set of `l2_hits` came after the whole sign-off runs, which used the bench of eleven
  runs. `l1_lru` prints how many lines the L2 lost rather than failing when it lost none, so a change of the L2's
  replacement policy could leave it checking nothing.
- The flow's repair stops at the clock tree, where `pred_valid` was 16.4 ps over its clock-pin budget and one
  `pred_data` output 4.3 ps short of hold. Both are met on the routed wires, not by repair
  (`doc/design_review.rst`, fourth review).
- The top's LEF and Liberty views (`make views-top`) time the functional mode only, with `scan_en` held at 0.

## Running

You need the installed tools: the `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps, Verilator,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit. `make model` also needs Debian's `rumur`.

    make ci          # what continuous integration runs (about 17 minutes)
    make signoff     # every level from a clean checkout to GDS, the sign-off command and the project's scripts
    make handoff     # GDS, netlist, SPEF, SDC, LEF and Liberty of both levels in build/handoff
    make help        # every target

`make ci` runs the reference model's tests, the four-state reset check, synthesis of both levels, the partition
through global placement with its timing report and equivalence check, the floorplan and Vt checks, the sign-off
command's lock, design, bench, coverage and mutant checks, and its early checks at both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` (package and wrappers), `interp/` (partition), `top/` |
| `tb/` | Top-level testbench, and behavioural models of the macros in `tb/macros/` |
| `model/` | Bit-exact Python reference model and its tests, Murphi models of the L2 in `model/murphi/` |
| `tests/` | Case files, the four-state and scan shift checks, and their deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings, floorplan, pins, power grid, clock tree, scan and report scripts |
| `scripts/` | Technology set-up, floorplan, Vt and flat timing checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`spec.rst`), interface, integration notes, design review |
| `runs/` | Table of runs and a record of each decisive run |

# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![The top after routing: the four partitions at the corners, the L2's data banks, tag arrays and fill FIFO in the centre strip among the top's cells](doc/images/tullow_mc_small.png)

**Status of release 1.0: not signed off.** The figures below come from the release run (`runs/release.rst`), a
clean checkout of commit `3cfb5bc` built to GDS and signed with `make signoff SIGNOFF_FLAGS=--release`.
The partition's release run failed only its record check, because `runs/signoff.csv` still held the bench
figures of the earlier L2. Once the record was renewed, the partition's whole sign-off under the release bars gives
SIGNOFF PASS on the same build. The top is not signed off: under the release bars it fails the throughput goal
(3379 interpolated samples per kilocycle against 4000, on the pending list), one setup endpoint 2.2 ps short, 20
via-spacing markers in its power grid, and its record, and the project's flat timing fails by 23.7 ps of setup
and 0.4 ps of hold. Every other check of both levels passes.

## Targets and results

SRAM timing rests on typical-only views derated by 10%, the top's on the partition's views, and the drop on assumed
memory powers, so these figures are estimates.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 1.111 ns | +53.5 ps | -2.2 ps (1 of 26,741 endpoints); flat -23.7 ps | sign-off, flat timing |
| Hold, fast corner | >= 0 | +6.4 ps | +1.1 ps; flat -0.4 ps | sign-off, flat timing |
| Insertion delay, all levels | <= 590 ps | 206 ps | 513.8 ps | sign-off, flat timing |
| Skew, all levels | <= 100 ps | 29.3 ps | 88.4 ps | sign-off, flat timing |
| Prediction port from the clock pin | <= 578 ps | | 564.8 ps | flat timing |
| `cmd_ready` from the clock pin | <= 628 ps | | 578.5 ps | flat timing |
| Sustained throughput | >= 4000 samples per kilocycle | | 3379 (open) | bench `+test=workload` |
| Testbench on RTL and netlists | every run passes | 24 of 24 gate-level items | 24 of 24 | sign-off bench and gatesim |
| Reset sweep on netlists | every run passes | pass | pass | `tests/reset_sweep/netlists.sh` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 and 17 | 30 and 19 | sign-off |
| SLVT cells | 0 at every level | 0 | 0 | `scripts/check_vt.py` |
| Static IR drop | partition 0.75%, top 1.75% | 0.37% | 1.55% | sign-off |
| DRC, LVS, router | clean | clean | 20 V6 spacing markers; LVS and router clean | sign-off |
| Outline | the specification's range | 18,441 um2 | 112,907 um2 | sign-off goals |
| Channels between hard edges | <= 12 um | pass | pass (11.88 um) | `make check-floorplan` |

## Cell counts

| Level | Planned | Synthesized | Placed and routed |
|---|---|---|---|
| `mc_interp` (each of four) | about 27,000 | 36,162 | 42,031 |
| `tullow_mc` (own cells) | about 17,000 | 34,867 | 64,310 |
| All levels | about 125,000 | 179,515 | 232,434 |

The synthesized counts lie above the plan for these reasons. Every flop is a scan flop,
and synthesis keeps every register (about 5% more cells) so that the sign-off's RTL check can follow them. The
partition has the two-way L1 and a block queue of eight, and the top has sixteen wait entries and a read queue of
four for each partition and the L2's wake registers, all added for throughput after the plan
(`runs/throughput.rst`). Layout adds the clock trees, hold buffers, repeaters on the
long nets between the partitions and the centre strip, and the port cells (`runs/top_repair.rst` breaks them down).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layouts and the figures above come from the release run at commit `3cfb5bc`;
the commits after it renew the sign-off record and the bump file, refresh the documents and add a timed case to
the `l2_hits` run, and change no input of either layout.

| Level | Release run | After the record was renewed |
|---|---|---|
| `mc_interp` | SIGNOFF FAIL on `record` alone (28 checks pass) | SIGNOFF PASS under the release bars |
| `tullow_mc` | SIGNOFF FAIL on `slack`, `drc`, `goals`, `record` and `levels` (25 checks pass) | not run again |

`make handoff` builds the GDS, netlist, per-mode SDC, SPEF at each extraction corner, LEF and Liberty at the slow,
typical and fast corners of both levels, with the top's scan-shift views and a manifest (`doc/integration.rst`).
The partition is signed off. The top is not, and its open items follow.

## Open items

- The sustained throughput is 3379 interpolated samples per kilocycle against 4000 after five attempts
  (`runs/throughput.rst`). The L2 now does 1.21 lookups a request at 57% tag pipeline use. With 4 fabric cycles
  of AXI latency the figure is 3943, so the partitions themselves hold it under 4000, and at the workload's 100
  to 108 cycles the 32 miss entries are all busy in 11% of the cycles.
- The top misses setup by 2.2 ps at one endpoint in sign-off, from the dispatcher's phase register into the
  coefficient table's write data, and flat timing reads that path 23.7 ps short. Flat timing also reads a scan
  input of the parser's payload register 0.4 ps short of hold at the fast corner. No ECO was applied to the
  release. The scripted ECO that came after it (`make eco-top`, `runs/top_eco.rst`) swaps one cell's Vt on the
  release layout and clears sign-off's miss (+16.9 ps on the path), but flat timing, on the flow's own
  parasitics, still reads that path 4.3 ps short, and the ECO layout was not signed off whole.
- The top's power grid has 20 V6 spacing markers around (312.9, 114.9) um, in the channel between the east
  partitions. Earlier layouts, with a die 2.16 um narrower, were clean.
- The top's static drop of the release run (1.55%) used the feed points of the earlier die (1280 VSS points).
  The bump file is renewed from the release layout (1320), and the drop check passes with it, but that rerun
  (`--only power,ir`) counted the partitions' cells at the top's activity rather than at their own 34.19 mW each
  and read 1.04%, so it is no figure for the release.
- The flow's repair after global routing (`TOP_ROUTE_REPAIR=1`) closed the layout of commit `8d40fd4` with 43,223
  cells, but on the final RTL it put the port pocket's clock 85 ps late, so the release keeps the earlier settings
  with 64,310 cells (`runs/top_repair.rst`).
- One mutant survived in control logic at the release: mutant 102 holds partition 0's wake choice at 0 for wait
  entries 4 to 15, so those requests are replayed at their fill, answers stay right and only come a few cycles
  later. A case of `l2_hits` added after the release (wait entry 8 of partition 0, `runs/l2_wake_cases.rst`)
  catches it, and the mutant check of that bench catches 30 of 30 and 20 of 20.
- SRAM timing rests on typical-only views derated by 10%, the top's sign-off on the partition's views, and the drop
  on assumed memory powers.

## RTL freeze

The RTL was frozen at commit `f26a6b4`. An RTL change after it needs a reason from a report, a review or a failing
test, recorded in its commit. Two changes came after the freeze because the throughput goal fails: the two-way L1
(commits `4dcb879` to `5b15b15`), which raised the workload figure from 2541 to 3286, and the L2's wake registers
(commits `73a83d9` and `fde9b9b`, reviewed in the fifth round of `doc/design_review.rst`), which raised it to 3379.
The outlines that 54% and 52% give for the RTL as it stands (utilization over every level's cells and macros) are:

| Level | Core (um) | Die (um) | Die area (um2) | Specification's range (um2) | Utilization |
|---|---|---|---|---|---|
| `mc_interp` (3:2) | 163.620 x 109.080 | 165.780 x 111.240 | 18,441 | 18,200 to 18,550 | 53.8% |
| `tullow_mc` (2:1) | 471.960 x 235.980 | 474.120 x 238.140 | 112,906 | 110,800 to 114,200 | 51.8% |

The frozen RTL's outlines were 161.244 x 107.460 um (core) for the partition and 465.480 x 232.740 um for the top.

## Running

You need the installed tools: the `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps, Verilator,
OpenROAD-flow-scripts in `$FLOW_HOME`, ImageMagick for the README's picture, and the ASAP7 kit. `make model` also
needs Debian's `rumur`.

    make ci          # what continuous integration runs (about 15 to 20 minutes)
    make signoff     # every level from a clean checkout to GDS, the sign-off command and the project's scripts
    make signoff SIGNOFF_FLAGS=--release   # the same, held to the release bars
    make handoff     # hand-off views of both levels in build/handoff, with MANIFEST.csv
    make help        # every target

`make ci` runs the reference model's tests, the four-state reset check, synthesis of both levels, the partition
through global placement with its timing report and equivalence check, the floorplan and Vt checks, the sign-off
command's lock, design, bench, coverage and mutant checks, and its early checks at both levels. The hand-off and
its contents are described in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` (package and wrappers), `interp/` (partition), `top/` |
| `tb/` | Top-level testbench, behavioural models of the macros in `tb/macros/`, the L2 lookup monitor in `tb/monitor/` |
| `model/` | Bit-exact Python reference model and its tests, Murphi models of the L2 in `model/murphi/` |
| `tests/` | Case files, the four-state, scan shift and reset sweep checks, and their deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings, floorplan, pins, power grid, clock tree, scan and report scripts |
| `scripts/` | Technology and level set-up, floorplan, Vt, flat timing, hand-off manifest and pin tables |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`spec.rst`), interface, integration notes, design review |
| `runs/` | Table of runs and a record of each decisive run |

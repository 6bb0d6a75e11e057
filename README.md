# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![The top after routing (make pictures): the four partitions at the corners in dark green, the L2's eight data banks in yellow and numbered, its two tag arrays in cyan, the coefficient table in magenta and the fill FIFO in red, with the top's cells and dimmed signal wires in the centre strip and the east channel to the ports, and a colour legend below](doc/images/tullow_mc_small.png)

**Status: the partition is signed off, the top is not.** The figures below come from the release run
(`runs/release_1_1.rst`), a clean checkout of commit `30810d6` built from RTL to GDS and signed with
`make signoff`. The partition gives SIGNOFF PASS. The top gives SIGNOFF OPEN: every check passes but the
throughput goal, which is on the pending list at 3379 interpolated samples per kilocycle against 4000. The project's
own checks (flat timing, scan shift, reset sweep on the netlists, four-state reset, floorplan and Vt) pass.

## Targets and results

SRAM timing rests on typical-only views derated by 10%, the top's on the partition's views, and the drop on assumed
memory powers, so these figures are estimates.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 1.111 ns | +53.5 ps | +21.4 ps; flat +7.5 ps | sign-off, flat timing |
| Hold, fast corner | >= 0 | +6.4 ps | +5.2 ps; flat +8.0 ps | sign-off, flat timing |
| Insertion delay, all levels | <= 590 ps | 206 ps | 522.8 ps | sign-off, flat timing |
| Skew, all levels | <= 100 ps | 29.3 ps | 98.4 ps | sign-off, flat timing |
| Prediction port from the clock pin | <= 578 ps | | 558.3 ps | flat timing |
| `cmd_ready` from the clock pin | <= 628 ps | | 596.2 ps | flat timing |
| Sustained throughput | >= 4000 samples per kilocycle | | 3379 (open) | bench `+test=workload` |
| Testbench on RTL and netlists | every run passes | 24 of 24 gate-level items | 24 of 24 | sign-off bench and gatesim |
| Reset sweep on netlists | every run passes | pass | pass | `tests/reset_sweep/netlists.sh` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 and 17 | 30 and 20 | sign-off |
| SLVT cells | 0 at every level | 0 | 0 | `scripts/check_vt.py` |
| Static IR drop | partition 0.75%, top 1.75% | 0.37% | 1.55% | sign-off |
| DRC, LVS, router | clean | clean | clean | sign-off |
| Outline | the specification's range | 18,441 um2 | 112,907 um2 | sign-off goals |
| Channels between hard edges | <= 12 um | pass | pass (11.88 um) | `make check-floorplan` |

The flat skew of 98.4 ps spans every register of both levels, the port pocket's registers included, which are
clocked early on purpose (below). The sign-off's own clock skew figure, on the partition's views, is 85.3 ps.

## Cell counts

| Level | Planned | Synthesized | Placed and routed |
|---|---|---|---|
| `mc_interp` (each of four) | about 27,000 | 36,162 | 42,031 |
| `tullow_mc` (own cells) | about 17,000 | 34,867 | 64,998 |
| All levels | about 125,000 | 179,515 | 233,122 |

The synthesized counts lie above the plan for these reasons. Every flop is a scan flop,
and synthesis keeps every register (about 5% more cells) so that the sign-off's RTL check can follow them. The
partition has the two-way L1 and a block queue of eight, and the top has sixteen wait entries and a read queue of
four for each partition and the L2's wake registers, all added for throughput after the plan
(`runs/throughput.rst`). Layout adds the clock trees, hold buffers, repeaters on the
long nets between the partitions and the centre strip, and the port cells (`runs/top_repair.rst` breaks them down).

## Closing the top

Release 1.0 (tag `v1.0`, `runs/release.rst`) left the top with a setup miss of 2.2 ps, 20 V6 spacing markers in its
power grid and a flat-timing miss of 23.7 ps. Three changes to the flow closed it, with the RTL, the partition and
both outlines unchanged (`runs/top_close.rst`):

- The partitions' power grid spans their supply pins instead of their outlines. Over the mirrored east outlines its
  straps ran into the channel between the east partitions, where they left 32 V6 cuts 8 nm from the core grid's.
- The flow ends with a scripted ECO stage (`flow/eco.tcl`, part of `make route-top`). A setup round at the slow
  corner may only size cells and swap thresholds or pins, and a hold round at the fast corner adds delay buffers
  between registers. Each round extracts its own parasitics and keeps the layout when nothing misses its margin.
- The port pocket's clock branch is aimed 78 ps before the latest register, not 85 ps, since routing moved the latest
  register 16.8 ps further than the estimate (skew 101.8 ps before the change).

The last surviving mutant of the top (102, partition 0's wake choice held at 0 from wait entry 4 up) is caught by a
new `l2_hits` case in which partition 0's request in wait entry 8 is woken while its read queue is full
(`runs/l2_wake_cases.rst`).

## Open items

- The sustained throughput is 3379 interpolated samples per kilocycle against 4000 after five attempts
  (`runs/throughput.rst`). The L2 now does 1.21 lookups a request at 57% tag pipeline use. With 4 fabric cycles
  of AXI latency the figure is 3943, so the partitions themselves hold it under 4000, and at the workload's 100
  to 108 cycles the 32 miss entries are all busy in 11% of the cycles.
- The flow's repair after global routing (`TOP_ROUTE_REPAIR=1`) now passes flat timing with 45,894 cells instead of
  64,998 and 26.8 ps of setup in hand. Sign-off fails it on clock slew (65.2 ps against 60 at two registers of a
  merge FIFO leaf whose registers spread over 82 um), and `pred_valid` is left 4.1 ps inside its pin budget, so the
  default flow keeps no repair after global routing (`runs/top_close.rst`).
- Margins are small on two figures of flat timing: the skew over every level (98.4 ps of 100) and `pred_valid`
  from the clock pin (558.3 ps of 578).
- Sign-off's DRC runs its deck on a draw of 231 of the top's 1,152 windows and 41 of the partition's 204. The
  router's own check of every wire reports no marker at either level.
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
    make signoff SIGNOFF_FLAGS=--release   # the same, held to the release bars (the top's open goal fails them)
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
| `scripts/` | Technology and level set-up, floorplan, Vt, flat timing, hand-off SDC and manifest, pin tables |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`spec.rst`), interface, integration notes, design review |
| `runs/` | Table of runs and a record of each decisive run (`release_1_1.rst` for the figures above) |

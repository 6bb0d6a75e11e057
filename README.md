# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![The top after routing (make pictures): the four partitions at the corners in dark green, the L2's eight data banks in yellow and numbered, its two tag arrays in cyan, the coefficient table in magenta and the fill FIFO in red, with the top's cells and dimmed signal wires in the centre strip and the east channel to the ports, and a colour legend below](doc/images/tullow_mc_small.png)

**Status: the released block is release 4.0 (commit `0dc74e7`, `runs/release_4_0.rst`), whose partition is signed
off and whose top is not.** Its partition gives SIGNOFF PASS and its top SIGNOFF OPEN on the throughput goal alone,
at 3444 interpolated samples per kilocycle (mean of six seeds 3324) against 4000. Release 4.0 repairs three
faults of release 3.0's RTL against AXI4 and the weighted prediction of HEVC and VVC: an L2 fill could overwrite a
line whose read was still queued when a burst came back within two fabric cycles of its address, `axi_arvalid`
stayed high for up to three fabric edges of a reset, and the block packet could not carry a weight above 127. The
top is laid out again from RTL; the partition's RTL and layout are release 3.0's. It meets every target of the
release but the throughput and the hand-off SDC's reading of the new reset path to `axi_arvalid`: sign-off setup +32.9 and +36.2 ps, hold +8.6 and +7.8 ps, flat skew
91.9 ps, standard-cell leakage 561.9 uW (bound 570) and 13.663 pJ of standard-cell power per sample (release 2.1:
14.107). The top's cell area, 7,753.6 um2, lies 53.6 um2 over the lean flow's target of 7,700 um2. The tables
below hold release 4.0's figures unless a row says otherwise.

## Targets and results

SRAM timing rests on typical-only views derated by 10%, the top's on the partition's views, and the drop on assumed
memory powers, so these figures are estimates. The figures are release run 4.0's (commit `0dc74e7`); release 2.1's
metal-only ECO and its own targets are in the section Release 2.1.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 1.111 ns, >= +25 ps after leakage recovery | +32.9 ps | +36.2 ps; flat +27.1 ps (floor +20) | sign-off, flat timing |
| Hold, fast corner | >= +5 ps | +8.6 ps | +7.8 ps; flat +7.2 ps | sign-off, flat timing |
| Port hold, inputs at the fast corner | >= +5 ps | | +23.2 ps (`axi_rdata[68]`) | flat timing |
| Port hold, `pred_*` and `cmd_ready`, from the mean arrival | >= +5 ps at both corners and modes | | +13.3 ps slow (`pred_data[32]`), +7.2 ps fast (`pred_data[44]`) | flat timing |
| Insertion delay, all levels | <= 590 ps | | 521.7 ps | flat timing |
| Skew, all levels | <= 100 ps (target 95) | | 91.9 ps | flat timing |
| Prediction port from the clock pin | <= 578 ps (target 573) | | 571.1 ps | flat timing |
| `cmd_ready` from the clock pin | <= 628 ps (target 623) | | 599.5 ps | flat timing |
| `axi_arvalid` from `fabric_rst_n` | within the reset pins' 1111 ps bound | | +179.2 ps at the slow corner | sign-off |
| Clock slew at registers, typical | <= 60 ps | pass (54.0 ps) | pass (worst gated leaf 50.8 ps) | sign-off clocks, `make report-top` |
| Placed and routed cells, top | <= 47,000 | | 44,921 | sign-off |
| Cell area, top | <= 7,700 um2 | | 7,753.6 um2 (missed by 53.6 um2) | sign-off |
| Spare cells | 0.5 to 1% of cells, every cell within 40 um of a group | 288 (0.67%), 32.2 um | 370 (0.82%), 34.0 um | `make check-floorplan` |
| Standard-cell leakage, whole block, SS 100 C | <= 570 uW | 106.5 uW each | 561.9 uW with every level | `make report-vt` |
| Standard-cell power per interpolated sample, workload | <= release 2.1's 14.107 pJ | 7.755 mW of cells each | 13.663 pJ (42.351 mW of cells) | `make power-per-sample` |
| Power, whole block, workload | (release 1.3: 253.94 mW, release 2.1: 254.45 mW, release 3.0: 253.98 mW) | 34.03 mW each | 253.94 mW with every level | sign-off power |
| Sustained throughput | >= 4000 samples per kilocycle | | 3444, mean of six seeds 3324 (open) | bench `+test=workload`, `tests/throughput/run.sh` |
| Testbench on RTL and netlists | every run passes | 24 of 24 gate-level items | 24 of 24 | sign-off bench and gatesim |
| Reset sweep on netlists | every run passes | pass | pass | `tests/reset_sweep/netlists.sh` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 and 17 | 30 and 20 | sign-off |
| SLVT cells | 0 at every level | 0 | 0 | `scripts/check_vt.py` |
| Static IR drop | partition 0.75%, top 1.75% | 0.37% | 1.54% | sign-off |
| DRC, LVS, router | clean | clean | clean | sign-off |
| Outline | the specification's range | 18,441 um2 | 113,421 um2 | sign-off goals |
| Channels between hard edges | <= 12 um | pass | pass (11.88 um) | `make check-floorplan` |
| Hand-off SDC against sign-off | within 3 ps at every port | 0.4 ps | 1.8 ps, but `fabric_rst_n` to `axi_arvalid` read up to 184.0 ps optimistic (missed) | `make sdc-compare-interp sdc-compare-top` |

The flat skew spans every register of both levels, the port pocket's registers included, which are clocked early on
purpose. Port hold from the mean arrival counts from the mean clock arrival over the top's registers (461.7 ps at
the slow and 280.4 ps at the fast corner), as the specification states the budgets. The targets in brackets are
the release's, 5 ps inside the specification's limits. The top's cell-count and cell-area targets are the lean flow's
(release 1.2); release 3.0's throughput change added 220.7 um2 of cells at the top (`runs/throughput.rst`), and
release 4.0's repairs 47.1 um2 after layout (30.8 um2 in the synthesized netlist).

## Cell counts

| Level | Planned | Synthesized | Placed and routed | Spares among them |
|---|---|---|---|---|
| `mc_interp` (each of four) | about 27,000 | 35,998 | 43,277 | 288 |
| `tullow_mc` (own cells) | about 17,000 | 35,901 | 44,921 | 370 |
| All levels | about 125,000 | 179,893 | 218,029 | 1,522 |

The synthesized counts lie above the plan for these reasons. Every flop is a scan flop,
and synthesis keeps every register (about 5% more cells) so that the sign-off's RTL check can follow them. The
partition has the two-way L1 and a block queue of eight, and the top has sixteen wait entries and a read queue of
four for each partition, the L2's wake registers and 48 miss entries, all added for throughput after the plan
(`runs/throughput.rst`). Layout adds the clock trees, hold buffers, repeaters on the
long nets between the partitions and the centre strip, the port cells and the spare cells (`runs/top_lean.rst` and
`runs/top_repair.rst` break them down; `make report-top` counts them on a build).

## Spare cells

Each level carries groups of RVT spare cells on a grid over its standard-cell area, none under a macro, in a halo
or in a keep-out, with every standard cell within 40 um of a group (specification, section Floorplan). A group holds
inverters, NAND2, NOR2, AOI21, OAI22, a buffer and a scan flop, with inputs tied through tie cells and outputs open.
The clock tree step places them once the tree is built, and each spare flop joins the nearest leaf of `core_clk`
ahead of the clock gates, through a buffer of its own where that leaf's registers lie more than 20 um away. The
spare flops stay off the scan chains. `make spares-interp` and `make spares-top` write each level's spare map, and
`make handoff` delivers it (integration notes, section Spare cells). Release 4.0 uses none;
`doc/images/tullow_mc_spares.png` shows the top's.

| Level | Groups | Cells | Cell area | Share of routed cells | Farthest cell from a group |
|---|---|---|---|---|---|
| `mc_interp` (each) | 18 | 288 | 28.9 um2 | 0.67% | 32.2 um |
| `tullow_mc` | 37 | 370 | 39.4 um2 | 0.82% | 34.0 um |

## Vt mix and leakage

Every level uses LVT and RVT cells only. The floorplan step gives every clock gate the RVT master, before placement
and the tree (`runs/power_recovery_3_0.rst`). After routing, the leakage recovery stage swaps LVT cells to the RVT
cell of the same footprint wherever every path through them keeps 30 ps of setup, ranked by leakage saved per ps of
added delay; clock trees, clock gates, the port pocket's registers and the spares stay as they are
(`runs/leakage_recovery.rst`). The table gives release 4.0's standard cells by Vt and their leakage at the slow
corner (SS, 100 C, 0.63 V) and the typical one (TT, 25 C, 0.70 V), in functional mode with default state
probabilities, after the stage and, in brackets, before it. Clock gates count with the clock tree, whose buffers are
LVT and whose gates RVT. `make report-vt` and `make report-vt-before` make it on a build (here the release run's
own), and `runs/release_4_0.rst` gives every class.

| Level | LVT cells | RVT cells | Clock tree | Hold buffers | Spares | Leakage, slow | Leakage, typical |
|---|---|---|---|---|---|---|---|
| `mc_interp` (each) | 2,659 (5,449) | 40,618 | 534 LVT, 212 RVT | 3,602 RVT | 288 RVT | 106.5 uW (126.0) | 8.5 uW (10.6) |
| `tullow_mc` (own cells) | 4,043 (9,789) | 40,878 | 963 LVT, 189 RVT | 1,336 RVT | 370 RVT | 136.0 uW (182.8) | 11.2 uW (16.2) |
| Whole block | 14,679 (31,585) | 203,350 | 3,099 LVT, 1,037 RVT | 15,744 RVT | 1,522 RVT | 561.9 uW (686.7) | 45.2 uW (58.7) |
| Memories, all 29 | | | | | | 3,738.1 uW (estimate) | 3,738.1 uW |

Release 3.0's standard cells leaked 561.5 uW at the slow corner, and release 2.1's 559.2 uW. The memories have
typical Liberty only (25 C), which serves at both corners, so their slow figure is an estimate and understates them.
The partitions count at their own layout's figures, since their abstract carries no leakage.

## Releases

Each release is named here by the commit that its release run built. The tags `v1.0` and `v1.1` were made in
the working repository and do not travel with a clone; check out the commit instead.

| Release | Commit | Record | Partition | Top | Top cells, cell area |
|---|---|---|---|---|---|
| 4.0 | `0dc74e7` | `runs/release_4_0.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput) | 44,921, 7,753.6 um2 |
| 3.0 | `7c4dc58` | `runs/release_3_0.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput) | 44,563, 7,706.5 um2 |
| 2.1 | `8875724` | `runs/release_2_1.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput), the ECO top and the release 2.0 top | 43,285, 7,425.4 um2 |
| 2.0 | `d1afa88` | `runs/release_2_0.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput) | 43,285, 7,425.4 um2 |
| 1.3 | `6ad88b0` | `runs/release_1_3.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput), the ECO top and the release 1.2 top | 43,324, 7,405.4 um2 |
| 1.2 | `0d555b6` | `runs/release_1_2.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput) | 43,296, 7,403.2 um2 |
| 1.1 | `30810d6` | `runs/release_1_1.rst` | SIGNOFF PASS | SIGNOFF OPEN (throughput) | 64,998, 9,506.5 um2 |
| 1.0 | `3cfb5bc` | `runs/release.rst` | SIGNOFF FAIL on its record alone, PASS once renewed | SIGNOFF FAIL | 64,310, 9,242 um2 |

An earlier release builds from its own commit with the flow it had then, in a clone of its own:

    git clone REPOSITORY tullow-1.1 && cd tullow-1.1 && git checkout 30810d6
    make signoff THREADS=8

Release 1.3 builds the same way from commit `6ad88b0`: there `make signoff` rebuilds the release 1.2 top, makes the
offset ECO on it (`make eco-bipred`) and signs both, and `make handoff` delivers the ECO top. From release 2.0 the
offset field is in the RTL, and the ECO's stages, patch and sign-off configuration are gone from the mainline.
Release 2.1 builds likewise from commit `8875724` (`make signoff`, then `make handoff` for the ECO top). After it the
status word change is in the RTL, the testbench and the case files, and its patch, sign-off configuration and make
targets are gone from the mainline. The scripts of its metal-only ECO stay in the tree as the ECO kit (`make
metal-eco`, `eco-paths`, `mask-changes`, with the faults of the path check and of the mask change list), outside
`make signoff` and continuous integration, since no later layout needs them: they run at commit `8875724`, where
release 2.1's patch and start are. `make picture-spares` still draws the spare picture of every release.
Release 3.0 builds from commit `7c4dc58` in the same way as release 4.0.

Release 1.1 repaired nothing after global routing; that flow is not kept on later commits. Its sign-off
record (`runs/signoff.csv` at that commit) holds its own figures.

### Release 4.0: three RTL repairs in a new layout

Release 4.0 builds from commit `0dc74e7` (`runs/release_4_0.rst`): `make signoff SIGNOFF_FLAGS=--record`, then
`make handoff`, from one clean checkout. It repairs three faults of release 3.0's RTL against the standards that the
block claims, each with a test that fails on release 3.0's RTL, and lays the top out again from RTL. The partition's
RTL is unchanged, and its layout is release 3.0's byte for byte.

- L2 fills against queued reads (`runs/l2_queued_read_fill.rst`): AXI4 lets the first R beat of a burst come on the
  edge after its address, and with a response that fast a fill could overwrite a line whose L2 read was still
  queued. The victim choice now keeps out every way that a queued or woken read has yet to read, and a miss that
  finds no way free while a read holds one is replayed. The Murphi models of the L2 carry the rule, and the
  interface no longer asks for 3 fabric cycles before the first R beat. The `queued_read` run, part of `l2_hits`,
  builds the case at the ports with a one-cycle response.
- ARVALID during reset: `fabric_rst_n` gates `axi_arvalid` directly, so the port is 0 at every fabric edge while
  the pin is low, power-up included, as AXI4 asks. The locked protocol checker checks it in every run, and
  `fabric_reset` adds resets that fall while an address waits.
- Weights above 127 (`runs/weights_9bit.rst`): the block packet carries signed 9-bit weights (w0 in bits 31:23, w1
  in 22:14, the offset in 13:3), so explicit weighted prediction takes the standards' weights from -127 to 255 at
  every denominator. The status revision is 2. A driver written for revision 1 must change its packets. The
  `weights` case, run within `directed`, covers the whole range at every denominator.
- Documents: the dispatch rate, the `fabric_clk` range (525 to 800 MHz), the information field of an answer,
  the edge on which `cmd_ready` rises after a core reset, requests presented after the core pin falls, the pocket
  margin (10 ps), and the integration notes of the delivered release.
- Flow: the top's repair after global routing keeps every port's buffer, its ECO hold rounds lengthen a scan input
  that repair leaves short, and the layout constraints hold the new path from `fabric_rst_n` to `axi_arvalid`
  tighter than sign-off (`runs/release_4_0.rst`, section Layout).
- The change was reviewed from the requirements and the specification alone (`doc/design_review.rst`, last
  section): nine findings, all answered in the documents.

Figures from release run 4.0 (commit `0dc74e7`) against release 3.0:

| Figure | Release 3.0 | Release 4.0 |
|---|---|---|
| Throughput, bench run (seed 1), mean of six seeds | 3444, 3324 | 3444, 3324 |
| Cells and cell area, partition (each) | 43,277, 7,487.1 um2 | 43,277, 7,487.1 um2 (the same layout) |
| Cells and cell area, top | 44,563, 7,706.5 um2 | 44,921, 7,753.6 um2 |
| Spares, partition and top | 288, 340 | 288, 370 |
| Sign-off setup, partition and top | +32.9, +25.5 ps | +32.9, +36.2 ps |
| Sign-off hold, partition and top | +8.6, +11.1 ps | +8.6, +7.8 ps |
| Flat setup and hold | +25.2, +6.4 ps | +27.1, +7.2 ps |
| Flat skew, insertion delay | 83.7, 516.3 ps | 91.9, 521.7 ps |
| `pred_*`, `cmd_ready` from the clock pin | 572.2, 614.3 ps | 571.1, 599.5 ps |
| Standard-cell leakage, SS 100 C | 561.5 uW | 561.9 uW (bound 570) |
| Power, whole block on the workload | 253.98 mW | 253.94 mW |
| Standard-cell power per sample | 13.671 pJ | 13.663 pJ (bound 14.107) |
| Partition verdict | SIGNOFF PASS | SIGNOFF PASS |
| Top verdict | SIGNOFF OPEN (throughput) | SIGNOFF OPEN (throughput) |

### Release 3.0: the sixth throughput attempt as a new base revision

Release 3.0 builds from commit `7c4dc58` (`runs/release_3_0.rst`): `make signoff SIGNOFF_FLAGS=--record`, then
`make handoff`, from one clean checkout, as for release 2.0. It takes release 2.1's status word into the RTL, with
bits 19:16 naming the status revision (1, as in release 2.1), and lays both levels out again with the spare cells
after the clock trees. Its changes against release 2.1:

- Throughput (sixth attempt, `runs/throughput.rst`): 48 miss entries and AXI bursts in flight, a fetch that walks
  four blocks, and blocks that start once window rows 0 to 6 are present. The workload gives 3444 against 3379 (mean
  of six seeds 3324 against 3260), short of 4000; the pending row holds the figure and what limits it. Cost: 211
  cells and 60.5 um2 a partition, 824 cells and 220.7 um2 at the top, from the synthesized netlists.
- Power (`runs/power_recovery_3_0.rst`): clock gates for the L1 controller's block window and its eight miss request
  entries (375 cells and 30.0 um2 fewer a partition, 0.51 mW less a partition on the workload), and every clock gate
  RVT from the floorplan step on (each gate leaks a sixth of the LVT gate's power).
- Flow: the spare cells come after the clock tree, each spare flop on its nearest leaf
  (`runs/spares_after_tree.rst`); the partition's boundary inputs get 15 ps of hold margin in the flow
  (`runs/partition_port_hold.rst`); the top's ECO setup round aims at 40 ps, its clock round counts a partition's
  latest register at 256 ps behind its pin, and its pin margin is 10 ps (`runs/power_recovery_3_0.rst`).
- Tests: the L1 hit bench (`tests/l1_hits`) and a fifth random seed run as extra benches of the partition's sign-off,
  and the unit benches of the design review (`tests/units`).

| Figure | Release 2.1 | Release 3.0 |
|---|---|---|
| Throughput, bench run (seed 1), mean of six seeds | 3379, 3260 | 3444, 3324 |
| Cells and cell area, partition (each) | 42,489, 7,370.8 um2 | 43,277, 7,487.1 um2 |
| Cells and cell area, top | 43,285, 7,425.4 um2 | 44,563, 7,706.5 um2 |
| Utilization at sizing, partition and top | 53.8%, 51.8% | 54.0%, 51.9% |
| Spares, partition and top | 288, 340 | 288, 340 |
| Sign-off setup, partition and top | +31.9, +31.4 ps | +32.9, +25.5 ps |
| Sign-off hold, partition and top | +4.4, +9.9 ps | +8.6, +11.1 ps |
| Flat skew, insertion delay | 87.0, 498.8 ps | 83.7, 516.3 ps |
| `pred_valid`, `cmd_ready` from the clock pin | 569.5, 607.7 ps | 572.2, 614.3 ps |
| Worst port hold from the reference (flat, fast corner) | +15.9 ps | +6.4 ps |
| Standard-cell leakage, SS 100 C (bound 570 uW) | 559.2 uW | 561.5 uW |
| Power, whole block, workload | 254.45 mW | 253.98 mW |
| Standard-cell power per sample (bound: release 2.1's) | 14.107 pJ | 13.671 pJ |
| Partition verdict | SIGNOFF PASS | SIGNOFF PASS |
| Top verdict | SIGNOFF OPEN (throughput) | SIGNOFF OPEN (throughput) |

Release 2.1's partition cell figures are those of release 2.0's partition, and its throughput figures those of its
bench. Release 2.1's power per sample comes from its release run's sign-off reports, computed as
`scripts/power_per_sample.py` computes release 3.0's. The sign-off runs used the everyday bars; `--release` was not
run, since the top's throughput goal is open and fails the release bars by definition. At commit `7c4dc58`,
`make throughput` does not build its bench, whose monitor still read the L1 controller's request queue as an
unpacked array; commit `2961eb0` mends the monitor alone, and the figures above come from it.

### Release 2.1: clear-on-read error flags and the layout revision, as a metal-only ECO

Release 2.1 changes the status word (specification, section Status word; interface specification): a status read
reports both error flags and clears what it reported, each error beat or bad packet is reported by exactly one
read, and bits 19:16 read 1. A driver reads the revision to know that the flags clear on read (integration notes,
section Status word). The change lies in the top alone, and was reviewed from the specification and the change
alone (`doc/design_review.rst`, last section: eight findings, all fixed in the testbench, the model, the case files
and the text). It is made on release 2.0's routed top, which `make` rebuilds byte for byte:

- `eco/status_clear/status_clear.patch` changes the RTL of the dispatcher and the L2 miss unit, the model, the
  testbench and the case files, and `make eco-source` applies it to a copy, so the mainline and the lock stay at
  release 2.0. The directed run fails on release 2.0's RTL and passes on the patched copy, and the random runs check
  at the ports that each error beat is reported by exactly one read. `make status-sample` checks the dispatcher and
  the miss unit cycle by cycle around a read's sample cycle, which no command stream reaches.
- `make eco-status-clear` checks that its start is release 2.0's final DEF, finds the 19 changed register inputs
  by comparing the patched netlist with the routed one and proves every rewiring with an SMT solver, maps the new
  logic onto the spare kinds, gives each cell the free spare nearest its nets, and routes the 35 touched nets on M2
  to M5 around every other wire, held as it is. No spare flop is used, so the scan chains keep their lengths.
- `signoff/tullow_mc_status_clear.toml` signs the result with the top's limits, the resynthesized patched netlist,
  the patched bench and a `[frozen]` table from release 2.0's routed top (ports, pins, pin order, outline, placement,
  base layers, clock tree, and every layer above V4), with goals of no cell added, removed, resized or moved and at
  most 100 nets rerouted.
- `make handoff` delivers the ECO top's views with release 2.0's partition, the spare map with the used spares
  marked, and the mask change list (`make mask-changes`); `make fault-mask-changes` shows the list failing on a moved
  cell. `doc/images/tullow_mc_spares.png` shows the spare groups and the used spares.
- The delivered SDC names the release commit: `make signoff` writes the hand-off constraints before any sign-off run
  with `--record` changes `runs/signoff.csv`.

Figures from release run 2.1 (commit `8875724`), both tops from the same build:

| Top | Release 2.0 | Release 2.1 (ECO) |
|---|---|---|
| Verdict | SIGNOFF OPEN (throughput) | SIGNOFF OPEN (throughput) |
| Spares used | | 12: 5 inverters, 3 NAND2, 3 AOI21, 1 NOR2; no buffer, OAI22 or flop |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 |
| Nets rerouted (sign-off's count) | | 35 |
| Layers changed (mask change list) | | M2, M3, M4, M5, V1, V2, V3, V4 (2,434 shapes); every base layer, M1 and V5 up unchanged |
| Sign-off setup and hold | +31.4, +9.9 ps | +31.4, +9.9 ps |
| New paths through the spares (layout tool, slow setup, fast hold) | | +48.3, +34.9 ps |
| Worst port hold from the mean arrival, slow and fast | +31.4, +15.9 ps (`pred_valid`) | +31.4, +15.9 ps (`pred_valid`) |
| Flat skew, `pred_valid`/`pred_*`, `cmd_ready` from the clock pin | 86.8, 569.5, 607.7 ps | 87.0, 569.5, 607.7 ps |
| Power, whole block on the workload | 254.42 mW | 254.45 mW |

### Release 2.0: the offset change in the RTL, spare cells and leakage recovery

Release 2.0 takes both levels from RTL again (`runs/release_2_0.rst`):

- The bi-prediction offset change that release 1.3 made as a functional ECO is in the RTL, the model, the testbench
  and the directed case. The workload figure stays 3379, since the change adds no cycle.
- Both levels carry spare cells, and each level's spare map goes with its views (`runs/spare_cells.rst`).
- A stage after routing swaps LVT cells to RVT where every path keeps 30 ps of setup (`runs/leakage_recovery.rst`).
- The top's ECO hold rounds see the port budgets: every input keeps 8 ps as sign-off counts it, and the east outputs
  are slowed at the slow corner, where their clock-pin budgets bind, to 12 ps from the mean arrival. Flat timing
  judges every port against the specification's reference and fails on a short one (`runs/port_hold.rst`).
- The partition's timing views, flat timing and every hand-off file read OpenROAD's extraction, the one sign-off
  uses, so both levels are built, signed off and handed off on one set of parasitics.
- The scripts outside `tools/` use OpenROAD's own commands and options, and `tools/README.rst` lists what was
  checked. Continuous integration runs the partition's mutants too.

| Figure | Release 1.3 | Release 2.0 |
|---|---|---|
| Cells, cell area of the top | 43,324, 7,405.4 um2 | 43,285, 7,425.4 um2 |
| Cells, cell area of each partition | 42,031, 7,328.0 um2 | 42,489, 7,370.8 um2 |
| Spares, partition (each) and top | none | 288 and 340 cells, 28.9 and 36.2 um2 |
| Standard-cell leakage of the block, slow and typical | 672.5, 57.7 uW | 559.2, 45.5 uW |
| Sign-off setup and hold, partition | +53.5, +6.4 ps | +31.9, +4.4 ps |
| Sign-off setup and hold, top | +56.6, +3.0 ps | +31.4, +9.9 ps |
| Worst port hold from the mean arrival, slow and fast | +2.0, +5.7 ps (`pred_data[33]`) | +31.4, +15.9 ps (`pred_valid`) |
| Worst input hold at the fast corner, sign-off's reading | +3.0 ps | +9.9 ps |
| Flat skew, `pred_*`, `cmd_ready` from the clock pin | 84.4, 570.5, 614.8 ps | 86.8, 569.5, 607.7 ps |
| Power, whole block on the workload | 253.94 mW | 254.42 mW |
| Verdicts, partition and top | SIGNOFF PASS, SIGNOFF OPEN (throughput) | SIGNOFF PASS, SIGNOFF OPEN (throughput) |

### Release 1.2: the lean flow

Release 1.1 routed the top with 64,998 cells, nearly twice its 34,867 synthesized cells, because the router
buffered nets into and over the hardened blocks against crosstalk that no limit asks for, and the flow repaired
nothing after global routing. Release 1.2 makes the flow with repair after global routing the top's only flow,
with the RTL, the partition and both outlines unchanged (`runs/top_lean.rst`):

- The crosstalk cures are off from placement on, wire estimates come from the extraction rules, and setup and hold
  are repaired again after global routing. The switch `TOP_ROUTE_REPAIR` is gone.
- The tree builder's leaves span at most 45 um. Behind the merge output FIFO's clock gate it had gathered 17
  registers over 82 um under one leaf, whose clock slew failed sign-off (65.2 ps against 60). The worst gated
  leaf now reads 49.2 ps at the typical corner.
- The top's scan chains are stitched again by clock leaf once the tree stands, each chain keeping its ports,
  length and last flop: hold buffers fell from 3,936 in the first lean build to 1,098.
- The ECO stage begins with a clock round, run twice, that clocks the port pocket as late as the prediction port's
  and `cmd_ready`'s pin budgets allow less 9 ps, and sizes up tree buffers until every other register, memory
  and partition is clocked within 88 ps of it. Its setup round first mends slew and load limits.
- The route ends by mending its last markers, at the east tag array's pins, by routing their nets again.

| Top | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed and routed cells | 64,998 | 43,296 |
| Cell area | 9,506.5 um2 | 7,403.2 um2 |
| Hold buffers | 5,883 | 1,098 |
| Power, whole block on the workload | 256.19 mW | 253.94 mW |
| Flat skew, `pred_valid`, `cmd_ready` | 98.4, 558.3, 596.2 ps | 84.5, 570.3, 614.7 ps |
| Sign-off setup and hold | +21.4, +5.2 ps | +56.6, +4.7 ps |

### Release 1.3: explicit bi-prediction offset as a functional ECO

Release 1.3 made the block packet's offset field 11 bits at [15:5], o0 + o1 for a bi-predicted block and 2 o0 for
a uni-predicted one, with the merge rounding with (f + 1) 2^(s-1), so explicit bi-prediction is exact for every
offset pair (`doc/spec.rst`, section Arithmetic). A packet with bit 5 at 0 gives the samples it gave before. The
change was reviewed from the specification alone (`doc/design_review.rst`, last section) and made as a functional
ECO on the routed release 1.2 top, which `make` at commit `6ad88b0` rebuilds byte for byte
(`runs/eco_bipred_offset.rst` for the edit, `runs/release_1_3.rst` for the release run). At that commit:

- `eco/bipred_offset/bipred_offset.patch` changes the RTL of the dispatcher and the merge, the model, the
  testbench and the directed case, and `make eco-source` applies it to a copy. The directed run fails on release
  1.2's RTL from the first odd field and passes on the patched copy.
- `make eco-bipred` checks that its start is release 1.2's final DEF, synthesizes the patched top, finds the 40
  changed register inputs by comparing the two netlists, copies their cones beside their loads with every routed
  cell locked, removes the 67 cells left without a load, and routes the 167 touched nets.
- `signoff/tullow_mc_bipred_offset.toml` signs the result with the top's limits, the patched bench and release
  1.2's final DEF as the frozen start (ports, pins, pin order, outline, placement, clock tree and the grid's top
  layers: no change but the listed ones).
- `make handoff` delivers the ECO top's views beside the partition's, whose DEF and netlist are release 1.2's.
- The hand-off SPEF of both levels now comes from OpenROAD's extractor, which gives sign-off's SPEF line for line,
  and the hand-off SDC is resolved on it (`runs/handoff_sdc.rst`, section Delivered parasitics). The hand-off
  SDC is one per mode and corner, and the Vt mix is reported (`make report-vt`), both new in this release.

Figures from release run 1.3 (commit `6ad88b0`), both tops from the same build:

| Top | Release 1.2 | Release 1.3 (ECO) |
|---|---|---|
| Verdict | SIGNOFF OPEN (throughput) | SIGNOFF OPEN (throughput) |
| Cells added, removed, resized, moved | | 95 (one register), 67, 0, 0 (goals: at most 400 added, none moved) |
| Nets rerouted (sign-off's count) | | 255 |
| Placed and routed cells, cell area | 43,296, 7,403.2 um2 | 43,324, 7,405.4 um2 |
| Sign-off setup and hold | +56.6, +4.7 ps | +56.6, +3.0 ps (same input path, `cmd_data[12]`) |
| Flat skew, `pred_valid`, `cmd_ready` | 84.5, 570.3, 614.7 ps | 84.4, 570.5, 614.8 ps |
| Power, whole block on the workload | 253.94 mW | 253.94 mW |
| Top's own cells by Vt, leakage at SS 100 C | 9,245 LVT, 34,051 RVT, 176.9 uW | 9,245 LVT, 34,079 RVT, 176.9 uW |
| Hand-off SDC against sign-off, worst port | 2.4 ps, as this release writes it (release 1.2's own: 47.1 ps) | 0.8 ps (partition 1.5 ps), on the delivered SPEF |

The ECO's project checks pass: flat timing, scan shift, reset sweep on the netlists, four-state reset on the
patched RTL, floorplan and Vt. The worst new path, from the merge's bi flag through the new increment to
`stage1_addend[14]`, has 94.1 ps of setup in the layout tool at the slow corner. The hold margin fell by 1.7 ps on
an input path that the ECO did not touch, because the added register moved the mean clock arrival that port budgets
count from.

## Open items

- The sustained throughput is 3444 interpolated samples per kilocycle against 4000 after six attempts, 3324 as
  the mean of six seeds, and 3963 with 4 fabric cycles of AXI latency (`runs/throughput.rst`, sixth attempt; release
  4.0's repairs leave seed 1's cycle accounting as it was, `runs/l2_queued_read_fill.rst`).
  The sixth attempt's cycle accounting places the loss in the partitions' waits for the last lines of their windows
  and for bursts in flight, and the AXI port carries 76.8% of its beats where 4000 needs 86% to 90%. The in-order
  miss entries and bursts serve lines fetched ahead before the urgent ones, so fetching further ahead does not help.
  Read queues of eight gave 3761 (mean 3509) when a queued read could still lose its line to a fast fill. The victim
  choice now keeps out the ways of queued and woken reads, so deeper queues and a priority class for the next block's
  lines at the partition port are the next steps.
- The project's comparison of the hand-off SDC with sign-off (`make sdc-compare-top`) fails on the new path from
  `fabric_rst_n` to `axi_arvalid`: the hand-off SDC reads it with more slack than sign-off (`axi_arvalid` +30.8 ps
  at the slow and +107.0 ps at the fast corner, `fabric_rst_n` up to +184.0 ps), so `make signoff` fails at that
  step. Every other port lies within 1.8 ps. The cause, the hand-off SDC's resolution of a bound that ignores clock
  latency on a path from an input to an output, was not traced; the integration notes tell a chip team to take that
  path's slack from sign-off (+179.2 ps).
- Release 4.0's thinnest margins are in flat timing: `pred_data[0]` leaves 571.1 ps after the clock pin (target
  573), the skew over every register is 91.9 ps (target 95), and `pred_data[44]` keeps +7.2 ps of hold at the fast
  corner (target 5). The top's sign-off setup, +36.2 ps, now lies on the merge's 9-bit weight products
  (`stage1_weight0[1]` to `stage2_product0[0][22]`).
- The top's cell area, 7,753.6 um2, is 53.6 um2 over the lean flow's target of 7,700 um2 (release 1.2); the
  throughput change of release 3.0 added 220.7 um2 at the top and release 4.0's repairs 47.1 um2.
- The top's layout is sensitive to small changes of what placement sees. With sign-off's bound on the new path from
  `fabric_rst_n` to `axi_arvalid` (200 ps of input delay within 1111 ps), placement weighted its nets otherwise, the
  centre strip congested (6,104 tracks over at global routing against 1,598) and the parser's clock gate enables
  missed setup by 970 ps after routing. The layout constraints therefore keep the tighter bound that the first
  layout of this RTL had (450 ps within one fabric period), and the top routes as that layout did. The congestion of
  the centre strip around the parser was not studied further.
- Each partition holds 975 more hold buffers than on the first layout of release 3.0's RTL (3,602), about 1.1 uW of
  its leakage; which change of the clock tree they follow (the RVT clock gates, or the gates of the L1 controller) was
  not traced.
- The partition's mutant check needs two extra benches of its sign-off configuration, the L1 hit bench and random
  seed 5 of the workload bench (`runs/power_recovery_3_0.rst`): with the RTL change of release 3.0 the draw moved, and
  the workload bench alone caught 24 of 30. Sign-off counts extra benches at the everyday bars only, not under
  `--release`. Three mutants of the control draw survive (a use count bit and a use count decrement of the L1 lines,
  and the reset term of the rotator's block gate), 17 of 20 against a bar of 14.
- Power on the workload is 253.94 mW in release 4.0 (release 3.0: 253.98 mW), against release 1.3's 253.94 mW, a
  bound of release 2.0; release 2.1 gave 254.45 mW with the spare cells placed ahead of the clock trees
  (`runs/power_rise.rst`).
- The testbench's AXI slave answers after 100 cycles or more, or from 1 fabric cycle on with `+axi_latency` and in the
  `queued_read` sweep of `l2_hits`, and does not check the limit of 48 outstanding bursts.
- From the design review of release 3.0 (`doc/design_review.rst`, last section): `window_present` and `window_err`
  are unknown in a four-state simulation until the first block starts (every use is gated by a reset state, and the
  four-state check passes), and the head rule has no RTL assertion, only the unit benches' checks.
- The leakage stage now lets a hold loss under 0.5 ps pass (it took 0.05 ps before), because swapped registers move
  their leaves' clock arrivals slightly; no fault test shows the new tolerance failing (`runs/spares_after_tree.rst`).
- No command stream puts a read-error beat in or next to the cycle in which a status read samples: a read waits for
  every earlier block to leave the merge, and the nearest beat seen in the bench runs was 37 cycles away. The
  before, in and after cases of that cycle are checked on the dispatcher and the miss unit alone, on RTL
  (`make status-sample`), and the port-level check of the bench runs on RTL and netlists. That check gives each
  error beat to the oldest block in flight that reads its line, which rests on no run holding `pred_ready` low for a
  whole AXI round trip, and the AXI model's refetch allowance counts every reference that has read a line.
- The sign-off command builds the top testbench once for each of its function checks (bench, coverage, both mutant
  draws and gate-level runs), and its C++ takes about 15 minutes (one initial block of the locked bench becomes a
  128,000-line coroutine). Continuous integration runs both levels' function checks beside the flow checks. A clean clone of commit `9ae6c67` took 48 minutes (03:58 to 04:46 UTC), all of it beside a release attempt and the layout of release run 4.0, with the bench step alone at 23 minutes; release 3.0's commit `f20c982` took 30 minutes on an otherwise idle machine.
  The aim is 20. The mutant checks set the time, each of their two draws building the bench, and the partition's
  also runs its two extra benches.
- The top's mutant check catches 30 of 30 and 20 of 20 in release 4.0 (two control mutants proved equivalent).
  Release 3.0's survivor, `woken_valid[0]` stuck at 0 in `mc_l2_arb`, is now caught by the `directed` run.
- Sign-off reads a port budget's reference register on the data's own side, early for hold, with no credit for a
  shared clock path. It gives `pred_valid` +61.9 ps of hold at the slow corner, where the budget counted from the
  mean arrival, as the specification states it, leaves +31.4 ps. Nothing fails under that reading (the sign-off
  command says so of the pending row that held it, in release run 2.1), so the row is removed and flat timing
  (`make flat-timing`), which judges every port from the mean arrival, is the project's check of the
  specification's reading. The hand-off SDC, one per mode and corner, holds sign-off's reading as numbers, and lies
  within 1.2 ps of sign-off at every port on the delivered SPEF.
- The spare flops are not scan-tested, since they stay off the chains, so a fix that uses one gets an untested flop.
- From the design review of release 4.0's repairs (`doc/design_review.rst`, last section), answered in the documents
  alone: at power-up `cmd_ready`, `pred_valid` and `axi_rready` are undefined for the first three edges of their
  clocks, since the reset synchronizers have no reset, and the neighbours must hold `cmd_valid` and `pred_ready` low
  until the fourth; and a replayed waiter's line can be taken by a blocked miss and fetched twice, which costs a burst
  and changes no output.
- The reset runs at the low end of the `fabric_clk` range (525 MHz) were run once outside sign-off, whose bench runs
  at 800 MHz (`+fabric_period_ns`, specification, section Verification).
- The top's ECO hold rounds lengthen short scan inputs with buffers at the pin, because hold repair stopped on one
  (`pred_data[17]` to an output FIFO slot's `SI`, from the early port pocket's leaf).
- The top flow's clock round counts each partition at its pin plus 256 ps, one figure for all four; flat timing read
  255 to 260 ps behind the pins on the first top built with release 3.0's partition (236 ps before its RVT clock
  gates).
- `runs/signoff.csv` still holds the rows of the retired ECO configuration of release 1.3, since only the sign-off
  command writes it.
- Sign-off's DRC runs its deck on a draw of the top's and the partition's windows. The router's own check of every
  wire reports no marker at either level.
- SRAM timing rests on typical-only views derated by 10%, the top's sign-off on the partition's views, and the drop
  on assumed memory powers.

## RTL freeze

The RTL was frozen at commit `f26a6b4`. An RTL change after it needs a reason from a report, a review or a failing
test, recorded in its commit. Two changes came after the freeze because the throughput goal fails: the two-way L1
(commits `4dcb879` to `5b15b15`), which raised the workload figure from 2541 to 3286, and the L2's wake registers
(commits `73a83d9` and `fde9b9b`, reviewed in the fifth round of `doc/design_review.rst`), which raised it to 3379.
Release 2.1's status word change came into the RTL at commit `8d2a9c9`, and the sixth throughput attempt (commits
`6567a31` and `9382b8f`, reviewed in the last section of `doc/design_review.rst`) raised the figure to 3444. Clock
gates for the L1 controller's block window and miss request queue (commits `a44c96c` and `6ec03e3`) came for the
standard cells' power per sample, from the power by register in `runs/power_recovery_3_0.rst`; they change no
function and take 375 cells and 30.0 um2 off each partition's synthesized netlist. Release 4.0's three repairs each
answer a failing test that breaks a rule of AXI4 or of the standards' weighted prediction: the L2 victim rule
(commit `86359ae`, `runs/l2_queued_read_fill.rst`), the ARVALID gate (commit `ae26398`, the locked protocol
checker) and the 9-bit weights (commit `afcd033`, `runs/weights_9bit.rst`), reviewed in the last section of
`doc/design_review.rst`. They change the top alone.
The outlines that 54% and 52% give for the RTL as it stands (utilization over every level's cells and macros, the
row pair nearest the target, release run 4.0, which are release 3.0's) are:

| Level | Core (um) | Die (um) | Die area (um2) | Specification's range (um2) | Utilization |
|---|---|---|---|---|---|
| `mc_interp` (3:2) | 163.620 x 109.080 | 165.780 x 111.240 | 18,441 | 18,200 to 18,550 | 54.0% |
| `tullow_mc` (2:1) | 473.040 x 236.520 | 475.200 x 238.680 | 113,421 | 110,800 to 114,200 | 51.9% |

The frozen RTL's outlines were 161.244 x 107.460 um (core) for the partition and 465.480 x 232.740 um for the top.

## Running

You need the installed tools: the `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps, Verilator,
OpenROAD (`openroad`, for the hand-off parasitics and the pictures), OpenROAD-flow-scripts in `$FLOW_HOME`,
ImageMagick for the README's picture, KLayout's Python module (`$PYTHON_EXE`, for the mask change list), the Z3
SMT solver (Debian's `z3`, for a metal-only ECO's proofs) and the ASAP7 kit. `make model` also needs Debian's `rumur`.

    make ci          # what continuous integration runs (48 minutes from a clean clone of commit 9ae6c67, beside a release run)
    make signoff     # every level from a clean checkout to GDS, the sign-off command and the project's scripts
    make signoff SIGNOFF_FLAGS=--release   # the same, held to the release bars (the top's open goal fails them)
    make handoff     # hand-off views of both levels in build/handoff, with MANIFEST.csv
    make sdc-compare-handoff   # the delivered SDC on the delivered SPEF against sign-off, every port within 3 ps
    make report-top  # cells that layout added to the top by kind, and its gated clock leaves
    make report-vt   # cells, cell area and leakage by Vt of both levels, clock trees, hold buffers and spares
    make report-vt-before   # the same on the layouts ahead of the leakage recovery stage
    make spares-interp spares-top   # spare maps of both routed levels
    make status-sample      # error beats around a status read's sample cycle, on the RTL
    make throughput         # workload figure with the cycle accounting (tests/throughput/run.sh takes seeds and latencies)
    make metal-eco METAL_ECO_PATCH=... METAL_ECO_START=...   # a metal-only ECO on the routed top's spare cells
    make mask-changes eco-paths    # its GDS against the release's, layer by layer; slack of its new paths
    make help        # every target

`make ci` runs the reference model's tests, the four-state reset check, synthesis of both levels, the partition
through global placement with its timing report and equivalence check, the floorplan and Vt checks, the sign-off
command's lock, design, bench, coverage and mutant checks of both levels, its early checks at both levels, the unit
benches and the L1 hit bench with their faults, the status sampling check with its fault, and the workload's cycle
accounting with its fault. The hand-off and
its contents are described in `doc/integration.rst`. A stage is redone when the content of its inputs changes,
not their dates (`runs/content_stamps.rst`), so a build folder survives a checkout laid anew.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` (package and wrappers), `interp/` (partition), `top/` |
| `tb/` | Top-level testbench, behavioural models of the macros in `tb/macros/`, the L2 lookup and throughput monitors in `tb/monitor/` |
| `model/` | Bit-exact Python reference model and its tests, Murphi models of the L2 in `model/murphi/` |
| `tests/` | Case files, the four-state, scan shift and reset sweep checks, the unit benches and the L1 hit bench, the workload throughput accounting, and their deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings, floorplan, pins, power grid, clock tree, scan and report scripts |
| `scripts/` | Technology and level set-up, floorplan, Vt, flat timing, hand-off SDC and manifest, pin tables, the metal-only ECO (cones, spares, splice, new paths) and the mask change list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`spec.rst`), interface, integration notes, design review |
| `runs/` | Table of runs and a record of each decisive run (`release_3_0.rst` for the figures above) |

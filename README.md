# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![Top level after routing: the four partitions at the corners, the L2 banks and the top's logic in the centre strip](doc/images/tullow_mc.png)

**Status: not signed off.** Both levels of the frozen RTL reach GDS with no router or DRC marker. The partition's
whole sign-off run is open only on gate-level runs, which a testbench fix made after that run passes (23 of 23 items).
The top's run fails on a pending row that had gone stale and on the check of its levels (the two runs came from two
checkouts), with gate-level runs and the throughput goal open. The sustained throughput and the prediction port's
pin-referenced delay miss their targets. Every open item stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit `f26a6b4`. An RTL change after it needs a reason from a report, a review or a failing
test, recorded in its commit. The outlines that 54% and 52% give for the frozen RTL (utilization over every level's
cells and macros) are:

| Level | Core (um) | Core area (um2) | Die (um) | Die area (um2) | Utilization |
|---|---|---|---|---|---|
| `mc_interp` (3:2) | 161.244 x 107.460 | 17,327 | 163.404 x 109.620 | 17,912 | 53.6% |
| `tullow_mc` (2:1) | 465.480 x 232.740 | 108,336 | 467.640 x 234.900 | 109,849 | 51.8% |

## Targets and results

Sign-off figures come from the whole runs of the frozen RTL `f26a6b4` (runs `interp_signoff_2` and the top's run in
`runs/top_final_signoff.rst`; table in `runs/runs.csv`). SRAM timing rests on typical-only views derated by 10%, the
top's on the partition's views, and the drop on assumed memory powers, so these figures are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | setup slack >= 0 at 1.111 ns | partition +31.7 ps, top +18.4 ps, flat +6.6 ps | sign-off and flat timing, `f26a6b4` |
| Hold, fast corner | >= 0 | partition +4.1 ps, top +2.2 ps | sign-off, `f26a6b4` |
| Insertion delay, all levels | <= 590 ps | 534.3 ps | flat timing, `f26a6b4` |
| Skew, all levels | <= 100 ps | 89.2 ps | flat timing, `f26a6b4` |
| Prediction port from the clock pin | <= 578 ps | 804.3 ps (open) | flat timing, `f26a6b4` |
| Sustained throughput | >= 4000 samples per kilocycle | 2541 (open) | bench `+test=workload`, `f26a6b4` |
| Testbench on RTL | every run passes | 11 of 11 | CI at `30760a5` |
| Testbench on netlists | every run passes | partition 23 of 23 items; top not rerun with the fixed bench | `--only gatesim`, bench of `aee481d` |
| Coverage | 90% of lines and branches | 100% and 100%, with listed exclusions | CI at `30760a5` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | CI at `30760a5` |
| SLVT cells | 0 at every level | 0 | `make check-vt` |
| Static IR drop | partition 0.75%, top 1.75% | partition 0.38%, top 0.92% VDD and 0.98% VSS | sign-off, `f26a6b4` |
| DRC, LVS, router | clean | clean at both levels | sign-off, `f26a6b4` |
| Channels between hard edges | <= 12 um | every gap passes | `make check-floorplan` |

## Running

You need the installed tools: the `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps, Verilator,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit. `make model` also needs Debian's `rumur`.

    make ci          # what continuous integration runs (about 10 minutes)
    make signoff     # every level from a clean checkout to GDS, the sign-off command and the project's scripts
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

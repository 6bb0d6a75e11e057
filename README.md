# Tullow-MC

Tullow-MC is the motion-compensation engine of a multi-format video decoder. It takes 8x8 block commands and
configuration packets on a 64-bit stream, fetches reference samples over a 128-bit AXI4 read port through a shared
32 KB L2 and four private 8 KB L1 caches, filters them with a separable 8-tap polyphase filter, merges the two
predictions of bi-predicted blocks with weights, and returns four 10-bit samples a cycle. It is built on ASAP7 with
RVT and LVT cells only (no SLVT) for 900 MHz. The top `tullow_mc` holds the parser, dispatcher, coefficient table,
L2, AXI read master and merge, and four copies of the interpolation partition `mc_interp`.

![Top level after global placement: the four partitions at the corners, the L2 banks and the top's logic in the centre strip](doc/images/tullow_mc.png)

**Status: not signed off.** Both levels are synthesized and placed on their designed floorplans. Clock trees,
routing, GDS and the sign-off runs of the layouts are the next work.

## Targets and results

Figures come from commit `ea7faad` unless the row names another run. Placed timing is read after global placement with
estimated wires and ideal clocks, so it is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 1.111 ns, setup slack >= 0 | partition +24.1 ps, top +4.5 ps (placed) | `interp_place_3`, `top_place_6` |
| Hold, fast corner | >= 0 | partition +23.3 ps, top +21.9 ps (placed) | `interp_place_3`, `top_place_6` |
| Sustained throughput | >= 4000 samples per kilocycle | 1998 (open) | bench `+test=workload` |
| Testbench | every run passes | 11 of 11 | `signoff run --only bench` |
| SLVT cells | 0 at every level | 0 | `make check-vt` |
| Partition outline | 3:2 at 54% | 156.9 x 105.3 um die, 53.7% | `make check-floorplan` |
| Top outline | 2:1 at 52% over every level's cells and macros | 452.5 x 227.3 um die, 51.8% | `make check-floorplan` |
| Channels between hard edges | <= 12 um | every gap passes | `make check-floorplan` |
| Insertion delay, skew | <= 590 ps, <= 100 ps | not built yet | |
| Static IR drop | 0.75% partition, 1.75% top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Running

You need the installed tools: the `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps, Verilator,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit. `make model` also needs Debian's `rumur`.

    make ci          # what continuous integration runs (about 10 minutes)
    make help        # every target

`make ci` runs the reference model's tests, the four-state reset check, synthesis of both levels, the partition
through global placement with its timing report and equivalence check, the floorplan and Vt checks, and the sign-off
command's lock, design, bench and mutant checks and its early checks at both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/` (package and wrappers), `interp/` (partition), `top/` |
| `tb/` | Top-level testbench, and behavioural models of the macros in `tb/macros/` |
| `model/` | Bit-exact Python reference model and its tests, Murphi models of the L2 in `model/murphi/` |
| `tests/` | Case files, the four-state and scan shift checks, and their deliberate faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings, floorplan, pins, power grid, scan and report scripts |
| `scripts/` | Technology set-up, floorplan and Vt checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and a record of each decisive run |

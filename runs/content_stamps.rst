Stage checksums on a new checkout
=================================

Every stage of the build that reads committed files now depends on a checksum
of their content in ``build/sums`` rather than on their dates. A checkout laid
anew gives every file a new date, and before this change it rebuilt both
levels from synthesis on. The flow's own make also compared the dates of the
pin, macro and grid scripts with its floorplan databases, so it now takes the
flow scripts as old and leaves that choice to the stage checksums.

The build was made at commit 41d4f00 in an empty build folder with
``make route-interp views-interp THREADS=4`` (2 min 41 s) and
``make synth-top THREADS=4`` (10 s). Each case below was first listed with
``make -n`` and then run.

Results
-------

=========================================== ================================= ============================== ==========
Change                                      ``make -n`` lists                 The run redoes                 Wall time
=========================================== ================================= ============================== ==========
Every committed file touched                the ten checksum commands alone   nothing                        0.2 s
Comment line added to ``scan_stitch.tcl``   place stamp, flow to GDS,         placement, clock tree,         1 min 43 s
                                            final copies, extraction, views   routing, finishing,
                                                                              extraction, views
``scan_stitch.tcl`` restored                not run                           the same                       2 min 5 s
Comment line added to ``mc_rotator.sv``     synthesis of mc_interp            synthesis alone                7.8 s
``mc_rotator.sv`` restored                  not run                           synthesis alone                not timed
=========================================== ================================= ============================== ==========

The files were touched with ``git ls-files -z | xargs -0 touch``, and the
target list of the first case was ``route-interp views-interp synth-top``. Its
``make -n`` printed the checksum commands and nothing else::

    bash scripts/stage_checksum.sh build/sums/place-interp.sha256 flow/scan_stitch.tcl
    bash scripts/stage_checksum.sh build/sums/cts-interp.sha256 flow/cts_prepare.tcl flow/cts_finish.tcl tools/pnr_cts.tcl
    bash scripts/stage_checksum.sh build/sums/spef-interp.sha256 scripts/extract_corner.tcl

After the comment line in the scan stitching script, ``make -n route-interp``
began with::

    inputs changed: place-interp
    rm -f .../mc_interp/flow/results/asap7/mc_interp/base/[3-9]_*
    touch .../mc_interp/place.stamp
    make --no-print-directory -f /opt/orfs/flow/Makefile ... place
    make --no-print-directory -f /opt/orfs/flow/Makefile ... finish

The run went through the flow steps from ``3_1_place_gp_skip_io`` to
``6_report``, then the three extraction corners and the three views. The
synthesized netlist and the databases from ``1_synth`` to ``2_floorplan``
kept their dates, although the floorplan scripts had been touched after them.

The comment line in the RTL reran synthesis, which wrote a netlist of the same
bytes, so neither the hand-over to the flow nor the partition outline was
redone. After the file was restored and synthesis had run once more,
``make -n route-interp views-interp synth-top`` again listed the checksum
commands alone.

Notes
-----

``make -n`` runs the checksum commands and writes a changed checksum, so the
``inputs changed`` line appears with ``make -n`` and not again in the run that
follows. Under ``make -n`` the flow's own make lists no step, because the
stamp's ``rm`` is only printed and the old databases still look current.
``make -n`` also cannot foresee whether a product that it would rebuild
comes out the same, so after a change of RTL it lists synthesis and not the
layout stages, which the run redoes only when the netlist differs.

The layout stages of the top were not run. ``make -n route-top views-top
bumps pictures`` on this build listed every stage of the top from the
hand-over to the pictures, with its checksum command before each.
``make -n ci`` from an empty build folder ran to its end, and
``make ci THREADS=4`` from an empty build folder passed in 9 min 40 s.

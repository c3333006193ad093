.. ==========================================================================
.. g1_slice_regions.rst : stream units fenced into their slices, judged at global route
.. ==========================================================================

==========================================================
G1: slice regions judged at global route, not taken
==========================================================

1 Run
=====

Run V2 found the transforms of every stream between slice 1 and slice 2
and lanes 4 and 5 in slice 3. Run G1 asked whether placing each stream's
units in its own slice gains wire length, congestion or slack. Three flows
ran to global route on commit fd2cb01 with the hooks of commit f0af05a,
each with ``make grt THREADS=4 LAYOUT_THREADS=4`` in its own build folder:
the baseline, variant V and refinement R. Nothing went past global route.

The placer has no soft region: with INCLUSIVE or SUGGESTED regions that
held only the named cells, every other cell was kept out of the slices,
and detailed placement stopped 17,702 sites short (DPL-0036). Both
variants therefore use ``flow/slice_regions.tcl``, which fences each whole
slice and puts into it the stream's two lanes, both transforms, stream in
and out and its two line wrappers, with the unnamed logic that the first
named cells of its fan-out cone give to those units. The sequencer, the
routing stage, the register file and the APB slave stay in the centre.
``flow/slice_regions_release.tcl`` removes the fences after global
placement, so detailed placement, the clock tree and repair treat every
cell alike. R also moves the 339 port buffers, which the placer creates
after the fences, back beside their pins. ``SLICE_REGIONS=1`` turns the
hooks on; the signed-off flow leaves them off. A build folder must be fresh
when the setting changes, because the stage inputs do not include it.

2 Results
=========

The table gives the flow's figures at ``5_1_grt``, slow corner.

============================  =========================  =========================  =========================
Figure                        Baseline                   V                          R
============================  =========================  =========================  =========================
Global route wire length, um  4,535,874                  4,740,422 (+4.5%)          4,577,248 (+0.9%)
Overflow of the first routes  1,814 tracks, 1,324 edges  2,740 tracks, 1,426 edges  1,648 tracks, 1,190 edges
Overflow, final               1 edge, 1 track            0                          1 edge, 1 track
Setup WNS / TNS, ns           +0.961 / 0                 +0.702 / 0                 +0.945 / 0
Hold slow / fast, ns          +0.199 / +0.100            +0.230 / +0.100            +0.226 / +0.100
Instances                     53,205                     52,771                     52,648
Hold buffers                  386                        210                        178
Cell area, um2                1,132,770                  1,129,280                  1,133,760
Power, flow estimate          0.199 W                    0.215 W                    0.213 W
Run time to global route      1 min 46 s                 1 min 48 s                 1 min 52 s
============================  =========================  =========================  =========================

The baseline's units matched run V2 cell for cell, so the baseline is the
signed-off placement. In R every stream unit lies 96% to 100% in its own
slice, and the centre units 85% to 100% in the centre, the APB slave 61%.

R's wire grew where the fences pulled the centre logic away from its
neighbours: the APB bus from the west pins to the centre (+94 mm), the
routed words from the routing stage to eight transforms in four slices
(+62 mm), the sequencer's stage decode (+26 mm) and the output streams of
slices 0 and 3 (+24 and +26 mm). It shrank on the scan buffers (-72 mm),
the coefficient memory (-33 mm), lanes 0 and 1 (-32 mm) and the register
file (-22 mm). Before the tree R missed setup by 4.62 ns on 390 endpoints,
on the sequencer's shared read-word decode from the centre to the
transform register read muxes in the slices, and repair recovered it.

The worst paths at global route were a lane accumulator (+0.959 ns) in
the baseline and a synthesis butterfly's update count (+0.943 ns) in R.
The signed-off worst endpoint, the stream 3 butterfly behind
``synthesis_input_valid``, had +2.41 ns in the baseline and +3.11 ns in R
at this stage, and is not the limit there.

3 Decision
==========

R gains 16 ps less slack, 0.9% more wire and 7% more estimated power than
the baseline, and fewer hold buffers. None of wire length, congestion or
slack improves, so the signed-off design keeps no regions and the hooks
stay off. Whether R's gain on the ``synthesis_input_valid`` path survives
detailed routing was not checked.

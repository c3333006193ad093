.. ==========================================================================
.. n4_c1_units.rst : control units of stepping C1 along the data flow
.. ==========================================================================

==========================================================
N4 to N9: control units of stepping C1 along the data flow
==========================================================

1 Cause
=======

C1's first layout (run N4, C0's RTL in C1's flow at 5.714 ns, commit
9408f92) places its control units as C0 does. The routing map lies wholly
in slice 0, its registers 1,961 um from the routing buffer's pin edge at
the 90th percentile, the frame sequencer's centroid lies 937 um west of the
strip's middle, and lanes 4 and 5 have only 42.5 and 18.6% of their
registers in slice 2 (design review, findings FD1 to FD3). The control-unit
placement check on N4's placed DEF gives the following.

.. code-block:: text

   FAIL  lane2.0: 42.5 % in slice2 (1926.40 to 2636.24 um, at least 90 %), 200 cells
   FAIL  lane2.1: 18.6 % in slice2 (1926.40 to 2636.24 um, at least 90 %), 204 cells
   FAIL  map: 90th percentile 1960.8 um from the routing buffer's pin edge at (1678.1, 130.1) (limit 550 um), 832 cells
   FAIL  sequencer: centroid 936.9 um from the strip's middle at x 1678.1 (limit 248 um), 222 cells
   PASS  registers: 90th percentile 151.4 um from the west core edge (limit 355 um), 102 cells
   PASS  apb: 90th percentile 49.2 um from the west core edge (limit 355 um), 93 cells

N4's global route ends with no gcell edge over capacity, its tightest
area at 86% in slice 0, and +0.091 ns of setup at the slow corner.

2 Fix
=====

The unit table ``flow/units_c1.txt`` gives each control unit a place, and
``flow/unit_guides.tcl`` turns each place into a region for global
placement, after the stream guides, removed again before legalization
(specification section 20.2). The trials were judged at placement and
global route (``make STEPPING=c1 place``, then ``grt``) on C0's RTL, with
the operand-kind copies left out by ``UNIT_COPIES=skip``, because the RTL
copies are not merged. The congestion reports and the unit placement
picture of each trial were read before the next.

* N5 gave each slice's lanes a square at the slice's middle, the map a
  box as wide as the routing buffer at a fill of 0.50, and the sequencer a
  square under the coefficient memory. Every unit reached its place, but
  31 gcell edges ended over capacity, at the north edge of the map's box
  (96% at 1,800, 432 um), on the nets of ``active_entry`` and
  ``shadow_entry``.
* N6 laid the lane guides across their slices at the band's middle and
  the map's box across the centre column at 0.35. Setup rose to
  +0.124 ns, but 32 edges stayed over capacity at the same edge.
* N7 spread the map wider (0.25) and the sequencer (0.35). 28 edges
  stayed over. The region held the map's registers alone, and the
  placer kept most other cells out of it, so the lookup and read-back
  multiplexers that those registers drive gathered along its north edge.
* N8 guides the unnamed logic that the map's registers drive, up to the
  next register, with the map (1,833 cells in the region against 832).
  The first route's overflow fell from 4,532 to 2,201 tracks, and one
  Metal2 edge in slice 1's lane strip ended one track over (1,238, 475 um).
* N9 lowered the lanes' fill to 0.35, which thickens their strip. Global
  routing ends with no edge over capacity, its tightest area at 87% beside
  the sequencer.

The figures of each trial at placement and global route are the
following. Setup is the flow's report after global routing and repair at
the slow corner on global-route parasitics, and the wire is the global
route's.

=====  ===========  ============  ==============  ==============  ==========  ==========
Trial  HPWL mm      Setup ns      First route     Edges over at   Tightest    Wire mm
                    after GRT     overflow        the end         area
=====  ===========  ============  ==============  ==============  ==========  ==========
N4     2,771.9      +0.091        1,447 tracks    0               86%         4,335.2
N5     2,989.8      +0.066        5,405 tracks    31 (32 tracks)  96%         4,614.7
N6     3,055.3      +0.124        4,527 tracks    32 (35 tracks)  93%         4,612.7
N7     3,144.7      +0.125        4,532 tracks    28 (31 tracks)  98%         4,739.5
N8     3,018.0      +0.125        2,201 tracks    1 (1 track)     86%         4,580.8
N9     2,934.7      +0.050        3,708 tracks    0               87%         4,538.0
=====  ===========  ============  ==============  ==============  ==========  ==========

The control units of N4 and N9 lie as below, from the placement check on
each placed DEF.

====================  ===============  ===============  ===========  ======
Rule                  N4               N9               Limit        N9
====================  ===============  ===============  ===========  ======
Lanes of slice 0      100, 100%        100, 100%        90%          pass
Lanes of slice 1      99.0, 100%       100, 100%        90%          pass
Lanes of slice 2      42.5, 18.6%      100, 100%        90%          pass
Lanes of slice 3      100, 100%        100, 100%        90%          pass
Map to buffer         1,960.8 um       544.9 um         550 um       pass
Sequencer to middle   936.9 um         0.7 um           248 um       pass
Register file         151.4 um         148.1 um         355 um       pass
APB slave             49.2 um          85.7 um          355 um       pass
Operand-kind copies   not in the RTL   not in the RTL   100%         skipped
====================  ===============  ===============  ===========  ======

On N9's picture the analysis transforms lie in the north of their own
slices and the synthesis transforms in the south, with each slice's lanes
between them. The centre column holds the map over the routing buffer, the
register file's read-back logic, which the map's shadow registers drive,
and the sequencer under the coefficient memory. The register file's
registers and the APB slave stay at the west edge. The dense spare zones
follow. N9's spare cells give the register zone at x -53 to 230 um, the
map's at 1,297 to 2,060 um and the sequencer's at 1,516 to 1,842 um,
where C0's one register zone spanned the west end with the map.

3 What failed or was not checked
================================

* N9's setup after global routing is +0.050 ns against N4's +0.091 ns,
  with the routing buffer's read-data registers the worst endpoints. N8
  kept +0.125 ns with one edge one track over. Neither went on to
  detailed routing, and no sign-off timing was run on them.
* The wire after global routing is 4.7% longer than N4's (4,538.0
  against 4,335.2 mm). On the unit placement script's tables the
  sequencer's window-word broadcasts, which now reach both halves of the
  strip from its middle, span 120.1 mm in sum against 75.9 mm, and the
  map's active entries 38.3 against 15.3 mm, while the lane results fall
  from 76.9 to 41.9 mm. The power of that wire was not
  estimated at any grade, so the units' moves are not yet shown to pay for
  themselves as section 16 of the architecture asks.
* N9's map lies 544.9 um from the buffer's pin edge at the 90th
  percentile, 5 um within its limit. Its region grew past the centre
  column (x 1,333 to 2,023 um) once it held the map's logic, while the
  limit was derived for a map inside the column. A narrower region at a
  higher fill was not tried.
* The copy rules were skipped in every trial. The operand-kind copies are
  named by pattern (``u_mac_array.g_slice[s].operand_kind*``), and until
  the RTL with them is merged, ``make STEPPING=c1 place`` and
  ``unit-place`` fail unless ``UNIT_COPIES=skip`` is given.
* N4's placed figures come from the first C1 build's databases, and N5 to
  N8 ran on trial settings in the working tree (commits e19f966 to
  6f48257), not kept. N8's placed DEF was not kept, so its units' places
  are not given.
* C0's flow was placed again from this tree (``make STEPPING=c0 place``),
  and its placed DEF has the md5 of C0's placed DEF before the change
  (1d630870). B0's layout was not rebuilt. Its flow has no unit table, so
  it runs the same unchanged paths as C0's.
* ``make STEPPING=c1 unit-place-fault`` moved the map 709.84 um east and
  lane 0 of slice 2 709.84 um west in copies of N9's placed DEF, and both
  copies failed with their unit (the map at 1,206.0 um, the lane with
  0.0% in slice 2).

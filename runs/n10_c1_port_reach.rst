.. ==========================================================================
.. n10_c1_port_reach.rst : C1's stream guides and its drop-in check
.. ==========================================================================

================================================================
N10 to N15: C1's stream guides at 175 MHz, and its drop-in check
================================================================

1 Cause
=======

At 5.714 ns an input keeps 2.194 ns inside the block, and after the fixed
items of the ``out*_tready`` path about 0.30 ns is left for wire, so the
specification (section 20.1) sets C1's register reach at 400 um against
1,100 um at 160 MHz. The pin wire limit stays 400 um. ``scripts/port_reach.py``
now takes its register limit by stepping, and ``make STEPPING=c1
port-reach`` applies 400 um.

C1's first layout is C0's RTL laid out at 5.714 ns in C0's die, with C0's
stream guides (200 um wide, 190 um deep). Its synthesis, floorplan and
placement were copied from the integration build, and trial N10 placed it
again in this checkout with the guides unchanged. The placed DEF came out
identical to the copied one, so the trials below differ from it only by
their guides. N10's report ends with these lines::

   FAIL  in0_tvalid: register g_stream[0].u_stream_in.pin_valid$_DFF_PP0_/D at 406.6 um, beyond 400 um
   FAIL  out0_tready: register g_stream[0].u_stream_out.read_pointer[2]$_DFFE_PP0P_/D at 401.3 um, beyond 400 um
   FAIL  out2_tdata[31]: register g_stream[2].u_stream_out.out_tdata[31]$_DFF_P_/Q at 401.0 um, beyond 400 um
   FAIL  in3_tready: register g_stream[3].u_stream_in.in_tready$_DFF_P_/Q at 404.0 um, beyond 400 um
   worst register in0_tvalid at 406.6 um, worst pin wire in0_tvalid at 391.1 um, 4 of 272 ports beyond a limit
   port reach: FAIL

Each of the four registers lies near a far corner of its region from a pin
at the other end of the stream's pin span. The 34 pins of a stream span
289 um, so ``in0_tvalid``'s pin at x 24.5 um has its register 208.6 um
across and 198.0 um down, near the region's far edge.

2 Trials
========

Each trial changed the two ``guide`` lines of ``flow/guides_c1.txt`` (the
same size on both sides) and ran ``make STEPPING=c1 place port-reach`` with
THREADS=3 and LAYOUT_THREADS=3, from the copied floorplan. The flow's own
report (``3_detailed_place.rpt``) times the flow constraints, and
``3_place_timing.rpt`` the ``func`` constraints, both at the slow corner
with ideal clocks and placement parasitics. The ``out*_tready`` column is
the least setup slack of a path from an ``out*_tready`` pin in ``func``,
the tightest stream port path.

=====  =========  ========  ========  ==============  ==============  ===========  ==========
Run    Guide um   Register  Pin wire  Flow WNS, TNS   func WNS, TNS   out*_tready  Verdict
                  um        um        ns              ns              slack ns
=====  =========  ========  ========  ==============  ==============  ===========  ==========
N10    200 x 190  406.6     391.1     -2.25, -147.13  -0.295, -83.11  +0.266       fail, 4
N11    200 x 150  379.5     322.9     -3.07, -874.22  -0.283, -82.22  +0.313       pass
N12    200 x 130  362.9     292.5     -2.22, -252.96  -0.283, -82.39  +0.331       pass
N13    160 x 150  357.5     309.0     -1.75, -124.12  -0.283, -82.22  +0.404       pass
N14    160 x 130  344.7     263.9     -1.53, -185.69  -0.283, -82.22  +0.374       pass
=====  =========  ========  ========  ==============  ==============  ===========  ==========

The ``func`` figures hardly move, because their failing endpoints are the
304 read-data registers of the six macros, whose clock offsets come only
with the clock tree. The flow's figures are dominated by other endpoints.
The flow constraints leave ``test_mode`` free, so ``rst_n`` reaches every
register through the synchronizer bypass with 30% of the period as input
delay, and ``scan_en`` reaches every scan enable. Counted by endpoint pin
on the flow constraints, the failing endpoints were as below.

=====  ==================  ==================  ==================  ==================
Run    Spare RESET_B       Other RESET_B       SCE                 D
=====  ==================  ==================  ==================  ==================
N10    62, -59.69 ns       18, -3.82 ns        20, -1.40 ns        304, -82.22 ns
N11    74, -126.76 ns      1,125, -610.89 ns   131, -15.95 ns      409, -120.35 ns
N12    68, -67.79 ns       279, -77.23 ns      247, -25.53 ns      306, -82.41 ns
N13    42, -33.30 ns       26, -5.45 ns        44, -3.16 ns        304, -82.22 ns
N14    37, -25.52 ns       172, -66.38 ns      158, -11.56 ns      305, -82.23 ns
=====  ==================  ==================  ==================  ==================

The reset and scan-enable trees are buffered at placement from wherever
the placer left their loads, and their figures rise and fall between
trials with no order in guide size (N11 also has two clock gate enables
failing). The guides were therefore judged by the port reach, the port
path slack and the data endpoints. N13 is the one trial that is at least
as good as N10 in every column, with 42.5 um of register reach in hand and
the ``out*_tready`` slack up by 0.138 ns. N14 keeps more reach in hand, but
its flow TNS and its data endpoints are worse than N10's, so it was not
taken. N13's guides are committed, and N13's placement was made again
from the committed table with an identical DEF. N15 took that placement on
through the clock tree, routing and the ECO stage (``make STEPPING=c1
final``, 6 min 43 s on three threads).

3 Result
========

The worst register and pin wire of each stream's input and output
interface, on the placed DEFs of N10 and N13, are as follows, in um.

========  ===============  ===============
Stream    N10, 200 x 190   N13, 160 x 150
========  ===============  ===============
0 in      406.6, 391.1     322.7, 309.0
0 out     401.3, 146.5     357.5, 258.9
1 in      270.8, 245.2     234.5, 225.1
1 out     375.9, 260.8     327.1, 203.9
2 in      251.1, 236.9     249.2, 242.4
2 out     401.0, 147.5     351.6, 97.2
3 in      404.0, 371.9     312.1, 298.1
3 out     398.9, 260.3     332.3, 246.3
Verdict   fail, 4 ports    pass
========  ===============  ===============

N13's report ends with these lines::

   worst register out0_tdata[30] at 357.5 um, worst pin wire in0_tvalid at 309.0 um, 0 of 272 ports beyond a limit
   port reach: PASS

The final layouts compare as below. The first is C1's first layout with
C0's guides as copied from the integration build, and its sign-off figures
are those of the ECO stage's own run of sign-off's slack and electrical
checks at 175 MHz on the routed base layout. N15's ECO stage found nothing
to mend, so its final layout is that base layout.

==========================  =====================  =====================
Figure                      First layout           N15
==========================  =====================  =====================
Port reach, final DEF       412.0 um, fail, 5      357.5 um, pass
Pin wire, final DEF         391.1 um               309.0 um
Setup slack, 175 MHz        +0.093 ns              +0.115 ns
Hold slack, 175 MHz         +0.058 ns              +0.068 ns
Electrical checks           fail, ``pclk`` fanout  pass
                            15 (at most 8)
Global route wire           4,335,178 um           4,295,254 um
Congestion at the end       0 edges over           0 edges over
==========================  =====================  =====================

The first layout's ``pclk`` fanout is unrelated to the stream guides, and
the clock tree stage's fix for it is not in this checkout's history, so
N15 passing it says nothing about that fix. The five ports of the first
layout's final DEF are the four of N10 and ``in3_tvalid`` (402.2 um), and
its worst is now ``in3_tready`` at 412.0 um, 8.0 um farther than when
placed. N15's worst register and pin wire stayed as placed.

On N13's placement ``make STEPPING=c1 port-reach-fault`` failed both
planted copies (4,139.5 um for the moved register of ``out0_tdata[0]`` and
4,149.4 um of pin wire for ``in0_tvalid``), and ``spares`` and
``check-floorplan`` passed (worst spare reach 228.3 um against 250 um).
The design area at placement was 1,528,057 um2 in N10 and 1,527,926 um2
in N13, with 48,699 and 48,534 instances.

4 Drop-in check
===============

``make STEPPING=c0 c0-footprint`` wrote ``flow/c0_footprint.txt`` from C0's
hand-off LEF and found no difference against C0's final DEF: a die of
3,356,160 by 858,060 units, 375 signal pins, ``VDD`` and ``VSS`` with 264
TopMetal1 rectangles, and 88 TopMetal1 straps. The integration build holds
no views folder for C0, so the LEF was taken from the views of release run
R9, whose C0 final DEF has the md5 of run CS1's (2fdc6d37).

``make STEPPING=c1 drop-in`` found no difference on N10's and on N13's
placed DEF, and the same check passed on the final DEF of C1's first
layout. ``make STEPPING=c1 drop-in-final`` passed on N15's final DEF and on
the hand-off LEF written from it, C1's first. ``drop-in-fault`` failed as
planned on N13's placement::

   FAIL  pin in0_tdata[0]: Metal2 ( 41660 857260 ) ( 41860 858060 ) in C0, Metal2 ( 42140 857260 ) ( 42340 858060 ) in the layout
   FAIL  strap VDD: TopMetal1 ( 3279280 0 ) ( 3282480 858060 ) missing from the layout
   FAIL  strap VDD: TopMetal1 ( 3281560 0 ) ( 3284760 858060 ) in the layout only

and the table with one unreadable line failed as not read.
``drop-in-final-fault`` on N15's LEF failed the pin moved by 0.48 um with
one difference and the strap shifted by 2.28 um with three (the supply
pin's rectangle and the strap, missing and added). Before N15 the same two
targets had been run once with a copy of C0's LEF in place of C1's, with
the same results. A pin statement with an unknown keyword and a missing
DEF each failed as well.

5 Not run or open
=================

* N15 ran only the sign-off checks that the ECO stage runs (slack and
  electrical at 175 MHz). Its whole sign-off at the three grades, its
  other hand-off views and the extra-rule DRC were not run, and N15 was
  built from this checkout's flow, which lacks the clock tree stage's
  later fix for the clock port fanout.
* The flow's placed WNS and TNS were not repeated with another placement
  seed, so the spread that section 2 puts down to the reset and
  scan-enable trees is judged from five trials only.
* The register limit of 400 um is applied to every stream port, although
  only ``out*_tready`` needs it. The pin registers of ``in*_tdata`` and
  ``in*_tvalid`` and the output registers keep far more room (section 20.1).
* Guides change no cell and no RTL, so no power was estimated for them
  beyond the placed area above.

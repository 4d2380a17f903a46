Architecture
============

Taikodrum-VTX is an HD-TVI camera transmitter. It takes 16-bit BT.1120 4:2:2 video on a
forwarded 74.25 MHz pixel clock, holds eight lines in two-port SRAM and reads them out
on a 99.0 MHz raster clock. The raster datapath converts colour, interpolates luma and
chroma by 3:8, modulates the chroma onto a line-locked subcarrier, inserts sync and
burst, applies pre-emphasis and drives an external 10-bit video DAC with two samples per
raster cycle. Memory BIST covers the eight macros, and an IEEE 1149.1 TAP gives board
test access.

The chip is built flat in IHP SG13G2 as one level named ``taikodrum``. The top module
``taikodrum`` contains the pad ring and one instance of ``taikodrum_core``. No partition
is hardened separately, because about 32,000 cells and eight macros route flat within a
few hours.

The behaviour at the pins, the register map and the rules of the servo, the
configuration transfer, BIST and the resets are specified in the Interface
specification.

Data flow
---------

The receiver decodes the timing reference codes, packs pixel pairs into 32-bit words and
writes each active line into the next of eight ``sram_2p_1024x32`` macros on
``vid_clk``. Configuration packets in vertical-blanking lines are parsed in the same
domain. On ``raster_clk`` the line store reads the pixels back two to a word, 1,920
pixels in 2,560 raster cycles for 1080p25, which is three pixels in every four cycles.
The colour unit upsamples chroma to 4:4:4 and applies the 3x3 matrix with offsets. The
interpolators turn three input pixels into eight output samples, so each component gives
exactly two samples a cycle during the active line. The modulator adds the chroma on the
subcarrier to luma and inserts sync and burst, and the pre-emphasis filter saturates
each sample to 0 to 1023 before the DAC output register.

Timing signals for line start, sync, burst, active window and frame start travel beside
the data and are delayed by each unit exactly as the data are. Sync and burst are
therefore aligned with the picture at the DAC pins without a separate delay line.

Clocks and resets
-----------------

===============  ==========================  =========  ==============================================
Clock            Source                      Period     Contents
===============  ==========================  =========  ==============================================
``raster_clk``   pad, north side             10.0 ns    line store read side, servo, raster timing,
                                                        datapath, BIST, DAC registers
``vid_clk``      pad, west side              13.468 ns  input registers, timing-reference decode,
                                                        packet parser, line store write side
``tck``          pad, south side             100 ns     TAP, boundary-scan register
``dac_clk``      generated at port           10.0 ns    forwarded ``raster_clk`` for the DAC
                 ``dac_clk``
``scan_clk``     ``raster_clk`` pad, shift   40 ns      every scanned register
                 mode only
===============  ==========================  =========  ==============================================

The three input clocks are asynchronous to each other. Setup uncertainty is 3% of each
period and hold uncertainty is 50 ps. The raster clock is timed at 10.0 ns at the slow
corner (1.08 V, 125 °C), which is 1% faster than 99.0 MHz, and hold is also checked at
the fast corner.

``rst_n`` asserts asynchronously and is released through one ``reset_sync`` in each of
the pixel and raster domains, and each domain leaves reset synchronously to its clock.
The TAP is reset only by ``trst_n`` and by ``tms`` held high, as IEEE 1149.1 requires,
and never by ``rst_n``. While ``test_mode`` is 1 the reset wrapper passes the ``rst_n``
pad directly to the domain resets, because the synchronizers are scanned and would
otherwise reset the chains in mid-shift. Minimum reset lengths and the behaviour of each
domain while the other is in reset are given in the Interface specification, section
Resets.

Modes
-----

==========  ====================================  ===============================  ==========================
Mode        Pins                                  Clocks                           Use
==========  ====================================  ===============================  ==========================
``func``    ``test_mode`` = 0, ``scan_en`` = 0    ``raster_clk``, ``vid_clk``,     normal operation
                                                  ``tck``, ``dac_clk``
``shift``   ``test_mode`` = 1                     ``scan_clk`` at 25 MHz, ``tck``  scan on eight chains
``mbist``   ``test_mode`` = 0, ``bist_enable``    as ``func``                      memory BIST at 10.0 ns
            held at 1
==========  ====================================  ===============================  ==========================

In ``test_mode`` the ``clock_mux`` at the root of the pixel domain selects
``raster_clk``, so all scanned registers run on one test clock and no chain needs a
lockup latch. The ``shift`` constraints leave ``scan_en`` free, so the capture cycle is
timed as well as the shift, and they time all ``scan_clk`` registers as one clock
without asynchronous groups at both corners. The TAP and the boundary-scan register are
not scanned.

The ``mbist`` constraints hold the raster-domain ``bist_enable`` register at 1 by case
analysis on its output. The TAP only requests BIST. The request is synchronized into the
raster domain, where a sequencer holds the MEN and BIST_MEN pins of all macros low for
three raster cycles on each side of a change of ``bist_enable``. This keeps the macros'
rule of no access within one cycle of a BIST_EN edge, including the switch of port A
from ``vid_clk`` to ``raster_clk``, and needs no pixel clock.

Units
-----

The cell counts below are logic cells (buffers and ties aside) from synthesis at the slow
corner with ``TAPS`` = 6. The units were synthesized alone with ``flow/synth_unit.tcl``,
and the whole chip with ``flow/synth.tcl`` (run placement_closure in ``runs/``). The
plan's estimates are kept beside them.

================  ===========  ===================================================  ========  ==========
Module            Domain       Function                                             Estimate  Measured
================  ===========  ===================================================  ========  ==========
``vid_rx``        pixel        input registers, SAV and EAV decode, line counters,  2,500     389
                               pixel pair packing, write control
``cfg_regs``      both         packet parser, shadow and commit sets, transfer to   2,000     1,846
                               the raster domain
``raster_gen``    raster       line and frame counters for five rasters, sync and   700       294
                               burst timing
``csc``           raster       pixel sequencer, chroma upsampler, 3x3 matrix        4,500     5,489
``interp``        raster       luma and chroma 3:8 polyphase filters                14,000    17,437
``modulator``     raster       quadrature modulation, luma sum, sync and burst,     5,000     5,057
                               clipping, with ``nco`` (1,945 of them)
``preemph``       raster       three-tap FIR, saturation, DAC output register       1,900     1,234
``jtag_tap``      ``tck``      TAP, instruction and data registers, boundary scan   800       575
``line_store``,   both         macro wrappers, read addressing and select, servo,   4,100     1,744
``mbist``,                     March controller and collars, synchronizers, clock
wrappers                       gate, clock mux, forwarding, test muxes
total                                                                               35,500    34,065
================  ===========  ===================================================  ========  ==========

The last row of units is the whole chip less the units above. The interpolator was
synthesized alone at 3 to 6 taps before the first whole-chip synthesis
(``runs/interp_taps.rst``): its Booth-coded form costs about 2,130 logic cells a tap
rather than the 3,300 planned. The first whole-chip synthesis measured 28,568 logic cells
at ``TAPS`` = 4, so ``TAPS`` = 6 (about 32,700 by that slope) came nearest 32,000 and was
chosen. The registers that later took the cadence decodes off the interpolator's critical
path raised the count to 34,065, about 6% over the target. ``TAPS`` = 5 would now give
about 30,800, which is no nearer, so ``TAPS`` stays at 6.

Latency
-------

The read address of an active line is issued a fixed number of cycles before the line's
first active sample reaches the DAC output register. Sync and burst are inserted against
the raster count, so this latency must stay a constant of the design at each ``TAPS``
setting.

=================================================  ==============
Stage                                              Raster cycles
=================================================  ==============
read address to macro                              1
macro read into the register beside the macro      1
channel select register                            1
bank select and word unpack                        1
pixel sequencer                                    1
chroma upsampler                                   2
colour matrix                                      4
interpolator (``TAPS`` 3 to 4, 5 to 6)             6, 7
modulation, sync and burst                         5
pre-emphasis with saturation                       3
DAC output register                                1
total (``TAPS`` 3 to 4, 5 to 6), limit 28          26, 27
=================================================  ==============

No pin shows when a read address is issued. An assertion in the core checks the count
from the first read of each active line to its first sample in the DAC output register.

Line store and servo
--------------------

Each input line is written to one macro at word addresses 0 to 959, two pixels a word.
Port A writes on ``vid_clk`` and port B reads on ``raster_clk``. The writer keeps a
4-bit count W of completed lines, which crosses to the raster domain Gray coded through
``sync_bit``. At the first active line of each input frame the writer records the frame
base F and sends it to the raster domain with a frame-start toggle. The raster side
reads output active line j from index F + j, so the first active output line is always
the first line of an input frame.

At the end of line FA - 2 the servo compares the registered decision distance D0, the
number of input active lines completed since the frame start, with its window. Only the
last vertical-blanking line before active video is ever repeated or left out, which keeps
corrections clear of the vertical sync and of ``frame_sync``. The decision table is in
the Interface specification, section Line store and servo.

The decision from the registered distance through the window compare and bank select to
the read enables and addresses of all eight macros must finish in one raster cycle. The
three possible bank selects are decoded in parallel and only the final choice waits for
the compare.

Each macro's read data is registered beside the macro. Clock to output is 7.48 ns at the
slow corner, which leaves about 1.6 ns for wire, setup, derate and uncertainty, too
little to reach the datapath. ``A_DLY`` and ``B_DLY`` are tied to 1, the byte masks to
all ones, and the port B write inputs are held inactive.

Rate offset
~~~~~~~~~~~

At nominal rates an input line lasts exactly as long as an output line (Interface
specification, section Raster formats), and the writer and the reader cover a line at
the same speed. The writer writes word q at pixel 2q + 1 after SAV, and the reader reads
three words every eight raster cycles from the active start. The writer overruns the
reader when it writes a word of line R + 8 into bank R mod 8 before that word of line R
has been read. The reader underruns when it reads a word that has not yet been written.
At equal speeds both are decided at the first word of a line.

Take 1080p25, with times in output lines from the start of line FA. A normal decision at
D0 = d falls at -1, after the EAV of input active line d - 1 and before that of line d.
The EAV comes 1,924/2,640 = 0.73 line after the first pixel, so input active line 0
starts between -(d + 1.73) and -(d + 0.73). Output line FA + j reads its first word at
j + 0.18 (cycle 640 of 3,520). The writer starts line j + 8 at least 6.09 - d lines after
that read (the fast margin), and line j has started at least d + 0.91 lines before it
(the slow margin). The two add up to 7 lines, the eight banks less the line over which
the phase at the decision is unknown. At D0 = 0 no EAV bounds line 0 from below: its
frame start, at its SAV, came before the decision, so the slow margin is 1.18 lines. A drop starts the read one line earlier, so a drop
at D0 = d reads like a normal decision at d - 1. The effective distance of a decision is
D0 for a normal decision and D0 - 1 for a drop, and the margins follow from it. A drop
at D0 = d falls at 0, after the EAV of line d - 1, so its slow margin is d - 0.09 lines,
0.91 line at d = 1 against the 1.18 of a normal decision at D0 = 0.

With ``vid_clk`` off three quarters of ``raster_clk`` by a fraction e, the writer gains or
loses e of a line in every line. Within the 1,080 active lines of a field, an offset of
the margin divided by 1,080 is absorbed:

====  =================  =================  ===========  ===========
D0    Fast margin        Slow margin        Fast offset  Slow offset
====  =================  =================  ===========  ===========
0     6.09 lines         1.18 lines         0.56%        0.11%
1     5.09 lines         1.91 lines         0.47%        0.18%
2     4.09 lines         2.91 lines         0.38%        0.27%
3     3.09 lines         3.91 lines         0.29%        0.36%
4     2.09 lines         4.91 lines         0.19%        0.45%
5     1.09 lines         5.91 lines         0.10%        0.55%
====  =================  =================  ===========  ===========

The receiver's pipeline and the synchronizers of W move the margins by less than 0.01
line. In 720p the EAV comes 1,284 input cycles after the first pixel and the read starts
at cycle 360 at every line length. The fast margin is then 6.06 - d (720p60) to
6.61 - d (720p25) and the slow margin d + 0.39 (720p25) to d + 0.94 (720p60), over 720
lines, which absorbs at least 0.14% fast and 0.47% slow within a field. At D0 = 0 the
slow margin is 1.07 (720p25) to 1.16 lines (720p60).

A sustained offset must be corrected every frame. Only line FA - 1 can be left out, once
a frame. At 1080p25 a normal frame moves D0 by 1,125e and a dropped frame by 1,124e - 1.
Above e = 1/1,125 = 0.0889% a normal frame at D0 = 5 can step past 6 straight to 7, a
missed frame, so the fast limit is 1/1,125, stated as 0.088%, and 1/750 = 0.133% in
720p, stated as 0.13%. An offset at the limit gains 0.96 line over a field in every
raster, more than the 0.09 line (0.06 in 720p60) that a read started at an effective
distance of 6 leaves. The read therefore never starts at an effective distance above 5.
The normal range ends at D0 = 5 whatever ``WIN_HI`` is, D0 = 6 is always a drop, and
D0 = 7, which a drop would leave at 6, is a missed frame. Under a fast offset D0 rises to 6
and that frame is dropped, after which D0 is 5 or 6 again. A repeat moves D0 by 1 + e,
so the repeat test counts a ``WIN_LO`` above 5 as 5, and a repeat never passes the drop
at 6. No field then starts with less than the fast margin of an effective distance of 5,
1.09 lines (1.06 in 720p60). A slow input is held back by repeats, as many as a frame
needs, and settles at D0 = min(``WIN_LO``, 5) at any phase, 3 with the reset window. Its
sustained limit is the field figure at that D0, rounded down: 0.36% at 1080p25
and at least 0.47% in 720p for a ``WIN_LO`` of 3 or more, and 0.10%, 0.17% or 0.26%
for a ``WIN_LO`` of 0, 1 or 2, where 720p allows at least 0.14%, 0.19% or 0.33%. Where
min(``WIN_HI``, 5) is below min(``WIN_LO``, 5), the decision at that D0 is a drop, and the
limit is that of a ``WIN_LO`` one less, but for D0 = 1. A ``WIN_HI`` of 0 makes D0 = 1 a
drop, which a slow input reaches after a repeat where ``WIN_LO`` is 0: with a ``WIN_LO`` of
0 or 1 it leaves 0.91 line, 0.08% (0.39 line over 720, 0.05%, in 720p25). A ``vid_clk``
between 0.36% below and 0.088% above three quarters of ``raster_clk`` is therefore
followed in every raster with a ``WIN_LO`` of 4 or more, or of 3 with a ``WIN_HI`` of 3 or
more, well beyond the difference of two crystal oscillators.

Configuration
-------------

Packets are parsed into a shadow set in the pixel domain. At the first active line of
each input frame the shadow set is copied to a commit set and sent to the raster domain
by a toggle handshake. It is applied at the next output frame start, each stage taking it
when line 1 reaches that stage, so every output frame uses one whole configuration. After
reset the raster side starts line 1 a few cycles after its domain leaves reset, and a
commit that has arrived by then is applied to that first output frame.

Test
----

Scan uses muxed-D scan flip-flops on eight chains balanced to within one register. The
chains enter on ``vid_d[7:0]`` and leave on ``dac_d[7:0]`` through test muxes in the
RTL, so scan needs no extra pads. The stitcher orders each band's registers by position
and ends no chain on a synchronizer's first stage or on a register fixed beside a pad or
a macro pin: the chain end also drives the wire to its scan-out mux by the DAC pads, up to
about a millimetre, which a DAC output register's budget cannot carry. At the other end,
a buffer beside each ``vid_d[7:0]`` pad's input register drives the branch to its chain's
head, which stands 0.5 to 1.3 mm away. The pad net then stays short, so that the hold
delay cells of the input registers drive no long wire that a later slew repair could
resize them for.

Memory BIST runs March C- on all eight macros in parallel through the BIST ports of the
macros, writing on port A and reading on port B, both on ``raster_clk``. One controller
is shared and each macro has a collar that generates the background and compares the
read data.

The TAP implements the IEEE 1149.1 mandatory instructions, IDCODE and two BIST
instructions. ``tdo`` uses a tristate pad and is driven only in Shift-IR and Shift-DR,
from a register on the falling edge of ``tck``. The boundary-scan output select and the
BIST request act only while their own instruction is loaded.

Floorplan
---------

Core size
~~~~~~~~~

The core is sized for 53% utilization, defined as the area of standard cells (without
fill, decap and tap) and macros over the core area less the keep-out. It is measured by
a project script. The sign-off figure ``utilisation_pct`` divides by the whole core and
reads about 0.6 points lower.

The average cell area is taken from the kit's slow-corner Liberty as a mix of about 15%
scan flip-flops (``sg13g2_sdfrbpq_1``, 63.5 um²) and 85% combinational cells. The
combinational cells average about 12.3 um² between two-input gates (``sg13g2_nand2_1``,
7.3 um²), AOI cells (``sg13g2_a21oi_1``, 9.1 um²), XOR cells (``sg13g2_xor2_1``, 14.5
um²) and multiplexers (``sg13g2_mux2_1``, 18.1 um²). This gives about 20 um² a cell, an
estimate to be replaced by the area of the first synthesis.

==================================  ==============  ==============
Item                                32,000 cells    35,500 cells
==================================  ==============  ==============
standard cells at 20 um²            640,000 um²     710,000 um²
eight macros of 385.37 x 685.49 um  2,113,338 um²   2,113,338 um²
sum                                 2,753,338 um²   2,823,338 um²
divided by 0.53                     5,194,978 um²   5,327,053 um²
plus keep-out of 250 x 250 um       5,257,478 um²   5,389,553 um²
square core side                    2,293 um        2,322 um
==================================  ==============  ==============

The core is planned at 2,320 um square, which gives 53.1% at 35,500 cells and 51.8% at
32,000 cells. The outline is fixed at RTL freeze from the measured cell area. Note that
the macros take about 40% of the core, so the standard-cell density outside the macros
is only about 22% and the interpolators have room to route.

Die and pad ring
~~~~~~~~~~~~~~~~

From the die edge inward the ring takes the 70 um bond pad, the 70 um seal-ring offset,
the 180 um I/O cell and about 35 um for the core power ring, 355 um in all. The die is
therefore 2,320 + 2 x 355 = 3,030 um square.

Each side holds its pads and I/O fillers between two 180 um corner cells. The row length
is 3,030 - 2 x (70 + 70) - 2 x 180 = 2,390 um. Each pad is 80 um wide, and the kit's
fillers (1 to 50 um) close any remaining gap.

=======  =======  ============  ==========  =====  ==============  ===========
Side     Signal   VDD and VSS   IOVDD and   Pads   Pad width (um)  Filler (um)
                                IOVSS
=======  =======  ============  ==========  =====  ==============  ===========
west     17       4             0           21     1,680           710
east     21       4             2           27     2,160           230
north    4        2             2           8      640             1,750
south    8        2             2           12     960             1,430
total    50       12            6           68
=======  =======  ============  ==========  =====  ==============  ===========

The east side is the tightest at 230 um of filler. The pad list with pad cells and
bond-pad centres is in the generated pin list (``doc/pin_list.rst``).

Regions
~~~~~~~

Coordinates are in micrometres from the south-west corner of the core.

==============  ===================================  ================================================
Region          Extent                               Contents
==============  ===================================  ================================================
west strip      x 0 to 180                           input registers, receiver, packet parser, write
                                                     control, pixel clock root
macro block     x 200 to 1,591, y 200 to 2,082       eight macros, channels A and B
south band      below the macro block                TAP, BIST controller, reset synchronizers
north band      above the macro block                raster clock root, ``frame_sync`` and
                                                     ``status`` registers beside their pads
east region     x 1,611 to 2,320                     servo and read select at the west edge, then
                                                     colour, interpolators, subcarrier and
                                                     modulator, with pre-emphasis and DAC registers
                                                     along the east edge
keep-out        x 2,070 to 2,320, y 2,070 to 2,320   nothing below TopMetal1
==============  ===================================  ================================================

The data flow sets this arrangement. Video enters on the west side and is written next
to the macros, and the raster datapath runs from the read select eastward to the DAC
pads.

Macros
~~~~~~

The eight macros form two columns and four rows, with 20 um between the columns. All
signal pins of the macro are on one long edge, at the bottom in orientation N. Rows 1
and 3 are placed FS, with their pins up, and rows 2 and 4 are placed N, with their pins
down. Rows 1 and 2 therefore face each other across channel A, rows 3 and 4 across
channel B, and rows 2 and 3 stand back to back 20 um apart.

=====  ==========  ===========  ===================
Row    y (um)      Orientation  Pins face
=====  ==========  ===========  ===================
1      200         FS           channel A
2      745.4       N            channel A
3      1,150.7     FS           channel B
4      1,696.1     N            channel B
=====  ==========  ===========  ===================

Each row is 385.37 um high. Channel A spans y 585.4 to 745.4 and channel B y 1,536.1 to
1,696.1. Each channel is 160 um high and holds, for its four macros, the read-data
registers, the BIST collars, the write-data fan-out and the hold buffers on the macro
inputs. The block needs 4 x 385.37 + 2 x 160 + 20 = 1,881.5 um of height. The floorplan
script snaps each row to the 3.78 um row grid and the 0.48 um site grid.

The registers on each macro's read port are placed on its pin edge before global
placement (``flow/place_line_store.tcl``): the ``macro_word`` and BIST collar registers
that capture ``B_DOUT``, the read address register on ``B_ADDR`` and the read enable and
valid registers, 76 for each macro. They are traced from the macro pins, not found by
name. A macro output may drive 64 fF, so these registers sit within a few micrometres of
their pins. The 64 ``channel_word`` registers go at the east mouth of their channel, so
that their long nets to ``ls_word`` run through the east region, where repair can buffer
them. The write side and the BIST address and data are shared by all eight macros and
are left to the placer. The registers are fixed for global placement only, so that
repair can resize them.

The macro's abstract carries no gate or wire of the macro itself, so the router's antenna
check cannot see a net that crosses the macro edge. Inside the macro, an input's own wire
reaches up to 41% of the kit's ratio limit of 200 (16.4 um2 of Metal2 over 0.20 um2 of
gate in the macro's LEF). Every driven macro input and every cell input that a macro
output drives therefore has an ``sg13g2_antennanp`` diode within 25 um, 1,456 in all: 118
for each macro and one for each of the 512 read-data loads. The other 198 inputs of each
macro are tied, and tie repair places a tie cell of its own beside each, whose diffusion
joins the net on Metal1. Before global placement
(``flow/diodes.tcl``), the macro inputs take the free sites nearest their pins, and the read
registers then take theirs. The diodes stay fixed. The global route and each hold ECO give
a diode back to a pin that a repair has moved onto a new net, or add one for a new load,
and stop on any pin left without a diode within 25 um. ``make own-antenna`` checks the
final GDS with the macros' and pads' own gates and metal, and counts each diffusion only
from the metal that joins it.

Keep-out
~~~~~~~~

The north-east core corner, 250 x 250 um, is reserved for the process monitor and fuse
bank that mask merge adds. It has a hard placement blockage and a routing blockage on
Metal1 to Metal5. Only the TopMetal1 and TopMetal2 straps cross it, without via stacks.
Because the kit's fill scripts honour no-fill layers and not blockages, the keep-out
also carries the no-fill layers of all layers below TopMetal1 (Activ, GatPoly and Metal1
to Metal5 ``nofill``, datatype 23). The final GDS is checked for any shape below
TopMetal1 inside it.

The keep-out is about 10% of an 800 x 800 um density window, so fill around it must
reach about 28% for the kit's 25% minimum coverage of Activ and of each metal.

Clock structure
---------------

The raster clock enters in the north band and drives the east region, the channels and
the macros' read and BIST clock pins. The pixel clock enters in the middle of the west
side, passes the test ``clock_mux`` and drives the west strip, the channels and the
macros' write clock pins. The TAP clock runs around the ring to the boundary-scan cells
beside their pads.

Each tree is laid out from its data flow by ``flow/clock_tree.tcl``, without the tool's tree
builder:

* A root buffer stands beside each clock pad, one beside the output of the
  ``clock_mux`` and one beside the output of each clock gate, so that no pad, mux or gate
  drives the tree. The raster pad and the ``clock_mux`` output each drive a second root
  buffer for the east region, which holds two thirds of the raster registers and most of
  the pixel ones, and lies farthest from both.
* The raster pad drives one ``sg13g2_buf_16`` beside it (``raster_pad_buffer``), and that
  buffer drives the raster root buffers and the ``frame_sync`` and ``status`` registers.
  These three registers are thus one buffer below the pad, ahead of the tree, and are left
  out of the tree, its levelling and the skew figures, as given below.
* The sinks of each root are grouped by floorplan region: west strip, east region, north
  band, south band, and the gaps between macro rows (channel A, the gap between rows 2
  and 3, channel B). Each region is cut into tiles no wider or taller than 600 um and with
  at most 448 sinks, cutting the longer side at the median. Where that would give more
  tiles than the driver can feed, the region is cut into that many tiles of equal count.
* One trunk runs from the root to a hub buffer in each region, and one from the hub to the
  centre of each tile, where the tap stands. The hub stands at the point of its tiles'
  spread nearest the root, so that no path turns back. Where the root has fanout to spare,
  the regions farthest from it have no hub, and the root drives a trunk to each tile. The
  two east roots, the BIST gate's root and the raster root's channel A region work this
  way.
* Below each tap the sinks are cut by position into leaf groups of at most 7 within 250
  um, and the leaf buffers into groups of at most 8 within 400 um, until the tap drives 8
  or fewer. A tap with up to 7 sinks within 400 um drives them itself. Every sink of a
  tap is therefore the same number of buffers down, two in the largest tiles.
* A trunk follows the shortest route of at most five straight segments, with horizontal
  runs on its ends or along a channel and the vertical run on its ends, in the gap between
  the macro columns, or 30 um beside the block. A micrometre over a macro counts twenty
  times, because the macros' Metal4 pins and the Metal5 straps over them leave no vertical
  track and the router takes such a wire round the block. Its first buffer stands within 20
  um of its driver, so that a root or hub drives short stubs only. The next buffers stand
  at most 600 um apart along the route, pulled back out of any macro or blockage, or else
  pushed on past it. Rows 2 and 3 and the blockage between them are 790 um across, so a
  trunk that crosses both in the column gap has one wire of about 800 um, and no route
  with a longer stretch where no buffer can stand is taken.
* The test clock mux stands in a channel between macro rows, at the point from which the
  farthest pixel sink is nearest, and takes a trunk from the pixel pad's root buffer and one
  from the raster root. In ``shift`` the pixel registers are clocked from the raster pad
  through the mux, so their arrival there is their ``func`` arrival plus the raster root's
  path to the mux less the pixel root's. With the mux left beside the pixel pad, where
  placement puts it, ``scan_clk`` ran from the raster root to the west side and back east
  across the block, the pixel registers came 0.8 ns after their ``func`` arrival, and the
  skew of ``scan_clk`` at the slow corner was 1.32 ns against its 1.2 ns on the build of
  commit 2ac9de1. From the channel the two trunks into the mux are about equally long, and
  no pixel tile is farther from the mux than the farthest one was from the pad. The BIST clock gate
  (``sg13g2_slgcp_1``) is moved beside the raster root and fed from it, and the gated
  registers get regions, tiles and taps below the gate like any root. The gate's enable
  then crosses about 2 mm, which it can afford, since it has most of a cycle. The gates of
  held registers are placed and fed as Clock gating describes.
* The 32 macro clock pins are taken off before the tree is built and hung on the
  nearest leaf of their own clock that drives fewer than 8 pins, so that they are timed
  with the registers beside them. Pins with no such leaf within 300 um get a tap of their
  own from their clock's root (``pixel_macros_tap``), levelled like any other: once the
  receiver's write registers went behind their gate, the write clocks of four macros had
  no plain pixel leaf near them, and hung on far leaves through relays they arrived up to
  0.5 ns after the rest of those leaves' tap.
* The DAC registers stand beside their pads along the whole east edge. They and the
  ``dac_clk`` forwarding buffer hang below one trunk from the east root, whose tap drives
  trunks to groups of five neighbouring sinks. That tap is levelled as one, so that no
  delay buffer stands between the groups.
* The taps of the raster and pixel trees, and the DAC branch, are levelled with
  ``sg13g2_buf_4`` delay buffers in front of each early tap, about 0.11 ns each at the
  slow corner, until the middle of each tap's earliest and latest register is within
  0.07 ns of the latest tap. The tree stage does this on placement estimates. The global
  route stage levels them again on its own estimate: while every tap near the latest of its
  clock has a delay buffer in front of it, the last one of each comes out, and then a tap
  more than 0.08 ns early gets another. The TAP clock is not levelled, since its skew
  limit is ten times the raster clock's.
* Before the levelling, the clock buffers are sized by their load (Sizing by load, under
  Clock gating). The table gives the size each part is built with; a buffer outside the
  gated branches, the gate feeds and the DAC branch then takes the next smaller size
  where its loads allow.

============================  ==============================  ==============================
Part of the tree              Cell as built (1)               Longest clock wire per buffer
============================  ==============================  ==============================
root, trunk, hub, tap         ``sg13g2_buf_16``               600 um (20 um for a trunk's
                                                              first buffer, 850 um across
                                                              rows 2 and 3)
branches below a tap          ``sg13g2_buf_16``               8 loads within 400 um
leaf                          ``sg13g2_buf_8``                7 sinks within 250 um
gate root                     ``sg13g2_buf_8``                a few micrometres
delay in front of a tap       ``sg13g2_buf_4``                a few micrometres
============================  ==============================  ==============================

(1) The size each part is built with. Outside the gated branches, the gate feeds and the
DAC branch, sizing by load then takes most buffers one size down.

The trunk spacing follows from the flow's clock wire estimate of 1.23 ohm and 0.20 fF per
micrometre, fitted to the sign-off extraction (``flow/rc.tcl``). A 600 um segment is about
0.74 kohm and 120 fF, and a ``sg13g2_buf_16`` driving it gives about 0.12 ns of slew at
the far end at the slow corner, which leaves room under the clock-path limit for the
routed wire.

The constraints limit the slew on every clock path to 0.20 ns
(``set_max_transition -clock_path`` in ``constraints/common.sdc``), and the tree is built
to meet it at the slow corner. A leaf drives at most 7 sinks within 250 um, so the register
and macro clock pins are set mostly by the cell. On the placement estimate of the tree for
the sixth layout run they reach at most 0.070 ns at the typical corner, under the sign-off
limit of 0.15 ns for clock pins. A long trunk wire sets its own slew at every corner, which is why the trunk
segments are kept to 600 um. The crossing of rows 2 and 3 in the column gap is the
slowest. With six trunks side by side there it reached 0.207 ns at the slow corner in run
sixth_route, so the ECO's route gives every clock wire longer than 650 um from its driver
twice the width and spacing (``flow/eco_route.tcl``), and the crossings then read under
0.17 ns. A macro clock pin more than 300 um from its leaf gets a ``sg13g2_buf_16`` half
way along the wire, and a clock net left with more than 8 loads is split behind buffers
of 8 loads each. ``scripts/clock_slew.tcl`` reads the slew at every
pin of every clock net (buffers, gates, muxes, register and macro clock pins) in every
mode and corner, and fails where one is over.

The ``frame_sync`` and ``status`` registers are placed at the adjacent north pad sites,
100 um apart, with their boundary-scan muxes between them and the pads. Their pins are
timed in one raster cycle against the specification's 5.0 ns output delay, so the
registers are clocked from ``raster_pad_buffer`` beside the ``raster_clk`` pad, about
1.8 ns ahead of the tree's mean arrival, and sign-off lists them under
``[[timing.offset]]``. The pad drives only that buffer, since its own edge on the 300 um
wire to the three registers was 0.29 ns, over the clock-path slew limit. Hold into the
registers gains what setup into them loses, and setup there keeps over 3 ns. Paths from
them into tree registers lose as much hold, and the tree stage's hold repair restores it,
in ``shift`` on the scan path as well. On the placement estimate of the tree (slow corner,
5% derate):

===================================================  =======
``frame_sync`` and ``status`` budget                 ns
===================================================  =======
period                                               10.00
output delay                                         -5.00
setup uncertainty (3%)                               -0.30
available from the ``raster_clk`` pin                4.70
board driver into the clock pad                      0.30
clock pad into ``raster_pad_buffer``                 0.14
``raster_pad_buffer`` and wire to the register       0.17
clock to output (``sg13g2_sdfrbpq_1``)               0.35
boundary-scan mux (``sg13g2_mux2_2``)                0.31
output pad into 5 pF                                 3.63
total                                                4.89 to 4.90
===================================================  =======

The outputs miss the budget by about 0.2 ns. Three ways were tried (the registers
straight on the pad net, the buffer above, and plain ``sg13g2_dfrbpq_1`` registers taken
out of the scan chains), and none came within 0.16 ns, because the board driver and the
output pad alone take 3.93 ns of the 4.70 ns. The miss stands in the pending list with
its figure, and run one_cycle_outputs gives the trials.

``dac_clk`` leaves through the ``clock_fwd`` wrapper, driven from the same branch as
the DAC output registers, and uses the same output pad as the data. Pad delays of clock
and data therefore cancel to first order. The DAC needs the data 4.5 ns before and 1.0
ns after its clock edge, so the data must change between 1.0 ns and 10.0 - 4.5 - 0.3 =
5.2 ns after the ``dac_clk`` edge at the pins. Hold is met by delay cells on the data
side, which the 5.5 ns setup room affords.

The skew of a clock is the spread of its arrivals at the register and macro clock pins,
and its insertion delay is the latest of them after the edge at the clock pin. Both must
stay within the limits below at every corner. ``scripts/clock_skew.tcl`` measures them on
the final layout in ``func`` and ``shift`` with sign-off's parasitics and the derates off,
and fails on a clock that reaches registers and has no limit here.

==============  ==========  ===============
Clock           Skew        Insertion delay
==============  ==========  ===============
``raster_clk``  0.300 ns    2.500 ns
``vid_clk``     0.300 ns    3.367 ns
``scan_clk``    1.200 ns    10.000 ns
``tck``         3.000 ns    25.000 ns
==============  ==========  ===============

The raster skew limit is 3% of the raster period, equal to the setup uncertainty, so that
hold repair pays for no skew. The pixel clock is held to the same 0.3 ns and not to 3% of
its own period (0.404 ns). Its crossings into the raster domain are timed without clock
latency and need no skew limit, but every pixel register path must keep the margin that
the raster paths keep. Each insertion limit is a quarter of the clock's period (2.5 ns for
the raster clock), so that the port budgets, which refer to the clock pins, keep their
meaning.

``scan_clk`` keeps 3% of its own 40 ns period. In ``shift`` the pixel registers are
clocked through the test clock mux, which adds the raster root's path to the mux to
their arrival, so the two former domains cannot be levelled against each other to
0.3 ns. Shift runs at a quarter of the raster rate, and the tree stage repairs hold in
``shift`` (``flow/shift_hold.tcl``), so this skew costs only delay cells. The TAP clock
also keeps 3% of its period, because its tree runs round the ring to the boundary-scan
cells and is not levelled, and its 100 ns period leaves ample room. ``dac_clk`` reaches
no register and is judged through the ``dac_d`` budgets.

Clock gating
------------

Registers that hold their value for most cycles are clocked through the ``clock_gate``
wrapper (``sg13g2_slgcp_1``) in place of a hold multiplexer. The functional enable drives
GATE and ``scan_en`` drives SCE, so every gated register still shifts and captures in
scan. Each enable is also asserted while its module's reset is asserted, because a reset
held from power-up gives the registers no reset event in simulation, only clock edges.
This changes no duty in operation.

During global placement the gated registers of the line store hang on the input clock of
their gate, because a gated clock net of a dozen registers pulls the bits of a bank
together, away from their logic. The configuration registers stay on their gates, so that
each bank, whose fields feed logic all over the die, stays together and its branch short.
The registers then go back behind their gates, and each bank gate moves to the centre of
its registers before the placement repair, which then buffers the enable on its way
there.

The receiver's two banks (``pixel_even`` and ``wr_addr``, ``wr_data``) keep their hold
multiplexers, though the table below prices their gates at 0.15 mW. Their registers stand
in two clusters about 900 um apart along the macro column. Placed free, the 42 pair
registers spread over 0.26 ns of one gated tap on the global route, more than the 0.3 ns
skew limit leaves to a tap. Kept on their gate during global placement they spread less,
but the write-data bus then ran the length of the column, and the final netlist drew
86.41 mW under the virus against 84.86 mW with free placement, in the comparison of
runs/clock_gating.rst.

The clock-tree script feeds the bank gates of each clock from a root buffer of their own,
``gate_feed_raster_root_buffer`` or ``gate_feed_pixel_root_buffer``, which stands beside
the clock's root on the same net. The gates are grouped by position, up to eight in a
group and each group as narrow as the root's fanout of eight allows (600 um for the raster
gates and 500 um for the pixel gates), and each group has a tap buffer that drives its
gates. Groups whose centres lie within 800 um share one trunk to a hub buffer
(``gate_feed_CLOCK_hub_N``), which drives their taps directly; a lone group gets a trunk
of its own. Most gates are shut for whole frames, but their feeds switch on every edge.
By ``scripts/clock_power.tcl`` on the tree databases of two trials of the same placement,
with the placement estimate and the virus activity of an earlier trial's final netlist, a
trunk for each group drew 1.93 mW and trunks shared within 800 um 1.18 mW
(runs/clock_gating.rst). Each gate drives a root
(``gated_bank_N_tap``), a ``sg13g2_buf_8``, or a ``sg13g2_buf_16`` where its registers
spread wider than 400 um, below which leaves are built and levelled as for any other tap
(Clock structure). No buffer of the register tree drives a gate, so levelling a plain tap
never moves a gate, and the delay buffers of a gated tap stand between the gate and its
root, where they stop with the gated clock. The feeds skip the hubs of the register tree,
so the raster gated branches arrive ahead of the latest plain tap. The pixel gated
branches arrive 0.2 to 0.3 ns after the latest plain pixel tap, since the pixel clock's
plain tiles are small and shallow, and set the pixel levelling target; the plain pixel
taps then take the delay buffers. Each configuration register has a gate of its own, so
that no gated branch is deeper than a tile. The BIST engine keeps its own gate, fed from
the raster root.

The first complete layout hung each gate beside the tap of its tile, with a relay where it
stood far from the tap, and let the gate follow the delay buffers put in front of that
tap. A gated branch behind an early tap was then delayed twice in each levelling round,
once with its tap and once as a tap of its own, and overshot the target; the next levelling
delayed every other tap to it, and the insertion delay and skew of both clocks passed their
limits (runs/clock_gating.rst).

============  =============  =====  =====  ==========  ======  ===================================
module        bank           width  gates  gate width  clock   enable
============  =============  =====  =====  ==========  ======  ===================================
u_cfg_regs    shadow[k]        253     21     3 to 16  pixel   packet_write && packet_address == k
u_cfg_regs    committed[k]     253     21     3 to 16  pixel   commit
u_cfg_regs    working[k]       253     21     3 to 16  raster  frame start at its stage
u_line_store  macro_word[i]    256      8          32  raster  read_valid[i]
============  =============  =====  =====  ==========  ======  ===================================

The widths are the flip-flops that synthesis keeps in the netlist of release 1.2.
``committed_error``, ``cfg_error``, ``request`` and ``acknowledge`` stay on the
free-running clocks. The 23 held registers of the TAP keep their multiplexers, because
``tck`` is stopped in functional operation and a gate there would save nothing. The
read addresses of the line store and the interpolator history keep their multiplexers too
(Duties and savings).

Energies
~~~~~~~~

The energies are taken from the typical Liberty of the kit (1.20 V, 25 °C) at the
clock-pin slew of the release in sign-off, 0.05 ns. A flip-flop clock pin costs the
passive rise and fall energy with D and Q held, plus its pin capacitance switched at
1.2 V. Every buffer includes its own input pin and drives 25 fF of wire besides its loads.
A gated branch is split as the clock-tree script splits a tap, so its root drives up to 7
registers or 8 leaves, and a branch of more than 56 registers needs a level of
``sg13g2_buf_16`` between root and leaves.

=========================================================================  =======  ============
item                                                                       Liberty  sign-off run
=========================================================================  =======  ============
sg13g2_sdfrbpq_1 clock pin, D and Q held                                      25.8          45.3
sg13g2_slgcp_1 clock pin, GATE low                                            22.1
sg13g2_slgcp_1 clock pin, GATE high, GCLK into sg13g2_buf_8                   48.9
sg13g2_slgcp_1 enable pin, each transition                                    21.0
sg13g2_buf_16 leaf, 7 clock pins and 25 fF                                   235.1
sg13g2_buf_8 leaf, 7 clock pins and 25 fF                                    151.7
sg13g2_buf_4 leaf, 7 clock pins and 25 fF                                    108.3
branch of 6 registers, sg13g2_buf_8 root driving them                        147.4
branch of 11 registers, sg13g2_buf_8 root and 2 leaves                       437.0
branch of 16 registers, sg13g2_buf_8 root and 3 leaves                       592.7
branch of 32 registers, sg13g2_buf_8 root and 5 leaves                       930.3
branch of 42 registers, sg13g2_buf_8 root and 6 leaves                      1107.7
branch of 66 registers, sg13g2_buf_8 root, 2 branch buffers and 10 leaves   2207.7
=========================================================================  =======  ============

The sign-off power run of third_release_run charges a held flip-flop nearly twice the
passive energy. The difference is close to the clock-to-Q internal power of the cell
(about 21 fJ at this slew), so the run appears to count it on every edge although Q does
not change. The goal is judged by that run, so the predictions take the flip-flop energy
from the banks that it shows held throughout the virus.

Break-even
~~~~~~~~~~

A bank of n flip-flops whose enable has duty d saves n (1 - d) E_ff on the clock pins, and
n E_leaf / 7 because its registers leave the ``sg13g2_buf_8`` leaves of their tile. It
costs the gate clock pin, (1 - d) E_low + d E_high, the enable pin at 2 d (1 - d)
transitions a cycle as for a random enable, and its branch at duty d. The smallest width
that pays is:

====  ==============================  ==================
duty  Liberty flip-flop               sign-off flip-flop
====  ==============================  ==================
0.00                               1                   1
0.05                               1                   1
0.35                               3                   2
0.75  6, except 8 to 13 and 15 to 17   5, except 8 to 11
====  ==============================  ==================

At a duty of 0.75 a branch of 8 registers or a few more needs a root and two leaves, which
cost more than the registers save.

Duties and savings
~~~~~~~~~~~~~~~~~~

The duty of a bank is the probability that its hold multiplexer in the release netlist, or
the AND-OR structure that synthesis made of it, selects the load input. Under the virus it
is read from the activity of the sign-off power run of third_release_run. Under the
workload it is read from the ``ramp`` activity of the power-virus comparison on the final
netlist of release 1.1, which differs from release 1.2 only in the bond pads
(runs/power_virus.rst). That candidate is the stimulus of the bench's ``+test=workload``
run, 1080p25 with the ramp pattern and the reset configuration, over input active lines 1
to 10, and no configuration packet falls in its window. The pixel-domain and line-store
duties differ between the two columns only because the windows are one line apart.

The saving of a gate is (1 - d) times the internal power of its flip-flops in the sign-off
run, plus their share of the leaves that drive them, less the gate, its enable and its
branch at the duty and enable toggle rate of the bank. Every sink of a leaf takes an equal
share of the leaf's power in the run, reduced by the Liberty difference between a
``sg13g2_buf_16`` and a ``sg13g2_buf_8`` leaf at that load. Q-net switching is left out,
because its loads remain. The workload column applies the workload duties to the instance
power of the virus, since the workload run has no instance power.

============  =============  ==============  ==============  =================  ====================
module        bank           duty virus      duty workload   saving virus (uW)  saving workload (uW)
============  =============  ==============  ==============  =================  ====================
u_cfg_regs    shadow[k]               0.000           0.000             1155.0                1155.0
u_cfg_regs    committed[k]            0.000           0.000             1152.8                1152.8
u_cfg_regs    working[k]              0.000           0.000             1521.3                1521.3
u_line_store  macro_word[i]  0.027 to 0.055  0.027 to 0.055             1443.3                1443.6
============  =============  ==============  ==============  =================  ====================

The banks that keep their multiplexers are priced in the same way, the read addresses
with a gate for each bank and the interpolator history (``history[c][i]``, three channels
of six 11-bit entries) with a gate for each channel and with a gate for each entry:

============  ================  =====  ==========  ==============  ==============  =================  ====================  ============================
module        bank              gates  gate width  duty virus      duty workload   saving virus (uW)  saving workload (uW)  reason
============  ================  =====  ==========  ==============  ==============  =================  ====================  ============================
u_line_store  read_addr[i]          8          10  0.027 to 0.055  0.027 to 0.055              376.9                 377.0  enable too late for the gate
u_interp      history[c]            3          66           0.750           0.750              101.5                 101.5  branch deeper than a tile
u_interp      history[c][i]        18          11           0.750           0.750              -70.7                 -70.7  costs more than it saves
u_vid_rx      pixel_even            1          16           0.352           0.316               39.3                  43.0  bank split across the die
u_vid_rx      wr_addr, wr_data      1          42           0.352           0.316              113.2                 121.1  bank split across the die
============  ================  =====  ==========  ==============  ==============  =================  ====================  ============================

The enable of a read address bank, ``read_strobe && bank_select[i]``, is a long decode
from the configuration registers and the read sequencer, and it cannot give up the clock
advance of a gate. On a global-route trial of the gated chip the clock gating check at
``u_core.u_line_store.g_bank[0].u_address_gate`` failed by 0.849 ns at the slow corner,
with the clock of the gate 0.81 ns ahead of the launching register.

A gate for each channel drives 66 registers, whose branch needs a level of buffers between
root and leaves. At the slow corner it arrives 0.110 ns after the deepest tile and
0.288 ns after a tile of a tap and a leaf (Enable timing), against the 0.07 ns to which
taps are levelled and the 0.300 ns skew limit of the raster clock. A gate for each entry
is as shallow as a tile, but at a duty of 0.75 an entry saves a quarter of its clock-pin
power while its gate, root and two leaves run three cycles in four.

Leaf buffers
~~~~~~~~~~~~

The leaves of every tree are ``sg13g2_buf_8``, below gates and taps alike, and the taps
and upper levels stay ``sg13g2_buf_16``. A leaf drives at most 7 flip-flops, or 7 and one
macro clock pin, and most of the energy of a ``sg13g2_buf_16`` leaf is its own internal
power. The saving is the Liberty difference between the two cells at the load of each leaf
of the release (its sink pins and 25 fF), at the leaf's clock rate in the sign-off run.
For those leaves the Liberty energies come out 6% above their power in the run. At the
slow corner the smaller leaf stays far below the 0.20 ns clock-path limit:

=============  =====  ==========
leaf           delay  transition
=============  =====  ==========
sg13g2_buf_16  0.132       0.042
sg13g2_buf_8   0.146       0.058
=============  =====  ==========

Sizing by load
~~~~~~~~~~~~~~

The gated chip of the second attempt (run second_gating_build) still drew 12.38 mW in its
clock cells under the virus, and most leaves, branches and taps carried far less than
their cell can drive. Before the levelling, ``flow/clock_tree.tcl`` therefore walks the
clock buffers from the roots down, and each one takes the next smaller size
(``sg13g2_buf_16`` to ``sg13g2_buf_8``, ``sg13g2_buf_8`` to ``sg13g2_buf_4``) where every
pin it drives keeps a slew within 0.12 ns at the slow corner on placement estimates,
against the 0.20 ns clock-path limit. Left at their size are:

* the buffers behind a clock gate, which switch only while their gate is open, so that a
  smaller cell saves nothing there, and which set the levelling target;
* the gate feeds, which set when the gated branches arrive;
* the DAC branch, whose registers and forwarded clock are timed against each other at the
  pads.

At the tree stage of run third_gating_build, which starts from the same scan database as
second_gating_build, 124 buffers stepped down from ``sg13g2_buf_16`` and 409 from
``sg13g2_buf_8``, and 165 of 698 kept their size. For the prediction, those sizes were put
on the final database of second_gating_build by the timer's ``replace_cell`` in one
session, with the activity of its virus comparison and the typical and slow parasitics of
its sign-off run, and its clock cells were summed as ``make clock-power`` sums them:

=================================================  ======  =========
item                                               before  sized
=================================================  ======  =========
clock cells under the virus (mW)                    12.29       9.74
worst slew behind a sized buffer, slow (ns)           n/a      0.126
worst slew at a clock pin, typical (ns)               n/a      0.080
virus, ``make virus-compare`` (mW)                  84.72   about 82.2
=================================================  ======  =========

The sized virus figure is the comparison's 84.72 mW less the 2.55 mW that the clock cells
save; the smaller input pins of the sized cells are counted there, in their drivers.

The taps move apart by the sizes, which the levelling takes up. In third_gating_build the
raster taps were levelled to 2.402 ns and the pixel taps to 3.073 ns at the tree stage,
against 2.411 ns and 3.114 ns in second_gating_build, and to 2.379 ns and 2.953 ns on the
global route's estimate, against 2.354 ns and 2.905 ns. Setup after the global route's
repair read +0.162 ns, against +0.325 ns.

Predicted power
~~~~~~~~~~~~~~~

Gating is counted on ``sg13g2_buf_8`` leaves and the leaf saving on the release's leaves,
so their sum does not depend on the order. The pads take 37.0 mW of the sign-off power and
are not affected. The workload column starts from the ``ramp`` candidate on release 1.1.

====================================================  =====  ========
item                                                  virus  workload
====================================================  =====  ========
gates                                                    71
gated flip-flops                                       1015
flip-flop clock pins saved (mW)                        3.87      3.87
shares of buf_8 leaves saved (mW)                      1.56      1.56
gates, enables and gated branches added (mW)           0.16      0.16
saving of gating (mW)                                  5.27      5.27
saving of gating on the release's buf_16 leaves (mW)   6.33      6.33
hold multiplexers removed, not counted (mW)            0.01
Q-net switching of the gated flip-flops, kept (mW)     0.00
====================================================  =====  ========

=================================================  =====
item                                               value
=================================================  =====
leaf buffers in the release                          622
their power in the sign-off run (mW)               10.37
their power from the Liberty energies (mW)         11.00
saving of sg13g2_buf_8 leaves (mW)                  4.37
of which on the leaves of ungated clock pins (mW)   3.30
=================================================  =====

=====================================  =====  ========  =======================
design                                 virus  workload  goal 84 under the virus
=====================================  =====  ========  =======================
release                                93.84     87.09
with buf_8 leaves                      89.46     82.72  misses 84
with gating                            87.50     80.76  misses 84
with buf_8 leaves and gating           84.19     77.44  misses 84
the same, leaf sizing scaled by 0.942  84.38     77.63  misses 84
=====================================  =====  ========  =======================

Gating alone is predicted to miss the goal of at most 84 mW under the virus by about
3.5 mW, and the ``sg13g2_buf_8`` leaves alone by about 5.5 mW. Together they are predicted
0.19 mW above it, or 0.38 mW with the leaf saving scaled to the leaf power of the run.
Both misses are smaller than the error of the prediction, so only sign-off on the rebuilt
chip shows whether the goal is met. The removed multiplexers, the upper levels that the
tiles no longer need, the delay buffers in front of shallow branches and the logic that
joins each enable with reset are not counted.

Enable timing
~~~~~~~~~~~~~

A gate runs ahead of its registers by the delay buffers behind it, its root and the levels
below the root, and never by more than the whole insertion delay of its clock. The enable
is launched at the levelled arrival and must reach GATE before the next rising edge at the
gate, so it has one period less that advance, the setup of GATE and the setup uncertainty.
The figures use the slow Liberty (1.08 V, 125 °C) with 0.08 ns of clock slew at the gate
and 0.10 ns of enable slew. In a tile a tap or branch buffer drives 8 inputs and 50 fF,
and a leaf 8 clock pins and 25 fF, while a gated branch is loaded as under Energies. The
last column also takes the 5% derate on the branches of the gate and of the launching
register below their common point, each as long as the advance. The first two rows are
the advance of a gate hung at a tap's input, as on the first layout; the row of the whole
insertion delay in run third_release_run bounds the feed of the gate trunks.

==========  ====================  ======  =======  =====  ===========  ======  ===========
clock       advance of            period  advance  setup  uncertainty  budget  with derate
==========  ====================  ======  =======  =====  ===========  ======  ===========
raster_clk  tap, branch and leaf  10.000    0.469  0.202        0.300   9.029        8.982
raster_clk  tap and leaf          10.000    0.291  0.202        0.300   9.207        9.178
raster_clk  whole insertion       10.000    2.322  0.202        0.300   7.176        6.944
vid_clk     tap, branch and leaf  13.468    0.469  0.202        0.404  12.393       12.346
vid_clk     tap and leaf          13.468    0.291  0.202        0.404  12.571       12.542
vid_clk     whole insertion       13.468    2.588  0.202        0.404  10.274       10.015
==========  ====================  ======  =======  =====  ===========  ======  ===========

Every enable therefore has at least 6.9 ns in the raster domain and 10.0 ns in the pixel
domain. The advance adds to the hold margin of the enable.

A gated branch must also arrive with the registers of its tile. Branches of 11 to 42
registers arrive within 0.03 ns of a tile with a tap, a branch level and a leaf. A branch
of up to 7 registers arrives about 0.15 ns early and gets delay buffers like any early
tap. Against a tile with a tap and a leaf only, the branches of 11 to 42 registers are up
to 0.19 ns late and can set the levelling target for the whole clock.

============================  =======  ============================
registers                     arrival  against tap, branch and leaf
============================  =======  ============================
tile, tap, branch and leaf      0.469
tile, tap and leaf              0.291
gated branch of 6 registers     0.314                        -0.155
gated branch of 11 registers    0.442                        -0.027
gated branch of 16 registers    0.450                        -0.019
gated branch of 32 registers    0.468                        -0.001
gated branch of 42 registers    0.476                        +0.007
gated branch of 66 registers    0.579                        +0.110
============================  =======  ============================

The tables of this section are generated by ``scripts/gate_power.py`` from the Liberty
files of the kit, ``constraints/func.sdc`` and ``constraints/common.sdc``, and the
synthesized netlist, final netlist, activity, instance power and clock skew report of the
release build, with the workload SAIF. With ``--gates`` it also lists every gate::

   python3 scripts/gate_power.py --release <build of third_release_run> \
       --workload <ramp.saif of the release 1.1 comparison> --workload-total 87.09

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and joins the six VDD and six VSS core pads.
The VDD and VSS rings are each 10 um wide and 5 um apart, 4 um from the core edge, which
fits in the 35 um allowed for the ring. TopMetal1 straps run north to south and
TopMetal2 straps east to west in VDD and VSS pairs. Via stacks from Metal1 to TopMetal1
join the follow-pin rails at each strap crossing over the rows. Over each macro, Metal5
straps cross its Metal4 VDD, VDDARRAY and VSS pins and are joined up to TopMetal1.
Signals use Metal1 to Metal5.

Any TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs beside it for
more than 50 um (TM2.bR). This applies to the rings, and to the straps if they are
widened beyond 5 um.

Drop budget
~~~~~~~~~~~

The grid is sized for the power virus at 1.25 times its power. The static drop must stay
at most 2% of 1.2 V (24 mV) per rail everywhere and at most 1.5% (18 mV) per rail over
the standard-cell regions, where the clock buffers are. Sign-off takes the virus power
itself, at which these limits are 1.6% and 1.2%. Only local hot spots are left for the
ECO.

==================================  =====================
Part of the path                    Budget at 1.25x (mV)
==================================  =====================
ring, pad to strap end              2
TopMetal1 and TopMetal2 mesh        12
via stacks and Metal1 rails         4
total over standard cells           18
==================================  =====================

Power estimate
~~~~~~~~~~~~~~

This first estimate of core power under the virus uses typical-corner Liberty energies
and assumed activities. It will be replaced by sign-off power over the virus window of
the netlist.

================  =================================================================  ====
Part              Basis                                                              mW
================  =================================================================  ====
clock             5,300 flip-flops x 0.07 pJ a cycle (clock pin, wire and tree)      37
flip-flop data    5,300 flip-flops x 0.5 toggles a cycle x 0.03 pJ                   8
logic             30,000 cells x 0.5 toggles a cycle x 0.0083 pJ                     12
line store        27 M reads of 48 pJ and 27 M writes of 59 pJ each second           3
total             at 99 MHz                                                          60
================  =================================================================  ====

At 1.25 times this estimate each rail carries about 62.5 mA. Memory BIST accesses all
eight macros each cycle and draws about 40 mW in the macro block (estimate), at a lower
density than the east region, so the same mesh covers it.

Strap sizing
~~~~~~~~~~~~

The mesh is treated as a sheet fed from the ring on all four sides. For a uniformly
loaded square of side L with current density J and sheet resistance R in both
directions, the largest drop is at the centre and equals 0.074 J R L². TopMetal1
conducts north to south and TopMetal2 east to west, each with R equal to its sheet
resistance times strap pitch over strap width, the pitch taken between straps of one
net. The larger of the two values is used for both directions, which is pessimistic.

As a pessimistic load, about 80% of the current is drawn in the east region (1.58 mm²),
which gives J = 50 mA / 1.58 mm² = 32 mA/mm², and this density is applied over the whole
core (L = 2,320 um). A 12 mV mesh budget then allows R up to 0.95 ohm per square. With
sheet resistances of 0.021 (TopMetal1) and 0.0145 (TopMetal2) ohm per square from the
technology LEF, the ratio of pitch to width must stay below 45 on TopMetal1 and 65 on
TopMetal2.

The first grid uses straps 4 um wide at a pitch of 100 um per net on both layers, which
gives R = 0.53 ohm per square on TopMetal1 and a mesh drop of about 6.6 mV. This leaves
a factor of 1.8 for error in the power estimate. A strap carries at most about 3.7 mA
(0.9 mA/um), well under 70% of the DC limit (10.5 mA/um on TopMetal1, 11.2 mA/um on
TopMetal2). Metal1 rails between via stacks 100 um apart add about 0.05 mV, and the
rings, treated as lines fed at the pads, about 1.7 mV. The widths and pitch are revised
once the virus power is measured on the netlist, and the IR map is recorded before and
after the ECO.

The keep-out has no via stacks, so rows beside it are fed from their other three sides.

Hot spots
~~~~~~~~~

The drop budget over the standard cells is shared between the grid and the local feed. Of the
18 mV at 1.25 times the virus power, the ring and the TopMetal1 and TopMetal2 mesh take 14 mV,
and the via stacks and Metal1 rails take 4 mV. The mesh serves the whole core and is not changed
after routing, so only the local part can be repaired at one place. A place is therefore hot when
its drop is above the grid's share of its limit, 14/18 = 7/9, because beyond that point less than
the local part's own share of the limit is left.

==========================================  ================  ================  ==================
Object                                      Limit at 1.25x    Hot above (7/9)   Same, at 1x power
==========================================  ================  ================  ==================
10 um square of the IR map, either rail     2% (24.0 mV)      1.56% (18.7 mV)   1.24% (14.9 mV)
clock buffer, either supply pin             1.5% (18.0 mV)    1.17% (14.0 mV)   0.93% (11.2 mV)
==========================================  ================  ================  ==================

The squares are those of the IR map, 10 um on a side from the die origin, and each takes the
worst cell supply pin inside it. Sign-off solves at the virus power itself, so its drop is scaled
by 1.25 before it is compared, and its own goal for the repaired chip is the 1x figure above.

A hot square is fed first by the via stacks that pdngen left out where a TopMetal1 strap of its
net crosses its rails within 60 um. This happens on the rows beside the macro halos. A square
that no such stack reaches gets a TopMetal1 strap, 4 um wide like the mesh, from the nearest
TopMetal2 strap of its net across the square, with a via stack onto each rail of the net under
it. A hot clock buffer is moved to the square with the least drop on both rails within four
squares of its own. The stacks and vias are copies of those that pdngen made for the 4 um
straps. Every new shape keeps its layer's spacing to the other net's supply shapes, and no
stack is placed over a macro or in the keep-out. A hot spot for which nothing fits remains,
and the repair report gives it with that reason.

Timing is then repaired and the chip is routed again as after the first route, on the guides
of the nets that the repair left alone. This is done twice, because the first round times the
nets of the moved buffers on their old wires.

Timing budgets
--------------

=================================  ========================  ===============  ===============
Ports                              Reference                 Minimum          Maximum
=================================  ========================  ===============  ===============
``vid_d[15:0]``                    rising ``vid_clk``        input 1.0 ns     input 6.0 ns
``dac_d[19:0]``                    rising ``dac_clk``        output -1.0 ns   output 4.5 ns
``frame_sync``, ``status[1:0]``    rising ``raster_clk``     output 0.0 ns    output 5.0 ns
``tdi``, ``tms``                   rising ``tck``            hold 20 ns       setup 20 ns
``tdo``                            falling ``tck``                            valid 30 ns
=================================  ========================  ===============  ===============

Each reference is the clock at its pin. ``rst_n``, ``trst_n``, ``test_mode`` and
``scan_en`` are asynchronous or static and have no budget. Sign-off times all modes at
the slow and fast corners with extracted parasitics and 5% OCV. The paths that shape the
design are the macro read into its register, the servo decision, the multiplier and
adder trees of the matrix, interpolators and modulator, the 32-bit phase accumulators,
and the ``frame_sync`` and ``status`` outputs. The RTL is pipelined until placed slack
at the slow corner, with scan flip-flops, clock gates, OCV and uncertainty included, is
within 5% of the period.

Note that the kit's slow-corner Liberty limits the pad pin of ``sg13g2_IOPadOut16mA`` to
2.1 pF (4.2 pF typical, 6.5 pF fast), below the 5 pF board load. The capacitance check
on the output pads at the slow corner must be resolved before sign-off.

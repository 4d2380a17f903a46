Interface
=========

Taikodrum-VTX receives BT.1120 video on ``vid_clk``, stores each active line in one of
eight line-store macros, and reads it out on ``raster_clk`` through colour conversion,
3:8 interpolation, quadrature modulation and pre-emphasis to a 10-bit video DAC. This
chapter gives everything that is seen at the pins: the ports, the input format, the
configuration packets and registers, the output line, the servo, the test access port,
memory BIST and the resets. The reference model in ``model/taikodrum_model.py``
implements the arithmetic below bit for bit.

Ports
-----

All signal pads are 3.3 V I/O cells. Outputs use ``sg13g2_IOPadOut16mA`` and are
specified into a board load of 5 pF. ``tdo`` uses ``sg13g2_IOPadTriOut16mA``. Inputs use
``sg13g2_IOPadIn``.

================  =====  =====  ========================================================
Port              Dir    Side   Function
================  =====  =====  ========================================================
``vid_clk``       in     west   pixel clock, 74.25 MHz, forwarded by the source
``vid_d[15:0]``   in     west   BT.1120 data: ``[15:8]`` luma (Y), ``[7:0]`` chroma (C)
``raster_clk``    in     north  raster clock, 99.0 MHz
``frame_sync``    out    north  high for the whole of output line 1
``status[1:0]``   out    north  ``[0]`` servo in window, ``[1]`` checksum error
``dac_clk``       out    east   forwarded ``raster_clk``; the DAC samples on its rising edge
``dac_d[19:0]``   out    east   ``[9:0]`` earlier sample, ``[19:10]`` later sample
``rst_n``         in     south  chip reset, active low
``tck``           in     south  test clock, at most 10 MHz
``tms``           in     south  test mode select
``tdi``           in     south  test data in
``tdo``           out    south  test data out, high impedance outside Shift-IR and Shift-DR
``trst_n``        in     south  test reset, active low
``test_mode``     in     south  1 for scan; 0 in normal operation and memory BIST
``scan_en``       in     south  scan shift enable, must be 0 while ``test_mode`` is 0
================  =====  =====  ========================================================

While ``test_mode`` is 1, ``vid_d[7:0]`` carry scan chain inputs 0 to 7 and
``dac_d[7:0]`` carry scan chain outputs 0 to 7. The other pins keep their functions.

Timing at the pins
~~~~~~~~~~~~~~~~~~

=================================================  ==============  =================================================
Interface                                          Reference       Budget
=================================================  ==============  =================================================
``vid_d`` setup and hold                           ``vid_clk``     valid from 1.0 ns to 6.0 ns after the rising edge
``dac_d`` to the DAC                               ``dac_clk``     DAC setup 4.5 ns, hold 1.0 ns
``frame_sync``, ``status``                         ``raster_clk``  output delay 5.0 ns, 0.0 ns minimum
``tdi``, ``tms`` to ``tck``                        ``tck``         20 ns setup and hold
``tdo`` from falling ``tck``                       ``tck``         valid 30 ns after the falling edge
``rst_n``, ``trst_n``, ``test_mode``, ``scan_en``  none            asynchronous or static
=================================================  ==============  =================================================

A value launched on a ``raster_clk`` edge is stable at ``frame_sync`` and ``status`` from
4.79 ns before the next rising edge of ``raster_clk`` at its pin, once the 0.3 ns of clock
uncertainty is allowed, and the old value is held until the launching edge. The budget of
5.0 ns is missed by 0.21 ns (Integration notes, section Sampling frame_sync and status).
Every value lasts at least one output line (2,200 raster cycles in the shortest format),
so the ISP should act on the level.

Video input
-----------

Each ``vid_clk`` cycle carries one pixel: 8-bit luma on ``vid_d[15:8]`` and 8-bit
chroma on ``vid_d[7:0]``. Chroma alternates Cb, Cr starting with Cb at the first pixel
after SAV, so pixels 2q and 2q+1 share the pair (Cb\ :sub:`q`, Cr\ :sub:`q`).

Timing reference codes are recognized on the luma byte alone: the sequence FF, 00, 00,
XY on four consecutive cycles. XY is ``1 F V H P3 P2 P1 P0`` with P3 = V xor H,
P2 = F xor H, P1 = F xor V and P0 = F xor V xor H. A fourth byte with bit 7 at 0 makes
no code, and the four bytes are data. A code whose protection bits do not match is
ignored and changes nothing. H = 0 marks SAV and H = 1 marks EAV. F is not used,
because every supported raster is progressive.

A line whose SAV has V = 0 is an active line. Its pixels are the cycles between that SAV
and the next EAV. The receiver packs pixels in pairs into 32-bit words, pixel 2q in the
low half and pixel 2q+1 in the high half, each half as ``{Y, C}``, and writes word q to
address q of the current write bank. At most 1,024 words are written, and a final
unpaired pixel is not written. An active line that follows a line with V = 1 is the first
active line of an input frame. That V = 1 line must have been received after the pixel
domain last left reset.

Line store and servo
--------------------

The writer counts completed active lines in a 4-bit count W (modulo 16). An active line
is written into bank W mod 8, and W advances at its EAV. W crosses to the raster domain
Gray coded through a two-register synchronizer. At the SAV of each input frame's first
active line, the writer records F = W (the count before that line) and passes F to the
raster domain with a frame-start toggle. Because 1,080 and 720 are multiples of 8, every
input frame starts in the same bank once the writer has seen a whole frame.

The raster side reads output active line j (j = 0 for the first active line of the
output frame) from index R = F + j modulo 16, bank R mod 8, so the distance W - R stays
near the decision distance D0 below through the frame.

Output line FA - 1 (the last vertical-blanking line before active video) is the only
line that the servo moves. At the end of line FA - 2 the servo decides what follows,
from a pending flag and the decision distance D0. A frame-start toggle sets the pending
flag, and the start of line FA clears it. D0 is the number of input active lines
completed since the frame start F (W - F). It is counted from the frame-start event and
saturates at 8, so that an old pending frame start never aliases back into the window.

=========================================  ==============================  ============
Condition at the end of line FA-2          Next line                       Outcome
=========================================  ==============================  ============
no pending frame start                     FA - 2 again                    repeat
D0 >= 7                                    FA - 2 again, pending cleared   frame missed
D0 < min(``WIN_LO``, 5)                    FA - 2 again                    repeat
min(``WIN_LO``, 5) <= D0                   FA - 1                          normal
and D0 <= min(``WIN_HI``, 5)
min(``WIN_HI``, 5) < D0 <= 6               FA (line FA - 1 is left out)    drop
=========================================  ==============================  ============

The conditions are taken in this order, which decides where a ``WIN_LO`` above ``WIN_HI``
makes them overlap: no pending frame start, D0 >= 7, D0 < min(``WIN_LO``, 5),
D0 > min(``WIN_HI``, 5), and otherwise normal.

The read of line FA must start at most five input lines behind the writer. Otherwise an
input within the fast limit of the Integration notes, section Clocks, starts line j + 8
into the bank of line j before line j has been read, later in the field. A drop starts
that read one line earlier than a normal decision at the same D0, so D0 = 6 is always a
drop and D0 = 7 always a missed frame, whatever ``WIN_HI`` is. A repeat moves D0 by a
little more than one line when the input is fast, so a repeat at D0 = 5 or 6 could pass
the drop and miss the frame. A ``WIN_LO`` above 5 therefore counts as 5.

``status[0]`` is set by a normal decision and cleared by a repeat, a drop or a missed
frame, and holds between decisions. A repeated or dropped line is always a
vertical-blanking line clear of the vertical sync and of line 1, so ``frame_sync`` is
high for exactly one full line in every output frame. At the start of line FA the read
index R is set to F, and output line FA + j shows input active line j.

Here an input line begins at the EAV before its SAV. In lock the input's first active
line begins between min(``WIN_LO``, 5) and min(``WIN_HI``, 5) + 1 output lines before
output line FA - 1. An image signal processor that times its own frame from
``frame_sync`` locks when it starts its line 1 between min(``WIN_LO``, 5) + 1.05 and
min(``WIN_HI``, 5) + 2 output lines before the rising edge of ``frame_sync`` (4.05 to 7
lines with the reset window), which puts D0 inside the window at the decision. The 0.05
line at the lower end covers the pipeline from the decision to the pins and the
synchronizer of W. A source
that starts anywhere else is locked by repeats within one frame time.

Raster formats
--------------

All times are raster cycles counted from the first cycle of the line, in which the sync
pulse begins. Each raster cycle carries two DAC samples, so sample s of a line belongs to
cycle s/2. The input line lasts exactly three quarters as many ``vid_clk`` cycles.

==========  =======  =====  =====  ============  ==========  =========  ===========  ========
``RASTER``  Format   Line   Lines  Active lines  Sync width  Burst      Active       Input px
==========  =======  =====  =====  ============  ==========  =========  ===========  ========
0           1080p25  3,520  1,125  42 to 1,121   132         160 + 120  640 + 2,560  1,920
1           720p25   5,280  750    26 to 745     88          108 + 80   360 + 1,708  1,280
2           720p30   4,400  750    26 to 745     88          108 + 80   360 + 1,708  1,280
3           720p50   2,640  750    26 to 745     88          108 + 80   360 + 1,708  1,280
4           720p60   2,200  750    26 to 745     88          108 + 80   360 + 1,708  1,280
==========  =======  =====  =====  ============  ==========  =========  ===========  ========

"Burst" and "Active" give the first cycle and the length. FA is the first active line
(42 or 26). Lines 1 to 5 are vertical-sync lines. Values 5 to 7 of ``RASTER`` select
1080p25.

Output samples
--------------

Each line is a stream of 2 x (line length) samples v[s], built as follows and then
clipped to 0 to 1023:

===================================================  =================================
Samples                                              Value
===================================================  =================================
vertical-sync line, cycles 0 to (line - sync) - 1    ``SYNC_LVL``
vertical-sync line, rest                             ``BLANK_LVL``
other lines, cycles 0 to sync - 1                    ``SYNC_LVL``
other lines, burst cycles                            ``BLANK_LVL`` + burst(s)
active lines, active cycles                          ``BLANK_LVL`` + Y(m) + C(m)
everything else                                      ``BLANK_LVL``
===================================================  =================================

m = s - 2 x (active start) numbers the active samples from 0.

Subcarrier. The phase at sample s is θ(s) = (``NCO_PHASE`` x 2\ :sup:`16` + s x
``NCO_FCW``) modulo 2\ :sup:`32`, restarted at every line. The table index is
i = θ >> 22, SIN[i] = round(1023 x sin(2πi/1024)) and COS[i] = SIN[(i + 256) mod 1024].

Burst. burst(s) = (``BURST_AMP`` x SIN[(i + 512) mod 1024] + 512) >>> 10.

Chroma. C(m) = (U(m) x SIN[i] + V(m) x COS[i] + 512) >>> 10, where >>> is an
arithmetic shift (rounding towards minus infinity after the added half).

Y(m), U(m) and V(m) are the interpolator outputs below.

Colour path
~~~~~~~~~~~

For input pixel n of a line of N pixels (N = 1,920 or 1,280 as ``RASTER`` gives), with
pair q = n >> 1 and Q = N/2 pairs:

* Chroma upsampling: Cb\ :sub:`444`\ (n) = Cb\ :sub:`q` for even n, and
  (Cb\ :sub:`q` + Cb\ :sub:`min(q+1, Q-1)` + 1) >> 1 for odd n; Cr alike.
* Matrix: with a = Y, b = Cb\ :sub:`444` - 128, c = Cr\ :sub:`444` - 128, each output
  row r of (Y', U', V') is sat11(((M\ :sub:`r0` a + M\ :sub:`r1` b + M\ :sub:`r2` c + 512)
  >>> 10) + OFF\ :sub:`r`), where sat11 clamps to -1024 to 1023.

Interpolation. The interpolators turn N pixels x[0..N-1] into 2 x (active length)
samples, treating x[n] as 0 outside 0 to N-1. Output sample m lies at input position
3m/8: phase φ = 3m mod 8 and base b = (3m) >> 3. With T taps per phase (``TAPS``,
3 to 6) and h = (T - 1) >> 1,

  y(m) = sat11((Σ\ :sub:`k=0..T-1` H[φ][k] x[b - h + k] + 1024) >>> 11)

Luma uses the table HY and both chroma components use HC. Each tap is a sinc at a
cutoff of 0.45 (luma) or 0.25 (chroma) cycles per input pixel, evaluated at the tap's
distance t = φ/8 + h - k from the output position and weighted by a Blackman window
centred on the output position and TAPS + 1 pixels wide. Each phase is scaled to 2,048
and rounded half away from zero, and the remainder is added to its largest tap (the
lowest k on a tie), so every phase sums to exactly 2,048. ``model/gen_tables.py``
computes the tables and writes them into ``rtl/taikodrum_tables_pkg.sv`` with SIN, which
is rounded the same way.

Pre-emphasis
~~~~~~~~~~~~

The output stream is continuous across lines and frames. With v[n] the clipped sample
stream, the DAC receives

  e[n] = clamp(v[n] + ((``PE_GAIN`` x (2 v[n] - v[n-1] - v[n+1]) + 32) >>> 6), 0, 1023)

The sync edge of a line is the first raster cycle whose earlier sample lies below
(``BLANK_LVL`` + ``SYNC_LVL``)/2 while the earlier sample of the cycle before lies above
it. Line timing at the pins is measured between sync edges.

Latency
~~~~~~~

The first word of an active line is read from its macro 26 raster cycles before the
cycle in which active sample 0 sits in the DAC output register at ``TAPS`` = 3 or 4, and
27 cycles before at ``TAPS`` = 5 or 6. An assertion in the RTL holds this at 28 cycles or
fewer. The DAC pins show the output register.

``frame_sync`` rises in the cycle in which the DAC pins show the first cycle of output
line 1 and falls with the first cycle of line 2. ``status`` changes only in cycles in
which the DAC pins show the first cycle of a line. After reset, with the first rising
edge of ``raster_clk`` that samples ``rst_n`` high counted as edge 1, ``frame_sync``
first rises at edge 32 (edge 31 at ``TAPS`` = 3 or 4), or one edge later when the
release of ``rst_n`` falls in the setup or hold window of the raster reset synchronizer.

Configuration
-------------

Packets
~~~~~~~

Configuration packets travel in the luma byte of vertical-blanking lines (V = 1),
anywhere between SAV and EAV, as eight consecutive bytes:

======  =========  ==========================================================
Byte    Value      Meaning
======  =========  ==========================================================
0 to 2  00 FF FF   ancillary data flag
3       51         data identifier of this chip
4       A          register address
5       DH         data bits 15:8
6       DL         data bits 7:0
7       CS         (51 + A + DH + DL) modulo 256
======  =========  ==========================================================

The parser looks for the flag at every byte, so a packet may follow a stray 00. After the
identifier 51, the next four bytes are taken as A, DH, DL and CS without a new search for
the flag. Payload bytes must not form a timing reference code. A packet with another
identifier is ignored. A packet with identifier 51 and a wrong checksum is discarded and
sets the error flag. A packet is parsed only between SAV and EAV of a V = 1 line, and a
timing reference code or the end of the line abandons a packet in progress. A write to
an address not in the table is ignored without error.

Register map
~~~~~~~~~~~~

=======  ==============  =====  ==========  ==================================================
Address  Name            Bits   Reset       Function
=======  ==============  =====  ==========  ==================================================
00       ``RASTER``      2:0    0           raster format
01-03    ``M00-M02``     13:0   2560, 0, 0  luma row of the matrix, signed, 1.0 = 1024
04-06    ``M10-M12``     13:0   0, 2048, 0  U row
07-09    ``M20-M22``     13:0   0, 0, 2048  V row
0A       ``OFF0``        10:0   -40         luma offset, signed
0B       ``OFF1``        10:0   0           U offset, signed
0C       ``OFF2``        10:0   0           V offset, signed
0D       ``WIN``         7:0    0x53        ``WIN_LO`` in 3:0, ``WIN_HI`` in 7:4
0E       ``NCO_FCW_LO``  15:0   0x6666      subcarrier step, bits 15:0
0F       ``NCO_FCW_HI``  15:0   0x3666      subcarrier step, bits 31:16
10       ``BURST_AMP``   8:0    256         burst amplitude
11       ``PE_GAIN``     5:0    8           pre-emphasis gain, 64 = 1.0
12       ``BLANK_LVL``   9:0    256         blanking level
13       ``SYNC_LVL``    9:0    16          sync tip level
14       ``NCO_PHASE``   15:0   0           subcarrier phase at the line start, bits 31:16
=======  ==============  =====  ==========  ==================================================

Data bits above the listed field are ignored.

Transfer to the raster domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets write a shadow set in the pixel domain. At the SAV of each input frame's first
active line the whole shadow set, with the error flag, is copied into a commit set and a
request toggle is sent to the raster domain, provided the raster domain has acknowledged
the previous one. Otherwise that commit is skipped, and the shadow set keeps its writes
for the next one. The error flag in the shadow set is cleared by the copy.

The raster domain applies the commit set at the next output frame start, and each
datapath stage takes it into its working registers when the frame start reaches that
stage. The raster counter takes ``RASTER``, ``WIN`` and the error flag at the start of
line 1. The matrix and offsets and the subcarrier, burst, blanking, sync and pre-emphasis
settings are taken when the first sample of line 1 reaches the stage that reads them. At
the DAC pins the old values therefore last up to the old frame's last sample, and the new
set starts with the first sample of line 1. The acknowledge is returned once the
pre-emphasis has taken the set. Every output frame uses one whole configuration, and a
change reaches the output at the second output frame start after the end of the input's
vertical blanking at most. ``status[1]`` is the committed error flag, so it is high for
the whole output frame that follows an input frame in which a bad packet arrived.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A packet that completes in the cycle of a commit lands in the shadow set after the
  copy and is committed with the next frame.
* Two packets to one address in one blanking interval: the later wins.
* A new ``RASTER`` value takes effect at the output frame start that applies it; that
  frame is timed wholly in the new format.
* A servo correction never falls on line 1, so ``frame_sync`` is unaffected.

Memory BIST
-----------

The TAP instruction ``MBIST_RUN`` with its one-bit data register at 1 requests BIST.
The request is synchronized into the raster domain. The sequencer then holds every
macro's MEN and BIST_MEN low, waits three raster cycles, sets ``bist_enable`` (all
sixteen BIST_EN pins), waits three more cycles and runs March C- on all eight macros in
parallel: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0). Writes use port A and
reads port B, both clocked by ``raster_clk``. The data background is all zeros for 0 and
all ones for 1. Done is set when the last read has been compared, between 10,240 and
10,300 raster cycles after the Update-DR that raised the request. A macro's fail bit is
set by any mismatch and stays set.

BIST ends when the request falls: the instruction changes, the run bit is cleared,
``trst_n`` or a TAP reset through ``tms`` acts, or ``rst_n`` acts. The sequencer holds
MEN and BIST_MEN low for three cycles, clears ``bist_enable``, and waits three more
cycles before the video path may access a macro again. Done and fail bits keep their
values until the next request starts BIST or ``rst_n`` acts. Busy is high from the start
of the entry window until done, or until the exit window of an abandoned run ends. BIST
starts only on a rising request, so a request still high when ``rst_n`` ends starts
nothing until it has fallen and risen again. The run bit is cleared when another
instruction is loaded and in Test-Logic-Reset, so loading ``MBIST_RUN`` again starts
nothing until a 1 is shifted into the run bit.

While BIST runs, sync and burst continue on the DAC pins and the active picture is
undefined until the first output frame that starts after the exit window. Video input
keeps its timing reference decoding and packet parsing, but writes to the macros are
held off. W, F and the frame-start toggle keep counting.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001.

===========  =======  ==============================  ===============
Instruction  Code     Data register                   Length
===========  =======  ==============================  ===============
EXTEST       0000     boundary scan                   42
IDCODE       0001     device identification           32
SAMPLE       0010     boundary scan                   42
MBIST_RUN    1000     run bit                         1
MBIST_STAT   1001     BIST status                     10
BYPASS       1111     bypass                          1
other        -        bypass                          1
===========  =======  ==============================  ===============

IDCODE reads 0x0A7D1001 (version 0, part 0xA7D1, manufacturer field 0 until a code is
assigned). IDCODE is selected in Test-Logic-Reset. MBIST_STAT captures busy in bit 0,
done in bit 1 and the fail bits of macros 0 to 7 in bits 2 to 9.

The boundary-scan register has one cell per signal pad except the clocks and the TAP's
own pins. Bit 0 is next to ``tdo``:

==========  ===============  ========
Bits        Pad              Kind
==========  ===============  ========
0-15        ``vid_d[0-15]``  input
16          ``rst_n``        input
17          ``test_mode``    input
18          ``scan_en``      input
19-38       ``dac_d[0-19]``  output
39          ``frame_sync``   output
40-41       ``status[0-1]``  output
==========  ===============  ========

Input cells capture the pad. Output cells capture the value that the core drives, and in
EXTEST the pad is driven from the cell's update register. The core always sees the input
pads. ``tdo`` changes on the falling edge of ``tck`` and is driven only in Shift-IR and
Shift-DR. The boundary-scan output select and the BIST request act only while their own
instruction is in the instruction register.

Resets
------

``rst_n`` asserts asynchronously and resets everything except the TAP. It is released
into the pixel and raster domains by one two-register synchronizer each, so each domain
leaves reset on its own clock edge. ``rst_n`` must stay low for at least 16
``raster_clk`` cycles with ``raster_clk`` running, which lets the BIST sequencer run its
exit window before ``bist_enable`` is cleared. ``vid_clk`` need not run during reset.

``trst_n`` resets the TAP alone, asynchronously, and must stay low for at least 100 ns.
``rst_n`` does not reset the TAP, as IEEE 1149.1 requires, so the board must drive
``trst_n`` low from its power-on reset or hold it low by a pull-down when no tester is
connected.

=======================  ================================================================
State                    Behaviour
=======================  ================================================================
``rst_n`` low            ``dac_d``, ``frame_sync`` and ``status`` are 0; ``vid_d`` is ignored
pixel domain in reset    no line is written, no packet is parsed, no frame start is sent; the
                         raster side repeats line FA - 2 and outputs blanking lines with sync
raster domain in reset   outputs as for ``rst_n``; the pixel side writes lines, and commits
                         wait for the acknowledge
pixel domain reset only  the shadow and commit sets return to their reset values, and the
                         raster side applies them at its next output frame start
``trst_n`` low           TAP in Test-Logic-Reset, IDCODE selected, no BIST request, outputs
                         from the core, ``tdo`` high impedance
=======================  ================================================================

After reset the raster side starts line 1 of a frame in the fourth raster cycle after
its domain leaves reset, and a commit that has arrived by then is applied to that frame. The first
configuration packet accepted after reset is the first one to complete after the pixel
domain leaves reset. The first output frame in which video can appear is the one whose
decision line sees a frame start.

Test mode
---------

While ``test_mode`` is 1 the pixel domain is clocked by ``raster_clk``, every domain
reset follows ``rst_n`` directly, and ``scan_en`` selects shift. With ``scan_en`` at 0 the
chip then works as in normal operation with ``vid_d`` sampled on ``raster_clk``, so a
video stream sent at the raster clock rate is processed, ``dac_d[19:8]`` carry the DAC
samples and ``dac_d[7:0]`` carry the scan chain outputs. Scan shift runs at
25 MHz on eight chains balanced to within one register. The TAP and the boundary-scan
register are not scanned.

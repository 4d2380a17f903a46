Integration notes
=================

Taikodrum-VTX is placed on the camera board between the image signal processor (ISP) and
a 10-bit video DAC. It takes BT.1120 video and its pixel clock from the ISP, returns
``frame_sync`` so that the ISP can follow the output raster, and drives the DAC with a
forwarded clock. The die is planned at 3,030 um square with 68 pads, and the outline is
fixed at RTL freeze.

Pins
----

All signal pads are 3.3 V I/O cells of the IHP SG13G2 kit. Outputs are specified into a
board load of 5 pF each, trace and receiver included, and the pin timing holds only up
to that load. Pin numbers follow from the placed pad ring and are added to this list
when it exists. ``vid_clk`` and ``dac_clk`` sit in the middle of their sides, and
``raster_clk``, ``frame_sync`` and ``status[1:0]`` sit on adjacent sites.

West side, 21 pads:

====================  =====  ======================  ==========================================
Pin                   Dir    Pad cell                Board connection
====================  =====  ======================  ==========================================
``vid_clk``           in     ``sg13g2_IOPadIn``      ISP pixel clock, 74.25 MHz
``vid_d[15:0]``       in     ``sg13g2_IOPadIn``      ISP BT.1120 data, luma on ``[15:8]``
VDD (2)               pwr    ``sg13g2_IOPadVdd``     core supply, 1.2 V
VSS (2)               pwr    ``sg13g2_IOPadVss``     core ground
====================  =====  ======================  ==========================================

East side, 27 pads:

====================  =====  ========================  ========================================
Pin                   Dir    Pad cell                  Board connection
====================  =====  ========================  ========================================
``dac_clk``           out    ``sg13g2_IOPadOut16mA``   DAC clock
``dac_d[19:0]``       out    ``sg13g2_IOPadOut16mA``   DAC data, two samples
VDD (2)               pwr    ``sg13g2_IOPadVdd``       core supply, 1.2 V
VSS (2)               pwr    ``sg13g2_IOPadVss``       core ground
IOVDD                 pwr    ``sg13g2_IOPadIOVdd``     I/O supply, 3.3 V
IOVSS                 pwr    ``sg13g2_IOPadIOVss``     I/O ground
====================  =====  ========================  ========================================

North side, 8 pads:

====================  =====  ========================  ========================================
Pin                   Dir    Pad cell                  Board connection
====================  =====  ========================  ========================================
``raster_clk``        in     ``sg13g2_IOPadIn``        raster clock oscillator, 99.0 MHz
``frame_sync``        out    ``sg13g2_IOPadOut16mA``   ISP frame synchronization input
``status[1:0]``       out    ``sg13g2_IOPadOut16mA``   host or ISP general-purpose inputs
VDD                   pwr    ``sg13g2_IOPadVdd``       core supply, 1.2 V
VSS                   pwr    ``sg13g2_IOPadVss``       core ground
IOVDD                 pwr    ``sg13g2_IOPadIOVdd``     I/O supply, 3.3 V
IOVSS                 pwr    ``sg13g2_IOPadIOVss``     I/O ground
====================  =====  ========================  ========================================

South side, 12 pads:

====================  =====  ===========================  =====================================
Pin                   Dir    Pad cell                     Board connection
====================  =====  ===========================  =====================================
``rst_n``             in     ``sg13g2_IOPadIn``           board reset, active low
``tck``               in     ``sg13g2_IOPadIn``           JTAG header
``tms``               in     ``sg13g2_IOPadIn``           JTAG header, pull-up
``tdi``               in     ``sg13g2_IOPadIn``           JTAG header, pull-up
``tdo``               out    ``sg13g2_IOPadTriOut16mA``   JTAG header
``trst_n``            in     ``sg13g2_IOPadIn``           power-on reset or pull-down, JTAG
                                                          header
``test_mode``         in     ``sg13g2_IOPadIn``           tied low
``scan_en``           in     ``sg13g2_IOPadIn``           tied low
VDD                   pwr    ``sg13g2_IOPadVdd``          core supply, 1.2 V
VSS                   pwr    ``sg13g2_IOPadVss``          core ground
IOVDD                 pwr    ``sg13g2_IOPadIOVdd``        I/O supply, 3.3 V
IOVSS                 pwr    ``sg13g2_IOPadIOVss``        I/O ground
====================  =====  ===========================  =====================================

Supplies
--------

The core runs from 1.2 V on six VDD and six VSS pads, and the I/O ring from 3.3 V on
three IOVDD and three IOVSS pads. All pads of a net must be connected. A core supply pad
may still move along its side if the IR map calls for it, with at least one VDD and one
VSS kept on every side, so the board must follow the final pin list.

DAC
---

``dac_clk`` is a forwarded copy of ``raster_clk`` and the DAC samples ``dac_d`` on its
rising edge. Each cycle carries two 10-bit samples. ``dac_d[9:0]`` holds the earlier
sample and ``dac_d[19:10]`` the later one, so the DAC must accept two samples a clock
and convert at twice the raster clock (198 MS/s). The chip meets the DAC's 4.5 ns setup
and 1.0 ns hold at the chip pins. Trace skew between ``dac_clk`` and ``dac_d`` adds
directly to these figures, so the traces are routed to matched length.

ISP and frame_sync
------------------

``frame_sync`` is high for the whole of output line 1 of each output frame. An ISP that
times its frame from ``frame_sync`` must start its line 1 between 4 and 7 output lines
before the rising edge of ``frame_sync`` with the reset window (``WIN_LO`` + 1 to
``WIN_HI`` + 2 lines in general), in every raster. This places the decision distance
inside the servo window. An ISP that starts anywhere else is brought into lock by
repeated lines within one frame time.

The ISP sends configuration packets in the luma byte of vertical-blanking lines. A
change takes effect at an output frame start, and every output frame uses one whole
configuration.

``status[0]`` is high after a normal servo decision and low after a repeat, a drop or a
missed frame. ``status[1]`` is high for
the output frame after an input frame that carried a packet with a bad checksum. Both
hold each value for at least one full line and can be read by a slow general-purpose
input.

``raster_clk`` needs a separate oscillator, asynchronous to the ISP's pixel clock. The
servo absorbs the rate difference by repeating or leaving out one vertical-blanking
line.

JTAG, reset and test
--------------------

The kit has no pad with a pull-up, so ``tms`` and ``tdi`` need pull-ups on the board.
The TAP is not reset by ``rst_n``, as IEEE 1149.1 requires. ``trst_n`` must therefore be
driven low by the board's power-on reset, or held low by a pull-down where no tester is
connected, so that the TAP starts in Test-Logic-Reset. ``trst_n`` has no synchronizer, so it
must rise while ``tms`` is high, which the pull-up gives when no tester drives it: the
controller then stays in Test-Logic-Reset at every ``tck`` edge, however close to the
release. ``tdo`` is high impedance outside
the shift states. ``tck`` runs at 10 MHz at most.

``rst_n`` must meet the minimum length given in the Interface specification, section
Resets, with ``raster_clk`` running. ``vid_clk`` need not run during reset.

``test_mode`` and ``scan_en`` are tied low on the board. A production tester sets
``test_mode`` to 1 for scan, when ``vid_d[7:0]`` carry the scan inputs and
``dac_d[7:0]`` the scan outputs.

Reserved corner
---------------

The north-east corner of the core, 250 x 250 um, is reserved for the process monitor and
fuse bank that mask merge adds. On the planned die it spans x 2,425 to 2,675 um and y
2,425 to 2,675 um from the south-west corner of the die. The delivered GDS holds no
shape below TopMetal1 there and marks the area with the kit's no-fill layers. Only the
TopMetal1 and TopMetal2 power straps cross it.

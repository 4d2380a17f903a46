Verification
============

The top-level testbench ``tb/taikodrum_tb.sv`` drives the chip's pins only and compares
the DAC samples with expected lines that the reference model writes into
``tests/cases/``. The model and the bench share the stimulus definitions below, so that
either can be checked against the other.

Bench clocks
------------

``raster_clk`` runs at 10.0 ns, 1% faster than the nominal 99.0 MHz, and ``vid_clk`` at
13.468 ns. The raster side therefore gains a line on the input every hundred lines or so,
which the servo absorbs at the next decision line. Runs are kept to a few dozen lines.

Starting a run
--------------

A run that needs a configuration other than the reset values holds ``raster_clk``
stopped after reset, so that only the pixel domain leaves reset. It sends the packets on
vertical-blanking lines, then one active line, which commits them, then more
vertical-blanking lines. It starts ``raster_clk`` once the commit is made; the raster side
applies the commit to its first frame. The input's next first active line is sent late
enough that the servo locks by repeats (``WIN_LO`` or more completed lines at the
decision), and output line FA onwards then shows input active lines 0, 1, 2 and so on.

The bench finds output active lines as the lines after the rising edge of ``frame_sync``
whose active window is not flat at ``BLANK_LVL``, and compares each whole line, from its
sync edge, with the model's expected samples.

Patterns
--------

Pixel n of input active line k (pair q = n >> 1):

=========  ===================================  ====================================  ====================================
Pattern    Y                                    Cb                                    Cr
=========  ===================================  ====================================  ====================================
ramp       16 + ((3n + 5k) mod 220)             128 + ((7q + k) mod 97) - 48          128 + ((5q + 3k) mod 89) - 44
virus      16 for even n, 235 for odd n         128                                   128
=========  ===================================  ====================================  ====================================

Vertical-blanking lines carry 0x10 on the luma byte and 0x80 on the chroma byte,
apart from packets.

Power virus
-----------

The virus is ten 1080p25 lines of the ``virus`` pattern with this configuration, sent
by packets:

==========  =========  ==================================================
Register    Value      Reason
==========  =========  ==================================================
``M00``     -2560      luma row at -2.5, so luma steps against U
``OFF0``    587        keeps luma within 0 to 547
``M10``     8191       U follows luma at the largest gain
``M20``     -8192      V follows luma with the opposite sign
``OFF1``    -1004      centres U on zero: U swings -876 to +876
``OFF2``    1004       centres V on zero: V swings +876 to -876
others      reset      burst, levels and subcarrier unchanged
==========  =========  ==================================================

Luma alternating between 16 and 235 on every pixel therefore reaches the chroma
interpolators as opposite full-saturation hues on every pixel, and toggles the luma
path at its largest step in the opposite sense to U. The run prints ``FIGURE
virus_start_ns`` at the sync edge of the first virus line at the DAC, ``FIGURE
virus_end_ns`` at the sync edge after the tenth, and the largest chroma amplitude seen
in the active window.

This configuration was chosen by comparing candidate patterns by gate-level power on
the placed netlist (``make virus-compare``), and the comparison is repeated on the final
netlist.

Runs
----

================================  ===========================================================================
Run                               What it shows
================================  ===========================================================================
``+test=workload``                1080p25 ramp, sustained; prints ``FIGURE line_cycles`` (sync edge to
                                  sync edge) and ``FIGURE active_cycles``
``+test=virus``                   the power virus above
``+test=r720p25`` to ``r720p60``  each 720p raster set by packet, a few active lines compared
``+test=config``                  a saturating matrix drives every interpolator to both limits; bad
                                  checksums set ``status[1]`` for one frame; a matrix update sent on
                                  each blanking line in turn is applied whole at a frame start
``+test=servo``                   repeat, drop and missed frame at the decision line, each decision predicted
                                  from D0 counted at the pins; ``frame_sync`` high for exactly one
                                  line in every frame
``+test=resets``                  each reset alone in mid-traffic, both together, at minimum length,
                                  an access in the first cycle after each ends
``+test=jtag``                    IDCODE, BYPASS, SAMPLE and EXTEST; ``tdo`` high impedance outside the
                                  shift states and changing on falling ``tck``
``+test=mbist``                   BIST entry and exit with video streaming; ``trst_n`` in mid-March; done
                                  and pass read through MBIST_STAT, polled just before and after the
                                  specified run length; a request held high through ``rst_n``
``+test=test_mode``               1080p25 with ``test_mode`` 1 and ``scan_en`` 0, video sent on
                                  ``raster_clk``, DAC samples compared on ``dac_d[19:8]``
================================  ===========================================================================

Every run has a watchdog, checks that no DAC sample of a compared line differs from the
model, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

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
``+test=rasters``                 each 720p raster in turn set by packet, a few active lines compared;
                                  ``+test=r720p25`` to ``r720p60`` run one raster alone
``+test=config``                  a saturating matrix drives every interpolator to both limits; bad
                                  checksums set ``status[1]`` for one frame; a matrix update sent on
                                  each blanking line in turn is applied whole at a frame start
``+test=servo``                   repeat, drop and missed frame at the decision line, each decision predicted
                                  from D0 counted at the pins; ``frame_sync`` high for exactly one
                                  line in every frame
``+test=servo_alias``             frame starts 21 and 17 lines before the decision are missed frames; the
                                  first picture is input active line 0 of the restart that follows
``+test=servo_distance7``         D0 = 7 with ``WIN`` 0x53 and 0xF3 is a missed frame, and D0 = 6 with
                                  0x63 drops line FA - 1 and clears ``status[0]``; ``WIN`` 0x57 locks by
                                  repeats at D0 = 5; then a 1080p25 input
                                  0.085% fast is dropped at D0 = 6, 0.1 line before its seventh EAV,
                                  and every line of the field is compared
``+test=config_frame``            ``BLANK_LVL``, ``SYNC_LVL``, ``PE_GAIN``, ``BURST_AMP``, ``NCO_PHASE``
                                  and ``NCO_FCW`` changed at once; every sample of the last two
                                  lines of the old frame and the first six of the new one compared
``+test=resets``                  each reset alone in mid-traffic, both together, at minimum length,
                                  an access in the first cycle after each ends
``+test=jtag``                    IDCODE, BYPASS, SAMPLE and EXTEST; ``tdo`` high impedance outside the
                                  shift states and changing on falling ``tck``
``+test=mbist``                   BIST entry and exit with video streaming; ``trst_n`` in mid-March; done
                                  and pass read through MBIST_STAT, polled just before and after the
                                  specified run length; a request held high through ``rst_n``; a stuck
                                  cell in each macro in turn, read back as that macro's fail bit alone
``+test=test_mode``               1080p25 with ``test_mode`` 1 and ``scan_en`` 0, video sent on
                                  ``raster_clk``, DAC samples compared on ``dac_d[19:8]``
================================  ===========================================================================

Every run has a watchdog, checks that no DAC sample of a compared line differs from the
model, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Sign-off takes at most twelve
runs, so the four 720p rasters share one.

The bench predicts each decision from D0 counted at the pins, without a modulus, so a
count of 7 or more is a missed frame. The ``servo_alias`` and ``servo_distance7`` runs
need an exact D0 at the first decision after reset. There the bench stretches the
horizontal blanking of the last vertical-blanking line before the frame, so that the
decision falls at a set phase between two input EAVs (half way, or 0.1 line before the
next EAV for the fast input), and fails the run as a stimulus fault when the counted D0
is not the one intended.

The bench runs ``raster_clk`` at 10.0 ns, 1% fast, so at the nominal ``vid_clk`` the
reader gains on the writer by about a line every hundred lines. The fast input of
``servo_distance7`` therefore sets ``vid_clk`` from the simulated raster period, at
0.085% above three quarters of it, close to the 0.088% limit of the Architecture,
section Rate offset. Its pattern repeats the ramp of input lines 0 to 11, so that the
twelve lines of the ``workload`` case check each of the 1,080 lines, and line j + 8 in
place of line j cannot pass.

In ``config_frame`` the model writes the old frame's last lines and the new frame's
first lines as one sample stream. Each sample is pre-emphasized with the gain of its own
frame, and its neighbours are taken across the frame start. The bench compares those
lines in every cycle, and takes the sync threshold of the new frame from line 1 on.

Output hold
-----------

In every run the bench times each of ``frame_sync``, ``status[0]`` and ``status[1]`` at
the falling edge of ``raster_clk``, and fails when a value ends before it has lasted one
line of the current format (3,520 raster cycles in 1080p25, 2,200 in 720p60). A value that
begins while ``rst_n`` is low, or while EXTEST drives the pins, is not timed, because it
need not begin at a line start. ``frame_sync`` is high for exactly one line, so the check
sits on its bound. With the bound raised by one cycle in a scratch copy of the bench, the
``r720p60``, ``servo`` and ``jtag`` runs failed on ``frame_sync`` held for 2,200 and 3,520
cycles, and the bench in the repository passes all twelve runs. Of the three pins only
``frame_sync`` changes in every run. ``status[0]`` and ``status[1]`` end a timed value in
the ``config`` run alone, where the shortest was ``status[0]`` low for two lines.

Memory fault injection
----------------------

The bench cannot reach inside the chip, so a memory fault comes through the macro's
simulation model. ``signoff/taikodrum.toml`` names ``tb/sram_fault_model.sv`` as the model
of ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. It wraps the kit's behavioural core, which it
references in the PDK, and passes every pin through unchanged except port B's read data.
Each copy finds its bank from its own instance name (``g_bank[3]`` in the RTL,
``g_bank\[3\]`` in a netlist). When ``fault_bank`` in ``taikodrum_tb_pkg`` names that
bank, a port B read made with BIST_EN high at ``fault_address`` returns bit ``fault_bit``
as ``fault_value``. With ``fault_bank`` at -1, its default, the model behaves as the
kit's. The same model serves the RTL runs, coverage, mutants and both netlists of gatesim.

The ``mbist`` run injects one stuck cell into each macro in turn and reads MBIST_STAT
through the TAP. Loading MBIST_STAT ends an unfinished run, so each pass is read soon
after its cell has been compared, and the last one after a whole march:

=====  ======  ===  =====  ==========================  ===================================
Macro  Word    Bit  Stuck  Found by                    MBIST_STAT expected
=====  ======  ===  =====  ==========================  ===================================
0      5       3    1      r0 of the second element    busy 0, done 0, fail bit of macro 0
1      42      8    0      r1 of the third element     busy 0, done 0, fail bit of macro 1
2      79      13   1      r0 of the second element    busy 0, done 0, fail bit of macro 2
3      116     18   0      r1 of the third element     busy 0, done 0, fail bit of macro 3
4      153     23   1      r0 of the second element    busy 0, done 0, fail bit of macro 4
5      190     28   0      r1 of the third element     busy 0, done 0, fail bit of macro 5
6      227     1    1      r0 of the second element    busy 0, done 0, fail bit of macro 6
7      264     6    0      r1 of the third element     busy 0, done 1, fail bit of macro 7
=====  ======  ===  =====  ==========================  ===================================

Every other fail bit must read 0. The fault-free march that follows must read done 1
and no fail bit, which shows that a new request clears the fail bits of the last pass.

Gate-level scan capture and memory BIST
---------------------------------------

Two simulations run on the netlist that ``scripts/final_netlist.tcl`` writes from the
final database (``FINAL_DB``), with the kit's cell models and the macro model of
``signoff/taikodrum.toml``. They are part of ``make signoff-own`` (``gatesim.mk``) and
use Icarus, the one simulator here that reads SDF. The scan capture runs without delays
and at each SDF corner. The BIST runs all nine cases below without delays and the good
case at each SDF corner.

The scan capture (``scripts/scan_capture.sv``) takes its registers from the chain list of
the scan stage. ``scripts/scan_probes.tcl`` finds each one in the database, checks that
it is a muxed-D scan flip-flop, gives its domain from the clocks that reach its clock pin
under ``constraints/func.sdc``, and writes the hierarchical references through which the
bench reads its D, Q and clock pins. With ``test_mode`` at 1, the TAP held in reset and
every macro filled with known words, each pattern is treated as follows:

#. The pattern is shifted in at 25 MHz, and every register must then hold the bit that
   its place in the chain list calls for.
#. ``scan_en`` falls and ``vid_d`` takes a random value. The D pin of every register is
   read 1 ns before the next rising edge of ``raster_clk``, which captures.
#. The expected value is that D, except where the register's clock pin stayed low
   through the capture, as behind a clock gate whose enable is off.
   Such a register must keep its loaded bit.
#. Every register's Q must equal the expected value, and the next shift must bring it out
   on ``dac_d[7:0]`` in chain order.

The patterns are all zeros, all ones, a checkerboard over chain and position, and two
random ones. A run fails on any mismatch and on any D that is not 0 or 1.

The BIST run (``scripts/mbist_netlist.sv``) drives the pins only. The BIST sequencer has
no reset and leaves any power-up state on its own, which a four-state simulation cannot
show from X, so random bits are first shifted into every chain in place of the power-up
state. Then ``rst_n`` and ``trst_n`` are pulsed, MBIST_STAT must read all zeros, and
MBIST_RUN is loaded with 0 and then 1. MBIST_STAT is read 10,320 raster cycles after
that Update-DR and must show busy 0, done 1 and the expected fail bits. A stuck cell is
placed as in the ``mbist`` run of the testbench (word 37m + 5, bit (5m + 3) mod 32, stuck
at 1 in even macros m and at 0 in odd ones).

=====================  ==============================================  ===========================
Run                    Macro model                                     MBIST_STAT expected
=====================  ==============================================  ===========================
good                   no fault                                        done 1, no fail bit
fault in macro m       stuck cell in macro m, for each m from 0 to 7   done 1, fail bit m alone
=====================  ==============================================  ===========================

Simulation models
~~~~~~~~~~~~~~~~~

The models are prepared in the build folder, and no kit file is changed:

* Without SDF, the specify blocks of the cell models are removed and every flip-flop Q
  gets 0.1 ns, as in the scan shift simulation. With SDF, only the edge-sensitive
  ``ifnone`` paths that Icarus rejects are removed and the rest of each specify block
  stays.
* The kit's behavioural macro core changes its read data on the clock edge. Its read
  data is delayed by 1.0 ns without SDF and by the Liberty clock to output with SDF (7.41
  ns slow, 2.72 ns fast), because otherwise the registers that the macro feeds can take
  the new word on the same edge.
* Icarus has no unpacked structs, so the benches compile only the four fault variables
  of ``tb/taikodrum_tb_pkg.sv``, which the macro model reads.
* Icarus cuts SDF port paths at every dot, escaped or not, so ``scripts/plain_names.py``
  rewrites every escaped name of the netlist, the SDF and the references as a plain
  identifier, and fails if two names would meet.

SDF
~~~

``scripts/write_sdf.tcl`` writes SDF from the final database with the sign-off SPEF of
the corner, one corner a session, in the ``func`` mode. ``scripts/icarus_sdf.py`` keeps
what Icarus can annotate, and an SDF run fails on any SDF error that Icarus reports.

==========================================  ===========================================================
Part of the SDF                             Annotated
==========================================  ===========================================================
cell delays (IOPATH) of standard cells      yes, the unconditioned entry of each arc, except from an
                                            input that shares its net with another input of the cell,
                                            where Icarus finds no path (one in the final netlist)
cell delays of the I/O pads                 yes, except the enable path of ``tdo``, which the kit's
                                            model of the tri-state pad does not have
conditional entries (COND)                  no, Icarus does not parse their conditions
macro clock to output                       no, Icarus does not parse bus-bit ports, and the model has
                                            no paths (the read delay above stands in)
wire delays (INTERCONNECT)                  no, they add about a quarter of an hour of CPU to each run
timing checks                               no, Icarus does not check timing
==========================================  ===========================================================

Without wire delays the clock trees keep their cell delays but not their wire delays,
so the annotated runs show the cell part of the clock skew only.

Bad inputs
~~~~~~~~~~

``make own-bad`` runs each of these on the stitched netlist, and each must fail:

==============================================  ==============================================
Bad input                                       Failure
==============================================  ==============================================
chain list with the first two registers of      the loaded bits and the captured values do not
chain 0 swapped                                 match the chain list
BIST run with a stuck cell in macro 3 that      MBIST_STAT shows the fail bit of macro 3
expects the fail bit of macro 4
SDF with escaped names on the plain netlist     Icarus reports SDF errors
==============================================  ==============================================

Design review
=============

The plan was reviewed against the requirements before design work started, with only the
requirements and the plan at hand. Concrete cases were worked through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A fault was kept only where a
failing case could be shown, and the plan was corrected for each case in the table. The
DR cases come from that review and SR-1 to SR-4 from a second review of the corrected
plan. SR-5 to SR-8 come from a review of the servo's decision rule when it was changed.
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 29 18 8

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The die could not hold the east pad row. 29 east pads need 2,320 um, but a
       2,920 um die leaves 2,280 um once the bond pad, seal-ring offset and I/O cell are
       counted at each end. The ring depth is about 355 um, not 300 um.
     - high
     - Ring depth derived as 355 um and die as 3,030 um. One IOVDD and IOVSS pair moved
       from east to north, leaving 27 east pads (2,160 um of a 2,390 um row).
     - CI floorplan check of pad and filler width per side, pad-ring stage; passes on
       the final database of run fourth_route
     - checked
   * - DR-2
     - An unreset TAP took over the video path. With ``trst_n`` never asserted, the
       instruction register powers up at random, so EXTEST can drive the DAC pins or
       BIST can switch the macros to their BIST ports. ``tdo`` on a two-state pad also
       breaks IEEE 1149.1.
     - high
     - The board drives ``trst_n`` low at power-on (changed by SR-3). Boundary-scan
       select and BIST request act only under their own instruction. ``tdo`` uses
       ``sg13g2_IOPadTriOut16mA`` and is driven only in the shift states from falling
       ``tck``.
     - four-state reset simulation, ``+test=jtag``; in run fourth_route the first passes on
       the final netlist and the second on the RTL
     - checked
   * - DR-3
     - The power virus could not be driven from the pins. 4:2:2 input carries one chroma
       pair per two pixels, so chroma cannot reverse hue every pixel at the filters.
     - high
     - The virus loads a matrix whose U and V rows take luma, so luma alternating each
       pixel reaches the filters as opposite full-saturation hues. Candidate patterns
       are compared by netlist power.
     - ``+test=virus``, power of candidate patterns in runs/
     - fixed
   * - DR-4
     - BIST_EN came straight from a TAP register. It could change within one cycle of a
       macro access, and it switches port A between ``vid_clk`` and ``raster_clk`` with a
       possible runt pulse.
     - medium
     - The TAP bit is only a request, synchronized into the raster domain. A sequencer
       holds MEN and BIST_MEN low for three cycles on each side of the ``bist_enable``
       change.
     - assertions in each macro wrapper in every bench run, ``+test=mbist``, sign-off
       timing in ``mbist`` mode, and the gate-level BIST run through the TAP, all passing
       in runs release_run, mux_clean_build and third_release_run
     - checked
   * - DR-5
     - Scan shift asserted the domain resets. The reset synchronizers are scanned, so
       the first 0 that reaches a last stage resets its domain and clears the chains in
       flight.
     - medium
     - The reset wrapper passes the ``rst_n`` pad to the domain resets while
       ``test_mode`` is 1.
     - scan shift simulation through every chain on the final netlist; passes in run
       fourth_route
     - checked
   * - DR-6
     - The ``frame_sync`` and ``status`` outputs missed their budget. 4.7 ns are
       available, and clock pad 0.18, branch buffer 0.20, clock to output 0.39, mux 0.41
       and pad into 5 pF 3.62 ns leave a slack of -0.12 ns.
     - medium
     - The registers are clocked from one buffer beside the ``raster_clk`` pad, ahead of
       the tree, and the outputs are timed in one raster cycle. Three ways tried in run
       one_cycle_outputs missed by 0.16 to 0.24 ns at the clock tree stage, because the
       board driver and the output pad alone take 3.93 ns. The receiver's uncertainty is
       in the integration notes.
     - sign-off timing; the miss is in the pending list
     - open
   * - DR-7
     - A configuration update could be torn. A transfer at output frame start falls in
       input blanking, when packets arrive, so a matrix update could be split across two
       output frames.
     - medium
     - The shadow set is committed at the end of input blanking, sent by toggle
       handshake and applied at the next output frame start.
     - ``+test=config``, sign-off crossings check
     - fixed
   * - DR-8
     - Pre-emphasis after the clip overflowed the DAC code. The FIR (-a, 1 + 2a, -a) on
       1000, 200, 900 gives -175 at a = 0.25, which wraps to 849.
     - medium
     - Saturation to 0 to 1023 after the FIR sum. Latency is now 26 to 27 cycles.
     - ``+test=virus`` and ``+test=workload`` against the reference model
     - fixed
   * - DR-9
     - Clock buffers would fail as a region. A grid that just meets 2% at 1.25 times the
       virus power leaves a central band between 1.5% and 2%, where the interpolators'
       leaf buffers sit.
     - medium
     - Grid sized for 1.5% per rail over standard-cell regions and 2% elsewhere. The ECO
       handles only local hot spots.
     - clock-buffer drop script on the sign-off IR map; 0.59% (VSS) at 1.25 times the
       power in run fourth_route
     - checked
   * - DR-10
     - The read-to-DAC latency could not be seen at the pins, because no port marks when
       a read address is issued.
     - medium
     - An RTL assertion checks the latency from the first read of each active line. The
       limits keep only the line time (3,520 cycles).
     - the assertion in every bench run; with one stage added to the pre-emphasis
       pipeline, a trial outside the repository, it failed in every run
     - checked
   * - DR-11
     - The interpolator estimate covered little more than its multipliers. With adders,
       delay lines and pipeline registers it is about 14,000 cells at 4 taps, and the
       chip about 35,500.
     - low
     - Estimates corrected and the interpolator synthesized alone at 3 to 6 taps.
       ``TAPS`` = 6 was chosen at the first whole-chip synthesis, which gave 34,065
       logic cells against 28,568 at 4 taps.
     - synthesis statistics in runs/interp_taps.rst; 34,066 logic cells in the
       sign-off runs of release_run, mux_clean_build and third_release_run
     - checked
   * - DR-12
     - A servo correction could remove ``frame_sync`` for a frame. A correction on any
       blanking line can drop output line 1 or change the vertical sync length.
     - low
     - Repeat or drop only on the last vertical-blanking line before active video.
     - ``+test=servo``
     - fixed
   * - DR-13
     - The macro block did not fit its region. Four rows, two channels and the gap need
       1,881.5 um, but the table gave 1,880 um, overlapping row 1 with channel A. The
       sign-off utilization divides by the whole core.
     - low
     - Block y 200 to 2,082 um with rows snapped to the row grid. Utilization is taken
       over the core less the keep-out, by a project script.
     - CI floorplan check of macro boxes, ``check_placement``, and
       ``scripts/check_floorplan.tcl`` on the final database (54.2% in run mux_clean_build)
     - checked
   * - SR-1
     - The raster side did not know where an input frame starts. After reset or a missed
       frame, output line FA could show any input line, for example the fourth, and
       nothing brought the picture back to its first line.
     - high
     - The writer records the frame base F at the first active line of each input frame
       and sends it with a frame-start toggle. Output active line j reads index F + j.
     - ``+test=servo``, ``+test=workload``
     - fixed
   * - SR-2
     - Scan capture was untimed. With ``scan_en`` held at 1 by case analysis and the
       domains kept in asynchronous groups, no capture path between former domains on
       ``scan_clk`` was checked.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free and time all ``scan_clk``
       registers without asynchronous groups at both corners.
     - sign-off timing in ``shift`` mode, and the gate-level capture cycle
       (``scripts/scan_capture.sv``) across both former domains, passing on the final
       netlists of runs release_run, mux_clean_build and third_release_run without
       delays and with SDF at the slow and fast corners
     - checked
   * - SR-3
     - Resetting the TAP from ``rst_n`` breaks IEEE 1149.1 board test. A system reset
       during an interconnect test clears the instruction and the boundary values.
     - high
     - The TAP is reset only by ``trst_n`` and ``tms``. The board drives ``trst_n`` low at
       power-on, which replaces that part of the DR-2 fix. The four-state reset
       simulation pulses both ``trst_n`` and ``rst_n``.
     - four-state reset simulation, ``+test=resets``, ``+test=jtag``
     - fixed
   * - SR-4
     - Fill could land in the reserved corner. Placement and routing blockages do not
       stop the kit's fill scripts, which would place Activ, GatPoly and metal fill where
       mask merge puts the process monitor and fuse bank.
     - medium
     - Every fill step of the GDS stage keeps the keep-out, grown by the fill rules'
       distances, free of all layers below TopMetal1, and the final GDS is checked for
       any shape there. Density passes with the area empty.
     - GDS stage, ``scripts/check_keep_out.py`` (fails the build on a shape in the
       keep-out), run gds_clean
     - checked
   * - SR-5
     - A fast input overwrote lines late in the field. A normal decision at D0 = 6, or a
       drop at D0 = 7, starts the read six lines behind the writer, which leaves 0.09
       line of fast margin at the latest phase. With a 1080p25 input 0.085% fast and
       the decision 0.1 line before the next EAV, output line FA + j showed input line
       j + 8 from j = 227 on.
     - high
     - The read starts at most five lines behind the writer. The normal range ends at
       min(``WIN_HI``, 5), D0 = 6 is always a drop and D0 = 7 a missed frame.
     - ``+test=servo_distance7``, every line of a 1080p25 field from an input 0.085% fast,
       dropped at D0 = 6 at the latest phase
     - fixed
   * - SR-6
     - The stated fast limit of 1/1,124 let a normal frame skip the drop. Between
       1/1,125 and 1/1,124 a normal frame moves D0 by more than one line, so from just
       below 6 it reaches 7 and the frame is missed, about once in 4,900 frames.
     - medium
     - The fast limit is 1/1,125, stated as 0.088% at 1080p25, and 0.13% in 720p.
     - Architecture, section Rate offset, and the Integration notes, section Clocks
     - fixed
   * - SR-7
     - A ``WIN_LO`` of 7 never locked. D0 = 6 was repeated and D0 = 7 is a missed frame,
       in every frame. With a ``WIN_LO`` of 6 a fast input could step from a repeat at
       5 to 7.
     - medium
     - The repeat test counts a ``WIN_LO`` above 5 as 5.
     - ``+test=servo_distance7`` with ``WIN`` 0x57, locked by repeats at D0 = 5
     - fixed
   * - SR-8
     - The lower end of the lead rule gave a repeat. An ISP that starts its line 1
       exactly ``WIN_LO`` + 1 lines before ``frame_sync`` shows D0 = ``WIN_LO`` - 1,
       because the decision comes about 32 raster cycles before its line reaches the pins.
     - low
     - The lead rule starts at min(``WIN_LO``, 5) + 1.05 lines.
     - Interface specification, section Line store and servo
     - fixed

A case is "fixed" where its fix is a rule of the Interface or Verification
specification. It is "in the plan" where the fix is a design measure of the
architecture that has not yet been verified, "checked" where the fix is built and its
check passes on the final layout, and "not built yet" where neither the fix nor its
check exists.

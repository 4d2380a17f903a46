Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic and
needs 26 and 14 of them caught. The first run with a passing bench
(``signoff run signoff/taikodrum.toml --only lock,design,bench,mutants,coverage``, TAPS 4)
caught 20 of 30 and 17 of 20. Each survivor got a better test at the pins:

=========================================================  ==================================
New check                                                  Mutants it catches
=========================================================  ==================================
servo outcome predicted at every decision from D0 counted  write-count synchronizer bit 0
at the pins, exact first active line                       stuck at 1
``+test=test_mode``: video on ``raster_clk``, compared on   pixel clock mux input stuck at 1
``dac_d[19:8]``
MBIST_STAT loaded at 10,190 and 10,330 cycles after the    ``write_phase`` and ``element_gap``
Update-DR                                                  stuck at 1
saturating matrix in the config run, all interpolators     lower saturation constant with
at -1024 and 1023                                          bit 5 inverted
=========================================================  ==================================

The second run (``--only design,bench,mutants`` on the TAPS 6 RTL, 644 s at ``-j 4``)
caught 25 of 30 (4 proved equivalent, 1 set aside) and 18 of 20. The draw over all
modules stays one short of its bar, and the item is open in ``signoff/pending``.

Survivors
---------

No input that the specification allows makes these visible at the pins, as far as the
reasoning below goes. They stay listed, and the design is not changed for them.

=================================================  =============================================
Mutant                                             Why no test at the pins sees it
=================================================  =============================================
``mbist_collar`` fail value inverted               a fault-free macro never mismatches, and video
                                                   access is held off during BIST
``preemph`` ``value3`` never reset                 it loads from a reset register on the first
                                                   edge, and reset lasts 16 raster cycles
``line_store`` ``read_valid`` stuck at 1 (two      the macro output changes only on a read, and the
draws)                                             first video read after BIST overwrites what the
                                                   extra captures took
``csc`` ``step_q`` never reset                     used only while the active flag is high, and the
                                                   first active cycle clears it
``mbist`` ``engine_run`` stuck at 1 into           adds writes during the entry and exit windows to
``bist_wr_en`` (control)                           addresses that the March or the next video line
                                                   write again before any read
``vid_rx`` ``frame_first`` inverted for            the raster side takes the frame base within 3
``frame_base`` (control)                           raster cycles of the toggle, before the write
                                                   count can change at the next EAV
=================================================  =============================================

Third route
-----------

The whole sign-off runs of ``third_route`` drew 24 of 30 caught over all modules (3 proved
equivalent, 1 set aside) and 18 of 20 in control logic; the bar is 85% (26 of 30). Five
survivors are those above. One is new:

=================================================  =============================================
Mutant                                             Why the bench does not see it
=================================================  =============================================
``modulator`` ``partial_sum4`` bit 2 of 24 stuck   the DAC code is the sum and carry shifted
at 1                                               right by ten bits, so forcing bit 2 of the
                                                   sum adds 4 and changes a code only where the
                                                   low ten bits of sum plus carry lie between
                                                   1,020 and 1,023 while bit 2 of the sum is 0,
                                                   and the sample is neither clipped nor a sync
                                                   level; it survived the bench, so no compared
                                                   sample reached that window
=================================================  =============================================

Unlike the others this one can be seen at the pins: a subcarrier, burst and chroma setting
whose products land in that window would show it. No such test was written in this pass,
and the mutant stays listed in ``signoff/pending``.

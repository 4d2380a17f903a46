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
caught 25 of 30 (4 proved equivalent, 1 set aside) and 18 of 20. The whole sign-off runs of
``third_route`` then drew 24 of 30 (3 proved equivalent, 1 set aside) and 18 of 20, with
six survivors in the draw over all modules.

Fault injection
---------------

No bench run made a macro fail, so the fail value of a BIST collar could be inverted
unseen. The macro's simulation model is now ``tb/sram_fault_model.sv``, named under
``[[macro]]`` in ``signoff/taikodrum.toml``. It wraps the kit's behavioural core and, on
the bench's request through ``taikodrum_tb_pkg``, holds one cell of one macro stuck on
port B reads during BIST. The ``mbist`` run injects a cell into each of the eight macros
in turn and reads through the TAP that the fail bit of exactly that macro is set
(``doc/verification.rst`` gives the cells).

The run ``signoff run signoff/taikodrum.toml --only design,bench,coverage,mutants -j 4``
on this bench passed design, bench (12 runs, 33 s of simulation in all)
and coverage, and its mutant check reported::

  PASS  all      86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
  PASS  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The check as a whole failed only on its row in ``signoff/pending``, under which nothing
fails any more.

=======================================  ===============  ========================
Mutant                                   ``third_route``  fault injection run
=======================================  ===============  ========================
``mbist_collar`` fail value inverted     survived         caught by ``test=mbist``
``modulator`` ``partial_sum4`` bit 2     survived         proved equivalent
stuck at 1
``cfg_regs`` ``shadow`` never reset      not drawn        caught by ``test=r720p60``
all modules                              24 of 30         26 of 30
control logic                            18 of 20         18 of 20
=======================================  ===============  ========================

The gatesim check on the same bench (``--only gatesim -j 4``, 615 s, on ``build/flow/1_synth.v``
and the netlist of ``build/flow/7_final.odb``) passed all 24 items, from three random
starts and from all ones. Its ``mbist`` runs read each macro's fail bit alone, as on the
RTL, so the model finds its bank from the escaped instance names of both netlists.

The ``cfg_regs`` mutant was drawn in place of the modulator mutant once the tool had
proved the latter equivalent.

The modulator mutant
~~~~~~~~~~~~~~~~~~~~

Earlier records held that this mutant changes a DAC code where the low ten bits of sum
plus carry lie between 1,020 and 1,023 while bit 2 of the sum is 0, and that a subcarrier,
burst and chroma setting landing there would show it. That window cannot be reached.
Only four of the sixteen rows into the carry-save reduction have bits below bit 2 (the two
lowest Booth rows and the two rows of negation bits), and the final carry row is then 0
in bits 2 to 0 for every input. Bit 2 of the total is therefore bit 2 of the sum, forcing it
to 1 adds 4 without a carry, and bits 23 to 10, the only bits used, never change. No
setting that the specification allows can show it.

This was checked on the RTL with Yosys outside the flow, with every register and input
of ``modulator`` left free::

  read_slang rtl/taikodrum_tables_pkg.sv rtl/carry_save.sv rtl/nco.sv rtl/modulator.sv --top modulator
  hierarchy -top modulator; proc; flatten; opt_clean; async2sync
  sat -seq 1 -verify -prove \sample_lane[0].reduction.carry[2:0] 3'b000 -prove \sample_lane[1].reduction.carry[2:0] 3'b000

The proof passes (``SAT proof finished - no model found: SUCCESS!``), and the same
command with bits 3 to 0 finds a counterexample. The tool's own proof of the mutant took
3 s in the fault injection run, but its log was empty in the ``third_route`` run, where
the mutant stayed a survivor. The figure of 26 therefore rests on that proof finishing.
Where it does not, the draw reads 25 of 30 and falls one short of the bar. In the
``fourth_route`` runs it finished in the first whole sign-off run (26 of 30) and stopped
undecided in a CI run made beside the layout flow, in the second whole run at ``-j 12``
and in a CI run on a quiet machine (25 of 30). Its log then ends after the bounded check
of eight frames. The proof is given 20 s of CPU; run alone with the same command it took
17.8, 18.6 and 23.2 s.

The command's limit is fixed in its own command line (``prlimit --cpu=20`` in each
``proofs/proofN.log.cmd``), and ``patience`` does not raise it. Signoff 1.6d decides the
mutant with another proof in 2.5 to 2.7 s (``Networks are equivalent`` after a bounded check
of eight frames in ``proofs/proof11.log``), and its mutant run on the frozen RTL read 26 of
30 and 18 of 20 in control. Its two tool rows and this proof were taken out, but in three
of the six runs of the mutant check that followed the proof ended without a verdict, each
time with other jobs on the machine: in the whole run on the sixth route's third ECO pass
and in a CI trial the log ends at the bound of eight frames, and in the ECO's whole run on
the seventh route it is empty. The draw then read 25 of 30. The rows ``taikodrum:mutants:all`` and
``taikodrum_ir_eco:mutants:all`` in ``signoff/pending`` therefore name this as a fault of
the command again, and ``scripts/modulator_carry.tcl`` (``make own-modulator-carry``, also
run by ``make ci``) stands in once more. It proves the carry fact above with every input
and register of the modulator free, passes in about 1.5 s, and fails with a counterexample
when asked to prove bits 3 to 0 (``CARRY_BITS=4``, part of ``make own-bad``). It proves the
fact that the mutant's equivalence rests on, not the equivalence itself.

On the release build the proof ended without a verdict in all three whole runs of the
main configuration (the log stops at the bound of eight frames in the first and is empty
in the second and third, the third beside only the DRC and LVS of another run; 25 of 30
each time)
and decided the mutant in 2.96 s in the ECO configuration's whole run (26 of 30).
``patience = 3``, set in the configuration for that build, did not change the limit in the
proof's command line. A CI trial at the release records' commit then decided it (26 of 30).
A second clean build of the release flow (``clean_rebuild``, runs/repeatable_build.rst) ended
at the bound of eight frames again in its whole ``--release`` run, 18 s after the proof
started, and read 25 of 30. The whole run on the chip of ``repeatable_build`` decided it in
2.78 s (``Networks are equivalent``) and read 26 of 30 and 18 of 20. The whole runs of both
configurations on the chips of ``mux_in_channel`` and ``mux_clean_build``
(runs/mux_in_channel.rst) ended it without a verdict again, three with an empty log and one
at the bound of eight frames, and read 25 of 30. Over eighteen runs of the mutant check on
the frozen RTL the proof had then ended without a verdict eleven times, and a release run
of the main configuration, in which nothing may be open, fails whenever it does.

Four more runs followed at commit ded7c71, and one at d4d4a7b. A run of the mutant check alone
(``signoff run signoff/taikodrum.toml --only mutants -j 4``, beside the layout of the
next run) left the proof's log empty and read 25 of 30. In the one-command ``make signoff
SIGNOFF_FLAGS=--release`` of run ``second_release_run`` (runs/second_release_run.rst), the
main configuration's proof stopped after the bound of eight frames and read 25 of 30, and an
hour later the ECO configuration's proof, with the same command line, went on to
``Networks are equivalent`` (3.07 s in the proof's own count, 40 s of wall time after its
command line was written) and read 26 of 30. The proof's own count covers only its last
command, ``dprove``; the limit of 20 s of CPU counts the whole command line, the reading of
the design and the ``&lcorr`` and ``&scorr`` passes over its sequential logic included, and
was not raised by ``patience``. A second release run of the main configuration on the same
build then left the proof's log empty again, with only its own jobs on the machine, and read
25 of 30. A CI trial of ``.ci/run`` on a clean clone at d4d4a7b, whose RTL and bench are
the same, stopped at the bound of eight frames and read 25 of 30.

The proof's inputs were compared across the build of ``second_release_run``: the design
that the command writes for its proofs (``proofs/proof.blif``) is the same byte for byte in
the main configuration's first release run (undecided) and the ECO configuration's
(decided), and the reference AIG (``proofs/proof.aig``) differs between them only in the
date that ABC writes into its comment. The command deletes each mutant's own design
(``proof11.blif``) after the proof, so that file was not compared. Over twenty-three runs
the proof had then ended without a verdict fifteen times.

In run ``third_release_run`` (runs/third_release_run.rst), ``make -j3 signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release GATESIM_JOBS=11`` from a clean clone at 73acb42,
whose RTL and bench are again the same, the proof ended with ``Networks are equivalent``
in both configurations' release runs (2.37 s and 3.15 s in its own count, 19 s and 25 s of
wall time), each draw read 26 of 30 and 18 of 20, and both configurations gave SIGNOFF
PASS. A CI trial of ``.ci/run`` on a clean clone at f725ad3 (13 minutes) then decided it
too (2.68 s, 26 of 30). Over twenty-six runs the proof has ended without a verdict fifteen
times, so the rows in ``signoff/pending`` stay, although nothing failed under them in these
runs.

Survivors
---------

For each survivor the question was which input that the specification allows makes it
visible at the pins. None was found. They stay listed, and the design is not changed for
them.

====================================================  =============================================
Mutant                                                Why no allowed input shows it
====================================================  =============================================
``preemph`` ``value3`` never reset                    it loads from a reset register on every edge,
                                                      and ``rst_n`` must stay low for 16 running
                                                      raster cycles, so it is 0 when reset ends
``line_store`` ``read_valid`` stuck at 1 (bank 4)     the register beside the macro then also takes
and ``read_enable`` stuck at 1 into ``read_valid``    port B's output when no video read was made,
(bank 0)                                              which after BIST is the last March read. Every
                                                      active line reads its first word before the
                                                      sequencer uses that register, and outside the
                                                      active window the modulator takes no chroma
                                                      and no luma
``csc`` ``step_q`` never reset                        used only while the active flag is high, and
                                                      the first active cycle after reset or blanking
                                                      restarts it
``mbist`` ``engine_run`` stuck at 1 into              adds writes of the current background in the
``bist_wr_en`` (control)                              entry and exit windows, to an address that the
                                                      March or the next input line writes again before
                                                      any read. The picture is undefined until the
                                                      first frame after the exit window
``vid_rx`` ``frame_first`` inverted for               the frame base then follows the write count,
``frame_base`` (control)                              which changes only at the next EAV, and the
                                                      raster side takes it within 3 raster cycles of
                                                      the toggle. A toggle sent while the raster
                                                      domain is in reset is dropped, so only a
                                                      ``raster_clk`` stopped for most of a line
                                                      while the chip runs would show it, which the
                                                      specification does not describe
====================================================  =============================================

What was not run: the mutants were not repeated on the netlists, and the other survivors
were not searched by a formal tool.

Clock-gated RTL
---------------

The clock-gated RTL of the first gating attempt (runs/clock_gating.rst) draws a new set.
In the CI trial of its commit the draw over all modules read 24 of 30, below the bar of
26, and the control draw 17 of 20. Besides four survivors that earlier draws also had
(``preemph`` ``value3`` and ``csc`` ``step_q`` never reset, ``read_valid[4]`` and
``read_enable[0]`` stuck at 1), two new ones survive in ``cfg_regs``:

====================================================  =============================================
Mutant                                                Why the bench cannot see it
====================================================  =============================================
``g_committed[3].value`` never reset                  the working set loads only on a commit's
                                                      request, and that commit has already loaded
                                                      the committed set from the shadow set, so the
                                                      committed set's reset value never reaches an
                                                      output
``g_committed[20].value`` bit 11 stuck at 0           not detected by the locked bench; whether the
                                                      specification allows a phase word that would
                                                      show it was not examined
====================================================  =============================================

The control draw's new survivor holds the enable of a line-store word gate at 1 (the reset
term of ``g_bank[7].u_word_gate`` stuck), which only stops the gating and changes no
output. The bench is locked, so these stay in and are listed in ``signoff/pending``.

The record run of the second gating attempt (run second_gating_build, commit c80087f),
whose receiver keeps its multiplexers, read 23 of 30 over all modules. Its survivors were
``preemph`` ``value3`` and ``csc`` ``step_q`` never reset, ``read_valid[4]`` stuck at 1,
the two ``cfg_regs`` mutants above, and the ``modulator`` ``partial_sum4`` mutant, whose
proof ended without a verdict in that run (the ``tool:`` row of ``signoff/pending``).

The record run of the third gating attempt (run third_gating_build, commit 39cc976, whose
RTL is that of c80087f) read 24 of 30 over all modules and 17 of 20 in control logic.
This time the command's proof decided the ``modulator`` ``partial_sum4`` mutant (one of
three proved equivalent), so every miss of the bar is a survivor:

========================================================  ==================================
Survivor                                                  Earlier draws
========================================================  ==================================
``preemph`` ``value3`` never reset                        release 1.2 and both gated draws
``csc`` ``step_q`` never reset                            release 1.2 and both gated draws
``line_store`` ``read_valid[4]`` stuck at 1               release 1.2 and both gated draws
``line_store`` ``read_enable[0]`` stuck at 1              release 1.2 and the first gated draw
``cfg_regs`` ``g_committed[3].value`` never reset         both gated draws
``cfg_regs`` ``g_committed[20].value`` bit 11 stuck at 0  both gated draws
========================================================  ==================================

Register 20 is ``cfg_phase``. The two ``cfg_regs`` survivors come with the gated RTL, and
with them the draw stays below the bar of 26 whatever the proof does. The bench is locked
and the design is not changed to remove a mutant, so the gated chip cannot pass a release
run's mutant bar; both configurations list it in ``signoff/pending``.

Servo and configuration repair
------------------------------

The record run of ``repair_build`` (RTL of eb9ef31) drew 30 mutants over all modules and
caught 23 (3 others proved equivalent, 1 set aside), and 17 of 20 in control logic.

=========================================================  ==========================================
Survivor                                                   Why no run catches it
=========================================================  ==========================================
``preemph`` ``value3`` never reset                         loaded from a reset register on every edge,
                                                           and the clock runs through reset
``csc`` ``step_q`` never reset                             set by the first active cycle of each line
``line_store`` ``read_valid[4]`` stuck at 1                the word register loads the macro's held
                                                           output, which only a read changes
``line_store`` ``read_enable[0]`` stuck at 1 in            as above for bank 0
``read_valid``
``cfg_regs`` ``g_committed[3]`` never reset                the working set loads only after a commit
                                                           has loaded the committed set
``cfg_regs`` ``level_frame`` stuck at 1 in the load of     the phase then loads up to about twenty
``g_working[20]`` (``NCO_PHASE``)                          cycles early, while no line start reaches
                                                           the NCO, and it is read only at a line start
``modulator`` ``partial_sum4`` bit 2 stuck at 1            equivalent by the carry fact above; the
                                                           command's proof ended without a verdict
=========================================================  ==========================================

``g_committed[20]`` bit 11 stuck at 0, a survivor of the previous draw, is caught by
``config_frame``, which writes ``NCO_PHASE`` = 0x2B45. The ``level_frame`` mutant comes
with the stage-by-stage load of the working set. The bar of 26 is not met, and
``signoff/pending`` lists the figure.

The mutant check alone was run again on the same sources with signoff 1.6d (``signoff run
signoff/taikodrum.toml --only mutants -j 10``, 21 minutes), to try the ``tool:`` row once
more. The draw, the verdicts and the survivors were those above: 23 of 30 and 17 of 20,
and the ``modulator`` ``partial_sum4`` proof, still under ``prlimit --cpu=20``, again left
an empty log and no verdict. The hot-spot configuration's record run had ended the same
way. The row stays.

Servo margin repair
-------------------

The record run of ``margin_build`` (RTL of f26a6cb) drew 30 mutants over all
modules and caught 23 (3 others proved equivalent, 1 set aside), and 17 of 20 in control
logic. The seven survivors are those of ``repair_build`` above; the changes of
``line_store`` for the servo margin brought none. The command's proof of the
``modulator`` ``partial_sum4`` mutant ended without a verdict again, in the record run and
in a run of the mutant check alone on the same sources (``signoff run
signoff/taikodrum.toml --only mutants -j 4``, 51 minutes), so the ``tool:`` row stays. On
the same RTL, the record run of the build's first pass and a fresh-clone trial of the CI
test on commit 24a76a1 had that proof decide the mutant equivalent, and read 24 of 30.

The record run of ``antenna_build`` and a run of the CI checks (``--only
lock,design,bench,coverage,mutants -j 4``, 51 minutes for the mutants) on the same RTL drew
the same seven survivors, and the modulator proof ended without a verdict in both; so did
the record run of that build's hot-spot configuration. The six
survivors other than the modulator mutant are changes that no run of the bench catches,
and each still wants a better test. ``signoff/pending`` lists them under the mutant bar, and
the proof's fault under a row of its own, ``modulator-proof``.

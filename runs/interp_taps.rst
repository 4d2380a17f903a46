Interpolator size against TAPS
==============================

The interpolator (``interp``) was synthesized alone at each accepted ``TAPS`` setting to
measure the cost of one tap per phase before the first synthesis of the whole chip. Each
run maps to the slow Liberty (1.08 V, 125 C) with the unit script:

.. code-block:: sh

   UNIT_TOP=interp UNIT_PARAMS="TAPS=4" UNIT_OUT=build/datapath/synth/t4 \
       yosys -c flow/synth_unit.tcl

Logic cells exclude buffers, delay cells and ties. The netlists contain no buffer and one
``sg13g2_tiehi`` at every setting.

Results
-------

======  ===========  =========  =========  ==============
TAPS    Logic cells  All cells  Registers  Area (um\ :sup:`2`)
======  ===========  =========  =========  ==============
3       9,298        9,299      579        114,306
4       11,900       11,901     578        139,621
5       13,063       13,064     646        155,520
6       16,001       16,002     667        187,265
======  ===========  =========  =========  ==============

A least-squares fit gives 2,127 logic cells and 23,478 um\ :sup:`2` per tap. The steps
are uneven because the Booth rows that are zero in all four phases of an output lane are
left out, and the 5-tap tables have many small or zero outer coefficients.

The first version used plain signed multipliers, one product register per tap and an
adder tree after them. It measured 11,252, 14,411, 17,988 and 21,029 logic cells at 3 to
6 taps (3,291 a tap by the same fit). The present form codes each coefficient in
radix-4 Booth digits selected by the input step, offsets the pixel to x + 1024 so that
no row is sign extended, and reduces all rows of an output lane in one carry-save tree
whose two vectors are registered. This saves 17% of the cells at ``TAPS`` = 4 and 35%
of the cost per tap. The same row coding was applied to the matrix of ``csc`` and to
the quadrature products of ``modulator``, whose figures include ``nco``.

=============  ===================  ==================  =========
Unit           Logic cells, before  Logic cells, after  Registers
=============  ===================  ==================  =========
``csc``        7,226                5,476               389
``modulator``  5,843                4,975               483
``preemph``    1,234                1,234               148
=============  ===================  ==================  =========

Timing at TAPS = 4
------------------

OpenSTA on the ``TAPS`` = 4 netlist at the slow corner, with an ideal 10.0 ns clock and
0.5 ns input delay on the data inputs, reports a worst slack of -19.60 ns. Three
unbuffered nets of the tap-select decode carry almost all of it:

.. code-block:: text

   7.400    8.405 ^ _11655_/Y (sg13g2_a21oi_1)
  10.442   18.847 v _11656_/Y (sg13g2_nand2_1)
   6.527   25.375 ^ _11657_/Y (sg13g2_inv_1)

After ``repair_design`` in OpenROAD with a fanout limit of 8 (970 buffers, no
placement and no wire load), the worst path runs from ``pix_tim[3]`` through the
active-start decode and a Booth row into a carry-save register and arrives at 4.68 ns.
The worst register-to-register path arrives at 4.64 ns, so every stage has about 5 ns
left for scan flops, OCV, uncertainty and wires. The same check puts the worst
register-to-register path of ``modulator`` at 6.15 ns, in the 32-bit phase accumulator.

Not checked
-----------

No placement, clock tree or parasitics were used, and the fast corner was not run. The
cell counts do not include scan replacement.

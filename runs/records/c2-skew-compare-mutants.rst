=====================================================
C2: the SKEW spread's compares against both benches
=====================================================

A probe of commit a904564, run by hand outside the sign-off checks. The
``SKEW`` spread in ``cre_align`` (``rtl/cre_align.sv``, lines 354 to 362) is
a tree of compares: pairs of sources, then quads, then all eight, one for
the most and one for the least advanced source at each stage. Each row is
one compare with the same input on both arms (in the pair and quad loops,
for every index at once), planted in a copy of the RTL:

- the main bench (``tb/cre_top_tb.sv``), all twelve runs at seed 1, built
  in Verilator with the bench build's options and ``-O0``;
- the ``SKEW`` bench (``tests/skew_tb.sv``) through
  ``checks/skew_bench.py`` in Icarus.

A run that does not end in ``BENCH PASS`` catches the change.

.. list-table::
   :header-rows: 1
   :widths: 8 50 21 21

   * - Line
     - Change
     - Main bench
     - ``SKEW`` bench
   * - 354
     - ``high_pair[p]`` always ``high_in[2*p]``
     - passes
     - fails (source 1 ahead, mask 0xFF)
   * - 354
     - ``high_pair[p]`` always ``high_in[2*p+1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
   * - 355
     - ``low_pair[p]`` always ``low_in[2*p]``
     - fails (``regs``)
     - fails (source 1 behind)
   * - 355
     - ``low_pair[p]`` always ``low_in[2*p+1]``
     - passes
     - fails (source 0 behind)
   * - 358
     - ``high_quad[q]`` always ``high_pair[2*q]``
     - passes
     - fails (source 2 ahead)
   * - 358
     - ``high_quad[q]`` always ``high_pair[2*q+1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
   * - 359
     - ``low_quad[q]`` always ``low_pair[2*q]``
     - passes
     - fails (source 2 behind)
   * - 359
     - ``low_quad[q]`` always ``low_pair[2*q+1]``
     - fails (``regs``)
     - fails (source 0 behind)
   * - 361
     - ``high_all`` always ``high_quad[0]``
     - passes
     - fails (source 4 ahead)
   * - 361
     - ``high_all`` always ``high_quad[1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
   * - 362
     - ``low_all`` always ``low_quad[0]``
     - passes
     - fails (source 4 behind)
   * - 362
     - ``low_all`` always ``low_quad[1]``
     - fails (``regs``)
     - fails (source 0 behind)

The main bench passes on six of the twelve, those that keep source 0 in
the running for the most advanced and source 1 for the least at every
stage: in the ``SKEW`` values that it checks (``stalls``, ``errors``,
``regs``), source 0 leads and source 1 is among those behind. The ``SKEW``
bench fails on all
twelve, each at the first source that the compare drops. The last change
of line 362 is the sign-off fault ``skew_low_half``
(``tests/faults/skew_low_half.patch``).

The main bench is locked, and extra benches do not count at a release, so
a release's mutant draw that falls on one of the six would count it as a
survivor.

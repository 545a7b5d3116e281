======================================================
C2: the SKEW spread's compares against the top's bench
======================================================

Two probes, run by hand outside the sign-off checks. The ``SKEW`` spread in
``cre_align`` (``rtl/cre_align.sv``, lines 354 to 362) is a tree of
compares: pairs of sources, then quads, then all eight, one for the most
and one for the least advanced source at each stage. Each row is one
compare with the same input on both arms (in the pair and quad loops, for
every index at once), planted in a copy of the RTL of 1.1, which no commit
since has changed. A run that does not end in ``BENCH PASS`` catches the
change.

- First probe, at commit a904564: the main bench (``tb/cre_top_tb.sv``) as
  it was then, all twelve runs at seed 1, built in Verilator with the bench
  build's options and ``-O0``; and the extra ``SKEW`` bench of that commit
  (``tests/skew_tb.sv``, one run, later removed) in Icarus.
- Second probe, at commit ed5aa79: the main bench with its ``SKEW`` sources
  case (the end of ``+test=regs``: under the masks 0xFF, 0xF0 and 0x0F,
  each enabled source in turn alone 3 chunks behind, then alone 5 ahead),
  all twelve runs at seed 1, built the same way. On the unchanged RTL all
  twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 6 38 18 18 20

   * - Line
     - Change
     - Main bench, a904564
     - ``SKEW`` bench, a904564
     - Main bench, ed5aa79
   * - 354
     - ``high_pair[p]`` always ``high_in[2*p]``
     - passes
     - fails (source 1 ahead, mask 0xFF)
     - fails (``regs``: reads 0x00000000 for 0x00050005)
   * - 354
     - ``high_pair[p]`` always ``high_in[2*p+1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
     - fails (``window``, ``regs``)
   * - 355
     - ``low_pair[p]`` always ``low_in[2*p]``
     - fails (``regs``)
     - fails (source 1 behind)
     - fails (``regs``)
   * - 355
     - ``low_pair[p]`` always ``low_in[2*p+1]``
     - passes
     - fails (source 0 behind)
     - fails (``regs``: reads 0x00000000 for 0x00030003)
   * - 358
     - ``high_quad[q]`` always ``high_pair[2*q]``
     - passes
     - fails (source 2 ahead)
     - fails (``regs``: reads 0x00000000 for 0x00050005)
   * - 358
     - ``high_quad[q]`` always ``high_pair[2*q+1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
     - fails (``window``, ``regs``)
   * - 359
     - ``low_quad[q]`` always ``low_pair[2*q]``
     - passes
     - fails (source 2 behind)
     - fails (``regs``: reads 0x00000000 for 0x00030003)
   * - 359
     - ``low_quad[q]`` always ``low_pair[2*q+1]``
     - fails (``regs``)
     - fails (source 0 behind)
     - fails (``regs``)
   * - 361
     - ``high_all`` always ``high_quad[0]``
     - passes
     - fails (source 4 ahead)
     - fails (``regs``: reads 0x00000000 for 0x00050005)
   * - 361
     - ``high_all`` always ``high_quad[1]``
     - fails (``window``, ``regs``)
     - fails (source 0 ahead)
     - fails (``window``, ``regs``)
   * - 362
     - ``low_all`` always ``low_quad[0]``
     - passes
     - fails (source 4 behind)
     - fails (``regs``: reads 0x00000000 for 0x00030003)
   * - 362
     - ``low_all`` always ``low_quad[1]``
     - fails (``regs``)
     - fails (source 0 behind)
     - fails (``regs``)

At a904564 the main bench passed six of the twelve, those that keep source
0 in the running for the most advanced and source 1 for the least at every
stage: in the ``SKEW`` values that it checked (``stalls``, ``errors``,
``regs``), source 0 led and source 1 was among those behind. With the
sources case, the main bench fails on all twelve; the six that it passed
before fail at the sources case's first read after the dropped source
alone trails (0x00030003) or alone leads (0x00050005). The last change of
line 362 is the sign-off fault ``skew_low_half``
(``tests/faults/skew_low_half.patch``), which the faults check plants and
on which the main bench's ``regs`` run must fail.

Since the main bench counts at a release, a release's mutant draw that
falls on one of the twelve is caught by that bench.

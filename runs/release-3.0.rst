Release 3.0
===========

Release 3.0 folds release 2.2's ``script_done`` fix into the sources (e9793b6) and mends
two packer faults that show only while the FIFO is full (2c194cc).

The packer's stage after the pick reads the picked source's length and template line. It
holds while beat 0 of a flit waits for FIFO room, and a source became idle as soon as its
last TLP was picked, so the script engine could hand it the next burst and the held TLP
was laid out with the new burst's fields (a TLP lost, a wrong length, the next burst's
template lines, or another source's lanes overwritten). A source now stays busy while that
stage holds one of its TLPs. The sources also counted their gap in the cycles in which the
packer stalled, so the first TLP after a wait could start one beat after the last. The gap
and the early offer now count only the cycles in which the packer advances.

The script engine's unit test gained the cases (1937fb9). On the RTL before the mend it
fails with 325 errors:

.. code-block:: text

   ERROR at cycle 61099: lost TLP, case ...: source 3 burst 0 has 66 TLPs, expected 67
   ERROR at cycle 91433: wrong length, case ...: source 0 burst 0 TLP 7 has 6 dwords, expected 3
   ERROR at cycle 181866: wrong template line, case ...: dword 8 is line 25 dword 0, expected line 17 dword 0
   ERROR at cycle 556689: gap not kept, case gap across a wait, gap 2: ... starts 1 cycles after the last

After the mend it passes (1,463,434 dwords checked, 0 errors), with the other unit tests
and the twelve bench runs (TX and RX 8.0 pclk per flit), in a working tree equal to
2c194cc.

Layout
------

A trial layout of the mended RTL, made before the commit, gave setup +52.4 ps and hold
+14.0 ps in sign-off's slack and electrical checks (``make signoff-quick``, both PASS).

The clean ``make signoff`` of 2c194cc (fresh clone, empty build, 8 threads) built the
layout to GDS and the views and then stopped in ``make check-clocks``:

.. code-block:: text

   mode     clock          sinks  insertion    skew
   func     core_clk        4337      248.8     9.1
   func     pclk            9348      314.2    30.3
   capture  core_clk_occ    4337      288.2     9.1
   capture  pclk_occ        9348      353.6    30.3
   FAIL capture pclk_occ: insertion 353.6 ps over 350 ps at u_replay_store.lane_bank[0][2]$_DFFE_PP_/CLK

Release 2.1's ``pclk`` capture insertion was 344.0 ps, 6.0 ps under the limit, and the new
placement of the same tree lands 3.6 ps over it. Release 3.0 is therefore not signed off.
The clock tree stage must shorten the ``pclk`` tree (its latest sinks are the replay
store's lane banks) before the sign-off can be run again. The own checks after
``check-clocks``, the sign-off with ``--record`` and the release run were not completed.
A sign-off run without ``--record`` on that build (``signoff run signoff/flit_dll.toml -j 8``)
had passed 23 checks when this record was written (lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, slack, electrical, power, ir, drc, lvs and others), with no check
failed and no verdict yet. Its mutants check passed but left a control mutant alive in
the new gap logic (``(gap_count == 12'd1) && advance`` inverted in source 3), which needs
a better test. The figures of this run are not in the README.

real-4 recheck: gate simulation and coverage after the bench fix
================================================================

``signoff run signoff/flit_dll.toml -j 8 --only gatesim,coverage,record --out
build/signoff/fix1`` repeated, on the same real-4 layout and netlists, the checks that the
whole run had failed, with the bench of 7e725fa and the pending list emptied.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 236 s
   PASS  gatesim      22 of 22 items passed, 533 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

Every bench run now passes on the synthesized and the final netlist from three random
starts and from all ones. The record check has nothing to compare when only these checks
run, so it errs here; in the whole run it had written ``runs/signoff.csv`` and failed only
on its stale pending row. No whole run has been made since, so the block has not yet had
SIGNOFF PASS; the next ``make signoff`` is the first that can give it.

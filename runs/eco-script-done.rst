Script done after a stop in the finishing cycle
===============================================

The script engine ends a script in ``STATE_FINISH`` once every source is idle and the packer
is not busy. In that cycle the finishing branch clears ``script_running``, pulses
``script_done`` and chooses ``STATE_IDLE``. A stop that arrives in the same cycle still sees
``script_running`` high, and the stop override at the end of the sequencer sets
``STATE_FINISH`` again. The next cycle then finishes a second time, so ``script_done`` is high
for two cycles.

The fix takes ``STATE_FINISH`` out of the stop override (one condition in
``rtl/script_engine.sv``). In that state the override changed nothing except in the
finishing cycle. The change is to be made in release 2.2 as a metal-only ECO on spare cells,
so the frozen RTL and tests of release 2.1 stay as they are. ``eco/rtl.patch`` and
``eco/unit.patch`` are applied to a copy in ``build/eco/src`` by ``make eco-src``.

Test first
----------

The script engine's unit test has a new case for a script that ends on its last burst and
for one that ends on an end command. A first run without a stop gives the cycle in which the
script finishes, and the same script is then stopped in exactly that cycle. The case counts
``script_done`` over 64 cycles, checks that ``script_running`` falls once, that the counts
agree with the flits seen, and that the engine starts the script again with one pulse. It
also checks that the first pulse follows the stop at once, so a stop that misses the
finishing cycle fails the case rather than passing it. With the stop moved one cycle earlier
it failed as intended (``stop missed the finishing cycle, first script_done 2 cycles after
it``).

On the frozen RTL the patched unit test failed on the new case and on nothing else:

.. code-block:: text

   ERROR at cycle 44462: stop in the finishing cycle, last burst: 2 script_done pulses, expected 1
   ERROR at cycle 45134: stop in the finishing cycle, end command: 2 script_done pulses, expected 1
   329708 dwords checked, 2 errors

On the patched RTL it passed:

.. code-block:: text

   last burst stop 9 flits, 52 TLPs written, 0 dropped, 103 NOP dwords
   end command stop 9 flits, 52 TLPs written, 0 dropped, 103 NOP dwords
   329708 dwords checked, 0 errors
   PASS

.. list-table:: Runs on the sources of d037f0d with the patches in ``eco/``
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Frozen RTL
     - Patched RTL
   * - ``script_done`` pulses, stop in the finishing cycle after the last burst
     - 2
     - 1
   * - ``script_done`` pulses, stop in the finishing cycle on an end command
     - 2
     - 1
   * - Falls of ``script_running`` in the same runs
     - 1
     - 1
   * - Script engine unit test, patched
     - FAIL (2 errors)
     - PASS
   * - Other unit tests on the patched copy
     - not run
     - 10 of 10 pass
   * - Bench runs of the locked testbench, with the simulator
     - not run
     - 12 of 12 BENCH PASS

The decoder turns both pulses into one event record, as the specification's section "Script
engine and flit packing" derives, so the ports of release 2.1 and 2.2 show no difference.

Commands
--------

.. code-block:: text

   make eco-src
   make eco-test-first
   make eco-unit-tests
   make eco-source-cases
   make RTL_FILES="$(python3 -c 'import json; print(*json.load(open("build/eco/src/design.json"))["files"])')" \
       BENCH_BUILD=build/eco/unit_bench bench-workload bench-replay bench-faults bench-config \
       bench-core_reset bench-pclk_reset bench-window bench-rx_errors bench-random-1 \
       bench-random-2 bench-random-3 bench-index_clear

``make eco-test-first`` succeeds only when the patched test fails on the frozen RTL with the
lines above and no other error. It failed as intended when given the patched RTL, on which
the test passes. ``make eco-source-cases`` shows that the copy refuses a patch that applies
only with fuzz and a design.json that names a file the patched copy lacks.

Not checked
-----------

The locked testbench never stops a script in its finishing cycle, so its pass on the patched
RTL shows that nothing else changed, not that the two pulses merge. The merge rests on the
decoder's RTL. The new case did not run in sign-off's simulator, and neither the ECO netlist
on spare cells nor a gate-level run of it exists yet.
